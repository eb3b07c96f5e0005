Interface of the record gather unit
===================================

The record gather unit (``rgu``) takes work-graph records from two producer
ports, sorts them into thread groups by ``{node, group}``, and launches each
group on one of two launch ports in lane order. This page gives what is seen at
the unit's ports and in its configuration registers, and the ports of the slice
(``rgu_slice``), which is delivered as a hardened partition. It is written to be
verified from: every outcome that a testbench checks is stated here, and where
two requests meet on one resource the outcome or the freedom of order is given.

All ports are synchronous to the rising edge of ``clk``. A transfer happens at a
rising edge at which valid and ready are both high and ``rst_n`` is high. Once
``prdN_valid`` is high, it and the beat hold until the beat transfers or a reset
starts. Every
port is registered inside the unit, so no output depends combinationally on an
input.

Ports of the unit
-----------------

===================== ===== ===== ==================================================
Port                  Dir   Width Meaning
===================== ===== ===== ==================================================
``clk``               in    1     core clock, 909 ps in functional mode
``rst_n``             in    1     synchronous reset, active low
``scan_en``           in    1     scan shift enable (0 in functional mode)
``scan_in``           in    36    scan chain inputs
``scan_out``          out   36    scan chain outputs
``prdN_valid``        in    1     producer beat valid (N = 0, 1)
``prdN_ready``        out   1     producer beat accepted when high with valid
``prdN_kind``         in    1     0 for a record beat, 1 for a configuration packet
``prdN_node``         in    6     work-graph node
``prdN_group``        in    10    thread-group tag within the node
``prdN_lane``         in    5     lane of the record within its group
``prdN_half``         in    1     0 for dwords 0 to 7, 1 for dwords 8 to 15
``prdN_data``         in    256   eight dwords, dword ``8*half+i`` in bits ``32i+31:32i``
``lchN_valid``        out   1     launch beat valid
``lchN_ready``        in    1     launch beat accepted when high with valid
``lchN_first``        out   1     first beat of a group
``lchN_last``         out   1     last beat of a group
``lchN_data``         out   256   one dword pair of four lanes (see `Launch beats`_)
``lchN_node``         out   6     node of the group
``lchN_group``        out   10    tag of the group
``lchN_lanes``        out   6     lanes per group of the node, 8 to 32
``lchN_dwords``       out   5     dwords per record of the node, 1 to 16
``lchN_lane_mask``    out   32    bit ``l`` set when lane ``l`` received any half
``lchN_partial``      out   1     group closed by a flush or an eviction
===================== ===== ===== ==================================================

The descriptor fields (``lchN_node`` to ``lchN_partial``) are valid with
``lchN_first`` and hold the same values on every beat of the group. While
``lchN_valid`` is high and ``lchN_ready`` is low, every launch output holds.
Record fields of a configuration packet (``prdN_node`` to ``prdN_half``) are
ignored.

Reset
-----

``rst_n`` resets the whole unit, the eight slices included. It must be held low
for at least 8 consecutive rising edges of ``clk``, with the clock running. This
length covers the reset pipeline (registers at the west edge, a relay and a
register beside the pin of each slice, one inside the slice) and the three
levels of clock gates (unit, slice, and bank or group), each of which is forced
open while its local reset is asserted. The plan derives it in its section on
reset. The reset may start in any state, in the middle of traffic, and on any
cycle of a transfer.

``rst_n`` is registered at the west edge before it reaches any other logic, so
``prdN_ready`` is low from the second edge that samples ``rst_n`` low, and
``lchN_valid`` from the third, until the reset has ended. An edge at which
``rst_n`` is low is no transfer, whatever valid and ready show. After the
first edge that samples ``rst_n`` high, the ready outputs stay low until every
stage behind the port is out of reset, and rise within 8 cycles. A beat that is
valid in the first cycle after the reset ends is taken as soon as ready is high.
Everything that was in the unit when the reset started is lost, and no beat of it
appears on a launch port afterwards.

After reset the node table holds 32 lanes by 16 dwords for every node, and the
slice enable mask is ``0xFF``.

Producer ports
--------------

A record is up to 16 dwords, sent as one beat (``half = 0``, dwords 0 to 7) or two
beats (``half = 1`` adds dwords 8 to 15). The two halves of a record may come in
either order, back to back or apart, and a producer may send only one of them.
Each beat is handled on its own. Dwords of a beat beyond its group's record size
are ignored.

