Kaikoura-DRU specification
==========================

Kaikoura-DRU is the multisample depth resolve unit in the memory partition of
a desktop GPU. The GPU carries twelve of them, one beside each 32-bit GDDR6
controller, and each runs on the clock of its controller. That clock is the
18 Gb/s pin rate divided by 16, or 1.125 GHz.

At a render-target barrier the unit reads plane-compressed 8x8-pixel 4x MSAA
depth tiles from the L2 slice and evaluates all 256 samples of each tile. It
reduces the four samples of a pixel by min, max or sample 0, refits the 64
results as a single-sample compressed tile and writes the tile back together
with its destination tile status. A tile that would need a fifth plane or a
residual wider than 8 bits is written uncompressed (a fallback tile).

The block is hardened on ASAP7 and closed at the SS corner (0.63 V, 100 C) with
a core clock of 888.9 ps. It consists of a flat top with ten SRAM macros and
``LANES`` identical resolve lanes placed as hard macros. The plan was about
278,000 placed cells, 22,000 in each lane and 14,000 at the top, with twelve
lanes. After the first synthesis we set ``LANES`` to 10, as given under Sizes
after first synthesis.

What is seen at the ports and registers is defined in the *Kaikoura-DRU
interface specification*, which is the contract for the RTL, the reference
model and the testbenches. The top, the lane, the clock-domain crossings and
the floorplan are described in separate chapters, which detail what is
summarized here.

Levels and names
----------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - item
     - name
   * - top level (flat logic, ten SRAMs, lanes as hard macros)
     - ``dru_top``
   * - hardened partition, instantiated ``LANES`` times
     - ``dru_lane``
   * - control registers and clock-domain crossings
     - ``dru_regs``
   * - modes
     - ``func``, ``shift``
   * - clocks (SDC names equal port names)
     - ``core_clk`` 888.9 ps and ``fabric_clk`` 2.0 ns in ``func``, both
       10 ns in ``shift``
   * - resets (active low, synchronous to their clock)
     - ``core_rst_n``, ``fabric_rst_n``
   * - sizing parameter of ``dru_top``
     - ``LANES``, default 10, even, 10 to 16
   * - SRAM macros of the kit
     - ``fakeram_256x128`` (16.72 x 84 um), ``fakeram_256x64``
       (16.72 x 42 um)
   * - wrappers
     - ``dru_sram_256x128``, ``dru_sram_256x64``, ``dru_clock_gate`` (ICG),
       ``dru_sync`` (two-flop synchronizer)
   * - figures printed by the testbenches
     - ``FIGURE workload_cycles N``, ``FIGURE workload_tiles N`` (top),
       ``FIGURE lane_cycles_per_tile N`` (lane)

Resets are synchronous because no ASAP7 scan flop has an asynchronous reset.
The SoC reset controller delivers each reset already synchronized to its
clock. SRAMs, clock gates and synchronizers are only instantiated through the
wrappers.

Twelve lanes are planned. The lane count moves the size more than anything
else, and 10 to 16 lanes are acceptable after trial synthesis, with the
throughput scaling as given under Throughput and bandwidth.

Data flow
---------

The top sits at the west end of the block, facing the L2 slice. The lanes
stand in two rows of ``LANES / 2`` to the east of it, row A (lanes 0 to 4 at
10 lanes) and row B (lanes 5 to 9). Each row has a 256-bit feed chain that
runs from the top through the lanes of the row and a 256-bit return chain
that runs back. Both chains are registered once in each lane, and neither
carries backpressure.

Top units
~~~~~~~~~

The top has these units, in the order of the data flow:

1. **Command intake** accepts 64-bit resolve commands in order, up to four in
   progress. It checks the mode and the rectangle against ``PITCH`` and gives
   one ``cmd_done`` per command in the order of acceptance.
2. **Tile fetch** walks the rectangle of each command in raster order.
   It reads the source tile-status line first (2 bits a tile, 256 tiles a
   line) to learn the format of each tile before it allocates staging. A
   compressed tile takes a pair of staging entries, an uncompressed one eight
   pairs. Reads are issued with the staging entry as tag.
3. **Read-return capture** takes tag, data and error into flops against the
   west edge at each clock edge, with no enable, and qualifies them by the
   registered valid. One cycle later the line goes to staging (four
   256x128 macros used as one 512-bit word, 128 entries in use) or to a
   status-line register. A line that meets a dispatch read at staging waits
   in a held-line register until no dispatch read is pending or the next
   return arrives. A return whose tag is not awaited is dropped and logged.
4. **Dispatch** takes tiles in fetch order once their lines have arrived. It
   picks a lane that holds an input-slot credit, reserves a holding slot in
   the row of that lane and the metadata slot of the same number, reads the
   staging lines and launches the flits on the feed chain of the row. For a
   compressed source, the four planes from the staging read of line 0 are
   written unchanged into the metadata SRAM of the row as five 64-bit words.
   Header decode is part of this step, and line 0 is read from staging only
   once.
5. **Return collect** writes value flits into the holding slot of the tile.
   Each row has two 256x128 macros used as one 256-bit word, six entries a
   tile. Slot-freed credits come back in the return sideband. Once value flit
   5 of a tile has arrived, the lane is queued for a grant.
