Kaikoura-DRU top level
======================

The top ``dru_top`` takes resolve commands, reads source tiles from the L2
slice, hands them to the lanes, packs what comes back and writes destination
tiles and status lines. It holds the ten SRAMs, the control registers and the
two lane rows. What is seen at its ports is given in the *Kaikoura-DRU
interface specification*. This chapter describes how the RTL does it.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - module
     - function
   * - ``dru_command``
     - four command slots in acceptance order, ``cmd_ready``, in-order
       completion and ``cmd_done``
   * - ``dru_fetch``
     - raster walk of the oldest command, status line reads, staging
       allocation, the read request port
   * - ``dru_capture``
     - read-return flops at the west edge, the staging SRAMs and the arrival
       state of the staging entries
   * - ``dru_dest_status``
     - the two destination status buffers
   * - ``dru_dispatch``
     - tile descriptors, lane choice, the staging reads, the slot image and
       the feed flits, a metadata writer for each row
   * - ``dru_row``
     - one lane row: return flop stage, credits, value queues, grant queue,
       holding and metadata SRAMs, metadata write queue, feed launch sideband
   * - ``dru_packer``
     - one row's packer: tile table, three packer slots, metadata reader,
       holding reader and line builder
   * - ``dru_l2_write``
     - the L2 write port, shared by both packers and the status write-back
   * - ``dru_retire``
     - retires a written tile into its status buffer and its command
   * - ``dru_log``
     - error flags, last ECC tile, dropped tag and count, done counters
   * - ``dru_regs``
     - AHB registers and the clock-domain crossings, described in
       *Clock-domain crossings*

Tile flow
---------

A compressed source tile takes this path.

1. The fetch finds its code in the source status line, makes sure the
   destination status line of the tile is open, allocates one staging pair
   and requests lines 0 and 1 with the entry as tag.
2. The capture writes each line into staging one cycle after it arrives, or
   later when a dispatch read takes staging in that cycle.
3. Dispatch takes the tile once both lines are in. It picks a lane, reserves
   a holding slot ``s`` in the lane's row, reads both lines into the slot
   image and sends four flits. It writes planes 0 to N-1 of line 0 into the
   row's metadata SRAM at ``5s``.
4. The lane sends six value flits, written to holding entries ``6s`` to
   ``6s+5``, and then waits for a grant.
5. The packer grants a free packer slot to the oldest waiting lane and
   receives the closing flits. The builder writes the residual line and then
   the header line, with each kept plane re-anchored from the metadata SRAM.
   A fallback tile instead reads the six holding entries and writes four
   lines of containers.
6. Once the last line has been accepted, the tile is retired: its code is
   merged into the status buffer, the holding slot is freed and the
   command's tile count drops.

An uncompressed source tile takes eight staging pairs and goes to one lane as
eight pieces of three flits. Pieces 1 to 7 are sent as credits come back,
interleaved with other tiles, so up to four uncompressed tiles are in
progress on different lanes at once. A lane with an unfinished uncompressed
tile takes no other load.

Commands and completion
-----------------------

A command is checked when the fetch reaches it, one cycle after the slot is
first seen waiting, because the check is registered. Mode ``11``, or ``X0``
plus the width beyond ``PITCH``, marks it failed and fetched at once, with no
memory access. The first row base ``Y0 * PITCH`` is formed by a shift-and-add
over at most 12 cycles, and the walk then adds ``PITCH`` once per row.

The oldest slot completes when all three hold:

- the fetch has finished the command;
- no tile of the command is between allocation and retirement;
- no destination status buffer owned by the command waits for its write.

``cmd_done`` and ``cmd_done_error`` come from flops in the cycle after that,
for the oldest slot only, so completions are reported in acceptance order. The
error bit is set by a malformed command, a reserved source code, an ECC error
in a source line of the command, or an ECC error in a status line that the
command uses.

``cmd_ready`` is a flop loaded with the ports-open state, ``cfg_valid``, not
``cfg_pending`` and a free slot after the current cycle. It therefore falls
one cycle after ``cfg_pending`` rises. A command taken in that cycle counts as
accepted before the new set, because ``core_idle`` is held low while
``cmd_ready`` and ``cfg_pending`` are both high. ``core_idle`` is otherwise
high when no slot is in use.

Tile fetch
----------

- The source status line is read with tag 252 into staging entry 252, which
  no source tile uses. The fetch keeps one quarter of it (the codes of 64
  tiles) in a register and reads the next quarter from staging when the walk
  leaves it. The line is read again when ``i >> 8`` changes and at the start
  of each command.
