import math

import numpy as np

from model import interleaver
from model.tables import count_table

DEPTH = 5
MULTIPLIER = 5

# NMUX by mode and occupancy
MUX_CELLS = {
    (0, 0): 1259, (0, 1): 1422, (0, 2): 2632, (0, 3): 2959,
    (1, 0): 966, (1, 1): 1110, (1, 2): 2051, (1, 3): 2337,
    (2, 3): 1844, (3, 3): 1226,
}


def standard_permutation(cells):
    size = 2 ** math.ceil(math.log2(cells))
    increment = size // 4 - 1
    order = [0]
    for _ in range(1, cells):
        value = (MULTIPLIER * order[-1] + increment) % size
        while value >= cells:
            value = (MULTIPLIER * value + increment) % size
        order.append(value)
    return order


def standard_delay(i):
    return i % DEPTH


def first_difference(seen, expected):
    for i, (a, b) in enumerate(zip(seen, expected)):
        if a != b:
            return i, a, b
    return len(seen), len(seen), len(expected)


def test_mux_cells_are_the_model_counts():
    counts = {key: row[4] for key, row in count_table().items()}
    assert counts == MUX_CELLS


def test_permutation_follows_standard():
    for key, cells in MUX_CELLS.items():
        seen = [int(p) for p in interleaver.permutation(cells)]
        expected = standard_permutation(cells)
        assert seen == expected, (key, cells, first_difference(seen, expected))


def test_standard_permutation_is_bijection():
    for key, cells in MUX_CELLS.items():
        order = standard_permutation(cells)
        assert order[0] == 0
        assert sorted(order) == list(range(cells)), (key, cells)
        assert sorted(int(p) for p in interleaver.permutation(cells)) == list(range(cells)), (key, cells)


def test_interleave_reads_standard_source():
    # cell j of frame m holds m * 4096 + j, so that each output names its source
    frames = 8
    for (mode, occupancy), cells in MUX_CELLS.items():
        frame_format = (mode, occupancy, 1, 1)
        order = standard_permutation(cells)
        unit = interleaver.Interleaver()
        for frame in range(frames):
            unit.start(frame)
            unit.complete(frame, frame_format, frame * 4096 + np.arange(cells))
            if frame < DEPTH - 1:
                continue
            result = unit.interleave(frame, frame_format, cells)
            for i in range(cells):
                source, index = divmod(int(result[i]), 4096)
                expected = (frame - standard_delay(i), order[i])
                assert (source, index) == expected, ((mode, occupancy), frame, i, (source, index), expected)
