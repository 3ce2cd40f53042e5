P32: a metadata writer for each row, and the layout of the present RTL
======================================================================

Streams that the interface's rate rule covers were slower than its bound at
12 to 16 lanes, because the dispatch had one metadata writer for both rows.
The RTL now has a writer for each row and a write queue at each metadata
SRAM. Run P32 lays out the RTL and flow of commit ``aeec342`` at both
levels, with the mends for run P31's top misses in the flow.

- ``dru_lane`` SIGNOFF PASS, 27 checks, lock compared
  (``p32/signoff_dru_lane.txt``). The lane is run P29's by checksum of its
  final database, LEF and Liberty views: setup +28.4 ps, hold +4.2 ps,
  11.04 mW.
- ``dru_top`` SIGNOFF PASS, 29 checks, lock compared
  (``p32/signoff_dru_top.txt``): setup +7.8 ps at SS (``l2_rret_data[183]``
  to ``capture_data[183]``), hold +5.0 ps at FF, register clock slew 48.3 ps
  at TT, port skew 25.6 ps, IR 1.195%, the RTL check 18,014 of 18,014
  registers and 6,722 of 6,722 SRAM inputs, equivalence, 24 of 24
  gate-level runs, mutants 30 of 30 and 19 of 20 in control logic (the
  proven-equivalent refit mutant, now 105, survives). Power at TT on the
  workload run is 209.30 mW, 182.96 mW of it in macros, so the top's own
  power is 26.34 mW against 25.0 mW and its clock network 12.41 mW against
  11.0 mW. Workload 2,156 cycles for 336 tiles (6.42 a tile). Synthesis
  61,232 cells, 73,440 placed, 18,007 flops; 279,053 cells at both levels.
- Own checks (``p32/make_signoff.txt``): four-state PASS; flat timing PASS
  (setup +7.8 ps at SS, skew 92.3 ps at SS from 431.1 to 523.4 ps and 93.2
  ps at FF, hops within 4.0 and 2.5 ps, ``p32/flat_timing.txt``); targets
  PASS (SLVT 2.19% and 6.12%, hold buffers 3.75% and 1.96%,
  ``p32/targets_ir.txt``); IR split PASS (0.342% and 1.195%). Scan shift
  FAIL (``p32/scan_shift.txt``): the top's eleven core chains hold 1,597
  or 1,598 flops against the lanes' 1,494, since the metadata writers and
  queues add 1,554 top flops, and the step stops there without simulating
  the top's shift. The lane's four chains shift through. SRAM clocks
  FAIL (``p32/sram_clocks.txt``): every SRAM ahead of its earliest source at
  SS by 5.0 ps or more, and at FF staging SRAM 0 1.5 ps after it.
- ``make check-floorplan`` after the command: the lane's placed database
  passes; the top's fails on the same eleven chain lengths (11 problems)
  and on nothing else.
- Not run on this build: ``signoff run --release``, ``make handoff`` and
  the fault targets of scan length, SRAM clocks and overlap.

The metadata writers
--------------------

The dispatch took one word of one context a cycle into a single registered
write for both rows, from one line-0 image, and popped a context only once
all its words were written. A tile that keeps four planes held the dispatch
for five write cycles, and one row's writes waited for the other's.

- Each dispatch context keeps line 0 of its tile (320 bits and the plane
  count), and each row has a registered write of its own. The newer context
  writes as soon as its line 0 has landed and waits only for an older
  context of its row. A four-plane tile costs the dispatch its four flit
  cycles.
- At each metadata SRAM the packer's reads now go first. A write that meets
  a read waits in a queue of eight entries in the row, and the dispatch
  starts a row's write only while the queue can take it and the write on
  its way. Assertions check the queue bound and that no packer read meets a
  queued write to its address.
- Queues of two, four, six and eight entries were tried on a four-plane
  stream (``bench_lanes.sh`` on a copy of the bench whose ``stream_rate``
  case held four-plane tiles). Two and four left the stream over its bound
  at 12 or 14 lanes, and six left ``planes_rate`` with reads returned after
  4 to 60 cycles at 3,440 to 3,473 cycles at 16 lanes against 3,424. Eight
  gives 3,370 to 3,408 over 30 seeds.
- Synthesis (``make build/dru_top/synth/dru_top.v``): 61,252 cells and
  18,007 flops, against run P31's 53,853 and 16,453.

