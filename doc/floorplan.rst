Kaikoura-DRU floorplan and clocking
===================================

Kaikoura-DRU is built in two levels on ASAP7. The lane ``dru_lane`` is
hardened once and placed ten times (``LANES`` = 10) as a hard macro. The top
``dru_top`` is flat logic with ten SRAM macros at its west end and the lanes
in two rows of five to the east. Every size below is a multiple of the kit's grids, so the
lanes, the SRAMs and the pins of both levels sit on the same routing tracks.

.. code-block:: text

   west (L2)                                                          east
   +------+---------+--------+---------+-------+-------------------------+
   | L2   | staging | middle | holding | east  | B0   B1   B2   B3   B4  |
   | port | SRAM    | strip, | SRAM    | strip |     (mirrored, MX)      |
   | strip| pair    |metadata| pair    |       |-- centre channel, spine-|
   |      |         |        |         |       | A0   A1   A2   A3   A4  |
   |      |         |        |         |       |     (upright, R0)       |
   +------+---------+--------+---------+-------+-------------------------+
    south edge, west end: clocks, resets, cmd_, ahb_, then scan

.. list-table:: Main sizes
   :header-rows: 1

   * - item
     - size (um)
     - derived from
   * - lane outline
     - 67.392 x 112.32
     - 39 x 1.728 by 13 x 8.64, frozen with the RTL for 58% after the tree,
       repair and hold buffers
   * - lane core
     - 65.232 x 110.16
     - 1.08 margin, 408 rows
   * - top die
     - 516.672 x 237.6
     - top region, five lanes and four lane channels a row, tie strip
   * - top region (logic and SRAMs)
     - 152.064 wide
     - three logic strips and two SRAM column pairs
   * - lane channel
     - 3.456
     - chain hop, at most 10
   * - centre channel
     - 8.616
     - clock spine, and the M4 track rule for row B

Grids
-----

The kit's tracks that matter here are M4 (horizontal, offset 0.012, pitch
0.048), M5 (vertical, offset 0.012, pitch 0.048) and M6 (horizontal, offset
0.016, pitch 0.064). Rows are 0.27 high and sites 0.054 wide. A lane height of
8.64 um is 32 rows, 180 M4 tracks and 135 M6 tracks, and a lane width of
1.728 um is 32 sites and 36 M5 tracks, so any outline made of these steps
keeps every track and row of the lane on those of the top.

Mirroring about x maps a lane track at height ``y`` to ``Y + H - y`` at the
top, where ``Y`` is the lane's lower edge and ``H`` its height. No single
``Y`` puts both M4 and M6 pins on the top's tracks, so every lane signal pin
is on M4 (west and east edges) or M5 (north edge). M5 pins keep their x under
mirroring, and M4 pins stay on track when:

- an upright lane has ``Y`` a multiple of 0.048;
- a mirrored lane has ``Y + H`` equal to 0.024 modulo 0.048.

The lane's supply pins are M6 straps, which need no track.

Lane
----

Outline and rows
~~~~~~~~~~~~~~~~

The outline was sized from the first synthesis of the lane, 22,516 cells and
3,262 um2 with plain flops. The swap to scan flops adds 0.073 um2 for each of
its 5,973 flops, which brought the cell area to 3,698 um2. At 58% this needs
6,376 um2 of core. With the height fixed at 13 x 8.64 um, the core height is
110.16 um, so the core must be 57.9 um wide, and the outline is
35 x 1.728 = 60.48 um. The core has 6,424 um2.

Synthesis now keeps the lane's arithmetic apart from ABC's rewriting (see
Synthesis below). The lane RTL as it stands then gives 23,179 cells and
3,330 um2, or 3,766 um2 with its 5,975 scan flops. The tree, repair and hold
buffers of the first full pass took the routed lane on this outline to
65.5%, so the outline frozen with the RTL is four columns wider, 39 x 1.728 =
67.392 um, with a core of 7,186 um2 (specification, RTL freeze and outline).
The routed lane of release 1.1 (run P18) on it is 57.72% utilized, counting
cells and taps over the core.

Taps (``TAPCELL_ASAP7_75t_R``) stand every 25 um along each row and at both
row ends, so every cell is within 12.5 um of a tap, well inside the kit's
30 um.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
     - placement
   * - ``feed_in_*``, ``ret_out_*``
     - west
     - M4
     - one slot each, four tracks apart
   * - ``feed_out_*``, ``ret_in_*``
     - east
     - M4
     - the same slot as the matching west pin
   * - ``core_clk``
     - north
     - M5
     - middle of the edge (x 33.708)
   * - ``core_rst_n``, ``scan_en``
     - north
     - M5
     - eight tracks either side of the clock
   * - ``scan_in[c]``, ``scan_out[c]``
     - north
     - M5
     - four tracks either side of the middle of quarter ``c``
   * - ``VDD``, ``VSS``
     - inside
     - M6
     - the grid's M6 straps

