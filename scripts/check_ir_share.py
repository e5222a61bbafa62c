#!/usr/bin/env python3
"""Static IR drop against each level's share"""

import csv
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import NetlistError, read_netlist  # noqa: E402

SUPPLY = 0.7
SHARE = {"tl1_bank": 1.0, "tl1_top": 2.0}
COMBINED = 3.0
RAILS = ("VDD", "VSS")
HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
PARTITION = "tl1_bank"

failures = 0


class ReportError(Exception):
    pass


def check(name, ok, detail):
    global failures
    print(f"{'pass' if ok else 'FAIL'}  {name}: {detail}")
    if not ok:
        failures += 1


def percent(drop):
    return 100.0 * drop / SUPPLY


def read_rail(ir_dir, rail):
    """Drop at every node of one rail's voltage report, by instance"""
    path = os.path.join(ir_dir, f"{rail}.voltage.csv")
    print(f"reading {path}")
    drops = {}
    worst = None
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header != HEADER:
            raise ReportError(f"{path}: header {header} is not {HEADER}")
        for number, row in enumerate(rows, start=2):
            if len(row) != len(HEADER):
                raise ReportError(f"{path} line {number}: {len(row)} fields")
            try:
                voltage = float(row[5])
                x, y = float(row[3]), float(row[4])
            except ValueError:
                raise ReportError(f"{path} line {number}: '{','.join(row)}' has no number where one belongs")

            # A VSS node rises above 0 V and a VDD node falls below the supply
            drop = voltage if rail == "VSS" else SUPPLY - voltage
            if not -1e-6 <= drop <= SUPPLY:
                raise ReportError(f"{path} line {number}: {voltage} V lies outside a {SUPPLY} V {rail} rail")
            instance = row[0].replace("\\", "")
            drops[instance] = max(drop, drops.get(instance, drop))
            if worst is None or drop > worst[0]:
                worst = (drop, instance, x, y)
    if worst is None:
        raise ReportError(f"{path}: no nodes")
    return drops, worst


def partitions(top_dir):
    """Names of the partition instances in the top's final netlist"""
    path = os.path.join(top_dir, "final.v")
    print(f"reading {path}")
    modules = read_netlist(path)
    if "tl1_top" not in modules:
        raise NetlistError(f"{path} holds no module tl1_top")
    return sorted(instance.name for instance in modules["tl1_top"].instances if instance.master == PARTITION)


def main():
    ir_dirs = {
        "tl1_bank": os.environ.get("BANK_IR", "build/signoff/tl1_bank/ir"),
        "tl1_top": os.environ.get("TOP_IR", "build/signoff/tl1_top/ir"),
    }
    top_dir = os.environ.get("TOP_FINAL", "build/tl1_top/final")

    # Read every report and the partitions of the top
    reports = {}
    try:
        for level, ir_dir in ir_dirs.items():
            for rail in RAILS:
                reports[level, rail] = read_rail(ir_dir, rail)
        banks = partitions(top_dir)
    except (OSError, ReportError, NetlistError) as error:
        print(f"FAIL  reports: {error}")
        print("IR share check: cannot read its input")
        return 1

    # Check each level's worst drop against its share
    for level in ir_dirs:
        for rail in RAILS:
            drops, (drop, instance, x, y) = reports[level, rail]
            print(f"note  {level} {rail}: worst drop {1000 * drop:.3f} mV at {instance} ({x:.3f}, {y:.3f}) um "
                  f"over {len(drops)} instances")
            check(f"{level}/{rail}", percent(drop) <= SHARE[level],
                  f"{percent(drop):.3f} % of {SUPPLY} V, share {SHARE[level]:.1f} %")

    # Add the bank's own worst drop to the top's drop at each partition's supply terminals
    check("tl1_top/partitions", len(banks) > 0, f"{len(banks)} partitions of {PARTITION} in the top: {' '.join(banks)}")
    for rail in RAILS:
        top_drops, _ = reports["tl1_top", rail]
        _, (bank_drop, _, _, _) = reports["tl1_bank", rail]
        for bank in banks:
            if bank not in top_drops:
                check(f"combined/{bank}/{rail}", False, f"no {rail} terminal of {bank} in the top's report")
                continue
            top_drop = top_drops[bank]
            total = top_drop + bank_drop
            check(f"combined/{bank}/{rail}", percent(total) <= COMBINED,
                  f"top {1000 * top_drop:.3f} mV + bank {1000 * bank_drop:.3f} mV = {1000 * total:.3f} mV, "
                  f"{percent(total):.3f} % of {SUPPLY} V, at most {COMBINED:.1f} %")

    if failures:
        print(f"IR share check: {failures} failed")
        return 1
    print("IR share check: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
