Design review
=============

Each row is a fault shown with a failing case, with its severity, the change
made, and the testbench case, run or flow step that covers it. The first
thirteen rows are the findings of *Design review of the architecture plan*. The
next fifteen were found on the detailed plan by working cases through it, and
the next seven by the testbench, the rate model, the layout runs of the top and
the project's own checks. The next ten come from a review of the clock plan of
release 1.1, and the last six from a review of release 1.2's mask rule and its
functional ECO (*Functional ECO of release 1.2*). Their fixes are written into *Design plan of the record gather unit*. A
case of the testbench is named by its run and its name, and a numbered run
(R01 and on) is a row of the run table in *Runs*. Where nothing covers a fault
yet, the row says so.

Architecture plan
-----------------

.. list-table::
   :header-rows: 1
   :widths: 40 8 30 22

   * - Finding
     - Severity
     - Fix
     - Covered by
   * - Both ports write one slice beat by beat (32 by 16 groups, pair 0 being
       read). With single-word queue entries a beat often waits for room, and a
       cycle model gave 0.70 to 0.79 beat per cycle at depth 4 and 0.86 at best
       at depth 8, against 0.9.
     - high
     - Queue entries hold a whole deferred beat, the router keeps a record's
       two beats together, and the scheduler model runs before the RTL, with a
       redesign if no depth reaches 0.9.
     - * run R01 (rate model)
       * slice_rate: slice_rate
   * - With 9-lane by 16-dword nodes a group takes 24 launch beats against 18
       write beats, and full groups pile up. Evicting a half-received group
       then splits it, and its later records reopen the tag and launch partial
       again.
     - high
     - Evict only when all eight slots hold open groups, otherwise the beat
       waits with ready low.
     - * errors: backlog_no_evict
       * errors: backlog_two_ports
   * - The claim that every bank is free of reads every other cycle fails for
       12, 20 and 28 lanes and at group boundaries, where a bank is read two
       cycles running. The review's other points here are rows 4, 6 and 10.
     - low
     - The plan states the bound of two cycles running, on which the drain of
       the queue rests.
     - * errors: late_last_beat
       * config: node_sizes (12, 20 and 28 lanes)
   * - With the unit asleep, a beat accepted at edge c sets its valid flop but
       not its gated data register. The gate opens at c+2, and the beat is
       lost. The first access after reset fails the same way.
     - high
     - The producer port stage is on the ungated clock, with its data
       registers behind gates enabled by the transfer.
     - * idle: wake_after_idle
       * reset: beat_after_reset
   * - From a random start with the gate enables at 0, the synchronous reset
       never reaches the flops behind the gates, and a tracker slot can come up
       open with a garbage tag and later launch.
     - high
     - The first reset register and the unit gate's enable register are
       ungated, each hand-placed gate is forced open while its local reset is
       asserted, and the minimum reset length counts these levels.
     - reset: reset_random_start, on RTL and netlists
   * - A completing beat that waits whole in the scheduler stage leaves no
       word in the queue. Its group then looks launchable and its first read
       returns the slot's old data.
     - high
     - A closed group is launchable only when no beat of it is in the
       scheduler stage and none of its words is queued.
     - * errors: late_last_beat
       * errors: tracker_ordering
       * a mutant that makes slot 3 launchable with a staged beat survived in
         R05, so the cover is weak
   * - A mask packet on port 0 and a new-group record on port 1 in one cycle
       sent the record under the old mask, and the group was lost or the held
       ports deadlocked.
     - high
     - A packet is taken alone. A mask change stops both ports, flushes all
       slices in band, waits for idle and then applies.
     - * config: packet_race
       * config: mask_after_held_record
   * - A flushed or evicted group with half records in a reused slot launches
       the earlier group's words for its missing halves, since the lane mask
       alone does not zero them.
     - medium
     - Each pair whose lane did not receive its half reads as zero.
     - errors: stale_zeroing
   * - Router and launch registers balanced to the slice pins (about 280 ps)
       against slice flops at 570 ps give 290 ps of skew across the boundary,
       seen only by flat timing, and about 6,000 hold buffers at FF.
     - high
     - Top registers are balanced to the slice flops (550 ps, within 25 ps),
       the top's tree is given the slice's latency, and the insertion budget is
       550 ps (578 ps with the late derate).
     - * the slice's tree in R07 (flops 250 to 286 ps, SRAMs 261 to 275 ps
         at SS)
       * netlist runs (the bench cannot see skew)
       * flat timing and the unit's insertion and skew are not yet covered
   * - The kit's SRAM model ORs a write into the old word. A reused slot or
       a repeated beat reads old OR new data, and X in four-state simulation.
     - high
     - The simulations use the project's own model of the macro, which
       overwrites.
     - * errors: repeated_beats
       * netlist runs
   * - Two ports that interleave beats into one slice break the scheduler's
       half-step rhythm and settle at 0.79 beat per cycle at depth 4.
     - medium
     - Arbitration per record, and the depth chosen by rate, then by size.
     - * run R01 (rate model)
       * slice_rate: slice_rate
   * - SRAM power for the drop analysis was taken at the unit average of
       0.9 mW, but a legal full load drives one slice at its full rate with all
       eight of its SRAMs accessed every cycle (3.0 mW each).
     - medium
     - 3.0 mW per SRAM in the specification's limits, and the workload drives
       the named slice at its full rate.
     - * workload: workload, for the activity
       * the slice's static drop in R07 (0.51% and 0.54%)
       * the top's static drop is not yet covered
   * - Strips of 21 um give about 765 horizontal tracks for 580 to 640 bus
       wires.
     - medium
     - Strips sized for the buses at 45% of the M4 and M6 tracks (38.88 um
       south, 41.04 um north) and a unit of 563 by 375 um.
     - * config: bus_walk
       * routing of the top, not yet covered: global routing left 461 cells
         one track over in R08, and the trial routing of R11 stopped with
         1,197 violations at the south edge of the slice row

