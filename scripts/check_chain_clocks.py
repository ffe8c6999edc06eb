#!/usr/bin/env python3
"""Every scan chain of a layout holds flip-flops of one clock.

The chains are traced through the layout's nets from each scan_in port to its scan_out port (through buffers,
inverters and delay cells), and each flip-flop's clock is traced from its CLK pin back to an input port through
clock gates, buffers and inverters.  No net or instance name is read for its meaning.  With --chains, the chain
file that the scan shift simulation uses must list the same flip-flops in the same order under the same clock.

Fails (exit 1) on a chain with flip-flops of more than one clock, a clock that reaches no input port or passes a
cell the trace does not follow, a chain that forks, breaks or ends on the wrong port, a scan flip-flop in no chain,
or a chain file that differs from the layout; exit 2 on an input it cannot read.
"""

import argparse
import re
import sys
from collections import defaultdict

# cells that a clock passes from input to output, and the input pin it enters by
CLOCK_CELLS = [(re.compile(r"sg13g2_(s?lgcp)_\d+$"), "CLK"),
               (re.compile(r"sg13g2_(buf|inv)_\d+$"), "A")]
# cells that a scan path passes between one flip-flop and the next
SCAN_PATH_CELLS = re.compile(r"sg13g2_(buf_\d+|inv_\d+|dlygate4sd\d_1)$")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")


def unescape(name):
    return name.replace("\\", "")


def read_liberty_outputs(paths):
    outputs = defaultdict(set)
    for path in paths:
        cell = pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                    outputs[cell].add(pin)
    if not outputs:
        raise ValueError("no output pins in the Liberty files")
    return outputs


def read_def(path):
    """masters of the components, port directions, and each net's connections"""
    masters = {}
    ports = {}
    nets = {}
    section = None
    current = None
    port = None
    with open(path) as handle:
        for line in handle:
            if re.match(r"(COMPONENTS|PINS|NETS)\s+\d+", line):
                section = line.split()[0]
                continue
            if re.match(r"END (COMPONENTS|PINS|NETS)", line):
                section = None
                continue
            if section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    masters[unescape(match.group(1))] = match.group(2)
            elif section == "PINS":
                match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", line)
                if match:
                    port = unescape(match.group(1))
                match = re.search(r"\+\s+DIRECTION\s+(\w+)", line)
                if match and port:
                    ports[port] = match.group(1)
            elif section == "NETS":
                match = re.match(r"\s*-\s+(\S+)(.*)", line)
                if match:
                    current = unescape(match.group(1))
                    nets[current] = []
                    rest = match.group(2)
                elif current is None:
                    continue
                else:
                    rest = line
                # connections come before the first '+' of the net
                head = rest.split("+", 1)[0]
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    nets[current].append((unescape(inst), pin))
                if "+" in rest or ";" in rest:
                    current = None
    if not masters or not ports or not nets:
        raise ValueError(f"{path}: no components, pins or nets read")
    return masters, ports, nets


class Layout:
    def __init__(self, masters, ports, nets, outputs):
        self.masters = masters
        self.ports = ports
        self.pins = defaultdict(dict)          # instance -> pin -> net
        self.driver = {}                       # net -> (instance, pin) or ("PIN", port)
        self.loads = defaultdict(list)         # net -> [(instance, pin)] or ("PIN", port)
        self.port_net = {}
        for net, connections in nets.items():
            for inst, pin in connections:
                if inst == "PIN":
                    self.port_net[pin] = net
                    if ports.get(pin) == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                if inst not in masters:
                    raise ValueError(f"net {net} names an unknown instance {inst}")
                self.pins[inst][pin] = net
                if pin in outputs.get(masters[inst], ()):
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def clock_port(self, inst):
        """(port, cells passed) behind a flip-flop's CLK pin, or (None, reason)"""
        net = self.pins[inst].get("CLK")
        passed = 0
        for _ in range(256):
            if net is None:
                return None, "unconnected clock pin"
            driver = self.driver.get(net)
            if driver is None:
                return None, f"net {net} has no driver"
            if driver[0] == "PIN":
                return driver[1], passed
            cell = self.masters[driver[0]]
            for pattern, pin in CLOCK_CELLS:
                if pattern.match(cell):
                    net = self.pins[driver[0]].get(pin)
                    passed += 1
                    break
            else:
                return None, f"clock passes {driver[0]} ({cell}), which the trace does not follow"
        return None, "clock path longer than 256 cells"

    def next_in_chain(self, net):
        """scan flip-flops whose SCD the net reaches through scan path cells, and the output ports it reaches"""
        flops, outs = [], []
        pending, seen = [net], set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.loads.get(current, ()):
                if inst == "PIN":
                    outs.append(pin)
                    continue
                cell = self.masters[inst]
                if SCAN_FLOP.match(cell) and pin == "SCD":
                    flops.append(inst)
                elif SCAN_PATH_CELLS.match(cell) and pin == "A":
                    for out_pin, out_net in self.pins[inst].items():
                        if out_pin != "A":
                            pending.append(out_net)
        return flops, outs


