# Occupancy search tests

import random
import re
from pathlib import Path

from model import search_occupancy, smd_cycle, smd_model

ROOT = Path(__file__).resolve().parents[2]
WORST_STREAM = ROOT / "tests" / "cases" / "model_worst_stream.memh"


def test_short_search_runs():
    summary = search_occupancy.search(12, seed=3, length=12, climbs=2, iterations=40, gap_climbs=1,
                                      loss_climbs=1, time_limit=20.0, downhill=0.02)
    assert summary["violations"] == []
    assert 29 <= summary["worst_occupancy"] <= 48
    assert summary["most_losses"]["losses"] >= 17
    assert not summary["cut_short"]


def test_search_fails_with_too_few_lanes():
    summary = search_occupancy.search(8, seed=3, length=12, climbs=2, iterations=40, gap_climbs=1,
                                      loss_climbs=1, time_limit=20.0, downhill=0.02)
    assert summary["violations"] and summary["violations"][0].startswith("lane ")
    assert search_occupancy.failures([summary], []) == [summary]


def test_search_cut_short_fails():
    summary = search_occupancy.search(12, seed=3, length=12, climbs=2, iterations=40, gap_climbs=1,
                                      loss_climbs=1, time_limit=0.0, downhill=0.02)
    assert summary["cut_short"]
    assert search_occupancy.failures([summary], []) == [summary]


def test_spread_weight_keeps_masks_in_bound():
    rng = random.Random(2)
    masks = [search_occupancy.legal(rng.getrandbits(24), rng) for _ in range(50)] + [0, 0x7FFFFF]
    for mask, frame in zip(masks, search_occupancy.spread_weight(masks, random.Random(4))):
        values = smd_model.ring_values(frame)
        assert smd_model.nonzero_mask(frame) == mask
        assert sum(values) <= 23


def test_worst_stream_file():
    lines = WORST_STREAM.read_text().splitlines()
    header = re.match(r"// model/search_occupancy\.py .*worst lane occupancy (\d+) cycles", lines[0])
    assert header, lines[0]
    claimed = int(header.group(1))
    frames = smd_model.read_memh(WORST_STREAM)
    assert all(re.fullmatch(r"[0-9a-f]{12}", line) for line in lines[1:])
    assert len(frames) == len(lines) - 1
    for lanes in (12, 16, 20):
        result = smd_cycle.simulate(smd_cycle.spaced(frames), lanes)
        assert result.ok, result.violations
        assert max(record.occupancy for record in result.frames) == claimed
        assert claimed <= 4 * lanes
        for record in result.frames:
            assert not record.overflow
            assert record.index == smd_model.frame_index(record.frame, 23)[1]