Detailed plan
-------------

.. list-table::
   :header-rows: 1
   :widths: 40 8 30 22

   * - Finding
     - Severity
     - Fix
     - Covered by
   * - With halves marked received in the scheduler stage, the tracker decides
       an eviction or a flush without an older beat that still waits there.
       The eviction then splits a group that this beat completes, and the
       flush lets the group launch before its last beat is written.
     - high
     - The tracker keeps the received mask and closes groups in beat order. A
       closed group is launchable only with no beat of it in the scheduler
       stage and no word of it queued.
     - errors: tracker_ordering
   * - A beat whose tag matches a full or flushed group that still waits to be
       read has no defined outcome.
     - medium
     - A group stops matching when it closes, and a later beat with its tag
       opens a new group in its own slot, launched after the closed one.
     - errors: tag_reuse_after_close
   * - Holding the router for a record's second beat blocks the other
       producer for as long as that half fails to come, and forever if it
       never comes.
     - high
     - Round-robin per record. The winner keeps the slice only if its next
       beat is already at the head and is the other half of the same record.
     - errors: one_half_arbitration
   * - A mask change can disable a slice that has just been sent a record,
       because the slice's registered busy rises after the decoder has seen
       the router register empty.
     - high
     - Once the columns and the launch path are empty, the decoder waits five
       cycles before it reads busy, then waits for idle, then applies the
       mask.
     - config: mask_after_record
   * - A group that closes with a word in the deferral queue is not yet
       launchable, and a later group of the same node that closes without one
       can be read first.
     - high
     - Groups enter the launch queue in closing order, and the head is read
       only when launchable. Later groups cannot overtake it.
     - errors: launch_order_two_ports
   * - Two short groups of one slice can pass each other on the two launch
       ports. The first waits in the skid buffer of a stalled port while the
       second starts and ends on the other.
     - high
     - A slice starts a group on the other port only after its previous
       group's first beat has been transferred.
     - errors: launch_order_two_ports
   * - The completing beat of group G is held in the tracker stage while a
       beat of another group waits whole in the scheduler stage for a queue
       entry. If the tracker closed G when it first
       saw that beat, G would have no beat in the scheduler stage and no
       queued word, and it would be read before its last beat is written.
     - medium
     - A record beat updates its own group only at the edge at which it leaves
       the tracker stage.
     - Not yet covered by a case of its own. errors: tracker_ordering and
       errors: late_last_beat can reach it.
   * - A slice that has gone idle keeps its registered ``wr_ready`` high with
       its gate closed, so the router's next beat transfers into an input
       register that is not clocked, and the beat is lost. With that mended,
       the first tracker update after the wake is still lost if its slot's
       group gate was left closed.
     - high
     - The slice gate follows ``slice_en`` alone, so an enabled slice never
       stops its own clock. ``wr_ready`` falls at the edge that closes the
       gate. The slot gates of every open slot and of the two lowest free slots
       stay open, and a bank gate opens with its access.
     - * idle: wake_after_idle
       * config: slice_mask (first beats to a newly enabled slice)
   * - ``prdN_ready`` and ``lchN_valid`` cleared through the first reset
       register go low one edge late. In a mid-traffic reset both are then high
       after the first edge that sampled ``rst_n`` low. From a random start
       with the unit gate closed, a launch valid register stays set until
       edge 3.
     - medium
     - The interface now gives the edges. ``prdN_ready`` is low from the
       second edge that samples ``rst_n`` low and ``lchN_valid`` from the
       third, cleared by the west-edge and north strip reset registers.
     - * reset: reset_random_start
       * reset: reset_mid_traffic
       * every run checks ``prdN_ready`` from the second and ``lchN_valid``
         from the third low edge of each reset
   * - An idle unit closes its gate one edge after the top's reset register
       releases, so the slices' reset registers miss their release edge.
       Either ``prdN_ready`` rises while the slices are still in reset, or, if
       it waits for them, it never rises.
     - medium
     - The unit gate is held open for six cycles after the west-edge reset
       register releases, and the ports open only once every slice is out of
       reset.
     - reset: reset_random_start (the first reset of every run is on an idle
       unit). There is no case of its own.
   * - Producer 0 sends half 0, half 1, half 0 and so on of one record to a
       slice. Each beat is the other half of the one before, the router's hold
       does not end, and producer 1 starves.
     - medium
     - A hold lasts one beat, and a held beat never earns a second hold.
     - Not yet covered.
   * - A size packet on port 0 is taken between the back-to-back halves of a
       record on port 1. The record is then handled partly before and partly
       after the packet, against the interface's rule for packets.
     - low
     - The interface now orders a packet against the other port by the edge
       of its transfer. The halves are separate beats, so a packet that
       transfers between them is handled between them.
     - config: packet_race, with single records only. Halves on the other
       port are not yet covered.
   * - Node 3 is set to 8 by 4, group 7 opens, and node 3 is set to 32 by 16.
       Lane 20 of group 7 now passes the router and lands in the 8-lane group,
       which then shows bit 20 in ``lchN_lane_mask``. The interface defines no
       outcome.
     - medium
     - The tracker drops a beat outside its group's own size, with the effect
       of a beat dropped at the router.
     - config: size_change_keeps_open_group (beats above the old size)
   * - A mask change applies while a group of a node that moves to another
       slice still waits in the north strip behind held launch ports. The
       node's next group, from its new slice, can then launch first.
     - medium
     - The mask applies only when the top's launch path is empty as well.
     - Not yet covered by a case of its own. The random run changes masks
       under launch backpressure and can reach it.
   * - A flush that closes several groups of one node closes them at one beat,
       and the launch order by closing order then says nothing about their
       order.
     - low
     - Groups closed at one edge take their places in the closing order by
       their opening order, and they launch in that order.
     - config: flush_*, but a mutant of the opening order survived in R05, so
       the order itself is not yet covered

