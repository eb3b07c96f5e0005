Integration notes for the record gather unit
============================================

The record gather unit is handed to the chip as one hard block, ``rgu``, of
563.33 by 375.30 um with 64 SRAMs inside. It runs on one clock at 1.1 GHz and
has a synchronous reset. What it does at its ports is specified in *Interface
of the record gather unit*, and how it is built in *Design plan of the record
gather unit*.

Views
-----

``make views`` writes the hand-off views of the unit and of the slice from their
final layouts, which it does not rebuild when they are current. ``make
views-top`` writes those of the unit alone and ``make views-slice`` those of the
slice. Paths are under the build folder.

============== ============= ====================================================
View           Target        Path and contents
============== ============= ====================================================
GDS            views-top     ``top/views/rgu.gds``, the routed unit with the
                             eight slices, the kit's cells and the SRAMs merged in
LEF            views-top     ``top/views/rgu.lef``, the abstract: signal pins on
                             M5 (south and north edges) and M4 (west edge), VDD
                             and VSS on the M9 stripes, obstructions on M1 to M9
                             over the whole block
Liberty        views-top     ``top/views/rgu_SS.lib``, ``rgu_TT.lib`` and
                             ``rgu_FF.lib``, timing of the ``func`` mode
netlist        views-top     ``top/views/rgu.v``, the top with the slices as
                             cells
               views-slice   ``slice/views/rgu_slice.v``
SPEF           views-top     ``top/views/rgu_SS.spef``, ``rgu_TT.spef`` and
                             ``rgu_FF.spef``
               views-slice   ``slice/views/rgu_slice_SS.spef``, ``_TT`` and
                             ``_FF``
SDC            views-top     ``top/views/rgu_func.sdc`` and ``rgu_shift.sdc``
               views-slice   ``slice/views/rgu_slice_func.sdc`` and
                             ``rgu_slice_shift.sdc``
slice LEF and  views-slice   ``slice/views/rgu_slice.lef`` and
Liberty                      ``rgu_slice_slow.lib``, ``_typical`` and ``_fast``
============== ============= ====================================================

Each Liberty view is written in a session with its corner alone, from the
constraints without ``set_driving_cell``, because the model would otherwise
count the clock port's driver into every arc. The SPEF files are sign-off's
extraction of the final layout when its run is in the build folder, and the
layout tool's otherwise. The kit has one set of extraction rules, so the three
SPEF files of a level hold the same extraction. The SDC files are the constraints as the timer read them
on the final layout, one file for each mode.

Every port is registered inside the block, so the Liberty arcs start and end at
registers. A clock-to-output arc counts from the edge at the ``clk`` pin and
holds the clock tree. The port budgets count from the unit's mean clock arrival
at its own registers instead, which a Liberty view cannot carry. A chip that
times the unit by its Liberty view clocks the outside registers of the budgets
with that arrival as latency, as ``tests/views/rgu_board.sdc`` does:

======== ================================
Corner   Mean clock arrival at registers
======== ================================
SS       497.2 ps
TT       393.4 ps
FF       333.4 ps
======== ================================

These come from the layout of release 1.4 (R55) with sign-off's extraction,
like the arcs (``runs/release.rst``).

``make check-views`` reads the unit's LEF and Liberty views into such a board
design, times the ports against the budgets and compares the Liberty views
with timing of the top's netlist and SPEF (``runs/views.rst``). On the layout
of release 1.4 they agree within 1.4 ps on every port, and every budget is met
on the board, with setup +78.7 ps at SS and hold +24.5 ps at FF (R55). Each output
port's net drives that port alone, so a board's load on one output does not
reach the unit's logic or any other output; the Liberty view writer times each
output with the others at their load limit, and a shared net had given
``lch0_first`` and ``lch0_last`` arcs up to 305.6 ps too late at SS in the
first release run of 1.1 (R38).
The Liberty views hold no power data. The SRAM has only a typical timing view,
derated by 10% at all corners, and timing figures through it are estimates.

Clock
-----

``clk`` is the only clock. It is ``core_clk`` at 909 ps in the ``func`` mode and
``shift_clk`` at 10 ns in the ``shift`` mode. The pin is on M4 at the middle of
the west edge, in line with the channel between the two slice rows.

