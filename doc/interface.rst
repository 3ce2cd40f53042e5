Kaikoura-DRU interface specification
====================================

Kaikoura-DRU resolves 4x MSAA depth tiles at a render-target barrier. It reads
plane-compressed or uncompressed 8x8 source tiles from the L2 slice, evaluates
every sample, reduces each pixel's four samples, refits the result as a
single-sample tile and writes it back together with the destination tile
status. This document gives everything that is seen at the ports of
``dru_top`` and ``dru_lane`` and in the registers, fully enough to verify
from. Every number that verification needs is given here once.

Conventions
-----------

- A line is 64 bytes (512 bits). Bit 0 of a line is the least significant bit
  of byte 0. Addresses on the L2 ports are line addresses.
- A field written ``[a:b]`` is a bit range of the enclosing word, line or flit.
  Signed fields are two's complement.
- Fixed point ``u24.8`` is an unsigned 32-bit integer in units of 1/256, and
  ``s16.8`` and ``s26.8`` are signed 24-bit and 34-bit integers in the same
  unit.
- A transfer on a valid/ready port happens at a rising clock edge where both
  are 1. Every port is synchronous to the clock named for it.
- A valid output (``l2_rreq_valid``, ``l2_wr_valid``), once 1, keeps its
  value and its payload unchanged until its transfer, except that a core
  reset drops it.

Top-level ports
---------------

``NC`` is ``4 * LANES + 13``: four scan chains per lane and thirteen chains
of the top's own, 53 at 10 lanes.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.125 GHz
   * - ``core_rst_n``
     - in
     - 1
     - core
     - core reset, active low, synchronous
   * - ``fabric_clk``
     - in
     - 1
     -
     - AHB fabric clock, 500 MHz, asynchronous to ``core_clk``
   * - ``fabric_rst_n``
     - in
     - 1
     - fabric
     - fabric reset, active low, synchronous
   * - ``l2_rreq_valid``
     - out
     - 1
     - core
     - read request valid
   * - ``l2_rreq_ready``
     - in
     - 1
     - core
     - read request ready
   * - ``l2_rreq_addr``
     - out
     - 32
     - core
     - line address
   * - ``l2_rreq_tag``
     - out
     - 8
     - core
     - request tag, returned with the data
   * - ``l2_rret_valid``
     - in
     - 1
     - core
     - read return valid
   * - ``l2_rret_ready``
     - out
     - 1
     - core
     - read return ready, 1 whenever the core is out of reset
   * - ``l2_rret_tag``
     - in
     - 8
     - core
     - tag of the request being answered
   * - ``l2_rret_data``
     - in
     - 512
     - core
     - line data
   * - ``l2_rret_error``
     - in
     - 1
     - core
     - uncorrectable ECC error in this line
   * - ``l2_wr_valid``
     - out
     - 1
     - core
     - write valid
   * - ``l2_wr_ready``
     - in
     - 1
     - core
     - write ready
   * - ``l2_wr_addr``
     - out
     - 32
     - core
     - line address
   * - ``l2_wr_data``
     - out
     - 512
     - core
     - full line of data
   * - ``cmd_valid``
     - in
     - 1
     - core
     - resolve command valid
   * - ``cmd_ready``
     - out
     - 1
     - core
     - resolve command ready
   * - ``cmd_data``
     - in
     - 64
     - core
     - resolve command word
   * - ``cmd_done``
     - out
     - 1
     - core
     - one-cycle pulse, once per accepted command, in command order
   * - ``cmd_done_error``
     - out
     - 1
     - core
     - with ``cmd_done``: the command met an error
   * - ``ahb_hsel``
     - in
     - 1
     - fabric
     - AHB-Lite slave select
   * - ``ahb_haddr``
     - in
     - 12
     - fabric
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - fabric
     - transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - fabric
     - write
   * - ``ahb_hsize``
     - in
     - 3
     - fabric
     - transfer size
   * - ``ahb_hwdata``
     - in
     - 32
     - fabric
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - fabric
     - bus ready
   * - ``ahb_hrdata``
     - out
     - 32
     - fabric
     - read data
   * - ``ahb_hreadyout``
     - out
     - 1
     - fabric
     - always 1 (no wait states)
   * - ``ahb_hresp``
     - out
     - 1
     - fabric
     - always 0 (OKAY)
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - NC
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - NC
     -
     - scan chain outputs

