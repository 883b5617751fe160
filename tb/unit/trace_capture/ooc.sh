#!/usr/bin/env bash
# Trace capture out of context, seeds 1 to 4
# The bare unit gives the cell counts. The wrapper with registered ports is
# placed too, because nextpnr does not time paths from and to the ports of an
# out-of-context design.
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${BUILD:-$root/build/unit_trace_capture}/ooc
mkdir -p "$out"
export TMPDIR=/tmp

# Synthesize both tops
for top in trace_capture trace_capture_ooc_top; do
  echo "ooc: synthesizing $top"
  mkdir -p "$out/$top"
  yosys -q -l "$out/$top/yosys.log" -p "read_slang $root/rtl/fpga/trace_capture.sv $here/trace_capture_ooc_top.sv --top $top;
    synth_ecp5 -nowidelut -top $top -json $out/$top/netlist.json;
    tee -q -o $out/$top/stat.txt stat"
  grep -E '^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD)$' "$out/$top/stat.txt" | sed "s/^ */ooc: $top /"
done

# Demand that the queues map to distributed RAM
queue_ram=$(awk '$2 == "TRELLIS_DPR16X4" {print $1}' "$out/trace_capture/stat.txt")
if [ "${queue_ram:-0}" -ne 60 ]; then
  echo "ooc: FAIL the event queues give ${queue_ram:-0} TRELLIS_DPR16X4, 60 expected"
  exit 1
fi

# Place and route every seed side by side
echo "ooc: placing and routing seeds 1 to 4 of both tops at 53.33 MHz"
pids=()
for top in trace_capture trace_capture_ooc_top; do
  for seed in 1 2 3 4; do
    run=$out/$top/seed$seed
    mkdir -p "$run"
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --freq 53.33 --seed $seed --threads 1 \
      --json "$out/$top/netlist.json" --write "$run/routed.json" --report "$run/report.json" \
      --log "$run/nextpnr.log" > /dev/null 2>&1 &
    pids+=($!)
  done
done
status=0
for pid in "${pids[@]}"; do wait "$pid" || status=1; done
if [ $status -ne 0 ]; then
  echo "ooc: FAIL a nextpnr run stopped with an error"
  exit 1
fi

python3 "$here/ooc_check.py" "$out"/trace_capture/seed?/report.json "$out"/trace_capture_ooc_top/seed?/report.json

# Feed the checker a report that misses the clock and expect a failure
mkdir -p "$out/fault/seed1"
python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); r["fmax"]["clk_core"]["achieved"] = 53.0; json.dump(r, open(sys.argv[2], "w"))' \
  "$out/trace_capture/seed1/report.json" "$out/fault/seed1/report.json"
if python3 "$here/ooc_check.py" "$out/fault/seed1/report.json" > "$out/fault/check.txt"; then
  echo "ooc: FAIL the checker passed a report at 53.0 MHz"
  exit 1
fi
sed 's/^ooc: /ooc: planted report, /' "$out/fault/check.txt"
echo "ooc: PASS"
