# Matcher partition model

from dataclasses import dataclass, field

from .trie import GATHER_BYTES, LOCAL_LEVELS, Tables
from .walk import WalkStats, scan_packet

EVENT_NONE = 0
EVENT_FENCE = 1
EVENT_RESET = 2
EVENT_SHORT_FENCE = 3
EVENT_SHORT_RESET = 4
EVENT_END = 15

OFFSET_MASK = 0x3FFF
SEQ_MASK = 0xFF
PARTITION_OPTIONAL_BYTES = 16


@dataclass
class LaneByte:
    """One line of a lane file: a byte offered on lane_in_, or an event."""

    byte: int = 0
    last: bool = False
    event: int = EVENT_NONE
    gap: int = 0

    def encode(self):
        return self.byte | int(self.last) << 8 | self.event << 12 | self.gap << 16


@dataclass
class Bundle:
    offset: int
    seq: int
    pattern_ids: dict
    index: int
    segment: int = 0
    optional: bool = False

    def field(self):
        value = 0
        for level, pattern_id in self.pattern_ids.items():
            value |= pattern_id << (11 * (level - 1))
            value |= 1 << (54 + level)
        return value | (self.offset & OFFSET_MASK) << 60 | (self.seq & SEQ_MASK) << 74

    def encode(self):
        return self.field() | self.segment << 84 | int(self.optional) << 88


@dataclass
class HandoffWalk:
    lane: int
    node: int
    gathered: bytes
    offset: int
    seq: int
    index: int
    segment: int = 0
    optional: bool = False

    def field(self):
        value = self.node
        for i, byte in enumerate(self.gathered):
            value |= byte << (8 + 8 * i)
        value |= len(self.gathered) << (8 + 8 * GATHER_BYTES)
        return (value | (self.offset & OFFSET_MASK) << 34 | (self.seq & SEQ_MASK) << 48
                | self.lane << 56)

    def encode(self):
        return self.field() | self.segment << 57 | int(self.optional) << 60


@dataclass
class LaneResult:
    bundles: list = field(default_factory=list)
    handoffs: list = field(default_factory=list)
    stats: WalkStats = field(default_factory=WalkStats)
    bytes: int = 0
    packets: int = 0


class PartitionModel:
    """Expected report bundles and hand-off walks of the two lanes of one partition.

    groups is a list of cfg_ write lists. Group 0 is written before the first
    byte and each fence writes the next one.
    """

    def __init__(self, groups):
        self.groups = groups
        self.states = []
        tables = Tables.blank()
        for writes in groups:
            tables = tables.copy()
            for table, address, data in writes:
                if not 0 <= table <= LOCAL_LEVELS:
                    raise ValueError(f"partition write to table {table}, outside 0 to {LOCAL_LEVELS}")
                tables.write(table, address, data)
            self.states.append(tables)

    def run(self, lanes):
        events = [[item.event for item in items if item.event != EVENT_NONE] for items in lanes]
        if events[0] != events[1]:
            raise ValueError("the two lane files do not carry the same events in the same order")
        fences = events[0].count(EVENT_FENCE)
        if fences + 1 != len(self.groups):
            raise ValueError(f"{fences} fences need {fences + 1} configuration groups, "
                             f"not {len(self.groups)}")
        return [self.run_lane(lane, items) for lane, items in enumerate(lanes)]

    def run_lane(self, lane, items):
        result = LaneResult()
        group = 0
        seq = 0
        segment = 0
        packet = bytearray()
        packet_start = 0

        def finish(ended):
            matches, walks = scan_packet(self.states[group], packet, ended, result.stats)
            bundles = {}
            for match in matches:
                if match.end not in bundles:
                    bundles[match.end] = Bundle(match.end, seq, {}, packet_start + match.end, segment)
                bundles[match.end].pattern_ids[match.length] = match.pattern_id
            result.bundles.extend(bundles[end] for end in sorted(bundles))
            for walk in walks:
                result.handoffs.append(HandoffWalk(lane, walk.node, walk.gathered, walk.position, seq,
                                                   packet_start + walk.position, segment))
            result.packets += 1

        for number, item in enumerate(items):
            if item.event == EVENT_END:
                if number != len(items) - 1:
                    raise ValueError(f"lane {lane}: end of stream on line {number} is not the last line")
                if packet:
                    finish(ended=False)
                break

            # fence ends an unfinished packet, and only a full fence writes a group
            if item.event in (EVENT_FENCE, EVENT_SHORT_FENCE):
                if packet:
                    finish(ended=True)
                    seq += 1
                    packet = bytearray()
                if item.event == EVENT_FENCE:
                    group += 1

            # reset drops the unfinished packet and restarts the counters
            elif item.event in (EVENT_RESET, EVENT_SHORT_RESET):
                if packet:
                    finish(ended=False)
                    packet = bytearray()
                for entry in result.bundles + result.handoffs:
                    if entry.segment == segment and entry.index >= result.bytes - PARTITION_OPTIONAL_BYTES:
                        entry.optional = True
                seq = 0
                segment += 1

            elif item.event != EVENT_NONE:
                raise ValueError(f"lane {lane}: unknown event {item.event} on line {number}")

            if not packet:
                packet_start = result.bytes
            packet.append(item.byte)
            result.bytes += 1
            if item.last:
                finish(ended=True)
                seq += 1
                packet = bytearray()
        else:
            raise ValueError(f"lane {lane}: stream has no end-of-stream line")

        result.handoffs.sort(key=lambda walk: walk.index)
        return result
