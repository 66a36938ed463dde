# Trie compiler tests

import pytest

from coati_model import (MARKER_ENTRY, ChildLimitError, DuplicatePatternError, LevelFullError,
                         PatternIdError, PatternLengthError, PatternTableError, ReservedEntryError,
                         compile_trie, decode_node)

TABLE = [0] * 2048


def level_of_two_byte_prefixes(count):
    """count distinct 2-byte patterns, three per first byte."""
    return [(bytes([index // 3, ord("a") + index % 3]), index) for index in range(count)]


def test_three_children_load():
    tables = compile_trie([(b"ab", 1), (b"ac", 2), (b"ad", 3)], TABLE)
    node = tables.node(1, tables.root_node(ord("a")))
    assert node.labels == (ord("b"), ord("c"), ord("d"))


def test_four_children_refused():
    with pytest.raises(ChildLimitError, match="prefix b'a' is followed by 4 distinct bytes"):
        compile_trie([(b"ab", 1), (b"ac", 2), (b"ad", 3), (b"ae", 4)], TABLE)


def test_full_level_loads():
    tables = compile_trie(level_of_two_byte_prefixes(256), TABLE)
    assert tables.node_counts[2] == 256


def test_257_node_level_refused():
    with pytest.raises(LevelFullError, match="level 2 needs 257 nodes"):
        compile_trie(level_of_two_byte_prefixes(257), TABLE)


def test_reserved_entry_refused():
    table = list(TABLE)
    table[7] = MARKER_ENTRY - 1
    compile_trie([(b"x", 7)], table)
    table[7] = MARKER_ENTRY
    with pytest.raises(ReservedEntryError, match="entry 7 is all ones"):
        compile_trie([(b"x", 7)], table)


def test_pattern_table_size_and_width_refused():
    with pytest.raises(PatternTableError):
        compile_trie([(b"x", 1)], [0] * 2047)
    with pytest.raises(PatternTableError):
        compile_trie([(b"x", 1)], [1 << 39] + [0] * 2047)


def test_pattern_length_limits():
    compile_trie([(b"123456789", 1)], TABLE)
    with pytest.raises(PatternLengthError):
        compile_trie([(b"1234567890", 1)], TABLE)
    with pytest.raises(PatternLengthError):
        compile_trie([(b"", 1)], TABLE)


def test_pattern_id_limits():
    compile_trie([(b"a", 2047), (b"b", 0)], TABLE)
    with pytest.raises(PatternIdError):
        compile_trie([(b"a", 2048)], TABLE)
    with pytest.raises(PatternIdError):
        compile_trie([(b"a", -1)], TABLE)


def test_one_pattern_two_ids_refused():
    compile_trie([(b"ab", 3), (b"ab", 3)], TABLE)
    with pytest.raises(DuplicatePatternError):
        compile_trie([(b"ab", 3), (b"ab", 4)], TABLE)


def test_word_layout():
    tables = compile_trie([(b"ab", 5), (b"ac", 6), (b"a", 9)], TABLE)
    assert tables.root[ord("a")] == 0x100
    assert tables.root[ord("b")] == 0
    # level 1 node 0: labels b and c to nodes 0 and 1, match with ID 9
    assert tables.levels[1][0] == (0x6362 | 0x0100 << 24 | 0b011 << 48 | 1 << 51 | 9 << 52)
    assert tables.levels[2][1] == (1 << 51 | 6 << 52)
    assert decode_node(tables.levels[2][0]).pattern_id == 5