A chain has 267 feed bits and 270 return bits on each edge, 537 slots in all.
The slots interleave feed and return data bit by bit, data bits 0 to 127
first, then the 25 sideband bits, then data bits 128 to 255. At four tracks
(0.192 um) a slot they take 103.1 um, centred on the 112.32 um edge, from
y = 4.620 to y = 107.532. Because ``feed_in`` bit ``j`` and ``feed_out`` bit
``j`` share a track, as do ``ret_in`` and ``ret_out``, the pins of
neighbouring lanes face each other exactly and every hop is a straight M4
wire across the channel.

Chain hop budget
~~~~~~~~~~~~~~~~

A hop runs from a flop in one lane through its output pin, at most 10 um of
channel, and the input pin of the next lane to a flop there, in one cycle.
The return chain runs against the feed, so the capturing lane may be clocked
either earlier or later than the launching one. We budget a neighbour skew of
25 ps in both directions at both corners, and 5% OCV on the part of the clock
path that the two lanes do not share, which is mainly the 200 ps tree inside
each lane.

.. list-table::
   :header-rows: 1

   * - term
     - setup (SS)
     - hold (FF)
   * - period
     - 888.9 ps
     -
   * - uncertainty
     - 26.7 ps
     - 8 ps
   * - neighbour skew
     - 25 ps
     - 25 ps
   * - OCV on unshared clock path
     - 20 ps (5% of 2 x 200 ps)
     - 12 ps (5% of 2 x 120 ps)
   * - channel (10 um of M4 and one pin)
     - 10 ps
     - 0 ps

For setup the hop must satisfy ``d_out + d_in <= T - U - S - OCV - t_ch``,
where ``d_out`` runs from the launching clock to the output pin and ``d_in``
from the input pin to the capture flop, setup included. That leaves 807.2 ps.
Each lane checks its own side against its port delays, ``d_out <= T - U - O``
and ``d_in <= T - U - I``. The two checks imply the hop when
``I + O >= T - U + S + OCV + t_ch = 917.2 ps``. We split this as
``I`` = 400 ps and ``O`` = 520 ps, which leaves 462.2 ps for the input side
and 342.2 ps for the output side. The input side takes the larger part
because the return chain's valid bit selects between the passing flit and the
lane's own on all 270 return bits, and the feed bits load both the station
register and the slot registers, while outputs come straight from flops.

For hold the hop needs ``d_out + d_in >= t_hold + U + S + OCV`` with a
channel of no delay. The lane checks ``d_in >= t_hold + U - I_min`` and
``d_out >= U - O_min``, which imply the hop when
``I_min + O_min <= U - S - OCV = -29 ps``. Each side gets -15 ps.

