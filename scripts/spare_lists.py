#!/usr/bin/env python3
"""Spare cells used and left by a metal-only stepping"""

import argparse
import collections
import pathlib
import sys


def rows(path, columns):
    """Rows of a list that has comment lines and at least the given number of columns"""
    found = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) < columns:
            raise ValueError(f"{path}:{number}: {len(words)} columns, expected {columns} or more: '{line}'")
        found.append(words)
    if not found:
        raise ValueError(f"{path}: no rows")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spares", required=True, help="spare cells placed (cell instance x_um y_um group region)")
    parser.add_argument("--used", required=True, help="spare cells used (instance cell role)")
    parser.add_argument("--used-output", required=True)
    parser.add_argument("--left-output", required=True)
    arguments = parser.parse_args()

    # Match every used cell to a placed spare of the same master
    placed = {words[1]: words for words in rows(arguments.spares, 6)}
    used = rows(arguments.used, 3)
    for instance, cell, *role in used:
        if instance not in placed:
            raise ValueError(f"used spare {instance} is not among the placed spares of {arguments.spares}")
        if placed[instance][0] != cell:
            raise ValueError(f"used spare {instance} is a {placed[instance][0]}, listed as {cell}")
    if len({words[0] for words in used}) != len(used):
        raise ValueError(f"{arguments.used} lists a spare cell twice")

    # Write both lists
    names = {words[0] for words in used}
    left = [words for name, words in placed.items() if name not in names]
    header = f"written by scripts/spare_lists.py from {arguments.spares} and {arguments.used}"
    comments = [line for line in pathlib.Path(arguments.used).read_text().splitlines() if line.startswith("#")]
    with open(arguments.used_output, "w") as handle:
        handle.write(f"# Spare cells used by revision metal_fix, {header}\n")
        handle.writelines(line + "\n" for line in comments[1:] or ["# instance cell role"])
        handle.writelines(" ".join(words) + "\n" for words in used)
    with open(arguments.left_output, "w") as handle:
        handle.write(f"# Spare cells left for later steppings, {header}\n# cell instance x_um y_um group region\n")
        handle.writelines(" ".join(words) + "\n" for words in left)

    by_master = collections.Counter(words[0] for words in left)
    print(f"{len(placed)} spare cells placed, {len(used)} used, {len(left)} left")
    for master, count in sorted(by_master.items()):
        print(f"  left {count:3d} {master}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ValueError, OSError) as error:
        print(f"FAIL  spare lists: {error}")
        sys.exit(1)
