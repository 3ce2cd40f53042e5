P30: packer rate, SRAM check derate and threshold swap, in one new layout
=========================================================================

Four faults were found in the signed-off block. Two are in the output
packer: a run of fallback outputs took 9.4 cycles a tile at 10 lanes where
the specification allows 7.2, and at 14 and 16 lanes a compressed stream
was slower than the interface's stream bound. The SRAMs' setup and hold
checks carried no derate, and the threshold swap moved a cell two steps in
one round. All four are mended in the RTL, the constraints and the flow,
and both levels are laid out once more.

Run P30 is one ``make signoff`` in a clone of commit ``f15d55c`` beside the
folder of the locked limits, at fourteen threads for the top. Its lane is
run P29's lane (below), copied into the clone's empty ``build/`` before the
start: the lane's stage stamps hash the content of every input, and every
lane input of ``f15d55c`` equals what run P29's lane was built from, so
make took the lane as built. The bench, cases and documents of commit
``7e6f819`` were pulled into the clone during the placement of the top;
none of them is an input of a layout stage. It ran from 20:10 to 23:08 UTC on 2026-12-24 (2 h 58 min) and exited 2 with two of
its eight steps failed, scan shift and SRAM clocks (``p30/make_signoff.txt``).

- ``dru_lane`` SIGNOFF PASS, 27 checks, lock compared (``p30/signoff_dru_lane.txt``):
  setup +28.4 ps, hold +4.2 ps, 11.04 mW (clock 3.23 mW), IR 0.342%.
- ``dru_top`` SIGNOFF PASS, 29 checks, lock compared (``p30/signoff_dru_top.txt``):
  setup +7.3 ps at SS, hold +4.5 ps at FF, 211.36 mW at TT (182.95 mW in
  macros, so 28.42 mW own; clock 12.96 mW), register clock slew 36.5 ps,
  port skew 18.3 ps, IR 1.28%, 6.38 cycles a tile (2,142 cycles, 336 tiles),
  router and rule checks 0 violations, 53,140 cells synthesized.
- Flat timing PASS (``p30/flat_timing.txt``): core skew 91.0 ps at SS (427.5
  ps at row 1's metadata SRAM to 518.5 ps at a lane flop) and 83.7 ps at FF,
  hops within 4.0 ps, flat setup +7.3 ps.
- Four-state PASS. Targets PASS (lane utilization 57.05%, SLVT 2.19% and
  6.76%, hold buffers 3.75% and 1.75%) and IR split PASS (0.342% + 1.281% =
  1.623% of 2%), ``p30/targets_ir.txt``.
- Scan shift FAILED on the top's chain length (``p30/scan_shift.txt``): the
  nine core chains hold 1,722 or 1,723 flops against the lanes' 1,494,
  because the packer's third slots and holding queues added 2,494 flops
  (15,932 flops against 13,448 in run P28). Shift itself and both chain
  descriptions pass. Eleven core chains would be needed, and with them scan
  ports 52 wide.
- SRAM clocks FAILED (``p30/sram_clocks.txt``): staging SRAM 3 is clocked
  10.8 ps after its earliest source flop at SS and 2.4 ps at FF, and row 0's
  metadata SRAM 1.4 ps after at FF. The others lead their sources by 0.0 to
  25.4 ps at SS and 2.0 to 22.1 ps at FF. Sign-off's hold at those inputs passes with the check derate.

The top's own power (28.42 mW against 25.0 mW) and clock network (12.96 mW
against 11.0 mW) miss the specification's power targets; release 1.2 had
23.12 and 9.30 mW. These three misses and the rate miss below stand in
``tb/pending`` with their figures.

The packer
----------

A fallback tile's six holding entries were read one destination line at a
time, in ``BUILD_READ``, and the next line's reads started only after the
L2 write port had taken the line, so the holding SRAM idled while a line
waited for its data and for the port. Each row's builder spent about 18.5
cycles a fallback tile where a row must finish one every 14.4 cycles at 10
lanes. The holding reads now run ahead of the line writes: a holding reader
issues the six entries in order in the cycles that value writes leave
free, starts the next ready fallback tile as soon as the last entry of the
current one is issued, and parks entries that the line register cannot
take yet in a queue of two 256-bit entries per row. A read is issued only
while the queue is empty, or holds one entry and no read data arrives in
that cycle, so the issue depends on registers alone.

