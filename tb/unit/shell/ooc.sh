#!/usr/bin/env bash
# Shell registers with the window capture, out of context at 53.33 MHz
# Usage: ooc.sh [SEED ...], seeds 1 to 4 by default, run side by side
set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=$root/build/unit_shell/ooc
seeds=${*:-1 2 3 4}
export TMPDIR=/tmp
mkdir -p "$out"
failed=0

# Synthesize once for every seed
echo "ooc: synthesizing shell_registers, log in $out/yosys.log"
yosys -q -l "$out/yosys.log" -p "read_slang $root/rtl/fpga/sram_2p.sv $root/rtl/fpga/window_capture.sv \
  $root/rtl/fpga/shell_registers.sv --top shell_registers;
  synth_ecp5 -nowidelut -top shell_registers -json $out/shell_registers.json;
  tee -q -o $out/stat.txt stat" || { echo "ooc: FAIL synthesis"; exit 1; }
grep -E '^ +[0-9]+ +(LUT4|TRELLIS_FF|DP16KD|CCU2C)$' "$out/stat.txt" | sed 's/^ */ooc: /'

# Demand the window buffer in 16 blocks
check_blocks() {
  local blocks
  blocks=$(awk '$2 == "DP16KD" { print $1 }' "$1" | tail -1)
  if [ "${blocks:-0}" -eq 16 ]; then
    echo "ooc: PASS window buffer in 16 DP16KD"
  else
    echo "ooc: FAIL window buffer in ${blocks:-no} DP16KD, 16 expected"
    return 1
  fi
}

check_blocks "$out/stat.txt" || failed=$((failed + 1))
sed -E 's/^( +)16( +DP16KD)$/\132\2/' "$out/stat.txt" > "$out/stat_fault.txt"
if check_blocks "$out/stat_fault.txt" > /dev/null; then
  echo "ooc: FAIL the block check passed a count of 32"
  failed=$((failed + 1))
else
  echo "ooc: the block check fails a count of 32 as it must"
fi

# Place and route the seeds side by side
for seed in $seeds; do
  mkdir -p "$out/seed$seed"
  echo "ooc: seed $seed, log in $out/seed$seed/nextpnr.log"
  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 53.33 --placer static --seed "$seed" --threads 1 \
    --json "$out/shell_registers.json" --write "$out/seed$seed/routed.json" --report "$out/seed$seed/report.json" \
    --log "$out/seed$seed/nextpnr.log" > /dev/null 2>&1 &
done
wait

# Check clk_core on every seed
for seed in $seeds; do
  if "$here/ooc_check.py" "$out/seed$seed/report.json"; then
    grep -E "Max frequency for clock|Max delay" "$out/seed$seed/nextpnr.log" | tail -1 | sed "s/^Info: */ooc: seed $seed /"
  else
    failed=$((failed + 1))
  fi
done

# Feed the checker a report whose clock misses and expect a failure
python3 -c "import json, sys; r = json.load(open(sys.argv[1])); [f.update(achieved=53.0) for f in r['fmax'].values()]; \
  json.dump(r, open(sys.argv[2], 'w'))" "$out/seed${seeds%% *}/report.json" "$out/report_fault.json"
if "$here/ooc_check.py" "$out/report_fault.json" > "$out/report_fault.log"; then
  echo "ooc: FAIL the checker passed a report at 53.0 MHz"
  failed=$((failed + 1))
else
  echo "ooc: the checker fails a report at 53.0 MHz as it must"
fi

echo "ooc: $failed failures"
[ "$failed" -eq 0 ]