- Source lines are requested in ring order, one request a cycle through the
  registered request stage and its skid entry, so ``l2_rreq_ready`` reaches
  only the port's valid flops. A compressed tile takes 2 entries and 3 cycles of
  the fetch, an uncompressed one 16 entries and 17 cycles.
- The tile's line compares (source status line, open buffer, both destination
  buffers), its window hit and its code are registered. While the lines of a
  tile are issued they are formed for the following tile, so the walk loses no
  cycle between tiles. A skip, a window read, a source status load or an open,
  reopen or close of a buffer leaves them stale, and the walk waits one cycle.
- Request addresses are formed a cycle ahead from the tile index. A
  destination status request waits one cycle in its state for its address.
- A tile with a reserved code is skipped and flags its command. Tiles are
  allocated only while the descriptor queue (32 tiles) and the staging ring
  (64 pairs) have room.

Destination status lines
------------------------

Two buffers hold a line each, with its codes, a pending-tile count, an owner
command and a flag that is set once any code has been merged. The fetch opens a buffer for the
line of the current tile:

- A buffer that holds the line and has been written back is reopened by the
  new command without a read.
- A buffer that holds the line but still waits for its write-back makes the
  fetch wait. This serializes commands that share a line.
- Otherwise a free buffer is loaded with the line (tag 254 or 255).

A buffer is closed when the walk leaves its line or the command ends. A closed
buffer with no pending tile is written back if any code was merged, and its
acceptance settles the owner's debt. The write request is raised a cycle after
the buffer drains, with an address held in a register, because a drained
buffer stays drained until its debt is settled. A written buffer is dropped when its
owner completes without another command having reopened it, because the block
owns the line only from acceptance to ``cmd_done``.

Note that a narrow rectangle on a wide surface changes status line at every
row. With two buffers such a command has at most two status lines in flight,
and the fetch opens a third only once the first one's write-back has been
accepted. Two rows then take one pass of an isolated tile on the farthest
lane, one read latency and a few cycles for each tile of a row. The
specification bounds this and the cost of a command boundary inside a line
(Throughput and bandwidth).

Dispatch and feed
-----------------

The lane choice is made in one cycle and carried out in the next. No choice is
made in a cycle that carries one out, so every choice sees the credits,
holding slots and queue room left by the one before. Between choosing and
carrying out, credits, queue room, free holding slots, staging arrivals and
free contexts can only grow, so a choice never becomes wrong. A context popped
in the choosing cycle already counts as free. The holding slot is chosen with
the lane and passed to the row with the allocation.

Dispatch keeps two tiles or pieces in flight between staging and the feed.
Each has a line 0 and a line 1 read from staging into a shared 834-bit slot
image. Load flits always take the row's launch register, and a grant waits for
a free cycle there. Every flit therefore leaves in the cycle its data is
ready, so the next read can be issued one cycle before a half of the slot
image is released. A compressed tile then takes 4 cycles of the dispatch at
best. The entry to read next is known from registers alone, and only the
request waits for the half to be released. Staging takes its address from
that pending read, so the late request never reaches the SRAM pins. A
dispatch read waits for a line return only when a held line is written in
the same cycle (SRAM use). A staging pair is freed a cycle after its second
read is granted.

Lanes are visited round-robin in the order A0, B0, A1, B1 and on. A lane is
eligible with a credit, room in its value queue and a free holding slot in
its row. Both rows take their feed data from one register, since a lane reads
the data only with valid.

Return collect and packer
-------------------------

Each row registers its return chain once at the top. A value flit from hop
``h`` is written to the holding slot at the head of lane ``h``'s value queue,
and flit 5 moves the lane into the grant queue. Credits return to the lane
that the credit hop names.

A packer slot is granted to the head of the grant queue when no other slot
still receives from the same lane, so closing flits are matched by hop. The
builder takes the ready slot whose last closing flit arrived first, from a
registered queue of ready slots, and frees it at once: the residuals go to
the line register and flit 0 to the builder. While the builder works, the
metadata reader fills a plane register for the next job. A kept plane is
selected as its second word leaves the SRAM and re-anchored in the next cycle.
Only the words up to the highest kept plane are read. A new job may start its
reads in the cycle that hands the planes to the header line, because its
first plane lands three cycles later.

