import numpy as np

from model.interleaver import Interleaver, empty_indexes, permutation
from model.tables import count_table

FORMAT_D = (3, 3, 1, 1)
FORMAT_A = (0, 3, 1, 1)


def test_permutation_small():
    assert list(permutation(5)) == [0, 1, 4, 2, 3]


def test_permutation_is_bijection():
    for row in count_table().values():
        cells = row[4]
        order = permutation(cells)
        assert order[0] == 0
        assert sorted(order) == list(range(cells))


def test_empty_index_sequence():
    indexes = empty_indexes(40)
    assert list(indexes[:4]) == [63, 62, 60, 56]
    state, seen = 0x7FFF, set()
    for _ in range((1 << 15) - 1):
        seen.add(state)
        state = ((state << 1) & 0x7FFF) | (((state >> 14) ^ (state >> 13)) & 1)
    assert len(seen) == (1 << 15) - 1 and state == 0x7FFF


def frame_cells(cells, seed):
    return np.random.default_rng(seed).integers(0, 64, cells)


def test_first_frame_after_reset():
    cells = 1203
    unit = Interleaver()
    unit.start(0)
    data = frame_cells(cells, 0)
    unit.complete(0, FORMAT_D, data)
    result = unit.interleave(0, FORMAT_D, cells)
    order = permutation(cells)
    empty = empty_indexes(cells)
    for i in range(cells):
        assert result[i] == (data[order[i]] if i % 5 == 0 else empty[i])


def test_steady_state_and_delays():
    cells = 1203
    unit = Interleaver()
    frames = {}
    for number in range(7):
        unit.start(number)
        frames[number] = frame_cells(cells, number)
        unit.complete(number, FORMAT_D, frames[number])
        result = unit.interleave(number, FORMAT_D, cells)
    order = permutation(cells)
    for i in range(cells):
        assert result[i] == frames[6 - i % 5][order[i]]


def test_format_change_empties_sources_and_clears_nothing():
    cells_d, cells_a = 1203, 2925
    unit = Interleaver()
    unit.start(0)
    old = frame_cells(cells_d, 0)
    unit.complete(0, FORMAT_D, old)
    for number in (1, 2, 3):
        unit.start(number)
        unit.complete(number, FORMAT_A, frame_cells(cells_a, number))
    unit.start(4)
    new = frame_cells(cells_d, 4)
    unit.complete(4, FORMAT_D, new)
    result = unit.interleave(4, FORMAT_D, cells_d)
    order = permutation(cells_d)
    empty = empty_indexes(cells_d)
    for i in range(cells_d):
        expected = {0: new[order[i]], 4: old[order[i]]}.get(i % 5, empty[i])
        assert result[i] == expected


def test_dropped_frame_is_empty():
    cells = 1203
    unit = Interleaver()
    unit.start(0)
    unit.complete(0, FORMAT_D, frame_cells(cells, 0))
    unit.start(1)
    unit.start(2)
    data = frame_cells(cells, 2)
    unit.complete(2, FORMAT_D, data)
    result = unit.interleave(2, FORMAT_D, cells)
    empty = empty_indexes(cells)
    assert all(result[i] == empty[i] for i in range(cells) if i % 5 == 1)
