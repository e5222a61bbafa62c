#!/usr/bin/env python3
"""ECO touch count"""

import argparse
import collections
import fnmatch
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import NetlistError, read_netlist  # noqa: E402

TOUCH_SHARE_PCT = 4.0

# Leave out the physical-only cells
# Fill is redrawn round every moved cell, so it is counted neither as touched nor in the base. Tie cells stay in,
# since they are in the netlist, whose instance count the base total must match.
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
STANDARD_CELL = re.compile(r"^([A-Za-z0-9]+?)x([0-9p][0-9A-Za-z]*)_ASAP7_75t_(R|L|SL)$")
CLASSES = (
    ("added", "added"),
    ("removed", "removed"),
    ("resized", "resized"),
    ("vt_swapped", "Vt-swapped"),
    ("resized_vt", "resized and Vt-swapped"),
    ("replaced", "other master"),
    ("moved", "moved"),
)
SHOWN = 5

# Masters of one function under other names
# The hold buffers (HB1 to HB4) and the clock inverter do what BUF and INV do, and the resizer swaps between them, so
# such a swap counts as a resize.
FAMILY = {"HB1": "BUF", "HB2": "BUF", "HB3": "BUF", "HB4": "BUF", "CKINVDC": "INV"}

# Fields of each record after its kind, and the ones that are integers
RECORDS = {
    "design": (2, (1,)),
    "outline": (8, (0, 1, 2, 3, 4, 5, 6, 7)),
    "inst": (7, (2, 3)),
    "block": (6, (2, 3)),
    "swire": (9, (4, 5, 6, 7)),
    "pin": (7, (2, 3, 4, 5)),
    "end": (8, (1, 3, 5, 7)),
}

failures = 0


class DumpError(Exception):
    pass


class Dump:
    def __init__(self, path):
        self.path = path
        self.design = None
        self.dbu = None
        self.outline = None
        self.cells = {}
        self.physical = 0
        self.clock_tree = set()
        self.blocks = {}
        self.swires = collections.Counter()
        self.pins = collections.Counter()


def check(name, ok, detail):
    global failures
    print(f"{'pass' if ok else 'FAIL'}  {name}: {detail}")
    if not ok:
        failures += 1


def is_physical(master):
    return master.startswith(PHYSICAL_ONLY)


def read_dump(path):
    """Cells, macros, supply shapes and pin shapes of one layout dump"""
    print(f"reading {path}")
    dump = Dump(path)
    counts = collections.Counter()
    closing = None
    with open(path, encoding="ascii") as stream:
        for number, line in enumerate(stream, 1):
            where = f"{path}:{number}"
            if line.startswith("#"):
                continue
            if closing is not None:
                raise DumpError(f"{where}: a line after the closing line")
            fields = line.split()
            if not fields or fields[0] not in RECORDS:
                raise DumpError(f"{where}: cannot parse '{line.strip()}'")
            kind, fields = fields[0], fields[1:]
            size, integers = RECORDS[kind]
            if len(fields) != size:
                raise DumpError(f"{where}: {kind} line with {len(fields)} fields, {size} expected")
            try:
                for index in integers:
                    fields[index] = int(fields[index])
            except ValueError:
                raise DumpError(f"{where}: cannot parse '{line.strip()}'") from None
            counts[kind] += 1

            # Sort the record into its group
            if kind == "design":
                if dump.design is not None:
                    raise DumpError(f"{where}: a second design line")
                dump.design, dump.dbu = fields
            elif kind == "outline":
                if dump.outline is not None:
                    raise DumpError(f"{where}: a second outline line")
                dump.outline = tuple(fields)
            elif kind == "inst":
                name, master, x, y, orient, _status, clock = fields
                if clock not in ("clock", "-"):
                    raise DumpError(f"{where}: clock column '{clock}' is neither 'clock' nor '-'")
                if is_physical(master):
                    dump.physical += 1
                    continue
                if name in dump.cells:
                    raise DumpError(f"{where}: instance {name} listed twice")
                dump.cells[name] = (master, x, y, orient)
                if clock == "clock":
                    dump.clock_tree.add(name)
            elif kind == "block":
                dump.blocks[fields[0]] = tuple(fields[1:])
            elif kind == "swire":
                dump.swires[tuple(fields)] += 1
            elif kind == "pin":
                dump.pins[tuple(fields)] += 1
            else:
                closing = fields

    # Hold the dump to its closing counts
    if dump.design is None:
        raise DumpError(f"{path}: no design line, the dump is empty or cut short")
    if dump.outline is None:
        raise DumpError(f"{path}: no outline line")
    if closing is None:
        raise DumpError(f"{path}: no closing line, the dump is cut short")
    for position in range(0, len(closing), 2):
        kind, expected = closing[position], closing[position + 1]
        if kind not in ("inst", "block", "swire", "pin"):
            raise DumpError(f"{path}: closing line counts '{kind}'")
        if counts[kind] != expected:
            raise DumpError(f"{path}: {counts[kind]} {kind} lines, the closing line gives {expected}")
    if not dump.cells:
        raise DumpError(f"{path}: no instances but physical ones")
    print(f"note  {path}: design {dump.design}, {len(dump.cells)} instances, {dump.physical} physical-only cells "
          f"left out, {len(dump.blocks)} macros and partitions, {len(dump.clock_tree)} clock tree cells, "
          f"{sum(dump.swires.values())} supply shapes, {sum(dump.pins.values())} pin shapes")
    return dump


