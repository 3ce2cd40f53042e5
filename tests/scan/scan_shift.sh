#!/usr/bin/env bash
set -u
if [ $# -lt 4 ]; then
  echo "usage: scan_shift.sh OUT_DIR TOP DESCRIPTION NETLIST [NETLIST...]"
  exit 1
fi
here=$(cd "$(dirname "$0")" && pwd)
out=$1
top=$2
description=$3
shift 3
threads=${SIM_THREADS:-3}
cells=${PLATFORM_DIR:?PLATFORM_DIR is not set}/verilog/stdcell
start=$SECONDS

fail() {
  echo "scan shift FAIL ($top): $*"
  exit 1
}

command -v verilator > /dev/null || fail "verilator not found"
[ -s "$description" ] || fail "missing scan chain description $description"
[ -d "$cells" ] || fail "no cell models in $cells"
mkdir -p "$out"
out=$(cd "$out" && pwd)

# NETLISTS
# The kit has behavioural models for its RVT cells only. LVT and SLVT cells
# have the same functions, so they are simulated with the RVT models. Scan
# flops are simulated with the clocked models of tests/models/scan_flops.v.
netlists=()
for netlist in "$@"; do
  [ -s "$netlist" ] || fail "missing netlist $netlist"
  copy=$out/$(basename "$netlist" .v).sim.v
  sed -E -e 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' -e 's/^( *)SDFH(x[1-4])_ASAP7_75t_R /\1SDFH\2_clocked /' \
    "$netlist" > "$copy"
  netlists+=("$copy")
done
models=("$cells"/asap7sc7p5t_*.v "$cells/empty.v" "$here/../models/fakeram.v" "$here/../models/scan_flops.v")

# CHAINS AND PATTERN
# The chains traced in the netlist must be those of the description.
python3 "$here/scan_chains.py" plan --top "$top" --out "$out" --description "$description" \
  $(printf -- '--netlist %s ' "${netlists[@]}") $(printf -- '--models %s ' "${models[@]}") || exit 1

# BUILD
# The lane is verilated once as a block of its own, because its ten copies
# inside the top's scope would multiply the scheduling work. The defines are
# given on the command line, since a block's own run takes no -f file. The
# C++ is compiled without optimization, which saves minutes of build for a
# few seconds of shifting.
# Verilator's makefile for hierarchical blocks names a block's wrapper and
# its makefile as two targets of one rule, so a parallel make verilates the
# block twice at once into the same folder, and a header that one run is
# still writing can be compiled cut short ("unterminated #ifndef" in
# Vdru_lane___024root.h). Verilation therefore runs with one make job and no
# job server of a calling make, and only the compilation runs in parallel.
hierarchy=()
goal=(-f Vscan_tb.mk)
if [ "$top" = dru_top ]; then
  printf '`verilator_config\nhier_block -module "dru_lane"\n' > "$out/lane_block.vlt"
  hierarchy=(--hierarchical "$out/lane_block.vlt")
  goal=(-f Vscan_tb_hier.mk hier_build)
fi
rm -rf "$out/obj"
timeout 1200 env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL verilator --cc --exe --main --timing -Wno-fatal -Wno-lint \
  -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --top-module scan_tb $(cat "$out/build.args") "${hierarchy[@]}" \
  --Mdir "$out/obj" -o scan_tb "$here/scan_tb.sv" "${netlists[@]}" "${models[@]}" > "$out/verilator.log" 2>&1 \
  || { grep -m 10 '%Error' "$out/verilator.log"; fail "netlist does not verilate, see $out/verilator.log"; }
timeout 1200 make -C "$out/obj" -j "$threads" "${goal[@]}" OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 \
  > "$out/compile.log" 2>&1 \
  || { grep -m 10 -i 'error' "$out/compile.log"; fail "netlist does not compile, see $out/compile.log"; }
[ -x "$out/obj/scan_tb" ] || fail "no simulator after the build, see $out/compile.log"
built=$SECONDS

# SHIFT
timeout 600 "$out/obj/scan_tb" $(cat "$out/run.args") > "$out/simulation.log" 2>&1 \
  || { tail -5 "$out/simulation.log"; fail "simulation stopped, see $out/simulation.log"; }
echo "$top: built in $((built - start)) s, shifted in $((SECONDS - built)) s"

python3 "$here/scan_chains.py" check --top "$top" --out "$out"
