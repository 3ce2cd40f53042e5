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
bash flow/handoff_scan.sh "$out" "${SCAN_DIR:-$build/sims/scan}"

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
