Top area and power recovery: hold cells and routing room
========================================================

Release 1.0 (R26) carries 9,037 hold buffers at the top and leaves 54 edges
one track over after global routing. The runs below took the causes of
``top_hold_trial.rst`` one at a time, from R26's placement and later from a new
synthesis, each on four threads in a build folder of its own. Hold cells are
counted with ``scripts/hold_buffers.tcl`` on the ECO's database, and overflow
is the final congestion report of global routing after the tree.

Runs
----

R30 (549d5a5) switched on the hold trial's two changes: the south strip's gated
registers behind copies of the unit gate on the free clock's stretch taps, and
ECO hold repair that leaves the ends over its margin alone. It rebuilt R28's
layout exactly (3,502 hold buffers, ECO +21.2 / +5.3 ps, 20 tracks over).

R31 (a trial branch of 549d5a5 with the changes of 11cb47c and 7d6855b) freed
the kit's delay cells (``HB1xp67`` to ``HB4xp67``), which
the platform keeps out of every step, for hold repair alone, and took the
free clock chain beside the unit gate from three stages to two, so that the
south strip, which the gate copies now hang on, is no longer the latest. A
delay cell of 70 ps at SS takes the room of a ``BUFx4``, so each producer input
needed about one cell where it had needed three buffers. Hold cells fell to
1,731, and the top's latest register at sign-off's SS came at 575.8 ps against
591.9 ps. Sign-off (``--only slack,clocks,electrical``) read setup +27.9 ps
and hold +4.3 ps at FF, the ECO having repaired hold to 5 ps and no further, so
the ECO's margin is now 7 ps. Global routing left 46 tracks over, 42 of them
in the middle of the north strip.

R32 (R31's branch with the change of bbe957b) split each launch port's
select in two halves of four slices. With one select over all eight slices,
every bit's gates had inputs from all four columns and were drawn to the
middle of the north strip: in a box of 75 by 20 um there, cells took 33% of the
area (1,209 ``OA`` gates of the launch arbiter), against 11% at the sides. With
the halves, demand in global routing fell from 2,939,431 to 2,580,173, the
north strip's middle was clear, and 19 tracks were left over, 12 of them at
the middle of the south edge. The top's mutants gave 27 of 30 and 17 of 20
with the same survivors as R26, and the bench passed.

R33 (hB's branch, e3be203) stitched the top's chains again once the tree
stands, so that the flops of one leaf net follow each other, then those of one
branch and one strip tap (``flow/top/scan_order.tcl``). At the tree stage the
hold buffers on scan links fell from 718 to 87, with setup +22.5 ps and hold
+10.1 ps after repair. The chains keep their flops, their first and last flops
and their pins, and the scan shift check passed on the tree stage.

R34 (bbe957b) put R31, R32 and R33 together from synthesis and gave 3,324 hold
cells, 1,760 of them between the router and the slices. The scan order had
legalised every cell after adding its link buffers, which moved 72,040 um of
cells in all and the slices' clock spurs with them: the slice pins came at
286.6 to 375.0 ps after repair, against 289.0 to 306.6 ps, and the repair then
padded the router's paths into the slices. Only the link buffers are
legalised there now (3e24caf).

R35 (3e24caf) is the layout of this job: 1,220 hold cells, 16 tracks over
after the tree, ECO setup +20.5 ps and hold +7.3 ps. Sign-off ran on it in the
working build (``build/signoff/rgu``) and passed every part that it reached:
lock, size, placement, structure, design, equiv (with the eight copies of the
unit gate), crossings, grid, rtl, coverage, macros, parasitics, electrical,
lvs, corners, slack, power, ir, exceptions, clocks, constrained, sdc, bench,
routing, gatesim and mutants. It was stopped in drc, at 220 of 434 windows, to
give the machine to the release run, which ran it in full. Its timing read::

    func SS setup +54.0 ps   hold +22.6 ps
    func TT setup +161.6 ps  hold +15.6 ps
    func FF setup +215.7 ps  hold +6.7 ps

That build held no sign-off run of the slice, so its drop analysis charged the
slices nothing (35.4 mW in all against R26's 536 mW) and its ir figures are not
the unit's. The own checks on R35 all passed: clock tree (top's registers 474.2
to 562.8 ps, unit skew 92.7 ps, late at SS on sign-off's parasitics), flat
timing (+46.1 ps setup at SS, +5.3 ps hold at FF), power loads, scan shift,
gated flops, SLVT share (top 8.9%), reset X, SRAM enables and utilization.
The power check gave the top 21.36 mW at full load, and 34.69 mW once it timed
the top with its extracted wires (365e9b9).

=============================== ========= ========= ========= ========= ========= =========
Figure                          R26       R30       R31       R32       R34       R35
=============================== ========= ========= ========= ========= ========= =========
hold cells in the routed top    9,037     3,502     1,731     1,851     3,324     1,220
global-route overflow (tracks)  54        20        46        19        20        16
routing demand (thousands of    \-        \-        2,939     2,580     2,569     2,586
tracks)
setup after the ECO (ps)        +26.7     +21.2     +22.7     +26.4     +35.5     +20.5
hold after the ECO (ps)         +11.4     +5.3      +5.3      +5.8      +7.9      +7.3
=============================== ========= ========= ========= ========= ========= =========

Hold cells by path class in R35's routed top:

============================================== ========
Paths                                          Cells
============================================== ========
producer ports into producer registers (D)     853
producer ports through top-level buffers       100
scan ports and scan I/O registers              112
launch registers among themselves              49
launch registers into the launch ports         49
scan links between registers (SI)              50
other                                          7
total                                          1,220
============================================== ========

At the tree of R35, with its hold cells taken out, 796 ends at FF stood under
the 10 ps margin on producer input paths (55.5 ps short on the mean), and the
remaining classes had 116 ends between them (``scripts/hold_paths.tcl``,
summarized in the clock arrival plan of *Design plan of the record gather
unit*). The producer inputs are thus at about one delay cell an end, which no
arrival window can improve on, since their derates on two full clock paths
alone are 34 ps at FF.

Overflow
--------

Of R35's 16 edges, eight lie at the middle of the south edge (x 281 to 283 um,
y 1 to 14 um), where the decoder's node lookups for both producer ports
gather, four in a column at x = 404.7 um in the south strip, among router and
decoder nets, and four in the first rows of the north strip. Each is one track
over the router's derated capacity, and every one has free tracks. The router
stops there (GRT-9010). On R31's tree, a global route by hand (the flow's
layer settings, without its timing weights) ended at 31 tracks with 30 rounds
and with 100. Release 1.0 had tried cell padding, M3 straps in place of
M5 ones, strips split by their crossing nets and deeper launch register bands
(``top_congestion.rst``); this job tried fewer hold cells (R31, no gain) and
the split launch select (R32, the north strip's middle cleared). The target of
no overflow is missed, with 16 tracks as the best figure.

What was not checked
--------------------

- R31 to R34 ran sign-off's slack, clocks and electrical parts at most, and
  only R31 did that. R35's sign-off stopped in drc.
- Each configuration ran once, so the spread between runs of one setting is
  not known. R30 and R31 share a placement and differ by 26 tracks of
  overflow, so the tree and its repair alone move it by tens of tracks.
