R46: release 1.2's change in the sources, and spare cells at both levels
=========================================================================

R46 is the development build of release 1.3, from commit b282c9e (the fold-in)
to cdac91a, on one build folder that each change rebuilt from the stage it
touched. The slice reaches GDS in about two minutes and the top in about ten,
so each variant below was built whole and judged at placement, at the tree and
at sign-off.

Fold-in
-------

The patch of release 1.2 applied to the sources as it stood, and ``signoff
lock`` then passed on the 31 locked files. Synthesized and placed with the
rest of the top, the compare of a mask packet with the applied mask needs no
exception. The worst path from a mask register runs through the compare to
``u_router/flush_pending``:

::

    Startpoint: u_config/mask[4]$_SDFFE_PP1P_
    Endpoint: u_router/flush_pending$_SDFFE_PP0P_
                      688.4   data arrival time
                      859.1   data required time
                      170.7   slack (MET)

That is at SS after placement with ideal clocks and estimated wires, on the
top without spares. The constraints stay as in 1.1.

Placing the clusters
--------------------

``flow/spares.tcl`` found 16 regions' worth of clusters in the slice, as
planned, but 35 at the top against the 47 first planned: the channels between
the slices' columns have no rows. The top's clusters were made larger to keep
about 2% of its area (34 cells, 4.56 um²).

The top's first detailed placement stopped (DPL-0033, "Blocked layers check
failed (49)"). All 49 cells were spare ``SDFHx1`` and ``XOR2x1`` cells placed
over the top's M3 supply straps, for example ``spare_01_flop_0`` at (94.662,
17.010) on the strap at 94.455 to 94.689 um. The script now takes the boxes of
supply straps on M1 to M3 as occupied, and the next placement passed.

Spare flop clocks
-----------------

The spare flops went through three clocks.

============================ =============================================== ==============================
Clock of the spare flops     Seen                                            Outcome
============================ =============================================== ==============================
nearest leaf clock gate,     slice ``equiv``: "23 of 5993 registers' next    equivalence undecided; scan
flops kept after the tree    states are undecided: spare_00_flop_0, ...";    enable slews over the limit
                             ``electrical``: 23 pins over, worst             where the kept flops stopped
                             ``u_slice_gate.u_icg/SE`` 0.3618 ns (0.32);     repair; far spares at the top
                             top tree: ``spare_11_flop_*`` at 621.2 ps
branch that feeds the        slice: every check passed but ``ir``, VDD       the 56 flops on the slice
nearest leaf gate, flops     0.629% and VSS 0.700% (0.6) at (6.3, 47.2), on  gate's branch reshaped the
free                         a ``BUFx12f`` leaf buffer of the main tree in   main tree
                             the west margin
free clock (``clk``), top's  slice: every check passed; top tree: latest     kept
margin spares on the nearer  register 575.9 ps in the flow's reading
strip's trunk
============================ =============================================== ==============================

A flop behind a leaf gate keeps its old value while the gate is shut, and the
equivalence check could not decide 23 of them (the other 41 were decided, with
the same gates and functions). The same flops on the branch behind the slice
gate, or on the free clock, have the tied ``D`` as their next state, and the
check passed (a trial on the final DEF with the clocks moved took 33 s). On
the slice gate's branch the drop failed: R45's worst point was 0.464% at a
leaf buffer in the east pin channel, and R46's second slice build put a
``BUFx12f`` leaf buffer of the same tree, loaded by six leaf gates and a bank
gate, in the west margin next to a cluster. On the free clock the gated trees
are as before, and the spare flops get small trees of their own.

At the top, the free clock's channel tap stands in the middle of the die. The
spare flops of the east margin on it came last in the unit (605 to 621 ps
after the flow's moves, against the 585 ps aim), so the clock trunk script
now hangs the spare flops of the margins on the nearer strip's trunk.

Marking a spare flop not to be touched before the tree stops the tree builder,
and after it the top's restitch of the chains, which rewires ``SI``. Marked
after the slice's tree, the flops also kept repair off the ``scan_en`` nets
that they load, which left the 23 slews above. The spare flops are therefore
not marked, and ``check_spares.py`` holds their places and cells.

The check of the spares
-----------------------

``make test-spare-check`` broke the final slice of R46 four ways. Each copy
failed as it must, and the good layout passed:

::

    PASS  build/slice/final/rgu_slice.def passes
    PASS  moved.def fails: spares fixed,spare clusters compact
    PASS  untied.def fails: spare ties
    PASS  unclocked.def fails: spare flop clocks
    PASS  removed.def fails: spare clusters complete,spare distance

Figures of the last R46 build
-----------------------------

==================================== ======================= =======================
Figure                               R45 (1.2; layout of R40) R46
==================================== ======================= =======================
slice utilization at placement       53.92%                  53.9%, 54.4% with the
                                                             spares
slice spares                         none                    16 clusters, 576 cells,
                                                             77.0 um², 2.10% of the
                                                             placed cells
top spares                           none                    35 clusters, 1,190
                                                             cells, 159.7 um², 2.07%
                                                             of the final cells
largest distance to a cluster        --                      slice 24.35 um (30),
                                                             top 35.97 um (40)
slice chains                         4 of 1,490              4 of 1,506
top chains                           4 of 2,836              4 of 2,871 or 2,872
top global-route overflow            16 edges, one track     12 edges, one track
                                                             each, none on a spare
                                                             net
==================================== ======================= =======================

The top's twelve edges over capacity lie in the south strip (near x = 186,
191 and 374 um), at the west end of the channel (13, 176) and in the north
strip (near x = 157, 281 and 403 um). None of their nets belongs to a spare,
and detailed routing routed them.
