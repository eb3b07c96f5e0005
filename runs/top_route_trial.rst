R11: first trial of the top's clock tree and routing
====================================================

The placed top of R08 was taken through ``make cts-top route-top`` (flow
variant ``route``, 4 threads). The tree reached the slices' clock pins as
planned but not the top's own registers, and the routing that followed did
not close. No GDS was merged and no sign-off was run.

========================== ================= ================= ================= ==================
Figure (SS)                After the tree    After repair      Global route      Detailed route
========================== ================= ================= ================= ==================
slice ``clk`` pins         271 to 272 ps     same              274 ps            --
top registers              472 to 1,390 ps   472 to 1,389 ps   up to 1,517 ps    --
setup WNS                  -823 ps           -605 ps           -705 ps           --
hold WNS (FF)              -618 ps           -618 ps           -658 ps           --
hold buffers               --                10,731 (cap)      --                --
congestion / violations    --                --                2,197, max 10     1,197, 37 opens
========================== ================= ================= ================= ==================

The slice pins are balanced within 1 ps by the trunk between the rows and the
spurs in the channels, about 12 ps over the plan's 260 ps to the slice pin.
The top's registers are not: the tree builder made 5 to 23 levels of BUFx4
and BUFx8 over long wires (170 to 330 ps a stage, register clock slews up to
478 ps), partly because the strip fences kept its buffers out of the strips
and the horizontal layers over the slices are closed to its estimate. The
producer ports' data gates (279 registers each) saw 433 ps of clock slew.
The resulting skew made hold repair add 10,731 buffers, which crowded the
strip edges, and detailed routing stopped with 1,197 violations at the south
edge of the slice row, where 30 to 32 nets met 23 tracks.

Four attempts narrowed the tree (7,246 clock buffers stock, 1,502 with the
fences open to the tree, 1,089 with the leaf gates moved to their registers,
then one tap per strip), but none balanced the registers to the slices'
flops. The next step is a hand-built horizontal trunk in each strip with
local trees, stronger buffers on the long runs, and a split of the producer
gates. ``SKIP_INCREMENTAL_REPAIR`` is set in the route stage for this trial
only, because repair at global route is pointless at this skew.