Scan chains ``4*n`` to ``4*n+3`` belong to lane ``n``. Chains ``4*LANES`` to
``4*LANES+11`` hold the top's core-clock flops and chain ``4*LANES+12`` its
fabric-clock flops. In the RTL the chains are not yet stitched and
``scan_out`` is driven low.

L2 ports
--------

Read requests carry the tag under which the data must be returned. Returns may
come back in any order and at any time after their request, one per cycle at
most. ``l2_rret_ready`` is 1 whenever the core is out of reset, so a return
is never held back. Every return is taken, and a return whose tag is not
awaited is dropped and logged (``ERRORS.DROPPED``). The error bit of a
dropped return is ignored.

Tags name staging entries:

.. list-table::
   :header-rows: 1

   * - tag
     - use
   * - 0 to 127
     - staging entries of source tile data, in pairs ``2k`` and ``2k+1``
   * - 128 to 251
     - never issued
   * - 252
     - the source tile-status line
   * - 253
     - never issued
   * - 254, 255
     - destination tile-status lines (two buffers)

A request may be issued again with a tag only after that tag's earlier return
has arrived. The L2 channels are reset together with ``core_rst_n``, so no
return for a request made before a core reset arrives after it.

Writes carry full lines only. The order of writes to different lines is free.
The destination tile-status line of a tile is written after that tile's own
lines have been accepted.

Surfaces and tiles
------------------

A surface is a grid of 8x8-pixel tiles with ``PITCH`` tiles to a row. The
tile at column ``x`` and row ``y`` has index ``i = y * PITCH + x``. Source and
destination surfaces share the tile grid and ``PITCH``.

.. list-table::
   :header-rows: 1

   * - item
     - line address
   * - source tile ``i``, line ``b`` (0 to 15)
     - ``SRC_BASE + 16*i + b``
   * - source tile-status line of tile ``i``
     - ``SRC_STATUS_BASE + (i >> 8)``
   * - destination tile ``i``, line ``b`` (0 to 3)
     - ``DST_BASE + 4*i + b``
   * - destination tile-status line of tile ``i``
     - ``DST_STATUS_BASE + (i >> 8)``

Addresses wrap at 32 bits. The status code of tile ``i`` is bits
``[2*(i & 255)+1 : 2*(i & 255)]`` of its status line.

.. list-table::
   :header-rows: 1

   * - code
     - format
   * - ``00``
     - uncompressed
   * - ``01``
     - compressed
   * - ``10``, ``11``
     - reserved. A source tile with a reserved code is not read or written,
       its destination code is left unchanged and the command ends with an
       error (``ERRORS.RESERVED``).

The block owns the destination tiles and destination status lines of a
command from its acceptance to its ``cmd_done``, and never reads the
destination tiles. Source and destination must not overlap.

Samples and pixels
~~~~~~~~~~~~~~~~~~

Pixel ``p = 8*py + px`` of a tile lies at column ``px`` and row ``py``.
Positions are counted in 1/16 pixel from the tile's top-left corner, so the
centre of pixel ``(px, py)`` is at ``(16*px + 8, 16*py + 8)``. The four
samples follow the standard 4x pattern, given as offsets from the pixel
centre:

.. list-table::
   :header-rows: 1

   * - sample
     - dx
     - dy
   * - 0
     - -2
     - -6
   * - 1
     - 6
     - -2
   * - 2
     - -6
     - 2
   * - 3
     - 2
     - 6

Every sample position therefore lies between 2 and 126, a 7-bit value.

Source tile, compressed
~~~~~~~~~~~~~~~~~~~~~~~

Two lines, ``b = 0`` and ``b = 1``; the other 14 lines of the tile are not
read.

