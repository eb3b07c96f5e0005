"""Tests of the reference model and the slice cycle model."""

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import rgu_model as model  # noqa: E402
import scheduler  # noqa: E402


def values(node, group, lane, half):
    return tuple(1 << 31 | node << 20 | group << 10 | lane << 5 | half << 4 | i for i in range(8))


def records(node, group, lanes, halves=(0,)):
    return [model.record(node, group, lane, half, values(node, group, lane, half))
            for lane in lanes for half in halves]


def dword(launch, lane, index):
    quads = model.quads_of(launch.lanes)
    _, _, data = launch.beats[index // 2 * quads + lane // 4]
    return data >> (64 * (lane % 4) + 32 * (index % 2)) & 0xFFFFFFFF


def test_full_group():
    beats = [model.node_size(5, 8, 3)] + records(5, 7, range(8))
    launched = model.run(beats)

    assert [len(groups) for groups in launched] == [0, 0, 0, 0, 0, 1, 0, 0]
    group = launched[5][0]
    assert group.descriptor() == (5, 7, 8, 3, 0xFF, False)
    assert [(first, last) for first, last, _ in group.beats] == [
        (True, False), (False, False), (False, False), (False, True)]
    for lane in range(8):
        sent = values(5, 7, lane, 0)
        assert [dword(group, lane, index) for index in range(4)] == [sent[0], sent[1], sent[2], 0]


def test_flush_of_half_records_in_reused_slot():
    first = records(1, 1, range(8), halves=(0, 1))
    second = records(1, 2, range(4))
    unit = model.Unit()
    for beat in [model.node_size(1, 8, 16)] + first + second + [model.flush_node(1)]:
        unit.take(beat)

    full, partial = unit.launched[1]
    assert full.descriptor() == (1, 1, 8, 16, 0xFF, False)
    assert partial.descriptor() == (1, 2, 8, 16, 0x0F, True)

    # the first group's words are still in the slot
    assert unit.slices[1].storage[0][0][8] == values(1, 1, 0, 1)[0]
    for lane in range(8):
        expected = list(values(1, 2, lane, 0)) + [0] * 8 if lane < 4 else [0] * 16
        assert [dword(partial, lane, index) for index in range(16)] == expected


def test_eviction_of_oldest_open_group():
    beats = [model.node_size(2, 8, 1)]
    for tag in range(9):
        beats += records(2, tag, [0])
    launched = model.run(beats)[2]

    assert [(group.group, group.partial, group.lane_mask) for group in launched] == [(0, True, 1)]

    launched = model.run(beats + [model.flush_all()])[2]
    assert [group.group for group in launched] == list(range(9))


def test_no_eviction_while_a_slot_holds_a_closed_group():
    beats = [model.node_size(2, 8, 1)]
    for tag in range(8):
        beats += records(2, tag, [0])
    beats += records(2, 3, range(1, 8))
    beats += records(2, 8, [0])
    launched = model.run(beats)[2]

    assert [(group.group, group.partial) for group in launched] == [(3, False)]


def test_repeated_beat_overwrites_and_counts_once():
    again = model.record(3, 4, 0, 0, tuple(range(100, 108)))
    beats = [model.node_size(3, 8, 1)] + records(3, 4, range(7)) + [again]
    assert model.run(beats)[3] == []

    launched = model.run(beats + records(3, 4, [7]))[3]
    assert len(launched) == 1
    assert launched[0].descriptor() == (3, 4, 8, 1, 0xFF, False)
    assert dword(launched[0], 0, 0) == 100


def test_tag_reuse_after_close():
    late = model.record(4, 9, 3, 0, tuple(range(200, 208)))
    beats = [model.node_size(4, 8, 1)] + records(4, 9, range(8)) + [late, model.flush_node(4)]
    launched = model.run(beats)[4]

    assert [group.descriptor() for group in launched] == [
        (4, 9, 8, 1, 0xFF, False), (4, 9, 8, 1, 0x08, True)]
    assert [dword(launched[1], lane, 0) for lane in range(8)] == [0, 0, 0, 200, 0, 0, 0, 0]


def test_mask_change_and_dropped_beats():
    beats = records(0, 0, [0, 1]) + [model.node_size(0, 8, 8)] + records(0, 1, [8], halves=(0, 1))
    beats += [model.slice_mask(0x06)] + records(0, 2, range(8))
    launched = model.run(beats)

    assert [group.descriptor() for group in launched[0]] == [(0, 0, 32, 16, 0x3, True)]
    assert [group.descriptor() for group in launched[1]] == [(0, 2, 8, 8, 0xFF, False)]
    assert sum(len(groups) for groups in launched) == 2


def test_unchanged_mask_keeps_open_groups():
    for applied in (0xFF, 0x0F):
        beats = [] if applied == 0xFF else [model.slice_mask(applied)]
        beats += [model.node_size(1, 8, 1)] + records(1, 3, range(4))
        beats += [model.slice_mask(applied)] + records(1, 3, range(4, 8))
        unit = model.Unit()
        for beat in beats:
            unit.take(beat)

        assert unit.mask == applied
        assert [group.descriptor() for group in unit.launched[1]] == [(1, 3, 8, 1, 0xFF, False)]


def test_unchanged_mask_after_reset():
    unit = model.Unit()
    for beat in records(9, 1, [0]) + [model.slice_mask(0xFF)]:
        unit.take(beat)
    assert unit.mask == 0xFF
    assert sum(len(groups) for groups in unit.launched) == 0
    assert [group.group for group in unit.slices[1].open] == [1]

    unit = model.Unit()
    for beat in records(9, 1, [0]) + [model.slice_mask(0x3C)] + records(9, 2, [0]):
        unit.take(beat)
    assert unit.mask == 0x3C
    assert [group.descriptor() for group in unit.launched[1]] == [(9, 1, 32, 16, 0x1, True)]
    assert [group.group for group in unit.slices[3].open] == [2]


def test_mask_compares_with_last_applied_mask():
    # a group opened between the two packets shows whether the second one ran a change
    for second, changes in ((0xF0, 1), (0x0F, 2)):
        beats = [model.slice_mask(0x0F), model.node_size(2, 8, 1), model.slice_mask(0xF0)]
        beats += records(2, 5, range(3)) + [model.slice_mask(second)]
        unit = model.Unit()
        for beat in beats:
            unit.take(beat)

        assert unit.mask == second
        closed = [group.descriptor() for groups in unit.launched for group in groups]
        assert closed == ([] if changes == 1 else [(2, 5, 8, 1, 0x7, True)])


def test_mask_packets_at_one_edge_in_either_order():
    outcomes = set()
    for first, second in ((0xF0, 0x0F), (0x0F, 0xF0)):
        unit = model.Unit(0x0F)
        for beat in records(1, 4, range(3)) + [model.slice_mask(first), model.slice_mask(second)]:
            unit.take(beat)
        closed = [group.descriptor() for groups in unit.launched for group in groups]
        assert closed == [(1, 4, 32, 16, 0x7, True)]
        outcomes.add(unit.mask)
    assert outcomes == {0x0F, 0xF0}


def test_unchanged_mask_behind_flush():
    beats = [model.node_size(20, 8, 1), model.node_size(22, 8, 1)]
    beats += records(20, 1, range(4)) + records(22, 2, range(3))
    beats += [model.flush_node(20), model.slice_mask(0xFF)] + records(22, 2, range(3, 8))
    launched = model.run(beats)

    assert [group.descriptor() for group in launched[4]] == [(20, 1, 8, 1, 0x0F, True)]
    assert [group.descriptor() for group in launched[6]] == [(22, 2, 8, 1, 0xFF, False)]


def test_changed_mask_drains_and_moves_nodes():
    beats = [model.node_size(1, 8, 1), model.node_size(5, 8, 1)] + records(1, 0, range(2))
    beats += [model.slice_mask(0x0F)]
    for tag in range(1, 9):
        beats += records(1, tag, [0])
    beats += records(5, 9, [0])
    launched = model.run(beats)

    assert [(group.group, group.partial, group.lane_mask) for group in launched[1]] == [
        (0, True, 0x3), (1, True, 0x1)]
    assert sum(len(groups) for groups in launched) == 2


def shrink(lanes, dwords, middle=()):
    """Group {20, 1} opens at 32 by 16, then node 20 shrinks before its last 48 beats."""
    return (records(20, 1, range(8), halves=(0, 1)) + [model.node_size(20, lanes, dwords)]
            + records(20, 1, range(8, 20), halves=(0, 1)) + list(middle)
            + records(20, 1, range(20, 32), halves=(0, 1)))


def check_whole_group(group):
    assert group.descriptor() == (20, 1, 32, 16, 0xFFFFFFFF, False)
    for lane in range(32):
        sent = values(20, 1, lane, 0) + values(20, 1, lane, 1)
        assert [dword(group, lane, index) for index in range(16)] == list(sent)


def test_group_keeps_its_lanes_when_its_node_shrinks():
    launched = model.run(shrink(8, 16))
    assert sum(len(groups) for groups in launched) == 1
    check_whole_group(launched[4][0])


def test_group_keeps_its_dwords_when_its_node_shrinks():
    launched = model.run(shrink(32, 4))
    assert sum(len(groups) for groups in launched) == 1
    check_whole_group(launched[4][0])


def test_new_tag_after_shrink_is_tested_against_the_node_size():
    for lanes, dwords, lane, half in ((8, 16, 12, 0), (32, 4, 5, 1)):
        dropped = [model.record(20, 2, lane, half, values(20, 2, lane, half)),
                   model.record(20, 2, 31, 1, values(20, 2, 31, 1))]
        beats = shrink(lanes, dwords, dropped) + [model.flush_node(20)]
        launched = model.run(beats)
        assert sum(len(groups) for groups in launched) == 1
        check_whole_group(launched[4][0])

        # the tag then opens at the new size, and drops a beat outside it
        halves = (0, 1) if dwords > 8 else (0,)
        beats += records(20, 2, [0]) + dropped + records(20, 2, range(lanes), halves)
        launched = model.run(beats)[4]
        assert [group.descriptor() for group in launched] == [
            (20, 1, 32, 16, 0xFFFFFFFF, False), (20, 2, lanes, dwords, (1 << lanes) - 1, False)]


def test_dropped_beat_needs_no_slot():
    beats = [model.SliceBeat(False, False, 28, tag, 0, 0, 8, 1) for tag in range(8)]
    beats += [model.SliceBeat(False, False, 20, 30, 9, 0, 8, 1),
              model.SliceBeat(False, False, 20, 31, 2, 1, 32, 8)]
    tracker = model.Slice()
    launched = [group for beat in beats for group in tracker.take(beat)]
    assert launched == []
    assert [(group.node, group.group) for group in tracker.open] == [(28, tag) for tag in range(8)]

    # a joining beat is tested against its group's size, not the size it carries
    tracker.take(model.SliceBeat(False, False, 28, 0, 7, 0, 8, 1))
    wide = tracker.take(model.SliceBeat(False, False, 28, 0, 20, 0, 32, 16))
    assert wide == [] and tracker.open[0].received == 1 | 1 << 14


def slice_stream(seed, count, nodes):
    rng = random.Random(seed)
    sizes = {node: (rng.choice([8, 9, 12, 32]), rng.randint(1, 16)) for node in nodes}
    beats = []
    tag = 0
    while len(beats) < count:
        node = rng.choice(nodes)
        lanes, dwords = sizes[node]
        tag = (tag + 1) % 1024
        halves = (0, 1) if dwords > 8 else (0,)
        order = [(lane, half) for lane in range(lanes) for half in halves]
        if rng.random() < 0.5:
            rng.shuffle(order)
        if rng.random() < 0.2:
            order = order[:rng.randrange(1, len(order) + 1)]
        for lane, half in order:
            for _ in range(2 if rng.random() < 0.05 else 1):
                data = tuple(rng.getrandbits(32) for _ in range(8))
                beats.append(model.SliceBeat(False, False, node, tag, lane, half, lanes, dwords,
                                             data))
        if rng.random() < 0.1:
            beats.append(model.SliceBeat(True, rng.random() < 0.3, node, 0, 0, 0, 0, 0))
    beats.append(model.SliceBeat(True, True, 0, 0, 0, 0, 0, 0))
    return beats


def test_cycle_model_launches_what_the_reference_launches():
    for seed in range(3):
        for depth in (2, 8):
            streams = [slice_stream(seed, 1200, [0, 1, 2]), slice_stream(seed + 100, 1200, [3, 4])]
            cycle = scheduler.SliceModel(depth, streams, keep_data=True, trace=True)
            while not cycle.idle():
                cycle.step()

            reference = model.Slice()
            expected = []
            for kind, _, beat in cycle.events:
                if kind == "input":
                    expected.extend(reference.take(beat))
            got = cycle.launches
            assert len(got) == len(expected) > 20
            for launch, wanted in zip(got, expected):
                assert (launch.descriptor(), launch.beats) == (wanted.descriptor(), wanted.beats)


def test_rate_model_is_deterministic():
    first = scheduler.sustained_rate(4, 2, "random", 32, 8, warmup=200, cycles=3000, seed=5)
    second = scheduler.sustained_rate(4, 2, "random", 32, 8, warmup=200, cycles=3000, seed=5)
    assert first == second
    assert 0.5 < first[0] <= 1.0
