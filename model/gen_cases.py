#!/usr/bin/env python3
# Testbench case generator

import argparse
import itertools
import os
import pathlib
import random
import shutil
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from coati_model import (EVENT_CORE_RESET, EVENT_DRAIN, EVENT_EGRESS_RESET, EVENT_END, EVENT_FENCE, EVENT_RESET,
                         EVENT_SHORT_FENCE, EVENT_SHORT_RESET, EVENT_TIMED_CORE_RESET, LOCAL_LEVELS, MARKER_ENTRY,
                         TABLE_LANE_ENABLE, TABLE_PATTERN, TABLE_ROOT, LaneByte, PartitionModel, compile_trie,
                         config_packets, decode_node, image_writes, lane_enable_packet, node_word,
                         partition_writes, run_top, walk_matches)
from coati_model.config import packet_beats
from coati_model.casefiles import write_counts, write_hex
from coati_model.patterns import entry_table, random_pattern_set
from coati_model.stream import packet_stream, payload_beat, round_robin

ROOT = pathlib.Path(__file__).resolve().parent.parent


# Pattern sets

def numbered(texts, rng, first_id=0):
    """Give each pattern a distinct ID from a shuffled block starting at first_id."""
    texts = sorted(set(texts))
    ids = list(range(first_id, first_id + len(texts)))
    rng.shuffle(ids)
    return list(zip(texts, ids))


# Steps between the byte pairs that one register holds in turn, with the
# number of residue classes of the first byte's position that count apart:
# a lane's byte registers (1), a feeder's four beat slots (32 bytes, one
# class per slot and byte lane) and the ingress beat registers (32 bytes
# from lane to lane, 40 from lane 7 to lane 0, one class per byte lane).
TOGGLE_STEPS = ((1, 1), (32, 32), (40, 8))


def toggle_counts(period, step, classes):
    """Changes of each bit between bytes step apart, per residue class of the first position."""
    counts = [[0] * 8 for _ in range(classes)]
    for position, byte in enumerate(period):
        change = byte ^ period[(position + step) % len(period)]
        for bit in range(8):
            counts[position % classes][bit] += change >> bit & 1
    return counts


def toggle_shortfall(counts, classes, size):
    half = size // classes // 2
    return sum(max(0, half - count) for row in counts for count in row)


def toggling_period(rng, size=256):
    """A cyclic order of all byte values in which every bit changes in at least half of the steps.

    That holds for every step in TOGGLE_STEPS and every residue class. Random
    swaps that never raise the shortfall reach it in a few thousand tries.
    """
    period = list(range(size))
    rng.shuffle(period)
    counts = {step: toggle_counts(period, step, classes) for step, classes in TOGGLE_STEPS}

    def shortfall():
        return sum(toggle_shortfall(counts[step], classes, size) for step, classes in TOGGLE_STEPS)

    def account(positions, sign):
        for step, classes in TOGGLE_STEPS:
            starts = {(position - offset) % size for position in positions for offset in (0, step)}
            for start in starts:
                change = period[start] ^ period[(start + step) % size]
                for bit in range(8):
                    counts[step][start % classes][bit] += sign * (change >> bit & 1)

    missing = shortfall()
    for _ in range(200000):
        if missing == 0:
            return bytes(period)
        first, second = rng.randrange(size), rng.randrange(size)
        account((first, second), -1)
        period[first], period[second] = period[second], period[first]
        account((first, second), 1)
        trial = shortfall()
        if trial <= missing:
            missing = trial
        else:
            account((first, second), -1)
            period[first], period[second] = period[second], period[first]
            account((first, second), 1)
    raise RuntimeError("no toggling period found")


