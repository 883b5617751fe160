#!/usr/bin/env bash
# Trace capture unit bench
# Usage: run.sh [--no-faults] [CASE ...]
# The planted faults need every case, so naming cases skips them too.
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD:-$root/build/unit_trace_capture}
rtl=$root/rtl/fpga/trace_capture.sv
faults=yes
if [ "${1:-}" = "--no-faults" ]; then
  faults=no
  shift
fi
cases=("$@")
if [ ${#cases[@]} -gt 0 ]; then faults=no; fi
mkdir -p "$build"

# Build the bench around one version of the RTL
build_bench() {
  local name=$1 source=$2
  echo "run: building $name"
  verilator --binary --timing --timescale 1ns/1ps -Wall --top-module trace_capture_tb \
    -Mdir "$build/$name/obj" -o bench "$source" "$here/trace_capture_tb.sv" > "$build/$name/verilator.log" 2>&1 \
    || { cat "$build/$name/verilator.log"; echo "run: FAIL $name does not build"; exit 1; }
}

# Play every stimulus and check its log, return the checker's status
play() {
  local name=$1
  shift
  local logs=()
  for stimulus in "$@"; do
    local case_name
    case_name=$(basename "$stimulus" .stim)
    echo "run: $name, case $case_name"
    "$build/$name/obj/bench" +stimulus="$stimulus" +log="$build/$name/$case_name.log" > "$build/$name/$case_name.out" 2>&1 \
      || { cat "$build/$name/$case_name.out"; echo "run: $name, case $case_name, the bench crashed"; return 1; }
    logs+=("$build/$name/$case_name.log")
  done
  python3 "$here/check.py" "${logs[@]}"
}

echo "run: lint"
verilator --lint-only -Wall --top-module trace_capture "$rtl"

echo "run: writing the stimulus"
python3 "$here/stimulus.py" "$build/stimulus" "${cases[@]}"
if [ ${#cases[@]} -eq 0 ]; then
  stimuli=("$build"/stimulus/*.stim)
else
  stimuli=()
  for name in "${cases[@]}"; do stimuli+=("$build/stimulus/$name.stim"); done
fi

mkdir -p "$build/rtl"
build_bench rtl "$rtl"
play rtl "${stimuli[@]}"

# Repeat two cases in Icarus, whose four-state run uses the same RTL
echo "run: building the bench in Icarus"
mkdir -p "$build/icarus"
iverilog -g2012 -o "$build/icarus/bench.vvp" -s trace_capture_tb "$rtl" "$here/trace_capture_tb.sv"
icarus_logs=()
for name in start_in_burst hram_resets; do
  [ -f "$build/stimulus/$name.stim" ] || python3 "$here/stimulus.py" "$build/stimulus" "$name"
  echo "run: icarus, case $name"
  vvp -n "$build/icarus/bench.vvp" +stimulus="$build/stimulus/$name.stim" +log="$build/icarus/$name.log" \
    > "$build/icarus/$name.out" 2>&1 || { cat "$build/icarus/$name.out"; echo "run: FAIL icarus crashed"; exit 1; }
  icarus_logs+=("$build/icarus/$name.log")
done
python3 "$here/check.py" "${icarus_logs[@]}"

if [ $faults = no ]; then
  echo "run: PASS, planted faults skipped"
  exit 0
fi

# Plant faults in copies of the RTL and expect the checker to fail each
plant() {
  local name=$1 pattern=$2 replacement=$3
  mkdir -p "$build/$name"
  sed "s/$pattern/$replacement/" "$rtl" > "$build/$name/trace_capture.sv"
  if cmp -s "$rtl" "$build/$name/trace_capture.sv"; then
    echo "run: FAIL fault $name does not apply"
    exit 1
  fi
  build_bench "$name" "$build/$name/trace_capture.sv"
  if play "$name" "${stimuli[@]}"; then
    echo "run: FAIL fault $name was not caught"
    exit 1
  fi
  echo "run: fault $name caught"
}

plant highest_channel_first 'no_later\[i\]\[j\] = !difference\[OrderBits-1\];' 'no_later[i][j] = !difference[OrderBits-1] \&\& difference != 0;'
plant no_owe_after_drop '|| offer_dropped ||' '||'
plant boundary_after_lost_extension 'offer_valid <= offer_stored;' 'offer_valid <= 1'"'"'b1;'
plant refused_not_counted '+ 32'"'"'(queue_refused\[c\])' '+ 32'"'"'(1'"'"'b0)'
plant boundary_lost_at_start 'if (pick_valid \&\& extension_sent) begin' 'if (pick_valid \&\& extension_sent \&\& !capture_start) begin'
plant stale_upper 'pick_upper != offer_upper' '1'"'"'b0'
plant short_order_window 'localparam int OrderBits = 10;' 'localparam int OrderBits = 7;'
plant condition_inverted 'event_condition\[c\], timestamp' '!event_condition[c], timestamp'

echo "run: PASS"