A fallback job's six holding entries are read by a holding reader of their
own. It issues an entry in every holding cycle that a value write leaves
free and starts the next ready fallback job in the cycle that the current
job's last entry is issued. An entry that the line register cannot take yet
waits in a queue of two 256-bit entries. A read is issued only while the
queue is empty, or holds one entry and no read data arrives in that cycle,
so the issue depends on registers alone and no path runs from the L2 write
port to the holding SRAM pins. An entry loads the line register in the cycle
that its line is taken.

The tile address is formed in the second cycle after the grant, from the line
and tile offset selected in the first. The address of the line being written
is held in a register that steps down from line 1 to line 0 for a compressed
tile and up from line 0 for a fallback tile.

A tile whose source returned an ECC error is granted and received like any
other, writes nothing and is retired with its error.

SRAM use
--------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - SRAMs
     - word
     - contents
   * - staging, 4 x 256x128
     - 512 bits
     - entry ``e`` (0 to 127): source line with tag ``e``; entry 252: source
       status line
   * - holding, 2 x 256x128 a row
     - 256 bits
     - slot ``s``: entries ``6s`` to ``6s+5``, value flits 0 to 5
   * - metadata, 1 x 256x64 a row
     - 64 bits
     - slot ``s``: words ``5s`` to ``5s+4``, source line 0 bits 0 to 319

Writes from the return chain always win their holding SRAM, because the
chain cannot wait. Staging is taken in this order.

- A held line is written first, and a new return takes its place in the
  same cycle.
- The pending dispatch read comes next, and a new return goes to the
  held-line register.
- A registered return is written directly when neither is waiting.
- The status window of the fetch comes last. It also waits while a dispatch
  read is pending or a line is held.

A dispatch read can therefore lose staging only to a second return while a
line is held. The held line (512 bits and its tag) loads on an enable from
flops alone. Its valid flop runs on the free clock and is set only for a
return that writes staging (an awaited source line or the source status
line), so a dropped return or a destination status line never waits there.
A return written directly takes staging for its cycle even
when it writes nothing there (a destination status line or a dropped
return), because the address is chosen before the tag is decoded. A pair
whose line is held does not count as arrived, so dispatch never reads it
before it is written.

Packer reads win the metadata SRAM over dispatch writes. A write that meets
a read waits in an eight-entry queue in the row and is written, in order, in the
next cycles without a read. The row reports its queue depth to the dispatch,
which starts a row's write only while the queue can take it and the write
already on its way. The packer reads a tile's words only after its closing
flits, long after its dispatch, and an assertion checks that no read meets a
queued write to its address.

Accesses at 12 lanes, with one tile in 6 cycles and each row seeing one tile
in 12:

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - resource
     - per tile
     - load
   * - staging
     - 2 writes, 2 reads
     - 67%
   * - holding, per row
     - 6 writes, and 6 reads for a fallback output
     - 50%, 100%
   * - metadata, per row
     - N+1 writes (2 to 5), up to 5 reads
     - at most 83%
   * - feed chain, per row
     - 4 flits and 1 grant
     - 42%
   * - return chain, per row
     - 9 flits (compressed), 7 (fallback)
     - 75%, 58%
   * - L2 write
     - 2 lines (compressed), 4 (fallback)
     - 33%, 67%

Slots and queues
----------------

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - item
     - count
     - held in
   * - command slots
     - 4
     - ``dru_command``
   * - staging pairs (entries 0 to 127)
     - 64
     - ``dru_fetch``, ``dru_capture``
   * - held line return
     - 1
     - ``dru_capture``
   * - tile descriptors
     - 32
     - ``dru_dispatch``
   * - uncompressed tiles in progress
     - 4
     - ``dru_dispatch``
   * - dispatch contexts
     - 2
     - ``dru_dispatch``
   * - holding and metadata slots, per row
     - ``4 * LANES/2 + 4`` (24 at 10 lanes)
     - ``dru_row``
   * - credits, per lane
     - 2
     - ``dru_row``
   * - value queue, per lane
     - 4
     - ``dru_row``
   * - grant queue, per row
     - 16
     - ``dru_row``
   * - packer slots, per row
     - 3
     - ``dru_packer``
   * - holding entry queue, per row
     - 2
     - ``dru_packer``
   * - retire record, per row
     - 1
     - ``dru_packer``
   * - destination status buffers
     - 2
     - ``dru_dest_status``

A lane has at most two tiles in its input slots and one more finishing in its
pipeline, so four value queue entries are enough. It keeps at most two tiles
in its closing buffers, so 16 grant queue entries cover eight lanes a row.

Clock gates
-----------

