#!/usr/bin/env python3
# Per stream and lane count, from the summary of run_streams.sh: the range of cycles a tile, the
# least margin to the stream rule's bound, and the largest excess over two earlier forms of the
# rule, max(64 * N / LANES, 5 * N) + 64 and max(64 * N / LANES, 5.1 * N) + 64 (a negative excess
# is a margin). Usage: compare_bounds.py SUMMARY
import collections
import sys

rows = collections.defaultdict(list)
for line in open(sys.argv[1]):
    fields = line.split()
    if len(fields) < 11 or not all(f.lstrip("-").isdigit() for f in fields[4:7] + fields[8:10]):
        continue
    lanes, stream, tiles, fallbacks, cycles, bound = (int(fields[0]), fields[1], int(fields[4]), int(fields[5]),
                                                      int(fields[6]), int(fields[8]))
    old = max(64 * tiles // lanes, 5 * tiles) + 64
    tenth = max(64 * tiles // lanes, 51 * tiles // 10) + 64
    rows[(stream, lanes)].append((cycles / tiles, bound - cycles, cycles - old, cycles - tenth, fallbacks, tiles))
if not rows:
    sys.exit("compare_bounds: no run lines in " + sys.argv[1])
print(f"{'stream':14} {'lanes':>5} {'runs':>4} {'tiles':>5} {'falling':>7} {'cycles a tile':>13} {'margin':>6} "
      f"{'over 5N':>7} {'over 5.1N':>9}")
for (stream, lanes), runs in rows.items():
    print(f"{stream:14} {lanes:5} {len(runs):4} {runs[0][5]:5} {max(r[4] for r in runs):7} "
          f"{min(r[0] for r in runs):6.2f}-{max(r[0] for r in runs):4.2f} {min(r[1] for r in runs):6} "
          f"{max(r[2] for r in runs):7} {max(r[3] for r in runs):9}")
