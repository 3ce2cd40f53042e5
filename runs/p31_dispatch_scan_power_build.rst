P31: held line return, eleven top chains, clock gates and SRAM lead, in one new layout
=====================================================================================

Run P30 left four misses of issue-level weight: a mixed stream at 14 and 16
lanes over the interface's stream bound, top scan chains longer than the
lanes', a staging SRAM clocked after its sources, and the top's own and
clock power over their targets. Each is mended in the RTL or the flow, and
both levels are laid out once more. The layout fails sign-off at the top,
first of all because the tree stage's scan order rewired a data net, and
is not a release.

Run P31 is one ``make signoff`` in a clone of the project beside the folder
of the locked limits, top at fourteen threads, lane at ten. It was built in
steps as the mends landed (below); the design and flow of its layout are
those of commit ``5f7ddd1``.

- ``dru_lane`` SIGNOFF PASS, 27 checks, lock compared (``p31/signoff_dru_lane.txt``).
  The lane is run P29's by checksum of its final database, LEF and
  Liberty views, so its figures are run P30's: setup +28.4 ps, hold +4.2
  ps, 11.04 mW.
- ``dru_top`` SIGNOFF FAIL (``p31/signoff_dru_top.txt``). Equivalence
  finds two registers whose next state differs from the synthesized
  netlist (``l2_wr_data[219]``, ``u_l2_write.skid_data[219]``), the
  gate-level runs fail on the final netlist (13 of 24 pass; all 12 on the
  synthesized netlist), and so the workload run that gives power and IR
  activity stops (power and IR ERROR). Hold misses at FF by 13.9 ps on 18
  endpoints in row 1's packer, the register clock slew reaches 76.7 ps
  against 60 ps on 18 pins at TT, and the RTL check finds 974 registers
  and 46 SRAM inputs that differ from the RTL, with 27 RTL registers and
  20 netlist registers that it could not pair.
- Own checks (``p31/make_signoff.txt``): scan shift PASS, all 52 top
  chains and both descriptions, the top's own eleven core chains of 1,456
  or 1,457 flops (``p31/scan_shift.txt``); four-state PASS; targets PASS
  (SLVT 2.19% and 6.00%, hold buffers 3.75% and 2.13%,
  ``p31/targets_ir.txt``); flat timing PASS at SS (core skew 91.1 ps,
  423.4 ps at staging SRAM 0 to 514.5 ps at a lane flop) and FAIL at FF
  on the same 13.9 ps hold miss (skew 88.1 ps, ``p31/flat_timing.txt``); IR
  split FAIL, since the top's report has no IR figure; SRAM clocks FAIL
  (``p31/sram_clocks.txt``): the metadata SRAMs of rows 0 and 1 are 3.5
  and 13.4 ps after their earliest source (row 0's ``meta_address[6]``) at
  SS and 12.7 and 22.2 ps at FF, where the routed repair had set them 6.9
  and 10.6 ps ahead on its own view. The other eight lead by 5.7 ps or
  more at FF. ``make check-floorplan`` passes on both placed levels after
  the command.
- The make command's last part ran from 02:14 to 04:41 UTC (2 h 27 min)
  and exited 2 with four of its eight steps failed.

The dispatch and the held line return
-------------------------------------

Simulation counters on the RTL of ``fd594fa`` at 16 lanes showed that a
dispatch read that was ready to go lost the staging SRAMs to a line return
in 1,239 cycles of the window, and that the feed carried data in only 3,627
of 4,858 cycles where about 80% is needed for 5 cycles a tile. With staging
able to read and write in one cycle (a simulation-only change) the same run
took 4,450 cycles, so the two dispatch contexts and the feed register were
not the limit. Counting a context free a cycle early gave 4,695 cycles and a
66-bit hold for one flit 4,683, too close to the bound of 4,704.

The capture unit now has a held line register (512 bits, tag and valid,
one clock gate). A return that meets a pending dispatch read, or a line
already held, waits there and is written when no read is pending or the
next return arrives, so a dispatch read loses staging only to a second
return while a line is held. A pair with a held line is not ready. The
held valid flop runs on the free clock and is set only for a return that
writes staging. Synthesis grew by 521 flops and one gate (``make
build/dru_top/synth/dru_top.v``).

``make rate-tests RATE_LANES=N``, ``mixed_rate``, cycles for 928 tiles:

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - ``fd594fa``
     - ``cee3105`` (merged RTL)
     - allowed
   * - 10
     - 5,928
     - 5,934
     - 6,003
   * - 12
     - 4,949
     - 4,938
     - 5,013
   * - 14
     - 4,736 (listed miss)
     - 4,512
     - 4,704
   * - 16
     - 4,743 (listed miss)
     - 4,512
     - 4,704

On ``cee3105`` ``stream_rate`` took 4,297, 3,579, 3,147 and 3,177 cycles and
``fallback_rate`` 2,649, 2,450, 2,455 and 2,452 at 10, 12, 14 and 16 lanes,
all within their bounds. Six seeds of ``mixed_rate`` took 4,477 to 4,512
cycles at 16 lanes and 4,473 to 4,506 at 14 (4,718 to 4,749 and 4,715 to
4,751 before). The list of expected rate misses is now empty. ``signoff run
signoff/dru_top.toml --only lock,design,bench,coverage,mutants`` on
``cee3105`` passed: bench 16 of 16, coverage, mutants 30 of 30 with the
proven-equivalent 104 the only survivor in control logic.

Eleven top chains
-----------------

The top's scan ports are ``4 * LANES + 12`` chains wide (52 at ten lanes),
so that its core flops go on eleven chains. The stitch at run P31's global
placement gives chains 40 to 50 of 1,456 or 1,457 flops (16,022 core flops)
and the fabric chain 51 of 431, against the lanes' longest of 1,494 (run
P30: nine chains of 1,722 or 1,723). ``make check-floorplan`` now requires
``4 * LANES + 12`` chains with the fabric chain last and no top chain longer
than the lane's longest, traced in the lane's database of the same stage;
on run P30's placed top it fails on both counts, and ``make
check-floorplan-fault`` adds a top whose chain 40 is one flop too long.
The pin order file was written again: ``scan_in[51]`` to ``scan_in[0]``
from x = 32.940 um and ``scan_out`` ending at x = 52.716 um on the south
edge, 263 pins there, no other pin moved.

