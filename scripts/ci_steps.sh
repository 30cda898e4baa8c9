#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci_steps.sh : runs the landing checks in parallel lanes and counts them
# ----------------------------------------------------------------------------
# Each argument is one lane, THREADS:STEP,STEP,... of make targets. The lanes
# run side by side and the steps of a lane in order, each with the lane's thread
# count. Every step runs even after a failure, so one landing shows every miss.
# The last line is the count.
mkdir -p build/ci
rm -f build/ci/*.result

run_lane() {
  local threads=${1%%:*}
  local steps=${1#*:}
  local step start status
  for step in ${steps//,/ }; do
    start=$(date +%s)
    status=pass
    make --no-print-directory NUM_THREADS="$threads" "$step" > "build/ci/$step.log" 2>&1 || status=FAIL
    echo "$status $(( $(date +%s) - start ))" > "build/ci/$step.result"
  done
}

# ---------------------------------------------------------------- lanes
started=$(date +%s)
pids=()
for lane in "$@"; do
  run_lane "$lane" &
  pids+=($!)
done
wait "${pids[@]}"

# ---------------------------------------------------------------- summary
passed=0
failed=0
failed_steps=""
for lane in "$@"; do
  steps=${lane#*:}
  for step in ${steps//,/ }; do
    if [ -f "build/ci/$step.result" ]; then
      read -r status seconds < "build/ci/$step.result"
    else
      status=FAIL
      seconds=0
    fi
    if [ "$status" = pass ]; then
      passed=$((passed + 1))
      echo "pass  $step  ($seconds s)"
    else
      failed=$((failed + 1))
      failed_steps="$failed_steps $step"
      echo "FAIL  $step  ($seconds s)"
      tail -n 25 "build/ci/$step.log" | sed 's/^/      /'
    fi
  done
done

echo "lanes: $# side by side, $(( $(date +%s) - started )) s in all"
[ -z "$failed_steps" ] || echo "failed:$failed_steps"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
