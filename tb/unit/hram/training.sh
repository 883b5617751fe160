#!/usr/bin/env bash
# HyperRAM read capture training runs, Verilator and Icarus
# Usage: training.sh [--sweep]
set -u -o pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/unit_hram}/training
mkdir -p "$build"
cd "$build"
sweep=0
[ "${1:-}" = --sweep ] && sweep=1
start=$SECONDS

rtl=(
  "$root"/tb/primitives/ODDRX1F.sv
  "$root"/tb/primitives/DELAYG.sv
  "$root"/tb/primitives/DELAYF.sv
  "$root"/tb/primitives/DCCA.sv
  "$root"/rtl/fpga/hram_phy.sv
  "$root"/rtl/fpga/hram_controller.sv
)
bench=("$root"/tb/hyperram_model.sv "$root"/tb/unit/hram/hram_training_tb.sv)

passed=0
failed=0
started=()

# Start a run in the background, at most one per processor
start_run() {
  local name=$1
  shift
  while [ "$(jobs -rp | wc -l)" -ge "$(nproc)" ]; do wait -n; done
  rm -f "$name.log"
  "$@" > "$name.log" 2>&1 &
  started+=("$name")
}

# Count a run as passed only on its PASS line, so a crash or a time-out fails
judge_runs() {
  wait
  for name in "${started[@]}"; do
    if grep -q "^PASS hram_training_tb" "$name.log"; then
      passed=$((passed + 1))
      echo "training: pass $name"
    else
      failed=$((failed + 1))
      echo "training: FAILED $name, see $build/$name.log"
      grep -E "ERROR|^FAIL" "$name.log" | head -5 | sed 's/^/  /'
    fi
    grep -E "^hram_training_tb: (q from|power-up)" "$name.log" | sed 's/^hram_training_tb: /  /'
  done
  started=()
}

# Expect a run to fail with a given message
run_fault() {
  local name=$1 message=$2
  shift 2
  "$@" > "$name.log" 2>&1
  if grep -q "^FAIL hram_training_tb" "$name.log" && grep -q -- "$message" "$name.log"; then
    passed=$((passed + 1))
    echo "training: $name failed as it must"
    grep -m 1 -- "$message" "$name.log" | sed 's/^/  caught: /'
  else
    failed=$((failed + 1))
    echo "training: FAILED $name did not fail with \"$message\", see $build/$name.log"
  fi
}

finish() {
  echo "training: $passed passed, $failed failed in $((SECONDS - start)) s"
  [ "$failed" -eq 0 ]
  exit
}

echo "training: building with Verilator"
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module hram_training_tb \
    -Mdir verilator -o hram_training_tb "${rtl[@]}" "${bench[@]}" > verilator.log 2>&1; then
  tail -20 verilator.log
  failed=$((failed + 1))
  finish
fi
echo "training: building with Icarus"
if ! iverilog -g2012 -o hram_training_tb.vvp -s hram_training_tb "${rtl[@]}" "${bench[@]}" > iverilog.log 2>&1; then
  cat iverilog.log
  failed=$((failed + 1))
  finish
fi

# Switch the eye on unless a run sets it, because the first plusarg of a name wins
verilator_run() { ./verilator/hram_training_tb "$@" +hram_eye=1; }
icarus_run() { vvp -n hram_training_tb.vvp "$@" +hram_eye=1; }

# Skew of four DQ bits up to 0.2 ns, off the 25 ps grid
skew="+hram_dq1_skew_ns=0.037 +hram_dq3_skew_ns=0.113 +hram_dq4_skew_ns=0.2 +hram_dq6_skew_ns=0.071"

