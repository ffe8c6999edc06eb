from dataclasses import dataclass, field

import numpy as np

from .interleaver import Interleaver
from .tables import carrier_map

TYPE_MSC, TYPE_SDC, TYPE_FAC, TYPE_RESERVED = range(4)


@dataclass
class Frame:
    number: int
    fac: list = field(default_factory=list)
    msc: list = field(default_factory=list)
    interleaved: np.ndarray = None


@dataclass
class SuperFrame:
    config: object
    sdc: list = field(default_factory=list)
    frames: list = field(default_factory=list)
    complete: bool = False

    @property
    def frame_format(self):
        return self.config.frame_format()

    @property
    def carrier_map(self):
        return carrier_map(self.config.mode, self.config.occupancy)


class CellInput:
    """coder port after a core reset: framing, frame numbers and the interleaver slots"""

    def __init__(self, config):
        self.active = config
        self.interleaver = Interleaver()
        self.next_frame = 0
        self.super_frames = []
        self.framing_errors = 0
        self.current = None
        self.frame = None
        self.phase = None
        self.frame_in_super = 0

    def set_config(self, config):
        self.active = config

    def push(self, data, first):
        kind, index = (data >> 6) & 3, data & 0x3F

        if self.phase is None:
            if kind == TYPE_SDC and first:
                self.start_super_frame(index)
            return

        if self.phase == "start":
            if self.frame_in_super == 3 and kind == TYPE_SDC and first:
                self.start_super_frame(index)
            elif self.frame_in_super < 3 and kind == TYPE_FAC and first:
                self.start_frame()
                self.phase = "fac"
                self.add(kind, index)
            else:
                self.error(kind, first, index)
            return

        if first or kind != {"sdc": TYPE_SDC, "fac": TYPE_FAC, "msc": TYPE_MSC}[self.phase]:
            self.error(kind, first, index)
            return
        self.add(kind, index)

    def start_super_frame(self, index):
        if self.current is not None and self.frame_in_super == 3:
            self.current.complete = True
        self.current = SuperFrame(self.active)
        self.super_frames.append(self.current)
        self.frame_in_super = 0
        self.start_frame()
        self.phase = "sdc"
        self.add(TYPE_SDC, index)

    def start_frame(self):
        self.frame = Frame(self.next_frame)
        self.interleaver.start(self.next_frame)
        self.next_frame += 1

    def add(self, kind, index):
        layout = self.current.carrier_map
        if self.phase == "sdc":
            self.current.sdc.append(index)
            if len(self.current.sdc) == layout.sdc_cells:
                self.phase = "fac"
        elif self.phase == "fac":
            self.frame.fac.append(index)
            if len(self.frame.fac) == layout.fac_cells:
                self.phase = "msc"
        else:
            self.frame.msc.append(index)
            if len(self.frame.msc) == layout.mux_cells:
                self.finish_frame()

    def finish_frame(self):
        frame_format = self.current.frame_format
        cells = self.current.carrier_map.mux_cells
        self.interleaver.complete(self.frame.number, frame_format, self.frame.msc)
        self.frame.interleaved = self.interleaver.interleave(self.frame.number, frame_format, cells)
        self.current.frames.append(self.frame)
        self.frame = None
        self.frame_in_super += 1
        self.phase = "start"

    def error(self, kind, first, index):
        self.framing_errors += 1
        self.frame = None
        self.phase = None
        if kind == TYPE_SDC and first:
            self.start_super_frame(index)

    def finish(self):
        if self.current is not None and self.frame_in_super == 3:
            self.current.complete = True
