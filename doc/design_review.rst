Kaikoura-DRU design review
==========================

The plan was reviewed against the requirements before design work. Concrete
cases were taken through it step by step and its budgets recomputed, and only
faults that a failing case shows are listed. A second review of the plan
added five more cases. Each fix is now part of the *Kaikoura-DRU specification* or of the
*Kaikoura-DRU interface specification*, and each row names the testbench run
or check that covers it.

A finding is rated high when the plan as written would give wrong data,
lose a command, deadlock, or need a unit far larger than planned. It is
rated medium when a size, rate or timing budget misses its plan by a margin
that the floorplan, the budget or a local change of structure can recover.

Top testbench runs are ``formats``, ``random``, ``uncompressed``, ``ecc``,
``core_reset``, ``fabric_reset``, ``config``, ``order``, ``errors`` and
``workload``. Lane testbench runs are ``directed``, ``random``, ``stall``
and ``throughput``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - An uncompressed source tile (24 flits, 6,144 bits) was streamed into a
       lane that had one free 1,024-bit slot and no backpressure, while its
       other tile could still run for 64 cycles. Room for two whole tiles
       would cost 12,288 flops a lane.
     - high
     - Slots stay at 1,024 bits. An uncompressed source goes as eight pieces
       of three flits, one slot a piece, against slot-freed credits on the
       return sideband. Its rate is stated separately.
     - top ``uncompressed`` and ``random``, lane ``directed`` and ``stall``
   * - R2
     - A plane with anchor 0xFFFFFF.00 and ``DX`` = +0.5 is kept for pixel
       (0, 0) with residual -4 (samples clamp to 16,777,215 against 16,777,219
       at the centre), but its re-anchored value does not fit unsigned 24.8.
       Anchor 0 with ``DX`` = -2.0 and ``DY`` = +1.0 re-anchors to -8.0.
     - high
     - Metadata keeps the source planes unchanged, five words a tile. The
       packer re-anchors into a signed 26.8 anchor of 34 bits.
     - top ``formats`` (both ends of the anchor range, largest slopes), lane
       ``directed``
   * - R3
     - A read with tag 5 is outstanding when ``core_rst_n`` is asserted.
       After the reset, entry 5 belongs to a new tile, and the stale return
       lands in it, so a wrong tile is written and the right one is lost.
     - high
     - The L2 channels are reset together with ``core_rst_n``, which is part
       of the interface contract. A return for an entry that awaits no data
       is dropped and logged.
     - top ``core_reset`` and ``ecc``
   * - R4
     - In the cycle where reset is first sampled, ``l2_rret_ready`` and
       ``cmd_ready`` are still 1 from their flops, and logic in reset takes a
       transfer. Gating them with the raw reset misses the 578 ps and 445 ps
       budgets, and a one-cycle reset cannot reach lanes 400 um away.
     - high
     - Staged reset: port flops from the raw input, the top from a
       registered copy, each lane from one more flop. Ports reopen after the
       last copy is released, and the interface specification states what
       happens at the edge where reset is first sampled.
     - top ``core_reset`` and ``fabric_reset`` with the assertion on ready
       and valid during reset, four-state simulation after reset
   * - R5
     - A packer slot held from dispatch to the last write lives about 97
       cycles. At one tile in 6 cycles that is 16 to 24 slots of 640 bits,
       10,000 to 15,000 flops in a top planned at 14,000 cells.
     - high
     - Lanes keep closing data in two buffers until the top grants it with a
       feed flit, and the packer has four slots.
     - top ``workload`` (L2 write throttled, all lanes finishing in the same
       cycle), lane ``stall``
   * - R6
     - Fetch allocated 2 or 16 staging entries before any header was read,
       and an uncompressed tile has no header. An uncompressed tile given two
       entries would be decoded as planes and written back as garbage.
     - high
     - Fetch first reads the source tile-status line (2 bits a tile, base in
       ``SRC_STATUS_BASE``).
     - top ``random`` (formats mixed, ranges that start and end inside a
       status line), ``formats``, ``uncompressed``
   * - R7
     - 5,000 scan flops at 0.36 um² alone take 1,823 um², so a 22,000-cell
       lane is about 3,950 um² of cells and 6,800 um² of core at 58%, 19%
       over the first cut. Four SRAM columns left about 4 um of width for the
       14,000 cells of the top.
     - medium
     - Lane about 60.48 x 112.32 um, top region about 100 um wide with logic
       beside each back-to-back pair of SRAM columns, die about
       515 x 235 um.
     - first synthesis counts in the specification (Sizes after first
       synthesis), placed utilization in the floorplan check of both levels,
       routed lane utilization (65.7%, run P5) and the frozen outline for 58%
       in the specification (RTL freeze and outline)
   * - R8
     - With the stock tracks (M4 at 0.012 on 0.048 um, M6 at 0.016 on
       0.064 um), a mirrored lane needs ``Y + H`` at 0.024 modulo 0.048 and at
       0.032 modulo 0.064, which no position gives. The chain pins of row B
       would lie half a pitch off the grid of one layer.
     - medium
     - All chain pins on M4, with row B placed where the M4 tracks line up.
       Lane height a multiple of 8.64 um and width of 1.728 um.
     - pin-offset script on the placed top, both rows, seen to fail once on
       a shifted lane (``make check-floorplan-fault``), and the facing-pin
       offsets of ``make targets`` on the routed top, seen to fail on a lane
       moved by two M4 tracks (``make targets-fault``)
   * - R9
     - At 16 lanes (4.5 cycles a tile) a metadata SRAM needs 10 accesses in 9
       cycles (111%), and the return chain is full with no slot for the
       nearest lane. Header decode also read line 0 back from staging, which
       put staging at 83% rather than 67%.
     - medium
     - The interval is ``max(72 / LANES, 5.1)`` cycles, since the metadata
       SRAMs cannot be kept busy in every cycle. Line 0 is read from staging
       once, at dispatch.
     - top ``workload`` interval figure, lane ``throughput``, and the budget
       table of the specification for the chosen ``LANES``
   * - R10
     - The 888.9 ps cycle less the 578 ps input delay and 26.7 ps of
       uncertainty leaves 284 ps. After OCV and the setup of the capture flop,
       about 210 ps remain. An enable from ``l2_rret_valid`` fanned out to
       more than 500 capture flops over 220 um takes about 250 ps.
     - medium
     - Data and tag are captured at each clock edge with no enable and
       qualified by the registered valid. ``l2_rret_ready`` comes from a flop
       at its pin.
     - placed and routed timing of the ``l2_rret_`` ports at both corners in
       ``func``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R11
     - No unit wrote the destination tile status. A tile that fell back was
       written as four lines of containers while its status still said
       compressed, and a reader decoded the containers as planes.
     - high
     - ``DST_STATUS_BASE`` register. The status code of each tile is merged
       into its destination status line, which is written before
       ``cmd_done``. A line that a command covers in part is read and merged,
       and commands that share a line are serialized on it.
     - top ``formats`` (fallback codes), ``random`` (ranges inside a line,
       commands sharing a line), ``ecc`` and ``errors`` (codes kept)
   * - R12
     - Header decode wrote planes to metadata as line 0 returned, into 102
       tile slots (two macros of 256 words, five words a tile) with no
       reservation, fewer than the tiles that staging and the lanes could
       hold at once. Beat-0 returns arrive in any order, and one could
       overwrite the planes of a tile still in a lane. Holding
       ``l2_rret_ready`` low to wait would deadlock the returns that free
       slots.
     - high
     - Planes are written to metadata at dispatch from the staging read of
       line 0, and the metadata slot is reserved together with the holding
       slot.
     - top ``random`` (out-of-order returns), ``order``, ``workload`` (staging
       full)
   * - R13
     - Configuration was not tied to commands. New bases written between two
       accepted commands could apply to the later one in mid-flight, or a
       command could see a new ``SRC_BASE`` with an old ``DST_BASE``.
     - high
     - Shadow set and ``CONTROL.COMMIT``, applied only when every accepted
       command has completed. Software waits for ``STATUS.APPLIED``, and
       ``cmd_ready`` is 0 while a commit waits.
     - top ``config``, ``core_reset``
   * - R14
     - ``cmd_done`` carried no tag, and commands could complete out of order.
       Software could take the completion of a later command for an earlier
       one and reuse a destination that was still being written.
     - high
     - One ``cmd_done`` per command, in the order of acceptance.
     - top ``order``, and the ``cmd_done`` order check in all top runs
   * - R15
     - A reset of one clock domain alone during a configuration transfer
       could hand the core a partly changed set, or lose the set with no
       sign to software.
     - high
     - The payload flops have no fabric reset and change only while request
       and acknowledge are both low. After a core reset the core has no
       applied set, and ``cmd_ready`` stays 0 until software commits again.
     - top ``fabric_reset`` (reset during a commit), ``core_reset``

