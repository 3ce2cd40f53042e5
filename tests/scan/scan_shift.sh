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
hierarchy=()
if [ "$top" = dru_top ]; then
  printf '`verilator_config\nhier_block -module "dru_lane"\n' > "$out/lane_block.vlt"
  hierarchy=(--hierarchical "$out/lane_block.vlt")
fi
rm -rf "$out/obj"
timeout 1200 verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  --top-module scan_tb $(cat "$out/build.args") "${hierarchy[@]}" \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --Mdir "$out/obj" -o scan_tb \
  "$here/scan_tb.sv" "${netlists[@]}" "${models[@]}" > "$out/verilator.log" 2>&1 \
  || { grep -m 10 '%Error' "$out/verilator.log"; fail "netlist does not build, see $out/verilator.log"; }
built=$SECONDS

# SHIFT
timeout 600 "$out/obj/scan_tb" $(cat "$out/run.args") > "$out/simulation.log" 2>&1 \
  || { tail -5 "$out/simulation.log"; fail "simulation stopped, see $out/simulation.log"; }
echo "$top: built in $((built - start)) s, shifted in $((SECONDS - built)) s"

python3 "$here/scan_chains.py" check --top "$top" --out "$out"
