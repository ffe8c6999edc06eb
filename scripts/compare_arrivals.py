#!/usr/bin/env python3
"""Arrivals at the output ports on the hand-off views' parasitics against sign-off's, by corner.

Reads the reports of scripts/port_arrivals.tcl, arrivals_CORNER_signoff.rpt and arrivals_CORNER_view.rpt, for each
corner named, and prints the range of (view - sign-off) over every output port, latest and earliest arrival. Exit 2
when a report is missing, a port has no arrival in one of them, or the two name different ports.
"""
import argparse
import os
import re
import sys

HEAD = re.compile(r"^PORT (\S+) (max|min)$")
END = re.compile(r"^(\S+) \(output\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)")


def stop(message):
    print(f"compare arrivals: {message}", file=sys.stderr)
    sys.exit(2)


def arrivals(path):
    if not os.path.isfile(path):
        stop(f"no report {path}")
    result, current = {}, None
    for line in open(path):
        head = HEAD.match(line.strip())
        if head:
            if current:
                stop(f"{path}: no arrival for {current}")
            current = head.groups()
            continue
        end = END.match(line.strip())
        if end and current:
            if end.group(1) != current[0]:
                stop(f"{path}: arrival of {end.group(1)} under {current}")
            result[current] = float(end.group(3))
            current = None
    if current:
        stop(f"{path}: no arrival for {current}")
    if not result:
        stop(f"no arrival in {path}")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reports", help="folder of the reports")
    parser.add_argument("corners", nargs="+")
    args = parser.parse_args()
    for corner in args.corners:
        signoff = arrivals(os.path.join(args.reports, f"arrivals_{corner}_signoff.rpt"))
        view = arrivals(os.path.join(args.reports, f"arrivals_{corner}_view.rpt"))
        if set(signoff) != set(view):
            stop(f"{corner}: the reports name different ports")
        for side, name in (("max", "latest"), ("min", "earliest")):
            keys = sorted(k for k in signoff if k[1] == side)
            diff = sorted((view[k] - signoff[k], k[0]) for k in keys)
            print(f"{corner}, {name} arrival, {len(keys)} output ports: view - sign-off from {diff[0][0]:+.3f} ns "
                  f"({diff[0][1]}) to {diff[-1][0]:+.3f} ns ({diff[-1][1]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