Testbench, rate model, layout and own checks
--------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 8 30 22

   * - Finding
     - Severity
     - Fix
     - Covered by
   * - A record already transferred on one port was routed after a later mask
       packet of the other port. Port 0's records of one group waited in the
       port stage while their slice was full, port 1's mask packet came 141
       cycles later and was taken first, and its flush closed the group
       without a lane that then opened a new group under the new mask (R03).
     - high
     - Packets are ordered against the other port by the edge of their
       transfer. The other port's ready is low from the next edge until the
       router takes the packet, and the router takes a packet only when the
       other port's stage holds no record.
     - * config
       * errors (both failed in R03 and pass in R04)
   * - The raw ``rst_n`` pin reached handshake logic across the die and missed
       timing into the launch arbiter by 465 ps at the first placement of the
       top (R06).
     - high
     - The reset is registered at the west edge before any other logic, and
       the interface gives the edges at which the outputs fall.
     - * the reset run
       * the top's placement in R08, where no reset path fails
   * - Two producers in half-major order on 32 by 16 groups hold a slice at
       0.766 beat per cycle at the planned queue depth of 4 (R01).
     - high
     - ``DEFER_DEPTH`` is 8, the only depth that keeps 0.9 in every case of
       the rate model (worst 0.914).
     - * slice_rate: slice_rate (0.919 and 0.923 in R04)
       * run R01 (rate model)
   * - The top's placement still had single-cycle wires across the die once
       the router was restructured (R08). The west reset register fanned out
       over 540 um to the slices (-648 ps), slice 7's ``busy`` ran about
       400 um to the decoder (-284 ps), a slice's reset register stood far
       from its pin (-277 ps), and the slice scan ports ran up to 430 um to
       the west pins (-193 ps out, -107 ps in).
     - high
     - The reset is copied at the west edge and relayed to a register beside
       each slice's pin, each slice's ``busy`` is registered beside the slice
       and the mask drain waits for that register, and each slice chain passes
       a plain flop near the west pins in each direction.
     - * the top's placement in R08 (-20.8 ps, on ``lch1_ready`` alone)
       * reset and config runs
   * - The first trial of the top's clock tree reached the slice clock pins at
       271 to 272 ps but the top's own registers at 472 to 1,390 ps, against
       550 ps planned for both. Hold repair then added 10,731 buffers, and
       detailed routing stopped with 1,197 violations (R11).
     - high
     - Fixed. Each strip has a hand-built trunk with local trees, the strip
       fences are taken down before the tree, and the producer port gates
       are split (R13).
     - The own clock check on the routed top: unit sinks 434 to 523 ps,
       skew 89 ps (R15).
   * - At partial load (one producer port at half rate) the unit's
       standard-cell power is 44.5% of full load, against 40% (R09). A slice
       that gets about one beat in 16 cycles still takes 2.6 to 2.7 mW,
       against 3.6 mW for a busy one, because the slice gate is open while the
       slice is enabled and the slot gates stay open for every open group.
     - medium
     - Fixed. The slice gate now opens only after cycles in which the slice
       has work, and for two cycles more, as the plan's slice gate does; the
       input register runs ahead of the gate, so a beat that arrives while the
       gate is closed is taken at once and latency is unchanged.
     - The own partial-load power check (R16).
   * - The slice's ``rd_first`` and ``rd_last`` are unknown while ``rd_valid``
       is low after reset, because the output register's data have no reset.
     - low
     - Fixed. The slice ANDs them with ``rd_valid``, as the top does for its
       own ``lchN_first`` and ``lchN_last``.
     - The four-state reset check (R16).
   * - From a sleeping or unknown start, the launch stages were reset only at
       the fourth edge of a reset, since their reset register sat behind the
       unit gate, which the reset opens one edge late. The netlist run of the
       power check saw ``lchN_valid`` unknown after the third edge, which the
       specification rules out.
     - medium
     - Fixed. The north strip's reset register runs on the free clock.
     - The bench's reset checks in the netlist runs of the power check and of
       sign-off's gate-level simulation (R15, R16).
   * - The unit gate's enable register also fed the port stages' pops, so it
       sat in the south strip, and its long wire to the gate missed setup by
       61 to 122 ps after the tree.
     - medium
     - Fixed. The pops take a copy of the register, and the gate's own
       register has the gate as its only load.
     - The top's sign-off timing (R15).
   * - The top's M8 and M9 supply stripes of 1.6 um gave a static drop of
       39% on VDD at the full-load workload, against 1.8% for the top. M8 and
       M9 are 0.4 ohm a square in the kit and no wider than 2 um.
     - high
     - Open. Each bump line now has a bundle of two 2 um stripes of each
       supply, which brings VDD to 16.9% and VSS to 5.3%; the grid over the
       slices needs more metal than that.
     - The top's sign-off drop analysis, which fails (R15).

