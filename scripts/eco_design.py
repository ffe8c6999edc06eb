#!/usr/bin/env python3
"""design.json of the ECO revision: the base's, with its sources in the patched copy and the ECO's own runs"""
import json
import sys

base_path, changes_path, folder = sys.argv[1:4]
design = json.load(open(base_path))
changes = json.load(open(changes_path))
design["files"] = [f"{folder}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{folder}/{name}" for name in design["bench"]["files"]]
design["bench"]["plusargs"] += changes.get("bench_runs", [])
design["bench"]["data"] += changes.get("bench_data", [])
json.dump(design, sys.stdout, indent=2)
sys.stdout.write("\n")
