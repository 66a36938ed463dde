# Full-load workload tests

import random

import pytest

from coati_model import LOCAL_LEVELS, TOTAL_LEVELS, direct_matches, walk_matches
from coati_model.walk import WalkStats, deep_walk, scan_packet

import gen_cases


@pytest.fixture(scope="module")
def design():
    return gen_cases.Workload(seed=11)


def period_walks(design):
    """Reads per level and records of the walks that start at each phase of one period."""
    data = design.cyclic(0, design.PERIOD + TOTAL_LEVELS)
    stats = WalkStats()
    matches, handoffs = scan_packet(design.tables, data, ended=True, stats=stats)
    deep = [walk for walk in handoffs if walk.start < design.PERIOD]
    records = [match for match in matches if match.end - match.length + 1 < design.PERIOD]
    records += [found for walk in deep for found in deep_walk(design.tables, walk, stats)]
    return stats, deep, records


def test_every_byte_value_once(design):
    assert sorted(design.period) == list(range(256))


def test_every_level_full(design):
    assert design.tables.node_counts[1:] == [256] * TOTAL_LEVELS


def test_every_walk_reaches_level_5(design):
    stats, _, _ = period_walks(design)
    length = design.PERIOD + TOTAL_LEVELS
    assert stats.reads[:LOCAL_LEVELS + 1] == [length] + [length + 1 - level for level in range(1, LOCAL_LEVELS + 1)]


def test_one_survivor_in_eight_reaches_level_9(design):
    stats, deep, _ = period_walks(design)
    assert sorted(walk.start % 8 for walk in deep) == [design.SURVIVOR_PHASE] * (design.PERIOD // 8)
    assert stats.reads[LOCAL_LEVELS + 1:] == [len(deep)] * (TOTAL_LEVELS - LOCAL_LEVELS)


def test_records_within_egress(design):
    _, _, records = period_walks(design)
    per_cycle = 8 * len(records) / design.PERIOD
    assert 0.55 <= per_cycle <= 0.65


def test_walks_agree_with_direct_search(design):
    data = design.lane_stream(3, 1000)
    assert walk_matches(design.tables, data) == direct_matches(design.patterns, data)


def test_bits_change_in_half_the_steps(design):
    for step, classes in gen_cases.TOGGLE_STEPS:
        counts = gen_cases.toggle_counts(design.period, step, classes)
        assert gen_cases.toggle_shortfall(counts, classes, design.PERIOD) == 0, step


def test_letter_payload_falls_short():
    rng = random.Random(11)
    period = bytes(rng.choice(b"abc") for _ in range(64))
    counts = gen_cases.toggle_counts(period, 1, 1)
    assert gen_cases.toggle_shortfall(counts, 1, len(period)) > 0
