#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

root = Path(__file__).resolve().parent.parent
os.chdir(root)

BASELINE_FILE = Path("runs/trace_runs_baseline.txt")
DIGEST_FILE = Path("runs/trace_runs_digests.txt")
TRACER = root / "tests/harness/port_trace.sv"
SOURCE_TARGETS = {"base": None, "eco": "eco-source", "metal": "metal-source"}
RUN_TIMEOUT = 1200

parser = argparse.ArgumentParser(description="compare the port traces of every bench run with those of a baseline commit")
parser.add_argument("commit", nargs="?", help=f"baseline commit, by default the one in {BASELINE_FILE}")
parser.add_argument("--revision", choices=sorted(SOURCE_TARGETS), default="base")
parser.add_argument("--work", default="build/trace_runs", help="build folder")
parser.add_argument("--jobs", type=int, default=4, help="simulations at once, and the compiler's jobs")
parser.add_argument("--run", action="append", help="only this run, as in design.json or with commas for spaces")
parser.add_argument("--plant-delay", metavar="PORT",
                    help="delay PORT by one clk cycle in the working tree's traces before they are compared")
parser.add_argument("--record-digests", action="store_true",
                    help=f"write the baseline traces' digests and cycle counts to {DIGEST_FILE}")
arguments = parser.parse_args()


class ToolError(Exception):
    pass


def command(words, cwd=root, log=None):
    result = subprocess.run(words, cwd=cwd, capture_output=True, text=True)
    if log:
        Path(log).write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        tail = (result.stdout + result.stderr)[-3000:]
        raise ToolError(f"{' '.join(str(word) for word in words)} failed in {cwd}:\n{tail}")
    return result.stdout


def git(*words):
    return command(["git", *words])


def run_name(plusargs):
    return ",".join(plusargs.replace("+", "").split())


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# sources of one side: the tree, and the revision's patched copy made by the tree's own Makefile
class Side:
    def __init__(self, name, tree, work):
        self.name = name
        self.tree = tree
        self.work = work
        target = SOURCE_TARGETS[arguments.revision]
        if target:
            command(["make", "--no-print-directory", target], cwd=tree, log=work / "source.log")
            self.design_path = tree / "build" / arguments.revision / "design.json"
            self.prefix = Path("build") / arguments.revision
        else:
            self.design_path = tree / "design.json"
            self.prefix = Path()
        self.design = json.loads(self.design_path.read_text())
        self.runs = self.design["bench"]["plusargs"]
        self.period = self.design["clocks"][0]["period_ns"]
        self.binary = work / "obj" / "bench"

    def files(self):
        if "PDK_ROOT" not in os.environ:
            raise ToolError("PDK_ROOT is not set")
        models = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
        files = [models / f"{macro}.v" for macro in self.design["macros"]]
        files.append(models / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
        files += [self.tree / name for name in self.design["files"]]
        bench = (self.tree / self.prefix / "tb/files.f").read_text().split()
        files += [self.tree / self.prefix / name for name in bench]
        for name in self.design["bench"]["files"]:
            if self.tree / name not in files:
                raise ToolError(f"{name} of {self.design_path} is not in the testbench's file list")
        return files + [TRACER]

    def build(self):
        files = self.files()
        words = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", str(arguments.jobs),
                 "--top-module", self.design["bench"]["top"], "--Mdir", str(self.work / "obj"), "-o", "bench"]
        file_list = self.work / "files.f"
        file_list.write_text("+define+FUNCTIONAL\n" + "".join(f"{path}\n" for path in files))
        stamp = hashlib.sha256(" ".join(words).encode())
        for path in files:
            stamp.update(str(path).encode() + b"\0" + path.read_bytes())
        stamp_path = self.work / "build.stamp"
        if self.binary.exists() and stamp_path.exists() and stamp_path.read_text() == stamp.hexdigest():
            return None
        start = time.time()
        command(words + ["-f", str(file_list)], log=self.work / "build.log")
        stamp_path.write_text(stamp.hexdigest())
        return time.time() - start

    def simulate(self, plusargs):
        name = run_name(plusargs)
        trace = self.work / f"{name}.trace"
        log = self.work / f"{name}.log"
        trace.unlink(missing_ok=True)
        words = [str(self.binary), *plusargs.split(), f"+period_ns={self.period}", f"+port_trace={trace}"]
        start = time.time()
        try:
            result = subprocess.run(words, cwd=self.tree, capture_output=True, text=True, timeout=RUN_TIMEOUT)
            output = result.stdout + result.stderr
            status = result.returncode
        except subprocess.TimeoutExpired as timeout:
            output = (timeout.stdout or b"").decode(errors="replace") + f"\nkilled after {RUN_TIMEOUT} s\n"
            status = None
        log.write_text(output)
        cpu = re.findall(r"cpu ([\d.]+) s on", output)
        return {
            "trace": trace,
            "status": status,
            "verdict": (re.findall(r"^BENCH (PASS|FAIL)", output, re.MULTILINE) or ["no verdict"])[-1],
            "figures": dict(re.findall(r"^FIGURE (\w+) (\S+)", output, re.MULTILINE)),
            "wall": time.time() - start,
            "cpu": float(cpu[-1]) if cpu else None,
        }