A record beat is dropped, with no other effect, when it falls outside its
group's size: its lane is at or above the group's lanes, or ``half = 1`` and the
group's records have 8 dwords or fewer. A beat that finds an open group of its
tag in its slice is tested against that group's size, which is the size the group
opened with. A beat that would open a group is tested against its node's size at
the time the router takes the beat. A dropped beat opens no group, marks nothing,
evicts nothing and waits for no slot.

Beats and packets of one port act in the order of that port. The two ports are
independent, and the order in which the unit handles records of different ports
is free. A packet is ordered against the other port by the edge of its transfer
(see `Configuration packets`_).

Configuration packets
---------------------

A beat with ``prdN_kind = 1`` is a configuration packet. Its opcode is in
``data[7:0]``.

====== ================ ========================================================
Opcode Name             Fields and action
====== ================ ========================================================
0x01   node size        ``data[13:8]`` node, ``data[21:16]`` lanes (8 to 32),
                        ``data[28:24]`` dwords (1 to 16); sets the node's size
0x02   slice mask       ``data[15:8]`` enable mask, one bit per slice, not zero;
                        runs the mask change below when it differs from the
                        applied mask
0x03   flush node       ``data[13:8]`` node; closes every open group of the node
0x04   flush all        closes every open group of every node
====== ================ ========================================================

A packet with another opcode, or with a field outside its range, changes
nothing. Bits of data outside the opcode and the packet's fields are ignored. The router takes a packet alone: in the cycle in which it takes a
packet it takes nothing from the other port. Every beat that the other port
transferred at an earlier edge than the packet is handled before it, and every
beat that it transfers at a later edge after it. For a beat of the other port
that transfers at the same edge as the packet, the order is free. To keep this
order, the other port's ready is low from the edge after a packet transfers
until the router has taken the packet. The two halves of a record are separate
beats, so a packet can fall between them.

A node size change applies to groups that open after it. A group keeps the size
it opened with for its whole life, and its launch descriptor shows that size.

A flush closes the open groups of its node (or of all nodes) after every beat
that was transferred before it and before every beat transferred after it, in
the order given above. Each closed group that is not full is launched with
``lchN_partial = 1``.

A slice mask change stops both producer ports (ready low), closes every open
group in every enabled slice as a flush of all nodes does, waits until every
group has been transferred on the launch ports and no beat is left in the unit,
and only then applies the new mask and opens the ports again. Each port can
still transfer up to two items after the packet, and they are handled after the
change. Every record transferred before the packet is launched under the old
mask.

A mask packet whose mask equals the applied mask changes nothing: it stops no
port, closes no group, and leaves the node map as it is. It is still a packet,
taken alone and ordered against the other port as above, so the other port's
ready is low from the edge after it transfers until the router takes it. The
applied mask is ``0xFF`` after reset and then the mask of the last completed
change. A packet is never taken while a change runs, so it always compares with
the mask that the last change applied, never with a mask still waiting to be
applied. Releases 1.0 and 1.1 ran the whole change on an unchanged mask.

These cases follow from the rule:

* An unchanged mask in the middle of a group leaves the group open. Its later
  beats join it, and it launches full (``partial = 0``) if it completes.
* Sent to an idle unit whose clock is stopped, the packet is taken as any beat
  is there, one cycle later than in a running unit, and the unit stops its clock
  again with nothing launched.
* In the first cycle after reset the applied mask is ``0xFF``. A packet with
  ``0xFF`` that is valid then is taken when ready rises and changes nothing; any
  other mask that is not zero runs the change.
* A mask packet that comes after a changed mask on the other port waits until
  that change has ended, and compares with the mask that the change applied. So
  with ``0x0F`` applied, ``0xF0`` on one port followed by ``0xF0`` on the other
  runs one change, and ``0xF0`` followed by ``0x0F`` runs two.
* Two packets that transfer at the same edge, one on each port, are taken one
  after the other in either order, and each compares with the mask applied when
  it is taken. With ``0x0F`` applied, ``0xF0`` and ``0x0F`` at one edge end
  either with ``0x0F`` after two changes or with ``0xF0`` after one.
* A mask packet behind a flush is taken once the flush's beats have entered the
  slices, as any packet is. The flush closes its groups as usual, and an
  unchanged mask then adds nothing to it.

