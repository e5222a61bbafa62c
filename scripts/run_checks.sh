#!/usr/bin/env bash
# Runs named make targets as checks and prints a closing count
# Usage: run_checks.sh TARGET...   A target written as bg:TARGET runs beside the others, and targets joined by +
# (A+B) run side by side, the next word starting once both have ended.
set -uo pipefail

log_dir=build/checks
mkdir -p "$log_dir"
passed=0
failed=0
failed_names=""
listed=0
listed_names=""
background=()
group_jobs=()

# A miss of an own check may stand in signoff/pending under the check's name, a key without a colon
pending_reason() {
  [ -f signoff/pending ] || return 1
  awk -v key="$1" '$1 == key { $1 = ""; sub(/^ +/, ""); print; found = 1 } END { exit !found }' signoff/pending
}

# Count one finished check
finish() {
  local target=$1 status=$2 seconds=$3
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "== pass $target ($seconds s, log $log_dir/$target.log)"
  elif reason=$(pending_reason "$target"); then
    listed=$((listed + 1))
    listed_names="$listed_names $target"
    tail -n 10 "$log_dir/$target.log"
    echo "== FAIL $target ($seconds s, log $log_dir/$target.log), a listed miss: $reason"
  else
    failed=$((failed + 1))
    failed_names="$failed_names $target"
    tail -n 30 "$log_dir/$target.log"
    echo "== FAIL $target ($seconds s, log $log_dir/$target.log)"
  fi
}

# Start the checks that run beside the others
for word in "$@"; do
  case "$word" in
    bg:*)
      target=${word#bg:}
      echo "== check $target, started beside the others"
      ( start=$(date +%s)
        make --no-print-directory "$target" >"$log_dir/$target.log" 2>&1
        echo "$? $(( $(date +%s) - start ))" >"$log_dir/$target.status" ) &
      background+=("$target")
      ;;
  esac
done

# Run the others in order
for word in "$@"; do
  case "$word" in
    bg:*) continue ;;
  esac
  # Run a group side by side and count each of its targets
  if [[ "$word" == *+* ]]; then
    IFS=+ read -r -a group <<<"$word"
    for target in "${group[@]}"; do
      echo "== check $target, side by side with ${word//+/ }"
      ( start=$(date +%s)
        make --no-print-directory "$target" >"$log_dir/$target.log" 2>&1
        echo "$? $(( $(date +%s) - start ))" >"$log_dir/$target.status" ) &
      group_jobs+=($!)
    done
    wait "${group_jobs[@]}"
    group_jobs=()
    for target in "${group[@]}"; do
      read -r status seconds <"$log_dir/$target.status" || { status=1; seconds=0; }
      finish "$target" "$status" "$seconds"
    done
    continue
  fi
  start=$(date +%s)
  echo "== check $word"
  make --no-print-directory "$word" >"$log_dir/$word.log" 2>&1
  finish "$word" $? $(( $(date +%s) - start ))
done

# Collect the checks that ran beside
wait
for target in "${background[@]}"; do
  if [ -f "$log_dir/$target.status" ]; then
    read -r status seconds <"$log_dir/$target.status"
  else
    status=1
    seconds=0
    echo "no status for $target" >>"$log_dir/$target.log"
  fi
  finish "$target" "$status" "$seconds"
done

if [ "$listed" -gt 0 ]; then
  echo "listed misses in signoff/pending, which ran and failed:$listed_names"
fi
if [ "$failed" -gt 0 ]; then
  echo "failed:$failed_names"
fi
echo "checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
