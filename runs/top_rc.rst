Top: wire values and ECO routes checked against sign-off's extraction
======================================================================

The routed top of R15 passed sign-off's setup and hold but failed its slew limit: 10 pins over
320 ps at SS, worst 449 ps at ``load_slew124043/A`` behind the launch registers. The flow had
answered the gap between its own timing and sign-off's with margins in the ECO (25% on slews,
20 ps of hold on the ends of paths from ports and slice pins). In this run we compared the two
extractions of that layout net by net and layer by layer, found where the flow and sign-off
really part, fixed that, and took the margins back down.

All timing is in ps, at SS for setup and slews and at FF for hold, in the func mode. "Flow" is
the layout tool's timing on its own extraction of the final layout (the ECO's last reading),
"sign-off" is ``signoff run signoff/rgu.toml --only slack,electrical``. The tools are named in
``tools/README.rst``.

Extractions of one layout
-------------------------

``scripts/compare_parasitics.py`` takes each net's wire length by layer and its vias from the
routed DEF, and its R and C from two SPEF files. It fits R per um of each layer, R per via of
each cut layer and C per um of each layer over all nets of 50 um or more (13,242 nets on R15),
and gives the medians on nets that lie 90% or more on one layer as a check of the fit. On R15,
the flow's SPEF (``6_final.spef``) against sign-off's (``rgu_R15/parasitics/SS.spef``; the
three corners' files are the same):

===== ========= ========= ========= ========= ==================================
Layer R flow    R sign-   C flow    C sign-   one-layer nets: count, C flow /
      (ohm/um)  off       (fF/um)   off       sign-off (fF/um)
===== ========= ========= ========= ========= ==================================
M2    29.71     29.71     0.223     0.178     79, 0.186 / 0.143
M3    31.28     31.28     0.154     0.144     121, 0.108 / 0.098
M4    18.04     18.03     0.206     0.194     235, 0.160 / 0.154
M5    18.99     18.99     0.176     0.171     155, 0.156 / 0.152
M6    11.88     11.87     0.218     0.222     277, 0.172 / 0.179
M7    12.51     12.51     0.125     0.123     1,864, 0.117 / 0.113
===== ========= ========= ========= ========= ==================================

===== =============== ===============
Cut   R flow (ohm)    R sign-off (ohm)
===== =============== ===============
V1    17.1            17.6
V2    17.0            17.8
V3    17.0            17.7
V4    11.7            12.2
V5    11.7            12.2
V6    8.1             8.6
===== =============== ===============

The wire resistance is the same to 0.1%. The flow's vias read 3 to 6% lower, and its
capacitance 7% higher in total (293.3 against 274.2 pF), most on M2 (25%). The flow's
extraction splits more of it to ground and less to neighbours, and none of the extraction
versions or coupling options of the layout tool came nearer. The flow therefore reads these
wires slower than sign-off, not faster.

The timer is not the difference either: the flow's timing of the R15 layout on sign-off's SPEF
gives +18.4 ps setup, +36.4 ps hold at SS and 449.4 ps at ``load_slew124043/A``, as sign-off
does (+18.6, +36.5, 449.4 ps). On its own SPEF it reads 513.0 ps there and 19 pins over the
limit, and its ECO ended with these 19 misses (R15's log, "slew, load and fanout misses 19").

Where they parted
-----------------

Two things made the flow's picture differ from sign-off's:

- **The ECO's repairs ran on estimates.** After ``global_route -start_incremental``, the nets
  that a repair touches are priced from global routes with the platform's wire values. On the
  R15 layout these gave the wires 16% more capacitance and 13% more resistance than sign-off,
  and placement estimates 9% less capacitance and 11% more resistance.
- **The ECO's new nets were routed with detours.** The end of the incremental route hands the
  router parts of the old wires of each net whose pins changed (2,131, 1,617 and 152 nets in
  R15's three rounds), and the router went on from them. ``net106736`` runs 194 um with 106 vias on
  M2 and M3 between two pins 16 um apart, along the branches to the loads it had before the
  third round. On R15, 29 nets ran over three times their span plus 5 um, 21 of them made by
  the ECO, and all 10 pins over the limit at sign-off lay on four of them. The global-route
  estimate of ``load_slew124043/A`` was 34 ps, so no round of repair saw the miss coming.

Fix
---

======= ==================================================================================
Commit  Change
======= ==================================================================================
4e7a75e ``scripts/compare_parasitics.py``, the comparison above
5794584 ``flow/top/layer_rc.tcl``: the top's wire values for every stage, from the fit; the
        layers' capacitance scaled by 0.852 because global routes run 11% longer than the
        wires; signal wires for placement at 28.0 ohm/um and 0.190 fF/um
995c09b ``MAX_WIRE_LENGTH = 200`` (um) in the placement repair and the ECO
fe8990c ``ECO_FULL_GLOBAL_ROUTE = 1``: each ECO round routes the changed nets in a full global
        route, without an incremental session
8a8e755 ECO margins down (below)
9c4829f the ECO counts its limit misses with ``scan_en`` released, as its repair and sign-off
        read them; before, it stopped seeing the scan enable's tree after the first round
======= ==================================================================================

9db86b9 first cleared the wire left on changed nets after the incremental route; it found none
(0 nets in each round), because the router takes those parts from the incremental route
itself, and fe8990c replaced it.

Estimates of the R15 layout against sign-off's extraction, in totals over all nets:

======================= ================= =================
Estimate                C, est./sign-off  R, est./sign-off
======================= ================= =================
Global routes, platform 1.163             1.129
Global routes, fitted   1.001             0.980
Placement, platform     0.913             1.108
Placement, fitted       1.000             0.971
======================= ================= =================

The fitted via values also reach the flow's extraction: on the new layouts its vias read 0.5 to
1.6% below sign-off's, and the total resistance 0.2%. Its capacitance stays 6.5% above.

The wire bound of 200 um comes from the slew limit: 200 um of M2 or M3 alone gives about
175 ps at SS with the fitted values, and the driver keeps the rest of 320 ps less the margin.
It added 1,568 buffers in 858 nets at placement. Global routing then ended with 2,096 tracks of
overflow against R15's 1,704, and detailed routing with no violations.

Agreement before and after
--------------------------

Every layout below was built with ``make final-top`` (``TOP_THREADS=4``). Run 1 is the fitted
values and the wire bound with the incremental ECO route, run 2 adds the full route, run 3 the
lower margins and run 4 the ECO's count with ``scan_en`` released; runs 2 to 4 start from run
1's routed database. Run 4 is the layout in the build folder, and its sign-off run passed both
checks (``slack`` 36 of 36, ``electrical`` 13 of 13).

======== ======= ================= ================ =================== =====================
Layout   Commit  Setup, flow /     Hold, flow /     Slews over SS, TT,  Worst slew at SS,
                 sign-off          sign-off         FF: flow / sign-off flow / sign-off
======== ======= ================= ================ =================== =====================
R15      3dee987 -34.1 / +18.6     +9.5 / +8.5      19, 3, 3 / 10, 1, 1 513.0 / 449.4
Run 1    9db86b9 -24.8 / +7.4      +10.8 / +10.5    8, 1, 1 / 8, 1, 1   426.2 / 403.1
Run 2    fe8990c +28.3 / +37.5     +10.8 / +10.5    0, 0, 0 / 0, 0, 0   not read
Run 3    8a8e755 +22.0 / +29.8     +10.8 / +10.5    1, 0, 0 / 0, 0, 0   320.3 / 311.2
Run 4    9c4829f +22.0 / +29.8     +10.8 / +10.5    0, 0, 0 / 0, 0, 0   287.3 / 286.8
======== ======= ================= ================ =================== =====================

The flow's slews here are read with ``scan_en`` released, as sign-off reads them (runs 1 and
2 with it held, as the ECO counted them then). On run 3
the ECO still counted its misses with ``scan_en`` held and ended with none; the one pin over
in the flow, ``load_slew115578/A`` on the scan enable's tree at 320.3 ps (311.2 ps at
sign-off), took four buffers in the second round of run 4. Setup now differs by 7.8 ps, 0.9%
of the 909 ps period, against 52.7 ps (5.8%) on R15; hold by 0.3 ps, as before. Slews were
12% lower at sign-off than in the flow at the worst pin of R15 and are 0.2% lower on run 4;
over the 878 pins of run 4 at 250 ps or more, sign-off reads a median of 0.92 of the flow's
slew and at most 1.032 of it. Sign-off's worst slews at TT and FF are 247.9 and 240.5 ps
against the flow's 265.4 and 256.1 ps.

Per end, with the flow's timer on sign-off's SPEF, which gives sign-off's figures (sign-off
less flow, ps, on ends under 60 ps of slack; run 4 differs from run 3 by four buffers):

