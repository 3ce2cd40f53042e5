Runs
====

Each row is one run of the flow that decided something. Timing is setup at SS
and hold at FF with 5% OCV and the specification's uncertainty, with ideal
clocks before the clock tree and extracted parasitics after routing.
Overflow and DRC count are for global and detailed routing (router markers).

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - cells
   * - P1
     - dru_lane
     - detailed placement
     - -260.1
     - -31.1
     - +1.5
     - n/a
     - n/a
     - 3,851
     - 24,323
   * - P1
     - dru_top
     - detailed placement
     - -880.7
     - -1,558
     - -0.6
     - n/a
     - n/a
     - 9,823
     - 65,784

   * - P2
     - dru_lane
     - detailed placement
     - +24.5
     - 0
     - +1.5
     - n/a
     - n/a
     - 3,866
     - 24,305
   * - P2
     - dru_top
     - global placement
     - -498.3
     - -515
     - -3.4
     - n/a
     - n/a
     - 8,419
     - 52,020
   * - P3
     - dru_top (10 lanes)
     - global placement
     - -281.6
     - -258
     - -2.2
     - n/a
     - n/a
     - 8,383
     - 51,710
   * - P4
     - dru_top (10 lanes)
     - detailed placement
     - -74.8
     - -3.4
     - +2.2
     - n/a
     - n/a
     - 8,452
     - 52,594
   * - P5
     - dru_lane
     - sign-off (PASS)
     - +13.2
     - 0
     - +0.2
     - 0
     - 0
     - 4,183
     - 27,310
   * - P6
     - dru_top (10 lanes)
     - detailed placement
     - +7.1
     - 0
     - +3.0
     - n/a
     - n/a
     - n/a
     - 53,459
   * - P7
     - dru_top (10 lanes)
     - detailed placement
     - -45.7
     - -0.05
     - +3.0
     - n/a
     - n/a
     - 8,735
     - 53,364
   * - P7
     - dru_top (10 lanes)
     - clock tree
     - -74.1
     - -0.2
     - -96.7
     - n/a
     - n/a
     - 9,836
     - 62,018
   * - P8
     - dru_top (10 lanes)
     - detailed placement
     - +1.0
     - 0
     - +2.2
     - n/a
     - n/a
     - 8,740
     - 53,397
   * - P8
     - dru_top (10 lanes)
     - clock tree
     - +6.6
     - 0
     - -41.5
     - n/a
     - n/a
     - 9,476
     - 59,688
   * - P8
     - dru_top (10 lanes)
     - global route, before repair
     - -88.5
     - -14.7
     - -97.2
     - 497
     - n/a
     - 9,476
     - 59,688
   * - P9
     - dru_top (10 lanes)
     - detailed placement
     - -6.3
     - -0.006
     - +2.6
     - n/a
     - n/a
     - 8,674
     - 52,700
   * - P9
     - dru_top (10 lanes)
     - clock tree
     - +16.6
     - 0
     - -54.1
     - n/a
     - n/a
     - 9,326
     - 58,098
   * - P9
     - dru_top (10 lanes)
     - global route, after repair
     - -17.1
     - -0.09
     - -13.5
     - 0
     - n/a
     - 9,614
     - 61,787
   * - P9
     - dru_top (10 lanes)
     - ECO, extracted
     - -7.9
     - -0.07
     - -16.8
     - n/a
     - 0
     - not recorded
     - 61,787
   * - P10
     - dru_lane
     - sign-off (PASS)
     - +12.4
     - 0
     - +0.3
     - 0
     - 0
     - 4,183
     - 27,126
   * - P10
     - dru_top (10 lanes)
     - detailed placement
     - -69.7
     - -1.94
     - +2.6
     - n/a
     - n/a
     - 8,680
     - 52,756
   * - P10
     - dru_top (10 lanes)
     - clock tree
     - +6.3
     - 0
     - -56.1
     - n/a
     - n/a
     - 9,317
     - 57,866
   * - P10
     - dru_top (10 lanes)
     - global route, after repair
     - -5.9
     - -0.06
     - -9.5
     - 0
     - n/a
     - 9,587
     - 61,300
   * - P11
     - dru_lane
     - sign-off (PASS, figures of the first outline in ``record``)
     - +10.6
     - 0
     - +1.0
     - 0
     - 0
     - 4,119
     - 25,836
   * - P11
     - dru_top (10 lanes)
     - detailed placement (tree stage cut off with its machine)
     - +21.4
     - 0
     - +2.4
     - n/a
     - n/a
     - 8,737
     - 53,024
   * - P12
     - dru_lane
     - sign-off (PASS), repeating P11
     - +10.6
     - 0
     - +1.0
     - 0
     - 0
     - 4,119
     - 25,836
   * - P12
     - dru_top (10 lanes)
     - detailed placement, repeating P11
     - +21.4
     - 0
     - +2.4
     - n/a
     - n/a
     - 8,737
     - 53,024
   * - P12
     - dru_top (10 lanes)
     - clock tree
     - +5.7
     - 0
     - -30.9
     - n/a
     - n/a
     - 9,412
     - 57,127
   * - P12
     - dru_top (10 lanes)
     - global route, after repair
     - -2.8
     - -0.005
     - +4.7
     - 0
     - n/a
     - 9,627
     - 59,647
   * - P12
     - dru_top (10 lanes)
     - sign-off (every check passes; stale pending rows removed after)
     - +4.8
     - 0
     - +4.2
     - 0
     - 0
     - 9,675
     - 59,738
   * - P13
     - dru_lane
     - release build, sign-off (PASS, and PASS with ``--release``)
     - +10.6
     - 0
     - +1.0
     - 0
     - 0
     - 4,119
     - 25,836
   * - P13
     - dru_top (10 lanes)
     - release build, sign-off (PASS, and PASS with ``--release``)
     - +6.7
     - 0
     - +5.1
     - 0
     - 0
     - 9,669
     - 59,665
   * - P18
     - dru_lane
     - ``make signoff`` from a clean checkout of ``3bbc6c0``, sign-off (PASS)
     - +13.9
     - 0
     - +2.2
     - 0
     - 0
     - 4,120
     - 25,827
   * - P18
     - dru_top (10 lanes)
     - ``make signoff`` from a clean checkout of ``3bbc6c0``, sign-off (PASS)
     - +6.3
     - 0
     - +4.4
     - 0
     - 0
     - 9,653
     - 59,536
   * - P20 (g11)
     - dru_top (10 lanes)
     - trial tree and global route on run P18's placement, gates clustered, capture comb 20 ps earlier
     - +3.0
     - 0
     - +5.1
     - 0
     - n/a
     - 9,325
     - 57,170
   * - P20 (lane)
     - dru_lane
     - trial of the lane's sized clock tree, sign-off (FAIL on its record of power alone)
     - +17.5
     - 0
     - +0.3
     - 0
     - 0
     - 4,062
     - 25,748
   * - P21
     - dru_lane
     - ``make signoff`` from a clean checkout of ``b2b221d``, sign-off (PASS)
     - +11.3
     - 0
     - +4.6
     - 0
     - 0
     - 4,072
     - 25,691
   * - P21
     - dru_top (10 lanes)
     - ``make signoff`` from a clean checkout of ``b2b221d``, sign-off (FAIL on setup)
     - -5.0
     - -0.011
     - +5.1
     - 0
     - 0
     - 9,382
     - 57,372
   * - P22
     - dru_lane
     - ``make signoff`` from a clean checkout of ``4690ac9``, sign-off (PASS)
     - +22.4
     - 0
     - +4.6
     - 0
     - 0
     - 4,072
     - 25,691
   * - P22
     - dru_top (10 lanes)
     - the same clone, routed repair and later stages at ``e9d78f2``, sign-off (PASS)
     - +9.8
     - 0
     - +5.1
     - 0
     - 0
     - 9,389
     - 57,379
   * - P23
     - dru_lane
     - ``make signoff`` from a clean checkout of ``f075491``, empty build, sign-off (PASS)
     - +22.4
     - 0
     - +4.6
     - 0
     - 0
     - 4,072
     - 25,691
   * - P23
     - dru_top (10 lanes)
     - the same command, start to end, sign-off (PASS)
     - +9.8
     - 0
     - +5.1
     - 0
     - 0
     - 9,389
     - 57,379
   * - P24
     - dru_top (10 lanes)
     - trial of the 50-chain top and the SRAM clock step, through the tree stage, working build
     - +16.3
     - 0
     - -28.8
     - n/a
     - n/a
     - 9,219
     - 55,897
   * - P25
     - dru_lane
     - ``make signoff`` in a clean clone, empty build, from ``20244ea`` with ``5fda0ea`` and ``2293770`` pulled during the run, sign-off (PASS)
     - +22.4
     - 0
     - +4.6
     - 0
     - 0
     - 4,072
     - 25,691
   * - P25
     - dru_top (10 lanes)
     - the same command, sign-off (PASS); flat timing (skew) and SRAM clock checks fail
     - +8.8
     - 0
     - +2.6
     - 0
     - 0
     - 9,309
     - 56,946
   * - P29
     - dru_lane
     - ``make signoff`` on the working build of ``d397bc9`` (check derate, one-step swap), sign-off (PASS)
     - +28.4
     - 0
     - +4.2
     - 0
     - 0
     - 4,072
     - 25,691
   * - P29
     - dru_top (10 lanes)
     - the same command, RTL before the packer mend; stopped in global route (EST-0104), then in the routed repair (GRT-0703)
     - +5.4
     - 0
     - -2.3
     - 0
     - 0
     - n/a
     - n/a
   * - P30
     - dru_top (10 lanes)
     - ``make signoff`` in a clone of ``f15d55c`` on run P29's lane, sign-off (PASS); scan shift (chain length) and SRAM clock checks fail
     - +7.3
     - 0
     - +4.5
     - 0
     - 0
     - 10,867
     - 63,473
   * - P31
     - dru_lane
     - ``make signoff`` in a clone built up to ``5f7ddd1``; rebuilt from its tree stage, equal to run P29's lane by checksum, sign-off (PASS)
     - +28.4
     - 0
     - +4.2
     - 0
     - 0
     - 4,072
     - 25,691
   * - P31
     - dru_top (10 lanes)
     - the same command: held line return, 52 chains, clock gates, clock tree and SRAM lead steps; sign-off FAIL (equivalence and gate-level runs from the scan order fault, hold, clock slew, RTL check); scan shift passes
     - +5.7
     - 0
     - -13.9
     - 0
     - 0
     - 11,088
     - 65,716
   * - P32
     - dru_lane
     - clone built up to ``aeec342``; rebuilt from its tree stage, equal to run P29's lane by checksum, sign-off (PASS)
     - +28.4
     - 0
     - +4.2
     - 0
     - 0
     - 4,072
     - 25,691
   * - P32
     - dru_top (10 lanes)
     - metadata writer for each row and write queues, far clock leaves split, routed repair keeps wires over resized pins; sign-off PASS; scan shift (chains of 1,598) and SRAM clocks at FF fail
     - +7.8
     - 0
     - +5.0
     - 0
     - 0
     - 12,365
     - 73,440
   * - P33
     - dru_lane
     - clone at ``2f25aa7`` to ``dcfe78d``; rebuilt from its floorplan, equal to run P32's lane by checksum, sign-off (PASS)
     - +28.4
     - 0
     - +4.2
     - 0
     - 0
     - 4,072
     - 25,691
   * - P33
     - dru_top (10 lanes)
     - twelve core scan chains, HB1xp67 balance cells, SRAM lead at FF, last swap stage; sign-off PASS; scan shift, flat timing, targets, IR split and both power targets pass; SRAM clocks fail (five SRAMs after their sources at SS)
     - +8.2
     - 0
     - +4.2
     - 0
     - 0
     - 12,304
     - 72,223
   * - P34
     - dru_top (10 lanes)
     - run P33's build from its swap stage at ``e8f16b7``: SRAM sources raised to 15 ps above the clock floor; not signed off; SRAM clocks fail (two SRAMs 0.1 and 0.7 ps late at SS, two 0.6 and 1.0 ps at FF)
     - +6.5
     - 0
     - +3.2
     - 0
     - 0
     - n/a
     - n/a
   * - P35
     - dru_top (10 lanes)
     - run P34's build from its swap stage at ``5f90ed8``: SRAM sources raised to 30 ps above the clock floor; SRAM clocks pass at SS and FF; hold -11.4 ps at FF on one scan hop; not signed off
     - +7.5
     - 0
     - -11.4
     - 0
     - 0
     - n/a
     - n/a
   * - P36
     - dru_top (10 lanes)
     - run P35's build from its routed repair at ``3c141be``: SRAM sources raised 30 ps, hold endpoints that the repair leaves short mended for 10 ps more (18 delay buffers); sign-off PASS at both levels (lane of run P33); every own check passes, SRAM clocks included
     - +7.5
     - 0
     - +1.5
     - 0
     - 0
     - 12,352
     - 72,829
   * - P37
     - dru_top (10 lanes)
     - ``make signoff`` from an empty build of ``0c4c1b3`` on a second machine, in two parts on one build folder: sign-off PASS at both levels and with ``--release``; every own check passes; sign-off lines and figures, own-check results, lane views, netlists and pictures equal run P36's
     - +7.5
     - 0
     - +1.5
     - 0
     - 0
     - 12,352
     - 72,829

