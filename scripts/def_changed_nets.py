#!/usr/bin/env python3
"""List the nets whose connections or routing differ between two DEF files of one design."""

import argparse
import sys


def read_nets(path):
    """Return each regular net's statement, its pins and wires, by name."""
    nets = {}
    inside = False
    name = None
    lines = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- ") and name is None:
                name = text.split()[1]
                lines = []
            if name is not None:
                lines.append(text)
                if text.endswith(";"):
                    nets[name] = "\n".join(lines)
                    name = None
    if not inside or name is not None:
        raise SystemExit(f"{path}: no complete NETS section")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    before = read_nets(options.before)
    after = read_nets(options.after)
    print(f"{len(before)} nets in {options.before}, {len(after)} in {options.after}")
    changed = sorted(name for name in after if before.get(name) != after[name])
    removed = sorted(name for name in before if name not in after)
    if removed:
        print(f"{len(removed)} nets of the first file are missing from the second: {', '.join(removed[:5])}")
        return 1
    with open(options.out, "w") as handle:
        handle.write("".join(f"{name}\n" for name in changed))
    print(f"{len(changed)} nets changed, {sum(1 for name in changed if name not in before)} of them new, "
          f"written to {options.out}")
    return 0 if changed else 1


if __name__ == "__main__":
    sys.exit(main())