Clock plan of release 1.1
-------------------------

The clock arrival plan of release 1.1 (the south strip's gated registers on
the free trunk behind copies of the unit gate, a shorter free chain, scan
chains stitched along the tree, delay cells for hold, and the launch select in
halves) was reviewed on the requirements and the changed plan alone. Run R35 is
the layout of that plan, with sign-off read on it before the release run.

.. list-table::
   :header-rows: 1
   :widths: 40 8 30 22

   * - Finding
     - Severity
     - Fix
     - Covered by
   * - The plan gave each producer input one delay cell of at most 35 ps at
       FF, but the mean end there was 45.5 ps short of zero slack, so one cell
       would leave about half the ends failing hold.
     - high
     - The plan now says about one cell an end, and more where one is short,
       as hold repair places them (853 cells for 796 ends in R35).
     - Sign-off hold of R35: +6.7 ps at FF, +22.6 ps at SS; flat timing +5.3 ps
       at FF.
   * - The plan quoted the top's drop as 1.89% on VDD, over the top's 1.8%,
       and its strap pitch as 10.8 um.
     - high
     - The text was out of date: the M3 straps have been at 5.4 um since
       release 1.0. The plan now gives both pitches and their figures.
     - Sign-off ir of R26 (VDD 1.39%, VSS 1.55%) and of R38 (1.38% and
       1.56%).
   * - Delay cells on ``prdN_valid`` would sit on the path into the port entry
       gates' enables, which the plan keeps free of hold repair, and one such
       cell would leave 6 ps of the 76 ps setup slack.
     - medium
     - None needed: in R35 each ``prdN_valid`` pin drives a port buffer that
       drives the enable logic straight, with no hold cell, and hold repair
       buffers only the branches of ends that miss.
     - The database of R35 read by hand, and sign-off setup of R35 (+54.0 ps
       at SS, no enable path among the worst).
   * - The unit gate's enable register now drives the gate and its eight
       copies along the south strip, the load that once missed setup by 61 to
       122 ps.
     - medium
     - The copies are clocked some 250 ps after the unit gate, so their enable
       paths have that much more time than the gate's own. The plan now says
       what the register drives.
     - Sign-off setup of R35 (+54.0 ps at SS).
   * - The plan mixed mid and late arrivals: the slices' flops at 517 to
       570 ps read as mid values would be 598 ps late, and the latest register
       of 572.8 ps matched no window.
     - medium
     - The plan now says which figures are late arrivals at SS. The 572.8 ps
       register is a launch stage register (``u_launch/gen_port[0].u_stage``)
       at +28.5 ps mid, whose late arrival runs 39 ps above its mid value.
     - ``make check-clock-tree`` on R35's sign-off parasitics: top registers
       474.2 to 562.8 ps, the slices' flops 514.7 to 567.0 ps, late at SS.
   * - The windows are relative to the mean, so they do not bound the unit's
       skew, whose margin was 1.8 ps in the plan's own figures.
     - medium
     - The plan says that the clock check bounds the skew, not the windows.
     - ``make check-clock-tree`` on R35: unit skew 92.7 ps against 100 ps.
   * - The slice's port budgets still assumed that the top's registers were
       clocked at most 25 ps before the slice's flops.
     - medium
     - The plan now gives the relation of R35 and rests the boundary paths on
       flat timing, which times both trees as built.
     - ``make check-flat-timing`` on R35: +46.1 ps setup at SS, +5.3 ps hold
       at FF.
   * - The plan builds clock pins to a slew set at the typical corner, and the
       requirements ask for a tree built to the slow corner's limit.
     - medium
     - None: that rule holds where the SDC limits clock-path slew, and this
       SDC sets no such limit. Sign-off reads the clock slew at every corner.
     - Sign-off clocks of R35 (10 of 10).
   * - Smaller faults of wording: common path credits that the arrivals seem
       not to allow, "inputs" where ends were counted, eight registers missing
       from the window table, branches that did not name every register on
       the gated clock, the gate count of the top, and the half-select's
       placement credited to the hierarchy, which the placer does not see.
     - low
     - Fixed in the plan. The credits are the timer's, which reads early and
       late slews apart as well as the derates.
     - \-
   * - Figures that predate the change: the entry gates' enable slack
       (56b854a) and the power table (R26).
     - low
     - The plan names the run of each figure; the power table is read again
       on the release run.
     - The release run's sign-off and power check.

