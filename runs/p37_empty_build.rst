P37: an empty build of commit 0c4c1b3 on a second machine
=========================================================

Run P37 is ``make signoff`` in a clean clone of commit ``0c4c1b3`` with an
empty build folder, beside the folder of the locked limits, on a second
machine of the same kind, lane on ten threads and top on fourteen. It ran
in two parts on one build folder. The first part (14:25 to 19:11 UTC on
2026-12-26) built the lane, its abstract and views, and the top up to its
detailed route, and was stopped in the top's swap stage before that stage
wrote its database. The second part (19:54 to 22:37 UTC) was ``make
signoff`` again in a new clone of the same commit on the same build folder:
every stage up to the detailed route was kept by its inputs' content, and
the swap stage, the routed repair, the last swap stage, the final stage,
the GDS, both sign-off runs and the six own checks ran. It exited 0 with 8
of 8 steps passed (``p37/make_signoff.txt``).

Results
-------

- ``dru_lane`` SIGNOFF PASS, 27 checks, lock compared
  (``p37/signoff_dru_lane.txt``): setup +28.4 ps, hold +4.2 ps.
- ``dru_top`` SIGNOFF PASS, 29 checks, lock compared
  (``p37/signoff_dru_top.txt``): setup +7.5 ps, hold +1.5 ps, power 206.85
  mW at TT, workload 2,156 cycles for 336 tiles. The gate-level runs pass 24
  of 24 on the bench of ``0c4c1b3``, whose ``ecc`` run holds the case of
  ``top_ecc_pieces.hex``: on the synthesized and the final netlist, with
  four seeds each, the ``ecc`` run takes 7,567 cycles and writes 160
  tiles, as on the RTL.
- Both sign-off outputs hold the same lines as run P36's
  (``p36/signoff_dru_*.txt``) once their order, their times and the log
  folder are set aside, and their figure lines are equal.
- Own checks, all passing at the first try: flat timing (skew 94.2 ps at SS
  and 99.8 ps at FF, setup +7.5 ps), SRAM clocks (least leads 4.8 ps at SS
  and 6.2 ps at FF) and the IR split give the same lines as run P36's
  excerpts; targets too, except that of the two channels of 3.456 um
  between lanes the report names the one in row 0 where run P36's named
  row 1; scan shift gives run P36's summary lines (twelve core chains of
  1,464 or 1,465 flops).
- Power by part: ``power_parts.py`` on this run's sign-off (given as both
  of its builds) gives the top's
  own power 23.91 mW and its clock network 9.96 mW at TT, as run P36's
  (``p36/power_parts.txt``).
- Pictures: both levels' layout pictures equal run P36's committed ones by
  SHA-256 (``images/dru_top_p36_routed.png``, ``images/dru_lane_routed.png``).

After the sign-off
------------------

The same clone was then moved to commit ``a84d504``, which changes only
the scan shift build, documents and run records, so no stage ran again.
On the same build, 22:38 to 22:54 UTC:

- ``make handoff`` wrote 21 files (``p37/handoff_manifest.txt``). Against
  run P36's list (``p36/handoff_manifest.txt``), 13 files are equal by
  SHA-256: the lane's abstract, SS, TT and FF views, netlist, scan chain
  description and pin order, the top's two netlists, scan chain
  description and pin order, and both SDC files. Both GDS files have run
  P36's sizes, and the SPEF files are two bytes longer, as their date
  line's weekday is (Saturday against Friday). Run P36's GDS and SPEF files
  are not on this machine, so they were not compared byte for byte.
- ``make check-floorplan`` and ``make scan-shift`` (the new build, which
  verilates the lane block once) PASS.
- ``check-floorplan-fault``, ``check-pin-order-fault``,
  ``scan-length-fault`` (chain 40 at 1,495 flops), ``scan-shift-fault``
  (closed clock gate, bypassed flop), ``sram-clocks-fault`` (both bad
  inputs), ``overlap-fault`` (DPL-0033) and ``handoff-fault`` (all six
  faults) each failed its bad input as it must.
- ``signoff run --release``, 22:38 to 23:37 UTC: SIGNOFF PASS at
  ``dru_lane`` (28 checks) and ``dru_top`` (30 checks)
  (``p37/release_dru_lane.txt``, ``p37/release_dru_top.txt``), with the
  same lines as run P36's once order and times are set aside. Clean-checkout
  CI ran beside the top's run.

Stages
------

Lane views, SHA-256, equal to the same files of run P36
(``p36/handoff_manifest.txt``)::

  6942790f5bd3a2b91144636c7ec3e95be4e43c2d405841df7f8e8f7a5f8778fc  dru_lane/views/dru_lane.lef
  2431f2004231324ef99edee56bb8c302d11b2d3d5e7134cc1ba3469ac22b9769  dru_lane/views/dru_lane_ss.lib
  51a58b5d0f1d858ca9215b456b61ab187659bf66106b27eb5a8036e2c45dac13  dru_lane/views/dru_lane_tt.lib
  0d2e9721dc9452175a9f66903e48c0c646ee82fe74a3c3e4f9504142561a02bb  dru_lane/views/dru_lane_ff.lib

Top stage summaries (``build/dru_top/STAGE/summary.txt``); run P33's record
gives the same figures from detailed placement to the swap stage, and run
P36's from the routed repair on::

  global_place: setup_wns_ps -242.6 setup_tns_ps -251382.1 hold_wns_ps -1.7 hold_tns_ps -7.0 cells 65830
  detail_place: setup_wns_ps -8.3 setup_tns_ps -255.7 hold_wns_ps -1.5 hold_tns_ps -3.8 cells 66069
  cts: setup_wns_ps 12.6 setup_tns_ps 0.0 hold_wns_ps -33.5 hold_tns_ps -1053.3 cells 70646
  global_route: setup_wns_ps 11.6 setup_tns_ps 0.0 hold_wns_ps 3.8 hold_tns_ps 0.0 cells 72013
  detail_route: router_violations 0
  eco: eco_swaps 201 setup_wns_ps 6.9 hold_wns_ps -5.8 (the same in both parts)
  eco_repair: 1,169 of 2,096 SRAM sources raised, eight endpoints mended with 18 delay buffers,
              router_violations 0, rule_check_markers 0
  final_swap: eco_swaps 73 setup_wns_ps 7.9 hold_wns_ps 1.5
  final: setup_wns_ps 7.9 hold_wns_ps 1.5 cells 72829 flops 18007

Stage finish times (UTC): lane views 15:14, top floorplan and grid 15:17,
global placement 15:59, detailed placement 16:08, tree 16:43, global route
17:17, detailed route 19:05; second part: swap stage 19:58, routed repair
21:12, last swap stage 21:16, final 21:20, GDS and picture 21:21, lane
sign-off 21:29, top sign-off 22:13, own checks 22:37. On this machine the
routed repair took 74 minutes and the top's sign-off 43.

The scan shift build
--------------------

The top's scan shift build in this run's ``make signoff`` (the script of
``0c4c1b3``) verilated the lane block twice, as ``scan_build_race.txt``
describes (``p37/scan_top_verilations.txt``); it passed.
