#!/usr/bin/env bash
# HyperRAM model self-test in Verilator and Icarus
set -u -o pipefail
cd "$(dirname "$0")/../../.."

build=build/unit_hyperram
sources="tb/hyperram_model.sv tb/unit/hyperram/hyperram_tb.sv"
start=$SECONDS
failed=0
mkdir -p "$build/verilator" "$build/icarus" "$build/logs"

for tool in verilator iverilog vvp timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool is not installed"
    exit 1
  fi
done

echo "build: Verilator"
if ! verilator --binary --timing --timescale 1ns/1ps -j 0 --top-module hyperram_tb -Mdir "$build/verilator" \
    -o hyperram_tb $sources > "$build/logs/verilator_build.log" 2>&1; then
  tail -20 "$build/logs/verilator_build.log"
  echo "FAIL: Verilator build"
  exit 1
fi

echo "build: Icarus"
if ! iverilog -g2012 -s hyperram_tb -o "$build/icarus/hyperram_tb.vvp" $sources > "$build/logs/icarus_build.log" 2>&1; then
  cat "$build/logs/icarus_build.log"
  echo "FAIL: Icarus build"
  exit 1
fi

# Case, plusargs and the error tags that the model must print
cases=(
  "normal|+hram_tckds_ns=1.0|"
  "normal|+hram_tckds_ns=5.5|"
  "normal|+hram_tckds_min_ns=1.0 +hram_tckds_max_ns=5.5 +hram_tckds_drift_ns_per_us=5.0|"
  "normal|+hram_reset_keeps_array|"
  "tcsm||tCSM"
  "tcshi||tCSHI"
  "trwr||tRWR"
  "trwr_cs_high|+hram_trwr_cs_high|tRWR"
  "reset_transfer||reset"
  "reset_during||reset"
  "reset_trh||tRH"
  "reset_trp||tRP tRPH"
  "contention||contention"
  "ca_short||CA"
  "register_no_data||CA"
  "write_half||write CK"
  "clock_idle||CK"
  "setup_hold||tIS tIH"
  "tckds_range|+hram_tckds_ns=6.0 +hram_tckds_drift_ns_per_us=-1.0|tCKDS"
  "drift_limits|+hram_tckds_drift_ns_per_us=1.0 +hram_tckds_min_ns=4.0 +hram_tckds_max_ns=3.0|tCKDS"
  "command_errors||CA"
  "register_length||register"
  "cr0_values||CR0"
  "burst_end||burst"
  "unknown||CA write"
  "normal|+hram_eye=1 +hram_tckds_ns=1.0|"
  "normal|+hram_eye=1 +hram_tckds_min_ns=1.0 +hram_tckds_max_ns=5.5 +hram_tckds_drift_ns_per_us=5.0|"
  "eye|+hram_eye=1|"
  "eye|+hram_eye=1 +hram_tckds_ns=5.5 +hram_dq1_skew_ns=0.3 +hram_dq6_skew_ns=1.2 +hram_rwds_dcd_ns=0.15|"
  "eye|+hram_eye=1 +hram_tckds_ns=1.0 +hram_dq0_skew_ns=2.0 +hram_rwds_dcd_ns=-0.2 +hram_dq_stuck_low=3|"
  "eye|+hram_eye=1 +hram_tckds_min_ns=1.0 +hram_tckds_max_ns=5.5 +hram_tckds_drift_ns_per_us=5.0 +hram_dq2_skew_ns=0.7|"
  "eye|+hram_eye=1 +hram_eye_invert +hram_rwds_dcd_ns=0.1|"
  "eye_limits|+hram_dq3_skew_ns=-1 +hram_rwds_dcd_ns=2 +hram_dq_stuck_low=9 +hram_eye_close_ns=1.0|eye"
)

# Run one case and check its PASS line and error tags
run_case() {
  local tool=$1 name=$2 plusargs=$3 tags=$4 log=$5
  if [ "$tool" = verilator ]; then
    timeout 120 "$build/verilator/hyperram_tb" +case="$name" $plusargs > "$log" 2>&1
  else
    timeout 120 vvp -n "$build/icarus/hyperram_tb.vvp" +case="$name" $plusargs > "$log" 2>&1
  fi
  grep -q "^PASS hyperram_tb case $name" "$log" || return 1
  for tag in $tags; do
    grep -q "^HYPERRAM ERROR: $tag" "$log" || return 1
  done
  return 0
}

index=0
for tool in verilator icarus; do
  for entry in "${cases[@]}"; do
    IFS='|' read -r name plusargs tags <<< "$entry"
    index=$((index + 1))
    log="$build/logs/${tool}_${index}_${name}.log"

    # Verilator has two states, so it cannot present an unknown level
    if [ "$tool" = verilator ] && [ "$name" = unknown ]; then
      echo "$tool $name: not run, Verilator cannot drive X or Z into the model's inputs (Icarus runs it)"
      continue
    fi

    if run_case "$tool" "$name" "$plusargs" "$tags" "$log"; then
      echo "$tool $name${plusargs:+ $plusargs}: pass"
    else
      echo "$tool $name${plusargs:+ $plusargs}: FAIL, log in $log"
      grep -E "^(FAIL|HYPERRAM ERROR)" "$log" | head -10
      failed=$((failed + 1))
    fi
  done

  # Corrupt every expected value once and require the bench to notice each kind
  log="$build/logs/${tool}_corrupt_expected.log"
  if [ "$tool" = verilator ]; then
    timeout 120 "$build/verilator/hyperram_tb" +case=normal +corrupt_expected > "$log" 2>&1
  else
    timeout 120 vvp -n "$build/icarus/hyperram_tb.vvp" +case=normal +corrupt_expected > "$log" 2>&1
  fi
  missed=""
  kinds="strobe latency count edge timing register data statistics"
  [ "$tool" = icarus ] && kinds="$kinds release"
  for kind in $kinds; do
    grep -q "^FAIL $kind:" "$log" || missed="$missed $kind"
  done
  if grep -q "^FAIL hyperram_tb case normal" "$log" && [ -z "$missed" ]; then
    echo "$tool normal +corrupt_expected: the bench caught every corrupted expectation"
  else
    echo "$tool normal +corrupt_expected: FAIL, bench missed:${missed:- the FAIL line}, log in $log"
    failed=$((failed + 1))
  fi

  # Switch the eye off and require the probes to see data outside the window
  log="$build/logs/${tool}_eye_off.log"
  if [ "$tool" = verilator ]; then
    timeout 120 "$build/verilator/hyperram_tb" +case=eye +hram_eye=0 > "$log" 2>&1
  else
    timeout 120 vvp -n "$build/icarus/hyperram_tb.vvp" +case=eye +hram_eye=0 > "$log" 2>&1
  fi
  if grep -q "^FAIL hyperram_tb case eye" "$log" && grep -q "^FAIL eye: edge 0, DQ0 reads" "$log"; then
    echo "$tool eye +hram_eye=0: the probes caught the missing eye"
  else
    echo "$tool eye +hram_eye=0: FAIL, the probes did not see valid data outside the window, log in $log"
    failed=$((failed + 1))
  fi
done

echo "hyperram self-test: $failed failures in $((SECONDS - start)) s"
[ "$failed" -eq 0 ]
