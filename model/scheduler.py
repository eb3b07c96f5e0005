"""Cycle model of one slice: tracker, bank scheduler, deferral queue and reads."""

import random
from collections import deque

from rgu_model import (BANKS, SLOTS, Launch, SliceBeat, full_mask, lane_mask_of,
                       launch_beat, pairs_of, quads_of)

IDLE_FILL = 0xA5A5A5A5


def write_banks(lane, half, dwords):
    banks = 0
    for k in range(4):
        pair = 4 * half + k
        if pair < pairs_of(dwords):
            banks |= 1 << (pair + lane) % BANKS
    return banks


def read_banks(pair, quad, lanes):
    banks = 0
    for j in range(4):
        if 4 * quad + j < lanes:
            banks |= 1 << (pair + 4 * quad + j) % BANKS
    return banks


WRITE_BANKS = {(lane, half, dwords): write_banks(lane, half, dwords)
               for lane in range(32) for half in range(2) for dwords in range(1, 17)}
READ_BANKS = {(pair, quad, lanes): read_banks(pair, quad, lanes)
              for pair in range(8) for quad in range(8) for lanes in range(8, 33)}


class Group:
    __slots__ = ("node", "group", "lanes", "dwords", "received", "full", "order",
                 "closed", "partial")

    def __init__(self, beat, order):
        self.node = beat.node
        self.group = beat.group
        self.lanes = beat.lanes
        self.dwords = beat.dwords
        self.received = 0
        self.full = full_mask(beat.lanes, beat.dwords)
        self.order = order
        self.closed = False
        self.partial = False


class Entry:
    __slots__ = ("slot", "lane", "half", "banks", "data")

    def __init__(self, slot, beat, banks):
        self.slot = slot
        self.lane = beat.lane
        self.half = beat.half
        self.banks = banks
        self.data = beat.data


class Router:
    """Record-granular round-robin between the producer ports of one slice.

    A port keeps the grant for one more beat only when its next beat is the
    other half of the record it just sent. The hold lasts one beat, so that a
    port repeating halves of one record cannot shut the other port out.
    """

    def __init__(self, streams):
        self.streams = [iter(stream) for stream in streams]
        self.heads = [next(stream, None) for stream in self.streams]
        self.last = len(self.streams) - 1
        self.hold = None

    def pending(self):
        return any(head is not None for head in self.heads)

    def take(self):
        if self.hold is not None and self.heads[self.hold] is not None:
            port = self.hold
            held = True
        else:
            count = len(self.streams)
            port = None
            for step in range(1, count + 1):
                candidate = (self.last + step) % count
                if self.heads[candidate] is not None:
                    port = candidate
                    break
            if port is None:
                return None
            held = False

        beat = self.heads[port]
        after = next(self.streams[port], None)
        self.heads[port] = after
        self.last = port
        self.hold = None
        if (not held and after is not None and not beat.flush and not after.flush
                and (after.node, after.group, after.lane) == (beat.node, beat.group, beat.lane)
                and after.half != beat.half):
            self.hold = port
        return beat


