P21: first clean build of the release 1.2 flow
==============================================

Run P21 is one ``make signoff`` in a clean clone of commit ``b2b221d`` with
no ``build/`` folder. The clone sits beside the folder of the locked limits, so
sign-off's lock check compares the locked limits, testbench and cases. The
flow is that of release 1.1 with the clock changes for power (run P20, both
levels), the routed repair fixes (a retry that starts from a cleared router
state, a fresh rule check that fails on any marker, freed cells beside a
resized fixed cell), the threshold swap's slacks read from a path search,
and the flat timing run's expected list. The lane ran on ten threads and
the top on fourteen. Clean-checkout CI on the same commit ran beside its
first 15 minutes.

It started at 03:13:32 UTC on 2026-12-23. The lane signs off (SIGNOFF
PASS, 27 checks, the lock check among them) and the top fails on setup
alone (-5.0 ps at SS on four endpoints), while every power target of the
specification is met: the lane takes 11.04 mW with 3.23 mW of clock, and
the top's own cells 23.11 mW with 9.30 mW of clock (run P18: 12.22, 4.39,
31.92 and 18.06 mW). Release 1.2 is therefore not yet signed off.

Stages
------

.. list-table::
   :header-rows: 1

   * - level, stage
     - setup (ps)
     - hold (ps)
     - cells
     - run P18
   * - lane, final
     - +11.8
     - +4.6
     - 25,691
     - +13.9, +2.4, 25,827
   * - top, detailed placement
     - +21.0
     - +0.3
     - 52,966
     - +14.7, +2.6, 53,049
   * - top, tree stage
     - +13.0
     - -21.5
     - 55,977
     - +15.2, -29.4, 57,129
   * - top, global route after repair
     - +4.5
     - +5.1
     - 57,266
     - +9.9, +5.1, 59,410
   * - top, detailed route
     -
     -
     -
     - six iterations, 23,684 markers after the first, 0 after the last (36 min)
   * - top, threshold swap
     - -5.3
     - +0.8
     -
     - 146 cells swapped; -35.6 ps before (run P18: -22.8 and +5.7 ps)
   * - top, routed repair and final
     - -5.1
     - +5.1
     - 57,372
     - 349 nets routed again after a DRT-1231 on ``u_regs.payload_src_base[25]/SI``; the retry started from 0 markers and ended at 0; rule check 0 markers (1,046 at its window edges)

The lane of run P21 is identical to a lane built beside it in the working
tree on the same commit at the same thread count (final database, netlist,
Liberty and LEF by checksum). Its tree stage took 36 balance buffers (run
P18: 123) and sized ``delaybuf_0`` from BUFx24 to BUFx2.

The top's tree stage took 242 balance buffers in its two rounds and its
global-route stage 121 more (run P18: 1,187 and 829). The lanes' internal
insertion in their view is 184.9 ps at the 30 ps of clock slew that the
spine gives (run P18: 193.4 ps).

Setup after the swaps
---------------------

The threshold swap ended at -5.3 ps, and its second round found nothing to
swap. The four failing endpoints are the enables of clones of the L2 write
data gate (``u_l2_write.u_data_gate``), reached from the input
``l2_wr_ready`` (400 ps budget) through a chain of seven BUFx6f that the
electrical repair built along the 65 clones, all SLVT already:

::

   u_l2_write.u_data_gate.u_icg_clone60/ENA   required 1198.63  arrival 1203.90   -5.27
   u_l2_write.u_data_gate.u_icg_clone59/ENA   required 1198.25  arrival 1203.52   -5.27
   u_l2_write.u_data_gate.u_icg_clone58/ENA   required 1199.73  arrival 1201.07   -1.34
   u_l2_write.u_data_gate.u_icg_clone57/ENA   required 1198.40  arrival 1198.75   -0.36