.. list-table::
   :header-rows: 1

   * - line
     - bits
     - field
   * - 0
     - ``[80*j+31 : 80*j]``
     - plane ``j`` anchor ``A``, u24.8, depth at position (0, 0), ``j`` = 0 to 3
   * - 0
     - ``[80*j+55 : 80*j+32]``
     - plane ``j`` slope ``DX``, s16.8 per 1/16 pixel in x
   * - 0
     - ``[80*j+79 : 80*j+56]``
     - plane ``j`` slope ``DY``, s16.8 per 1/16 pixel in y
   * - 0
     - ``[321:320]``
     - plane count minus 1 (``N - 1``)
   * - 0
     - ``[511:322]``
     - ignored
   * - 1
     - ``[2*(4*p+s)+1 : 2*(4*p+s)]``
     - plane index of sample ``s`` of pixel ``p``

Source tile, uncompressed
~~~~~~~~~~~~~~~~~~~~~~~~~

Sixteen lines of 32-bit containers. Sample ``s`` of pixel ``p`` is container
``c = 4*p + s``, in line ``c >> 4`` at bits ``[32*(c & 15)+23 : 32*(c & 15)]``.
Container bits ``[31:24]`` are ignored.

Evaluation
~~~~~~~~~~

For a compressed source, sample ``s`` of pixel ``p`` uses the plane ``j``
named by its index, whether or not ``j < N``. With ``X = 16*px + 8 + dx[s]``
and ``Y = 16*py + 8 + dy[s]``, the exact depth in 1/256 units is

``z = A + DX * X + DY * Y``

and the sample value is ``v = clamp(rne(z), 0, 2**24 - 1)``, where
``rne(z)`` divides by 256 and rounds to nearest, ties to even. For an
uncompressed source the sample value is the container's 24 bits.

The prediction of plane ``j`` at pixel ``p`` is
``q[j] = rne(A + DX * (16*px + 8) + DY * (16*py + 8))``, not clamped.

Reduction
~~~~~~~~~

The command's mode picks each pixel's value ``v`` from its four samples:
``min`` takes the smallest value, ``max`` the largest, and ``sample 0`` the
value of sample 0. Among equal values the lowest sample number wins. The
winning sample's plane index is ``w``.

Refit
~~~~~

For a compressed source the residual of plane ``j`` at pixel ``p`` is
``r[j] = v - q[j]``, and plane ``j`` fits when ``j < N`` and
``-128 <= r[j] <= 127``. The lane keeps an ordered output-plane set, empty at
the start of each tile, and visits the pixels in order ``p = 0`` to 63. For
each pixel it chooses the first of:

1. ``w``, if it fits and is in the set;
2. the plane in the set with the lowest source plane number that fits;
3. ``w``, if it fits, which is appended to the set;
4. the lowest-numbered plane that fits, which is appended to the set.

If no plane fits, the tile falls back and is written uncompressed. The pixel's
output index is the chosen plane's position in the set and its residual is
``r`` of that plane, as a signed 8-bit value. A tile from an uncompressed
source always falls back.

