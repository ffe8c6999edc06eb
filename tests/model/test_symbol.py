import numpy as np

from model.assembler import assemble
from model.config import Config
from model.mapping import OUTER_LEVELS, TONE_MARKER
from model.output import buffer_words, sample_words, strobe_outcome, symbol_stream, zero_stream
from model.symbol import BIN_ADDRESS, process_symbol
from model.tables import carrier_map
from model.transform import forward_transform, to_bit_reversed

WORKLOAD = Config(mode=3, occupancy=3, iterations=16, threshold=4000, step=0x8000, tone_count=16,
                  tones=tuple(range(45, 53)) + tuple(range(-52, -44)))


def first_symbols(config, count, seed=1):
    rng = np.random.default_rng(seed)
    layout = carrier_map(config.mode, config.occupancy)
    kinds = [1] * layout.sdc_cells + [2] * layout.fac_cells + [0] * layout.mux_cells
    cells = [((k << 6) | int(rng.integers(64)), n == 0) for n, k in enumerate(kinds)]
    symbols, _ = assemble(cells, [(0, 0, config)])
    return symbols[:count]


def peak_to_average(samples):
    power = samples[0].astype(float) ** 2 + samples[1].astype(float) ** 2
    return 10 * np.log10(power.max() / power.mean())


def test_spectrum_of_plain_symbol():
    config = Config(mode=3, occupancy=3, tone_count=2, tones=(50, -50) + (0,) * 14)
    symbol = first_symbols(config, 4)[3]
    results, accumulated = process_symbol(symbol.values, symbol.config)
    assert len(results) == 1 and not accumulated.any()
    bins = forward_transform(to_bit_reversed(results[0]))[:, BIN_ADDRESS]
    expected = np.where(symbol.values == TONE_MARKER, 0, symbol.values)
    error = np.abs(bins - expected)
    assert error.max() <= 48 and np.sqrt(np.mean(error ** 2)) < 8


def test_peak_reduction_and_mask():
    for symbol in first_symbols(WORKLOAD, 5)[3:]:
        results, accumulated = process_symbol(symbol.values, symbol.config)
        assert len(results) == 17
        papr = [peak_to_average(r) for r in results]
        assert papr[-1] < papr[0] - 1, papr
        marker = (symbol.values == TONE_MARKER).all(axis=0)
        outer = np.isin(np.abs(symbol.values), OUTER_LEVELS)
        assert np.abs(accumulated[:, marker]).sum() > 0
        assert not accumulated[~outer & ~marker].any()
        outward = accumulated[outer] * np.sign(symbol.values[outer])
        assert outward.min() >= 0 and outward.max() > 0


def test_floor_needs_eco_revision():
    config = Config(mode=3, occupancy=3, iterations=2, threshold=12000, step=0x8000, floor_enable=1)
    symbol = first_symbols(config, 4)[3]
    base, _ = process_symbol(symbol.values, symbol.config, "base")
    plain, _ = process_symbol(symbol.values, Config(mode=3, iterations=2, threshold=12000,
                                                    step=0x8000).symbol_config(), "eco")
    eco, _ = process_symbol(symbol.values, symbol.config, "eco")
    assert all(np.array_equal(a, b) for a, b in zip(base, plain))
    assert not np.array_equal(base[-1], eco[-1])


def test_output_stream():
    samples = np.array([np.arange(4096), -np.arange(4096)])
    words = symbol_stream(samples, 3)
    assert len(words) == 3218 + 4096
    assert words[0] == sample_words(samples[:, [4096 - 3218]])[0]
    assert words[3218] == 0 and words[3219] == (1 << 16) | 0xFFFF
    assert words[-1] == (4095 << 16) | (-4095 & 0xFFFF)
    assert len(zero_stream(0)) == 455 + 4096 and not zero_stream(0).any()
    buffer = buffer_words(samples)
    assert len(buffer) == 2048 and buffer[1] == (((3 << 16) | (-3 & 0xFFFF)) << 32) | (2 << 16) | (-2 & 0xFFFF)


def test_strobe_outcomes():
    assert strobe_outcome(0, False) == ("zero", None)
    assert strobe_outcome(0, True) == ("late", 0)
    assert strobe_outcome(3, False) == ("normal", 2)
    assert strobe_outcome(3, True) == ("late", 3)
