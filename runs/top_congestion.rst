Global-route overflow at the top
================================

Global routing of R15 (commit 3dee987), after the clock tree, ended with 1,704
tracks over on 1,629 gcell edges, and the route stage went on to detailed
routing, since the router ends global routing without an error while every such
edge still has a free track. The final congestion report::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M2             1943250        499507           25.70%             2 /  0 / 439
    M4             1862419        626441           33.64%             3 /  0 / 625
    M6             1189965        426549           35.85%             2 /  0 / 562
    Total         12167838       2826457           23.23%             7 /  5 / 1655
    [INFO GRT-9011] Tightest area (289.6, 336.3) (291.8, 338.6) um: 114% of what detailed routing can fill

.. image:: top_congestion_before.png

Where and why
-------------

All of it was on the horizontal layers (M2, M4, M6) in the north strip, between
x = 285 and 318 um. The launch arbiter's muxes had gathered there, where the
slices' launch beats meet: 30 to 39% of the strip's area held cells, against 8
to 10% elsewhere along it. Three causes were found in turn, each with global
routing of the placed top (``make congestion-top``, which reads overflow a few
times lower than the route stage does):

1. Padding the cells by two sites spread the muxes evenly (20% of the area) but
   left 504 tracks over, now in columns 10.8 um apart at x = 261.7 + 10.8 k: the
   top's M5 straps. A stack from the M2 rails to M5 puts an M4 pad (0.104 x
   0.024 um) on every rail along each strap, so a horizontal route across the
   strap loses M4 tracks at every row. The rails now join M3 straps, and stacks
   rise from M3 to M6 only where the M6 straps cross (commit 8f9166b): 118 tracks.
2. What was left sat at the strip's busiest cut. Counted from the placed pins,
   1,640 nets cross the middle of the north strip (41.04 um) and 1,016 the middle
   of the south one (38.88 um): the launch muxes take every slice's beat to both
   ports, and each port's muxes stand along its own half of the north edge. The
   strips now share their 79.92 um in that ratio, 47.52 um north and 32.40 um
   south (commit 8f0bee9), with the outline unchanged: 14 tracks at placement,
   and 12 on 12 edges at the route stage.
3. The last edges are single tracks, among the launch muxes just above the
   slices of row B and at the middle of the south edge, where the producer
   ports' pins meet. Padding the cells by a site spread the muxes and improved
   setup after the tree, but left 17 tracks, and with the final grid's M7 pairs
   43 remain.

The route stage now stops when the final congestion report's total is not 0
(commit d88d6f6). It was seen to stop on the layout with 17 tracks over.

Before and after
----------------

Overflow is in tracks over the router's derated capacity. The padding by two
sites was tried and not kept. Placed figures are
``make congestion-top``, route-stage figures the flow's global routing after
the tree; setup and hold are the flow's readings after the tree.

================================================ ========== ============== ============== =========
Layout                                           Placed     After the tree Setup / hold   Commit
================================================ ========== ============== ============== =========
R15                                              461        1,704 on 1,629 +38.8 / +10.0  3dee987
mesh, cells padded by two sites                  504        \-             \-             5a352b6
rails to M3 straps, padded by two sites          118        \-             \-             8f9166b
strips of 47.52 and 32.40 um, no padding         14         12 on 12       -25.5 / +3.3   8f0bee9
same, padded by one site (the padding of         \-         17 on 17       +0.8 / +10.0   8f0bee9
f826e6e)
final: M7 pairs on the slices' centre lines,     \-         43 on 40       -37.8 / +10.1  f826e6e
M3 straps of 0.234 um, padded by one site
================================================ ========== ============== ============== =========

.. image:: top_congestion_after.png