A packer slot stays taken for its grant's round trip to the lane and back
and until the builder picks it, about 27 cycles at 16 lanes, so two slots
per row allowed a tile in 13.5 cycles a row where 10 are needed. Each row
now has three slots, built in the order their last closing flit arrived.

The top's synthesis grew from 48,375 to 53,160 cells, and its flops and
clock gates from 13,608 to 16,102 (``make build/dru_top/synth/dru_top.v``,
``stat.txt``; about 700 flops for each row's third slot and 518 for each
row's queue).

The rate tests
~~~~~~~~~~~~~~

The top bench takes ``LANES`` as a parameter and has three new runs, each
on a case from the model's generator: ``fallback_rate`` (two 64 x 4
commands of compressed sources whose outputs all fall back, reads returned
after 4 to 40 cycles), ``stream_rate`` (three 64 x 4 commands that stay
compressed, every read returned after 8 cycles) and ``mixed_rate`` (four
commands, one output in five falling back, ``l2_wr_ready`` 1 in two cycles
of three, reads returned after 4 to 60 cycles). Tiles are counted as for
the workload figure, the first 96 left out. ``fallback_rate`` is held to
``max(72 / LANES, 6)`` cycles a tile plus the 64 cycles that the stream
bound allows for the ends of the count, the others to the stream bound.
Sign-off runs ``fallback_rate`` at 10 lanes, and ``make rate-tests`` runs
all three at 16 lanes (``RATE_LANES`` sets another count).

Before the mend, on the RTL of ``d397bc9`` (``make rate-tests
RATE_LANES=N``; cycles measured against cycles allowed, for 416, 672 and
928 tiles), both tests failed as they must:

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - ``fallback_rate``
     - ``stream_rate``
     - ``mixed_rate``
   * - 10
     - 3,861 / 3,059 (9.28 a tile) FAIL
     - 4,296 / 4,364
     - 5,928 / 6,003
   * - 12
     - 3,904 / 2,560 (9.38) FAIL
     - 3,574 / 3,648
     - 5,428 / 5,013 FAIL
   * - 14
     - 3,861 / 2,560 (9.28) FAIL
     - 3,547 / 3,424 FAIL
     - 5,556 / 4,704 FAIL
   * - 16
     - 3,828 / 2,560 (9.20) FAIL
     - 3,649 / 3,424 (5.43) FAIL
     - 5,611 / 4,704 (6.05) FAIL