======================== ==================== ====================
Ends                     R15: min, p1, max    Run 3: min, p1, max
======================== ==================== ====================
Setup, core              -30.5, -26.1, +61.0  -22.9, -17.0, +53.5
Hold, core               -19.5, -8.1, +6.8    -22.2, -18.1, +18.7
Hold, from ports         -6.9, -4.1, +5.4     -11.1, -7.4, +4.0
Hold, from slice pins    -16.1, -12.3, +15.5  -10.1, -6.5, +23.4
======================== ==================== ====================

The largest gaps on run 3 are at output ports (``lch0_data[*]`` for setup, ``lch1_data[*]`` for
hold), whose long wires carry no buffer and no slew limit; each has 37 ps of slack or more at
sign-off. On register ends sign-off's setup is at most 4.3 ps under the flow's.

Margins
-------

The margins that remain rest on the tails of the comparison, not on the ECO's estimates.

============================ ======= ===== =================================================
Setting                      R15     Now   Basis
============================ ======= ===== =================================================
``ECO_SLEW_MARGIN`` (%)      25      10    sign-off C at most 9% over the flow on 99 in 100
                                           nets of 50 to 100 um, 5% on nets over 100 um, and
                                           R 0.5%
``ECO_BOUNDARY_HOLD_MARGIN`` 20      12    sign-off hold up to 11.1 ps under the flow on ends
(ps)                                       from ports and slice pins (run 2)
``ECO_HOLD_MARGIN`` (ps)     5       5     core ends read up to 7.4 ps lower at the first
                                           percentile (run 2); kept
