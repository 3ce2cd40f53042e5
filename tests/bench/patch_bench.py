#!/usr/bin/env python3
# Copy of the top bench for probe runs, with the latency monitors of tests/bench/latency:
#   +read_latency=N, or +read_latency_low=N +read_latency_high=M: read latency, request edge to
#     return edge, fixed or random
#   +write_pattern=1: l2_wr_ready 1, 1, 0 repeating (0: the run's own setting)
#   +cycle_limit=N: the run's cycle limit
#   +case_dir=DIR +case=NAME: the case DIR/top_NAME.hex in place of tests/cases/top_TEST.hex
# The case memory holds 32,768 records, for streams longer than the bench's own cases.
# Usage: patch_bench.py BENCH MONITOR OUT
import sys

bench, monitor, out = sys.argv[1:4]
src = open(bench).read()


def replace(old, new):
    global src
    if src.count(old) != 1:
        sys.exit(f"patch_bench: {old.strip().splitlines()[0]!r} not found once in {bench}")
    src = src.replace(old, new)


replace("  localparam int RECORD_LIMIT = 8192;\n", "  localparam int RECORD_LIMIT = 32768;\n  string case_dir = \"tests/cases\";\n")
replace("""    path = {"tests/cases/top_", name, ".hex"};\n""", """    path = {case_dir, "/top_", name, ".hex"};\n""")
replace("    load_case(test_name);\n", """    begin
      string case_name;
      case_name = test_name;
      void'($value$plusargs("case_dir=%s", case_dir));
      void'($value$plusargs("case=%s", case_name));
      load_case(case_name);
    end
""")
replace("    start_up();\n    case (test_name)\n", """    begin
      int read_latency;
      int limit;
      int pattern;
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
      if ($value$plusargs("write_pattern=%d", pattern) && pattern != 0)
        write_pattern = 1'b1;
    end

    start_up();
    case (test_name)
""")
end = src.rindex("endmodule")
src = src[:end] + open(monitor).read() + "\n" + src[end:]
open(out, "w").write(src)
