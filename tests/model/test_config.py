# Configuration encoder tests

import random

from coati_model import (Tables, TopModel, compile_trie, config_packets, decode_config, image_writes,
                         lane_enable_packet, partition_writes, run_top)
from coati_model.patterns import entry_table, random_pattern_set


def sample_tables(seed=1):
    rng = random.Random(seed)
    return compile_trie(random_pattern_set(rng, b"pqrs", 150), entry_table(rng))


def test_packet_format():
    packets = config_packets([(3, 7, 0x11), (3, 8, 0x22), (10, 2047, 0x33)])
    assert len(packets) == 2
    header, first, second = packets[0]
    assert header.tdata == 3 | 7 << 16
    assert all(beat.tuser == 1 for beat in packets[0])
    assert [beat.tlast for beat in packets[0]] == [0, 0, 1]
    assert (first.tdata, second.tdata) == (0x11, 0x22)
    assert packets[1][0].tdata == 10 | 2047 << 16
    assert lane_enable_packet(0xA5)[1].tdata == 0xA5


def test_encoder_round_trip():
    tables = sample_tables()
    writes = image_writes(tables)
    beats = [beat for packet in config_packets(writes) for beat in packet]
    assert decode_config(beats) == writes

    loaded = Tables.blank()
    for table, address, data in decode_config(beats):
        loaded.write(table, address, data)
    assert loaded.root == tables.root
    for level in range(1, 10):
        count = tables.node_counts[level]
        assert loaded.levels[level][:count] == tables.levels[level][:count]
        assert loaded.levels[level][count:] == [None] * (256 - count)
    for pattern_id, value in enumerate(tables.patterns):
        assert loaded.patterns[pattern_id] in (None, value)


def test_top_model_loads_packets():
    tables = sample_tables(2)
    beats = [beat for packet in config_packets(image_writes(tables, full=True)) for beat in packet]
    model_tables = run_top_tables(beats)
    assert model_tables.root == tables.root
    assert model_tables.levels[1:] == tables.levels[1:]
    assert model_tables.patterns == tables.patterns


def run_top_tables(beats):
    model = TopModel()
    model.run(beats)
    return model.tables


def test_partition_writes_cover_local_levels_only():
    tables = sample_tables(3)
    writes = partition_writes(tables)
    assert {table for table, _, _ in writes} <= set(range(6))
    assert sum(1 for table, _, _ in writes if table == 0) == 256


def test_address_wraps_past_table_end():
    model_tables = run_top_tables(config_packets([(4, 0x1FF, 0x1234)])[0])
    assert model_tables.levels[4][0xFF] == 0x1234
    assert run_top([]).all_records() == []
