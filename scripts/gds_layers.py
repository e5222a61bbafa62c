#!/usr/bin/env python3
"""Mask layers that differ between two GDS files"""

import argparse
import os
import re
import sys
import time

import klayout.db as db


def layer_names(technology_path):
    """Layer names by (layer, datatype) from the layer map of a KLayout technology file"""
    with open(technology_path) as handle:
        text = handle.read()
    names = {}
    for name, layer, datatype in re.findall(r"'([A-Za-z0-9_.]+) : (\d+)/(\d+)'", text):
        names.setdefault((int(layer), int(datatype)), name)
    if not names:
        raise ValueError(f"{technology_path}: no layer map")
    return names


def read_top(path):
    """A layout and its one top cell"""
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise ValueError(f"{path} is missing or empty")
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path}: {len(tops)} top cells, expected one")
    return layout, tops[0]


def layer_xor(before_layout, before_top, after_layout, after_top, key, threads, tile_um):
    """XOR of one layer's flattened shapes in the two layouts, computed in tiles and merged"""
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.tile_size(tile_um, tile_um)
    processor.dbu = before_layout.dbu
    for name, layout, top in (("a", before_layout, before_top), ("b", after_layout, after_top)):
        index = layout.find_layer(*key)
        if index is None:
            processor.input(name, db.Region())
        else:
            processor.input(name, top.begin_shapes_rec(index))
    difference = db.Region()
    processor.output("o", difference)
    processor.queue("_output(o, a ^ b)")
    processor.execute(f"XOR of {key[0]}/{key[1]}")
    difference.merge()
    return difference


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="GDS of the revision that the new one steps from")
    parser.add_argument("--after", required=True, help="GDS of the new revision")
    parser.add_argument("--technology", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--metal", default=r"^(M[1-9]|V[1-9])(\.|$)",
                        help="pattern of the layer names that a metal-only change may alter")
    parser.add_argument("--threads", type=int, default=4, help="threads of the XOR")
    parser.add_argument("--tile", type=float, default=100.0, help="tile edge of the XOR in um")
    parser.add_argument("--output", required=True, help="listing of every layer, and of the masks that differ")
    arguments = parser.parse_args()

    start = time.time()
    names = layer_names(arguments.technology)
    before_layout, before_top = read_top(arguments.before)
    after_layout, after_top = read_top(arguments.after)
    if before_layout.dbu != after_layout.dbu:
        raise ValueError(f"database units differ: {before_layout.dbu} and {after_layout.dbu}")
    if before_top.name != after_top.name:
        raise ValueError(f"top cells differ: {before_top.name} and {after_top.name}")
    keys = set()
    for layout in (before_layout, after_layout):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    print(f"comparing {len(keys)} layers of {before_top.name}: {arguments.before} and {arguments.after}")

    # Compare each layer's flattened shapes by XOR
    rows = []
    for key in sorted(keys):
        name = names.get(key, "")
        difference = layer_xor(before_layout, before_top, after_layout, after_top, key, arguments.threads, arguments.tile)
        polygons = difference.count()
        area = difference.area() * before_layout.dbu ** 2
        kind = "metal" if name and re.search(arguments.metal, name) else "base"
        rows.append((key, name, kind, polygons, area))
        print(f"{key[0]}/{key[1]} {name or '-'}: {polygons} polygons of XOR, {area:.4f} um2", flush=True)

    # Write every layer, then the masks that differ in layer order
    changed = [row for row in rows if row[3]]
    base_changed = [row for row in changed if row[2] == "base"]
    lines = [
        f"# Mask layers of {after_top.name}, {arguments.after} against {arguments.before}",
        f"# Written by scripts/gds_layers.py: the flattened shapes of each layer and datatype compared by XOR",
        f"# layer name kind xor_polygons xor_area_um2 verdict",
    ]
    for key, name, kind, polygons, area in rows:
        lines.append(f"{key[0]}/{key[1]} {name or '-'} {kind} {polygons} {area:.4f} {'differs' if polygons else 'same'}")
    lines.append("")
    lines.append(f"# Masks to order: {len(changed)} of {len(rows)} layers differ")
    for key, name, kind, polygons, area in changed:
        lines.append(f"{key[0]}/{key[1]} {name or '-'} {kind} {polygons} polygons of XOR")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    print(f"{len(changed)} of {len(rows)} layers differ: "
          f"{', '.join(row[1] or f'{row[0][0]}/{row[0][1]}' for row in changed) or 'none'}")
    print(f"wrote {arguments.output} in {time.time() - start:.0f} s")
    if base_changed:
        for row in base_changed:
            print(f"FAIL  {row[0][0]}/{row[0][1]} {row[1] or '-'}: a base layer differs, {row[3]} polygons of XOR")
        return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ValueError, RuntimeError) as error:
        print(f"FAIL  mask layers: {error}")
        sys.exit(1)
