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
holds 64 SRAMs (``fakeram_256x64`` behind ``rgu_sram``). A routed slice has
23,893 instances with its SRAMs, not counting taps and fill, and the top has
33,397 cells after synthesis, 11,409 of them registers.

Slice
-----

Input register
~~~~~~~~~~~~~~

The slice's input register has two entries of 291 bits, written in turn by the
router's beats and read in turn by the tracker. An entry never moves once it is
written, so taking a beat only flips a pointer, which keeps the tracker's late
decision off the wide data registers. ``wr_ready`` comes from a flop that is
set while an entry will be free after the edge and the slice is enabled and out
of reset, so the router sees one beat per cycle taken in steady flow.

Tracker
~~~~~~~

The tracker has eight slots. A slot is free, open or closed, and a closed slot
either waits to be read or is being read. Each slot holds the tag
``{node, group}``, the size that the group opened with (N lanes, D dwords) and
a received mask of 32 lanes by two halves. One bit per slot says whether it is
used, open, closed and waiting, partial, and launchable. The order of the slots
is kept in two order vectors of 28 bits, one bit for each pair of slots. One
records which of the two opened first and the other which closed first, so the
tracker needs no age counters and no FIFO.

The tracker works on the head of the slice's input register (cycle 3). A record
beat is compared with the tags of the open slots. The tags of both input
entries are compared, and the head pointer only picks the result, which keeps
the compare off the pointer. Closed slots no longer match, so a beat whose tag
belongs to a closed group opens a new group in another slot. On a miss the beat
opens its group in the lowest free slot, with ``wr_lanes`` and ``wr_dwords`` as
the size. The size test of the interface's Producer ports section is made here,
where both sizes are known: on a hit against the group's own size, on a miss
against ``wr_lanes`` and ``wr_dwords``. A beat with a lane at or above N, or
with half 1 when D is 8 or less, is then taken and dropped with no effect. A
beat dropped on a miss is taken even when no slot is free, so it opens, evicts
and waits for nothing. The node table may have changed since the group opened,
so the router cannot make this test, and it passes every record beat.

A record beat updates its group (received mask, opening and closing) at the
edge at which it moves from the tracker into the scheduler stage. While the
scheduler stage holds a beat that waits, nothing is updated for the beat at the
tracker. The full test of the interface's Groups section thus sees all beats
taken before, including one that still waits in the scheduler stage. A repeated
beat writes its words again and is counted once.

A group closes at its completing beat, at a flush of its node or of all nodes,
or at its eviction, and it joins the closing order at that edge. A flush beat
leaves the tracker at an edge at which the scheduler stage can take a beat, and
it closes every open group that it covers at that one edge. Groups closed at
the same edge take their places in the closing order by their opening order,
which is what the interface asks of one flush. A register holds the head of the
closing order as a one-hot slot mask. When the read sequencer starts the head,
the register moves to the oldest of the groups still waiting, and with none
waiting it takes the first of the groups that close in that cycle. The groups
of a slice are therefore read exactly in the order in which they closed.

A closed group becomes launchable when no beat of it is in the scheduler stage
and none of its words is in the deferral queue. The tracker keeps a launchable
bit per slot, loaded at each edge from the scheduler's view of the slots that
still hold a staged beat or a queued word after that edge. The read sequencer
is offered the head only when its launchable bit is set.

A beat that needs a slot when none is free waits at the tracker. If all eight
slots hold open groups, the oldest-opened one is evicted. It closes as partial
and joins the closing order, and the beat waits until a slot is free. If any
slot holds a closed group, nothing is evicted, because that slot frees itself
once read and an eviction would only split a group. Like every tracker
decision, the eviction is taken only at an edge at which the scheduler stage
can take a beat. A slot is freed when its last read is issued.

Each slot's fields sit behind the slot's own clock gate. Its enable register is
set for every slot that can be written in the next cycle, which is each open
slot, the two lowest free slots and a slot that is being released. This keeps
the late accept of the scheduler out of the gate enables.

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
high only in a cycle in which it is accessed. An SRAM is never enabled for a
read whose word reads as zero whole, that is for a lane that did not receive
the half holding the pair (see `Read sequencer, transposed read and output
buffer`_). The tracker works out the beat's
bank mask and turns its words by ``l mod 4``, so that word position ``m`` holds
the word for bank ``m`` or ``m + 4``. Every later stage then picks a bank's
word without a multiplexer of its own.

As an example, take a 32 by 16 group in slot 2 that is written while the group
in slot 0 is read. The cycles are those of the scheduler's decision.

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

The deferral queue has ``DEFER_DEPTH`` entries, eight in the slice (see
`Scheduler rate model`_). An entry holds a deferred beat's turned words, slot,
lane and half, and the mask of the banks whose words are not yet written. One
entry thus holds up to four words, 273 bits in all. An age vector of one bit per
pair of entries, 28 bits at depth 8, says which of two entries is older, and a
new entry is younger than every other. The scheduler decides each cycle, in
this order:

1. The read beat issued in this cycle takes its four banks.
2. Each remaining bank takes the oldest queued word for it. An entry has at
   most one word per bank, and a bank thus chooses among at most
   ``DEFER_DEPTH`` words.
3. The words of the beat in the scheduler stage whose banks have neither a read
   nor a queued word are written. A staged word never passes a queued word of
   its bank.
4. Words of that beat that are left take the lowest free entry. With no free
   entry the beat writes nothing and waits whole in the scheduler stage. An
   entry that drains in this cycle is not free until the next.

A beat whose slot, lane and half match a queue entry waits whole until that
entry has drained, so a repeated beat never lands before its older copy.

Reads never wait for writes. Within a pair, successive read beats use the two
halves of the banks in turn. At a pair boundary some banks are read two cycles
running (three for 12, 20 and 28 lanes, one otherwise), and at a group
boundary up to four are. No bank is read three cycles running, so the queue
always drains.

The decision is registered per bank. At the end of the decision cycle each
bank's chip enable, write enable, address and write data are loaded into the
bank registers, and the bank gate's enable register is loaded with the same
chip enable. The bank registers drive the SRAM pins in the next cycle, at whose
end the SRAM samples them, and the bank gate passes exactly that edge. The
decision, the selection of a bank's word among the eight entries and the staged
beat, and the address selection therefore end at flops and do not share a
cycle with the wire to the SRAM and its setup. The cost is one cycle of
latency. A read reaches the SRAM one edge after its issue, which makes the
slice 5 cycles long from its input register to ``rd_valid`` (see `Pipeline and
latency`_).

The order of writes and reads is kept. A group becomes launchable at the edge
at which its last word enters the bank registers, its first read is issued in
the next cycle at the earliest, and that read reaches the SRAM one edge after
the write. The bank registers are on the slice clock behind inferred gates, and
the chip enables are cleared by the slice's reset.

Read sequencer, transposed read and output buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The read sequencer starts the head of the closing order when it is launchable
and the output buffer has room. It copies the group's descriptor and received
mask, so that the slot can be freed at its last read and reused at once. It
issues beats pair-major, ``p`` outer and ``q`` inner, in the order of the
interface's Launch beats section. After the first beat the issue uses only
the sequencer's own registers (slot, pair, quad and the copied size). A group
has at least 8 lanes, so a first beat reads all four lanes of pair 0, and its
banks do not wait for the group's size. The dword mask for zeroing is worked
out at the issue and travels with the read.

A lane whose two dwords both read as zero needs no SRAM access. Its bank still
counts as read in the bank decision, which therefore does not wait for the
dword mask, but the bank's chip enable and gate enable are loaded low and the
rotation takes the bank's output only to zero it. Such reads come from groups
that close by a flush or an eviction with few lanes received. A 32 by 16 group
that received one whole record still takes 64 beats of four lanes, and without
this rule 248 of its 256 lane reads would enable an SRAM. The mask comes from
the same registers as the read (the sequencer's copy of the received mask, or
the head's for a first beat) and ends at the bank registers, so the read data
path from the SRAMs to the output buffer is unchanged.

Two stages follow a read. At the end of the issue cycle the scheduler loads the
read's addresses into the bank registers, and at the end of the next cycle the
SRAMs sample them. Their data is valid in the cycle after that. There the
transposed read path turns the eight bank outputs by ``(p + 4q) mod 8`` in
three levels (by 4, 2 and 1) and keeps four, so lane ``4q + j`` takes bank
``(p + 4q + j) mod 8``. It zeroes the dwords that the Launch beats section
reads as zero and loads the beat into the output buffer. A reused slot still
holds its earlier group's words, so the zeroing matters for any group that is
not full. The path is the SRAM's clock-to-output (218 ps, 240 ps with the 10%
derate of its typical-only timing view), the three levels of selection, the
zeroing gate, about 50 um of wire to the north band and about 80 ps of setup
and uncertainty, about 500 ps of the 909. The first placement left it +169 ps
of slack.

