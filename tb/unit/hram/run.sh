#!/usr/bin/env bash
# HyperRAM controller testbench runs, Verilator and Icarus
set -u -o pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/unit_hram}
mkdir -p "$build"
cd "$build"

rtl=(
  "$root"/tb/primitives/ODDRX1F.sv
  "$root"/tb/primitives/DELAYG.sv
  "$root"/tb/primitives/DELAYF.sv
  "$root"/tb/primitives/DCCA.sv
  "$root"/rtl/fpga/hram_phy.sv
  "$root"/rtl/fpga/hram_controller.sv
)
bench=("$root"/tb/hyperram_model.sv "$root"/tb/unit/hram/hram_tb.sv)

passed=0
failed=0

# Start a run in the background, at most one per processor
started=()

start_case() {
  local name=$1
  shift
  while [ "$(jobs -rp | wc -l)" -ge "$(nproc)" ]; do wait -n; done
  rm -f "$name.log"
  "$@" > "$name.log" 2>&1 &
  started+=("$name")
}

# Count a run as passed only on its PASS line, so a crash or a time-out fails
judge_cases() {
  wait
  for name in "${started[@]}"; do
    echo "hram: run $name"
    if grep -q "^PASS hram_tb" "$name.log"; then
      passed=$((passed + 1))
      grep -E "^hram_tb: (traffic|trained|longest time)" "$name.log" | sed 's/^hram_tb: /  /'
    else
      failed=$((failed + 1))
      grep -E "ERROR|^FAIL" "$name.log" | head -5 | sed 's/^/  /'
      echo "hram: FAILED $name, see $build/$name.log"
    fi
  done
  started=()
}

# Expect a run to fail
run_fault() {
  local name=$1
  shift
  echo "hram: run $name, which must fail"
  "$@" > "$name.log" 2>&1
  if grep -q "^FAIL hram_tb" "$name.log"; then
    passed=$((passed + 1))
    grep "ERROR" "$name.log" | head -1 | sed 's/^/  caught: /'
  else
    failed=$((failed + 1))
    echo "hram: FAILED $name passed although its input is wrong, see $build/$name.log"
  fi
}

finish() {
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
}

echo "hram: lint of the controller"
if verilator --lint-only -Wall "$root"/scripts/lint_primitives.vlt "$(yosys-config --datdir)"/lattice/cells_bb_ecp5.v \
    "$root"/rtl/fpga/hram_phy.sv "$root"/rtl/fpga/hram_controller.sv --top-module hram_controller > lint.log 2>&1; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
  head -20 lint.log
  echo "hram: FAILED lint"
fi

# Every run at 0, 1 and 2 extra cycles of output cell latency
latencies=(0 1 2)
delays=(tckds_1.0 tckds_3.0 tckds_5.5 drift)

delay_args() {
  case $1 in
    drift) echo +hram_tckds_min_ns=1.0 +hram_tckds_max_ns=5.5 +hram_tckds_drift_ns_per_us=2.0 ;;
    *) echo "+hram_tckds_ns=${1#tckds_}" ;;
  esac
}

# The hardware setting of 64 RWDS delay steps, and 100 steps (2.5 ns) for the routed offset of the clock path
for steps in 64 100; do
  echo "hram: building with Verilator, RWDS delay $steps steps"
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module hram_tb -GRwdsDelaySteps=$steps \
      -Mdir "verilator_$steps" -o hram_tb "${rtl[@]}" "${bench[@]}" > "verilator_$steps.log" 2>&1; then
    tail -20 "verilator_$steps.log"
    failed=$((failed + 1))
    finish
  fi
  for extra in "${latencies[@]}"; do
    for delay in "${delays[@]}"; do
      # shellcheck disable=SC2046
      start_case "verilator_${steps}_cell_${extra}_$delay" "./verilator_$steps/hram_tb" $(delay_args "$delay") \
        +oddrx1f_extra_cycles="$extra" +hram_trwr_cs_high
    done
  done
  judge_cases
done
run_fault verilator_64_corrupt_read ./verilator_64/hram_tb +hram_tckds_ns=3.0 +corrupt_read

# One cycle beyond the latency that the PHY covers
run_fault verilator_64_cell_3 ./verilator_64/hram_tb +hram_tckds_ns=3.0 +oddrx1f_extra_cycles=3 +hram_trwr_cs_high

echo "hram: building with Icarus"
if iverilog -g2012 -o hram_tb.vvp -s hram_tb "${rtl[@]}" "${bench[@]}" > iverilog.log 2>&1; then
  for extra in "${latencies[@]}"; do
    for delay in "${delays[@]}"; do
      # shellcheck disable=SC2046
      start_case "icarus_cell_${extra}_$delay" vvp -n hram_tb.vvp $(delay_args "$delay") \
        +oddrx1f_extra_cycles="$extra" +hram_trwr_cs_high
    done
  done
  judge_cases
else
  cat iverilog.log
  failed=$((failed + 1))
fi

finish
