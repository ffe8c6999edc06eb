import numpy as np

from model.assembler import assemble
from model.config import Config
from model.interleaver import empty_indexes, permutation
from model.mapping import TONE_MARKER, map_cell, pilot_components
from model.tables import (CARRIERS, FAC, FREQUENCY, GAIN, MSC, SDC, SYMBOLS_PER_FRAME, TIME, UNUSED,
                          carrier_map)


def port_cells(config, frames, seed):
    rng = np.random.default_rng(seed)
    layout = carrier_map(config.mode, config.occupancy)
    cells, raw = [], []
    for frame in range(frames):
        sdc = list(rng.integers(0, 64, layout.sdc_cells)) if frame % 3 == 0 else []
        fac = list(rng.integers(0, 64, layout.fac_cells))
        msc = list(rng.integers(0, 64, layout.mux_cells))
        raw.append((sdc, fac, msc))
        kinds = [(1, i) for i in sdc] + [(2, i) for i in fac] + [(0, i) for i in msc]
        cells += [((k << 6) | int(i), n == 0) for n, (k, i) in enumerate(kinds)]
    return cells, raw


def interleaved(raw, number, cells):
    order = permutation(cells)
    empty = empty_indexes(cells)
    result = []
    for i in range(cells):
        source = number - i % 5
        result.append(raw[source][2][order[i]] if source >= 0 else empty[i])
    return result


def test_every_position_of_two_super_frames():
    config = Config(mode=0, occupancy=3, msc_qam=1, sdc_qam=0)
    cells, raw = port_cells(config, 6, 11)
    symbols, port = assemble(cells, [(0, 0, config)])
    layout = carrier_map(0, 3)
    per_frame = SYMBOLS_PER_FRAME[0]
    assert len(symbols) == 6 * per_frame
    checked = {FREQUENCY: 0, TIME: 0, GAIN: 0, FAC: 0, SDC: 0, MSC: 0}
    for number, symbol in enumerate(symbols):
        super_frame, rest = divmod(number, 3 * per_frame)
        frame, row = divmod(rest, per_frame)
        first = 3 * super_frame
        mux = [interleaved(raw, first + m, layout.mux_cells) for m in range(3)]
        for column in range(512):
            kind = layout.classes[frame, row, column]
            cell = layout.cell[frame, row, column]
            if kind == FAC:
                value = map_cell(int(raw[first + frame][1][cell]), 4)
            elif kind == SDC:
                value = map_cell(int(raw[first][0][cell]), 4)
            elif kind in (FREQUENCY, TIME, GAIN):
                place = frame, row, column
                value = pilot_components(int(layout.phase[place]), int(layout.power[place]))
            elif kind == MSC:
                assert cell < 3 * layout.mux_cells
                value = map_cell(int(mux[cell // layout.mux_cells][cell % layout.mux_cells]), 64)
            else:
                continue
            checked[kind] += 1
            assert tuple(symbol.values[:, column]) == value, (number, column)
    assert checked[MSC] == 2 * layout.msc_positions
    assert checked[SDC] == 2 * layout.sdc_cells
    assert checked[FAC] == 6 * layout.fac_cells
    assert checked[TIME] == 2 * 3 * 18 and checked[FREQUENCY] == 2 * 3 * 15 * 3


def test_reserved_tones():
    config = Config(mode=3, occupancy=3, tone_count=6,
                    tones=(45, -45, 0, 7, 10, -256, 100) + (0,) * 9)
    cells, _ = port_cells(config, 1, 3)
    symbols, _ = assemble(cells, [(0, 0, config)])
    marked = {int(k) for k in CARRIERS[(symbols[0].values == TONE_MARKER).all(axis=0)]}
    assert marked == {45, -45, 0, -256}
    layout = carrier_map(3, 3)
    unused = layout.classes[0, 0] == UNUSED
    plain = unused & ~np.isin(CARRIERS, list(marked))
    assert not symbols[0].values[:, plain].any()


def test_tone_count_above_sixteen():
    config = Config(mode=3, occupancy=3, tone_count=31, tones=tuple(range(45, 61)))
    assert config.reserved_tones() == list(range(45, 61))
    assert Config(mode=3, iterations=31).symbol_config().iterations == 16


def test_format_change_applies_at_next_super_frame():
    mode_d = Config(mode=3, occupancy=3, iterations=1, tone_count=1, tones=(50,) + (0,) * 15)
    mode_a = Config(mode=0, occupancy=3, iterations=2, tone_count=1, tones=(120,) + (0,) * 15)
    cells_d, _ = port_cells(mode_d, 3, 1)
    cells_a, _ = port_cells(mode_a, 1, 2)
    change = len(cells_d) - 500
    for assembler_symbol in (0, 30, 72):
        symbols, port = assemble(cells_d + cells_a, [(0, 0, mode_d), (change, assembler_symbol, mode_a)])
        assert port.framing_errors == 0
        assert len(symbols) == 72 + 15
        assert all(s.config == mode_d.symbol_config() for s in symbols[:72])
        assert all(s.config == mode_a.symbol_config() for s in symbols[72:])
        assert (symbols[71].values[:, 50 + 256] == TONE_MARKER).all()
        assert (symbols[72].values[:, 120 + 256] == TONE_MARKER).all()


def test_other_fields_apply_from_the_next_symbol():
    first = Config(mode=3, occupancy=3, iterations=1)
    second = Config(mode=3, occupancy=3, iterations=5, tone_count=1, tones=(60,) + (0,) * 15)
    cells, _ = port_cells(first, 1, 4)
    symbols, _ = assemble(cells, [(0, 0, first), (100, 7, second)])
    assert [s.config.iterations for s in symbols[:9]] == [1] * 7 + [5] * 2
    assert not (symbols[6].values == TONE_MARKER).any()
    assert (symbols[7].values[:, 60 + 256] == TONE_MARKER).all()


def test_dummy_cells():
    # A 1 has two dummy cells, D one
    for mode, occupancy, signs in ((0, 1, ((1, 1), (1, -1))), (3, 3, ((1, 1),))):
        for msc_qam in (1, 0):
            config = Config(mode=mode, occupancy=occupancy, msc_qam=msc_qam)
            cells, _ = port_cells(config, 3, 5)
            symbols, _ = assemble(cells, [(0, 0, config)])
            layout = carrier_map(mode, occupancy)
            assert layout.dummy_cells == len(signs)
            dummy = (layout.classes[2] == MSC) & (layout.cell[2] >= 3 * layout.mux_cells)
            seen = [tuple(symbols[2 * SYMBOLS_PER_FRAME[mode] + row].values[:, column])
                    for row, column in np.argwhere(dummy)]
            level = 632 if msc_qam else 1295
            assert seen == [(level * i, level * q) for i, q in signs], (mode, msc_qam, seen)