Destination tile, compressed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two lines. Output plane ``k`` is the set's ``k``-th source plane, re-anchored
at the centre of pixel (0, 0): ``A' = A + 8*DX + 8*DY`` as s26.8, with ``DX``
and ``DY`` unchanged. A reader recovers the value of pixel ``p`` as
``rne(A' + DX*16*px + DY*16*py) + residual``.

.. list-table::
   :header-rows: 1

   * - line
     - bits
     - field
   * - 0
     - ``[1:0]``
     - output plane count minus 1
   * - 0
     - ``[55:2]``
     - zero
   * - 0
     - ``[56+82*k+33 : 56+82*k]``
     - output plane ``k`` anchor ``A'``, s26.8, ``k`` = 0 to 3
   * - 0
     - ``[56+82*k+57 : 56+82*k+34]``
     - output plane ``k`` slope ``DX``
   * - 0
     - ``[56+82*k+81 : 56+82*k+58]``
     - output plane ``k`` slope ``DY``
   * - 0
     - ``[384+2*p+1 : 384+2*p]``
     - output plane index of pixel ``p``
   * - 1
     - ``[8*p+7 : 8*p]``
     - residual of pixel ``p``, signed

Fields of output planes beyond the count are zero.

Destination tile, uncompressed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four lines. Pixel ``p`` is in line ``p >> 4`` at bits
``[32*(p & 15)+31 : 32*(p & 15)]``, with the value in ``[23:0]`` and zero in
``[31:24]``.

The destination status code of every tile written is set to ``01`` or ``00``
to match. Codes of other tiles in the line are kept.

Resolve command
---------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[1:0]``
     - mode: ``00`` min, ``01`` max, ``10`` sample 0, ``11`` reserved
   * - ``[7:2]``
     - zero
   * - ``[15:8]``
     - command tag, reported in ``LAST_DONE``
   * - ``[27:16]``
     - first tile column ``X0``
   * - ``[39:28]``
     - first tile row ``Y0``
   * - ``[51:40]``
     - width in tiles minus 1
   * - ``[63:52]``
     - height in tiles minus 1

A command covers the rectangle of tiles from ``(X0, Y0)`` and visits it in
raster order, row by row. A command with mode ``11``, or whose rectangle
reaches past column ``PITCH - 1``, touches no memory and ends with
``cmd_done_error`` (``ERRORS.COMMAND``).

Commands are accepted in order, and ``cmd_done`` pulses once for each
accepted command, in the order of acceptance, once all its tile lines and
destination status lines have been accepted by ``l2_wr_ready``. The tiles of
different commands may be read, resolved and written in any order, but the
completion of a command is never reported before that of an earlier one.
``cmd_done_error`` is 1 with a command's ``cmd_done`` when that command met a
reserved source code, an uncorrectable ECC error in one of its source lines,
or was malformed. A tile whose source line returned with ``l2_rret_error`` is
resolved but neither its lines nor its status code are written, and its index
is logged in ``ECC_TILE``.

A source status line that returns with ``l2_rret_error`` gives no format, so
every tile of the command in that line is skipped as a reserved code is,
except that ``ERRORS.ECC`` is set (not ``ERRORS.RESERVED``) and each skipped
index is logged in ``ECC_TILE``, so it ends holding the last skipped tile in
raster order. A destination status line that returns with ``l2_rret_error`` is
never written back. The tiles of the line are still written, the command
ends with ``cmd_done_error`` and ``ERRORS.ECC``, and ``ECC_TILE`` is left
unchanged.

``TILES_DONE`` counts a tile once its last line has been accepted and its
destination status line has been read, before its command's ``cmd_done``. A
tile with an ECC error is not counted.

Commands that share a destination status line are serialized on that line:
the later command's tiles of the line are fetched only after the earlier
command's write of the line has been accepted. This costs throughput only
where a command boundary falls inside a status line.

``cmd_ready`` is 0 while the core or any stage behind it is in reset, while no
configuration has been applied since the last core reset, while a
configuration transfer is waiting to be applied, and while four commands are
in progress.

Latency and rate
----------------

Order alone would let the block delay a completion or leave a lane idle for
any time, so we bound both from the pipeline. Cycles are core cycles between
the edges at which the two events are seen at the ports. A tile is isolated
when no other tile or command is in the block between the return of its
first source line and the acceptance of its last destination line.

.. list-table::
   :header-rows: 1
   :widths: 26 28 46

   * - event
     - bound
     - reason
   * - ``cmd_done`` of a command without errors
     - at most 3 cycles after the later of the acceptance of its last line
       (tile or destination status line) and the previous ``cmd_done``
     - The last acceptance passes one register each in the write port, the
       owner's status-line debt and the ``cmd_done`` flop. A failed tile
       is retired without a write, so no port event bounds a command that
       met an error.
   * - lane of each tile, compressed or uncompressed
     - the first eligible lane after the one that took the previous tile, in
       the order A0, B0, A1, B1 and on, starting at A0 after a core reset
     - A lane is eligible with an input-slot credit, room in its value queue,
       a free holding slot in its row and no unfinished uncompressed tile.
       The eight pieces of an uncompressed tile stay on its lane.
   * - isolated compressed tile, from its later source line returned to its
       last destination line accepted
     - the latency of an isolated tile with the same output plane set on
       lane A0, plus 4 cycles for each lane position ``h``, the same in both
       rows. A fallback output counts as one output plane set.
     - The tile passes every station between the top and its lane four
       times (its load, value flit 5, the grant and its closing flits), one
       register each.
   * - ``N`` tiles of a stream of compressed sources, at most one in four
       falling back, counted as for the workload figure of the
       *Kaikoura-DRU specification*, with ``l2_wr_ready`` 1 in at least
       two cycles of three and every read returned at most 70 cycles after
       its request
     - at most ``max(64 / LANES, 5.1) * (N - F) + 6.4 * F + 64`` cycles,
       where ``F`` of the ``N`` tiles have fallback outputs
     - Each lane takes 64 cycles a tile and loads the next into its second
       input slot while the first runs, and the lane choice keeps every lane
       in use. A compressed output costs its row's metadata SRAM up to ten
       accesses. The metadata SRAMs cannot be kept busy in every cycle,
       since a row's next tile can still wait for its line 0 or for a free
       dispatch context, so they serve one tile in 5.1 cycles rather than 5.
       A fallback output costs its row's holding SRAM 12 accesses and the L2
       write port four lines, so a run of them takes at most 6 cycles a tile
       with ``l2_wr_ready`` always 1 and about 6.2 with it 1 in two cycles of
       three. Where fallback outputs come in runs, their time adds to that of
       the compressed outputs around them, and 6.4 cycles covers it as well
       as the lanes' 64 cycles at 10 lanes (*Kaikoura-DRU specification*,
       Throughput and bandwidth). The 64 extra cycles cover where the ends of
       the count fall within the lanes' tiles. Longer read latencies leave
       the lanes waiting for source lines, because the fetch allocates at
       most 32 tiles ahead of dispatch (the descriptor queue).

