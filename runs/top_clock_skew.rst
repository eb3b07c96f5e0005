Top clock tree: port-register skew and hold repair
==================================================

Sign-off of the top (R15, layout of commit 3dee987) failed its port skew
check, and the layout carried almost 14,000 hold buffers. Its clock lines::

    fail port_skew/func/SS/core_clk: 0.075648 ns (at most 0.04545), u_clock_reset/south_copy_rst_n$_DFF_P_/CLK at 0.436, mean 0.5116; 164 of 1865 port registers over
    fail port_skew/func/TT/core_clk: 0.055275 ns (at most 0.04545), u_clock_reset/south_copy_rst_n$_DFF_P_/CLK at 0.3514, mean 0.4066; 8 of 1865 port registers over
    pass port_skew/func/FF/core_clk: 0.045113 ns (at most 0.04545), u_clock_reset/south_copy_rst_n$_DFF_P_/CLK at 0.3016, mean 0.3467; 0 of 1865 port registers over

The mean is taken over all 11,409 registers of the top, most of them router
and launch registers near 512 ps at SS. Each port register must lie within 5%
of the period (45.45 ps) of it.

Diagnosis
---------

We read the arrivals from sign-off's timing of R15 and traced each port
register's clock back through the routed DEF. The late registers were not the
launch registers in the north strip: those sat at 504 to 531 ps. The early
ones all hang on the free clock's trunk in the south strip. Each of its eight
stretches feeds a tree that the tree builder grows on its own, and three of
them came out one level shallower than the rest:

================================ ========= ================== =====================
Branch (south strip, free clock) Registers Arrival at SS (ps) Against the mean (ps)
================================ ========= ================== =====================
first stretch (reset relays)     8         436                -75.6
stretches 0_1_0, 1_0_1, 1_1_1    335       456 to 476         -56 to -36
other five stretches             793       489 to 507         -23 to -5
================================ ========= ================== =====================

Hold buffers were counted in the final DEF of R15 by the path each one sits
on (the buffer's first driver that is not a hold buffer, and the ends behind
it):

=============================================== ======== =========================================
Paths                                           Buffers  Cause
=============================================== ======== =========================================
slice outputs into the launch registers (D)     4,925    launch registers 12 ps after the slices'
                                                         flops at FF; the ECO's 20 ps margin on
                                                         ends from slice pins
producer ports into the producer registers      3,550    input delay counts from the mean
                                                         register; clock derates of 5% on 500 ps
                                                         of unshared tree at SS
producer and router registers, both ways        4,221    free and gated trees share only the
(D and scan)                                             input buffer, so no reconvergence credit
other                                           1,047
=============================================== ======== =========================================

The slice's view gives 135 to 161 ps (FF) and 223 to 266 ps (SS) from its clock
pin to its flops. With the slice pins at 191 ps (FF, placement estimate), the
slices' flops clocked at about 339 ps while the launch registers that take
their outputs clocked at 351 ps, so these paths were within a picosecond of
failing hold at the tree stage and the ECO's boundary margin buffered nearly
every one of them.

Changes
-------

``flow/top/port_balance.tcl`` runs after the tree is built and before timing
repair. It finds the 1,865 port registers (those in the fan-out of an input or
the fan-in of an output) and puts a BUFx4 in front of the clock pins of every
early group of them on a leaf net, twelve registers a buffer, until each lies
no more than 32 ps ahead of the mean at SS. Registers that only drive outputs
are brought up to the mean, because the launch outputs had 97 ps of setup to
spare and the paths from the launch muxes into those registers had none. It
added 7 buffers in run a, one for each leaf net, and 75 to 116 in the later
runs.

The north strip's register trunk now has a chain of its own from the unit
gate (``CLOCK_REGISTER_NORTH_CHAIN``), one BUFx8 where the other trunks have a
BUFx4 and a BUFx16f. The launch registers that take the slices' outputs are
then clocked ahead of the slices' flops. The free clock's north trunk for the
reset relays went down from two buffers to one, and the scan registers in the
channel from seven to six, to keep the top's own skew under 100 ps.
``clock_report.tcl`` prints the port registers by edge before and after the
balancing and after repair.

Runs
----

All runs went from the placement of R15 through ``make final-top`` on four
threads; sign-off was ``signoff run signoff/rgu.toml --only
clocks,slack,electrical``. Setup and hold after the ECO are the flow's reading;
hold buffers are those that repair added at the tree stage and in the ECO.

=== ======= ====================================== ============= ============== ============== ============= ===================================
Run Commit  Change                                 Hold buffers  Setup / hold   Sign-off port  Sign-off      Cause and next step
                                                   (tree + ECO)  after ECO (ps) skew SS/TT/FF  setup / hold
                                                                                (ps)           (ps)
=== ======= ====================================== ============= ============== ============== ============= ===================================
R15 3dee987 as recorded                            8,230 + 5,604 -34.1 / +9.5   75.6/55.3/45.1 +18.6 / +8.5  --
a   4013229 port balancing at 25 ps, north chain   7,245 + 2,384 -79.1 / +12.2  24.6/22.0/19.6 -17.0 / +11.2 clock slew 70 ps at TT behind delay
            of one BUFx16f                                                                                   buffers of 40 registers; launch-mux
                                                                                                             paths into output registers
