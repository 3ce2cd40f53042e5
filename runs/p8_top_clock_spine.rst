P8: the top's own clock structure, a tie strip and the first routed top
======================================================================

Clock tree
----------

Run P7's stock tree spread the top's registers from 298 to 620 ps. The top
has 160 clock gates over 9,726 of its 13,448 flops, the largest with 547
sinks over 56 x 210 um, and the tree builder built a deep subtree below each
gate and balanced it coarsely against the free registers. The stage built
under P7 also left the lanes' Liberty out of the tree and repair stages
(the Makefile passed the lane views to placement only), which is fixed.

Tries on the P7 placement, in scratch sessions, with the top's register
arrivals at SS (the lanes' pins in the last column):

.. list-table::
   :header-rows: 1

   * - try
     - gated flops (ps)
     - free flops (ps)
     - lane pins (ps)
   * - gates cloned (16 sinks), lanes on the tree builder
     - 413 to 485 (5th to 100th percentile)
     - 392 to 470
     - 462 to 565
   * - as above, lanes on a spine of the flow's own (six BUFx24, 75 um)
     - 322 to 406
     - 334 median, 392 latest
     - 328 to 372
   * - as above, leaf groups balanced, trees aligned to the lanes
     - 575 to 607
     - 599 (95th percentile), 605 latest
     - 335 to 365

The lane pins need about 360 ps from the clock pin at the south-west corner
(some 400 um of wire and eight buffer stages at SS), and the lanes add 226 ps
inside, so the core domain's latest arrival sits near 590 ps whatever the
top does. A chain of four BUFx24 at 100 um and a shared BUFx24 beside the
pin took the lane pins from 367 to 352 ps at the tree stage. The flow now
builds this structure at the tree stage (flow/clock_gates.tcl,
flow/clock_spine.tcl; the floorplan chapter describes it).

At the tree stage of the P7 floorplan, after repair (setup at SS, hold at
FF, placement parasitics):

- register leaf groups (836, the registers of one leaf buffer or clock-gate
  clone) from 544.1 to 589.9 ps, median 570.8 ps; lane pins 359.0 to 363.5
  ps, latest lane flop 589.7 ps;
- setup -15.6 ps (TNS -41.8 ps), hold -45.1 ps with 3,692 hold buffers
  inserted. The hold misses are the read-return capture flops: their input
  delay counts from the mean clock arrival, and 5% OCV on some 370 ps of
  fast-corner latency takes about 37 ps of their hold, while repair stopped
  (RSZ-0064) with 136 ps of setup slack left on them.

Global route on that database
-----------------------------

A global route limited to two congestion iterations, in a scratch session,
left 41,488 overflow (28,952 in its congestion report), two thirds of it over
the last lane column (x 420 to 460 um). The last lane of each row has its
273 return inputs tied to constants; their tie cells had been moved to the
centre channel, and each tie net took a track of its own along the 2.16 um
east margin. The rest lay over the holding pair and the east strip of the
top region. The full global route was stopped after 14 of its 50 extra
iterations.

Fixes that followed: a tie strip of 13.824 um east of the last lanes, whose
rows take the tie cells beside their pins, and an east strip 6.912 um wider.
Hold endpoints that repair leaves get delay buffers right in front of their
pin at global route (flow/hold_mend.tcl). Tried on the tree database above,
that took hold from -50.1 ps (808 endpoints) to -4.7 ps (4) with 2,436
buffers, and setup from -9.8 to -16.0 ps.

Global placement on the new floorplan
-------------------------------------

At a target density of 0.60 the global placer diverged on the new floorplan
twice (7 and 8 threads, the same trajectory): overflow fell to 0.21 by
iteration 340, and after the second timing-driven repair (674 buffers for
122 long wires and 338 slew misses) the wire length grew from 6.6e5 to
1.5e7 um and overflow never fell below 0.6. A third try with the resizer's
changes discarded (``-keep_resize_below_overflow 0``) diverged the same way.
The top region's rows hold about 17,300 um2 after the wider east strip, and
9,076 um2 of cells at 0.60 leave the placer no room but across the lanes.
At 0.63 the placer caught the same divergence after the second repair and
reverted to its snapshot at iteration 343 (overflow 0.199): setup -240.5 ps
(TNS -278 ns) with ideal clocks, hold +3.0 ps, 52,812 cells, 548 tie cells
moved onto rows. The top's target density is now 0.63.

Detailed placement and tree on the new floorplan
------------------------------------------------

With ideal clocks, detailed placement closed at +1.0 ps setup and +2.2 ps
hold (53,397 cells). The tree stage then gave, with placement parasitics:

- lane spine of five BUFx24 (the lanes moved 6.9 um east), lane pins 357.2
  to 361.6 ps at SS, latest lane flop 587.8 ps;
- 836 register leaf groups from 483.3 to 591.3 ps (10th percentile 493.3,
  median 501.2, 99th percentile 521.5 ps). Seven groups of one branch of the
  register tree in the east strip near the centre line (leaves 103 to 105
  and 116 to 119) arrive at 580 to 591 ps, some 60 ps after the rest, and
  the alignment step, which matched the latest group to the lanes, followed
  them. The register trees therefore sit about 70 ps earlier than the
  lanes' latest flops, and the leaf-group means alone span 108 ps, over
  the 100 ps limit for the whole core domain.

  The clock path to one of those registers shows why: the balancing step
  had delayed ``clkbuf_4_9__f_core_clk_regs`` (four BUFx4 at its input)
  because it also drives registers of its own, and that delay reached every
  leaf below it, which had been delayed as well. A driver that also feeds
  further tree buffers or clock gates is now delayed on its register pins
  alone. The tree stage rerun with that change on the same placement, in a
  scratch session, gave register groups from 559.5 to 611.9 ps (median
  577.5 ps) with the alignment taken on their 99th percentile (589.3 ps,
  lanes' latest flop 587.8 ps): a 52 ps span, but 17 ps past the insertion
  limit at the latest group. The alignment is back on the latest group,
  which puts it at the lanes' latest flop; that setting has not run yet.
- setup +6.6 ps, hold -41.5 ps (TNS -12.8 ns) after repair with 403 hold
  buffers; 59,688 cells, 6.1% SLVT.

Global route
------------

With M4 to M7 derated by 0.15, as in the lane, global routing of the new
floorplan still ran its extra congestion iterations after 18 of them, each
slower than the last (two minutes by then). The tie strip had removed the
overflow east of the lanes; what remained lay across the holding SRAM pair
(x 60 to 120 um), whose SRAMs block M1 to M4, so that horizontal traffic
between the middle and east strips crosses on M6 alone. A two-iteration
route without derating on M4 to M7 left 661 overflow against 7,826 with it.
The stage then ran eight iterations without derating there and let the rest
go on: 497 overflow (M4 166, M6 319).

Timing on the global routes, before repair (setup at SS, hold at FF):

- setup -88.5 ps, TNS -14.7 ns; hold -97.2 ps, TNS -74.8 ns; 59,688 cells,
  6.1% SLVT.
- The worst hold path runs from a holding-SRAM write register
  (``g_row[1].u_row.g_holding[1].u_holding.wdata[9]``, clock 300.9 ps at
  FF) to the scan input of a packer register
  (``g_row[1].u_row.u_packer.g_slot[1].indices_store[9]``, clock 449.2 ps):
  148 ps of skew inside the top's own tree. The capture side is the late
  branch noted at the tree stage. The global router took the tree's
  non-default rule off two clock nets to ease congestion (GRT-0273).

Repair on the global routes (repair_design with incremental rerouting) ran
single-threaded for more than 20 minutes without finishing its first pass,
and the run was stopped there, so the top has no detailed route, GRT-stage
repair figures or GDS from this run.

What the next run needs, from these figures:

- the tree balanced on routed clock nets: the late branch found and
  rebalanced, the alignment taken on a high percentile of the register
  groups, and the balance checked after a global route of the clock nets;
- room across the holding SRAM pair: the pair's horizontal traffic on M6
  alone overflows, so either the pair moves (for example west of the middle
  strip, next to the staging pair) or the strips beside it are reordered so
  that less traffic crosses it.

The scratch tree database with the balancing fix, globally routed the same
way in a scratch session (516 overflow), gave on global-route parasitics
before repair: register groups from 563.2 to 710.8 ps at SS (median 593.5
ps), lane pins 408.5 to 414.0 ps, setup -94.2 ps, hold -116.5 ps (TNS
-56.7 ns), with 181 ps between two packer registers at FF. The tree is
balanced on the kit's M5 estimate for clock wires, and the routed clock
nets come out some 50 ps (lane pins) to 120 ps (the latest register groups)
slower and far less even. The balancing therefore has to be done, or
redone, on routed clock nets: the clock nets routed first, then the leaf
groups and the alignment measured on those parasitics.

Picture
-------

``images/dru_top_tree.png`` is the tree-stage database of this run, drawn by
flow/image.tcl and reduced to 1,600 pixels wide with 16 grey levels: the
top region with its three logic strips between the SRAM columns, the ten
lanes, the spine buffers in the centre channel and the tie strip at the
east edge.
