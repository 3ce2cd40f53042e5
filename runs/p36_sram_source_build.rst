P36: SRAM sources raised above the clock floor, with a routed hold mend
=======================================================================

Run P33, the signed-off layout before this run, clocked five SRAMs after
their earliest source flop at SS. Run P35 raised the registers that feed an
SRAM to 30 ps above the routed repair's clock floor, which set every SRAM
ahead of its sources, but its hold repair left one scan hop into a raised
register short, and the final extraction read -11.4 ps at FF there
(``p33_scan_power_build.rst``). Run P36 adds a mend of such endpoints to
the routed repair and signs off the result.

- ``dru_lane`` SIGNOFF PASS, 27 checks, lock compared
  (``p36/signoff_dru_lane.txt``). Not rebuilt: its final database, GDS and
  SS and FF Liberty views are run P33's by SHA-256.
- ``dru_top`` SIGNOFF PASS, 29 checks, lock compared
  (``p36/signoff_dru_top.txt``): setup +7.5 ps at SS (``l2_rret_data[373]``
  to ``capture_data[373]``), hold +1.5 ps at FF (the scan hop
  ``g_row[1].u_row.g_holding[1].u_holding.wdata[28]`` to ``wdata[20]``),
  register clock slew 45.6 ps at TT, port skew 20.7 ps, IR 1.131%, the RTL
  check 18,014 of 18,014 registers and 6,722 of 6,722 SRAM inputs,
  equivalence, 24 of 24 gate-level runs, mutants 30 of 30 and 19 of 20 in
  control logic (the proven-equivalent refit mutant 105 survives). Power at
  TT on the workload run is 206.85 mW, 182.94 mW of it in macros, so the
  top's own power is 23.91 mW against 25.0 mW and its clock network 9.96 mW
  against 11.0 mW (``p36/power_parts.txt``). Workload 2,156 cycles for 336
  tiles (6.42 a tile).
- Own checks, all in the same ``make signoff`` (``p36/make_signoff.txt``):
  scan shift PASS (``p36/scan_shift.txt``; twelve core chains of 1,464 or
  1,465 flops, the fabric chain 431, a load in 1,494 cycles). Four-state
  PASS. Flat timing PASS (``p36/flat_timing.txt``): setup +7.5 ps at SS,
  skew 94.2 ps at SS (424.4 to 518.6 ps) and 99.8 ps at FF, hops within
  4.0 and 2.5 ps. Targets PASS (SLVT 2.19% and 6.38%, hold buffers 3.75%
  and 2.04%, ``p36/targets_ir.txt``). IR split PASS (0.342% and 1.131%,
  1.473% together). SRAM clocks PASS at SS and FF (``p36/sram_clocks.txt``):
  every SRAM is clocked ahead of its earliest source flop, by at least 4.8
  ps at SS (staging SRAM 0) and 6.2 ps at FF (staging SRAM 1).

The routed hold mend
--------------------

The routed repair (``flow/eco_repair.tcl``, commit ``3c141be``) raised
1,169 of the 2,096 SRAM source registers, as in run P35, and its hold
repair again stopped at ``u_dispatch.context_read[0]/SI``, 1.4 ps under
zero on its estimates (RSZ-0064). With ``ROUTED_HOLD_MEND=10`` each
register endpoint then still under the 5 ps margin gets hold uncertainty
10 ps above the constraints' 8 ps on its clock pin, and the hold mend of
the global-route stage (``flow/hold_mend.tcl``) puts delay buffers in front
of its pin; the uncertainty is then taken off. Eight endpoints were under
the margin (``context_read[0]/SI`` at -1.4 ps, seven others at +0.3 to
+4.9 ps, all scan inputs), and the mend added 18 ``BUFx2`` cells with no
endpoint held back by setup. The repair's detailed route ended with 0
markers and 0 rule-check markers. The last swap stage swapped 73 cells, and
the final extraction reads setup +7.9 ps and hold +1.5 ps in the flow
(+7.5 and +1.5 ps at sign-off).

Hold is 2.7 ps under run P33's (+4.2 ps). The hold buffers are 2.04% of
the top's cell area (1.77% in run P33), and the top's own power is 0.36
mW higher.

After the sign-off
------------------

On the same build, 20:43 to 20:55 UTC: ``make check-floorplan`` PASS on
both placed databases; ``make handoff`` wrote 21 files
(``p36/handoff_manifest.txt``); ``check-floorplan-fault``,
``check-pin-order-fault``, ``scan-length-fault`` (chain 40 at 1,495
flops), ``sram-clocks-fault`` (both bad inputs), ``overlap-fault``
(DPL-0033) and ``handoff-fault`` (all six faults) each failed its bad input
as it must. ``signoff run --release`` on the same build, 20:58 to 21:31:
SIGNOFF PASS at ``dru_lane`` (28 checks) and ``dru_top`` (30 checks)
(``p36/release_dru_lane.txt``, ``p36/release_dru_top.txt``).

How the run was made
--------------------

- A clone of the project at ``3c141be`` beside the folder of the locked
  limits, top at fourteen threads, lane at ten. Its build folder is run
  P35's copied whole, whose stages up to the swap stage are run P33's.
- 19:23 to 19:59 UTC on 2026-12-25: ``make top``, which ran the routed
  repair, the last swap stage and the final stage (the settings' new
  values and ``flow/eco_repair.tcl`` changed only the routed repair's
  inputs).
- 20:04 to 20:43: ``make signoff``, both sign-off runs with the lock
  compared and the six own checks, every step passing at the first try.

Stages of the top from the routed repair on (flow summaries):

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - cells
   * - swap stage, extracted (run P33's)
     - +6.9
     - -5.8
     -
   * - last swap stage, on the repaired database
     - +7.9
     - +1.5
     -
   * - final, extracted
     - +7.9
     - +1.5
     - 72,829
