#!/usr/bin/env bash
# The streams of gen_streams.py at several lane counts, read latencies and seeds, on a copy of the
# top bench, each against the bound of the interface specification's stream rule, which the bench's
# rate runs check. Every run must end on BENCH PASS within its bound.
# Usage: run_streams.sh OUT_DIR
# Environment:
#   ROOT       checkout with rtl/, tb/, tests/, model/ and designs/ (default: this checkout)
#   LANES_LIST lane counts (default 10 12 14 16)
#   STREAMS    streams of gen_streams.py (default all)
#   LATENCIES  read latencies from request edge to return edge, N fixed or N-M random
#              (default 4-60 70 4-70)
#   SEEDS      bench seeds (default 1 2)
#   JOBS       parallel runs (default 12)
# l2_wr_ready is 1, 1, 0 repeating in every run.
set -u
here=$(cd "$(dirname "$0")" && pwd)
. "$here/../probe_lib.sh"
root=${ROOT:-$(cd "$here/../../.." && pwd)}
out=${1:?usage: run_streams.sh OUT_DIR}
lanes_list=${LANES_LIST:-10 12 14 16}
latencies=${LATENCIES:-4-60 70 4-70}
seeds=${SEEDS:-1 2}
jobs=${JOBS:-12}
mkdir -p "$out"
out=$(cd "$out" && pwd)
fail() {
  echo "run_streams: $*" | tee -a "$out/summary.txt"
  exit 1
}

# CASES
streams=${STREAMS:-$(python3 -c "import sys; sys.path.insert(0, '$here'); import gen_streams; print(' '.join(gen_streams.STREAMS))")} \
  || fail "cannot read the list of streams"
rm -rf "$out/cases" "$out/streams.txt"
printf '%s\n' $streams | xargs -P "$jobs" -I{} python3 "$here/gen_streams.py" "$out" {} > "$out/streams.txt" \
  || fail "a stream's case was not written"
[ "$(wc -l < "$out/streams.txt")" -eq "$(printf '%s\n' $streams | wc -l)" ] || fail "a stream's case is missing"

# BENCH COPY AND BUILDS
python3 "$here/../patch_bench.py" "$root/tb/dru_tb.sv" "$here/../latency/monitor.svh" "$out/dru_tb.sv" || fail "bench patch"
echo "rtl and bench of $root at $(git -C "$root" rev-parse --short HEAD), $(git -C "$root" status --porcelain rtl tb | wc -l) files changed" \
  | tee "$out/summary.txt"
for lanes in $lanes_list; do
  build_bench "$root" "$out/dru_tb.sv" "$out/lanes$lanes" "$lanes" "$out/verilator$lanes.log" &
done
wait
for lanes in $lanes_list; do
  [ -x "$out/lanes$lanes/bench" ] || fail "bench did not build at $lanes lanes, see $out/verilator$lanes.log"
done

# RUNS
run() {
  local lanes=$1 stream=$2 test=$3 latency=$4 seed=$5
  local log=$out/lanes$lanes/${stream}_${latency}_s$seed.log
  local args
  args=$(latency_args "$latency")
  (cd "$root" && timeout 900 "$out/lanes$lanes/bench" +verilator+seed+$seed +seed=$seed +test="$test" +case_dir="$out/cases" \
    +case="$stream" +write_pattern=1 $args +cycle_limit=200000) > "$log" 2>&1
}
export -f run latency_args
export out root
while read -r stream test tiles; do
  for lanes in $lanes_list; do
    for latency in $latencies; do
      for seed in $seeds; do
        echo "$lanes $stream $test $latency $seed"
      done
    done
  done
done < "$out/streams.txt" | xargs -P "$jobs" -L 1 bash -c 'run $0 $1 $2 $3 $4'

# SUMMARY
# A rate run prints: TEST: TILES tiles in CYCLES cycles at LANES lanes, PER cycles a tile, at most
# BOUND cycles allowed, FALLBACKS falling back
printf "%-6s %-14s %-6s %-5s %-6s %-9s %-7s %-8s %-7s %-7s %s\n" lanes stream latency seed tiles fallbacks cycles \
  per_tile bound margin result | tee -a "$out/summary.txt"
bad=0
while read -r stream test tiles; do
  for lanes in $lanes_list; do
    for latency in $latencies; do
      for seed in $seeds; do
        log=$out/lanes$lanes/${stream}_${latency}_s$seed.log
        line=$(grep -m 1 "^$test: [0-9]* tiles in [0-9]* cycles at $lanes lanes, [0-9.]* cycles a tile, at most [0-9]* cycles allowed, [0-9]* falling back$" "$log")
        result=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
        if [ -z "$line" ]; then
          echo "$lanes $stream $latency $seed: NO FIGURE: $(tail -1 "$log")" | tee -a "$out/summary.txt"
          bad=1
          continue
        fi
        read -r _ n _ _ cycles _ _ _ _ per _ _ _ _ _ bound _ _ fallbacks _ <<< "$line"
        margin=$((bound - cycles))
        [ "$result" = "BENCH PASS" ] && [ "$margin" -ge 0 ] || bad=1
        printf "%-6s %-14s %-6s %-5s %-6s %-9s %-7s %-8s %-7s %-7s %s\n" "$lanes" "$stream" "$latency" "$seed" "$n" \
          "$fallbacks" "$cycles" "$per" "$bound" "$margin" "$result" | tee -a "$out/summary.txt"
      done
    done
  done
done < "$out/streams.txt"
awk '$1 ~ /^1[0246]$/ && $10 ~ /^-?[0-9]+$/ {
       runs[$1]++; over[$1] += ($10 < 0); pass[$1] += ($11 " " $12 == "BENCH PASS")
       if (!($1 in least) || $10 < least[$1]) { least[$1] = $10; run[$1] = $2 " " $3 " seed " $4 }
     }
     END { for (l in runs) printf "%s lanes: %d runs, %d BENCH PASS, %d over the bound, least margin %d cycles (%s)\n",
                                  l, runs[l], pass[l], over[l], least[l], run[l] }' "$out/summary.txt" | sort -n \
  | tee -a "$out/summary.txt"
if [ $bad -ne 0 ]; then
  echo "STREAMS FAIL: a run missed its bound, failed or gave no figure" | tee -a "$out/summary.txt"
  exit 1
fi
echo "STREAMS PASS" | tee -a "$out/summary.txt"