class SliceModel:
    """One slice, stepped cycle by cycle.

    Stages as in the plan's pipeline: input register (c2), tracker (c3),
    bank scheduler and SRAM write (c4), read issue (c5). Every decision in a
    cycle is taken from the registered state at its start. The launch port
    is always ready.
    """

    def __init__(self, depth, streams, keep_data=False, reuse_drained_entry=False, trace=False):
        self.depth = depth
        self.router = Router(streams)
        self.keep_data = keep_data
        self.reuse_drained_entry = reuse_drained_entry

        self.input = None
        self.tracker = None
        self.scheduler = None
        self.queue = []
        self.slots = [None] * SLOTS
        self.opened = 0
        self.launch_queue = deque()
        self.reading = None

        self.cycle = 0
        self.writes = 0
        self.reads = 0
        self.launches = []
        self.events = [] if trace else None
        if keep_data:
            self.banks = [[(IDLE_FILL ^ address, IDLE_FILL ^ address << 8) for address in range(256)]
                          for _ in range(BANKS)]

    # read sequencer

    def launchable(self, slot):
        group = self.slots[slot]
        if not group.closed:
            return False
        if self.scheduler is not None and self.scheduler[1] == slot:
            return False
        return all(entry.slot != slot for entry in self.queue)

    def read_step(self):
        if self.reading is None and self.launch_queue and self.launchable(self.launch_queue[0]):
            slot = self.launch_queue.popleft()
            self.reading = [slot, 0, 0]
            if self.events is not None:
                self.events.append(("first_read", self.cycle, slot))
            if self.keep_data:
                group = self.slots[slot]
                self.launches.append(Launch(group.node, group.group, group.lanes, group.dwords,
                                            lane_mask_of(group.received), group.partial, []))
        if self.reading is None:
            return 0, None

        slot, pair, quad = self.reading
        group = self.slots[slot]
        banks = READ_BANKS[pair, quad, group.lanes]
        if self.keep_data:
            self.capture(slot, group, pair, quad)
        self.reads += 1

        quad += 1
        if quad == quads_of(group.lanes):
            quad = 0
            pair += 1
        freed = None
        if pair == pairs_of(group.dwords):
            self.reading = None
            freed = slot
        else:
            self.reading = [slot, pair, quad]
        return banks, freed

    def capture(self, slot, group, pair, quad):
        def read_dword(lane, dword):
            bank = (dword // 2 + lane) % BANKS
            return self.banks[bank][slot * 32 + lane][dword % 2]

        index = pair * quads_of(group.lanes) + quad
        count = pairs_of(group.dwords) * quads_of(group.lanes)
        data = launch_beat(group.lanes, group.dwords, group.received, read_dword, index)
        self.launches[-1].beats.append((index == 0, index == count - 1, data))

    # bank scheduler

    def store(self, slot, lane, half, data, banks):
        for k in range(4):
            pair = 4 * half + k
            bank = (pair + lane) % BANKS
            if banks >> bank & 1:
                self.banks[bank][slot * 32 + lane] = (data[2 * k] & 0xFFFFFFFF,
                                                     data[2 * k + 1] & 0xFFFFFFFF)

    def schedule_step(self, busy):
        queue = self.queue
        occupied = len(queue)
        pending = self.scheduler
        repeat = False
        if pending is not None and pending[2]:
            beat, slot, banks = pending
            repeat = any(entry.slot == slot and entry.lane == beat.lane
                         and entry.half == beat.half for entry in queue)

        # queued words, oldest first
        free = ~busy & 0xFF
        for entry in queue:
            taken = entry.banks & free
            if taken:
                if self.keep_data:
                    self.store(entry.slot, entry.lane, entry.half, entry.data, taken)
                entry.banks &= ~taken
                free &= ~taken
        if any(entry.banks == 0 for entry in queue):
            self.queue = queue = [entry for entry in queue if entry.banks]
            if self.reuse_drained_entry:
                occupied = len(queue)

        # new beat
        if pending is None:
            return
        beat, slot, banks = pending
        if not banks:
            self.scheduler = None
            return
        if repeat:
            return
        left = banks & ~free
        if left and occupied >= self.depth:
            return
        if self.keep_data:
            self.store(slot, beat.lane, beat.half, beat.data, banks & free)
        if left:
            queue.append(Entry(slot, beat, left))
        self.scheduler = None
        self.writes += 1

    # tracker

    def close(self, slot, partial):
        group = self.slots[slot]
        group.closed = True
        group.partial = partial
        self.launch_queue.append(slot)

    def track(self, beat):
        """Slot for the beat, or None while it waits for one."""
        slots = self.slots
        if beat.flush:
            open_slots = [s for s in range(SLOTS) if slots[s] is not None and not slots[s].closed
                          and (beat.flush_all or slots[s].node == beat.node)]
            for slot in sorted(open_slots, key=lambda s: slots[s].order):
                self.close(slot, partial=True)
            return -1

        slot = None
        for s in range(SLOTS):
            group = slots[s]
            if group is not None and not group.closed and group.node == beat.node \
                    and group.group == beat.group:
                slot = s
                break
        if slot is None:
            free = [s for s in range(SLOTS) if slots[s] is None]
            if not free:
                if all(not group.closed for group in slots):
                    oldest = min(range(SLOTS), key=lambda s: slots[s].order)
                    self.close(oldest, partial=True)
                return None
            slot = free[0]
            slots[slot] = Group(beat, self.opened)
            self.opened += 1

        group = slots[slot]
        if beat.lane >= group.lanes or (beat.half == 1 and group.dwords <= 8):
            return -1
        group.received |= 1 << (2 * beat.lane + beat.half)
        if group.received & group.full == group.full:
            self.close(slot, partial=False)
        return slot

    # one cycle

    def step(self):
        busy, freed = self.read_step()
        self.schedule_step(busy)

        if self.tracker is not None and self.scheduler is None:
            slot = self.track(self.tracker)
            if slot is not None:
                banks = 0
                if slot >= 0:
                    beat = self.tracker
                    banks = WRITE_BANKS[beat.lane, beat.half, self.slots[slot].dwords]
                self.scheduler = (self.tracker, slot, banks)
                if self.events is not None:
                    self.events.append(("scheduler", self.cycle + 1, self.tracker))
                self.tracker = None

        if self.input is not None and self.tracker is None:
            self.tracker = self.input
            self.input = None

        if self.input is None:
            self.input = self.router.take()
            if self.input is not None and self.events is not None:
                self.events.append(("input", self.cycle + 1, self.input))

        if freed is not None:
            self.slots[freed] = None
        self.cycle += 1

    def idle(self):
        return (self.input is None and self.tracker is None and self.scheduler is None
                and not self.queue and self.reading is None and not self.launch_queue
                and not self.router.pending())


# traffic

ORDERS = ("lane-major", "half-major", "random")


def group_order(order, lanes, dwords, rng):
    halves = (0, 1) if dwords > 8 else (0,)
    if order == "lane-major":
        return [(lane, half) for lane in range(lanes) for half in halves]
    if order == "half-major":
        return [(lane, half) for half in halves for lane in range(lanes)]
    beats = []
    for lane in rng.sample(range(lanes), lanes):
        beats.extend((lane, half) for half in rng.sample(halves, len(halves)))
    return beats


def producer(node, lanes, dwords, order, seed):
    """Endless groups of one node, every record sent once."""
    rng = random.Random(seed)
    tag = 0
    while True:
        for lane, half in group_order(order, lanes, dwords, rng):
            yield SliceBeat(False, False, node, tag, lane, half, lanes, dwords)
        tag = (tag + 1) % 1024


def sustained_rate(depth, producers, order, lanes, dwords, warmup=2000, cycles=20000,
                   seed=1, reuse_drained_entry=False):
    """Write and read beats per cycle under full load, after a warm-up."""
    streams = [producer(8 * port, lanes, dwords, order, seed + port) for port in range(producers)]
    model = SliceModel(depth, streams, reuse_drained_entry=reuse_drained_entry)
    for _ in range(warmup):
        model.step()
    writes, reads = model.writes, model.reads
    for _ in range(cycles):
        model.step()
    return (model.writes - writes) / cycles, (model.reads - reads) / cycles


def launch_latency(lanes=32, dwords=16, depth=4):
    """Slice cycles of one group alone, from its completing beat onwards.

    Returns the cycles from the completing beat entering the scheduler stage
    to the first read, and from its entry into the input register to the
    first read.
    """
    stream = [SliceBeat(False, False, 0, 0, lane, half, lanes, dwords)
              for lane, half in group_order("lane-major", lanes, dwords, None)]
    model = SliceModel(depth, [stream], trace=True)
    while not model.idle():
        model.step()

    last = stream[-1]
    entered = next(cycle for kind, cycle, beat in model.events if kind == "input" and beat is last)
    scheduled = next(cycle for kind, cycle, beat in model.events
                     if kind == "scheduler" and beat is last)
    first_read = next(cycle for kind, cycle, _ in model.events if kind == "first_read")
    return first_read - scheduled, first_read - entered
