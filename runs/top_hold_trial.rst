Top hold buffers: a shared clock path in the south strip
=========================================================

The release layout R26 carries 9,037 hold buffers at the top: 17 from placement,
6,249 that repair added after the clock tree and 2,771 from the ECO. This trial
counted them by path, took the hold checks behind the two largest classes apart,
and changed the clock tree of the south strip so that the producer and router
registers share their clock down to the stretch of the strip they stand in. Both
trial runs went from R26's placement (commit 6aaf279) on four threads. The
layout in the main project was not replaced.

The counts and path terms below come from two scripts run in the layout tool
on the saved databases: ``HOLD_ODB=DATABASE $(PNR) scripts/hold_buffers.tcl``,
and ``scripts/hold_paths.tcl`` through the flow's ``run`` target with the
route variant's settings (``DESIGN_CONFIG=flow/top/route.mk``), which gives it
the corners, constraints and wire values of the tree stage.

Hold buffers by path
--------------------

``scripts/hold_buffers.tcl`` names each hold buffer by the first driver in front
of it that is not a hold buffer and by the ends behind it. It was run on R26's
tree-stage database (``4_cts.odb``) and its final database:

============================================== =========== ==========
Paths                                          Tree stage  Final
============================================== =========== ==========
producer ports into producer registers (D)     2,568       3,175
producer and router registers, both ways       2,893       3,843
  of these into a scan input (SI)              1,832       2,211
slice outputs into launch registers (D)        0           586
launch registers among themselves              194         372
scan ports and scan I/O registers              283         319
router registers among themselves              106         339
other                                          222         403
total                                          6,266       9,037
============================================== =========== ==========

The counts hold the 17 buffers from placement, all on producer ports. Most of
the producer-router buffers sit on scan links, where the chain goes from a
producer register to a router register or back. Their hold checks are real in
the shift mode, so they have to be met like the functional ones.

Hold checks at the tree stage
-----------------------------

``scripts/hold_paths.tcl`` loads a tree-stage database as the flow times it,
takes the hold buffers out again and splits every end under the repair margin
(10 ps) into the terms of its check. Three ends of R26 show what the repair had
to make up. Launch is the early clock arrival at the launching register (for an
input port, at its reference register, from which the input delay counts),
capture is the late arrival at the capturing register, both in ps.

===================================== ============== ============== ===============
Term                                  Port into      Producer into  Router into
                                      producer, SS   router, FF     producer, FF
===================================== ============== ============== ===============
launch clock (early)                  462.5          294.3          300.6
capture clock (late)                  538.8          363.1          355.6
capture after launch, without derates 26.3 (28%)     36.0 (45%)     22.3 (33%)
derates less common path credit       50.0 (54%)     29.6 (37%)     29.5 (44%)
uncertainty                           8.0 (9%)       8.0 (10%)      8.0 (12%)
hold time                             8.4 (9%)       6.5 (8%)       7.3 (11%)
requirement                           92.7           80.1           67.1
common path credit                    0              3.2            3.2
data path                             3.5            38.7           36.4
slack                                 -89.1          -41.4          -30.7
repaired to                           +10            +10            +10
===================================== ============== ============== ===============

The ends were ``prd1_data[131]`` into ``u_producer_1/entry_beat_0[131]``,
``u_producer_0/entry_beat_1[261]`` into the scan input of
``u_router/route_beat[0][265]``, and ``u_router/gen_column[5].u_column.skid_data[85]``
into ``u_producer_1/entry_beat_0[52]``. The shares are of the requirement,
which the data path and the hold buffers must cover, and the flow asks for 10 ps
more on top.

The means over all ends under the margin tell the same story:

==================== ====== ===== =========== =========== ============ ===========
Class                Corner Ends  Derates net Common path Shortfall to Derates over
                                  (ps)        credit (ps) +10 ps (ps)  shortfall
==================== ====== ===== =========== =========== ============ ===========
port into producer   SS     757   50.2        0           73.5         68%
port into producer   FF     827   33.0        0           57.1         58%
producer into router FF     853   31.9        3.2         18.7         171%
router into producer FF     302   31.8        3.2         29.5         108%
==================== ====== ===== =========== =========== ============ ===========