Proposed: producer entry gates that follow valid
------------------------------------------------

Status: accepted with conditions (see `Reading`_), and built in commits
5dbb83b (column inputs) and 56b854a (entry gates) after the placed trial in
``runs/top_power.rst``.

The own power check measures the top's own cells at 41.5% of full load at
partial load, against 40% (R16). The split of that figure by block (R23) shows
that the idle producer port clocks one of its entries at every edge, and that
the active port at half rate clocks an entry in the cycles between its beats as
well. An entry gate's enable register says that the port will be ready and the
entry is the next to be written, which also holds for a port that is ready and
gets no beat. Port 1 spends 0.386 mW of register power and about 0.15 mW of its
tree on this in the partial load, and both ports together take 1.13 of the
top's 1.70 mW in the idle load.

Change
~~~~~~

Each of the four entry gates (``u_gate_0`` and ``u_gate_1`` of each
``rgu_producer_port``, with their five placed copies) gets the producer's valid
pin in its enable::

    gate_open[e] = gate_enable[e] & (in_valid | clear)

``gate_enable`` stays the registered enable it is today, so the gate opens
exactly at an edge that writes a beat into that entry (the port was ready, the
entry is the next one, and valid is high). ``clear`` is the stage's reset
register, so the gate is still forced open while the stage is reset. The
gates, their copies and the tree are not moved, and no gate is added. Ready,
the queue control and the unit gate stay as they are, so latency (11 cycles)
and the rates (slice 0.914 and 0.918, unit 2.000 and 1.969 beats per cycle)
do not change.

Enable timing
~~~~~~~~~~~~~

The enable now has a path from an input pin, against the plan's rule that a
hand-placed gate's enable comes straight from a register. On the R15 layout at
SS, with sign-off's wires, the entry gates' enable is required 1,246 to
1,322 ps after the launching edge. ``prdN_valid`` arrives 410 ps after the
reference register's clock (550 ps) and leaves its port buffer at 993 ps, so an
AND and a short buffer tree to the six copies of a gate (about 60 to 90 ps)
leave roughly 170 to 260 ps of setup slack. The present enable
register's path has 442 to 662 ps at sign-off. For hold, the pin may change at
the reference register's clock with no delay, which is later than the gates'
own clock (about 380 to 450 ps at SS), so the gate's latch closes before the
pin can move.

Test mode and scan
~~~~~~~~~~~~~~~~~~

``scan_en`` still drives every copy's test enable, so in shift the gates pass
the clock as today and the chains do not change. In capture the entries load
when the pattern sets ``prdN_valid`` high with the stage's enable register,
which is on a chain, so the entries stay controllable, and a fault on the new
AND is seen in the entry registers. The functional constraints still hold
``scan_en`` at 0.

Clock tree and slices
~~~~~~~~~~~~~~~~~~~~~

The entry gates sit on the free-running port tree, which feeds no slice pin and
does not pass the unit gate. No clock cell is added or moved, so the unit sinks
(436.7 to 516.6 ps at SS in R16), the skew and the slices' pin latency do not
change. The valid pin's net gets six more loads in each port, near the gates.

Risks
~~~~~

* Setup of the new path, estimated and not yet placed. If hold repair puts on
  it the three buffers that the same pin has on its way to ``write_pointer``
  (94 ps), about 70 to 170 ps remain.
* An entry now keeps its last beat while nothing is written, where it took the
  pins before. The router reads the head's key fields for its lookup while the
  stage is empty, but a route register loads them only with ``head_valid``, so
  nothing changes at the unit's ports. A register-matched equivalence against
  the frozen RTL will differ on the entry registers, so the check must take the
  new RTL as its reference.
* After reset an entry is unknown until its first write (today it takes the
  pins at every edge). No control output depends on entry data without its
  valid bit, but the four-state reset check must be run again.
* Removing the AND changes only power, so a mutant of it survives the bench.
  A testbench assertion that an entry's data registers change only at a write
  into that entry, or during reset, covers it.

Expected figures
~~~~~~~~~~~~~~~~

R23 estimates the change from the check's own activity tables, edited for it
and run through the same power engine on the R15 layout. Together with a change
that needs no review (each router column's data input held at zero unless the
column is granted or flushing, so that a routed beat no longer toggles the
inputs of all eight columns), the partial load reaches the aim of 37%.

============================================= ======== ======== ======= ============
Change                                        Partial  Full     Idle    Partial/full
============================================= ======== ======== ======= ============
none (R16)                                    10.142   24.434   1.703   41.5%
entry gates that follow valid                 9.388    24.434   0.682   38.4%
with the column inputs held at zero as well   8.431    22.891   0.682   36.8%
============================================= ======== ======== ======= ============

Figures are the top's standard-cell power in mW at TT. After the reading, the
change is built with a row in ``runs/freeze.rst``, and the bench, the top's
layout, the own checks (power, flat timing, clock tree, four-state reset, scan
shift) and the top's equivalence check are run on it.

Reading
~~~~~~~

