P25: release 1.3, top scan chains, scan chain description and SRAM clocks
=========================================================================

Release 1.3 cuts the top's own scan chains to the length of the lanes'
chains, delivers a scan chain description of each level, clocks each SRAM
ahead of the flops that feed it, and takes out the cause of DRT-1231 in the
routed repair. The lanes do not change.

Run P25 is one ``make signoff`` in a clean clone of the repository with no
``build/`` folder, beside the folder of the locked limits, so that
sign-off's lock check compared them. The lane ran on ten threads and the
top on fourteen. It started at 20:15:57 UTC on 2026-12-23 from commit
``20244ea``. At 20:46:47, while the top's global placement ran, commit
``5fda0ea`` was pulled into the clone: it changes the SRAM clock section of
``flow/cts.tcl`` (the tap buffer and the move to the earliest source's tree,
after the trial below showed the version of ``20244ea`` making two staging
SRAMs later by a climb) and the routed repair (``flow/eco_repair.tcl``). The
top's tree stage and every later stage of both levels ran on ``5fda0ea``.
The lane's stages had run on ``20244ea``; the only difference for them is
the SRAM clock section of ``flow/cts.tcl``, which does not run in the lane
(it has no SRAM), and the lane's views equal run P23's byte for byte
(below). At 21:57:52, during the top's detailed route, commit ``2293770``
was pulled too: it sets the four-state bench's chain count to the new port
width, which clean-checkout CI had found failing, and adds the table
scripts of this record. Because the lane's tree-stage stamp still held the
``flow/cts.tcl`` of ``20244ea``, the scan shift step rebuilt the lane from
its tree stage on ``2293770`` after sign-off; its views, netlist and DEF came
out byte for byte the same. The run is therefore not one ``make signoff``
from a clean checkout of a single commit, and that item of the release stays
open.

The command ran from 20:15:57 to 23:39 UTC and exited with two of its eight
steps failed (``p25/make_signoff.txt``):

- ``dru_lane`` SIGNOFF PASS, 27 checks, lock compared: setup +22.35 ps, hold
  +4.6 ps, 11.05 mW, all as run P23.
- ``dru_top`` SIGNOFF PASS, 29 checks, lock compared: setup +8.8 ps at SS
  (``cfg_pitch[5]``), hold +2.6 ps at FF (``wd_in[99]`` of staging SRAM 3),
  207.00 mW at TT (183.43 mW macros, 23.57 mW own, 9.83 mW clock), 6.42
  cycles a tile.
- Scan shift, four-state, targets (lane 57.05%, SLVT 2.20% and 4.95%, hold
  buffers 3.75% and 1.88%) and the IR split (0.342% + 1.176%) passed.
- Flat timing FAILED on the core domain's skew: 115.2 ps against 100 ps,
  from 406.9 ps at the row-1 holding SRAM 0 to 522.1 ps at a lane flop
  (``p25/flat_timing.txt``). Hops (within 4.1 ps), flat setup (+8.8 ps) and
  hold (+18.0 ps at SS) passed. The SRAMs that the step set ahead came
  further ahead after routing than on placement estimates (28.2 ps at that
  SRAM), and they are now the domain's earliest sinks; design review C12
  named the risk.
- ``make sram-clocks`` FAILED: five SRAMs at SS and three at FF are still
  clocked after their earliest source (below).

``signoff run --release`` passed at ``dru_lane`` (28 checks,
``p25/release_dru_lane.txt``). After the make command, ``signoff run --release`` on the same build gave SIGNOFF PASS at ``dru_top`` (30 checks, ``p25/release_dru_top.txt``).

Trial P24
---------

Run P24 is the trial of the new design in the working build, through the
tree stage: the top's synthesis, floorplan, global placement and detailed
placement of commit ``d7df3cc`` with the scan plan, and tree stages of each
SRAM clock version in a scratch folder, eight threads, placement estimates.
Its figures are on placement estimates and judge the SRAM step alone.

Scan chains
-----------

The top's core flops now take nine chains after the lanes' 40, and its
fabric flops the last (``4 * LANES + 10`` = 50 chains). Stitching gives each
core chain a vertical strip of the top's core flops with equal flop counts
within one; where a synchronizer pair would overfill a strip, the nearest
single flop to the east takes its place. The RTL's scan ports were widened
after the freeze for the test time alone (``rtl/dru_top.sv``, commit
``b090715``). The top bench changes in its chain count only; its diff against
release 1.2 (``git diff f075491 -- tb/dru_tb.sv``) is::

   -  localparam int CHAINS = 4 * LANES + 4;
   +  localparam int CHAINS = 4 * LANES + 10;

