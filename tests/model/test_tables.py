import re
from pathlib import Path

import numpy as np

from model.tables import (BOOSTED_CARRIERS, CARRIERS, DC_CARRIERS, FAC, FAC_POSITIONS, FREQUENCY,
                          FREQUENCY_REFERENCES, GAIN, GAIN_PATTERN, GAIN_W, GAIN_Z, GUARD_LENGTH, MSC, SDC,
                          SYMBOL_PERIOD, SYMBOLS_PER_FRAME, TIME, TIME_REFERENCES, UNUSED, carrier_map,
                          carrier_range, count_table, gain_position, is_used, pilot, pilot_class)

ROOT = Path(__file__).resolve().parents[2]
SPECIFICATION = ROOT / "doc" / "specification.rst"
INTERFACE = ROOT / "doc" / "interface.rst"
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
        elif rows is not None and rows and line.startswith(" " * 7) and line.strip():
            rows[-1][-1] += " " + line.strip()
        elif rows is not None and line and not line.startswith(" "):
            rows = None
    return tables


def specification_table(*headers, document=SPECIFICATION):
    for table in list_tables(document.read_text()):
        if table and table[0][:len(headers)] == list(headers):
            return table[1:]
    raise AssertionError("no table headed %r in %s" % (headers, document.name))


def number(text):
    return int(text.replace(",", ""))


def mode_key(text):
    parts = text.split()
    return "ABCD".index(parts[0]), int(parts[1]) if len(parts) > 1 else 3


# used carriers, NSDC, NFAC, NSFA, NMUX, NL
COUNTS = {
    (0, 0): (101, 167, 65, 3778, 1259, 1),
    (0, 1): (113, 190, 65, 4268, 1422, 2),
    (0, 2): (202, 359, 65, 7897, 2632, 1),
    (0, 3): (226, 405, 65, 8877, 2959, 0),
    (1, 0): (91, 130, 65, 2900, 966, 2),
    (1, 1): (103, 150, 65, 3330, 1110, 0),
    (1, 2): (182, 282, 65, 6153, 2051, 0),
    (1, 3): (206, 322, 65, 7013, 2337, 2),
    (2, 3): (138, 288, 65, 5532, 1844, 0),
    (3, 3): (88, 152, 65, 3679, 1226, 1),
}


def test_counts():
    table = count_table()
    assert table == COUNTS, {key: (row, COUNTS.get(key)) for key, row in table.items() if row != COUNTS.get(key)}


def test_counts_match_specification():
    rows = specification_table("Mode, occupancy")
    table = count_table()
    seen = set()
    for row in rows:
        key = mode_key(row[0])
        seen.add(key)
        assert table[key] == tuple(number(v) for v in row[1:7]), (row, table[key])
    assert seen == set(table)


def test_port_counts_match_interface():
    rows = specification_table("Mode, occupancy", "NSDC", "NFAC", "NMUX", document=INTERFACE)
    table = count_table()
    assert {mode_key(row[0]): tuple(number(v) for v in row[1:4]) for row in rows} == \
        {key: (row[1], row[2], row[4]) for key, row in table.items()}
    assert len(rows) == len(table)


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


def pairs(text):
    return tuple(tuple(int(v) for v in pair.split(":")) for pair in text.split(", "))


def numbers(text):
    return tuple(int(v) for v in text.split(", ")) if text else ()


def test_pilot_tables_match_specification():
    frequency = specification_table("Mode", "Frequency references (k: phase)")
    time = specification_table("Mode", "Time references (k: phase)")
    pattern = specification_table("Mode", "x", "y", "k0", "Q")
    boosted = specification_table("Mode", "Power 4 at occupancy 0")
    for mode in range(4):
        assert frequency[mode][0] == time[mode][0] == pattern[mode][0] == boosted[mode][0] == "ABCD"[mode]
        letter = "ABCD"[mode]
        assert pairs(frequency[mode][1]) == FREQUENCY_REFERENCES[mode], letter
        assert pairs(time[mode][1]) == TIME_REFERENCES[mode], letter
        assert tuple(int(v) for v in pattern[mode][1:5]) == GAIN_PATTERN[mode], letter
        assert tuple(numbers(v) for v in boosted[mode][1:5]) == BOOSTED_CARRIERS[mode], letter

    rows = specification_table("Mode", "n", "Z[n][m] for m = 0, 1, ...", "W[n][m] for m = 0, 1, ...")
    z = {(row[0], int(row[1])): numbers(row[2]) for row in rows}
    w = {(row[0], int(row[1])): numbers(row[3]) for row in rows}
    assert len(rows) == len(z) == sum(len(table) for table in GAIN_Z)
    for mode, letter in enumerate("ABCD"):
        for n in range(GAIN_PATTERN[mode][1]):
            assert z[letter, n] == GAIN_Z[mode][n] and w[letter, n] == GAIN_W[mode][n], (letter, n)


