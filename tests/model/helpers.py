# Shared test helpers

from coati_model import compile_trie, config_packets, image_writes
from coati_model.config import Beat

TABLE = [(index * 0x9E3779B1) & ((1 << 39) - 2) for index in range(2048)]


def configured(patterns, table=TABLE):
    """Tables of a pattern set and the ingress beats that load them."""
    tables = compile_trie(patterns, table)
    beats = [beat for packet in config_packets(image_writes(tables)) for beat in packet]
    return tables, beats


def payload(lane, text, lasts=(), keep=None):
    """One payload beat of up to eight bytes; lasts lists the byte positions flagged last."""
    tdata = int.from_bytes(bytes(text), "little")
    tuser = sum(1 << (k + 1) for k in lasts)
    tkeep = (1 << len(text)) - 1 if keep is None else keep
    return Beat(tdata, tkeep=tkeep, tuser=tuser, tdest=lane)
