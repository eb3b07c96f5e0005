Hand-off views of the unit, read back
=====================================

``make views`` wrote the views of both levels from the final layouts of R15
(top, layout of commit 3dee987) and R14 (slice), with the scripts of commit
a081185, which take the SPEF from the sign-off runs (R15 and the slice's R17).
``make check-views`` then read the unit's LEF and Liberty
views into a board design (``tests/views``), the way a chip team would, and
compared them with timing of the top's netlist and SPEF from the same views.

The LEF abstract is 563.328 by 375.300 um. It has 562 signal pins on the south
edge and 640 on the north edge, all on M5, and 75 on the west edge on M4. VDD
and VSS are the M9 stripes, and the obstructions cover the block on M1 to M9
(and on the threshold implant layers). The board design links against it in
OpenROAD with no missing master.

The views' SPEF is sign-off's extraction of the final layout, which counts via
resistance. A first set of views on the layout tool's own extraction had the
unit's clock 17 ps earlier at SS (mean arrival 483.2 against 500.2 ps), and its
Liberty views differed from timing on sign-off's SPEF by 14.7 to 35.6 ps on
every group of ports (most on ``lch0_data[16]`` at FF). Reading sign-off's
SPEF onto the final database leaves four drivers without parasitics, the
buffers ``clock_port_tap_north_1_0_0`` to ``_1_1_1``, whose nets have no load in
the layout.

Liberty against the netlist
---------------------------

Each port was timed raw in both: the clock edge at ``clk`` with the tree
propagated, no uncertainty, no outside delay and 10 fF on every output. An
output's worst slack gives its clock-to-output, an input's its setup and hold
requirement against the edge at ``clk`` (negative setup means data may arrive
after that edge, because the unit's tree delays its registers). The netlist
session read the top's netlist and SPEF from the views, with the slices by
their Liberty views, since every port is registered in the top. Both apply the
SDC's 5% derates. Worst figure of each group, in ps, and the largest difference
of any port in the group:

====== ======================= =================== ======== ======== ===============================
Corner Ports                   Figure              Liberty  Netlist  Largest difference
====== ======================= =================== ======== ======== ===============================
SS     producer inputs         setup               -112.6   -121.7   9.1 (``prd0_valid``)
SS     producer inputs         hold                432.3    432.3    8.6 (``prd0_kind``)
SS     launch inputs           setup               -124.5   -124.7   0.2 (``lch0_ready``)
SS     launch inputs           hold                386.4    386.4    0.1 (``lch1_ready``)
SS     reset and scan inputs   setup               -223.3   -223.2   0.1 (``scan_in[35]``)
SS     reset and scan inputs   hold                415.1    415.1    0.2 (``scan_in[35]``)
SS     producer outputs        clock-to-output max 734.5    733.6    1.0 (``prd1_ready``)
SS     producer outputs        clock-to-output min 629.9    630.4    0.5 (``prd1_ready``)
SS     launch outputs          clock-to-output max 1,144.3  886.7    258.6 (``lch0_first``)
SS     launch outputs          clock-to-output min 602.7    603.2    1.2 (``lch1_data[89]``)
SS     reset and scan outputs  clock-to-output max 852.3    851.7    1.3 (``scan_out[33]``)
SS     reset and scan outputs  clock-to-output min 604.4    604.7    0.3 (``scan_out[32]``)
TT     producer inputs         setup               -131.5   -136.5   4.9 (``prd0_valid``)
TT     launch outputs          clock-to-output max 809.7    690.0    143.8 (``lch0_first``)
TT     every other group       all                                   0.8 at most
FF     producer inputs         setup               -124.7   -126.7   2.0 (``prd1_valid``)
FF     launch outputs          clock-to-output max 639.1    579.8    93.3 (``lch0_first``)
FF     every other group       all                                   1.0 at most
====== ======================= =================== ======== ======== ===============================

Apart from two ports the Liberty views agree with the netlist within 1.3 ps on
every output and within 0.2 ps on every input but the producer ports. The
producer inputs differ by up to 9.1 ps at SS (4.9 at TT, 2.0 at FF), the view
being the more pessimistic on setup. The check's tolerance is 5 ps, so it
fails on these and on the two ports below.

``lch0_first`` and ``lch0_last`` carry a second clock-to-output arc in every
Liberty view that no path of the netlist has: 1,061 ps and more at SS for
``lch0_first``, where the netlist's worst path
(``out_valid`` of launch port 0 through the output AND gate) takes 886.7 ps.
The layout tool's own session on the final database also finds only that path
and one from ``out_data[317]``. The views overstate these two outputs by 258.6
and 246.1 ps at SS, 143.8 and 131.6 at TT and 93.3 and 80.0 at FF. The cause
was not found and the miss is open. The same ports of launch port 1 agree
within 1 ps.

The layout tool writes the clock-to-output arcs without the SDC's derates and
the setup and hold arcs with them. The board therefore derates the view's cell
delays by 5% and leaves its checks alone, so that the table compares like with
like. Without that derate the outputs came out 5% apart (up to 39.6 ps at SS).

Budgets on the board
--------------------

``tests/views/rgu_board.sdc`` clocks the outside registers with a virtual clock
whose latency is the unit's mean clock arrival at its own registers, from the
netlist session: 500.2 ps at SS, 398.8 at TT and 340.7 at FF. The unit's clock
is propagated, because an ideal clock takes the view's clock tree path off its
setup and hold arcs. Inputs are driven by ``BUFx2_ASAP7_75t_L``, outputs carry
10 fF, and the budgets are 410 ps in and 455 ps out with 30 and 8 ps
uncertainty.

====== ============================ ==================================== ===================================
Corner Worst setup                  Worst setup without ``lch0_first``   Worst hold
                                    and ``lch0_last``
====== ============================ ==================================== ===================================
SS     -220.1 ps (``lch0_first``)   +36.9 ps (``lch0_data[240]``),       +94.5 ps (``lch1_data[122]``)
                                    inputs +74.5 (``prd0_valid``)
TT     +13.2 ps (``lch0_first``)    +132.7 ps (``lch0_data[53]``)        +54.9 ps (``scan_out[33]``)
FF     +125.6 ps (``lch0_first``)   +184.6 ps (``lch0_data[53]``)        +31.5 ps (``scan_out[33]``)
====== ============================ ==================================== ===================================

The second column comes from the same board session listing its four worst
paths. The budgets are met on the board by every port but the two with the
false arc. Sign-off of R15 found the outputs at +74.2 ps at SS on
``lch0_data[240]``: it counts the budget from one reference register and its
own mean of 511.6 ps, which was not matched here.

Not checked
-----------

The check failed on a bad input: with the slice's LEF in place of the unit's
it stops at "no MACRO rgu with a SIZE". The shift mode has SDC files but no
Liberty view. The GDS view is the final GDS as copied, and the SDC and SPEF
views were read back only by the netlist session (SS, TT and FF, every loaded
driver annotated). The cause of the false arc on the two launch outputs is
open.
