from dataclasses import dataclass
from functools import lru_cache

import numpy as np

DEPTH = 5
SLOTS = 6
EMPTY_SEED = 0x7FFF


@lru_cache(maxsize=None)
def permutation(cells):
    size = 1 << (cells - 1).bit_length()
    increment = size // 4 - 1
    result = np.zeros(cells, dtype=np.int64)
    value = 0
    for i in range(1, cells):
        value = (5 * value + increment) % size
        while value >= cells:
            value = (5 * value + increment) % size
        result[i] = value
    result.setflags(write=False)
    return result


@lru_cache(maxsize=None)
def empty_indexes(cells):
    result = np.zeros(cells, dtype=np.int64)
    state = EMPTY_SEED
    for i in range(cells):
        result[i] = state & 0x3F
        state = ((state << 1) & 0x7FFF) | (((state >> 14) ^ (state >> 13)) & 1)
    result.setflags(write=False)
    return result


@dataclass
class Slot:
    valid: bool = False
    frame_format: tuple = None
    cells: np.ndarray = None


class Interleaver:
    def __init__(self):
        self.slots = [Slot() for _ in range(SLOTS)]

    def start(self, frame):
        self.slots[frame % SLOTS] = Slot()

    def complete(self, frame, frame_format, cells):
        self.slots[frame % SLOTS] = Slot(True, frame_format, np.asarray(cells, dtype=np.int64))

    def source_valid(self, frame, frame_format, source):
        slot = self.slots[source % SLOTS]
        return source >= 0 and slot.valid and slot.frame_format == frame_format

    def interleave(self, frame, frame_format, cells):
        """cells y_r(i) of interleaved frame r (read while frames r-4 to r are in their slots)"""
        order = permutation(cells)
        result = empty_indexes(cells).copy()
        offsets = np.arange(cells) % DEPTH
        for offset in range(DEPTH):
            source = frame - offset
            if not self.source_valid(frame, frame_format, source):
                continue
            chosen = offsets == offset
            result[chosen] = self.slots[source % SLOTS].cells[order[chosen]]
        return result
