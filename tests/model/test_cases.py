import filecmp
import os
import tempfile
from pathlib import Path

from model import gen_cases
from model.ring import unpack

CASES = Path(__file__).resolve().parents[1] / "cases"
ECO_CASES = Path(__file__).resolve().parents[1] / "cases_eco"


def read_keys(path):
    keys = {}
    for line in path.read_text().splitlines():
        name, value = (part.strip() for part in line.split("=", 1))
        keys[name] = value
    return keys


def test_cases_are_current():
    with tempfile.TemporaryDirectory() as scratch:
        for factory in gen_cases.CASES:
            gen_cases.build_case(factory(), scratch)
        gen_cases.clip_sweep(scratch)
        gen_cases.twiddle_files(scratch)
        for directory in sorted(os.listdir(scratch)):
            fresh = Path(scratch) / directory
            for name in sorted(os.listdir(fresh)):
                stored = CASES / directory / name
                assert stored.exists(), "%s is missing: run python3 -m model.gen_cases" % stored
                assert filecmp.cmp(fresh / name, stored, shallow=False), "%s is stale" % stored


def test_eco_cases_are_current():
    with tempfile.TemporaryDirectory() as scratch:
        for factory in gen_cases.ECO_CASES:
            summary = gen_cases.build_case(factory(), scratch, "eco")
            counts = {key: sum(segment[key] for segment in summary["census"])
                      for key in ("clipped", "floor", "zero", "below", "above", "headroom")}
            assert all(counts.values()), counts
        for directory in sorted(os.listdir(scratch)):
            fresh = Path(scratch) / directory
            for name in sorted(os.listdir(fresh)):
                stored = ECO_CASES / directory / name
                assert stored.exists(), "%s is missing: run python3 -m model.gen_cases --revision eco" % stored
                assert filecmp.cmp(fresh / name, stored, shallow=False), "%s is stale" % stored


def test_case_structure():
    for factory in gen_cases.CASES:
        directory = CASES / factory().name
        keys = read_keys(directory / "case.txt")
        ring = (directory / "ring.txt").read_text().split()
        cells = (directory / "cells.txt").read_text().split()
        symbols = [line.split() for line in (directory / "symbols.txt").read_text().splitlines()]
        expected = (directory / "expected.txt").read_text().split()
        assert all(len(line) == 74 for line in ring)
        assert all(len(line) == 3 and int(line, 16) < 0x200 for line in cells)
        assert all(len(line) == 8 for line in expected)
        assert [int(s[0]) for s in symbols] == list(range(len(symbols)))
        assert sum(int(s[2]) + 4096 for s in symbols) == len(expected)
        assert all(s[3] == "normal" for s in symbols)

        total_cells = total_symbols = 0
        for segment in range(int(keys["segments"])):
            first, count = (int(v) for v in keys["segment.%d.cells" % segment].split())
            assert first == total_cells
            total_cells += count
            first, count = (int(v) for v in keys["segment.%d.symbols" % segment].split())
            assert first == total_symbols
            total_symbols += count
            assert int(keys["segment.%d.strobes" % segment]) == count + 1
            if "segment.%d.spacing" % segment in keys:
                pairs = [int(v) for v in keys["segment.%d.spacing" % segment].split()]
                strobes = pairs[0::2]
                assert strobes[0] == 1 and strobes == sorted(set(strobes)) and strobes[-1] <= count
                assert all((gap - 32200) % 54000 == 0 and 32200 <= gap <= 896200 for gap in pairs[1::2])
            line = int(keys["segment.%d.ring" % segment])
            assert int(cells[int(keys["segment.%d.cells" % segment].split()[0])], 16) >> 6 == 0b101
            assert unpack(int(ring[line], 16)).mode == "ABCD".index(symbols[first][1])
        assert total_cells == len(cells) and total_symbols == len(symbols)
        for update in range(int(keys["updates"])):
            line, cell = (int(v) for v in keys["update.%d" % update].split())
            assert line < len(ring) and int(cells[cell], 16) >> 8 == 1


def test_framing_case():
    keys = read_keys(CASES / "framing" / "case.txt")
    cells = [int(line, 16) for line in (CASES / "framing" / "cells.txt").read_text().split()]
    assert int(keys["segment.0.framing_errors"]) == 3
    assert any(cell >> 6 & 3 == 3 for cell in cells)
    starts = [n for n, cell in enumerate(cells) if cell >> 6 == 0b101]
    assert len(starts) == 4 and int(keys["segment.0.first_strobe"].split()[0]) > starts[-1]
