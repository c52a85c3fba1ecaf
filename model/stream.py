"""Packing of channel-port beats: header and data beats as 128-bit integers."""

ELEMENTS_PER_BEAT = 4
BEATS_PER_COLUMN = 4


def header_beat(noise, gid, slot, layers, lastg):
    assert 0 <= noise < 1 << 32 and 0 <= gid < 1 << 16 and 0 <= slot < 256 and 0 <= layers < 16
    return noise | gid << 32 | slot << 48 | layers << 56 | int(lastg) << 60


def decode_header(data):
    return {
        "noise": data & 0xFFFFFFFF,
        "gid": (data >> 32) & 0xFFFF,
        "slot": (data >> 48) & 0xFF,
        "layers": (data >> 56) & 0xF,
        "lastg": (data >> 60) & 1,
    }


def pack_element(real, imag):
    return (real & 0xFFFF) | (imag & 0xFFFF) << 16


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def data_beats(columns):
    """Four beats per column, rows 4b .. 4b + 3 in beat b of the column."""
    beats = []
    for column in columns:
        for beat in range(BEATS_PER_COLUMN):
            data = 0
            for element in range(ELEMENTS_PER_BEAT):
                real, imag = column[BEATS_PER_COLUMN * beat + element]
                data |= pack_element(real, imag) << (32 * element)
            beats.append(data)
    return beats


def unpack_beat(data):
    return [(signed16(data >> (32 * element)), signed16(data >> (32 * element + 16)))
            for element in range(ELEMENTS_PER_BEAT)]


def columns_from_beats(beats, layers):
    """Rebuild K columns from up to 4K data beats; missing beats are zero."""
    padded = list(beats) + [0] * (BEATS_PER_COLUMN * layers - len(beats))
    columns = []
    for column in range(layers):
        elements = []
        for beat in range(BEATS_PER_COLUMN):
            elements.extend(unpack_beat(padded[BEATS_PER_COLUMN * column + beat]))
        columns.append(elements)
    return columns


def group_beats(columns, noise, gid, slot, lastg, layers=None):
    """Beats of a well-formed group as (first, last, data) tuples."""
    header_layers = len(columns) if layers is None else layers
    beats = [(1, 0, header_beat(noise, gid, slot, header_layers, lastg))]
    payload = data_beats(columns)
    for index, data in enumerate(payload):
        beats.append((0, int(index == len(payload) - 1), data))
    return beats
