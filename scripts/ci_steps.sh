#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci_steps.sh : runs the landing checks in parallel lanes and counts them
# ----------------------------------------------------------------------------
# Each argument is one lane, THREADS:STEP,STEP,... of make targets. The lanes
# run side by side and the steps of a lane in order, each with the lane's thread
# count. Every step runs even after a failure, so one landing shows every miss.
# The last line is the count. LANES_DIR names the folder of the logs, and
# LANES_MAKE_ARGS adds arguments to every step's make.
lanes_dir=${LANES_DIR:-build/ci}
mkdir -p "$lanes_dir"
rm -f "$lanes_dir"/*.result

run_lane() {
  local threads=${1%%:*}
  local steps=${1#*:}
  local step start status
  for step in ${steps//,/ }; do
    start=$(date +%s)
    status=pass
    make --no-print-directory NUM_THREADS="$threads" ${LANES_MAKE_ARGS:-} "$step" > "$lanes_dir/$step.log" 2>&1 || status=FAIL
    echo "$status $(( $(date +%s) - start ))" > "$lanes_dir/$step.result"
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
    if [ -f "$lanes_dir/$step.result" ]; then
      read -r status seconds < "$lanes_dir/$step.result"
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
      tail -n 25 "$lanes_dir/$step.log" | sed 's/^/      /'
    fi
  done
done

echo "lanes: $# side by side, $(( $(date +%s) - started )) s in all"
[ -z "$failed_steps" ] || echo "failed:$failed_steps"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
