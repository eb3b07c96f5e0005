R06: first placement of the top
===============================

The top was synthesized with the slice as a black box (22,372 cells) and
placed with the slice's placed timing view (slow corner only, so slice paths
are estimates) at commit d4e062b. The flow ran no timing repair before the
clock tree, so the figures below are of the unrepaired placement, with a
scratch ``repair_timing`` outside the flow beside them.

============================= ============== ===============
Path group                    Flow           After repair
============================= ============== ===============
WNS / TNS                     -954 / -1,582  -482 / -76.9 ns
from ``prd*`` inputs          -456           -482
from ``lch*_ready``           -278           -56
router, register to register  -482           -175
launch, register to register  -299           -19
============================= ============== ===============

Global routing overflowed by 224 tracks, all horizontal in the north strip.
Earlier trials without strip fences, or with buffers left in the channels,
overflowed by 16,000 to 416,000 tracks.

The causes are structural. Both raw ``prdN_valid`` inputs, from opposite
halves of the south edge, met unit-wide activity in the unit gate's enable
register in one cycle. The raw ``rst_n`` input reached handshake logic across
the die (-465 ps into the launch arbiter). The router's pop decision made a
round trip across the strip, from the port stages to the per-slice router
registers and back, in one cycle. The specification now lets the reset be
registered at the west edge before any other logic (commit 840baad), and the
RTL of the reset, the unit gate's enable and the router follows in the next
run.
