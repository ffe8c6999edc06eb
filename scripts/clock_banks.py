#!/usr/bin/env python3
"""Register banks of a flat netlist by the clock that reaches them: a clock port, a clock gate of the RTL or a
gate that synthesis added. Usage: clock_banks.py NETLIST GATE_CELL"""
import re
import sys
from collections import Counter, defaultdict

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
PORT = re.compile(r"^\s*input\s+(?:wire\s+)?(\w+)\s*;", re.M)
KINDS = ["port", "rtl gate", "added gate", "behind two gates"]


def bank_of(name):
    return re.sub(r"\[\d+\]", "", name.split("$")[0])


def main(netlist, gate_cell):
    text = open(netlist).read()
    ports = set(PORT.findall(text))
    gates = {}
    registers = []
    for cell, name, pins in INSTANCE.findall(text):
        name = name.strip().lstrip("\\")
        pins = {pin: net.strip() for pin, net in PIN.findall(pins)}
        if cell == gate_cell:
            gates[pins["GCLK"]] = (name, pins["CLK"])
        elif "CLK" in pins and "Q" in pins:
            registers.append((name, pins["CLK"]))
    if not registers:
        sys.exit(f"{netlist}: no registers found")

    banks = defaultdict(Counter)
    roots = {}
    for name, clock in registers:
        if clock in ports:
            kind, root = "port", clock
        elif clock in gates:
            gate, source = gates[clock]
            # synthesis names the gates it adds clockgate$N, and the RTL's keep their instance paths
            kind = "added gate" if gate.startswith("clockgate$") else "rtl gate"
            if source in gates:
                kind, source = "behind two gates", gates[source][1]
            if source not in ports:
                sys.exit(f"{netlist}: {name} is clocked through {gate}, whose clock {source} is no port")
            root = source
        else:
            sys.exit(f"{netlist}: {name} is clocked by {clock}, which is neither a port nor a clock gate output")
        banks[bank_of(name)][kind] += 1
        roots.setdefault(bank_of(name), set()).add(root)

    print(f"{'bank':48} {'clock':10} {'bits':>5} " + " ".join(f"{kind:>16}" for kind in KINDS))
    total = Counter()
    for bank in sorted(banks):
        counts = banks[bank]
        total.update(counts)
        clock = ",".join(sorted(roots[bank]))
        print(f"{bank:48} {clock:10} {sum(counts.values()):5} " + " ".join(f"{counts[kind]:16}" for kind in KINDS))
    print(f"{'all':48} {'':10} {sum(total.values()):5} " + " ".join(f"{total[kind]:16}" for kind in KINDS))
    added = sum(1 for gate, _ in gates.values() if gate.startswith("clockgate$"))
    print(f"{len(gates)} clock gates, {added} of them added by synthesis")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__.split("Usage: ")[1])
    main(sys.argv[1], sys.argv[2])
