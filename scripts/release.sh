#!/usr/bin/env bash
# Full-size release runs
set -u -o pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

commit=$(git rev-parse --short=10 HEAD)
work=$root/build/release/$commit
records=$root/runs/release_$commit
seeds="1 2 3 4"
results=()
failed=0

# Note a result line and count failures
result() {
  results+=("| $1 | $2 | $3 |")
  echo "release: $1: $2 ($3)"
  if [ "$2" != "pass" ]; then
    failed=$((failed + 1))
  fi
}

if [ -n "$(git status --porcelain --untracked-files=no)" ]; then
  echo "release: the work tree has uncommitted changes, they are not part of this run"
fi

# Clone the committed tree
echo "release: cloning $commit into $work"
rm -rf "$work"
git clone --quiet "$root" "$work"
mkdir -p "$records"

# Give the lines of a log that match a pattern as one note, without build paths
note_of() {
  grep -E "$2" "$1" | sed -E -e "s|$work/||g" -e 's/^(synth|lpf|utilization|report|coverage|tools): //' -e 's/^Info:[[:space:]]*//' \
    | tr -s ' \t' ' ' | awk '!seen[$0]++' | paste -sd ';' | sed -e 's/;/; /g' -e 's/ *| */ /g' -e 's/^ //'
}

# Note for a failed step: the matching lines, or the last line of its log when none match
fail_note() {
  local note
  note=$(note_of "$1" "$2" | cut -c1-300)
  if [ -z "$note" ]; then
    note="no matching line; last line of the log: $(grep -v '^[[:space:]]*$' "$1" | tail -1 | sed -E "s|$work/||g" | cut -c1-200)"
  fi
  echo "$note"
}

# Check the tools and the Python packages that the steps below use, and install rumur where this
# machine allows it, so that a missing one is named here rather than seen only as a failing step
if bash "$root/scripts/check_tools.sh" release > "$work/prerequisites.log" 2>&1; then
  result prerequisites pass "$(grep -c '^tools: found' "$work/prerequisites.log") found: $(grep '^tools: found' "$work/prerequisites.log" \
    | sed -E -e 's/^tools: found (Python package )?//' -e 's/ at .*//' | paste -sd ',' | sed 's/,/, /g')"
else
  result prerequisites fail "$(fail_note "$work/prerequisites.log" '^tools: (missing|install)')"
fi

# Run both protocol models and every fault switch before the routing loads the machine, because each
# verifier must finish within its five-minute limit
echo "release: protocol models"
log=$work/model.log
limit=1200
start=$SECONDS
if env -u FORMAL_OUT timeout "$limit" make -s --no-print-directory -C "$work" model > "$log" 2>&1; then
  problems=()
  switches=0
  models=0
  for model in "$work"/formal/*.m; do
    base=$(basename "$model" .m)
    models=$((models + 1))
    grep -qE "^PASS: \[$base\] [0-9]+ states" "$log" || problems+=("$base has no pass line")

    # Demand a caught line for every switch that the model declares, so that a new switch cannot
    # be left out of the runner
    for switch in $(grep -oE '^ +FAULT_[A-Z0-9_]+ *: *false;' "$model" | awk '{print $1}'); do
      switches=$((switches + 1))
      grep -qE "^PASS: \[$base(_[a-z]+)?_$(echo "$switch" | tr 'A-Z' 'a-z')\] caught" "$log" ||
        problems+=("$switch of $base not caught")
    done
  done
  if [ "$models" -eq 0 ] || [ "$switches" -eq 0 ]; then
    problems+=("no model or no fault switch in formal/")
  fi
  if [ ${#problems[@]} -eq 0 ]; then
    passes=$(grep -E '^PASS: \[[a-z_]+\] [0-9]+ states' "$log" | sed -E 's/^PASS: \[([a-z_]+)\] ([0-9]+ states).*/\1 \2/' \
      | paste -sd ';' | sed 's/;/, /g')
    result "protocol models" pass "$passes; $switches of $switches fault switches caught; $((SECONDS - start)) s"
  else
    result "protocol models" fail "$(IFS=,; echo "${problems[*]}" | sed 's/,/, /g')"
  fi