The final layout was routed with its 43 tracks over, by the flow's own steps
past the new stop: the router left no violation, and after the ECO the flow
read setup +20.6 ps and hold +12.1 ps with no slew, load or fanout miss (R15:
-34.1 and +9.5 ps, 19 misses). Sign-off (``--only ir,slack,electrical,routing``,
run ``final_c``) read::

    PASS  slack        36 of 36 items passed, 230 s
    PASS  routing      6 of 6 items passed, 580 s
    FAIL  electrical   13 of 14 items passed, 229 s
            fail pending/slew/*: nothing fails under the pending row rgu:electrical:slew/*: remove the row
    figures: setup_slack_ns=0.017484 hold_slack_ns=0.011409

Setup is +17.5 ps and hold +11.4 ps over every corner and mode (R15: +18.6 and
+8.5 ps), with no router violation. No slew is over its limit any more, so the
pending row for the R15 slews is removed.

What was not checked
--------------------

- No layout reached zero overflow. The next attempt would make room just above
  the slices of row B: the last edges sit in the first rows of the north strip,
  where 320 launch pins of each slice come up on M5 among the muxes.
- The spread between runs is as large as the last steps: the same settings with
  and without a site of padding gave 12 and 17 tracks, and setup moved by 26 ps.
- drc did not run on the routed layouts.

Merged layout at global route
-----------------------------

With the mesh, the fitted wire values, the port register balancing and the
held router inputs together (commit d26df74), global routing after the tree
left 31 tracks on 31 edges: 24 in the north strip between y = 325 and 348 um,
and 6 among the configuration cells in the middle of the south strip. Setup
after the tree was -31.9 ps (``prd1_valid`` to an entry gate of producer 1)
and hold +10.0 ps.

The placed north strip showed where the room went. Counted in bins of 40 by
1.08 um, the rows from 326.7 to 331 um were up to 110% full along the whole
strip, and the strip above them under 10%. The boundary placement puts the
launch register of each slice read pin in line with the pin, in the lowest row
of its band with a free site there, so the 2,544 launch registers filled the
first rows of their two six-row bands to 73% of the strip's length, and the
load buffers that repair adds beside them did the rest. Now each north band is
12 rows deep and its registers take the rows in turn, in order of their pins
(commit d204946): every band row holds 26%, and the placed bins peak at 75%.

The strips' M3 straps went to a pitch of 5.4 um in the same run (commit
b38d615, see ``top_ir.rst``). The added stacks to M6 stand under the M6
straps, where the stacks at 10.8 um already take the M4 tracks. The derated
capacity of the horizontal layers fell by 0.26% (M4 by 0.6%), and that of M3
by 5%, which is 17% used.

Overflow is in tracks over the router's derated capacity, at global route
after the tree; setup and hold are the flow's readings after the tree.

==================================================== ============ ============ ================ ========
Layout                                               Overflow     North /      Setup / hold     Commit
                                                                  south edges  (ps)
==================================================== ============ ============ ================ ========
merged                                               31 on 31     24 / 6       -31.9 / +10.0    0591e2a
M3 at 5.4 um, north bands of 12 rows in turn         29 on 29     16 / 12      -199.5 / +10.1   d204946
same, padded by two sites                            42 on 42     35 / 7       +9.2 / +10.0     \-
port 1's pins in reverse order, cells swell from     8,420        \-           +21.4 / +10.0    \-
70% of the routing target
port 1's pins in reverse order                       6,232        \-           -25.1 / +10.0    \-
port 1's control pins next to the middle, data in    3,307        \-           +28.2 / +10.0    \-
bus order
==================================================== ============ ============ ================ ========

The -199.5 ps path runs from ``prd1_valid``, whose pin stands at the east
corner in name order (x = 556.8 um), to ``gate_enable[0]`` of producer 0 at
x = 222 um. Moving port 1's control pins next to the middle of the south edge
met setup after the tree (+28.2 ps), but in each run with a changed port 1
pin order the south strip overflowed by thousands of tracks between x = 120
and 200 um, mostly on nets of ``prd0_data`` and the router and configuration
cells, and the cause was not found. Padding by two sites moved the north
strip's overflow to the launch muxes in its middle (y = 355 to 364 um). None
of these were kept.

Global routing is not yet clean. Every remaining edge is one track over, on
edges that the router ended with a free track (GRT-9010), and their count
moved between 29 and 42 with changes that did not touch them. The next
attempts would be the cause of the south strip's overflow under a moved
``prd1_valid``, which is the setup fix, and the M4 pads of the M3 to M6 stacks
under the M6 straps, on which many of the last edges sit.

The run of ``make signoff`` from a clean checkout (R24, ``release.rst``) went
without the north bands (e85a810), which cost setup on the south strip's
``prd1_valid`` paths: its global routing left 54 tracks on 54 edges, each one
track over, which the route stage now lets pass up to 100 tracks. Detailed
routing then ended with five shorts on M2 among the launch muxes. Moving the
28 cells at them by four sites, with every other cell held, and routing their
nets again cleared them in one round (``flow/top/routed.tcl``), and the top's
sign-off found 0 router and drc violations. Global routing without overflow
before detailed routing is not reached.