6. **Output packer** has three slots per row. A grant flit on the feed chain
   brings the closing data of a lane into a free slot. A compressed output
   reads the kept planes from metadata and re-anchors each at the centre of
   pixel (0, 0) into a signed 26.8 anchor of 34 bits, because the re-anchored
   value can lie outside unsigned 24.8. A fallback output reads the six
   holding entries and writes four lines of 32-bit containers. The holding
   reads run ahead of the line writes, through a queue of two entries per
   row, so the holding SRAM does not wait for the L2 write port. The holding
   slot is freed when the last line of the tile has been accepted.
7. **Destination status** keeps two 512-bit line buffers. A line that a
   command covers only in part is read before codes are merged into it, so
   the codes of other tiles are kept. The status code of each tile is merged
   as the tile is written, and the line is written after the lines of its
   tiles and before the ``cmd_done`` of its command. Commands that share a
   destination status line are serialized on it.
8. **L2 write** is one registered port, shared by the packers of both rows
   and the status write-back.
9. **Control registers** (``dru_regs``, fabric clock) hold the shadow set,
   the commit, status, the error log and the counters. A committed set
   crosses to the core by a request and acknowledge pair of ``dru_sync``
   stages and is applied only when no accepted command is in progress. Core
   status comes back to the fabric clock as a snapshot. The crossings
   chapter gives the handshakes, the effect of each reset alone on them and
   their timing exceptions.

The chains can do without backpressure because room is reserved for any flit
before it is sent:

- Lane input slots are counted by credit, two per lane after reset.
- Holding and metadata slots are reserved at dispatch, before the first flit
  of the tile leaves.
- Closing data moves only on a grant, and a grant is sent only for a free
  packer slot.

The top therefore accepts any return flit, and a lane injects a flit only
into an empty return slot. A lane stalls its pipeline while its return queue
is full or both of its closing buffers are taken.

The core reset is staged in three steps to reach the far lanes within a
cycle each. The port flops take ``core_rst_n`` directly, the logic of the top
a registered copy, and each lane a further flop at its reset pin. The ports
reopen only after the last copy has been released, as the interface
specification gives under Resets. The top chapter details the units, their
SRAM use, slot counts and queues, the reset staging and the completion
order.

Lane pipeline
~~~~~~~~~~~~~

A lane resolves one pixel per cycle in raster order, one tile at a time. Its
two input slots of 1,024 bits let the next tile, or the next piece of an
uncompressed source, load while the current one runs.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - stage
     - work
   * - E1
     - select the plane of each sample by its 2-bit index, form the sample
       positions in 1/16 pixel and the pixel centre
   * - E2
     - partial products of ``DX`` and ``DY`` by the 7-bit positions, for the
       four samples and for the centre on all four source planes
   * - E3
     - sums, round half to even, clamp to 24-bit unorm
   * - R4
     - reduce by min, max or sample 0 and keep the plane of the winning
       sample, then the residual and fit flag of each source plane
   * - F5
     - refit: choose the plane, update the output-plane set, set the sticky
       fallback flag
   * - O6
     - pack values into return flits, keep indices and residuals until the
       tile ends

The refit loop in F5 sets the one-pixel rate and must close in one cycle. All
four residuals and fit flags are computed in R4, which leaves the loop with
only the membership and positions of the set and the choice. E2 and E3 may be
split further if placed timing needs it.

Values leave as six value flits while the tile runs. When the tile ends, the
lane moves its indices, residuals and kept-plane list into one of two closing
buffers and sends them as three closing flits (one for a fallback tile) when
the top grants them. The lane chapter gives the contents of each stage, the
stall rules and the cycle counts.

Throughput and bandwidth
------------------------

The lanes set the rate. A lane needs 64 cycles for a tile, and we budget 72
cycles a tile per lane. The 8 cycles of slack cover gaps in feeding, such as
credit, grant and chain latency. With ``LANES`` lanes the block therefore
takes one tile in ``72 / LANES`` cycles, until a shared resource fills up.

The first shared resource to fill is the metadata SRAM of a row. A compressed
tile costs it five writes at dispatch and up to five reads in the packer.
Each row receives half of the tiles and needs 10 accesses in ``2T`` cycles,
which would bound the interval ``T`` at 5 cycles. The metadata SRAMs cannot
be kept busy in every cycle, though: a row's next tile can still wait for its
line 0 or for a free dispatch context while the SRAM has nothing to do.
Streams of tiles that keep four planes take 5.03 to 5.06 cycles a tile at 14
and 16 lanes (the stream runs on the RTL of commit ``a278d93``), so the bound
is 5.1 cycles, and

``T = max(72 / LANES, 5.1)`` cycles.

With 12 lanes, ``T`` is 6 cycles. At 1.125 GHz that is 187.5 million tiles or
12.0 billion pixels a second. With the 10 lanes chosen after the first
synthesis, ``T`` is 7.2 cycles by this budget, and the lane's own 64 cycles a
tile give 6.4 cycles as the best case.

Budget at 12 lanes
~~~~~~~~~~~~~~~~~~

Each row sees one tile in 12 cycles on average, because each lane takes one
tile per 72 cycles. Each resource below handles one flit, line or access
per cycle.