else
  rc=$?
  if [ "$rc" -eq 124 ]; then
    result "protocol models" fail "make model stopped after $limit s at $(grep -E '^\[[a-z_]+\] ' "$log" | tail -1)"
  else
    result "protocol models" fail "$(grep -E '^model checks: ' "$log" | sed 's/$/; /')$(fail_note "$log" '^FAIL')"
  fi
fi

# Synthesize, check the pins and pack once
declare -A patterns=(
  [synth]='^synth: [0-9]+ '
  [utilization]='^utilization: [0-9]+ instances'
  [lpf]='^lpf: [0-9]+ (port bits checked|clocks checked|errors)'
  [pack]='^Info:[[:space:]]+(TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D|TRELLIS_IO):'
)
for stage in synth utilization lpf pack; do
  log="$work/$stage.log"
  if make -s --no-print-directory -C "$work" "$stage" > "$log" 2>&1; then
    note=$(note_of "$log" "${patterns[$stage]}")
    if [ "$stage" = utilization ]; then
      note="$note; $(grep -E '^\| Total ' "$work/build/flow/utilization/units.md" \
        | awk -F'|' '{gsub(/ /, ""); printf "total %s LUT, %s FF, %s EBR, %s MULT18X18D", $4, $5, $7, $9}')"
    fi
    result "$stage" pass "$note"
  else
    result "$stage" fail "$(fail_note "$log" 'FAIL|ERROR|Error')"
  fi
done

if [ -f "$work/build/flow/utilization/units.md" ]; then
  cp "$work/build/flow/utilization/units.md" "$records/utilization.md"
fi

# Route the seeds side by side in the background, since nextpnr places and routes on one core
declare -A pids
for seed in $seeds; do
  echo "release: routing seed $seed"
  make -s --no-print-directory -C "$work" pnr SEED="$seed" > "$work/pnr_seed$seed.log" 2>&1 &
  pids[$seed]=$!
done

# Run the testbench at full length, for coverage and in four-state simulation meanwhile, on the cores
# that the routing leaves
for run in "full-length run:--full" "line coverage:--coverage" "four-state run:--icarus"; do
  name=${run%%:*}
  log="$work/tb_${name// /_}.log"
  echo "release: testbench $name"
  if (cd "$work" && bash tb/run.sh --jobs 11 "${run#*:}") > "$log" 2>&1; then
    result "testbench $name" pass "$(note_of "$log" '^coverage: [0-9]+ of|^four-state: [0-9]+ samples|^[0-9]+ passed, [0-9]+ failed$')"
  else
    result "testbench $name" fail "$(fail_note "$log" '^coverage: FAIL|^FAIL |^[0-9]+ passed, [0-9]+ failed$')"
  fi
done

# Keep the rate lines of the full-length run and the coverage figures
grep -E "^  rate_[a-z0-9_]+: RATE " "$work/tb_full-length_run.log" > "$records/rates.txt"
if [ "$(grep -c ': RATE dac:' "$records/rates.txt")" -eq 3 ]; then
  result "rate lines" pass "$(wc -l < "$records/rates.txt") lines in rates.txt"
else
  result "rate lines" fail "the three rate cases did not all print their DAC rate"
fi
if [ -f "$work/build/tb/coverage/rtl_lines.txt" ]; then
  cp "$work/build/tb/coverage/rtl_lines.txt" "$records/coverage.txt"
fi

# Sweep the read capture training over the insertion delays of the HyperRAM unit bench
echo "release: HyperRAM training sweep"
if make -s --no-print-directory -C "$work/tb/unit/hram" training_sweep > "$work/training_sweep.log" 2>&1; then
  result "HyperRAM training sweep" pass "$(note_of "$work/training_sweep.log" '^training: [0-9]+ passed')"
