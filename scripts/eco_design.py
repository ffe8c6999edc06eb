#!/usr/bin/env python3
"""design.json of a revision or grade: the base's, with its sources in a patched copy (a folder of '.' keeps them),
its own bench runs, and its own clock periods and constraints"""
import json
import sys

base_path, changes_path, folder = sys.argv[1:4]
design = json.load(open(base_path))
changes = json.load(open(changes_path))
if folder != ".":
    design["files"] = [f"{folder}/{name}" for name in design["files"]]
    design["bench"]["files"] = [f"{folder}/{name}" for name in design["bench"]["files"]]
for clock in design["clocks"]:
    if clock["port"] in changes.get("clocks", {}):
        clock["period_ns"] = clock["target_ns"] = changes["clocks"][clock["port"]]
if "sdc" in changes:
    design["flow"]["sdc"] = changes["sdc"]
design["bench"]["plusargs"] += changes.get("bench_runs", [])
design["bench"]["data"] += changes.get("bench_data", [])
json.dump(design, sys.stdout, indent=2)
sys.stdout.write("\n")