Review of the core clock split
------------------------------

The core clock split of the floorplan chapter (Core clock budget) was reviewed
before run P11 built it, against the tree stage of the new lane and the
routed and extracted databases of run P10. The same rating applies, with a
limit of the requirements in place of wrong data.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The lane's tree stage with cloned gates puts its latest flop at 221.3
       ps against 256.0 ps without them, about 35 ps less, where the split
       took 100 ps less. At the routed lane's ratio it comes to about 232 ps
       against the 170 ps budgeted, so the lanes' latest flop would reach
       about 602 ps, over 595 ps.
     - high
     - The spine is routed on M6 and M7, which put the lane pins at 313 ps
       against 350 ps on the global routes of run P10. The split is stated
       again from the routed lane of run P11.
     - run P12 lane view (``max_clock_tree_path``), top tree stage
       (``clock_balance.rpt``), ``make flat-timing`` insertion and skew
   * - C2
     - The alignment of the top's registers to the lanes added the lane
       view's insertion without derate (226.6 ps) to pin arrivals with the
       late derate, so the top was aligned about 11 ps early (run P10).
     - medium
     - The view's insertion takes the late derate of 1.05 before it is added.
     - run P12 top tree stage against ``make flat-timing``
   * - C3
     - The capture flop ``capture_data[491]`` arrives 20.9 ps before the
       port budgets' mean at SS and 1.6 ps after it at FF. Its leaf wire
       takes 23 ps at SS and 25 ps at FF, so it cannot be balanced at both
       corners, and the hold buffers that FF needs take 182 ps at SS.
     - high
     - The capture flops get a comb of their own (a leaf buffer for every 16
       flops beside them, a branch buffer for every eight leaves), built of
       cells like the rest of the register tree.
     - run P12 sign-off ``setup/func/SS`` and ``hold/func/FF`` on the
       ``l2_rret_`` ports
   * - C4
     - The spine is mostly wire (FF to SS 0.76) and the register trees mostly
       cells (0.61 to 0.63), so the top's registers, aligned at SS, come
       about 50 ps ahead of the lane flops at FF. The feed register into B0
       holds at -12.2 ps with the lane views and -24.3 ps flat (run P10).
     - medium
     - Hold into the lanes is repaired with 10 ps more uncertainty at the
       tree, global-route and routed repair stages.
     - run P12 sign-off ``hold/func/FF``, ``make flat-timing`` hold
   * - C5
     - An SRAM hung on a leaf net gets that leaf's wire to its pin (24.7 ps
       at SS, 23.4 ps at FF for ``g_holding[0]``), so it still trails its
       write-data flops and holds at about +3 ps at best.
     - medium
     - Each SRAM gets a buffer of the leaf's kind beside its pin, fed from
       the leaf's parent, and is balanced with the other leaf groups, so it
       ends within the balance window of its source flops' group. Left out
       of the balance, the staging SRAMs stayed early against the flops that
       drive their address, and a trial of the tree stage on run P10's
       database started its setup repair at -186 ps on a staging SRAM's
       address against -108 ps in run P10.
     - run P12 sign-off ``hold/func/FF`` at ``u_ram/wd_in``