Configuration
-------------

The surface registers are written over AHB into a shadow set, which has no
effect until ``CONTROL.COMMIT`` is written. A commit freezes the whole shadow
set, carries it to the core clock domain and applies it only when every
accepted command has completed (``cmd_done`` given). ``STATUS.APPLIED`` is
cleared by the commit write and set once the set is in use, and software must
see it set before sending the commands that use it. A commit written while
one is in transfer is ignored (``STATUS.BUSY``). The commit also clears the
core's error flags (``ERRORS``) when it is applied. Shadow registers written
while a commit is in transfer change only the shadow set, which the next
commit carries. ``cmd_ready`` can stay 1 for a few core cycles after the
commit write, until the core sees the request, so a command sent before
``STATUS.APPLIED`` is seen set may run with either set.

Registers
---------

All registers are 32 bits wide and word aligned. Reads of unmapped addresses
return 0 and writes to them or to read-only registers are ignored. Address
bits [1:0] are ignored, so an access reaches the word that holds its address.
Accesses with ``ahb_hsize`` other than word are taken as word accesses, and a
write takes all 32 bits of ``ahb_hwdata``. Every transfer completes with no
wait state and an OKAY response.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x44525501
     - block identification
   * - 0x004
     - ``CONTROL``
     - WO
     - 0
     - bit 0 ``COMMIT``: write 1 to commit the shadow set. Reads return 0.
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``APPLIED``, bit 1 ``BUSY``, bit 2 ``CORE_IDLE``
   * - 0x010
     - ``SRC_BASE``
     - RW
     - 0
     - source surface line address
   * - 0x014
     - ``SRC_STATUS_BASE``
     - RW
     - 0
     - source status line address
   * - 0x018
     - ``DST_BASE``
     - RW
     - 0
     - destination surface line address
   * - 0x01C
     - ``DST_STATUS_BASE``
     - RW
     - 0
     - destination status line address
   * - 0x020
     - ``PITCH``
     - RW
     - 0
     - bits [11:0]: tiles to a row, 1 to 4095
   * - 0x030
     - ``ERRORS``
     - RO
     - 0
     - sticky: bit 0 ``ECC``, bit 1 ``DROPPED``, bit 2 ``RESERVED``,
       bit 3 ``COMMAND``
   * - 0x034
     - ``ECC_TILE``
     - RO
     - 0
     - bits [23:0]: bits 23 to 0 of the index of the tile whose ECC error
       was logged last. Among failing tiles in flight together the order is
       free.
   * - 0x038
     - ``DROPPED``
     - RO
     - 0
     - bits [7:0]: tag of the last dropped return; bits [23:16]: count,
       saturating at 255
   * - 0x040
     - ``TILES_DONE``
     - RO
     - 0
     - tiles written since core reset, wrapping
   * - 0x044
     - ``LAST_DONE``
     - RO
     - 0
     - bits [15:0]: commands done since core reset, wrapping; bits [31:24]:
       tag of the last command done

