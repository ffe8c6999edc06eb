import numpy as np

from .clip import clip_noise
from .mask import mask_update
from .tables import CARRIERS, STORE_CARRIERS, TRANSFORM_SIZE
from .transform import forward_transform, from_bit_reversed, inverse_transform
from .twiddle import TWIDDLE_WIDTH

BIN_ADDRESS = CARRIERS % TRANSFORM_SIZE


def process_symbol(values, config, revision="base", width=TWIDDLE_WIDTH):
    """time samples (2 x 4096, natural order) after 0, 1, ... N iterations, and the final A"""
    values = np.asarray(values, dtype=np.int64)
    assert values.shape == (2, STORE_CARRIERS)
    floor_enable = revision == "eco" and bool(config.floor_enable)

    # zero pass, load and first inverse
    words = np.zeros((2, TRANSFORM_SIZE), dtype=np.int64)
    accumulated = np.zeros((2, STORE_CARRIERS), dtype=np.int64)
    accumulated, words[:, BIN_ADDRESS] = mask_update(values, accumulated, None, config.step, load=True)
    words = inverse_transform(words, width)
    results = [from_bit_reversed(words)]

    # clip, forward, mask, inverse
    for _ in range(config.iterations):
        noise = np.array(clip_noise(words[0], words[1], config.threshold, floor_enable))
        spectrum = forward_transform(noise, width)
        accumulated, spectrum[:, BIN_ADDRESS] = mask_update(
            values, accumulated, spectrum[:, BIN_ADDRESS], config.step)
        words = inverse_transform(spectrum, width)
        results.append(from_bit_reversed(words))
    return results, accumulated
