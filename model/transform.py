from functools import lru_cache

import numpy as np

from .twiddle import TWIDDLE_WIDTH, twiddle_arrays

SIZE = 4096
STAGES = 12
INVERSE_SCALED = range(3, 7)
FORWARD_SCALED = range(0, 8)
FIRST_EMPTY_BIN = 256
LAST_EMPTY_BIN = 3839


def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


REV12 = np.array([bit_reverse(a, STAGES) for a in range(SIZE)], dtype=np.int64)


def saturate(value, bits=16):
    return np.clip(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


@lru_cache(maxsize=None)
def stage_plan(inverse, stage):
    """top addresses, bottom addresses and exponents of the 2048 butterflies"""
    if inverse:
        half = SIZE >> (stage + 1)
    else:
        half = 1 << stage
    groups = SIZE // (2 * half)
    group = np.repeat(np.arange(groups), half)
    offset = np.tile(np.arange(half), groups)
    top = group * 2 * half + offset
    if inverse:
        exponent = offset << stage
    else:
        group_bits = STAGES - 1 - stage
        exponent = np.array([bit_reverse(g, group_bits) for g in range(groups)],
                            dtype=np.int64)[group] << stage
    return top, top + half, exponent


def butterfly_stage(words, stage, inverse, width=TWIDDLE_WIDTH):
    top, bottom, exponent = stage_plan(inverse, stage)
    cos_table, sin_table = twiddle_arrays(width)
    cos_value = cos_table[exponent]
    sin_value = sin_table[exponent]
    scaled = stage in (INVERSE_SCALED if inverse else FORWARD_SCALED)
    shift = width - 1

    a_re, a_im = words[0, top], words[1, top]
    b_re, b_im = words[0, bottom], words[1, bottom]
    sum_re, sum_im = a_re + b_re, a_im + b_im
    d_re, d_im = a_re - b_re, a_im - b_im
    if inverse:
        product_re = d_re * cos_value - d_im * sin_value
        product_im = d_im * cos_value + d_re * sin_value
    else:
        product_re = d_re * cos_value + d_im * sin_value
        product_im = d_im * cos_value - d_re * sin_value

    if scaled:
        sum_re, sum_im = (sum_re + 1) >> 1, (sum_im + 1) >> 1
        shift += 1
    product_re = (product_re + (1 << (shift - 1))) >> shift
    product_im = (product_im + (1 << (shift - 1))) >> shift

    result = np.empty_like(words)
    result[0, top], result[1, top] = saturate(sum_re), saturate(sum_im)
    result[0, bottom], result[1, bottom] = saturate(product_re), saturate(product_im)
    return result


def inverse_transform(words, width=TWIDDLE_WIDTH):
    """natural-order bins in, time samples out at address rev12(n)"""
    words = np.asarray(words, dtype=np.int64)
    for stage in range(STAGES):
        words = butterfly_stage(words, stage, True, width)
    return words


def forward_transform(words, width=TWIDDLE_WIDTH):
    """time sample n at address rev12(n) in, bin k out at address k"""
    words = np.asarray(words, dtype=np.int64)
    for stage in range(STAGES):
        words = butterfly_stage(words, stage, False, width)
    words[:, FIRST_EMPTY_BIN:LAST_EMPTY_BIN + 1] = 0
    return words


def to_bit_reversed(samples):
    words = np.empty_like(samples)
    words[:, REV12] = samples
    return words


def from_bit_reversed(words):
    return words[:, REV12]