def netlist_instances(path, level):
    """Instances of the level's final netlist, physical-only cells aside"""
    print(f"reading {path}")
    modules = read_netlist(path)
    if level not in modules:
        raise NetlistError(f"{path} holds no module {level}")
    return sum(1 for instance in modules[level].instances if not is_physical(instance.master))


def master_change(before, after):
    """Class of a master change: resized, vt_swapped, resized_vt or replaced"""
    old = STANDARD_CELL.match(before)
    new = STANDARD_CELL.match(after)
    if not old or not new:
        return "replaced"
    if FAMILY.get(old.group(1), old.group(1)) != FAMILY.get(new.group(1), new.group(1)):
        return "replaced"
    if old.group(1) == new.group(1) and old.group(2) == new.group(2):
        return "vt_swapped"
    if old.group(3) == new.group(3):
        return "resized"
    return "resized_vt"


def classify(base, round_, spare_pattern):
    """Names of the instances in each class, and the added spare cells apart"""
    classes = {key: [] for key, _ in CLASSES}
    added = sorted(set(round_.cells) - set(base.cells))
    spares = [name for name in added if spare_pattern and fnmatch.fnmatchcase(name, spare_pattern)]
    classes["added"] = sorted(set(added) - set(spares))
    for name, (master, x, y, orient) in base.cells.items():
        if name not in round_.cells:
            classes["removed"].append(name)
            continue
        new_master, new_x, new_y, new_orient = round_.cells[name]
        if new_master != master:
            classes[master_change(master, new_master)].append(name)
        if (new_x, new_y, new_orient) != (x, y, orient):
            classes["moved"].append(name)
    return classes, spares


def report_touch(classes, total, share_pct):
    """Print the class table and hold the touched cells to the limit"""
    limit = math.floor(share_pct * total / 100.0)
    touched = set()
    for names in classes.values():
        touched.update(names)
    print()
    print(f"{'class':<24}{'cells':>8}{'share':>10}")
    for key, label in CLASSES:
        count = len(classes[key])
        print(f"{label:<24}{count:>8}{100.0 * count / total:>9.2f} %")
    print(f"{'touched':<24}{len(touched):>8}{100.0 * len(touched) / total:>9.2f} %")
    print(f"{'limit':<24}{limit:>8}{share_pct:>9.2f} %")
    print()
    for key, label in CLASSES:
        if classes[key]:
            print(f"note  {label}: {', '.join(classes[key][:SHOWN])}{' ...' if len(classes[key]) > SHOWN else ''}")
    check("touched", len(touched) <= limit,
          f"{len(touched)} of {total} instances ({100.0 * len(touched) / total:.2f} %), at most {limit} ({share_pct:g} %)")


def report_spares(spares, pattern, masters):
    """Print the added spare cells by master, which the touched count leaves out"""
    by_master = collections.Counter(masters[name] for name in spares)
    print(f"note  spare cells: {len(spares)} added as {pattern}, counted apart from the touched cells")
    for master, count in sorted(by_master.items()):
        print(f"note  spare cells: {count:>5} {master}")
    check("spare cells", bool(spares), f"{len(spares)} added instances named {pattern}")


def compare_blocks(base, round_):
    """Macros and partitions keep their masters, places, orientations and status"""
    differences = []
    for name in sorted(set(base.blocks) | set(round_.blocks)):
        before = base.blocks.get(name)
        after = round_.blocks.get(name)
        if before != after:
            differences.append(f"{name}: {' '.join(map(str, before)) if before else 'absent'} -> "
                               f"{' '.join(map(str, after)) if after else 'absent'}")
    report_differences("macros", differences, f"{len(base.blocks)} macros and partitions")