.. list-table::
   :header-rows: 1
   :widths: 34 42 24

   * - resource
     - per tile
     - load at ``T = 6``
   * - lane
     - 64 pixel cycles of a 72-cycle budget
     - 89%
   * - feed chain, per row
     - 4 flits (tile load)
     - 33%
   * - feed chain grants, per row
     - 1 flit
     - 8% (42% with the loads)
   * - return chain, per row
     - 9 flits for a compressed output, 7 for a fallback
     - 75%, 58%
   * - staging SRAM (four macros as one 512-bit word)
     - 2 writes, 2 reads
     - 67%
   * - holding SRAM, per row (two macros as one 256-bit word)
     - 6 writes, and 6 reads for a fallback output
     - 50%, 100%
   * - metadata SRAM, per row
     - 5 writes, up to 5 reads
     - up to 83%
   * - L2 read request and return
     - 2 lines
     - 33%
   * - L2 write
     - 2 lines for a compressed output, 4 for a fallback
     - 33%, 67%

The L2 traffic is 24 GB/s of reads and 24 to 48 GB/s of writes. The return
chain is the busiest path that the lanes share.

Status lines add one source status read and one destination status read and
write per 256 tiles when the rectangle covers whole rows of the surface. Two
cases wait for a status line write. We bound them with ``P``, the longest
latency of an isolated tile on the farthest lane (*Kaikoura-DRU interface
specification*, Latency and rate), and ``L``, the cycles from a read request
to its return, with both L2 ports ready.

- Where a command starts inside the destination status line of the previous
  command, the later tiles of that line are fetched only after the earlier
  write of the line has been accepted. The later command's first tile in the
  line is written at most ``P + L + 12`` cycles after the earlier command's
  last line. The status write follows that line by 5 cycles, the first read
  request follows the write by 5 more, and 2 cycles cover a turn of the
  write port.
- A narrow rectangle on a wide surface can change status line at each of its
  rows, at a cost of up to two reads and one write per row. Its command has
  at most two destination status lines in flight, and a third is opened only
  once the write of the first has been accepted. For rows of ``w`` tiles, up
  to 8, a run of such rows takes at most ``(P + L + 12 + 8 * (w - 1)) / 2``
  cycles a row. Each further tile of a row adds up to 8 cycles: 4 of
  dispatch, 2 for the next lane's position (4 cycles farther every two
  lanes) and 2 for its lines at the write port.

Other lane counts
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - ``T`` (cycles)
     - bound by
     - return chain
     - metadata SRAM
     - staging SRAM
   * - 10
     - 7.2
     - lanes
     - 63%
     - 69%
     - 56%
   * - 12
     - 6.0
     - lanes
     - 75%
     - 83%
     - 67%
   * - 14
     - 5.14
     - lanes
     - 88%
     - 97%
     - 78%
   * - 16
     - 5.1
     - metadata SRAM
     - 88%
     - 98%
     - 78%

At 16 lanes the lanes alone would allow 4.5 cycles, which would fill the
return chain completely and leave the nearest lane no empty slot. Tiles that
keep four planes would then ask ten metadata accesses of a row in nine
cycles, which its one SRAM cannot serve. Scaled from 6 cycles at 12 lanes,
16 lanes would give 4.5 cycles a tile; the block gives 5.1.

The packer slots must also turn round fast enough. A slot is held from its
grant until the builder picks it. At 16 lanes that takes about 27 cycles, 20
for the grant's round trip to the lane and back and 7 waiting for the
builder. Each row must finish a tile in ``2T`` cycles (10.2 at 16 lanes), so
two slots would allow only one tile in 13.5 cycles a row. Three slots allow
one in 9 cycles.

The dispatch must keep up with both rows' metadata SRAMs. It has a metadata
writer for each row, and each of its two contexts keeps line 0 of its tile,
which holds the planes, until the tile's words are written. A four-plane tile
therefore costs the dispatch its four flit cycles rather than five write
cycles, and the two rows' writes go on side by side. At each metadata SRAM
the packer's reads go first. A write that meets a read waits in a queue of
eight entries in the row, so the writes fill the cycles between the packer's
jobs, and the dispatch stops writing to a row only when its queue is full.

After the metadata SRAM, staging is the busiest resource at 14 and 16
lanes. Its 2 writes and 2 reads a tile take 78% of its cycles at ``T = 5.1``.
The line returns come at random cycles, while the two dispatch contexts share
the upper part of the slot image and must read each line within two or three
cycles to keep a flit leaving every cycle. A dispatch read therefore takes staging ahead of a
line return, and the return waits in a held-line register. A read gives way
only when a held line meets a second return, because then one of the two
lines must be written.

Fallback outputs
~~~~~~~~~~~~~~~~

