P33: twelve core scan chains, delay cells in the top's clock balance
=====================================================================

Run P32 signed off both levels but missed three own checks or targets: the
top's eleven core chains were longer than the lanes', staging SRAM 0 was
clocked after its earliest source at FF, and the top's own and clock power
were over their targets. Run P33 lays out the mends of all three at both
levels: twelve core chains (scan ports ``4 * LANES + 13``), the delay cell
``HB1xp67`` for the top's single-pin clock balance delays, the routed
repair's SRAM lead judged at FF as well as SS, and a last threshold-swap
stage on the repaired top.

- ``dru_lane`` SIGNOFF PASS, 27 checks, lock compared
  (``p33/signoff_dru_lane.txt``). Rebuilt from its floorplan for the changed
  ``flow/procs.tcl``; its final database, GDS, LEF and SS and FF Liberty
  views are run P32's (and so run P29's) by SHA-256.
- ``dru_top`` SIGNOFF PASS, 29 checks, lock compared
  (``p33/signoff_dru_top.txt``): setup +8.2 ps at SS
  (``u_capture.hold_tag[3]`` to ``g_row[0].u_row.tile_slot[1]``), hold +4.2
  ps at FF, register clock slew 47.4 ps at TT, port skew 26.8 ps, IR 1.131%,
  the RTL check 18,014 of 18,014 registers and 6,722 of 6,722 SRAM inputs,
  equivalence, 24 of 24 gate-level runs, mutants 30 of 30 and 19 of 20 in
  control logic (the proven-equivalent refit mutant 105 survives). Power at
  TT on the workload run is 206.49 mW, 182.94 mW of it in macros, so the
  top's own power is 23.55 mW against 25.0 mW and its clock network 9.64 mW
  against 11.0 mW. Workload 2,156 cycles for 336 tiles (6.42 a tile).
  Synthesis 61,233 cells, 18,007 flops.
- Own checks: scan shift PASS on the rerun (``p33/scan_shift.txt``): the
  top's twelve core chains hold 1,464 or 1,465 flops, the fabric chain 431,
  every lane chain 1,493 or 1,494, so a load takes 1,494 cycles, and every
  chain shifts through; in ``make signoff`` itself the step's Verilator
  build of the top's netlist stopped on a truncated generated header, and
  ``make scan-shift`` on the same build passed
  (``p33/make_signoff.txt``). Four-state PASS. Flat timing PASS
  (``p33/flat_timing.txt``): setup +8.2 ps at SS, skew 95.6 ps at SS (422.8
  to 518.4 ps) and 99.8 ps at FF, hops within 4.1 and 2.5 ps. Targets PASS
  (SLVT 2.19% and 6.16%, hold buffers 3.75% and 1.77%,
  ``p33/targets_ir.txt``). IR split PASS (0.342% and 1.131%). SRAM clocks
  FAIL (``p33/sram_clocks.txt``): five SRAMs after their earliest source at
  SS, by 0.3 to 13.7 ps, and staging SRAM 0 2.9 ps after it at FF.
- After the sign-off, on the same build: ``make check-floorplan`` PASS on
  both placed databases; ``make handoff`` wrote 21 files
  (``p33/handoff_manifest.txt``); ``check-floorplan-fault``,
  ``check-pin-order-fault``, ``scan-length-fault``, ``sram-clocks-fault``,
  ``overlap-fault`` and ``handoff-fault`` each failed its bad input as it
  must. ``scan-length-fault`` first stopped on the same broken Verilator
  build as the scan shift step and passed when run again.
- Not run on this build: ``signoff run --release``.

Scan chains
-----------