==================================================== ===============================
Figure                                               Value
==================================================== ===============================
insertion delay, ``clk`` pin to every flop and SRAM  595 ps limit; 497.8 to 593.0 ps
                                                     at SS with sign-off's parasitics
                                                     (R55)
skew over every flop and SRAM                        100 ps at most; 95.2 ps (R55)
port registers                                       within 45.5 ps of their mean
                                                     arrival; 26.3 ps (R55)
==================================================== ===============================

The insertion matches that of the register file and the wave launcher. The
chip's tree should reach the block's ``clk`` pin about 550 ps ahead of the
flops of those neighbours.

Reset
-----

``rst_n`` is active low and synchronous to ``clk``, and it resets the whole
block. It must be held low for at least 8 consecutive rising edges with the
clock running. The pin is registered at the west edge, so ``prdN_ready`` is low
from the second edge that samples ``rst_n`` low and ``lchN_valid`` from the
third, and an edge with ``rst_n`` low transfers nothing. The ready outputs rise
at the fifth edge after the first that samples ``rst_n`` high. A reset must
follow a scan shift before functional use. The chip should drive ``rst_n`` from
a register on the same clock, since the pin has the same input budget as the
other inputs.

Port timing
-----------

The budgets count from the mean clock arrival at the block's port registers,
which the Liberty view includes in its arcs. Inputs are driven by a
``BUFx2_ASAP7_75t_L``, and outputs drive 10 fF.

========================================== ====== ============ =========== ===========
Ports                                      Mode   Input delay  Output      Block keeps
                                                  (min, max)   delay
========================================== ====== ============ =========== ===========
``prdN_*``, ``lchN_ready``, ``rst_n``      func   0, 410 ps                499 ps
``prdN_ready`` and the ``lchN_*`` outputs  func                0, 455 ps   454 ps
all but ``scan_en``                        shift  0, 4.0 ns    0, 4.0 ns   6.0 ns
========================================== ====== ============ =========== ===========

``scan_en`` is held constant in each mode and is not timed. The producer ports
expect the export path next door, and the launch ports allow for the wave
launcher across the core.

With no other traffic, a group's first launch beat is valid 11 cycles after the
edge at which its completing beat is taken at a producer port, which is the
interface's limit. The group's earlier beats keep the block's clock running, so
this holds after idle periods as well.

Power
-----

VDD and VSS come in on a mesh of M9 (vertical) and M8 (horizontal) straps over
the whole block: 2 um straps at a 6.25 um pitch for each supply, VDD and VSS
alternating. The block's static drop budget is 3% per rail at 1.25 times full
load, 2.4% at full load, measured from the bumps (1.8% in the top, 0.6% in each
slice). The package and bump drop is outside it. For the drop analysis each SRAM
draws 3.0 mW when accessed every cycle and 0.2 mW when idle.

On the routed unit of R55 the top's share reads 1.40% on VDD and 1.58% on VSS,
and the slice's 0.33% and 0.34%, all at the full-load workload (0.43% for the
slice in 1.3). The power of each level
at idle, partial and full load, with the SRAMs' share, is tabled in *Design
plan of the record gather unit*, section Power. At full load the unit takes
about 123 mW in the bench's workload by the project's power check at TT. The
sign-off command's power figure for the unit is 537.2 mW in 1.4 (538.6 in 1.3), because it counts
each of the eight slices with its own run at the slice's full rate (62.81 mW in 1.4),
which is the worst case that the drop analysis assumes.

Supply bumps
------------

The chip must place its supply bumps over the block's bump sites and give each
one a pad of at least 20 by 20 um on M9, centred on the site. The sites lie at a
50 um pitch in a checkerboard of 11 by 8, centred on the block, with VDD where
the column and row indices add up to an even number. The floorplan step writes
their exact places. The drop analysis feeds each bump at the nine crossings of
its own supply's M8 and M9 straps under the pad (``signoff/rgu_power_sources.toml``),
so a smaller pad, or a via to the pad that covers less of it, does not meet the
figures given here.

============================== ==============================
Supply bumps                   Value
============================== ==============================
bump pitch                     50 um, checkerboard of VDD and VSS
sites                          11 by 8 (44 VDD, 44 VSS)
first site                     (31.6, 12.64) um from the block's origin
pad on M9                      20 x 20 um or larger, centred on the site
============================== ==============================