A run of compressed source tiles whose outputs all fall back needs no
metadata read but costs the holding SRAM of a row 12 accesses a tile (six
writes as the values arrive and six reads by the packer). Its interval is
``max(72 / LANES, 6)`` cycles. With 12 lanes this equals the compressed rate
but leaves the holding SRAMs no idle cycle. Value writes take priority
because the return chain cannot wait. The packer reads only in the remaining
cycles, and any lost cycle lowers the rate of such a run below one tile in 6
cycles. The packer's holding reader therefore issues a read in every free
cycle, starts the next fallback tile as soon as the last read of the current
one is issued, and holds up to two entries that the line register cannot
take yet. The L2 write port is then at 67%. With ``l2_wr_ready`` 1 in two
cycles of three the write port, which takes four lines for a fallback output,
is full as well, and such a run takes about 6.2 cycles a tile at 12 to 16
lanes (6.12 to 6.22 for the bench's ``fallback_rate`` case). A run of fallback
outputs within a stream of compressed outputs adds its time to theirs, since
the two are bound by different SRAMs, so the interface's stream rule counts
6.4 cycles for each fallback output (*Kaikoura-DRU interface specification*,
Latency and rate). The throughput target is measured on compressed sources,
and the workload mixes compressed and fallback outputs as real surfaces do.

Uncompressed sources
~~~~~~~~~~~~~~~~~~~~

An uncompressed source tile is 16 lines. Its 16 staging writes and 16 staging
reads would allow one tile in 32 cycles, the L2 read return one in 16 cycles
and the feed chains one in 12.5 cycles (eight pieces of three flits and a
grant, 25 flits a row, two rows). The lanes' credits limit a run of such tiles
more. Dispatch keeps at most four uncompressed tiles in progress, each on its
own lane, and a lane takes its next piece only against the credit of a slot
that it has freed. The credit passes the return chain, the dispatch, two
staging reads and the feed chain, while the dispatch serves four such lanes,
so a lane receives a piece about every 16 to 21 cycles rather than every 8. A
tile keeps its place from its first piece to its last, seven such steps, and a
new tile takes the place only once its 16 lines have arrived. Four places then
give one tile in about 38 to 41 cycles, and at 10 lanes a run of uncompressed
sources takes at most 44 cycles a tile. It reads at least 26 GB/s from L2 (16
lines of 64 bytes in 44 cycles), and its outputs always fall back.

Floorplan and clocking
----------------------

This section gives the sizes and margins from which the floorplan was
planned. The floorplan chapter gives the placement, pins, power grid and
clock structure in full. Sizes are estimates until the first synthesis, and
the outline is fixed at RTL freeze.

Lane
~~~~

- A lane of 22,000 cells has about 5,000 scan flops (``SDFHx1``,
  1.35 x 0.27 um, 0.3645 um²) and 17,000 other cells at about 0.125 um². That
  is 1,823 + 2,125 = 3,948 um² of cells.
- At the lane utilization of 58% this needs 6,807 um² of core.
- The width is a multiple of 1.728 um, the least common multiple of the site
  width (0.054 um) and the vertical track pitches (0.036, 0.048 and 0.064 um).
  The height is a multiple of 8.64 um, the least common multiple of the row
  height (0.27 um) and the horizontal track pitches. A lane of 35 x 1.728 by
  13 x 8.64 um is 60.48 x 112.32 um, or 6,793 um², at 58.1%.
- Each chain edge carries 537 signal pins (267 feed and 270 return). With
  2,340 M4 tracks on each of the east and west edges, the chain pins take 23%
  of them.
- Clock, reset and scan pins (11 in all) are on the north edge in lane
  coordinates.

Row B is mirrored about the x axis (``MX``), which maps a track at ``y`` to
``Y + H - y``. With the stock track offsets of the kit (M4 at 0.012 um on a
0.048 um pitch, M6 at 0.016 um on 0.064 um), a mirrored lane keeps its M4 pins
on the grid of the top only if ``Y + H`` is 0.024 modulo 0.048, and its M6
pins only if it is 0.032 modulo 0.064. No position meets both, since the two
conditions differ modulo 0.016. We therefore put all chain pins on M4 and
place row B where M4 lines up. Facing chain pins of neighbouring lanes must
be offset by at most one track, in both rows.

Top and die
~~~~~~~~~~~

- Two rows of 112.32 um and a centre channel of at most 10 um give a height of
  at most 234.64 um. The die is about 235 um tall.
- The plan's top region is about 100 um wide. Six lanes of 60.48 um and six
  channels of 8.64 um (the channel to the top and five between lanes) add
  414.72 um, for a die about 515 um wide at 12 lanes. With 10 lanes a row
  holds five lanes and is 69.12 um shorter. The floorplan chapter gives the
  outline as built. Channels stay within the limit of 10 um.
- The ten SRAMs take 12,640 um² in four columns, two of
  2 x 256x128 + 1 x 256x64 (210 um tall) and two of 2 x 256x128 (168 um
  tall). The columns stand back to back in pairs (33.44 um a pair), with
  logic beside each pair. Each SRAM pin edge then faces the logic that uses
  it rather than another macro.
- That leaves about 33 um of width and 10,860 um² of the top region for
  logic. At the lane average of 0.18 um² a cell, the 14,000 cells of the top
  need about 2,500 um² of cells, a quarter of it, which leaves room for macro
  halos, repair buffers and the read-return wiring.
- L2 data crosses the SRAM columns on M5 to M7 only, because the SRAMs block
  M1 to M4.

::

   west (L2)                                                          east
   +-----+------------+--------+-----------------------------------------+
   | L2  | SRAM pairs | top    | B0    B1    B2    B3    B4    B5  (MX)  |
   | port| with logic | logic, |-------- centre channel: clock spine ----|
   |flops| strips     | chains | A0    A1    A2    A3    A4    A5  (R0)  |
   +-----+------------+--------+-----------------------------------------+
     south edge, west end: cmd_, ahb_, clocks, resets, scan

Because row B is mirrored, the north edge of each lane faces the centre
channel, which carries the clock spine and the reset and scan distribution.

Port timing
~~~~~~~~~~~

Port budgets count from the mean clock arrival at the registers. The read
return is the tight one:

- 888.9 ps less the 578 ps input delay and 26.7 ps of setup uncertainty
  leaves 284 ps.
- The 5% early derate on a capture clock of about 550 ps takes about 27 ps,
  the setup of the scan flop about 36 ps, and the 5% late derate on the path
  itself about 10 ps.
- About 210 ps remain from pin to flop.

An enable from ``l2_rret_valid`` fanned out to the 521 data, tag and error
flops over 220 um would take about 250 ps. The capture flops therefore sit
against the west edge and load at each clock edge, and ``l2_rret_ready`` and
``cmd_ready`` come straight from flops placed at their pins.

Each chain hop is fixed at one cycle, from a flop in one lane across a
channel to a flop in the next. Because the return chain runs against the
feed, a clock skew between neighbouring lanes costs setup on one chain and
hold on the other, at both corners. The floorplan chapter derives the hop
budgets. Flat timing across the hierarchy must agree with timing on the lane
abstract within 10 ps on every chain hop.

The SRAM views of the kit exist only at the typical corner. Their arcs take
a 10% derate in place of 5%, and timing through the SRAMs remains an
estimate.

Clock tree
~~~~~~~~~~

- One core clock tree runs from ``core_clk`` through a spine in the centre
  channel to the ``LANES`` lane clock pins, with a separate branch for the
  flops and SRAMs of the top.
- Insertion is budgeted at 330 ps to a lane pin and 200 ps inside a lane,
  each with the late OCV derate, and the top's registers between 470 and
  540 ps. The 540 ps latest sink leaves 55 ps under the limit of 595 ps
  (floorplan chapter, Core clock budget).
- The flops and SRAMs of the top are balanced to the internal flops of the
  lanes. This keeps the skew within 100 ps over the whole core domain, lanes
  included.
- Neighbouring lane clock pins are matched closely, because each chain hop
  sees their difference.

Power grid and layers
~~~~~~~~~~~~~~~~~~~~~

- Lane signals use M1 to M6 and top signals M1 to M7. M8 and M9 carry power
  only.
- The lane grid has M1 rails, M2 followpins and M5 and M6 straps, with its
  supply pins on M6. The top adds M7 straps over the lanes and an M8 and M9
  mesh, fed at the bump positions that the floorplan chapter gives.
- The static drop limit of 2% per rail is shared between the levels, since
  their drops add. A lane may drop 0.5% and the top 1.5% above it (3.5 mV and
  10.5 mV at the typical 0.7 V supply). Each SRAM is taken at 4 mW, 40 mW for
  the ten.

Vt and hold
~~~~~~~~~~~

Synthesis maps to RVT and LVT first and uses SLVT only where a path needs it,
at most 28% of the cells of each level (6,160 cells of a 22,000-cell lane).
Hold buffers must stay under 8% of the lane cell area, about 316 um² at the
estimated 3,948 um².

Scan
~~~~

- All flops are scan flops (``SDFHx1``). A project script swaps the flops
  before placement and stitches the chains by location after global
  placement, because the stock commands fail on this kit. ``SDFHx1`` has only
  an inverted output, and the data inverts along a chain.
- A lane has four chains. As built in release 1.2 (run P23), a lane chain
  holds 1,493 or 1,494 flops.
- The top has twelve core-clock chains and one fabric-clock chain of its
  own, which makes ``4 * LANES + 13`` chains (53 at 10 lanes). No chain of
  the top may hold more flops than the lanes' longest, so that the top adds
  no shift cycles to a load. Its twelve core chains hold 17,576 flops, 1,464
  or 1,465 each, and its fabric chain 431.
- Up to release 1.2 the top had three core chains of 4,338 to 4,340 flops,
  which nearly tripled the block's test time (43.4 us against 14.9 us a
  load). The scan ports of the top were widened after the RTL freeze for
  that reason alone: to 50 chains, to 52 once the packer's third slots and
  holding queues had made nine core chains 1,723 flops long, and to 53 once
  the metadata writers and write queues had made eleven core chains 1,598
  flops long.
