#!/usr/bin/env bash
# The ecc run of the top bench must fail on a dispatch that sends the ECC error of an uncompressed
# source's later piece to the tile table of the other row as well. Each fault is one line of
# rtl/dru_dispatch.sv, changed in a copy of the sources; the run must end on BENCH FAIL with a good
# tile of that row left unwritten.
# Usage: error_row_fault.sh OUT_DIR
set -u
if [ $# -ne 1 ]; then
  echo "usage: error_row_fault.sh OUT_DIR"
  exit 1
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$1
lanes=10
source "$root/tests/bench/probe_lib.sh"

fail() {
  echo "error row fault FAIL: $*"
  exit 1
}

command -v verilator > /dev/null || fail "verilator not found"
mkdir -p "$out"
out=$(cd "$out" && pwd)

# FAULTS
# Name, the line as it reads in the RTL, the line as the fault has it.
faults=(
  "row_b|assign error_update[1] = take_active & push_row;|assign error_update[1] = take_active | push_row;"
  "row_a|assign error_update[0] = take_active & !push_row;|assign error_update[0] = take_active | !push_row;"
)

# Copies of the sources with one line changed, built side by side.
pids=()
for fault in "${faults[@]}"; do
  IFS='|' read -r name line changed <<< "$fault"
  copy=$out/$name
  rm -rf "$copy"
  mkdir -p "$copy"
  (cd "$root" && tar -cf - designs rtl tb tests/models tests/formal/clock_gate_cell.sv tests/cases) | tar -xf - -C "$copy" \
    || fail "cannot copy the sources to $copy"
  python3 - "$copy/rtl/dru_dispatch.sv" "$line" "$changed" <<'EOF' || fail "cannot apply fault $name"
import sys
path, line, changed = sys.argv[1:4]
lines = open(path).read().split("\n")
matches = [number for number, text in enumerate(lines) if text.strip() == line]
if len(matches) != 1:
    sys.exit(f"'{line}' found {len(matches)} times in {path}, expected once")
lines[matches[0]] = lines[matches[0]].replace(line, changed)
open(path, "w").write("\n".join(lines))
print(f"{path} line {matches[0] + 1} now reads '{changed}'")
EOF
  build_bench "$copy" tb/dru_tb.sv "$copy/obj" "$lanes" "$copy/verilator.log" &
  pids+=($!)
done
for pid in "${pids[@]}"; do
  wait "$pid" || fail "a bench build failed"
done

# RUNS
failed=0
for fault in "${faults[@]}"; do
  IFS='|' read -r name line changed <<< "$fault"
  copy=$out/$name
  log=$copy/ecc.log
  (cd "$copy" && timeout 300 obj/bench +verilator+seed+1 +test=ecc) > "$log" 2>&1
  status=$?
  last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -1)
  unwritten=$(grep -c -E '^ERROR core cycle [0-9]+: (destination line [0-9a-f]+ never written|cmd_done of command [0-9]+ before tile line [0-9a-f]+ was written)' "$log")
  if [ $status -ne 0 ] || grep -q '%Error' "$log"; then
    echo "$name: the bench stopped with status $status, see $log"
    failed=1
  elif [[ $last == "BENCH FAIL"* ]] && [ "$unwritten" -gt 0 ]; then
    echo "$name ($changed): $last, $unwritten lines on good tiles not written, as it must"
    grep -m 3 '^ERROR' "$log"
  else
    echo "$name ($changed): the ecc run ended on '$last' with $unwritten unwritten lines; it must fail, see $log"
    failed=1
  fi
done
[ $failed -eq 0 ] || fail "the ecc run passed a fault or did not run"
echo "error row fault PASS: the ecc run fails on both faults, as it must"
