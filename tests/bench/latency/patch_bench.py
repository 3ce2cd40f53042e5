#!/usr/bin/env python3
# Copy of the top bench with a fixed read latency (+read_latency=N, request edge to return
# edge) or a random one (+read_latency_low=N +read_latency_high=M) and the snapshot and latency monitors. Usage: patch_bench.py BENCH MONITOR OUT
import sys

bench, monitor, out = sys.argv[1:4]
src = open(bench).read()

old = "    start_up();\n    case (test_name)\n"
if src.count(old) != 1:
    sys.exit("patch_bench: start_up() call not found once in " + bench)
new = """    begin
      int read_latency;
      int limit;
      if ($value$plusargs("read_latency=%d", read_latency)) begin
        latency_min = read_latency - 1;
        latency_max = read_latency - 1;
      end
      if ($value$plusargs("read_latency_low=%d", read_latency))
        latency_min = read_latency - 1;
      if ($value$plusargs("read_latency_high=%d", read_latency))
        latency_max = read_latency - 1;
      if ($value$plusargs("cycle_limit=%d", limit))
        cycle_limit = limit;
    end

    start_up();
    case (test_name)
"""
src = src.replace(old, new)
end = src.rindex("endmodule")
src = src[:end] + open(monitor).read() + "\n" + src[end:]
open(out, "w").write(src)
