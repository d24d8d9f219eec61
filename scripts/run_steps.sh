#!/usr/bin/env bash
# Runs make targets in order, each under a time limit with its own log, and
# prints a verdict line for each. A failed step doesn't stop the later ones,
# so each shows its own state; the exit status is 1 if any step failed.
# usage: run_steps.sh LOG_DIR TIMEOUT_S TARGET...
set -uo pipefail
log_dir=$1
timeout_s=$2
shift 2
mkdir -p "$log_dir"

verdicts='^(SIGNOFF [A-Z]+|(PASS|FAIL|OPEN|ERROR) )|^ +(error|fail) '
passed=0
failed=0
for step in "$@"; do
  log=$log_dir/$step.log
  start=$(date +%s)
  if timeout -k 60 "$timeout_s" make --no-print-directory "$step" < /dev/null > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $step, $(( $(date +%s) - start )) s"
    grep -E "$verdicts" "$log" | sed 's/^/  /'
  else
    failed=$((failed + 1))
    echo "FAIL $step, $(( $(date +%s) - start )) s, log $log"
    grep -E "$verdicts" "$log" | sed 's/^/  /' || tail -n 20 "$log" | sed 's/^/  /'
  fi
done

echo "$passed passed, $failed failed"
test $failed -eq 0
