from dataclasses import dataclass
from functools import lru_cache

import numpy as np

MODE_LETTERS = "ABCD"
GUARD_LENGTH = (455, 1024, 1489, 3218)
SYMBOLS_PER_FRAME = (15, 15, 20, 24)
SYMBOL_PERIOD = (2266667, 2266667, 1700000, 1416667)
FRAMES = 3
TRANSFORM_SIZE = 4096
STORE_CARRIERS = 512
FIRST_CARRIER = -256

CARRIER_RANGE = (
    ((2, 102), (2, 114), (-102, 102), (-114, 114)),
    ((1, 91), (1, 103), (-91, 91), (-103, 103)),
    ((-69, 69),) * 4,
    ((-44, 44),) * 4,
)
DC_CARRIERS = ((-1, 0, 1), (0,), (0,), (0,))
FREQUENCY_CARRIERS = ((18, 54, 72), (16, 48, 64), (11, 33, 44), (7, 21, 28))
GAIN_PATTERN = ((4, 5, 2), (2, 3, 1), (2, 4, 1), (1, 3, 1))
FAC_FIRST_CARRIER = (26, 22, 14, 8)
FAC_CARRIER_SPAN = 13
FAC_CELLS = (65, 65, 52, 52)
SDC_SYMBOLS = (2, 2, 3, 3)

# carrier classes
UNUSED, FREQUENCY, TIME, GAIN, FAC, SDC, MSC = range(7)

CARRIERS = np.arange(FIRST_CARRIER, FIRST_CARRIER + STORE_CARRIERS)


def effective_occupancy(mode, occupancy):
    return 3 if mode >= 2 else occupancy


def carrier_range(mode, occupancy):
    return CARRIER_RANGE[mode][effective_occupancy(mode, occupancy)]


def is_used(mode, occupancy, carrier):
    low, high = carrier_range(mode, occupancy)
    return low <= carrier <= high and carrier not in DC_CARRIERS[mode]


def pilot_class(mode, occupancy, symbol, carrier):
    if not is_used(mode, occupancy, carrier):
        return UNUSED
    references = FREQUENCY_CARRIERS[mode]
    if abs(carrier) in references:
        return FREQUENCY
    if symbol == 0 and any(abs(carrier) in (f - 1, f + 1) for f in references):
        return TIME
    x, y, k0 = GAIN_PATTERN[mode]
    if (carrier - k0 - x * (symbol % y)) % (x * y) == 0:
        return GAIN
    return None


@dataclass(frozen=True)
class CarrierMap:
    mode: int
    occupancy: int
    used_carriers: int
    sdc_cells: int
    fac_cells: int
    msc_positions: int
    mux_cells: int
    dummy_cells: int
    classes: np.ndarray
    cell: np.ndarray


@lru_cache(maxsize=None)
def carrier_map(mode, occupancy):
    occupancy = effective_occupancy(mode, occupancy)
    symbols = SYMBOLS_PER_FRAME[mode]
    classes = np.zeros((FRAMES, symbols, STORE_CARRIERS), dtype=np.int8)
    cell = np.full((FRAMES, symbols, STORE_CARRIERS), -1, dtype=np.int32)
    fac_low = FAC_FIRST_CARRIER[mode]
    fac_high = fac_low + FAC_CARRIER_SPAN - 1
    sdc_count = 0
    msc_count = 0
    for frame in range(FRAMES):
        fac_count = 0
        for symbol in range(symbols):
            for column, carrier in enumerate(CARRIERS.tolist()):
                kind = pilot_class(mode, occupancy, symbol, carrier)
                if kind is not None:
                    classes[frame, symbol, column] = kind
                    continue
                if (symbol >= 2 and fac_low <= carrier <= fac_high
                        and fac_count < FAC_CELLS[mode]):
                    kind, number = FAC, fac_count
                    fac_count += 1
                elif frame == 0 and symbol < SDC_SYMBOLS[mode]:
                    kind, number = SDC, sdc_count
                    sdc_count += 1
                else:
                    kind, number = MSC, msc_count
                    msc_count += 1
                classes[frame, symbol, column] = kind
                cell[frame, symbol, column] = number
        assert fac_count == FAC_CELLS[mode]
    used = sum(is_used(mode, occupancy, k) for k in CARRIERS.tolist())
    classes.setflags(write=False)
    cell.setflags(write=False)
    return CarrierMap(
        mode=mode,
        occupancy=occupancy,
        used_carriers=used,
        sdc_cells=sdc_count,
        fac_cells=FAC_CELLS[mode],
        msc_positions=msc_count,
        mux_cells=msc_count // 3,
        dummy_cells=msc_count - 3 * (msc_count // 3),
        classes=classes,
        cell=cell,
    )


def count_table():
    rows = {}
    for mode in range(4):
        for occupancy in (range(4) if mode < 2 else (3,)):
            m = carrier_map(mode, occupancy)
            rows[(mode, occupancy)] = (m.used_carriers, m.sdc_cells, m.fac_cells,
                                       m.msc_positions, m.mux_cells, m.dummy_cells)
    return rows
