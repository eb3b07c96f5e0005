Design plan of the record gather unit
=====================================

The record gather unit (``rgu``) takes work-graph records from the shader
core's export path and hands thread groups to the wave launcher. A record is
one or two 256-bit beats tagged with node, group and lane. The unit collects
the records of each group, turns them from record order into lane order, and
launches the group on one of two launch ports once it is full or flushed. What
is seen at the ports is specified in *Interface of the record gather unit*.
This plan covers how the unit does it, in ASAP7 at 1.1 GHz (909 ps at SS,
0.63 V, 100 C).

A beat enters at a producer port in the south strip, where the router looks up
its node and sends it to the slice that owns the node. The eight slices
(``u_slice_0`` to ``u_slice_7``, one hardened partition placed eight times)
stand in two rows of four. In a slice, the tracker finds or opens the group's
slot, and the bank scheduler writes the beat's four 64-bit words into four of
the slice's eight SRAM banks. Once the group has closed, the read sequencer
reads it back as one dword pair of four lanes per beat. The launch beats leave
through the slice's north edge to the north strip, where the launch arbiter
gives each launch port to one slice at a time. Configuration packets come in on
the producer ports and are handled by the decoder in the south strip. The unit
holds 64 SRAMs (``fakeram_256x64`` behind ``rgu_sram``) and about 209,000
instances, 24,000 in each slice and 17,000 in the top.

Slice
-----

Tracker
~~~~~~~

The tracker has eight slots. A slot is free, open or closed, and a closed slot
either waits in the launch queue or is being read. Each slot holds the tag
``{node, group}``, the size that the group opened with (N lanes, D dwords), a
received mask of 32 lanes by two halves, and its opening age.

In the tracker stage (cycle 3) a record beat is compared with the tags of the
open slots. Closed slots no longer match, and a beat whose tag belongs to a
closed group opens a new group in another slot. On a miss the beat opens
its group in a free slot, with ``wr_lanes`` and ``wr_dwords`` as the size. The
beat is then checked against its group's own size. A beat with a lane at or
above N, or with half 1 when D is 8 or less, is dropped here with no effect.
The router has already dropped such beats against the node table, but the table
may have changed since the group opened.

A record beat updates its group (received mask, opening and closing) at the
edge at which it moves from the tracker stage into the scheduler stage. While
the tracker stage is held by an occupied scheduler stage, nothing is updated
for the beat it holds. The full test of the interface's Groups section thus
sees all beats taken before, including one that still waits in the scheduler
stage. A repeated beat writes its words again and is counted once.

A group closes at its completing beat, at a flush of its node or of all nodes,
or at its eviction, and it enters the launch queue at that edge. The launch
queue is an eight-deep FIFO of slot numbers, and the groups of a slice are read
in the order in which they closed. A flush beat closes the open groups that it
covers one per cycle, oldest-opened first, and leaves the tracker stage with
the last of them. A closed group becomes launchable when no beat of it is in
the scheduler stage and none of its words is in the deferral queue. The read
sequencer keeps a launchable bit per slot, loaded from the scheduler's decision
of the cycle before.

A beat that needs a slot when none is free waits in the tracker stage. If all
eight slots hold open groups, the oldest-opened one is evicted. It closes as
partial and enters the launch queue, and the beat waits until a slot is free.
If any slot holds a closed group, nothing is evicted, because that slot frees
itself once read and an eviction would only split a group. The tracker may hold
such a beat until the scheduler stage is empty before it decides. A slot is
freed when its last read is issued.

