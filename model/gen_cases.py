import argparse
import os
from dataclasses import dataclass, field, replace

import numpy as np

from .assembler import assemble
from .clip import clip_noise, unit_phasor
from .config import Config
from .mapping import map_cell
from .output import stream_lines, symbol_line, symbol_stream
from .ring import chain_line
from .symbol import process_symbol
from .tables import (CARRIERS, GUARD_LENGTH, SDC, SYMBOL_PERIOD, SYMBOLS_PER_FRAME,
                     TRANSFORM_SIZE, carrier_map)
from .twiddle import TWIDDLE_WIDTH, table_word, twiddle

ITERATION_BUDGET = 54000
SYMBOL_BUDGET = 32200
FIRST_STROBE_DELAY = 20000
SEGMENT_OVERHEAD = 2000
SDC_INDEX = {map_cell(index, 16): index for index in range(16)}


def shortest_spacing(iterations):
    return SYMBOL_BUDGET + ITERATION_BUDGET * iterations


@dataclass
class Update:
    config: Config
    super_frame: int
    frame: int


@dataclass
class Segment:
    super_frames: list
    symbols: int
    updates: list = field(default_factory=list)
    prefix: list = field(default_factory=list)
    framing_errors: int = 0
    zero_symbols: tuple = ()


@dataclass
class CaseSpec:
    name: str
    seed: int
    segments: list
    spacing: int = None
    partial_results: bool = False


def tones(*carriers, count=None):
    carriers = list(carriers)
    padded = tuple(carriers + [0] * (16 - len(carriers)))
    return dict(tone_count=len(carriers) if count is None else count, tones=padded)


def frame_cells(config, frame, rng):
    layout = carrier_map(config.mode, config.occupancy)
    kinds = []
    if frame == 0:
        kinds += [1] * layout.sdc_cells
    kinds += [2] * layout.fac_cells + [0] * layout.mux_cells
    indexes = rng.integers(0, 64, size=len(kinds))
    cells = [((kind << 6) | int(index), position == 0)
             for position, (kind, index) in enumerate(zip(kinds, indexes))]
    return cells


def segment_cells(segment, rng):
    """port cells of a segment, with the cell number at which each update is loaded"""
    cells = list(segment.prefix)
    loads = []
    frame_ends = []
    for number, (config, frames) in enumerate(segment.super_frames):
        for frame in range(frames):
            for update in segment.updates:
                if (update.super_frame, update.frame) == (number, frame):
                    loads.append((len(cells), update))
            cells += frame_cells(config, frame, rng)
            frame_ends.append(len(cells) - 1)
    return cells, loads, frame_ends


def assembler_symbol(segment, super_frame):
    return sum(SYMBOLS_PER_FRAME[config.mode] * frames
               for config, frames in segment.super_frames[:super_frame])


def first_transform(values, config, width):
    return process_symbol(values, replace(config, iterations=0), width=width)[0][0]


def zero_smallest_sample(cells, config, symbol, width):
    """change the SDC cells of a symbol in the first frame, two at a time, until the smallest
    time sample that its first clip pass reads is zero"""
    layout = carrier_map(config.mode, config.occupancy)
    columns = np.flatnonzero(layout.classes[0, symbol] == SDC)
    assert config.sdc_qam and len(columns), "the symbol has no 16-QAM SDC cells"
    assembled = assemble(cells, [(0, 0, config)])[0][symbol]
    values = assembled.values.copy()
    samples = first_transform(values, assembled.config, width)
    sample = int(np.argmin(samples[0] ** 2 + samples[1] ** 2))

    # a move sets one carrier to another point; its effect on the sample is nearly linear
    points = np.array([complex(*point) for point in SDC_INDEX])
    rotation = np.exp(2j * np.pi * CARRIERS[columns] * sample / TRANSFORM_SIZE) / 16
    owner = np.repeat(np.arange(len(columns)), len(points))
    for _ in range(8):
        if not samples[:, sample].any():
            break
        current = values[0, columns] + 1j * values[1, columns]
        moves = ((points[None, :] - current[:, None]) * rotation[:, None]).ravel()
        error = np.abs(complex(*samples[:, sample]) + moves[:, None] + moves[None, :])
        error[owner[:, None] >= owner[None, :]] = np.inf
        trials = []
        for pair in np.argsort(error, axis=None)[:40]:
            trial = values.copy()
            for move in np.unravel_index(pair, error.shape):
                column, point = divmod(int(move), len(points))
                trial[:, columns[column]] = points[point].real, points[point].imag
            result = first_transform(trial, assembled.config, width)
            trials.append((int(np.abs(result[:, sample]).sum()), trial, result))
            if trials[-1][0] == 0:
                break
        _, values, samples = min(trials, key=lambda item: item[0])
    assert not samples[:, sample].any(), "no zero found for symbol %d" % symbol

    for column in columns:
        number = layout.cell[0, symbol][column]
        data, first = cells[number]
        cells[number] = ((data & 0xF0) | SDC_INDEX[tuple(int(v) for v in values[:, column])], first)


