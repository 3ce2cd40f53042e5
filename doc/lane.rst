Kaikoura-DRU resolve lane
=========================

The resolve lane ``dru_lane`` takes one pixel per cycle from its current
input slot, evaluates its four samples, reduces them, refits the result and
sends values and closing data back on the return chain. Twelve identical
lanes are hardened once and placed as macros. What a lane does, bit by bit,
is given in the *Kaikoura-DRU interface specification* under Evaluation,
Reduction, Refit and Lane ports. This chapter describes how the RTL does it:
the stages, the loop, the buffers, the stall rules and the cycle counts.

The RTL is the module ``dru_lane`` and its submodules ``dru_lane_*``.

Structure
---------

A flit moves through the lane as follows.

- The feed station registers every feed flit once. A flit with hop 0 stays
  in the station register for one cycle as an empty slot, and that register
  is also the lane's input register.
- Tile and piece flits fill the next input slot. A complete load moves whole
  into the current slot, which is the only slot the pipeline reads.
- The head issues one pixel per cycle from the current slot into a pipeline
  of six register stages, E1 to F6, which ends in the output stage O7.
- O7 packs values into value flits, keeps the running tile's output indices
  and residuals, and hands a finished tile to the closing buffers.
- The return station registers every return flit once and puts the lane's
  own flits and credits into empty slots.

Every stage moves on together. The pipeline has one stall condition, taken
at O7, and otherwise runs with bubbles where the head has nothing to issue.

Input slots and credits
-----------------------

The two slots of 1,024 bits (834 bits are used) are arranged as a queue:

- The next slot is written by the flits of a load, flit ``f`` into its
  quarter ``f``, each quarter through its own clock gate.
- The current slot is loaded from the next slot in one cycle (a move). This
  happens as soon as the next slot is full and the current slot is empty or
  is released in the same cycle.
- The current slot is released when the last pixel of its load leaves E1,
  because E2 is the last stage that reads it (planes, plane count, raw
  samples). The release returns a credit.

The head issues pixels from the current slot. When the current slot has
issued its last pixel and a full load waits in the next slot, the head takes
the first pixel of that load straight from the next slot, in the same cycle
as the move. Loads therefore follow each other without a bubble, for tiles
and for pieces alike.

A pixel counter at the head numbers the pixels of a tile from 0 to 63 and
wraps at the end of every tile. A piece is released after its eighth pixel
and a tile after pixel 63. The ``first`` bit of the feed is not used by the
lane.

Pipeline
--------

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - stage
     - work in the cycle before the register
     - register contents
   * - head
     - read the plane indices of the pixel from the current slot (from the
       next slot for the first pixel of a load) and step the plane centres
     -
   * - E1
     - (registers of the head)
     - pixel number, four sample plane indices, mode, piece flag, and the
       exact centre of all four source planes at this pixel (34 bits each)
   * - E2
     - for each sample the centre of its plane plus ``DX * dx + DY * dy``
       in carry-save form, and for each plane the rounded prediction ``q``
     - four sample sum and carry pairs, four predictions (26 bits), plane
       count, mode, indices
   * - E3
     - add, round half to even, clamp to 24 bits
     - four sample values, four predictions
   * - R4
     - reduce by min, max or sample 0, keep the winner's plane ``w`` and
       mark the planes below the plane count
     - value ``v``, ``w``, predictions, usable planes
   * - R5
     - residual of ``v`` against each plane and its fit flag
     - ``v``, ``w``, four fit flags, four residual bytes, first-pixel flag
   * - F6
     - refit: choose the plane and update the output-plane set
     - value, output index, residual, flit and tile end flags, and the set
   * - O7
     - shift into the value assembly, the return queue and the running
       closing data, or move the tile to a closing buffer
     -

A piece pixel takes the same path. E2 loads its raw samples in place of the
carry-save pairs, with a fraction of one half that rounding and clamping
leave unchanged, and no plane is usable for it, so the tile falls back.

Evaluation
~~~~~~~~~~

We evaluate the centres incrementally and the samples from the centres.
Evaluating all eight positions from the anchors in every pixel needs eight
carry-save trees of 10 to 13 rows (about 8,000 cells in a first synthesis),
and a sample's tree is five carry-save levels deep behind its plane select.
Stepping the centres costs twelve 34-bit adders at the head and leaves each
sample a tree of three levels.

- The centre of pixel 0 of each plane, ``A + 8 * DX + 8 * DY + 128``, is
  worked out from the next slot when the third flit of a load is written.
  The planes are complete by then, and the load cannot move for at least two
  more cycles, so the three-operand add has a register to itself.
- At the move the four centre accumulators and four row-start registers
  take these values. Each later pixel adds ``16 * DX`` to the pixel on its
  left, or ``16 * DY`` to the first pixel of the row above. Every sum is
  exact, modulo ``2**34``, so the order of additions does not matter.
