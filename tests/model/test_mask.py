import numpy as np

from model.mask import mask_carrier, mask_update

MARKER = (-32768, -32768)


def test_reserved_tone_keeps_all_noise():
    assert mask_carrier(MARKER, (10, -10), (1000, -3000), 0x8000) == ((510, -1510), (510, -1510))


def test_outer_cells_keep_outward_noise():
    assert mask_carrier((4424, -632), (0, 0), (100, -100), 0xFFFF) == ((100, 0), (4524, -632))
    assert mask_carrier((-3886, 2896), (0, 0), (50, 60), 0xFFFF) == ((0, 60), (-3886, 2956))
    assert mask_carrier((-3886, 2896), (0, 0), (-50, -60), 0xFFFF) == ((-50, 0), (-3936, 2896))
    assert mask_carrier((3160, 1295), (0, 0), (400, 400), 0xFFFF) == ((0, 0), (3160, 1295))


def test_pilots_and_unused_carriers_keep_nothing():
    for value in ((5793, -5793), (4096, 4096), (-4096, 4096), (0, 0)):
        assert mask_carrier(value, (0, 0), (900, -900), 0xFFFF) == ((0, 0), value)


def test_rounding_and_limits():
    assert mask_carrier(MARKER, (0, 0), (1, -1), 0x8000) == ((1, 0), (1, 0))
    assert mask_carrier((4424, 4424), (32000, -32000), (30000, -30000), 0xFFFF) == \
        ((32767, -32000), (32767, -27576))
    assert mask_carrier((-4424, -4424), (-32000, 0), (-30000, -1), 0xFFFF) == \
        ((-32768, -1), (-32768, -4425))


def test_load():
    assert mask_carrier(MARKER, (5, 5), (7, 7), 0xFFFF, load=True) == ((0, 0), (0, 0))
    assert mask_carrier((4424, -632), (5, 5), (7, 7), 0xFFFF, load=True) == ((0, 0), (4424, -632))


def test_vector_matches_single():
    rng = np.random.default_rng(3)
    levels = np.array([0, 632, 1296, 2896, 3886, 4424, 4096, 5793])
    values = rng.choice(levels, (2, 512)) * rng.choice([-1, 1], (2, 512))
    values[:, :20] = -32768
    accumulated = rng.integers(-3000, 3000, (2, 512))
    noise = rng.integers(-3000, 3000, (2, 512))
    new, result = mask_update(values, accumulated, noise, 0x9000)
    for column in range(512):
        single = mask_carrier(values[:, column], accumulated[:, column], noise[:, column], 0x9000)
        assert single == (tuple(new[:, column]), tuple(result[:, column]))