Registers that load on an enable sit behind ``dru_clock_gate``, whose test
enable is ``scan_en``, so every flop shifts. The capture flops of the read
return load every cycle by design. The gates whose enable is not the
register's own load condition are these.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - registers
     - enable
   * - row return data (256 bits a row)
     - the lane's return valid entering the row, so the data loads with its
       valid and the credits, which travel in empty slots, stay outside
   * - packer slot position, slot, tile entry and address
     - that slot's grant or address cycle
   * - packer previous metadata word and selected source plane
     - a metadata return
   * - capture arrival and pair error bits, 8 groups of 16 entries
     - reset, a registered return into the group or the release of one of
       its pairs
   * - destination status write address, per buffer
     - the buffer is drained, which covers the cycle before its write
       request
   * - row free mask
     - reset, an allocation or a release

Reset staging
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - reset
     - flops
   * - ``core_rst_n``
     - port flops: ``l2_rret_ready``, ``cmd_ready``, ``l2_rreq_valid``,
       ``l2_wr_valid``, ``cmd_done``, ``cmd_done_error``, the skid valid
       flops of the L2 write and read-request ports, the registered return
       valid and the two ports-open flops
   * - registered copy
     - all other control state of the top, and ``dru_regs``
   * - lane flop
     - each lane, from the registered copy at its reset pin

The ports-open pair is cleared by ``core_rst_n`` and shifts in a 1 from the
release. Every ready and valid output is loaded with it, so none can rise
before edge E2. A return taken at the edge where reset is first sampled low
is dropped by the reset of the registered valid. A command taken there fills
a slot that the registered copy clears one cycle later.

Errors
------

- An ECC error on a source tile line marks the tile. Its lines and code are
  not written, its index goes to ``ECC_TILE`` and its command fails.
- An ECC error on the source status line skips every tile of the line that
  the command covers, as a reserved code would. The tiles are not read or
  written, ``ERRORS.ECC`` is set and ``ECC_TILE`` takes each skipped index.
- An ECC error on a destination status line sets ``ERRORS.ECC`` and fails the
  owning command. Its tiles are still written, but the line is never written
  back, and it is read again before any later use.
- A return for an entry that is not waiting is dropped and logged. An entry
  waits from its request until its data arrives.

Wide adders
-----------

Every adder of 25 bits or more in the top (tile, status and line addresses,
the raster walk, the re-anchoring of planes and ``TILES_DONE``) is an instance
of ``dru_lane_adder``, a Brent-Kung adder. Synthesis keeps its prefix tree only
while the module is mapped apart from the rest, so ``dru_lane_adder`` must be
listed among the top's arithmetic modules. Mapped flat, the same adders came
out as ripple chains of about 1.1 ns. The three-input re-anchoring sum is
reduced by one carry-save row ahead of its adder. ``TILES_DONE`` counts a
retired tile one cycle after the retire, which is still before its command's
``cmd_done``.

Measured figures
----------------

Figures are at 10 lanes, from the build and sign-off of release 1.1 (run
P18) on the RTL frozen for the first full pass.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - all runs of the top-level testbench, on the RTL and both netlists
     - pass
   * - workload interval
     - 2,156 cycles for 336 tiles, 6.42 cycles a tile (budget 7.2 at 10
       lanes)
   * - cells after the project synthesis script, lanes as black boxes and
       ``dru_lane_adder`` mapped apart
     - 48,349 (45,124 without buffers and ties)
   * - of which flops
     - 13,448
   * - setup WNS at SS after detailed placement with repair, ideal clocks
     - +14.7 ps
   * - setup at SS and hold at FF, routed and extracted, at sign-off
     - +6.3 ps, +4.4 ps

The cell count is close to the corrected estimate of 48,000 cells
(specification, Sizes after first synthesis). The flops alone come to
13,448, and most of them are storage that the data flow needs: the capture
line, the L2 write line and its skid entry, the slot image, two status
lines, six packer slots with their residuals, two line registers and the
tile tables.

Four register stages closed the top's clock after placement. The L2 write
port and the read-request port each have a two-entry skid, so their ready
inputs reach only valid flops and one clock-gate enable. The holding SRAM
address of a value flit is looked up as the flit enters the return stage,
the metadata write is registered ahead of its SRAM, and the packer's next job
is registered from the next slot states. The workload interval moved from
2,126 to 2,156 cycles with these stages.

The bench's ``fallback_rate`` run measures a fallback-only rate. No run measures an uncompressed-only rate.
