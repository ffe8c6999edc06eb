#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

root = Path(__file__).resolve().parent.parent
os.chdir(root)

SOURCE_TARGETS = {"base": None, "eco": "eco-source", "metal": "metal-source"}
RUN_TIMEOUT = 3600

# sign-off's bench build and run, as its command records show them
VERILATOR_OPTIONS = ["--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
                     "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--cc",
                     "--main", "--exe", "--prefix", "Vbench", "-o", "bench", "--x-initial", "unique", "--x-assign",
                     "unique", "--output-groups", "4", "--output-split-cfuncs", "1000"]
COMPILE_OPTIONS = ["OPT_FAST=-O1", "OPT_GLOBAL=-O1", "OBJCACHE="]
LIMITS = ["--fsize=50000000", "--core=0", "--stack=1000000000"]

parser = argparse.ArgumentParser(
    description="count the instructions of one bench run of a revision at each commit, as sign-off builds the bench")
parser.add_argument("commits", nargs="+", help="commits, the first being the reference")
parser.add_argument("--revision", choices=sorted(SOURCE_TARGETS), default="eco")
parser.add_argument("--run", default="+test=framing", help="plusargs of the counted run")
parser.add_argument("--repeat", type=int, default=2, help="counts of the first commit's run, which must agree")
parser.add_argument("--cpu", action="store_true",
                    help="also run every bench run of the revision at each commit and sum their CPU seconds")
parser.add_argument("--work", default="build/bench_instructions", help="build folder")
parser.add_argument("--jobs", type=int, default=4, help="compiler jobs and bench runs at once")
arguments = parser.parse_args()


class BenchError(Exception):
    pass


