# Trie compiler

from dataclasses import dataclass, field

LOCAL_LEVELS = 5
TOTAL_LEVELS = 9
DEEP_LEVELS = TOTAL_LEVELS - LOCAL_LEVELS
GATHER_BYTES = DEEP_LEVELS - 1
NODES = 256
LABELS = 3
PATTERN_IDS = 2048
ENTRY_BITS = 39
ENTRY_MASK = (1 << ENTRY_BITS) - 1
MARKER_ENTRY = ENTRY_MASK

# node word fields
LABEL_LSB = 0
CHILD_LSB = 24
LABEL_VALID_LSB = 48
MATCH_BIT = 51
PID_LSB = 52
ROOT_VALID_BIT = 8


class LoadError(ValueError):
    """A pattern set or pattern table that the engine cannot hold."""


class PatternLengthError(LoadError):
    pass


class PatternIdError(LoadError):
    pass


class DuplicatePatternError(LoadError):
    pass


class ChildLimitError(LoadError):
    pass


class LevelFullError(LoadError):
    pass


class PatternTableError(LoadError):
    pass


class ReservedEntryError(PatternTableError):
    pass


class UnwrittenWordError(RuntimeError):
    """A walk read a table word that no configuration has written."""


@dataclass(frozen=True)
class Node:
    labels: tuple
    children: tuple
    match: bool
    pattern_id: int


def node_word(labels, children, match, pattern_id):
    word = 0
    for j, (label, child) in enumerate(zip(labels, children)):
        word |= label << (LABEL_LSB + 8 * j)
        word |= child << (CHILD_LSB + 8 * j)
        word |= 1 << (LABEL_VALID_LSB + j)
    if match:
        word |= 1 << MATCH_BIT
        word |= pattern_id << PID_LSB
    return word


def decode_node(word):
    labels = []
    children = []
    for j in range(LABELS):
        if (word >> (LABEL_VALID_LSB + j)) & 1:
            labels.append((word >> (LABEL_LSB + 8 * j)) & 0xFF)
            children.append((word >> (CHILD_LSB + 8 * j)) & 0xFF)
    match = bool((word >> MATCH_BIT) & 1)
    return Node(tuple(labels), tuple(children), match, (word >> PID_LSB) & 0x7FF)


def root_word(node):
    return node | (1 << ROOT_VALID_BIT)


def decode_root(word):
    if (word >> ROOT_VALID_BIT) & 1:
        return word & 0xFF
    return None


@dataclass
class Tables:
    """Table images as the engine holds them; None marks an unwritten word."""

    root: list
    levels: list
    patterns: list
    lane_enables: int = 0xFF
    node_counts: list = field(default_factory=list)
    node_index: dict = field(default_factory=dict)

    @classmethod
    def blank(cls):
        levels = [None] + [[None] * NODES for _ in range(TOTAL_LEVELS)]
        return cls([None] * NODES, levels, [None] * PATTERN_IDS)

    def copy(self):
        levels = [None] + [list(words) for words in self.levels[1:]]
        return Tables(list(self.root), levels, list(self.patterns), self.lane_enables,
                      list(self.node_counts), dict(self.node_index))

    def root_node(self, byte):
        word = self.root[byte]
        if word is None:
            raise UnwrittenWordError(f"root entry {byte:#04x} read before it was written")
        return decode_root(word)

    def node(self, level, index):
        word = self.levels[level][index]
        if word is None:
            raise UnwrittenWordError(f"level {level} node {index} read before it was written")
        return decode_node(word)

    def entry(self, pattern_id):
        value = self.patterns[pattern_id]
        if value is None:
            raise UnwrittenWordError(f"pattern table entry {pattern_id} read before it was written")
        return value

    def write(self, table, address, data):
        """Apply one configuration write as the engine does (address bits above the table's are ignored)."""
        if table == 0:
            self.root[address & 0xFF] = data & 0xFFFFFFFF
        elif 1 <= table <= TOTAL_LEVELS:
            self.levels[table][address & 0xFF] = data & ((1 << 64) - 1)
        elif table == 10:
            self.patterns[address & 0x7FF] = data & ENTRY_MASK
        elif table == 11:
            self.lane_enables = data & 0xFF