Records:

- P1: first placement of both levels (``p1_first_placement.rst``)
- P2: arithmetic kept through mapping, timing stages and repair at placement
  (``p2_timing_repair.rst``)
- P3: the top at ten lanes (``p3_ten_lanes.rst``)
- P4: the top's detailed placement with bounded repair (``p4_top_repair.rst``)
- P5: the lane from placement to GDS and sign-off (``p5_lane_routed.rst``)
- P6: register stages close the top at placement (``p6_top_stages.rst``)
- P7: the top placed with the current flow, and its first clock tree
  (``p7_top_clock_tree.rst``)
- P8: the top's own clock structure, a tie strip and the first global route
  of the top (``p8_top_clock_spine.rst``)
- P9: the holding pair opened, the clock balanced on global routes, and the
  first routed top (``p9_top_routed.rst``)
- P10: both levels rebuilt from a clean build, and the first top sign-off
  (``p10_rebuild_signoff.rst``)
- P11: the frozen outline and the core clock split; the lane signs off, the
  top's build was lost with its machine (``p11_frozen_outline.rst``)
- P12: both levels rebuilt from an empty build; every sign-off check of both
  levels passes (``p12_rebuild.rst``)
- P13: the release build, one ``make signoff`` from a clean checkout of
  commit ``d8fec02`` (``p13_release_build.rst``)