The output buffer holds four beats, the ``rd_*`` output register and three
backlog entries behind it. A beat goes straight to the output register when
that register is free and the backlog is empty, otherwise to the backlog. The
arriving beat is written into the next backlog entry in either case, so that
the entry enables do not wait for ``rd_ready``, and ``rd_ready`` only gates the
output register's load and the pointers. The descriptor is loaded with a first
beat only and holds over the group. A read is issued only when the beats in the
buffer and the reads in flight in both stages are at most three, so a beat
leaving the SRAMs always finds an entry even if ``rd_ready`` stays low. In
steady flow one beat is on the rd port and two reads are in flight, and the
rule then keeps one beat per cycle from registered state. With three entries
the issue would need the current cycle's ``rd_ready``. Backpressure on a launch
port therefore never loses SRAM data.

``busy`` is a register, loaded each cycle with whether the slice holds
anything, which is a beat in the input register, a used slot, a staged beat or
queued word, a read in flight or a beat in the output buffer. It rises at the
edge after a beat is transferred on ``wr_valid``, one edge earlier than the
interface's bound, which the top assumes.

Slice reset
~~~~~~~~~~~

The slice's ``rst_n`` pin comes from the slice's reset register in the top. It
is sampled by two flops on the slice's clock pin, ahead of the slice gate. The
reset register (``rst_q``) loads the inverted pin, and the slice gate's enable
register loads the inverted pin or ``slice_en`` with activity, so the slice
gate is open from the edge after the first that samples the pin low. The bank and slot gate
enable registers are set by ``rst_q``, which opens those gates one edge later.
``wr_ready`` and ``rd_valid`` also look at the pin, so they fall at the first
edge that samples it low whenever the slice clock passes that edge.

Edge s is the first edge at which the slice samples its pin low, and edge r the
first at which it samples it high.

====== ========================================================================
Edge   What happens at this edge
====== ========================================================================
s      ``rst_q`` and the slice gate's enable set, ``wr_ready`` cleared, and
       ``rd_valid`` cleared if the slice gate was open
s+1    every slice register with a reset is reset, including the input
       register, slot states and closing head, scheduler stage, queue, bank
       enables, read sequencer, output buffer and ``busy``, and the bank and
       slot gate enables are set
s+2    bank and slot gates pass the clock
r      ``rst_q`` released, the slice gate's enable follows ``slice_en`` and
       activity again
r+1    the slice runs, and ``wr_ready`` rises
====== ========================================================================

All slice state that needs a reset is reset at edge s+1, so the slice needs its
pin low for one edge. The flops behind the slot gates (tags, sizes and received
masks) and the SRAMs hold no reset, since no slot is used after reset and the
order vectors are set whenever a slot opens.

Port budgets
~~~~~~~~~~~~

The slice is timed alone, with the top's share of each boundary path given as
an input or output delay, counted from the mean clock arrival at the slice's
registers. The router register in the south strip drives ``wr_*`` up to about
150 um north on M7 to a slice of row B, and the ``rd_*`` outputs of a row A
slice run about 150 um north over row B to the north strip (151.2 um in both
cases, see `Floorplan`_). At SS a register's clock-to-output is about 55 ps,
and a ``BUFx4`` driving 150 um of M7 (12.5 ohm and 0.15 fF per um) takes about
62 ps plus 22 ps in the wire, so one crossing costs about 150 ps with the 5%
derate. Inputs are driven by a ``BUFx2_ASAP7_75t_L`` and outputs drive 10 fF.

==================================== ========= ============ ====================
Ports                                Direction Delay (func) Top's estimated part
==================================== ========= ============ ====================
``wr_*``                             in        350 ps       about 200 ps
``wr_ready``                         out       500 ps       about 400 ps
``rd_*``                             out       350 ps       about 160 ps
``rd_ready``                         in        450 ps       about 320 ps
``rst_n``, ``slice_en``, ``scan_in`` in        350 ps
``busy``, ``scan_out``               out       500 ps
==================================== ========= ============ ====================

Every minimum delay is 0, and in the shift mode every port has 4000 ps both
ways. ``scan_en`` is constant in each mode. The minimum of 0 costs hold buffers
on the input paths (1,180 in the routed slice), because the timer takes the
input with the early derate against the capturing flop's late clock. We keep
it, since the top's fastest register gives 22 ps of clock-to-output at FF with
the early derate and the top's registers are clocked before the slice's flops
(about 15 ps on the mean at SS in R35, and the launch group up to 40 ps
earlier). Flat timing over both levels, one of the project's own checks,
times these boundary paths with both trees as built.

Top
---

Port stages
~~~~~~~~~~~

Each producer port has a two-entry queue in the south strip. An entry never
moves once it is written, and a write and a read pointer pick the entries. The
valid bits, the pointers and the ``prdN_ready`` register run on the
free-running clock, and each entry's data register sits behind a leaf gate of
its own on the same clock. The gate's enable register is set while the port
will be ready and the entry is the next to be written, and the gate opens when
``prdN_valid`` is high as well, so a beat goes from the pins straight into a
register whether the unit gate is open or not, and an idle port clocks no
entry.
``prdN_ready`` is registered. It is high when the ports are open (out of reset
and no mask change), no packet of the other port is waiting, the other port
holds no turn, and an entry will be free after the edge.

A port that is refused for the other port's packet while its valid is high
claims a turn, a flag beside its ready register. The turn holds the other
port's ready low until this port has transferred, so the router takes the
other port's packets that are already in, this port transfers, and only then
the other port goes on. Without the turn a stream of packets on one port would
keep the other port's ready low for good, because the next packet is always in
the stage before the router takes the last one. Each port sees the other's refusal
one edge after the fact, so the other port transfers at most two more items
after a claim, and four when the claim waits for the other port's turn, whose
item can be followed by a packet before the claim is seen. When both ports are
refused for each other's packets at one edge, port 0 takes the turn; port 1,
whose refusal flag is registered from the packet stall, claims only after port
0's turn item and a packet behind it, and port 0 then transfers the two items
after a claim. Claims at one edge go to port 0, and two packet streams then
alternate. A turn holds the other port only while the claiming stage has a free
entry, because a full stage waits for its slice and not for the other port.

A beat that arrives while the unit gate is closed is taken at once. The unit
gate's enable register sees the occupied stage at the next edge, so the router
takes the beat one cycle later than with the unit awake, and the stage only
releases its head at an edge that also clocks the router. The head's key
fields (kind, node, group, lane and half) are selected by a copy of the read
pointer, which keeps the router's lookup and compare off the buffers of the
256-bit data select.

Each launch port has a two-entry skid buffer in the north strip, on the unit
clock, cleared by the north strip's reset register. Its head register drives
the ``lchN_*`` outputs, and each entry carries the index of the slice that its
beat came from. ``lchN_first`` and ``lchN_last`` are ANDed with ``lchN_valid``
at the output. The launch data registers have no reset, and without the AND
both flags would be unknown after a reset until the first beat.

Router
~~~~~~

The router has a route register for each port and a column buffer for each
slice. In cycle 1 the head of each port stage is looked up in the node table,
and the port's route register loads the beat with the node's size and its
slice as a one-hot target. It also loads a flag that is set when the beat is
the other half (same node, group and lane, other half) of the beat that this
route register passes on at the same edge. A route register loads when it is
empty or when its record moves on. It does not load in the cycle in which its
packet is taken or during a mask change, so no lookup that it holds is older
than the last change of the table.

Each slice has a column buffer in the south strip below its column, a
two-entry skid buffer whose head register drives the slice's ``wr_*`` pins.
Its room flag is a register that promises room at the next edge whatever the
slice does, so no grant waits for ``wr_ready``. In cycle 2 each column grants
one of the route registers that target it, and the beat enters the column at
the end of the cycle. Every term of a grant is a register (the route registers'
valid bits, targets and flags, the room flags and the round-robin pointer), so
a column and a port reach the same decision without a round trip across the
strip. Every granted beat is pushed, with the size looked up with it, and
the slice makes the size test. A column that is granted to neither
port sees zero on its data input, so a routed beat toggles only the column
that takes it, and a flush beat carries only its node and flush flags.

Each route register targets one slice, so the two can meet on at most one
column in a cycle, and one pointer serves all eight. When both request a
column that has room, the winner is picked per record:

