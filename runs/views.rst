Hand-off views of the unit, read back
=====================================

``make views`` wrote the views of both levels from the final layouts of R24
(layout of commit b5f3f76), with the views flow of commit 4236ade, which takes
the SPEF from sign-off's whole run of that layout. ``make check-views`` then
read the unit's LEF and Liberty views into a board design (``tests/views``),
the way a chip team would, and compared them with timing of the top's netlist
and SPEF from the same views.

The build folder was a copy of R24's. The stamps of the top's clock tree and
ECO stages name the repair and ECO settings by the absolute path of the folder
that built R24, so a plain ``make views`` would have taken them as changed and
rebuilt the top from its clock tree. We therefore ran ``make`` with ``-o`` on
every file in ``build/stamps``. Its dry run then wrote only the views, and
every layout stage stayed as R24 left it. The stamps name their inputs relative
to the project since 76229d5.

The release run R26 rebuilt the same layout at both levels (the same final
DEF), and ``make views check-views`` in its own build folder, with the views
flow of release 1.0 (c187f0b), gave the figures of that flow below: PASS, with
``prd0_kind`` 3.0 ps above the netlist at FF as the largest difference
(``release.rst``).

The LEF abstract is 563.328 by 375.300 um. It has 562 signal pins on the south
edge and 640 on the north edge, all on M5, and 75 on the west edge on M4. VDD
and VSS are the M9 stripes, and the obstructions cover the block on M1 to M9
(and on the threshold implant layers). The board design links against it in
OpenROAD with no missing master.

Liberty against the netlist
---------------------------

