#!/usr/bin/env bash
# One proof and its verdict
set -uo pipefail

# Name the proof and the result it must give, PASS or FAIL with the assertion that fails
name=$1
config=$2
task=$3
workdir=$4
expect=$5
assertion=${6:-}

# Run the proof
echo "$name: running task $task of $config"
mkdir -p "$(dirname "$workdir")"
start=$(date +%s)
TMPDIR=/tmp sby -f -d "$workdir" "$config" "$task" > "$workdir.log" 2>&1
rc=$?
seconds=$(( $(date +%s) - start ))
status=ERROR
if [ -f "$workdir/status" ]; then
  status=$(cut -d' ' -f1 "$workdir/status")
fi
grep 'summary:' "$workdir.log" | grep -v 'Elapsed' | sed 's/^.*summary: */  /'

# Take a pass only from PDR or from induction, never from a bounded run
if [ "$expect" = PASS ]; then
  if [ "$status" = PASS ] && [ $rc -eq 0 ] \
      && grep -qE 'abc pdr\) returned PASS|successful proof by k-induction' "$workdir.log"; then
    echo "$name: pass, proved in $seconds s"
    exit 0
  fi
  echo "$name: FAIL, $status (rc $rc) after $seconds s, log $workdir.log"
  exit 1
fi

# Take a failure only on the named assertion, with its trace written
# An error, a time-out or an undecided run is a miss here too.
failed=$(grep -oE "failed assertion [^ ]+\\.$assertion at [^ ]+ step [0-9]+" "$workdir.log" | head -1)
trace=$(grep -oE 'counterexample trace( \[[a-z]+\])?: [^ ]+' "$workdir.log" | head -1 | sed 's/^.*: //')
if [ "$status" = FAIL ] && [ $rc -eq 2 ] && [ -n "$failed" ] && [ -n "$trace" ] && [ -f "$trace" ]; then
  echo "$name: pass, $assertion failed as it should, counterexample at step ${failed##* } in $seconds s"
  exit 0
fi
echo "$name: FAIL, $status (rc $rc) after $seconds s, and no counterexample to $assertion, log $workdir.log"
exit 1