# traces: two header lines naming the ports, then change records "c CYCLE VALUES" on clk and "r CYCLE VALUES" on
# ring_clk, and "end CLK_CYCLES RING_CYCLES" once the run has finished
def read_trace(path):
    with open(path) as stream:
        lines = stream.read().splitlines()
    if len(lines) < 2:
        return None
    trace = {"c": {"ports": lines[0].split()[1:], "records": []},
             "r": {"ports": lines[1].split()[1:], "records": []}, "end": None}
    for line in lines[2:]:
        words = line.split()
        if words[0] in ("c", "r"):
            trace[words[0]]["records"].append((int(words[1]), words[2:]))
        elif words[0] == "end":
            trace["end"] = {"c": int(words[1]), "r": int(words[2])}
        else:
            raise ToolError(f"{path}: unreadable line {line!r}")
    return trace


def delay_port(domain, port, last):
    index = domain["ports"].index(port)
    updates = {}
    for cycle, values in domain["records"]:
        updates.setdefault(cycle, {}).update({k: v for k, v in enumerate(values) if k != index})
        updates.setdefault(cycle if cycle == 1 else cycle + 1, {})[index] = values[index]
    records = []
    state = None
    for cycle in sorted(updates):
        if cycle > last:
            break
        now = list(state or [None] * len(domain["ports"]))
        for k, value in updates[cycle].items():
            now[k] = value
        if now != state:
            records.append((cycle, now))
            state = now
    domain["records"] = records


# the first cycle at which the two domains' values differ, up to the last cycle of both
def first_difference(baseline, working, last):
    previous = None
    for (base_cycle, base_values), (work_cycle, work_values) in zip(baseline, working):
        if (base_cycle, base_values) != (work_cycle, work_values):
            cycle = min(base_cycle, work_cycle)
            if cycle > last:
                return None
            return (cycle, base_values if base_cycle == cycle else previous,
                    work_values if work_cycle == cycle else previous)
        previous = base_values
    longer, shorter_side = (baseline, 1) if len(baseline) > len(working) else (working, 0)
    common = min(len(baseline), len(working))
    if len(longer) > common and longer[common][0] <= last:
        cycle, values = longer[common]
        return (cycle, previous, values) if shorter_side == 0 else (cycle, values, previous)
    return None


def trace_end(path):
    if not path.exists():
        return None
    with open(path, "rb") as stream:
        stream.seek(max(0, path.stat().st_size - 200))
        words = stream.read().decode(errors="replace").splitlines()[-1:]
    words = words[0].split() if words else []
    if len(words) != 3 or words[0] != "end":
        return None
    return {"c": int(words[1]), "r": int(words[2])}