- Clock gates take ``scan_en`` on their test pin.
- Chains do not cross a clock domain, and no lockup latch is needed. No
  chain ends on the first stage of a synchronizer.
- Both clocks shift at 100 MHz. Loading the longest chain, 1,494 flops,
  takes 14.9 us.
- A scan chain description is written from each final netlist and delivered
  with the views. It lists every chain's ports, clock, length and flops in
  order, and the scan shift simulation reads it back against the netlist.

Power
-----

The ten lanes multiply every microwatt of a lane, and in the top most of the
power that is not in its macros goes into the clock network. We therefore
set targets for each level's own power and for its clock network.

.. list-table::
   :header-rows: 1

   * - level
     - own power
     - clock network
   * - ``dru_top``, without its macros
     - at most 25.0 mW
     - at most 11.0 mW
   * - ``dru_lane``
     - at most 11.7 mW
     - at most 3.9 mW

Power is measured by the power check of sign-off:

- It runs at TT (0.70 V, 25 C) on the final netlist with its extracted
  parasitics, at the signed-off period of 888.9 ps, with the activity of
  the testbench's workload run. The top takes the ``workload`` run. The lane
  testbench has no workload run, so sign-off takes its first run,
  ``directed``.
- The top's own power is the block's power less the power of its macros.
- Clock network power is the clock figure that sign-off reports for the
  level.
- Each lane counts in the block with the power of its own sign-off run. Each
  SRAM counts with its Liberty power plus the 4 mW that the specification
  takes for IR.
