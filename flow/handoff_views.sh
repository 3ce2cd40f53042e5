#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:?BUILD is not set}
signoff=${SIGNOFF_OUT:-$build/signoff}
out=${HANDOFF:-$build/handoff}
pin_orders=${PIN_ORDER_DIR:-doc/pin_order}
lanes=${LANES:-10}

fail() {
  echo "handoff FAIL: $*" >&2
  exit 1
}

for tool in python3 openroad klayout yosys; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
case $(basename "$out") in
  "" | / | . | ..) fail "HANDOFF=$out is no folder of its own" ;;
esac

# A failed hand-off leaves no folder behind that could pass for a whole one.
work=$(mktemp -d)
trap 'status=$?; rm -rf "$work"; [ $status -eq 0 ] || rm -rf "$out"' EXIT
rm -rf "$out"
mkdir -p "$out"

# VIEWS THAT SIGN-OFF READ OR WROTE
python3 flow/handoff_collect.py gather --build "$build" --signoff "$signoff" --out "$out" --lanes "$lanes"

# TOP GDS WITH THE LANES
klayout -zz -r flow/handoff_gds.py -rd lane="$out/dru_lane.gds" -rd top="$out/dru_top.gds" -rd lanes="$lanes"

# NETLISTS
# The top with the lane module must link on the kit's cells and SRAMs alone,
# and the top by itself on them and the lane's Liberty.
bash flow/handoff_link.sh "$out/dru_top_with_lane.v"
bash flow/handoff_link.sh "$out/dru_top.v" "$out/dru_lane_ss.lib"

# SCAN CHAINS
# Each description is written from the netlists handed off, and its records
# must equal those of the description that the scan shift simulation read.
scan=${SCAN_DIR:-$build/sims/scan}
for level in dru_lane dru_top; do
  netlists=(--netlist "$out/$level.v")
  if [ "$level" = dru_top ]; then
    netlists+=(--netlist "$out/dru_lane.v")
  fi
  description=${level}_scan_chains.txt
  simulated=$scan/${level#dru_}/$description
  python3 tests/scan/scan_chains.py describe --top "$level" --description "$out/$description" "${netlists[@]}" \
    > "$work/scan_$level.log" || fail "cannot describe the scan chains of $level: $(tail -1 "$work/scan_$level.log")"
  [ -f "$simulated" ] || fail "no scan chain description in $simulated; run make scan-shift first"
  if ! cmp -s <(grep -v '^#' "$simulated") <(grep -v '^#' "$out/$description"); then
    diff <(grep -v '^#' "$simulated") <(grep -v '^#' "$out/$description") | head -6 >&2 || true
    fail "$description differs from the description that the scan shift read, $simulated"
  fi
  echo "handoff: $description matches the netlist and $simulated"
done

# PIN ORDER
# The committed pin order must be what the final databases hold.
for level in dru_lane dru_top; do
  committed=$pin_orders/$level.txt
  [ -f "$committed" ] || fail "no pin order $committed"
  INPUT_DB=$build/$level/final/$level.odb PIN_ORDER_FILE=$work/$level.txt \
    openroad -no_splash -exit -threads 1 flow/pin_order.tcl > "$work/pin_order_$level.log" 2>&1 \
    || fail "cannot write the pin order of $level: $(tail -1 "$work/pin_order_$level.log")"
  if ! cmp -s "$committed" "$work/$level.txt"; then
    diff "$committed" "$work/$level.txt" | head -6 >&2 || true
    fail "$committed differs from the pin order of $build/$level/final/$level.odb"
  fi
  cp "$committed" "$out/${level}_pin_order.txt"
  echo "handoff: ${level}_pin_order.txt matches $build/$level/final/$level.odb"
done

# MANIFEST
python3 flow/handoff_collect.py manifest --out "$out"