1. A port whose flag is set wins, unless the beat that it passed on had
   itself won by its flag. A held beat thus never earns a second hold.
2. Otherwise, and when both ports qualify, the port named by the pointer wins.

After each such meeting the pointer moves to the port that lost. A second half
that comes later, or never, is handled as a beat of its own, so the other port
waits at most two beats for the column. The one-beat limit also covers a
producer that sends the two halves of one record alternately.

A configuration packet in a route register is taken only when no mask change
or flush is in progress and the other port has no record in its stage or its
route register. In the cycle in which a packet is taken, no record moves. The
other port's ready register is cleared at the edge at which a packet
transfers, and it stays low until the router has taken the packet. Every record
that the other port transferred before the packet is thus routed before it, and
none transfers after it until it is taken, which is the order of the
interface's Configuration packets section. Two packets can only be held
together if they transferred at one edge, and port 0's is taken first.

A flush packet, and the flush-all of a mask packet, leaves a pending flush when
it is taken. Its flush beat (``wr_flush``, with ``wr_flush_all`` for all nodes)
is pushed into the column of the node's slice, or into the column of each
enabled slice as that column has room, and the router takes nothing else until
every copy is in. A flush therefore reaches each slice behind the records taken
before it.

Decoder and the mask change
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The decoder holds the node table (64 entries of lanes and dwords, 32 by 16
after reset), the node map (the slice of each node, node n on slice n after
reset) and the enable mask (``0xFF`` after reset). A node size packet writes
its entry at the edge at which the router takes it. The packet's route register
is empty after that edge and looks its next beat up in the new table, and the
other port holds no record then, so every record transferred after the packet
sees the new size. A slice mask packet runs this sequence:

1. When the router takes the packet, the decoder holds the router, which loads
   no route register and moves no record, and the router pushes a flush-all
   beat into the column of each enabled slice.
2. A count of ``DRAIN_WAIT`` cycles (5) runs while no column holds a beat, no
   flush is pending, and the launch path (the north registers and both launch
   port stages) is empty. It starts again whenever one of them is busy.
3. Once the count has ended, the decoder waits until no enabled slice's busy is
   high.
4. The new mask is loaded, and the node map is rewritten from the ranks of the
   new mask, so that node n goes to the ``(n mod E)``-th set bit. ``slice_en``
   follows at the next edge.
5. The router stays held for three more cycles, so that a newly enabled slice
   has its gate open before its first beat, and then takes beats again.

The fixed wait covers the way from a column to the busy that the decoder reads.
A slice's busy rises no later than the second edge after a beat is transferred
into it. It is then registered beside the slice, because a slice output cannot
cross the die in one cycle, and again in the decoder. With the last beat
leaving its column at edge t, busy is in the decoder's register by edge t+4,
the count ends at edge t+5, and the mask loads at edge t+7 at the earliest.
Without the wait, the decoder could see the columns empty and every busy low
just after a record went into an idle slice, and disable that slice with the
record inside. Step 2 includes the launch path because a node can move to
another slice, and a group of it still in the north strip could then be
overtaken by its next group from the new slice. The launch path's occupancy is
one register in the north strip, which lags the north registers by one edge.
The slice's staged busy covers that edge, since a beat leaves its slice at the
edge at which it enters a north register.

Launch arbiter
~~~~~~~~~~~~~~

Each slice's launch beats enter a north register of their own in the north
strip above the slice's column. Its ``rd_ready`` is a register that promises
room at the next edge, which there is when the north register will be empty or
when a launch port that has reserved the slice has room and moves the beat on
at that edge. A free launch port reserves one slice, picked round-robin among
the slices whose north register holds the first beat of a group, and from the
next cycle moves that slice's beats into its port stage up to the group's last
beat. Only beats already in the north registers are candidates, so no slice
output reaches the pick. Each port has its own round-robin pointer. While port
0 is free, port 1 passes over every slice that port 0 could take, so the two
never reserve one slice. With two slices ready and both ports free, port 0
reserves one and port 1 the other a cycle later.

A port takes its beat from the reserved slice in two halves, one for the
slices of columns 0 and 1 and one for those of columns 2 and 3
(``rgu_launch_half``), and ORs the two. Synthesis keeps each half as a module
of its own, so that it cannot merge the two selects into one tree again. The
placer, which sees the netlist flat, then draws each half's cells to its four
north registers, and only one beat per half runs along the strip to the
port's stage. With one select over all eight slices, the gates of every bit
had inputs from all four columns and were drawn to the middle of the strip,
where the muxes of both ports crowded the horizontal layers: in global routing
after the tree the middle of the north strip held most of the edges over
capacity.

The groups of one slice keep their closing order across the two ports by one
rule. A slice may start a group on the port other than that of its previous
group only after the previous group's first beat has been transferred at the
unit's port (``lchN_valid``, ``lchN_ready`` and ``lchN_first`` high). Each
slice keeps a flag with the port of its previous first beat, set when that beat
moves into the port stage and cleared by its transfer, which the entry's slice
index identifies. On the same port the stage keeps the order anyway. Without
the rule, two short groups of one slice could pass each other, the first
waiting in a stalled port's skid buffer while the second starts and ends on the
other.

Pipeline and latency
--------------------

Cycle k ends at edge k, which loads the register named. At edge 0 the group's
completing beat transfers at its producer port.

===== ===== ================================================ ===============================
Cycle Level Work                                             Register loaded at the end
===== ===== ================================================ ===============================
0     top   transfer at the producer port                    port stage entry
1     top   node lookup, target slice and size               route register
2     top   drop test, column grant                          column buffer
3     slice wire over row A for row B                        slice input register
4     slice tag match, slot, mask, full test, bank targets   scheduler stage, slot state
5     slice bank decision                                    bank registers, launchable bit
6     slice SRAM write, head launchable, first read issued   bank registers (read)
7     slice read addresses at the SRAMs                      SRAM read
8     slice SRAM data, rotation, zeroing                     ``rd_*`` output register
9     top   wire over row B for row A                        north register
10    top   round-robin pick among first beats               port reservation
11    top   move from the reserved slice                     launch port stage,
                                                             ``lchN_first``
===== ===== ================================================ ===============================

The unit's latency without contention is therefore 11 cycles, the
specification's limit, and the latency run measured 11. The slice takes 5
cycles from its input register (edge 3) to ``rd_valid`` (edge 8). The first
plan needed 8 cycles and left three spare. One went to the registered bank
decision (see `Bank scheduler and deferral queue`_), one to the route register,
which took the node lookup out of the grant, and one to the launch reservation,
which took the slice outputs out of the pick. No cycle is left, so a register
that the long wires from the south strip to row B or from row A to the north
strip might still need would have to replace one of these stages.

The completing beat never finds the unit asleep, because the group's earlier
beats keep its slice busy and the staged busy keeps the unit gate open. A
beat that wakes the unit is taken by the router one cycle late (see `Port
stages`_). The slice's clock gates never add to the latency. The slice gate
opens at the edge that takes a beat into the input register, which runs ahead
of the gate, an open group's slot gate stays open, and a bank gate opens with
its access from the same registered decision.

Clocks and gating
-----------------

There is one clock domain. ``clk`` enters at the middle of the west edge, on
the line of the channel between the slice rows, and passes an input buffer and
the unit gate. The trunk runs east along that channel to the middle of the
slice array and splits twice, to the west margin and the three channels, where
spurs of about 76 um reach the clock pins at the middle of the slices' west
edges. Branches balanced to the slices' flops feed the strips, and a short
ungated branch feeds the port stages, the west-edge reset registers and slice
relays, the unit gate's enable register and the scan I/O flops.

=================================== ======== ======== ==========================
Budget                              Top      Slice    Unit
=================================== ======== ======== ==========================
insertion, ``clk`` to flop or SRAM  260 ps   290 ps   550 ps, 578 ps with the 5%
                                                      late derate, limit 595 ps
skew                                20 ps    60 ps    100 ps limit
=================================== ======== ======== ==========================

The top's figures are to and over the eight slice clock pins. The top's own
registers are balanced to the slices' flops (planned at 550 ps), not to the
slice pins, and the top's tree builder is given the slice's pin-to-flop latency
from its timing view. The windows that the tree is built to, and where it puts
the port registers, are in `Clock arrival plan`_. The level budgets of 20 and
60 ps leave 20 ps of the unit's 100 for the spread between slice copies. Clock
pins are built to the 60 ps slew allowed at the typical corner, and sign-off
reads the clock slew at every corner. The SDC sets no clock-path slew limit of
its own. The routed
slice reaches its flops in 250 to 286 ps at SS (269 ps on average) and its SRAM
clock pins in 261 to 275 ps, with LVT buffers in its tree. The first trial of
the top's tree reached the slice pins at 271 to 272 ps but left the top's own
registers at 472 to 1,390 ps, so the strips need trunks of their own.

