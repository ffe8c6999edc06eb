from dataclasses import dataclass

import numpy as np

from .config import SymbolConfig
from .framing import CellInput
from .mapping import (TONE_MARKER, dummy_index, map_cell, msc_constellation, pilot_components,
                      sdc_constellation)
from .tables import (FAC, FIRST_CARRIER, FREQUENCY, GAIN, MSC, SDC,
                     STORE_CARRIERS, SYMBOLS_PER_FRAME, TIME)


@dataclass
class Symbol:
    values: np.ndarray
    config: SymbolConfig
    super_frame: int
    frame: int
    symbol: int


def symbol_values(super_frame, frame, symbol, fields):
    """store contents S (2 x 512, carriers -256..255) of one symbol"""
    config = super_frame.config
    layout = super_frame.carrier_map
    classes = layout.classes[frame, symbol]
    cells = layout.cell[frame, symbol]
    msc_qam = msc_constellation(config.msc_qam)
    sdc_qam = sdc_constellation(config.sdc_qam)
    values = np.zeros((2, STORE_CARRIERS), dtype=np.int64)

    for column in range(STORE_CARRIERS):
        kind = classes[column]
        number = cells[column]
        if kind in (FREQUENCY, TIME, GAIN):
            value = pilot_components(int(layout.phase[frame, symbol, column]),
                                     int(layout.power[frame, symbol, column]))
        elif kind == FAC:
            value = map_cell(super_frame.frames[frame].fac[number], 4)
        elif kind == SDC:
            value = map_cell(super_frame.sdc[number], sdc_qam)
        elif kind == MSC:
            mux, offset = divmod(int(number), layout.mux_cells)
            if mux < 3:
                index = super_frame.frames[mux].interleaved[offset]
            else:
                index = dummy_index(int(number) - 3 * layout.mux_cells, msc_qam)
            value = map_cell(int(index), msc_qam)
        else:
            continue
        values[:, column] = value

    for carrier in fields.reserved_tones():
        values[:, carrier - FIRST_CARRIER] = TONE_MARKER
    return values


def assemble(cells, updates):
    """symbols assembled after a core reset

    cells: (data, first) pairs in port order.
    updates: (cell, symbol, config) in order; the set is active at the port
    from cell number `cell` on and at the assembler from symbol `symbol` on.
    """
    updates = sorted(updates, key=lambda u: u[0])
    port = CellInput(updates[0][2])
    pending = list(updates[1:])
    for position, (data, first) in enumerate(cells):
        while pending and pending[0][0] <= position:
            port.set_config(pending.pop(0)[2])
        port.push(data, first)
    port.finish()

    by_symbol = sorted(updates, key=lambda u: u[1])
    symbols = []
    for number, super_frame in enumerate(port.super_frames):
        for frame in range(len(super_frame.frames)):
            for symbol in range(SYMBOLS_PER_FRAME[super_frame.config.mode]):
                index = len(symbols)
                active = [u[2] for u in by_symbol if u[1] <= index][-1]
                if active.frame_format() != super_frame.frame_format:
                    active = super_frame.config
                values = symbol_values(super_frame, frame, symbol, active)
                symbols.append(Symbol(values, active.symbol_config(), number, frame, symbol))
    return symbols, port