def compare(baseline_path, working_path):
    lines = []
    for side, path in (("baseline", baseline_path), ("working tree", working_path)):
        if not path.exists():
            lines.append(f"no trace from the {side}")
        elif trace_end(path) is None:
            lines.append(f"the {side}'s trace has no end record: the run did not finish")
    if lines:
        return None, lines

    # equal files need no walk
    if not arguments.plant_delay and file_digest(baseline_path) == file_digest(working_path):
        return trace_end(baseline_path), []
    baseline, working = read_trace(baseline_path), read_trace(working_path)
    if arguments.plant_delay:
        delay_port(working["c"], arguments.plant_delay, working["end"]["c"])
    compared = {key: min(baseline["end"][key], working["end"][key]) for key in ("c", "r")}
    for key, clock in (("c", "clk"), ("r", "ring_clk")):
        if baseline[key]["ports"] != working[key]["ports"]:
            lines.append(f"{clock} ports differ: {baseline[key]['ports']} and {working[key]['ports']}")
            continue
        difference = first_difference(baseline[key]["records"], working[key]["records"], compared[key])
        if difference:
            cycle, base_values, work_values = difference
            ports = baseline[key]["ports"]
            for k, port in enumerate(ports):
                base_value = base_values[k] if base_values else "none"
                work_value = work_values[k] if work_values else "none"
                if base_value != work_value:
                    lines.append(f"{clock} cycle {cycle:,} {port}: baseline {base_value}, working tree {work_value}")
                    break
        if baseline["end"][key] != working["end"][key]:
            lines.append(f"{clock} cycles: baseline {baseline['end'][key]:,}, working tree {working['end'][key]:,}")
    return compared, lines


def traced_ports():
    text = TRACER.read_text()
    return set(re.findall(r"^\s*input logic\s+(?:\[\d+:0\]\s+)?(\w+)", text, re.MULTILINE)) - {"clk", "ring_clk"}


def read_digests():
    digests = {}
    if DIGEST_FILE.exists():
        for line in DIGEST_FILE.read_text().splitlines():
            if line and not line.startswith("#"):
                revision, commit, name, cycles, digest = line.split()
                digests[(revision, name)] = (commit, int(cycles), digest)
    return digests


def write_digests(digests):
    lines = ["# written by scripts/trace_runs.py --record-digests: revision, baseline commit, run, clk cycles and sha256 "
             "of each baseline trace"]
    for (revision, name), (commit, cycles, digest) in sorted(digests.items()):
        lines.append(f"{revision} {commit} {name} {cycles} {digest}")
    DIGEST_FILE.write_text("\n".join(lines) + "\n")


