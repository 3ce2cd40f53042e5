P28: release 1.3 build, the SRAM clock step bounded by the skew budget
======================================================================

Release 1.3 cuts the top's own scan chains to the length of the lanes'
chains, delivers a scan chain description of each level, clocks each SRAM
ahead of the flops that feed it, and takes out the cause of DRT-1231 in the
routed repair (run P25, ``p25_release_build.rst``). Run P25 passed sign-off
at both levels but failed the core domain's 100 ps skew, because its SRAM
clock step had no bound and read placement estimates alone, and the SRAM
ordering. This record is the second attempt at the SRAM clocks, and the
first build of release 1.3 from a clean checkout of one commit.

Run P28 is one ``make signoff`` in a clean clone of commit ``fbf1eaf`` with
no ``build/`` folder, beside the folder of the locked limits, so that
sign-off's lock check compared them. Nothing was pulled into the clone
during the run. The lane ran on ten threads and the top on fourteen. It ran
from 03:29:16 to 06:17:18 UTC on 2026-12-24 (2 h 48 min) and exited 2 with
one of its eight steps failed, flat timing (``p28/make_signoff.txt``):

- ``dru_lane`` SIGNOFF PASS, 27 checks, lock compared: setup +22.35 ps, hold
  +4.6 ps, 11.05 mW, all as run P23. Its LEF, three Liberty views and
  netlist have the SHA-256 of run P23's hand-off files
  (``p23/handoff_manifest.txt`` against ``p28/handoff_manifest.txt``). Its
  GDS has run P23's size, but run P23's file is not on this machine, so
  ``runs/gds_compare.py`` was not run on it.
- ``dru_top`` SIGNOFF PASS, 29 checks, lock compared: setup +5.4 ps at SS
  (``l2_rreq_addr[20]``), hold +4.0 ps at FF (``l2_wr_data[17]`` scan input),
  206.94 mW at TT (183.43 mW macros, 23.52 mW own, 9.76 mW clock), register
  clock slew 48.5 ps, port skew 37.6 ps, IR 1.18%, 6.42 cycles a tile, router
  and rule checks 0 violations.
- Scan shift PASS: the lane's four chains of 1,493 to 1,494 flops, the top's
  50 chains (nine core chains of 1,446 or 1,447 flops, fabric 431), both
  descriptions agree with their netlists. Four-state PASS.
- Flat timing FAILED on the core domain's skew: 113.6 ps against 100 ps,
  from 407.7 ps at staging SRAM 1 to 521.3 ps at a lane flop
  (``p28/flat_timing.txt``). Hops agree within 4.1 ps at SS and 2.5 ps at
  FF; flat setup is +5.4 ps at SS and flat hold +4.0 ps at FF; FF's skew
  is 93.2 ps.
- Targets PASS (lane utilization 57.05%, SLVT 2.20% and 4.85%, hold buffers
  3.75% and 1.98%) and IR split PASS (0.342% + 1.179% = 1.522% of 2%).
- ``make sram-clocks`` PASSED at SS and FF: every SRAM is clocked ahead of
  its earliest source flop, and no SRAM input has a hold repair buffer
  (below).

After the make command, on the same build and in the same clone:

- ``signoff run --release`` gave SIGNOFF PASS at ``dru_lane`` (28 checks,
  ``p28/release_dru_lane.txt``) and at ``dru_top`` (30 checks,
  ``p28/release_dru_top.txt``).
- ``make handoff`` wrote the 21 hand-off files with both scan chain
  descriptions, each checked against its netlist and the scan shift's copy
  (``p28/handoff_manifest.txt``).
- ``make scan-length-fault`` (the top's chain 40 spliced one flop past the
  lanes' longest, 1,495 flops), ``make scan-description-fault`` (two flops
  swapped, one inversion flipped, a lane chain through the wrong lane, each
  failing on exactly the records changed), ``make sram-clocks-fault`` and
  ``make overlap-fault`` failed as they must. This is the first run of
  ``make scan-length-fault`` on a top that passes.
- ``make check-floorplan`` FAILED on the top: the check still took every
  chain but the last four for a lane chain, as in the 44-chain plan, and
  flagged the top's own chains 40 to 45. It now counts four lane chains for
  each lane instance (``flow/check_floorplan.tcl``, changed after the run; no
  stage reads it). Run from that script on this build, ``make
  check-floorplan`` passed on both placed levels and ``make
  check-floorplan-fault`` failed on the moved read-return flop as it must.

