import numpy as np

from model.transform import (REV12, butterfly_stage, forward_transform, from_bit_reversed, inverse_transform,
                             stage_plan, to_bit_reversed)

BAND = np.r_[0:256, 3840:4096]


def random_bins(seed, amplitude=4424):
    words = np.zeros((2, 4096), dtype=np.int64)
    words[:, BAND] = np.random.default_rng(seed).integers(-amplitude, amplitude + 1, (2, 512))
    return words


def complex_of(words):
    return words[0] + 1j * words[1]


def test_stage_plans_cover_every_address_once():
    for inverse in (True, False):
        for stage in range(12):
            top, bottom, exponent = stage_plan(inverse, stage)
            assert sorted(np.r_[top, bottom]) == list(range(4096))
            assert exponent.min() >= 0 and exponent.max() < 2048


def test_inverse_against_numpy():
    for seed in range(3):
        bins = random_bins(seed)
        samples = from_bit_reversed(inverse_transform(bins))
        reference = np.fft.ifft(complex_of(bins)) * 4096 / 16
        error = np.abs(complex_of(samples) - reference)
        assert np.sqrt(np.mean(error ** 2)) < 6 and error.max() < 64, (error.max(), seed)


def test_forward_against_numpy():
    for seed in range(3):
        samples = np.random.default_rng(seed).integers(-8000, 8001, (2, 4096))
        bins = forward_transform(to_bit_reversed(samples))
        reference = np.fft.fft(complex_of(samples)) / 256
        reference[256:3840] = 0
        error = np.abs(complex_of(bins) - reference)
        assert np.sqrt(np.mean(error ** 2)) < 4 and error.max() < 64, (error.max(), seed)
        assert not bins[:, 256:3840].any()


def test_ordering_with_single_carrier():
    bins = np.zeros((2, 4096), dtype=np.int64)
    bins[0, 5] = 16 * 1000
    words = inverse_transform(bins)
    samples = complex_of(words[:, REV12])
    reference = 1000 * np.exp(2j * np.pi * 5 * np.arange(4096) / 4096)
    assert np.abs(samples - reference).max() < 4
    assert abs(words[0, 0] - 1000) <= 2 and abs(words[0, 2048] - 1000 * np.cos(2 * np.pi * 5 / 4096)) <= 2
    bins[:] = 0
    bins[1, 4096 - 3] = 16 * 1000
    samples = complex_of(from_bit_reversed(inverse_transform(bins)))
    reference = 1000j * np.exp(-2j * np.pi * 3 * np.arange(4096) / 4096)
    assert np.abs(samples - reference).max() < 4


def test_forward_of_single_tone():
    n = np.arange(4096)
    tone = 2000 * np.exp(-2j * np.pi * 7 * n / 4096)
    samples = np.array([np.rint(tone.real), np.rint(tone.imag)]).astype(np.int64)
    others = np.delete(np.arange(4096), 4096 - 7)

    # a 14-bit table falls short of unity by 2^-13 on each rotated stage, about 30 LSB here
    for width, tolerance in ((16, 8), (14, 32)):
        bins = forward_transform(to_bit_reversed(samples), width)
        assert abs(bins[0, 4096 - 7] - 2000 * 4096 // 256) <= tolerance, width
        assert np.abs(bins[:, others]).max() <= 32, width


def test_round_trip():
    bins = random_bins(7)
    again = forward_transform(inverse_transform(bins))
    assert np.abs(again - bins).max() <= 40
    assert np.sqrt(np.mean((again - bins) ** 2)) < 6


def test_saturation():
    bins = np.zeros((2, 4096), dtype=np.int64)
    bins[0, BAND] = 32767
    samples = inverse_transform(bins)
    assert samples.max() == 32767 and samples.min() >= -32768
    samples = np.full((2, 4096), -32768, dtype=np.int64)
    bins = forward_transform(samples)
    assert bins[0, 0] == -32768 and bins[1, 0] == -32768


def test_stage_arithmetic_by_hand():
    words = np.zeros((2, 4096), dtype=np.int64)
    words[:, 0] = (3, -5)
    words[:, 1] = (1, 2)
    result = butterfly_stage(words, 0, False)
    assert tuple(result[:, 0]) == (2, -1)
    assert tuple(result[:, 1]) == (1, -3)

    words = np.zeros((2, 4096), dtype=np.int64)
    words[:, 1] = (1000, 0)
    result = butterfly_stage(words, 0, True)
    assert tuple(result[:, 1]) == (1000, 0)
    assert tuple(result[:, 2049]) == (1000, 2)