def run_segment(segment, rng, revision, width):
    start = segment.super_frames[0][0]
    cells, loads, frame_ends = segment_cells(segment, rng)
    assert not (segment.zero_symbols and segment.prefix), "zero samples need the super frame to start the segment"
    for symbol in segment.zero_symbols:
        zero_smallest_sample(cells, start, symbol, width)
    updates = [(0, 0, start)]
    active = start
    for cell, update in loads:
        assert update.config.frame_format() != active.frame_format(), \
            "a set that keeps the frame format takes effect at a symbol that depends on timing"
        updates.append((cell, assembler_symbol(segment, update.super_frame + 1), update.config))
        active = update.config
    symbols, port = assemble(cells, updates)
    assert port.framing_errors == segment.framing_errors
    assert len(symbols) > segment.symbols, "the symbol processed at the last strobe is not assembled"
    results = [process_symbol(s.values, s.config, revision, width)[0]
               for s in symbols[:segment.symbols]]
    return cells, loads, frame_ends, symbols[:segment.symbols], results


def strobe_gaps(symbols, spacing):
    """cycles from strobe k - 1 to strobe k, for k = 1 to the symbol count"""
    if spacing is not None:
        return [spacing] * len(symbols)
    return [shortest_spacing(symbol.config.iterations) for symbol in symbols]


def spacing_changes(gaps):
    pairs = []
    for strobe, gap in enumerate(gaps, 1):
        if not pairs or gap != pairs[-1][1]:
            pairs.append((strobe, gap))
    return pairs


