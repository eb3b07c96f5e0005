Slice layout: clock tree to sign-off views
==========================================

The placed slice (23,900 cells, 5,958 scan flops, eight SRAMs) was taken through
``make cts-slice route-slice eco-slice final-slice views-slice picture-slice``.
From the placed database the run takes about a minute: tree 11 s, routing 16 s,
ECO 7 s, final database and GDS 12 s, views 8 s.

Clock tree
----------

The tree builder first chose RVT buffers and reached 305 to 334 ps at SS, against
the slice's budget of 290 ps. With LVT buffers (``CTS_BUF_LIST``) it reached 274 to
299 ps on estimated wires, and 250 to 286 ps once routed and extracted. We kept the
SRAM clock pins on the tree. Each hangs on its bank gate, and the builder balanced
those branches with the flops, so the SRAMs arrive at 261 to 275 ps at SS. The
disconnection used on other designs was not needed. All 17 gates of the RTL
(slice, bank and slot) keep their names and cells, and 426 gates in all, none
copied.

============================ ========= ========= =========
Extracted, final layout      SS        TT        FF
============================ ========= ========= =========
mean insertion, flops        269 ps    198 ps    158 ps
flops, earliest to latest    250..286  184..211  146..168
SRAM clock pins              261..275  191..201  151..160
spread over flops and SRAMs  36 ps     27 ps     22 ps
worst clock-pin slew         45 ps     31 ps
============================ ========= ========= =========

Timing by stage
---------------

Setup is read at SS and hold at FF, one corner a session, on the wires that the
stage has (placement estimate, global routes, then extraction). TNS was 0 at every
stage after the tree.

=============== ========== ========= ============ ============ ============ =========
Stage           Setup WNS  Hold WNS  Hold buffers Overflow     Router DRC   Area
=============== ========== ========= ============ ============ ============ =========
placed (ideal)  +53 ps     -10 ps    0                                      9,428 um2
tree, repaired  +30 ps     +10 ps    1,535                                  9,508 um2
global routes   +46 ps     +11 ps    517          0                         9,686 um2
routed          +68 ps     +9 ps                               0            9,686 um2
ECO             +68 ps     +15 ps    763          0            0            9,744 um2
sign-off        +76 ps     +14 ps
=============== ========== ========= ============ ============ ============ =========

Area is that of cells, taps and SRAMs over the core (55% to 57%).

Hold
----

Of the 2,815 hold buffers, 1,180 sit on input paths, 750 on scan shift paths, 370
right at the SRAM pins (50 ps of hold) and 510 on other paths. The input paths need them because
their minimum input delay is 0 against the mean arrival, which the timer takes
with the early derate while the capturing flop's clock takes the late one (about
45 ps at FF before repair). We kept 0: the top's fastest register (SDFHx1 in SLVT)
gives 23 ps of clock-to-output at FF, 22 ps with the early derate, and the top's
registers may be clocked up to 25 ps before the slice's flops, so nothing is left
for a positive budget.

The ECO found no setup or limit miss. Hold read 6.4 ps against the 10 ps margin with
both corners loaded (9.0 ps at FF alone), so it added 763 buffers and routed 1,487
nets again, clean after three passes of the router.

Sign-off
--------

``signoff run signoff/rgu_slice.toml --only timing,layout`` passed every check it
ran (timing and layout groups, antenna not applicable on this kit). Drop was 0.51%
on VDD and 0.54% on VSS against 0.6%, and power at TT on the workload 62.1 mW, of
which 48.2 mW is in the SRAMs. DRC, LVS and the function checks were not run.
