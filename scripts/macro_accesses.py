#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

MACROS = ["2048x64", "1024x64", "1024x32", "512x64"]
COUNTS = ["edges", "enabled", "writes", "reads", "repeats", "idle"]
LINE = re.compile(r"MACRO_ACCESS (\S+) window (\d+) " + " ".join(rf"{name} (\d+)" for name in COUNTS) + "$")
WINDOW = re.compile(r"MACRO_ACCESS window (\d+) cycles (\d+)$")


def fail(message):
    print(f"macro_accesses: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def build(work):
    design = json.load(open("design.json"))
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    files = ["+define+FUNCTIONAL"]
    files += [str(kit / f"RM_IHPSG13_1P_{macro}_c2_bm_bist.v") for macro in MACROS]
    files += [str(kit / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    files += design["files"] + Path("tb/files.f").read_text().split() + ["tests/harness/macro_access.sv"]
    work.mkdir(parents=True, exist_ok=True)
    (work / "files.f").write_text("\n".join(files) + "\n")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "4",
               "--top-module", design["bench"]["top"], "--Mdir", str(work / "obj"), "-o", "bench",
               "-f", str(work / "files.f")]
    with open(work / "build.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            fail(f"the bench with the access monitor does not build, see {work / 'build.log'}")
    return design


def run(work, design, plusargs):
    period = design["clocks"][0]["period_ns"]
    with open(work / "run.log", "w") as log:
        subprocess.run([str(work / "obj" / "bench"), *plusargs, f"+period_ns={period}"], stdout=log,
                       stderr=subprocess.STDOUT)
    return (work / "run.log").read_text().splitlines()


def parse(lines):
    if "BENCH PASS" not in lines:
        fail("the workload run did not end with BENCH PASS")
    counts = defaultdict(dict)
    cycles = {}
    for line in lines:
        if not line.startswith("MACRO_ACCESS"):
            continue
        match = LINE.match(line)
        if match:
            path = match.group(1)
            instance = re.sub(r"^.*?\.dut\.|\.u_access(\..*)?$", "", path)
            counts[instance][int(match.group(2))] = [int(value) for value in match.groups()[2:]]
            continue
        match = WINDOW.match(line)
        if match:
            cycles[int(match.group(1))] = int(match.group(2))
            continue
        fail(f"monitor reports {line!r}")
    if len(counts) != 9:
        fail(f"{len(counts)} macros reported, the design has 9")
    if not cycles:
        fail("no symbol windows reported")
    return counts, cycles


def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    lines = []
    for index, row in enumerate([headers] + rows):
        lines.append("  ".join(str(cell).ljust(width) if column == 0 else str(cell).rjust(width)
                               for column, (cell, width) in enumerate(zip(row, widths))).rstrip())
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))
    return "\n".join(lines) + "\n"


def report(counts, cycles, plusargs):
    out = [f"SRAM accesses on the run {' '.join(plusargs)}, RTL with the kit's macro models\n"]
    windows = sorted(cycles)
    out.append("Windows: 0 runs from reset to the first strobe that the core takes, window n from strobe n to the "
               "next.\n")
    out.append(table(["window", "clk cycles"], [[w, f"{cycles[w]:,}"] for w in windows]))
    total_cycles = sum(cycles.values())

    rows = []
    for instance in sorted(counts):
        total = [sum(values[i] for values in counts[instance].values()) for i in range(len(COUNTS))]
        edges, enabled, writes, reads, repeats, idle = total
        rows.append([instance, f"{edges:,}", f"{enabled:,}", f"{enabled / total_cycles:.3f}", f"{writes:,}",
                     f"{reads:,}", f"{repeats:,}", f"{repeats / reads:.3f}" if reads else "-", f"{idle:,}"])
    out.append(f"Whole run ({total_cycles:,} clk cycles; enabled share: enabled cycles over clk cycles)\n")
    out.append(table(["macro", "clock edges", "enabled", "share", "writes", "reads", "repeat reads", "of reads",
                      "idle"], rows))

    rows = []
    for instance in sorted(counts):
        for w in windows:
            values = counts[instance].get(w)
            if not values:
                continue
            edges, enabled, writes, reads, repeats, idle = values
            rows.append([instance, w, f"{edges:,}", f"{enabled:,}", f"{writes:,}", f"{reads:,}", f"{repeats:,}",
                         f"{idle:,}"])
    out.append("By symbol window\n")
    out.append(table(["macro", "window", "clock edges", "enabled", "writes", "reads", "repeat reads", "idle"],
                     rows))
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description="SRAM accesses per macro and symbol on the workload run")
    parser.add_argument("--work", default="build/macro_access")
    parser.add_argument("--no-repeats", nargs="*", default=["u_twiddle_rom.u_ram.u_macro"],
                        help="macros that must never read again at the address of their last read")
    parser.add_argument("plusargs", nargs="*", default=["+test=workload"])
    args = parser.parse_args()
    os.chdir(Path(__file__).resolve().parent.parent)
    work = Path(args.work)

    start = time.time()
    design = build(work)
    built = time.time()
    lines = run(work, design, args.plusargs)
    counts, cycles = parse(lines)
    sys.stdout.write(report(counts, cycles, args.plusargs))
    print(f"\nbuild {built - start:.0f} s, run {time.time() - built:.0f} s")

    # the twiddle table skips a read at the address of its last read, which no port shows
    faults = 0
    for instance in args.no_repeats:
        if instance not in counts:
            print(f"ACCESS FAIL: no counts for {instance}")
            faults += 1
            continue
        repeats = sum(values[4] for values in counts[instance].values())
        if repeats:
            print(f"ACCESS FAIL: {instance} read {repeats:,} times at the address of its last read")
            faults += 1
    if faults:
        sys.exit(1)
    print(f"ACCESS PASS: no repeated read on {', '.join(args.no_repeats)}")


if __name__ == "__main__":
    main()
