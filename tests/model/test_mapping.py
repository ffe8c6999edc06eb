import itertools

import numpy as np

from model.mapping import OUTER_LEVELS, TONE_MARKER, map_cell, pilot_value
from model.tables import FREQUENCY, GAIN, TIME, carrier_map, CARRIERS


def test_component_values():
    assert sorted({abs(map_cell(i, 64)[0]) for i in range(64)}) == [632, 1896, 3160, 4424]
    assert sorted({abs(map_cell(i, 16)[1]) for i in range(64)}) == [1295, 3886]
    assert {abs(v) for i in range(64) for v in map_cell(i, 4)} == {2896}


def test_code_bits_and_signs():
    assert map_cell(0, 64) == (-4424, -4424)
    assert map_cell(0o77, 64) == (4424, 4424)
    assert map_cell(0o43, 64) == (632, -632)
    assert map_cell(0b0110, 16) == (-1295, 1295)
    assert map_cell(0b110110, 16) == map_cell(0b0110, 16)
    assert map_cell(0b10, 4) == (2896, -2896)
    assert map_cell(0b111110, 4) == (2896, -2896)


def test_average_power():
    for constellation, count in ((64, 64), (16, 16), (4, 4)):
        power = np.mean([sum(v * v for v in map_cell(i, constellation)) for i in range(count)])
        assert abs(power / 4096 ** 2 - 1) < 0.002, (constellation, power)


def test_pilot_levels_differ_from_outer_levels():
    levels = set()
    for mode in range(4):
        layout = carrier_map(mode, 3)
        for frame, symbol, column in itertools.product(range(1), range(layout.classes.shape[1]), range(512)):
            kind = layout.classes[frame, symbol, column]
            if kind in (FREQUENCY, TIME, GAIN):
                levels |= {abs(v) for v in pilot_value(kind, mode, 3, symbol, int(CARRIERS[column]))}
    assert levels == {4096, 5793}
    assert not levels & set(OUTER_LEVELS)
    assert abs(TONE_MARKER) not in levels


def test_pilot_phases():
    assert pilot_value(FREQUENCY, 3, 3, 5, 7) == (4096, -4096)
    assert pilot_value(FREQUENCY, 3, 3, 5, -21) == (-4096, 4096)
    assert pilot_value(TIME, 3, 3, 0, -6) == (4096, 4096)
    assert pilot_value(TIME, 3, 3, 0, 8) == (-4096, 4096)
    assert pilot_value(GAIN, 3, 3, 1, -44) == (5793, -5793)
    assert pilot_value(GAIN, 3, 3, 1, 2) == (4096, 4096)
    assert pilot_value(GAIN, 0, 0, 0, 102) == (-5793, 5793)