The metadata writers and write queues had made the top's eleven core chains
1,597 or 1,598 flops long, against the lanes' 1,494. The top's scan ports are
now ``4 * LANES + 13`` wide, 53 at 10 lanes: four a lane, twelve core-clock
chains of the top's own and the fabric-clock chain last. The stitch at
global placement gives the twelve core chains 1,464 or 1,465 of the top's
17,576 core flops and the fabric chain 431. The bench, the four-state bench
and the floorplan check count the new chain (``2f25aa7``), and the
documents and pin order file give the 265 south pins (``9e8aad0``).

Clock power
-----------

On run P32's top the clock balance's 1,118 delay buffers took 5.27 mW of the
clock network's 12.41 mW at TT. 1,067 of them drove a single pin, a tree
buffer or clock gate. Swapped in place on run P32's sign-off extraction,
those 1,067 took 4.72 mW as ``BUFx4`` (SLVT) and 1.74 mW as ``HB1xp67``
(SLVT), the kit's delay cell, at 20.3 and 21.3 ps a cell at TT (27.5 and
29.5 ps at SS, 16.3 and 16.7 ps at FF). ``BUFx2`` (SLVT) took 2.75 mW at 14.9
ps. The top's balance now puts ``HB1xp67`` in front of a single pin and keeps
``BUFx4`` for a group's rest on its register pins; the lane is unchanged.
Every walk of the clock tree takes an HB cell as a buffer (``is_buffer`` in
``flow/procs.tcl``), and the targets leave the balance's HB cells out of
the hold buffers (``f814897``).

In run P33 the tree stage put in 621 balance cells and global route 486
more; on the final database 1,107 balance cells take 2.33 mW at TT. The
top's clock network is 9.64 mW and its own power 23.55 mW (run P32: 12.41
and 26.34 mW).

SRAM clocks
-----------

The routed repair now reads the lead of each SRAM at FF too, from the
timer's arrival report in the FF scene, since the timer's arrival property
gives the latest over both loaded corners, which is SS (``4d8d128``). On
run P32's routed database it read staging SRAM 0 at 1.2 ps after its
earliest source at FF (the sign-off extraction: 1.5 ps). An SRAM less than
3 ps ahead at FF has its own clock driver swapped as for the SS lead.

The lead at FF did not decide this run. Every SRAM's earliest source lay
within a few picoseconds of the routed clock floor (the latest core sink,
a lane's internal flop at 519.9 ps on the repair's extraction, less 95 ps):
row 0's holding SRAMs' at 422.1 ps, 2.8 ps under the floor of 424.9 ps,
the staging SRAMs' at 427.2 ps. Nine SRAMs under the floor took the swap
that brought them nearest above it, and with the masters whose input pin
holds the routed wire (the three threshold voltages of one size) that swap
overshot the window: staging SRAM 0 went from 406.5 ps to 440.9 ps, past
its source. On the final extraction five SRAMs come after their earliest
source at SS, by 0.3 to 13.7 ps, and staging SRAM 0 after it at FF by 2.9
ps. Hold at their inputs is repaired, so sign-off passes. The registers of
the top arrive earlier against the lanes than in run P32 (earliest core
sink 422.8 ps against 431.1 ps at SS, latest 518.4 against 523.4 ps): on
global routes the alignment took two root delay buffers out of the
register trees, where run P32's took one.

