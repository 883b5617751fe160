#!/usr/bin/env bash
# Protocol model checks
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${FORMAL_OUT:-$root/build/formal}
limit=300
failures=0

for tool in rumur gcc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done
mkdir -p "$out"

# Build one verifier from a model file
build() {
  local name=$1 model=$2
  shift 2
  echo "[$name] generating and compiling"
  rumur --quiet "$@" "$model" --output "$out/$name.c" || return 1
  gcc -std=gnu11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread || return 1
}

# Run a verifier under the time limit and keep its log
verify() {
  local name=$1 start rc ms
  echo "[$name] checking (limit ${limit}s)"
  start=$(date +%s%N)
  timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
  rc=$?
  ms=$((($(date +%s%N) - start) / 1000000))
  printf '[%s] exit %d after %d.%03d s\n' "$name" "$rc" $((ms / 1000)) $((ms % 1000))
  return "$rc"
}

# Demand a full pass, on FORMAL_THREADS threads (0 takes every core)
threads=${FORMAL_THREADS:-0}
check_pass() {
  local name=$1 model=$2 rc
  if ! build "$name" "$model" --threads "$threads"; then
    echo "FAIL: [$name] did not build"
    failures=$((failures + 1))
    return
  fi
  verify "$name"
  rc=$?
  if [ "$rc" -eq 124 ]; then
    echo "FAIL: [$name] timed out"
    failures=$((failures + 1))
  elif [ "$rc" -ne 0 ] || ! grep -q "No error found" "$out/$name.log"; then
    echo "FAIL: [$name] did not pass, see $out/$name.log"
    grep -E "failed|violated|deadlock" "$out/$name.log" | head -5
    failures=$((failures + 1))
  else
    echo "PASS: [$name] $(grep -E '^\s+[0-9]+ states' "$out/$name.log" | sed 's/^\s*//')"
  fi
}

# Write a copy of a model with some constants changed
configure() {
  local model=$1 copy=$2 changes=$3
  shift 3
  sed -E "$@" "$model" > "$copy"
  if [ "$(diff "$model" "$copy" | grep -c '^>')" -ne "$changes" ]; then
    echo "FAIL: $copy does not differ from $model in $changes lines"
    failures=$((failures + 1))
    return 1
  fi
}

# Turn one fault switch on and demand the expected counterexample
check_fault() {
  local base=$1 model=$2 switch=$3 expect=$4 name rc
  name=${base}_$(echo "$switch" | tr 'A-Z' 'a-z')
  configure "$model" "$out/$name.m" 1 "s/^(  $switch +): false;/\1: true;/" || return

  # Run single-threaded so that the trace is the shortest one
  if ! build "$name" "$out/$name.m" --threads 1; then
    echo "FAIL: [$name] did not build"
    failures=$((failures + 1))
    return
  fi
  verify "$name"
  rc=$?
  if [ "$rc" -eq 124 ]; then
    echo "FAIL: [$name] timed out"
    failures=$((failures + 1))
  elif [ "$rc" -eq 1 ] && grep -q "error(s) found" "$out/$name.log" &&
       grep -qF "$expect" "$out/$name.log"; then
    echo "PASS: [$name] caught: $expect"
  else
    echo "FAIL: [$name] fault not caught as expected ($expect), see $out/$name.log"
    failures=$((failures + 1))
  fi
}

# Register transaction across clk_usb and clk_core
reg=$root/formal/reg_crossing.m
check_pass reg_crossing "$reg"
check_fault reg_crossing "$reg" FAULT_R5_USB "request with no access outstanding"
check_fault reg_crossing "$reg" FAULT_R5_CORE "access accepted while the core end is in reset"
check_fault reg_crossing "$reg" FAULT_R6 'liveness property "usb domain leaves reset" violated'
check_fault reg_crossing "$reg" FAULT_NO_FENCE "acknowledge for another access"
check_fault reg_crossing "$reg" FAULT_LATE_ACK_TAKEN 'invariant "response bundle held while the toggle is in flight" failed'

# Trace ring, pointers with content-free records
ring=$root/formal/trace_ring.m
check_pass trace_ring "$ring"
check_fault trace_ring "$ring" FAULT_R5_UPLOAD "upload entry read while empty"
check_fault trace_ring "$ring" FAULT_R5_HRAM 'invariant "pointers in order" failed'
check_fault trace_ring "$ring" FAULT_RP_NO_CHECK "read pointer moved past the written records"
check_fault trace_ring "$ring" FAULT_RP_CHECK_IN_CORE "read pointer moved past the written records"
check_fault trace_ring "$ring" FAULT_EARLY_PUBLISH 'invariant "every record between the pointers is current" failed'
check_fault trace_ring "$ring" FAULT_NO_REWIND "record out of order"
check_fault trace_ring "$ring" FAULT_PATTERN_AT_ZERO 'invariant "every record between the pointers is current" failed'
check_fault trace_ring "$ring" FAULT_RETRAIN_NO_ROOM 'invariant "every record between the pointers is current" failed'
check_fault trace_ring "$ring" FAULT_RETRAIN_NO_PAUSE 'invariant "every record between the pointers is current" failed'
check_fault trace_ring "$ring" FAULT_RETRAIN_NO_DRAIN "record out of order"
check_fault trace_ring "$ring" FAULT_STATUS_LATE "result of an earlier training taken as the retrain's"
check_fault trace_ring "$ring" FAULT_NO_RETRAIN_WANTED "retrain refused again after the host made room"
check_fault trace_ring "$ring" FAULT_RETRAIN_NO_COUNT "one retrain write started two trainings"
check_fault trace_ring "$ring" FAULT_RETRAIN_NO_HOLD "record FIFO overflow in a training below a full ring"
check_fault trace_ring "$ring" FAULT_HOLD_NO_RESERVE 'invariant "every record between the pointers is current" failed'
check_fault trace_ring "$ring" FAULT_FAILED_NO_RESERVE "retrain refused for room after a failed training"

# Trace ring, two slots with timestamp fields
dating=$out/trace_ring_dating.m
if configure "$ring" "$dating" 2 -e "s/^(  DATING +): false;/\1: true;/" -e "s/^(  SLOTS +): 4;/\1: 2;/"; then
  check_pass trace_ring_dating "$dating"
  check_fault trace_ring_dating "$dating" FAULT_NO_RESET_EXT "record with no timestamp extension"
  check_fault trace_ring_dating "$dating" FAULT_EXT_NOT_PENDING "record with no timestamp extension"
  check_fault trace_ring_dating "$dating" FAULT_REFUSAL_AS_RESET "record with no timestamp extension"
fi

if [ "$failures" -ne 0 ]; then
  echo "model checks: $failures failed"
  exit 1
fi
echo "model checks: all passed"
