# Functions for the probe runs on a copy of the top bench (tests/bench/latency, tests/bench/streams).
# Source this file.

# Verilator build of the bench copy BENCH_SV with the design's RTL at LANES lanes and the models
# that the RTL simulation needs for the kit's SRAMs and clock gate.
# Usage: build_bench ROOT BENCH_SV OBJ_DIR LANES LOG
build_bench() {
  local root=$1 bench=$2 obj=$3 lanes=$4 log=$5
  local sources
  sources=$(cd "$root" && python3 -c '
import json
design = json.load(open("designs/dru_top.json"))
print(" ".join(design["files"]))') || { echo "cannot read $root/designs/dru_top.json"; return 1; }
  rm -rf "$obj"
  mkdir -p "$obj"
  (cd "$root" && timeout 1800 verilator --binary --timing -j 3 --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --x-initial unique --x-assign unique -DLANES_FROM_BENCH -GLANES="$lanes" --top-module dru_tb \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir "$obj" -o bench \
    tests/models/fakeram.v tests/formal/clock_gate_cell.sv $sources "$bench") > "$log" 2>&1 \
    || { grep -m 10 '%Error' "$log"; echo "bench build failed at $lanes lanes, see $log"; return 1; }
}

# Plusargs of a read latency from request edge to return edge: N fixed, or N-M random.
latency_args() {
  if [[ $1 == *-* ]]; then
    echo "+read_latency_low=${1%-*} +read_latency_high=${1#*-}"
  else
    echo "+read_latency=$1"
  fi
}