Software that sent the applied mask again to drain the unit now sends a flush of
all nodes, which closes the same groups with ``partial = 1`` but does not stop
the ports. Where it must also hold new records back until every earlier group
has launched, it waits for those groups' last launch beats before it sends
more, or changes the mask to another value and back, since each change drains
the unit.

Node n is handled by the slice that is the ``(n mod E)``-th set bit of the
enable mask, counting from bit 0, where E is the number of set bits. A disabled
slice is clock-gated and receives nothing.

Groups
------

A group is identified by ``{node, group}``. It opens with the first record beat
of that tag that is not dropped and finds no open group of the same tag in its
slice. It closes at exactly one of these events, in the order of beats at its
slice:

* its completing beat, after which every lane below its size has half 0 and, for
  records of more than 8 dwords, half 1 (a full group, ``partial = 0``);
* a flush of its node or of all nodes (``partial = 1``);
* its eviction (``partial = 1``), described below.

Groups that one flush closes in a slice launch in the order in which they opened.

Once a group is closed its tag no longer matches. Any later beat with that tag
opens a new group, which launches after the closed one.

A repeated beat (a lane and half that the open group has already received)
replaces the data of the earlier one and is counted once.

Each slice holds at most eight groups, open or waiting to launch. A closed group
frees its slot when its last beat is read out of the banks, which can be before
it has launched. When a beat
needs a ninth group and all eight slots hold open groups, the oldest of them by
opening order is evicted: it closes and is launched with ``partial = 1``, and the
beat waits until that group has been read out. When any of the eight slots holds
a closed group that is waiting or launching, the beat waits with no eviction.
While a beat waits, its port can still take up to six more beats for its slice,
which wait behind it, and beats for other slices until then. Its ready is then
low, and beats of the other port that go to other slices keep moving.

Launch beats
------------

A group of N lanes and D dwords launches as ``ceil(D/2) * ceil(N/4)`` beats, in
pair-major order: beat ``k`` carries dword pair ``p = k / Q`` of lanes ``4q`` to
``4q+3``, with ``Q = ceil(N/4)`` and ``q = k mod Q``. Lane ``4q+j`` is in bits
``64j+63:64j``, dword ``2p`` in the lower 32 bits and dword ``2p+1`` in the upper
32 bits. A 32 by 16 group takes 64 beats, an 8 by 1 group 2 beats.

A dword reads as zero when its lane is at or above N, when its index is at or
above D, or when its lane did not receive the half that holds it (half 0 for
dwords 0 to 7, half 1 for dwords 8 to 15). Every other dword is the last value
that the group received for it. Data of an earlier group in the same slot never
appears.

``lchN_lane_mask`` has bit ``l`` set when lane ``l`` received any half. For a full
group it is the low N bits.

``lchN_first`` is high on beat 0 and ``lchN_last`` on the final beat, both on one
beat when the group has one beat. A group keeps its port from its first beat to
its last, and the beats of two groups never interleave on one port.

Launch order
------------

The groups of one slice launch in the order in which they closed there. Groups
of one node come from one slice and so launch in closing order, across both
launch ports: a slice starts a group on one port only after the first beat of its
previous group has been transferred on the other. The order between groups of
different slices is free, and so is the port that a group takes.

Latency and rate
----------------

With no other traffic in the unit, ``lchN_valid`` with ``lchN_first`` is high at
most 11 cycles after the edge at which the group's completing beat was
transferred at its producer port. A slice sustains at least 0.9
write beat and 0.9 read beat per cycle under full write and read load, and the
unit 1.8 of each. The testbench reports these as ``launch_latency_cycles``,
``slice_write_beats_per_cycle``, ``slice_read_beats_per_cycle``,
``unit_write_beats_per_cycle`` and ``unit_read_beats_per_cycle``.

The unit stops its clock while it holds nothing. A beat that arrives then is
taken at once, but the router takes it one cycle later than in a running unit.
Of three beats sent back to back to an idle unit, the third therefore transfers
two cycles after the second.

Requests that meet
------------------

================================== =========================================================
Requests                           Outcome
================================== =========================================================
Both producer ports on one slice   Round-robin per record. The winner keeps the slice for
                                   its next beat only when that beat is already valid and is
                                   the other half of the same record; otherwise the other
                                   port is served. The order between ports is free.