# Retrains: the eye moved 0.5 ns either way between trainings, a retrain that fails and one that
# recovers, and an edge that passes and fails on alternate reads. G 2.298 ns puts the run at 4 to 116
# with 30 ps and 98 ps to the nearest settings, so the alternate shift of 0.15 ns drops setting 116
# and the lucky passes at setting 0 exactly, and the centre moves from 60 down to 56.
retrain_runs() {
  start_run v_retrain_g2.3_eye_later_earlier verilator_run +rwds_insertion_ns=2.3 +hram_tckds_ns=3.0 \
    +retrain_eye_shift_ns=0.5 +recover_eye_shift_ns=-0.5
  start_run v_retrain_g0_fail_recover verilator_run +rwds_insertion_ns=0.0 +hram_tckds_ns=3.0 \
    +retrain_eye_shift_ns=0.8 +retrain_expect=fail +recover_eye_shift_ns=0.0
  start_run v_retrain_g2.298_exact verilator_run +rwds_insertion_ns=2.298 +hram_tckds_ns=3.0 +exact=1
  start_run v_retrain_alternate_last verilator_run +rwds_insertion_ns=2.298 +hram_tckds_ns=3.0 \
    +hram_eye_alternate_ns=0.15 +exact=1
  start_run v_retrain_alternate_first verilator_run +rwds_insertion_ns=2.298 +hram_tckds_ns=3.0 \
    +hram_eye_alternate_ns=-0.15 +exact=1
}

# G across the assumed 1.0 to 2.5 ns and beyond, with the pass, fail and no-edge outcomes
if [ "$sweep" -eq 0 ]; then
  echo "training: representative points"
  start_run v_g1.013_t1.0_skew verilator_run +rwds_insertion_ns=1.013 +hram_tckds_ns=1.0 $skew +hram_rwds_dcd_ns=0.1
  start_run v_g3.9_t5.5_skew verilator_run +rwds_insertion_ns=3.9 +hram_tckds_ns=5.5 $skew +hram_rwds_dcd_ns=-0.1
  start_run v_g0.213_t5.5 verilator_run +rwds_insertion_ns=0.213 +hram_tckds_ns=5.5
  start_run v_g4.7_t1.0_skew verilator_run +rwds_insertion_ns=4.7 +hram_tckds_ns=1.0 $skew +hram_rwds_dcd_ns=0.05
  start_run v_g6.5_t3.0_fail verilator_run +rwds_insertion_ns=6.5 +hram_tckds_ns=3.0 +expect=fail
  start_run v_g1.763_stuck_fail verilator_run +rwds_insertion_ns=1.763 +hram_tckds_ns=3.0 +hram_dq_stuck_low=5 +expect=fail
  start_run v_g1.763_step_0.01_no_edge verilator_run +rwds_insertion_ns=1.763 +hram_tckds_ns=3.0 +delayf_step_ps=0.01 \
    +expect=no_edge
  start_run i_g2.488_t5.5 icarus_run +rwds_insertion_ns=2.488 +hram_tckds_ns=5.5 $skew +hram_rwds_dcd_ns=0.1
  start_run i_g6.5_fail icarus_run +rwds_insertion_ns=6.5 +hram_tckds_ns=1.0 +expect=fail
  retrain_runs
  judge_runs