``STATUS.APPLIED`` is 1 when the core holds an applied configuration and no
commit is in transfer. ``STATUS.CORE_IDLE`` is 1 when no accepted command is
in progress. The read-only core figures (``STATUS.CORE_IDLE``, ``ERRORS``,
``ECC_TILE``, ``DROPPED``, ``TILES_DONE``, ``LAST_DONE`` and the applied
state) are carried to the fabric clock as a snapshot, so a read returns a
consistent set sampled at one core edge, which may be up to 24 fabric cycles
old. A figure is in every set sampled at or after the core edge given below,
counted from the edge at which its event is seen at the ports.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - figure
     - event
     - sampled from
   * - ``DROPPED``, ``ERRORS.DROPPED``
     - the dropped return
     - 2 cycles after it
   * - ``ERRORS.ECC`` for a destination status line
     - the return of the line
     - 2 cycles after it
   * - ``LAST_DONE``
     - ``cmd_done``
     - 1 cycle after it
   * - ``TILES_DONE``
     - the acceptance of the tile's last line, or the return of its
       destination status line if that is later
     - 6 cycles after it, and no later than its command's ``cmd_done``
   * - ``ECC_TILE``, ``ERRORS.ECC`` for a source tile or status line,
       ``ERRORS.RESERVED``, ``ERRORS.COMMAND``
     - no port event
     - no later than the command's ``cmd_done``
   * - ``STATUS.CORE_IDLE``
     - the acceptance of a command (0), or the ``cmd_done`` after which no
       command is in progress (1)
     - 1 cycle after the acceptance, and the edge at which that ``cmd_done``
       is seen
   * - applied state
     - the apply of a committed set (``cmd_ready`` is 1 from 2 cycles after
       it)
     - 1 cycle after the apply

A set sampled at the last edge at which ``cmd_ready`` is 1 before a commit
is applied shows ``CORE_IDLE`` 0 even with no command in progress, because a
command can still be accepted at that edge.

Resets
------

Both resets are synchronous and active low, and each may be asserted alone at
any time for at least 4 cycles of its own clock.

A core reset returns the core's logic to its reset state. Within it the reset
is staged: the port flops (``l2_rret_ready``, ``cmd_ready``,
``l2_rreq_valid``, ``l2_wr_valid``, ``cmd_done``, ``cmd_done_error``) take the
raw reset, the top's logic a registered copy one cycle later, and each lane a
further copy one cycle after that. The ports stay closed until every copy is
released, as given below. A transfer at the edge where ``core_rst_n`` is first
sampled low is lost: a command taken there gets no ``cmd_done``, and a return
taken there is discarded.

A core reset alone discards the applied configuration, so ``cmd_ready`` stays
0 until a set is applied again, and sets every counter and error flag to 0.
The AHB shadow registers keep their values. The core-side flops of the two
crossings (the request synchronizers, the acknowledges and the status holding
register) are not reset, so a reset cannot cut a handshake that the fabric
side is still acting on. A set that was committed and had reached the core but
was not yet applied is applied once the core is idle after the reset. A set
already applied before the reset is discarded and never applied twice.
``STATUS.BUSY`` is not affected, and a commit written after a core reset is
taken once ``STATUS.BUSY`` reads 0. ``STATUS.APPLIED`` can show the old value for up to the snapshot age
given under Registers.

