#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

SPARE_NAME = re.compile(r"spare_(pins|[cg]\d+_\d+)_(\w+)_(\d+)")
PLACEMENT = re.compile(r"-\s+(\S+)\s+(\S+)\s.*\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
ROTATED = {"E", "W", "FE", "FW"}
# prBoundary, drawn to the LEF size in every standard cell
BOUNDARY = (189, 4)
MACRO_HEIGHT = 100.0


def fail(message):
    sys.exit(f"spare picture: {message}")


def read_def(path):
    design = None
    units = None
    die = None
    spares = []
    in_components = False
    ended = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not in_components:
                if words[:1] == ["DESIGN"]:
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                    die = numbers[:4]
                elif words[:1] == ["COMPONENTS"]:
                    in_components = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                ended = True
                break
            statement += line
            if ";" not in line:
                continue
            text = " ".join(statement.split())
            statement = ""
            if not text.startswith("- spare_"):
                continue
            match = PLACEMENT.match(text)
            if not match:
                fail(f"spare component not placed in {path}: {text}")
            name, master, x, y, orient = match.groups()
            spares.append((name, master, int(x), int(y), orient))
    if not (design and units and die):
        fail(f"no DESIGN, UNITS or DIEAREA in {path}")
    if not ended:
        fail(f"no complete COMPONENTS section in {path}")
    if not spares:
        fail(f"no spare_* instance in {path}")
    return design, units, die, spares


def cell_sizes(layout, masters):
    boundary = layout.find_layer(*BOUNDARY)
    sizes = {}
    for master in masters:
        cell = layout.cell(master)
        if cell is None:
            fail(f"no cell {master} in the GDS")
        box = cell.bbox_per_layer(boundary) if boundary is not None else db.Box()
        if box.empty():
            fail(f"cell {master} has no boundary shape on {BOUNDARY[0]}/{BOUNDARY[1]}")
        sizes[master] = (box.width(), box.height())
    return sizes


def style(view, layer, fill, frame, pattern=0, width=1):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer[0]}/{layer[1]}@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


def main():
    parser = argparse.ArgumentParser(
        description="example: $PYTHON_EXE scripts/spare_picture.py build/lagan_mod/final/lagan_mod.def "
                    "build/lagan_mod/final/lagan_mod.gds build/lagan_mod/spares.png 2400")
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("png_file")
    parser.add_argument("width", type=int)
    arguments = parser.parse_args()
    start = time.time()
    if arguments.width < 200:
        fail(f"width {arguments.width} is below 200 pixels")

    design, units, die, spares = read_def(arguments.def_file)

    layout = db.Layout()
    try:
        layout.read(arguments.gds_file)
    except RuntimeError as error:
        fail(f"cannot read {arguments.gds_file}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != design:
        fail(f"{arguments.gds_file} does not hold the single top cell {design}")
    top = tops[0]
    scale = layout.dbu * units
    sizes = cell_sizes(layout, {master for _, master, _, _, _ in spares})

    # spare boxes by cluster, in GDS units
    clusters = defaultdict(list)
    for name, master, x, y, orient in spares:
        match = SPARE_NAME.fullmatch(name)
        if not match:
            fail(f"spare instance {name} does not name its cluster")
        width, height = sizes[master]
        if orient in ROTATED:
            width, height = height, width
        left = round(x / scale)
        bottom = round(y / scale)
        clusters[match.group(1)].append(db.Box(left, bottom, left + width, bottom + height))

    # picture area and pixel size
    die_box = db.Box(*[round(value / scale) for value in die])
    margin = die_box.width() // 100
    area = die_box.enlarged(margin, margin)
    height_pixels = round(arguments.width * area.height() / area.width())
    pixel = area.width() / arguments.width

    # marker layers: macros, spare cells, cluster frames, label halos, labels, die
    macro_layer = layout.layer(1000, 0)
    spare_layer = layout.layer(1001, 0)
    frame_layer = layout.layer(1002, 0)
    halo_layer = layout.layer(1003, 0)
    label_layer = layout.layer(1004, 0)
    die_layer = layout.layer(1005, 0)

    # macros by height
    macros = 0
    for instance in top.each_inst():
        box = instance.bbox()
        if box.height() * layout.dbu > MACRO_HEIGHT:
            top.shapes(macro_layer).insert(box)
            macros += 1

    generator = db.TextGenerator.default_generator()
    label_height = 18 * pixel
    gap = round(5 * pixel)
    print(f"spare picture: {len(spares)} spare cells in {len(clusters)} clusters, {macros} macros")
    for cluster in sorted(clusters, key=lambda name: (name != "pins", name)):
        boxes = clusters[cluster]
        bounds = db.Box()
        for box in boxes:
            bounds += box
            top.shapes(spare_layer).insert(box)
        frame = bounds.enlarged(gap, gap)
        top.shapes(frame_layer).insert(frame)
        print(f"  {cluster:5s} {len(boxes):3d} cells  x {bounds.left * layout.dbu:8.2f} .. "
              f"{bounds.right * layout.dbu:8.2f}  y {bounds.bottom * layout.dbu:7.2f} .. "
              f"{bounds.top * layout.dbu:7.2f} um")

        # gate-only clusters are framed without a label, since 155 labels would cover the strip
        if cluster.startswith("g"):
            continue

        # label above the frame, or below it at the top edge
        text = generator.text(cluster, layout.dbu, 1.0)
        text = text.transformed(db.ICplxTrans(label_height / text.bbox().height()))
        size = text.bbox()
        x = frame.center().x - size.center().x
        y = frame.top + gap - size.bottom
        if y + size.top > area.top - gap:
            y = frame.bottom - gap - size.top
        x = min(max(x, area.left + gap - size.left), area.right - gap - size.right)
        text.move(x, y)
        top.shapes(label_layer).insert(text)
        top.shapes(halo_layer).insert(text.sized(round(2 * pixel)))
    top.shapes(die_layer).insert(die_box)

    view = lay.LayoutView()
    view.set_config("drawing-workers", "2")
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()

    # later layers of the list are drawn over earlier ones
    style(view, (1, 0), 0xc4d8c4, 0xc4d8c4)
    style(view, (1000, 0), 0xd4ddf2, 0x3050a0, width=2)
    style(view, (1005, 0), 0x606060, 0x606060, pattern=1)
    style(view, (1001, 0), 0xff00ff, 0xa000a0)
    style(view, (1002, 0), 0xff0000, 0xff0000, pattern=1, width=3)
    style(view, (1003, 0), 0xffffff, 0xffffff)
    style(view, (1004, 0), 0xd00000, 0xd00000)

    view.max_hier()
    if os.path.exists(arguments.png_file):
        os.remove(arguments.png_file)
    view.save_image_with_options(arguments.png_file, arguments.width, height_pixels, 0, 1, 0,
                                 area.to_dtype(layout.dbu), False)
    if not os.path.isfile(arguments.png_file):
        fail(f"no picture written to {arguments.png_file}")
    print(f"spare picture: {arguments.png_file}, {arguments.width} x {height_pixels} pixels, "
          f"{time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