Run P11's top was lost with its machine during its tree stage, so run P12,
which rebuilt both levels from an empty build on the same flow, covers these
cases:

- C1: the lane view gives 190.4 ps of insertion (237.9 ps in run P10); the
  top's tree stage puts the lane pins at 352.7 to 358.0 ps and the lanes'
  latest flops at 543.1 to 548.4 ps; ``make flat-timing`` reads the core
  domain's sinks at 467.8 to 523.6 ps at SS (limits 595 and 100 ps).
- C2: the alignment at the tree stage read the top at 571.8 ps and the
  lanes' latest flops at 548.4 ps, and the flat run finds no sink after
  523.6 ps and hops within 5.3 ps of the abstract run.
- C3: sign-off setup at SS is +4.8 ps on the read-return capture paths, and
  hold at FF passes on them (the top's worst hold is +4.2 ps, elsewhere).
- C4: sign-off hold at FF is +4.2 ps, and the flat run's hold at FF is
  +1.4 ps; no hold miss into lane B0 remains.
- C5: sign-off hold at FF passes at every SRAM pin; the tree stage hung each
  SRAM on a buffer from the parent of the leaf that clocks 16 to 20 of its
  input flops.

Review of the release 1.2 clock structure
-----------------------------------------

The top's clock structure of release 1.2 (the floorplan chapter, Clock
structure) was reviewed by itself: clock gates clustered like the registers
under BUFx8 leaves, balance delay shared ahead of tree buffers, and the top's
groups raised to the 75th percentile within 16 ps. The review worked its
cases on trial tree-stage and global-route databases of run P20, built on
release 1.1's placement, with placement estimates of the wires, against run
P18's databases.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C6
     - The capture comb was raised like any group, while the port-register
       mean that the read-return budget counts from fell with the lower
       target. Against that mean the comb moved from -58.8 to -36.6 ps at SS
       and from +43.3 to +55.9 ps at FF, its input took a sixth hold buffer
       (about 33 ps at SS, 13 ps at FF), and setup on
       ``l2_rret_data[454]`` fell to -4.1 ps on global routes.
     - high
     - The comb is aimed 20 ps earlier than the balance target. On the next
       trial global route no capture path is among the worst (above +13
       ps), and the worst path is +3.0 ps on ``l2_wr_ready``.
     - run P21 sign-off ``setup/func/SS`` and ``hold/func/FF`` on
       ``capture_data``
   * - C7
     - Each SRAM is hung by a vote of its input flops, which the write data
       wins, while address and enable come from gated packer flops. At FF a
       holding SRAM's clock came 32 to 40 ps after its sources and its input
       hold read +2.6 ps (+13.5 ps in run P18). The same fault was present
       in release 1.1.
     - medium
     - None in this release. Hold repair mends the SRAM inputs at placement
       (40 ps margin), at global route and on the routed database, and
       sign-off times every SRAM pin at FF. Hanging each SRAM no later than
       its earliest source is left for a later release.
     - run P21 sign-off ``hold/func/FF`` at the SRAM pins
   * - C8
     - No stage repairs hold in scan shift. The fabric reference of the
       shift constraints sits about 7 ps earlier than in func, and
       ``ahb_haddr[7]`` to ``write_word[5]`` held at -3.2 ps in shift
       against +3.6 ps in func. Run P18 passed it with one more hold buffer
       by chance.
     - medium
     - Hold into the fabric registers is repaired with 10 ps more
       uncertainty at the tree, global-route and routed repair stages.
     - run P21 sign-off ``hold/shift/FF``
   * - C9
     - The settings gave the gate leaves about 30 ps of slew. Measured at
       the gate clones' clock pins it is 65.0 ps on average and 79.1 ps at
       most at SS.
     - low
     - The settings now give the measured slew at the register clock pins
       (within 43.6 ps at SS on the trial global route, 54.5 ps in run P18);
       sign-off bounds it at 60 ps at TT.
     - run P21 sign-off ``slew/func/TT``
   * - C10
     - The notes said that the saving came from sharing. Sharing took place
       only in the capture comb, and 256 clones still had a buffer of their
       own.
     - low
     - The floorplan notes say that most of the saving comes from the target
       and the gate clusters.
     - this document
   * - C11
     - Figures were cited to a run with no record.
     - low
     - The trials are recorded as run P20.
     - ``runs/p20_clock_power.rst``