else
  echo "training: sweep of G, tCKDS, skew, distortion and step"
  for g in 0.0 0.213 0.413 1.013 1.763 2.488 3.113 3.9 4.7 5.213; do
    for t in 1.0 5.5; do
      start_run "v_g${g}_t$t" verilator_run +rwds_insertion_ns=$g +hram_tckds_ns=$t
      start_run "v_g${g}_t${t}_skew_late" verilator_run +rwds_insertion_ns=$g +hram_tckds_ns=$t $skew +hram_rwds_dcd_ns=0.1
      start_run "v_g${g}_t${t}_skew_early" verilator_run +rwds_insertion_ns=$g +hram_tckds_ns=$t $skew +hram_rwds_dcd_ns=-0.1
    done
  done
  for step in 17.5 32.5; do
    for g in 0.213 2.488 3.9; do
      start_run "v_g${g}_step$step" verilator_run +rwds_insertion_ns=$g +hram_tckds_ns=3.0 +delayf_step_ps=$step
    done
  done
  start_run v_g2.488_drift verilator_run +rwds_insertion_ns=2.488 +hram_tckds_min_ns=1.0 +hram_tckds_max_ns=5.5 \
    +hram_tckds_drift_ns_per_us=2.0 $skew
  for g in 5.613 6.5 8.0; do
    start_run "v_g${g}_fail" verilator_run +rwds_insertion_ns=$g +hram_tckds_ns=5.5 +expect=fail
  done
  for bit in 0 7; do
    start_run "v_stuck$bit" verilator_run +rwds_insertion_ns=2.488 +hram_tckds_ns=1.0 +hram_dq_stuck_low=$bit +expect=fail
  done
  start_run v_no_edge_t5.5 verilator_run +rwds_insertion_ns=0.213 +hram_tckds_ns=5.5 +delayf_step_ps=0.01 +expect=no_edge
  for g in 0.213 1.763 3.9 4.7; do
    start_run "i_g$g" icarus_run +rwds_insertion_ns=$g +hram_tckds_ns=5.5 $skew +hram_rwds_dcd_ns=0.1
    start_run "i_g${g}_invert" icarus_run +rwds_insertion_ns=$g +hram_tckds_ns=1.0 +hram_eye_invert
  done
  start_run i_fail_stuck icarus_run +rwds_insertion_ns=1.013 +hram_tckds_ns=3.0 +hram_dq_stuck_low=2 +expect=fail
  retrain_runs
  for shift in -0.8 -0.5 0.5 0.8; do
    start_run "v_retrain_g2.3_eye$shift" verilator_run +rwds_insertion_ns=2.3 +hram_tckds_ns=5.5 $skew \
      +retrain_eye_shift_ns=$shift
  done
  start_run i_retrain_alternate_last icarus_run +rwds_insertion_ns=2.298 +hram_tckds_ns=3.0 +hram_eye_alternate_ns=0.15 \
    +exact=1
  judge_runs
fi

# Wrong inputs that the checks must catch
echo "training: runs that must fail"
run_fault v_prediction_off_by_two "first passing setting" verilator_run +rwds_insertion_ns=3.9 +hram_tckds_ns=5.5 \
  +prediction_offset=8
run_fault v_wide_eye_must_fail "training failed expected" verilator_run +rwds_insertion_ns=5.613 +hram_tckds_ns=3.0 \
  +expect=fail +hram_eye_open_ns=0.0 +hram_eye_close_ns=5.0 +hram_capture_hold_ns=0.0
run_fault v_eye_off "read data eye is off" verilator_run +rwds_insertion_ns=5.613 +expect=fail +hram_eye=0
run_fault v_no_edge_unexpected "no edge found reads 1" verilator_run +rwds_insertion_ns=1.763 +delayf_step_ps=0.01
run_fault v_stuck_unexpected "training done expected" verilator_run +rwds_insertion_ns=1.763 +hram_dq_stuck_low=5
run_fault v_plant_ready "ready with HRAM_CAPTURE" verilator_run +rwds_insertion_ns=1.013 +plant=ready
run_fault v_plant_take "ring-facing output before ready" verilator_run +rwds_insertion_ns=1.013 +plant=take
run_fault v_plant_status "a sweep takes" verilator_run +rwds_insertion_ns=1.013 +plant=status
run_fault v_plant_ready_done "ready rose after" verilator_run +rwds_insertion_ns=1.013 +plant=ready_done
run_fault v_plant_retrain_status "in the cycle after retrain was taken" verilator_run +rwds_insertion_ns=1.013 \
  +plant=retrain_status
run_fault v_plant_read_after_failure "read output after a failed training" verilator_run +rwds_insertion_ns=0.0 \
  +hram_tckds_ns=3.0 +retrain_eye_shift_ns=0.8 +retrain_expect=fail +recover_eye_shift_ns=0.0 +plant=read_after_failure
run_fault v_plant_failed_write "after a write in the failed state" verilator_run +rwds_insertion_ns=6.5 \
  +hram_tckds_ns=3.0 +expect=fail +plant=failed_write
run_fault v_retrain_limit_5000 "retrain took" verilator_run +rwds_insertion_ns=1.013 +retrain_limit=5000
run_fault v_alternate_ignored "last passing setting" verilator_run +rwds_insertion_ns=2.298 +hram_tckds_ns=3.0 \
  +hram_eye_alternate_ns=0.15 +exact=1 +prediction_offset=4

finish
