#!/usr/bin/env bash
set -u
if [ $# -ne 2 ]; then
  echo "usage: handoff_scan.sh HANDOFF_DIR SCAN_DIR"
  exit 1
fi
out=$1
scan=$2

fail() {
  echo "handoff FAIL: $*" >&2
  exit 1
}

# Each description is written from the netlists handed off, and its records
# must equal those of the description that the scan shift simulation read.
for level in dru_lane dru_top; do
  netlists=(--netlist "$out/$level.v")
  if [ "$level" = dru_top ]; then
    netlists+=(--netlist "$out/dru_lane.v")
  fi
  description=${level}_scan_chains.txt
  simulated=$scan/${level#dru_}/$description
  log=$(python3 tests/scan/scan_chains.py describe --top "$level" --description "$out/$description" "${netlists[@]}") \
    || fail "cannot describe the scan chains of $level: $(tail -1 <<< "$log")"
  [ -f "$simulated" ] || fail "no scan chain description in $simulated; run make scan-shift first"
  if ! cmp -s <(grep -v '^#' "$simulated") <(grep -v '^#' "$out/$description"); then
    diff <(grep -v '^#' "$simulated") <(grep -v '^#' "$out/$description") | head -6 >&2
    fail "$description differs from the description that the scan shift read, $simulated"
  fi
  echo "handoff: $description matches the netlist and $simulated"
done
