# Trie walks and direct search

from dataclasses import dataclass, field

from .trie import GATHER_BYTES, LOCAL_LEVELS, TOTAL_LEVELS


@dataclass
class LocalMatch:
    end: int
    length: int
    pattern_id: int


@dataclass
class Handoff:
    start: int
    node: int
    gathered: bytes

    @property
    def position(self):
        """Packet position of the byte that level 5 compared."""
        return self.start + LOCAL_LEVELS

    @property
    def count(self):
        return len(self.gathered)

    @property
    def complete_at(self):
        """Packet position of the byte after which the walk is complete."""
        return self.position + self.count


@dataclass
class WalkStats:
    """Node reads per level, index = level (level 0 counts root lookups that start a walk)."""

    reads: list = field(default_factory=lambda: [0] * (TOTAL_LEVELS + 1))
    handoffs: int = 0

    def add(self, other):
        for level in range(TOTAL_LEVELS + 1):
            self.reads[level] += other.reads[level]
        self.handoffs += other.handoffs


def lookup(node, byte):
    for label, child in zip(node.labels, node.children):
        if label == byte:
            return child
    return None


def scan_packet(tables, data, ended, stats=None):
    """Walk every start offset of one packet through the local levels.

    An unended packet is one cut short by a reset, so a hand-off that still
    waits for bytes is dropped with it.
    """
    matches = []
    handoffs = []
    for start in range(len(data)):
        node_index = tables.root_node(data[start])
        if node_index is None:
            continue
        if stats is not None:
            stats.reads[0] += 1
        level = 1
        while True:
            node = tables.node(level, node_index)
            if stats is not None:
                stats.reads[level] += 1
            if node.match:
                matches.append(LocalMatch(start + level - 1, level, node.pattern_id))
            position = start + level
            if position >= len(data):
                break
            child = lookup(node, data[position])
            if child is None:
                break
            if level == LOCAL_LEVELS:
                gathered = bytes(data[position + 1:position + 1 + GATHER_BYTES])
                if ended or len(gathered) == GATHER_BYTES:
                    handoffs.append(Handoff(start, child, gathered))
                    if stats is not None:
                        stats.handoffs += 1
                break
            node_index = child
            level += 1
    matches.sort(key=lambda match: (match.end, match.length))
    return matches, handoffs


def deep_walk(tables, handoff, stats=None):
    """Return the (length, pattern ID, end position) matches of one hand-off walk."""
    matches = []
    node_index = handoff.node
    for level in range(LOCAL_LEVELS + 1, TOTAL_LEVELS + 1):
        node = tables.node(level, node_index)
        if stats is not None:
            stats.reads[level] += 1
        if node.match:
            matches.append((level, node.pattern_id, handoff.position + level - LOCAL_LEVELS - 1))
        step = level - LOCAL_LEVELS - 1
        if level == TOTAL_LEVELS or step >= handoff.count:
            break
        node_index = lookup(node, handoff.gathered[step])
        if node_index is None:
            break
    return matches


def walk_matches(tables, data):
    """Every (end, length, pattern ID) of one ended packet, found by the trie walk."""
    matches, handoffs = scan_packet(tables, data, ended=True)
    found = [(match.end, match.length, match.pattern_id) for match in matches]
    for handoff in handoffs:
        found.extend((end, length, pattern_id) for length, pattern_id, end in deep_walk(tables, handoff))
    return sorted(found)


def direct_matches(patterns, data):
    """Every (end, length, pattern ID) of one packet, by comparing each pattern at each offset."""
    found = []
    for text, pattern_id in patterns:
        text = bytes(text)
        for start in range(len(data) - len(text) + 1):
            if data[start:start + len(text)] == text:
                found.append((start + len(text) - 1, len(text), pattern_id))
    return sorted(set(found))
