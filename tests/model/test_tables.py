import re
from pathlib import Path

import numpy as np

from model.tables import (CARRIERS, DC_CARRIERS, FAC, FAC_FIRST_CARRIER, FREQUENCY, GAIN, GUARD_LENGTH, MSC,
                          SDC, SYMBOL_PERIOD, SYMBOLS_PER_FRAME, TIME, UNUSED, carrier_map,
                          carrier_range, count_table, pilot_class)

ROOT = Path(__file__).resolve().parents[2]
SPECIFICATION = ROOT / "doc" / "specification.rst"
PACKAGE = ROOT / "rtl" / "lagan_pkg.sv"


def list_tables(text):
    tables = []
    rows = None
    for line in text.splitlines():
        if line.strip().startswith(".. list-table::"):
            rows = []
            tables.append(rows)
        elif rows is not None and re.match(r"^\s+\* - ", line):
            rows.append([line.split("* -", 1)[1].strip()])
        elif rows is not None and rows and re.match(r"^\s+- ?", line) and not line.strip().startswith("-  "):
            rows[-1].append(line.strip()[1:].strip())
        elif rows is not None and line and not line.startswith(" "):
            rows = None
    return tables


def specification_table(*headers):
    for table in list_tables(SPECIFICATION.read_text()):
        if table and table[0][:len(headers)] == list(headers):
            return table[1:]
    raise AssertionError("no table headed %r in the specification" % (headers,))


def number(text):
    return int(text.replace(",", ""))


def mode_key(text):
    parts = text.split()
    return "ABCD".index(parts[0]), int(parts[1]) if len(parts) > 1 else 3


def test_counts_match_specification():
    rows = specification_table("Mode, occupancy")
    table = count_table()
    seen = set()
    for row in rows:
        key = mode_key(row[0])
        seen.add(key)
        assert table[key] == tuple(number(v) for v in row[1:7]), (row, table[key])
    assert seen == set(table)


def test_frame_structure_matches_specification():
    frame_rows = specification_table("Mode", "Tu (ms)")
    assert len(frame_rows) == 4
    for mode, row in enumerate(frame_rows):
        assert row[0] == "ABCD"[mode]
        assert number(row[2]) == GUARD_LENGTH[mode]
        assert number(row[3]) == GUARD_LENGTH[mode] + 4096
        assert number(row[4]) == SYMBOLS_PER_FRAME[mode]
        assert number(row[5]) == SYMBOL_PERIOD[mode]


def test_carrier_ranges_match_specification():
    rows = specification_table("Mode", "Occupancy 0")
    assert len(rows) == 4
    for mode, row in enumerate(rows):
        for occupancy in range(4):
            low, high = (int(v) for v in row[1 + occupancy].split(" to "))
            assert carrier_range(mode, occupancy) == (low, high)
        dc = tuple(int(v) for v in row[5].split(", "))
        assert DC_CARRIERS[mode] == dc


def package_function(name):
    text = PACKAGE.read_text()
    match = re.search(r"function automatic[^;]*\b%s\((.*?)endfunction" % name, text, re.S)
    assert match, name
    return match.group(1)


def package_cases(name):
    body = package_function(name)
    cases = {}
    for label, value in re.findall(r"(\S+):\s*return\s+\d+'d(\d+);", body):
        cases[label] = int(value)
    return cases


def package_lookup(cases, mode, occupancy):
    key = "4'b%02d_%02d" % (int(format(mode, "b")), int(format(occupancy, "b")))
    return cases.get(key, cases["default"])


def test_counts_match_package():
    mux = package_cases("mux_frame_cells")
    sdc = package_cases("sdc_cells")
    fac = package_function("fac_cells")
    assert re.search(r"return mode\[1\] \? 7'd52 : 7'd65;", fac)
    for (mode, occupancy), row in count_table().items():
        assert package_lookup(mux, mode, occupancy) == row[4], (mode, occupancy)
        assert package_lookup(sdc, mode, occupancy) == row[1], (mode, occupancy)
        assert (52 if mode >= 2 else 65) == row[2]
    for label in list(mux) + list(sdc):
        if label != "default":
            mode, occupancy = (int(part, 2) for part in label[3:].split("_"))
            assert mode < 2 or occupancy == 3, label


def test_guard_length_and_period_match_package():
    guard = package_cases("guard_length")
    period = package_cases("symbol_period")
    frames = package_cases("symbols_per_frame")
    for mode in range(4):
        label = "2'd%d" % mode
        assert guard.get(label, guard["default"]) == GUARD_LENGTH[mode]
        assert period.get(label, period["default"]) == SYMBOL_PERIOD[mode]
        assert frames.get(label, frames["default"]) == SYMBOLS_PER_FRAME[mode]


def test_package_counts_parsed():
    assert len(package_cases("mux_frame_cells")) == 10
    assert len(package_cases("sdc_cells")) == 10


def test_class_order_examples():
    assert pilot_class(3, 3, 0, 7) == FREQUENCY
    assert pilot_class(3, 3, 0, -6) == TIME
    assert pilot_class(3, 3, 0, 22) == TIME
    assert pilot_class(3, 3, 1, 22) is None
    assert pilot_class(3, 3, 1, 23) == GAIN
    assert pilot_class(0, 0, 0, -18) == UNUSED
    assert pilot_class(0, 2, 0, 1) == UNUSED
    assert pilot_class(0, 2, 3, 2 + 4 * 3) == GAIN


def test_fac_positions():
    for mode in range(4):
        for occupancy in range(4):
            layout = carrier_map(mode, occupancy)
            for frame in range(3):
                fac = layout.classes[frame] == FAC
                assert fac.sum() == layout.fac_cells
                assert not fac[:2].any()
                carriers = np.broadcast_to(CARRIERS, fac.shape)[fac]
                low = FAC_FIRST_CARRIER[mode]
                assert carriers.min() >= low and carriers.max() <= low + 12
                numbers = layout.cell[frame][fac]
                assert list(numbers) == list(range(layout.fac_cells))


def test_sdc_and_msc_positions():
    for mode in range(4):
        for occupancy in range(4):
            layout = carrier_map(mode, occupancy)
            sdc = layout.classes == SDC
            assert not sdc[1:].any()
            assert list(layout.cell[sdc]) == list(range(layout.sdc_cells))
            msc = layout.classes == MSC
            assert list(layout.cell[msc]) == list(range(layout.msc_positions))
            assert layout.msc_positions == 3 * layout.mux_cells + layout.dummy_cells


def test_frame_needs_no_later_multiplex_frame():
    for mode in range(4):
        for occupancy in range(4):
            layout = carrier_map(mode, occupancy)
            for frame in range(3):
                positions = layout.cell[frame][layout.classes[frame] == MSC]
                last = min(positions.max(), 3 * layout.mux_cells - 1)
                assert last // layout.mux_cells <= frame


def test_time_references_only_in_symbol_zero():
    for mode in range(4):
        layout = carrier_map(mode, 3)
        assert (layout.classes[:, 1:] == TIME).sum() == 0
        assert (layout.classes[:, 0] == TIME).sum() == 3 * 12