def test_fac_table_matches_specification():
    rows = specification_table("Symbol", "A", "B", "C", "D")
    for mode in range(4):
        positions = [(int(row[0]), k) for row in rows for k in numbers(row[1 + mode])]
        assert tuple(positions) == FAC_POSITIONS[mode], "ABCD"[mode]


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
    fac = set(re.findall(r"\d+'d(\d+)", package_function("fac_cells")))
    assert fac == {"65"}, fac
    for (mode, occupancy), row in count_table().items():
        assert package_lookup(mux, mode, occupancy) == row[4], (mode, occupancy)
        assert package_lookup(sdc, mode, occupancy) == row[1], (mode, occupancy)
        assert row[2] == 65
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
    assert pilot_class(3, 3, 0, -7) is None
    assert pilot_class(3, 3, 0, 8) == TIME
    assert pilot_class(3, 3, 0, -6) is None
    assert pilot_class(3, 3, 0, 22) == GAIN
    assert pilot_class(3, 3, 1, 22) is None
    assert pilot_class(3, 3, 1, 23) == GAIN
    assert pilot_class(3, 3, 2, 0) == UNUSED and gain_position(3, 2, 0) == -1
    assert pilot_class(0, 0, 0, -18) == UNUSED
    assert pilot_class(0, 2, 0, 1) == UNUSED
    assert pilot_class(0, 2, 3, 2 + 4 * 3) == GAIN

    # a gain position under a frequency or time reference takes the reference's phase
    assert gain_position(0, 3, 54) == 2 and pilot(0, 3, 3, 54) == (FREQUENCY, 836, 2)
    assert gain_position(1, 0, 49) == 8 and pilot(1, 3, 0, 49) == (TIME, 651, 2)
    assert gain_position(2, 0, 45) == 11 and pilot(2, 3, 0, 45) == (TIME, 242, 2)
    assert gain_position(2, 1, 11) == 2 and pilot(2, 3, 1, 11) == (FREQUENCY, 214, 2)


# mode, occupancy, s, k, p, phase, power; n = s mod y, m = s div y,
# phase = 4 Z[n][m] + p W[n][m] + p^2 (1 + s) Q, mod 1024
GAIN_EXAMPLES = (
    # A n 3 m 0: 4 129 + 910 + 4 36 = 1570
    (0, 3, 3, 34, 1, 546, 2),
    # A n 3 m 0: 4 129 - 910 + 4 36 = -250
    (0, 3, 3, -6, -1, 774, 2),
    # A n 2 m 1: 4 116 + 5 796 + 25 8 36 = 11644, boosted
    (0, 3, 7, 110, 5, 380, 4),
    # B n 0 m 0: 0 - 512 + 12 = -500
    (1, 2, 0, -5, -1, 524, 2),
    # B n 1 m 1: 4 255 - 512 + 5 12 = 568
    (1, 3, 4, -3, -1, 568, 2),
    # B n 1 m 1: 4 255 = 1020, boosted at occupancy 0 only
    (1, 0, 4, 3, 0, 1020, 4),
    (1, 3, 4, 3, 0, 1020, 2),
    # C n 1 m 2: 4 83 + 3 745 + 9 6 12 = 3215
    (2, 3, 5, 15, 3, 143, 2),
    # C n 1 m 2: 4 83 - 4 745 + 16 6 12 = -1496
    (2, 3, 5, -13, -4, 552, 2),
    # C n 1 m 0: 4 179 - 18 931 + 324 2 12 = -8266, boosted
    (2, 3, 1, -69, -18, 950, 4),
    # D n 2 m 0: 4 165 - 2 73 + 4 3 14 = 682
    (3, 3, 2, -3, -2, 682, 2),
    # D n 2 m 0: 4 165 = 660, counted from k0 although k = 0 (p = -1) is unused
    (3, 3, 2, 3, 0, 660, 2),
    # D n 2 m 0: 4 165 + 73 + 3 14 = 775
    (3, 3, 2, 6, 1, 775, 2),
)


