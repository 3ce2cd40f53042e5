#!/usr/bin/env bash
# Read the summaries of run_latency.sh and give, per lane count, the shortest measured longest
# read latency of a run that missed its bound, and the smallest margin of the runs whose reads
# all returned within LIMIT cycles. Usage: limit.sh LIMIT SUMMARY...
set -u
limit=$1
shift
cat "$@" | awk -v L="$limit" '
  $1 ~ /^1[0246]$/ && $5 ~ /-/ {
    split($5, range, "-")
    pass = ($11 ~ /PASS/)
    if (!pass && (!($1 in miss) || range[2] < miss[$1])) { miss[$1] = range[2]; missrun[$1] = $2 " " $3 " seed " $4 }
    if (range[2] <= L) {
      runs[$1]++
      failed[$1] += !pass
      margin = $9 - $7
      if (!($1 in worst) || margin < worst[$1]) { worst[$1] = margin; worstrun[$1] = $2 " " $3 " seed " $4 ", " $7 " of " $9 }
    }
  }
  END {
    for (lanes in runs)
      printf "%s lanes: %d runs within %d cycles, %d over the bound, least margin %d (%s); shortest longest latency of a miss %s (%s)\n",
        lanes, runs[lanes], L, failed[lanes], worst[lanes], worstrun[lanes], (lanes in miss) ? miss[lanes] : "none",
        (lanes in miss) ? missrun[lanes] : "-"
  }' | sort -n