``MAX_WIRE_LENGTH`` (um)     none    200   slew of the wire alone, above
============================ ======= ===== =================================================

With 10% the first ECO round put in 150 buffers for slews where 25% put in 541, and the ECO
ended after two rounds. Sign-off read no pin more than 3.2% above the flow, so a slew margin
near 5% would likely hold too; it was not tried.

Scan stitching
--------------

The slice and the top now share ``flow/scan_chain.tcl`` for the scan flops, bands, snake and
stitch (4dd20d2); each level's ``scan_stitch.tcl`` keeps its chains, bands and pieces. Stitching
again with the new files on the stitched databases left every chain as it was: 4 x 1,490 flops
on the slice's ``3_1_place_gp_skip_io.odb``, 2,836 to 2,837 flops in each of chains 32 to 35 on
the top's ``3_3_place_gp.odb`` of run 1. Eight strips turned to six moved 2,966 slice flops, so
the comparison sees a change.

Not checked
-----------

- Only ``slack`` and ``electrical`` of sign-off were run; clocks, IR drop, DRC, LVS and the
  rest of the whole run were not run on these layouts, and the new placement (wire bound) was
  not looked at for congestion beyond the global-route overflow.
- The slice keeps its own wire values (``flow/slice/parasitics.tcl``) and was not rebuilt:
  its R17 sign-off passed, and the comparison was made on the top only.
- The flat timing check of ``scripts/checks.mk`` (pending, -33.8 ps on R15 with the flow's
  extraction) was not run again on the new layout.
- The flow's extraction still reads 6.5% more capacitance than sign-off's; the layout tool has
  no setting that closes it, so the flow stays a little pessimistic on setup and slews and
  optimistic on hold, which the margins above cover.
