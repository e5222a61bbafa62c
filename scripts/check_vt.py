#!/usr/bin/env python3
"""Vt mix check"""

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import NetlistError, read_netlist  # noqa: E402

SLVT_CAP = 32.0
FLAVOURS = (("SL", "SLVT"), ("L", "LVT"), ("R", "RVT"))
STANDARD_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
PARTITION = "tl1_bank"

failures = 0


def check(name, ok, detail):
    global failures
    print(f"{'pass' if ok else 'FAIL'}  {name}: {detail}")
    if not ok:
        failures += 1


def count_level(level, final_dir):
    """Standard cells by flavour and the instances left out, from the level's final netlist"""
    path = os.path.join(final_dir, "final.v")
    print(f"reading {path}")
    modules = read_netlist(path)
    if level not in modules:
        raise NetlistError(f"{path} holds no module {level}")
    counts = {"SL": 0, "L": 0, "R": 0, "macro": 0, "partition": 0, "physical": 0}
    unknown = set()
    for instance in modules[level].instances:
        match = STANDARD_CELL.match(instance.master)
        if instance.master == PARTITION:
            counts["partition"] += 1
        elif instance.master.startswith("fakeram"):
            counts["macro"] += 1
        elif match and match.group(1).startswith(PHYSICAL_ONLY):
            counts["physical"] += 1
        elif match:
            counts[match.group(2)] += 1
        else:
            unknown.add(instance.master)
    if unknown:
        raise NetlistError(f"{path}: {len(unknown)} masters of no known kind, such as {sorted(unknown)[:5]}")
    return counts


def report(name, counts):
    """Print the shares and hold SLVT to the cap"""
    total = sum(counts[flavour] for flavour, _ in FLAVOURS)
    if total == 0:
        check(f"{name}/slvt_share", False, "no standard cells counted")
        return
    shares = ", ".join(f"{label} {counts[flavour]} ({100.0 * counts[flavour] / total:.2f} %)"
                       for flavour, label in FLAVOURS)
    print(f"note  {name}: {total} standard cells, {shares}")
    share = 100.0 * counts["SL"] / total
    check(f"{name}/slvt_share", share <= SLVT_CAP, f"{share:.2f} % SLVT, at most {SLVT_CAP:g} %")


def main():
    bank_dir = os.environ.get("BANK_FINAL", "build/tl1_bank/final")
    top_dir = os.environ.get("TOP_FINAL", "build/tl1_top/final")

    # Count both levels
    try:
        bank = count_level("tl1_bank", bank_dir)
        top = count_level("tl1_top", top_dir)
    except (OSError, NetlistError) as error:
        print(f"FAIL  netlist: {error}")
        print("Vt check: cannot read its input")
        return 1
    for level, counts in (("tl1_bank", bank), ("tl1_top", top)):
        print(f"note  {level} leaves out {counts['macro']} macros, {counts['partition']} partitions and "
              f"{counts['physical']} physical-only cells")

    # Check each level on its own
    report("tl1_bank", bank)
    report("tl1_top", top)

    # Check the whole block, the top with every partition as the bank counts it
    check("block/partitions", top["partition"] == 4, f"{top['partition']} partitions of {PARTITION} in the top, 4 expected")
    block = {flavour: top[flavour] + top["partition"] * bank[flavour] for flavour, _ in FLAVOURS}
    report("block", block)

    if failures:
        print(f"Vt check: {failures} failed")
        return 1
    print("Vt check: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