def compare_shapes(name, before, after, what):
    """Shapes only in the base or only in the round"""
    differences = [f"only in base: {' '.join(map(str, shape))}" for shape in sorted((before - after).elements())]
    differences += [f"only in round: {' '.join(map(str, shape))}" for shape in sorted((after - before).elements())]
    report_differences(name, differences, f"{sum(before.values())} {what}")


def compare_clock_tree(base, round_):
    """Clock tree cells keep their names, masters, places and orientations"""
    differences = []
    for name in sorted(base.clock_tree | round_.clock_tree):
        before = base.cells.get(name)
        after = round_.cells.get(name)
        if before is None or after is None:
            differences.append(f"{name}: {'added' if before is None else 'removed'}")
        elif before != after:
            differences.append(f"{name}: {' '.join(map(str, before))} -> {' '.join(map(str, after))}")
        elif (name in base.clock_tree) != (name in round_.clock_tree):
            differences.append(f"{name}: {'no longer drives' if name in base.clock_tree else 'now drives'} a clock net")
    report_differences("clock tree", differences, f"{len(base.clock_tree)} cells that drive clock nets")


def report_differences(name, differences, scope):
    for line in differences[:SHOWN]:
        print(f"note  {name}: {line}")
    if len(differences) > SHOWN:
        print(f"note  {name}: {len(differences) - SHOWN} more")
    if differences:
        count = len(differences)
        check(name, False, f"{count} {'difference' if count == 1 else 'differences'} in {scope}")
    else:
        check(name, True, f"{scope} unchanged")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="layout dump of the base database")
    parser.add_argument("round", help="layout dump of the round's database")
    parser.add_argument("--level", required=True, help="design name both dumps must carry")
    parser.add_argument("--netlist", required=True, help="final netlist of the base, for its instance count")
    parser.add_argument("--share", type=float, default=TOUCH_SHARE_PCT, help="touched cells allowed, in percent")
    parser.add_argument("--share-of", metavar="NETLIST",
                        help="final netlist whose instances the share is taken of, if not the base's")
    parser.add_argument("--spares", metavar="PATTERN", help="added instances of these names are spare cells, counted apart")
    parser.add_argument("--names", metavar="FILE", help="write every instance of every class to this file, a line each")
    args = parser.parse_args()
    print(f"touch count of {args.level}")

    # Read both dumps and the base netlist
    try:
        base = read_dump(args.base)
        round_ = read_dump(args.round)
        for dump in (base, round_):
            if dump.design != args.level:
                raise DumpError(f"{dump.path} holds design {dump.design}, not {args.level}")
        if base.dbu != round_.dbu:
            raise DumpError(f"database units differ: {base.dbu} in the base, {round_.dbu} in the round")
        netlist_total = netlist_instances(args.netlist, args.level)
        share_total = netlist_instances(args.share_of, args.level) if args.share_of else netlist_total
    except (OSError, UnicodeDecodeError, DumpError, NetlistError) as error:
        print(f"FAIL  input: {error}")
        print(f"FAIL touch count of {args.level}: cannot read its input")
        return 2

    # Match the base total with the final netlist
    check("base total", len(base.cells) == netlist_total,
          f"{len(base.cells)} instances in the base layout, {netlist_total} in {args.netlist}")

    # Count the touched cells, the share taken of the base or of the netlist given
    if args.share_of:
        print(f"note  share of {share_total} instances in {args.share_of}")
    classes, spares = classify(base, round_, args.spares)
    report_touch(classes, share_total, args.share)
    if args.spares:
        report_spares(spares, args.spares, {name: round_.cells[name][0] for name in spares})

    # List every touched instance by class
    if args.names:
        with open(args.names, "w", encoding="ascii") as stream:
            stream.write(f"# Touched instances of {args.level}, {args.base} to {args.round}, written by scripts/touch_count.py\n")
            for key, _ in CLASSES:
                for name in classes[key]:
                    stream.write(f"{key} {name}\n")
            for name in spares:
                stream.write(f"spare {name}\n")
        print(f"note  every touched instance listed in {args.names}")

    # Compare the frozen parts
    check("outline", base.outline == round_.outline,
          "die and core unchanged" if base.outline == round_.outline else f"die and core {base.outline} became {round_.outline}")
    compare_blocks(base, round_)
    compare_shapes("power grid", base.swires, round_.swires, "supply shapes")
    compare_shapes("pins", base.pins, round_.pins, "pin shapes")
    compare_clock_tree(base, round_)

    if failures:
        print(f"FAIL touch count of {args.level}: {failures} failed")
        return 1
    print(f"PASS touch count of {args.level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
