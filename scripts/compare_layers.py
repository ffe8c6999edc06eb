#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

import klayout.db as db

METAL_ONLY = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
              "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]


def stop(message):
    print(f"compare layers: {message}", file=sys.stderr)
    sys.exit(2)


def layer_names(path):
    names = {}
    if not os.path.isfile(path):
        stop(f"no layer properties {path}")
    for node in ElementTree.parse(path).getroot().iter("properties"):
        match = re.fullmatch(r"(\d+)/(\d+)", node.findtext("source", "").strip())
        name = node.findtext("name", "").strip()
        if match and name:
            names.setdefault((int(match.group(1)), int(match.group(2))), name)
    return names


def allowed_layers(words, names):
    allowed = set()
    for word in words:
        found = {key for key, name in names.items() if word in (name, name.split(".")[0])}
        match = re.fullmatch(r"(\d+)/(\d+)", word)
        if match:
            found.add((int(match.group(1)), int(match.group(2))))
        if not found:
            stop(f"no layer {word} in the layer properties")
        allowed |= found
    return allowed


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        stop(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        stop(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


# shapes of each layer as the flattened top cell holds them, counted through the hierarchy
def shape_counts(layout, top):
    weight = Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if weight[index]:
            for instance in layout.cell(index).each_inst():
                weight[instance.cell_index] += weight[index] * instance.size()
    counts = Counter()
    for index, times in weight.items():
        cell = layout.cell(index)
        for layer in layout.layer_indexes():
            counts[layer] += times * cell.shapes(layer).size()
    return counts


def texts(cell, layer, own):
    found = Counter()
    shapes = cell.begin_shapes_rec(layer)
    shapes.shape_flags = db.Shapes.STexts
    if own:
        shapes.max_depth = 0
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found[(text.string, text.x, text.y)] += 1
        shapes.next()
    return found


def instance_key(instance):
    key = (instance.cell.name, str(instance.cplx_trans))
    if instance.is_regular_array():
        key += (str(instance.a), str(instance.b), instance.na, instance.nb)
    return key


# cells of the same name whose own shapes, texts and instances are the same in both files, down to the leaves
def same_cells(first, second, top, pairs):
    same = set()
    for index in first.each_cell_bottom_up():
        cell = first.cell(index)
        other = second.cell(cell.name)
        if index == top.cell_index() or other is None:
            continue
        if any(first.cell(child).name not in same for child in cell.each_child_cell()):
            continue
        if Counter(map(instance_key, cell.each_inst())) != Counter(map(instance_key, other.each_inst())):
            continue
        if all((db.Region(cell.shapes(a)) ^ db.Region(other.shapes(b))).is_empty()
               and texts(cell, a, True) == texts(other, b, True) for a, b in pairs):
            same.add(cell.name)
    return same


parser = argparse.ArgumentParser()
parser.add_argument("first")
parser.add_argument("second")
parser.add_argument("--allow", nargs="+", default=[], metavar="LAYER",
                    help="layers that may differ, by name (Metal1 for all its datatypes, Metal1.pin) or as 8/2")
parser.add_argument("--metal-only", action="store_true", help="allow the metal and via layers to differ")
parser.add_argument("--layer-properties",
                    default=os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--tile", type=float, default=250.0, help="tile edge in um")
arguments = parser.parse_args()

start = time.time()
names = layer_names(arguments.layer_properties)
allowed = allowed_layers(arguments.allow + (METAL_ONLY if arguments.metal_only else []), names)
first, first_top = read(arguments.first)
second, second_top = read(arguments.second)
if first_top.name != second_top.name:
    stop(f"top cells {first_top.name} and {second_top.name} differ")
if abs(first.dbu - second.dbu) > 1e-9:
    stop(f"database units {first.dbu} and {second.dbu} differ")

# every layer of either file, made in the other where it is missing
keys = sorted({(info.layer, info.datatype) for layout in (first, second)
               for info in map(layout.get_info, layout.layer_indexes())})
pairs = [(first.layer(db.LayerInfo(*key)), second.layer(db.LayerInfo(*key))) for key in keys]
first_counts = shape_counts(first, first_top)
second_counts = shape_counts(second, second_top)
loaded = time.time()

# instances of a cell that is the same in both files, at the same place in both tops, add the same shapes to
# both sides, and the SRAMs' arrays behind such instances hold most of the shapes, so the rest of each top is
# copied into a cell of its own and the flat xor is first taken of that
same = same_cells(first, second, first_top, pairs)
placed = [defaultdict(list), defaultdict(list)]
for side, top in enumerate((first_top, second_top)):
    for instance in top.each_inst():
        placed[side][instance_key(instance)].append(instance.cell_inst)
rest = [first.create_cell(first_top.name + "_rest"), second.create_cell(second_top.name + "_rest")]
for key in placed[0].keys() | placed[1].keys():
    matched = min(len(placed[0][key]), len(placed[1][key])) if key[0] in same else 0
    for side in (0, 1):
        for array in placed[side][key][matched:]:
            rest[side].insert(array)


def tiled(inputs, script):
    processor = db.TilingProcessor()
    processor.dbu = first.dbu
    processor.tile_size(arguments.tile, arguments.tile)
    processor.threads = arguments.threads
    for name, source in inputs.items():
        processor.input(name, *source)
    outputs = {}
    for number, line in script.items():
        outputs[number] = db.Region()
        processor.output(f"x{number}", outputs[number])
        processor.queue(f"_output(x{number}, {line});")
    processor.execute("compare layers")
    for region in outputs.values():
        region.merge()
    return outputs


# xor of the top's own shapes and the copied instances, which holds every difference
inputs = {}
script = {}
for number, (a, b) in enumerate(pairs):
    inputs[f"a{number}"] = (db.Region(first_top.shapes(a)),)
    inputs[f"b{number}"] = (db.Region(second_top.shapes(b)),)
    inputs[f"c{number}"] = (first, rest[0].cell_index(), a)
    inputs[f"d{number}"] = (second, rest[1].cell_index(), b)
    script[number] = f"(a{number} + c{number}) ^ (b{number} + d{number})"
candidates = tiled(inputs, script)

# the whole flat layer of each file where that xor is not empty, to take away what the matched instances cover
inputs = {}
script = {}
for number, (a, b) in enumerate(pairs):
    if candidates[number].is_empty():
        continue
    inputs[f"a{number}"] = (db.RecursiveShapeIterator(first, first_top, a, candidates[number], False),)
    inputs[f"b{number}"] = (db.RecursiveShapeIterator(second, second_top, b, candidates[number], False),)
    inputs[f"w{number}"] = (candidates[number],)
    script[number] = f"(a{number} ^ b{number}) & w{number}"
differences = {number: db.Region() for number in range(len(pairs))}
if script:
    differences.update(tiled(inputs, script))
compared = time.time()

failed = []
print(f"{'layer':<22} {'gds':>7} {'shapes A':>10} {'shapes B':>10}  result")
for number, (key, (a, b)) in enumerate(zip(keys, pairs)):
    difference = differences[number]
    first_texts = texts(first_top, a, True) + texts(rest[0], a, False)
    second_texts = texts(second_top, b, True) + texts(rest[1], b, False)
    text_change = sum((first_texts - second_texts).values()) + sum((second_texts - first_texts).values())
    changes = []
    if not difference.is_empty():
        box = difference.bbox().to_dtype(first.dbu)
        changes.append(f"{difference.area() * first.dbu ** 2:.3f} um2 in {difference.count()} polygons within "
                       f"({box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f})")
    if text_change:
        changes.append(f"{text_change} texts")
    result = "same"
    if changes:
        result = "differs, " + ", ".join(changes)
        if key in allowed:
            result += ", allowed"
        else:
            failed.append(names.get(key, "%d/%d" % key))
    print(f"{names.get(key, '-'):<22} {'%d/%d' % key:>7} {first_counts[a]:>10} {second_counts[b]:>10}  {result}")

copied = sum(1 for _ in rest[0].each_inst()), sum(1 for _ in rest[1].each_inst())
print(f"{len(same)} cells the same in both, {copied[0]} and {copied[1]} top instances compared flat")
print(f"{len(keys)} layers compared with {arguments.threads} threads: read {loaded - start:.1f} s, "
      f"xor {compared - loaded:.1f} s, in all {time.time() - start:.1f} s")
if failed:
    print("layers that must not differ: " + " ".join(failed))
    print("COMPARE LAYERS FAIL")
    sys.exit(1)
print("COMPARE LAYERS PASS")