The two rate cases of the metadata writers are ``planes_rate`` (case A: four-plane tiles, reads
returned 8 cycles after their request at the port) and ``modes_rate`` (case
B: one to four planes, one tile in four falling back for its mode, reads
after 4 to 60 cycles, ``l2_wr_ready`` 1, 1, 0). On the RTL of ``032a0c4``
``planes_rate`` fails at 12, 14 and 16 lanes and ``modes_rate`` at 14 and 16
(``rate_cases_present_rtl.txt``). ``make rate-tests RATE_LANES=N`` on the
RTL of ``1e4839b`` (equal to the run's), cycles against the bound:

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - ``planes_rate`` before
     - ``planes_rate``
     - ``modes_rate`` before (seed 1)
     - ``modes_rate`` (seed 1)
     - ``stream_rate``
     - ``mixed_rate``
     - ``fallback_rate``
   * - 10
     - 4,295 of 4,364
     - 4,301 of 4,364
     - 7,583 of 7,641
     - 7,587 of 7,641
     - 4,298
     - 5,929
     - 2,650
   * - 12
     - 3,685 of 3,648 (FAIL)
     - 3,581 of 3,648
     - 6,303 of 6,378
     - 6,302 of 6,378
     - 3,578
     - 4,938
     - 2,468
   * - 14
     - 3,676 of 3,424 (FAIL)
     - 3,373 of 3,424
     - 6,051 of 5,984 (FAIL)
     - 5,590 of 5,984
     - 3,078
     - 4,300
     - 2,457
   * - 16
     - 3,684 of 3,424 (FAIL)
     - 3,370 of 3,424
     - 6,031 of 5,984 (FAIL)
     - 5,716 of 5,984
     - 3,085
     - 4,280
     - 2,430

``modes_rate`` over seeds 1 to 20 takes 5,572 to 5,640 cycles at 14 lanes
and 5,679 to 5,736 at 16 (before: 5,991 to 6,080 and 5,992 to 6,074, all
over). Every run of the bench passes at 10 lanes, and the workload takes
2,156 cycles for 336 tiles (run P31's RTL: 2,142).

The stream rule now names the longest read latency for which it holds, 70
cycles from request to return. ``read_latency.txt`` gives the runs of
``tests/bench/latency`` on the RTL of ``da3d5dc``: every run of the four
stream cases at 10 to 16 lanes with reads returned within 70 cycles meets
the bound, the least margin 16 cycles at 16 lanes, and the shortest
latency of a miss is 77 cycles.

Run P31's misses
----------------

- RTL check. ``signoff run --only rtl`` on run P31's databases (with the RTL
  of ``0d47917``, equal to P31's) passes on its floorplan, global placement
  and detailed placement and fails on its tree stage the same way as on its
  final database (974 registers, 46 SRAM inputs). The tree stage's scan
  order fault (mended in ``0d47917``) is the one change there that rewires
  logic. On run P32's tree stage the check passes, 6 of 6 items.
- Register clock slew. The 18 pins over 60 ps were fabric registers under
  two leaves of the fabric tree whose buffers stood 65 to 112 um from part
  of their sinks (``clknet_4_4`` and ``clknet_4_5``), already so at the tree
  stage (107.9 ps at TT on its estimates). The tree stage now cuts a
  register leaf with a sink beyond the cluster diameter (40 um) at its
  widest gaps, removes its dummy loads, moves the buffer to its first part's
  centre and gives each further part a ``BUFx8`` on the leaf's input net,
  whose driver becomes a ``BUFx24``. On run P31's tree database this takes
  the worst register clock-pin slew from 107.9 ps to 40.2 ps on estimates.
  In run P32's tree stage five fabric leaves moved (farthest sinks 45.9 to
  97.9 um), none split.
- Hold and SRAM clocks. The routed repair's SRAM lead swapped three loads of
  ``clknet_3_4_0`` (382 um of wire), so the whole net counted as stale and
  was rerouted, on M4 and M5, after the repair had timed it. Its sinks moved
  by up to 22 ps: the hold miss in row 1's packer and both metadata SRAMs
  after their sources. A net now keeps its wire over a cell resized in place
  whose pin still holds the wire's access points, and an SRAM clock buffer
  takes only masters whose input pin holds them. On run P31's swap-stage
  database the repair's route step then keeps ``clknet_3_4_0`` and
  ``clknet_3_5_0`` (331 nets rerouted against 389, 139 kept over resized
  pins). ``BUFx12f``'s input pin does not hold ``BUFx8``'s access point, so
  the metadata SRAMs' buffers could not be swapped there.

How the run was made
--------------------

- A clone of the project beside the folder of the locked limits, top at
  fourteen threads, lane at ten. The lane was copied from run P31's build.
- 06:58 to 07:28 UTC: the top through detailed placement, commit
  ``1e4839b``.
- 07:32: the top's tree stage run by hand with make's own command at
  ``da3d5dc``, whose tree-stage inputs differ from ``b9ce09f``'s only in
  ``flow/sram_lead.tcl``'s routed-stage procedure, which the tree stage
  does not call, while ``make lane``
  rebuilt the lane for the changed ``flow/cts.tcl``. The lane's final
  database, LEF and three Liberty views came out equal to run P31's by
  SHA-256, so the tree stage read the same views.
- 08:04: the top's global route run by hand with make's command at
  ``b9ce09f``. Make then wrote both stages' stamps, their files were dated
  after them, and ``make signoff`` went on from detailed routing at 08:31.
- The global route stage ended at setup -12.8 ps (ten read-return capture
  paths from ``l2_rret_data``, whose budget counts from the port
  registers' mean clock arrival, 15.5 ps later than in run P31) and hold
  +4.5 ps, with no overflow.

- 09:21: the routed repair stopped on DPL-0033: a ``BUFx12f`` swapped onto
  an SRAM clock buffer at a row's end, fixed in place, overlapped an edge
  tap. Such a buffer is now left to the legalizer (``aeec342``), and ``make
  signoff`` went on from the routed repair at 09:21 and exited 2 at 10:48
  with scan shift and SRAM clocks failed (6 of 8 steps passed).
- The routed repair's route step rerouted 354 nets, 11 of them cut inside
  their own pins, and kept 137 routed nets over resized pins; its final
  stage read setup +7.2 ps and hold +5.0 ps on the extraction.