The reading took the change through the port stage, the router and its column
buffers (``rgu_producer_port``, ``rgu_router``, ``rgu_skid_buffer``,
``rgu_clock_gate``), the slice tracker's handling of a flush beat, the plan's
sections on port stages, clocks and gating, reset and scan, and the
interface's producer ports, reset and scan. For timing it used the two runs
behind R23 on the R15 layout (commit 3dee987), the one with sign-off's SS
parasitics and the earlier one. The positions are those of the same layout.

Both changes are sound in function. With valid high the gate opens exactly at
a transfer into its entry, as today, and with valid low it now stays closed in
cycles where it wrote a free entry that nothing reads. A's zero reaches only
columns that push nothing. The timing of B's enable is not as stated. The required times in
the proposal belong to a path launched by a register, and the tree to the gate
copies is slower than assumed, so the margin is about nil for port 0 and
negative for port 1, where most of the saving lies.

.. list-table::
   :header-rows: 1
   :widths: 52 8 40

   * - Finding
     - Severity
     - What the build must do
   * - Setup of the new enable. The required times of 1,246 to 1,322 ps
       include 41 to 50 ps of clock reconvergence pessimism removal (45.9 ps
       at ``u_gate_0.u_icg`` of port 0), which a path from the present enable
       register gets because it shares the port tree with the gate. A path
       from an input port shares only ``clk`` and the input buffer with it and
       gets 0.0 ps in the same run (``prd0_valid`` to ``write_pointer``), so
       the new path is required at about 1,200 to 1,276 ps. Port 0's enable
       register stands about 30 um from the valid pin's buffer and still
       reaches its farthest gate (``u_gate_0.u_icg``, 185 um west) 187 ps after
       its clock-to-output, through an inverter and rebuffers of 61 and 76 ps.
       The earlier run showed those rebuffers at 30 and 25 ps, because its
       parasitics did not match the layout (2,002 instances and nets not
       found), so it cannot give the tree's delay. With an AND in the
       inverter's place, port 0's farthest gates keep about 10 to 20 ps. Port 1's valid buffer is at x = 556.5 um, 263 um from its
       westmost gates (x = 293.1 um), while its enable register reaches no
       copy farther than 160 um. Those gates would miss by tens of ps. Port 1
       is 2.2 of B's 3.3 points (A+B1 against A in R23). The three hold
       buffers on the pin (94 ps), if shared with the new branch, come on top.
     - high
     - Before the RTL row, shorten the path on a placed trial and time it with
       sign-off's parasitics at SS. Options are placing ``prdN_valid`` at the
       middle of its port's gate copies, or an AND beside each copy fed by a
       buffered valid. Every one of the 24 enable pins must meet setup, with
       no hold buffer between the pin and an enable. The valid pin's present
       paths must meet as well, and ``prd0_valid`` to ``write_pointer`` has
       111.9 ps today. If the trial does not meet, B is not built.
   * - Hold of the new enable. The minimum input delay of 0 is taken at the
       reference register's clock (about 550 ps at SS). The gates see their
       clock about 100 to 170 ps earlier, so each latch closes before the pin
       can move.
     - low
     - Keep the AND's branch free of hold repair. Sign-off's hold at FF
       decides.
   * - Glitches on a combinational enable. The gate's latch is transparent
       while the clock is low and holds from the rising edge. A hazard of the
       AND, or of the producer's logic within its budget, settles before the
       latch closes and never reaches ``GCLK``. The ENA setup and hold checks
       of the timer cover this.
     - none
     - Nothing beyond the first two rows.
   * - Backpressure. ``gate_enable`` is loaded from the same ``ready_next`` as
       ``prdN_ready``, so it is high only while the port is ready and the
       entry is the next to be written. With ready low and valid held high the
       gate stays closed, as today, and a beat held for several cycles is
       written once, at the edge that transfers it. Only in a reset can the
       enable be high with ready low. ``prdN_ready`` is cleared at the second
       edge and the stage's reset register goes low there too, so at the third
       edge the entry loads through ``clear`` with or without B, and that edge
       empties the stage.
     - none
     - Nothing.
   * - Reset. ``clear`` sets ``gate_enable`` one edge later and the AND passes
       it, so the entries still take the pins at edges 4 to L+2 of every
       reset. An entry after reset is unknown only if the pins were, so the
       proposal's "unknown until its first write" overstates it. Every reader
       qualifies entry data. ``packet_kept`` and ``record_held`` AND the kind
       bit with the valid bit, ``head_valid`` is the entry's valid bit, and the
       route registers load only at a pop, which needs ``head_valid``. The
       router's lookup of an empty head's node changes no register.
     - low
     - Run the four-state reset check on the RTL and on the netlists, where a
       restructured AND-OR could carry an unknown kind bit.
   * - Scan. ``scan_en`` stays on the test enable of all 24 instances, so
       shift passes the clock as today. In capture an entry loads when the
       pattern sets the enable register and either ``prdN_valid`` (a primary
       input) or the stage's reset register, so the entries stay
       controllable. Both stuck-at faults of the AND show in the entry
       registers. In shift mode the enable has 4,000 ps of input delay in a
       10 ns period. The layout finds the gates by name
       (``u_producer_*/u_gate_*``) and connects every copy to the original's
       enable net, which will now be the AND's output.
     - low
     - Keep the names ``u_gate_0`` and ``u_gate_1``, and rerun the scan shift
       check.
   * - Clock tree and slices. The enable is a data pin. No clock cell is
       added or moved, so the unit's insertion and skew and the slices' pin
       latency stay as in R16.
     - none
     - Rerun the own clock check, as planned.
   * - Data path of A. A column's data input is read only by its skid buffer,
       at a push (``head_load`` and ``skid_load`` both take ``push_data`` only
       with ``push``). ``push`` is a flush push or a grant of a beat that is
       not dropped, and a dropped beat is granted, so its data passes as
       before. In a flush the slice uses only the beat's node, ``flush`` and
       ``flush_all``. The tracker's record term is ``head_valid & ~head_flush``,
       and a flush closes by node. A flush beat with its other fields at zero
       therefore acts as today. ``grant[0]`` then drives the selects of the
       291 bits of every column, as ``grant[1]`` does now.
     - low
     - Select on the two grants and keep the flush override. Time the router's
       paths into the columns at sign-off.
   * - Equivalence. Sign-off's equivalence proves the synthesized netlist
       against the RTL of the same commit, so the changed RTL is the reference
       by construction. The frozen RTL (99f042a) is no reference for the top
       after the change. The gate stays an instance of the kit's cell on both
       sides, and its enable is an ordinary combinational function.
     - low
     - The top's equivalence must pass as it stands, with no waiver.
   * - Mutants. Removing the AND of one port restores today's RTL for that
       port and changes no value at the unit's ports, so the bench cannot see
       it. The own partial-load check does not catch it either. By R23's
       figures A with B on port 1 alone gives 37.9%, and with B on port 0
       alone about 39.0%, both under 40%. The proposed assertion on the entry
       data fires only when the pins differ from the entry's content. The bench
       holds the last beat on idle pins, and that beat went into the other
       entry, so it usually does, but not always.
     - medium
     - Assert, for each entry of each port, that the gate's enable is high at
       an edge only with a transfer into that entry or with ``clear``. See it
       fail once with the AND removed in a scratch copy, and list the mutant.
       The bench has so far kept to the ports (``runs/bench2.rst``), so this is
       its first bound check, and its README must say so.
   * - Savings. The split supports them. The idle port 1 stops clocking 279
       flops whose D pins hold still (0.386 mW of registers, about 0.15 mW of
       tree). Port 0 stops half of its entry clocking. Together that is close
       to the 0.754 mW estimated. The AND, the enable tree and their toggles
       with valid are not in the estimate, but they are a few cells per port.
       A producer that moves its pins while valid is low would make the saving
       larger. A+B leaves 3.2 points under the limit, so B could fall short by
       half and the top would still pass.
     - low
     - Take the figures from the own power check on the built layout, not
       from the estimate.
   * - Documents. The plan says that every hand-placed gate's enable comes
       straight from a register, and its gate table gives the port entry
       gate's enable as a register. R23 and the proposal give the setup
       margin as 170 to 260 ps.
     - low
     - Amend the plan's rule and table with the exception and its measured
       slack. Correct R23's timing paragraph to the sign-off figures. The
       interface needs no change.

