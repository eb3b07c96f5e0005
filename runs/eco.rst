Functional ECO of release 1.2
=============================

The ECO (``eco/rgu_eco.tcl``, described in *Functional ECO of release 1.2*)
gates the packet decode's 32 loads of the route registers' mask field with a
compare against the applied mask. Every trial below ran on a copy of R40's
build, whose final top is 1.1's signed-off layout, with the script's layout
work on 4 threads. R41 showed that a clean checkout of df9045f rebuilds that
layout byte for byte (below).

R41: 1.1 rebuilt
----------------

``make -k -j2 signoff`` ran in a fresh clone of df9045f with an empty build
folder, 07:58 to 08:10 UTC for the layouts. Both final DEFs equal R40's byte for
byte (sha256 ``f49dba0217ca...`` for the top), so make rebuilds 1.1's top, the
ECO's start, exactly. The slice's sign-off run then failed only at its lock
check, since the ECO level's limits (``signoff/rgu_eco.limits.toml``) were not
yet in the project, and the top's run was not started. R41 decided nothing
else.

R42: four trials of the compare
-------------------------------

Sign-off's timing of R40 gives the decode's worst input 136.3 ps to spare
(``u_config/remap92492/B2``, at SS in the flow's timing), and the decode's copy
of the field arrives at 680 to 840 ps, at the end of the write columns' buffer
tree. The compare of eight field bits with the mask, the opcode terms and the
gate take four levels of logic, about 200 ps. The trials found where that time
can come from.

==== ============================================= ============ ============ ===========================================
Try  Compare                                       Setup before Setup after  Outcome
                                                   repair       repair
==== ============================================= ============ ============ ===========================================
1    on the decode's side, fed by the mask and     -646.3       --           the mask registers' weak outputs drove
     field registers' own outputs                                            47 fF over 120 um (762 ps slew); stopped
2    on the decode's side, fed by the decode's own -285.0       --           repair added 146 buffers, resized 129
     field nets, the mask through a buffer                                   cells and still missed; stopped
3    fed by taps beside the route registers, RVT,  -224.5       +8.9         sign-off +12.3 ps at SS, short of +20
     the mask path a two-cycle path
4    as 3, with SLVT taps and gates, XOR2x2,       +13.5        +37.7        sign-off +38.8 ps at SS; kept
     OR4x2, two copies of keep, AND2x6
==== ============================================= ============ ============ ===========================================

Setup is the worst slack through the new cells and the drivers of the changed
nets, in ps at SS in the flow's timing on extracted wires. In trial 2 the repair
worked on global-route estimates for every net and so saw the whole top as
slower than it is; from trial 3 on it ran on the extracted wires of the routed
ECO with every start cell held.

Two faults of the script were found on the way. The first version looked for
the decode's loads after it had connected the compare, and took the compare's
own inputs for decode loads, a loop that the load list showed. The loads are
now found before any cell is added. In trial 3, sign-off's extraction left 50
nets without parasitics, because each new net had the name of the cell that
drives it and the extraction's node names then read as pins of that cell. Nets
and cells now have distinct names, and sign-off annotated every net.

Trial 4 is the ECO of release 1.2. Its timing at sign-off (``--only timing``
on its routed DEF):

::

    slack max setup  +0.038838  u_router/flush_pending$_SDFFE_PP0P_/D  from u_router/route_beat[0][10]
    slack max setup  +0.052728  u_config/clockgate$_79/ENA              from u_router/route_beat[0][10]
    hold at FF       +0.006706 (1.1: +0.006695)

Where the cells went
--------------------

The script writes each new cell's place into ``build/eco/eco_record.txt``. The
cells of trial 4:

================================ ======= ========================================== ======================
Cells                            Count   Place                                      Why there
================================ ======= ========================================== ======================
``mask_copy_buffer_*``           8       beside the mask registers, x 335 to 370 um the registers' outputs
                                                                                    are weak
``mask_repeat_p_tap_*``          32      beside each route register, x 49 to 125 um the compare starts at
                                         (port 0) and 206 to 221 um (port 1)        the register
``mask_repeat_p_compare_*``,     2 x 14  among each port's decode loads, around     the decode's inputs
the OR4 gates and ``keep``               216.5 and 249.5 um, 13 to 15 um up         have the least time
``mask_field_p_b_gate``          16      at the mean of their two decode loads      short gated nets
repair buffers                   8       on the changed nets                        slew and setup repair
================================ ======= ========================================== ======================

Every cell took the place of filler cells in the nearest free row span, within
1.5 um of its aim. 117 fillers were removed and 225 placed in the gaps
afterwards, and sign-off's frozen check counts none of them.

R44: sign-off of the ECO on R40's layout
----------------------------------------

The sign-off command's whole run at ``rgu_eco`` started on trial 4's layout at
08:56 UTC. By 09:58 it had passed lock, design, bench (12 runs), coverage
(100% of lines and branches), mutants, gatesim (24 runs), size, equiv, rtl,
structure, crossings, frozen, placement, macros, grid, routing, power, ir,
parasitics, corners, slack, electrical, sdc and constrained. It was stopped in
drc, with lvs, clocks, exceptions, goals, levels and record still to run, to
leave the memory to R45, whose top and ECO runs had started beside it (2 GB
were free). R45 ran all of them on the same layout.

The mutant draw at ``rgu_eco`` is the top's (27 of 30, 17 of 20 in control
logic). Its survivors are those of 1.1 (13, 19, 21; 94, 100, 105), and none lies
in the router's changed lines. Survivor 13, the producer entry gate's valid
term, changes no output of the port stage that the router reads, which
``make proof-mutant13`` proves (abc pdr, 16 s); its live task, which asks for
the head beat also while it is not valid, fails at step 5, so the entries do
differ under the mutant and only the RTL's own assertion or power can see it.

The main figures of the level came from a run of bench, size, placement,
exceptions, slack, power and routing with ``--record`` (16 figures), and
``timed_endpoints`` from a later ``--only constrained --record``, after R45's
record check had found it missing.
