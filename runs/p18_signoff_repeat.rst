P18 and P19: the fixed flow signed off, and its routed stages repeated
======================================================================

Run P18 is one ``make signoff`` in a clean clone of commit ``3bbc6c0`` with
no ``build/`` folder, on a new machine (15 cores, 48 GiB). That commit's
design, flow and sign-off configuration are those of commit ``15dcb34``; the
commits between them change documents and run records only. Run P19 is a
second empty build of the same commit in a second clone at another path,
made to find out whether the top's routed stages repeat, which runs P16 and
P17 could not show (``p16_repeat.rst``). The top's detailed route needs
about 28 GiB, and so does the routed repair stage, so the two builds did not
route the top at the same time: run P19 built both levels up to the top's
global route beside run P18 at the lowest scheduling priority, and its
routed stages waited for run P18's routed repair stage to end.

Run P18: make signoff
---------------------

Started 17:38:22 UTC on 2026-12-22 and ended 20:24:05 (2 h 45 min 43 s,
``real 165m42.918s``), exit status 0, all seven steps passed. The lane ran on
ten threads and the top on fourteen (``flow/settings.mk``). The make
command's output is ``p18/make_signoff.txt``; the flat timing run's lines
are ``p18/flat_timing.txt``; the path of least slack in each sign-off timing
report is ``p18/worst_paths.txt`` (cut by ``runs/worst_paths.py``).

.. list-table::
   :header-rows: 1

   * - level, stage
     - setup (ps)
     - hold (ps)
     - cells
     - note
   * - lane, final
     - +13.9
     - +2.4
     - 25,827
     - synthesis 23,179 cells; routed without router markers
   * - top, detailed placement
     - +14.7
     - +2.6
     - 53,049
     - legalization failed once (DPL-0036) and its repeat with a 60 um reach placed the design
   * - top, tree stage
     - +15.2
     - -29.4
     - 57,129
     - 26,436 cells mirrored
   * - top, global route after repair
     - +9.9
     - +5.1
     - 59,410
     - 
   * - top, detailed route
     - 
     - 
     - 
     - eight iterations, 24,002 markers after the first, 0 after the last (37 min)
   * - top, final
     - +6.3
     - +4.4
     - 59,536
     - after the threshold swap (171 cells) and the routed repair stage

Sign-off (``signoff run -j 12 --record``):

- ``dru_lane``: SIGNOFF PASS, 26 checks passed (241 s): setup +13.9 ps,
  hold +2.2 ps, 12.22 mW, 182,529 um of wire, 25,790 timed endpoints.
- ``dru_top``: SIGNOFF PASS, 28 checks passed (1,208 s): setup +6.3 ps at
  SS, hold +4.4 ps at FF, clock slew 44.1 ps, port skew 19.8 ps, clock skew
  49.4 ps, IR 1.25% (8.7 mV), 227.1 mW at TT on the workload run (195.1 mW of
  it in macros), 778,064 um of wire, router rule check 0 violations and 0
  shorts, DRC 0 judged markers on 250 of the die's 1,248 windows, 6.42
  cycles a tile. Its figures are in ``signoff.csv``.

Own checks, in the same command: scan shift through the 4 lane chains and
the top's 44 chains (139 s), four-state reset (both levels), flat timing
(hops within 5.2 ps at SS and 3.2 ps at FF, 0 of 5,370 hop bits over 10 ps,
flat setup +6.3 ps at SS and hold +3.2 ps at FF, core-domain sinks from
451.3 to 529.9 ps at SS, skew 78.6 ps), targets (lane utilization 57.72%,
SLVT 2.70% and 8.00%, hold buffers 3.72% and 2.35%, channels 3.456 and
8.616 um, pin offset 0 tracks on 4,296 facing pairs) and the IR split
(0.484% and 1.246%, 1.730% together against 2%).

Every figure of the lane is the one that runs P16 and P17 gave, and every
top figure up to global route too.

