import math

from .tables import PHASE_STEPS

TONE_MARKER = -32768
OUTER_LEVELS = (4424, 3886, 2896)

# component value by level magnitude 1, 3, 5, 7
QAM_VALUES = {
    64: (632, 1896, 3160, 4424),
    16: (1295, 3886),
    4: (2896,),
}
QAM_CODE_BITS = {64: 3, 16: 2, 4: 1}

# nominal pilot amplitude by power, 4096 sqrt(2) and 8192
PILOT_AMPLITUDE = {2: 5793, 4: 8192}
COSINE_SCALE = 4096
QUARTER = PHASE_STEPS // 4

# (1 + j) then (1 - j) at the inner level
DUMMY_INDEXES = {64: (0o44, 0o43), 16: (0b1010, 0b1001)}


def round_half_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


COSINE_TABLE = tuple(round_half_away(COSINE_SCALE * math.cos(2 * math.pi * i / PHASE_STEPS))
                     for i in range(QUARTER + 1))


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


def dummy_index(number, constellation):
    return DUMMY_INDEXES[constellation][number % 2]


def cosine(phase):
    """C(t): the quarter-wave table folded over the whole cycle"""
    quadrant, offset = divmod(phase % PHASE_STEPS, QUARTER)
    if quadrant == 0:
        return COSINE_TABLE[offset]
    if quadrant == 1:
        return -COSINE_TABLE[QUARTER - offset]
    if quadrant == 2:
        return -COSINE_TABLE[offset]
    return COSINE_TABLE[QUARTER - offset]


def pilot_components(phase, power):
    if power == 4:
        return 2 * cosine(phase), 2 * cosine(phase - QUARTER)
    # sqrt(2) cos t = cos(t - 45 degrees) + cos(t + 45 degrees), and sin t = cos(t - 90 degrees)
    eighth = QUARTER // 2
    return (cosine(phase - eighth) + cosine(phase + eighth),
            cosine(phase - QUARTER - eighth) + cosine(phase - eighth))
