from .tables import (FREQUENCY, TIME, GAIN, GAIN_PATTERN, carrier_range)

TONE_MARKER = -32768
OUTER_LEVELS = (4424, 3886, 2896)

# component value by level magnitude 1, 3, 5, 7
QAM_VALUES = {
    64: (632, 1896, 3160, 4424),
    16: (1295, 3886),
    4: (2896,),
}
QAM_CODE_BITS = {64: 3, 16: 2, 4: 1}

PILOT_AMPLITUDE = {2: 4096, 4: 5793}
PILOT_SIGNS = ((1, 1), (-1, 1), (-1, -1), (1, -1))


def msc_constellation(msc_qam):
    return 64 if msc_qam else 16


def sdc_constellation(sdc_qam):
    return 16 if sdc_qam else 4


def qam_level(code, bits):
    level = 2 * code - ((1 << bits) - 1)
    return level


def map_cell(index, constellation):
    bits = QAM_CODE_BITS[constellation]
    mask = (1 << bits) - 1
    values = QAM_VALUES[constellation]
    result = []
    for code in ((index >> bits) & mask, index & mask):
        level = qam_level(code, bits)
        magnitude = values[(abs(level) - 1) // 2]
        result.append(magnitude if level > 0 else -magnitude)
    return tuple(result)


def pilot_value(kind, mode, occupancy, symbol, carrier):
    triangle = carrier * (carrier + 1) // 2
    power = 2
    if kind == FREQUENCY:
        phase = abs(carrier) % 4
    elif kind == TIME:
        phase = (triangle + 1) % 4
    elif kind == GAIN:
        phase = (triangle + symbol) % 4
        x, y, _ = GAIN_PATTERN[mode]
        low, high = carrier_range(mode, occupancy)
        if carrier - low < x * y or high - carrier < x * y:
            power = 4
    else:
        raise ValueError(kind)
    amplitude = PILOT_AMPLITUDE[power]
    sign_i, sign_q = PILOT_SIGNS[phase]
    return amplitude * sign_i, amplitude * sign_q