Write path and bank mapping
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Dword pair ``p`` (dwords 2p and 2p+1) of lane ``l`` of the group in slot ``s``
is held in bank ``(p + l) mod 8`` at address ``{s, l}``, which is ``32s + l``.
A write beat of lane ``l`` and half ``h`` carries pairs 4h to 4h+3, and its
word ``k`` goes to bank ``(4h + l + k) mod 8``, which is four different
banks at one address. A read beat carries pair ``p`` of lanes 4q to 4q+3, and
lane ``4q + j`` comes from bank ``(p + 4q + j) mod 8`` at address
``{s, 4q + j}``, which is four different banks at four addresses. Pairs at or
above ``ceil(D/2)`` are neither written nor read, and an SRAM's chip enable is
high only in a cycle in which it is accessed. The tracker stage works out the
write rotation ``(4h + l) mod 8`` and the word mask, and they travel with the
beat.

As an example, take a 32 by 16 group in slot 2 that is written while the group
in slot 0 is read.

.. list-table::
   :header-rows: 1
   :widths: 6 26 16 26 26

   * - Cycle
     - Read beat
     - Banks read (address)
     - Write beat
     - Banks written
   * - t
     - slot 0, p = 2, q = 0 (lanes 0 to 3, dwords 4 and 5)
     - 2, 3, 4, 5 (0 to 3)
     - slot 2, lane 13, half 1, pairs 4 to 7 for banks 1 to 4
     - bank 1 (pair 4, address 77), and pairs 5 to 7 go into a queue entry
   * - t+1
     - slot 0, p = 2, q = 1 (lanes 4 to 7)
     - 6, 7, 0, 1 (4 to 7)
     - slot 2, lane 14, half 0, pairs 0 to 3 for banks 6, 7, 0, 1
     - banks 2 to 4 from the queue (address 77), and all four new words go
       into a second entry
   * - t+2
     - slot 0, p = 2, q = 2 (lanes 8 to 11)
     - 2, 3, 4, 5 (8 to 11)
     - slot 2, lane 14, half 1, pairs 4 to 7 for banks 2 to 5
     - banks 6, 7, 0, 1 from the queue (address 78), and the new words are
       queued

Both streams step by half the banks each cycle, so words that collide in one
cycle find their banks free in the next, and the slice keeps one beat per cycle
each way with one queue entry in use. A write beat and a read beat share two
banks on average.

Bank scheduler and deferral queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The deferral queue has ``DEFER_DEPTH`` entries (2 to 8, default 4). An entry
holds a deferred beat's data, slot, lane, half and rotation, and the mask of
its words not yet written, and one entry holds up to four words. The scheduler
decides each cycle, in this order:

1. The read beat issued in this cycle takes its four banks.
2. Each remaining bank takes the oldest queued word for it. An entry has at
   most one word per bank, and a bank thus chooses among at most
   ``DEFER_DEPTH`` words.
3. The words of the beat in the scheduler stage whose banks are still free are
   written.
4. Words of that beat that are left take one free entry. With no free entry
   the beat writes nothing and waits whole in the scheduler stage.

A beat whose slot, lane and half match a queue entry waits whole until that
entry has drained, so a repeated beat never lands before its older copy.

Reads never wait for writes. Within a pair, successive read beats use the two
halves of the banks in turn. At a pair boundary some banks are read two cycles
running (three for 12, 20 and 28 lanes, one otherwise), and at a group
boundary up to four are. No bank is read three cycles running, so the queue
always drains.

The scheduler drives the SRAM pins directly, and the SRAMs sample the write at
the end of the cycle. The decision is about 12 levels deep, fed only from
registers, which leaves room for the 5-to-1 data selection, about 50 um of wire
and the SRAM's 50 ps setup. The chip enables are held low during reset.

Read sequencer, transposed read and output buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The read sequencer starts the head of the launch queue when it is launchable
and the output buffer has room. It copies the group's descriptor and received
mask, so that the slot can be freed at its last read and reused at once. It
issues beats pair-major, ``p`` outer and ``q`` inner, in the order of the
interface's Launch beats section. The next beat's bank set and the eight bank
addresses are held in registers (the bank registers), which keeps the issue a
few gates deep.

