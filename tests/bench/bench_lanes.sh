#!/usr/bin/env bash
set -u
if [ $# -lt 3 ]; then
  echo "usage: bench_lanes.sh OUT_DIR LANES TEST [TEST...]"
  exit 1
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$1
lanes=$2
shift 2
threads=${SIM_THREADS:-3}
misses=${RATE_MISSES:-$root/tests/bench/rate_misses.txt}
start=$SECONDS

fail() {
  echo "bench FAIL at $lanes lanes: $*"
  exit 1
}

# EXPECTED MISSES
# Each line of the list is a lane count, a run and a reason with its figure. A listed run
# that fails only on its rate bound is reported as a miss and passes the step. Every line
# must parse before anything is built, so a broken list cannot pass a run by accident.
[ -r "$misses" ] || fail "cannot read the list of expected misses $misses"
declare -A listed
number=0
while IFS= read -r line || [ -n "$line" ]; do
  number=$((number + 1))
  [ -z "${line//[[:space:]]/}" ] && continue
  if ! [[ $line =~ ^(1[0246])[[:space:]]+([a-z_]+)[[:space:]]+(.*[0-9].*)$ ]]; then
    fail "$misses line $number does not read as 'LANES TEST reason with figure' (LANES even, 10 to 16): $line"
  fi
  key="${BASH_REMATCH[1]} ${BASH_REMATCH[2]}"
  [ -r "$root/tests/cases/top_${BASH_REMATCH[2]}.hex" ] \
    || fail "$misses line $number names run ${BASH_REMATCH[2]}, which has no case"
  [ -z "${listed[$key]:-}" ] || fail "$misses line $number lists $key a second time"
  listed[$key]=${BASH_REMATCH[3]}
done < "$misses"

command -v verilator > /dev/null || fail "verilator not found"
mkdir -p "$out"
out=$(cd "$out" && pwd)

# SOURCES
# The design's own list, with the models that the RTL simulation needs for the
# kit's SRAMs and clock gate.
sources=$(cd "$root" && python3 -c '
import json
design = json.load(open("designs/dru_top.json"))
print(" ".join(design["files"] + design["bench"]["files"]))') || fail "cannot read designs/dru_top.json"
models=("$root/tests/models/fakeram.v" "$root/tests/formal/clock_gate_cell.sv")

# BUILD
rm -rf "$out/obj"
(cd "$root" && timeout 1200 verilator --binary --timing -j "$threads" --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --x-initial unique --x-assign unique -DLANES_FROM_BENCH -GLANES="$lanes" --top-module dru_tb \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir "$out/obj" -o bench \
  "${models[@]}" $sources) > "$out/verilator.log" 2>&1 \
  || { grep -m 10 '%Error' "$out/verilator.log"; fail "bench does not build, see $out/verilator.log"; }
echo "bench built at $lanes lanes in $((SECONDS - start)) s"

# RUNS
# Each run must end on BENCH PASS, as the sign-off runs of the bench must. A failing run is a
# listed miss only when it ran to its end and every error it reports is its rate bound.
failed=0
for test in "$@"; do
  log=$out/$test.log
  (cd "$root" && timeout 600 "$out/obj/bench" +verilator+seed+1 +test="$test") > "$log" 2>&1
  status=$?
  grep -e "^$test: " -e '^ERROR' "$log" | head -12
  last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -1)
  errors=$(grep -c '^ERROR' "$log")
  bound_errors=$(grep -c -E "^ERROR core cycle [0-9]+: $test: [0-9]+ cycles for [0-9]+ [a-z ]+, more than " "$log")
  reason=${listed["$lanes $test"]:-}
  if grep -q '%Error' "$log" || [ $status -ne 0 ]; then
    echo "$test at $lanes lanes FAILED with status $status, see $log"
    failed=1
  elif [ "$last" = "BENCH PASS" ] && [ "$errors" -eq 0 ] && ! grep -q "BENCH FAIL" "$log"; then
    if [ -n "$reason" ]; then
      echo "$test at $lanes lanes passed but is listed as a miss in $misses, so the line is stale: $reason"
      failed=1
    else
      echo "$test at $lanes lanes passed"
    fi
  elif [ -n "$reason" ] && [ "$last" = "BENCH FAIL ($errors errors)" ] && [ "$errors" -gt 0 ] \
       && [ "$bound_errors" -eq "$errors" ]; then
    echo "MISS (listed): $(grep -m 1 "^$test: .* cycles allowed" "$log") (listed: $reason)"
  elif [ -n "$reason" ]; then
    echo "$test at $lanes lanes FAILED beyond its listed miss, see $log"
    failed=1
  else
    echo "$test at $lanes lanes FAILED, see $log"
    failed=1
  fi
done
echo "bench runs at $lanes lanes took $((SECONDS - start)) s"
[ $failed -eq 0 ]
