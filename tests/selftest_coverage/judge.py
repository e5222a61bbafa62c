#!/usr/bin/env python3
# Judge one self-test coverage run

import argparse
import re
import sys

TARGETS = 8

parser = argparse.ArgumentParser()
parser.add_argument("--log", required=True)
parser.add_argument("--status", type=int, required=True, help="exit status of the simulation")
parser.add_argument("--fault", required=True)
parser.add_argument("--start", required=True)
parser.add_argument("--failing", required=True, help="targets expected to fail, comma separated, or -")
parser.add_argument("--divergence", required=True, choices=["caught", "missed", "-"])
args = parser.parse_args()


def targets_text(targets):
    return ",".join(str(t) for t in sorted(targets)) if targets else "-"


# Read the expectation
expected = set() if args.failing == "-" else {int(t) for t in args.failing.split(",")}
expected_text = f"{TARGETS - len(expected)} flagged, failing {targets_text(expected)}"
if args.divergence != "-":
    expected_text += f", divergence {args.divergence}"

# Read the run
try:
    text = open(args.log, errors="replace").read()
except OSError as error:
    text = ""
    print(f"cannot read {args.log}: {error}")

problems = []
if args.status == 124:
    problems.append("timed out")
elif args.status != 0:
    problems.append(f"the simulation exited with {args.status}")
if not re.search(rf"^COVERAGE fault {re.escape(args.fault)} from {re.escape(args.start)} at", text, re.M):
    problems.append("no line that the fault was applied")
verdicts = re.findall(r"^BENCH (PASS|FAIL lockstep: \d+ failed checks|FAIL .*watchdog.*)$", text, re.M)
if not verdicts:
    problems.append("no closing bench line")
elif "watchdog" in verdicts[-1]:
    problems.append("the bench watchdog ended the run")
elif args.fault == "none" and verdicts[-1] != "PASS":
    problems.append("the run without a fault failed the bench")
figures = re.findall(r"^FIGURE selftest_targets_flagged (\d+)$", text, re.M)
if len(figures) != 1:
    problems.append(f"{len(figures)} FIGURE selftest_targets_flagged lines")

# Take the targets that failed a run, without or with traffic
lines = re.findall(r"^\[\d+\] selftest target (\d)( with traffic)?: INJECT acted in cycle \d+, (.*)$", text, re.M)
if len(lines) != 2 * TARGETS:
    problems.append(f"{len(lines)} target lines, expected {2 * TARGETS}")
seen = {int(target) for target, _, outcome in lines if not outcome.endswith(", flagged")}
seen |= set(range(TARGETS)) - {int(target) for target, _, _ in lines}
count = int(figures[0]) if len(figures) == 1 else None
if count is not None and count != TARGETS - len(seen):
    problems.append(f"FIGURE gives {count} flagged, the target lines {TARGETS - len(seen)}")

# Find the real divergence of test lockstep, caught on the specification's cycle or missed
missed = re.search(r"divergence: fault_lockstep not high two or three cycles after", text) is not None
seen_text = f"{count if count is not None else '?'} flagged, failing {targets_text(seen)}"
if args.divergence != "-":
    seen_text += f", divergence {'missed' if missed else 'caught'}"

# Compare
match = not problems and seen == expected and count == TARGETS - len(expected)
if args.divergence != "-" and missed != (args.divergence == "missed"):
    match = False
verdict = "pass" if match else "FAIL"
print(f"{verdict:5} {args.fault:24} {args.start:9} expected {expected_text:40} seen {seen_text}")
for problem in problems:
    print(f"      {problem}")
sys.exit(0 if match else 1)
