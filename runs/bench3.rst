Survivors answered with tests, resets from random states, coverage in CI
========================================================================

Four mutants that the bench had let through (``bench2.rst``, ``ci_trial.rst``)
now each have a test written from the interface or the plan, the resets run
from random start states with the design's assertions on at both levels, and
CI runs coverage at both levels. The RTL is the freeze's (99f042a) with the
output stage's assertion change of ``freeze.rst``; the bench is at b5fb0d9.

Mutant numbers are those of the draw at this RTL. The CI trial at f760cab
(R12) drew the same mutants under other numbers in the slice: its slice 96 is
97 here and its 100 is 101 here.

New tests
---------

Each test was seen to fail with its mutant switched on (the sign-off's mutated
netlist with ``+signoff_mutant=N``, 16 and 17 in the simulator, 97 and 101 in
the simulator and in Verilator) and to pass without it.

======= ====== ============================================ ====================================================
Level   Mutant Change                                       Test and the behaviour it checks
======= ====== ============================================ ====================================================
top     16     unit gate enable stuck at 1                  ``idle`` run, ``wake_after_idle``: after 3000 idle
               (``rgu_clock_reset.sv:85``)                  cycles three beats go back to back on port 0. The
                                                            router takes a beat that wakes the unit a cycle
                                                            late (plan, Port stages), so the port stage is full
                                                            after the second beat and the third is taken two
                                                            cycles after it. With the gate held open:
                                                            ``beats taken at cycles 3016, 3017 and 3018``
top     17     age order of deferral entries 4 and 5,       ``slots`` run, new case ``queue_age``: each slice
               slice 4                                      reads a 32 by 16 group against 32 by 8 writes whose
                                                            lanes step by 1, 3, 5 or 7 from four offsets, so
                                                            entries drain out of age order and are reused at
                                                            full depth. Launch data must be as if writes were
                                                            never delayed: ``group 8031 (node 20 tag 205, 32x8,
                                                            slice 4) beat 4 data ..., expected ...``. Until now
                                                            only ``slice_rate``'s random order caught it
slice   101    ``rst_n`` term of the input register's open  new slice bench ``rgu_slice_tb``, at the slice's
               stuck at 1 (``rgu_slice.sv:109``)            ports: ``wr_ready`` low after every edge that
                                                            samples ``rst_n`` low, since no port takes a
                                                            transfer while the logic behind it is in reset:
                                                            ``wr_ready high after low edge 1 of a reset``
slice   97     entry 6's bank mask keeps loading in reset   slice bench, ``reset_full_queue``: a group is read
               (``rgu_slice_scheduler.sv:210``, the lost    while writes that all start at bank 0 fill the
               reset of R12's slice 96)                     deferral queue, then ``rst_n`` is low for one edge,
                                                            which the plan's slice reset table says is enough.
                                                            The entry keeps its words through that edge and
                                                            writes them afterwards. A reset empties the slice,
                                                            so ``busy`` must stay low until a beat is taken:
                                                            ``busy high 2 edges after a reset, before a beat
                                                            was taken``
======= ====== ============================================ ====================================================

The slice bench runs as an extra bench of the slice's sign-off (two runs,
``reset`` and ``traffic``, under a second each). It also checks ``rd_valid``
in reset, ``wr_ready`` within 8 cycles after it and low while ``slice_en`` is
low, and every launch beat against the groups in closing order.

Two of these tests rest on the plan where the interface page says less. The
interface does not say that the unit sleeps when idle, nor how a sleeping unit
takes a beat; the plan does (Port stages, and Clocks and gating). For the
slice, the interface says only that ``wr_ready`` and ``rd_valid`` are low while
the slice is in reset, and the edges, the one-edge minimum and the empty slice
after a reset come from the plan's slice reset table. The interface page
states neither yet.

Scores
------

================ =================== =================== ==========================================
Level, draw      Before (bench2)     After               Run
================ =================== =================== ==========================================
top, all         27 of 30            28 of 30            before: fda98d4 plus the assertion change,
top, control     17 of 20            17 of 20            ``--only mutants``, 2607 s; after: the CI
                                                         run at b5fb0d9, 1355 s
slice, all       29 of 30            29 of 30            before: same, 484 s; after: the CI run
slice, control   17 of 20            19 of 20            at b5fb0d9, 270 s
================ =================== =================== ==========================================

The sign-off notes that at a release only the design's own bench counts: by
the unit's bench alone the slice catches 29 of 30 and 17 of 20, since 97 and
101 are caught only by the slice bench. Both bars (26 of 30, 14 of 20) are met
either way.

Survivors left
--------------

The reasons below are those of ``bench2.rst``, whose survivors these are; the
tests of this record do not change them.

======= ======= ============================================= ==============================================
Level   Mutant  Change                                        Why no port check catches it
======= ======= ============================================= ==============================================
slice   5       ``head_valid`` inverted in the gate's          keeps an idle slice's gate open: power only,
                activity term                                  seen by the own idle-power check
slice   90      activity tail never set                        the gate closes two cycles earlier; ``busy``
                                                               and every launch output still settle in time
top     18      ``slots_queued`` inverted, slice 7             feeds only the gate's activity term, which
                                                               other terms keep open while work waits
top     20      entry 6's half field written into entry 7,     the field only holds back a repeated beat
                slice 0 (address bit 0 of one write port)      until its older copy drains, which age order
                                                               already keeps; rates unchanged