A fabric reset returns the AHB registers to their reset values. A
configuration transfer in progress either completes or is dropped, and the
core never takes a partly changed set, because the transfer's payload flops
are not reset and change only while the handshake is idle. The core keeps its
applied configuration and continues with commands in progress, so a fabric
reset alone loses no command. Until the next commit, AHB reads of the surface
registers return their reset values, not the applied set, and the snapshot
fields (``STATUS.APPLIED``, ``STATUS.CORE_IDLE``, ``ERRORS``, ``ECC_TILE``,
``DROPPED``, ``TILES_DONE``, ``LAST_DONE``) read 0 until the first snapshot
after the reset, at most 5 fabric cycles after ``fabric_rst_n`` is sampled
high. A commit written in the first cycle after a fabric reset is taken.

A transfer on the AHB port during a fabric reset is ignored.

If ``E0`` is the first rising edge of ``core_clk`` that samples
``core_rst_n`` high, ``cmd_ready``, ``l2_rret_ready`` and the valid outputs
stay 0 until edge ``E2`` and can first rise there, so the earliest transfer
on any core port is at ``E3``. No ready or valid output is 1 from the edge
that first samples ``core_rst_n`` low until ``E2``.

Lane ports
----------

A lane ``dru_lane`` takes one pixel per cycle. Lanes are identical and sit in
two rows of ``LANES / 2``. Lane ``n`` is in row A for ``n < LANES / 2`` and
row B otherwise, at position ``h = n mod (LANES / 2)`` counted from the top.
The feed chain of a row runs from the top through positions 0, 1 and on, and
the return chain runs back. Each lane registers both chains once.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - clock and reset
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - scan chains
   * - ``feed_in_valid``, ``feed_out_valid``
     - in, out
     - 1
     - feed flit valid
   * - ``feed_in_kind``, ``feed_out_kind``
     - in, out
     - 2
     - ``00`` tile, ``01`` piece, ``10`` grant, ``11`` ignored
   * - ``feed_in_hop``, ``feed_out_hop``
     - in, out
     - 4
     - lanes still to pass; the lane seeing 0 takes the flit
   * - ``feed_in_last``, ``feed_out_last``
     - in, out
     - 1
     - last flit of a slot load
   * - ``feed_in_first``, ``feed_out_first``
     - in, out
     - 1
     - first flit of a tile
   * - ``feed_in_mode``, ``feed_out_mode``
     - in, out
     - 2
     - the tile's mode
   * - ``feed_in_data``, ``feed_out_data``
     - in, out
     - 256
     - payload
   * - ``ret_in_valid``, ``ret_out_valid``
     - in, out
     - 1
     - return flit valid
   * - ``ret_in_kind``, ``ret_out_kind``
     - in, out
     - 1
     - ``0`` value, ``1`` closing
   * - ``ret_in_index``, ``ret_out_index``
     - in, out
     - 3
     - flit number within the tile
   * - ``ret_in_hop``, ``ret_out_hop``
     - in, out
     - 4
     - lanes passed since the source lane
   * - ``ret_in_credit``, ``ret_out_credit``
     - in, out
     - 1
     - slot-freed credit valid
   * - ``ret_in_credit_hop``, ``ret_out_credit_hop``
     - in, out
     - 4
     - lanes passed since the credit's source lane
   * - ``ret_in_data``, ``ret_out_data``
     - in, out
     - 256
     - payload

Feed station
~~~~~~~~~~~~

Every cycle a lane registers the incoming feed flit. A valid flit with hop 0
is taken and goes on as an empty slot (valid 0); any other valid flit goes on
with hop decreased by 1. All other fields go on unchanged. A lane at the end
of a row receives no feed from beyond it, and its ``feed_out`` is unused.

Return station
~~~~~~~~~~~~~~

