# Trie walk against direct search

import random

import pytest

from coati_model import compile_trie, direct_matches, run_top, walk_matches
from coati_model.patterns import random_pattern_set
from coati_model.stream import packet_stream, round_robin

from helpers import TABLE, configured


@pytest.mark.parametrize("seed", range(8))
def test_walk_equals_direct_search(seed):
    rng = random.Random(seed)
    alphabet = b"abcd"[:rng.randint(2, 4)]
    patterns = random_pattern_set(rng, alphabet, rng.randint(5, 120))
    tables = compile_trie(patterns, TABLE)
    for _ in range(30):
        data = bytes(rng.choice(alphabet + b"z") for _ in range(rng.randint(1, 60)))
        assert walk_matches(tables, data) == direct_matches(patterns, data)


@pytest.mark.parametrize("seed", range(4))
def test_top_records_equal_direct_search(seed):
    rng = random.Random(100 + seed)
    alphabet = b"xyz"
    patterns = random_pattern_set(rng, alphabet, 80)
    _, beats = configured(patterns)
    packets = {lane: [bytes(rng.choice(alphabet) for _ in range(rng.randint(1, 40)))
                      for _ in range(rng.randint(0, 12))] for lane in range(8)}
    beats += round_robin({lane: packet_stream(packets[lane]) for lane in packets},
                         width=lambda lane: rng.randint(1, 8))
    result = run_top(beats)

    expected = []
    for lane in range(8):
        for seq, data in enumerate(packets[lane]):
            for end, length, pattern_id in direct_matches(patterns, data):
                expected.append((lane, seq, end, TABLE[pattern_id], length))
    found = [(record.lane, record.seq, record.offset, record.entry, record.length)
             for record in result.all_records()]
    assert sorted(found) == sorted(expected)
    assert len(found) > 0


def test_nested_patterns_share_one_byte():
    patterns = [(b"a" * length, length) for length in range(1, 10)]
    tables = compile_trie(patterns, TABLE)
    found = walk_matches(tables, b"aaaaaaaaa")
    assert [(end, length) for end, length, _ in found if end == 8] == [(8, length) for length in range(1, 10)]
