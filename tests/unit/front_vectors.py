import argparse
import json
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model.assembler import assemble  # noqa: E402
from model.config import Config  # noqa: E402
from model.framing import TYPE_FAC, TYPE_MSC, TYPE_SDC  # noqa: E402
from model.tables import (BOOSTED_CARRIERS, CARRIERS, DC_CARRIERS, FAC, FAC_POSITIONS,  # noqa: E402
                          FREQUENCY_REFERENCES, GAIN, GAIN_PATTERN, GAIN_Z, MSC, carrier_map,
                          carrier_range, gain_position)

STORE_WORDS = 512
CONFIGURATIONS = [(mode, occupancy) for mode in range(2) for occupancy in range(4)] + [(2, 3), (3, 3)]


def config_word(config):
    value = 0
    for width, field in ((2, config.mode), (2, config.occupancy), (1, config.msc_qam),
                         (1, config.sdc_qam), (5, config.iterations), (15, config.threshold),
                         (16, config.step), (5, config.tone_count)):
        value = (value << width) | field
    for tone in reversed(config.tones):
        value = (value << 9) | (tone & 0x1FF)
    return f"{value:048x}"


def config_from_word(text):
    value = int(text, 16)
    tones = []
    for _ in range(16):
        tone = value & 0x1FF
        tones.append(tone - 512 if tone & 0x100 else tone)
        value >>= 9
    fields = []
    for width in (5, 16, 15, 5, 1, 1, 2, 2):
        fields.append(value & ((1 << width) - 1))
        value >>= width
    tone_count, step, threshold, iterations, sdc_qam, msc_qam, occupancy, mode = fields
    return Config(mode=mode, occupancy=occupancy, msc_qam=msc_qam, sdc_qam=sdc_qam,
                  iterations=iterations, threshold=threshold, step=step,
                  tone_count=tone_count, tones=tuple(tones))


# stimulus

def tone_choices(rng, mode, occupancy):
    low, high = carrier_range(mode, occupancy)
    unused = [k for k in range(-256, 256) if k < low or k > high or k in DC_CARRIERS[mode]]
    pilots = [k for k, _ in FREQUENCY_REFERENCES[mode] if low <= k <= high]
    used = [k for k in range(low, high + 1) if k not in DC_CARRIERS[mode]]
    tones = []
    for _ in range(16):
        pick = rng.random()
        if pick < 0.6:
            tones.append(rng.choice(unused))
        elif pick < 0.75:
            tones.append(rng.choice(pilots))
        else:
            tones.append(rng.choice(used))
    return tuple(tones)


def random_config(rng, mode=None, occupancy=None, msc_qam=None, sdc_qam=None):
    mode = rng.randrange(4) if mode is None else mode
    occupancy = rng.randrange(4) if occupancy is None else occupancy
    return Config(
        mode=mode,
        occupancy=occupancy,
        msc_qam=rng.randrange(2) if msc_qam is None else msc_qam,
        sdc_qam=rng.randrange(2) if sdc_qam is None else sdc_qam,
        iterations=rng.randrange(32),
        threshold=rng.randrange(1 << 15),
        step=rng.randrange(1 << 16),
        tone_count=rng.choice((0, 1, 5, 12, 16, 17, 31)),
        tones=tone_choices(rng, mode, occupancy),
    )


def fields_only(rng, config):
    """same frame format, other fields changed"""
    fresh = random_config(rng, config.mode, config.occupancy, config.msc_qam, config.sdc_qam)
    return fresh


def cell(rng, kind, first=False):
    return ((kind << 6) | rng.randrange(64), int(first))


def super_frame(rng, config):
    layout = carrier_map(config.mode, config.occupancy)
    cells = []
    for frame in range(3):
        if frame == 0:
            cells += [cell(rng, TYPE_SDC, n == 0) for n in range(layout.sdc_cells)]
        cells += [cell(rng, TYPE_FAC, frame != 0 and n == 0) for n in range(layout.fac_cells)]
        cells += [cell(rng, TYPE_MSC) for _ in range(layout.mux_cells)]
    return cells


