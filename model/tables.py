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
PHASE_STEPS = 1024

CARRIER_RANGE = (
    ((2, 102), (2, 114), (-102, 102), (-114, 114)),
    ((1, 91), (1, 103), (-91, 91), (-103, 103)),
    ((-69, 69),) * 4,
    ((-44, 44),) * 4,
)
DC_CARRIERS = ((-1, 0, 1), (0,), (0,), (0,))

# DRM frame structure, ETSI ES 201 980 clauses 8.4 and 8.5, phases in units of 2 pi / 1024

FREQUENCY_REFERENCES = (
    ((18, 205), (54, 836), (72, 215)),
    ((16, 331), (48, 651), (64, 555)),
    ((11, 214), (33, 392), (44, 242)),
    ((7, 788), (21, 1014), (28, 332)),
)
FREQUENCY_CARRIERS = tuple(tuple(k for k, _ in row) for row in FREQUENCY_REFERENCES)

# mode D turns these two by half a cycle in odd symbols
ODD_SYMBOL_CARRIERS = ((), (), (), (7, 21))
ODD_SYMBOL_TURN = 512

TIME_REFERENCES = (
    ((17, 973), (18, 205), (19, 717), (21, 264), (28, 357), (29, 357), (32, 952), (33, 440),
     (39, 856), (40, 88), (41, 88), (53, 68), (54, 836), (55, 836), (56, 836), (60, 1008),
     (61, 1008), (63, 752), (71, 215), (72, 215), (73, 727)),
    ((14, 304), (16, 331), (18, 108), (20, 620), (24, 192), (26, 704), (32, 44), (36, 432),
     (42, 588), (44, 844), (48, 651), (49, 651), (50, 651), (54, 460), (56, 460), (62, 944),
     (64, 555), (66, 940), (68, 428)),
    ((8, 722), (10, 466), (11, 214), (12, 214), (14, 479), (16, 516), (18, 260), (22, 577),
     (24, 662), (28, 3), (30, 771), (32, 392), (33, 392), (36, 37), (38, 37), (42, 474),
     (44, 242), (45, 242), (46, 754)),
    ((5, 636), (6, 124), (7, 788), (8, 788), (9, 200), (11, 688), (12, 152), (14, 920),
     (15, 920), (17, 644), (18, 388), (20, 652), (21, 1014), (23, 176), (24, 176), (26, 752),
     (27, 496), (28, 332), (29, 432), (30, 964), (32, 452)),
)

# (x, y, k0, Q) of the gain pattern k = k0 + x (s mod y) + x y p
GAIN_PATTERN = ((4, 5, 2, 36), (2, 3, 1, 12), (2, 2, 1, 12), (1, 3, 1, 14))

# indexed [mode][n][m], n = s mod y and m = s div y
GAIN_Z = (
    ((0, 81, 248), (18, 106, 106), (122, 116, 31), (129, 129, 39), (33, 32, 111)),
    ((0, 57, 164, 64, 12), (168, 255, 161, 106, 118), (25, 232, 132, 233, 38)),
    ((0, 76, 29, 76, 9, 190, 161, 248, 33, 108),
     (179, 178, 83, 253, 127, 105, 101, 198, 250, 145)),
    ((0, 240, 17, 60, 220, 38, 151, 101), (110, 7, 78, 82, 175, 150, 106, 25),
     (165, 7, 252, 124, 253, 177, 197, 142)),
)
GAIN_W = (
    ((228, 341, 455), (455, 569, 683), (683, 796, 910), (910, 0, 114), (114, 228, 341)),
    ((512, 0, 512, 0, 512), (0, 512, 0, 512, 0), (512, 0, 512, 0, 512)),
    ((465, 372, 279, 186, 93, 0, 931, 838, 745, 652),
     (931, 838, 745, 652, 559, 465, 372, 279, 186, 93)),
    ((366, 439, 512, 585, 658, 731, 805, 878), (731, 805, 878, 951, 0, 73, 146, 219),
     (73, 146, 219, 293, 366, 439, 512, 585)),
)

