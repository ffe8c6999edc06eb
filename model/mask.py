import numpy as np

from .mapping import OUTER_LEVELS, TONE_MARKER


def limit16(value):
    return np.clip(value, -32768, 32767)


def kept_noise(values, noise):
    """noise kept per component: all of it on a reserved tone, the outward part on outer cells"""
    values = np.asarray(values, dtype=np.int64)
    noise = np.asarray(noise, dtype=np.int64)
    marker = (values[0] == TONE_MARKER) & (values[1] == TONE_MARKER)
    outer = np.isin(np.abs(values), OUTER_LEVELS)
    outward = outer & (np.sign(noise) == np.sign(values)) & ~marker
    return np.where(marker | outward, noise, 0)


def mask_update(values, accumulated, noise, step, load=False):
    """new accumulated correction and transform input for carriers -256..255"""
    values = np.asarray(values, dtype=np.int64)
    accumulated = np.asarray(accumulated, dtype=np.int64)
    marker = (values[0] == TONE_MARKER) & (values[1] == TONE_MARKER)
    base = np.where(marker, 0, values)
    if load:
        accumulated = np.zeros_like(accumulated)
    else:
        kept = kept_noise(values, noise)
        accumulated = limit16(accumulated + ((step * kept + (1 << 15)) >> 16))
    return accumulated, limit16(base + accumulated)


def mask_carrier(value, accumulated, noise, step, load=False):
    """one carrier: value S, accumulated A and noise N as (I, Q); returns (A', X)"""
    new_accumulated, result = mask_update(np.reshape(value, (2, 1)),
                                          np.reshape(accumulated, (2, 1)),
                                          np.reshape(noise, (2, 1)), step, load)
    return (tuple(int(v) for v in new_accumulated[:, 0]),
            tuple(int(v) for v in result[:, 0]))