top     94      ``slice_en[1]`` stuck at 1 in the gate         a disabled slice is drained and idle
top     100     router's pop flag of port 0 inverted as the    changes only which port goes first at a slice,
                condition of its route match update            which the specification leaves free
top     105     ``stage_go`` stuck at 1 in ``stage_allocate``  equivalent: with the queue full no entry is
                                                               allocated
======= ======= ============================================= ==============================================

Resets from random start states
-------------------------------

Before the assertion change the output stage's overflow check fired from a
random start before the reset reached the stage: at the top, whose slice pins
come from registers that start at any value, and at the slice bench, whose pin
is high for two edges before its first reset. ``make reset-start`` now runs the
unit's ``reset`` run and the slice bench's ``reset`` run from 24 random starts
each, in the simulator (random two-state start of every instance of ``rgu`` or
``rgu_slice``) and in Verilator (``--assert``, ``+verilator+rand+reset+2``).

=========================== ======================== ================
Runs, 24 starts each        Before (fda98d4)         After
=========================== ======================== ================
simulator, unit             3 failed (9, 16, 23)     0 failed
simulator, slice bench      1 failed (19)            0 failed
Verilator, unit             1 failed (6)             0 failed
Verilator, slice bench      1 failed (14)            0 failed
=========================== ======================== ================

Every failure was the output stage's check, at the first edges of the run::

    ERROR: rtl/rgu_slice_output.sv:167: [ProcAssertFail] concurrent assertion failed
           Time: 1365  Scope: rgu_tb.dut.u_slice_3.u_output
    %Error: rgu_slice_output.sv:167: Assertion failed in rgu_tb.dut.u_slice_7.u_output: 'assert' failed.

On 60 starts of the unit in the simulator, 8 failed before the change (9, 16,
23, 32, 35, 40, 53, 58) and none after, and none of 60 starts of the slice
bench failed after it.

CI
--

CI now runs coverage at both levels after the mutants, as the RTL is frozen,
and prints the time of each step. ``make ci`` ran in the bench's worktree at
b5fb0d9 while the machine also ran other sign-off jobs (load average 40 to 50
on 15 cores), so the times are upper bounds.

================== ========= ==================================================
Step               Time (s)  Result
================== ========= ==================================================
model-test         4         passed
bench-top          149       design and bench pass (lock not applicable)
bench-slice        98        design and bench pass (lock not applicable)
mutants-top        1,368     28 of 30, 17 of 20 in control logic
mutants-slice      274       29 of 30, 19 of 20
coverage-top       80        100% of 703 lines and of 289 branches
coverage-slice     106       100% of 369 lines and of 159 branches
ci-flow            242       slice resynthesized, placement unchanged and not
                             redone, floorplan and placement checks, equivalence
                             and early sign-off of both levels pass
total              2,322     ``ci: 8 passed, 0 failed``
================== ========= ==================================================

The two coverage steps add about 3 minutes. The mutants of the top take most
of the time, and under this load twice the 609 to 709 s of the clean-clone
runs (R12). The clean-clone runs took 14 and 17 minutes, so with coverage CI
should take about 16 to 20 minutes on an unloaded machine. That is an
estimate from the step times, not a run.

CI was then run from a clean clone at 69c2879 (``.ci/run`` with an empty
HOME), while three layout runs went on beside it (load average 14 to 28). It
passed in 24 min 58 s: ``ci: 8 passed, 0 failed``.

================== ========= ==================================================
Step               Time (s)  Result
================== ========= ==================================================
model-test         2         passed
bench-top          53        passed
bench-slice        63        passed
mutants-top        820       passed
mutants-slice      188       passed
coverage-top       63        passed
coverage-slice     61        passed
ci-flow            242       passed
================== ========= ==================================================

Coverage reaches 100% of lines and branches at both levels by the design's
own bench alone. A first run of the slice's coverage alone took 777 s at a
load of 50, of which about 9 minutes were the C++ build.

Producer entry gates and survivor 12
------------------------------------

The top's producer entry gates now follow ``prdN_valid`` (``top_power.rst``).
At that RTL the top's mutant run drew survivor 12 (``u_producer_0.clear`` held
at 1 in ``in_valid | clear``), which opens the entry gate with its enable
register alone. It changes only power, so no port shows it. The RTL's own
assertion in ``rgu_producer_port`` catches it, since all eleven runs fail on it
with the valid term removed, but the sign-off's mutant runs simulate without
the RTL's assertions. A watcher bound to the gate cells in the testbench caught
it in the ``latency`` run (28 of 30 against 27 of 30 at cd16a32), but it was
left out, because the sign-off command's bench may not reach inside the design.
Survivor 12 therefore stays listed, with the top at 27 of 30 and 17 of 20 in
control logic at cd16a32.

Not checked
-----------

The random-start runs cover the ``reset`` runs only, on 24 starts per
simulator and level, not the netlists, which the sign-off's gate-level check
starts from three random states. The idle time after which the unit sleeps is
not measured, since the bench waits 3000 idle cycles. ``queue_age`` alone was
run against mutant 17 in the simulator only; in the sign-off runs
``slice_rate`` comes first and catches it. The reasons of the survivors are
carried from ``bench2.rst`` and not derived again. Both CI totals are from a
loaded machine.