The gate's clock pin arrives at 372.7 ps (early, SS) against the port
reference of 464.3 ps. On global routes the same endpoints had +4.5 ps. In
release 1.1 each of these clones had balance buffers in front of it, so its
clock came later. The swap stage cannot help a path of SLVT cells, and the
routed repair stage repaired only slew and hold. The flow after this run
repairs setup in the routed repair stage as well (``SETUP_MARGIN=5``); that
change is not part of run P21. A scratch run of the changed stage on run
P21's swap database, at six threads, reported:

::

   before: setup -5.3 ps, hold 0.8 ps, 17 slew and 0 capacitance violations
          0* | ... |   -5.272 | ... | u_l2_write.u_data_gate.u_icg_clone60/ENA
       final | ... |    6.560 | ... | g_row\[0\].g_lane\[0\].feed_in_data\[94\]$_SDFF_PN0_/D
   [INFO RSZ-0051] Resized 6 instances: 6 up, 0 up match, 0 down, 0 VT

Its hold repair, routing and rule check had not ended when this record was
written, and no sign-off has read its result.

Sign-off
--------

``signoff run -j 12 --record`` in the make command:

- ``dru_lane``: SIGNOFF PASS, 27 checks passed (325 s), the lock check
  among them: setup +11.3 ps, hold +4.6 ps, 11.04 mW with 3.23 mW of clock,
  about 181,750 um of wire.
- ``dru_top``: SIGNOFF FAIL, 28 checks passed and ``slack`` failed (1,398
  s): ``setup/func/SS: -0.004991 ns (at least 0), l2_wr_ready to
  u_l2_write.u_data_gate.u_icg_clone60/ENA; 4 of 33957 endpoints miss``.
  Hold +5.1 ps at FF in both modes, register clock slew 38.0 ps at TT, port
  skew 28.3 ps (21.7 ps at SS in func), IR 1.13% (7.9 mV), 206.5 mW at TT on the workload run
  (183.4 mW of it in macros), 770,702 um of wire, 6.42 cycles a tile.

Power by part against run P18 is ``p21/power_parts.txt`` (generated by
``runs/power_parts.py``). The top's balance buffers fell from 2,016 (8.37
mW) to 363 (1.67 mW) and the tree builder's buffers from 511 (7.30 mW) to
290 (4.91 mW); the lane's balance buffers from 123 (0.55 mW) to 36 (0.16
mW), its tree builder's buffers from 154 (2.55 mW) to 136 (1.70 mW) and its
gates and clones from 404 (1.28 mW) to 331 (1.17 mW).

Own checks, in the same command: scan shift through the 4 lane chains
and the top's 44 chains passed; four-state reset passed at both levels;
targets passed (lane utilization 57.05%, SLVT 2.18% and 4.81%, hold buffers
3.75% and 2.24%, channels 3.456 and 8.616 um, pin offset 0 tracks on 4,296
facing pairs); the IR split passed (0.342% and 1.134%, 1.477% together
against 2%). Flat timing failed on the flat setup WNS alone (``FAIL flat
setup WNS -5.0 ps``, the same four endpoints), with every hop within 4.0 ps
of the abstract run at SS and 2.5 ps at FF, flat hold +15.1 ps at SS and
+4.6 ps at FF, core-domain sinks from 440.8 to 519.2 ps at SS and skew 78.4
ps; its expected list matched every driver without parasitics (614 flat,
with 570 lane dummy loads against 60 in run P18) and both untimed hop bits
(``p21/flat_timing.txt``).

The make command ended at 06:28:20 UTC (3 h 14 min 48 s, slower than run
P18's 2 h 46 min, with CI beside its start and the routed repair stage's
retry and rule check), exit status 2, ``failed steps: top-signoff
flat-timing`` (``p21/make_signoff.txt``). ``signoff run --release`` and
``make handoff`` were not run on this build, since the top is not signed
off. The path of least slack in each sign-off timing report is
``p21/worst_paths.txt``; the routed pictures of this build are
``p21/dru_top_routed.png`` and ``p21/dru_lane_routed.png``.
