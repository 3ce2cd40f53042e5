# Kaikoura-DRU

Kaikoura-DRU is the multisample depth resolve unit of a GPU memory partition. At a render-target barrier it reads
plane-compressed 8x8-pixel 4x MSAA depth tiles from the L2 slice, evaluates every sample exactly, reduces each pixel's
four samples by min, max or sample 0, refits the result as a single-sample compressed tile (or writes it uncompressed)
and writes it back with its destination tile status. It is hardened on ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C) as a
flat top (`dru_top`, ten SRAMs) with `LANES` = 10 resolve lanes (`dru_lane`) placed as hard macros in two rows.

<img src="runs/images/dru_top_routed.png" width="640" alt="Routed top with its ten lanes, run P30, metal layers from the GDS">

The routed top of run P30 with its ten lanes, metal layers from the GDS (the routed lane alone is
`runs/images/dru_lane_routed.png`, run P29's lane, which run P30 uses).

Both levels are laid out on the outline frozen with the RTL (lane 67.392 x 112.32 um, block 516.672 x 237.6 um). The
current signed-off layout is run P30 of commit `f15d55c` (`runs/p30_packer_rate_build.rst`). It carries the packer's
rate mend (three packer slots a row, holding reads ahead of the line writes), the SRAMs' 10% check derate and the
corrected threshold swap, and gives SIGNOFF PASS at `dru_lane` and `dru_top` with the lock compared; its own misses
are under Status. The RTL and flow have moved on since: a held line return in the read-return capture (the mixed
stream now meets the stream bound at 10 to 16 lanes), 52 scan chains so that the top's own chains are no longer than
the lanes', clock gates on about 1,720 free-running top flops, a clock tree step for power and a routed SRAM lead step.
Their layout, run P31 of commit `5f7ddd1` (`runs/p31_dispatch_scan_power_build.rst`), fails sign-off at the top: the
tree stage's scan order rewired a data net, which commit `0d47917` mends in the flow, and hold, clock slew and the RTL
check miss as well. Release 1.2 (commit `f075491`, run P23) stays the last release that passed every own check and
target. The RTL was frozen at commit `4459b9b` and has changed since for the top's scan ports, the packer's rate
(commit `8b595a4`), the held line return (`c9b194d`) and the clock gates (`039769f` to `fa42ccc`).

## Current build (run P30)

Run P30 is one `make signoff` in a clone of commit `f15d55c`, top on fourteen threads, from 20:10 to 23:08 UTC on
2026-12-24. Its lane is run P29's (commit `d397bc9`, the same lane inputs by content). Both sign-off runs compared the
lock. Setup is at SS and hold at FF, extracted, every corner and mode.

| figure | specification | run P30 | release 1.2 (P23) |
|---|---|---|---|
| sign-off | SIGNOFF PASS at every level | PASS at both levels (27 and 29 checks) | PASS |
| lane setup, hold | 888.9 ps at SS | +28.4 ps, +4.2 ps | +22.4 ps, +4.6 ps |
| top setup, hold | 888.9 ps at SS | +7.3 ps, +4.5 ps | +9.8 ps, +5.1 ps |
| throughput | at most 7.2 cycles a tile at 10 lanes | 6.38 (2,142 cycles, 336 tiles) | 6.42 |
| fallback outputs | `max(72 / LANES, 6)` cycles a tile | 6.37 at 10 lanes, 5.87 to 5.92 at 12 to 16 (`fallback_rate`) | 9.28 to 9.38 |
| top size | 48,000 cells (estimate) | 53,140 synthesized, 63,473 in the final database, 15,932 flops | 48,349, 57,379, 13,448 |
| core clock skew (flat) | 100 ps | 91.0 ps at SS (427.5 to 518.5 ps), 83.7 ps at FF | 78.4 ps |
| SLVT | at most 28% of cells | lane 2.19%, top 6.76% | 2.20%, 4.77% |
| hold buffers | under 8% of lane cell area | lane 3.75%, top 1.75% | 3.75%, 2.23% |
| static IR drop | 2% (0.5% lane, 1.5% top) | lane 0.342%, top 1.281%, 1.623% together | 1.477% |
| top power at TT | own at most 25.0 mW, clock at most 11.0 mW | 211.36 mW, own 28.42 mW (MISS), clock 12.96 mW (MISS) | 206.52, 23.12, 9.30 mW |
| lane power at TT | at most 11.7 mW, clock 3.9 mW | 11.04 mW, clock 3.23 mW | 11.05, 3.23 mW |
| scan | top chains no longer than the lanes' 1,494 flops | nine core chains of 1,722 or 1,723 flops (MISS), fabric 431; with 52 chains eleven of 1,409 or 1,410 at detailed placement, not yet routed | 4,340 (before the rule) |
| SRAM clocks | no later than their earliest source | staging SRAM 3 10.8 ps after at SS, 2.4 ps at FF; row 0 metadata 1.4 ps after at FF (MISS) | all ten after |

The SRAM views are typical only, so the SRAM power and the macro share of the block's power are estimates.

## Run P31 (sign-off FAIL)

Run P31 lays out the RTL and flow of commit `5f7ddd1` in one clone, built in steps as the mends landed
(`runs/p31_dispatch_scan_power_build.rst`). Its lane equals run P29's by checksum and passes sign-off. The top fails.

| figure | specification | run P31 | run P30 |
|---|---|---|---|
| top sign-off | SIGNOFF PASS | FAIL: equivalence, gate-level runs, power, IR, hold, clock slew, RTL check | PASS |
| top setup, hold | 888.9 ps at SS | +5.7 ps, -13.9 ps at FF (18 endpoints in row 1's packer) | +7.3 ps, +4.5 ps |
| register clock slew | 60 ps at TT | 76.7 ps (18 pins) | 36.5 ps |
| scan | top chains no longer than the lanes' 1,494 flops | eleven core chains of 1,456 or 1,457, `make scan-shift` PASS | 1,722 or 1,723 |
| core clock skew (flat) | 100 ps | 91.1 ps at SS, 88.1 ps at FF | 91.0, 83.7 ps |
| SRAM clocks | no later than their earliest source | both metadata SRAMs after (up to 13.4 ps at SS, 22.2 ps at FF) | staging SRAM 3 after |
| SLVT, hold buffers | at most 28%, under 8% | top 6.00%, 2.13% | 6.76%, 1.75% |
| top size | | 53,853 synthesized, 65,716 placed, 16,453 flops | 53,140, 63,473, 15,932 |

<img src="runs/images/dru_top_p31_routed.png" width="480" alt="Routed top of run P31">

## Targets and results

This table is release 1.1's; the figures of release 1.2 are under Release 1.2 build. Figures are from run P18 unless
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

## Release 1.2 build (runs P23 and P22)

Run P23 is one `make signoff` in a clean clone of the release commit `f075491` with no `build/` folder, beside the
folder of the locked limits, so sign-off's lock check compared them. It ran from 12:46 to 15:42 UTC on 2026-12-23
(2 h 56 min), exited 0 with all seven steps passed, and `signoff run --release` passed at both levels on its build,
where `make handoff` wrote the 19 views. Every stage summary, the lane's views, both final DEFs and netlists and the
recorded sign-off figures are byte for byte run P22's; the GDS and SPEF files differ only in their dates
(`runs/gds_compare.py`). The record is `runs/p23_release_build.rst`; the figures below hold for both runs.

Run P22 began as one `make signoff` from a clean checkout of commit `4690ac9` with an empty build, in a clone beside
the folder of the locked limits, so sign-off's lock check compared them (07:06 UTC on 2026-12-23). Its top missed setup
by 2.9 ps after the routed repair, which had timed the nets it touched as bare wire. The fix (commits `3ff2231`,
`e9d78f2`) was pulled into the same clone, and `make signoff` then reran the top's routed repair and the stages after
it, since only their inputs' content had changed; it exited 0 at 11:23 UTC with all seven steps passed. The record is
`runs/p22_release_build.rst`. Figures at TT are sign-off's power check on the workload run (the lane on its bench's
`directed` run). The first clean build of this flow, run P21 (commit `b2b221d`), is in `runs/p21_release_build.rst`.

| target (specification) | limit | release 1.1 (P18) | release 1.2 (P23, equal to P22) |
|---|---|---|---|
| lane power | 11.7 mW | 12.22 mW | 11.05 mW |
| lane clock network | 3.9 mW | 4.39 mW | 3.23 mW |
| top's own power (block less macros) | 25.0 mW | 31.92 mW | 23.12 mW (block 206.52 mW, 183.40 mW of it in macros) |
| top's clock network | 11.0 mW | 18.06 mW | 9.30 mW |
| lane sign-off | SIGNOFF PASS | PASS, setup +13.9 ps, hold +2.2 ps | PASS (27 checks, lock compared), setup +22.35 ps, hold +4.6 ps |
| top sign-off | SIGNOFF PASS | PASS, setup +6.3 ps, hold +4.4 ps | PASS (29 checks, lock compared), setup +9.8 ps (read-return capture), hold +5.1 ps, register clock slew 38.2 ps, port skew 28.3 ps, IR 1.13%, 6.42 cycles a tile |
| flat timing | hops within 10 ps, insertion 595 ps, skew 100 ps | hops 5.2/3.2 ps, 451.3-529.9 ps, 78.6 ps | PASS: hops within 4.0 ps at SS and 2.5 ps at FF, 440.7-519.2 ps at SS, skew 78.4 ps, flat setup +9.8 ps, hold +4.6 ps at FF |
| targets, IR split | | PASS | PASS: lane utilization 57.05%, SLVT 2.20% and 4.77%, hold buffers 3.75% and 2.23%; IR 0.342% + 1.134% = 1.477% of 2% |
| scan shift, four-state | pass | PASS | PASS (4 lane chains, 44 top chains) |
| `signoff run --release` | PASS | PASS at both levels | PASS at both levels on each build: lane 28 checks, top 30 (`runs/p23/release_*.txt`, `runs/p22/release_*.txt`) |

## Status

What is closed and open at this commit (figures from run P30, `runs/p30_packer_rate_build.rst`, unless they name run P31,
`runs/p31_dispatch_scan_power_build.rst`):

- Closed: a run of fallback outputs (packer). The holding reads of a fallback tile now run ahead of the line writes,
  through a queue of two entries a row. `fallback_rate` takes 6.37 cycles a tile at 10 lanes (9.28 before) and 5.87 to
  5.92 at 12 to 16 lanes, within `max(72 / LANES, 6)`. Sign-off's bench runs it at 10 lanes, `make rate-tests` at 16.
- Closed: the packer slots' turnaround. Each row has three packer slots. `stream_rate` at 16 lanes takes 3,181
  cycles against the stream bound's 3,424 (3,649 before), and at 14 lanes 3,194.
- Closed in the RTL: `mixed_rate` (one output in five falling back, `l2_wr_ready` 1 in two cycles of three, reads
  after 4 to 60 cycles). A held line return lets dispatch reads take staging ahead of line returns, and the run takes
  5,934, 4,938, 4,512 and 4,512 cycles at 10, 12, 14 and 16 lanes against 6,003, 5,013, 4,704 and 4,704 (4,736 and
  4,743 before at 14 and 16). The list of expected rate misses is empty. It is laid out only in run P31, which fails
  sign-off.
- Closed: SRAM check derate. Both modes derate the SRAMs' setup and hold checks by 10% (`-cell_check`, 50.0 to 55.0
  ps on `we_in` of `fakeram_256x128`), and sign-off passes with it: top setup +7.3 ps, hold +4.5 ps.
