#!/usr/bin/env bash
# Snapshot monitor over the bench's runs at 10 lanes, on the bench copy built by run_latency.sh.
# Usage: run_snapshot.sh BENCH_BINARY OUT_DIR
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=${ROOT:-$(cd "$here/../../.." && pwd)}
bench=$1
out=$2
mkdir -p "$out"
printf '%s\n' "formats" "random +seed=1" "random +seed=2" "uncompressed" "ecc" "core_reset" "fabric_reset" "config" \
  "order" "errors" "workload" "fallback_rate" "stream_rate" "mixed_rate" \
  | xargs -P 3 -I{} bash -c 'set -- {}; name=$1${2:+_${2#+seed=}}; cd "'"$root"'" && timeout 900 "'"$bench"'" +verilator+seed+1 +test=$1 $2 > "'"$out"'/$name.log" 2>&1'
for log in "$out"/*.log; do
  echo "== $(basename "$log" .log): $(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)"
  grep '^MEASURE' "$log"
done
