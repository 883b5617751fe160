#!/usr/bin/env bash
# CI checks
set -u -o pipefail
cd "$(dirname "$0")/.."

logs=build/flow/test
mkdir -p "$logs"
passed=0
failed=0
missed=()
times=()

# Count one finished check from its log, exit code and time
count() {
  local name=$1 rc=$2 seconds=$3 summary counted_passed counted_failed
  summary=$(grep -E '[0-9]+ (passed|failed)' "$logs/$name.log" | grep -vE '^=== ' | tail -1)
  if [ -n "$summary" ]; then
    counted_passed=$(echo "$summary" | grep -oE '[0-9]+ passed' | grep -oE '[0-9]+' || echo 0)
    counted_failed=$(( $(echo "$summary" | grep -oE '[0-9]+ (failed|errors?)' | grep -oE '[0-9]+' | paste -sd+ - || echo 0) + 0 ))
  elif [ "$rc" -eq 0 ]; then
    counted_passed=1
    counted_failed=0
  else
    counted_passed=0
    counted_failed=1
  fi
  # Count a crash behind a clean summary as one more failure
  if [ "$rc" -ne 0 ] && [ "$counted_failed" -eq 0 ]; then
    counted_failed=1
  fi
  passed=$((passed + counted_passed))
  failed=$((failed + counted_failed))
  if [ "$counted_failed" -ne 0 ]; then
    missed+=("$name ($counted_failed)")
    echo "=== $name: FAIL, exit $rc, $counted_passed passed, $counted_failed failed, $seconds s"
  else
    echo "=== $name: PASS, $counted_passed passed, $seconds s"
  fi
  times+=("$name $seconds")
}

# Run one check in the foreground and show its output as it runs
check() {
  local name=$1 start=$SECONDS
  shift
  echo
  echo "=== $name: $*"
  "$@" 2>&1 | tee "$logs/$name.log"
  last_rc=${PIPESTATUS[0]}
  count "$name" "$last_rc" $((SECONDS - start))
}

# Start one check in the background, with its log, exit code and time in the log folder
declare -A background
start_check() {
  local name=$1
  shift
  rm -f "$logs/$name.rc" "$logs/$name.seconds"
  echo "=== $name started in the background, log in $logs/$name.log: $*"
  (
    start=$SECONDS
    "$@" > "$logs/$name.log" 2>&1
    echo $? > "$logs/$name.rc"
    echo $((SECONDS - start)) > "$logs/$name.seconds"
  ) &
  background[$name]=$!
}

# Wait for a background check, then show its log and count it
collect() {
  local name=$1
  wait "${background[$name]}"
  echo
  echo "=== $name: collected from the background"
  cat "$logs/$name.log"
  last_rc=$(cat "$logs/$name.rc" 2> /dev/null || echo 1)
  count "$name" "$last_rc" "$(cat "$logs/$name.seconds" 2> /dev/null || echo 0)"
}

# Run the synthesis chain, whose steps run in order on one core
flow_chain() {
  for step in "${flow_steps[@]}"; do
    start=$SECONDS
    make -s "$step" > "$logs/$step.log" 2>&1
    echo $? > "$logs/$step.rc"
    echo $((SECONDS - start)) > "$logs/$step.seconds"
  done
}

# Start the long checks beside the short ones: the synthesis chain, the testbench short run, the
# co-simulation in four processes and the unit benches
flow_steps=(flow-settings synth lpf pack)
for step in "${flow_steps[@]}"; do
  rm -f "$logs/$step.rc" "$logs/$step.seconds"
done
flow_chain &
flow_job=$!
echo "=== flow chain started in the background: ${flow_steps[*]}"
start_check tb-short make -s tb-short
start_check cosim bash scripts/cosim.sh 4 "$logs"
start_check tb-unit bash scripts/tb_unit.sh

check filelists make -s lint-files
check lint-silicon make -s lint-silicon
check lint-fpga make -s lint-fpga
check generated make -s generated
check flow-checks python3 -m pytest -q -p no:cacheprovider tests/flow
check unit-utilization python3 scripts/unit_utilization.py --self-test
check shell-tb bash scripts/shell_tb.sh
check model-test make -s model-test
check host-lib python3 -m pytest -q -p no:cacheprovider host/tests
check host-planted python3 host/tests/planted.py
check clib make -s clib
check clib-tests make -s -C host/c/tests test
check clib-planted python3 host/c/tests/planted.py

# Plant the faults once the short run has ended, and take it as the fault check's baseline of the
# short run when it passed, since the tree is the same
collect tb-short
short_baseline=()
if [ "$last_rc" -eq 0 ]; then
  short_baseline=(--baseline-passed tb-short)
fi
check faults python3 scripts/faults.py check --jobs 12 "${short_baseline[@]}"

collect cosim
collect tb-unit

# Collect the synthesis chain
wait "$flow_job"
for step in "${flow_steps[@]}"; do
  echo
  echo "=== $step: make -s $step"
  cat "$logs/$step.log"
  count "$step" "$(cat "$logs/$step.rc" 2> /dev/null || echo 1)" "$(cat "$logs/$step.seconds" 2> /dev/null || echo 0)"
done

echo
echo "check times in seconds, $SECONDS s in all:"
printf '  %s\n' "${times[@]}"
if [ "${#missed[@]}" -ne 0 ]; then
  echo "failed checks: ${missed[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