The SRAMs sample the read addresses at the end of the issue cycle, and their
data is valid in the next cycle only. In that cycle the transposed read path
rotates the eight bank outputs by ``(p + 4q) mod 8`` and keeps four, and lane
``4q + j`` thus takes bank ``(p + 4q + j) mod 8``. It zeroes the dwords that the
Launch beats section reads as zero and loads the beat into the output buffer. A
reused slot still holds its earlier group's words, and the zeroing matters for
any group that is not full. The path is the SRAM's clock-to-output (218 ps,
240 ps with the 10% derate of its typical-only timing view), a three-level
8-to-1 selection, the zeroing gate, about 50 um of wire to the north band and
about 80 ps of setup and uncertainty, about 500 ps of the 909.

The output buffer holds three beats, and its head is the rd output register. A
read is issued only when the beats in the buffer and the read already in
flight take at most two entries, so a new read finds room even if ``rd_ready``
stays low. In steady flow one entry holds the beat on the rd port and one read
is in flight, and the rule then keeps one beat per cycle from registered state.
With two entries the issue would need the current cycle's ``rd_ready``.
Backpressure on a launch port therefore never loses SRAM data.

``busy`` is a register, loaded each cycle with whether the slice holds
anything, which is a beat in the input, tracker or scheduler stage, an open or
closed slot, a queued word, a read in flight or a beat in the output buffer. It
rises at the first edge after a beat is transferred on ``wr_valid``, one edge
earlier than the top assumes.

Top
---

Port stages
~~~~~~~~~~~

Each producer port register is a two-entry skid buffer. Its valid bits, the
``prdN_ready`` register and the skid control are on the ungated clock and take
the ``rst_n`` pin as their synchronous clear. The data registers sit on the
same ungated branch, behind gates that synthesis infers from their load enable.
A beat that arrives while the unit gate is closed is taken at once, and the
unit gate's enable register sees ``prdN_valid`` at the same edge, so the router
register is clocked at the next edge. An edge at which ``rst_n`` is low loads
nothing.

Each launch port register is a two-entry skid buffer too. Its valid bits are on
the ungated clock with the ``rst_n`` pin as their clear, so ``lchN_valid`` is
low from the first edge that samples ``rst_n`` low, whatever the state of the
unit gate. The rest of the launch port is on the unit-gated clock. Each entry
carries the index of the slice that its beat came from.

Router
~~~~~~

The router works in cycle 1 on the head beat of each port. It reads the node
table, drops the beats that the interface's Producer ports section drops, and
finds the node's slice as the ``(n mod E)``-th set bit of the enable mask. The
decoder keeps the rank of each enabled slice and E in registers, which makes
this a small lookup. The lookup must stay after the port register, because a
packet taken from the other port changes the table for beats already waiting in
a port stage. Each slice has its own router register in the south strip below
its column, which drives the slice's ``wr_*`` pins with ``wr_lanes`` and
``wr_dwords`` from the table. A router register takes a beat when it is empty
or when its beat transfers in the same cycle.

When both ports have a head beat for one slice, the slice's arbiter picks one
per record:

1. A port that won the slice in the previous cycle by round-robin keeps it for
   one more beat if its head is now the other half of that record (same node,
   group and lane, other half). A held beat never earns a second hold.
2. Otherwise the port named by the slice's round-robin pointer wins, and the
   pointer moves to the other port.

A second half that comes later, or never, is handled as a beat of its own, so
the other port waits at most two beats for the slice. The one-beat limit also
covers a producer that repeats the two halves of one record alternately.

A configuration packet at a port's head is taken only in a cycle in which the
router takes nothing from the other port and the other port holds no slice for
a second half. A waiting packet goes ahead of the other port's next record, and
packets at both heads are taken in turn. A flush packet loads a flush beat
(``wr_flush``, with ``wr_flush_all`` for all nodes) into the router register of
the node's slice, or of each enabled slice as it becomes free, and the router
takes nothing else until all copies are loaded. A flush therefore reaches each
slice behind the records taken before it.