- A sample adds to the centre of its plane the slopes times its offset from
  the centre, ``(dx, dy)`` of ``(-2, -6)``, ``(6, -2)``, ``(-6, 2)`` and
  ``(2, 6)`` for samples 0 to 3. An offset of 6 is two shifted rows and a
  negative one is the inverted slope plus one, so each sample sums five or
  six rows in three carry-save levels.

Every depth carries a bias of 128, so ``rne(z)`` is bits ``[33:8]`` of the
biased sum, with bit 0 cleared when bits ``[7:0]`` are zero (the tie). The
prediction needs only this step and is formed in E2, and the sample takes a
34-bit add first, in E3.

Residuals
~~~~~~~~~

A plane fits when ``v - q + 128`` lies in 0 to 255. R5 adds the three terms
in carry-save form, takes the low byte from a 9-bit adder and checks the
upper 19 bits for zero without a carry chain. With every lower bit zero, the
carry into bit ``i`` of ``a + b`` is ``a[i-1] | b[i-1]``, so each bit is
checked on its own. The residual byte is the low byte with bit 7 inverted.

Refit loop
----------

F6 holds the tile's output-plane set:

.. list-table::
   :header-rows: 1

   * - state
     - bits
     - meaning
   * - membership
     - 4
     - source plane ``j`` is in the set
   * - position
     - 4 x 2
     - output plane number of each member
   * - size
     - 3
     - number of output planes
   * - source
     - 4 x 2
     - source plane of each output plane, zero beyond the size
   * - fallback
     - 1
     - sticky: some pixel had no fitting plane

For each pixel the loop chooses the first of the four rules of the interface
specification (Refit), using the fit flags and residual bytes that R5 has
registered, so the loop itself is only an AND with the membership, a
priority pick, a position lookup and the update. R5 also registers whether
the pixel is the first of its tile, which keeps the pixel number out of the
loop. A tile's first pixel sees an empty set, which is why the set needs no
reset. A piece pixel has no usable plane, so an uncompressed source always
falls back.

Return queue and value flits
----------------------------

Values shift into an assembly register from the top, 24 bits a pixel. The
register keeps the latest 248 bits, and with the value now leaving F6 they
form a 272-bit window. A value flit ends with pixels 10, 21, 31, 42, 53 and
63. Because the 24-bit values straddle the 256-bit flit edges, the finished
flit lies 8 bits up in the window (flits 0 and 3), 0 bits (flits 1 and 4) or
16 bits (flits 2 and 5). It is copied into the return queue, a hold register
of one flit, in the cycle its last pixel leaves F6.

The return station injects the held value flit first and a closing flit
otherwise, because the pipeline stalls on a full hold register while a
waiting closing flit only keeps a buffer.

Every field of the outgoing slot is selected by ``ret_in_valid`` alone,
because that input arrives late and fans out to the whole payload. A slot
that arrives empty therefore leaves with the lane's own kind, index and
payload, with hop 0, whether or not the lane injects into it, and only
``ret_out_valid`` tells the two apart. An empty credit field leaves with
credit hop 0. The interface gives these fields no meaning in an empty slot.

Closing buffers
---------------

O7 shifts each pixel's output index (2 bits) and residual (8 bits) into the
running closing data, which keeps the latest 63 pixels. When the tile's last
pixel leaves F6, the running data, that pixel and the header (fallback,
plane count minus 1, source planes) are written into the newer of two
closing buffers, 651 bits each, with pixel ``p`` at its place in the closing
flits. The newer buffer moves into the older one as soon as the older is
empty.

- Only the older buffer is sent, so no flit chooses between buffers.
- Grants are counted (at most two), because a second grant can arrive while
  the first tile still waits for empty return slots.
- A fallback tile sends flit 0 alone, with its indices forced to zero. Its
  header is 1, because the set of a fallback tile is not used.
- The older buffer is freed when its last closing flit is injected.

Stall rules
-----------

The whole pipeline holds in a cycle when the pixel in F6 cannot leave:

- it ends a value flit and the hold register is full, or
- it ends its tile and the newer closing buffer is full.

Both terms come from flops, so the hold signal is one gate deep before its
fan-out to the stage clock gates. A hold register or buffer that empties in
the same cycle still costs that one cycle.

The head does not issue when the pipeline holds, or when neither slot has a
pixel to give. Nothing else stops it.

Reset
-----

``core_rst_n`` is sampled into one flop of the lane, the third stage of the
core reset. That flop resets, synchronously:

- every station flop, payload included, so a lane in reset sends and
  forwards nothing
- the slot and buffer flags, the pipeline valid bits, the pixel and load
  counters, the grant and credit counters and the closing flit counter.

Datapath registers, the slot contents and the refit set are not reset.
There is no asynchronous reset.