def test_gain_reference_phases():
    for mode, occupancy, symbol, carrier, position, phase, power in GAIN_EXAMPLES:
        assert gain_position(mode, symbol, carrier) == position, (mode, symbol, carrier)
        assert pilot(mode, occupancy, symbol, carrier) == (GAIN, phase, power), (mode, symbol, carrier)
        layout = carrier_map(mode, occupancy)
        column = carrier - CARRIERS[0]
        for frame in range(3):
            assert layout.classes[frame, symbol, column] == GAIN
            assert (layout.phase[frame, symbol, column], layout.power[frame, symbol, column]) == (phase, power)


def test_gain_references_around_dc_in_mode_d():
    # symbol 2 has gain positions at k = -3, 0 and 3; k = -2 and -1 carry data
    assert [gain_position(3, 2, k) for k in (-3, -2, -1, 0, 1, 2, 3)] == [-2, None, None, -1, None, None, 0]
    assert [pilot_class(3, 3, 2, k) for k in (-3, -2, -1, 0, 1, 2, 3)] == \
        [GAIN, None, None, UNUSED, None, None, GAIN]


# mode, s, k, phase; 788 + 512 and 1014 + 512 in odd symbols of mode D, mod 1024
FREQUENCY_EXAMPLES = (
    (3, 0, 7, 788), (3, 0, 21, 1014), (3, 0, 28, 332),
    (3, 1, 7, 276), (3, 1, 21, 502), (3, 1, 28, 332),
    (3, 2, 7, 788), (3, 2, 21, 1014), (3, 2, 28, 332),
    (3, 3, 7, 276), (3, 3, 21, 502), (3, 3, 28, 332),
    (3, 22, 7, 788), (3, 22, 21, 1014),
    (3, 23, 7, 276), (3, 23, 21, 502), (3, 23, 28, 332),
    (2, 1, 11, 214), (0, 1, 18, 205), (1, 1, 16, 331),
)


def test_mode_d_odd_symbols():
    for mode, symbol, carrier, phase in FREQUENCY_EXAMPLES:
        assert pilot(mode, 3, symbol, carrier) == (FREQUENCY, phase, 2), (mode, symbol, carrier)


def test_frequency_references_only_at_positive_carriers():
    for mode in range(4):
        layout = carrier_map(mode, 3)
        carriers = np.broadcast_to(CARRIERS, layout.classes.shape)
        for symbol in range(layout.classes.shape[1]):
            found = carriers[0, symbol][layout.classes[0, symbol] == FREQUENCY].tolist()
            assert found == [k for k, _ in FREQUENCY_REFERENCES[mode]], (mode, symbol)


def test_boosted_carriers():
    for mode in range(4):
        for occupancy in range(4):
            layout = carrier_map(mode, occupancy)
            boosted = set(BOOSTED_CARRIERS[mode][occupancy])
            low, high = carrier_range(mode, occupancy)
            x = GAIN_PATTERN[mode][0]
            assert boosted == {low, low + x, high - x, high}, (mode, occupancy)
            carriers = np.broadcast_to(CARRIERS, layout.classes.shape)
            assert set(carriers[layout.power == 4].tolist()) == boosted
            assert ((layout.power == 4) <= (layout.classes == GAIN)).all()
            assert (layout.power[layout.classes == GAIN] != 0).all()


def test_fac_positions():
    for mode in range(4):
        positions = FAC_POSITIONS[mode]
        assert len(positions) == 65 == len(set(positions))
        assert list(positions) == sorted(positions)
        for occupancy in range(4):
            low, high = carrier_range(mode, occupancy)
            for symbol, carrier in positions:
                assert low <= carrier <= high and is_used(mode, occupancy, carrier), (mode, occupancy, carrier)
                assert pilot(mode, occupancy, symbol, carrier) is None, (mode, occupancy, symbol, carrier)
            layout = carrier_map(mode, occupancy)
            for frame in range(3):
                rows, columns = np.nonzero(layout.classes[frame] == FAC)
                assert list(zip(rows.tolist(), CARRIERS[columns].tolist())) == list(positions)
                assert layout.cell[frame][rows, columns].tolist() == list(range(65))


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
        # the time table repeats the three frequency references
        assert (layout.classes[:, 0] == TIME).sum() == 3 * (len(TIME_REFERENCES[mode]) - 3)
