#!/usr/bin/env python3
"""DRC windows drawn by sign-off runs"""

import argparse
import math
import pathlib
import re
import sys

import klayout.db as db

WINDOW_UM = 10.0
BOUNDARY = (235, 0)


def die_size(def_path):
    """Die width and height in um from the DEF's DIEAREA."""
    text = pathlib.Path(def_path).read_text(errors="replace")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    area = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not area:
        raise ValueError(f"{def_path}: no UNITS or DIEAREA line")
    scale = int(units.group(1))
    left, bottom, right, top = (int(value) / scale for value in area.groups())
    return left, bottom, right, top


def window_square(gds_path, outline):
    """Grid square of one window cut: the square that holds the most small shapes.

    A cut holds every shape that touches its window, with a margin round it, whole. Long straps and rails reach far
    past the window, but small shapes (vias, cell parts) fill its own square and only the edges of its neighbours."""
    layout = db.Layout()
    layout.read(str(gds_path))
    top = layout.top_cell()
    left, bottom, right, top_edge = outline
    columns = math.ceil((right - left) / WINDOW_UM)
    lines = math.ceil((top_edge - bottom) / WINDOW_UM)
    width, height = (right - left) / columns, (top_edge - bottom) / lines
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == BOUNDARY:
            continue
        for shape in top.begin_shapes_rec(index).each():
            box = shape.shape().dbbox().transformed(shape.dtrans())
            if box.width() > 2.0 or box.height() > 2.0:
                continue
            centre = box.center()
            square = (min(columns - 1, max(0, int((centre.x - left) / width))),
                      min(lines - 1, max(0, int((centre.y - bottom) / height))))
            counts[square] = counts.get(square, 0) + 1
    if not counts:
        raise ValueError(f"{gds_path}: no small shapes")
    column, line = max(counts, key=counts.get)
    return column, line, columns * lines


def net_boxes(def_path, names):
    """Boxes in um of the routed wires, vias and patches of each named net, from the DEF's NETS section.

    A wire's box is the span of each pair of its points; a via or a patch counts as its point or its rectangle."""
    text = pathlib.Path(def_path).read_text(errors="replace")
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{def_path}: no NETS section")
    boxes = {}
    for statement in section.group(1).split(";\n"):
        match = re.match(r"\s*- (\S+)", statement)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        if name not in names:
            continue
        found = boxes.setdefault(name, [])
        for element in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", statement)[1:]:
            element = element.split("+ ")[0]
            points = []
            last = None
            for item in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)|RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)",
                                    element):
                if item.group(1) is not None:
                    x = last[0] if item.group(1) == "*" else int(item.group(1))
                    y = last[1] if item.group(2) == "*" else int(item.group(2))
                    last = (x, y)
                    points.append(last)
                elif last is not None:
                    left, bottom, right, top = (int(value) for value in item.group(3, 4, 5, 6))
                    found.append(((last[0] + left) / units, (last[1] + bottom) / units,
                                  (last[0] + right) / units, (last[1] + top) / units))
            for first, second in zip(points, points[1:] or points):
                found.append((min(first[0], second[0]) / units, min(first[1], second[1]) / units,
                              max(first[0], second[0]) / units, max(first[1], second[1]) / units))
    return boxes


def squares_of(box, outline, columns, lines):
    """Grid squares that a box touches"""
    left, bottom, right, top = outline
    width, height = (right - left) / columns, (top - bottom) / lines
    first_column = max(0, int((box[0] - left) / width))
    last_column = min(columns - 1, int((box[2] - left) / width))
    first_line = max(0, int((box[1] - bottom) / height))
    last_line = min(lines - 1, int((box[3] - bottom) / height))
    return {(column, line) for column in range(first_column, last_column + 1)
            for line in range(first_line, last_line + 1)}


def count_nets(def_path, nets_path, outline, drawn, total):
    """Print how many of the listed nets have wires in the drawn windows, and how many lie wholly inside them"""
    names = [line.strip().replace("\\", "") for line in pathlib.Path(nets_path).read_text().splitlines()
             if line.strip() and not line.startswith("#")]
    if not names:
        print(f"FAIL  {nets_path}: no net listed")
        return 1
    boxes = net_boxes(def_path, set(names))
    absent = [name for name in names if name not in boxes]
    unrouted = [name for name in names if name in boxes and not boxes[name]]
    for kind, missing in (("are not in the NETS section of", absent), ("have no routed wires in", unrouted)):
        if missing:
            print(f"FAIL  {nets_path}: {len(missing)} nets {kind} {def_path}, first {', '.join(missing[:3])}")
    if absent or unrouted:
        return 1
    left, bottom, right, top = outline
    columns = math.ceil((right - left) / WINDOW_UM)
    lines = math.ceil((top - bottom) / WINDOW_UM)
    if columns * lines != total:
        print(f"FAIL  {def_path}: {columns * lines} squares, the cuts' die has {total}")
        return 1
    touching, inside = [], []
    for name in names:
        squares = set()
        for box in boxes[name]:
            squares |= squares_of(box, outline, columns, lines)
        if squares & drawn:
            touching.append(name)
        if squares <= drawn:
            inside.append(name)
    print(f"changed nets with wires in a drawn window: {len(touching)} of {len(names)} "
          f"({100.0 * len(touching) / len(names):.1f} %), wholly inside drawn windows: {len(inside)}")
    for name in names:
        if name not in touching:
            print(f"note  outside every drawn window, not checked by the deck: {name}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Count the DRC windows that sign-off runs drew on one die")
    parser.add_argument("--def", dest="def_path", required=True, help="the die's final DEF")
    parser.add_argument("--nets", help="routed nets to count in the drawn windows, one name a line")
    parser.add_argument("runs", nargs="+", help="sign-off run folders (each with drc/window*.gds)")
    args = parser.parse_args()

    outline = die_size(args.def_path)
    drawn, total = set(), None
    for run in args.runs:
        cuts = sorted(pathlib.Path(run, "drc").glob("window*.gds"))
        if not cuts:
            print(f"FAIL  {run}: no window cuts in {run}/drc")
            return 1
        squares = set()
        for cut in cuts:
            column, line, total = window_square(cut, outline)
            squares.add((column, line))
        if len(squares) != len(cuts):
            print(f"FAIL  {run}: {len(cuts)} cuts fall on {len(squares)} squares")
            return 1
        print(f"note  {run}: {len(cuts)} windows of {total}")
        drawn |= squares
    print(f"windows drawn over {len(args.runs)} runs: {len(drawn)} of {total} ({100.0 * len(drawn) / total:.1f} %)")
    if args.nets:
        return count_nets(args.def_path, args.nets, outline, drawn, total)
    return 0


if __name__ == "__main__":
    sys.exit(main())