Clock gating
------------

Registers that load together go through ``dru_clock_gate`` with
``scan_en`` on the test enable, 17 gates in all:

- the four quarters of the next slot, and the current slot
- the first centres, the centre accumulators and the row starts
- the data registers of E2, E3, R4 and R5
- the value assembly and the hold register
- the running closing data and each closing buffer

The station registers load every cycle and have no gate. Small registers
with an enable (E1, F6, the set) use a hold mux.

Cycle counts
------------

A count runs from the cycle in which the first event is seen at a port or
register to the cycle in which the second is. All figures were measured in
simulation of the RTL.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - cycles
   * - pixel issued at the head
     - its value in the return queue
     - 7
   * - flit 0 of a tile load at ``feed_in`` (flits back to back)
     - value flit 0 at ``ret_out``, empty return chain
     - 23 (22 for a piece load)
   * - last pixel of a tile issued
     - closing data in the newer buffer
     - 7
   * - last pixel of a tile issued
     - closing data in the older buffer, ready to send
     - 8
   * - grant flit at ``feed_in``
     - closing flit 0 at ``ret_out``, empty return slot
     - 3
   * - last pixel of a slot issued
     - credit at ``ret_out``, empty credit field
     - 3
   * - tile to tile, both slots loaded
     - compressed or uncompressed source
     - 64

The closing data is ready to send in the same cycle as value flit 5 can
first leave the lane, so the top's rule of granting only after value flit 5
costs no time. The 64-cycle tile interval leaves 8 cycles of the 72-cycle
budget for feeding gaps and return-chain waits.

Size
----

Flops by unit, from a synthesis that keeps the submodules:

.. list-table::
   :header-rows: 1

   * - unit
     - flops
   * - input slots, E1, head
     - 1,704
   * - running closing data and two closing buffers
     - 1,938
   * - E2 and E3
     - 616
   * - value assembly and return queue
     - 508
   * - plane centres
     - 408
   * - return station and credits
     - 272
   * - feed station
     - 268
   * - R4, R5, F6 and the set
     - 275
   * - reset flop
     - 1
   * - total
     - 5,990

The flow gives these counts for the whole lane in release 1.1 (run P18):

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - flops
     - cell area
   * - synthesis, RVT and LVT, adders and comparators mapped as modules
     - 23,179
     - 5,975
     - 3,330 um2
   * - detailed placement, with scan flops, port buffers and repair
     - 24,307
     - 5,975
     - 3,866 um2
   * - routed, after the threshold swap
     - 25,827
     - 5,975
     - 4,112 um2 (57.72% of the core with taps)

The flop count is about 1,000 above the 5,000 that the *Kaikoura-DRU
specification* assumes for a lane. The closing data is kept three times
(running, newer, older), since the interface requires two closing buffers
besides the running tile, and the predictions ride along for three stages
to meet the values in R5.

Timing notes
~~~~~~~~~~~~

The adders (``dru_lane_adder``) are Brent-Kung prefix trees, and the
comparators (``dru_lane_compare``) decide from the top bits down in a tree.
The flow maps both as modules of their own, and the lane relies on that.
Mapped flat with the rest of the lane, the 34-bit adders came out close to
ripple carry, and placement missed by 353 ps after repair, on the E3
rounding and the plane centres. Kogge-Stone trees met timing as modules
too, but took 2,600 more cells (222 um2, 3.4% of the core).

The chain inputs arrive 400 ps into the cycle, so the return station is the
critical part of the lane. Its fields are selected by ``ret_in_valid``
alone (see Return queue and value flits). With the inject term ahead of
the fan-out, that path missed by 9 ps at global placement. The worst paths
after detailed placement at SS, with ideal clocks, 5% OCV and the scan
flops in:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - slack
   * - ``ret_in_valid``
     - ``ret_out_data``, ``ret_out_index``, ``ret_out_valid``
     - 23 ps, 33 ps, 45 ps
   * - ``feed_out_data`` flops
     - ``feed_out_data`` ports
     - 50 ps
   * - ``f6_tile_end`` (the stall)
     - centre accumulators
     - 78 ps
   * - E3 values
     - R4 value
     - 79 ps
   * - ``e1_index``
     - E2 sample sums
     - 107 ps
   * - centre accumulators
     - centre accumulators
     - 113 ps

These are placement estimates from before the outline was frozen, not
sign-off timing. The lane's sign-off in run P18 gives setup +13.9 ps at SS
and hold +2.2 ps at FF.

Assertions
----------

The RTL checks, with immediate assertions that synthesis ignores:

- a load never arrives while the next slot is still full
- the head never issues from the next slot before the current one is
  released
- a value flit is never written over a full hold register
- a tile never ends with the newer closing buffer full
- grants never exceed the two closing buffers, and credits the two slots