def clip_census(symbols, results):
    """samples that the clip passes read, by where they lie against T and T / 8"""
    counts = dict(inputs=0, clipped=0, floor=0, zero=0, below=0, above=0, headroom=0)
    for symbol, result in zip(symbols, results):
        threshold = symbol.config.threshold
        for samples in result[:-1]:
            unit_re, unit_im, power = unit_phasor(samples[0], samples[1])
            floor = (power != 0) & (64 * power < threshold ** 2)
            # within 3 of T / 8 in magnitude
            near = (64 * power >= (threshold - 24) ** 2) & (64 * power <= (threshold + 24) ** 2)
            counts["inputs"] += power.size
            counts["clipped"] += np.count_nonzero(power > threshold ** 2)
            counts["floor"] += np.count_nonzero(floor)
            counts["zero"] += np.count_nonzero(power == 0)
            counts["below"] += np.count_nonzero(near & floor)
            counts["above"] += np.count_nonzero(near & ~floor)
            # raised samples where T u + 2^17 no longer fits 31 bits
            counts["headroom"] += np.count_nonzero(
                floor & (threshold * np.maximum(unit_re, unit_im) >= (1 << 30) - (1 << 17)))
    return counts


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def build_case(spec, root, revision="base", width=TWIDDLE_WIDTH):
    rng = np.random.default_rng(spec.seed)
    directory = os.path.join(root, spec.name)
    os.makedirs(directory, exist_ok=True)

    ring_lines, cell_lines, symbol_lines, expected = [], [], [], []
    partial = {}
    keys = []
    update_keys = []
    census = []
    cycles = 0
    spacing = 0

    for number, segment in enumerate(spec.segments):
        cells, loads, frame_ends, symbols, results = run_segment(segment, rng, revision, width)
        census.append(dict(clip_census(symbols, results), threshold=symbols[0].config.threshold))
        gaps = strobe_gaps(symbols, spec.spacing)
        spacing = max([spacing] + gaps)
        first_cell = len(cell_lines)
        first_symbol = len(symbol_lines)
        keys.append("segment.%d.ring = %d" % (number, len(ring_lines)))
        ring_lines.append(chain_line(segment.super_frames[0][0]))
        for cell, update in loads:
            update_keys.append("update.%d = %d %d" % (len(update_keys), len(ring_lines), first_cell + cell))
            ring_lines.append(chain_line(update.config))

        cell_lines += ["%03x" % ((first << 8) | data) for data, first in cells]
        for symbol, result in zip(symbols, results):
            mode = symbol.config.mode
            symbol_lines.append(symbol_line(len(symbol_lines), mode))
            expected += stream_lines(symbol_stream(result[-1], mode))
            if spec.partial_results:
                for count, samples in enumerate(result[:-1]):
                    partial.setdefault(count, []).extend(stream_lines(symbol_stream(samples, mode)))

        strobes = segment.symbols + 1
        keys.append("segment.%d.cells = %d %d" % (number, first_cell, len(cells)))
        keys.append("segment.%d.first_strobe = %d %d" % (number, first_cell + frame_ends[0], FIRST_STROBE_DELAY))
        keys.append("segment.%d.strobes = %d" % (number, strobes))
        keys.append("segment.%d.symbols = %d %d" % (number, first_symbol, len(symbols)))
        changes = spacing_changes(gaps)
        if len(changes) > 1:
            keys.append("segment.%d.spacing = %s" % (number, " ".join("%d %d" % pair for pair in changes)))
        if segment.framing_errors:
            keys.append("segment.%d.framing_errors = %d" % (number, segment.framing_errors))
        last_guard = GUARD_LENGTH[symbols[-1].config.mode]
        cycles += (SEGMENT_OVERHEAD + frame_ends[0] + FIRST_STROBE_DELAY
                   + sum(gaps) + last_guard + TRANSFORM_SIZE)

    header = ["segments = %d" % len(spec.segments),
              "strobe_spacing = %d" % spacing,
              "updates = %d" % len(update_keys)]
    if spec.partial_results:
        header.append("partial_results = %d" % len(partial))
    header.append("cycles = %d" % cycles)
    write_lines(os.path.join(directory, "case.txt"), header + keys + update_keys)
    write_lines(os.path.join(directory, "ring.txt"), ring_lines)
    write_lines(os.path.join(directory, "cells.txt"), cell_lines)
    write_lines(os.path.join(directory, "symbols.txt"), symbol_lines)
    write_lines(os.path.join(directory, "expected.txt"), expected)
    for count, lines in partial.items():
        write_lines(os.path.join(directory, "iteration_%d.txt" % count), lines)
    return dict(name=spec.name, segments=len(spec.segments), cells=len(cell_lines),
                symbols=len(symbol_lines), samples=len(expected), spacing=spacing, cycles=cycles,
                census=census)


def workload():
    # 20 iterations and 20 tones act as 16 each
    config = Config(mode=3, occupancy=3, msc_qam=1, sdc_qam=1, iterations=20,
                    threshold=4000, step=0x8000,
                    **tones(*range(45, 53), *range(-52, -44), count=20))
    return CaseSpec("workload", 1, [Segment([(config, 1)], 2)], spacing=SYMBOL_PERIOD[3])


def modes():
    settings = [
        # mode, occupancy, msc_qam, sdc_qam, iterations, threshold, step, tones, symbols
        (0, 0, 1, 0, 0, 3900, 0x8000, tones(-3, 1, 103, 110, 18, 40, 0, count=5), 3),
        (0, 1, 0, 1, 0, 4100, 0x4000, tones(-1, 0, 115, 120, -2), 3),
        (0, 2, 1, 1, 1, 5500, 0xFFFF, tones(*range(103, 111), *range(-110, -102), count=13), 3),
        (0, 3, 0, 0, 0, 5800, 0x2000, tones(115, -115, 1, 54), 3),
        (1, 0, 0, 0, 0, 3700, 0x8000, tones(-1, -5, 0, 92, 95), 3),
        (1, 1, 1, 1, 0, 3900, 0xC000, tones(0, 104, 110, -20, 16, count=3), 3),
        (1, 2, 0, 1, 0, 5200, 0x6000, tones(92, 93, 94, -92, -93, -94), 3),
        (1, 3, 1, 0, 0, 5500, 0x8000, tones(0, 104, -104, 255, -256), 3),
        (2, 0, 1, 1, 1, 4500, 0x8000, tones(0, 70, -70, 255, -256, 33, 12, 71, -71, count=7), 8),
        (3, 1, 0, 0, 0, 3600, 0x8000, tones(0, 45, -45, 46, -46, 7, 8), 4),
    ]
    segments = []
    for mode, occupancy, msc_qam, sdc_qam, iterations, threshold, step, tone_fields, count in settings:
        config = Config(mode=mode, occupancy=occupancy, msc_qam=msc_qam, sdc_qam=sdc_qam,
                        iterations=iterations, threshold=threshold, step=step, **tone_fields)
        segments.append(Segment([(config, 1)], count))
    return CaseSpec("modes", 2, segments)


