#!/usr/bin/env python3
import argparse
import sys
import time

import klayout.db as db

PURPOSES = {"PIN": "pin", "LEFPIN": "pin", "FILL": "fill", "LEFOBS": "obs"}


# LAYER NAMES
# A map line reads: DEF layer, purposes, GDS layer, GDS datatype. The wiring's datatype keeps the bare name, so that
# the names match the DEF's layers; the others get a suffix.
def layer_names(path):
    purposes = {}
    labels = set()
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 4 or not words[2].isdigit() or not words[3].isdigit():
                raise ValueError(f"{path}:{number}: cannot read: {line.strip()}")
            key = (int(words[2]), int(words[3]))
            if words[0] == "NAME":
                purposes.setdefault(key, []).append((words[1].split("/")[0], "NAME"))
                labels.add(key)
            else:
                purposes.setdefault(key, []).extend((words[0], purpose) for purpose in words[1].split(","))
    names = {}
    for key, uses in purposes.items():
        layer = uses[0][0]
        kinds = {kind for _, kind in uses}
        if kinds & {"NET", "SPNET", "VIA", "ALL"}:
            names[key] = layer
        elif "NAME" in kinds:
            names[key] = f"{layer}.label"
        else:
            names[key] = f"{layer}.{PURPOSES.get(uses[0][1], uses[0][1].lower())}"
    return names, labels


def load(path, top_name):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        raise ValueError(f"{path} has no cell {top_name}")
    return layout, top


def shapes(layout, top, key):
    index = layout.find_layer(*key)
    return top.begin_shapes_rec(index) if index is not None else db.RecursiveShapeIterator()


def main():
    parser = argparse.ArgumentParser(description="Layers of two GDS files whose flattened shapes differ.")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--layer-map", required=True, help="map from DEF layers to GDS layers and datatypes")
    parser.add_argument("--top", default="mdu")
    parser.add_argument("--allowed", help="comma-separated layer names that may differ")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=150.0, help="tile edge in um")
    args = parser.parse_args()
    started = time.time()

    try:
        names, label_layers = layer_names(args.layer_map)
        first, first_top = load(args.before, args.top)
        second, second_top = load(args.after, args.top)
    except (OSError, RuntimeError, ValueError) as error:
        print(f"layer_diff: {error}")
        return 1
    if first.dbu != second.dbu:
        print(f"layer_diff: database units differ, {first.dbu} against {second.dbu}")
        return 1
    keys = sorted({(info.layer, info.datatype) for layout in (first, second) for info in layout.layer_infos()})

    # XOR BY LAYER
    # The flattened layers are compared in tiles on several threads. That was faster here than deep mode, since the
    # wiring lies flat in the top cell.
    processor = db.TilingProcessor()
    processor.dbu = first.dbu
    processor.tile_size(args.tile, args.tile)
    processor.threads = args.threads
    differences = {}
    for number, key in enumerate(keys):
        processor.input(f"before{number}", shapes(first, first_top, key))
        processor.input(f"after{number}", shapes(second, second_top, key))
        differences[key] = db.Region()
        processor.output(f"difference{number}", differences[key])
        # A layout within one tile has no _tile.
        processor.queue(f"var xor = before{number} ^ after{number}; "
                        f"_output(difference{number}, _tile ? xor & _tile : xor, false)")
    try:
        processor.execute("layer XOR")
    except RuntimeError as error:
        print(f"layer_diff: {error}")
        return 1

    # LABELS
    label_changes = {}
    for key in keys:
        if key not in label_layers:
            continue
        found = [sorted((text.string, text.x, text.y) for text in db.Texts(shapes(layout, top, key)).each())
                 for layout, top in ((first, first_top), (second, second_top))]
        if found[0] != found[1]:
            label_changes[key] = (len(found[0]), len(found[1]))

    differing = []
    for key in keys:
        name = names.get(key, f"{key[0]}/{key[1]}")
        region = differences[key]
        if region.is_empty() and key not in label_changes:
            continue
        differing.append(name)
        text = f"{name} ({key[0]}/{key[1]}):"
        if not region.is_empty():
            region.merge()
            box = region.bbox().to_dtype(first.dbu)
            text += (f" {region.area() * first.dbu * first.dbu:.3f} um2 in {region.count()} pieces,"
                     f" within ({box.left:.2f} {box.bottom:.2f}) ({box.right:.2f} {box.top:.2f})")
        if key in label_changes:
            text += f" labels differ ({label_changes[key][0]} against {label_changes[key][1]})"
        print(text)

    print(f"layer_diff: {len(keys)} layers compared, {len(differing)} differ, {time.time() - started:.0f} s")
    if args.allowed is not None:
        allowed = set(args.allowed.split(","))
        refused = [name for name in differing if name not in allowed]
        if refused:
            print(f"layer_diff: FAULT layers outside the allowed set differ: {' '.join(refused)}")
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
