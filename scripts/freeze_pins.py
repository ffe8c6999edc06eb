#!/usr/bin/env python3
"""write the signal pins of a layout's DEF as place_pin commands, so a later layout keeps them"""
import argparse
import re

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("def_file")
parser.add_argument("--source", required=True, help="what the DEF is, for the header line")
arguments = parser.parse_args()

text = open(arguments.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
section = text[text.index("\nPINS "):text.index("\nEND PINS")]

pins = []
for block in section.split("\n    - ")[1:]:
    name = block.split()[0]
    if "USE POWER" in block or "USE GROUND" in block:
        continue
    layer, x0, y0, x1, y1 = re.search(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block).groups()
    x, y, orientation = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", block).groups()
    if orientation != "N":
        raise SystemExit(f"freeze_pins: pin {name} has orientation {orientation}, only N is written")
    width = (int(x1) - int(x0)) / units
    height = (int(y1) - int(y0)) / units
    centre_x = (int(x) + (int(x0) + int(x1)) / 2) / units
    centre_y = (int(y) + (int(y0) + int(y1)) / 2) / units
    pins.append((name, layer, centre_x, centre_y, width, height))

print(f"# written by scripts/freeze_pins.py from {arguments.source}")
print(f"# {len(pins)} signal pins")
for name, layer, x, y, width, height in pins:
    print(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:g} {y:g}}} -pin_size {{{width:g} {height:g}}} -placed_status")