The change is accepted with conditions:

1. B is built only after a placed trial has shown every entry gate's enable,
   and the valid pins' present paths, meeting setup at SS with sign-off's
   parasitics, with no hold buffer on the enable branch. If the trial fails,
   B is dropped. The fallback is A with D, about 39.5% by R23's figures, which
   is under the limit but short of the 37% aim.
2. A selects on the grants and keeps the flush fields, and the router's paths
   into the columns meet at sign-off.
3. The bench gets the enable assertion of the mutant row, seen to fail once
   without the AND, and the mutant is listed.
4. The row in ``runs/freeze.rst`` cites this reading. The bench, the four-state
   reset check on RTL and netlists, the scan shift and clock checks, the top's
   equivalence, sign-off timing at every corner and the own power check run
   on the built change.
5. The plan's gating rule and table, and R23's timing paragraph, are corrected
   as the last row says.

Mask rule and functional ECO of release 1.2
-------------------------------------------

The review read the changed specification, the RTL patch and the ECO plan, and
worked packet sequences through the router and the decoder in simulation. It
found the router's flush-all and the decoder's drain in agreement on every
packet, since both read the same gated field, and the compare made against the
applied mask in every case it tried: a changed mask followed by a mask on the
other port, both ports at one edge, a mask behind a flush, and a packet in the
first cycle after reset. The faults it showed are these.