Decoder and the mask change
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The decoder holds the node table (64 entries of lanes and dwords, 32 by 16
after reset), the enable mask (``0xFF`` after reset) and the rank registers. A
node size packet writes its entry at the edge after the router takes it, so the
next beat that the router takes sees the new size. A slice mask packet runs
this sequence:

1. The router stops taking beats from both ports.
2. A flush-all beat is loaded into the router register of each enabled slice.
3. After the last flush beat has transferred into its slice, the decoder waits
   three cycles.
4. It then waits until no router register holds a beat, no slice's busy is
   high, and the launch path of the top (the slice buffers in the north strip
   and both launch port registers) is empty.
5. The new mask, ranks and E are loaded, ``slice_en`` follows, and the router
   takes beats again.

The fixed wait covers the path from a router register to the busy that the
decoder reads. A slice's busy rises no later than the second edge after a beat
is transferred into it, and the top registers busy once more. With the last
transfer at edge t, busy reaches the decoder at edge t+3, and the mask loads at
edge t+4 at the earliest. Without the wait, the decoder could see the router
registers empty and all busy signals low just after a record went into an idle
slice, and disable that slice with the record inside. Step 4 includes the
launch path because a node can move to another slice, and a group of it still
in the north strip could then be overtaken by its next group from the new
slice.

Launch arbiter
~~~~~~~~~~~~~~

Each slice's launch beats enter a two-entry buffer in the north strip above
its column. The launch arbiter gives a free launch port to one slice at a time,
round-robin over the slices whose buffer head is a first beat, and the slice
keeps the port up to its group's last beat. When both ports are free in one
cycle, port 0 chooses first and port 1 among the rest.

The groups of one slice keep their closing order across the two ports by one
rule. A slice may start a group on the port other than that of its previous
group only after the previous group's first beat has been transferred at the
unit's port (``lchN_valid``, ``lchN_ready`` and ``lchN_first`` high). Each
slice keeps a flag with the port of its previous first beat, set when that beat
enters the port register and cleared by its transfer, which the entry's slice
index identifies. On the same port the FIFO keeps the order anyway. Without the
rule, two short groups of one slice could pass each other, the first waiting in
a stalled port's skid buffer while the second starts and ends on the other.

Pipeline and latency
--------------------

Cycle k ends at edge k, which loads the register named. At edge 0 the group's
completing beat transfers at its producer port.

===== ========== ============================================== ===============================
Cycle Level      Work                                           Register loaded at the end
===== ========== ============================================== ===============================
0     top        transfer at the producer port                  producer port register
1     top        node lookup, drop test, slice select, arbiter  router register
2     slice      wire over row A for row B                      slice input register
3     slice      tag match, slot, mask, full test, bank targets tracker result, launch queue
4     slice      bank scheduler                                 SRAM write, launchable bit
5     slice      head launchable, first read issued             SRAM read address
6     slice      SRAM data, rotation, zeroing                   rd output register
7     top        wire over row B for row A                      slice buffer, north strip
8     top        launch arbitration                             launch port, ``lchN_first``
===== ========== ============================================== ===============================

The unit's latency without contention is therefore 8 cycles against the
specification's 11, and the slice uses all 5 cycles of its budget (cycles 2 to
6). The three spare cycles are for registers that placement may need on the
long wires from the south strip to row B or from row A to the north strip. Such
a register counts as in flight for the mask change and adds one cycle to its
fixed wait. The latency run of the testbench measures the figure. The clock
gates never add to it, because an open group keeps its slice busy and so keeps
its gates open when the completing beat arrives.

Clocks and gating
-----------------

