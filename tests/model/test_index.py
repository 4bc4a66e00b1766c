# Shell index tests

import itertools
import random

import pytest

from model import smd_model
from model.smd_model import N


def test_count_of_in_bound_frames():
    assert N(24, 23) == 3_034_687_817_460


def test_largest_entry():
    table = smd_model.standard_table()
    largest = max(table[p][r][v] for p in range(24) for r in range(24) for v in range(1, 4))
    assert largest == 2_744_179_156_984
    assert table[0][23][3] == largest


def test_every_sum_fits_entry_width():
    assert N(24, 23) < 1 << smd_model.ENTRY_BITS


def test_small_counts():
    assert N(0, 0) == 1
    assert N(0, -1) == 0
    assert N(3, -1) == 0
    assert [N(1, w) for w in range(6)] == [1, 2, 3, 4, 4, 4]
    assert N(5, 15) == 4 ** 5
    assert N(2, 2) == 6


def brute_force_ranks(rings, bound):
    in_bound = [values for values in itertools.product(range(4), repeat=rings) if sum(values) <= bound]
    return {values: rank for rank, values in enumerate(in_bound)}


@pytest.mark.parametrize("rings", range(1, 7))
def test_index_is_rank_on_short_frames(rings):
    max_bound = 3 * rings
    table = smd_model.build_table(rings, max_bound)
    for bound in range(max_bound + 1):
        ranks = brute_force_ranks(rings, bound)
        for values in itertools.product(range(4), repeat=rings):
            overflow, index = smd_model.shell_index(list(values), bound, table)
            if values in ranks:
                assert (overflow, index) == (False, ranks[values]), (values, bound)
            else:
                assert (overflow, index) == (True, 0), (values, bound)


def in_bound_frames(rings, bound):
    """All in-bound ring value lists in lexicographic order, ring 0 first."""
    if rings == 0:
        yield []
        return
    for value in range(min(3, bound) + 1):
        for rest in in_bound_frames(rings - 1, bound - value):
            yield [value] + rest


@pytest.mark.parametrize("bound", range(4))
def test_index_is_rank_on_full_frames_at_low_bound(bound):
    count = 0
    for rank, values in enumerate(in_bound_frames(24, bound)):
        frame = smd_model.frame_from_values(values)
        assert smd_model.frame_index(frame, bound) == (False, rank)
        count += 1
    assert count == N(24, bound)


def test_first_and_last_in_bound_frames():
    for bound in range(24):
        assert smd_model.frame_index(0, bound) == (False, 0)
        values = []
        left = bound
        for _ in range(24):
            values.append(min(3, left))
            left -= values[-1]
        frame = smd_model.frame_from_values(values)
        assert smd_model.frame_index(frame, bound) == (False, N(24, bound) - 1)


def test_random_frames_keep_lexicographic_order():
    rng = random.Random(5)
    for bound in (7, 15, 23):
        frames = []
        while len(frames) < 300:
            values = [rng.choice((0, 0, 0, 1, 1, 2, 3)) for _ in range(24)]
            if sum(values) <= bound:
                frames.append(values)
        frames.sort()
        indices = [smd_model.frame_index(smd_model.frame_from_values(values), bound)[1] for values in frames]
        assert indices == sorted(indices)
        assert indices[-1] < N(24, bound)


def test_overflow_frames_read_nothing():
    frame = smd_model.frame_from_values([1] * 24)
    assert smd_model.frame_index(frame, 23) == (True, 0)
    assert smd_model.lookups(frame, 23) == []
    assert smd_model.frame_index(1 << 46, 0) == (True, 0)
    assert smd_model.frame_index(3, 2) == (True, 0)
    assert smd_model.frame_index(3, 3) == (False, N(23, 3) + N(23, 2) + N(23, 1))


def test_ring_zero_is_most_significant():
    assert smd_model.ring_values(0x3) == [3] + [0] * 23
    assert smd_model.ring_values(1 << 46) == [0] * 23 + [1]
    low = smd_model.frame_index(1 << 46, 23)[1]
    high = smd_model.frame_index(1, 23)[1]
    assert low == 1
    assert high == N(23, 23)


def test_bound_outside_range_is_refused():
    with pytest.raises(ValueError):
        smd_model.frame_index(0, 24)