The producers hang on the free clock and the router on the gated one, and the
two trees share only the clock input buffer. Each check then pays the 5%
derates on some 310 ps of launch path and 340 ps of capture path at FF, and gets
3.2 ps back. That alone is more than the whole shortfall of the producer-router
ends. The input ports cannot get such credit. Their delay counts from a
reference register near the mean arrival, and the timer gives no common path
credit between that register's clock and the capturing one, even where the two
share the tree: in the trial below the reference register was a producer
register on the same free clock trunk, and the credit stayed 0. Their
requirement is the derates on both full clock paths (about 50 ps at SS), the
uncertainty and the hold time, and the only thing the flow could move is where
the capturing registers stand in the 45 ps window of the port skew check.

Change
------

``CLOCK_SOUTH_SHARED`` (``flow/top/route.mk``) makes ``clock_trunk.tcl`` hang
the gated registers of the south strip on the free clock's trunk. At each of
the eight stretch taps of that trunk a copy of the unit gate
(``u_clock_reset/u_unit_gate.u_icg_south1`` to ``8``), with the unit gate's
enable and test enable, clocks the gated registers and leaf gates of the
stretch, and the tree builder grows their trees from its output. The gated
trunk of the south strip falls away (75 trunk buffers instead of 90), and its
registers no longer pass the two-buffer chain behind the unit gate. The north
strip and the channel stay as they were, so the launch registers keep their lead
over the slices' flops. The copies see the clock about 300 ps (FF) later than
the unit gate does, so their enable, which its register launches at about
330 ps, has more time before the next edge than before.

The ECO's hold repair
---------------------

The ECO repairs hold on the extracted wires to 5 ps (``ECO_HOLD_MARGIN``), and
to 12 ps at ends from ports and slice pins, which get one buffer each
(``ECO_BOUNDARY_HOLD_MARGIN``). On R26 it began with 20 ends under 5 ps (worst
-12.1 ps, -63.7 ps in all). After 322 buffers hold stood at +5.9 ps, and the
repair went on padding ends that already met its margin, up to +11.4 ps with
2,771 buffers. Run a began with 108 ends (-33.9 ps, -208.3 ps in all) and added
2,538 buffers the same way. The router's hold repair does this by default and
has an option to leave the ends that meet the margin alone. For run b the top's
ECO settings (``tools/eco_settings.tcl``) gave it, and ``flow/eco.tcl`` passes
on whatever hold options these settings name, so the slice's ECO is as before.
Ends from ports and slice pins then come to the boundary step under 12 ps, which
buffers them as it was written to.

Runs
----

Run a (R27) is the shared clock path alone, run b (R28) adds the ECO change on
run a's routed layout. Setup and hold are the flow's readings after the tree (after
repair) and after the ECO, and port registers are against the mean of all the
top's registers at SS, from ``clock_report.tcl`` after repair. Sign-off ran
``--only slack,clocks,electrical``; the clock check is ``make check-clock-tree``
on sign-off's database and SPEF.

=================================== =============== =============== ===============
Figure                              R26             run a           run b
=================================== =============== =============== ===============
commit                              6aaf279         bfb9b96         b4aa868
hold buffers at the tree            6,249           3,060           3,060
hold buffers in the ECO             2,771           2,544           426
hold buffers in the final DEF       9,037           5,620           3,502
setup / hold after the tree (ps)    -9.8 / +10.0    +21.3 / +9.1    +21.3 / +9.1
setup / hold after the ECO (ps)     +26.7 / +11.4   +22.2 / +11.8   +21.2 / +5.3
port registers after the tree, SS   -32.8 to +30.4  -17.1 to +31.9  as run a
(ps)
port registers after the tree, FF   -12.1 to +16.1  -24.6 to +22.1  as run a
(ps)
global route overflow (tracks)      54              20              as run a
sign-off setup (SS) / hold (FF)     +30.2 / +11.3   +34.6 / +9.9    +32.3 / +5.1
(ps)
sign-off hold at SS / TT (ps)       +30.3 / +21.9   +24.5 / +16.9   +16.5 / +12.0
sign-off port skew SS / TT / FF     30.9 / 29.6 /   35.9 / 28.9 /   35.4 / 28.4 /
(ps)                                32.3            33.0            33.5
sign-off clock skew (ps)            77.2            86.4            85.5
clock check: top's registers at SS  485.3 to 571.8  499.1 to 591.4  500.4 to 591.9
(ps)
clock check: unit skew (ps)         86.5            92.4            91.5
=================================== =============== =============== ===============

The hold buffers of the ECO count those of its repair and of the boundary step
(6 in run a, 361 in run b). The final DEF also holds the 17 from placement.

By path, in the final DEF:

============================================== ======== ======== ========
Paths                                          R26      run a    run b
============================================== ======== ======== ========
producer ports into producer registers (D)     3,175    2,504    2,308
producer and router registers, both ways       3,843    751      266
slice outputs into launch registers (D)        586      758      102
launch registers among themselves              372      642      338
scan ports and scan I/O registers              319      271      218
router registers among themselves              339      343      115
other                                          403      345      155
============================================== ======== ======== ========

Run a's column was counted before the boundary buffers were counted with the
others, so its six boundary buffers are missing from it.

At the tree stage of run a, the ends under 10 ps at FF between producers and
router fell from 853 and 302 (the two directions) to 211 and 20, and their
shortfall from 18.7 and 29.5 ps to 4.1 and 1.4 ps on the mean. The common path
credit on them is now 35 ps. One such end in full, at FF: producer launch clock
330.4 ps, router capture clock 387.6 ps, credit 25.4 ps, slack -8.2 ps before
repair (R26's producer-router end above: -41.4 ps). The input ports did not gain
(766 ends at SS, shortfall 80.3 ps on the mean against 73.5 ps). The router's
registers still come after the producers', by the extra unit gate copy and the
router's own leaf gates.

Sign-off of run b (``build/signoff/hold_trial_b``) read::

    PASS  electrical   13 of 13 items passed, 231 s
    PASS  slack        36 of 36 items passed, 232 s
    PASS  clocks       10 of 10 items passed, 953 s
    figures: period_ns=0.909 setup_slack_ns=0.032252 hold_slack_ns=0.005097

Its worst hold end at FF, +5.1 ps, runs from ``u_producer_0/entry_beat_1[278]``
to ``u_router/flush_pending``, an end that the ECO repaired to its 5 ps margin.
Run a's sign-off (``build/signoff/hold_trial``) passed the same three parts,
with setup +34.6 ps and hold +9.9 ps.

Result
------

Sharing the clock path in the south strip takes the producer-router hold
buffers from 3,843 to 266, and the tree stage's from 6,249 to 3,060, with setup
after the tree up from -9.8 to +21.3 ps. The ECO change takes the ECO's from
2,771 to 426. Together the top carries 3,502 hold buffers against 9,037 in R26.
That is still not the few hundred aimed at: 2,308 of them sit between the
producer ports and the producer registers, whose requirement is the derates on
two full clock paths, which no sharing of the tree earns back.

The next step for the input ports is where their capturing registers stand. The
balancing step now puts the south port registers 0 to 22 ps after the mean at
FF, while the port skew check allows 45 ps on either side. Moving them towards
the early end used to cost the producer-router paths as much as it gained, but
those now have some 35 ps of common path credit, and only 231 of their ends
were under the margin at the tree.

The flow as kept
----------------

Neither change is signed off by a whole run, so both are kept in the flow but
switched off: ``CLOCK_SOUTH_SHARED = 0`` in ``flow/top/route.mk`` and an empty
hold option list in ``tools/eco_settings.tcl`` (``{-hold_missed_only}`` turns
the second one on). With both off, ``make final-top`` from R26's placement at
61d05bf rebuilt the top from its tree stage (run R29) with 6,249 and 2,771 hold
buffers, and its final DEF has the same checksum as R26's apart from the date
line. The slice's ECO, which reads the changed ``flow/eco.tcl``, was then run
again (``make final-slice views-slice``), and its final DEF, LEF and Liberty
views equal R26's byte for byte. The flow therefore still builds the released
layout. Adopting the trial takes
both switches on, then the whole sign-off at both levels and the own checks,
equivalence with the unit gate's copies included.

What failed or was not checked
------------------------------

- Only the slack, clocks and electrical parts of sign-off ran. Equivalence was
  not run on a netlist with the eight copies of the unit gate, and routing,
  drc, lvs, ir and power did not run on either layout.
- The clock check passed on run a with the top's latest register at 591.4 ps
  against the insertion limit of 595 ps (R26: 571.8 ps). With the shared path
  the top's registers came later, at 471.3 to 552.9 ps at SS as built (R26:
  454.5 to 522.5 ps, mean 519.0 against 495.8 ps). A shorter chain on the free
  clock would give room back, and was not tried.
- Run b's hold after the ECO is the margins' own: +5.3 ps in the flow and
  +5.1 ps at sign-off at FF (+16.5 and +12.0 ps at SS and TT), against +11.4
  and +11.3 ps in R26.
- The own checks other than the clock check (gated flops, scan shift, flat
  timing) were not run on either layout.
- The stages after the tree were run once for each change, so the spread
  between runs of the same settings is not known.
