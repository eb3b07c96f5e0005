"""Reference model of the record gather unit: what every slice launches."""

from dataclasses import dataclass, field

SLICES = 8
SLOTS = 8
BANKS = 8
NODES = 64
LANES = 32
DWORDS = 16

RECORD = 0
PACKET = 1

OP_NODE_SIZE = 0x01
OP_SLICE_MASK = 0x02
OP_FLUSH_NODE = 0x03
OP_FLUSH_ALL = 0x04

NO_DATA = (0,) * 8


@dataclass(frozen=True)
class Beat:
    """One beat as the router takes it from a producer port."""

    kind: int
    node: int = 0
    group: int = 0
    lane: int = 0
    half: int = 0
    data: tuple = NO_DATA


@dataclass(frozen=True)
class SliceBeat:
    """One beat on a slice's write path (the wr_* fields)."""

    flush: bool
    flush_all: bool
    node: int
    group: int
    lane: int
    half: int
    lanes: int
    dwords: int
    data: tuple = NO_DATA


@dataclass
class Launch:
    node: int
    group: int
    lanes: int
    dwords: int
    lane_mask: int
    partial: bool
    beats: list = field(default_factory=list)

    def descriptor(self):
        return (self.node, self.group, self.lanes, self.dwords, self.lane_mask, self.partial)


# beat constructors

def record(node, group, lane, half, data=NO_DATA):
    return Beat(RECORD, node, group, lane, half, tuple(data))


def packet(word):
    return Beat(PACKET, data=(word,) + (0,) * 7)


def node_size(node, lanes, dwords):
    return packet(OP_NODE_SIZE | node << 8 | lanes << 16 | dwords << 24)


def slice_mask(mask):
    return packet(OP_SLICE_MASK | mask << 8)


def flush_node(node):
    return packet(OP_FLUSH_NODE | node << 8)


def flush_all():
    return packet(OP_FLUSH_ALL)


def slice_of(node, mask):
    enabled = [s for s in range(SLICES) if mask >> s & 1]
    return enabled[node % len(enabled)]


def pairs_of(dwords):
    return (dwords + 1) // 2


def quads_of(lanes):
    return (lanes + 3) // 4


def full_mask(lanes, dwords):
    halves = 0b11 if dwords > 8 else 0b01
    mask = 0
    for lane in range(lanes):
        mask |= halves << 2 * lane
    return mask