else
  result "HyperRAM training sweep" fail "$(fail_note "$work/training_sweep.log" 'FAIL|^training: [0-9]+ passed')"
fi

# Run the smoke case on the synthesized netlist
echo "release: netlist smoke test"
if (cd "$work" && bash scripts/netlist_smoke.sh) > "$work/netlist_smoke.log" 2>&1; then
  result "netlist smoke test" pass "$(note_of "$work/netlist_smoke.log" '^[0-9]+ passed, [0-9]+ failed$')"
else
  result "netlist smoke test" fail "$(fail_note "$work/netlist_smoke.log" 'FAIL|^[0-9]+ passed, [0-9]+ failed$')"
fi

# Run the host library against the top level at full window length, and measure its trace drain rate
echo "release: co-simulation"
if (cd "$work" && COSIM_FULL=1 bash scripts/cosim.sh 4 "$work/cosim_logs") > "$work/cosim.log" 2>&1; then
  result "co-simulation" pass "$(note_of "$work/cosim.log" '^[0-9]+ passed, [0-9]+ failed$')"
else
  result "co-simulation" fail "$(fail_note "$work/cosim.log" '^FAILED|^[0-9]+ passed, [0-9]+ failed$')"
fi
echo "release: trace drain rate through the host library"
if (cd "$work" && python3 tests/cosim/drain_rate.py --cycles 120000 --report "$records/drain_rate.md") \
    > "$work/drain_rate.log" 2>&1; then
  result "trace drain rate" pass "$(grep -E '^\| (one byte|[0-9]+ MB/s)' "$records/drain_rate.md" \
    | awk -F'|' '{printf "%s: %s records, %s while playing, %s of 40 MB/s; ", $2, $3, $4, $6}' | tr -s ' ')"
else
  result "trace drain rate" fail "$(fail_note "$work/drain_rate.log" 'FAIL|Error')"
fi

# Collect the routed seeds
for seed in $seeds; do
  log="$work/pnr_seed$seed.log"
  if wait "${pids[$seed]}"; then
    clocks=$(grep -E '^report: \| [^|]+ \| [0-9]+ \| [0-9.]+ \|' "$log" \
      | awk -F'|' '{gsub(/ /, "", $2); gsub(/ /, "", $4); printf "%s %s, ", $2, $4}' | sed 's/, $//')
    checks=$(note_of "$log" '^(shell_timing|hram_timing|io_registers): [0-9]+ passed')
    routed=$work/build/flow/pnr/${PLACER:-static}_seed$seed
    txe=$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("TXE# legs %s to %s ns to %d registers, %d failures" % (d["shortest"], d["longest"], len(d["endpoints"]), len(d["failures"])))' \
      "$routed/usb_route_delays.json" 2>&1 | tail -1)
    hold=$(grep -E '^Hold: ' "$routed/records/"*_timing.md 2>/dev/null | head -1 | sed 's/^Hold: //')
    bitstream=$(stat -c %s "$work/build/flow/pnr/${PLACER:-static}_seed$seed/awg_top.bit" 2>/dev/null || echo 0)
    result "pnr seed $seed" pass "fmax MHz: $clocks; ${hold:-no hold line in the timing record}; $checks; $txe; bitstream $bitstream bytes"
  else
    result "pnr seed $seed" fail "$(fail_note "$log" 'FAIL|ERROR|Error')"
  fi
  folder=$work/build/flow/pnr/${PLACER:-static}_seed$seed/records
  if [ -d "$folder" ]; then
    cp "$folder/"*.md "$records/"
  fi
done

# Write the summary
{
  echo "# Release run of $commit"
  echo
  echo "| Step | Result | Note |"
  echo "|---|---|---|"
  printf '%s\n' "${results[@]}"
  echo
  echo "The run took $((SECONDS / 60)) min $((SECONDS % 60)) s from its start to this summary."
} > "$records/summary.md"
echo "release: records in ${records#$root/}"
echo "release: $failed steps failed or not run"
[ "$failed" -eq 0 ]