def main():
    if not arguments.commit and not BASELINE_FILE.exists():
        raise ToolError(f"no baseline commit given and no {BASELINE_FILE}")
    if arguments.jobs < 1 or arguments.jobs > 4:
        raise ToolError("--jobs must be 1 to 4")
    commit = git("rev-parse", "--verify", (arguments.commit or BASELINE_FILE.read_text().split()[0]) + "^{commit}").strip()
    work = Path(arguments.work) / arguments.revision
    start = time.time()

    # the baseline commit's tree, extracted once
    tree = Path(arguments.work).resolve() / "commits" / commit[:12]
    if not (tree / ".extracted").exists():
        tree.mkdir(parents=True, exist_ok=True)
        archive = subprocess.run(["git", "archive", commit], capture_output=True)
        if archive.returncode != 0:
            raise ToolError(archive.stderr.decode())
        extract = subprocess.run(["tar", "-x", "-C", str(tree)], input=archive.stdout, capture_output=True)
        if extract.returncode != 0:
            raise ToolError(extract.stderr.decode())
        (tree / ".extracted").write_text(commit + "\n")

    sides = {}
    for name, side_tree in (("baseline", tree), ("working", root)):
        (work / name).mkdir(parents=True, exist_ok=True)
        sides[name] = Side(name, side_tree, (work / name).resolve())
    baseline, working = sides["baseline"], sides["working"]

    state = git("describe", "--always", "--dirty").strip()
    print(f"revision {arguments.revision}: baseline {commit[:12]} ({baseline.design_path.relative_to(tree)} of its tree), "
          f"working tree {state} ({working.design_path.relative_to(root)})")
    if arguments.plant_delay:
        if arguments.plant_delay not in traced_ports():
            raise ToolError(f"{arguments.plant_delay} is not a traced port")
        print(f"planted fault: {arguments.plant_delay} delayed by one clk cycle in the working tree's traces")

    for side in (baseline, working):
        seconds = side.build()
        print(f"{side.name} build: " + ("unchanged, reused" if seconds is None else f"{seconds:.1f} s"))

    runs = list(working.runs)
    runs += [plusargs for plusargs in baseline.runs if plusargs not in runs]
    if arguments.run:
        wanted = {run_name(name.replace(",", " ")) for name in arguments.run}
        runs = [plusargs for plusargs in runs if run_name(plusargs) in wanted]
        if len(runs) != len(wanted):
            raise ToolError(f"not a run of either design.json: {', '.join(sorted(wanted - {run_name(r) for r in runs}))}")

    jobs = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for plusargs in runs:
            for side in (baseline, working):
                if plusargs in side.runs:
                    jobs.append(((plusargs, side.name), pool.submit(side.simulate, plusargs)))
    results = {key: job.result() for key, job in jobs}

    digests = read_digests()
    failed = False
    print()
    print(f"{'run':<26} {'clk cycles':>11} {'ring_clk':>9}  result  baseline / working s")
    for plusargs in runs:
        name = run_name(plusargs)
        problems = []
        base_result = results.get((plusargs, "baseline"))
        work_result = results.get((plusargs, "working"))
        if base_result is None:
            problems.append("not a run of the baseline")
        if work_result is None:
            problems.append("not a run of the working tree")
        compared = None
        if base_result and work_result:
            compared, lines = compare(base_result["trace"], work_result["trace"])
            problems += lines
        for side, result in (("baseline", base_result), ("working tree", work_result)):
            if result and (result["status"] != 0 or result["verdict"] != "PASS"):
                status = "did not finish" if result["status"] is None else f"exit {result['status']}"
                problems.append(f"the {side}'s run: {result['verdict']}, {status}")
        if base_result and work_result and base_result["figures"] != work_result["figures"]:
            for figure in sorted(set(base_result["figures"]) | set(work_result["figures"])):
                base_value = base_result["figures"].get(figure, "none")
                work_value = work_result["figures"].get(figure, "none")
                if base_value != work_value:
                    problems.append(f"FIGURE {figure}: baseline {base_value}, working tree {work_value}")

        # the baseline's own trace against its recorded digest
        end = trace_end(base_result["trace"]) if base_result else None
        if end:
            found = (commit[:12], end["c"], file_digest(base_result["trace"]))
            key = (arguments.revision, name)
            if arguments.record_digests and not problems:
                digests[key] = found
            elif key not in digests:
                problems.append(f"no recorded digest for the baseline's trace in {DIGEST_FILE}")
            elif digests[key] != found:
                problems.append(f"the baseline's trace differs from the recorded one: {found[1]:,} cycles, "
                                f"sha256 {found[2][:16]}, recorded {digests[key][1]:,} cycles, {digests[key][2][:16]}")

        times = " / ".join(f"{result['wall']:.1f}" if result else "-" for result in (base_result, work_result))
        clk = f"{compared['c']:,}" if compared else "-"
        ring = f"{compared['r']:,}" if compared else "-"
        print(f"{name:<26} {clk:>11} {ring:>9}  {'FAIL' if problems else 'PASS':<6}  {times}")
        for line in problems:
            print(f"    {line}")
        figures = ", ".join(f"{key} {value}" for key, value in sorted(work_result["figures"].items())
                            if key != "cycles") if work_result else ""
        if figures and not problems:
            print(f"    figures equal: {figures}")
        failed = failed or bool(problems)

    if arguments.record_digests:
        write_digests(digests)
        print(f"digests written to {DIGEST_FILE}")
    print(f"\n{len(runs)} runs in {time.time() - start:.0f} s")
    print("TRACE RUNS FAIL" if failed else "TRACE RUNS PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ToolError, OSError) as error:
        print(f"TRACE RUNS ERROR: {error}")
        sys.exit(2)
