import math

import numpy as np

from .twiddle import round_half_away

TABLE_FIRST = 16
TABLE_LAST = 63


def reciprocal_root_table():
    return {j: round_half_away(2 ** 15 / math.sqrt((j + 0.5) / 64))
            for j in range(TABLE_FIRST, TABLE_LAST + 1)}


RECIPROCAL_ROOT = np.zeros(TABLE_LAST + 1, dtype=np.int64)
for _index, _value in reciprocal_root_table().items():
    RECIPROCAL_ROOT[_index] = _value


def limit16(value):
    return np.clip(value, -32768, 32767)


def unit_phasor(re, im):
    re = np.asarray(re, dtype=np.int64)
    im = np.asarray(im, dtype=np.int64)
    power = re * re + im * im

    exponent = np.zeros_like(power)
    for candidate in range(1, 16):
        exponent += (power << (2 * candidate)) < (1 << 32)
    normal = power << (2 * exponent)
    normal = np.where(power == 0, 1 << 30, normal)

    root = RECIPROCAL_ROOT[normal >> 26]
    square = (root * root) >> 15
    correction = ((normal >> 14) * square) >> 18
    root = (root * (3 * 2 ** 15 - correction)) >> 16

    round_bit = np.left_shift(1, 15 - exponent)
    shift = 16 - exponent
    unit_re = limit16((re * root + round_bit) >> shift)
    unit_im = limit16((im * root + round_bit) >> shift)
    unit_re = np.where(power == 0, 0, unit_re)
    unit_im = np.where(power == 0, 0, unit_im)
    return unit_re, unit_im, power


def clip_noise(re, im, threshold, floor_enable=False):
    """clipping noise of samples (re, im) for threshold T; floor_enable selects the ECO floor"""
    re = np.asarray(re, dtype=np.int64)
    im = np.asarray(im, dtype=np.int64)
    unit_re, unit_im, power = unit_phasor(re, im)
    limit = threshold * threshold

    clip = power > limit
    noise_re = np.where(clip, limit16(((threshold * unit_re + (1 << 14)) >> 15) - re), 0)
    noise_im = np.where(clip, limit16(((threshold * unit_im + (1 << 14)) >> 15) - im), 0)
    if floor_enable:
        floor = (power != 0) & (64 * power < limit)
        noise_re = np.where(floor, limit16(((threshold * unit_re + (1 << 17)) >> 18) - re), noise_re)
        noise_im = np.where(floor, limit16(((threshold * unit_im + (1 << 17)) >> 18) - im), noise_im)
    return noise_re, noise_im


def clip_sample(re, im, threshold, floor_enable=False):
    noise_re, noise_im = clip_noise([re], [im], threshold, floor_enable)
    return int(noise_re[0]), int(noise_im[0])
