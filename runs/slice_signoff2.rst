R14: slice with the activity-gated slice clock, whole sign-off
================================================================

The slice gate now opens only in cycles after the slice has work (commit
d5f9603), and ``rd_first`` and ``rd_last`` are qualified by ``rd_valid``
(9f2618b). The slice was rebuilt from synthesis to views with
``make views-slice picture-slice`` (about 7 minutes) and signed off with
``signoff run signoff/rgu_slice.toml -j 6 --record`` (yosys on one thread,
16 minutes) at commit 1a5467d. Its last line was::

    SIGNOFF PASS rgu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A first run on the layout of d5f9603 failed one check, which the ECO now
covers (commit 1a5467d)::

    FAIL  electrical   11 of 13 items passed, 386 s
            fail slew/func/SS: 9 pins over; worst rebuffer4309/A 0.3349 ns (at most 0.32), rebuffer1128/A 0.3349 ns (at most 0.32)

The flow's ECO had seen no slew over the limit, because its extraction reads
slews a few percent below sign-off's. It now repairs slews to 10% below the
limit. The same first run also failed ``record``, since setup slack moved from
+76 to +44 ps, and the run above renewed ``runs/signoff.csv``.

============================== ============ ============
Figure (report.json)           R10          R14
============================== ============ ============
setup slack, SS, func          +76 ps       +53.6 ps
hold slack, FF, func           +14 ps       +14.5 ps
clock latency / skew, SS       269 / 36 ps  256 / 27 ps
static IR drop                 0.54%        0.46%
power on the workload          62.0 mW      62.4 mW
synthesized cells              18,028       18,163
placed cells                   23,893       24,501
mutants, all / control         30/30, 18/20 29/30, 17/20
============================== ============ ============

The slice's own sign-off workload drives the named slice at its full rate, so
its power barely moves with the new gate. The gate's effect shows only at
partial load, which the project's power check measures on the unit.

Mutant survivors: 5 (``head_valid`` inverted in the gate's activity term,
which keeps an idle slice's gate open), 90 (the activity tail never set,
which closes the gate two cycles earlier), 97 (a scheduler bank flag stuck at
one) and 101 (the input register's ``rst_n`` term stuck at one, visible only
on the slice's own ``wr_ready`` during reset). Each is answered by a bench
check, or named as untestable, in ``runs/bench2.rst``.

R17: the same layout after the freeze
-------------------------------------

The top's whole run (R15) failed ``levels``, because ``rtl/rgu_clock_reset.sv``,
which the slice's bench reads through the unit, had changed after R14. The slice,
unchanged in RTL and layout, was run again at commit e2c8c39 with the bench of
the freeze (every slice held to the rate, ``signoff run signoff/rgu_slice.toml
-j 8``, 19 minutes, record compared)::

    SIGNOFF PASS rgu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +53.6 ps and hold +14.5 ps as in R14. The top's ``levels`` check then
passed on its own (``signoff run signoff/rgu.toml --only levels``: ``PASS
levels 1 of 1 items passed``); the top's whole run was not repeated.