Clock gates on free-running registers
-------------------------------------

Run P30's power check put a free-running top flop at 1.3 to 1.9 uW and a
gated one at about 0.15 uW. About 1,720 flops that loaded every cycle now
sit behind 44 new gates (the top chapter, Clock gates, lists them). A
counting probe on the workload run gave each enable's share of cycles, and
the estimate from P30's figures was 1.62 mW less, about 1.45 mW after the
new clones. Synthesis: 15,932 flops, of which 2,142 free-running, where
3,868 were (gates 170 to 214).

Top clock tree
--------------

Run P30's tree stage put 690 balance buffers (4.25 mW at sign-off) where
release 1.2 had 242. The packer's new registers are spread widely, so the
clone step split their gates into clones of one to eight sinks, which run
early (22.5 ps of own delay against 37.1 ps for 16 sinks), and nearly every
leaf mixes full and small clones, so the delay could not be shared. A clone
of ``n`` sinks may now spread over 20 um times 16 / ``n``, up to 40 um, and
each early leaf of the tree builder takes a weaker buffer, down to
``BUFx2``, before the groups are balanced, as long as no group passes the
tree's latest and no pin sees more slew than the worst of its kind did. A
trial on run P30's placement (tree and global-route stages at four
threads) took 471 and 94 balance buffers against 690 and 287. In run
P31, whose netlist has 44 more gates, the tree stage took 406 and 223
(``early leaves: 135 of 162 below 374.5 ps at their median, 67 of them
resized``) and global route 310 and 112, so 1,051 in all against run
P30's 977. The power check could not run on this build.

SRAM clocks
-----------

The routed repair now also swaps the own clock buffer of an SRAM less than
10 ps ahead of its earliest source at SS, for the master that sets it 10 ps
ahead with the least move (design review C16). A trial on run P30's routed
database swapped four buffers and ``make sram-clocks`` passed at both
corners, every SRAM at least 5.6 ps ahead at FF.

The first tree stage of this run hung the four staging SRAMs on the
nearest leaf without a buffer of their own:

::

   SRAM u_capture.g_staging\[3\].u_staging.u_ram on capture_clock_leaf32, 58.2 um from its buffer
   final |  0 |  430 |  0 | +0.2% | -64.561 | -20957.277 | u_capture.g_staging[3].u_staging.u_ram/wd_in[51]

The vote that hangs an SRAM follows each input back through single-input
cells to a flop, and the staging write data now comes through the held
line's multiplexer, so no input reached a flop, and SRAMs without their own
buffer are outside the lead step. An SRAM that no single-input path
reaches is now voted by its whole fan-in cone (``5f7ddd1``). The tree stage
run again hung them on buffers of their own and set every SRAM 3.0 to 28.1
ps ahead of its sources at SS on placement estimates, and on global routes
8.6 to 41.5 ps ahead.

How the run was made
--------------------

- 00:42 to 00:59 UTC: the top through detailed placement, commit
  ``cee3105``, the lane copied from run P30's build (every lane input equal
  by content).