Commit ``e8f16b7`` raises the registers that feed an SRAM and lie less
than 15 ps above the floor before the SRAMs are set, so that each SRAM has
room between the floor and its sources. Run P34 is run P33's build copied
from its swap stage into a clone of that commit, with ``make top`` from the
routed repair on (15:42 to 16:26 UTC; a first start was killed for
memory while run P33's top sign-off ran beside it). The repair raised 390
of 2,096 SRAM source registers; the last swap stage took setup from -1.0
to +6.5 ps (hold +3.2 ps). ``make sram-clocks`` on its final database
(``p33/p34_sram_clocks.txt``): at SS row 1's metadata SRAM 0.7 ps and staging
SRAM 0 0.1 ps after their earliest sources, at FF staging SRAMs 0 and 2
0.6 and 1.0 ps after theirs; every other SRAM ahead. The two SS misses are
the SRAMs that the floor lifted from under it by a threshold-voltage swap
of their clock buffer (``BUFx8`` from SL to R, 406.5 to 440.9 ps at staging
SRAM 0), a step larger than the 15 ps of room. Run P34 was not signed off.
Commit ``5f90ed8`` gives 30 ps of room.

Run P35 is run P34's build copied from its swap stage into a clone of
``5f90ed8``, with ``make top`` from the routed repair on (16:28 to 17:10
UTC). The repair raised 1,169 of the 2,096 SRAM source registers, and on
its own extraction set every SRAM ahead of its earliest source, at least
4.3 ps at SS and 5.6 ps at FF. ``make sram-clocks`` on the final database
passes at SS and FF (``p33/p35_sram_clocks.txt``): the least leads are 4.8
ps at SS and 7.0 ps at FF, both at staging SRAMs. The last swap stage took
setup from -14.9 to +7.5 ps, but the final database misses hold by 11.4 ps
at FF on one endpoint (``p33/p35_final_hold.txt``): the scan hop from
``u_dispatch.context_row[1]`` to ``u_dispatch.context_read[0]``, whose
capture register's clock the repair had raised (324.9 ps against 253.8 ps
at the launch). The repair's hold fix on that hop, timed on estimates,
fell short on the extraction, and the swap stage only speeds cells up. Run
P35 was therefore not signed off; a hold mend on the routed database is
the next step. The settings leave the raise off (``SRAM_SOURCE_ROOM``
unset), so that the flow builds run P33's configuration.

Timing after the routed repair
------------------------------

The first ``make signoff`` of the run, with the design and flow of
``4d8d128``, failed the top's sign-off on one endpoint
(``p33/first_signoff.txt``): setup -2.2 ps at SS from ``dropped_tag[0]`` to
the enable of a clock gate clone in ``u_dest_status``. The routed repair's
clock floor had given ``dropped_tag[0]``'s clock a delay buffer, and the
repair's reroute left the path 2.2 ps short on the final extraction. A last
threshold-swap stage (``final_swap``, the swap stage's own script on the
repaired database, ``dcfe78d``) swapped 26 cells: setup -2.2 to +8.2 ps,
hold +3.6 ps unchanged on the stage's extraction. The second ``make
signoff`` ran from that stage on.

How the run was made
--------------------

- A clone of the project beside the folder of the locked limits, top at
  fourteen threads, lane at ten, build folder empty but for the lane copied
  from run P32's build.
- 11:28 UTC: the top's synthesis at ``2f25aa7``. Global placement was
  stopped and the clone moved to ``f814897``, whose ``flow/procs.tcl``
  change reran the lane from its floorplan (11:37 to 12:01) and the top from
  its floorplan. The top reached detailed placement at 12:30.
- 11:42: the clone moved to ``4d8d128``, whose changes reach only the top's
  tree, global route and routed repair stages, none of which had started.
- 12:31 to 14:28: ``make top`` (tree 12:45, global route 13:04, detailed
  route 13:41 with 0 markers, swap stage 13:44, routed repair 14:15).
- 14:28 to 15:05: ``make signoff``, which failed the top's slack as above.
- 15:05: the clone moved to ``dcfe78d``; ``make signoff`` ran the new swap
  stage, the final stage, both sign-off runs and the own checks.

Stages of the top (flow summaries):

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - cells
   * - detailed placement
     - -8.3
     - -1.5
     - 66,069
   * - tree
     - +12.6
     - -33.5
     - 70,646
   * - global route (0 overflow)
     - +11.6
     - +3.8
     - 72,013
   * - swap stage, extracted
     - +6.9
     - -5.8
     -
   * - routed repair, final extraction
     - -2.2
     - +3.6
     - 72,223
   * - last swap stage, final
     - +8.2
     - +3.6
     - 72,223