There is one clock domain. ``clk`` enters at the middle of the west edge, on
the line of the channel between the slice rows, and passes an input buffer and
the unit gate. The trunk runs east along that channel to the middle of the
slice array and splits twice, to the west margin and the three channels, where
spurs of about 74 um reach the clock pins at the middle of the slices' west
edges. Branches balanced to
the slices' flops feed the strips, and a short ungated branch feeds the port
stages, the reset registers, the unit gate's enable register and the launch
valid bits.

=================================== ======== ======== ==========================
Budget                              Top      Slice    Unit
=================================== ======== ======== ==========================
insertion, ``clk`` to flop or SRAM  260 ps   290 ps   550 ps, 578 ps with the 5%
                                                      late derate, limit 595 ps
skew                                20 ps    60 ps    100 ps limit
=================================== ======== ======== ==========================

The top's figures are to and over the eight slice clock pins. The top's own
registers are balanced to the slices' flops (550 ps, within 25 ps), not to the
slice pins. Paths across the boundary then see no skew, and the top's tree
builder is given the slice's pin-to-flop latency from its timing view. The port
registers sit within 30 ps of their mean arrival. The level budgets of 20 and
60 ps leave 20 ps of the unit's 100 for the spread between slice copies. Clock
pins are built to the 60 ps slew allowed at the typical corner.

=========== ============================ ===================================== ===================
Gate level  Gates                        Enable register, clocked by           Forced open by
=========== ============================ ===================================== ===================
unit        one, after the input buffer  activity at the ports, stages,        ``reset_top`` and
                                         decoder and slices, ungated           ``reset_hold``
slice       one at each slice clock pin  ``slice_en`` and activity, slice pin  ``reset_local``
bank        one per SRAM clock           next-cycle access, slice-gated        ``reset_local``
group       one per tracker slot         next-cycle update, slice-gated        ``reset_local``
leaf        inferred by synthesis        the register's load enable            the reset
=========== ============================ ===================================== ===================

Hand-placed gates are instances of ``rgu_clock_gate`` with ``scan_en`` on
``test_enable``, and a bank gate clocks one SRAM with its bank registers. Every
hand-placed gate's enable comes straight from a register, and the gate is
forced open while its local reset is asserted, because a synchronous reset
cannot reach flops whose clock is stopped. For an inferred gate the reset is
part of the load enable. The unit gate's enable register is balanced with the
port registers at 550 ps while the gate is clocked about 450 ps earlier, which
leaves that enable path about 350 ps. The slice gate's enable register is about
260 ps late against its gate in the same way.

The slice's input stage (valid bits, ``wr_ready`` and skid control) and the
slice gate's enable register sit on the slice's clock pin ahead of the slice
gate. A beat sent to a sleeping slice is therefore taken at once. The enable
register sees ``wr_valid``, and the slice gate then passes the next edge for
the tracker stage. As a slice goes to sleep, its bank and group gate
enables are set open, and the first edge after a wake reaches all slots. An
open bank gate without an access costs only clock power, since the chip enables
stay exact. At least 90% of the flops must sit behind a clock gate. Only about
20 flops of the top are ungated, of roughly 43,000 in the unit.

Reset
-----

The reset is synchronous. Four registers carry it, besides the producer port
stages and launch valid bits, which take the ``rst_n`` pin as their clear. The
pin's path to the launch valid bits at the far corner, about 700 um, is the
longest input path of the unit and is buffered on M7 within the 499 ps that
the input budget leaves.

================== ========== ================== ==========================================
Register           Clock      Input              Resets, or holds open
================== ========== ================== ==========================================
``reset_top``      ungated    ``rst_n`` pin      the top, and the unit gate
``reset_hold``     ungated    ``reset_top``      the unit gate for one cycle more, ready
``slice_reset[s]`` unit-gated ``reset_top``      the ``rst_n`` pin of slice s
``reset_local``    slice pin  slice ``rst_n``    the slice, and the slice's own gates
================== ========== ================== ==========================================