class Stimulus:
    def __init__(self, rng):
        self.rng = rng
        self.lines = []

    def reset(self, config):
        self.lines.append("R")
        self.configure(config)

    def configure(self, config):
        self.lines.append(f"C {config_word(config)}")

    def cells(self, cells, gaps=0.0):
        for data, first in cells:
            if gaps and self.rng.random() < gaps:
                self.lines.append(f"G {self.rng.randrange(1, 40)}")
            self.lines.append(f"D {data:02x} {first}")

    def end(self):
        self.lines.append("E")

    def write(self, path):
        Path(path).write_text("\n".join(self.lines) + "\n")


def garbage(rng, count):
    cells = []
    for _ in range(count):
        kind = rng.choice((TYPE_MSC, TYPE_FAC, 3, TYPE_SDC))
        first = rng.random() < 0.3 and kind != TYPE_SDC
        cells.append(((kind << 6) | rng.randrange(64), int(first)))
    return cells


def modes_case(seed):
    rng = random.Random(seed)
    stimulus = Stimulus(rng)
    combos = [(m, o) for m in range(2) for o in range(4)] + [(2, rng.randrange(4)), (3, rng.randrange(4))]
    for number, (mode, occupancy) in enumerate(combos):
        # the MSC constellation alternates and swaps with the seed, so that the two dummy cells of A 1, B 0 and B 3
        # come at both constellations in each run
        config = random_config(rng, mode, occupancy, msc_qam=(number + seed) % 2)
        stimulus.reset(config)
        stimulus.cells(garbage(rng, 7))
        frames = super_frame(rng, config) + super_frame(rng, config)
        change = rng.randrange(len(frames) // 3, len(frames))
        stimulus.cells(frames[:change], gaps=0.002)
        stimulus.configure(fields_only(rng, config))
        stimulus.cells(frames[change:], gaps=0.002)
        stimulus.end()
    return stimulus


def change_case(seed):
    rng = random.Random(seed)
    stimulus = Stimulus(rng)

    # mode D to A and back, coder running ahead
    d_config = random_config(rng, 3, 3)
    a_config = random_config(rng, 0, 3)
    stimulus.reset(d_config)
    stimulus.cells(super_frame(rng, d_config) + super_frame(rng, d_config))
    stimulus.configure(a_config)
    stimulus.cells(super_frame(rng, a_config))
    stimulus.configure(fields_only(rng, a_config))
    stimulus.cells(super_frame(rng, a_config))
    stimulus.configure(d_config)
    stimulus.cells(super_frame(rng, d_config) + super_frame(rng, d_config))
    stimulus.end()

    # constellation change only, then an occupancy change that modes C and D ignore
    b_config = random_config(rng, 1, 2, msc_qam=0)
    stimulus.reset(b_config)
    stimulus.cells(super_frame(rng, b_config))
    b_changed = Config(**{**b_config.__dict__, "msc_qam": 1})
    stimulus.configure(b_changed)
    stimulus.cells(super_frame(rng, b_changed) + super_frame(rng, b_changed))
    c_config = random_config(rng, 2, 0)
    stimulus.configure(c_config)
    stimulus.cells(super_frame(rng, c_config) + super_frame(rng, c_config))
    c_same = Config(**{**fields_only(rng, c_config).__dict__, "occupancy": 3})
    stimulus.configure(c_same)
    stimulus.cells(super_frame(rng, c_same) + super_frame(rng, c_same))
    stimulus.end()
    return stimulus


def errors_case(seed):
    rng = random.Random(seed)
    stimulus = Stimulus(rng)
    for mode in (3, 1):
        config = random_config(rng, mode, 1)
        stimulus.reset(config)
        layout = carrier_map(config.mode, config.occupancy)
        sdc, fac, mux = layout.sdc_cells, layout.fac_cells, layout.mux_cells

        def whole():
            return super_frame(rng, config)

        # each case: a super frame cut at a position, then the offending cell
        cuts = [
            (sdc // 2, cell(rng, TYPE_MSC)),                       # wrong type in the SDC part
            (sdc + 10, cell(rng, TYPE_SDC)),                       # wrong type in the FAC part
            (sdc + fac + mux // 2, cell(rng, TYPE_FAC)),           # wrong type in the MSC part
            (sdc + fac + 30, cell(rng, TYPE_MSC, True)),           # cell_frame inside a frame
            (sdc + fac + mux, cell(rng, TYPE_FAC)),                # frame start without cell_frame
            (sdc + fac + mux + fac + 5, ((3 << 6) | 9, 0)),        # reserved type
            (sdc + fac + mux + fac + mux + 3, cell(rng, TYPE_SDC, True)),  # new start inside a frame
            (sdc + fac + mux + fac + 7, cell(rng, TYPE_SDC, True)),        # new start inside frame 1
            (1, cell(rng, TYPE_SDC, True)),                        # new start as the second cell
        ]
        stimulus.cells(whole())
        for position, offender in cuts:
            stimulus.cells(whole()[:position] + [offender])
            stimulus.lines.append(f"G {rng.randrange(1, 300)}")
            if not (offender[0] >> 6 == TYPE_SDC and offender[1]):
                stimulus.cells(garbage(rng, 5))
            stimulus.cells(whole())
        # a non-start after a complete super frame, then a start
        stimulus.cells([cell(rng, TYPE_FAC, True)])
        stimulus.lines.append("G 200")
        stimulus.cells(garbage(rng, 3))
        stimulus.cells(whole() + whole())
        stimulus.end()

    # an error while the front end is idle, after the assembler has emptied the input
    config = random_config(rng, 3, 3)
    stimulus.reset(config)
    stimulus.cells(super_frame(rng, config))
    stimulus.lines.append("G 250000")
    stimulus.cells([cell(rng, TYPE_MSC)])
    stimulus.lines.append("G 100")
    stimulus.end()
    return stimulus


def reset_case(seed):
    rng = random.Random(seed)
    stimulus = Stimulus(rng)
    first = random_config(rng, 0, 1)
    stimulus.reset(first)
    frames = super_frame(rng, first) + super_frame(rng, first)
    stimulus.cells(frames[: len(frames) * 2 // 3])
    second = random_config(rng, 3, 2)
    stimulus.reset(second)
    stimulus.cells(super_frame(rng, second) + super_frame(rng, second))
    stimulus.end()
    return stimulus


CASES = {"modes": modes_case, "change": change_case, "errors": errors_case, "reset": reset_case}


# check

def parse_stimulus(path):
    sessions = []
    current = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "R":
            current = {"cells": [], "configs": []}
            sessions.append(current)
        elif words[0] == "C":
            current["configs"].append(config_from_word(words[1]))
        elif words[0] == "D":
            current["cells"].append((int(words[1], 16), int(words[2])))
    return sessions


def parse_log(path):
    sessions = []
    current = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "R":
            current = {"updates": [], "symbols": [], "errors": None, "cells": None, "drained": False}
            sessions.append(current)
        elif words[0] == "U":
            current["updates"].append((int(words[1]), int(words[2])))
        elif words[0] == "Y":
            fields = [int(w) for w in words[1:5]]
            store = [int(w, 16) for w in words[5:]]
            current["symbols"].append((fields, store))
        elif words[0] == "F":
            current["errors"] = int(words[1])
        elif words[0] == "T":
            current["cells"] = int(words[1])
        elif words[0] == "E":
            current["drained"] = True
    return sessions


def to_word(i_value, q_value):
    return ((i_value & 0xFFFF) << 48) | ((q_value & 0xFFFF) << 32)


def from_word(word):
    i_value, q_value = (word >> 48) & 0xFFFF, (word >> 32) & 0xFFFF
    return i_value - ((i_value & 0x8000) << 1), q_value - ((q_value & 0x8000) << 1)


# reach, from the symbols that matched

MODE_NAMES = "ABCD"
CLASS_NAMES = ("unused", "frequency", "time", "gain", "FAC", "SDC", "MSC")
PILOT_RADIUS = {2: 4096 * math.sqrt(2), 4: 8192}
DUMMY_LEVEL = {64: 632, 16: 1295}


def reach_targets():
    return {
        "zw": {(mode, n, m) for mode in range(4) for n, row in enumerate(GAIN_Z[mode]) for m in range(len(row))},
        "fac": {(mode, symbol, carrier) for mode in range(4) for symbol, carrier in FAC_POSITIONS[mode]},
        "boosted": {(mode, occupancy, carrier) for mode, occupancy in CONFIGURATIONS
                    for carrier in BOOSTED_CARRIERS[mode][occupancy]},
        "dummy": {(constellation, number) for constellation in (64, 16) for number in range(2)},
    }


def target_name(kind, target):
    if kind == "zw":
        return f"{MODE_NAMES[target[0]]} n={target[1]} m={target[2]}"
    if kind == "fac":
        return f"{MODE_NAMES[target[0]]} s={target[1]} k={target[2]}"
    if kind == "boosted":
        return f"{MODE_NAMES[target[0]]} {target[1]} k={target[2]}"
    return f"{target[0]}-QAM ({'1 + j' if target[1] == 0 else '1 - j'})"


def dummy_number(layout, frame, symbol, column):
    kind = layout.classes[frame, symbol, column]
    number = int(layout.cell[frame, symbol, column])
    if kind != MSC or number < 3 * layout.mux_cells:
        return None
    return number - 3 * layout.mux_cells


def reach_symbol(reached, super_frame, symbol, store):
    mode, occupancy, msc_qam, _ = super_frame.frame_format
    layout = super_frame.carrier_map
    frame, row = symbol.frame, symbol.symbol
    _, y, _, _ = GAIN_PATTERN[mode]
    constellation = 64 if msc_qam else 16
    for column, carrier in enumerate(CARRIERS.tolist()):
        i_value, q_value = from_word(store[column])
        kind = layout.classes[frame, row, column]
        if kind == GAIN:
            power = int(layout.power[frame, row, column])
            if abs(math.hypot(i_value, q_value) - PILOT_RADIUS[power]) > 2:
                continue
            if gain_position(mode, row, carrier) != 0:
                reached["zw"].add((mode, row % y, row // y))
            if power == 4:
                reached["boosted"].add((mode, occupancy, carrier))
        elif kind == FAC:
            if abs(i_value) == abs(q_value) == 2896:
                reached["fac"].add((mode, row, carrier))
        elif kind == MSC:
            number = dummy_number(layout, frame, row, column)
            level = DUMMY_LEVEL[constellation]
            if number is not None and (i_value, q_value) == (level, level if number == 0 else -level):
                reached["dummy"].add((constellation, number))


def describe_difference(super_frame, symbol, store, want, bad):
    mode, occupancy, msc_qam, sdc_qam = super_frame.frame_format
    layout = super_frame.carrier_map
    lines = [f"  mode {MODE_NAMES[mode]} occupancy {occupancy}, MSC {64 if msc_qam else 16}-QAM, "
             f"SDC {16 if sdc_qam else 4}-QAM"]
    for column in bad[:6]:
        kind = CLASS_NAMES[layout.classes[symbol.frame, symbol.symbol, column]]
        if dummy_number(layout, symbol.frame, symbol.symbol, column) is not None:
            kind = "dummy"
        lines.append(f"  k={column - 256} ({kind}, cell {layout.cell[symbol.frame, symbol.symbol, column]}): "
                     f"seen {from_word(store[column])}, want {from_word(want[column])}")
    return "\n".join(lines)


def check(stimulus_path, log_path, reach_path=None):
    expected_sessions = parse_stimulus(stimulus_path)
    observed_sessions = parse_log(log_path)
    failures = 0
    checked_symbols = 0
    reached = {kind: set() for kind in reach_targets()}
    if len(expected_sessions) != len(observed_sessions):
        print(f"FAIL sessions: stimulus {len(expected_sessions)}, log {len(observed_sessions)}")
        return 1
    for number, (stimulus, observed) in enumerate(zip(expected_sessions, observed_sessions)):
        configs = stimulus["configs"]
        if len(configs) != len(observed["updates"]):
            print(f"FAIL session {number}: {len(configs)} sets, {len(observed['updates'])} applied")
            failures += 1
            continue
        updates = [(cells, symbols, config) for (cells, symbols), config in zip(observed["updates"], configs)]
        cells = stimulus["cells"][: observed["cells"]]
        symbols, port = assemble(cells, updates)
        rtl = observed["symbols"]
        if observed["drained"]:
            if len(rtl) != len(symbols):
                print(f"FAIL session {number}: {len(rtl)} symbols, model {len(symbols)}")
                failures += 1
            if observed["errors"] != port.framing_errors:
                print(f"FAIL session {number}: {observed['errors']} framing errors, model {port.framing_errors}")
                failures += 1
        elif len(rtl) > len(symbols):
            print(f"FAIL session {number}: {len(rtl)} symbols before the reset, model {len(symbols)}")
            failures += 1
        for index, ((fields, store), symbol) in enumerate(zip(rtl, symbols)):
            config = symbol.config
            super_frame = port.super_frames[symbol.super_frame]
            want_fields = [config.mode, config.iterations, config.threshold, config.step]
            want = [to_word(int(symbol.values[0, k]), int(symbol.values[1, k])) for k in range(STORE_WORDS)]
            bad = [k for k in range(STORE_WORDS) if store[k] != want[k]]
            if fields != want_fields or bad:
                failures += 1
                if failures <= 10:
                    print(f"FAIL session {number} symbol {index} (super frame {symbol.super_frame}, "
                          f"frame {symbol.frame}, symbol {symbol.symbol}): fields {fields} want {want_fields}, "
                          f"{len(bad)} words differ")
                    if bad:
                        print(describe_difference(super_frame, symbol, store, want, bad))
            else:
                reach_symbol(reached, super_frame, symbol, store)
            checked_symbols += 1
        print(f"session {number}: {len(cells)} cells, {len(rtl)} symbols checked, "
              f"{observed['errors']} framing errors, {len(updates)} sets"
              + ("" if observed["drained"] else ", cut by reset"))
    if reach_path:
        Path(reach_path).write_text(json.dumps({kind: sorted(items) for kind, items in reached.items()}))
    print(f"{checked_symbols} symbols, {failures} failures")
    return 1 if failures else 0


def reach(paths):
    reached = {kind: set() for kind in reach_targets()}
    for path in paths:
        for kind, items in json.loads(Path(path).read_text()).items():
            reached[kind].update(tuple(item) for item in items)
    short = 0
    for kind, targets in reach_targets().items():
        missing = sorted(targets - reached[kind])
        print(f"reach {kind} {len(targets) - len(missing)}/{len(targets)}"
              + (", missing " + ", ".join(target_name(kind, t) for t in missing[:8])
                 + (" and more" if len(missing) > 8 else "") if missing else ""))
        short += bool(missing)
    return 1 if short else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    generate_command = commands.add_parser("generate")
    generate_command.add_argument("case", choices=sorted(CASES))
    generate_command.add_argument("output")
    generate_command.add_argument("--seed", type=int, default=1)
    check_command = commands.add_parser("check")
    check_command.add_argument("stimulus")
    check_command.add_argument("log")
    check_command.add_argument("--reach")
    reach_command = commands.add_parser("reach")
    reach_command.add_argument("files", nargs="+")
    arguments = parser.parse_args()
    if arguments.command == "generate":
        CASES[arguments.case](arguments.seed).write(arguments.output)
        return 0
    if arguments.command == "reach":
        return reach(arguments.files)
    return check(arguments.stimulus, arguments.log, arguments.reach)


if __name__ == "__main__":
    sys.exit(main())
