#!/bin/sh
# Run the own checks by make target; a failing target counts as open when signoff/pending lists it.
# Usage: sh checks/own_checks.sh TARGET... (logs go to $BUILD, build by default)

logs=${BUILD:-build}
passed=0
open=0
failed=0
for target in "$@"; do
  if make --no-print-directory "$target" > "$logs/own_$target.log" 2>&1; then
    echo "PASS  $target"
    passed=$((passed + 1))
  elif grep -q "^$target[[:space:]]" signoff/pending 2>/dev/null; then
    echo "OPEN  $target (listed in signoff/pending; log $logs/own_$target.log)"
    open=$((open + 1))
  else
    echo "FAIL  $target (log $logs/own_$target.log)"
    failed=$((failed + 1))
  fi
done

echo "own checks: $passed passed, $open open, $failed failed"
[ "$failed" -eq 0 ]
