#!/usr/bin/env bash
# Runs named make targets as checks and prints a closing count
# Usage: run_checks.sh TARGET...
set -uo pipefail

log_dir=build/checks
mkdir -p "$log_dir"
passed=0
failed=0
failed_names=""

for target in "$@"; do
  start=$(date +%s)
  echo "== check $target"
  if make --no-print-directory "$target" >"$log_dir/$target.log" 2>&1; then
    result=pass
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
    failed_names="$failed_names $target"
    tail -n 30 "$log_dir/$target.log"
  fi
  echo "== $result $target ($(( $(date +%s) - start )) s, log $log_dir/$target.log)"
done

if [ "$failed" -gt 0 ]; then
  echo "failed:$failed_names"
fi
echo "checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
