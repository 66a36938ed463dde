# Partition model tests

from coati_model import (EVENT_END, EVENT_FENCE, EVENT_RESET, EVENT_SHORT_FENCE, EVENT_SHORT_RESET, LaneByte,
                         PartitionModel, compile_trie, partition_writes)

from helpers import TABLE

PATTERNS = [(b"a" * length, length) for length in range(1, 6)] + [(b"abcdefghi", 9), (b"xyz", 12)]


def lane_bytes(text, lasts=(), event=0):
    items = [LaneByte(byte, index in lasts) for index, byte in enumerate(text)]
    if items:
        items[0].event = event
    return items


def end():
    return [LaneByte(event=EVENT_END)]


def run(lane0, lane1, groups=None):
    if groups is None:
        groups = [partition_writes(compile_trie(PATTERNS, TABLE))]
    return PartitionModel(groups).run([lane0 + end(), lane1 + end()])


def test_nested_bundle():
    lanes = run(lane_bytes(b"aaaaaa", lasts=[5]), lane_bytes(b"q", lasts=[0]))
    bundles = lanes[0].bundles
    assert [sorted(bundle.pattern_ids) for bundle in bundles] == [
        [1], [1, 2], [1, 2, 3], [1, 2, 3, 4], [1, 2, 3, 4, 5], [1, 2, 3, 4, 5]]
    assert bundles[4].field() >> 55 & 0x1F == 0x1F
    assert lanes[1].bundles == []


def test_handoff_fields():
    lanes = run(lane_bytes(b"q"), lane_bytes(b"zabcdefghij", lasts=[10]))
    (walk,) = lanes[1].handoffs
    assert (walk.gathered, walk.offset, walk.seq, walk.lane) == (b"ghi", 6, 0, 1)
    assert walk.field() >> 32 & 3 == 3
    assert walk.field() >> 8 & 0xFFFFFF == int.from_bytes(b"ghi", "little")


def test_handoff_at_packet_end_and_fence():
    tables = compile_trie(PATTERNS, TABLE)
    groups = [partition_writes(tables), partition_writes(tables)]
    lane0 = lane_bytes(b"abcdefg", lasts=[6]) + lane_bytes(b"abcdefgh") + lane_bytes(b"q", event=EVENT_FENCE)
    lane1 = lane_bytes(b"q") + lane_bytes(b"q", lasts=[0], event=EVENT_FENCE)
    lanes = run(lane0, lane1, groups)
    assert [(walk.gathered, walk.seq) for walk in lanes[0].handoffs] == [(b"g", 0), (b"gh", 1)]
    assert [bundle.seq for bundle in lanes[1].bundles] == []


def test_reset_restarts_counters_and_drops_waiting_walks():
    lane0 = (lane_bytes(b"a", lasts=[0]) + lane_bytes(b"abcdefg")
             + lane_bytes(b"aa", lasts=[1], event=EVENT_RESET))
    lane1 = lane_bytes(b"q") + lane_bytes(b"q", event=EVENT_RESET)
    lanes = run(lane0, lane1)
    assert lanes[0].handoffs == []
    assert [(bundle.seq, bundle.offset, bundle.segment, bundle.optional) for bundle in lanes[0].bundles] == [
        (0, 0, 0, True), (1, 0, 0, True), (0, 0, 1, False), (0, 1, 1, False)]


def test_short_fence_ends_packet_and_keeps_tables():
    lane0 = lane_bytes(b"abcdefg") + lane_bytes(b"aa", lasts=[1], event=EVENT_SHORT_FENCE)
    lane1 = lane_bytes(b"q") + lane_bytes(b"q", lasts=[0], event=EVENT_SHORT_FENCE)
    lanes = run(lane0, lane1)
    assert [(walk.gathered, walk.seq) for walk in lanes[0].handoffs] == [(b"g", 0)]
    assert [(bundle.seq, bundle.offset) for bundle in lanes[0].bundles] == [(0, 0), (1, 0), (1, 1)]


def test_short_reset_acts_as_reset():
    lane0 = (lane_bytes(b"a", lasts=[0]) + lane_bytes(b"abcdefg")
             + lane_bytes(b"aa", lasts=[1], event=EVENT_SHORT_RESET))
    lane1 = lane_bytes(b"q") + lane_bytes(b"q", event=EVENT_SHORT_RESET)
    lanes = run(lane0, lane1)
    assert lanes[0].handoffs == []
    assert [(bundle.seq, bundle.offset, bundle.segment) for bundle in lanes[0].bundles] == [
        (0, 0, 0), (1, 0, 0), (0, 0, 1), (0, 1, 1)]
