import math
from functools import lru_cache

import numpy as np

TWIDDLE_WIDTH = 14
TABLE_WORDS = 512
CORDIC_STAGES = 20
EXTRA_BITS = 6
CORDIC_GAIN = 0.6072529350088813
ANGLE_BITS = 24


def round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


def full_scale(width):
    return (1 << (width - 1)) - 1


def cordic_angles():
    return [round_half_away(math.atan(2.0 ** -i) * (1 << ANGLE_BITS) / (2 * math.pi))
            for i in range(CORDIC_STAGES)]


def cordic_start(width=TWIDDLE_WIDTH):
    return round_half_away(CORDIC_GAIN * full_scale(width) * (1 << EXTRA_BITS))


def diagonal(width=TWIDDLE_WIDTH):
    return round_half_away(full_scale(width) * math.cos(math.pi / 4))


def cordic(word, width=TWIDDLE_WIDTH):
    limit = full_scale(width)
    angles = cordic_angles()
    x = cordic_start(width)
    y = 0
    z = word << 12
    for i in range(CORDIC_STAGES):
        direction = 1 if z >= 0 else -1
        x, y = x - direction * (y >> i), y + direction * (x >> i)
        z -= direction * angles[i]
    half = 1 << (EXTRA_BITS - 1)
    cos_value = min(max((x + half) >> EXTRA_BITS, 0), limit)
    sin_value = min(max((y + half) >> EXTRA_BITS, 0), limit)
    return cos_value, sin_value


@lru_cache(maxsize=None)
def twiddle_table(width=TWIDDLE_WIDTH):
    return tuple(cordic(word, width) for word in range(TABLE_WORDS))


def table_word(word, width=TWIDDLE_WIDTH):
    mask = (1 << 32) - 1
    cos_value, sin_value = twiddle_table(width)[word]
    return ((cos_value & mask) << 32) | (sin_value & mask)


def twiddle(exponent, width=TWIDDLE_WIDTH):
    table = twiddle_table(width)

    def entry(index):
        if index == TABLE_WORDS:
            value = diagonal(width)
            return value, value
        return table[index]

    octant, index = divmod(exponent, TABLE_WORDS)
    if octant == 0:
        return entry(index)
    if octant == 1:
        cos_value, sin_value = entry(TABLE_WORDS - index)
        return sin_value, cos_value
    if octant == 2:
        cos_value, sin_value = entry(index)
        return -sin_value, cos_value
    if octant == 3:
        cos_value, sin_value = entry(TABLE_WORDS - index)
        return -cos_value, sin_value
    raise ValueError(exponent)


@lru_cache(maxsize=None)
def twiddle_arrays(width=TWIDDLE_WIDTH):
    values = np.array([twiddle(e, width) for e in range(4 * TABLE_WORDS)], dtype=np.int64)
    cos_values = values[:, 0].copy()
    sin_values = values[:, 1].copy()
    cos_values.setflags(write=False)
    sin_values.setflags(write=False)
    return cos_values, sin_values
