#!/usr/bin/env bash
# Synthesize and place the channel alone, out of context
# Usage: ooc.sh RUN_NAME [TABLE_DEPTH TRIGGER_CONDITIONS [TOP]]
# TOP channel_ooc_top registers the ports, so that the paths from them are timed too.
# BUILD names the folder of the runs, and SEED the placer seed (nextpnr's own default when unset).
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
name=${1:?give a run name}
depth=${2:-280}
conditions=${3:-2}
top=${4:-awg_channel}
out=${BUILD:-$root/build/channel/ooc}/$name
seed_option=${SEED:+--seed $SEED}
mkdir -p "$out"
export TMPDIR=/tmp

sources="$root/rtl/core/awg_pkg.sv $root/rtl/core/secded_pkg.sv $root/rtl/core/awg_channel_pkg.sv
  $root/rtl/core/secded_encoder.sv $root/rtl/core/secded_decoder.sv
  $root/rtl/fpga/sram_1rw.sv $root/rtl/fpga/sram_2p.sv
  $root/rtl/core/awg_channel_commit.sv $root/rtl/core/awg_channel_sequencer.sv
  $root/rtl/core/awg_channel_funnel.sv $root/rtl/core/awg_channel.sv
  $root/tb/unit/channel/channel_ooc_top.sv"

echo "ooc: synthesizing $top, TableDepth $depth, TriggerConditions $conditions"
yosys -q -l "$out/yosys.log" -p "read_slang $(echo $sources) --top $top \
  -G TableDepth=$depth -G TriggerConditions=$conditions;
  synth_ecp5 -nowidelut -top $top -json $out/netlist.json;
  tee -q -o $out/stat.txt stat"
grep -E '^ +[0-9]+ +(LUT4|TRELLIS_FF|DP16KD|CCU2C)$' "$out/stat.txt" | sed 's/^ */ooc: /'

echo "ooc: placing and routing at 53.3 MHz ${SEED:+with seed $SEED}"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --freq 53.3 --threads 1 $seed_option \
  --json "$out/netlist.json" --write "$out/routed.json" --report "$out/report.json" \
  --log "$out/nextpnr.log" > /dev/null 2>&1
grep -E "Max frequency for clock" "$out/nextpnr.log" | tail -1 | sed 's/^Info: */ooc: /'
grep -E "TRELLIS_COMB:|TRELLIS_FF:|DP16KD:" "$out/nextpnr.log" | sed 's/^Info: *\t*/ooc: /'
