# Cycle model tests

import random

import pytest

from model import smd_cycle, smd_model
from model.smd_cycle import mask_frame, simulate, simulate_masks, spaced

WITNESS = [0xDFFFFF, 0x7D55BB, 0xFFFDDB, 0xFDD5F8, 0xFF9F55, 0xAA9110]


def popcount(mask):
    return bin(mask).count("1")


def test_dense_frame_alone():
    for zero in range(24):
        result = simulate_masks([0xFFFFFF & ~(1 << zero)])
        record = result.frames[0]
        assert result.ok
        assert record.rings == 23
        assert record.losses == 0
        assert record.dispatch - record.accept == 4
        assert record.grants[0] == record.accept + 5
        assert record.grants[-1] == record.accept + 27
        assert record.latency == 34
        assert record.occupancy == 29


def test_conflict_free_latency_by_ring_count():
    rng = random.Random(3)
    for rings in range(1, 24):
        mask = sum(1 << position for position in rng.sample(range(24), rings))
        record = simulate_masks([mask]).frames[0]
        assert record.latency == rings + 11
        assert record.latency <= 36


def test_empty_and_overflow_frames():
    zero = simulate_masks([0]).frames[0]
    assert (zero.overflow, zero.index, zero.grants, zero.latency) == (False, 0, [], 6)
    overflow = simulate_masks([0xFFFFFF]).frames[0]
    assert (overflow.overflow, overflow.index, overflow.grants, overflow.latency) == (True, 0, [], 6)


def test_arbitration_takes_oldest_from_head():
    assert smd_cycle.arbitrate({3: 5, 4: 5}, head_lane=0, lanes=12) == {3}
    assert smd_cycle.arbitrate({11: 2, 1: 2, 0: 6}, head_lane=10, lanes=12) == {11, 0}
    assert smd_cycle.arbitrate({9: 1, 10: 1}, head_lane=10, lanes=12) == {10}
    assert smd_cycle.arbitrate({0: 1, 1: 2, 2: 3}, head_lane=5, lanes=16) == {0, 1, 2}


def test_witness_sixth_frame_loses_seventeen():
    for lanes in (12, 16, 20):
        result = simulate_masks(WITNESS, lanes)
        assert result.ok
        assert [record.losses for record in result.frames] == [0, 4, 5, 6, 10, 17]
        assert max(record.occupancy for record in result.frames) <= 4 * 12


def test_younger_frames_never_delay_older_ones():
    rng = random.Random(8)
    masks = [rng.getrandbits(24) & ~(1 << rng.randrange(24)) for _ in range(20)]
    full = simulate_masks(masks, 12)
    for cut in (5, 11, 17):
        prefix = simulate_masks(masks[:cut], 12)
        for record, alone in zip(full.frames, prefix.frames):
            assert record.grants == alone.grants


@pytest.mark.parametrize("lanes", [12, 16, 20])
def test_random_stream_in_order_and_exact(lanes):
    rng = random.Random(lanes)
    frames = []
    for _ in range(60):
        values = [rng.choice((0, 0, 1, 1, 1, 2, 3)) for _ in range(24)]
        frames.append(smd_model.frame_from_values(values))
    bound = 19
    result = simulate(spaced(frames), lanes, bound)
    assert result.ok, result.violations
    outputs = [record.output for record in result.frames]
    assert outputs == sorted(outputs) and len(set(outputs)) == len(outputs)
    for record in result.frames:
        assert (record.overflow, record.index) == smd_model.frame_index(record.frame, bound)
        assert record.occupancy <= 4 * lanes


def test_lane_count_does_not_change_timing():
    rng = random.Random(21)
    masks = [rng.getrandbits(24) for _ in range(40)]
    masks = [mask if popcount(mask) <= 23 else mask & 0x7FFFFF for mask in masks]
    figures = []
    for lanes in (12, 16, 20):
        result = simulate_masks(masks, lanes)
        assert result.ok
        figures.append([(record.occupancy, record.latency, record.losses) for record in result.frames])
    assert figures[0] == figures[1] == figures[2]


def test_rate_rule_drops_close_frames():
    frames = [mask_frame(0x1), mask_frame(0x2), mask_frame(0x4)]
    result = simulate([(0, frames[0]), (3, frames[1]), (4, frames[2])], 12)
    assert [record.frame for record in result.frames] == [frames[0], frames[2]]
    assert result.dropped == [(3, frames[1])]


def test_busy_lane_is_reported():
    result = simulate_masks([0x7FFFFF] * 4, lanes=2)
    assert not result.ok
    assert result.violations[0].kind == "lane busy"
    assert result.violations[0].frame == 2


def test_lane_is_busy_at_its_own_write_edge():
    dense = mask_frame(0x7FFFFF)
    late = simulate([(0, dense), (30, dense)], lanes=1)
    assert late.ok and late.frames[0].rob_write == 33 and late.frames[1].dispatch == 34
    early = simulate([(0, dense), (29, dense)], lanes=1)
    assert [violation.kind for violation in early.violations] == ["lane busy"]


def test_every_check_can_fire():
    masks = [0x7FFFFF, 0, 0x1, 0x2, 0x4, 0x8]
    result = simulate_masks(masks, lanes=2, stop_on_violation=False)
    kinds = {violation.kind for violation in result.violations}
    assert {"lane busy", "age order", "entry overwritten"} <= kinds


def test_order_check_fires_on_swapped_outputs():
    result = simulate_masks([0x1, 0x2, 0x4])
    assert smd_cycle.order_violations(result.frames) == []
    result.frames[1].output, result.frames[2].output = result.frames[2].output, result.frames[1].output
    assert [violation.kind for violation in smd_cycle.order_violations(result.frames)] == ["order"]


def test_drained_stream_has_every_output():
    result = simulate_masks(WITNESS * 4, 12)
    assert all(record.output is not None for record in result.frames)
    assert result.frames[-1].output < result.last_edge + 1
