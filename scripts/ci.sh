#!/usr/bin/env bash
# Runs each CI step as a make target, keeps going after a failure, and ends with the count of passes and failures.
set -uo pipefail
cd "$(dirname "$0")/.."

steps=("$@")
logs=build/ci
mkdir -p "$logs"
passed=0
failed=0

for step in "${steps[@]}"; do
  start=$(date +%s)
  if make --no-print-directory "$step" > "$logs/$step.log" 2>&1; then
    passed=$((passed + 1))
    echo "pass $step ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    echo "FAIL $step ($(( $(date +%s) - start )) s), last lines of $logs/$step.log:"
    tail -n 25 "$logs/$step.log" | sed 's/^/    /'
  fi
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
