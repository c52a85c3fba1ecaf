"""Lookup tables and integer helpers shared by the fixed-point model and the RTL table writer."""

import math

RSQ_FIRST = 64
RSQ_LAST = 255
LOG2_LAST = 128


def round_half_up(value):
    return int(math.floor(value + 0.5))


def ty(index):
    return round_half_up(2.0 ** 16 / math.sqrt((index + 0.5) / 256.0))


def tc(index):
    return round_half_up((ty(index) / 2.0 ** 16) ** 3 * 2.0 ** 15)


def tl(index):
    return round_half_up(math.log2(1.0 + index / 128.0) * 2.0 ** 16)


def rsqrt_table():
    """Return {i: (TY[i], TC[i])} for i = 64 .. 255."""
    return {index: (ty(index), tc(index)) for index in range(RSQ_FIRST, RSQ_LAST + 1)}


def log2_table():
    """Return [TL[0], ..., TL[128]]."""
    return [tl(index) for index in range(LOG2_LAST + 1)]


TY = {index: ty(index) for index in range(RSQ_FIRST, RSQ_LAST + 1)}
TC = {index: tc(index) for index in range(RSQ_FIRST, RSQ_LAST + 1)}
TL = log2_table()


def rshr(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def clz32(value):
    assert 0 <= value < 1 << 32
    return 32 - value.bit_length()


def isqrt(value):
    assert value >= 0
    return math.isqrt(value)


# Range checks
assert all(value < 1 << 17 for value in TY.values())
assert all(value < 1 << 18 for value in TC.values())
assert TL[0] == 0 and TL[LOG2_LAST] == 65536
