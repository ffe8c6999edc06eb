#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_chain_clocks import Layout, read_def, read_liberty_outputs  # noqa: E402

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLOCK_PORTS = ("clk", "ring_clk")
TOLERANCE = 0.001

MACRO = re.compile(r"RM_IHPSG13_\w+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
FLOP = re.compile(r"sg13g2_(s?df\w*|dl[hl]\w*)_\d+$")
BUFFER = re.compile(r"sg13g2_(buf|inv)_\d+$")
DELAY = re.compile(r"sg13g2_dlygate\w+$")
PHYSICAL = re.compile(r"sg13g2_(fill|decap|tiehi|tielo|antenna)\w*$")
LOGIC = re.compile(r"sg13g2_\w+$")
ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')

CLASSES = ["flip-flops", "SRAM macros", "clock gates", "clock tree buffers and inverters", "hold and delay cells",
           "other logic", "fill, tie and antenna cells"]


class Failure(Exception):
    pass


class Row:
    __slots__ = ("name", "cell", "internal", "switching", "leakage", "total")

    def __init__(self, name, cell, values):
        self.name = name
        self.cell = cell
        self.internal, self.switching, self.leakage, self.total = values


def read_power(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise Failure(f"{path}:1: header {header} is not {COLUMNS}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if not line.endswith("\n") or len(fields) != len(COLUMNS) or not fields[0] or not fields[1]:
                    raise ValueError
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise Failure(f"{path}:{number}: cannot parse {line.rstrip()!r}") from None
            if not all(math.isfinite(value) for value in values):
                raise Failure(f"{path}:{number}: a power that is not a number")
            if abs(sum(values[:3]) - values[3]) > 1e-6 * abs(values[3]) + 1e-15:
                raise Failure(f"{path}:{number}: internal, switching and leakage do not add up to the total")
            rows.append(Row(fields[0], fields[1], values))
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


def read_activity(path):
    rates = {}
    with open(path) as handle:
        for line in handle:
            match = ACTIVITY.match(line)
            if match:
                rates[re.sub(r"\\(.)", r"\1", match.group(1))] = float(match.group(2))
    if not rates:
        raise Failure(f"{path}: no activity read")
    return rates


def liberty_files(run):
    # the power step's own Liberty files, found again in its folder if the run has moved
    script = open(os.path.join(run, "power", "power.tcl")).read()
    match = re.search(r"set ::so::libs \[list (.*)\]", script)
    if not match:
        raise Failure(f"{run}/power/power.tcl names no Liberty files")
    files = []
    for path in re.findall(r'"([^"]+)"', match.group(1)):
        if not os.path.exists(path):
            path = os.path.join(run, "power", os.path.basename(path))
        if not os.path.exists(path):
            raise Failure(f"Liberty file {path} of the power step is missing")
        files.append(path)
    return files


def classify(cell, name, clock_tree):
    if MACRO.match(cell):
        return "SRAM macros"
    if CLOCK_GATE.match(cell):
        return "clock gates"
    if FLOP.match(cell):
        return "flip-flops"
    if name in clock_tree:
        return "clock tree buffers and inverters"
    if DELAY.match(cell) or name.startswith("hold"):
        return "hold and delay cells"
    if PHYSICAL.match(cell):
        return "fill, tie and antenna cells"
    if LOGIC.match(cell):
        return "other logic"
    raise Failure(f"instance {name} is of an unknown cell {cell}")


class ClockNetwork:
    """every net reached from the clock ports through buffers, inverters and clock gates"""

    def __init__(self, layout, outputs):
        self.net_source = {}   # net -> (port, nearest gate, first gate)
        self.tree = {}         # buffer or inverter -> (port, nearest gate, first gate, leaf)
        self.gates = {}        # clock gate -> (port, nearest gate above it, first gate)
        for port in CLOCK_PORTS:
            net = layout.port_net.get(port)
            if net is None:
                raise Failure(f"clock port {port} is not in the layout")
            pending = [(net, None, None)]
            while pending:
                net, gate, first = pending.pop()
                if net in self.net_source:
                    raise Failure(f"clock net {net} is reached twice")
                self.net_source[net] = (port, gate, first)
                for inst, pin in layout.loads.get(net, ()):
                    if inst == "PIN":
                        continue
                    cell = layout.masters[inst]
                    if BUFFER.match(cell) and pin == "A":
                        leaf = False
                        for out_pin in outputs[cell]:
                            out_net = layout.pins[inst].get(out_pin)
                            if out_net is not None:
                                pending.append((out_net, gate, first))
                                leaf = leaf or any(FLOP.match(layout.masters.get(load, "")) or
                                                   MACRO.match(layout.masters.get(load, ""))
                                                   for load, _ in layout.loads.get(out_net, ()))
                        self.tree[inst] = (port, gate, first, leaf)
                    elif CLOCK_GATE.match(cell) and pin == "CLK":
                        self.gates[inst] = (port, gate, first)
                        out_net = layout.pins[inst].get("GCLK")
                        if out_net is not None:
                            pending.append((out_net, inst, first or inst))


def bank_name(instance):
    name = instance.split("$", 1)[0]
    return re.sub(r"(\[\d+\])+$", "", name)


def unit_name(instance):
    if "." in instance:
        return instance.split(".", 1)[0]
    return "spare cells" if instance.startswith("spare_") else "top level, unnamed"


def mw(watts):
    return f"{watts * 1e3:.3f}"


def table(headers, rows, title):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    lines = [title, ""]
    for index, row in enumerate([headers] + rows):
        cells = [str(cell).ljust(width) if column == 0 else str(cell).rjust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))
    return "\n".join(lines) + "\n"


def breakdown(run, def_path, top):
    report = json.load(open(os.path.join(run, "report.json")))
    signoff_mw = report["figures"]["power_mw"]
    rows = read_power(os.path.join(run, "power", "instances.tsv"))
    rates = read_activity(os.path.join(run, "activity", "activity.tcl"))
    outputs = read_liberty_outputs(liberty_files(run))
    masters, ports, nets = read_def(def_path)
    layout = Layout(masters, ports, nets, outputs)
    clocks = ClockNetwork(layout, outputs)

    # instances.tsv against the layout
    names = {row.name: row for row in rows}
    if len(names) != len(rows):
        raise Failure("instances.tsv names an instance twice")
    missing = [name for name in masters if name not in names]
    unknown = [name for name in names if name not in masters]
    if missing or unknown:
        raise Failure(f"{len(missing)} instances of the layout have no power ({missing[:3]}) and "
                      f"{len(unknown)} powers name no instance of it ({unknown[:3]})")
    changed = [name for name, row in names.items() if masters[name] != row.cell]
    if changed:
        raise Failure(f"{len(changed)} instances have another cell in the layout, {changed[0]} among them")

    total = sum(row.total for row in rows)
    if abs(total * 1e3 - signoff_mw) > TOLERANCE * signoff_mw:
        raise Failure(f"instances add up to {total * 1e3:.4f} mW, the run's power_mw is {signoff_mw:.4f} mW")

    # clock rates of the ports and of every flip-flop's clock pin
    port_rate = {}
    for port in CLOCK_PORTS:
        if not rates.get(port):
            raise Failure(f"no activity for the clock port {port}")
        port_rate[port] = rates[port]
    flops = {}
    for row in rows:
        if not FLOP.match(row.cell):
            continue
        net = layout.pins[row.name].get("CLK")
        if net not in clocks.net_source:
            raise Failure(f"the clock pin of {row.name} is not reached from {' or '.join(CLOCK_PORTS)}")
        rate = rates.get(f"{row.name}.CLK")
        if rate is None:
            raise Failure(f"no activity for {row.name}.CLK")
        port, gate, first = clocks.net_source[net]
        flops[row.name] = (row, port, gate, first, rate / port_rate[port])

    out = []
    out.append(f"Power of {report.get('name', top)} by sign-off's own instances, run {run} "
               f"(signoff {report.get('version')}, verdict {report.get('verdict')}, "
               f"release run {'yes' if report.get('release') else 'no'})\n"
               f"layout {def_path}\n"
               f"total {total * 1e3:.3f} mW, the run's power_mw {signoff_mw:.3f} mW "
               f"(within {TOLERANCE:.1%})\n")

    # by class
    classes = {name: [0, 0.0, 0.0, 0.0, 0.0] for name in CLASSES}
    by_row = {}
    for row in rows:
        name = classify(row.cell, row.name, clocks.tree)
        by_row[row.name] = name
        entry = classes[name]
        entry[0] += 1
        entry[1] += row.internal
        entry[2] += row.switching
        entry[3] += row.leakage
        entry[4] += row.total
    if abs(sum(entry[4] for entry in classes.values()) - total) > 1e-12:
        raise Failure("the classes do not add up to the total")
    lines = [[name, f"{entry[0]:,}", mw(entry[1]), mw(entry[2]), mw(entry[3]), mw(entry[4]),
              f"{entry[4] / total:.1%}"] for name, entry in classes.items()]
    lines.append(["total", f"{len(rows):,}", mw(sum(row.internal for row in rows)),
                  mw(sum(row.switching for row in rows)), mw(sum(row.leakage for row in rows)), mw(total), "100.0%"])
    out.append(table(["class", "instances", "internal mW", "switching mW", "leakage mW", "total mW", "share"],
                     lines, "Power by class"))
    figures = report["figures"]
    out.append("The run's own groups: sequential {:.3f}, macro {:.3f}, clock {:.3f}, combinational {:.3f} mW.\n"
               .format(*(figures.get(f"{group}_power_mw", float("nan"))
                         for group in ("sequential", "macro", "clock", "combinational"))))

    # flip-flops by cell
    cells = defaultdict(lambda: [0, 0.0])
    for row, *_ in flops.values():
        cells[row.cell][0] += 1
        cells[row.cell][1] += row.total
    out.append(table(["cell", "instances", "mW"],
                     [[cell, f"{count:,}", mw(power)] for cell, (count, power) in sorted(cells.items())],
                     "Flip-flops by cell"))

    # macros
    macro_rows = sorted((row for row in rows if MACRO.match(row.cell)), key=lambda row: row.name)
    types = defaultdict(lambda: [0, 0.0])
    for row in macro_rows:
        types[row.cell][0] += 1
        types[row.cell][1] += row.total
    out.append(table(["macro", "instances", "mW"],
                     [[cell, count, mw(power)] for cell, (count, power) in sorted(types.items(),
                                                                                  key=lambda item: -item[1][1])],
                     "SRAM macros by type"))
    out.append(table(["instance", "macro", "internal mW", "switching mW", "leakage mW", "total mW"],
                     [[row.name, row.cell, mw(row.internal), mw(row.switching), mw(row.leakage), mw(row.total)]
                      for row in macro_rows], "SRAM macros by instance"))
    groups = defaultdict(float)
    for row in macro_rows:
        if ".u_bank" in row.name and row.name.startswith("u_fft_engine."):
            groups["FFT banks"] += row.total
        elif row.name.startswith("u_twiddle_rom."):
            groups["twiddles"] += row.total
        else:
            groups["the rest"] += row.total
    out.append("Macros: " + ", ".join(f"{name} {mw(groups[name])} mW"
                                      for name in ("FFT banks", "twiddles", "the rest")) + ".\n")

    # clock tree by root, position and cell
    tree = defaultdict(lambda: [0, 0.0])
    for name, (port, gate, first, leaf) in clocks.tree.items():
        key = (port, "behind a gate" if gate else "ahead of gates", "leaf" if leaf else "trunk", masters[name])
        tree[key][0] += 1
        tree[key][1] += names[name].total
    out.append(table(["root", "position", "level", "cell", "instances", "mW"],
                     [list(key) + [count, mw(power)] for key, (count, power) in
                      sorted(tree.items(), key=lambda item: (item[0][0], -item[1][1]))],
                     "Clock tree buffers and inverters (traced from the clock ports)"))

    # clock by first gate: the gate nearest the port, its tree, gates and sinks
    domains = defaultdict(lambda: {"flops": 0, "flop": 0.0, "tree": 0.0, "gates": 0.0, "count": 0, "rate": 0.0})
    for name, (port, gate, first, leaf) in clocks.tree.items():
        domains[(port, first)]["tree"] += names[name].total
    for name, (port, gate, first) in clocks.gates.items():
        domains[(port, first or name)]["gates"] += names[name].total
        domains[(port, first or name)]["count"] += 1
    for name, (row, port, gate, first, fraction) in flops.items():
        domain = domains[(port, first)]
        domain["flops"] += 1
        domain["flop"] += row.total
    lines = []
    ordered = sorted(domains.items(), key=lambda item: -(item[1]["flop"] + item[1]["tree"] + item[1]["gates"]))
    for (port, first), domain in ordered[:12]:
        if first:
            fraction = f"{rates.get(first + '.GCLK', float('nan')) / port_rate[port]:.3f}"
        else:
            fraction = "1.000"
        lines.append([port, first or "(ungated)", domain["count"], fraction, domain["flops"], mw(domain["flop"]),
                      mw(domain["tree"]), mw(domain["gates"]),
                      mw(domain["flop"] + domain["tree"] + domain["gates"])])
    rest = [domain for _, domain in ordered[12:]]
    if rest:
        lines.append([f"{len(rest)} more", "", sum(d["count"] for d in rest), "", sum(d["flops"] for d in rest),
                      mw(sum(d["flop"] for d in rest)), mw(sum(d["tree"] for d in rest)),
                      mw(sum(d["gates"] for d in rest)),
                      mw(sum(d["flop"] + d["tree"] + d["gates"] for d in rest))])
    out.append(table(["root", "gate nearest the port", "gates", "enabled", "flops", "flop mW", "tree mW", "gate mW",
                      "mW"], lines,
                     "Clock branches by the gate nearest the port (enabled: the gate's output toggle rate over "
                     "the port's)"))

    # by unit
    units = defaultdict(lambda: {"flops": 0, "flop": 0.0, "macro": 0.0, "total": 0.0, "instances": 0})
    for row in rows:
        unit = units[unit_name(row.name)]
        unit["instances"] += 1
        unit["total"] += row.total
        if FLOP.match(row.cell):
            unit["flops"] += 1
            unit["flop"] += row.total
        elif MACRO.match(row.cell):
            unit["macro"] += row.total
    lines = []
    for name, unit in sorted(units.items(), key=lambda item: (-item[1]["flop"], -item[1]["total"])):
        per_flop = f"{unit['flop'] / unit['flops'] * 1e6:.2f}" if unit["flops"] else "-"
        lines.append([name, f"{unit['instances']:,}", f"{unit['flops']:,}", mw(unit["flop"]), per_flop,
                      mw(unit["macro"]), mw(unit["total"])])
    lines.append(["total", f"{len(rows):,}", f"{len(flops):,}", mw(sum(f[0].total for f in flops.values())), "",
                  mw(sum(row.total for row in macro_rows)), mw(total)])
    out.append(table(["unit", "instances", "flops", "flop mW", "uW per flop", "macro mW", "total mW"], lines,
                     "By unit (top-level instance name; logic that synthesis flattened and the clock tree carry "
                     "no unit name)"))

    # register banks
    banks = defaultdict(lambda: {"bits": 0, "power": 0.0, "gated": 0, "fraction": 0.0, "ports": set()})
    for name, (row, port, gate, first, fraction) in flops.items():
        bank = banks[bank_name(name)]
        bank["bits"] += 1
        bank["power"] += row.total
        bank["gated"] += gate is not None
        bank["fraction"] += fraction
        bank["ports"].add(port)
    lines = []
    for name, bank in sorted(banks.items(), key=lambda item: -item[1]["power"])[:40]:
        if bank["gated"] == bank["bits"]:
            clock = "gated"
        elif bank["gated"]:
            clock = f"{bank['gated']} of {bank['bits']} gated"
        else:
            clock = "ungated"
        lines.append([name, bank["bits"], mw(bank["power"]), f"{bank['power'] / bank['bits'] * 1e6:.2f}", clock,
                      "/".join(sorted(bank["ports"])), f"{bank['fraction'] / bank['bits']:.3f}"])
    out.append(table(["register", "bits", "mW", "uW per bit", "clock", "root", "enabled"], lines,
                     "Register banks by power, top 40 (enabled: the clock pin's toggle rate over its root port's)"))
    for port in CLOCK_PORTS:
        ungated = [f[0] for f in flops.values() if f[1] == port and f[2] is None]
        out.append(f"Ungated on {port}: {len(ungated):,} bits, {mw(sum(row.total for row in ungated))} mW.\n")

    # idle flip-flops: spares with their D held, clocked without a gate
    for port in CLOCK_PORTS:
        spares = [f[0] for name, f in flops.items() if name.startswith("spare_") and f[1] == port and f[2] is None]
        if spares:
            mean = sum(row.total for row in spares) / len(spares)
            out.append(f"Idle spare flip-flop on ungated {port}: {mean * 1e6:.2f} uW mean of {len(spares)} "
                       f"({min(row.total for row in spares) * 1e6:.2f} to "
                       f"{max(row.total for row in spares) * 1e6:.2f} uW).\n")
        else:
            out.append(f"Idle spare flip-flop on ungated {port}: none in the layout.\n")
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description="power of a sign-off run by class, unit and register bank")
    parser.add_argument("run", help="sign-off output folder of one revision")
    parser.add_argument("--def", dest="def_path", help="final DEF (default: the run's layout/final.def)")
    args = parser.parse_args()
    def_path = args.def_path or os.path.join(args.run, "layout", "final.def")
    try:
        text = breakdown(args.run, def_path, os.path.basename(os.path.normpath(args.run)))
    except (Failure, OSError, KeyError, ValueError) as error:
        print(f"power_breakdown: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
