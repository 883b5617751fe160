#!/usr/bin/env bash
# Shell build: synthesis, packing, place and route, routed-delay check
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/shell
seed=${SEED:-1}
placer=${PLACER:-static}
device="--85k --package CABGA756 --speed 8"
mkdir -p "$build/synth" "$build/pack" "$build/pnr"
cd "$root"

echo "shell_pnr: checking the pin plan and writing the LPF"
python3 scripts/gen_lpf.py --output "$build/awg.lpf"
cmp -s "$build/awg.lpf" constraints/awg.lpf || { echo "shell_pnr: FAIL constraints/awg.lpf is not the generated one"; exit 1; }

# Use the subsystem stand-in until the real one is in the file list, or with SHELL_STUB=1
# The stand-in has no channel block RAM or multipliers, so the floorplan, which
# checks their counts, is passed only with the real subsystem.
ls rtl/fpga/*.sv > "$build/synth/files.f"
placement="--pre-place constraints/shell_place.py"
if [ "${SHELL_STUB:-0}" != 1 ] && grep -q '^rtl/core/awg_subsystem.sv' rtl/core/files.f; then
  grep -v '^//' rtl/core/files.f | grep . >> "$build/synth/files.f"
  placement="$placement --pre-place constraints/floorplan.py"
else
  echo "shell_pnr: using the subsystem stand-in tb/shell/awg_subsystem_stub.sv"
  echo tb/shell/awg_subsystem_stub.sv >> "$build/synth/files.f"
fi

echo "shell_pnr: synthesis, log in $build/synth/yosys.log"
yosys -q -l "$build/synth/yosys.log" -p "read_slang -v $(yosys-config --datdir)/lattice/cells_bb_ecp5.v \
  -v rtl/fpga/io_cells_bb.v -f $build/synth/files.f --top awg_top; synth_ecp5 -nowidelut -top awg_top -json $build/synth/awg_top.json; \
  tee -q -o $build/synth/stat.txt stat" > /dev/null
grep -E '^ +[0-9]+ +(LUT4|TRELLIS_FF|ODDR71B|EHXPLLL|CLKDIVF|ECLKSYNCB|ECLKBRIDGECS|DCCA)$' "$build/synth/stat.txt"

echo "shell_pnr: LPF against the netlist ports"
python3 scripts/check_lpf.py --netlist "$build/synth/awg_top.json"

echo "shell_pnr: packing"
nextpnr-ecp5 $device --lpf constraints/awg.lpf --json "$build/synth/awg_top.json" --pack-only \
  --log "$build/pack/pack.log" > /dev/null 2>&1

echo "shell_pnr: place and route, $placer placer, seed $seed"
nextpnr-ecp5 $device --lpf constraints/awg.lpf --json "$build/synth/awg_top.json" --placer "$placer" --seed "$seed" --threads 1 \
  $placement --write "$build/pnr/routed.json" --report "$build/pnr/report.json" --detailed-timing-report \
  --textcfg "$build/pnr/awg_top.config" --log "$build/pnr/nextpnr.log" > "$build/pnr/stdout.log" 2>&1
grep -E '^(shell_place|floorplan)' "$build/pnr/stdout.log"
ecppack --compress "$build/pnr/awg_top.config" "$build/pnr/awg_top.bit"
grep -E 'placed PLL|Promoted|constraining clock net' "$build/pack/pack.log" | sed 's/^Info: */  /'

echo "shell_pnr: routed delays of the shell crossings"
python3 scripts/check_shell_timing.py --report "$build/pnr/report.json" --log "$build/pnr/nextpnr.log"