The diff of the top bench against release 1.2 (``git diff f075491 --
tb/dru_tb.sv``) is its chain count alone::

   -  localparam int CHAINS = 4 * LANES + 4;
   +  localparam int CHAINS = 4 * LANES + 10;

SRAM clock step, attempt 2
--------------------------

Commits ``3d455a5``, ``649f21d`` and ``fbf1eaf`` move the step into
``flow/sram_lead.tcl`` and change it in two ways:

- A skew floor. No SRAM is set earlier than the core domain's latest sink
  less 85 ps (``SRAM_SKEW_ROOM``), which leaves 15 ps of the 100 ps limit for
  the difference between global routes and extraction. An SRAM under the
  floor takes delay buffers whatever its lead or hold; one within a balance
  step of it climbs no further; and top registers under it share delay
  buffers on their own clock pins, so that no SRAM source lies under it.
- A second pass on global routes. The global-route stage's clock balance
  runs the step again after raising its early groups and before aligning
  the lanes, on the routed clock wires.

At the tree stage the floor counts from the top's latest core register
alone; on global routes the lanes' latest internal flop (pin arrival plus
the SS view's internal insertion) counts too where it is later.

Trial on the working build
~~~~~~~~~~~~~~~~~~~~~~~~~~

The working build (``make top-place`` of ``2ca57bf``; run P28's tree and
global-route stages later printed the same SRAM clock lines to the digit)
gave the placed top on which each version of
the tree stage and global-route stage ran in a scratch folder on five
threads.

