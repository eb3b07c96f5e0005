R03 to R05: bench and mutants
=============================

R03 (commit 1513e9d) was the first run of the bench on the whole RTL, through
``signoff run signoff/rgu.toml --only bench``. Eight of ten runs passed. The
config and errors runs failed, for example::

    fail run/test=config: BENCH FAIL launch 0: group 639 (node 18 tag 300,
    32x3, slice 2, port 0, partial) lane mask 00000007, expected 0000000f

Port 0 had transferred four records of node 18 tag 300 while their slice was
full of closed groups, and they waited in the port stage. A mask packet that
port 1 transferred 141 cycles later was taken first, so the flush of the mask
change closed the group without lane 3, and lane 3 opened a new group under
the new mask. The fix (commit 4a04c6a) orders a packet against the other port
by the edge of its transfer: the other port's ready falls from the next edge
until the router takes the packet, and the router takes a packet only when the
other port's stage holds no record. The interface states the rule.

R04 (commit 4a04c6a): all ten runs pass, 13 of 13 items, in 49 s.

============================== ======
Figure                         Value
============================== ======
unit_write_beats_per_cycle     2.000
unit_read_beats_per_cycle      1.969
slice_write_beats_per_cycle    0.919
slice_read_beats_per_cycle     0.923
launch_latency_cycles          9
============================== ======

R05 (commit 3d76b2b): mutants at the slice level passed both bars in 141 s,
with five survivors, which get better tests:

* ``u_tracker.opened_before_q[4]`` stuck at 1, in the order of groups closed by
  one flush;
* ``stage_slot_next == 3`` stuck at 0, a group of slot 3 launchable while a
  beat of it waits in the scheduler stage;
* ``entry_banks_q`` update stuck at 1, and ``~&entry_valid`` stuck at 1, both in
  the deferral queue when it is full;
* the slice's reset term in its input ready, which the unit's ports cannot
  show, because the router sends nothing to a slice in reset.