- Glitch power is left out, because the activity comes from a simulation
  without cell delays. The SRAM views are typical only, so the SRAM power is
  an estimate.

Release 1.1 meets none of the four targets. Its figures by part, from the
power check of run P18 and its power by instance:

.. list-table::
   :header-rows: 1

   * - part
     - cells
     - power (mW)
   * - block
     -
     - 227.07
   * - ten lanes, 12.22 mW each
     - 10
     - 122.19
   * - ten SRAMs, 32.96 mW from Liberty and 4 mW each
     - 10
     - 72.96
   * - top's own cells
     -
     - 31.92
   * - of these, the top's clock network
     -
     - 18.06
   * - top balance buffers (``clock_balance_buffer*``)
     - 2,016
     - 8.37
   * - top leaf buffers (``clkbuf_leaf*``)
     - 399
     - 4.98
   * - top clock gates and their clones
     - 975
     - 1.16
   * - top flops
     - 13,448
     - 7.75
   * - lane
     -
     - 12.22
   * - of these, the lane's clock network
     -
     - 4.39
   * - lane clock buffers (``clkbuf*``, ``delaybuf*``)
     - 154
     - 2.55
   * - lane clock gates and their clones
     - 404
     - 1.28
   * - lane balance buffers (``clock_balance_buffer*``)
     - 123
     - 0.55

Release 1.2 changes the clock trees of both levels for power (floorplan
chapter, Clock structure) and meets the four targets. In its build from an
empty build, run P23 (equal to run P22), the lane takes 11.05 mW with a clock network of 3.23 mW, and the top's
own cells take 23.12 mW with a clock network of 9.30 mW, in a block of
206.52 mW (183.40 mW of it in macros).

Sizes after first synthesis
---------------------------

The first complete RTL of both levels gave these counts with the project's
synthesis and placement. Placed counts include taps, buffers and repair cells.

.. list-table::
   :header-rows: 1

   * - level
     - synthesized cells
     - flops
     - placed cells
     - run
   * - ``dru_lane``
     - 22,516
     - 5,973
     - 24,004
     - lane timing run after detailed placement (WNS +23.3 ps)
   * - ``dru_top`` (lanes as macros)
     - 47,065
     - 12,891
     - 52,245
     - top timing run after global placement

The lane is 9% over its estimate of 22,000 placed cells, and we take 24,000 as
the lane estimate from here on. The top is 3.7 times its estimate of 14,000,
because its wide registers (four packer slots, two 512-bit destination status
buffers, the capture and write lines, the tile tables and the feed and return
stations of both rows) already hold 12,900 flops.

The top's estimate is therefore corrected to 48,000 cells. The data flow
needs its registers (about 13,400 flops once the register stages of the
first full pass are in, with their scan muxes and enables), no function is
cut and nothing is added to reach a size. The locked limits take twice the
corrected estimate, 96,000 cells, as the top's size bound.

``LANES`` is set to the even count from 10 to 16 that comes nearest the planned
278,000 placed cells:

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - placed cells
     - against 278,000
   * - 10
     - 292,000
     - +5%
   * - 12
     - 340,000
     - +22%
   * - 14
     - 388,000
     - +40%

With 10 lanes the die loses one lane and one channel in each row. The interval
is 7.2 cycles a tile by the budget and 6.33 measured on the workload run
(2,126 cycles for 336 tiles), against 6.0 at 12 lanes. With the register
stages of the first full pass it is 6.42 (2,156 cycles), as in release 1.1
(run P18). The throughput goal in the locked limits is 7.2 cycles a tile,
the 6 cycles at 12 lanes scaled to ``LANES`` = 10.

RTL freeze and outline
----------------------

The RTL is frozen from the first full pass on, at the commit that added the
top's last register stages (``4459b9b``). It holds the register stages
that the top needed to meet its clock after detailed placement, and nothing
in it is known to be wrong. A later RTL change needs a reason from a report,
a review finding or a failing test, and is recorded with that reason.

The outline is fixed with the RTL. The requirements set lane utilization at
58%, counted as cells and taps over the core, after the clock tree, timing
repair and hold buffers. The routed lane of the first full pass has
4,176 um2 of cells and 36 um2 of taps. We keep the lane height of 13 rows
(112.32 um, which the chain pin slots fill) and widen the lane:

.. list-table::
   :header-rows: 1

   * - lane width
     - columns of 1.728 um
     - core (um)
     - utilization
   * - 60.48 um (first full pass)
     - 35
     - 58.32 x 110.16
     - 65.6%
   * - 67.392 um
     - 39
     - 65.232 x 110.16
     - 58.6%
   * - 69.12 um
     - 40
     - 66.96 x 110.16
     - 57.1%

The frozen lane outline is 67.392 x 112.32 um (7,569 um2), the nearest to 58%.
The top keeps its strips, channels, tie strip and rows, so five wider lanes
make the die 34.56 um wider than the 482.112 um of the first full pass:

.. list-table::
   :header-rows: 1

   * - outline
     - width (um)
     - height (um)
     - area (um2)
   * - lane
     - 67.392
     - 112.32
     - 7,569
   * - block (``dru_top``)
     - 516.672
     - 237.6
     - 122,761