def superframe():
    mode_a = Config(mode=0, occupancy=3, msc_qam=1, sdc_qam=0, iterations=0,
                    **tones(-115, 115, -116, 116))
    mode_d = Config(mode=3, occupancy=3, msc_qam=1, sdc_qam=1, iterations=0, threshold=4600,
                    step=0x5000, **tones(-48, -47, 47, 48))
    # same frame format as mode_a, so the last mode A frame before the D super frame is read again
    mode_a_iterated = Config(mode=0, occupancy=3, msc_qam=1, sdc_qam=0, iterations=1, threshold=5000,
                             step=0x6000, **tones(-120, -116, -115, 115, 116, 120, 47, 48))

    # the third symbol after the D super frame is the first with MSC cells
    symbols = 2 * 3 * SYMBOLS_PER_FRAME[0] + 3 * SYMBOLS_PER_FRAME[3] + 3
    segment = Segment([(mode_a, 3), (mode_a, 3), (mode_d, 3), (mode_a_iterated, 1)], symbols,
                      [Update(mode_d, 1, 2), Update(mode_a_iterated, 2, 2)])
    return CaseSpec("superframe", 4, [segment])


def framing():
    config = Config(mode=1, occupancy=0, msc_qam=0, sdc_qam=1, iterations=0,
                    **tones(-1, -10, 16, 92))
    layout = carrier_map(1, 0)
    rng = np.random.default_rng(80)
    cells = [frame_cells(config, 0, rng) for _ in range(3)]
    fac_start = layout.sdc_cells
    msc_start = fac_start + layout.fac_cells

    # a type 3 cell among the SDC cells, then cells discarded while waiting, a FAC frame start among them
    prefix = cells[0][:40] + [((3 << 6) | 9, False)]
    prefix += [((2 << 6) | 3, True)] + cells[0][fac_start + 1:msc_start + 200]

    # cell_frame high on an MSC cell inside the multiplex frame
    prefix += cells[1][:msc_start + 500] + [(cells[1][msc_start + 500][0], True)]
    prefix += cells[1][msc_start + 501:msc_start + 550]

    # a super frame start in place of the last FAC cell, taken as the start of the next super frame
    prefix += cells[2][:fac_start + layout.fac_cells - 1]
    return CaseSpec("framing", 8, [Segment([(config, 1)], 3, prefix=prefix, framing_errors=3)])


def abnormal():
    config = Config(mode=1, occupancy=1, msc_qam=1, sdc_qam=1, iterations=2,
                    threshold=3800, step=0x8000, **tones(-10, -5, 0, 104, 105, 110))
    return CaseSpec("abnormal", 6, [Segment([(config, 1)], 5)], partial_results=True)


def reset():
    return CaseSpec("reset", 7, [Segment([(Config(), 1)], 4)])


CASES = (workload, modes, superframe, framing, abnormal, reset)


def floor():
    # the clamp beside clipping, with a zero sample in each SDC symbol, then at full-scale T,
    # where T u nearly fills 31 bits
    clamp = Config(mode=0, occupancy=0, msc_qam=1, sdc_qam=1, iterations=1, floor_enable=1,
                   threshold=6000, step=0x8000, **tones(-40, -20, -12, 104, 108, 112))
    full_scale = replace(clamp, threshold=0x7FFF)
    # another frame format with the floor off, loaded before the second frame: the symbols
    # assembled after it keep the floor of their super frame
    other = replace(clamp, occupancy=1, floor_enable=0, threshold=3000)
    return CaseSpec("floor", 9, [Segment([(clamp, 2)], 3, [Update(other, 0, 1)], zero_symbols=(0, 1)),
                                 Segment([(full_scale, 1)], 1)])


ECO_CASES = (floor,)