Routing layers
--------------

The block uses M1 to M7 for signals (the slices up to M6, the top up to M7) and
M8 and M9 for power only. The abstract obstructs M1 to M7 over the whole block,
so no chip signal should cross it. Signal pins are on M5 on the south and north
edges and on M4 on the west edge.

=============================================== ================================
Pins                                            Place
=============================================== ================================
``prd0_*``                                      south edge, west half
``prd1_*``                                      south edge, east half
``lch0_*``                                      north edge, west half
``lch1_*``                                      north edge, east half
clock, reset and scan pins                      west edge, ``clk`` in the middle
=============================================== ================================

Scan
----

The block has full scan in 36 chains, ``scan_in[i]`` to ``scan_out[i]``.

=========== ============= =============================================
Chains      Through       Length in shift
=========== ============= =============================================
``4s`` to   slice s       1,506 scan flops (16 of them spare), and a
``4s+3``                  plain flop at each end near the west pins
32 to 35    the top       2,872 or 2,873 scan flops (35 of them spare)
=========== ============= =============================================

The plain flops at the ends of a slice chain add two shift cycles but do not
invert. The scan flops have an inverting output, so a bit comes out inverted
after an odd number of them, and the stitching reports each chain's length and
parity. In the ``shift`` mode (``scan_en`` = 1) all clock gates pass the clock
and all SRAM chip enables are low. In the ``func`` mode ``scan_en`` must be held
at 0. There are no lock-up latches, since all flops use one clock edge.

Configuration
-------------

The block is configured in band through the producer ports, with packets whose
format and opcodes are given in *Interface of the record gather unit*, section
Configuration packets. After reset each node has 32 lanes by 16 dwords, and
all eight slices are enabled.

Changes in release 1.2
----------------------

Release 1.2 changes one rule for software. A slice mask packet (opcode 0x02)
whose mask equals the applied mask now changes nothing: it stops no port,
closes no group and keeps the node map (*Interface of the record gather unit*,
Configuration packets). Releases 1.0 and 1.1 ran the whole mask change on such
a packet, which drained the unit and launched every open group with
``lchN_partial = 1``. A driver that writes the mask at the start of every
dispatch therefore no longer cuts its groups short. Software that resent the
applied mask to drain the unit sends a flush of all nodes (opcode 0x04)
instead, which closes the same groups but leaves the ports open. Where it must
also hold new records back until every earlier group has launched, it waits
for those groups' last launch beats, or changes the mask to another value and
back. A packet with a different mask that is not zero runs the mask change as
before, and every packet is still taken alone and ordered against the other
port.

The change is a functional ECO on 1.1's signed-off layout. The outline, the
pins, the clock tree, the scan chains and the place of every cell of 1.1 are
unchanged, and 92 cells were added to the top's own logic. The views have the
same ports, arcs and abstract as 1.1's. The routing around the new cells moved
port arcs by up to 6.9 ps at SS (``prd1_data`` setup) and 9.5 ps at TT
(``prd0_ready``), and the minimum period of ``clk`` by 14.8 ps, since the
block's worst internal path now has +38.8 ps at SS (``runs/views_eco.rst``). On
the board design of the read-back, the budgets keep +96.3 ps of setup at SS and
+23.1 ps of hold at FF. The block's constraints gain one exception inside the
block (``eco/rgu_eco.sdc``, a two-cycle path from the applied mask through the
new compare), which the views' SDC carries. Release 1.2's views are written by
``make views-eco`` to ``build/eco/views``, with the same names as those of 1.1.

Changes in release 1.3
----------------------

Release 1.3 has the function of release 1.2, with 1.2's change in the RTL
rather than as an ECO, and both levels are laid out again. The outline, the
supply bumps, the routing layers, the obstructions and every functional pin
(``prd*``, ``lch*``, ``clk``, ``rst_n``) are as in 1.2. Forty-three test pins on
the west edge moved along it, on M4, by 0.1 to 7.4 um: ``scan_en``,
``scan_in[1]``, ``[8]``, ``[13]``, ``[24]``, ``[29]``, ``[32]`` and ``[33]``, and
every ``scan_out`` but ``scan_out[34]``. The placer put them next to the scan
flops at the chains' ends, which moved with the spare flops in the chains. The
chip's test routing to those pins must follow.

