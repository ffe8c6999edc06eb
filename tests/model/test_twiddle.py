import math

from model.twiddle import (cordic_angles, cordic_start, diagonal, table_word, twiddle,
                           twiddle_table)


def test_constants():
    assert cordic_angles()[:4] == [2097152, 1238021, 654136, 332050]
    assert cordic_angles()[-1] == 5
    assert cordic_start(16) == 1273463
    assert diagonal(16) == 23170
    assert cordic_start(14) == 318337
    assert diagonal(14) == 5792


def test_table_against_cos_sin():
    for width in (14, 16, 18):
        full = (1 << (width - 1)) - 1
        for word, (cos_value, sin_value) in enumerate(twiddle_table(width)):
            angle = 2 * math.pi * word / 4096
            assert abs(cos_value - full * math.cos(angle)) <= 1, (width, word)
            assert abs(sin_value - full * math.sin(angle)) <= 1, (width, word)
            assert 0 <= cos_value <= full and 0 <= sin_value <= full


def test_table_ends():
    table = twiddle_table(16)
    assert table[0] == (32767, 0)
    assert table_word(0, 16) == 32767 << 32
    assert table_word(1, 16) == (32767 << 32) | 50
    assert table_word(0) == 8191 << 32
    assert table_word(1) == (8191 << 32) | 13


def test_fold_covers_half_circle():
    for width in (14, 16, 18):
        full = (1 << (width - 1)) - 1
        for exponent in range(2048):
            cos_value, sin_value = twiddle(exponent, width)
            angle = 2 * math.pi * exponent / 4096
            assert abs(cos_value - full * math.cos(angle)) <= 1, (width, exponent)
            assert abs(sin_value - full * math.sin(angle)) <= 1, (width, exponent)


def test_fold_diagonal_and_axes():
    assert twiddle(512, 16) == (23170, 23170)
    assert twiddle(1536, 16) == (-23170, 23170)
    assert twiddle(1024, 16) == (0, 32767)
    assert twiddle(0, 16) == (32767, 0)
    assert twiddle(512) == (5792, 5792)
    assert twiddle(1536) == (-5792, 5792)
    assert twiddle(1024) == (0, 8191)
    for width in (14, 16):
        table = twiddle_table(width)
        assert twiddle(513, width) == (table[511][1], table[511][0])
        assert twiddle(1025, width) == (-table[1][1], table[1][0])
        assert twiddle(2047, width) == (-table[1][0], table[1][1])
