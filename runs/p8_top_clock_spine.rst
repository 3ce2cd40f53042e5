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
  lanes' latest flops, and the core domain spans about 108 ps, over the
  100 ps limit. Aligning on a high percentile rather than the latest group,
  and finding why that branch is late, are the next changes to the tree.
- setup +6.6 ps, hold -41.5 ps (TNS -12.8 ns) after repair with 403 hold
  buffers; 59,688 cells, 6.1% SLVT.
