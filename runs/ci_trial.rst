R12: CI from a clean clone
==========================

``bash .ci/run`` ran in a fresh clone of commit f760cab with an empty HOME and
a minimal environment, as CI runs it. It took 17 minutes and closed with::

    ci: 6 passed, 0 failed

================== ============================================================
Step               Result
================== ============================================================
model-test         9 passed
bench-top          lock, design and bench pass, 11 runs
bench-slice        lock, design and bench pass, 11 runs
mutants-top        pass in 609 s: 27 of 30 caught (survivors 16, 17, 19), 18 of
                   20 in control logic (survivors 99, 104)
mutants-slice      pass in 139 s: 30 of 30, 18 of 20 in control logic
                   (survivors 96, 100)
ci-flow            slice placed, floorplan and placed-design checks pass, the
                   placed slice proved equivalent to the RTL, early sign-off
                   PARTIAL with no failure at both levels
================== ============================================================

The survivors and why no bench case reaches them, from the analysis of the
bench's cases: 16 keeps the unit gate's enable high (power only); 17 needs
entry 5 of a deferral queue to be older than entry 4 while both, and no other,
hold a word for bank 2, which none of the runs reach; 19 inverts the
address bit of a queue entry's half field, which changes timing only, because
words of one bank already drain oldest first; 99 changes only how the two
ports' beats interleave, which the specification leaves free; 104 is
equivalent, since the stage waits with words left only when no entry is free;
96 loses the reset of a queue entry's bank mask, which empties within two edges
of the slice's reset; 100 keeps the slice's input ready high one edge into a
reset, which the unit's ports cannot show.

Again at 3dee987
----------------

The same run in a fresh clone of commit 3dee987, with the activity-gated slice
clock, the bench's per-slice rate case and the routed top's flow, took about 14
minutes and closed with ``ci: 6 passed, 0 failed``. Mutants: top 27 of 30 and
17 of 20 in control logic (709 s), slice 29 of 30 and 17 of 20 (173 s); the
survivors are in ``bench2.rst``.
