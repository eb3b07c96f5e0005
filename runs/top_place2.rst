R08: top placement with timing closed
=====================================

Two rounds of RTL and floorplan changes followed R06 (commits ad3ccd3, then
de5f298 and bc52d33). Placed timing is the flow's report of the placed stage
at SS with ideal clocks, scan flops, clock gates, OCV and uncertainty, and
with the slice's views of R07.

============================================ ======== ========== =========
Step                                         WNS (ps) TNS (ps)   Commit
============================================ ======== ========== =========
first placement, no timing repair (R06)      -954     -1,582,000 d4e062b
route registers, column buffers, registered  -648     -15,931    ad3ccd3
unit gate enable, repair in placement
reset by registers near each destination,    -20.8    -20.8      bc52d33
busy stages, scan I/O flops, pins placed
============================================ ======== ========== =========

The first round removed every failing endpoint of the router, producer, launch
and decoder logic. What then failed were single-cycle wires across the die:

======================================== ======== ===========================================
Path                                     Slack    Cause
======================================== ======== ===========================================
west reset register to slice resets      -648     one register fanned out over 540 um
slice 7 ``busy`` to the decoder          -284     221 ps clock-to-output plus about 400 um
slice reset register to slice pin        -277     the register stood far from the pin
slice ``scan_out`` to ``scan_out`` pins  -193     226 ps clock-to-output plus 430 um to the
                                                  west edge, 455 ps output budget
``scan_in`` pins to slice ``scan_in``    -107     410 ps input budget plus 430 um
======================================== ======== ===========================================

The second round copied the reset at the west edge and relayed it to a
register beside each slice's pin, staged each slice's ``busy`` beside the
slice (the mask drain waits one cycle longer), registered the unit gate's
column term, and put a plain flop on each slice chain near the west pins in
each direction. The one endpoint left is ``lch1_ready`` into the launch
arbiter (-20.8 ps): the 410 ps input budget plus about 430 ps of logic across
the north strip. Global routing of the placed top used 24.2% of the tracks;
461 routing cells overflow by at most one track (118 on M2, 214 on M4, 129 on
M6). Synthesis gives 30,744 cells (11,408 registers) against the 17,000
planned; the column buffers and route registers account for about 2,900
flops. Hold at FF before the tree was -15.4 ps on 78 endpoints, all direct
pin-to-flop paths with a 0 ps minimum input delay; the clock tree stage
repairs hold. The latency grew from 9 to 11 cycles, the limit: one cycle for
the route registers and one for the launch reservation.
