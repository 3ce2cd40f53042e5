# Kaikoura-DRU

Kaikoura-DRU is the multisample depth resolve unit of a GPU memory partition. At a render-target barrier it reads
plane-compressed 8x8-pixel 4x MSAA depth tiles from the L2 slice, evaluates every sample exactly, reduces each pixel's
four samples by min, max or sample 0, refits the result as a single-sample compressed tile (or writes it uncompressed)
and writes it back with its destination tile status. It is hardened on ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C) as a
flat top (`dru_top`, ten SRAMs) with `LANES` = 10 resolve lanes (`dru_lane`) placed as hard macros in two rows.

<img src="runs/images/dru_top_p36_routed.png" width="640" alt="Routed top with its ten lanes, runs P36 and P37, metal layers from the GDS">

The routed top of runs P36 and P37 (the two pictures are equal by SHA-256) with its ten lanes, metal layers from the
GDS (the routed lane alone is `runs/images/dru_lane_routed.png`, run P29's lane, which runs P30 to P37 equal by
checksum).

Both levels are laid out on the outline frozen with the RTL (lane 67.392 x 112.32 um, block 516.672 x 237.6 um). The
current signed-off layout is release 1.4 (Release). Its build, run P37, is `make signoff` from an empty build of
commit `0c4c1b3` in a clean clone (`runs/p37_empty_build.rst`): SIGNOFF PASS at `dru_lane` and `dru_top` with the lock
compared and with `--release`, and every own check passes. Its sign-off results, own-check results, lane views and
netlists equal those of run P36 (commit `3c141be`, the same design and flow, built in steps;
`runs/p36_sram_source_build.rst`). It carries a metadata writer for each row and a write queue at each metadata SRAM
(every rate run and stream run of the interface's stream rule meets its bound at 10 to 16 lanes), the held line
return, 53 scan ports (twelve core chains of the top's own), clock gates on about 1,720 free-running top flops, delay
cells in the top's clock balance, the clock tree and routed SRAM steps, and the routed repair's raise of the SRAMs'
source registers with its hold mend. Scan shift, four-state, flat timing, targets, the IR split, SRAM clocks and both
power targets pass. The RTL was frozen at commit `4459b9b` and has changed since for the top's scan ports (last in
`2f25aa7`), the packer's rate (commit `8b595a4`), the held line return (`c9b194d`), the clock gates (`039769f` to
`fa42ccc`) and the metadata writers (`4aa18b8` to `1e4839b`).

## Current build (runs P37 and P36)

Run P37 is `make signoff` in a clean clone of commit `0c4c1b3` with an empty build folder, beside the folder of the
locked limits, on a second machine, top on fourteen threads, lane on ten. It ran in two parts on one build folder (the
second kept every stage up to the top's detailed route by its inputs' content) and exited 0 with both sign-off runs
and the six own checks passing at the first try. Run P36 (commit `3c141be`) is the same design and flow, built in
steps from runs P33's and P35's stages on the first machine. The figures below are both runs': every sign-off check
line and figure, the own checks' results, the lane's views, both netlists and the layout pictures are equal. Setup is
at SS and hold at FF, extracted, every corner and mode.