def trace(layout):
    faults = []
    chains = {}
    ins = sorted((p for p in layout.ports if re.fullmatch(r"scan_in\[\d+\]", p)),
                 key=lambda p: int(re.search(r"\d+", p).group()))
    if not ins:
        raise ValueError("no scan_in ports in the layout")
    chained = set()
    for port in ins:
        index = int(re.search(r"\d+", port).group())
        net = layout.port_net.get(port)
        members = []
        while True:
            flops, outs = layout.next_in_chain(net)
            scan_outs = [o for o in outs if o.startswith("scan_out")]
            if len(flops) + len(scan_outs) != 1:
                faults.append(f"chain {index}: after {members[-1] if members else port} the path reaches "
                              f"{len(flops)} scan inputs and ports {scan_outs}")
                break
            if scan_outs:
                if scan_outs[0] != f"scan_out[{index}]":
                    faults.append(f"chain {index} ends on {scan_outs[0]}")
                break
            flop = flops[0]
            if flop in chained:
                faults.append(f"chain {index}: {flop} is in a chain already")
                break
            chained.add(flop)
            members.append(flop)
            outputs = [n for p, n in layout.pins[flop].items() if p in ("Q", "QN")]
            net = outputs[0] if len(outputs) == 1 else None
            if net is None:
                # a flop with both outputs: the chain continues on whichever reaches the next scan input
                reaching = [n for n in outputs if any(layout.next_in_chain(n))]
                if len(reaching) != 1:
                    faults.append(f"chain {index}: {flop} continues on {len(reaching)} outputs")
                    break
                net = reaching[0]
        chains[index] = members
    unchained = sorted(i for i, m in layout.masters.items() if SCAN_FLOP.match(m) and i not in chained)
    for inst in unchained:
        faults.append(f"scan flip-flop {inst} is in no chain")
    return chains, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--chains", help="the chain file of the layout, compared with the traced chains")
    parser.add_argument("--name", default="", help="a label for the report")
    arguments = parser.parse_args()
    try:
        outputs = read_liberty_outputs(arguments.liberty)
        layout = Layout(*read_def(arguments.def_file), outputs)
        chains, faults = trace(layout)
    except (OSError, ValueError) as error:
        print(f"CHAIN CLOCKS ERROR {arguments.name}: {error}")
        return 2
    label = arguments.name or arguments.def_file
    print(f"# one-clock scan chains of {label}: chains traced from scan_in to scan_out through the nets, "
          f"clocks traced from CLK to an input port")
    print(f"{'chain':>5} {'flops':>6}  clocks (flops)")
    clocks_of = {}
    for index, members in sorted(chains.items()):
        counts = defaultdict(int)
        for flop in members:
            port, detail = layout.clock_port(flop)
            if port is None:
                faults.append(f"chain {index}: clock of {flop}: {detail}")
                port = "?"
            counts[port] += 1
        clocks_of[index] = counts
        text = ", ".join(f"{clock} ({count})" for clock, count in sorted(counts.items()))
        print(f"{index:>5} {len(members):>6}  {text}")
        if len(counts) > 1:
            minority = min(counts, key=counts.get)
            odd = [f for f in members if layout.clock_port(f)[0] == minority]
            faults.append(f"chain {index} mixes clocks {text}; on {minority}: {' '.join(odd[:8])}")
    if arguments.chains:
        listed = {}
        for line in open(arguments.chains):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            listed[int(fields[0])] = (fields[1], [f.rsplit(":", 1)[0] for f in fields[3:]])
        for index in sorted(set(listed) | set(chains)):
            if index not in listed or index not in chains:
                faults.append(f"chain {index} is in only one of the layout and the chain file")
                continue
            clock, members = listed[index]
            if members != chains[index]:
                faults.append(f"chain {index}: the chain file's order differs from the layout's")
            if set(clocks_of[index]) != {clock}:
                faults.append(f"chain {index}: the chain file says {clock}, the layout {sorted(clocks_of[index])}")
    for fault in faults:
        print(f"FAULT {fault}")
    print(f"CHAIN CLOCKS {'FAIL' if faults else 'PASS'} {label}: {len(chains)} chains, "
          f"{sum(len(m) for m in chains.values())} flip-flops, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