def clip_sweep(root):
    directory = os.path.join(root, "clip_sweep")
    os.makedirs(directory, exist_ok=True)
    thresholds = (0x0001, 0x0800, 0x2000, 0x5A82, 0x7FFF)
    phases = np.arange(8) * (2 * np.pi / 8) + np.pi / 13
    inputs, base, eco = [], [], []
    for threshold in thresholds:
        magnitudes = set(range(0, 46342, 160)) | set(range(0, 9)) | {46341}
        for centre in (threshold, threshold // 8):
            magnitudes |= set(range(max(centre - 3, 0), centre + 4))
        magnitudes = np.array(sorted(magnitudes), dtype=np.float64)
        re = np.rint(np.outer(np.cos(phases), magnitudes)).astype(np.int64).ravel()
        im = np.rint(np.outer(np.sin(phases), magnitudes)).astype(np.int64).ravel()
        corners = np.array([[-32768, -32768], [-32768, 32767], [32767, -32768], [32767, 32767],
                            [-32768, 0], [0, -32768], [1, 0], [0, -1], [0, 0]])
        re = np.clip(np.concatenate([re, corners[:, 0]]), -32768, 32767)
        im = np.clip(np.concatenate([im, corners[:, 1]]), -32768, 32767)
        for floor_enable, lines in ((False, base), (True, eco)):
            noise = clip_noise(re, im, threshold, floor_enable)
            lines += ["%04x%04x" % (a & 0xFFFF, b & 0xFFFF) for a, b in zip(*noise)]
        inputs += ["%04x %04x%04x" % (threshold, a & 0xFFFF, b & 0xFFFF) for a, b in zip(re, im)]
    write_lines(os.path.join(directory, "inputs.txt"), inputs)
    write_lines(os.path.join(directory, "noise_base.txt"), base)
    write_lines(os.path.join(directory, "noise_eco.txt"), eco)
    return dict(name="clip_sweep", samples=len(inputs))


def twiddle_files(root, width=TWIDDLE_WIDTH):
    directory = os.path.join(root, "twiddle")
    os.makedirs(directory, exist_ok=True)
    digits = (width + 3) // 4
    mask = (1 << width) - 1
    table = ["%016x" % table_word(word, width) for word in range(512)]
    folded = []
    for exponent in range(2048):
        cos_value, sin_value = twiddle(exponent, width)
        folded.append("%0*x %0*x" % (digits, cos_value & mask, digits, sin_value & mask))
    write_lines(os.path.join(directory, "table.txt"), table)
    write_lines(os.path.join(directory, "fold.txt"), folded)
    return dict(name="twiddle", samples=len(folded))


def print_summary(summary):
    print("%(name)-12s segments %(segments)2d  cells %(cells)6d  symbols %(symbols)3d  "
          "samples %(samples)7d  spacing %(spacing)7d  cycles %(cycles)9d" % summary)


def main():
    parser = argparse.ArgumentParser(description="write the testbench cases")
    parser.add_argument("--output", default=os.path.join("tests", "cases"))
    parser.add_argument("--eco-output", default=os.path.join("tests", "cases_eco"),
                        help="folder of the cases that only the ECO revision runs")
    parser.add_argument("--only", nargs="*", help="case names")
    parser.add_argument("--revision", choices=("base", "eco"), default="base")
    parser.add_argument("--twiddle-width", type=int, default=TWIDDLE_WIDTH)
    arguments = parser.parse_args()
    width = arguments.twiddle_width
    eco_names = [factory().name for factory in ECO_CASES]
    if arguments.revision == "base" and set(arguments.only or ()) & set(eco_names):
        parser.error("the ECO cases (%s) need --revision eco" % ", ".join(eco_names))
    for factory in CASES:
        spec = factory()
        if arguments.only and spec.name not in arguments.only:
            continue
        print_summary(build_case(spec, arguments.output, arguments.revision, width))
    for factory in ECO_CASES if arguments.revision == "eco" else ():
        spec = factory()
        if arguments.only and spec.name not in arguments.only:
            continue
        summary = build_case(spec, arguments.eco_output, "eco", width)
        print_summary(summary)
        for number, counts in enumerate(summary["census"]):
            print("  segment %(segment)d  T %(threshold)5d  clip inputs %(inputs)5d  clipped %(clipped)4d  "
                  "floor %(floor)4d  zero %(zero)d  below T/8 %(below)2d  above T/8 %(above)2d  "
                  "T u over 2^30 - 2^17 %(headroom)2d" % dict(counts, segment=number))
    if not arguments.only or "clip_sweep" in arguments.only:
        print("clip_sweep   samples %(samples)d" % clip_sweep(arguments.output))
    if not arguments.only or "twiddle" in arguments.only:
        print("twiddle      exponents %(samples)d" % twiddle_files(arguments.output, width))


if __name__ == "__main__":
    main()