``prdN_ready`` rises once ``reset_top`` and ``reset_hold`` have both released.
The table follows a reset of 8 edges from a random start in which all gate
enable registers are 0 and all reset registers are released. Edge 1 is the first
edge that samples ``rst_n`` low, and edge 9 the first that samples it high.

==== ====== ============ ==================================================================
Edge Pin    Gates open   What happens at this edge
==== ====== ============ ==================================================================
1    low    none         ``reset_top`` set, port stages and launch valid bits cleared
2    low    none         unit gate enable set
3    low    unit         top logic reset, ``slice_reset`` set
4    low    unit         ``reset_local`` set in all slices
5    low    unit         slice gate enables set
6    low    unit, slice  slice logic reset, bank and group gate enables set
7    low    all          slot and bank registers reset, so all flops are now reset
8    low    all          held
9    high   all          ``reset_top`` released
10   high   all          ``reset_hold`` and ``slice_reset`` released, and the top runs
11   high   all          ``reset_local`` released, and ``prdN_ready`` rises
12   high   as needed    the slices run, and the first beat can transfer
==== ====== ============ ==================================================================

Two conditions set the minimum length L. The last flops, behind the bank and
group gates, are reset at edge 7, and ``reset_local`` is still set there only if
``rst_n`` was low at edge 4, so L must be at least 4. The top runs from edge
L + 2, and it must not sample a slice output (``rd_valid``, ``busy``) before
that output has been reset, at edge 7 at the latest, so L must be at least 6.
The unit gate stays open through edge L + 3, the edge that releases
``reset_local``, because ``reset_hold`` keeps it open one cycle past
``reset_top``. Without that cycle an idle unit would stop the slices' clock
before they saw their release. The specification's 8 edges therefore cover the
pipeline with two to spare, enough for two more reset registers on the way to a
slice, each of which delays each later step by one edge. The ready outputs
rise at the second edge after the first that samples ``rst_n`` high.

Scan
----

Full scan uses ``SDFHx*`` flops, which have only an inverting output, and a
chain inverts once per flop. The flops are swapped for scan flops after the
floorplan and stitched by location after the first global placement, and the
stitching records each chain's length and parity.

========= ====== ========================================= ================
Level     Chains Ports                                     Flops per chain
========= ====== ========================================= ================
slice s   4      ``scan_in[4s+i]`` to ``scan_out[4s+i]``   about 1,000
top       4      ``scan_in[32+i]`` to ``scan_out[32+i]``   about 2,700
========= ====== ========================================= ================

``scan_en`` is the test enable of all clock gates, which pass the clock in
shift, and ``rgu_sram`` holds each SRAM's chip enable low while it is
high. ``scan_en`` gets a buffer tree of its own. The shift clock is 100 MHz
(``shift_clk`` on ``clk``). With one clock and one edge there are no
synchronizers and no lock-up latches. The RTL has the scan ports with
``scan_out`` tied low, and the flow adds the chains.

Floorplan
---------

The slice's area follows from its cells and SRAMs at the 54% starting
utilization. About 3,300 um² of standard cells and 8 x 16.72 x 42.0 = 5,618 um²
of SRAM need 8,918 / 0.54 = 16,500 um², and we take 122 x 135 um (16,470 um²,
54.1%). The unit's width is four slices and three 12 um channels (524 um), and
the 3:2 shape leaves about 9.5 um for each of the west margin, which takes the
clock and test pins, and the east margin, 543 um in all. Its height is two slice rows, the 12 um channel between them and two
40 um strips, 362 um in all. That is 3:2 and 0.197 mm².

The strips are set by wiring. The two producer buses of about 280 wires each
run along the south strip to the eight router registers, and the two launch
buses of about 320 wires collect from the eight slice buffers in the north
strip, so 580 to 640 horizontal wires cross a strip. In 40 um, M4 (48 nm pitch)
and M6 (64 nm) give 833 + 625 = 1,458 tracks, of which the buses take about
44%. The top's cells, about 4,500 um², fill about a tenth of the two strips.