| figure | specification | runs P37 and P36 | run P33 | release 1.2 (P23) |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS at every level | PASS at both levels (27 and 29 checks) | PASS | PASS |
| lane setup, hold | 888.9 ps at SS | +28.4 ps, +4.2 ps | +28.4 ps, +4.2 ps | +22.4 ps, +4.6 ps |
| top setup, hold | 888.9 ps at SS | +7.5 ps (`l2_rret_data[373]` to `capture_data[373]`), +1.5 ps (a scan hop in row 1's holding write data) | +8.2 ps, +4.2 ps | +9.8 ps, +5.1 ps |
| throughput | at most 7.2 cycles a tile at 10 lanes | 6.42 (2,156 cycles, 336 tiles) | 6.42 | 6.42 |
| stream rule | `max(64 / LANES, 5.1) * (N - F) + 6.4 * F + 64` cycles for `N` tiles of which `F` fall back, reads within 70 cycles | all five rate runs within it at 10 to 16 lanes (`make rate-tests`), and all 240 stream runs (`tests/bench/streams`, least margin 52 to 166 cycles by lane count), on the bench and RTL of `a278d93` (the RTL of both runs) | the same RTL | |
| top size | 48,000 cells (estimate) | 61,233 synthesized, 72,223 placed, 72,829 routed, 18,007 flops | 61,233, 72,223, 18,007 | 48,349, 57,379, 13,448 |
| register clock slew | 60 ps at TT | 45.6 ps | 47.4 ps | 38.2 ps |
| SLVT, hold buffers | at most 28% of cells, under 8% | lane 2.19%, top 6.38%; 3.75%, 2.04% | lane 2.19%, top 6.16%; 3.75%, 1.77% | 2.20%, 4.77%; 3.75%, 2.23% |
| static IR drop | 2% (0.5% lane, 1.5% top) | lane 0.342%, top 1.131%, 1.473% together | lane 0.342%, top 1.131%, 1.472% | 1.477% |
| top power at TT | own at most 25.0 mW, clock at most 11.0 mW | 206.85 mW, own 23.91 mW, clock 9.96 mW | 206.49, 23.55, 9.64 mW | 206.52, 23.12, 9.30 mW |
| lane power at TT | at most 11.7 mW, clock 3.9 mW | 11.04 mW, clock 3.23 mW | the same | 11.05, 3.23 mW |
| scan | top chains no longer than the lanes' 1,494 flops | twelve core chains of 1,464 or 1,465 flops, fabric 431; a load takes 1,494 cycles | the same | 4,340 (before the rule) |
| core clock skew (flat) | 100 ps | 94.2 ps at SS (424.4 to 518.6 ps), 99.8 ps at FF | 95.6 ps at SS, 99.8 ps at FF | 78.4 ps |
| SRAM clocks | no later than their earliest source | all ten ahead, by at least 4.8 ps at SS (staging SRAM 0) and 6.2 ps at FF (staging SRAM 1) | five SRAMs after it at SS by 0.3 to 13.7 ps, staging SRAM 0 2.9 ps after it at FF (MISS) | all ten after |

The SRAM views are typical only, so the SRAM power and the macro share of the block's power are estimates. Run P33
(commit `dcfe78d`, `runs/p33_scan_power_build.rst`) is the layout before run P36's routed repair, and also records
runs P34 and P35, the two trials of the source raise.

## Targets and results

This table is release 1.1's; release 1.2's figures are in its run record (`runs/p23_release_build.rst`). Figures are from run P18 unless
the last column says otherwise: both levels built from an empty build in a clean
clone of commit `3bbc6c0`, the lane on ten threads and the top on fourteen; run records are in `runs/`. Setup is at SS
and hold at FF, with ideal clocks up to detailed placement, placement parasitics at the tree stage, global-route
parasitics at global route and extracted parasitics after routing.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 888.9 ps at SS | lane: setup +13.9 ps, hold +2.2 ps, extracted, every corner and mode | P18 lane sign-off |
| | | top, flow's view: +14.7 ps after detailed placement; +15.2 ps setup, -29.4 ps hold after its tree; +9.9 ps setup, +5.1 ps hold on global routes after repair; +6.3 ps setup, +4.4 ps hold routed, extracted and repaired | P18 |
| | | top, sign-off: setup +6.3 ps (row 0 packer), hold +4.4 ps (holding SRAM write data), every corner and mode | P18 top sign-off |
| | | top, flat across the hierarchy: setup +6.3 ps at SS, hold +3.2 ps at FF | P18 `make flat-timing` |
| throughput | one tile every 6 cycles (12 lanes); at most 7.2 at 10 lanes (locked goal) | 6.42 cycles a tile (2,156 cycles, 336 tiles) | P18 top sign-off, bench `workload` |
| throughput at other lane counts | scaled from 6 cycles at 12 lanes: 5.14 at 14 lanes, 4.5 at 16 | 12 lanes: 5.31 (1,785 cycles, 336 tiles); 14 lanes: 4.71 (1,581 cycles); 16 lanes: MISS, 4.84 (1,626 cycles), and 5.03 to 5.06 on streams of tiles that keep four planes, which the specification bounds at 5.1 cycles a tile. Such a tile costs its row's metadata SRAM ten accesses, which 4.5 cycles a tile would ask in nine cycles, and the SRAMs cannot be kept busy in every cycle | bench `workload` at 12 to 16 lanes and `tests/bench/streams`, commit `a278d93` |
| lanes | 12 planned, 10 to 16 accepted | 10, nearest 278,000 placed cells (267,484 cells at both levels) | P18 top sign-off |
| lane size | 22,000 cells | 23,179 synthesized, 25,827 routed, 5,975 flops | P18 |
| top size | 48,000 cells (corrected estimate; 96,000 locked) | 48,349 synthesized, 45,124 without buffers and ties, 13,448 flops | P18 top sign-off |
| die area | lane at most 7,570 um2, top at most 122,762 um2 (locked goals) | lane 7,569.5 um2, top 122,761.3 um2 | P18 sign-off |
| lane utilization | 58% | 57.72% routed (cells and taps over the core) | P18 `make targets` |
| channels | at most 10 um | 3.456 um between lanes, 8.616 um between the rows | P18 `make targets` |
| chain pin offset | at most one track | 0 over 4,296 facing pairs, routed top | P18 `make targets` |
| layers | lane M1-M6, top M1-M7, M8-M9 power | lane routed on M2-M6, power pins on M6; top signals on M2-M7, power pins on M9 | P18 sign-off |
| SLVT | at most 28% of cells | lane 2.70%, top 8.00% | P18 `make targets` |
| clock insertion, skew | 595 ps, 100 ps over the core domain | flat at SS: 451.3 to 529.9 ps over 72,787 sinks, skew 78.6 ps; lane alone 179.8 ps at SS | P18 `make flat-timing`, P18 lane sign-off |
| hop agreement | flat and abstract hop slack within 10 ps | 5.2 ps at SS, 3.2 ps at FF, 0 of 5,370 hop bits over | P18 `make flat-timing` |
| hold buffers | under 8% of lane cell area | lane 3.72%; top 2.35% of its cell area | P18 `make targets` |
| static IR drop | 2% (0.5% lane, 1.5% top) | lane 0.484%, top 1.246%, both levels 1.730% | P18 sign-off, `make ir-split` |
| power | | top 227.1 mW at TT on the workload run, 195.1 mW of it in its macros (the ten lanes' views and the SRAMs' typical-only views, an estimate); lane 12.22 mW | P18 sign-off |
| scan | chains through every flop | lane 4 chains of 1,493 to 1,494 flops; top 44 chains of 431 to 4,340 flops, shift through | P18 `make scan-shift` |
| sign-off | SIGNOFF PASS at every level | lane and top SIGNOFF PASS (P13, P18); both pass with `--release` (P13, P18) | P13, P18 |

## Status

What is closed and open at this commit (figures from run P37, `runs/p37_empty_build.rst`, equal to run P36's, unless
they name another run):

- Open: core clock skew margin. Flat timing passes at 94.2 ps at SS and 99.8 ps at FF against 100 ps.
- Open: margin. Top setup is +7.5 ps and hold +1.5 ps, least on scan hops into registers that the routed repair
  raises for the SRAMs (`g_row[1].u_row.g_holding[1].u_holding.wdata[28]` to `wdata[20]`); lane setup +28.4 ps, hold
  +4.2 ps.
- Open: the stream rule is loose where fallback outputs are spread (`modes_rate` takes 5,716 of 6,489 cycles at 16
  lanes), and throughput at 16 lanes misses the requirements' scaling (Targets and results). The bench's own bound of
  `fallback_rate`, 6 cycles a tile, is stated for `l2_wr_ready` 1 in every cycle; with 1, 1, 0 the run takes up to
  2,586 of its 2,560 cycles at 14 and 16 lanes, within the stream rule (`runs/stream_rule.txt`).
- Open: the integration notes give release 1.4's sign-off figures in their Status section, and release 1.1's (run
  P18) elsewhere where a figure names no other run.
- Closed: sign-off and release 1.4. SIGNOFF PASS at `dru_lane` (27 checks) and `dru_top` (29 checks) with the lock
  compared, and with `--release` (28 and 30 checks, `runs/p37/release_*.txt`), on run P37, an empty build of one
  commit. `tb/pending` is empty.
- Closed: the routed build repeats on a second machine. Run P37 gives run P36's sign-off lines and figures, own-check
  results and layout pictures; of the 21 hand-off files, the lane's abstract, views and netlist, the top's netlists,
  both scan chain descriptions and pin orders and the SDC files are equal by SHA-256 (`runs/p37/handoff_manifest.txt`).
  The GDS files have run P36's sizes and the SPEF files are two bytes longer, as the weekday in their date line is;
  these were not compared byte for byte, since run P36's files are not on this machine.
- Closed: the tile table's error update. The `ecc` run's third case, after a core reset (`top_ecc_pieces.hex`, 98
  tiles), has every uncompressed source fail on one line past its first pair between good compressed tiles, and every
  good tile is written (160 tiles). `make error-row-fault` (in CI) requires that run to fail, with lines of good tiles
  unwritten, on a dispatch that also gives a later piece's ECC error to the other row's tile table, in either row's
  update (`runs/error_row_fault.txt`). In run P37's gate-level runs the `ecc` run passes on the synthesized and the final netlist
  with four seeds each, 7,567 cycles and 160 tiles written, as on the RTL.
- Closed: streams at 12 to 16 lanes. Each row has its own metadata writer, each dispatch context keeps its own line 0,
  and each row's metadata SRAM serves the packer's reads first with an eight-entry write queue. `make rate-tests` (in
  CI) runs the five rate runs at 16 lanes with no listed miss (`planes_rate` 3,370 of 3,491 cycles, `modes_rate` 5,716
  of 6,489), and all five are within their bounds at 10, 12 and 14 lanes (RTL and bench of `a278d93`).
- Closed: the stream rule. The interface's stream row, `max(64 / LANES, 5.1) * (N - F) + 6.4 * F + 64` cycles for `N`
  tiles of which `F` fall back, holds for reads returned within 70 cycles: `tests/bench/streams/run_streams.sh` runs
  240 streams at 10 to 16 lanes within it, least margin 52, 59, 166 and 120 cycles at 10, 12, 14 and 16 lanes, and
  fails, as it must, on two streams with reads after 120 cycles (`runs/stream_rule.txt`). The snapshot table has rows
  for `STATUS.CORE_IDLE` and the applied state.
- Closed: top scan chains. The top has twelve core chains of its own (scan ports `4 * LANES + 13`, 53 at 10 lanes),
  of 1,464 or 1,465 flops against the lanes' 1,494, and `make scan-shift` shifts every chain of both final netlists
  through.
- Closed: top power. Own power is 23.91 mW against 25.0 mW and the clock network 9.96 mW against 11.0 mW at TT. The
  top's balance delays in front of a single pin are the delay cell `HB1xp67`: 1,107 of them take 2.30 mW
  (`runs/p36/power_parts.txt`).
- Closed: SRAM clocks. Every SRAM is clocked ahead of its earliest source flop, by at least 4.8 ps at SS (staging SRAM
  0) and 6.2 ps at FF (staging SRAM 1) (`make sram-clocks`, `runs/p36/sram_clocks.txt`). The routed repair raises the
  registers that feed an SRAM to 30 ps above the clock floor (`SRAM_SOURCE_ROOM=30`; 1,169 of 2,096 raised), and each
  register endpoint that its hold repair leaves under the margin takes delay buffers for a margin 10 ps larger
  (`ROUTED_HOLD_MEND=10`: eight endpoints, 18 buffers).
- Closed: the landing checks on run P37's build (as on run P36's). `make check-floorplan` passes, `make handoff`
  writes 21 files, and `check-floorplan-fault`, `check-pin-order-fault`, `scan-length-fault`, `scan-shift-fault`,
  `sram-clocks-fault`, `overlap-fault` and `handoff-fault` each fail their bad input as they must.
