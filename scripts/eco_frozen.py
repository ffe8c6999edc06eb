#!/usr/bin/env python3
"""what the sign-off's frozen check cannot hold: the SRAMs' places and the supply shapes on the lower grid layers"""
import re
import sys
from collections import Counter

LAYERS = ("Metal1", "Metal5")


def read(path):
    macros = {}
    shapes = Counter()
    section = None
    net = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith(("COMPONENTS", "SPECIALNETS")):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            if section is None:
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            text, statement = statement, ""
            if section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+(RM_\S+).*?(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text, re.S)
                if match:
                    macros[match.group(1)] = (match.group(2),) + match.group(4, 5, 6)
            else:
                net = text.split()[1]
                for wire in re.split(r"\+ ROUTED|\n\s*NEW", text):
                    words = wire.split()
                    if words and words[0] in LAYERS:
                        shapes[(net, " ".join(words))] += 1
    return macros, shapes


base_macros, base_shapes = read(sys.argv[1])
eco_macros, eco_shapes = read(sys.argv[2])
failures = []
if not base_macros:
    failures.append(f"no SRAM in {sys.argv[1]}")
for name, place in base_macros.items():
    if eco_macros.get(name) != place:
        failures.append(f"SRAM {name}: {place} became {eco_macros.get(name)}")
for name in eco_macros.keys() - base_macros.keys():
    failures.append(f"SRAM {name} is new")
for layer in LAYERS:
    base = Counter({k: v for k, v in base_shapes.items() if k[1].startswith(layer + " ")})
    eco = Counter({k: v for k, v in eco_shapes.items() if k[1].startswith(layer + " ")})
    if not base:
        failures.append(f"no supply shapes on {layer} in {sys.argv[1]}")
    lost, added = base - eco, eco - base
    if lost or added:
        failures.append(f"{layer}: {sum(lost.values())} supply shapes lost, {sum(added.values())} added")
    print(f"{layer}: {sum(base.values())} supply shapes in the base, {sum(eco.values())} in the ECO")
print(f"SRAMs: {len(base_macros)} in the base, {len(eco_macros)} in the ECO")
for failure in failures:
    print(failure)
print("ECO FROZEN FAIL" if failures else "ECO FROZEN PASS")
sys.exit(1 if failures else 0)