class Workload:
    """Full-load pattern set and payload.

    The payload is one cyclic order of all 256 byte values, and lane k starts
    it at byte 32k. Every window of the period is a node at levels 1 to 5, so
    every walk reaches level 5. The windows at phases 5, 13, 21 and so on have
    a level 5 child and a path down to level 9, so each lane hands off one
    walk in eight, and the lanes' hand-offs fall in different cycles. Every
    other window ends in a label that its next byte never matches, with a
    path below it that no walk takes, so every deep level holds 256 nodes.

    A survivor's level 9 node ends a 9-byte pattern. The survivors that are to
    make no record at level 9 have that node written without its match flag,
    a word that no compiled set holds, because a walk at level 9 only reads its
    node and would otherwise report on every walk. Records then come from four
    local nodes and 16 deep ones per period, about 0.6 a cycle over eight lanes.

    The phases in extra_survivors survive level 5 as well. The engine's
    random-payload and idle runs load the tables of the default set, since
    an engine in service has nearly every root entry valid.
    """

    PERIOD = 256
    LANE_SPACING = 32
    SURVIVOR_PHASE = 5
    DEEP_FATES = [6, 0, 7, 0, 8, 0, 9, 0]
    LOCAL_FATES = {2: 2, 66: 3, 130: 4, 194: 5}

    def __init__(self, seed, extra_survivors=()):
        rng = random.Random(seed)
        self.period = toggling_period(rng, self.PERIOD)
        texts = []
        silent = []
        for phase in range(self.PERIOD):
            window = self.cyclic(phase, 9)
            if phase % 8 == self.SURVIVOR_PHASE or phase in extra_survivors:
                texts.append(window)
                fate = self.DEEP_FATES[phase // 8 % len(self.DEEP_FATES)]
                if fate == 9:
                    continue
                silent.append(window)
                if fate:
                    texts.append(window[:fate])
            else:
                label = rng.choice([byte for byte in range(256) if byte != window[5]])
                texts.append(window[:5] + bytes([label] + [rng.getrandbits(8) for _ in range(3)]))
                if phase in self.LOCAL_FATES:
                    texts.append(window[:self.LOCAL_FATES[phase]])
        numbers = numbered(texts, rng)
        self.table = entry_table(rng)
        self.tables = compile_trie(numbers, self.table)

        # clear the match flag of the silent level 9 nodes
        for window in silent:
            self.tables.levels[9][self.tables.node_index[window]] = 0
        self.patterns = [(text, pattern_id) for text, pattern_id in numbers if text not in silent]

    def cyclic(self, phase, length):
        return bytes(self.period[(phase + k) % self.PERIOD] for k in range(length))

    def lane_stream(self, lane, length):
        return self.cyclic(self.LANE_SPACING * lane, length)


def cut_packets(rng, data, low, high, avoid_multiple=8):
    """Cut data into packets of low to high bytes, none a multiple of avoid_multiple long."""
    for _ in range(1000):
        lengths = []
        remaining = len(data)
        while remaining > high:
            length = rng.randint(low, high)
            while length % avoid_multiple == 0:
                length = rng.randint(low, high)
            lengths.append(length)
            remaining -= length
        lengths.append(remaining)
        if remaining >= 1 and remaining % avoid_multiple != 0:
            packets = []
            position = 0
            for length in lengths:
                packets.append(data[position:position + length])
                position += length
            return packets
    raise RuntimeError("cannot cut packets")


def random_packets(rng, alphabet, count, low, high):
    return [bytes(rng.choice(alphabet) for _ in range(rng.randint(low, high))) for _ in range(count)]


def filler(rng, alphabet, length, patterns):
    """Random bytes that hold no pattern of the set."""
    text = bytearray()
    while len(text) < length:
        candidate = text + bytes([rng.choice(alphabet)])
        if not any(candidate.endswith(pattern) for pattern, _ in patterns):
            text = candidate
    return bytes(text)


def mixed_set(rng, count=120):
    """Random patterns of 3 to 9 bytes over "abcd", for payload over "abcdef"."""
    return random_pattern_set(rng, b"abcd", count, min_length=3)


def limits_set(rng, three=40, two=20):
    """Every level from 1 to 9 holds 256 nodes, so the root table is full and node indices use every bit.

    Below level 1 each level keeps 256 nodes, so every node that gets three or
    two children is paid for by leaves, which end patterns. A 5-byte pattern
    takes ID 2047, so it shows in a partition's report bundle too.
    """
    prefixes = [[], [bytes([byte]) for byte in range(256)]]
    leaves = []
    for _ in range(2, 10):
        parents = prefixes[-1]
        widths = [3] * three + [2] * two + [0] * (2 * three + two)
        widths += [1] * (len(parents) - len(widths))
        rng.shuffle(widths)
        layer = []
        for parent, width in zip(parents, widths):
            if width == 0:
                leaves.append(parent)
            layer.extend(parent + bytes([label]) for label in sorted(rng.sample(range(256), width)))
        prefixes.append(layer)
    texts = set(leaves) | set(prefixes[9])
    for level in range(1, 9):
        texts.update(prefix for prefix in prefixes[level] if rng.random() < 0.08)
    highest = rng.choice(prefixes[5])
    texts.discard(highest)
    texts = sorted(texts)
    ids = list(range(2047 - len(texts), 2047))
    rng.shuffle(ids)
    return list(zip(texts, ids)) + [(highest, 2047)]


def limits_payload(rng, patterns, packets, long_share=0.7):
    """Packets of pattern texts and random bytes, with every byte value in the first one."""
    texts = [text for text, _ in patterns]
    long_texts = [text for text in texts if len(text) == 9]
    highest = next(text for text, pattern_id in patterns if pattern_id == 2047)
    every_byte = list(range(256))
    rng.shuffle(every_byte)
    result = [highest + bytes(every_byte)]
    for _ in range(packets - 1):
        packet = bytearray()
        for _ in range(rng.randint(1, 4)):
            packet += rng.choice(long_texts if rng.random() < long_share else texts)
            packet += bytes(rng.getrandbits(8) for _ in range(rng.randint(0, 6)))
        result.append(bytes(packet))
    return result


def limits_tables(rng):
    patterns = limits_set(rng)
    table = entry_table(rng)
    table[2047] = (1 << 39) - 2
    tables = compile_trie(patterns, table)
    full_levels = [level for level in range(1, 10) if tables.node_counts[level] == 256]
    three = [sum(1 for word in tables.levels[level] if word >> 48 & 7 == 7) for level in range(1, 9)]
    print(f"  limits: full levels {full_levels}, nodes with three children per level {three}, "
          f"{len(patterns)} patterns, IDs {min(pattern_id for _, pattern_id in patterns)} to 2047")
    return patterns, tables


# Partition cases

class LaneFiles:
    """Builds the two lane files of a partition run with their shared events."""

    def __init__(self):
        self.lanes = [[], []]
        self.pending = [None, None]

    def packets(self, lane, packets, gaps=None):
        for packet in packets:
            for index, byte in enumerate(packet):
                item = LaneByte(byte, index == len(packet) - 1)
                if gaps is not None:
                    item.gap = gaps()
                self.add(lane, item)

    def add(self, lane, item):
        if self.pending[lane] is not None:
            item.event = self.pending[lane]
            self.pending[lane] = None
        self.lanes[lane].append(item)

    def unfinished(self, lane, data):
        """Bytes of a packet that is not ended here."""
        for byte in data:
            self.add(lane, LaneByte(byte))

    def event(self, kind):
        if self.pending != [None, None]:
            raise ValueError("two events without a byte between them")
        self.pending = [kind, kind]

    def finish(self):
        if self.pending != [None, None]:
            raise ValueError("an event has no byte after it")
        return [lane + [LaneByte(event=EVENT_END)] for lane in self.lanes]


def write_matcher(out, name, groups, lanes):
    results = PartitionModel(groups).run(lanes)
    folder = out / f"matcher_{name}"
    folder.mkdir(parents=True)
    config = [data | address << 64 | table << 72 | group << 76
              for group, writes in enumerate(groups) for table, address, data in writes]
    write_hex(folder / "config.hex", 80, config)
    for lane in range(2):
        if any(item.gap > 255 for item in lanes[lane]):
            raise ValueError(f"{name}: gap over 255")
        if any(walk.segment > 7 for walk in results[lane].handoffs):
            raise ValueError(f"{name}: more than 8 segments")
        write_hex(folder / f"lane{lane}.hex", 24, [item.encode() for item in lanes[lane]])
        write_hex(folder / f"reports{lane}.hex", 96, [bundle.encode() for bundle in results[lane].bundles])
        write_hex(folder / f"handoff{lane}.hex", 64, [walk.encode() for walk in results[lane].handoffs])
    write_counts(folder, [len(config), len(lanes[0]), len(lanes[1]), len(results[0].bundles),
                          len(results[1].bundles), len(results[0].handoffs), len(results[1].handoffs),
                          len(groups)])

    # report sizes and rates
    cycles = max(result.bytes for result in results)
    handoffs = sum(len(result.handoffs) for result in results)
    bundles = sum(len(result.bundles) for result in results)
    optional = sum(item.optional for result in results for item in result.bundles + result.handoffs)
    print(f"matcher_{name}: {len(config)} writes in {len(groups)} groups, "
          f"bytes {results[0].bytes}+{results[1].bytes}, packets {results[0].packets}+{results[1].packets}, "
          f"bundles {len(results[0].bundles)}+{len(results[1].bundles)}, "
          f"hand-offs {len(results[0].handoffs)}+{len(results[1].handoffs)}, optional {optional}")
    return results, cycles, handoffs, bundles


def matcher_workload(out):
    # A copy in the engine waits for the arbiter and drives the top's wires,
    # while the bench takes every walk at once into the constraints' load.
    # Four more survivors per period keep this run as heavy as any copy.
    design = Workload(seed=11, extra_survivors=range(1, Workload.PERIOD, 64))
    rng = random.Random(12)
    files = LaneFiles()
    for lane in range(2):
        files.packets(lane, cut_packets(rng, design.lane_stream(lane, 2496), 97, 383))
    lanes = files.finish()

    # start lane 1 a cycle after lane 0, as the engine's beat order does
    lanes[1][0].gap = 1
    results, cycles, handoffs, bundles = write_matcher(out, "workload", [partition_writes(design.tables)], lanes)
    level5 = sum(result.stats.reads[5] for result in results) / 2
    print(f"  per lane and cycle: {level5 / cycles:.3f} walks reach level 5, "
          f"{handoffs / 2 / cycles:.3f} hand-offs, {bundles / 2 / cycles:.3f} bundles")


def matcher_nested(out):
    rng = random.Random(21)
    patterns = numbered([b"a" * length for length in range(1, 6)] + [b"abc", b"bc", b"c", b"ca"], rng)
    tables = compile_trie(patterns, entry_table(rng))
    files = LaneFiles()
    for lane in range(2):
        packets = []
        for _ in range(24):
            packet = bytearray()
            while len(packet) < rng.randint(20, 100):
                packet += b"a" * rng.randint(1, 30)
                packet += bytes(rng.choice(b"bcxq") for _ in range(rng.randint(1, 3)))
            packets.append(bytes(packet))
        gaps = (lambda: 0) if lane == 0 else (lambda: rng.choice([0] * 12 + [1, 2, 5]))
        files.packets(lane, packets, gaps)
    write_matcher(out, "nested", [partition_writes(tables)], files.finish())


def matcher_contention(out):
    rng = random.Random(31)
    texts = [bytes(letters) for letters in itertools.product(b"ab", repeat=7)] + [b"abab", b"bbb", b"ba"]
    tables = compile_trie(numbered(texts, rng), entry_table(rng))
    files = LaneFiles()
    for lane in range(2):
        files.packets(lane, random_packets(rng, b"ab", 30, 10, 80))
    write_matcher(out, "contention", [partition_writes(tables)], files.finish())


def matcher_lastbyte(out):
    rng = random.Random(41)
    patterns = numbered([b"exe", b".exe", b"abc", b"def", b"cd", b"abcdef"], rng)
    tables = compile_trie(patterns, entry_table(rng))
    files = LaneFiles()

    # lane 0: gaps inside "abc|def", last packet ends in ".exe"
    gaps = {3: 40, 4: 1, 6: 17}
    packet = b"xxabcdefxx"
    for index, byte in enumerate(packet):
        files.add(0, LaneByte(byte, index == len(packet) - 1, gap=gaps.get(index, 0)))
    files.packets(0, [b"GET /a/b/c.exe", b"qqq"])
    files.packets(0, [b"setup.exe"], gaps=lambda: 3)
    files.packets(0, [b"run.exe"])

    # lane 1: a match on a packet's last byte before a long gap, last packet ends in "abcdef"
    files.packets(1, [b"zzzabc"])
    files.add(1, LaneByte(ord("q"), gap=200))
    files.unfinished(1, b"ab")
    files.add(1, LaneByte(ord("c"), True, gap=60))
    files.unfinished(1, b"qqabcde")
    files.add(1, LaneByte(ord("f"), True, gap=30))
    write_matcher(out, "lastbyte", [partition_writes(tables)], files.finish())


def matcher_isolated(out):
    rng = random.Random(51)
    patterns = numbered([b"abc", b"xyzuvwst", b"k", b"mno"], rng)
    tables = compile_trie(patterns, entry_table(rng))
    files = LaneFiles()
    for lane in range(2):
        packets = []
        for text in (b"abcq", b"xyzuvwst", b"k", b"mno", b"abc"):
            packets.append(filler(rng, b"abxymn", 5, patterns) + text
                           + filler(rng, b"abxymnuvz", 300, patterns))
        if lane == 1:
            packets.reverse()
        files.packets(lane, packets)
    write_matcher(out, "isolated", [partition_writes(tables)], files.finish())


def matcher_handoff_bp(out):
    rng = random.Random(61)
    patterns = numbered([b"a" * length for length in range(1, 6)] + [b"a" * 9], rng)
    tables = compile_trie(patterns, entry_table(rng))
    files = LaneFiles()
    for lane in range(2):
        files.packets(lane, [b"a" * rng.randint(150, 250) for _ in range(5)])
    write_matcher(out, "handoff_bp", [partition_writes(tables)], files.finish())


def matcher_packet_ends(out):
    rng = random.Random(71)
    patterns = numbered([b"abcdef", b"abcdefg", b"abcdefghi", b"cde"], rng)
    tables = compile_trie(patterns, entry_table(rng))
    files = LaneFiles()

    # walks that end 0, 1, 2, 3 and more bytes after the level 5 hit
    files.packets(0, [b"zzabcdef", b"zabcdefg", b"abcdefgh", b"zzabcdefghi", b"abcdefghiz"])

    # packet A ends on "abcdef", the next packet's first byte follows, then a long gap
    files.packets(0, [b"qqabcdef"])
    files.add(0, LaneByte(ord("g")))
    files.add(0, LaneByte(ord("h"), gap=250))
    files.packets(0, [b"ij", b"abcdef"])

    # lane 1: gaps inside the gathered bytes
    files.packets(1, [b"abcdef"])
    packet = b"xabcdefghi"
    for index, byte in enumerate(packet):
        files.add(1, LaneByte(byte, index == len(packet) - 1, gap={7: 30, 8: 5, 9: 90}.get(index, 0)))
    files.packets(1, [b"abcdefg", b"abcdefgh"])
    files.add(1, LaneByte(ord("z"), True, gap=120))

    # A one-cycle fence ends packets whose walks wait in the gather stages,
    # and the next packet follows at once, so an unended walk would take its bytes.
    for waiting in (b"zabcdef", b"abcdefg", b"qabcdefgh"):
        for lane in range(2):
            files.unfinished(lane, waiting)
        files.event(EVENT_SHORT_FENCE)
        for lane in range(2):
            files.packets(lane, [b"ghixyz"])
    write_matcher(out, "packet_ends", [partition_writes(tables)], files.finish())


def matcher_random(out):
    rng = random.Random(81)
    patterns = random_pattern_set(rng, b"abcd", 200)
    tables = compile_trie(patterns, entry_table(rng))
    files = LaneFiles()
    for lane in range(2):
        packets = random_packets(rng, b"abcde", 30, 1, 100)
        files.packets(lane, packets, gaps=lambda: rng.choice([0] * 20 + [1, 2, 3, 9, 20]))
    write_matcher(out, "random", [partition_writes(tables)], files.finish())


def matcher_fence(out):
    rng = random.Random(91)
    # "dcba" would match only across the fence that cuts lane 0's packet
    sets = [random_pattern_set(rng, b"abcd", 80, min_length=2, required=[b"dcba", b"cb"] if group else [])
            for group in range(3)]
    table = entry_table(rng)
    groups = [partition_writes(compile_trie(patterns, table)) for patterns in sets]
    files = LaneFiles()
    for lane in range(2):
        files.packets(lane, random_packets(rng, b"abcde", 8, 5, 60))
    files.event(EVENT_FENCE)
    for lane in range(2):
        files.packets(lane, random_packets(rng, b"abcde", 8, 5, 60))
    files.unfinished(0, b"xxdc")
    files.event(EVENT_FENCE)
    files.packets(0, [b"ba" + bytes(rng.choice(b"abcde") for _ in range(30))])
    files.packets(1, random_packets(rng, b"abcde", 1, 5, 60))
    for lane in range(2):
        files.packets(lane, random_packets(rng, b"abcde", 8, 5, 60))
    write_matcher(out, "fence", groups, files.finish())


def matcher_reset(out):
    rng = random.Random(101)
    patterns = random_pattern_set(rng, b"abcd", 120, min_length=2)
    tables = compile_trie(patterns, entry_table(rng))
    files = LaneFiles()
    for cut_lanes in ((0,), (0, 1), ()):
        for lane in range(2):
            files.packets(lane, random_packets(rng, b"abcde", 6, 10, 60))
        for lane in cut_lanes:
            files.unfinished(lane, bytes(rng.choice(b"abcd") for _ in range(25)))
        files.event(EVENT_RESET)

    # A one-cycle reset while each lane's walk waits in its first gather stage.
    waiting = next(text for text, _ in patterns if len(text) >= 6)[:6]
    for lane in range(2):
        files.packets(lane, random_packets(rng, b"abcde", 3, 10, 60))
        files.unfinished(lane, b"e" + waiting)
    files.event(EVENT_SHORT_RESET)
    for lane in range(2):
        files.packets(lane, random_packets(rng, b"abcde", 6, 10, 60))
    write_matcher(out, "reset", [partition_writes(tables)], files.finish())


def matcher_limits(out):
    rng = random.Random(111)
    patterns, tables = limits_tables(rng)
    files = LaneFiles()
    for lane in range(2):
        files.packets(lane, limits_payload(rng, patterns, 40), gaps=lambda: rng.choice([0] * 20 + [1, 3]))
    write_matcher(out, "limits", [partition_writes(tables)], files.finish())


# Engine top cases

def config_beats(tables, full=False):
    return [beat for packet in config_packets(image_writes(tables, full=full)) for beat in packet]


def write_sme(out, name, beats):
    result = run_top(beats)
    folder = out / f"sme_{name}"
    folder.mkdir(parents=True)
    for beat in beats:
        if beat.gap > 255:
            raise ValueError(f"{name}: gap over 255")
    records = result.all_records()
    if any(record.segment > 15 for record in records):
        raise ValueError(f"{name}: more than 16 segments")
    write_hex(folder / "ingress.hex", 96, [beat.encode() for beat in beats])
    write_hex(folder / "expected.hex", 80, [record.encode() for record in records])
    write_counts(folder, [len(beats), len(records)])

    # report sizes
    markers = sum(record.length == 0 for record in records)
    optional = sum(record.optional for record in records)
    print(f"sme_{name}: {len(beats)} beats ({result.config_beats} configuration, "
          f"{result.payload_beats} payload, {result.discarded_beats} discarded), {len(records)} records "
          f"({markers} markers, {optional} optional), packets per lane {result.lane_packets}")
    return result


def lane_streams(packets):
    return {lane: packet_stream(packets[lane]) for lane in packets if packets[lane]}


def with_event(beats, event):
    beats[0].event = event
    return beats


def sme_workload_beats(design, rng, random_bytes=False):
    packets = {}
    for lane in range(8):
        if random_bytes:
            data = bytes(rng.getrandbits(8) for _ in range(1600))
        else:
            data = design.lane_stream(lane, 1600)
        packets[lane] = cut_packets(rng, data, 97, 383)
    return config_beats(design.tables) + round_robin(lane_streams(packets))


def sme_workload(out):
    design = Workload(seed=11)
    result = write_sme(out, "workload", sme_workload_beats(design, random.Random(111)))
    cycles = 1600
    records = len(result.all_records())
    print(f"  per cycle: {result.stats.reads[5] / 8 / cycles:.3f} level 5 walks per lane, "
          f"{result.stats.handoffs / cycles:.3f} hand-offs, "
          f"deep reads {[round(result.stats.reads[level] / cycles, 3) for level in range(6, 10)]}, "
          f"{records / cycles:.3f} records")

    # report the bit changes that each register sees
    lowest = []
    for step, classes in TOGGLE_STEPS:
        counts = toggle_counts(design.period, step, classes)
        lowest.append(min(min(row) for row in counts) * classes / len(design.period))
    print(f"  lowest share of steps in which a bit changes: lane bytes {lowest[0]:.3f}, "
          f"feeder slots {lowest[1]:.3f}, ingress beats {lowest[2]:.3f} (random payload 0.5)")


def sme_random_payload(out):
    design = Workload(seed=11)
    write_sme(out, "random_payload", sme_workload_beats(design, random.Random(121), random_bytes=True))


def sme_idle(out):
    write_sme(out, "idle", config_beats(Workload(seed=11).tables))


def mixed_traffic(rng, lanes=range(8), count=6, low=20, high=90):
    packets = {lane: random_packets(rng, b"abcdef", count, low, high) for lane in lanes}
    return round_robin(lane_streams(packets), width=lambda lane: rng.choice([8] * 6 + [3, 5]))


def mixed_traffic_cut(rng, cut, lanes=range(8), count=6):
    """Traffic whose last packet in each lane of cut stays unfinished."""
    packets = {lane: random_packets(rng, b"abcdef", count, 20, 90) for lane in lanes}
    streams = lane_streams(packets)
    for lane in cut:
        streams[lane] = streams[lane] + [(rng.choice(b"abcd"), False) for _ in range(rng.randint(5, 20))]
    return round_robin(streams)


def sme_core_reset(out):
    rng = random.Random(131)
    tables = compile_trie(mixed_set(rng), entry_table(rng))
    beats = config_beats(tables) + lane_enable_packet(0xF7)
    beats += mixed_traffic_cut(rng, cut=(0, 4, 6))
    beats += with_event(mixed_traffic(rng), EVENT_CORE_RESET)
    write_sme(out, "core_reset", beats)


def sme_egress_reset(out):
    rng = random.Random(141)
    tables = compile_trie(mixed_set(rng), entry_table(rng))
    beats = config_beats(tables)
    beats += mixed_traffic_cut(rng, cut=(1, 2, 7))
    beats += with_event(mixed_traffic(rng), EVENT_EGRESS_RESET)
    write_sme(out, "egress_reset", beats)


def sme_replace(out):
    rng = random.Random(151)
    table = entry_table(rng)
    old = compile_trie(mixed_set(rng), table)
    new = compile_trie(mixed_set(rng), table)
    beats = config_beats(old)
    beats += mixed_traffic_cut(rng, cut=(2,))

    # one payload beat between the header and the first data beat
    replacement = config_beats(new)
    stray = payload_beat(5, [(byte, False) for byte in b"abcdabcd"])
    beats += replacement[:1] + [stray] + replacement[1:]
    beats += mixed_traffic(rng)

    # a header alone is a fence that writes nothing and ends unfinished packets
    beats += mixed_traffic_cut(rng, cut=(3, 6), count=2)
    beats += packet_beats(12, 0, [])
    beats += mixed_traffic(rng, count=2)
    write_sme(out, "replace", beats)


def sme_limits(out):
    rng = random.Random(161)
    patterns, tables = limits_tables(rng)
    packets = {lane: limits_payload(rng, patterns, 6) for lane in range(8)}
    beats = config_beats(tables) + round_robin(lane_streams(packets))
    write_sme(out, "limits", beats)


def sme_contention(out):
    rng = random.Random(171)
    nested = [b"g" * length for length in range(1, 6)]
    patterns = numbered([b"aaaaaa", b"aaaaaaaaa", b"aaaaaab", b"aaaaaaab", b"bbbbbbbbb", b"aab"] + nested, rng)
    tables = compile_trie(patterns, entry_table(rng))
    beats = config_beats(tables)
    for _ in range(4):
        packets = {}
        for lane in range(8):
            burst = b"a" * rng.randint(10, 30) + b"b" + b"b" * rng.randint(0, 10)
            packets[lane] = [burst + bytes(rng.choice(b"cdef") for _ in range(rng.randint(20, 60)))]
        beats += round_robin(lane_streams(packets))

    # Runs of "g" end up to five local matches on every byte, so the merge
    # holds two bundles of a lane while egress is held up.
    packets = {}
    for lane in range(8):
        packet = bytearray()
        while len(packet) < 60:
            packet += b"g" * rng.randint(3, 12) + bytes(rng.choice(b"cdef") for _ in range(rng.randint(1, 3)))
        packets[lane] = [bytes(packet)]
    beats += round_robin(lane_streams(packets))
    write_sme(out, "contention", beats)


def sme_lanes(out):
    rng = random.Random(181)
    tables = compile_trie(mixed_set(rng), entry_table(rng))
    beats = config_beats(tables)
    beats += mixed_traffic_cut(rng, cut=(2,), count=3)
    beats += lane_enable_packet(0b11011011)
    beats += mixed_traffic(rng, count=3)
    beats += lane_enable_packet(0b11111110)
    beats += mixed_traffic(rng, count=3)
    beats += lane_enable_packet(0xFF)
    beats += mixed_traffic(rng, count=3)
    write_sme(out, "lanes", beats)


def sme_wrap(out):
    rng = random.Random(191)
    patterns = numbered([b"a", b"ab", b"abc", b"bx", b"xyzab", b"abxyabxya", b"yyyyyyx", b"z" * 9], rng)
    tables = compile_trie(patterns, entry_table(rng))

    # Every lane wraps, one lane of each partition twice. The packet before
    # each wrap is a run of "y", whose walks crowd the deep levels without a
    # record, and ends in a 5-byte or a 9-byte match, whose record is the
    # last to leave before the marker.
    packets = {}
    for lane in range(8):
        count = 520 if lane in (0, 3, 5, 6) else 270
        packets[lane] = random_packets(rng, b"abxyz", count, 1, 4)
        for number, wrap in enumerate((255, 511)):
            if wrap < count:
                ending = b"z" * 9 if (lane + number) % 2 else b"xyzab"
                packets[lane][wrap] = b"y" * rng.randint(30, 40) + ending

    # A lull before each wrapping packet leaves every feeder empty while its
    # sequence number is 255.
    beats = config_beats(tables)
    for first, last in ((0, 255), (255, 511), (511, 520)):
        part = round_robin(lane_streams({lane: packets[lane][first:last] for lane in range(8)}))
        if first > 0:
            part[0].gap = 60
        beats += part
    write_sme(out, "wrap", beats)


def sme_isolated(out):
    rng = random.Random(201)
    long_texts = [b"defghij", b"xyzuvwst", b"mnopqrstu"]
    patterns = numbered([b"abc", b"k", b"mnopqr"] + long_texts, rng)
    tables = compile_trie(patterns, entry_table(rng))
    packets = {}
    for lane in range(8):
        text = [b"abcq", b"xyzuvwst", b"k", b"mnopqrstu", b"mnopqrs"][lane % 5]
        before = filler(rng, b"abxymn", 3, patterns)
        packets[lane] = [before + text + filler(rng, b"abxymnopuvz", 400, patterns)]

    # Cut each long pattern before its last byte, which starts the next
    # packet, so that a walk that took a byte after its packet's end would
    # match. Each cut falls after the third byte of a beat, so the two
    # packets' bytes reach the lane back to back.
    for lane in range(8):
        for text in long_texts:
            position = sum(len(packet) for packet in packets[lane])
            padding = 8 + (3 - position - len(text[:-1])) % 8
            head = filler(rng, b"abxymn", padding, patterns) + text[:-1]
            tail = text[-1:] + filler(rng, b"abxymnopuvz", 12, patterns)
            packets[lane] += [head, tail]
    beats = config_beats(tables) + round_robin(lane_streams(packets))
    write_sme(out, "isolated", beats)


def sme_reset_phase(out):
    rng = random.Random(211)
    tables = compile_trie(mixed_set(rng), entry_table(rng))
    beats = config_beats(tables) + mixed_traffic(rng, count=2)
    for round_number in range(12):
        traffic = mixed_traffic_cut(rng, cut=(round_number % 8, 7 - round_number % 8), count=3)
        beats += with_event(traffic, EVENT_CORE_RESET)
    beats += mixed_traffic(rng, count=1)
    write_sme(out, "reset_phase", beats)


# Configuration writes cut by a core reset

# Cycles from the data beat's transfer to the edge before the reset falls.
IDLE_RESET_GAPS = (0, 2, 5, 8, 11, 12)


def new_entry(rng, old):
    """A random pattern table entry that differs from old and from the marker."""
    while True:
        value = rng.getrandbits(39)
        if value not in (old, MARKER_ENTRY):
            return value


def timed_reset(beats, gap):
    beats[0].event = EVENT_TIMED_CORE_RESET
    beats[0].gap = gap
    return beats


def sme_config_reset_idle(out):
    rng = random.Random(221)
    patterns = random_pattern_set(rng, b"abcd", 60, min_length=3, required=[b"Q", b"R"])
    ids = dict(patterns)
    tables = compile_trie(patterns, entry_table(rng))
    beats = config_beats(tables)

    # rewrite the entry of "Q" and reset the idle engine a few cycles later
    entry = tables.patterns[ids[b"Q"]]
    for round_number, gap in enumerate(IDLE_RESET_GAPS):
        entry = new_entry(rng, entry)
        beats += with_event(packet_beats(TABLE_PATTERN, ids[b"Q"], [entry]), EVENT_DRAIN)
        beats += timed_reset([payload_beat(round_number % 8, [(ord("Q"), True)])], gap)

    # A packet cut after its first data beat keeps that write, and the next
    # configuration beat after the reset is a header.
    first = new_entry(rng, entry)
    second = new_entry(rng, first)
    beats += with_event(packet_beats(TABLE_PATTERN, ids[b"Q"], [first, second])[:2], EVENT_DRAIN)
    beats += timed_reset(packet_beats(TABLE_PATTERN, ids[b"R"], [new_entry(rng, tables.patterns[ids[b"R"]])]), 9)
    beats.append(payload_beat(3, [(ord("Q"), False), (ord("R"), True)]))
    write_sme(out, "config_reset_idle", beats)


def sme_config_reset_drain(out):
    """One word of each table, or a header alone, behind a burst of records, with a core reset in the drain.

    A burst of "g" ends five nested patterns on nearly every byte, so its 500
    to 1,000 records still leave at the egress rate after the configuration
    packet has been taken. The reset falls 20 to 60 cycles after the last
    beat, and a packet of another lane after the release reads the word.
    """
    rng = random.Random(231)
    local_level = LOCAL_LEVELS - 2
    deep_level = LOCAL_LEVELS + 2
    local_text = b"klmnop"[:local_level + 2]
    deep_text = b"mnopqrstu"
    texts = [b"g" * length for length in range(1, 6)] + [b"Q", b"xy", local_text, deep_text]
    patterns = numbered(texts, rng)
    table = entry_table(rng)
    tables = compile_trie(patterns, table)
    ids = dict(patterns)
    spare = [pattern_id for pattern_id in range(2048) if pattern_id not in ids.values()][:2]
    beats = config_beats(tables)
    for pattern_id in spare:
        beats += packet_beats(TABLE_PATTERN, pattern_id, [table[pattern_id]])

    # set the match flag of a node that ends no pattern
    def flagged(level, prefix, pattern_id):
        node = decode_node(tables.levels[level][tables.node_index[prefix]])
        if node.match:
            raise ValueError(f"node {prefix!r} already ends a pattern")
        return level, tables.node_index[prefix], node_word(node.labels, node.children, True, pattern_id)

    local_prefix = local_text[:local_level]
    deep_prefix = deep_text[:deep_level]
    if tables.root[ord("w")] >> 8 & 1:
        raise ValueError("root entry of w is already valid")
    rounds = [
        ("root word", (TABLE_ROOT, ord("w"), tables.root[ord("x")]), b"zwyz"),
        ("local node match flag", flagged(local_level, local_prefix, spare[0]), b"z" + local_prefix + b"z"),
        ("deep node match flag", flagged(deep_level, deep_prefix, spare[1]), b"z" + deep_prefix + b"z"),
        ("pattern table entry", (TABLE_PATTERN, ids[b"Q"], new_entry(rng, table[ids[b"Q"]])), b"zQz"),
        ("header alone", (12, 0, None), b"zQz"),
        ("lane enable word", None, b"zQz"),
    ]
    for number, (name, write, reader) in enumerate(rounds):
        burst_lane = number % 8
        reader_lane = (number + 3) % 8

        # disable the reading lane, which the reset enables again
        if write is None:
            write = (TABLE_LANE_ENABLE, 0, 0xFF & ~(1 << reader_lane))
        table_number, address, word = write
        burst = round_robin({burst_lane: packet_stream([b"g" * rng.randint(100, 200)])})
        beats += with_event(burst, EVENT_DRAIN)
        beats += packet_beats(table_number, address, [] if word is None else [word])
        gap = rng.randint(20, 60)
        beats += timed_reset(round_robin({reader_lane: packet_stream([reader])}), gap)
        print(f"  {name}: table {table_number} address {address} word {word or 0:#x}, burst of "
              f"{len(burst)} beats in lane {burst_lane}, reset {gap} cycles after the packet's last beat, "
              f"read by {reader!r} in lane {reader_lane}")
    write_sme(out, "config_reset_drain", beats)


# Cycles before the configuration packet and from its data beat to the reset.
WALK_HEADER_GAP = 40
WALK_RESET_GAP = 53


def sme_config_reset_walk(out):
    """A local node rewritten while a stalled lane holds a walk on that level, with a core reset in the flush.

    A burst of "A" against "A" to "AAAAA" makes one record per local level and
    byte, so the lane stalls behind the egress with a walk waiting on every
    local level. The reset falls while it still waits, so the flush writes the
    node while that walk holds its level's SRAM address. After the release the
    chain "QRSTUVWXY" reads the new word in every lane, the burst lane last,
    "AAAAA" reads the walk's old nodes, and a filler pattern reads the node
    whose index is the OR of the written node's and the walk's.
    """
    rng = random.Random(241)
    chain = b"QRSTUVWXY"
    nested = [b"A" * length for length in range(1, LOCAL_LEVELS + 1)]
    prefixes = [chain[:length] for length in range(1, len(chain) + 1)]

    # Filler bytes sort below "A", between "A" and "Q" and above "Y". With
    # more of them above "Y" than below "A", the OR of the two chains' node
    # indices at a local level mostly names a filler node, and the checks
    # below stop the generator where it does not.
    patterns = random_pattern_set(rng, b"0123BCDEuvwxyz", 120, min_length=3, required=nested + prefixes)
    tables = compile_trie(patterns, entry_table(rng))
    beats = config_beats(tables)
    words = tables.copy()
    level_prefixes = {(len(prefix), index): prefix for prefix, index in tables.node_index.items()}

    # Bursts in lanes 4, 1, 6, 3 and 0 reach every partition and both of its lanes.
    for number, level in enumerate(range(1, LOCAL_LEVELS + 1)):
        burst_lane = (5 * number + 4) % 8
        waiting = tables.node_index[nested[level - 1]]
        target = tables.node_index[chain[:level]]
        crossed = waiting | target
        if crossed in (waiting, target):
            raise ValueError(f"level {level}: nodes {waiting} and {target} OR to one of them")
        if crossed >= tables.node_counts[level]:
            raise ValueError(f"level {level}: nodes {waiting} and {target} OR to node {crossed}, "
                             f"past the level's {tables.node_counts[level]} nodes")

        # find the shortest pattern through the crossed node
        crossed_prefix = level_prefixes[level, crossed]
        filler = min((text for text, _ in patterns if text.startswith(crossed_prefix)),
                     key=lambda text: (len(text), text))

        # clear the match flag of the chain's node
        node = decode_node(words.levels[level][target])
        if not node.match:
            raise ValueError(f"level {level}: node {target} ends no pattern")
        word = node_word(node.labels, node.children, False, 0)
        words.write(level, target, word)

        # The filler pattern's records must change if the crossed node took
        # the written word, else a write that lands there goes unseen.
        stray = words.copy()
        stray.write(level, crossed, word)
        if walk_matches(stray, filler) == walk_matches(words, filler):
            raise ValueError(f"level {level}: {filler!r} reads the same records with node {crossed} rewritten")

        # stall one lane with a walk on every local level
        burst = round_robin({burst_lane: packet_stream([b"A" * rng.randint(140, 160)])})
        beats += with_event(burst, EVENT_DRAIN)
        update = packet_beats(level, target, [word])
        update[0].gap = WALK_HEADER_GAP
        beats += update

        # read the chain, the burst lane last, then "AAAAA" and the filler pattern
        others = [lane for lane in range(8) if lane != burst_lane]
        readers = round_robin({lane: packet_stream([chain]) for lane in others})
        readers += round_robin({burst_lane: packet_stream([chain])})
        readers += round_robin({lane: packet_stream([nested[-1]]) for lane in range(8)})
        readers += round_robin({lane: packet_stream([filler]) for lane in range(8)})
        beats += timed_reset(readers, WALK_RESET_GAP)
        print(f"  level {level}: node {target} of {chain[:level]!r} loses its match flag, walk waits on node "
              f"{waiting}, so the OR is node {crossed} of {crossed_prefix!r}, read by {filler!r}; burst of "
              f"{len(burst)} beats in lane {burst_lane}, reset {WALK_RESET_GAP} cycles after the data beat")
    write_sme(out, "config_reset_walk", beats)


CASES = {
    "matcher_workload": matcher_workload,
    "matcher_nested": matcher_nested,
    "matcher_contention": matcher_contention,
    "matcher_lastbyte": matcher_lastbyte,
    "matcher_isolated": matcher_isolated,
    "matcher_handoff_bp": matcher_handoff_bp,
    "matcher_packet_ends": matcher_packet_ends,
    "matcher_random": matcher_random,
    "matcher_fence": matcher_fence,
    "matcher_reset": matcher_reset,
    "matcher_limits": matcher_limits,
    "sme_workload": sme_workload,
    "sme_random_payload": sme_random_payload,
    "sme_idle": sme_idle,
    "sme_core_reset": sme_core_reset,
    "sme_egress_reset": sme_egress_reset,
    "sme_replace": sme_replace,
    "sme_limits": sme_limits,
    "sme_contention": sme_contention,
    "sme_lanes": sme_lanes,
    "sme_wrap": sme_wrap,
    "sme_isolated": sme_isolated,
    "sme_reset_phase": sme_reset_phase,
    "sme_config_reset_idle": sme_config_reset_idle,
    "sme_config_reset_drain": sme_config_reset_drain,
    "sme_config_reset_walk": sme_config_reset_walk,
}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases from the reference model.")
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases"), help="case folder")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    names = args.names or list(CASES)

    # clear the generated folders first, so a dropped case leaves nothing behind
    out.mkdir(parents=True, exist_ok=True)
    for name in names:
        if name not in CASES:
            parser.error(f"unknown case {name}")
        shutil.rmtree(out / name, ignore_errors=True)
    if not args.names:
        for folder in sorted(out.iterdir()):
            if folder.is_dir() and folder.name not in CASES:
                shutil.rmtree(folder)

    for name in names:
        CASES[name](out)
    print(f"wrote {len(names)} cases into {os.path.relpath(out)}")


if __name__ == "__main__":
    main()
