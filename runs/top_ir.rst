Static drop at the top
======================

The top's drop analysis (``signoff run signoff/rgu.toml --only ir``) read 16.9%
on VDD and 5.3% on VSS on the R15 layout (commit 3dee987, with the feed points
of commit 79cc6f8), against 1.8% for each rail. The slice's own share, from its
run R17, is 0.46%. Its lines::

    FAIL  ir           0 of 2 items passed, 858 s
            fail drop/VDD: 16.875 % (at most 1.8), 118 mV at u_slice_2 (350.973, 110.517)
            fail drop/VSS: 5.3059 % (at most 1.8), 37.1 mV at u_slice_1 (212.733, 110.133)

.. image:: top_ir_before.png

Why VDD dropped three times as much
-----------------------------------

Both rails had the same metal: two 2 um M9 straps of each supply beside each bump
column, two 2 um M8 straps beside each bump row, and M7 pairs of 0.544 um every
5.4 um. The vias over the worst slice (``u_slice_2``, counted on the final
database) are alike too:

============================================ ========= =========
Cuts over ``u_slice_2``                      VDD       VSS
============================================ ========= =========
V6, slice M6 pins to M7                      16,744    16,744
V7, M7 to M8                                 26,208    25,116
V8, M8 to M9 (306 at each crossing)          7,344     9,180
============================================ ========= =========

The difference was in the feed. A bump row's VDD M8 straps lay 1.6 and 7.6 um
south of the row, its VSS straps as far north, and each feed point was a 2 um box
on an M9 strap at the row. In the solver's currents (``ir/VDD.current.csv``) a
feed's current leaves its box northwards only: below the VDD feed at
(73.0, 62.64) the M9 strap carries 2e-14 A, and above it 11.9 mA runs 40 um up
the single 2 um strap to the next row's VDD M8 straps at y = 103, about 8 ohm.
Each VSS feed met its own M8 strap 1.6 um north of the box. Every cell of the
VDD net therefore sat at least 40 mV (5.7%) down, and the least VSS drop was
0.9 mV. The lesson for the new grid is that feed points must stand on crossings
of their own supply's M8 and M9 straps, where the current goes straight into a
via array.

Fix
---

The grid was derived from the current (``doc/plan.rst``, Supply grid): 89 mA a
slice, 25 mA a bump over the slices, 0.401 ohm a square on M7 to M9. It is built
in these steps:

- M8 and M9 are a mesh of both supplies over the whole unit, 2 um straps at
  6.25 um for each supply (1.25 ohm a square each way), and each bump is fed at
  the nine crossings of its supply under a 20 um pad (commit 5a352b6). The pad
  size is stated in ``doc/integration.rst``.
- The mesh alone read 2.04% on VDD and 1.99% on VSS, with the R15 cells under
  the new grid (run ``ir_mesh_r15wires``). The worst points were the centres of
  the inner slices. The solver draws a slice's current from its M6 pins on the
  slice's vertical centre line, and there the nearest M7 straps stood 2.2 and 3.2
  um away on slice 2 and 0.05 um on slice 3: 14.3 mV against 6.0 mV. M7 pairs
  now stand on every slice's centre line, at a pitch of 5.53 um that divides the
  slices' pitch.
- The strips' rails join M3 straps instead of M5 ones (for routing, see
  ``top_congestion.rst``). At 0.09 um those carried up to 0.27 mA between
  stacks, about 7 mV, and the strip cells read up to 1.75%. They are 0.234 um
  wide.

Before and after
----------------

Each run is ``signoff run signoff/rgu.toml --only ir``, on the layout named, with
every slice at its own run's 62.4 mW.

============================================= ======== ======== ====================== ================
Layout and grid                               VDD      VSS      Run                    Commit
============================================= ======== ======== ====================== ================
R15, bundles of two 2 um straps               16.88%   5.31%    ``top_ir``             3dee987, 79cc6f8
R15's cells under the mesh, M7 at 5.4 um,     2.04%    1.99%    ``ir_mesh_r15wires``   8f0bee9
M3 straps of 0.09 um
routed top, mesh, M7 pairs on the slices'     1.89%    1.17%    ``final_c2``           f826e6e
centre lines, M3 straps of 0.234 um
============================================= ======== ======== ====================== ================

The second line is the R15 routed database with its supply wires replaced by
the new grid (pdngen on ``rgu.odb``, given by ``-D layout``), so its signal wires
cross the new straps. It judges the grid only. The drop analysis does not run on
a placed or clock-tree DEF: its power step stopped with "extraction found no
routed net".

The last line is the routed top of ``make final-top`` at commit f826e6e, with
one instance renamed on the ECO's database (``port_buffer_scan_out[32]``, see
commit b27aa59), since sign-off's power step could not find it under its
bracketed name (run ``final_c``). Its lines::

    OPEN  ir           1 of 2 items passed, 1060 s
            fail drop/VDD: 1.8924 % (at most 1.8), 13.2 mV at clkbuf_leaf_1_clock_register_tap_north_0_0_1_clk (92.826, 330.21)

.. image:: top_ir_after.png

The slices now read 0.02% or less at their pins, against 8 to 17% before. What
is left is in the strips' own grid: VDD exceeds 1.8% on 18 nodes only, all in
the first row of the north strip between x = 91 and 97 um, at a leaf buffer of
the north strip's clock tree. That row's cells reach their M3 straps over up to
5.4 um of 18 nm M1 and M2 rails (about 28 ohm/um together), and the strips' rows
next to the slices are the worst on both rails. M3 straps at 5.4 um in the
strips halve the longest rail run; the stacks to M6 stay under the M6 straps.
With that grid drawn on the routed top in place of its own (as for the second
line above, so the signal wires were not rerouted), the drop analysis read
0.92% on VDD and 0.72% on VSS (run ``ir_m3_54``). The straps are at 5.4 um in
the grid now (commit b38d615). Global routing after the tree overflowed no
more with them (29 tracks against 31, ``top_congestion.rst``, Merged layout at
global route), but no layout with them has been routed in detail, so the drop
of the built grid is still to be read.

What was not checked
--------------------

- drc and lvs did not run on the new grid. Its new shapes are the M8 and M9
  mesh (64% of each layer, 1.125 um gaps), M7 pairs 0.096 um apart, and M3
  straps of 0.234 um with V2 arrays on the rails.
- The drop with the chip's real pads: the figures assume a pad of 20 by 20 um on
  each bump site, fed at the crossings under it. A smaller pad gives more drop.
- Current density: ASAP7's LEF has no limits, and none was checked.