Cases that held on the same databases: gate and register groups within 4 ps
of each other at SS and FF; FF to SS ratios of 0.676 (gated groups), 0.685
(ungated), 0.675 (capture comb), 0.688 (SRAMs) and 0.681 (lane flops), with
the lane pins at 0.748 as before; the latest sink 551.6 ps at SS and domain
skew 70.0 ps at SS and 74.4 ps at FF; hold on the chain hops at FF of 15.95
ps (top to lane) and 18.46 ps (lane to top), against 17.61 and 26.94 ps in
run P18; core hold in shift at FF +5.16 ps; and no shared delay ahead of a
buffer that also feeds the lane spine.

Run P21, the first clean build of this structure, covers these cases at
sign-off: C6, no read-return capture path is among the four endpoints that
miss setup at SS, and the capture path ``l2_rret_data[454]`` is the worst at
TT (+98.7 ps) and FF (+141.5 ps); C7, hold at FF is +5.3 ps at the row-0
metadata SRAM's input, the worst SRAM pin; C8, hold in shift at FF is +5.1
ps, on a core path, and no fabric path is the worst; C9, register clock
slew at TT is 38.0 ps at most against 60 ps (44.1 ps in run P18). The same
build misses setup by 5.0 ps at four enables of the L2 write data gates,
which the review had not named (``runs/p21_release_build.rst``).