.. list-table:: Lane port delays (against the mean clock arrival at the lane's registers)
   :header-rows: 1

   * - ports
     - max, ``func``
     - max, ``shift``
     - min, both modes
   * - ``feed_in_*``, ``ret_in_*``
     - 400 ps
     - 5,000 ps
     - -15 ps
   * - ``feed_out_*``, ``ret_out_*``
     - 520 ps
     - 5,000 ps
     - -15 ps
   * - ``core_rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 444.5 ps
     - 5,000 ps
     - 0 ps

Each input is driven by a ``BUFx4_ASAP7_75t_R`` and each output sees 3 fF,
which is 10 um of M4 (1.9 fF) and one input pin of the next lane.

Top
---

Outline
~~~~~~~

The top region holds, from the west edge:

.. list-table::
   :header-rows: 1

   * - strip
     - x (um)
     - content
   * - core margin
     - 0 to 1.08
     -
   * - L2 port strip
     - 1.08 to 16.2
     - read-return capture flops, L2 output flops
   * - staging pair
     - 16.2 to 49.64
     - four staging SRAMs
   * - middle strip
     - 49.64 to 83.632
     - fetch, dispatch, capture state; a metadata SRAM at each end
   * - holding pair
     - 83.632 to 117.072
     - four holding SRAMs
   * - east strip
     - 117.072 to 152.064
     - feed launch, return collect, packers, lane reset and scan
       distribution
   * - tie strip
     - 502.848 to 516.672
     - tie cells of the last lanes' return inputs

The strips were sized from an early synthesis of the top, 56,989 cells and
8,680 um2 of standard cells after the scan swap. The rows left in the top
region beside the SRAMs and their keep-outs hold about 15,700 um2, so the
top's cells start near 55%. This
moves the top region from the plan's 100 um to 133 um. The first global
route of the top (run P8) overflowed across the holding pair and the east
strip, and the east strip grew by 6.912 um to 34.992 um. With the tie strip
in place, the rest of that overflow lay across the holding pair, whose
metadata SRAMs stood between the holding SRAMs, offset in the two columns, so
that no M2 or M4 track crossed the pair (497 overflow on M4 and M6, run P8).
The metadata SRAMs moved to the ends of the middle strip, which grew by
13.256 um to 33.992 um, and the holding pair's middle is open like the
staging pair's.

Lanes start at x = 152.064 (88 x 1.728) and repeat every 70.848 um (lane and
channel), so the five lanes of a row end at 502.848. The last lane of each
row has its 273 return inputs tied to constants. Their tie cells stand in a
tie strip of 13.824 um east of the lanes, whose rows are 11.664 um long
after the keep-outs, each beside its pin. In run P8 they stood in the centre
channel, and their nets, one track each along the 2.16 um east margin,
overflowed global routing there. The die is 299 x 1.728 = 516.672 um
wide (279 x 1.728 = 482.112 um on the first outline).

Row A stands upright at y = 2.16, a multiple of 0.048, and ends at 114.48.
The centre channel is the narrowest above 8.6 um that puts row B on the M4
tracks: at 8.616 um row B starts at y = 123.096, and ``Y + H`` = 235.416 is
0.024 modulo 0.048. With a 2.16 um margin above row B the die is 880 rows of
0.27 um, 237.6 um high.

SRAM columns
~~~~~~~~~~~~

An SRAM has all its pins on one edge (M4), the west edge when upright. The
columns stand back to back in two pairs: the west column of a pair upright
with its pins facing west, the east column mirrored about y with its pins
facing east. Every pin edge then faces a logic strip and never another macro.
Every SRAM lies at a y that is a multiple of 0.048, so its pins are on M4
tracks.

.. list-table::
   :header-rows: 1

   * - SRAM
     - column (x)
     - orientation
     - y (um)
   * - staging 0, 1
     - 16.2
     - R0
     - 2.16, 151.44
   * - staging 2, 3
     - 32.92
     - MY
     - 2.16, 151.44
   * - row A metadata, row B metadata
     - 57.632
     - MY
     - 2.16, 193.44
   * - row A holding 0, row B holding 0
     - 83.632
     - R0
     - 2.16, 151.44
   * - row A holding 1, row B holding 1
     - 100.352
     - MY
     - 2.16, 151.44

The staging SRAMs are written from the capture flops in the L2 port strip, or
from the held-line register, and read by dispatch in the middle strip. Each
row's holding SRAMs sit at its own end of the holding pair, row A at the
south and row B at the north, and face the middle strip and the east strip
(return collect and the packer). Each row's metadata SRAM stands at its own
end of the middle strip, where dispatch writes it, 7.992 um east of the staging pair and 9.28 um west of the holding
pair; its pins face the holding column's pins across those 9.28 um, which
hold rows, so the channel is no plain channel. L2 data crosses the columns on M5 to
M7, because the SRAMs block M1 to M4.

The scripts find every macro by query: lanes by ``g_row[r].g_lane[h]``,
staging SRAMs by ``g_staging[k]`` and holding and metadata SRAMs by their
``g_row[r]``. Fewer than two lanes, or staging, holding and metadata SRAM
counts other than 4, 4 and 2, stop the floorplan.

Keep-outs
~~~~~~~~~

Rows stop 1.08 um short of every macro. This leaves the lane channels empty,
as plain channels must be, and about 6.5 um of rows along the middle of the
centre channel. A soft blockage over the centre channel east of the top
region admits only buffers, so the channel holds the clock spine and the
reset and scan buffers while the top's logic stays in its own region. SRAM
pin edges keep rows close, because each SRAM input needs room for hold
buffers.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
     - placement
   * - ``l2_rret_data``, ``l2_wr_data``
     - west
     - M4
     - interleaved bit by bit, bits 0 to 255 south of the controls, 256 to
       511 north of them
   * - ``l2_rreq_*``, ``l2_rret_*`` controls, ``l2_wr_*`` controls
     - west
     - M4
     - middle of the edge
   * - ``core_clk``, ``core_rst_n``, ``fabric_clk``, ``fabric_rst_n``
     - south
     - M5
     - from x = 2.412
   * - ``cmd_*``, ``ahb_*``
     - south
     - M5
     - after the clocks and resets
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - M5
     - after the AHB port, ``scan_in`` from x = 32.940, ``scan_out`` ending at x = 53.100

Every pin takes four tracks. The 1,111 west pins span y = 12.156 to 225.276.

Read-return capture
~~~~~~~~~~~~~~~~~~~

The read return leaves about 210 ps from pin to flop, so its capture flops
take no enable and stand against the west edge beside their pins. The
floorplan finds them by connectivity, not by name:

- for each ``l2_rret_`` input, the flop that samples it, with the gate in
  front of it where there is one (the reset gate of ``l2_rret_valid``);
- for ``l2_rret_ready``, the flop that drives it and its output inverter.

Each port's cells are placed in the row nearest its pin, starting at the
row's end cap (x = 1.188 um) and in order from the pin, and fixed (FIRM)
before global placement, so placement builds the rest of the strip around
them. The read-return pins are 0.384 um apart and rows 0.27 um, so nearly
every port gets a row of its own. The 523 flops lie at most 2.6 um from
their pins, counting x and y together.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - lane
     - top
   * - M1, M2
     - followpin rails, 0.018 wide
     - followpin rails in the logic rows
   * - M5
     - straps 0.12 wide, 5.4 pitch
     - straps 0.12 wide, 5.4 pitch, also over the SRAMs (to their M4 pins)
   * - M6
     - straps 0.288 wide, 5.4 pitch, the lane's supply pins
     - straps 0.288 wide, 5.4 pitch outside the lanes
   * - M7
     -
     - straps 0.544 wide, 10.8 pitch, over the lanes onto their M6 pins
   * - M8, M9
     -
     - mesh, straps 1.6 wide, 21.6 pitch

The static drop limit of 2% is shared as 0.5% inside a lane and 1.5% above
it, with 4 mW for each SRAM. Sign-off takes the drop at TT against 0.7 V, so
the shares are 3.5 mV and 10.5 mV. A lane is fed at its M6 pins. For a lane
power of 10 mW (about 2.3 uA/um2) a hand estimate gave about 0.1 mV along the
rails between M5 straps, 0.2 mV along the M5 straps between M6 straps and
0.3 mV in the via stacks from M2 to M5. Sign-off of the routed lane in run
P18 measures 12.22 mW and a drop of 3.39 mV (0.484%) on ``VDD`` and 3.17 mV
on ``VSS``, well above the hand estimate and within the lane's share. The
top's drop above the lanes is 1.246% in the same run, and the two levels
together reach 1.730% (``make ir-split``).

The M9 straps are the top's supply pins, and the supply reaches them at
bumps. Each net has a bump every 43.2 um in x and y, the two nets offset by
21.6 um in both, and each bump feeds the M9 strap beneath it over 16 um.

Clock structure
---------------

``core_clk`` enters on the south edge at the west end, into one BUFx24
beside the pin that both parts of the top's tree share:

- the lane spine, a chain of BUFx24 every 100 um or less north along the
  west strip and east along the centre line to a root at the middle lane
  column, then one BUFx16f for each pair of columns (the middle column's
  stands half the pairs' wire length away, so its leaf gets as much wire)
  and one BUFx12f at each column, which drives the facing pins of lanes
  ``A h`` and ``B h`` across the channel;
- the trees of the top's registers, built by the tree builder on the port's
  net after the clock gates have been cloned (below).

In both levels every clock gate is cloned before the tree is built, one
clone (``ICGx4_ASAP7_75t_SL``) for each cluster of at most 16 sinks whose
bounding box has a half perimeter of at most 20 um (20 within 24 um in the
lane, below), found by bisecting the sinks' box at the median of its longer
side. Each clone stands at its cluster's centre and drives it straight, so
every gated register sits one gate below a leaf of the tree. Without the
clones the tree builder grew a subtree of three levels below each gate. In
the lane, where 5,324 of the 5,975 flops sit behind 17 gates, the clones
brought the latest flop from 256.0 to 221.3 ps at the tree stage (runs P10
and P11). Clusters cut by count alone reached 86 um at the top, and their
clones gave 131 ps of clock slew at TT against 60 ps (run P10), hence the
extent bound. At the top a cluster of n sinks may reach 20 um times 16 / n,
up to 40 um, because a clone of few sinks drives a light load over a longer
wire. With the plain bound, the packer's slot, queue and plane registers of
run P30 were halved down to 846 clones of one to eight sinks, which arrive
10 to 15 ps before the full clones.

The tree builder keeps the clock gates apart from the registers and builds
each a tree of its own from the port's net, joined near the pin. At the top
it clusters the 956 gates like the registers, at most 16 within 40 um under
one leaf buffer, where its default of 4 within 225 um gave 239 leaves with
long wires. Every leaf, of gates or registers, is a BUFx8. The builder had
chosen BUFx12f leaves, which took 18 uW each at SS (run P20). The gate tree
then has 62 leaves, and on run P18's placement the top's clock network fell
from 11.4 to 9.4 mW at SS before any balancing (run P20).

The builder does not balance its leaves' loads, so a gate leaf over clones
of few registers reaches them up to 40 ps before a leaf over full clones.
Before any group is raised, each leaf of the top's tree whose groups lie
before the balance target at their median takes a weaker buffer, down to
BUFx2, the one that brings that median nearest the target. No group of the
leaf may pass the latest group of the tree, and no gate or register clock
pin may see more slew than the worst of its kind saw before. The gate
leaves give their gates 60 to 82 ps of slew at SS, the register leaves
their flops at most 40 ps.

The lane's tree is sized for its loads, because ten lanes multiply every
microwatt:

- a cluster holds at most 20 sinks within 24 um, which takes the lane from
  404 to 331 gates;
- a clone with fewer sinks takes a smaller gate (``ICGx2`` up to 10 sinks,
  ``ICGx3`` up to 15). With ``ICGx4`` throughout, the clones of 1 to 11
  sinks arrived 5 to 12 ps before the full ones and took most of the lane's
  balance buffers;
- the tree builder's leaves are ``BUFx6f``. In run P18 they were ``BUFx12f``,
  each driving four clones at about 8 fF;
- the buffer at the top of the ungated registers' own tree is sized, among
  BUFx2 to BUFx24, to bring them to the gated registers' median arrival.

At TT, sign-off's power check gives the lane 11.04 mW with a clock network
of 3.23 mW, against 12.22 and 4.39 mW in run P18 (run P20, lane trial). The
lane view's insertion at SS fell from 184.2 to 179.2 ps in the same runs.

Leaf groups (the registers of one leaf buffer or clone) are then raised to a
target, the given percentile of the group means, whenever they are more than
a window earlier, with one delay cell for every 20 ps. The delay that every
group below a tree buffer or clock gate needs is placed once, ahead of that
buffer, and each group takes only what is left. A delay in front of a single
tree buffer or clock gate is a ``BUFx4`` in the lane and the delay cell
``HB1xp67`` at the top, both SLVT; a group's own rest on its register pins is
a ``BUFx4``. Swapped in place on run P32's extraction, the 1,067 top balance
buffers that drove one pin gave 21.3 ps a cell at TT as ``HB1xp67`` against
20.3 ps as ``BUFx4`` (29.5 and 27.5 ps at SS), for 1.74 mW against 4.72 mW at
TT, and the balance buffers had been 5.27 mW of the top's 12.41 mW of clock
power. At the top little is shared
outside the read-return capture comb, because the spread lies within the
gate groups, one gate below a leaf: the clones drive 1 to 16 registers, and
their own delay spreads from 21 to 39 ps at SS (run P20). The lane raises
its groups to the 90th percentile within 12 ps. The top raises them to the
75th percentile within 16 ps, since at the 90th percentile within 12 ps it
needed 2,016 delay buffers, a quarter of its own power (run P18), and still
1,247 with the delay shared (run P20). Most of the top's saving comes from
this target and from the gate clusters. The capture comb is aimed 20 ps
earlier than the target, because its hold at FF is mended with BUFx2 of
about 13 ps at FF and 33 ps at SS, so each picosecond that it arrives later
at FF costs more setup at SS than the later clock gives back. The target of
the first of two rounds is kept for the second, because groups that the
first round raised past it would raise the percentile of the next. At the
top, buffers near the pin then delay either the register trees or the spine
until the latest register group and the lanes' latest internal flop (pin
arrival plus the lane view's insertion at SS) arrive together. The top
balances again on global routes before any data repair, with the target
taken afresh. Clock nets are marked untouchable while data is repaired,
because setup repair had put a BUFx2 of 93 ps on a leaf net of the register
tree (run P10).

SRAM clock pins are taken off the tree builder. An SRAM needs 50 ps of hold
at its inputs, more than the clock-to-output and wire of the flops that feed
it give, so no SRAM may be clocked after its earliest source flop. The SRAM
first gets a buffer beside its clock pin, fed from the parent of the leaf
that clocks most of its input flops. Once the tree is balanced, each SRAM is
set 5 to 25 ps ahead of the earliest clock of the flops that drive its
address, enables and write data (found through any logic), on placement
estimates at SS. An SRAM that comes later climbs the tree one level a round,
its buffer moving beside the driver of its new net, so that the long wire to
the SRAM hangs on the SRAM's own buffer and not on an upper tree net. An SRAM
that comes earlier takes delay buffers in front of its pin, as far as its
hold at FF allows. The read-return staging SRAMs, under the capture comb that
is aimed 20 ps early, are the ones that take delay. The SRAM clock pins are
left out of the leaf groups that balancing raises to the registers' target,
which had put up to seven balance buffers in front of a staging SRAM
(release 1.1 database). Hold repair at the tree stage then mends what hold is
left, with real clocks. Before the tree exists, the hold repair at detailed
placement sees the SRAM clock pins 60 ps early, as a negative ideal latency,
so that it puts no hold buffer on an SRAM input for a skew that the tree
removes. Up to release 1.2 each SRAM hung at the level of that vote leaf,
came 32 to 40 ps after its sources at FF, and its hold rested on repair
buffers (design review C7). Release 1.3 bounds the lead by the skew budget
of the next section: no SRAM, and no top register of the core domain, is
set earlier than the top's latest core register less 85 ps, which leaves 15
ps of the 100 ps for the difference between global routes and extraction.
At the tree stage the floor counts from the top's registers alone, because
the step comes before the lanes are first aligned, and the alignment then
brings the lanes' latest internal flop (pin arrival plus the view's
insertion) to the top's latest register group, moving the register trees
with their SRAMs, or the spine, as a whole. On global routes the lanes stand
aligned, and their latest internal flop counts too where it is later.
An SRAM
under that floor takes delay buffers whatever its lead, one within a balance
step of it climbs no further, and the top registers under it share delay
buffers on their own clock pins, so that an SRAM whose earliest source lay
under the floor can again be set ahead of it. Run P25, whose step had no
such bound and read placement estimates alone, put an SRAM 115.2 ps before
a lane flop. The step runs at the tree stage on placement estimates and
again on global routes, before the lanes are aligned there. The routed
repair sets the SRAMs once more on the extraction, with a floor 95 ps under
the latest core sink. There an SRAM under the floor has the buffer that
drives its clock pin swapped for the size and threshold voltage that bring
it nearest above the floor. An SRAM less than 10 ps ahead of its earliest
source at SS, or less than 3 ps ahead at FF, whose buffer clocks it alone,
has that buffer swapped for the one that sets it both leads ahead with the
least move, or else the one that brings it earliest above the floor, since
the fast corner keeps less of the lead than SS shows (run P32: staging SRAM
0 was 11.0 ps ahead at SS and 1.5 ps after its source at FF). The FF lead
is read from the timer's arrival report in the FF scene. The scripts are
flow/clock_gates.tcl, flow/clock_spine.tcl, flow/sram_lead.tcl and
flow/cts.tcl, run from the tree stage, and flow/global_route.tcl.
``fabric_clk`` has its own tree over the control registers in the top
region.

Core clock budget
~~~~~~~~~~~~~~~~~

The requirements bound the core domain at 595 ps of insertion and 100 ps of
skew over every sink: top flops, SRAM clock pins and every lane flop. We
count insertion as the flat run does, as the late arrival at SS with the 5%
OCV derate, from the clock port. The split below is what each part of the
tree must meet. The P10 column is measured on the routed and extracted
databases of run P10, before the clones went into the lane.

.. list-table:: Core clock split at SS (late arrival, 5% OCV)
   :header-rows: 1

   * - part
     - budget
     - run P10
     - run P12
   * - port to the farthest lane clock pin (port buffer and spine)
     - 330 ps
     - 366.5 ps
     - 336.1 ps
   * - spread of the lane clock pins
     - 25 ps
     - 20.6 ps
     - 18.3 ps (317.8 to 336.1 ps)
   * - inside the lane, the view's insertion at 30 ps of clock slew
     - 200 ps
     - 237.9 ps
     - 190.4 ps
   * - lane flops
     - 470 to 530 ps
     - below 610.0 ps
     - 467.8 to 523.6 ps
   * - top registers
     - 470 to 540 ps
     - 153.5 ps (fabric), 471.9 to 610.0 ps (core, with the SRAMs)
     - 472.7 to 513.0 ps
   * - SRAM clock pins
     - each 5 to 25 ps ahead of its earliest source flop
     - in the core figure above
     - 483.2 to 505.3 ps
   * - insertion, latest sink
     - 540 ps (limit 595 ps)
     - 610.0 ps
     - 523.6 ps
   * - skew over the domain
     - 70 ps (limit 100 ps)
     - 138.1 ps
     - 55.7 ps

The run P12 column is read from the routed and extracted databases of that
run at SS: the lane pins from the top with the lane views, the sinks from
the flat run (``make flat-timing``, with a count of each part added in a
scratch copy of its script). The earliest lane flop, 467.8 ps, is 2.2 ps
below the lane flops' budget, and the domain's figures are within their
limits.

The lane's share is 200 ps. The clones brought the lane's view from 237.9 to
190.4 ps (run P11, repeated in run P12, against run P10, both with the late derate), less than the
100 ps first expected, because the tree builder keeps the registers' tree
and the clones' tree apart and joins them behind a delay buffer at the root
(``delaybuf_0`` and ``clkbuf_regs_0`` in the lane's tree), two stages on
the path of the ungated registers (design review C1). The gated registers
pay a gate instead, so ``delaybuf_0`` is sized once the tree stands, until
the median arrival of the ungated leaves meets that of the clones. It
becomes a ``BUFx2``, and the 33 ungated leaves no longer take a balance
buffer each, as they did in run P18. The spine's share is
330 ps, because its clock nets are routed on M6 and M7: on the global routes
of run P10's tree database that put the lane pins at 312 to 315 ps against
347 to 352 ps on M4 to M7. The top's registers are aligned to the lanes'
latest flop, and their own tree is shorter than the lanes' path, so the
alignment adds delay at the root of the register trees rather than to the
spine. The margin of 55 ps on insertion and 30 ps on skew covers the
difference between the tree stage's estimates and extracted wires, which was
up to 50 ps on the lane pins and 120 ps on the latest register groups before
the top balanced again on global routes (run P8).

The release 1.2 tree keeps the split. The table gives the late arrival of
each part of the top's tree, with 5% OCV, on the routed and extracted final
databases of runs P18 and P21. Both carry a trunk delay of ten BUFx12f at
the start of the register trees, which aligns the top's latest group with
the lanes' latest flop. What the leaf groups still take for balance is the
balance buffers, 2,016 in run P18 and 363 in run P21. In run P21 the
capture comb sits about 14 ps before the median gate group at SS, as aimed,
and the top's groups span 49 ps at SS against 52 ps.

.. list-table:: Top clock parts, mean arrival of each leaf group (ps)
   :header-rows: 1

   * - part
     - run P18, SS
     - run P21, SS
     - run P18, FF
     - run P21, FF
   * - lane clock pins
     - 318.9 to 339.0
     - 316.9 to 336.9
     - 233.2 to 250.3
     - 232.0 to 249.1
   * - gate groups (956)
     - 472.4 to 503.9
     - 442.3 to 490.9
     - 317.5 to 340.1
     - 296.7 to 330.4
   * - ungated register leaves (155)
     - 452.4 to 490.0
     - 442.2 to 478.5
     - 308.4 to 333.4
     - 299.0 to 327.6
   * - read-return capture comb (33)
     - 470.1 to 496.3
     - 441.3 to 457.5
     - 317.6 to 334.4
     - 293.8 to 306.8
   * - SRAM clock buffers (10)
     - 452.9 to 499.4
     - 458.2 to 480.1
     - 313.7 to 341.3
     - 307.2 to 328.2
   * - balance buffers, tree builder's buffers
     - 2,016, 511
     - 363, 290
     - 
     - 

At FF every part scales by about 0.67 for cells and less for wires, so the
spreads above shrink. What each corner adds to a hop is set by the unshared
part of the clock path and its OCV:

- lane to lane, two lanes on one column leaf share all but their own trees,
  and two lanes on one branch share all but the leaf and their trees, about
  205 ps a side, or 20.5 ps of OCV for the hop at SS against the 20 ps of the
  chain hop budget. Lanes 1 and 2, and 2 and 3, share only the spine's root,
  about 255 ps a side, or 25.5 ps at SS. The flat run checks every hop;
- top to lane and lane to top, only the port buffer is shared, so about 510
  ps is unshared at SS and the top's feed and return registers carry 25 ps of
  OCV a side, which the top's own repair must cover;
- the read return is timed from the mean clock arrival at the port
  registers, with no shared path at all and the reference late while the
  capture is early, so every picosecond of insertion costs 0.1 ps of setup
  at SS and again of hold at FF. At about 500 ps the OCV alone took about 50
  ps of setup and 34 ps of hold (run P10).

Scan
----

Every flop is an ``SDFHx1``. The flow swaps each ``DFFHQNx1`` for it before
placement and stitches the chains by location after global placement. A
lane has four core-clock chains. The top has twelve core-clock chains
(``scan_in[4*LANES]`` to ``scan_in[4*LANES+11]``) and one fabric-clock chain
(``scan_in[4*LANES+12]``). The ports of the lane chains go straight to the
lanes' own scan pins.

- A chain takes a vertical strip of its domain's flops, runs away from its
  scan-in pin along the west half of the strip and back along the east half
  to its scan-out pin. The top's twelve core strips each hold 1,464 or 1,465
  of its 17,576 core flops, so that no top chain is longer than a lane chain
  (1,494 flops). Where a synchronizer pair would overfill a strip by one, the
  nearest single flop to the east takes its place.
- At the top, each chain is ordered again by clock leaf once the tree
  stands, so that most hops stay under one leaf.
- A synchronizer's second stage always follows its first stage, so no chain
  ends on a first stage and a first stage feeds nothing but its second.
- ``SDFHx1`` has only ``QN``, so every chain inverts at each flop.
- ``scan_en`` reaches every scan flop and clock gate (about 6,000 pins in a
  lane, 16,700 at the top). It is given a tree of ``BUFx4_ASAP7_75t_R`` with
  at most 24 loads a buffer, built by location after global placement, and
  each scan port gets a buffer of its own beside its pin. The tree does not
  depend on the chain count.

Synthesis
---------

Yosys maps both levels with ABC against the 888.9 ps period, in RVT and LVT
only. Mapped flat, ABC rewrote the lane's Kogge-Stone adders
(``dru_lane_adder``) and comparators (``dru_lane_compare``) into near
ripple-carry chains. The worst lane path then ran through 17 cells of the
carry chain that forms the first pixel centre (``u_centres.first_centre``),
and a rounding stage took 837 ps where the tree as written takes 535.

The lane is therefore synthesized with its arithmetic apart from the rest
until mapping:

- instances of ``dru_lane_adder`` and ``dru_lane_compare`` stay modules
  through generic synthesis;
- adders, subtractors and comparisons written as operators are moved into
  one more module once the coarse passes have formed them. That module is
  flattened again after generic synthesis, swept with the rest for logic that
  nothing reads, and formed again from what is left;
- everything else is flattened.

ABC maps the arithmetic with structural hashing and delay mapping alone, so
the prefix trees stay as written, and the rest with its default script. The
netlist is flattened for the physical flow. Flops are still named from the
register bit they hold. Three groups differ from the flat netlist:

- the 136 flops of ``u_centres.row_start`` now carry their register's name,
  where flat elaboration named them after the adder port they feed
  (``u_centres.g_plane[j].u_row.a``);
- 16 flops each of ``e1_centre`` and ``u_centres.row_start`` are plain flops
  with their enable in logic;
- ``r5_first`` is kept, where flat mapping proved it unused.

.. list-table:: Lane synthesis, same RTL
   :header-rows: 1

   * - figure
     - flat
     - arithmetic apart
   * - cells
     - 22,524
     - 23,179
   * - cell area (plain flops)
     - 3,264 um2
     - 3,330 um2
   * - flops
     - 5,974
     - 5,975
   * - worst slack, netlist without wires
     - -150 ps
     - +177 ps
   * - worst slack after global placement
     - -214.5 ps
     - +19.9 ps

The top's wide adders (fetch and status addresses, packer addresses and
re-anchoring) are ``dru_lane_adder`` instances and are kept apart the same
way. Its other operators stay in the flat netlist: moved apart they gave a
slower netlist (-268 ps against -255 ps, and -56.6 ns against -31.8 ns of
total negative slack, netlist without wires).

Placement and timing repair
---------------------------

Both levels are taken through timing-driven global placement, scan stitching,
repair and detailed placement. Timing is at SS for setup and FF for hold,
with 5% OCV and the specification's uncertainty, ideal clocks and parasitics
estimated from placement. The top times the lanes by the lane's Liberty
views, which the flow now writes from the routed lane with its extracted
parasitics. The table below was measured when repair was added to
placement, before the clock tree and routing existed and before the outline
was frozen, so its top columns rest on views of the placed lane.

Repair runs ahead of detailed placement, in this order:

- slew, capacitance and fanout (``repair_design``);
- setup, to a margin of 20 ps, which stands for the OCV on the unshared part
  of the clock tree (5% of two 200 ps paths at SS, as in the chain hop
  budget) that ideal clocks leave out. RVT, LVT and SLVT are all allowed, and
  the stage fails if SLVT ends above the specification's 28% of cells. SLVT
  held back for a second round was never used, because the resizer keeps the
  cell set of its first call, so the share is checked instead;
- hold, with the SRAM clock pins given 40 ps more hold uncertainty (48 ps in
  all) for this step alone. An SRAM needs 50 ps of hold at every corner, and
  ideal clocks hide its skew to the flops that feed it. The 40 ps cover the
  25 ps of neighbour skew and the 12 ps of OCV on the unshared clock path at
  FF from the chain hop budget.

Timing repair had been left out of placement because, tried on the top, it
showed no progress after ten minutes. The cause is the size of the job, not
a stall. The top missed the margin on 3,740 endpoints, by up to 796 ps and
mostly on logic paths of 25 to 30 cells, and repair works through the
endpoints one at a time, worst first. The first 20 iterations took the worst
slack from -796 to -642 ps, and a round over all endpoints ended at -511 ps
after more than 20 minutes. No port path, ideal clock or high-fanout net held
it up. Repair now takes at most the 200 worst endpoints, with at most five
passes an endpoint.

.. list-table:: Placed results
   :header-rows: 1

   * - figure
     - ``dru_lane`` before
     - ``dru_lane`` with repair
     - ``dru_top`` before
     - ``dru_top`` with repair
   * - synthesis
     - flat
     - arithmetic apart
     - flat
     - ``dru_lane_adder`` apart
   * - cells after synthesis
     - 22,524
     - 23,179
     - 45,425
     - 46,476
   * - placed cells
     - 24,273
     - 24,305
     - 51,710
     - 52,594
   * - placed cell area
     - 3,848 um2
     - 3,866 um2
     - 8,347 um2
     - 8,452 um2
   * - utilization
     - 60.5%
     - 60.7%
     - 84.0% with the macros
     - 84.1% with the macros
   * - setup WNS, TNS after global placement
     - -214.5 ps, -25.1 ns
     - +19.9 ps, 0
     - -452.9 ps, -370 ns
     - -281.6 ps, -258 ns
   * - setup WNS, TNS after detailed placement
     - -215.2 ps, -25.8 ns
     - +24.5 ps, 0
     - -448.9 ps, -372 ns
     - -74.8 ps, -3.4 ns
   * - hold WNS
     - 1.5 ps
     - 1.5 ps
     - -2.6 ps (SRAM data input)
     - 2.2 ps
   * - SLVT share
     - 0%
     - 0%
     - 0%
     - 2.4%
   * - detailed placement stage
     - 34 s
     - 39 s
     - 60 s
     - 378 s

The "before" columns are the flow without timing repair, on the same RTL.
The top at ten lanes is placed here, with its capture flops fixed in both
columns. Its repair alone, on the same global placement, takes the top from
-276.6 ps and -259 ns to -74.8 ps and -3.4 ns. The top's remaining misses are
long logic paths in the packer and dispatch. Its SRAM inputs end at least
19.9 ps above the hold requirement, short of the 40 ps margin on a few data
inputs of a row B holding SRAM, where repair stopped.

On the frozen RTL and outline, detailed placement in release 1.1 (run P18)
ends with setup +45.4 ps and 24,307 cells in the lane, and +14.7 ps and
53,049 cells at the top.

Checks
------

The floorplan check holds a placed database of either level to these rules
and fails on any miss:

.. list-table::
   :header-rows: 1

   * - rule
     - bound
   * - lane utilization, cells and taps over the core
     - 50% to 62% when placed (58% is judged on the routed lane)
   * - standard cells
     - inside the core, never within 1 um of a macro
   * - lane chain pins
     - own edge, on an M4 track, matching bits on one track
   * - lane north pins
     - north edge, on an M5 track
   * - top pins
     - ``l2_*`` west, scan south, others south within 110 um of the west edge
   * - lanes at the top
     - an even number, at least two, row A R0, row B MX, every pin on the
       top's M4 or M5 tracks
   * - facing chain pins
     - at most one track apart, channel at most 10 um
   * - SRAMs
     - ten, R0 or MY, no macro within 5 um of the pin edge, pins on M4 tracks
   * - read-return flops
     - every ``l2_rret_`` port has one, at most 5 um from its pin (x and y
       distances added)
   * - routing layers
     - the specification's top layer, no signal pin above it, supply pins on
       the specification's supply layer (M6 in a lane, M9 at the top)
   * - scan
     - every flop a scan flop and on a chain, one clock domain a chain, lane
       chains within 10% of each other, no chain ending on a synchronizer's
       first stage. At the top, ``4 * LANES + 13`` chains with the last on
       ``fabric_clk``, and none of the top's own longer than the longest lane
       chain

``make check-floorplan`` builds both levels before it checks them, so a
missing database stops it. ``make check-floorplan-fault`` shows the check
failing on a lane with one chain pin half an M4 pitch off its track, on a
top with one read-return flop 8 um east of its place, and on a top whose
first core chain of its own takes in flops of the next until it is one flop
longer than the longest lane chain. CI takes the lane from
RTL through global placement and holds it to its constraints, its grid and
these rules (``make ci-lane``, about 2.5 minutes).