# power 4 gain references, by effective occupancy
BOOSTED_CARRIERS = (
    ((2, 6, 98, 102), (2, 6, 110, 114), (-102, -98, 98, 102), (-114, -110, 110, 114)),
    ((1, 3, 89, 91), (1, 3, 101, 103), (-91, -89, 89, 91), (-103, -101, 101, 103)),
    ((-69, -67, 67, 69),) * 4,
    ((-44, -43, 43, 44),) * 4,
)

FAC_CARRIERS = (
    {
        2: (26, 46, 66, 86),
        3: (10, 30, 50, 70, 90),
        4: (14, 22, 34, 62, 74, 94),
        5: (26, 38, 58, 66, 78),
        6: (22, 30, 42, 62, 70, 82),
        7: (26, 34, 46, 66, 74, 86),
        8: (10, 30, 38, 50, 58, 70, 78, 90),
        9: (14, 22, 34, 42, 62, 74, 82, 94),
        10: (26, 38, 46, 66, 86),
        11: (10, 30, 50, 70, 90),
        12: (14, 34, 74, 94),
        13: (38, 58, 78),
    },
    {
        2: (13, 25, 43, 55, 67),
        3: (15, 27, 45, 57, 69),
        4: (17, 29, 47, 59, 71),
        5: (19, 31, 49, 61, 73),
        6: (9, 21, 33, 51, 63, 75),
        7: (11, 23, 35, 53, 65, 77),
        8: (13, 25, 37, 55, 67, 79),
        9: (15, 27, 39, 57, 69, 81),
        10: (17, 29, 41, 59, 71, 83),
        11: (19, 31, 43, 61, 73),
        12: (21, 33, 45, 63, 75),
        13: (23, 35, 47, 65, 77),
    },
    {
        3: (9, 21, 45, 57),
        4: (23, 35, 47),
        5: (13, 25, 37, 49),
        6: (15, 27, 39, 51),
        7: (5, 17, 29, 41, 53),
        8: (7, 19, 31, 43, 55),
        9: (9, 21, 45, 57),
        10: (23, 35, 47),
        11: (13, 25, 37, 49),
        12: (15, 27, 39, 51),
        13: (5, 17, 29, 41, 53),
        14: (7, 19, 31, 43, 55),
        15: (9, 21, 45, 57),
        16: (23, 35, 47),
        17: (13, 25, 37, 49),
        18: (15, 27, 39, 51),
    },
    {
        3: (9, 18, 27),
        4: (10, 19),
        5: (11, 20, 29),
        6: (12, 30),
        7: (13, 22, 31),
        8: (5, 14, 23, 32),
        9: (6, 15, 24, 33),
        10: (16, 25, 34),
        11: (8, 17, 26, 35),
        12: (9, 18, 27, 36),
        13: (10, 19, 37),
        14: (11, 20, 29),
        15: (12, 30),
        16: (13, 22, 31),
        17: (5, 14, 23, 32),
        18: (6, 15, 24, 33),
        19: (16, 25, 34),
        20: (8, 17, 26, 35),
        21: (9, 18, 27, 36),
        22: (10, 19, 37),
    },
)
FAC_POSITIONS = tuple(tuple((s, k) for s, row in sorted(rows.items()) for k in row) for rows in FAC_CARRIERS)
SDC_SYMBOLS = (2, 2, 3, 3)

# carrier classes
UNUSED, FREQUENCY, TIME, GAIN, FAC, SDC, MSC = range(7)

CARRIERS = np.arange(FIRST_CARRIER, FIRST_CARRIER + STORE_CARRIERS)

FREQUENCY_PHASE = tuple(dict(row) for row in FREQUENCY_REFERENCES)
TIME_PHASE = tuple(dict(row) for row in TIME_REFERENCES)


def effective_occupancy(mode, occupancy):
    return 3 if mode >= 2 else occupancy


def carrier_range(mode, occupancy):
    return CARRIER_RANGE[mode][effective_occupancy(mode, occupancy)]


def is_used(mode, occupancy, carrier):
    low, high = carrier_range(mode, occupancy)
    return low <= carrier <= high and carrier not in DC_CARRIERS[mode]