b   12214c7 twelve registers a buffer, output-only 7,391 + 2,253 -5.1 / +11.2   33.8/23.4/19.3 +7.0 / +11.8  own skew 109.7 ps: north reset
            registers to the mean + 5 ps                                                                     relays at 520 ps, launch registers
                                                                                                             at 410 ps
c   --      north reset relays behind one buffer,  7,229 + 2,160 -14.4 / +11.1  34.6/25.4/20.2 +22.9 / +10.5 own skew 107.3 ps: scan registers
            output-only registers to the mean                                                                at 509 ps
d   --      scan registers' chain of six, port     7,303 + 2,148 -37.1 / +8.1   stopped        stopped       own skew 101.6 ps: north strip
            registers raised at 32 ps                                                                        at 403 ps
e   953abc1 north chain of one BUFx8               7,303 + 2,679 +20.2 / +11.3  35.3/21.2/22.4 +30.3 / +11.1 own skew 90.4 ps on the layout tool's
                                                                                                             extraction, 115.3 ps on sign-off's
                                                                                                             SPEF
f   ca59fcc merged design from synthesis; own      5,033 + 1,951 +26.4 / +12.0  26.7/23.8/26.9 +31.3 / +11.7 own skew 81.5 ps on sign-off's
            registers within 75 ps of the latest                                                             SPEF, kept
            (no change on this tree)
=== ======= ====================================== ============= ============== ============== ============= ===================================

Two changes were judged at the tree stage only and taken back. With no chain
at all on the north trunk, the unit gate drove the wire to the north strip
itself, and every gated register and the slice pins came about 80 ps later
(slice pins 373 ps against 290 ps); repair then needed 9,029 hold buffers. A
copy of the unit gate on each of the 16 strip stretches, with the free and
gated registers of a stretch on one trunk, cut the producer-router hold ends
under 10 ps at the tree stage from 1,039 (worst -53 ps) to 269 (worst -6 ps),
as the two now share the clock path down to the stretch. But the top's
registers then came at 581 ps against about 519 ps for the slices' flops, and
1,024 slice-output ends missed hold by up to 60 ps, so it needs its chains
shortened by about three buffers before it can be judged.

Result
------

Run e (commit 953abc1) was the layout in ``build/top/final`` until run f below. Its sign-off run
(``build/signoff/clock_e``) read::

    PASS  clocks       10 of 10 items passed, 993 s
    PASS  slack        36 of 36 items passed, 276 s
    OPEN  electrical   7 of 13 items passed, 275 s

Setup slack is +30.3 ps at SS (R15: +18.6 ps) and hold slack +11.1 ps at FF
(R15: +8.5 ps), in both modes. The electrical items are the open slew row of
the pending list: 11 pins over at SS, the worst on the launch muxes' data
nets, as in R15. The own clock check (``make check-clock-tree``) passed with the top's
registers at 420.2 to 510.6 ps and the unit's sinks at most 510.6 ps, skew
90.4 ps (R16: 79.8 ps).

Port registers by edge, against the mean of all registers, from sign-off's
timing of the routed layouts (``scripts/port_arrivals.py``, which also drew
``top_clock_skew.png``):

====== ===== ========= ============= ==============
Corner Edge  Registers R15 (ps)      Run e (ps)
====== ===== ========= ============= ==============
SS     south 1130      -56.0 to +0.9 -35.3 to +8.8
SS     north 658       -8.1 to +19.1 -16.8 to +29.7
SS     west  77        -75.6 to -3.4 -32.4 to +11.6
SS     all   11409     mean 511.6    mean 491.1
TT     south 1130      -41.4 to +0.9 -21.2 to +11.2
TT     north 658       -6.2 to +15.5 -15.8 to +19.7
TT     west  77        -55.3 to -6.7 -19.1 to +1.1
TT     all   11409     mean 406.6    mean 385.8
FF     south 1130      -34.1 to +0.7 -14.5 to +10.4
FF     north 658       -5.2 to +13.8 -15.1 to +14.6
FF     west  77        -45.1 to -8.8 -22.4 to -7.0
FF     all   11409     mean 346.7    mean 326.0
====== ===== ========= ============= ==============

.. image:: top_clock_skew.png

The hold buffers fell from 13,801 to 10,079 in the final DEF (97 more than
the two repairs report inserting). The launch
registers now come ahead of the slices' flops, and the slice outputs need 230
buffers instead of 4,925. The input ports and the paths between producer and
router registers were not helped by any change of arrival: moving the
producers earlier helps the first and costs the second as much, because the
same registers capture the ports and launch into the router.

============================================ ======== ======== ==========================
Paths                                        R15      Run e    Hold repair of run e
============================================ ======== ======== ==========================
slice outputs into the launch registers      4,925    230
producer ports into the producer registers   3,550    3,825
producer and router registers, both ways     4,221    4,556
other                                        1,047    1,296
ECO buffers on port and slice-pin ends       58       172
total                                        13,801   10,079   7,303 at the tree stage,
                                                               2,679 in the ECO
