import numpy as np

from model.clip import clip_noise, clip_sample, reciprocal_root_table, unit_phasor


def sweep(threshold):
    phases = np.linspace(0, 2 * np.pi, 24, endpoint=False) + 0.1
    magnitudes = np.r_[0:64, 64:46342:97, threshold - 2:threshold + 3, threshold // 8 - 2:threshold // 8 + 3]
    magnitudes = magnitudes[magnitudes >= 0]
    re = np.clip(np.rint(np.outer(np.cos(phases), magnitudes)), -32768, 32767).astype(np.int64).ravel()
    im = np.clip(np.rint(np.outer(np.sin(phases), magnitudes)), -32768, 32767).astype(np.int64).ravel()
    return re, im


def test_table():
    table = reciprocal_root_table()
    assert min(table) == 16 and max(table) == 63
    assert table[16] == 64535 and table[25] == 51912 and table[63] == 32897


def test_hand_example():
    unit_re, unit_im, power = unit_phasor([3], [4])
    assert (unit_re[0], unit_im[0], power[0]) == (19658, 26211, 25)
    assert clip_sample(3, 4, 2) == (-2, -2)
    assert clip_sample(3, 4, 5) == (0, 0)
    assert clip_sample(3, 4, 6) == (0, 0)


def test_unit_phasor_accuracy():
    re, im = sweep(0x2000)
    unit_re, unit_im, power = unit_phasor(re, im)
    nonzero = power > 0
    magnitude = np.hypot(unit_re, unit_im)[nonzero] / 32768
    assert magnitude.min() > 0.9995 and magnitude.max() < 1.0001
    assert np.all(np.abs(unit_re) <= 32767) and np.all(np.abs(unit_im) <= 32767)
    assert not unit_re[~nonzero].any() and not unit_im[~nonzero].any()


def test_base_sweep():
    for threshold in (1, 0x0800, 0x2000, 0x5A82, 0x7FFF):
        re, im = sweep(threshold)
        noise_re, noise_im = clip_noise(re, im, threshold)
        power = re * re + im * im
        outside = power > threshold * threshold
        assert not noise_re[~outside].any() and not noise_im[~outside].any()
        y_re, y_im = re + noise_re, im + noise_im
        magnitude = np.hypot(y_re, y_im)[outside]
        assert np.all(np.abs(magnitude - threshold) <= threshold * 5e-4 + 1.5), threshold
        cross = (y_re * im - y_im * re)[outside] / np.sqrt(power[outside])
        assert np.all(np.abs(cross) <= 1.5), threshold


def test_eco_sweep():
    for threshold in (1, 0x0800, 0x2000, 0x5A82, 0x7FFF):
        re, im = sweep(threshold)
        base = clip_noise(re, im, threshold)
        noise_re, noise_im = clip_noise(re, im, threshold, floor_enable=True)
        power = re * re + im * im
        floor = (power > 0) & (64 * power < threshold * threshold)
        assert np.array_equal(noise_re[~floor], base[0][~floor])
        assert np.array_equal(noise_im[~floor], base[1][~floor])
        y_re, y_im = re + noise_re, im + noise_im
        magnitude = np.hypot(y_re, y_im)[floor]
        assert np.all(np.abs(magnitude - threshold / 8) <= threshold / 8 * 5e-4 + 1.5), threshold
        if threshold >= 0x0800:
            assert floor.sum() > 100


def test_zero_and_full_scale():
    assert clip_sample(0, 0, 0x2000, True) == (0, 0)
    assert clip_sample(0, 0, 0x2000) == (0, 0)
    assert clip_sample(-32768, -32768, 0x7FFF) == (9601, 9601)
    assert clip_sample(-32768, 0, 0) == (32767, 0)


def test_noise_limits():
    re, im = sweep(1)
    noise_re, noise_im = clip_noise(re, im, 1)
    assert noise_re.max() <= 32767 and noise_re.min() >= -32768
    assert noise_im.max() <= 32767 and noise_im.min() >= -32768
