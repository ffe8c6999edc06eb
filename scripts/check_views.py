#!/usr/bin/env python3
"""Order of the hand-off timing views by corner.

Reads the Liberty views of one revision (DESIGN_slow.lib, DESIGN_typ.lib, DESIGN_fast.lib) and checks, for every
output pin that has a clock-to-output arc, that the arc's shortest delay (cell_rise and cell_fall of every
rising_edge or falling_edge arc, first table entry) is shorter at the fast corner than at the typical one, and
shorter there than at the slow one. A fast view whose clock-to-output comes out later than the typical view's
hides hold misses at the top. Exit 0 on VIEWS PASS, 1 on VIEWS FAIL, 2 when a view can't be read.
"""
import argparse
import os
import re
import sys

CORNERS = ["fast", "typ", "slow"]
PIN = re.compile(r'^    pin\("([^"]+)"\) \{\n(.*?)^    \}', re.S | re.M)
ARC = re.compile(r'timing_type : (rising|falling)_edge;(.*?)\n      \}', re.S)
TABLE = re.compile(r'(cell_rise|cell_fall)\(\w+\) \{\s*values\("(-?[0-9.]+)')


def stop(message):
    print(f"views check: {message}", file=sys.stderr)
    sys.exit(2)


def clock_to_output(path):
    """Shortest delay of each output pin's clock arcs, by pin and table kind."""
    if not os.path.isfile(path):
        stop(f"no view {path}")
    text = open(path).read()
    pins = PIN.findall(text)
    if not pins:
        stop(f"no pin read from {path}")
    result = {}
    for name, body in pins:
        if "direction : output" not in body:
            continue
        arcs = ARC.findall(body)
        if not arcs:
            continue
        for _, arc in arcs:
            tables = TABLE.findall(arc)
            if not tables:
                stop(f"{path}: a clock arc of {name} has no cell_rise or cell_fall table")
            for kind, value in tables:
                key = (name, kind)
                result[key] = min(result.get(key, float("inf")), float(value))
    if not result:
        stop(f"no output pin with a clock arc in {path}")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("views", help="folder of the views")
    parser.add_argument("--design", default="lagan_mod")
    args = parser.parse_args()

    delays = {c: clock_to_output(os.path.join(args.views, f"{args.design}_{c}.lib")) for c in CORNERS}
    keys = set(delays["typ"])
    for corner in ("fast", "slow"):
        if set(delays[corner]) != keys:
            stop(f"the {corner} view's clock arcs differ from the typical view's: "
                 f"{sorted(set(delays[corner]) ^ keys)[:4]}")

    faults = []
    for key in sorted(keys):
        fast, typ, slow = (delays[c][key] for c in CORNERS)
        if not fast < typ < slow:
            faults.append(f"{key[0]} {key[1]}: fast {fast:.3f}, typical {typ:.3f}, slow {slow:.3f} ns")
    pins = len({name for name, _ in keys})
    low = min(delays["fast"][k] / delays["typ"][k] for k in keys)
    high = max(delays["fast"][k] / delays["typ"][k] for k in keys)
    print(f"views check: {pins} output pins, {len(keys)} clock-to-output tables; fast/typical {low:.2f} to {high:.2f}, "
          f"slow/typical {min(delays['slow'][k] / delays['typ'][k] for k in keys):.2f} to "
          f"{max(delays['slow'][k] / delays['typ'][k] for k in keys):.2f}")
    for fault in faults:
        print(f"out of corner order: {fault}")
    print("VIEWS FAIL" if faults else "VIEWS PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