The scan shift check now lists every chain, fails when a top chain is
longer than the lanes' longest or the top's chains of one clock differ by
more than one flop, writes each level's scan chain description from its
netlist and reads it back. On the release 1.1 build's 44-chain top (the
working build before this release) it failed with::

   chain 40 (core_clk): 4340 flops, longer than the lanes' longest chain (1494 flops)
   chain 41 (core_clk): 4338 flops, longer than the lanes' longest chain (1494 flops)
   chain 42 (core_clk): 4339 flops, longer than the lanes' longest chain (1494 flops)
   3 core_clk chains of 4338 to 4340 flops, more than one flop apart
   scan shift FAIL (dru_top): 4 problems

In run P25 the scan shift passed on both final netlists: the lane's four
chains of 1,493 to 1,494 flops, and the top's 50 chains, nine core chains of
1,446 or 1,447 flops and the fabric chain of 431, each shifting through in
as many cycles as it has flops; both descriptions agreed with their
netlists. ``make scan-length-fault`` and ``make scan-description-fault`` were
not run on this build.

SRAM clocks
-----------

Up to release 1.2 each SRAM hung on a buffer from the parent of the leaf
that clocks most of its input flops (the vote), and balancing then raised it
with the register groups. ``make sram-clocks`` measures each SRAM's clock
arrival against the earliest and latest clock of the flops in the fan-in of
its address, enable and write-data pins (late arrival at the pins, as the
flow's balancing reads it), its worst input hold and setup, and the repair
buffers in that fan-in, at SS and FF on the final database and its
extraction.

Now the SRAM pins are out of the balance groups, and after balancing each
SRAM is set 5 to 25 ps ahead of its earliest source on placement estimates:
a late SRAM climbs the tree with a tap buffer beside the new net's driver,
an early one takes delay buffers in front of its pin as far as its hold at
FF allows. Detailed placement's hold repair sees the SRAM clock pins 60 ps
early on its ideal clocks, in place of 40 ps of extra hold uncertainty that
put hold buffers on the SRAM inputs before any tree existed.

The trial showed these faults of the first versions, each fixed before run
P25's tree stage: a climb could pass the skew floor, and a climbed SRAM
buffer's long input wire on an upper tree net raised its slew from 24 to 78
ps (design review C12, C13); with the SRAM pins out of the balance groups,
the staging SRAMs under the early capture comb came 74 to 113 ps ahead with
-65 to -108 ps of input setup, which the delay step now takes back; the
resizer stopped with EST-0104 on a delay buffer inserted after a database
move in the same round; and moving the SRAM's own buffer to the new net's
driver left it a wire of up to 200 um and staging SRAM 1 at 479.7 ps
against 334.4 ps before.

The table ``p25/sram_clocks.txt`` (generated by ``runs/sram_table.py``)
gives all ten SRAMs of the release 1.2 rebuild (P23's design) and of run
P25. The hold repair buffers on SRAM inputs fell from 20, 134, 58, 14, 27,
58, 41, 0, 0 and 27 to 0 for eight SRAMs, 13 for staging SRAM 0 and 120 for
staging SRAM 3. Worst SRAM input hold at FF is +6.5 ps (staging 0) and +2.6
ps (staging 3, the block's worst hold). But the ordering target is met at
both corners by five SRAMs only: the placement estimates that set the SRAMs
differ from the extraction by up to 30 ps, and the staging SRAMs' earliest
source is ``dropped_tag[3]``, a control flop at 419.3 ps at SS, not a
capture flop. The step measures sources on estimates and sets the lead on
them; it is the first attempt at this target, and three more causes are in
view: the estimate error, staging SRAM 3's shallow comb, and the skew limit
that an SRAM set further ahead breaks.

Routed repair and DRT-1231
--------------------------

The router's worker windows are whole gcells, with offsets that change from
one iteration to the next, and a wire that crosses a window edge is cut
there. In the first detailed route one such cut fell inside the M2 stub of
``u_regs.payload_src_base[25]$_DFF_P_/SI``, 3 nm past the pin's last access
point, and left the far piece starting with no extension. The routed repair
reads the old wires back. When rerouted nets beside the flop put markers in
the window on the far side of the cut, the router set that window up, took
the pin in at the cut end, found none of its access points inside the
window and stopped (``FlexDRWorker::initNet_term_helper``, DRT-1231). The
first route had no marker there and never set that window up. The cause
was read in the router's source and reproduced on cut-down copies of the
release 1.2 rebuild's routed database and of run P18's, with the gcell grid
shifted so that the cut lies on a first-iteration window edge: both stopped
with DRT-1231 on their pins (the SI pin above, and run P18's scan enable
pin). Taking out the wires of the nets so cut (3 nets in the release 1.2
rebuild, 4 in run P18) cleared the stop on both copies. A changed SI net, a
member of the flop's unique instance class, a flipped or moved cell and a
neighbour's route blocking the access points were ruled out: the unchanged
copy without any repair reproduces the stop, pin access checks each point
against the class head's own shapes, and pin access itself reported every
pin with access points.

The routed repair now takes out those nets' wires with the stale ones
(``nets_cut_on_pins`` in ``flow/eco_repair.tcl``). The retry stays as the
fallback.

In run P25 the routed repair found six such nets and took them out with the
stale ones (448 nets rerouted), among them three scan enable leaf nets cut
on ``SE`` pins. Its detailed route ran to the end without DRT-1231 and
without the retry, for the first time since run P18, and the fresh tiled
rule check found 0 markers (913 at the checker's window edges)::

   nets_rerouted 448
   nets_cut_on_pins 6
   router_violations 0
   rule_check_markers 0
   rule_check_edge_markers 913

The release 1.2 rebuild, run at the same time from ``f075491`` (below),
stopped once more on DRT-1231 at ``u_regs.payload_src_base[25]$_DFF_P_/SI``
in its third iteration, as runs P21 to P23 had, and its retry routed clean.
Run P25's top is restitched and its routes differ, so its clean route alone
does not show the fix; the cut-down copies above do.

Against release 1.2
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (P23)
     - release 1.3 build (P25)
   * - top chains (own), longest, shift cycles
     - 3 core of 4,338 to 4,340, fabric 431; 4,340
     - 9 core of 1,446 or 1,447, fabric 431; 1,494
   * - scan pins (``scan_in``, ``scan_out``, ``scan_en``)
     - 89, south edge to x = 49.644 um
     - 101, south edge to x = 51.948 um
   * - top cells (final stage)
     - 57,379
     - 56,946
   * - top power, own, clock (TT)
     - 206.52, 23.12, 9.30 mW
     - 207.00, 23.57, 9.83 mW
   * - lane power, clock
     - 11.05, 3.23 mW
     - 11.05, 3.23 mW (same views)
   * - core insertion at SS (flat), skew
     - 440.7 to 519.2 ps, 78.4 ps
     - 406.9 to 522.1 ps, 115.2 ps (limit 100 ps, FAIL)
   * - top setup at SS, hold at FF (sign-off)
     - +9.8 ps, +5.1 ps
     - +8.8 ps, +2.6 ps
   * - SRAMs after their earliest source (SS, FF)
     - 10, 10
     - 5, 3

Worst slack at each corner in both modes is ``p25/corner_slacks.txt``
(generated by ``runs/corner_slacks.py`` from sign-off's timing tables; the
release 1.2 column is a sign-off timing run on the rebuild of ``f075491``,
whose setup and hold equal run P23's). Slacks that moved by more than 2 ps:

- hold at FF, both modes, +5.1 to +2.6 ps: staging SRAM 3's write data, the
  SRAM that a climb made later and that its hold repair holds at 120
  buffers. Margin is given away here, against the release's rule.
- hold at SS, both modes, +15.1 to +18.0 ps, and at TT +10.0 to +12.1 ps:
  the worst paths moved to other scan inputs and a skid register as the SRAM
  input paths lost their hold buffers.
- shift setup at SS, +3,801.3 to +3,797.5 ps: an AHB read-data register,
  against a 10 ns shift period.

Power by part against release 1.1 is ``p25/power_parts.txt`` (generated by
``runs/power_parts.py``); the top's clock network rose from 9.30 to 9.83 mW
with the SRAM taps and delay buffers and the longer scan enable wiring of
nine strips, within its 11.0 mW target.

Not run
-------

- ``make handoff``, ``make check-floorplan``, ``make overlap-fault``, ``make
  scan-length-fault``, ``make scan-description-fault`` and ``make
  sram-clocks-fault`` on this build.
- A second build of the same commit, and any other machine.
- The worst paths and routed pictures of this build are not committed; the
  README's pictures stay run P22's.