Review of the release 1.3 scan and SRAM clock plan
--------------------------------------------------

Release 1.3 puts the top's 13,017 core flops on nine chains of 1,446 or
1,447 in vertical strips, adds twelve scan pins on the south edge, and lets
each SRAM's clock buffer climb the register tree until the SRAM is clocked
ahead of the flops that feed it. The plan stands in the specification
(Scan), the integration notes (Test) and the floorplan chapter (Pins, Clock
structure and Scan). The cases below come from the floorplan, global
placement and tree stage of the trial build of run P24, set against the same
stages of a rebuild of release 1.2, with placement estimates of the wires in
the project's own timing sessions. Shift timing
was read with ``scan_en`` released after the shift constraints were read,
because with it held at 1 the clock does not propagate through the clock
gates in these sessions (9,726 of 13,468 register clock pins had no arrival).
The trial's global route did not complete, so no case below rests on it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C12
     - The floor of 15 ps under the earliest core register is checked only
       on a climb for hold, not on the climb for the 5 ps lead, and one
       level of the tree took 15 to 72 ps off an SRAM's clock. The row-0
       holding SRAM went from 0.7 ps after its earliest source to 32.6 ps
       ahead in one climb, and four SRAMs ended 0.1 to 9.9 ps under the
       floor. At the end of the tree stage the top's earliest core sink is
       the row-0 holding SRAM at 446.5 ps at SS, 16.8 ps before the earliest
       register (463.3 ps) and 98.4 ps before the latest (544.9 ps). The
       release 1.2 rebuild's tree stage spans 61.0 ps and its routed build
       78.4 ps (run P23). Should routing add the same 17.4 ps, the trial
       comes to about 116 ps against the 100 ps limit.
     - high
     - The floor and the climb for hold are gone. An SRAM that a climb
       leaves more than a balance step (20 ps) ahead now takes delay buffers
       in front of its pin, so each SRAM ends 5 to 25 ps ahead of its
       earliest source and no further below the registers than its sources
       are. On the trial tree stage, nine SRAMs ended 6.1 to 22.0 ps ahead
       (placement estimates at SS). Run P25 still failed the skew (115.2
       ps). Second attempt: a floor at the domain's latest sink less 85 ps,
       under which no SRAM is set and no top register stays, and the step
       run again on global routes (flow/sram_lead.tcl). On run P28's global
       routes the span was 79.4 ps, but from there to the extraction the
       register trees came up to 24 ps earlier and the lanes 13 ps later,
       and the skew is 113.6 ps. Third attempt: the routed repair sets the
       SRAMs once more on its extraction, by clock buffer size and
       threshold voltage. Run P30 meets the skew at 91.0 ps at SS and 83.7
       ps at FF, but staging SRAM 3 ends 10.8 ps after its sources at SS.
       Fourth attempt: the routed repair raises the registers that feed an
       SRAM to 30 ps above the floor before the SRAMs are set, and mends
       the hold endpoints that its repair leaves short. Run P36 sets every
       SRAM ahead of its sources, by at least 4.8 ps at SS and 6.2 ps at
       FF, with the skew at 94.2 ps at SS and 99.8 ps at FF.
     - trial tree stage of run P24 (``SRAM clock round`` lines), runs P25
       and P28 ``make flat-timing`` skew at SS and FF (FAIL at SS, 115.2
       and 113.6 ps), run P30 (PASS, 91.0 ps) and ``make sram-clocks``
       (FAIL on runs P30 to P33, PASS on run P36)
   * - C13
     - A climbed SRAM buffer hangs its long input wire on an upper tree net
       after balancing. Both metadata SRAMs climbed onto
       ``clknet_2_2_0_core_clk``, driven from (44, 148) um, with their
       buffers at y = 43 and 235 um. That net's slew went from 24.4 to 77.5
       ps at SS, and the registers below ``clkbuf_3_4__f_core_clk`` came
       about 27 ps later at SS and 15 ps at FF
       (``u_dispatch.image_high[216]`` at 542.7 against 515.7 ps). Its scan
       hop holds at -19.2 ps at FF, against -4.5 ps with the two SRAMs back
       on their first net. With all six climbed SRAMs back, the latest
       register moves from 544.9 to 519.6 ps at SS, and the scan inputs
       under 0 ps at FF fall from 44 to 22 (5 on the release 1.2 rebuild).
       The row-1 holding SRAM, whose climb stopped 20.9 ps ahead of its
       earliest source, ends the stage 22.2 ps after it, and no SRAM is
       checked again after the last round.
     - medium
     - A climb hangs a tap buffer beside the driver of the net it climbs
       to, which drives the wire to the SRAM's own buffer, and is taken only
       where the level gains more than the tap costs. After the last round
       every SRAM is measured again (``SRAM clock set`` lines). The stage
       does not fail on a late SRAM; ``make sram-clocks`` does, on the
       final database.
     - trial tree stage of run P24, and on run P25 ``make sram-clocks``
       and sign-off ``hold/shift/FF`` and ``hold/func/FF``
   * - C14
     - The staging SRAMs hang on the capture comb's branches. Before setup
       repair their inputs had -8.2 to 58.2 ps of setup at SS, and one level
       up took setup to 10.4, -50.6, -11.2 and -76.7 ps for staging SRAMs 0
       to 3, under the 15 ps margin, so every climb was undone. All four end
       20.0 to 35.2 ps after their earliest source at SS and 10.0 to 33.3 ps
       at FF. The -30 ps setup floor that the flow has taken since the trial
       lets staging SRAMs 0 and 2 climb, but not 1 and 3.
     - medium
     - With the SRAM pins out of the balance groups (C15) the staging SRAMs
       start 74 to 113 ps ahead instead, and take three to five delay
       buffers. Staging SRAMs 0 to 2 ended 7.7 to 9.2 ps ahead on the trial
       tree stage, with -49.1 to 6.1 ps of input setup on placement
       estimates before setup repair. Staging SRAM 3 ended 42.1 ps after
       its earliest source, a capture flop under the same comb: a climb to
       the comb's trunk made it later, and the comb has no level above.
       On run P28, with the step run again on global routes, all four
       staging SRAMs end ahead of their earliest source on the extraction
       (3.7 to 30.7 ps at SS, 3.6 to 17.7 ps at FF) with no hold buffer on
       their inputs.
     - runs P25 and P28 ``make sram-clocks`` (the table of all ten SRAMs at
       SS and FF), sign-off ``hold/func/FF`` at the staging SRAM pins
   * - C15
     - The trial's balance groups still held the SRAM clock pins. At the
       global-route stage the early groups are raised to the 75th
       percentile, 510.8 ps at SS on the trial's tree stage, which would put
       3, 3, 2, 2, 0, 3, 1, 0, 0 and 1 delay buffers of 20 ps ahead of the
       ten SRAM buffers and undo the climb (the flow's own arithmetic on
       placement estimates).
     - medium
     - The SRAM clock pins are now left out of the balance groups. A
       rebalance run with that flow on the trial's tree stage put no buffer
       ahead of an SRAM buffer, and since it raised the sources, the climbed
       SRAMs that stayed ahead led by 31.9 to 49.4 ps at SS, which C12 must
       allow for.
     - run P25 global-route ``clock_balance.rpt`` and ``make sram-clocks``

