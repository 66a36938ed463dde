# Configuration writes and packets

from dataclasses import dataclass

from .trie import LOCAL_LEVELS, NODES, PATTERN_IDS, TOTAL_LEVELS, decode_node

TABLE_ROOT = 0
TABLE_PATTERN = 10
TABLE_LANE_ENABLE = 11


@dataclass
class Beat:
    """One ingress beat with the bench's event and gap fields."""

    tdata: int
    tkeep: int = 0xFF
    tlast: int = 0
    tuser: int = 0
    tdest: int = 0
    event: int = 0
    gap: int = 0

    @property
    def is_config(self):
        return self.tuser & 1 == 1

    def payload(self):
        """(byte, last) pairs of the kept bytes."""
        count = 0
        while count < 8 and (self.tkeep >> count) & 1:
            count += 1
        return [((self.tdata >> (8 * k)) & 0xFF, (self.tuser >> (k + 1)) & 1 == 1) for k in range(count)]

    def encode(self):
        return (self.tdata | self.tkeep << 64 | self.tlast << 72 | self.tuser << 73 | self.tdest << 82
                | self.event << 85 | self.gap << 88)


def used_pattern_ids(tables):
    used = set()
    for level in range(1, TOTAL_LEVELS + 1):
        for word in tables.levels[level]:
            if word is not None:
                node = decode_node(word)
                if node.match:
                    used.add(node.pattern_id)
    return sorted(used)


def image_writes(tables, last_level=TOTAL_LEVELS, patterns=True, full=False):
    """Writes that load the images: the whole root table, the used nodes and the used pattern IDs.

    The root table is always written whole because every byte is looked up.
    Node words past a level's count and unused pattern IDs are never read, so
    they are written only when full is set.
    """
    writes = [(TABLE_ROOT, address, tables.root[address]) for address in range(NODES)]
    for level in range(1, last_level + 1):
        count = NODES if full else tables.node_counts[level]
        writes.extend((level, address, tables.levels[level][address]) for address in range(count))
    if patterns:
        pattern_ids = range(PATTERN_IDS) if full else used_pattern_ids(tables)
        writes.extend((TABLE_PATTERN, pattern_id, tables.patterns[pattern_id]) for pattern_id in pattern_ids)
    return writes


def partition_writes(tables, full=False):
    """cfg_ writes of the partition: the root table and the local levels."""
    return image_writes(tables, last_level=LOCAL_LEVELS, patterns=False, full=full)


def header_word(table, address):
    return table | (address << 16)


def config_packets(writes):
    """Group writes into packets of consecutive addresses, one header and one data beat per word."""
    packets = []
    current = None
    for table, address, data in writes:
        if current and current[0] == table and current[1] + current[2] == address:
            current[3].append(data)
            current[2] += 1
        else:
            current = [table, address, 1, [data]]
            packets.append(current)
    return [packet_beats(table, address, words) for table, address, _, words in packets]


def packet_beats(table, address, words):
    beats = [Beat(header_word(table, address), tuser=1)]
    beats.extend(Beat(word, tuser=1) for word in words)
    beats[-1].tlast = 1
    return beats


def lane_enable_packet(mask):
    return packet_beats(TABLE_LANE_ENABLE, 0, [mask & 0xFF])


def decode_config(beats):
    """Writes carried by the configuration beats of an ingress stream, in order."""
    writes = []
    header = None
    for beat in beats:
        if not beat.is_config:
            continue
        if header is None:
            header = [beat.tdata & 0xF, (beat.tdata >> 16) & 0x7FF]
        else:
            writes.append((header[0], header[1], beat.tdata))
            header[1] += 1
        if beat.tlast:
            header = None
    return writes
