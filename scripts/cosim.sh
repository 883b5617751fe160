#!/usr/bin/env bash
# Co-simulation in several processes
# Usage: bash scripts/cosim.sh PROCESSES LOG_FOLDER, with COSIM_BUILD and COSIM_FULL passed on to the tests
set -u -o pipefail
cd "$(dirname "$0")/.."

processes=${1:?give the number of processes}
logs=${2:?give the log folder}
build=${COSIM_BUILD:-build/cosim}
mkdir -p "$logs"
status=0

# Build the harness once, then let the processes claim its tests in turn
echo "cosim: building the harness into $build/model"
if ! python3 tb/cosim/build.py --output "$build/model"; then
  echo "0 passed, 1 failed"
  exit 1
fi
rm -rf "$build/claims"

# Hand out the files with the longest tests (the planted builds) first, then every other test file, so that
# no long test is claimed last while the other processes stand idle
first="tests/cosim/test_selftest.py tests/cosim/test_check.py"
files=()
for file in $first; do
  [ -f "$file" ] && files+=("$file")
done
while read -r file; do
  case " $first " in
    *" $file "*) ;;
    *) files+=("$file") ;;
  esac
done < <(find tests/cosim -name 'test_*.py' -o -name '*_test.py' | sort)

declare -A process
for number in $(seq "$processes"); do
  COSIM_CLAIMS=$build/claims python3 -m pytest -v -p no:cacheprovider "${files[@]}" > "$logs/cosim_$number.log" 2>&1 &
  process[$number]=$!
done

# Show each process's log and add up their summaries
tally=()
for number in $(seq "$processes"); do
  wait "${process[$number]}"
  rc=$?
  echo
  echo "cosim: process $number of $processes, exit $rc"
  cat "$logs/cosim_$number.log"
  [ -z "$(tail -c 1 "$logs/cosim_$number.log")" ] || echo
  line=$(grep -E '^=+ .* in [0-9.]+s' "$logs/cosim_$number.log" | tail -1)

  # Count a process that crashed or ended without its summary as one failure
  if [ -z "$line" ] || [ "$rc" -gt 1 ]; then
    echo "cosim: FAIL process $number exited $rc, summary '${line:-none}'"
    tally+=("1 failed")
    status=1
  else
    tally+=("$line")
    [ "$rc" -eq 0 ] || status=1
  fi
done
printf '%s\n' "${tally[@]}" | awk '
  { for (i = 2; i <= NF; i++) { if ($i ~ /^passed/) p += $(i - 1); if ($i ~ /^(failed|errors?)/) f += $(i - 1) } }
  END { printf "%d passed, %d failed\n", p, f }'
exit "$status"