All slices are placed in R0, slice s in column s mod 4 and row s / 4, with row A
(slices 0 to 3) on the south strip and row B (slices 4 to 7) above it, at a
pitch of 134 um across and 147 um up. Positions are snapped to the rows and the
M4 and M5 tracks. The south strip holds the producer port
registers, the router, the decoder and the reset registers. The north strip
holds the slice buffers, the launch arbiter and the launch port registers.

============================================================ ================== =====
Pins                                                         Edge               Layer
============================================================ ================== =====
``prd0_*``, ``prd1_*``                                       south, west half   M5
                                                             and east half
``lch0_*``, ``lch1_*``                                       north, west half   M5
                                                             and east half
``clk`` (middle), ``rst_n``, scan ports                      west               M4
slice ``wr_*``                                               slice south        M5
slice ``rd_*``                                               slice north        M5
slice ``clk``, ``rst_n``, ``slice_en``, ``busy``              slice west         M4
slice scan ports                                             slice west         M4
============================================================ ================== =====

Inside the slice the eight SRAMs stand in four columns of two in a band across
the middle, bank b in column b / 2 and row b mod 2. The macro has all its signal
pins on one long edge (M4), so columns 0 and 2 are mirrored (MY) to face
columns 1 and 3 across two pin channels. Of the 53 um that the four columns
leave across the slice, each channel takes 30% (about 16 um), the gap between
the pairs 16%, and the two sides the rest. A channel serves 278 signal pins,
whose wires turning north or south on M3 and M5 take about 7 um, and the rest
holds the hold buffers that the SRAM inputs need (50 ps at all corners) and the
bank gates. The two SRAMs of a column are 1.08 um apart, and a halo of 1.08 um
(four rows) keeps cells off each macro. The band of 85 um leaves about 25 um
south of it for the input stage, tracker, scheduler and deferral queue, and
about 25 um north of it for the read sequencer, rotation and output buffer.

Slices route on M1 to M6. The top routes on M1 to M7, and its buses to row B and
from row A run north on M7 over the other row, about 610 wires over each column
against about 1,900 M7 tracks. M8 and M9 carry only power.

Power
-----

M9 (vertical) and M8 (horizontal) carry VDD and VSS from bumps at a 50 um pitch
across the unit, in a checkerboard of 11 by 7 sites centred on the unit. Each
bump column has a VDD and a VSS stripe of M9 beside it, and each bump row a
pair of M8 stripes. M7 straps join them to the slices' M6 straps, which are the
slice's power pins. In
the slice the cell rows have M1 and M2 rails with M5 and M6 straps above, and
M5 straps cross each SRAM's M4 rails.

The static drop limit is 3% per rail at 1.25 times full load. Drop scales with
current, so at the full-load workload, where it is measured, the two levels
share 3% / 1.25 = 2.4%. The top takes 1.8% from the bumps to the slices' M6
pins and the slice 0.6% from its pins to the rails, since the top's path is the
longer one. These are the specification's limits for the two levels.

A legal full load can drive one slice at its full rate, with one producer port
and one launch port on nodes of that slice. A write beat then takes four banks
and a read beat the other four each cycle, and all eight SRAMs are accessed in
each cycle. Each SRAM is therefore charged 3.0 mW. Spread over all 64 banks,
the unit's 1.8 beats each way would give 0.225 accesses per cycle and about 0.8
mW. The full-load workload drives the slice that the power run names at its
full rate while the other ports keep the rest busy. With bumps at a 50 um pitch
the drop is set by the local current, and charging all slice copies at that
rate is the worst local case at the top. The kit's SRAM Liberty power is added
on top.

Standard-cell power at idle (clock running, no records) must be at most 15% of
full load, and at partial load (one producer port at half rate) at most 40%.
At idle the unit gate is closed. SLVT cells are at most 25% of instances, and
LVT is used first.

