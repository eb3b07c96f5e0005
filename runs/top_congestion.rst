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