- Closed: the threshold swap moves a cell at most one step a round (`flow/threshold_swap.tcl`). `make
  threshold-swap-test` holds a round on a five-cell path to one step each, and `make threshold-swap-fault` fails on the
  round without the rule. Both are in CI.
- Closed: the interface specification's gaps and the two false statements (valid outputs held until their transfer,
  word addressing, `CONTROL` reads, when each snapshot figure follows its event, dropped returns' error bit, fallback
  outputs in the latency row, `ECC_TILE` order, bounds for a status line boundary and a narrow rectangle, `TILES_DONE`
  at retirement, and a run of uncompressed sources at most 44 cycles a tile).
- Closed: core clock skew. Flat timing passes at 91.0 ps at SS and 83.7 ps at FF, with the routed repair's SRAM
  floor (run P28: 113.6 ps).
- Open: SRAM clocks. On run P30 staging SRAM 3 is clocked 10.8 ps after its earliest source flop at SS and 2.4 ps at
  FF, and row 0's metadata SRAM 1.4 ps after at FF. The routed repair now also swaps the own clock buffer of an SRAM
  less than 10 ps ahead of its sources. On run P31 that step set every SRAM ahead on its own view, but the final
  extraction puts both metadata SRAMs after row 0's `meta_address[6]` (3.5 and 13.4 ps at SS, 12.7 and 22.2 ps at FF).
