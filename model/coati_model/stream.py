# Lane streams and ingress beats

from .config import Beat


def packet_stream(packets):
    """(byte, last) pairs of packets placed back to back."""
    stream = []
    for packet in packets:
        if not packet:
            raise ValueError("a packet holds at least one byte")
        stream.extend((byte, index == len(packet) - 1) for index, byte in enumerate(packet))
    return stream


def payload_beat(lane, pairs, gap=0):
    tdata = 0
    tuser = 0
    for k, (byte, last) in enumerate(pairs):
        tdata |= byte << (8 * k)
        if last:
            tuser |= 1 << (k + 1)
    tkeep = (1 << len(pairs)) - 1
    return Beat(tdata, tkeep=tkeep, tuser=tuser, tdest=lane)


def round_robin(streams, width=None, gap=None):
    """Beats that take turns over the lanes in lane order, up to eight bytes a turn.

    width(lane) and gap(lane) can shorten a beat or add idle cycles before it.
    """
    positions = {lane: 0 for lane in streams}
    beats = []
    while True:
        moved = False
        for lane in sorted(streams):
            stream = streams[lane]
            position = positions[lane]
            if position >= len(stream):
                continue
            size = 8 if width is None else max(1, min(8, width(lane)))
            beat = payload_beat(lane, stream[position:position + size])
            if gap is not None:
                beat.gap = gap(lane)
            beats.append(beat)
            positions[lane] = position + size
            moved = True
        if not moved:
            return beats
