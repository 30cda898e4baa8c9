#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci_steps.sh : runs the landing checks and counts them
# ----------------------------------------------------------------------------
# Every step runs even after a failure, so one landing shows every miss.
# Arguments are make targets; the last line is the count.
passed=0
failed=0
failed_steps=""
mkdir -p build/ci

for step in "$@"; do
  start=$(date +%s)
  if make --no-print-directory "$step" > "build/ci/$step.log" 2>&1; then
    passed=$((passed + 1))
    echo "pass  $step  ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    failed_steps="$failed_steps $step"
    echo "FAIL  $step  ($(( $(date +%s) - start )) s)"
    tail -n 25 "build/ci/$step.log" | sed 's/^/      /'
  fi
done

[ -z "$failed_steps" ] || echo "failed:$failed_steps"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