- Open: top scan chains on a signed-off layout. The top's scan ports are 52 wide (`4 * LANES + 12`), and on run P31
  `make scan-shift` passes with eleven core chains of 1,456 or 1,457 flops against the lanes' 1,494 (run P30: nine
  chains of 1,722 or 1,723), but run P31 fails sign-off.
- Open: top power. Own power is 28.42 mW against 25.0 mW and the clock network 12.96 mW against 11.0 mW at TT on
  run P30 (release 1.2: 23.12 and 9.30 mW). Clock gates on about 1,720 free-running flops (an estimate of 1.45 mW
  less) and the clock tree step (690 to 629 balance buffers at the tree stage of run P31, 287 to 422 on its global
  routes) are in run P31, whose power check could not run.
- Open: run P31's top sign-off. Equivalence and the gate-level runs fail from the scan order fault (mended in the flow
  by `0d47917`, whose check fails on the old logic on run P31's placed database). Hold misses by 13.9 ps at FF on 18
  endpoints in row 1's packer, the register clock slew reaches 76.7 ps against 60 ps at TT on 18 pins, and the RTL check
  finds 974 registers that differ or stay unmatched, 520 of them the held line's own (and 27 RTL registers without a
  partner among 20 unnamed netlist flops). None of these is analysed to its cause yet, except the first.