After the make command, on the same build and by hand: ``signoff run
--release`` gave SIGNOFF PASS at ``dru_lane`` (27 checks) and at ``dru_top``
(29 checks; ``p18/release_dru_lane.txt``, ``p18/release_dru_top.txt``), the
top's run beside run P19's last stages; ``make handoff`` wrote
``build/handoff/`` (19 files, ``p18/handoff_manifest.txt``) and found every
view equal to what sign-off read; ``make check-floorplan`` passed on both
placed databases. The first attempt of the top's release run, beside run
P19's detailed route, was stopped by hand when free memory fell to 3 GiB.

The routed repair stage's router count
--------------------------------------

The routed repair stage's summary gives ``router_violations 1820``. Its log
shows where they come from: the first detailed route of the stage stopped
with DRT-1231 (no access point on the scan enable pin of
``g_row[0].u_row.u_packer.line_values[348]``) 80% through its first
iteration, when the router counted 1,820 markers. The stage then took out
that cell's wires and routed again, as written. The second route started
from those same 1,820 markers, went to 4,911 after its first iteration and
then down to 2,005, 1,929, 1,821 and 1,820, where it stayed for the last 60
iterations, each of which took no time. The count that remains is the
markers of the stopped attempt, which the second route had no region to
work on; the stage writes that count without judging it.

Three readings of the final database say the markers are not in it:

- sign-off's routing check runs the router's rule checker over the whole
  die and found 0 violations and 0 shorts;
- sign-off's LVS traced the GDS's metal and vias to every pin of every net
  and found no short;
- a probe that reads the final DEF's wire segments (in a scratch folder, not
  committed) found none of the report's 1,032 net-to-net shorts as an
  overlap of the two nets' segments; with one segment of ``scan_in[3]``
  lengthened into the wire of ``_01200_`` in a copy of the DEF, the probe
  found that one.

This is left open: the stage should count a fresh check of the routed
database, not the router's markers, and fail when any remain. The stage was
not changed in this run, since that would have rebuilt the top's last
stages of a build that was to be compared.

Noticed and left alone: the threshold-swap stage's in-session slack after
its swaps reads -1,214.8 ps (``eco/summary.txt``), while the routed repair
stage, which reads the swapped database with the same parasitics, starts at
+5.7 ps. The swap stage's own figure after swapping is therefore not a
measure of the result; its choice of cells follows its path list.

Run P19: the second build
-------------------------

Run P19 built both levels up to the top's global route from 17:40 to 18:41
UTC (``make build/dru_top/global_route/dru_top.odb lane``, 60 min beside run
P18). Its top detailed route, started at 19:13 beside run P18's routed
repair stage, was stopped by the out-of-memory killer at 19:21 (run P19's
processes had been marked as the ones to stop first, so run P18 went on).
It was started again at 19:46, once run P18's routed repair stage had ended,
and ``make flow`` finished at 21:26 (99 min, beside run P18's sign-off and
own checks).

The two builds were then compared stage by stage, as runs P16 and P17 were:
each stage's database, netlist, Liberty and LEF views and summary byte for
byte, the GDS with KLayout's ``strmcmp``, the SPEF without its ``*DATE``
line. All 56 files are the same: every lane stage, and every top stage from
synthesis through the tree stage (26,436 cells mirrored in both), global
route and its balancing, detailed route, the threshold swap (the same 171
cells), the routed repair stage (the same DRT-1231 stop and retry, the same
router report) and the final database, its netlist, SPEF and GDS. The final
DEF and the layout picture are the same byte for byte too. The GDS files
differ only in the dates of their library and cell headers: with the data
of those records (BGNLIB, BGNSTR) left out, both levels' files are the
same byte for byte.

A rebuild of the top from an empty ``build/`` therefore repeats the last
one to the final database, on the same machine and thread counts. Builds on
different machines were not compared at the routed stages; the lane's
netlist and every lane stage match the previous machine's (runs P12 and
P16).