- P14 to P17: causes of builds that differed, fixed; two empty builds of
  commit ``15dcb34`` compared stage by stage (``p16_repeat.rst``)
- P18 and P19: one ``make signoff`` from a clean checkout of commit
  ``3bbc6c0`` (SIGNOFF PASS at both levels, every own check passed) and a
  second empty build of it, identical at every stage of both levels to the
  final database and GDS (``p18_signoff_repeat.rst``)
- P20: trials of the clock trees for power on run P18's placement
  (``p20_clock_power.rst``)
- P21: first clean build of the release 1.2 flow; power targets met, lane
  signed off, top 5.0 ps short of setup (``p21_release_build.rst``)
- P22: the release 1.2 build; SIGNOFF PASS at both levels and every own
  check passed, with the top's routed repair and later stages rerun in the
  same clone at commit ``e9d78f2`` (``p22_release_build.rst``)
- P23: the release 1.2 build, one ``make signoff`` from an empty build of
  commit ``f075491`` (SIGNOFF PASS at both levels, every own check passed),
  equal to run P22 at every stage (``p23_release_build.rst``)
- P24 and P25: release 1.3, the top's scan chains cut to the lanes' length,
  the scan chain description, the SRAM clock step and the cause of DRT-1231;
  SIGNOFF PASS at both levels, core skew and SRAM ordering still open
  (``p25_release_build.rst``)