- Margin. Top setup is +7.3 ps (release 1.2 +9.8 ps) and hold +4.5 ps (+5.1 ps); lane setup +28.4 ps (+22.4 ps),
  hold +4.2 ps (+4.6 ps).
- Closed: release 1.2 (commit `f075491`, run P23), see Release 1.2 build below.
- Open: routed stages were compared on one machine only.
- Closed: top mutant 104 (formerly 102) is proven equivalent to the RTL by `make prove-refit`, which CI runs. Mutant
  108 of the mended packer is caught by the `ecc` run's second case.
- `tb/pending` lists the scan, SRAM clock and power items of the signed-off layout with their figures. Clean-checkout CI
  (`.ci/run`, empty HOME) passed 13 of 13 steps on commit `af0d4c1` in 14 min 14 s (04:44 to 04:58 UTC on 2026-12-25;
  the commits after it change only the run record and this file), and on `94c1278`, `5f7ddd1` and `0d47917` before it.

The own checks and where they stand (run P31's `make signoff` ran scan shift, four-state, flat timing, targets, IR split
and SRAM clocks, and failed flat timing at FF, IR split and SRAM clocks; run P30's failed scan shift and SRAM clocks;
run P23, the empty build of release 1.2, passed all it had):

| check | command | seen to fail on | last result |
|---|---|---|---|
| scan shift through every chain, each chain's length, no top chain longer than the lanes' longest, the scan chain description of each level read back against its netlist | `make scan-shift` (`scan-shift-lane` in CI) | a clock gate closed in shift, a bypassed flop, a top chain one flop longer than the lanes' longest, a description with two flops swapped, one inversion flipped or a lane chain through the wrong lane | PASS on run P31: the lane's four chains of 1,493 to 1,494 flops, the top's eleven core chains of 1,456 or 1,457 and its fabric chain of 431, both descriptions (run P31 fails sign-off). FAIL on run P30, the signed-off layout: nine core chains of 1,722 or 1,723 (listed in `tb/pending`) |
| top chain length | `make scan-length-fault` | (it is the bad input: the top with its first core chain of its own spliced one flop past the lanes' longest chain) | FAIL as it must on run P28's top (chain 40 at 1,495 flops), and on the detailed placement of the 52-chain top (chain 40 at 1,495 flops, with the clean top passing first) |
| scan chain description | `make scan-description-fault` | (it is the bad input: the lane's description with two flops swapped or one inversion flipped, the top's with a lane chain through the wrong lane) | each fails on exactly the records changed, on run P28's netlists (and on an older build of the 44-chain design) |
| four-state reset, no unknown control output | `make xprop` | a flop that keeps its power-up value through reset | PASS on both synthesized netlists (P30, and CI) |
| flat timing, hop agreement, insertion and skew, drivers without parasitics and untimed hop bits | `make flat-timing` | the lane's FF view against an SS run, an expected list that lacks an entry or holds a stale one, a listed driver with a load | PASS at SS on run P31 (skew 91.1 ps, hops within 4.0 ps), FAIL at FF on its 13.9 ps hold miss (skew 88.1 ps). PASS on run P30: skew 91.0 ps at SS, 83.7 ps at FF. FAIL on run P28 (113.6 ps) and P25 (115.2 ps) |
| SLVT, hold buffers, utilization, channels, pin offsets | `make targets` | a moved lane, no hold buffers allowed, another utilization target | PASS on both final databases (P30): lane utilization 57.05%, SLVT 2.19% and 6.76%, hold buffers 3.75% and 1.75% |
| IR split between the levels | `make ir-split` | a top over its share, a report without the figure | PASS (P30): lane 0.342%, top 1.281%, 1.623% together against 2% |
| floorplan, scan and pin order, the top's chain count and no top chain longer than the lanes' longest | `make check-floorplan` | a shifted lane pin, a moved read-return flop, a top chain one flop longer than the lanes' longest, a pin order file that disagrees | PASS on both placed databases of run P31, with the rule of `4 * LANES + 12` chains and no top chain longer than the lane's longest; on run P30's placed top that rule fails (50 chains, 1,722 or 1,723 flops), and `make check-floorplan-fault` fails as it must |
| mutant 104 (formerly 102) equivalent to the RTL | `make prove-refit` (in CI) | a refit that writes a position for every pixel | PASS (commit `20ce3ec`): k-induction at depth 4, cover reached at step 19, the control fails at step 21 |
| rate at 16 lanes, with listed misses | `make rate-tests` (in CI) | the packer before its mend (all three runs at 16 lanes), an unlisted miss, a stale listed miss, a list line that does not parse | PASS with no listed miss (commit `cee3105` and CI): `mixed_rate` 4,512 of 4,704, `stream_rate` 3,177 of 3,424, `fallback_rate` 2,452 of 2,560; at 10, 12 and 14 lanes by hand, all within their bounds |
| one threshold-voltage step a round | `make threshold-swap-test`, `make threshold-swap-fault` (in CI) | the round without its once-a-round rule (three buffers to SLVT, eight swaps counted) | PASS (five cells one step to LVT), and the fault target fails the round as it must |
| routed repair stops on an overlap | `make overlap-fault` | (it is the bad input: a placed lane with one cell moved onto another) | DPL-0033 as it must, on run P28's placed lane (`make overlap-fault` after its sign-off) |
| hand-off views equal what sign-off read | `make handoff` | a missing sign-off run, another lane Liberty or GDS, supply pins off M6, a netlist without the lane | PASS on run P28's build (21 files with both scan chain descriptions, `runs/p28/handoff_manifest.txt`); P22, P23 (19 files) |
| SRAM clocks no later than the earliest clock of their source flops, at SS and FF | `make sram-clocks` (`SRAM_CLOCK_STAGE=cts` or `global_route` judges a trial database on estimates) | a missing extraction and a tree-stage database without global routes (`make sram-clocks-fault`), the vote-hung SRAMs of a release 1.1 build | FAIL on run P31: both metadata SRAMs after row 0's `meta_address[6]` (up to 13.4 ps at SS, 22.2 ps at FF). FAIL on run P30: staging SRAM 3 10.8 ps after at SS, 2.4 ps at FF (listed in `tb/pending`). PASS on run P28; FAIL as it must on a release 1.1 build |
| scan order changes no logic driver | tree stage (`flow/scan_reorder.tcl`) | the chain-end logic before `0d47917`, on run P31's placed top (`_57391_/B2` moved from `line_tops[51]` to `header[391]`) | PASS over the 12 top chains on the same database with the mended logic; not yet in a layout |
| two GDS files equal apart from their dates | `runs/gds_compare.py A.gds B.gds` | run P23's lane GDS with one bit flipped, a GDS cut short | EQUAL for both levels' hand-off GDS of runs P22 and P23 (2026-12-23) |

The top's mutants pass their bars (30 of 30, 19 of 20 in control logic; `signoff run --only
lock,design,bench,coverage,mutants` on branch `verif` at commit `4900f70`, merged as `7e6f819`). The bench bounds the delay from a command's last accepted line to
its `cmd_done` (at most 3 cycles, settled in the interface specification's Latency and rate section and in the model),
times isolated tiles against the lane choice order and bounds a whole stream. One mutant survives the bench: mutant 104 (numbered 102 before the packer's mend),
in which `r5_valid` is stuck at 1 in the refit's position write, so that a pipeline bubble can write a plane's position.
`make prove-refit` proves it equivalent to the RTL by k-induction in SymbiYosys, on a miter of two whole lanes with
gated clocks modelled by clk2fflogic, `scan_en` low, a reset at power-up and every other input free (depth 4, 13 s).
After a reset the stray writes can change the position of a plane outside the tile's set, so an index can differ only
for a pixel without a fitting plane, in a tile that falls back and whose indices the closing stage sends as zero. A cover
in the same run reaches such a write, and the same proof fails on a refit that writes a position for every pixel (a
counterexample 21 steps after power-up). No test can kill the mutant, and it stays counted as a survivor of the
mutant run.

## Release

No release is named after release 1.2. The current signed-off layout, run P30 of commit `f15d55c`, passes sign-off
at both levels but misses own checks and targets (Status), and run P31 of commit `5f7ddd1` fails sign-off at the top. Release 1.3's build, run P28 of commit `fbf1eaf`
(`runs/p28_release_build.rst`), failed the core domain's skew. Release 1.2 below is the last release that passed every
own check and target.

Release 1.2 is commit `f075491`, whose design, flow and sign-off configuration are those of commit `e9d78f2`; the RTL
and outline are release 1.1's, and later commits change only documents, run records and `runs/gds_compare.py`. Its
build is run P23 (`runs/p23_release_build.rst`, and Release 1.2 build above): one `make signoff` in a clean clone of
that commit with no `build/` folder, beside the folder of the locked limits, ran from 12:46 to 15:42 UTC on 2026-12-23
(2 h 56 min) and exited 0 with all seven steps passed: SIGNOFF PASS at `dru_lane` (27 checks) and `dru_top` (29
checks) with the lock compared, then scan shift, four-state, flat timing, targets and IR split. `signoff run
--release` passed at both levels on the same build (`runs/p23/release_*.txt`), and `make handoff` wrote that build's
views (`runs/p23/handoff_manifest.txt`). Run P22 (`runs/p22_release_build.rst`), which reached the same results in three
parts in one clone, equals it at every stage. To rebuild release 1.2, check out its commit and run `make signoff` with
no `build/` folder.

Release 1.1 is commit `3bbc6c0`: its design, flow and sign-off configuration are those of commit `15dcb34` and are
the release, and later commits change only documents, run records and the excerpt script under `runs/`. Its build is
run P18 (`runs/p18_signoff_repeat.rst`): one `make signoff` in a clean clone of that commit with no `build/` folder ran
from 17:38 to 20:24 UTC on 2026-12-22 (2 h 46 min) and exited 0 with all seven steps passed: SIGNOFF PASS at
`dru_lane` (setup +13.9 ps, hold +2.2 ps) and at `dru_top` (setup +6.3 ps, hold +4.4 ps, IR 1.25%, 227.1 mW), then
scan shift, four-state, flat timing, targets and IR split. `runs/signoff.csv` holds that build's figures. `signoff run
--release` on the same build gave SIGNOFF PASS at both levels (`dru_lane` 27 checks passed, `dru_top` 29;
`runs/p18/release_*.txt`). Nothing is pending. `make handoff` on that build wrote `build/handoff/` (19 files; their
list with sizes and SHA-256 is `runs/p18/handoff_manifest.txt`) and found every view equal to what sign-off read. A
second empty build of the same commit (run P19) is identical to it at every stage, to the final databases and GDS.

To rebuild release 1.1, clone the repository, check out commit `3bbc6c0` and run `make signoff` with no `build/`
folder; on a 15-core machine with 48 GiB it takes about 2 h 46 min, and `make handoff` then writes its views.

Release 1.0 was commit `d8fec02`, built as run P13 (`runs/p13_release_build.rst`) and signed off the same way. Release
1.1 differs from it in the flow only: the four fixes that make a rebuild repeat (`runs/p16_repeat.rst`), and the
`make prove-refit` proof in the landing checks.

## Building and testing

The project needs the machine's `signoff` command (the project's sign-off), Yosys with read_slang, SymbiYosys with
Yices, OpenROAD, OpenSTA, KLayout, Verilator 5, Icarus Verilog, Python 3 with pytest, GNU make, util-linux (`flock`,
`setarch`) and the ASAP7 platform in `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make ci` | the test command and the landing checks: model tests, sign-off function groups of both levels (bench, coverage, mutants), the rate runs at 16 lanes, the proof of mutant 104, the threshold swap test and its fault, the lane through global placement with its constraint, floorplan and scan checks, early sign-off of both levels, four-state reset simulation |
| `make lane` | the lane to GDS (clock tree, routing, threshold-swap ECO), its abstract and its Liberty views at SS, TT and FF |
| `make top` | the top to GDS on the lane views |
| `make signoff` | both levels to GDS, `signoff run` on each, then the scan shift, four-state, flat timing, target, IR split and SRAM clock checks |
| `make check-floorplan` | floorplan and scan targets on both placed levels |
| `make prove-refit` | the equivalence proof of top mutant 104 and its failing control |
| `make rate-tests` | the top bench's five rate runs at 16 lanes (`RATE_LANES` for another count), with the listed misses of `tests/bench/rate_misses.txt` |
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