Packet on one port, record on the  The packet is taken alone. Beats of the other port are
other                              ordered against it by the edge of their transfer; at the
                                   same edge the order is free. A port held off by the
                                   other port's packets gets a turn: the other port
                                   transfers at most four more items before it.
Repeated beat of an open group     Its data replaces the earlier beat's; counted once.
Beat for a closed group's tag      Opens a new group, which launches after the closed one.
Write and read on one bank         The read is served; the write's word waits in the
                                   deferral queue. Launch data is as if writes were never
                                   delayed.
Slot reused by a new group         Pairs the new group did not receive read as zero.
Ninth group in a slice             Eviction of the oldest open group, or a wait while a
                                   closed group holds a slot (see `Groups`_).
Flush and a beat of the same port  Ordered by the port.
Flush and a record of the other    As any packet and a record of the other port.
port
Mask change and records            Records transferred before the packet launch under the
                                   old mask, records transferred after it under the new
                                   one; at the same edge either.
Unchanged mask and records         Nothing changes; records are ordered against the
                                   packet as against any packet.
Mask packets on both ports at one  Taken in either order, each compared with the mask
edge                               applied when it is taken.
Two slices on one launch port      Round-robin between slices; a group keeps the port from
                                   first to last beat. Order between slices is free.
One slice's groups on two ports    In closing order; see `Launch order`_.
================================== =========================================================

Scan
----

With ``scan_en = 1`` every flop of the unit is on a scan chain, every clock gate
passes the clock, and every SRAM's chip enable is low. Slice ``s`` has chains
``4s`` to ``4s+3`` and the top has chains 32 to 35, from ``scan_in[i]`` to
``scan_out[i]``. The scan flops have an inverting output, so a bit shifted in
comes out inverted after an odd number of flops. The functional state after a
shift is undefined, and a reset must follow before functional use.

Ports of the slice
------------------

The slice takes one write beat and gives one launch beat per cycle. Its ports
are registered on both sides, like the unit's.

==================== ===== ===== ====================================================
Port                 Dir   Width Meaning
==================== ===== ===== ====================================================
``clk``, ``rst_n``   in    1, 1  clock and synchronous reset (from the top's reset
                                 register)
``scan_en``          in    1     scan shift enable
``scan_in``          in    4     chain inputs
``scan_out``         out   4     chain outputs
``slice_en``         in    1     slice enabled; low stops the slice's clock
``busy``             out   1     an open or waiting group, a beat or queued word, or
                                 a launch beat inside the slice
``wr_valid``         in    1     write beat valid
``wr_ready``         out   1     write beat accepted when high with valid
``wr_flush``         in    1     the beat is a flush of ``wr_node`` (no data)
``wr_flush_all``     in    1     with ``wr_flush``: a flush of all nodes
``wr_node``          in    6     node
``wr_group``         in    10    tag
``wr_lane``          in    5     lane
``wr_half``          in    1     half
``wr_lanes``         in    6     lanes per group of the node, from the node table
``wr_dwords``        in    5     dwords per record of the node
``wr_data``          in    256   eight dwords
``rd_valid``         out   1     launch beat valid
``rd_ready``         in    1     launch beat accepted when high with valid
``rd_first``,        out   1, 1  first and last beat of a group
``rd_last``
``rd_data``          out   256   as ``lchN_data``
``rd_node`` to       out         as the launch descriptor
``rd_partial``
==================== ===== ===== ====================================================

Every record beat reaches its slice with its node's size in ``wr_lanes`` and
``wr_dwords``, and the slice drops the beats that fall outside a group's size as
`Producer ports`_ states. A beat that joins an open group is tested against the
group's own size, and a beat that would open a group against ``wr_lanes`` and
``wr_dwords``, which then size the group. ``busy`` is
registered and rises no later than the second edge after a beat is transferred
on ``wr_valid``, so the top waits that long after its last beat to a slice before
it reads ``busy`` as idle.

One edge with ``rst_n`` low resets the slice. ``wr_ready`` is low after every
edge that samples ``rst_n`` low and ``rd_valid`` after the second, and
``wr_ready`` rises at the second edge that samples ``rst_n`` high when
``slice_en`` is high. A reset empties the slice, so ``busy`` is low from the edge
after the reset until the edge after the first transfer.