def launch_beat(lanes, dwords, received, read_dword, index):
    """Data of launch beat index of a group, with the zeroing rule applied.

    received holds bit 2*lane+half for every half that a lane received, and
    read_dword(lane, dword) gives the stored value, stale or not.
    """
    pair, quad = divmod(index, quads_of(lanes))
    data = 0
    for j in range(4):
        lane = 4 * quad + j
        for word in range(2):
            dword = 2 * pair + word
            if lane < lanes and dword < dwords and received >> (2 * lane + dword // 8) & 1:
                data |= read_dword(lane, dword) << (64 * j + 32 * word)
    return data


def launch_beats(lanes, dwords, received, read_dword):
    count = pairs_of(dwords) * quads_of(lanes)
    return [(k == 0, k == count - 1, launch_beat(lanes, dwords, received, read_dword, k))
            for k in range(count)]


def lane_mask_of(received):
    mask = 0
    for lane in range(LANES):
        if received >> 2 * lane & 0b11:
            mask |= 1 << lane
    return mask


class Group:
    def __init__(self, beat, slot, order):
        self.node = beat.node
        self.group = beat.group
        self.lanes = beat.lanes
        self.dwords = beat.dwords
        self.slot = slot
        self.order = order
        self.received = 0
        self.full = full_mask(beat.lanes, beat.dwords)


class Slice:
    """Tracker and storage of one slice, without timing.

    A closed group is read out at once, which frees its slot before the next
    beat. A beat that would wait for a slot in the hardware therefore finds
    the same open groups when it goes on, so the outcome does not depend on
    when the launch port drains.
    """

    def __init__(self):
        self.storage = [[[0] * DWORDS for _ in range(LANES)] for _ in range(SLOTS)]
        self.open = []
        self.opened = 0

    def take(self, beat):
        launched = []

        if beat.flush:
            for group in list(self.open):
                if beat.flush_all or group.node == beat.node:
                    launched.append(self.close(group, partial=True))
            return launched

        # A beat that joins an open group is tested against the group's size,
        # any other against the node's size that it carries. A dropped beat
        # opens, evicts and marks nothing.
        group = next((g for g in self.open if (g.node, g.group) == (beat.node, beat.group)), None)
        lanes, dwords = (beat.lanes, beat.dwords) if group is None else (group.lanes, group.dwords)
        if beat.lane >= lanes or (beat.half == 1 and dwords <= 8):
            return launched

        if group is None:
            if len(self.open) == SLOTS:
                launched.append(self.close(self.open[0], partial=True))
            used = {g.slot for g in self.open}
            slot = min(s for s in range(SLOTS) if s not in used)
            group = Group(beat, slot, self.opened)
            self.opened += 1
            self.open.append(group)

        # data and mask
        for i, value in enumerate(beat.data):
            dword = 8 * beat.half + i
            if dword < group.dwords:
                self.storage[group.slot][beat.lane][dword] = value & 0xFFFFFFFF
        group.received |= 1 << (2 * beat.lane + beat.half)

        if group.received & group.full == group.full:
            launched.append(self.close(group, partial=False))
        return launched

    def close(self, group, partial):
        self.open.remove(group)
        stored = self.storage[group.slot]
        beats = launch_beats(group.lanes, group.dwords, group.received,
                             lambda lane, dword: stored[lane][dword])
        return Launch(group.node, group.group, group.lanes, group.dwords,
                      lane_mask_of(group.received), partial, beats)


class Unit:
    """Decoder, node table, router and the eight slices."""

    def __init__(self, mask=0xFF):
        self.table = [(LANES, DWORDS)] * NODES
        self.mask = mask
        self.slices = [Slice() for _ in range(SLICES)]
        self.launched = [[] for _ in range(SLICES)]

    def route(self, beat):
        """Slice beats for one taken beat, as (slice, SliceBeat) pairs.

        Every record beat goes to its slice with its node's size, and the
        slice decides whether to drop it.
        """
        if beat.kind == RECORD:
            lanes, dwords = self.table[beat.node]
            return [(slice_of(beat.node, self.mask),
                     SliceBeat(False, False, beat.node, beat.group, beat.lane, beat.half,
                               lanes, dwords, beat.data))]

        word = beat.data[0]
        opcode = word & 0xFF
        if opcode == OP_NODE_SIZE:
            node = word >> 8 & 0x3F
            lanes = word >> 16 & 0x3F
            dwords = word >> 24 & 0x1F
            if 8 <= lanes <= LANES and 1 <= dwords <= DWORDS:
                self.table[node] = (lanes, dwords)
            return []
        if opcode == OP_FLUSH_NODE:
            node = word >> 8 & 0x3F
            return [(slice_of(node, self.mask), SliceBeat(True, False, node, 0, 0, 0, 0, 0))]
        if opcode in (OP_FLUSH_ALL, OP_SLICE_MASK):
            mask = word >> 8 & 0xFF
            # A mask packet of zero or of the applied mask changes nothing.
            if opcode == OP_SLICE_MASK and mask in (0, self.mask):
                return []
            flushes = [(s, SliceBeat(True, True, 0, 0, 0, 0, 0, 0))
                       for s in range(SLICES) if self.mask >> s & 1]
            if opcode == OP_SLICE_MASK:
                # The new mask applies only after every slice has drained,
                # which the caller sees as the flushes going first.
                self.mask = mask
            return flushes
        return []

    def take(self, beat):
        for index, slice_beat in self.route(beat):
            self.launched[index].extend(self.slices[index].take(slice_beat))


def run(beats, mask=0xFF):
    """Launched groups of every slice, in order, for beats in router order."""
    unit = Unit(mask)
    for beat in beats:
        unit.take(beat)
    return unit.launched
