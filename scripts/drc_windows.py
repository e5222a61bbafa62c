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


def main():
    parser = argparse.ArgumentParser(description="Count the DRC windows that sign-off runs drew on one die")
    parser.add_argument("--def", dest="def_path", required=True, help="the die's final DEF")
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
    return 0


if __name__ == "__main__":
    sys.exit(main())
