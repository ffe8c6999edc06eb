import math
import re
from pathlib import Path

import numpy as np

from model.mapping import (COSINE_TABLE, OUTER_LEVELS, TONE_MARKER, cosine, dummy_index, map_cell,
                           pilot_components)
from model.tables import FREQUENCY, GAIN, TIME, carrier_map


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


def test_dummy_cells():
    assert [map_cell(dummy_index(n, 64), 64) for n in range(3)] == [(632, 632), (632, -632), (632, 632)]
    assert [map_cell(dummy_index(n, 16), 16) for n in range(3)] == [(1295, 1295), (1295, -1295), (1295, 1295)]
    assert (dummy_index(0, 64), dummy_index(1, 64), dummy_index(0, 16), dummy_index(1, 16)) == (36, 35, 10, 9)


def test_cosine_table():
    assert len(COSINE_TABLE) == 257
    for index, value in ((0, 4096), (1, 4096), (128, 2896), (163, 2213), (255, 25), (256, 0)):
        assert COSINE_TABLE[index] == value, (index, COSINE_TABLE[index])
    for phase in range(-1024, 2048):
        exact = 4096 * math.cos(2 * math.pi * phase / 1024)
        assert cosine(phase) == int(math.copysign(math.floor(abs(exact) + 0.5), exact)), phase


def test_pilot_components():
    assert pilot_components(0, 4) == (8192, 0)
    assert pilot_components(256, 4) == (0, 8192)
    assert pilot_components(0, 2) == (5792, 0)
    assert pilot_components(128, 2) == (4096, 4096)
    # C(532) + C(788) = -T[20] + T[236] = -4065 + 501, C(276) + C(532) = -T[236] - T[20]
    assert pilot_components(660, 2) == (-3564, -4566)
    for phase in range(1024):
        angle = 2 * math.pi * phase / 1024
        for power, amplitude in ((2, 4096 * math.sqrt(2)), (4, 8192)):
            i, q = pilot_components(phase, power)
            assert abs(i - amplitude * math.cos(angle)) <= 2 and abs(q - amplitude * math.sin(angle)) <= 2


def pilot_levels(layout):
    pilots = np.isin(layout.classes, (FREQUENCY, TIME, GAIN))
    pairs = set(zip(layout.phase[pilots].tolist(), layout.power[pilots].tolist()))
    return {abs(v) for phase, power in pairs for v in pilot_components(phase, power)}


def test_pilot_levels_differ_from_outer_levels():
    # every mode, occupancy, frame, symbol and carrier, then every phase at both powers
    levels = set()
    for mode in range(4):
        for occupancy in range(4):
            levels |= pilot_levels(carrier_map(mode, occupancy))
    assert not levels & set(OUTER_LEVELS), levels & set(OUTER_LEVELS)
    every = {abs(v) for phase in range(1024) for power in (2, 4) for v in pilot_components(phase, power)}
    assert levels <= every
    assert not every & set(OUTER_LEVELS), every & set(OUTER_LEVELS)
    assert min(abs(v - level) for v in every for level in OUTER_LEVELS) >= 2
    assert abs(TONE_MARKER) not in every and max(every) == 8192


def test_rtl_cosine_table():
    # every entry of the RTL's quarter-wave table against the model's
    text = (Path(__file__).resolve().parents[2] / "rtl" / "pilot_table.sv").read_text()
    entries = {int(index): int(value) for index, value in re.findall(r"8'd(\d+): quarter = 13'd(\d+);", text)}
    assert sorted(entries) == list(range(256))
    for index, value in entries.items():
        assert value == COSINE_TABLE[index], (index, value)