=========== ============================ ===================================== ======================
Gate level  Gates                        Enable register, clocked by           Forced open by
=========== ============================ ===================================== ======================
unit        one, after the input buffer  registered activity (see below),      the west-edge reset
                                         ungated                               register, the settle
                                                                               count
port entry  one per producer port entry  the port will be ready and the entry  the port stage's reset
                                         is the next to be written, ungated,   register
                                         ANDed with ``prdN_valid``
slice       one at each slice clock pin  ``slice_en`` and activity, slice pin  the slice's ``rst_n``
                                                                               pin
bank        one per SRAM clock           the SRAM's access in the next cycle,  ``rst_q``
                                         slice-gated
slot        one per tracker slot         a slot that can be written in the     ``rst_q``
                                         next cycle, slice-gated
leaf        inferred by synthesis        the register's load enable            the reset
=========== ============================ ===================================== ======================

Hand-placed gates are instances of ``rgu_clock_gate`` with ``scan_en`` on
``test_enable``. The slice has 17 of them, its slice gate, eight bank gates and
eight slot gates, and synthesis adds 409 inferred gates. The top has five, the
unit gate and the four port entry gates, and the flow adds copies of them (see
`Clock arrival plan`_). A bank gate clocks its
SRAM alone. Every hand-placed gate's enable comes straight from a register,
except at the port entry gates, and the gate is forced open while its local
reset is asserted, because a synchronous reset cannot reach flops whose clock
is stopped. A port entry gate's registered enable is ANDed with the port's
valid pin (or the stage's reset register), so that the entry is clocked only
at the edge that writes a beat into it and an idle port clocks nothing. That
path starts at an input with 410 ps of input delay and must reach every copy
of the gate. On the layout of commit 56b854a it has 76 to 183 ps of setup
slack at SS with sign-off's parasitics (22 copies), and at least 38 ps of hold
at FF with no hold buffer between the pin and an enable. Its branch must stay
free of hold repair. For an inferred gate the reset is part of the load
enable. The unit gate's enable register is
balanced with the port registers at 550 ps while the gate is clocked about
450 ps earlier, which leaves that enable path about 350 ps. The register sits
in the south strip with its inputs and drives the gate and the gate's eight
copies in the south strip, while the port stages' pops take a copy of it.
Repair after the tree then drives its long wire to the gate in the middle of
the channel. The copies are clocked at the stretch taps, some 250 ps after the
gate at SS, so their enable paths have that much more time than the gate's. In the first trees, where one
register served both, that path missed by 61 to 122 ps. The slice gate's
enable register is late against its gate in the same way, by most of the
slice's insertion delay.

The unit gate's enable register takes only terms that come from registers, so
no input pin and no slice output reaches it in one cycle. The terms are the
port stages' valid bits, the route registers, the column buffers and a pending
flush, the staged busy of the enabled slices, the launch path's occupancy, the
mask change's hold, the reset and its settle count, and one register that
records that a column held a beat at the last edge. That beat may just have
entered its slice, and its busy reaches the decoder up to four edges later (two
in the slice, one beside it and one in the decoder), so the column flag holds
the gate open for four more cycles. A beat that arrives while the unit sleeps
goes into the ungated port stage at once, and the router sees it one cycle
later.

The reset register, the slice gate's enable register, two activity flags and
the input register sit on the slice's clock pin ahead of the slice gate. The
input register's control is ungated and its two entries have inferred gates
enabled by the write. The slice gate is open in the cycle after any in which
the slice has work (a beat taken or held by the input register, a closed group
waiting to launch, a beat or word in the scheduler, a read in flight or a beat
in the output buffer) and for two cycles more. Those two cycles let the
registers that follow the last change settle (``busy``, the closing head, the
launchable flags and the slot gate enables) before the clock stops. A beat that
arrives while the gate is closed is taken by the input register at once, and
the gate opens at that edge, so the tracker sees the beat at the same edge as
in a running slice. A lightly loaded slice then runs its clock only for the
few cycles that each beat needs, which is what keeps the partial load within
its limit. ``wr_ready`` has ``slice_en`` in its input, so a disabled slice
takes nothing, and it rises at the edge after ``slice_en`` rises. The
slot gates of every open slot and of the two lowest free slots stay open, so
the first write after a wake finds its slot clocked. At least 90% of the flops
must sit behind a clock gate. In the slice 5,956 of the 5,958 flops do. In the
top 116 of the 11,412 flops are ungated: the 64 scan I/O flops, the west-edge
reset registers and slice relays, the settle count, the unit gate's enable and
the port stages' control and turns. Of the unit's 59,076 flops, 99.78% are gated.

Clock arrival plan
~~~~~~~~~~~~~~~~~~

The top's tree is built so that each group of registers arrives in a window
against the mean arrival of all the top's registers, and the hold of each path
class follows from the windows of its two ends. A hold check needs the capture
clock's lead over the launch clock, 5% of each of the two clock paths beyond
the point that they share (the derates), 8 ps of uncertainty and the hold time
of 4 to 8 ps. The data path pays for that, and hold cells make up the rest.
The windows are bounded three ways. Sign-off holds the registers of port paths
within 45 ps (5% of the period) of the mean at every corner, so we build them
within 35 ps at SS. The latest register's late arrival at SS must stay under
the insertion limit of 595 ps, and we aim at 585 ps. All sinks of the unit,
the slices' flops among them, must lie within the 100 ps skew limit. The
windows float with the mean, so they do not bound the skew. The clock check
(``make check-clock-tree``) does, on sign-off's parasitics: in R35 the top's
registers came at 474.2 to 562.8 ps and the slices' flops at 514.7 to 567.0 ps,
late arrivals at SS, a skew of 92.7 ps. On the mean the top's registers are
thus clocked before the slices' flops, and flat timing over both levels times
the paths between them with both trees as built.

================= ================================ ===============================================
Branch            From ``clk``                     Clocks
================= ================================ ===============================================
free, south       input buffer, two-stage free     the producers' port stages and, behind the
                  chain, south strip trunk of      port entry gates, their entries; behind a copy
                  three levels to eight stretch    of the unit gate at each tap, every register
                  taps                             of the south strip on the unit clock (router,
                                                   decoder, ``south_rst_n``, the reset and busy
                                                   registers of the row A slices)
free, channel     free chain, seven more stages    west-edge reset registers, slice relays, scan
                                                   I/O flops
free, north       free chain, two more stages,     north strip reset relays
                  north strip trunk
gated, north      unit gate, one ``BUFx8`` stage,  every register of the north strip on the unit
                  north strip trunk                clock (north registers, launch arbiter, launch
                                                   port stages, ``north_rst_n``, the row B
                                                   slices' reset registers)
gated, channel    unit gate, two stages, seven     the gated registers in the channel
                  more
gated, slices     unit gate, trunk root, two       the eight slice clock pins
                  halves, four spurs
================= ================================ ===============================================

The south strip's gated registers hang on the free trunk behind the eight
copies of the unit gate, which share its enable and test enable. Producers and
router thus share their clock down to the stretch tap, and a check between
them gets about 30 ps of common path credit back at FF, where with separate
trees it got 3 ps. The free chain has two stages, so that the south strip,
which holds the router, does not come last. The channel and north branches of
the free clock take the missing stage in their own chains.

The windows are mid-way between early and late arrival, in ps against the
mean of all the top's registers, which was 505.4 ps at SS and 334.2 ps at FF
after the tree of run R35 with the flow's wire estimates. At SS a register's
late arrival runs 35 to 40 ps above its mid value. The flow prints the same
table after the tree's repair (``clock_report.tcl``) and warns where a group
leaves its window at SS or the latest late arrival passes 585 ps.

=================== ========= ================ ================ ================
Group               Registers Built to, at SS  R35 at SS        R35 at FF
=================== ========= ================ ================ ================
producer entries    1,120     -35 to +35       -5.7 to +12.6    -0.5 to +10.5
producer stages     14        -35 to +35       -4.3 to +13.1    +0.4 to +9.2
router              5,300     -20 to +35       -4.9 to +27.2    -2.1 to +17.3
decoder             961       -20 to +35       -2.4 to +16.3    +2.1 to +13.8
clock and reset     41        -35 to +35       -24.7 to +22.5   -20.8 to +18.0
scan I/O            64        -35 to +35       -4.5 to -2.6     -19.6 to -17.8
launch              3,901     -35 to +35       -33.6 to +28.5   -23.7 to +9.4
other               8                          -27.6 to +14.4   -41.5 to +14.4
latest late arrival           at most 585 ps   572.8 ps
=================== ========= ================ ================ ================

The classes below give the hold requirement as the mean shortfall to the
repair's 10 ps margin over the ends under it, read at the tree of R35 with its
hold cells taken out (``scripts/hold_paths.tcl``). The producer ports dominate.
Their input delay counts from a reference register at the mean arrival, and
the timer gives no common path credit between that register's clock and the
capturing one, so a producer input pays the derates on both full clock paths,
51 ps at SS and 34 ps at FF. That is more than any window can take back, so
each such end gets delay cells (``HB1xp67`` to ``HB4xp67``, up to 70 ps at SS
and 35 ps at FF), which hold repair uses alone, one for most ends and more
where one falls short: 853 cells for 796 ends in R35. The credits in the table
are the timer's. It takes the early and late arrivals of the shared point,
whose slews differ as well as their derates, so a credit can exceed 10% of the
shared delay.

==================================== ============================== ========= ================
Class                                Clock paths                    Ends, FF  Shortfall at FF
==================================== ============================== ========= ================
producer ports into entries          reference register, entry      796       55.5 ps
scan ports into scan I/O flops       reference register, scan I/O   32        47.9 ps
scan I/O flops into scan ports       scan I/O, reference register   27        10.3 ps
launch registers among themselves    share the north trunk, 36 ps   14        3.7 ps
router among itself                  share the stretch, 34 ps       13        2.5 ps
launch registers into launch ports   reference register             9         2.7 ps
producers and router, both ways      share the stretch, 32 ps       3         0.5 ps
slices into north registers          slice pin, north register      0
router into slices                   router, slice pin              0
==================================== ============================== ========= ================

Scan links need little once the chains follow the tree (see `Scan`_). At SS
only the port classes fall under the margin (743 ends behind producer inputs
short by 81.7 ps on the mean, 32 behind scan inputs by 98.6 ps). The last
column of the group table, ``other``, holds eight registers outside the named
modules, which no window binds.

Reset
-----

The reset is synchronous, and the ``rst_n`` pin reaches nothing but 13
registers on the free-running clock at the west edge, one copy for each group
of destinations. Each copy then passes one more register near its destination,
and a slice's copy two. No register fans out across the die, and each slice's
last register stands beside its ``rst_n`` pin, which needs about 410 ps of
setup.

==================== ===== ============================= ==========================================
Register             Clock Place                         Resets, or holds open
==================== ===== ============================= ==========================================
``west_rst_n``       free  west end of the south strip   the settle count and the unit gate
``port_rst_n[1:0]``  free  west end of the south strip   ``prdN_ready``, and the port stage's reset
                                                         register
port stage register  free  in the port stage             the port stage and its entry gates
south and north      free  west end of each strip        ``south_rst_n`` and ``north_rst_n``
copies
``south_rst_n``      unit  south strip                   the route registers, columns and decoder
``north_rst_n``      unit  north strip                   the north registers, launch arbiter and
                                                         launch port stages
slice copies (8)     free  west end of the strip on the  the slice relays
                           slice's side
slice relays (8)     free  halfway to the slice          the slice registers
slice registers (8)  unit  beside the slice's ``rst_n``  the slice (see `Slice reset`_)
                           pin
==================== ===== ============================= ==========================================

The relays run on the free-running clock, so that they move on while the reset
is still opening the unit gate. The unit gate is held open while
``west_rst_n`` is low and then for a settle count of six cycles, through edge
L+8, and the ports open four cycles into that count.

Edge 1 is the first edge that samples ``rst_n`` low and edge L+1 the first
that samples it high.

====== ======================================================================
Edge   What happens at this edge
====== ======================================================================
1      the west-edge registers take the low pin
2      ``prdN_ready`` falls, the port stage registers and the slice relays go
       low, the settle count is loaded, and the unit gate's enable is set
       (``south_rst_n`` and ``north_rst_n`` go low here too if the unit gate
       was open)
3      the port stages are emptied, ``south_rst_n``, ``north_rst_n`` and the
       slice registers are low, and ``lchN_valid`` falls
4      the strips' logic is reset, and every slice samples its pin low (edge s
       of `Slice reset`_)
5      every slice register with a reset is reset, ``busy`` included
L+1    the west-edge registers take the high pin
L+2    the strip reset registers, port stage registers and slice relays go high
L+3    the strips run, and the slice registers go high
L+4    every slice samples its pin high (edge r)
L+5    the slices run and raise ``wr_ready``, and the ports are opened
L+6    ``prdN_ready`` rises
L+8    the last edge that the settle count holds the unit gate open for
====== ======================================================================

``lchN_valid`` falls at edge 3 although the launch port stages are on the unit
clock. A launch stage that holds a beat keeps the launch path's occupancy set,
which keeps the unit gate open, so ``north_rst_n`` takes the low copy at edge 2.
``prdN_ready`` rises five edges after the first high sample, within the
interface's 8 cycles, and one edge after the slices are ready.

The RTL needs L of at least 4. The slices are reset at edge 5, and their busy
passes the register beside each slice, which has no reset, into the decoder's
register, which runs from edge L+3. The register beside the slice must then
hold a reset busy after edge L+2, which it loads from the busy that edge L+1
left, so L+1 must be at least 5. With a shorter reset the decoder and the unit
gate's enable could take a busy that the reset has not reached, which is
unknown in a four-state simulation. The other slice outputs (``wr_ready``,
``rd_valid``) are cleared by edge 5 and first sampled at edge L+3, which would
allow L of 3. The specification's 8 edges therefore leave four to spare. Each
further reset register on the way to a slice moves the slice's reset one edge
later and takes one of them.

Scan
----

Full scan uses ``SDFHx*`` flops, which have only an inverting output, and a
chain inverts once per flop. The flops are swapped for scan flops after the
floorplan and stitched by location after the first global placement, and the
stitching records each chain's length and parity. Once the clock tree stands,
the top's chains are stitched again in the order of the tree, so that the flops
of one leaf net follow each other, and then those of one branch and one strip
tap. Each chain keeps its flops, its first and last flop and so its pins, and
few of its links then need hold buffers for the shift.

========= ====== ========================================= ======================
Level     Chains Ports                                     Flops per chain
========= ====== ========================================= ======================
slice s   4      ``scan_in[4s+i]`` to ``scan_out[4s+i]``   1,506 with 16 spare
                                                           flops, and 2 scan I/O
                                                           flops
top       4      ``scan_in[32+i]`` to ``scan_out[32+i]``   2,871 or 2,872 with 35
                                                           spare flops
========= ====== ========================================= ======================

A slice's ``scan_out`` has about 226 ps of clock-to-output, and the up to
430 um from a slice to the west pins does not fit the pin budgets in one cycle
either way. Each slice chain therefore passes one plain flop near the west pins on its way
in and one on its way out (``u_scan_io``, 64 flops on the free-running clock).
These flops are functional logic, not scan flops, and stay out of the top's
chains. A slice chain is thus two cycles longer in shift and keeps its parity.
The top's other 11,344 flops form its four chains of 2,836.

``scan_en`` is the test enable of all clock gates, which pass the clock in
shift, and ``rgu_sram`` holds each SRAM's chip enable low while it is
high. ``scan_en`` gets a buffer tree of its own. The shift clock is 100 MHz
(``shift_clk`` on ``clk``). With one clock and one edge there are no
synchronizers and no lock-up latches. The RTL connects the slice chains
through the scan I/O flops and ties ``scan_out[35:32]`` low, and the flow
stitches the top's chains.

Floorplan
---------

The slice's floorplan generator sizes the slice from its synthesized netlist.
It takes the cells after the scan swap, the taps and 8 x 16.72 x 42.0 =
5,618 um² of SRAM at 54% utilization, with a core of the planned 135 to 122
shape and a 1.08 um margin. The slice came out at 126.52 by 139.86 um (53.9% at
the start of placing), larger than the planned 122 by 135 um, because it holds
5,958 flops against the 4,500 first planned. Most of the difference is the
eight-entry queue, and the rest the bank registers of the registered decision
and the fourth entry of the output buffer (see `Sizes`_).

The top's floorplan generator derives the unit from the slice's abstract. Its
positions are snapped to a grid of 0.432 um across (sites and M5 tracks) and
2.16 um up (rows and M4 tracks).

=================================== ===========================================
Item                                Value
=================================== ===========================================
slice abstract                      126.52 x 139.86 um
slice pitch                         138.24 um across, 151.20 um up
channels                            11.72 um between columns, 11.34 um between
                                    rows
south strip                         32.40 um, 1,016 nets across its middle
north strip                         47.52 um, 1,640 nets across its middle
west and east margins               9.07 and 8.69 um, 2.16 um core margin
die                                 563.33 x 375.30 um at 3:2, 0.211 mm²
=================================== ===========================================

The pitch is the slice plus at most 12 um, snapped down to the grid. The strips
are set by wiring. Both producer beats run the length of the south strip to
every column buffer, and both launch buses the length of the north
strip, so a strip carries two slice buses side by side. In 40 um, M4 (48 nm
pitch) and M6 (64 nm) give 833 + 625 = 1,458 horizontal tracks, 1,416 beside
the top's M6 straps. The buses may take 45% of them, which gives 36.8 um for
586 wires and 40.2 um for 640, snapped up to 38.88 and 41.04 um. The die is
then widened to 3:2, and the extra width is split between the west margin,
which takes the clock and test pins, and the east margin. The top's cells,
about 4,500 um², fill about a tenth of the two strips.

The placed top (commit 8f9166b) showed that the buses are not what fills the
north strip. The
launch muxes take every slice's beat to both ports, and each port's muxes stand
along its own half of the north edge, so the beats of the far half cross the
middle of the strip for both ports: 1,640 nets there, against 1,016 across the
middle of the south strip. With 41.04 um the north strip overflowed in global
routing and the south one did not. The two strips therefore share their 79.92
um in the ratio of those counts, 47.52 um north and 32.40 um south, and the
outline stays as it is.

All slices are placed in R0, slice s in column s mod 4 and row s / 4, with row A
(slices 0 to 3) on the south strip and row B (slices 4 to 7) above it. A bus
from the south strip to a slice of row B, or from a slice of row A to the north
strip, crosses 151.2 um. The south strip holds the port stages, the route
registers, the column buffers below each column and the decoder. The north
strip holds the north registers above each column, the launch arbiter and the
launch port stages. The west-edge reset copies sit at the west end of each
strip, each slice's reset register beside its ``rst_n`` pin in the strip on its
side, and its relay halfway between. The busy register of a row A slice sits
beside its pin in the south strip, and that of a row B slice in the channel
between the rows, halfway to the decoder. The scan I/O flops sit in the west
margin.

============================================================ ================== =====
Pins                                                         Edge               Layer
============================================================ ================== =====
``prd0_*``, ``prd1_*``                                       south, west half   M5
                                                             and east half
``lch0_*``, ``lch1_*``                                       north, west half   M5
                                                             and east half
``clk`` (middle), ``rst_n``, scan ports                      west               M4
slice ``wr_*`` (293)                                         slice south        M5
slice ``rd_*`` (320)                                         slice north        M5
slice ``clk`` (middle), ``rst_n``, ``slice_en``, ``busy``    slice west         M4
slice scan ports                                             slice west         M4
============================================================ ================== =====

Inside the slice the eight SRAMs stand in four columns of two in a band across
the middle, bank b in column b / 2 and row b mod 2. The macro has all its signal
pins on one long edge (M4), so columns 0 and 2 are mirrored (MY) to face
columns 1 and 3 across two pin channels. Of the 57.5 um that the four columns
leave across the core, each pin channel takes 30% (about 17 um between the
macros), the gap between the pairs 16% (about 9 um), and the two sides the
rest. A pin channel serves four SRAMs of 139 signal pins each, besides their
clocks, and holds the hold buffers that the SRAM inputs need (50 ps at all
corners) beside their wires. Soft blockages over the pin channels and
the gap keep global placement out of them while leaving room for repair
buffers. The two SRAMs of a column are 1.2 um apart, and a halo of 1.08 um
(four rows) keeps cells off each macro. The band of 85.2 um leaves 27.0 um south
of it for the input register, tracker, scheduler, deferral queue and bank
registers, and 25.5 um north of it for the read sequencer, rotation and output
buffer.

Slices route signals on M2 to M6, with the clock trunks on M5 and M6. The top
routes on M2 to M7, and its buses to row B and from row A run north on M7 over
the other row, about 610 wires over each column against about 1,900 M7
tracks. M8 and M9 carry only power.

Spare cells
-----------

From release 1.3 on, both levels carry clusters of spare cells, so that a later
fix can be made in the metal and via layers alone. A cluster is a small group
of unused gates, flops and two tie cells, placed and fixed before the clock
tree. A fix rewires a few of its cells into the logic and leaves every other
cell where it is.

Contents
~~~~~~~~

A cluster holds the cells that a fix is most likely to need where it stands.
At the top those are the router, the decoder and the launch arbiter. Their
cells in release 1.2 (R45's final netlist) are mostly registers, inverters and
buffers, and-or muxes (``AO32``, ``AO22``, ``AO221``, ``AO21``) and two-input
``OR``, ``AND`` and ``NOR`` gates, with a few ``XOR`` gates in the compares. In
the slice, the tracker, the scheduler and the read path use inverters, ``AO32``,
``OA332``, ``AO21``, ``OA331``, ``OAI22``, ``AND3`` and ``AO221`` most. A
cluster therefore holds flops, inverters and buffers, the and-or muxes of its
level, NAND and NOR gates to build any small function from, and XOR gates for a
compare. Gates are of drive 1, inverters of drive 2, and the buffers
(``BUFx4f``) can speed up one slow net. All spares are LVT. Most of the logic
is RVT, and a metal-only fix cannot change a cell's threshold, so a spare on a
patched path is the faster cell, at a leakage that does not count at 2% of the
area.
``flow/spare_plan.txt`` holds the lists, which the flow and the checks read.

======= =========================== ===== === =====================
Kind    Cell (``_ASAP7_75t_L``)     Slice Top Area each (um²)
======= =========================== ===== === =====================
flop    ``SDFHx1``                  4     4   0.365
inv     ``INVx2``                   4     4   0.058
buf     ``BUFx4f``                  2     2   0.117
nand2   ``NAND2x1``                 3     3   0.087
nor2    ``NOR2x1``                  3     3   0.087
and2    ``AND2x2``                  1     1   0.087
or2     ``OR2x2``                   1     1   0.087
and3    ``AND3x1``                  2     0   0.087
ao21    ``AO21x1``                  2     2   0.087
ao22    ``AO22x1``                  0     3   0.131
ao32    ``AO32x1``                  3     3   0.117
ao221   ``AO221x1``                 1     2   0.146
oa332   ``OA332x1``                 2     0   0.160
aoi22   ``AOI22x1``                 2     1   0.146
oai22   ``OAI22x1``                 2     1   0.146
xor2    ``XOR2x1``                  2     2   0.175
tielo   ``TIELOx1``                 1     1   0.044
tiehi   ``TIEHIx1``                 1     1   0.044
total   cells, area                 36    34  4.81 slice, 4.56 top
======= =========================== ===== === =====================

Places
~~~~~~

The clusters are spread so that every logic cell lies within 30 um of a
cluster's centre in the slice and within 40 um at the top. Only rows can hold
cells, so ``flow/spares.tcl`` reads the rows of the floorplan and joins rows of
one extent that follow each other into regions. Each region of width W and
height H gets a grid of nx by ny clusters, the fewest for which half a grid
step's diagonal stays within reach:

    sqrt((W / 2nx)² + (H / 2ny)²) <= d - 3 um

where d is the distance of the level and 3 um is left for the cells' own spread
around the centre. In the slice this gives:

================================= ================ ========
Region                            W x H (um)       Clusters
================================= ================ ========
south band                        124.4 x 25.9     3 by 1
north band                        124.4 x 24.3     3 by 1
west margin, east margin          5.6 x 87.5, 5.7  1 by 2 each
two pin channels                  15.2 x 87.5      1 by 2 each
gap between the pairs             7.0 x 87.5       1 by 2
total                                              16
================================= ================ ========

At the top, the rows in the rows of slices lie only in the west and east
margins (3.1 and 2.8 um wide), and the channels between the columns have no
rows:

================================= ================ ========
Region                            W x H (um)       Clusters
================================= ================ ========
south strip                       559.0 x 30.2     9 by 1
north strip                       559.0 x 45.3     10 by 1
channel between the rows          559.0 x 7.0      8 by 1
west and east margins, each row   3.1 or 2.8 x 144 1 by 2 each
total                                              35
================================= ================ ========

Each cell of a cluster, the widest first, takes the free site nearest the
centre in the rows close to it, past taps, macros, other spares and the top's
M3 supply straps, under which legalization places no cell. The cells are then
fixed (``FIXED`` in DEF), so that later placement legalizes the logic around
them. The gates, the ties and the tie nets are also marked not to be touched,
so that no repair resizes, removes or buffers them. The slice's 16 clusters hold 576 cells and 77.0 um²,
1.9% of the 4,037 um² of standard cells in release 1.2's final slice (R45). The
top's 35 hold 1,190 cells and 159.7 um², 2.0% of its 7,996 um².

Ties, clock and scan
~~~~~~~~~~~~~~~~~~~~

Every gate input and every flop's ``D`` of a cluster is tied low by the
cluster's own ``TIELOx1`` (net ``spare_NN_lo``). The cluster's ``TIEHIx1``
drives the net ``spare_NN_hi``, which has no load, so that a fix can tie a
used gate's unused input high without a new cell. Every output stays open.
The names are ``spare_NN_KIND_K`` and ``spare_NN_tielo`` and ``spare_NN_tiehi``
for cluster NN.

A spare flop must be usable without touching the clock tree or the scan
chains, so it is made a sink of the tree and a link of a chain from the start.
Its ``CLK`` is connected, before the tree is built, to the free clock (the
``clk`` port's net, ahead of every clock gate), and the tree builder takes it as
one more sink. At the top, the clock trunk script hangs each spare flop on the
free branch of its place: the strip trunks, the channel's tap, and for the
margins beside the slices the nearer strip's trunk.

Two other clocks were tried first (R46). Behind the nearest leaf clock gate, a
spare flop keeps its old value while the gate is shut, which has nothing in
the RTL to match, and equivalence left 23 of the slice's 64 spare flops
undecided. The top's leaf gates also stand only in the strips, more than 110 um
from the clusters in the channel and the margins. Hung on the slice gate's
branch instead, equivalence passed, but the 56 flops reshaped the slice's main
tree, and a ``BUFx12f`` leaf buffer that it put in the west margin raised the
static drop there to 0.63%, over the slice's 0.6%. On the free clock the next
state of a spare flop is its tied ``D``, and the gated trees stay as they were.
The spare flops are thus the only flops of either level on the free clock
besides the few that the RTL puts there, and they count as ungated in the
share of gated flops. A fix that needs a load enable builds it from the
cluster's gates as a hold mux (``AO22`` at the top, ``AOI22`` and an inverter
in the slice), or moves the flop's ``CLK`` to a gated leaf, which changes the
clock tree's sinks.

The flop's ``SE`` is on ``scan_en``, and the stitch takes it into the chain of
its band like any other flop. The chain counts stay as they are: each slice
chain grows by 16 flops and each of the top's chains by 35 (see `Scan`_). The
net each flop hangs on is listed in ``runs/spare_cells.csv``.

The spare flops are not marked. A flop that may not be touched stops the tree
builder and the top's restitch of the chains along the tree, and repair could
no longer mend the nets on its pins (the ``scan_en`` tree and the chain
links). The check of the spares holds their places and cells instead. Repair
may put hold buffers on a chain link into or out of a spare flop, like any
other link (21 of the slice's 64 spare flops drive one, R46). The spare cell
stays as it is, and a fix that uses the flop disconnects its ``QN`` from the
chain first.

Cost
~~~~

The spares add 1.9% (slice) and 2.0% (top) to the standard-cell area. The
design cells keep the slice's utilization at 53.9% of the free core at the
start of placement (54.4% with the spares), and the die areas stay as they
are. In sign-off's power run of release 1.3 (R47) the spares draw 0.088 mW in a
slice and 0.195 mW at the top, 0.90 mW or 0.17% of the unit, most of it in the
spare flops' clock pins; their leakage is 0.68 uW a slice and 1.44 uW at the
top. The clock buffers that the tree gave the spare flops are not counted in
that. Since the spare flops run on the free clock, they clock while every gate
is shut, and the unit's idle power went from 4.6% to 7.9% of full load in the
power check (``runs/release.rst``).

Metal-only fixes
~~~~~~~~~~~~~~~~

A fix finds its spares by query: the cells named ``spare_*`` whose centre lies
nearest to the logic that changes, with the kinds that the new logic needs
(``runs/spare_cells.csv`` lists them with their places). It clears the mark on
the cells that it uses and on ``spare_NN_lo`` and ``spare_NN_hi``, since the
database refuses to rewire a marked pin, disconnects the used inputs from
``spare_NN_lo``, connects them and the outputs to the fix's nets, marks the
cells again and routes only the changed nets. The cells, their places and the fill
stay as they are, so only the routing layers and their vias change (M1 to M7
and V1 to V6 at the top, M1 to M6 and V1 to V5 in the slice). The fix's sign-off
configuration holds it to that with a ``[frozen]`` table that keeps
``base_layers`` (the same cells in the same places, fill included), ``ports``,
``pins``, ``pin_order`` and ``outline``, and lists those layers under
``layers``. A used spare flop keeps its clock and its chain position, so
``clock_tree`` can be kept as well, unless the fix moves its ``CLK`` to another
leaf.

Power
-----

M9 (vertical) and M8 (horizontal) carry VDD and VSS from bumps at a 50 um pitch
across the unit, in a checkerboard of 11 by 8 sites centred on the unit, with
VDD where the column and row indices add up to an even number. In the slice the
cell rows have M1 and M2 rails with M5 and M6 straps above, and M5 straps cross
each SRAM's M4 rails. The slice's M6 straps (0.288 um, every 5.4 um for each
supply) are its power pins.

The static drop limit is 3% per rail at 1.25 times full load. Drop scales with
current, so at the full-load workload, where it is measured, the two levels
share 3% / 1.25 = 2.4%. The top takes 1.8% from the bumps to the slices' M6
pins and the slice 0.6% from its pins to the rails, since the top's path is the
longer one. These are the specification's limits for the two levels. The routed
slice reads 0.51% on VDD and 0.54% on VSS.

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

The release run R40 of release 1.1 (commit 6421798) gives the following, from
the bench's own ``idle``, ``partial`` and ``workload`` runs on the final
netlists, with wires extracted from the layouts, at TT (0.7 V, 25 C), the
corner of the power check. The slice is ``u_slice_0``, the one that the
workload drives at its full rate. SRAM power is the kit's SRAM Liberty view,
which has a typical corner only, so the SRAM and total columns are estimates.
The slices and their activity are those of release 1.0, so the unit's SRAM
column is R26's. The limits bind standard-cell power only. Before 1.1 the check
timed the top without its wires, and gave its own cells 24.0 mW at full load.

=================== ======== ========= ========== =============== =========
Level and load      Cells    SRAMs     Total      Cells / full    Limit
                    (mW)     (mW)      (mW)       load
=================== ======== ========= ========== =============== =========
slice, idle         0.237    1.031     1.268      1.6%            15%
slice, partial      1.386    2.566     3.953      9.5%            40%
slice, full         14.571   24.421    38.991
top's own, idle     1.189    --        1.189      3.4%            15%
top's own, partial  12.126   --        12.126     35.0%           40%
top's own, full     34.691   --        34.691
unit, idle          3.083    8.250     11.333     4.6%            15%
unit, partial       22.958   20.253    43.211     34.3%           40%
unit, full          66.962   55.565    122.527
=================== ======== ========= ========== =============== =========

In the same run 99.85% of the slice's flops, 99.00% of the top's and 99.81%
of the unit's sit behind clock gates, and every SRAM enable in the bench's ten
runs is a write or a read whose word the read path uses.

Supply grid
~~~~~~~~~~~

The grid is sized from the current that it carries. At the full-load workload
each slice draws 62.4 mW, or 89 mA at 0.7 V, over 126.5 by 139.9 um, which is
5.0 mA for each 1,000 um2. The top's own cells add 40 mW over the strips. Each
supply has 44 bumps, one for each 5,000 um2 (a 50 um checkerboard), so a bump
over the slices feeds about 25 mA. The top's share of the drop is 1.8% of 0.7 V,
12.6 mV, from the bumps to the slices' M6 pins. Sign-off counts 0.401 ohm a
square on M7, M8 and M9, 0.38 on M6, 8.2 ohm a cut on V6 and V7 and 6.3 on V8.

A mesh whose straps of width w stand at a pitch p for each supply acts as a
sheet of 0.401 p / w ohm a square in each direction. Current I fed over a pad of
effective radius a, into a region of radius b = sqrt(5,000 / pi) = 40 um, drops
I R / (2 pi) (ln(b / a) - 1/2). M8 and M9 are at most 2 um wide, and 1 um apart
at that width.

- Two 2 um straps of each supply beside each bump line (the first grid) give
  0.401 x 50 / 4 = 5.0 ohm a square: 25 mA x 5.0 / 2 pi x 2.1 = 42 mV, 6% before
  any other loss. M7 then carries each slice strap's current up to 25 um to the
  nearest bundle: an M7 strap of 0.544 um (0.74 ohm/um) takes 27 uA/um from a
  5.4 um wide band and drops 27 uA x 0.74 x 25^2 / 2 = 6 mV more.
- A mesh of 2 um straps at 6.25 um for each supply, VDD and VSS alternating
  3.125 um apart (1.125 um gaps), gives 1.25 ohm a square. Fed at the nine
  crossings of the bump's own supply under a 20 um pad (a of about 7 um), a bump
  drops 25 mA x 1.25 / 2 pi x 1.24 = 6.2 mV. No point of an M7 strap lies more
  than 3.1 um from an M8 strap of its supply, which leaves 0.1 mV on M7.
- The vias add little: each M8-M9 crossing has about 300 V8 cuts (0.02 ohm, at
  2.8 mA under a pad), each M7-M8 crossing over a slice about 200 V7 cuts, and
  each M7 strap meets each slice M6 strap of its supply with 27 V6 cuts at
  0.14 mA.

The mesh is the grid built: about 6.5 mV, 0.9%, against 1.8%. The pitch of
6.25 um puts eight straps of each supply in a bump pitch, so every bump sees the
same pattern, and the bump lines fall midway between a VDD and a VSS strap. M8
and M9 carry no signals, so the mesh takes no routing track.

The drop analysis draws a slice's current from its M6 pins on the slice's
vertical centre line, so the M6 pin between that line and the nearest M7 strap
is in the path: 3.3 mA a pin strap over 2.2 um of 0.288 um M6 is another 5.7
mV. M7 therefore has pairs of 0.544 um straps, VDD and VSS 0.096 um apart, at
5.53 um, which divides the slices' pitch of 138.24 um 25 times, and one pair
stands on the centre line of every slice. Every pair lands on every slice M6
strap of its supply.

In the strips and channels the rails join M3 straps (0.234 um, at 5.4 um), and
stacks rise from them to M6 straps only where these cross. A stack from the
rails straight to M5 puts an M4 pad on every rail, and global routing
overflowed along each such strap in the north strip. Straps of 0.09 um carried
up to 0.27 mA between stacks, about 7 mV, so they are 0.234 um wide.

With the straps at 10.8 um (run ``final_c2``, commit f826e6e) sign-off read
1.89% on VDD, over the top's 1.8%. The worst points were strip cells in the
rows next to the slices, which reached their M3 straps over up to 5.4 um of
rail. At 5.4 um the release run R26 read 1.39% on VDD and 1.55% on VSS
(``runs/top_ir.rst``, ``runs/release.rst``).

Sizes
-----

The slice's flops as synthesized by the flow at ``DEFER_DEPTH`` 8, against the
detailed estimate at the depth of 4 first planned:

================ ======================================================= ======== =======
Slice registers  Contents                                                Estimate Built
================ ======================================================= ======== =======
input register   two entries of 291 bits, pointers, ``wr_ready``         582      587
tracker          eight slots of 91 bits, state bits, closing head, order 808      840
                 vectors
scheduler stage  words, slot, lane, half, bank mask                      272      274
deferral queue   eight entries of 273 bits, age vector                   1,100    2,212
bank registers   chip and write enable, address, data, gate enable       80       600
read sequencer   position, descriptor and mask copy, two read stages     140      162
output buffer    output register and three backlog entries               954      1,280
control          ``busy``, ``rst_q``, slice gate enable                  20       3
total                                                                    3,956    5,958
================ ======================================================= ======== =======

The estimate's launch queue (40 flops) is counted here with the tracker. It had
no bank registers for write data (512 flops), since its scheduler drove the
SRAM pins directly, and only three output entries.

The top's flops as synthesized by the flow, against the plan's estimate:

============== ===================================================== ====== ======
Top registers  Contents                                              Plan   Built
============== ===================================================== ====== ======
port stages    two entries of 279 bits per port, pointers, ready,    1,120  1,138
               gate enables, turn
router         two route registers of 299 bits, eight column         2,340  5,300
               buffers of two 291-bit entries, pointer, flush state
decoder        node table, node map, mask change, busy register      700    961
launch         eight north registers of 318 bits, two port stages of 6,390  3,901
               two 321-bit entries, reservations, first-beat flags
reset and busy west-edge copies, relays, slice and strip registers,  150    48
               settle count, unit gate enable, busy beside slices
scan I/O       one flop each way on the 32 slice chains              0      64
total                                                                10,700 11,412
============== ===================================================== ====== ======

The built figures are those of release 1.0; release 1.1 has 11,409 flops, the
ECO of release 1.2 adds none, and release 1.3 adds 140 spare flops at the top
and 64 in each slice (see `Spare cells`_).

The plan had one router register per slice and a two-entry slice buffer in the
north strip. The column buffers and route registers add about 2,900 flops to
the router, and a north register of one entry per slice saves about 2,500 in
the north strip.

===================== ==========================================================
Item                  Figure
===================== ==========================================================
slice                 5,958 flops, 18,028 standard cells and 8 SRAMs after
                      synthesis, 23,893 instances with the SRAMs after routing
                      (taps and fill not counted), 9,428 um² of cells, taps and
                      SRAMs at placement in 126.52 x 139.86 um
top                   11,409 flops and 33,397 cells after synthesis in release
                      1.1 (30,744 in 1.0, before each launch port selected its
                      beat in two halves), against about 10,700 flops, 17,000
                      instances and 4,500 um² planned
ECO of release 1.2    92 cells added to 1.1's routed top (84 by the ECO, 8
                      buffers by its repair), no register; the patched RTL
                      synthesizes to 33,480 cells with the same 11,409 flops
release 1.3           the RTL of 1.2 (33,480 cells at the top); spares add
                      576 cells (77.0 um²) to each slice and 1,190 cells
                      (159.7 um²) to the top after synthesis
unit                  563.33 x 375.30 um, 0.211 mm², 64 SRAMs
===================== ==========================================================

The top's synthesized cells exceed the 17,000 instances planned but stay
inside the specification's ceiling of 34,000, by 603 cells in 1.1 and 520 from 1.2
on.

Scheduler rate model
--------------------

The deferral queue's depth is set by the scheduler's cycle model
(``python3 model/rates.py``), run over every depth from 2 to 8 with one and two
producers on the slice, lane-major, half-major and random lane order, and 32 by
16 and 32 by 8 groups, with the launch side always ready. Among the depths at
which the model keeps both slice rates at or above 0.9 beat per cycle in every
case, we take the one whose synthesized slice comes nearest to 24,000
instances, and the slice_rate run of the testbench must confirm the rate. If no
depth reached 0.9, the scheduler would be redesigned before the RTL is frozen.

===== ================ ================
Depth Worst write rate Worst read rate
===== ================ ================
2     0.703            0.703
3     0.736            0.736
4     0.766            0.766
5     0.805            0.805
6     0.837            0.837
7     0.877            0.877
8     0.914            0.914
===== ================ ================

The worst case at every depth is two producers in half-major order on 32 by 16
groups. Both then hit the same four banks twice running, and each bank carries
a backlog of about four words for sixteen cycles. Depth 8 is the only depth
that keeps 0.9 in every case, so ``DEFER_DEPTH`` is 8, and the size rule has
nothing to choose. A variant in which a beat may take an entry that drains in
the same cycle reached 0.9 at depth 7, but it lengthens the bank decision, and
we did not take it. The bench measured 0.919 write and 0.923 read beats per
cycle on one slice at depth 8.

The first synthesis of the slice at each depth, without inferred clock gates,
gave the counts below, and a quick synthesis with inferred gates the last
column.

===== ================================ ============================
Depth Without inferred gates           With inferred gates
===== ================================ ============================
2     17,942 cells, 4,293 flops        12,287 cells
4     19,978 cells, 4,844 flops        13,565 cells
8     25,361 cells, 5,958 flops        17,067 cells
===== ================================ ============================

The flow's synthesis at depth 8 gives 18,028 standard cells and 8 SRAMs, and
the routed slice 23,893 instances with its SRAMs, near the 24,000 planned.

Verification plan
-----------------

The self-checking testbench drives the unit from the interface specification
and checks each launched beat against its own scoreboard. The slice is tested
where it stands, by this testbench. The kit's SRAM model ORs a write into the
old word, so the simulations use ``tb/models/fakeram_256x64.v``, which
overwrites and gives unknown data after a cycle with the chip enable low. The
runs below take under a minute together (49 s).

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
