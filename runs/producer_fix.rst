Development build of release 1.4
================================

Release 1.4 mends two defects at the producer ports (``runs/freeze.rst``,
changes after the freeze) and lays out both levels again. These runs took the
new RTL from its first layout to the state of the release run. Each ran with
the flow's pinned thread counts, beside other runs on the 15-core machine.

R48: release 1.3 built again
----------------------------

``make -j2 signoff`` at e7e2afd in a fresh clone rebuilt 1.3 on this machine,
to give the views that 1.4's are compared with. Both levels gave SIGNOFF PASS
(29 and 30 checks), the record check passed at both against 1.3's figures,
and the clock check read the same unit insertion as R47 (477.6 to 574.2 ps,
skew 96.6 ps). Only the comparison with 1.2's views failed, since 1.2 was not
built. Its views were copied into the release run's ``build/release_1.3/views``.

R49: first layout of the new RTL
--------------------------------

``make -j2 signoff`` at e034a76 stopped at the slice:

::

    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 0.61357 % (at most 0.6), 4.29 mV at clkbuf_3_0__f__06473_ (6.102, 46.71)
            fail drop/VSS: 0.66443 % (at most 0.6), 4.65 mV at clkbuf_3_0__f__06473_ (6.102, 46.44)

The worst cells all sat at the east end of the margin strip west of the SRAM
band, rows from x = 1.08 to 6.696 um. The band cuts the rails there, the M5
strap pair at x = 1.38 um crosses the strip at its west end, and the next pair
at 6.78 um lies just beyond the rows' end, so the strip was fed from one end
along 5 um of thin rail. The east margin strip had the same layout mirrored
(straps at 120.18 um, rows to 125.442 um, 2.7 mV at its far end). In 1.3 no
large buffer stood at a far end, and the drop was 0.43%. The fix adds a strap
pair near the far end of each margin strip, placed from the floorplan
(``flow/slice/pdn.tcl``, 0e62281).

The record check also failed on figures that the new RTL moved: the slice's
synthesis mapped its logic differently (19,111 cells against 18,111, area
+1.1%, worst slack at synthesis -44 ps against -127 ps), and the bench's slice
rate rose to 0.954 write and 0.966 read beats per cycle (0.914 and 0.918 in
1.3). The slice rate depends on the phase between the two ports' streams,
which the turn shifts during the size packets that start each phase.

R50: the slice with fed margin strips
-------------------------------------

On the rebuilt slice: ``ir`` 0.33% (VDD) and 0.34% (VSS), ``drc``, ``lvs``,
``routing`` and ``slack`` PASS, setup +48.6 ps at SS, hold +12.5 ps at FF.
The slice's figures were then recorded (``--record`` on bench, size,
placement, exceptions, slack, power, routing and constrained).

R51 to R53: the unit's clock skew
---------------------------------

The top built on that slice met timing (setup +32.9 ps, hold +6.5 ps), but
the clock check on sign-off's parasitics failed:

::

    top, own sinks          11553 sinks  insertion  471.3 to  568.1 ps  skew  96.8 ps
    unit, all sinks         59809 sinks  insertion  471.3 to  578.0 ps  skew 106.7 ps
    FAIL clock_tree: skew 106.7 ps over 100 ps

The earliest were 140 registers of the launch arbiter's north registers, the
busy flags and a few spare flops, all in the north strip. After the tree the
flow read the top's own registers at 504.4 to 575.1 ps, so no register lay
more than the window of 75 ps ahead of the latest and none was delayed. On
sign-off's parasitics the north strip's registers came about 30 ps earlier
than on the flow's estimate. Two changes were tried on copies of the build:

======== =================================== ========= ======= ===================== =========
Run      Change                              Overflow  Setup   Unit insertion (ps)   Skew (ps)
======== =================================== ========= ======= ===================== =========
R51      none (window 75 ps)                 15        +32.9   471.3 to 578.0        106.7
R52      window 62 ps                        10        +52.1   480.4 to 584.0        103.7
R53      north register trunk BUFx6f         236       --      --                    --
         in place of BUFx8
======== =================================== ========= ======= ===================== =========

R53 stopped at global routing on the flow's overflow bound (100 tracks). R52
lifted the north registers by 9 ps, but the slices' sinks came 6 ps later as
well, so the skew stays 3.7 ps over the aim. The window of 62 ps was kept for
its setup and overflow, and the skew is listed as missed.

R54: the slice's scan enable
----------------------------

The slice's whole sign-off run on R50's layout failed ``electrical``:

::

    fail slew/func/SS: 7 pins over; worst u_scheduler.data_q[5][37]$_DFFE_PP_/SE 0.3311 ns (at most 0.32)

Case analysis holds ``scan_en`` constant in the flow's timing, so the ECO's
slew repair left its tree alone, while sign-off reads its slews. The top's
ECO already repairs that net with the case analysis lifted
(``ECO_SLEW_HELD_PORTS``), and the slice now does the same: the ECO found the
seven pins, inserted one buffer and resized two cells, and ``electrical``
passed (13 of 13).