def gain_position(mode, symbol, carrier):
    x, y, k0, _ = GAIN_PATTERN[mode]
    offset = carrier - k0 - x * (symbol % y)
    if offset % (x * y):
        return None
    return offset // (x * y)


def gain_phase(mode, symbol, position):
    _, y, _, q = GAIN_PATTERN[mode]
    n, m = symbol % y, symbol // y
    z, w = GAIN_Z[mode][n][m], GAIN_W[mode][n][m]
    return (4 * z + position * w + position * position * (1 + symbol) * q) % PHASE_STEPS


def pilot(mode, occupancy, symbol, carrier):
    """(class, phase, power) of a pilot cell, None for a data or unused cell"""
    if not is_used(mode, occupancy, carrier):
        return None

    phase = FREQUENCY_PHASE[mode].get(carrier)
    if phase is not None:
        if symbol % 2 and carrier in ODD_SYMBOL_CARRIERS[mode]:
            phase = (phase + ODD_SYMBOL_TURN) % PHASE_STEPS
        return FREQUENCY, phase, 2

    if symbol == 0 and carrier in TIME_PHASE[mode]:
        return TIME, TIME_PHASE[mode][carrier], 2

    position = gain_position(mode, symbol, carrier)
    if position is not None:
        boosted = BOOSTED_CARRIERS[mode][effective_occupancy(mode, occupancy)]
        return GAIN, gain_phase(mode, symbol, position), 4 if carrier in boosted else 2
    return None


def pilot_class(mode, occupancy, symbol, carrier):
    if not is_used(mode, occupancy, carrier):
        return UNUSED
    reference = pilot(mode, occupancy, symbol, carrier)
    return None if reference is None else reference[0]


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
    phase: np.ndarray
    power: np.ndarray


@lru_cache(maxsize=None)
def carrier_map(mode, occupancy):
    occupancy = effective_occupancy(mode, occupancy)
    shape = (FRAMES, SYMBOLS_PER_FRAME[mode], STORE_CARRIERS)
    classes = np.full(shape, UNUSED, dtype=np.int8)
    cell = np.full(shape, -1, dtype=np.int32)
    phase = np.zeros(shape, dtype=np.int16)
    power = np.zeros(shape, dtype=np.int8)
    fac = set(FAC_POSITIONS[mode])
    counts = {SDC: 0, MSC: 0}

    for frame in range(FRAMES):
        counts[FAC] = 0
        for symbol in range(shape[1]):
            for column, carrier in enumerate(CARRIERS.tolist()):
                if not is_used(mode, occupancy, carrier):
                    continue
                place = frame, symbol, column
                reference = pilot(mode, occupancy, symbol, carrier)
                if reference is not None:
                    classes[place], phase[place], power[place] = reference
                    continue
                if (symbol, carrier) in fac:
                    kind = FAC
                elif frame == 0 and symbol < SDC_SYMBOLS[mode]:
                    kind = SDC
                else:
                    kind = MSC
                classes[place] = kind
                cell[place] = counts[kind]
                counts[kind] += 1

        # a FAC position on a pilot or unused carrier would be lost here
        assert counts[FAC] == len(fac), (mode, occupancy, counts[FAC])

    for array in (classes, cell, phase, power):
        array.setflags(write=False)
    positions = counts[MSC]
    return CarrierMap(
        mode=mode,
        occupancy=occupancy,
        used_carriers=sum(is_used(mode, occupancy, k) for k in CARRIERS.tolist()),
        sdc_cells=counts[SDC],
        fac_cells=len(fac),
        msc_positions=positions,
        mux_cells=positions // 3,
        dummy_cells=positions - 3 * (positions // 3),
        classes=classes,
        cell=cell,
        phase=phase,
        power=power,
    )


def count_table():
    rows = {}
    for mode in range(4):
        for occupancy in (range(4) if mode < 2 else (3,)):
            m = carrier_map(mode, occupancy)
            rows[(mode, occupancy)] = (m.used_carriers, m.sdc_cells, m.fac_cells,
                                       m.msc_positions, m.mux_cells, m.dummy_cells)
    return rows