def check_pattern_table(pattern_table):
    if len(pattern_table) != PATTERN_IDS:
        raise PatternTableError(f"pattern table has {len(pattern_table)} entries, not {PATTERN_IDS}")
    for pattern_id, value in enumerate(pattern_table):
        if not 0 <= value <= ENTRY_MASK:
            raise PatternTableError(f"pattern table entry {pattern_id} ({value:#x}) is wider than 39 bits")
        if value == MARKER_ENTRY:
            raise ReservedEntryError(
                f"pattern table entry {pattern_id} is all ones, the value reserved for the sequence marker")


def normalize_patterns(patterns):
    """Check lengths and IDs and return a dict bytes -> pattern ID."""
    by_bytes = {}
    for text, pattern_id in patterns:
        text = bytes(text)
        if not 1 <= len(text) <= TOTAL_LEVELS:
            raise PatternLengthError(
                f"pattern {text!r} is {len(text)} bytes long, outside 1 to {TOTAL_LEVELS}")
        if not 0 <= pattern_id < PATTERN_IDS:
            raise PatternIdError(f"pattern {text!r} has ID {pattern_id}, outside 0 to {PATTERN_IDS - 1}")
        if by_bytes.get(text, pattern_id) != pattern_id:
            raise DuplicatePatternError(
                f"pattern {text!r} is given IDs {by_bytes[text]} and {pattern_id}, but a node holds one ID")
        by_bytes[text] = pattern_id
    return by_bytes


def compile_trie(patterns, pattern_table):
    """Compile (bytes, pattern ID) pairs and a 2048-entry pattern table into table images.

    Nodes of a level are numbered in the byte order of their prefixes, and the
    labels of a node in byte order, so the images depend only on the set.
    """
    by_bytes = normalize_patterns(patterns)
    check_pattern_table(pattern_table)

    # collect prefixes per level
    prefixes = [set() for _ in range(TOTAL_LEVELS + 1)]
    for text in by_bytes:
        for length in range(1, len(text) + 1):
            prefixes[length].add(text[:length])

    # number the nodes
    node_index = {}
    node_counts = [0] * (TOTAL_LEVELS + 1)
    for level in range(1, TOTAL_LEVELS + 1):
        ordered = sorted(prefixes[level])
        if len(ordered) > NODES:
            raise LevelFullError(
                f"level {level} needs {len(ordered)} nodes ({len(ordered)} distinct {level}-byte prefixes), "
                f"more than {NODES}")
        node_counts[level] = len(ordered)
        for index, prefix in enumerate(ordered):
            node_index[prefix] = index

    # gather children
    children = {}
    for level in range(2, TOTAL_LEVELS + 1):
        for prefix in prefixes[level]:
            children.setdefault(prefix[:-1], set()).add(prefix[-1])
    for parent in sorted(children):
        if len(children[parent]) > LABELS:
            labels = ", ".join(repr(bytes([b])) for b in sorted(children[parent]))
            raise ChildLimitError(
                f"prefix {parent!r} is followed by {len(children[parent])} distinct bytes ({labels}), "
                f"more than {LABELS}")

    # build the images
    tables = Tables.blank()
    tables.patterns = list(pattern_table)
    tables.root = [0] * NODES
    for prefix in prefixes[1]:
        tables.root[prefix[0]] = root_word(node_index[prefix])
    for level in range(1, TOTAL_LEVELS + 1):
        words = [0] * NODES
        for prefix in prefixes[level]:
            labels = sorted(children.get(prefix, ()))
            child_nodes = [node_index[prefix + bytes([label])] for label in labels]
            match = prefix in by_bytes
            words[node_index[prefix]] = node_word(labels, child_nodes, match, by_bytes.get(prefix, 0))
        tables.levels[level] = words
    tables.node_counts = node_counts
    tables.node_index = node_index
    return tables