Every cycle a lane registers the incoming return flit. A valid flit goes on
with its hop increased by 1, and a valid credit with its credit hop increased
by 1. A lane puts its own flit only into a slot that arrives empty, with hop
0, and its own credit only into a credit field that arrives empty, with
credit hop 0. So a flit or credit reaching the top with hop ``h`` came from
the lane at position ``h``. The last lane of a row receives an idle return
chain (all zero). The other fields of an empty slot, and the credit hop of an
empty credit field, carry no meaning and are not checked.

Input slots and credits
~~~~~~~~~~~~~~~~~~~~~~~

A lane has two input slots of 1,024 bits. The top holds a credit count for
each lane, two after reset, and sends a slot load only against a credit. A
lane returns one credit when a slot is freed, after the slot's last pixel has
been read from it. The loads taken by a lane are resolved in the order they
arrive.

A tile load (kind ``00``) is four flits of one compressed tile, flit ``f``
carrying slot bits ``[256*f+255 : 256*f]``, with ``first`` on flit 0 and
``last`` on flit 3.

.. list-table::
   :header-rows: 1

   * - slot bits
     - content
   * - ``[319:0]``
     - planes 0 to 3, as source line 0 bits ``[319:0]``
   * - ``[831:320]``
     - sample plane indices, as source line 1
   * - ``[833:832]``
     - plane count minus 1
   * - ``[1023:834]``
     - zero

A piece load (kind ``01``) is three flits holding row ``k`` of an uncompressed
source tile (pixels ``8k`` to ``8k+7``), flit ``f`` carrying slot bits
``[256*f+255 : 256*f]``. Sample ``s`` of pixel ``8k+i`` lies at slot bits
``[24*(4*i+s)+23 : 24*(4*i+s)]``. The eight pieces of a tile go to one lane
in order of ``k``, with ``first`` on the first flit of piece 0 and ``last`` on
the third flit of every piece. A lane frees a piece's slot after its eighth
pixel.

``mode`` is the same on every flit of a tile. Grant flits and flits for other
lanes may come between the flits of a load.

Return flits
~~~~~~~~~~~~

While a tile runs, the lane sends its 64 values as six value flits (kind 0,
index 0 to 5) in order. Value ``p`` occupies bits ``[24*p+23 : 24*p]`` of the
tile's 1,536-bit value vector, and flit ``f`` carries bits
``[256*f+255 : 256*f]`` of it. Value flits of one lane leave in tile order.

When a tile ends, the lane moves its closing data into one of two closing
buffers, no later than it queues the tile's last value flit. A grant flit
(kind ``10``) sends the oldest closing buffer as closing flits (kind 1,
index 0 to 2), in index order and never interleaved with another tile's. A
fallback tile sends flit 0 alone, with bit 0 set and every other bit zero.

.. list-table::
   :header-rows: 1

   * - flit
     - bits
     - content
   * - 0
     - ``[0]``
     - fallback
   * - 0
     - ``[2:1]``
     - output plane count minus 1 (zero when fallback)
   * - 0
     - ``[2*k+4 : 2*k+3]``
     - source plane of output plane ``k``, ``k`` = 0 to 3 (zero beyond the
       count)
   * - 0
     - ``[127:11]``
     - zero
   * - 0
     - ``[128+2*p+1 : 128+2*p]``
     - output plane index of pixel ``p`` (zero when fallback)
   * - 1
     - ``[8*p+7 : 8*p]``
     - residual of pixel ``p``, ``p`` = 0 to 31
   * - 2
     - ``[8*(p-32)+7 : 8*(p-32)]``
     - residual of pixel ``p``, ``p`` = 32 to 63

The top grants a lane's closing data only after the tile's value flit 5 has
arrived. A lane stalls its own pipeline while its return queue is full or
both closing buffers are taken, and the chains carry no backpressure.

The lane's reset pin is sampled into a flop of its own before it acts, which
is the third stage of the core reset. While that flop holds the lane in reset,
its station flops are cleared, so it sends and forwards nothing.