The first full pass was laid out on the earlier 60.48 um lane and its
482.112 x 237.6 um die (the tie strip, the wider east strip of run P8 and
the wider middle strip that took the metadata SRAMs out of the holding pair
included), because the outline is derived from its routed lane. From run
P11 on both levels are laid out on the frozen outline, and both areas stand
as die-area goals in the locked limits (at most 7,570 um2 for the lane and
122,762 um2 for the block).

Release
-------

Release 1.0 is commit ``d8fec02``, RTL of commit ``4459b9b``, on the frozen
outline. Its build from a clean checkout (run P13, one ``make signoff``)
gives SIGNOFF PASS at ``dru_lane`` and ``dru_top`` and passes the project's
own checks, and ``signoff run --release`` passes at both levels with nothing
pending.

Release 1.1 is commit ``3bbc6c0``, the same RTL and outline with the flow
fixes that make a rebuild repeat. Its build from a clean checkout (run P18,
one ``make signoff``) gives SIGNOFF PASS at both levels and passes the
project's own checks, ``signoff run --release`` passes at both levels, and a
second empty build (run P19) is identical to it at every stage.

Release 1.2 is commit ``f075491``, with the design, flow and sign-off
configuration of commit ``e9d78f2``: the RTL and outline of release 1.1 with
the clock trees built for power. Its build from a clean checkout (run P23,
one ``make signoff`` from an empty build) gives SIGNOFF PASS at both levels
with the locked limits compared and passes the project's own checks,
``signoff run --release`` passes at both levels, and its hand-off views are
written by ``make handoff``. An earlier build of the same flow in three
parts (run P22) equals it at every stage.

Release 1.3 (the top's scan chains cut to the lanes' length, a scan chain
description, SRAM clocks ahead of their source flops) was built as run P28
and failed the core domain's skew, so it was not released.

Release 1.4 is commit ``47524f8``, with the design, flow and sign-off
configuration of commit ``0c4c1b3``: the top's twelve core scan chains of its own, a metadata writer
for each row with a write queue at each metadata SRAM, the packer's rate
mends, the held line return, clock gates on the top's free-running flops,
the clock balance in delay cells, and SRAM clocks ahead of their source
flops. Its build (run P37,
``make signoff`` from an empty build) gives SIGNOFF PASS at both levels
with the locked limits compared and passes the project's own checks, SRAM
clocks included, and ``signoff run --release`` passes at both levels. Its
layout equals that of run P36, the same design and flow built in steps.

Verification plan
-----------------

A Python reference model (``dru_model``) defines every output bit from the
interface specification. It resolves a source tile into its destination code
and lines, builds the slot images of tile and piece loads and the expected
return flits of a lane, and generates source tiles with chosen plane counts,
fits, fallbacks, clamping, ties and extreme anchors and slopes. Test inputs
are generated by scripts beside the model and kept in ``tests/cases``, and
each file names the script that made it.

Two self-checking testbenches are written from the specification,
independently of the RTL:

- The top testbench ``dru_tb`` drives ``dru_top`` with an L2 model that
  answers reads with random latency and out of order (at most one return a
  cycle), random ``l2_rreq_ready`` and ``l2_wr_ready``, an AHB-Lite master on
  ``fabric_clk`` at a phase unrelated to ``core_clk``, and a command driver.
  It configures the block as software must, checks each written line
  against the model, checks ``cmd_done`` order and error bits, and compares
  the final memory with the expected image.
- The lane testbench ``dru_lane_tb`` drives the feed chain as the top would,
  puts traffic from upstream lanes on the return chain, and checks each
  return flit and each passed-through flit against the model.

The top testbench also asserts that no ready or valid output is 1 while the
logic behind it is in reset, that ``cmd_done`` does not come without an
outstanding command, and that it comes within the completion latency of the
interface specification (Latency and rate).

Sign-off runs both testbenches on the RTL and on the netlists, and measures
coverage and mutants on them. Project scripts cover the rest:

- a scan shift simulation through all chains
- a short four-state simulation in Icarus in which no control output is
  unknown after reset
- flat timing across the hierarchy, compared with timing on the lane
  abstract for each chain hop
- the pin-offset check on the placed top
- a check of the placed design and the flow settings against the floorplan
  and scan targets (utilization, keep-outs, pin sides, macro orientation,
  chains and routing layers)
- the targets that sign-off does not measure (SLVT share, hold-buffer area,
  and clock insertion and skew across the hierarchy)

Each of these scripts must be seen to fail once on a bad input.

Workload figure
~~~~~~~~~~~~~~~

The workload run of the top testbench measures the throughput and gives the
activity for power. It streams compressed source tiles with a mix of
compressed and fallback outputs, throttles the L2 write port, and contains a
period in which all lanes finish a tile in the same cycle.

Tiles are counted in the order in which their last destination line is
accepted by ``l2_wr_ready``. The first 96 tiles (eight a lane) fill the
pipeline and are left out of the steady-state window:

- ``FIGURE workload_tiles N`` gives the number of tiles written after the
  96th.
- ``FIGURE workload_cycles N`` gives the core cycles from the acceptance of
  the last line of the 96th tile to that of the last tile.

The interval ``workload_cycles / workload_tiles`` must be at most 7.2 cycles
a tile at ``LANES`` = 10 (the goal ``tile_interval_cycles`` of the top).

The lane must resolve one pixel per cycle across tile boundaries when both
input slots are loaded. Its throughput run must therefore show 64 cycles a
tile for back-to-back compressed tiles. The remaining 8 cycles of the lane
budget are for the feeding, not for the lane.

