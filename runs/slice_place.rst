R02: first placement of the slice
=================================

The slice was synthesized from the RTL at commit 351bcb7 (DEFER_DEPTH 8), sized
at 54% and placed with ``make place-slice check-floorplan`` (commit 7a79a04,
about 40 s on 6 threads). Timing is the flow's report of the placed stage at
SS with ideal clocks, scan flops, clock gates, 5% derates and 30 ps of setup
uncertainty.

================================ =====================================
Item                             Figure
================================ =====================================
standard cells after synthesis   18,028, plus 8 SRAMs
flops                            5,958, all swapped to SDFH
clock gates                      426 (17 in the RTL, 409 inferred)
flops behind a gate              5,956 of 5,958
die                              126.5 x 139.9 um
utilization at start of placing  53.9%
worst setup slack                +112 ps (``wr_ready`` port path)
worst register to register       +132 ps, output buffer count to tracker
SRAM read to launch register     +169 ps
hold before the tree             -4 ps at FF, SRAM ``we_in``
global-route congestion          one overflowed edge, worst gcell 103%
scan chains                      1,489 to 1,490 flops, four chains
================================ =====================================

A soft blockage over the gap between the two SRAM pairs took the worst gcell
from 110% to 103% and the slack from +33 to +70 ps in a trial before this run,
so it stays in the floorplan. The floorplan check passed its 14 items and
failed, as it must, on a copy of the DEF with ``wr_data[0]`` moved to the west
edge.

The back-end run (R07) read +53 ps for the same placed stage with its own
timing script, against +112 ps in the flow's report. The difference was not
looked into; the later stages are judged on their own figures.