Cases that held on the same databases:

- Pins. The south edge holds 259 pins from x = 2.412 to 51.948 um at 0.192
  um, four M5 tracks each, about 50 um of its 516.672 um. The twelve new
  pins are the only additions. The 88 old scan pins moved east by 1.152 um
  (``scan_in``) or 2.304 um (``scan_out``), and no other pin, lane or SRAM
  moved.
- Shift hold at FF. The top's scan-in hops hold at -0.5 to 31.7 ps (-1.7 to
  22.8 ps on the release 1.2 rebuild) and the scan-out hops at 51.2 to 140.9
  ps, the lane chains' port hops at 71.5 ps or more. The fabric chain stays
  on its own clock with no hop to the core clock. Its worst hop is -6.3 ps
  (+14.8 ps before), left by a tree-stage hold repair that ended with
  violations on both builds, for the later repair stages as in C8.
- ``scan_en``. Global placement builds the same tree of 576, 25 and 2
  buffers as release 1.2. Its sinks are the flops and clock gates, so the
  chain count does not change it.
- Chain wire. The strips are 18.1, 33.0, 10.6, 8.6, 8.8, 28.4, 17.2, 10.9 and
  12.4 um wide. The top's core chains need 34.2 mm of flop-to-flop wire
  against 87.4 mm for the three release 1.2 chains. The longest hop is 80.3
  um, across the staging pair, and the longest run from a scan pin to its
  chain's first flop is 130.3 um, to the east strips. Both are under the
  200 um that electrical repair cuts.
