#!/usr/bin/env python3
"""Picture of an ECO revision's new cells and spare cells, with marked cells on top"""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")

# Layers of the picture, with fill colour and whether the fill is solid
LAYERS = (
    ("macros", 2, 0x9aa5b1, True),
    ("cells", 3, 0x4a4f57, True),
    ("new", 4, 0x2f80ed, True),
    ("spares", 5, 0xeb3b3b, True),
    ("marked", 6, 0x27ae60, True),
    ("outline", 1, 0xffffff, False),
)


def fail(message):
    print(f"picture: {message}", file=sys.stderr)
    sys.exit(1)


# Read the sizes of the masters
def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


# Read the die and the placed components of a DEF
def read_def(path):
    die = None
    units = None
    components = {}
    in_components = False
    pending = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                pending += line.rstrip("\n") + " "
                if not line.rstrip().endswith(";"):
                    continue
                record, pending = pending, ""
                match = COMPONENT.match(record)
                if match is None:
                    if "UNPLACED" in record:
                        continue
                    fail(f"unparsed component record in {path}: {record.strip()[:120]}")
                name, master, x, y, orient = match.groups()
                components[name] = (master, int(x), int(y), orient)
    if die is None or units is None or not in_components:
        fail(f"{path} has no DIEAREA, UNITS or COMPONENTS")
    return die, units, components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the revision's final DEF")
    parser.add_argument("--grade", required=True, help="the grade's final DEF, the layout that the ECO started from")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the masters' sizes")
    parser.add_argument("--mark", help="file with one instance name a line, drawn in green on top ('#' lines skipped)")
    parser.add_argument("--marker", type=float, default=2.4, help="marker size of a new or spare cell in um")
    parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, units, components = read_def(args.def_file)
    _, _, grade = read_def(args.grade)
    marked = set()
    if args.mark:
        with open(args.mark) as handle:
            marked = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}
        missing = sorted(marked - set(components))
        if missing:
            fail(f"marked instances not in {args.def_file}: {', '.join(missing[:5])}")

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("tl1_top_selftest")
    layer = {name: layout.layer(number, 0) for name, number, _, _ in LAYERS}
    top.shapes(layer["outline"]).insert(db.Box(die[0], die[1], die[2], die[3]))

    # Sort the components into the picture's layers
    counts = {"macros": 0, "cells": 0, "new": 0, "spares": 0, "marked": 0}
    half_marker = int(args.marker * units / 2)
    for name, (master, x, y, orient) in components.items():
        if master.startswith(PHYSICAL_ONLY):
            continue
        if master not in sizes:
            fail(f"no LEF size for master {master} of {name}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + int(round(width * units)), y + int(round(height * units)))
        if name in marked:
            kind = "marked"
        elif name.startswith("spare_"):
            kind = "spares"
        elif name not in grade:
            kind = "new"
        elif master.startswith(("fakeram", "tl1_")):
            kind = "macros"
        else:
            kind = "cells"
        if kind in ("spares", "new", "marked"):
            centre = box.center()
            box = db.Box(centre.x - half_marker, centre.y - half_marker, centre.x + half_marker, centre.y + half_marker)
        top.shapes(layer[kind]).insert(box)
        counts[kind] += 1

    # Draw the cells, then the new and spare markers on top
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for name, number, colour, solid in LAYERS:
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@{index + 1}"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0 if solid else 1
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    height = int(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.out, args.width, height)
    print(f"picture: {counts['macros']} macros, {counts['cells']} cells of the grade, {counts['new']} new cells, "
          f"{counts['spares']} spare cells, {counts['marked']} marked, written to {args.out}")


if __name__ == "__main__":
    main()