The views are new, so the chip team takes all of them again. ``make
compare-views`` compared every port arc of 1.3's views with 1.2's (R47,
``runs/views_13.rst``). The ports and arcs are the same. At SS, 7,413 of the
7,812 arc tables moved by more than 5 ps somewhere in their range, and 6,026
at the board's point of 10 fF and 40 ps. The launch outputs moved most: their
clock-to-output by a median of 12 to 20 ps at 10 fF (up to 114 ps) and their
transitions by up to 150 ps, since the port registers and their output
inverters came out of the new layout in other sizes and places. The producer
inputs' setup and hold moved by a median of 13 to 38 ps (up to 120 ps). The input
capacitance of 1,276 pins changed, by up to 16.2 fF (``prd0_data[117]``), with
the hold buffers in front of the producer registers. Every port still meets its
budget on the read-back (``make check-views``).
``runs/views_13.rst`` names every moved arc, over its table and at the board's
point.

Both levels now carry spare cells for metal-only fixes: 16 clusters of 36
cells in each slice and 35 clusters of 34 cells at the top, about 2% of each
level's standard-cell area, so that every logic cell lies within 30 um (slice)
or 40 um (top) of a cluster. Each cluster holds flops, inverters, buffers,
NAND, NOR, AND, OR and XOR gates and the and-or gates of its level, with every
input tied low by the cluster's own tie cell and every output open. The spare
flops are on the free clock and in the scan chains, which therefore grow (see
`Scan`_), and they capture 0 in normal operation. ``runs/spare_cells.csv``
lists every spare with its place, tie and clock, and *Design plan*, section
Spare cells, says how a fix uses them. A fix of that kind changes only the
metal and via layers of the block, so the chip's base layers stay as they are.

Changes in release 1.4
----------------------

Release 1.4 mends two defects at the producer ports in the RTL, and both levels
are laid out again with them.

* A producer port that the other port's packets hold off while its valid is
  high now gets a turn. The other port then transfers at most four
  more items before it (*Interface of the record gather unit*, Requests that
  meet). In 1.3 a stream of packets on one port could hold the other port off
  for as long as the stream lasted.
* A record beat that joins an open group is tested against the group's own
  size, and only a beat that would open a group against its node's size
  (*Interface*, Producer ports). In 1.3 every beat was tested against the
  node's size when the router took it, so a group that opened before its node
  shrank dropped its own later records and never completed.

Software that sends the two ports' traffic as the interface allows needs no
change. Rates and latency are not lower than in 1.3.

The outline, the supply bumps, the routing layers, the obstructions and every
functional pin are as in 1.3. Forty-two test pins on the west edge moved along
it again, on M4, by 0.1 to 4.5 um: ``scan_en``, ``scan_in[1]``, ``[8]``,
``[13]``, ``[24]``, ``[29]``, ``[32]`` and ``[33]``, and every ``scan_out`` but
``scan_out[0]`` and ``scan_out[34]``. The placer puts them next to the chains'
ends, which moved with the new layout, so the chip's test routing to those pins
must follow again.

The views are new, so the chip team takes all of them again. ``make
compare-views`` compared every port arc of 1.4's views with 1.3's
(``runs/views_14.rst``). The ports and arcs are the same. At SS, 7,578 of the
7,812 arc tables moved by more than 5 ps somewhere in their range, and 7,085 at
the board's point of 10 fF and 40 ps, most of all the launch outputs' clock to
output and transitions and the producer inputs' setup and hold. The input
capacitance of 1,277 pins changed, by up to 16.2 fF (``prd0_data[117]``), with
the hold buffers in front of the producer registers. Every port still meets its
budget on the read-back (``make check-views``).

Sign-off status
---------------

The layouts of release 1.4 come from commit 5f65fef. One run of ``make
signoff`` from a clean checkout (R55) rebuilt both levels to GDS and gave
SIGNOFF PASS at the slice (29 checks) and at the top (30 checks), and the
slice's release bars gave SIGNOFF PASS on the same build. The top's release
bars have no verdict yet (``runs/release.rst``). Every own check of
the project passed in the same run. The views' comparison with 1.3's fails on the 42 test pins that moved
(`Changes in release 1.4`_). Nothing is on the pending list. Measured results against every target are in the
README of the project, section Targets and results, and the run in
``runs/release.rst``.