- Closed, not reproduced: the scan shift simulation's build of the top stopped in two of four tries on run P33's
  build on a truncated generated header of the lane block. Verilator's makefile for hierarchical blocks lets a
  parallel make verilate the block twice at once into one folder; `tests/scan/scan_shift.sh` now verilates with one
  make job and compiles in parallel. In run P37's `make signoff` the script before the change verilated the block twice
  and passed; `make scan-shift` with the change, on the same build, verilates it once and passes
  (`runs/scan_build_race.txt`).
- Closed: the top's refit mutant (105) is proven equivalent to the RTL by `make prove-refit`, which CI runs.
- CI: `.ci/run` on a clean clone with an empty HOME passed 14 of 14 steps on commit `1596c6a` in 25 min 51 s with
  nothing beside it, on the second machine (13 min 16 s on the first, commit `c56984c`); later commits change only
  the README.
- Scripts of ECOs or metal changes that the current layout no longer needs: none; every stage script is in the flow.

The own checks and where they stand (run P37's `make signoff`, as run P36's, ran scan shift, four-state, flat timing,
targets, IR split and SRAM clocks, and each passed at the first try; the other targets below ran on run P37's build
after its sign-off):

| check | command | seen to fail on | last result |
|---|---|---|---|
| scan shift through every chain, each chain's length, no top chain longer than the lanes' longest, the scan chain description of each level read back against its netlist | `make scan-shift` (`scan-shift-lane` in CI) | a clock gate closed in shift, a bypassed flop, a top chain one flop longer than the lanes' longest, a description with two flops swapped, one inversion flipped or a lane chain through the wrong lane | PASS on runs P37 and P36 (in their `make signoff`): the top's 53 chains, twelve core chains of 1,464 or 1,465 flops, shift through in 1,494 cycles; the lane's four chains of 1,493 to 1,494 (`runs/p36/scan_shift.txt`); PASS on run P37's build with the build verilating the lane block once (`runs/scan_build_race.txt`). `make scan-shift-fault` fails on its two faults as it must (run P37). FAIL on run P32 (1,597 or 1,598) |
| top chain length | `make scan-length-fault` | (it is the bad input: the top with its first core chain of its own spliced one flop past the lanes' longest chain) | FAIL as it must on runs P37's and P36's top (chain 40 at 1,495 flops, with the clean top passing first), on run P33's (its first try stopped on the Verilator build), on run P28's top and on the detailed placement of the 52-chain top |
| scan chain description | `make scan-description-fault` | (it is the bad input: the lane's description with two flops swapped or one inversion flipped, the top's with a lane chain through the wrong lane) | each fails on exactly the records changed, on run P28's netlists (and on an older build of the 44-chain design) |
| four-state reset, no unknown control output | `make xprop` | a flop that keeps its power-up value through reset | PASS on both synthesized netlists (P37, P36, and CI) |
| flat timing, hop agreement, insertion and skew, drivers without parasitics and untimed hop bits | `make flat-timing` | the lane's FF view against an SS run, an expected list that lacks an entry or holds a stale one, a listed driver with a load | PASS on runs P37 and P36: setup +7.5 ps at SS, skew 94.2 ps at SS and 99.8 ps at FF, hops within 4.0 and 2.5 ps (`runs/p36/flat_timing.txt`). FAIL on run P33's first `make signoff` (setup -2.2 ps), on run P28 (113.6 ps) and P25 (115.2 ps) |
| SLVT, hold buffers, utilization, channels, pin offsets | `make targets` | a moved lane, no hold buffers allowed, another utilization target | PASS on both final databases (P37, P36): lane utilization 57.05%, SLVT 2.19% and 6.38%, hold buffers 3.75% and 2.04% (the balance's HB cells not counted) |
| IR split between the levels | `make ir-split` | a top over its share, a report without the figure | PASS (P37, P36): lane 0.342%, top 1.131%, 1.473% together against 2% |
| floorplan, scan and pin order, the top's chain count and no top chain longer than the lanes' longest | `make check-floorplan` | a shifted lane pin, a moved read-return flop, a top chain one flop longer than the lanes' longest, a pin order file that disagrees | PASS on both placed databases of runs P37 and P36 (run P33's placement: twelve core chains of 1,464 or 1,465 flops, 523 read-return flops at most 2.64 um from their pins), and `make check-floorplan-fault` and `make check-pin-order-fault` fail on it as they must. FAIL on run P32's placed top (eleven core chains of 1,597 or 1,598 flops) |
| the refit mutant (105 on runs P32 to P37, formerly 104 and 102) equivalent to the RTL | `make prove-refit` (in CI) | a refit that writes a position for every pixel | PASS (commit `20ce3ec`): k-induction at depth 4, cover reached at step 19, the control fails at step 21 |
| the `ecc` run against an ECC error given to the other row's tile table | `make error-row-fault` (in CI) | the bench of commit `0ab8ab7`, which passes the row B fault | PASS: the `ecc` run fails on the fault in either row's update (row B 13 lines of good tiles not written, row A 10; `runs/error_row_fault.txt`) |
| rate at 16 lanes, with listed misses | `make rate-tests` (in CI) | the packer before its mend (all three runs at 16 lanes) and the dispatch before its metadata writers (`planes_rate` and `modes_rate`), against the bound of that time (on the dispatch's RTL `planes_rate` took 3,684 cycles, over today's 3,491 as well, and `modes_rate` 6,031, within today's 6,489), an unlisted miss, a stale listed miss, a list line that does not parse | PASS with no listed miss (bench and RTL of `a278d93`): `planes_rate` 3,370 of 3,491, `modes_rate` 5,716 of 6,489, `stream_rate` 3,085 of 3,491, `mixed_rate` 4,280 of 5,037, `fallback_rate` 2,430 of 2,560; at 10, 12 and 14 lanes (`RATE_LANES`), all within their bounds |
| the stream rule over longer streams and fallback outputs in runs | `tests/bench/streams/run_streams.sh OUT` (not in CI, about 2 min with 12 jobs) | two streams with reads after 120 cycles, outside the rule (`four_min` 445 cycles over) | PASS on `a278d93`: 240 runs at 10 to 16 lanes within the bound (`runs/stream_rule.txt`) |
| one threshold-voltage step a round | `make threshold-swap-test`, `make threshold-swap-fault` (in CI) | the round without its once-a-round rule (three buffers to SLVT, eight swaps counted) | PASS (five cells one step to LVT), and the fault target fails the round as it must |
| routed repair stops on an overlap | `make overlap-fault` | (it is the bad input: a placed lane with one cell moved onto another) | DPL-0033 as it must, on the placed lane of runs P33, P36 and P37 and on run P28's (`make overlap-fault` after each sign-off) |
| hand-off views equal what sign-off read | `make handoff` | a missing sign-off run, another lane Liberty or GDS, supply pins off M6, a netlist without the lane | PASS on run P37's build (21 files, `runs/p37/handoff_manifest.txt`) and run P36's, where `make handoff-fault` fails on each of its six faults as it must; P33, P28 (21 files), P22, P23 (19 files) |
| SRAM clocks no later than the earliest clock of their source flops, at SS and FF | `make sram-clocks` (`SRAM_CLOCK_STAGE=cts` or `global_route` judges a trial database on estimates) | a missing extraction and a tree-stage database without global routes (`make sram-clocks-fault`, again on run P33), the vote-hung SRAMs of a release 1.1 build | PASS on runs P37 and P36 at SS and FF (least leads 4.8 and 6.2 ps), where `make sram-clocks-fault` fails on both bad inputs as it must. FAIL on runs P33 (five SRAMs after their sources at SS, 0.3 to 13.7 ps), P32 (FF only), P31 and P30. PASS on run P28; FAIL as it must on a release 1.1 build |
| scan order changes no logic driver | tree stage (`flow/scan_reorder.tcl`) | the chain-end logic before `0d47917`, on run P31's placed top (`_57391_/B2` moved from `line_tops[51]` to `header[391]`) | PASS in the tree stages of runs P32, P33 and P37 (run P36's tree stage is run P33's), whose equivalence and RTL checks pass |
| two GDS files equal apart from their dates | `runs/gds_compare.py A.gds B.gds` | run P23's lane GDS with one bit flipped, a GDS cut short | EQUAL for both levels' hand-off GDS of runs P22 and P23 (2026-12-23) |

The top's mutants pass their bars on runs P32, P33, P36 and P37 (30 of 30, 19 of 20 in control logic), as before (`signoff run --only
lock,design,bench,coverage,mutants` on branch `verif` at commit `4900f70`, merged as `7e6f819`). The bench bounds the delay from a command's last accepted line to
its `cmd_done` (at most 3 cycles, settled in the interface specification's Latency and rate section and in the model),
times isolated tiles against the lane choice order and bounds a whole stream. One mutant survives the bench: mutant 105 on runs P32 to P37 (104 before the metadata writers, 102 before the packer's mend),
in which `r5_valid` is stuck at 1 in the refit's position write, so that a pipeline bubble can write a plane's position.
`make prove-refit` proves it equivalent to the RTL by k-induction in SymbiYosys, on a miter of two whole lanes with
gated clocks modelled by clk2fflogic, `scan_en` low, a reset at power-up and every other input free (depth 4, 13 s).
After a reset the stray writes can change the position of a plane outside the tile's set, so an index can differ only
for a pixel without a fitting plane, in a tile that falls back and whose indices the closing stage sends as zero. A cover
in the same run reaches such a write, and the same proof fails on a refit that writes a position for every pixel (a
counterexample 21 steps after power-up). No test can kill the mutant, and it stays counted as a survivor of the
mutant run.

## Release

Release 1.4 is commit `47524f8`. Its design, flow and sign-off configuration are those of commit `0c4c1b3`, and its
own checks those of `0c4c1b3` with the scan shift build of `a84d504`; the other commits between them, and the later
ones, change only documents and run records. Its build is run P37 (`runs/p37_empty_build.rst`): `make signoff` in a
clean clone of `0c4c1b3` with an empty build folder, beside the folder of the locked limits, in two parts on one
build folder (14:25 to 19:11 and 19:54 to 22:37 UTC on 2026-12-26), which exited 0 with all eight steps passed:
SIGNOFF PASS at `dru_lane` (27 checks) and `dru_top` (29 checks) with the lock compared, then scan shift, four-state,
flat timing, targets, IR split and SRAM clocks. On the same build, with the commit of `a84d504`: `signoff run
--release` passed at both levels (28 and 30 checks, `runs/p37/release_*.txt`), `make scan-shift` and `make
check-floorplan` passed, `make handoff` wrote 21 files (`runs/p37/handoff_manifest.txt`), and the seven fault targets
failed their bad inputs as they must. Its layout equals run P36's (commit `3c141be`), and `runs/signoff.csv` holds
its sign-off figures. It meets every own check and
target of the current build (Status); the throughput scaling at 16 lanes, a count it is not built with, stands as a
miss under Targets and results. To rebuild it, check out its commit and run `make signoff` with no `build/` folder;
run P37's two parts took 4 h 46 min and 2 h 43 min on a 15-core machine with 48 GiB (the swap stage, stopped in the
first, ran again in the second).

Release 1.3's build, run P28 of commit `fbf1eaf` (`runs/p28_release_build.rst`), failed the core domain's skew, so
it was not released.

Release 1.2 is commit `f075491` (design, flow and sign-off configuration of commit `e9d78f2`, the RTL and outline
of release 1.1 with the clock trees built for power). Its build, run P23 (`runs/p23_release_build.rst`), one `make
signoff` in a clean clone with no `build/` folder (2 h 56 min), gave SIGNOFF PASS at both levels with the lock
compared and passed every own check of its time, and `signoff run --release` passed at both levels; run P22, the same
flow built in three parts, equals it at every stage.

Release 1.1 is commit `3bbc6c0` (design, flow and sign-off configuration of commit `15dcb34`). Its build, run P18
(`runs/p18_signoff_repeat.rst`), one `make signoff` from an empty build (2 h 46 min), gave SIGNOFF PASS at both
levels, passed every own check of its time and passed `signoff run --release`; a second empty build (run P19) is
identical to it at every stage. Release 1.0 was commit `d8fec02`, built as run P13 (`runs/p13_release_build.rst`) and
signed off the same way. To rebuild a release, check out its commit and run `make signoff` with no `build/` folder.

## Building and testing

The project needs the machine's `signoff` command (the project's sign-off), Yosys with read_slang, SymbiYosys with
Yices, OpenROAD, OpenSTA, KLayout, Verilator 5, Icarus Verilog, Python 3 with pytest, GNU make, util-linux (`flock`,
`setarch`) and the ASAP7 platform in `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make ci` | the test command and the landing checks: model tests, sign-off function groups of both levels (bench, coverage, mutants), the rate runs at 16 lanes, the error row fault, the proof of the refit mutant, the threshold swap test and its fault, the lane through global placement with its constraint, floorplan and scan checks, early sign-off of both levels, four-state reset simulation |
| `make lane` | the lane to GDS (clock tree, routing, threshold-swap ECO), its abstract and its Liberty views at SS, TT and FF |
| `make top` | the top to GDS on the lane views |
| `make signoff` | both levels to GDS, `signoff run` on each, then the scan shift, four-state, flat timing, target, IR split and SRAM clock checks |
| `make check-floorplan` | floorplan and scan targets on both placed levels |
| `make prove-refit` | the equivalence proof of the top's refit mutant (105 on runs P32 to P37) and its failing control |
| `make error-row-fault` | the top bench's `ecc` run on two one-line faults of the dispatch's error update, each of which must fail it |
| `make rate-tests` | the top bench's five rate runs at 16 lanes (`RATE_LANES` for another count), with the listed misses of `tests/bench/rate_misses.txt` |
| `tests/bench/streams/run_streams.sh OUT` | the stream rule's runs over longer streams at 10 to 16 lanes, with `compare_bounds.py` to set them against earlier forms of the rule |
| `make threshold-swap-test` | one round of the threshold swap on a five-cell path, and `threshold-swap-fault` on the round without its rule |
| `make overlap-fault` | the routed repair's placement check seen to fail on an overlap |
| `make handoff` | the hand-off folder `build/handoff/` from the signed-off levels, with a list of its files, sizes and checksums |

Build results go to `build/`, which is not committed. A stage reruns when the content of its inputs changes.

## Documents

- `doc/specification.rst`: the specification (data flow, throughput, floorplan and clocking summary, sizes, RTL freeze
  and outline, verification plan)
- `doc/interface.rst`: ports, formats, command, registers and resets
- `doc/lane.rst`, `doc/top.rst`, `doc/crossings.rst`, `doc/floorplan.rst`: chapters of the specification
- `doc/design_review.rst`: review findings and the run that covers each
- `doc/integration.rst`: notes for the chip team
- `runs/`: the run table and records