- P26 and P27: clean builds of commits ``3d455a5`` and ``649f21d``, stopped
  during the lane and the top's placement once a trial of the SRAM clock
  floor on the working build showed each commit's fault; no results
  (``p28_release_build.rst``)
- P28: the release 1.3 build, one ``make signoff`` from an empty build of
  commit ``fbf1eaf`` (SIGNOFF PASS at both levels, every SRAM ahead of its
  sources with no hold buffer on its inputs; flat timing fails the core
  skew at 113.6 ps) (``p28_release_build.rst``)
- P29: the working build with the SRAM check derate and the one-step swap;
  its lane is the current lane, its top stopped twice, and each stop is
  mended in the flow (``p30_packer_rate_build.rst``)
- P30: the packer's rate mend, the check derate and the one-step swap laid
  out (SIGNOFF PASS at both levels, flat timing passes at 91.0 ps skew; the
  top's chains, one staging SRAM's clock and the top's power miss)
  (``p30_packer_rate_build.rst``)
- P31: the held line return, eleven top chains, clock gates, the clock tree
  step and the routed SRAM lead laid out; sign-off fails at the top, first
  from a scan order fault in the tree stage, now mended in the flow
  (``p31_dispatch_scan_power_build.rst``)
- P32: a metadata writer for each row and the metadata write queues laid
  out with the mends of run P31's misses (SIGNOFF PASS at both levels; the
  top's chains, one staging SRAM's clock at FF and the top's power miss)
  (``p32_metadata_writer_build.rst``)
- P33: twelve core scan chains, delay cells in the top's clock balance, the
  SRAM lead judged at FF and a last swap stage laid out (SIGNOFF PASS at
  both levels; scan shift, flat timing and both power targets pass; SRAM
  clocks fail) (``p33_scan_power_build.rst``)
- P34: run P33's top from its routed repair with SRAM sources raised above
  the clock floor, not signed off (in ``p33_scan_power_build.rst``)
- P35: the same with 30 ps of room; SRAM clocks pass, one hold miss, not
  signed off (in ``p33_scan_power_build.rst``)
- P36: the SRAM sources raised with a hold mend in the routed repair
  (SIGNOFF PASS at both levels; every own check passes, SRAM clocks
  included) (``p36_sram_source_build.rst``)
- P37: the release 1.4 build, ``make signoff`` from an empty build of
  commit ``0c4c1b3`` on a second machine (SIGNOFF PASS at both levels,
  every own check passed), equal to run P36 (``p37_empty_build.rst``)
