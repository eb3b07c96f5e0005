Bench and mutants after the activity-gated slice clock
=======================================================

With the RTL of the freeze (99f042a) the bench passes all eleven runs at both
levels with unchanged figures (unit 2.000 / 1.969, slice 0.914 / 0.918 beat per
cycle, latency 11 cycles). The ``slice_rate`` run now drives each of the
eight slices in turn and holds every one to 0.9 beat per cycle each way; the
traffic catches top mutant 17 (deferral-queue age order between entries 4 and
5 on bank 2, slice 4), which had survived every earlier draw. Each new check was
seen to fail on a scratch copy of the RTL with the mutant applied by hand
(``BENCH FAIL launch 0: group 922 ... beat 10 data``) and on a fault that writes
a queue entry's half into its neighbour (``slice 4 rate 0.750 write``).

Mutant runs: top 27 of 30 and 17 of 20 in control logic (R15 and the CI run of
3dee987), slice 29 of 30 and 17 of 20 (R14 and the same CI run).

The bench sees the unit only at its ports, and the project's rules keep it out
of the design's inside. Each survivor below was applied by hand and passes all
eleven runs; none changes a port in a way that the specification constrains.

======= ======= ============================================= ==============================================
Level   Mutant  Change                                        Why no port check catches it
======= ======= ============================================= ==============================================
slice   5       ``head_valid`` inverted in the gate's          keeps an idle slice's gate open: power only,
                activity term                                  seen by the own idle-power check
slice   90      activity tail never set                        the gate closes two cycles earlier; no register
                                                               that the bench can see changes after the last
                                                               activity within those cycles
slice   97      lost reset on deferral entry 6's bank flags    the entry is empty through the 8-edge reset
slice   101     ``rst_n`` term of the input register's open    ``wr_ready`` stays high one edge longer inside
                stuck at 1                                     the unit, where the column buffer is already in
                                                               reset and sends nothing
top     16      unit gate enable stuck at 1                    the gate stays open: power only, and at most a
                                                               faster response
top     18      ``slots_queued`` inverted, slice 7             feeds only the gate's activity term, which other
                                                               terms keep open while work waits
top     20      entry 6's half written into entry 7, slice 0   only repeat detection within one bank, which age
                                                               order already keeps; rates unchanged
top     94      ``slice_en[1]`` stuck at 1 in the gate         a disabled slice is drained and idle
top     100     router's other-half flag loaded a cycle late   changes only which port goes first, which the
                                                               specification leaves free
top     105     ``stage_go`` stuck at 1 in ``stage_allocate``  equivalent: with the queue full no entry is
                                                               allocated
======= ======= ============================================= ==============================================

A check inside the slice, bound to ``rgu_slice`` in a scratch copy, caught
mutants 5 and 101 (``slice gate enable high after 8 idle cycles``, ``wr_ready
high after an edge that sampled rst_n low``); it is not part of the project,
because the bench stays at the ports.
