#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

root = Path(__file__).resolve().parent.parent
os.chdir(root)

parser = argparse.ArgumentParser(description="compare the port traces of a baseline commit and the working tree")
parser.add_argument("commit", nargs="?", help="baseline commit, by default the one in runs/trace_baseline.txt")
parser.add_argument("--case", default="workload", help="stimulus case under tests/cases")
parser.add_argument("--ready-pattern", default="deb7", help="iq_ready for clk cycle n is bit n mod 16 of this hex value")
parser.add_argument("--twiddle-width", default=os.environ.get("TWIDDLE_WIDTH"), help="TWIDDLE_WIDTH of both designs")
parser.add_argument("--work", default="build/trace", help="build folder")
parser.add_argument("--design", default="design.json", help="design.json of the design compared with the baseline")
parser.add_argument("--ring-set", type=int, help="chain bit to set in the case's register set")
arguments = parser.parse_args()


def git(*words):
    return subprocess.run(["git", *words], check=True, capture_output=True, text=True).stdout


baseline_file = Path("runs/trace_baseline.txt")
if not arguments.commit and not baseline_file.exists():
    print(f"TRACE FAIL: no baseline commit given and no {baseline_file}")
    sys.exit(1)
commit = arguments.commit or baseline_file.read_text().split()[0]
commit = git("rev-parse", "--verify", commit + "^{commit}").strip()
work = Path(arguments.work)
baseline_folder = work / "baseline"
baseline_folder.mkdir(parents=True, exist_ok=True)

# baseline sources, with every module and package renamed
baseline_design = json.loads(git("show", f"{commit}:design.json"))
sources = {name: git("show", f"{commit}:{name}") for name in baseline_design["files"]}
declared = set()
for text in sources.values():
    declared.update(re.findall(r"^\s*(?:module|package|interface)\s+(\w+)", text, re.MULTILINE))
declared_pattern = re.compile(r"\b(" + "|".join(sorted(declared)) + r")\b")
baseline_files = []
for name, text in sources.items():
    path = baseline_folder / Path(name).name
    renamed = declared_pattern.sub(r"baseline_\1", text)
    if not path.exists() or path.read_text() != renamed:
        path.write_text(renamed)
    baseline_files.append(str(path))

# one harness over both designs and the shared models
design = json.load(open(arguments.design))
models = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
macro_files = [str(models / f"{macro}.v") for macro in design["macros"]]
macro_files.append(str(models / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
file_list = work / "files.f"
file_list.write_text("\n".join(["+define+FUNCTIONAL", *macro_files, "tb/models/sg13g2_slgcp_1.v",
                                *baseline_files, *design["files"], "tests/harness/trace_harness.sv"]) + "\n")

build = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "4",
         "--top-module", "trace_harness", "--Mdir", str(work / "obj"), "-o", "trace_harness", "-f", str(file_list)]
if arguments.twiddle_width:
    build.append(f"-GTWIDDLE_WIDTH={arguments.twiddle_width}")
with open(work / "build.log", "w") as log:
    if subprocess.run(build, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
        print((work / "build.log").read_text()[-3000:])
        print("TRACE FAIL: the harness does not build")
        sys.exit(1)

# stimulus from the case: every cell, the strobes at its spacing
case = {}
for line in open(f"tests/cases/{arguments.case}/case.txt"):
    if "=" in line and not line.startswith("#"):
        key, value = line.split("=", 1)
        case[key.strip()] = value.split()
first_cell, first_delay = case["segment.0.first_strobe"]
cell_total = sum(1 for _ in open(f"tests/cases/{arguments.case}/cells.txt"))
plusargs = [f"+case=tests/cases/{arguments.case}", f"+cells={cell_total}", f"+first_cell={first_cell}",
            f"+first_delay={first_delay}", f"+strobes={case['segment.0.strobes'][0]}",
            f"+spacing={case['strobe_spacing'][0]}", f"+ready_pattern={arguments.ready_pattern}"]
if arguments.ring_set is not None:
    plusargs.append(f"+ring_set={arguments.ring_set}")

state = git("describe", "--always", "--dirty").strip()
print(f"baseline {commit[:12]}, working tree {state} ({arguments.design}), case {arguments.case}, "
      f"iq_ready pattern {arguments.ready_pattern}" + (f", chain bit {arguments.ring_set} set" if arguments.ring_set is not None else ""))
start = time.time()
run = subprocess.run([str(work / "obj" / "trace_harness"), *plusargs], capture_output=True, text=True)
(work / "run.log").write_text(run.stdout + run.stderr)
lines = [line for line in run.stdout.splitlines() if not line.startswith("- ")]
print("\n".join(lines))
print(f"simulated in {time.time() - start:.1f} s")

if run.returncode == 0 and lines and lines[-1] == "traces equal":
    print("TRACE PASS")
    sys.exit(0)
print("TRACE FAIL")
sys.exit(1)