- SRAM hold. No hold buffer stands on an SRAM input at the tree stage (68 on
  the release 1.2 rebuild), the worst SRAM input holds at 9.7 ps at FF, and
  detailed placement added one hold buffer against 307. Paths launched by an
  SRAM keep their hold with the 60 ps ideal lead, since the SRAM's read takes
  196 ps at the early derate. The leads shrink with the tree from SS to FF
  (31.9 to 20.8 ps at the row-0 holding SRAM, 14.0 to 3.9 ps at the row-0
  metadata SRAM) while the SRAM's 50 ps hold stays the same, so the climb,
  which reads its lead at SS, leaves FF the smaller margin.
- Chain hops. The lane clock pins arrive at 350.2 to 355.7 ps at SS and 261.2
  to 267.0 ps at FF (350.3 to 355.8 and 261.3 to 267.1 ps before). The
  lane-to-lane hops are unchanged (hold 78.0 ps at FF, setup 228.0 ps at
  SS), and the top-to-lane and lane-to-top hops hold at 23.7 and 9.0 ps at
  FF (36.8 and 3.5 ps before).

Review of the held return, the 52-chain top and the top's clock power
---------------------------------------------------------------------

The top gained a held line return in the read-return capture, so that
dispatch reads no longer lose the staging port to random-latency returns;
scan ports of ``4 * LANES + 12`` chains, so that the top's eleven core
chains are no longer than a lane chain; clock gates on about 1,720
formerly free-running flops; a clock tree step that spreads small gate
clones wider and weakens early leaves ahead of balancing; and a routed step
that swaps the clock buffer of an SRAM that is too close to its sources.
The review read the requirements, the architecture plan and the plan
documents with these changes, and no RTL or script. The cases it raised
were then checked against the RTL and the flow.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C16
     - The routed floor counts the lanes' latest flop as pin arrival plus
       the view's insertion. In run P18 that sum was 523.2 ps where the
       flat run's latest sink was a lane flop at 529.9 ps. An SRAM set just
       above a floor of 95 ps would then span at least 101.7 ps against the
       100 ps limit, and the routed lead step as first written moved a late
       SRAM to the earliest master above the floor (row 1's holding SRAM 0
       to 425.5 ps against a floor of 426.1 ps in a trial on run P30's
       routed database).
     - high
     - The lead step now takes the master that sets the SRAM 10 ps ahead of
       its earliest source with the least move, and the earliest above the
       floor only where none reaches the lead. In the same trial the four
       swapped SRAMs ended 12.4 to 15.6 ps ahead at SS and at least 5.6 ps
       ahead at FF, and 7.6 ps or more above the floor. The floor's room
       stays at 95 ps. In run P30 the routed floor's latest sink was 521.1
       ps and the flat run's 518.5 ps, so there the view did not understate
       the lanes.
     - ``make flat-timing`` on run P31 (skew 91.1 ps at SS, 88.1 ps at FF).
       ``make sram-clocks`` on run P31 fails: both metadata SRAMs end 3.5
       and 13.4 ps after their earliest source at SS on the final
       extraction, where the step had set them 6.9 and 10.6 ps ahead
   * - C17
     - The plan let any return enter the held line. A dropped return with
       the tag of an entry that has arrived but is not yet read would be
       held and then written over it, and a held line whose valid flop sat
       behind the line's gate would never clear.
     - high
     - None needed in the RTL. The held valid flop runs on the free clock
       and is set only for a return that writes staging (an awaited source
       line or the source status line), so a dropped return or a status
       line is never written from the hold. The top chapter (SRAM use) now
       says so.
     - top bench ``ecc`` (dropped and failing returns) and the mutant run
       on the merged RTL, and sign-off's bench on run P31's netlist
   * - C18
     - The early-leaf step could weaken the capture comb, which is aimed
       20 ps ahead of the balance target, and cost about 13 ps of the
       read-return window and about 523 hold buffers.
     - medium
     - None needed. The step weakens only the tree builder's leaf buffers
       (``clkbuf_*``); the capture comb's own buffers are not among them.
     - run P31 tree stage (``early leaves: 135 of 162 below 374.5 ps``,
       the capture comb's buffers not among them)
   * - C19
     - The new gates were in no plan document. Read one way, the
       destination status address would load only on a drain event and send
       a second buffer's line to the first buffer's address, and the row's
       return data would load a flit late.
     - medium
     - The top chapter now lists every gate whose enable is not the
       register's own load. The status address is one register a buffer,
       loaded while that buffer is drained, and its request needs the drain
       of the cycle before. The return data loads with the valid that enters
       the row, and the credits stay on the free clock.
     - top bench, coverage and mutants on the merged RTL (16 of 16, 30 of
       30), sign-off's equivalence and bench on run P31's netlist
   * - C20
     - The plan still gave the chain lengths of the netlist without the
       held line (1,409 or 1,410 of 15,501 core flops).
     - low
     - The specification, floorplan chapter and integration notes give the
       stitch of run P31's global placement: 1,456 or 1,457 of 16,022.
     - ``make scan-shift`` and ``make check-floorplan`` on run P31 (PASS,
       chains 40 to 50 of 1,456 or 1,457 flops)
   * - C21
     - ``mixed_rate`` at 14 and 16 lanes was dropped from the listed misses
       without a run named.
     - low
     - ``make rate-tests`` at 10, 12, 14 and 16 lanes on commit
       ``cee3105``: ``mixed_rate`` 5,934, 4,938, 4,512 and 4,512 cycles
       against 6,003, 5,013, 4,704 and 4,704.
     - ``make rate-tests`` in CI (16 lanes)

Cases that held: the south edge holds 263 pins at 0.192 um, the four new
scan pins between the staging SRAM's halo and the metadata SRAM's; the held
line cannot overflow, since a second return always writes it out, and
``l2_rret_ready`` stays high; a wider clone of few sinks carries about the
wire of a full clone; a weakened leaf may not pass the tree's latest group,
so insertion cannot grow; and the SRAMs' read outputs keep more than 100 ps
of hold at FF at the floor, since the read takes 196 ps at the early derate.