.. list-table::
   :header-rows: 1
   :widths: 40 8 30 22

   * - Finding
     - Severity
     - Fix
     - Covered by
   * - The bench and both reference models still ran a change on an unchanged
       mask. With only the router patched, ``+test=config`` failed in its first
       case, 14 groups never launched, since every case ends in a drain that
       resends the applied mask.
     - high
     - The patch brings the bench's model and the Python model to the new rule,
       and the bench drains with a flush of all nodes, as the specification
       now tells software to do. Directed cases for every case of the rule.
     - * mask_repeat: every case
       * ``tests/model``
   * - The load split of the plan stops at the wrong place. Each route
       register bit is a scan flop with only an inverted output, whose one
       inverter drives shared buffers into both the write columns and the
       decode, so no load would have moved and 0xFF on 0xFF would still have
       drained.
     - high
     - The ECO follows the loads through buffers and inverters with their
       polarity, classifies each leaf by its fan-out cone, and stops if one
       cone reaches both sides or a decode load takes the field inverted.
     - * equiv at ``rgu_eco``
       * the ECO's list of the 32 moved pins
   * - Followed that way, the rule would also have moved 15 of the 16 scan
       inputs on these nets onto the gated field, and scan shift would then
       have lost a bit whenever the opcode flops read 0x02 and the field flops
       equalled the mask, which a random shift pattern meets about once in
       65,536 cycles.
     - high
     - The trace passes no register pin, scan inputs included, and the ECO
       adds or removes no register or scan cell.
     - * the ECO's list of moved pins (no register pin)
       * ``check-scan-shift`` on the ECO'd unit
       * frozen ``clock_tree`` at ``rgu_eco``
   * - Gating ``packet_node`` of a repeated mask changes nothing at the ports,
       since ``flush_node`` is read only while ``flush_pending`` is high, so a
       mutant there could not be caught.
     - low
     - None. One multiplexer of 1.1's netlist serves the node and mask fields,
       so the ECO gates the field once ahead of it. The RTL says so, and a
       mutant drawn there is listed with this reason.
     - mutants at ``rgu_eco``
   * - The plan named no start database. 1.1's final top is the routed top
       after its own ECO and fill, which has no free sites.
     - low
     - The ECO starts from 1.1's final database, takes filler sites for its
       cells and fills the gaps again.
     - frozen at ``rgu_eco`` against 1.1's final DEF
   * - The plan left out the hand-off views, the level's own targets and the
       records, and 1.1's flat hold at FF (+4.2 ps) could get worse by the
       rerouting.
     - note
     - Views rebuilt, read back and compared with 1.1's. Own checks on the
       ECO'd unit, flat timing included. Records in *Runs*.
     - * ``make views-check-eco``
       * ``make checks-eco``

Spare cells of release 1.3
--------------------------

The review read the plan's section on spare cells against the requirements
and the floorplan, with the placement script, and worked the clusters of both
levels through the placed and routed layouts of the first build with spares.
It recomputed the contents (36 cells and 4.81 um² a slice cluster, 34 cells
and 4.56 um² a top cluster), the regions and cluster counts (16 and 35) and the
distances (at most 24.3 um in the slice and 35.9 um at the top with the
clusters at their centres), and found them as planned. The faults it showed
are these.

.. list-table::
   :header-rows: 1
   :widths: 40 8 30 22

   * - Finding
     - Severity
     - Fix
     - Covered by
   * - The top's detailed placement failed on 49 spares (``SDFHx1`` and
       ``XOR2x1``, whose shapes reach M2) in ten clusters, for example
       ``spare_01_flop_0`` at (94.662, 17.010) on the M2 pads of the vias to
       an M3 supply strap. The placement script avoided fixed cells and
       blockages only.
     - high
     - The script takes the boxes of supply straps on M1 to M3 as occupied,
       as legalization does.
     - detailed placement of the top; ``check-spares-top``
   * - Spare flops marked not to be touched stop the top's restitch of the
       chains along the tree, which rewires their ``SI`` (ODB-0370), and in
       the slice repair left 23 slews over the limit on the ``scan_en`` tree,
       whose branches they load.
     - high
     - The spare flops are not marked. The check of the spares holds their
       places and cells.
     - ``electrical`` at ``rgu_slice``; ``check-spares-slice``,
       ``check-spares-top``
   * - Repair buffers the scan links of spare flops: 22 of the slice's 64 drive
       a hold buffer on ``QN``.
     - medium
     - None in the cells. The links are chain links like any other, and a fix
       that uses a spare flop takes its ``QN`` off the chain first. The plan
       says so.
     - listed in the plan and the release notes
   * - At the top, 64 of the 140 spare flops hung on leaf gates 113 to 149 um
       away, over the row B slices, where only M7 is free, on a tree with
       12 ps left to the 585 ps aim.
     - medium
     - The top's spare flops go on the free clock, whose branches reach the
       strips, the channel and the margins, and the clock trunk script hangs
       each on the branch of its place.
     - ``check-clock-tree``; ``clocks`` at ``rgu``
   * - A spare flop behind a leaf gate loads only when an unrelated enable
       opens the gate. The same flops left equivalence undecided at 23 of the
       slice's 64, since behind a shut gate a spare keeps its old value.
     - medium
     - The spare flops of both levels hang on the free clock, on which their
       next state is the tied ``D``. On the slice gate's branch equivalence
       passed too, but the 56 flops reshaped the slice's main tree and the
       static drop reached 0.63% in the west margin. A fix builds its load
       enable from the cluster's gates.
     - ``equiv`` at both levels
   * - The plan's fix procedure left out clearing the mark on the cells and tie
       nets that a fix uses. The database refuses to rewire a marked pin
       (ODB-0370, ODB-0372).
     - low
     - The plan gives the step.
     - the next fix
   * - The plan gave LVT as the threshold of most of the logic, which is RVT
       at both levels.
     - low
     - The plan gives the reason that holds: a spare on a patched path is the
       faster cell.
     - none needed
   * - The scan section still gave 1.1's chain lengths.
     - low
     - Brought to 1,506 in the slice and 2,871 or 2,872 at the top.
     - ``check-floorplan``; ``check-scan-shift``