============================================ ======== ======== ==========================

Own skew on sign-off's parasitics
--------------------------------

The clock check (``make check-clock-tree``) now reads sign-off's database and
SPEF, and it failed on run e: the tree reads about 30 ps longer there than in
the layout tool's extraction, and two of the top's registers stood out of the
spread. The reset relay ``slice_relay_rst_n[0]`` sits on the leaf net of the
south strip's first stretch, whose port registers the balancing had put behind
a delay buffer while this relay, which is no port register, stayed in front of
it. The skid register ``skid_valid`` of router column 6 hangs alone two BUFx4
below its cluster's leaf buffer, and came 12 ps after every other register.
The next registers in line are the producer registers at 484 ps and the
output registers of launch port 0 at 560 ps, so without the two the unit
would have read about 78 ps.

``port_balance.tcl`` now goes on from the port registers to all of the top's
own registers, at their late arrival at SS. A register more than
``CLOCK_LATE_GAP`` (5 ps) after the tenth latest is moved onto the net ahead
of its leaf buffer, and a leaf buffer left without loads is removed. Then
every register more than ``CLOCK_SKEW_WINDOW`` (75 ps) ahead of the latest
gets a BUFx4 in front, twelve registers a buffer, in up to four rounds. With
the fitted wire values of ``layer_rc.tcl`` the flow reads run e's tree close
to sign-off (the relay at 467.1 against 456.8 ps, the skid register at 572.8
against 572.1 ps). Tried on run e's tree after repair, the step moved
``skid_valid`` and two ``busy_stage`` registers up and delayed two leaf nets,
and the top's registers went from 467.1 to 572.8 ps to 493.3 to 565.4 ps.

Run f is the merged design built again from synthesis, slice first. Its
tree came out without such outliers: the step read the top's registers at
493.6 to 557.1 ps and changed nothing. Global routing left an overflow of 31
tracks in the north strip, so the route stage was run past its stop, and
detailed routing left two M2 shorts at the pins of two OA332x1 cells of the
launch muxes (``u_launch/_12887_``, ``u_launch/_10686_``). For this
measurement both cells were moved four sites and their eleven nets routed
again by a script outside the project, which left no violation; the ECO and
final steps then ran as usual.

=================== ===================== ===================== ==================
Clock check at SS   Run e (953abc1)       Run f (ca59fcc)       Limit
=================== ===================== ===================== ==================
slice pins          264.8 to 270.9 ps     271.4 to 281.2 ps
slice flops         527.8 to 562.6 ps     520.7 to 569.4 ps
top's registers     456.8 to 572.1 ps     487.9 to 549.6 ps
unit skew           115.3 ps (FAIL)       81.5 ps (PASS)        100 ps
insertion           572.1 ps              569.4 ps              595 ps
=================== ===================== ===================== ==================

Sign-off of run f (``build/signoff/clock_f``, ``--only
slack,clocks,electrical``) read::

    PASS  electrical   13 of 13 items passed, 226 s
    PASS  slack        36 of 36 items passed, 227 s
    PASS  clocks       10 of 10 items passed, 920 s
    pass port_skew/func/SS/core_clk: 0.026717 ns (at most 0.04545), u_launch/gen_port[0].u_stage.out_data[200]$_DFFE_PP_/CLK at 0.5109, mean 0.4842; 0 of 1864 port registers over

Setup slack is +31.3 ps at SS and hold slack +11.7 ps at FF (run e: +30.3
and +11.1 ps), and the port registers lie within 26.7, 23.8 and 26.9 ps of
the mean at SS, TT and FF (run e: 35.3, 21.2 and 22.4 ps). Repair added 5,033
hold buffers at the tree stage and 1,951 in the ECO.

In run f the slices' flops come last, 20 ps after the top's latest register,
and the top's earliest register is again a reset relay
(``slice_relay_rst_n[5]``, 487.9 ps). The step measures its window from the
top's own latest register, so it does not see the slices' flops. Counting
them would take the slice view's insertion behind each pin, and the flow
reads the slice pins about 20 ps later than sign-off does (289.1 to 305.7 ps
after repair against 271.4 to 281.2 ps), so that is left for a later run.

What was not checked
--------------------

The own-register step was tried on run e's tree in a session of its own and
built into run f, where it had nothing to do, so no sign-off run has yet read
a tree that it changed. Run f was measured past the route stage's stop on
the north strip's overflow, with the two cells moved by hand as described
above; neither is in the flow.
Only the clocks, slack and electrical parts of sign-off ran on these layouts,
so equivalence, routing, drc, lvs, ir and power were not run on them; the
added clock buffers are of the kind that equivalence has passed on the top
before. Runs c and d have no commit of their own: their settings were changed
again before the next commit, and only run e's are committed. The ECO's hold
margins were left as they were. The aim of a few hundred hold buffers was not
reached: the input ports into the producers and the producer-router paths
still take about 8,400. The producer-router paths need the shared trunk of the
last trial, with its chains shortened, and the input ports a reference
register that shares more of the tree with the producers.
