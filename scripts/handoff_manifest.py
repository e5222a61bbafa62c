#!/usr/bin/env python3
"""Hand-off manifest"""

import argparse
import hashlib
import json
import pathlib
import subprocess
import sys

# Views whose figures rest on the SRAMs' typical-only timing, and how each is marked
ESTIMATES = {
    ".lib": "estimate: paths through the SRAMs use their typical-only timing view with a 10 % derate",
    ".spef": "",
    ".gds": "the SRAMs are the kit's abstract macros, drawn as black boxes in DRC and LVS",
}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Write the manifest of one hand-off folder")
    parser.add_argument("--level", required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--clock", required=True, help="the revision's core clock, as text")
    parser.add_argument("--report", required=True, help="report.json of the revision's whole sign-off run")
    parser.add_argument("--pending", default="signoff/pending", help="the list of misses that stand open")
    parser.add_argument("folder")
    args = parser.parse_args()

    # Read the commit and the sign-off verdict
    folder = pathlib.Path(args.folder)
    commit = subprocess.run(["git", "rev-parse", "--short=7", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True,
                             check=True).stdout.strip()
    report_path = pathlib.Path(args.report)
    if report_path.is_file():
        report = json.loads(report_path.read_text())
        verdict = f"{report.get('verdict', 'no verdict')} ({report.get('name', '?')}, {report_path})"
    else:
        verdict = f"no whole sign-off run found at {report_path}"

    # Name the misses that stand open, since the whole run's verdict does not count the own checks
    pending_path = pathlib.Path(args.pending)
    if not pending_path.is_file():
        print(f"manifest: no list of open misses at {pending_path}", file=sys.stderr)
        return 1
    keys = [line.split()[0] for line in pending_path.read_text().splitlines() if line.strip()]
    open_misses = ", ".join(keys) if keys else "none"

    # List every view with its hash
    files = sorted(path for path in folder.rglob("*") if path.is_file() and path.name != "MANIFEST.txt")
    if not files:
        print(f"manifest: {folder} holds no views", file=sys.stderr)
        return 1
    lines = [
        f"Hand-off of {args.level}, {args.revision} revision ({args.clock})",
        f"Written by scripts/handoff_manifest.py from commit {commit}" + (" with uncommitted changes" if changed else ""),
        f"Sign-off run: {verdict}",
        f"Misses listed in {pending_path} at this commit, each open: {open_misses}",
        "",
    ]
    for path in files:
        note = ESTIMATES.get(path.suffix, "")
        lines.append(f"{sha256(path)}  {path.relative_to(folder)}" + (f"  ({note})" if note else ""))
    (folder / "MANIFEST.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:4]))
    print(f"manifest: {len(files)} files listed in {folder / 'MANIFEST.txt'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