On that RTL ``signoff run signoff/dru_top.toml --only lock,design,bench``
passed 15 of the bench's 16 runs and failed ``fallback_rate``. After the
mend (RTL of ``d6a6d65``, the layout's):

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - ``fallback_rate``
     - ``stream_rate``
     - ``mixed_rate``
   * - 10
     - 2,650 / 3,059 (6.37 a tile)
     - 4,296 / 4,364
     - 5,928 / 6,003
   * - 12
     - 2,462 / 2,560 (5.92)
     - 3,580 / 3,648
     - 4,949 / 5,013
   * - 14
     - 2,440 / 2,560 (5.87)
     - 3,194 / 3,424
     - 4,736 / 4,704 MISS
   * - 16
     - 2,448 / 2,560 (5.88)
     - 3,181 / 3,424 (4.73)
     - 4,743 / 4,704 (5.11) MISS

``mixed_rate`` still misses the stream bound at 14 and 16 lanes, by 0.7%,
and stands in ``tests/bench/rate_misses.txt``, which ``make rate-tests``
reads: a listed miss is reported as such, and the step fails on an
unlisted failure, a listed run that passes (stale), a listed run that fails
on anything but its bound, and a line it cannot read (each shown once on a
scratch list). The packer no longer limits that run. No lane stalls on its
closing buffers and no holding slot runs out, while the two dispatch
contexts are both busy in 2,792 of its 4,743 cycles at 16 lanes, and their
staging reads meet line returns of random latency: with every read
returned after 8 cycles the same case takes 4,449 cycles. Six seeds at 16
lanes took 4,718 to 4,749 cycles. The dispatch is left as it is in this
layout.

The mend brought a new survivor to the top's mutant run: mutant 108, the
comparison ``record_state == RECORD_EMPTY`` inverted at the builder's exit
from an errored tile, which then goes idle without loading the retire
record, so the tile is never retired and its command never ends. The
``ecc`` run now adds a second case after a core reset (``ecc_backlog``,
failing tiles in pairs among good ones, with the write port held off for
600 cycles and then open one cycle in eight), and catches it (the mutant
applied by hand to row B stops the run on its watchdog). ``signoff run
signoff/dru_top.toml --only lock,design,bench,coverage,mutants`` then
passed with 30 of 30 mutants over all modules and 19 of 20 in control
logic; the only survivor is mutant 104, the refit's ``r5_valid`` stuck at 1,
which ``make prove-refit`` proves equivalent. Coverage is 99.42% of lines
and 99.01% of branches. The workload takes 2,142 cycles for 336 tiles
(6.38 a tile; 2,156 before).

SRAM check derate
-----------------

The top's constraints set ``set_timing_derate -cell_delay`` on the two
SRAM masters, which OpenSTA applies to delay arcs only. With the kit's
``fakeram_256x128`` view and a flop driving ``we_in`` the library hold and
setup times read 50.0 ps with and without those lines, and 55.0 ps with
``set_timing_derate -early 1.10 -late 1.10 -cell_check`` on the cell (a
scratch ``sta`` session on a two-cell netlist). Both modes now set the
check derate of 1.10 on both edges as well, so both checks of every SRAM
input take the 10%. On run P30 top hold is +4.5 ps at FF and setup
+7.3 ps at SS with the derate in place (release 1.2: +5.1 and +9.8 ps
without it), so it is met at the first attempt.

Threshold swap
--------------

A round of the swap walked every pin of every path point, so a cell met at
its input and its output pin moved twice before timing was read again. The
round is now a proc of its own (``flow/threshold_swap.tcl``) that looks at
each instance once a round. ``make threshold-swap-test`` runs a round on a
failing path from an RVT flop through three ``BUFx2_ASAP7_75t_R`` to an
RVT flop and must see five cells moved one step to LVT and five swaps
counted. ``make threshold-swap-fault`` runs the same test on the round
without the once-a-round rule, which moved the three buffers to
``BUFx2_ASAP7_75t_SL`` and counted eight swaps, and must see it fail. Both
are in CI.

In the lane the stage started at +16.0 ps and swapped 14 cells in one round
to +28.8 ps (run P29). In the top it started at -18.4 ps and swapped 168
cells, then 25, to +7.8 ps (run P30).

Run P29: the trial on the working build
---------------------------------------

Run P29 is ``make signoff`` on the working build of commit ``d397bc9`` (the
derate and the swap stage, the RTL before the packer mend). Its lane is the
lane of this release: SIGNOFF PASS, 28 checks, setup +28.4 ps, hold
+4.2 ps, 11.04 mW (``signoff run signoff/dru_lane.toml`` on that build).
Its top stopped twice, and each stop is mended in the flow that run P30
used.

- Global route stopped on EST-0104. The SRAM lead step gave a holding SRAM
  a delay buffer (its clock moved from 464.9 to 501.7 ps, past its source
  at 492.4 ps, since a delay read 37 to 42 ps on global routes against the
  20 ps step), climbed it back to 461.2 ps, and then added a delay again
  after the climb, on nets that the climb had edited without routes. An
  SRAM that has climbed now takes no delay afterwards in the same session,
  and on global routes no delay goes in after any climb (``39cf339``). The
  rerun's global route passed: setup +9.1 ps, hold +5.0 ps.
- The routed repair stopped on GRT-0703 (no route segment reaches the pin)
  in its setup repair. A trial of the stage with the SRAM floor swaps held
  to one size stopped at the same move, and so did a trial without the
  floor step at all. The repair had removed a buffer two iterations
  before, which joins two routed nets whose global routes do not meet. The
  setup repair now removes no buffer (``f15d55c``). A third trial on the
  same database repaired setup to +8.3 ps with nine resizes and hold to
  +5.1 ps with 38 hold buffers, and was stopped in its detailed route once
  run P30 needed the memory.

Run P30's top by stage
----------------------

.. list-table::
   :header-rows: 1

   * - stage (flow's view)
     - setup
     - hold
   * - detailed placement, ideal clocks
     - -37.7 ps (packer line register select, fanout tree)
     - +0.7 ps
   * - clock tree stage, after repair
     - +15.8 ps
     - -24.9 ps
   * - global route, after repair
     - -11.2 ps (one endpoint, ``l2_rret_data[154]`` through five hold
       buffers)
     - +5.0 ps
   * - routed, extracted, before the swap
     - -18.4 ps
     - -2.4 ps
   * - after the swap (193 cells in two rounds)
     - +7.8 ps
     - -2.4 ps
   * - routed repair (one resize, 58 hold buffers), 0 router markers
     - +9.3 ps (repair's view)
     - +5.0 ps (repair's view)
   * - final
     - +7.4 ps
     - +4.5 ps

The routed repair's SRAM floor swapped one SRAM clock buffer's threshold
voltage (staging SRAM 1, ``BUFx4_ASAP7_75t_SL`` to ``_L``). It held every
SRAM above the floor, and the core skew passed, but it does not move an
SRAM back ahead of its sources, and staging SRAM 3 ended after its own.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (P23)
     - run P28
     - run P30
   * - top cells synthesized, final; flops
     - 48,349, 57,379; 13,448
     - 57,073 final; 13,448
     - 53,140, 63,473; 15,932
   * - top setup at SS, hold at FF (sign-off)
     - +9.8 ps, +5.1 ps
     - +5.4 ps, +4.0 ps
     - +7.3 ps, +4.5 ps
   * - lane setup, hold (sign-off)
     - +22.4 ps, +4.6 ps
     - +22.4 ps, +4.6 ps
     - +28.4 ps, +4.2 ps
   * - top power, own, clock (TT)
     - 206.52, 23.12, 9.30 mW
     - 206.94, 23.52, 9.76 mW
     - 211.36, 28.42, 12.96 mW
   * - core insertion at SS (flat), skew
     - 440.7 to 519.2 ps, 78.4 ps
     - 407.7 to 521.3 ps, 113.6 ps
     - 427.5 to 518.5 ps, 91.0 ps
   * - top's longest own chain
     - 4,340
     - 1,447
     - 1,723
   * - SRAMs after their earliest source (SS, FF)
     - 10, 10
     - 0, 0
     - 1, 2
   * - workload, cycles a tile
     - 6.42
     - 6.42
     - 6.38

Top setup moved +1.9 ps and hold +0.5 ps from run P28; the lane's setup
moved +6.0 ps and hold -0.4 ps, from the corrected swap, which stopped
after one round of 14 cells.

Not run
-------

- ``signoff run --release``, ``make handoff`` and ``make
  scan-length-fault`` were not run on run P30's build (its top chains are
  already longer than the lanes'). After the make command ``make
  sram-clocks-fault``, ``make scan-description-fault`` and ``make
  overlap-fault`` failed on it as they must. ``make
  check-floorplan`` was, after the make command, and passed on both placed
  levels (it lists the top's core chains of 1,722 and 1,723 flops and does
  not judge their length).
- Gate-level simulation of the longer ``ecc`` run was run only inside the
  top's sign-off (its gate-level check passed, 12 of 12 runs).
- The rate runs at 12 and 14 lanes are not in CI; their figures above are
  from ``make rate-tests RATE_LANES=N`` on scratch builds.
- Run P30 is not an empty-build clean checkout: its lane came from run P29's
  build, and the bench, cases and documents of ``7e6f819`` were pulled in
  during its placement.