def command(words, cwd=root, log=None, env=None, timeout=None):
    try:
        result = subprocess.run(words, cwd=cwd, capture_output=True, text=True, env=env, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise BenchError(f"{' '.join(words)} in {cwd} did not end within {timeout} s")
    output = result.stdout + result.stderr
    if log:
        Path(log).write_text(output)
    if result.returncode != 0:
        raise BenchError(f"{' '.join(words)} failed in {cwd} with exit {result.returncode}:\n{output[-3000:]}")
    return output


def run_name(plusargs):
    return ",".join(plusargs.replace("+", "").split())


def extract(commit, work):
    tree = work / "commits" / commit[:12]
    if not (tree / ".extracted").exists():
        shutil.rmtree(tree, ignore_errors=True)
        tree.mkdir(parents=True)
        archive = subprocess.run(["git", "archive", commit], capture_output=True)
        if archive.returncode != 0:
            raise BenchError(archive.stderr.decode())
        unpack = subprocess.run(["tar", "-x", "-C", str(tree)], input=archive.stdout, capture_output=True)
        if unpack.returncode != 0:
            raise BenchError(unpack.stderr.decode())
        (tree / ".extracted").write_text(commit + "\n")
    return tree


# one revision's bench at one commit: the commit's own patched copy, built in the commit's tree
class Bench:
    def __init__(self, commit, work):
        self.commit = commit
        self.tree = extract(commit, work)
        self.work = (work / arguments.revision / commit[:12]).resolve()
        self.work.mkdir(parents=True, exist_ok=True)
        target = SOURCE_TARGETS[arguments.revision]
        if target:
            command(["make", "--no-print-directory", target], cwd=self.tree, log=self.work / "source.log")
            self.design_path = self.tree / "build" / arguments.revision / "design.json"
        else:
            self.design_path = self.tree / "design.json"
        self.design = json.loads(self.design_path.read_text())
        self.period = self.design["clocks"][0]["period_ns"]
        self.binary = self.work / "obj" / "bench"

    # sign-off puts the kit's models first, sorted by name, then the design and the bench. The clock gate cell is
    # the testbench's own model, since sign-off's comes from its own generated file.
    def files(self):
        if "PDK_ROOT" not in os.environ:
            raise BenchError("PDK_ROOT is not set")
        kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
        models = sorted(str(kit / f"{macro}.v") for macro in self.design["macros"])
        models.append(str(kit / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
        prefix = self.design_path.parent.relative_to(self.tree)
        cells = [str(prefix / name) for name in (self.tree / prefix / "tb/files.f").read_text().split()
                 if "/models/" in name]
        if not cells:
            raise BenchError(f"no cell model in {prefix / 'tb/files.f'} of {self.commit[:12]}")
        return models + cells + self.design["files"] + self.design["bench"]["files"]

    def build(self):
        files = self.files()
        folders = []
        for name in self.design["bench"]["files"] + self.design["files"]:
            folder = f"-I{Path(name).parent}"
            if folder not in folders:
                folders.append(folder)
        words = ["verilator", *VERILATOR_OPTIONS, "--Mdir", str(self.work / "obj"), "--top-module",
                 self.design["bench"]["top"], *folders, "-I.", *files]
        stamp = hashlib.sha256(" ".join(words + COMPILE_OPTIONS).encode())
        for name in files:
            stamp.update(name.encode() + b"\0" + (self.tree / name).read_bytes())
        stamp_path = self.work / "build.stamp"
        if self.binary.exists() and stamp_path.exists() and stamp_path.read_text() == stamp.hexdigest():
            return None

        start = time.time()
        shutil.rmtree(self.work / "obj", ignore_errors=True)
        command(words, cwd=self.tree, log=self.work / "build.log")
        command(["make", "-s", "-C", str(self.work / "obj"), "-f", "Vbench.mk", "-j", str(arguments.jobs),
                 *COMPILE_OPTIONS], log=self.work / "compile.log")
        stamp_path.write_text(stamp.hexdigest())
        return time.time() - start

    # The binary is named relative to the tree, as the sources are in the build, and the environment is fixed,
    # because their lengths move the count. The loader still sees the folder, which moves it by some tens.
    def words(self, plusargs):
        binary = os.path.relpath(self.binary, self.tree)
        return [shutil.which("prlimit"), *LIMITS, binary, "+verilator+seed+1", *plusargs.split(),
                f"+period_ns={self.period}"]

    def check(self, output, name):
        verdict = re.findall(r"^BENCH (PASS|FAIL)", output, re.MULTILINE)
        if verdict != ["PASS"]:
            raise BenchError(f"{self.commit[:12]} {name}: {verdict[-1] if verdict else 'no verdict'}, "
                             f"see {self.work / name}.log")
        cycles = re.findall(r"^FIGURE cycles (\d+)$", output, re.MULTILINE)
        if len(cycles) != 1:
            raise BenchError(f"{self.commit[:12]} {name}: no FIGURE cycles line")
        if int(cycles[0]) == 0:
            raise BenchError(f"{self.commit[:12]} {name}: no clk cycle simulated")
        return int(cycles[0])

    # Verilator's closing report is left out, since it prints wall and CPU times. --collect-atstart must follow
    # --toggle-collect, which turns it off.
    def count(self, plusargs, index):
        name = f"{run_name(plusargs)}.count{index}"
        result = self.work / f"{name}.callgrind"
        result.unlink(missing_ok=True)
        valgrind = [shutil.which("valgrind"), "--tool=callgrind", f"--callgrind-out-file={result}",
                    "--toggle-collect=VerilatedContext::statsPrintSummary*", "--collect-atstart=yes"]
        words = self.words(plusargs)
        words[len(LIMITS) + 1:len(LIMITS) + 1] = valgrind
        environment = {"PATH": "/usr/bin:/bin", "LC_ALL": "C"}
        output = command(words, cwd=self.tree, log=self.work / f"{name}.log", env=environment,
                         timeout=RUN_TIMEOUT)
        cycles = self.check(output, name)
        totals = re.findall(r"^totals: (\d+)$", result.read_text() if result.exists() else "", re.MULTILINE)
        if len(totals) != 1:
            raise BenchError(f"{self.commit[:12]} {name}: no totals line in {result}")
        return int(totals[0]), cycles

    def cpu(self, plusargs):
        name = run_name(plusargs)
        output = command(self.words(plusargs), cwd=self.tree, log=self.work / f"{name}.log", timeout=RUN_TIMEOUT)
        self.check(output, name)
        seconds = re.findall(r"cpu ([\d.]+) s on", output)
        if len(seconds) != 1:
            raise BenchError(f"{self.commit[:12]} {name}: no Verilator cpu line")
        return float(seconds[0])


def change(value, reference):
    return f"{value - reference:+,.1f} ({100.0 * (value - reference) / reference:+.2f}%)"


def main():
    if not 1 <= arguments.jobs <= 4:
        raise BenchError("--jobs must be 1 to 4")
    if arguments.repeat < 1:
        raise BenchError("--repeat must be at least 1")
    for tool in ("verilator", "valgrind", "prlimit"):
        if not shutil.which(tool):
            raise BenchError(f"{tool} is not on PATH")
    work = Path(arguments.work).resolve()
    commits = []
    for name in arguments.commits:
        commits.append(command(["git", "rev-parse", "--verify", name + "^{commit}"]).strip())
    start = time.time()

    benches = []
    for commit in commits:
        bench = Bench(commit, work)
        seconds = bench.build()
        print(f"{commit[:12]} {arguments.revision}: build " + ("reused" if seconds is None else f"{seconds:.0f} s"),
              flush=True)
        benches.append(bench)

    # counted runs, the first commit's repeated
    jobs = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for position, bench in enumerate(benches):
            for index in range(1, (arguments.repeat if position == 0 else 1) + 1):
                jobs.append((bench, index, pool.submit(bench.count, arguments.run, index)))
        counts = [(bench, index, job.result()) for bench, index, job in jobs]

    print()
    print(f"revision {arguments.revision}, run {arguments.run}, counted by callgrind")
    print(f"{'commit':<12}  {'instructions':>15}  {'clk cycles':>10}  {'per cycle':>9}  "
          f"{'against previous':>18}  {'against first':>18}")
    reference = previous = None
    for bench, index, (total, cycles) in counts:
        per_cycle = total / cycles
        line = f"{bench.commit[:12]:<12}  {total:>15,}  {cycles:>10,}  {per_cycle:>9,.1f}"
        if index > 1:
            line += f"  count {index}"
        elif reference is not None:
            line += f"  {change(per_cycle, previous):>18}  {change(per_cycle, reference):>18}"
        print(line)
        if index == 1:
            reference = per_cycle if reference is None else reference
            previous = per_cycle

    repeated = {result for bench, index, result in counts if bench is benches[0]}
    if len(repeated) != 1:
        raise BenchError(f"{commits[0][:12]}: the {arguments.repeat} counts of the same run differ")
    if arguments.repeat > 1:
        print(f"{commits[0][:12]}: {arguments.repeat} counts, equal")

    if arguments.cpu:
        print()
        print(f"bench CPU seconds of every run at each commit, {arguments.jobs} runs at once (indicative)")
        runs = [run_name(plusargs) for plusargs in benches[0].design["bench"]["plusargs"]]
        print(f"{'commit':<12}  {'total':>7}  " + "  ".join(runs))
        for bench in benches:
            plusargs = bench.design["bench"]["plusargs"]
            if [run_name(item) for item in plusargs] != runs:
                raise BenchError(f"{bench.commit[:12]} has other bench runs than {benches[0].commit[:12]}")
            with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
                seconds = list(pool.map(bench.cpu, plusargs))
            print(f"{bench.commit[:12]:<12}  {sum(seconds):7.2f}  "
                  + "  ".join(f"{value:>{len(name)}.2f}" for value, name in zip(seconds, runs)))

    print(f"\n{time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (BenchError, OSError) as error:
        print(f"BENCH INSTRUCTIONS FAIL: {error}")
        sys.exit(1)
