#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# A picture of a metal-only fix: the die, the macros, the keep-out's empty corner, the cells on the fix's nets and
# those nets' wires, each drawn wider than it is so that a 2 mm die still shows them.

WIRE_WIDTH = 3.0
CELL_MARGIN = 3.0
COLOURS = {"Metal1": 0x4040ff, "Metal2": 0xff4040, "Metal3": 0x20c020, "Metal4": 0xffa000, "Metal5": 0xc040c0}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(path).read(),
                                              re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        sys.exit(f"fix_image: no {name} section")
    return match.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="DEF holding only the fix's nets and cells")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                                       text).groups()]
    sizes = lef_sizes(args.lef)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("fix")
    outline = layout.layer(1, 0, "die")
    macros = layout.layer(2, 0, "macros")
    cells = layout.layer(3, 0, "cells")
    wires = {name: layout.layer(10 + index, 0, name) for index, name in enumerate(COLOURS)}
    top.shapes(outline).insert(db.DBox(die[0], die[1], die[2], die[3]))

    # CELLS
    count = 0
    for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                                         section(text, "COMPONENTS"), re.M):
        if master not in sizes:
            sys.exit(f"fix_image: no LEF size for {master}")
        width, height = sizes[master]
        left, bottom = int(x) / units, int(y) / units
        box = db.DBox(left, bottom, left + width, bottom + height)
        if master.startswith("RM_IHPSG13"):
            top.shapes(macros).insert(box)
        else:
            top.shapes(cells).insert(box.enlarged(CELL_MARGIN, CELL_MARGIN))
            count += 1

    # WIRES
    segments = 0
    for statement in re.findall(r"^\s*- .*?;\s*$", section(text, "NETS"), re.M | re.S):
        for layer, body in re.findall(r"(?:ROUTED|NEW) (Metal\d) ((?:\( [-\d*]+ [-\d*]+(?: -?\d+)? \) ?)+)",
                                      statement):
            points = []
            for x, y in re.findall(r"\( ([-\d*]+) ([-\d*]+)", body):
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units))
            if len(points) > 1:
                path = db.DPath([db.DPoint(*point) for point in points], WIRE_WIDTH)
                top.shapes(wires[layer]).insert(path)
                segments += 1
    if not segments:
        sys.exit("fix_image: the DEF holds no routed wire")

    # PICTURE
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for layer, colour, dither in ((outline, 0x000000, 1), (macros, 0x8080a0, 2), (cells, 0x000000, 0)):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@1"
        properties.frame_color = colour
        properties.fill_color = colour
        properties.dither_pattern = dither
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    for name, layer in wires.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@1"
        properties.frame_color = COLOURS[name]
        properties.fill_color = COLOURS[name]
        properties.dither_pattern = 0
        properties.name = name
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(die[0], die[1], die[2], die[3]).enlarged(20, 20))
    view.save_image(args.out, 2000, int(2000 * (die[3] - die[1] + 40) / (die[2] - die[0] + 40)))
    print(f"fix_image: {count} cells and {segments} wire segments in {args.out}")


if __name__ == "__main__":
    main()
