Kaikoura-DRU integration notes
==============================

``dru_top`` is delivered as one hard block with its ten resolve lanes
(``LANES`` = 10), ten SRAMs and power mesh inside. The GPU places twelve
copies in its memory partition, one beside each 32-bit GDDR6 controller,
each with its west edge facing the L2 slice that it serves. These notes give
what the chip team needs to place, connect, clock, test and program the
block. The *Kaikoura-DRU interface specification* defines the ports, formats,
registers and resets bit by bit.

The outline was frozen with the RTL (specification, RTL freeze and outline).
The block delivered is release 1.4 (Status), whose sign-off figures Status
gives. Unless a figure says otherwise, a figure in the other sections comes
from run P18, the build of release 1.1 (commit ``3bbc6c0``) from an empty
build in a clean clone.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - outline
     - 516.672 x 237.6 um (122,761 um2), a rectangle
   * - orientation
     - west edge towards the L2 slice, as built (R0)
   * - signal layers
     - M1 to M7
   * - power layers
     - M8 and M9 mesh, a ``VDD`` and a ``VSS`` strap 1.6 um wide every
       21.6 um
   * - supply pins
     - the vertical M9 straps (24 ``VDD`` and 24 ``VSS`` pin shapes in the
       top's sign-off of run P18)
   * - bumps
     - one for each net every 43.2 um in x and y, the two nets offset by
       21.6 um in both, each feeding the M9 strap beneath it
   * - over the block
     - no chip routing, since M8 and M9 carry the mesh

All signal pins are on the west and south edges, each 0.024 um wide and
0.192 um deep, on their layer's tracks and four tracks apart. The east and
north edges have no pins.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - edge
     - layer
     - pins
   * - west
     - M4
     - 1,111 pins from y = 12.156 to 225.276 um. ``l2_rret_data`` and
       ``l2_wr_data`` interleave bit by bit, bits 0 to 255 south of the
       L2 control pins and bits 256 to 511 north of them.
   * - south
     - M5
     - 265 pins from x = 2.412 to 53.100 um, in this order: ``core_clk``,
       ``core_rst_n``, ``fabric_clk``, ``fabric_rst_n``, ``cmd_*``,
       ``ahb_*``, ``scan_en``, ``scan_in``, ``scan_out``.

The pin order file ``doc/pin_order/dru_top.txt`` gives every pin with its
edge, layer, offset and width. ``flow/pin_order.tcl`` writes it from the
floorplan database (``make pin-order``), and the floorplan check and the
hand-off fail when a database and the file disagree. The top's pins follow
from the die height and fixed offsets along the west and south edges, not
from the lane width. A trial floorplan of the top on the lane abstract of
the frozen outline, 516.672 um wide, gave the same file as run P10's
floorplan, and the hand-off of run P18 found both final databases in
agreement with the pin order files.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 14 12 14 36

   * - ports
     - edge
     - clock
     - budget
     - connects to
   * - ``l2_rreq_*``
     - west
     - core
     - 400 ps
     - read request of the L2 slice
   * - ``l2_rret_*``
     - west
     - core
     - 578 ps
     - read return of the L2 slice, driven straight from its ECC correction
   * - ``l2_wr_*``
     - west
     - core
     - 400 ps
     - write port of the L2 slice
   * - ``cmd_*``
     - south, west end
     - core
     - 445 ps
     - resolve command source
   * - ``ahb_*``
     - south, west end
     - fabric
     - 800 ps
     - AHB-Lite fabric (slave port)
   * - ``core_rst_n``, ``fabric_rst_n``
     - south, west end
     - own
     - 50% of the period
     - reset controller
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - both
     - 50% of the period
     - chip scan controller

A budget is the input or output delay allowed outside the block in ``func``,
counted from the mean clock arrival at the block's own registers. In
``shift`` every port has 5,000 ps, half of the 10 ns shift period. Every
minimum delay is 0 ps. The block is timed with a ``BUFx4_ASAP7_75t_R`` driving
each input and 4 fF on each output.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 22 30

   * - clock
     - ``func``
     - ``shift``
     - uncertainty (setup, hold)
     - mean arrival at the registers, SS / TT / FF (run P18)
   * - ``core_clk``
     - 888.9 ps (1.125 GHz)
     - 10 ns
     - 26.7 ps, 8 ps (300 ps, 8 ps in ``shift``)
     - 453.2 / 356.7 / 306.6 ps
   * - ``fabric_clk``
     - 2.0 ns (500 MHz)
     - 10 ns
     - 60 ps, 8 ps (300 ps, 8 ps in ``shift``)
     - 150.1 / 112.1 / 93.2 ps

``core_clk`` is the clock of the GDDR6 controller (18 Gb/s divided by 16) and
is shared with the L2 ports of the slice. ``fabric_clk`` is asynchronous to
it, and every crossing between them is inside the block. The arrivals are
those of the top's own registers in the top's sign-off of run P18. Counted
from the edge at the clock port, a read return may therefore arrive about
578 + 453.2 = 1,031 ps late at SS. Over the whole core domain, lanes
included, the flat run of run P18 (``make flat-timing``) puts the 72,787
clock sinks between 451.3 and 529.9 ps at SS (skew 78.6 ps). Inside a lane
the registers see the clock a mean 179.8 ps after the lane's clock pin at SS
(lane sign-off, run P18).

The SDCs take every port delay from the register whose clock arrival is
nearest the mean of its clock (``at_mean_arrival``). They source that
procedure from the SDC helper of the sign-off tool, ``/opt/signoff/sdc.tcl``
on the machines that built the block, and it picks the register again at
each corner. Where that file is missing, the chip team must provide
``at_mean_arrival`` at that path or replace its two calls in each SDC by
``-clock`` and a ``-reference_pin`` of its choice.

Resets
------

Both resets are active low and synchronous to their own clock. The block has
no reset synchronizer and expects each reset already synchronized by the SoC
reset controller. Each reset may be asserted alone, at any time, for at least
4 cycles of its own clock. The specification sets no order between the two.
At start-up the top testbench asserts both resets and releases
``fabric_rst_n`` first and ``core_rst_n`` one core cycle later.

- The L2 slice must reset its channels to this block together with
  ``core_rst_n``. No return for a request made before a core reset may
  arrive after it, because the block reuses its tags right after the reset.
- If ``E0`` is the first rising edge of ``core_clk`` that samples
  ``core_rst_n`` high, ``cmd_ready``, ``l2_rret_ready`` and the valid outputs
  stay 0 until ``E2``, and the first transfer on a core port is at ``E3``. A
  transfer at the edge where ``core_rst_n`` is first sampled low is lost.
- A core reset alone discards the applied configuration, counters and error
  flags, and ``cmd_ready`` stays 0 until a configuration is applied again.
  The AHB shadow registers keep their values, so software only has to commit
  again. A set that was committed but not yet applied is applied once the
  core is idle after the reset.
- A fabric reset alone returns the AHB registers to their reset values and
  ignores AHB transfers while it lasts. The core keeps its applied
  configuration and finishes the commands in progress. The status snapshot
  reads 0 until the first copy, at most 5 fabric cycles after
  ``fabric_rst_n`` is sampled high, and a commit in the first cycle after the
  reset is taken.

L2 ports
--------

- A read request carries a 32-bit line address (64-byte lines) and an 8-bit
  tag. The slice returns each line with its tag, in any order, at most one
  line a cycle, and flags an uncorrectable ECC error on ``l2_rret_error``.
- ``l2_rret_ready`` is 1 whenever the core is out of reset, and the slice can
  return without waiting for it.
- A tag is reused only after its return has arrived. At most 131 reads are
  outstanding, one for each of the 128 staging tags and the status tags
  252, 254 and 255.
- The workload run of the top testbench resolves one compressed tile in 6.42
  cycles (2,156 cycles for 336 tiles, sign-off of run P18). At that rate the
  128 staging entries, two a tile, turn over in about 411 cycles. The L2
  round trip and the wait for dispatch must together stay below that, or
  the block slows down.
- At that rate the block reads 22.4 GB/s and writes 22.4 to 44.9 GB/s, the
  higher figure when all outputs fall back to uncompressed.
- Writes carry full lines. The order of writes to different lines is free,
  and a destination status line is written after the lines of its tiles.

Command port
------------

- A 64-bit command names the mode, a command tag and a rectangle of tiles.
  The field layout is in the interface specification under Resolve command.
- Up to four commands can be in progress. ``cmd_ready`` is also 0 in reset,
  before the first commit and while a commit waits to be applied.
- ``cmd_done`` pulses once for each accepted command, in the order of
  acceptance, with ``cmd_done_error`` set if the command met an error. The
  tag of the last command done is in ``LAST_DONE``.
- The block owns the destination tiles and destination status lines of a
  command from its acceptance to its ``cmd_done``. Source and destination
  surfaces must not overlap.

Software sequence
-----------------

1. Write ``SRC_BASE``, ``SRC_STATUS_BASE``, ``DST_BASE``,
   ``DST_STATUS_BASE`` and ``PITCH``. They go to the shadow set and have no
   effect yet.
2. Write 1 to ``CONTROL.COMMIT``. This clears ``STATUS.APPLIED``.
3. Poll ``STATUS`` until ``APPLIED`` is 1. The set is applied only when all
   commands accepted before it have completed. A commit written while
   ``BUSY`` is 1 is ignored.
4. Send commands on ``cmd_*`` and count one ``cmd_done`` for each.
5. After a ``cmd_done_error``, read ``ERRORS``, ``ECC_TILE`` and ``DROPPED``.
   The error flags stay set until the next commit is applied.

To change surfaces, repeat from step 1. After a core reset alone, steps 2
and 3 are enough. After a fabric reset alone, the block goes on with its
applied set, but the surface registers read as 0 until software writes them
again. The status registers are a snapshot of the core, up to 24 fabric
cycles old, so software should poll them rather than read them once.

Test
----

``NC`` is ``4 * LANES + 13``, 53 chains for the delivered 10 lanes. Every
flop is an ``SDFHx1`` scan flop, and the chains are stitched by placement
after global placement. The lane chain lengths below are those of run P30's
final netlists, as its scan shift simulation read them. The top's own chain
lengths are those of run P33's stitch at global placement. No chain of the
top's own is longer than the lanes' longest, so a full load takes 1,494
shift cycles.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - chains
     - clock
     - flops a chain, region
   * - ``4n`` to ``4n + 3`` (0 to 39)
     - core
     - lane ``n``, 1,493 to 1,494
   * - ``4 * LANES`` to ``4 * LANES + 11`` (40 to 51)
     - core
     - the top's 17,576 core-clock flops, 1,464 or 1,465 a chain, each chain
       a vertical strip of them from west (40) to east (51)
   * - ``4 * LANES + 12`` (52)
     - fabric
     - the top's fabric-clock flops, 431

- The scan pins sit on M5 on the south edge after the AHB port, every pin on
  four tracks: ``scan_en``, then ``scan_in[52]`` down to ``scan_in[0]`` from
  x = 32.940 um, then ``scan_out[52]`` down to ``scan_out[0]``, ending at x
  = 53.100 um. The pin order files list each position.
- The lane chains run from ``scan_in[4n + c]`` straight to lane ``n``'s
  ``scan_in[c]`` and back out on ``scan_out[4n + c]``. Lane ``n`` sits in
  row A for ``n`` < 5 and in row B otherwise (interface specification, Lane
  ports).
- A scan chain description of each level is delivered with the views. For
  every chain it gives the ``scan_in`` and ``scan_out`` ports, the clock,
  the length and the flops in order from ``SI`` to ``QN`` with the data's
  inversion at each flop, and for the top's lane chains the lane instance
  and lane chain that they pass through. It is written from the final
  netlist, and the scan shift simulation reads it back against that
  netlist. No scan DEF is delivered.
- ``SDFHx1`` has only an inverted output, so the data inverts at every flop
  of a chain.
- Both clocks shift at 100 MHz with ``scan_en`` at 1. The longest chain,
  1,494 flops, takes 14.9 us to load.
- In shift, the scan ports are timed like the other ports, from the mean
  clock arrival at the port registers with 0 ps as the hold budget, and the
  hops along a chain are timed at FF with 8 ps of hold uncertainty. The two
  clocks have no hold relation, and no chain crosses between them.
- Every clock gate takes ``scan_en`` on its test enable, so all gated clocks
  run during shift. The scan shift simulation shifts a pattern through every
  chain of both final netlists.
- Chains stay within one clock domain and have no lockup latches.
- ``scan_en`` is held constant in each mode (0 in ``func``, 1 in ``shift``),
  so no path from it is timed, and the 444.5 ps budget that the ``func`` SDC
  gives it has no effect. It should change only while both clocks are
  stopped.
- There is no test-mode pin, SRAM bypass or memory BIST. The SRAMs are not
  on the chains.

Lanes inside the block
----------------------

The lane ``dru_lane`` is a hard macro of 67.392 x 112.32 um (39 x 1.728 by
13 x 8.64 um), placed ten times in two rows of five. Its chain pins are on M4
on its west and east edges, its clock, reset and scan pins on M5 on its north
edge, and its supply pins are its M6 straps. The lane's pin order is in
``doc/pin_order/dru_lane.txt``, written from the floorplan of run P11 (the
lane's final database of run P18 matches it).

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - row
     - orientation
     - y (um)
     - lanes
   * - A
     - R0
     - 2.16
     - 0 to 4, west to east
   * - B
     - MX
     - 123.096
     - 5 to 9, west to east

The first lane of each row starts at x = 152.064 um and the next every
70.848 um (lane and a 3.456 um channel). The 8.616 um centre channel between
the rows carries the lane clock spine and the reset and scan buffers, and row
B is mirrored so that the north edges of both rows face it.

Every lane pin must lie on the top's tracks in both orientations. Mirroring
about x maps a lane track at height ``y`` to ``Y + H - y``, where ``Y`` is the
lane's lower edge and ``H`` its height. No single ``Y`` keeps both M4 and M6
pins on track, so the lane has no M6 signal pins. M5 pins keep their x, and
the lane width and row start are multiples of 1.728 um. M4 pins stay on
track when:

- an upright lane (row A) has ``Y`` a multiple of 0.048 um;
- a mirrored lane (row B) has ``Y + H`` equal to 0.024 um modulo 0.048 um.

The centre channel is the narrowest above 8.6 um that meets the second rule:
``Y + H`` = 235.416 um. Facing chain pins of neighbouring lanes are on the
same track, 0 tracks apart over 4,296 facing pairs in run P18
(``make targets``).

Power
-----

The static drop limit of 2% per rail is shared between the levels, since
their drops add: 0.5% in a lane and 1.5% above it. The drop of the chip grid
up to the bumps is not part of it. Each SRAM is taken at 4 mW.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - static drop (run P18 sign-off)
     - ``VDD``
     - ``VSS``
     - limit
   * - inside a lane
     - 0.48%
     - 0.45%
     - 0.5%
   * - top, above the lanes
     - 1.25%
     - 1.24%
     - 1.5%
   * - both levels (``make ir-split``)
     - 1.73% (worst rails added)
     -
     - 2%

The block draws 227.1 mW at TT on the workload run of the top testbench
(sign-off of run P18), 195.1 mW of it in its macros, the ten lanes and the
ten SRAMs. Sign-off counts each lane at the 12.22 mW of the lane's own run
and each SRAM at its Liberty power plus the 4 mW per SRAM of the
specification. The specification (Power) gives the power targets and the
figures by part. The SRAM views of the kit exist only at the typical
corner, so the power and the drop are estimates, as is all timing through
the SRAMs, which carries a 10% derate.

Hand-off views
--------------

``make handoff`` gathers the views into ``build/handoff``. It needs a
sign-off run of each level on the current build and stops with a message
when one is missing. Every file that the sign-off runs read from the build,
and every constraint, must be unchanged since, so the lane's abstract,
Liberty and GDS are those that the top was signed off with. The target also
checks that the top's lanes in its GDS are the lane's own layout, that both
netlists link, that the abstract has its supply pins on M6 and obstructions
on M1 to M6, and that the pin order files match the final databases.
``build/handoff/MANIFEST.txt`` lists every file with its size and SHA-256.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - file
     - content and source
   * - ``dru_top.gds``
     - the block, with the lanes' layout merged in. The kit's SRAMs have no
       layout and stay empty cells (``fakeram_256x128``, ``fakeram_256x64``).
   * - ``dru_top.v``
     - final netlist of the top alone, the lanes as ``dru_lane`` instances
   * - ``dru_top_with_lane.v``
     - the same with the lane's module ahead of it
   * - ``dru_top_ss.spef``, ``_tt``, ``_ff``
     - parasitics of the top for each corner
   * - ``dru_top.func.sdc``, ``dru_top.shift.sdc``
     - the constraints of each mode, as committed
   * - ``dru_top_pin_order.txt``
     - pin order of the block
   * - ``dru_lane.gds``
     - the lane
   * - ``dru_lane.lef``
     - lane abstract: pins, obstructions on M1 to M6, supply pins on M6
   * - ``dru_lane_ss.lib``, ``_tt``, ``_ff``
     - lane timing views at each corner
   * - ``dru_lane.v``
     - final netlist of the lane
   * - ``dru_lane_ss.spef``, ``_tt``, ``_ff``
     - parasitics of the lane for each corner
   * - ``dru_lane_pin_order.txt``
     - pin order of the lane

The netlists and parasitics are those that sign-off wrote and extracted from
the final databases. Its gate-level simulation and equivalence check ran on
these netlists and its timing on these parasitics. The netlists leave out
taps, fillers and decaps, which the GDS holds. The flow writes one SPEF of its
own in each level's ``final/``. In run P18 the top's was identical to each
of sign-off's three but for the date line, and the three corner files are
identical to each other, because the kit has one set of extraction rules. The flow reads
``constraints/dru_top.func.sdc`` as committed at every stage and writes no
copy of it. ``dru_top.shift.sdc`` is read by sign-off alone. No Liberty or
abstract of the whole block is written.

The corners are SS at 0.63 V and 100 C, TT at 0.70 V and 25 C, and FF at
0.77 V and 0 C.

.. code-block:: text

   make lane top            # both levels to GDS, lane abstract and Liberty
   signoff run signoff/dru_lane.toml
   signoff run signoff/dru_top.toml
   make handoff             # build/handoff and its MANIFEST.txt

``make signoff`` runs the first three steps and the project's own checks.
``make pin-order`` writes the pin order files again from the floorplan
databases. ``make handoff-fault`` and ``make check-pin-order-fault`` show the
hand-off and the pin order check failing on bad inputs.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - tool
     - version
   * - OpenROAD (and its OpenSTA)
     - 26Q2 (standalone ``sta`` 3.1.0)
   * - Yosys
     - 0.69+post
   * - KLayout
     - 0.30.8
   * - Verilator
     - 5.046
   * - Icarus Verilog
     - 13.0
   * - signoff
     - 1.6d

The versions are those that the tools print on the build machine. The SPEF
headers and sign-off reports of run P18 name OpenROAD 26Q2 and signoff 1.6d.

Status
------

Release 1.4 (commit ``47524f8``; design, flow and sign-off configuration of
commit ``0c4c1b3``)
is signed off and its views are the ones for integration: ``make handoff``
on its build writes the 21 files, with a list of their sizes and SHA-256.
Against release 1.2 it widens the top's scan ports to ``4 * LANES + 13``
chains (twelve core chains of 1,464 or 1,465 flops, against the lanes'
1,494), delivers a scan chain description, mends the packer's rate and the
stream rate at 12 to 16 lanes, lowers the top's clock power and clocks every
SRAM ahead of its source flops. The stream rule of the interface counts 5.1
cycles a tile for the metadata SRAMs and 6.4 cycles for each fallback
output, and 16 lanes would give 5.1 cycles a tile rather than the 4.5 of a
scaling from 12 lanes (*Kaikoura-DRU interface specification*, Latency and
rate).

Release 1.4's build, run P37, ``make signoff`` from an empty build of commit
``0c4c1b3``, gives SIGNOFF PASS at ``dru_lane`` and ``dru_top`` with the
locked limits compared and passes the project's own checks (scan shift,
four-state reset, flat timing, targets, the IR split and SRAM clocks), and
``signoff run --release`` passes at both levels on the same build. Top setup
is +7.5 ps at SS and hold +1.5 ps at FF, register clock slew 45.6 ps at TT,
port skew 20.7 ps and static drop 1.131% (with the lane's 0.342%, 1.473% of
2%); flat timing gives a core skew of 94.2 ps at SS and 99.8 ps at FF
against 100 ps. Power at TT on the workload run is 206.85 mW for the block,
of which the top's own cells take 23.91 mW and its clock network 9.96 mW,
and 11.04 mW for a lane (clock 3.23 mW). The lane's setup is +28.4 ps and
its hold +4.2 ps. Run P36, the same design and flow built in steps, gives
the same sign-off figures. Release 1.2 (commit ``f075491``, run P23),
release 1.1 (commit ``3bbc6c0``, run P18) and release 1.0 (commit
``d8fec02``, run P13) were signed off the same way. The table below is
release 1.1's (run P18); later figures are in the run records.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - check
     - figure (run P18)
     - limit
   * - setup, ``func`` at SS
     - +6.3 ps (row 0 packer)
     - 0 ps
   * - hold at FF, both modes
     - +4.4 ps (holding SRAM write data)
     - 0 ps
   * - slew and capacitance
     - no pin over at any corner
     - 320 ps at SS
   * - register clock slew at TT
     - 44.1 ps at most over 13,448 clock pins
     - 60 ps
   * - clock skew at port registers, ``func``
     - 17.7 ps at SS, 0 of 1,411 registers over
     - 44.4 ps
   * - flat timing, hierarchy as one
     - setup +6.3 ps at SS, hold +3.2 ps at FF
     - 0 ps
   * - clock insertion and skew, core domain
     - 529.9 ps and 78.6 ps at SS
     - 595 ps, 100 ps
   * - hop slack, flat against abstract
     - within 5.2 ps at SS and 3.2 ps at FF
     - 10 ps
   * - lane utilization
     - 57.72%
     - 58%, within one point

DRC ran on 250 of the die's 1,248 windows with no violation (164,309
markers in 19 rules that stock blocks also break are not judged). ASAP7 has
no LVS deck, so sign-off traced the metal to the cells' pins without
extracting devices, and the lanes only to their pins.

The summary of the top's routed repair stage in run P18 gives 1,820 router
markers. They are the count of a detailed route that stopped on a pin
without an access point and was routed again, and the stage does not judge
them. Sign-off's rule check of the final database finds 0 violations and 0
shorts over the whole die.
