#!/usr/bin/env python3
"""Figures of one check of a sign-off run"""

import argparse
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--check", required=True, help="the check, as the report names it")
    parser.add_argument("--figures", nargs="+", required=True, help="figures that the check must give")
    arguments = parser.parse_args()

    # Read the check
    path = pathlib.Path(arguments.report)
    if not path.is_file():
        print(f"FAIL  {path}: no report")
        return 1
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        print(f"FAIL  {path}: not readable as JSON ({error})")
        return 1
    check = report.get("checks", {}).get(arguments.check)
    if not isinstance(check, dict):
        print(f"FAIL  {path}: no check {arguments.check}")
        return 1
    print(f"run {report.get('name', '?')}, verdict {report.get('verdict', 'none')}; "
          f"check {arguments.check}: {check.get('status', 'no status')}")
    for item in check.get("items", []):
        print(f"  {item.get('status', '?'):5s} {item.get('name', '?')}: {item.get('text', '')}")
    for note in check.get("notes", []):
        print(f"  note: {note}")

    # Print each figure, and fail on any that is missing or not a number
    missing = 0
    figures = check.get("figures", {})
    for name in arguments.figures:
        entry = figures.get(name)
        value = entry.get("value") if isinstance(entry, dict) else None
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            print(f"FAIL  {arguments.check}/{name}: no value in {path}")
            missing += 1
        else:
            print(f"{arguments.check}/{name} = {value:g}")
    if missing:
        print(f"{missing} of {len(arguments.figures)} figures of {arguments.check} missing")
        return 1
    print(f"all {len(arguments.figures)} figures of {arguments.check} read")
    return 0


if __name__ == "__main__":
    sys.exit(main())