- ``3d455a5`` counted the floor from the lanes' internal flops at the tree
  stage, where the spine is not yet aligned against the register trees: the
  lanes' latest flop read about 570 ps against the registers' 375 ps, and
  466 register groups fell under the floor. The trial was stopped, and the
  clean builds of that commit and of the next (runs P26 and P27, stopped in
  the lane and the top's placement, no results) with it.
- ``649f21d`` counted from the top's registers: the tree stage's floor was
  290.1 ps (latest register 375.1 ps), no register fell under it, the four
  staging SRAMs started 37.0 to 74.2 ps under it and took two to four delay
  buffers, and all ten SRAMs ended 5.3 to 21.9 ps ahead of their earliest
  source, above the floor.
- ``fbf1eaf`` adds the lanes on global routes. On the trial's global-route
  stage the floor was 436.3 ps (latest register 521.3 ps; the lanes' latest
  flop 507.4 ps after the step), no register fell under it, and seven
  SRAMs stood 8.2 to 24.5 ps ahead and kept their clocks. Row 1's two
  holding SRAMs stood 33 ps ahead and took a delay buffer each, and row 0's
  holding SRAM 1 stood 4.8 ps ahead, under the 5 ps lead, and climbed. One
  delay buffer read 37 to 42 ps on the global routes against about 20 ps on
  placement estimates, so these three climbed and took buffers again over
  five rounds, and all ten ended 6.8 to 24.5 ps ahead of their earliest source on the
  stage's estimates. ``make sram-clocks`` on the stage's database, with
  estimates from its global routes (``SRAM_CLOCK_PARASITICS=global_routing``),
  passed at SS and FF (all ten SRAMs 5.1 to 28.0 ps ahead at SS, 5.6 to 19.1 ps at FF).
  On the stage's final global routes the core sinks spanned 431.9 ps
  (staging SRAM 1) to 511.3 ps (a lane's latest internal flop), 79.4 ps.

Run P28's tree stage and global-route stage printed the same floor and SRAM
clock lines as the trial of ``fbf1eaf``.

SRAM clocks on the routed build
-------------------------------

On run P28's final database and extraction, ``make sram-clocks`` passed at
both corners: every SRAM is clocked 1.9 to 30.7 ps ahead of its earliest
source flop at SS and 3.6 to 17.7 ps at FF, and no SRAM input has a hold
repair buffer (379 in the release 1.2 rebuild, 133 in run P25). The worst
SRAM input hold is +13.2 ps at FF (row 1's holding SRAM 0). The staging
SRAMs' earliest sources are now the dropped-tag flops or capture flops at
431.3 to 438.3 ps, where run P25 had ``dropped_tag[3]`` at 419.3 ps. The
table ``p28/sram_clocks.txt`` (generated by ``runs/sram_table.py``) gives all
ten SRAMs of the release 1.2 rebuild, run P25 and run P28; the first two
columns are read back from ``p25/sram_clocks.txt``, since those builds are
not on this machine. Target 3 of the release is met on this build.

Core clock skew
---------------

The floor did not hold the skew. Flat timing at SS reads 407.7 ps at staging
SRAM 1 and 521.3 ps at a lane flop, 113.6 ps against 100 ps. Measured in our
own session on the same database and on the global-route stage's database
(late arrival at SS, the lanes' latest internal flop taken as pin arrival
plus the SS view's internal insertion, 184.9 ps):

.. list-table::
   :header-rows: 1

   * - sinks
     - global routes (stage's database)
     - extraction (final database)
   * - top core registers
     - 454.3 to 506.8 ps
     - 431.3 to 490.4 ps
   * - SRAM clock pins
     - 431.9 to 458.9 ps
     - 407.7 to 445.2 ps
   * - lanes' latest internal flop
     - 511.3 ps
     - 524.3 ps (flat run: 521.3 ps)
   * - span
     - 79.4 ps
     - 116.6 ps (flat run: 113.6 ps)

From the global routes to the extraction the top's register trees and SRAM
clocks came 11 to 24 ps earlier and the lanes' latest flop 13 ps later, so
the span grew by 37 ps (34 ps against the flat run's figure) where the
floor had left 15 ps. The step set the
SRAMs on global routes before the lanes were aligned and before the stage
routed its nets again, and nothing measured them after detailed routing.
Without the SRAMs the domain would span about 90 ps (431.3 ps at
``capture_data[493]`` in our session to the flat run's 521.3 ps), against
78.4 ps over every sink in release 1.2.

This is the second attempt at the SRAM clocks. The ordering is met; the
skew limit, one of the limits that the release must keep, is not. What
limits it is that the step reads estimates: the difference between global
routes and extraction is larger than the room between the SRAM lead and the
skew budget. The next attempt sets the SRAMs and the floor again in the
routed repair, on the extraction that it already reads, where a delay
buffer on an SRAM clock net is rerouted like a hold buffer.

Against release 1.2
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (P23)
     - run P25
     - release 1.3 build (P28)
   * - top chains (own), longest, shift cycles
     - 3 core of 4,338 to 4,340, fabric 431; 4,340
     - 9 core of 1,446 or 1,447, fabric 431; 1,494
     - 9 core of 1,446 or 1,447, fabric 431; 1,494
   * - scan pins (``scan_in``, ``scan_out``, ``scan_en``)
     - 89, south edge to x = 49.644 um
     - 101, south edge to x = 51.948 um
     - 101, south edge to x = 51.948 um
   * - top cells (final stage)
     - 57,379
     - 56,946
     - 57,073
   * - top power, own, clock (TT)
     - 206.52, 23.12, 9.30 mW
     - 207.00, 23.57, 9.83 mW
     - 206.94, 23.52, 9.76 mW
   * - lane power, clock
     - 11.05, 3.23 mW
     - 11.05, 3.23 mW (same views)
     - 11.05 mW (same views)
   * - core insertion at SS (flat), skew
     - 440.7 to 519.2 ps, 78.4 ps
     - 406.9 to 522.1 ps, 115.2 ps (FAIL)
     - 407.7 to 521.3 ps, 113.6 ps (FAIL)
   * - top setup at SS, hold at FF (sign-off)
     - +9.8 ps, +5.1 ps
     - +8.8 ps, +2.6 ps
     - +5.4 ps, +4.0 ps
   * - SRAMs after their earliest source (SS, FF)
     - 10, 10
     - 5, 3
     - 0, 0
   * - hold repair buffers on SRAM inputs
     - 379
     - 133
     - 0

Worst slack at each corner in both modes is ``p28/corner_slacks.txt``
(generated by ``runs/corner_slacks.py``; the release 1.2 and P25 columns are
read back from ``p25/corner_slacks.txt``). Slacks that moved by more than 2
ps against release 1.2:

- setup at SS (func), +9.8 to +5.4 ps: from the input ``l2_rreq_ready`` to
  ``l2_rreq_addr[20]``. The input carries a hold repair buffer
  (``hold17692``, 29.8 ps at SS), and the capturing register's clock (403.4
  ps) comes 56.2 ps before that of the register that the port's input budget
  counts from (459.6 ps), since the register trees came earlier after
  routing (above). Margin is given away here, against the release's rule.
- hold at SS, both modes, +15.1 to +28.4 ps, and at TT +10.0 to +14.2 ps:
  the worst paths moved from a scan input of the dispatch to a skid register
  of the write port, as the SRAM inputs lost their hold buffers and the
  register trees moved.
- setup at FF (func), +142.2 to +146.5 ps; shift setup at SS, +3,801.3 to
  +3,787.6 ps (an AHB read-data register against the 10 ns shift period);
  shift setup at TT and FF, +4,051.6 to +4,071.8 ps and +4,180.5 to +4,199.1
  ps (a scan output port).

Worst-path excerpts of both levels' sign-off are ``p28/worst_paths.txt``
(generated by ``runs/worst_paths.py``). The routed picture of the top in
``images/dru_top_routed.png`` is this build's; the lane's is byte for byte
the one before.

Not run
-------

- A second build of the same commit, and any other machine.
- ``runs/gds_compare.py`` between this build's lane GDS and run P23's, and
  ``runs/power_parts.py``, since the builds of runs P18 to P25 are not on
  this machine; the lane's other views are compared by their SHA-256 above.
- A build with the routed SRAM floor below; it is a trial on run P28's
  database only. One earlier try to put a delay buffer on a staging SRAM's
  clock in the final database stopped on RSZ-3017; the routed repair, which
  removes the fillers first, is where the step now runs.

Attempt 3 on the routed repair (trial)
--------------------------------------

After the build, the routed repair (``flow/eco_repair.tcl``) was given one
more SRAM step on the extraction that it already reads
(``floor_sram_clocks_routed`` in ``flow/sram_lead.tcl``, on with
``SRAM_ROUTED_ROOM=95`` in ``flow/settings.mk``): an SRAM more than 1 ps
under the latest core sink less 95 ps gets its clock pin's driver swapped
for the buffer size and threshold voltage, of eighteen tried in turn, that
brings it nearest above that floor, and a BUFx2 delay buffer only where no
swap reaches it. Two first versions stopped the stage on EST-0104: an odb
master swap, and then the resizer's own swaps without fresh parasitics
before the repair; the step now uses ``replace_cell`` and the stage
estimates and reads its extraction again after it.

It ran in a scratch folder on run P28's swap-stage database and
extraction, on eight threads, followed by the final stage:

- floor 428.9 ps (a lane's latest internal flop at 523.9 ps); no register
  under it; staging SRAM 1's buffer went from BUFx4 (SL) to BUFx2 (SL),
  408.2 to 428.8 ps, and staging SRAM 3's from BUFx4 (SL) to BUFx4 (L),
  419.9 to 429.5 ps; the rest stood above the floor (staging SRAM 2 at
  428.3 ps, within its 1 ps). Between BUFx3 and BUFx2 staging SRAM 3 would
  have moved by 19.4 ps across its 2.8 ps window.
- The repair's route rerouted 441 nets (4 cut on their pins) with 0 router
  violations and 0 rule-check markers; the final stage's own report reads
  setup +3.9 ps and hold +4.2 ps (run P28's final stage: +3.8 and +4.2 ps).
- On the final stage's database and extraction, our own session (the
  lanes as pin arrival plus view insertion, as above) reads core sinks from
  427.8 ps (staging SRAM 2) to 524.3 ps, 96.5 ps, against 116.6 ps for run
  P28 in the same session, where the flat run read 113.6 ps. ``make
  sram-clocks`` on that database passed at SS and FF: every SRAM 1.9 to 20.3
  ps ahead at SS and 3.6 to 16.4 ps at FF, no hold buffer on an SRAM input.

After the trial, the lanes' latest flop was moved into a procedure that
both steps share (``later_lane``), with the same arithmetic; that version
has not run. Not run on the trial: sign-off, and so flat timing, which reads sign-off's
netlists and extraction. The skew figure above is our own session's, not
the check's. The next build of the flow with this step is the next attempt
at the release.
