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
start=$SECONDS

fail() {
  echo "bench FAIL at $lanes lanes: $*"
  exit 1
}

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
# Each run must end on BENCH PASS, as the sign-off runs of the bench must.
failed=0
for test in "$@"; do
  log=$out/$test.log
  (cd "$root" && timeout 600 "$out/obj/bench" +verilator+seed+1 +test="$test") > "$log" 2>&1
  status=$?
  grep -e "^$test: " -e '^ERROR' "$log" | head -12
  if [ $status -ne 0 ] || [ "$(grep -v '^- ' "$log" | grep -v '^$' | tail -1)" != "BENCH PASS" ] \
     || grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    echo "$test at $lanes lanes FAILED, see $log"
    failed=1
  else
    echo "$test at $lanes lanes passed"
  fi
done
echo "bench runs at $lanes lanes took $((SECONDS - start)) s"
[ $failed -eq 0 ]
