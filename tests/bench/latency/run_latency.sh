#!/usr/bin/env bash
# Rate runs at set read latencies and several lane counts, on a copy of the top bench.
# Usage: run_latency.sh OUT_DIR
# Environment:
#   ROOT       checkout with rtl/, tb/, tests/ and designs/ (default: this checkout)
#   LANES_LIST lane counts (default 10 12 14 16)
#   LATENCIES  read latencies from request edge to return edge, N fixed or N-M random
#              (default 100 120 140 160 200)
#   TESTS      bench runs (default stream_rate mixed_rate)
#   SEEDS      bench seeds (default 1)
#   JOBS       parallel runs, 3 at most on this machine (default 3)
set -u
here=$(cd "$(dirname "$0")" && pwd)
. "$here/../probe_lib.sh"
root=${ROOT:-$(cd "$here/../../.." && pwd)}
out=${1:?usage: run_latency.sh OUT_DIR}
lanes_list=${LANES_LIST:-10 12 14 16}
latencies=${LATENCIES:-100 120 140 160 200}
tests=${TESTS:-stream_rate mixed_rate}
seeds=${SEEDS:-1}
jobs=${JOBS:-3}
mkdir -p "$out"
out=$(cd "$out" && pwd)

# BENCH COPY
python3 "$here/../patch_bench.py" "$root/tb/dru_tb.sv" "$here/monitor.svh" "$out/dru_tb.sv.new" || exit 1
if ! cmp -s "$out/dru_tb.sv.new" "$out/dru_tb.sv"; then
  mv "$out/dru_tb.sv.new" "$out/dru_tb.sv"
  rm -rf "$out"/lanes*/bench
else
  rm "$out/dru_tb.sv.new"
fi
rtl="$(git -C "$root" rev-parse --short HEAD), $(git -C "$root" status --porcelain rtl | wc -l) rtl files changed"
echo "rtl of $root at $rtl" | tee "$out/summary.txt"

# BUILD
# A build is kept while the RTL commit and the bench copy are unchanged.
for lanes in $lanes_list; do
  obj=$out/lanes$lanes
  if [ -x "$obj/bench" ] && [ "$(cat "$obj/rtl" 2>/dev/null)" = "$rtl" ] && [ -z "$(git -C "$root" status --porcelain rtl)" ]; then
    continue
  fi
  build_bench "$root" "$out/dru_tb.sv" "$obj" "$lanes" "$out/verilator$lanes.log" || exit 1
  echo "$rtl" > "$obj/rtl"
done

# RUNS
run() {
  local lanes=$1 test=$2 latency=$3 seed=$4
  local log=$out/lanes$lanes/${test}_${latency}_s$seed.log
  local args
  args=$(latency_args "$latency")
  (cd "$root" && timeout 900 "$out/lanes$lanes/bench" +verilator+seed+$seed +seed=$seed +test="$test" $args \
    +cycle_limit=80000) > "$log" 2>&1
}
export -f run latency_args
export out root

for lanes in $lanes_list; do
  for test in $tests; do
    for latency in $latencies; do
      for seed in $seeds; do
        echo "$lanes $test $latency $seed"
      done
    done
  done
done | xargs -P "$jobs" -L 1 bash -c 'run $0 $1 $2 $3'

# SUMMARY
printf "%-6s %-12s %-9s %-5s %-9s %-6s %-7s %-9s %-7s %s\n" lanes test latency seed measured tiles cycles per_tile bound \
  result | tee -a "$out/summary.txt"
for lanes in $lanes_list; do
  for test in $tests; do
    for latency in $latencies; do
      for seed in $seeds; do
        log=$out/lanes$lanes/${test}_${latency}_s$seed.log
        line=$(grep -m 1 "^$test: [0-9]* tiles in" "$log")
        measured=$(sed -n 's/^MEASURE read latency \([0-9]*\) to \([0-9]*\) cycles.*/\1-\2/p' "$log")
        read -r _ tiles _ _ cycles _ _ _ _ per_tile _ _ _ _ _ bound _ <<< "$line"
        result=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
        [ -n "$line" ] || result="NO FIGURE: $(tail -1 "$log")"
        printf "%-6s %-12s %-9s %-5s %-9s %-6s %-7s %-9s %-7s %s\n" "$lanes" "$test" "$latency" "$seed" "${measured:--}" \
          "${tiles:--}" "${cycles:--}" "${per_tile:--}" "${bound:--}" "$result" | tee -a "$out/summary.txt"
      done
    done
  done
done