- 01:06: ``make signoff`` after the clock tree commits (``94c1278``, then
  ``3eb3f30`` before the top's tree stage began). The lane reran from its
  tree stage, since ``flow/cts.tcl`` changed, and its final database, LEF
  and three Liberty views came out equal to run P30's by SHA-256. The top's
  tree stage then hung the staging SRAMs without buffers (above), and the
  run was stopped in global route.
- 01:42: ``5f7ddd1``. The top's tree stage was run by hand with make's own
  command at fourteen threads (from 01:53, after a first start without the
  platform variable stopped at once) while ``make lane`` rebuilt the lane
  for the changed ``flow/cts.tcl``. The lane again came out equal to run P30's, so
  the tree stage had read the same views. Make then wrote the stage's
  stamp, the stage's files were dated after it, and ``make signoff`` went on
  from global route at 02:14. The first tree stage's files are kept beside
  the build as ``cts_first`` and ``global_route_first``.

The scan order fault
--------------------

The tree stage orders each top chain again by clock leaf and moves the
chain's end to its new last flop. It walked back from the ``scan_out``
port through buffers to the buffer whose input is the old last flop's
output and moved that buffer's input. In this build the old last flop of
one chain, row 0's ``line_tops[51]``, drove the path to its port through
``wire15927``, a placement buffer that also fed the L2 write data
multiplexer, so the move took ``l2_wr_data[219]`` and the skid register
behind it to the new last flop. The cone read back from the detailed
placement, tree and final databases shows the change at the tree stage in
both of its runs:

::

   detail_place  wire15927 BUFx12f_ASAP7_75t_R A=_07085_  (g_row[0].u_row.u_packer.line_tops[51])
   cts           wire15927 BUFx12f_ASAP7_75t_R A=_08317_  (g_row[0].u_row.u_packer.g_slot[2].residuals_high[70])

The end now moves at the first buffer from the port whose input net also
feeds other pins, so a buffer of the last flop's logic stays, and the step
records the driver of every logic pin (scan inputs left out, seen through
buffers) before it and fails if one has changed after it (``0d47917``). On
run P31's placed database the old end logic with that check stops on
``_57391_/B2`` (``line_tops[51]`` to ``header[391]``), and the new logic
passes it over all 12 chains. Run P30's equivalence passed, since no
chain end there shared a buffer with logic.

Open after this run
-------------------

- Hold at FF: 18 endpoints miss by up to 13.9 ps, most of them scan
  inputs of row 1's packer flops (``residuals_high[83]`` to
  ``residuals_low[82]/SI``: launch clock 262.5 ps, capture 333.8 ps). The
  routed repair's own reading was +5.0 ps after 25 hold buffers, so the
  final extraction differs from it there. Not analysed further.
- Register clock slew at TT: 76.7 ps at ``u_regs.u_ahb.write_word[6]/CLK``,
  18 pins over 60 ps. The tree stage's wider clones and weaker leaves were
  judged on placement estimates only; this is the first routed build with
  them.
- The RTL check: 974 of 16,414 registers' next states differ from the
  RTL. Its list of points (``rtl/points.txt`` in the sign-off folder) has
  2 that differ (the scan order fault's two) and 972 unmatched, of which
  512 are the held line's ``u_capture.hold_data`` and 8 its ``hold_tag``,
  256 the lanes' ``feed_in_data`` and the rest dispatch and metadata
  registers that the held line feeds, and 46 unmatched inputs of the four
  staging SRAMs (address, enables). 27 RTL registers
  (``g_row[0].g_lane[0].feed_in_kind[0]``, ``u_dispatch.push_lane[2:0]``
  and more) have no partner among 20 unnamed netlist flops (``_83741_``
  and more, already unnamed in the synthesized netlist). The function
  groups on the RTL and the gate-level runs on the synthesized netlist
  pass. The held line is the first suspect; nothing here shows whether the
  check or the netlist is at fault.
- Power, IR and the SRAM, skew and chain figures of a signed-off top with
  these mends: none yet.


Not run
-------

- ``signoff run --release``, ``make handoff``, ``make scan-length-fault``,
  ``make sram-clocks-fault`` and ``make overlap-fault`` on this build.
- The cause of the hold, slew, SRAM clock and RTL check misses: each is
  listed above with what was read, and none was traced further.
- A layout with the mended scan order. The next layout starts at the
  top's tree stage, since ``flow/scan_reorder.tcl`` is an input of that
  stage and of no lane stage.
- Run P31 is not an empty-build clean checkout: its lane and the top's
  placement were taken from earlier parts of the same clone, and its tree
  stage was run by hand with make's command (above).