Each port was timed raw in both: the clock edge at ``clk`` with the tree
propagated, no uncertainty, no outside delay and 10 fF on every output. An
output's worst slack gives its clock-to-output, an input's its setup and hold
requirement against the edge at ``clk`` (negative setup means data may arrive
after that edge, because the unit's tree delays its registers). The netlist
session read the top's netlist and SPEF from the views, with the slices by
their Liberty views, since every port is registered in the top. Every loaded
driver had parasitics. Both apply the SDC's 5% derates. Worst figure of each
group, in ps, and the largest difference of any port in the group:

====== ======================= =================== ======== ======== ===============================
Corner Ports                   Figure              Liberty  Netlist  Largest difference
====== ======================= =================== ======== ======== ===============================
SS     producer inputs         setup               -93.5    -93.5    0.2 (``prd0_data[220]``)
SS     producer inputs         hold                441.2    441.1    0.2 (``prd0_data[172]``)
SS     launch inputs           setup               -104.6   -104.6   0.1 (``lch1_ready``)
SS     launch inputs           hold                378.3    378.2    0.1 (``lch0_ready``)
SS     reset and scan inputs   setup               -193.7   -193.7   0.1 (``scan_in[13]``)
SS     reset and scan inputs   hold                420.7    420.7    0.1 (``scan_in[33]``)
SS     producer outputs        clock-to-output max 758.5    757.5    1.0 (``prd1_ready``)
SS     producer outputs        clock-to-output min 601.3    601.5    0.3 (``prd0_ready``)
SS     launch outputs          clock-to-output max 832.5    831.4    1.4 (``lch0_data[237]``)
SS     launch outputs          clock-to-output min 583.2    583.6    1.3 (``lch1_data[70]``)
SS     reset and scan outputs  clock-to-output max 810.7    810.0    1.0 (``scan_out[35]``)
SS     reset and scan outputs  clock-to-output min 615.4    615.5    0.5 (``scan_out[10]``)
TT     launch outputs          clock-to-output max 622.9    622.7    0.8 (``lch0_data[36]``)
TT     every other group       all                                   0.8 at most
FF     launch outputs          clock-to-output max 511.0    510.6    0.9 (``lch0_data[141]``)
FF     every other group       all                                   0.8 at most
====== ======================= =================== ======== ======== ===============================

The Liberty views agree with the netlist within 1.4 ps on every output and
within 0.2 ps on every input, at all three corners. The check's tolerance is
5 ps, and it passes. The outputs come out about 1 ps slow in the view, which
stays within the tolerance and was not traced further.

Producer inputs
~~~~~~~~~~~~~~~

With the views flow of commit c187f0b the check also passed on this layout,
but ``prd0_kind`` stood apart from every other input, its setup arc being the
more pessimistic:

====== ========================== ============================
Corner ``prd0_kind`` setup,       ``prd0_kind`` setup,
       views flow of c187f0b      views flow of 4236ade
====== ========================== ============================
SS     0.6 ps above the netlist   0.1 ps
TT     2.3 ps above the netlist   0.1 ps
FF     3.0 ps above the netlist   0.1 ps
====== ========================== ============================

Its worst path at FF runs from the port buffer into ``B1`` of the
``AO332x1`` ``u_producer_0/_0619_``, whose ``B3`` sits on the same net. The
layout tool's delay calculation times two inputs that carry one signal as
switching together and adds a delay for it (2.6 ps on that stage at FF, before
derating). The netlist session, like sign-off, times them one by one. The rest
of the path matched within 0.2 ps. Only the setup arcs of
``prd0_kind`` and ``prd1_kind`` changed when the views were written again
without the joint inputs (by up to 5.8 ps over the table at SS), so the
setting is confined to the session that writes the unit's Liberty views
(``tools/README.rst``). The 9.1 ps of R22 on ``prd0_valid`` at SS, on R15's
layout, is likely the same effect, but that layout is no longer at hand to
show it.

Launch outputs ``lch0_first`` and ``lch0_last``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On R15's layout (R22), these two ports carried a late clock-to-output arc
from 1,045 to 1,329 ps at SS, which no path of the netlist had. The views
overstated them by up to 258.6 ps, and the cause was not found. On R24's layout
the same flow gives both ports arcs that match the netlist:

====== ==================== ===================== ==================== =====================
Corner ``lch0_first`` max,  ``lch0_first`` min,   ``lch0_last`` max,   ``lch0_last`` min,
       Liberty / netlist    Liberty / netlist     Liberty / netlist    Liberty / netlist
====== ==================== ===================== ==================== =====================
SS     793.7 / 792.7        656.9 / 657.2         785.0 / 783.7        640.1 / 640.6
TT     598.5 / 597.9        499.9 / 500.1         585.4 / 584.8        486.1 / 486.1
FF     488.9 / 488.2        408.0 / 408.1         472.8 / 472.1        395.1 / 395.1
====== ==================== ===================== ==================== =====================

The fan-in of each port holds four or five gates and buffers and the two
stage registers of launch port 0 (``out_valid`` and ``out_data[317]`` or
``out_data[316]``). There is no input port, slice pin or latch in it, and the
top holds no latch at all (its 762 clock gates aside). The worst path of
``lch0_first`` starts at ``out_data[317]`` behind the clock gate
``u_launch/clockgate$_246`` and takes 792.7 ps at SS. We also wrote the SS
view again with one change at a time. Input and output delays of 800 ps, and
in another session loads of 50 fF, left the file unchanged, so the SDC's port
budgets and loads do not enter the arcs. Without the case analysis on
``scan_en`` only that port gained setup and hold arcs, and every other table
stayed the same. Without the SDC's derates the clock-to-output and clock tree
arcs stayed the same and the setup and hold arcs moved by up to 43.9 ps. Two
other causes are ruled out on this layout. The enable of
``u_launch/clockgate$_246`` arrives at 879.7 ps at SS, some 400 ps after the
gate's own clock edge, and the view's late arc still follows the clock alone,
so the view does not carry a gate's enable into the gated registers' launch.
Held at 0 or 1 by case analysis, the enable changed the arc and the timing
alike. Across the 676 outputs, the view's difference from the netlist does not
grow with the wire load inside the block (up to 14.5 fF on ``lch0_valid``).

The same scripts and the same layout tool wrote the false arc from R15's
layout and correct arcs from R24's, so it came from something in R15's layout
or in the slice views of that time, which R24 no longer has. Its cause stays
open, because neither can be examined here. The check would show such an arc
again, as it did on R15.

The layout tool writes the clock-to-output arcs without the SDC's derates and
the setup and hold arcs with them. The board therefore derates the view's cell
delays by 5% and leaves its checks alone, so that the tables compare like with
like.

Budgets on the board
--------------------

``tests/views/rgu_board.sdc`` clocks the outside registers with a virtual clock
whose latency is the unit's mean clock arrival at its own 11,409 registers,
from the netlist session: 485.5 ps at SS, 381.7 at TT and 322.5 at FF. The
unit's clock is propagated, because an ideal clock takes the view's clock tree
path off its setup and hold arcs. Inputs are driven by ``BUFx2_ASAP7_75t_L``,
outputs carry 10 fF, and the budgets are 410 ps in and 455 ps out with 30 and
8 ps uncertainty.

====== ================================= ====================================
Corner Worst setup                       Worst hold
====== ================================= ====================================
SS     +70.3 ps (``prd1_kind``)          +79.2 ps (``prd0_data[230]``)
TT     +182.0 ps (``prd1_valid``)        +56.3 ps (``lch1_data[72]``)
FF     +235.5 ps (``lch0_data[237]``)    +36.0 ps (``lch1_data[19]``)
====== ================================= ====================================

Every budget is met on the board. Sign-off of this layout finds its worst
setup on the same port, at +30.2 ps at SS, mostly because it counts the input
budget from one reference register, clocked at 534.9 ps, rather than from the
mean arrival.

Not checked
-----------

The cause of R15's false arc on ``lch0_first`` and ``lch0_last`` is open. The
slice's Liberty views, which the top's layout and sign-off read, are still
written with the joint inputs of the layout tool's default, and were not
compared with flat timing of the slice. The shift mode has SDC files but no
Liberty view. The GDS view is the final GDS as copied, and the SDC and SPEF
views were read back only by the netlist session (SS, TT and FF). The check's
failure on a bad input was seen on R22 (the slice's LEF in place of the
unit's) and not repeated.

Views of R38, the first release run of 1.1
------------------------------------------

``make views check-views`` ran in the clone and build folder of R38 after its
sign-off runs. The check failed::

    FAIL views: SS: clock-to-output max of lch0_first differs by 305.6 ps
    FAIL views: SS: budget setup slack -214.7 ps, u_unit/lch0_first to lch0_first
    FAIL views: TT: clock-to-output max of lch0_first differs by 156.9 ps
    FAIL views: FF: clock-to-output max of lch0_last differs by 95.4 ps

Every other figure agrees with timing of the views' netlist and SPEF within
1.3 ps (``scan_out[30]`` at SS), and the LEF abstract is as before (563.328 by
375.300 um, 1,277 signal pins). The false arc of R15 is back on the same two
ports. The SS view gives ``lch0_first`` two rising-edge arcs from ``clk``: one
of 658 to 1,005 ps over the table, which matches the netlist (812.9 ps at the
check's load and slew), and a second one of 999 to 1,393 ps, which no path of
the netlist has. The board then reads setup -214.7 ps at SS on that port,
against +43.0 ps at TT and +168.6 ps at FF; the outside registers are clocked
at 479.9, 378.0 and 319.4 ps. The layout itself meets timing there: sign-off
and flat timing over both levels time the port with the netlist and pass.

The second arc starts about where R15's did (1,045 ps at SS), near the
arrival of the enable of the port's clock gate plus the gate's clock path to
the pin. That idea was tested and ruled out: the SS view written again with
timing disabled at the enables of all 762 clock gates of the top (one session,
``set_disable_timing`` on their ``ENA`` pins) kept both arcs with the same
tables. The kit's clock gate has no arc from ``ENA`` to ``GCLK`` either. The
cause was not found in that run; it is in the next section. R38's views were
not released.

Cause of the false arc, and the fix (R39)
-----------------------------------------

The outputs of the false arcs are fed from another output's net. In R38's
final netlist the net of ``lch0_valid`` (driven by its port buffer, a
``BUFx4f_ASAP7_75t_R``) also drives two gates that the top's timing repair
had added, an inverter into the ``NOR2`` before the port buffer of
``lch0_first`` and an ``AND2`` before that of ``lch0_last``. The layout tool's
model writer times each output with every other output at its load limit
(184.32 fF), so the view's late arc of ``lch0_first`` carried ``lch0_valid``
at that load. Timed in the view session with ``lch0_valid`` at 184.32 fF, the
latest arrival at ``lch0_first`` is 1,056.0 ps at SS (derates off), against
the view's second arc, 1,046.5 ps at the smallest load of its table; at 10 fF
it is 774.2 ps. The netlist session gives every output the check's 10 fF, so
only these two ports disagreed, and the earlier trials that changed the SDC's
loads did not move the arc. The dependence itself is real: a board that loads
``lch0_valid`` heavily slows ``lch0_first`` and ``lch0_last``. R38's netlist had
four such nets, ``lch0_valid``, ``prd0_ready``, ``prd1_ready`` (each into one gate
of the producer ports) and ``scan_out[34]`` (into a gate of the clock and reset
unit). R15's layout is no longer at hand, so whether its arc on the same two
ports had the same cause is not shown.

The ECO (``flow/eco.tcl``) now gives each output port a net of its own: where
an output's net feeds inner pins, a copy of the port's driver, fed by the same
nets, takes those pins, in each round after the repairs, and the stage stops if
such a net is left. ``make check-views`` reads the views' netlist for it. Run
on R38's views (``tests/views/read_back.py`` with R38's views folder), it
fails with the four nets named, beside the arcs of before::

    netlist /work/rel12/build/top/views/rgu.v: 676 output bits, 4 whose net also feeds the unit's logic
    FAIL views: netlist: 4 output nets feed the unit's logic besides the port (lch0_valid, prd0_ready, prd1_ready, scan_out[34])

R39 ran the top's ECO and final stages again on R38's routed database (a copy
of R38's build folder, at a3806d8), then ``make views-top check-views`` with the
layout tool's own extraction (R38's sign-off parasitics no longer fit). The
ECO moved 2, 1, 1 and 1 inner loads to four new buffers and ended at setup
+25.9 ps and hold +7.2 ps in its own timing (R38: +20.5 / +7.3 ps). The check
passed::

    netlist build/top/views/rgu.v: 676 output bits, 0 whose net also feeds the unit's logic
    PASS views: LEF pins on the edges and obstructions on M1 to M9; each output's net drives its port alone; Liberty within 5 ps of the netlist's timing and the budgets met at SS, TT, FF

The largest difference is 1.3 ps (``lch1_data[217]``, clock-to-output max at
SS); ``lch0_first`` and ``lch0_last`` are within it. On the board the worst
setup is +98.8 ps at SS (``lch1_data[58]``) and the worst hold +21.3 ps at FF
(``scan_out[34]``). R39's views were written from the layout tool's SPEF and
are not the release's; those of the release run follow below.

Views of release 1.1 (R40)
--------------------------

``make views-top check-views`` ran in the clone and build folder of R40 after
its sign-off runs, with sign-off's extraction of the final layout, and
passed::

    netlist build/top/views/rgu.v: 676 output bits, 0 whose net also feeds the unit's logic
    PASS views: LEF pins on the edges and obstructions on M1 to M9; each output's net drives its port alone; Liberty within 5 ps of the netlist's timing and the budgets met at SS, TT, FF

The LEF abstract is as before (563.328 by 375.300 um; 640 signal pins on the
north edge and 562 on the south edge on M5, 75 on the west edge on M4). Every
figure of the Liberty views agrees with timing of the views' netlist and SPEF
within 1.3 ps; the largest differences are the clock-to-output max of
``lch1_data[217]`` and ``scan_out[30]`` at SS (1.3 ps each).

====== ============================= ============================= ============================
Corner Outside registers at (ps)     Worst setup on the board      Worst hold on the board
====== ============================= ============================= ============================
SS     479.8                         +97.1 ps (``prd1_valid``)     +67.0 ps (``prd1_data[45]``)
TT     377.9                         +189.4 ps (``prd1_valid``)    +44.1 ps (``scan_out[34]``)
FF     319.3                         +239.2 ps (``prd1_valid``)    +23.4 ps (``scan_out[34]``)
====== ============================= ============================= ============================

``lch0_first`` and ``lch0_last`` now agree with the netlist like every other
port. The shift mode still has SDC files but no Liberty view, and the slice's
Liberty views were not compared with flat timing of the slice.
