Flat timing and the clock tree on sign-off's parasitics
=======================================================

The flat timing and clock-tree checks of ``scripts/checks.mk`` were reworked to
read what sign-off reads, and were run with the scripts of commits 03019c5 and
6553754 on the top of R15 (layout of commit 3dee987) and the slice of R17. The
run folders are given by ``TOP_SIGNOFF_RUN`` and ``SLICE_SIGNOFF_RUN``, which
default to ``build/signoff/rgu`` and ``build/signoff/rgu_slice``.

Flat timing
-----------

The check now links each level's final netlist from its sign-off run
(``layout/final.v``), reads the top's SPEF of each corner and the slice's SPEF
of the same corner in each of the eight copies (``parasitics/CORNER.spef``),
and times setup and hold at SS, TT and FF in both modes. A missing netlist or
SPEF fails the check before any timing.

In R16 the check read the layout tool's own extraction of the top, and the SS
``func`` setup failed by 33.8 ps on eight launch-mux ends. That extraction
gives the long wires of the launch muxes more delay than sign-off's does. With
sign-off's SPEF the miss goes. The worst path at SS is the launch mux that
sign-off also reports, at +18.6 ps in both:

::

  Startpoint: u_launch/north_beat[5][197]$_DFFE_PP_
  Endpoint: u_launch/gen_port[1].u_stage.out_data[197]$_DFFE_PP_
                        571.7  571.7   clock network delay (propagated)
     1    4.8   41.6  226.9 1081.0 v load_slew124043/Y (BUFx2_ASAP7_75t_L)
                            1342.8   data arrival time
                      476.3 1385.3   clock network delay (propagated)
                       40.6 1395.9   clock reconvergence pessimism
                      -34.5 1361.4   library setup time
                              18.6   slack (MET)

Every loaded driver was annotated at every corner (12 drivers of dangling nets
aside). Slack in ps; the clock column is the range of clock arrivals at the
flops of both levels, late.

====== ===== ========= ================= ======== ==================================== ==============
Corner Mode  Setup WNS Worst setup end   Hold WNS Worst hold path                      Clock at flops
====== ===== ========= ================= ======== ==================================== ==============
SS     func  +18.6     launch mux        +34.9    slice reader, ``quad_q`` to          406.3 to 576.0
                                                  ``pair_q`` scan input
SS     shift +5,553.6  ``prd0_valid``    +34.9    as ``func``                          406.3 to 576.0
TT     func  +145.2    ``lch0_data[53]`` +20.9    ``prd1_lane[1]`` to ``u_producer_1`` 327.8 to 457.2
TT     shift +5,672.1  ``lch0_ready``    +20.9    as ``func``                          327.8 to 457.2
FF     func  +190.1    ``lch0_data[53]`` +2.7     ``prd1_lane[1]`` to ``u_producer_1`` 274.2 to 390.7
FF     shift +5,732.9  ``lch1_ready``    +2.7     as ``func``                          274.2 to 390.7
====== ===== ========= ================= ======== ==================================== ==============

============= ============================== =======================================
Figure        Before (R16, own extraction)   After (sign-off SPEF, R15 and R17)
============= ============================== =======================================
SS func setup -33.8 ps, 8 launch-mux ends    +18.6 ps
TT func setup +151.0 ps                      +145.2 ps
FF func setup not judged                     +190.1 ps
hold, func    SS +34.9, TT +22.2, FF +9.5 ps SS +34.9, TT +20.9, FF +2.7 ps
shift mode    met everywhere                 met everywhere, setup +5,553.6 ps at SS
============= ============================== =======================================

Sign-off of R15 has the same SS setup path and slack. Its worst hold at FF is
+8.5 ps on a launch register path, where the flat check finds +2.7 ps on input
ports of producer 1 (``prd1_lane[1]``, then ``scan_in[33]`` and ``lch0_ready``
within 0.7 ps). The input budgets count from the mean clock arrival at the
registers, and the flat run takes that mean over the slices' flops too, which
sign-off times as Liberty cells. The difference was not examined further; both
are met.

The check failed as it must on bad inputs. With the default run folders, which
this build does not hold, it listed each missing netlist and SPEF and timed
nothing. With the slice's SPEF in place of the top's (SS ``func`` alone) it
failed on 61,514 loaded drivers without parasitics, and on the hold misses that
the top then showed with its wires gone (-53.6 ps, four ends).

Clock tree and the top's DEF
----------------------------

The clock check put the slice pins at 114.9 ps in R09, and R16 worked round it
with the layout tool's extraction. The top's DEF is not at fault. Read back in
OpenROAD, the final DEF (``build/top/final/rgu.def``, which sign-off reads) has
every one of the database's 62,783 nets with the same routed length,
1,602,705.2 um in all. The trunk nets:

======================== ============== ==============
Net                      Database (um)  DEF (um)
======================== ============== ==============
``clock_input_clk``      207.279        207.279
``clock_trunk_root_clk`` 277.829        277.829
``clock_trunk_0_clk``    136.971        136.971
``clock_trunk_1_clk``    138.267        138.267
``clock_spur_0_clk``     155.543        155.543
``clock_spur_1_clk``     156.829        156.829
``clock_spur_2_clk``     156.803        156.803
``clock_spur_3_clk``     156.829        156.829
======================== ============== ==============

The fault was in the check's reading. ``extract_parasitics`` keeps its result in
the database, and the timer sees none of it until the SPEF is written and read
back. The check skipped that step, so all 62,781 drivers of the top were timed
without wires, the trunk among them, and every slice pin came out at the same
114.9 ps. Reading the SPEF back then left 46,965 drivers unmatched, because
OpenROAD writes the names of kept modules, which hold '/', with the divider '/'.
The check now writes and reads the extraction, gives that SPEF the divider '|',
and fails when a loaded driver has no parasitics. When a sign-off run is given
it reads that run's database and SPEF at each corner instead.
``make check-def-wires`` compares the final DEF with its database net by net;
with the trunk root's route removed from a copy of the DEF it failed with
"clock_trunk_root_clk (0.000 um against 277.829 um)".

=============================== =================== ==================== ============== =========
Parasitics of the top           Slice pins (ps)     Top registers (ps)   Unit skew      Verdict
=============================== =================== ==================== ============== =========
R09: DEF, extraction not read   114.9               --                   --             --
R16: layout tool's extraction   about 200           436.7 to 516.6       79.8 ps        PASS
DEF, extraction read back       251.2 to 260.2      453.8 to 561.2       107.3 ps       FAIL
sign-off's SPEF of R15          256.1 to 265.7      465.6 to 576.0       110.4 ps       FAIL
=============================== =================== ==================== ============== =========

All at SS, ``func`` mode, late arrivals. The slices' own sinks are 264.6 to
292.2 ps behind their pin (sign-off SPEF of R17), so the unit's slice flops
come at 520.7 to 558.0 ps and sit inside the top's spread. The unit's skew
exceeds its 100 ps limit on the top's own registers: the reset relays of
``u_clock_reset`` come first (``south_copy_rst_n`` at 465.6 ps) and the skid
registers of launch port 0 last (576.0 ps). Sign-off of R15 fails its port
register skew at SS on the same relay (75.6 against 45.5 ps), so the miss is
real and is open for the clock tree. The insertion, 576.0 ps, is within its
595 ps limit.

Not checked
-----------

The clock check's slew part has no limit to check, since the constraints set
no clock-path transition. The clock check was run at SS only for insertion and
skew, as before. The flat check's hold at FF on the input ports was not
compared path by path with sign-off.