Test plan
---------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - stimulus and what is checked
   * - **Top testbench**
     -
   * - ``formats``
     - Directed tiles with 1 to 4 planes in each mode, compressed and
       uncompressed sources, fallback outputs, and anchors at both ends of the
       range with the largest slopes. Lines and status codes match the model.
   * - ``random``
     - Random traffic (seeded) with backpressure and out-of-order returns,
       formats mixed, rectangles that start and end inside a status line, and
       commands that share a destination status line.
   * - ``uncompressed``
     - Uncompressed sources back to back on all lanes, then mixed with
       compressed ones.
   * - ``ecc``
     - A return with ``l2_rret_error`` (tile not written, status code kept,
       ``cmd_done_error``, ``ECC_TILE``) and a return with a tag that nothing
       awaits (``ERRORS.DROPPED``, ``DROPPED``). Good and failing tiles
       mixed in one command while the write port is throttled. A second
       case follows a core reset: the write port is held off until the lanes
       are full and then opens one cycle in eight, so failing tiles, both
       compressed and uncompressed sources, finish behind good tiles whose
       last line still waits at the port. A third case follows another
       core reset: every uncompressed source fails on one line past its
       first pair, between good compressed tiles, so that good tiles of each
       row hold the slot numbers of failing sources in the other row while
       those sources' later pieces are dispatched; each good tile must still
       be written. Every command completes in order with
       ``cmd_done_error``, and ``ERRORS``, ``ECC_TILE`` and ``TILES_DONE``
       count each reset case alone.
   * - ``core_reset``
     - ``core_rst_n`` alone in mid-traffic with reads outstanding, while the
       L2 model drops its queue. ``cmd_ready`` stays 0 until a new commit,
       and a commit and a command follow at the first cycle allowed.
   * - ``fabric_reset``
     - ``fabric_rst_n`` alone in mid-traffic and during a commit. Commands in
       progress complete, and an AHB access follows in the first cycle after
       the reset.
   * - ``config``
     - A commit written while commands are in flight is applied only after
       they complete, with ``cmd_ready`` at 0 while it waits. Earlier
       commands use the old surfaces and later ones the new.
   * - ``order``
     - Isolated tiles after the reset, two rounds of the lanes, with
       latencies that follow the lane order. Then the last tile of a command
       returns late while a later one-tile command returns early.
       ``cmd_done`` stays in order.
   * - ``errors``
     - Mode ``11``, a rectangle past ``PITCH``, and reserved source status
       codes.
   * - ``workload``
     - Sustained traffic as under Workload figure, with the interval figure,
       held to the stream bound of the interface specification.
   * - ``fallback_rate``
     - Two commands of compressed sources whose outputs all fall back, with
       reads returned after 4 to 40 cycles. Tiles are counted as for the
       workload figure and held to the interval under Fallback outputs, plus
       the 64 cycles that the stream bound allows for the ends of the count.
   * - ``stream_rate``
     - Three commands of compressed sources whose outputs stay compressed,
       with every read returned after 8 cycles, held to the stream bound.
   * - ``mixed_rate``
     - Four commands with one output in five falling back, ``l2_wr_ready``
       1 in two cycles of three and reads returned after 4 to 60 cycles,
       held to the stream bound.
   * - ``planes_rate``
     - Three commands of compressed sources whose outputs keep all four
       planes, so that every tile takes five metadata words in and five out,
       with every read returned 8 cycles after its request at the port, held
       to the stream bound.
   * - ``modes_rate``
     - Five commands in the modes min, max, sample 0, min and max, in which
       tile ``i`` falls back when ``i`` mod 4 is 0, with ``l2_wr_ready`` 1
       in two cycles of three and reads returned 4 to 60 cycles after their
       requests at the port (seed 1 unless ``+seed`` is given), held to the
       stream bound.
   * - rate at 16 lanes
     - The five rate runs above with the design built at ``LANES`` = 16
       (``make rate-tests``). Sign-off runs ``fallback_rate`` at 10 lanes,
       and ``planes_rate`` and ``modes_rate`` are run only here.
       A run that misses its bound stands, with its figure, in the list of
       expected misses (``tests/bench/rate_misses.txt``), which is empty
       while every run meets its bound. A listed run that fails on its
       bound alone is reported as a listed miss and does not fail the step.
       An unlisted failure, a listed run that passes and a line of the list
       that cannot be read each fail it.
   * - **Lane testbench**
     -
   * - ``directed``
     - 1 to 4 planes, each mode, fallback, extreme anchors and slopes, and
       uncompressed pieces.
   * - ``random``
     - Random tiles and chain traffic (seeded), grants and other flits between
       the flits of a load.
   * - ``stall``
     - Busy return chain and grants held back, until the return queue and
       both closing buffers are full.
   * - ``throughput``
     - Back-to-back compressed tiles, printing ``lane_cycles_per_tile``.
   * - **Layout and timing**
     -
   * - pin offset
     - Offset of facing chain pins on the placed top, in both rows.
   * - read return
     - Placed and routed timing of the ``l2_rret_`` ports at both corners in
       ``func``.
   * - chain hops
     - Flat timing against abstract timing on each chain hop.
   * - scan shift
     - Each chain shifts a pattern through from ``scan_in`` to
       ``scan_out``.
   * - reset state
     - Four-state simulation with no control output unknown after reset.