Size estimates
--------------

============================== ========================================= =======
Slice registers                Contents                                  Flops
============================== ========================================= =======
input stage                    two entries of 291 bits                   582
tracker                        eight slots of 96 bits                    768
scheduler stage                data, slot, lane, half, rotation, mask    272
deferral queue                 four entries of 272 bits, age order       1,100
launch queue                   eight slot numbers, launchable bits       40
read sequencer                 position, descriptor and mask copy        140
bank registers, read in flight addresses, rotation, zeroing mask         80
output buffer                  three entries of 318 bits                 954
control                        busy, ready, reset, 17 gate enables       20
total                                                                    3,956
============================== ========================================= =======

===================== ==========================================================
Item                  Estimate
===================== ==========================================================
slice                 about 4,000 flops (4,500 first planned) and 24,000
                      instances, 3,300 um² of cells (SDFHx1 is 0.36 um²) and
                      5,618 um² of SRAM in 122 x 135 um at 54%
top                   about 10,700 flops (port stages 1,120, router registers
                      2,340, node table 700, slice buffers 5,100, launch ports
                      1,290, control 150) and about 4,500 um²
unit                  543 x 362 um, 0.197 mm², about 209,000 instances, 64 SRAMs
===================== ==========================================================

The slice figures are at the default depth of four queue entries, and each
further entry adds about 275 flops, about 5,100 in all at a depth of 8. The
two-entry slice buffers put the top above the 3,500 um² first planned, and its
instance count stays well inside the specification's ceiling of 34,000. The
first synthesis of each level gives the counts.

Choice of DEFER_DEPTH
---------------------

The deferral queue's depth is set after the first synthesis of the slice. Among
the depths from 2 to 8 at which the scheduler model and the slice_rate run keep
both slice rates at or above 0.9 beat per cycle, we take the one whose
synthesized slice comes nearest to 24,000 instances. If no depth reaches 0.9,
the scheduler is redesigned before the RTL is frozen.

Scheduler rate model
--------------------

The table of sustained rates for each ``DEFER_DEPTH`` comes from
``model/scheduler.py``, run with one and two producers, lane-major, half-major
and random lane order, and 32 by 16 and 32 by 8 groups.

Verification plan
-----------------

The self-checking testbench drives the unit from the interface specification
and checks each launched beat against its own scoreboard. The slice is tested
where it stands, by this testbench. The kit's SRAM model ORs a write into the
old word, so the simulations use ``tb/models/fakeram_256x64.v``, which
overwrites and gives unknown data after a cycle with the chip enable low. The
runs below take under 40 s together.

========== =====================================================================
Run        Drives and checks
========== =====================================================================
workload   all four ports busy, port 0 on the named slice, unit rates and activity
slice_rate both producers on one slice in all record orders, slice rates
latency    single groups without contention, ``launch_latency_cycles``
idle       no records for a long time, then one beat
partial    one producer port at half rate, for power
reset      minimum-length resets from random states and mid-traffic
config     packets against records on the other port, size and mask changes
errors     drops, repeats, a ninth group, evictions, backpressure, half records
random     one or two seeds of mixed traffic and packets
========== =====================================================================

The project's own scripts cover what sign-off does not measure. They are a scan
shift simulation through all 36 chains with their parity, a short four-state
simulation in which no control output is unknown after reset, flat timing
across the hierarchy, clock insertion and skew over both levels, the gated flop
and SLVT fractions, SRAM enables against accesses in the workload run, idle and
partial power against full load, and a check of the placed design and the
flow's settings against this floorplan and scan plan (utilization, keep-outs,
pin sides, macro orientation, chains and routing layers). Sign-off runs on
``signoff/rgu_slice.toml`` and then on ``signoff/rgu.toml``, and the unit is
signed off when both give SIGNOFF PASS and these scripts pass.
