Coverage recorder interface
===========================

``ecr_top`` bins screen-space primitives into 32x32-pixel bins and replays
each bin as 8x8-pixel coverage masks on eight coverage ports. This page
specifies what you see at the ports and registers. It is written so that you
can verify the block from it alone.

Every time below is in cycles of ``core_clk`` unless it names ``apb_clk``. A
signal sampled "at an edge" is sampled at a rising edge of its own clock. A
transfer on a valid/ready port takes place at each rising edge at which both
valid and ready are high. Once valid is high it stays high, with its payload
unchanged, until the transfer.

Ports
-----

The clock column names the clock that an input is sampled on or an output is
launched from. The reset value is what an output holds while its domain's
synchronized reset is asserted. The budget is the delay outside the block that
the block's timing allows in functional mode, counted from the mean clock
arrival at the block's registers: input delay for an input, output delay for
an output. In scan shift every port has 5 ns each way.

.. list-table:: Ports of ``ecr_top``
   :header-rows: 1
   :widths: 22 6 10 11 8 43

   * - Port
     - Dir
     - Clock
     - Reset value
     - Budget
     - Function
   * - ``core_clk``
     - in
     -
     -
     -
     - Core clock, 1.1 GHz (0.909 ns) in functional mode, 100 MHz in scan shift
   * - ``core_rst_n``
     - in
     - none
     -
     -
     - Core reset, asserted low, asynchronous to ``core_clk``
   * - ``prim_valid``
     - in
     - core
     -
     - 360 ps
     - Primitive input handshake
   * - ``prim_ready``
     - out
     - core
     - 0
     - 410 ps
     - Primitive input handshake
   * - ``prim_data[319:0]``
     - in
     - core
     -
     - 360 ps
     - Primitive word (see `Primitive word`_)
   * - ``replay_valid``
     - in
     - core
     -
     - 410 ps
     - Replay command handshake
   * - ``replay_ready``
     - out
     - core
     - 0
     - 410 ps
     - Replay command handshake
   * - ``replay_bin[15:0]``
     - in
     - core
     -
     - 410 ps
     - Bin to replay: ``[6:0]`` bin column, ``[13:7]`` bin row, ``[15:14]`` zero
   * - ``replay_done_valid``
     - out
     - core
     - 0
     - 410 ps
     - Completion handshake, one transfer for each replay command
   * - ``replay_done_ready``
     - in
     - core
     -
     - 410 ps
     - Completion handshake
   * - ``replay_done_bin[15:0]``
     - out
     - core
     - not reset
     - 410 ps
     - ``replay_bin`` of the completed command, as given
   * - ``replay_done_error``
     - out
     - core
     - not reset
     - 410 ps
     - 1 when the command named a bin that this slice does not own, a bin
       outside the grid, or nonzero ``replay_bin[15:14]``
   * - ``replay_binned``
     - out
     - core
     - 1
     - 410 ps
     - 1 when every accepted primitive has been appended to its bins
   * - ``replay_store_full``
     - out
     - core
     - 0
     - 410 ps
     - 1 while an append waits for free record slots
   * - ``cov_valid[7:0]``
     - out
     - core
     - 0
     - 410 ps
     - Coverage handshake, bit k for tile k
   * - ``cov_ready[7:0]``
     - in
     - core
     -
     - 410 ps
     - Coverage handshake, bit k for tile k
   * - ``cov_mask[511:0]``
     - out
     - core
     - not reset
     - 410 ps
     - Coverage mask, ``[64k+63:64k]`` for tile k
   * - ``cov_tag[127:0]``
     - out
     - core
     - not reset
     - 410 ps
     - Primitive tag, ``[16k+15:16k]`` for tile k
   * - ``cov_pos[159:0]``
     - out
     - core
     - not reset
     - 410 ps
     - Stamp position, ``[20k+19:20k]`` for tile k
   * - ``apb_clk``
     - in
     -
     -
     -
     - APB clock, 100 MHz, asynchronous to ``core_clk``
   * - ``apb_rst_n``
     - in
     - none
     -
     -
     - APB reset, asserted low, asynchronous to both clocks
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - APB
     -
     - 5 ns
     - APB3 control
   * - ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``
     - in
     - APB
     -
     - 5 ns
     - APB3 address and write data
   * - ``apb_prdata[31:0]``
     - out
     - APB
     - not reset
     - 5 ns
     - APB3 read data, loaded every ``apb_clk`` cycle, 0 outside a read
   * - ``apb_pready``
     - out
     - APB
     - 0
     - 5 ns
     - APB3 ready, 1 at all times once the APB reset has released
   * - ``apb_pslverr``
     - out
     - APB
     - not reset
     - 5 ns
     - APB3 error, loaded every ``apb_clk`` cycle, 0 outside an access
   * - ``scan_en``
     - in
     - none
     -
     -
     - Scan shift enable, held at 0 in functional mode and 1 in scan shift
   * - ``scan_in[62:0]``
     - in
     - core
     -
     - 360 ps
     - Scan chain inputs (see `Scan`_)
   * - ``scan_out[62:0]``
     - out
     - core
     - any
     - 410 ps
     - Scan chain outputs
   * - ``scan_in[63]``, ``scan_out[63]``
     - in, out
     - APB
     - any
     - 5 ns
     - Scan chain of the APB flops

The resets and ``scan_en`` have no budget. Each reset input may change at any
time, and ``scan_en`` is constant in each mode. An output that is not reset
holds whatever its register last loaded, which is unknown after power-up until
its first transfer. A scan output follows the last flop of its chain, which
has no function in functional mode.

The stamp size (``STAMP_PIXELS``) was fixed at 64 pixels after trial
synthesis, so a stamp is 8x8 pixels and ``cov_pos`` is 20 bits a tile.

Coordinates and edges
---------------------

Screen coordinates are fixed point with 12 integer and 7 fractional bits, in
units of 1/128 pixel. The centre of pixel (px, py) lies at x = 128 px + 64 and
y = 128 py + 64. y grows downward. A bin is 32x32 pixels, so bin (bx, by)
holds pixels 32 bx to 32 bx + 31 across and 32 by to 32 by + 31 down. Bin
coordinates are 7 bits. A stamp is 8x8 pixels, and stamp coordinates are 9
bits on the screen and 2 bits within a bin.

An edge is E(x, y) = A x + B y + C, evaluated at pixel centres, with A and B
signed 20-bit and C signed 39-bit integers. A pixel is inside an edge when
E > 0, or when E = 0 and the edge is a top or left edge. An edge is a top or
left edge when A > 0, or when A = 0 and B > 0. A pixel is covered by a
primitive when it is inside all three edges and inside the primitive's stamp
box. This is the rasterization that replay reproduces bit for bit.

Primitive word
--------------

.. list-table:: ``prim_data`` fields
   :header-rows: 1
   :widths: 20 15 65

   * - Bits
     - Field
     - Meaning
   * - ``[19:0]``
     - A0
     - Edge 0 coefficient A, signed
   * - ``[39:20]``
     - B0
     - Edge 0 coefficient B, signed
   * - ``[78:40]``
     - C0
     - Edge 0 constant C, signed
   * - ``[157:79]``
     - edge 1
     - A1, B1, C1 in the same order
   * - ``[236:158]``
     - edge 2
     - A2, B2, C2 in the same order
   * - ``[252:237]``
     - tag
     - Primitive tag, returned on ``cov_tag``
   * - ``[259:253]``
     - bin_x_min
     - First bin column
   * - ``[266:260]``
     - bin_x_max
     - Last bin column
   * - ``[273:267]``
     - bin_y_min
     - First bin row
   * - ``[280:274]``
     - bin_y_max
     - Last bin row
   * - ``[289:281]``
     - stamp_x_min
     - First stamp column of the stamp box
   * - ``[298:290]``
     - stamp_x_max
     - Last stamp column
   * - ``[307:299]``
     - stamp_y_min
     - First stamp row
   * - ``[316:308]``
     - stamp_y_max
     - Last stamp row
   * - ``[319:317]``
     - reserved
     - Ignored

The bin range and the stamp box are inclusive. The bin range says which bins
to visit, and it must hold every bin that the stamp box reaches, because a
bin outside the range is never visited. The stamp box limits coverage, and a
stamp outside it is never emitted. An empty stamp box (a minimum above its
maximum) culls every bin that is visited, and an empty bin range visits no
bin.

Bin ownership and the grid
--------------------------

Four slices share the screen in a 2x2 interleave. This slice owns bin
(bx, by) when bx mod 2 equals ``GRID.phase_x`` and by mod 2 equals
``GRID.phase_y``. A bin is in the grid when bx < ``GRID.bins_x``,
by < ``GRID.bins_y`` and its local index is below 1,024. The local index of an
owned bin is

    index = (by >> 1) * W + (bx >> 1), with W = (bins_x + 1 - phase_x) >> 1

Only owned bins in the grid hold records, and a bin outside the grid is
skipped without being counted as culled. With the reset grid of 64x64 bins
the slice owns 1,024 bins, which is the most that it can hold. A larger grid
is cut at local index 1,024, which can fall partway along a row of bins.

Binning
-------

A primitive is accepted at its ``prim_valid`` transfer. The slice then visits
every owned bin in the grid within the bin range, row by row from
(bin_x_min, bin_y_min), at one bin a cycle. For each bin it forms a record
(see `Record`_) and appends it to the bin's list, unless the bin is culled.
A bin is culled when the stamp box does not reach into the bin, or when some
edge is negative at every pixel centre of the bin after the fill rule's bias
(see `Record`_). A culled bin holds no pixel of the primitive, so binning
never drops a bin that holds a covered pixel.

``prim_ready`` is high when the slice has room for a primitive. It is low
while earlier primitives that are still being visited fill the writer's input
stages, while ``CONTROL.binning`` is 0, and while the core is in reset, is
clearing its bin table or has not yet taken its configuration (see
`Resets`_). A primitive of one bin therefore follows another at one a cycle.
``CONTROL.binning`` acts on acceptance alone, so every primitive accepted
before it reads 0 in the core is still binned in full.

``replay_binned`` is high when no accepted primitive remains to be visited and
no append is on its way into a list. It is low from the cycle after a
``prim_valid`` transfer until the primitive's last record is in its list.
Before you replay a bin for the last time in a frame, wait for
``replay_binned`` after the frame's last primitive transfer. Earlier replays
may run at any time, and are how you drain a full store.

The record store has 1,024 slots. A record holds one slot from its append
until a walk reads it. A bin's list also holds one slot, reserved for its next
record, from the list's first append until the walk of the list reads its
last record. An append needs two slots that nothing holds, so it waits while
more than 1,022 slots are held. That allows at most 1,022 records in one bin,
or 512 bins of one record each. ``replay_store_full`` is high while an append
waits for slots in this way. While it is high, binning makes no progress
until replay frees slots, so you must replay bins that hold records, even
before binning of the frame ends, and replay them again later. Binning can
resume while the walk of a long bin is still running.

Record
------

A record is the 256-bit form of one primitive in one bin. The slice stores it
and sends its fields to a tile (see `Evaluator tile`_), and it is not visible
at the ports. It is specified because its rounding sets what replay can
reproduce.

For each edge the record keeps A and B as given and replaces C with

    C' = sat( A (4096 bx + 64) + B (4096 by + 64) + C + bias )

which is E at the centre of the bin's first pixel plus the fill rule's bias,
clamped. bias is 0 for a top or left edge and -1 otherwise. sat() clamps to
the range from -2^32 to 2^32. Inside a bin the step from the first pixel
centre is at most 128 x 31 times the sum of the magnitudes of A and B, below
2^32, so the clamp never changes the sign of E + bias at a pixel centre, and
a pixel is inside exactly when C' + 128 A i + 128 B j >= 0 at offset (i, j).

.. list-table:: Record fields
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - ``[19:0]``, ``[39:20]``, ``[73:40]``
     - A0, B0, C'0
     - Edge 0, C' as 34-bit signed
   * - ``[147:74]``
     - edge 1
     - A1, B1, C'1
   * - ``[221:148]``
     - edge 2
     - A2, B2, C'2
   * - ``[237:222]``
     - tag
     - Primitive tag
   * - ``[239:238]``, ``[241:240]``
     - box x min, max
     - Stamp columns within the bin, 0 to 3
   * - ``[243:242]``, ``[245:244]``
     - box y min, max
     - Stamp rows within the bin, 0 to 3
   * - ``[255:246]``
     - next
     - Slot of the next record of the bin

The box is the stamp box clipped to the bin, in 8x8 units.

Replay
------

A replay command names a bin at a ``replay_valid`` transfer. The slice takes
the bin's list, which empties the bin, and sends each record in append order
to a tile. Each tile steps an 8x8 stamp over the record's box, row by row from
(box x min, box y min), and emits one stamp a cycle on its coverage port.
Every stamp in the box is emitted, including stamps whose mask is 0.

.. list-table:: Coverage payload of tile k
   :header-rows: 1
   :widths: 25 75

   * - Field
     - Meaning
   * - ``cov_mask[64k+8r+c]``
     - Pixel at column c and row r of the stamp is covered
   * - ``cov_tag[16k+15:16k]``
     - The primitive's tag
   * - ``cov_pos[20k+1:20k]``
     - Stamp column within the bin
   * - ``cov_pos[20k+3:20k+2]``
     - Stamp row within the bin
   * - ``cov_pos[20k+19:20k+4]``
     - ``replay_bin`` of the command

The pixel at column c and row r of a stamp at stamp column s and stamp row t of
bin (bx, by) is screen pixel (32 bx + 8 s + c, 32 by + 8 t + r).

Each tile has a buffer of two records ahead of its stamp pipeline. A record
takes a buffer entry when it is sent, and frees it when its last stamp enters
the pipeline, a few stamps before that stamp reaches the port. The entry can
be given a new record from the second edge after it is freed. A tile can
take a record while it has a free entry and its bit in ``TILE_ENABLE`` is 1.
Of the tiles that can take a record, a record goes to the first one after the
tile that took the last record, in index order from 0 to 7 and round again.
After a core reset the first record goes to the first such tile from tile 0.
Within one tile, records come out in the order they were sent and stamps in
stepping order. Between tiles there is no order.

``TILE_ENABLE`` acts on each record as it is sent. A tile whose bit is
cleared finishes the records that it already holds. While no tile can take a
record, replay sends nothing, and a command whose bin is empty or in error
still completes once the commands ahead of it have completed.

After the last stamp of a command's records has been taken on its coverage
port, the slice returns the command on the completion port, with
``replay_done_bin`` equal to ``replay_bin``. Completions come out in command
order. A command for a bin that holds no record completes with no coverage.
A command whose bin is not owned, not in the grid, or has
``replay_bin[15:14]`` nonzero completes with ``replay_done_error`` set and no
coverage. A command in error still reads the bin table once, in the bank of
the local index that ``replay_bin[13:0]`` gives (index mod 4), and changes
nothing.

``replay_ready`` is low while ``CONTROL.replay`` is 0, while four commands
wait in the queue for their take, while 32 commands are between their
transfer and their completion, and while the core is in reset, is clearing
its bin table or has not yet taken its configuration. When
``replay_done_ready`` stays low, replay therefore stops accepting once 32
commands await completion. ``CONTROL.replay`` acts on acceptance alone, so
every command accepted before it reads 0 in the core is still replayed and
completed.

Performance
-----------

A record whose box holds n stamps keeps its tile busy for n cycles. With
records of eight or more stamps, all eight tiles enabled and every
``cov_ready`` high, the slice tests 512 pixels a cycle. This holds for bins of
any number of records, one included, because the slice takes one bin a cycle
and sends one record a cycle.

The replay latency is the number of cycles from a command's transfer to the
transfer of its first stamp, with an idle slice and ``cov_ready`` high. It is
at most 10. It contains the take of the bin, so it bounds the time from the
record store read to coverage out.

Ordering and collisions
-----------------------

.. list-table:: Requests that meet on one resource
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Appends to a bin and a replay of it
     - Every record appended is replayed exactly once. If ``replay_binned``
       is high at an edge at or before the command's transfer, every record of
       the primitives transferred before that edge is in that replay or an
       earlier one of its bin. A record of a primitive that is still being
       visited goes into that replay or a later one. That order is free.
   * - Appends to a bin whose walk is running
     - The take empties the bin at once. A record appended after the take
       starts a new list and goes to a later replay of the bin, never to the
       walk that is running.
   * - Two replays of one bin
     - The first returns every record that it finds, and the second only
       records appended after the first took the bin. Back to back, with no
       append to the bin between them, the second completes with no coverage.
   * - Record order within a bin
     - Append order, which is primitive transfer order.
   * - Records of several commands
     - Records are sent in command order, and within a tile they come out in
       the order sent. Coverage of consecutive commands can interleave across
       tiles, so collect it by ``cov_pos``.
   * - Completions
     - Command order. An error or empty command completes in its turn.
   * - Takes and appends in one bin table bank
     - The take goes first. An append waits while takes of its bank,
       commands in error included, follow one a cycle, and binning stops
       until a cycle without one.
   * - Record reads and appends on one record store bank
     - The read goes first and the append waits a cycle. Nothing else is seen.
   * - Slots freed by a walk and slots taken by appends
     - A freed slot can go to an append from the cycle after its free. No
       slot is ever held by two lists, so no record is lost or replayed twice.
       Binning waits for slots only under the rule of `Binning`_.
   * - Several tiles that can take a record
     - The round-robin rule of `Replay`_.
   * - Bin table clear and traffic
     - The clear runs before either ready rises after a core reset, so no
       append or take meets it.
   * - ``GRID``, ``CONTROL`` or ``TILE_ENABLE`` written during traffic
     - See `Registers`_. Only ``GRID`` needs the slice to be quiet.
   * - A register write while a configuration transfer is on its way
     - The new set is sent once the transfer on its way has landed. The core
       takes each set whole and ends with the last one written. A set
       overwritten before it was sent never reaches the core. A set written
       while a snapshot is pending is sent after the snapshots asked before
       it (see `Counters and snapshots`_).
   * - An APB read and a change in the core
     - The read returns the value that the register held in the cycle before
       the access's last cycle (see `Registers`_). ``STATUS`` bits follow the
       core through synchronizers, bit 2 up to three ``apb_clk`` cycles late
       and bits 0 and 1 up to four.
   * - A ``SNAPSHOT`` write while a snapshot is pending
     - With clear on snapshot off, one more snapshot is taken after the
       pending one completes. Further writes before it starts merge into it.
       ``STATUS[1]`` stays 1 until the last one completes. With it on, the
       write joins the pending snapshot (see `Counters and snapshots`_).
   * - Counter events and a snapshot
     - All eight counters are copied at one ``core_clk`` edge. Every event
       at a ``core_clk`` edge before the edge at which the ``SNAPSHOT`` write
       completes is in the copy, unless the write joins a pending snapshot.
       Later events may be in this copy or the next one.
   * - A reset of one domain during traffic
     - See `Resets`_.

Registers
---------

APB3 reads and writes take two ``apb_clk`` cycles and never stall after reset.
A write takes effect at the edge at which it completes. A read returns the
value that the register held in the cycle before the access's last cycle,
which is the setup phase of an access that does not wait. A read that follows
a write therefore sees the written value. ``apb_paddr[1:0]`` is ignored. A read
of an address that is not listed or of ``SNAPSHOT``, and a write to an
address that is not listed or not writable, sets ``apb_pslverr``, reads 0 and
changes nothing.

.. list-table:: Register map
   :header-rows: 1
   :widths: 12 18 10 15 45

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x45435231
     - Block identifier
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x3
     - ``[0]`` binning enable, ``[1]`` replay enable, ``[2]`` clear on
       snapshot (release 1.3)
   * - 0x008
     - ``GRID``
     - RW
     - 0x4040
     - ``[7:0]`` bins_x, ``[15:8]`` bins_y, ``[16]`` phase_x, ``[17]`` phase_y
   * - 0x00C
     - ``TILE_ENABLE``
     - RW
     - 0xFF
     - ``[7:0]`` tile k may take records when bit k is 1
   * - 0x010
     - ``STATUS``
     - RO
     - 1 in ``[0]``
     - ``[0]`` configuration transfer pending, ``[1]`` snapshot pending,
       ``[2]`` core ready (out of reset, bin table clear, configuration held)
   * - 0x014
     - ``SNAPSHOT``
     - WO
     -
     - Writing any value copies every counter into the counter registers
   * - 0x040
     - ``PRIMITIVES``
     - RO
     - 0
     - Primitives accepted
   * - 0x044
     - ``RECORDS_WRITTEN``
     - RO
     - 0
     - Records appended (record store writes)
   * - 0x048
     - ``BINS_CULLED``
     - RO
     - 0
     - Owned bins in the grid that were culled
   * - 0x04C
     - ``PRIMITIVES_DROPPED``
     - RO
     - 0
     - Primitives that gave no record, those whose bins all belong to
       other slices included
   * - 0x050
     - ``REPLAYS``
     - RO
     - 0
     - Replay commands accepted, errors included
   * - 0x054
     - ``RECORDS_READ``
     - RO
     - 0
     - Record store reads
   * - 0x058
     - ``TABLE_ACCESSES``
     - RO
     - 0
     - Cycles with a bin table read or write, the clear included
   * - 0x05C
     - ``TILE_CLOCK_CYCLES``
     - RO
     - 0
     - Cycles with at least one tile clock enabled, reset aside

Bits that the map does not list read 0, and writes to them are ignored.

Configuration registers are copied to the core as one set after each write.
The copy lands within 12 ``core_clk`` cycles plus 4 ``apb_clk`` cycles, and
``STATUS[0]`` reads 0 only once it has landed. A set written while a
snapshot is pending starts that time once the snapshots asked before its
write have completed.
After an APB reset ``STATUS[0]`` reads 1 until the reset values have landed
in the core.

The core uses the set that it holds at each step, not the set of the
transfer that started the work. ``CONTROL`` acts on acceptance at the ports,
and ``TILE_ENABLE`` on each record as it is sent, so both may change at any
time. ``GRID`` acts on every bin that the writer visits and on every take.
Change it only while ``replay_binned`` is 1 and no command is between its
transfer and its completion, and start no transfer until ``STATUS[0]``
reads 0. Lists are kept by local index, so the records that bins hold when
``GRID`` changes are returned by the bins of the new grid with the same
local index. Replay every bin that holds records before you change
``GRID``, or write the earlier grid back before the next transfer.

Counters and snapshots
~~~~~~~~~~~~~~~~~~~~~~

The eight counters count in the core and wrap at 2^32. A ``SNAPSHOT`` write
copies all eight at one ``core_clk`` edge, the copy edge, and loads the copy
into the counter registers. ``STATUS[1]`` reads 1 from the write until the
copy is loaded, and a counter register returns the value of the last
snapshot that has completed. Counters and their copies clear at a core
reset. After a core reset ``TABLE_ACCESSES`` counts the 128 cycles of the
clear.

``CONTROL[2]``, clear on snapshot, is part of the set that crosses to the
core. While the core holds it at 0, the counters count on across snapshots.
While the core holds it at 1 at a copy edge, each counter restarts at that
edge from that edge's own event, 0 or 1, instead of counting on. The
snapshot then returns the events since the previous copy edge, and the event
at the copy edge goes to the next snapshot. A counter still wraps at 2^32
between copy edges.

To read every event once, set ``CONTROL[2]`` to 1 while ``STATUS[1]`` reads
0. Then, for each reading, write ``SNAPSHOT``, wait until
``STATUS[1]`` reads 0 and read the counters. The readings taken with the bit
at 1 add up to every event from the core reset to the last copy edge, each
in exactly one reading. A snapshot taken with the bit at 0 restarts nothing,
so the next snapshot returns its events again.

Each snapshot is copied with the set of the configuration writes before its
``SNAPSHOT`` write. A set written while a snapshot is pending waits until
the snapshots asked before it have completed, and a snapshot waits for a set
written before it. An APB reset counts as a write of the reset values. While the core is
not ready (``STATUS[2]`` reads 0), sets cross first, so a snapshot pending
then is copied with the set that the core holds once it is ready.

.. list-table:: Orders of writes and resets with clear on snapshot
   :header-rows: 1
   :widths: 34 54 12

   * - Order
     - Outcome
     - Allowed
   * - ``SNAPSHOT`` written while ``STATUS[1]`` reads 1
     - With the bit at 1 in the pending snapshot's set, the write joins that
       snapshot. There is one copy and one reading. With the bit at 0, one
       more snapshot follows and answers every such write. It waits for any
       set written before the last of them and is copied with it, and
       otherwise takes the pending snapshot's set.
     - yes
   * - ``CONTROL[2]`` changed while ``STATUS`` reads 0 in bits 0 and 1
     - The set starts to cross at once. Every later snapshot is copied with
       the new value.
     - yes
   * - ``CONTROL[2]`` changed while ``STATUS[0]`` reads 1 and ``STATUS[1]``
       reads 0
     - The new set crosses after the set on its way. A ``SNAPSHOT`` written
       after the change waits for it and is copied with the new value.
     - yes
   * - ``CONTROL[2]`` changed while ``STATUS[1]`` reads 1
     - The new set waits until the pending snapshot has completed. A
       ``SNAPSHOT`` written after the change joins a snapshot under way with
       the earlier value at 1, and both take the earlier value. Otherwise it
       waits for the new set and takes the new value, together with a
       pending snapshot that has not started. A driver cannot tell which of
       the two happened.
     - no
   * - ``SNAPSHOT`` written while the core is in reset, clearing or taking its
       set, the first ``apb_clk`` cycle after ``core_rst_n`` rises included
     - The snapshot waits until the core holds its set again, and is copied
       with the bit written before the reset. Its reading holds every event
       since the core reset, the 128 cycles of the clear included. A snapshot
       pending at the reset is taken again in the same way.
     - yes
   * - ``apb_rst_n`` while ``STATUS[1]`` reads 1
     - The pending snapshot completes after the reset with the set that the
       core held before it, and ``STATUS[1]`` reads 1 until its copy is
       loaded. The reset values cross after it. While the core is in reset
       or clearing (``STATUS[2]`` reads 0), the APB reset drops the pending
       snapshot instead. No copy has then restarted the counters, so the
       next snapshot returns its events, and the counter registers read 0
       until then.
     - yes
   * - ``SNAPSHOT`` written after ``apb_rst_n`` with none pending, the first
       ``apb_clk`` cycle after the reset included
     - The reset values cross first, so the snapshot is copied with the bit
       at 0. It returns the events since the last copy edge and restarts
       nothing. Write ``CONTROL[2]`` back to 1 before the next reading that
       you add up.
     - yes

A core reset discards the events since the last copy edge with the rest of
the traffic. An APB reset discards no event. Release 1.2 has no
``CONTROL[2]``. There it reads 0 and a write to it is ignored, so release 1.2
behaves as release 1.3 with the bit at 0, apart from the two rows on
``apb_rst_n`` above. Release 1.2 abandons a snapshot that is pending at an
APB reset, and may then copy the counters once more without loading the copy.

Resets
------

``core_rst_n`` and ``apb_rst_n`` are asynchronous and each passes a two-flop
synchronizer in its own domain. Both clocks must run during reset. Hold
``core_rst_n`` low for at least 8 ``core_clk`` cycles and ``apb_rst_n`` low
for at least 4 ``apb_clk`` cycles.

.. list-table:: Effect of each reset alone
   :header-rows: 1
   :widths: 25 37 38

   * - Item
     - ``core_rst_n`` alone
     - ``apb_rst_n`` alone
   * - Primitives, records, bin lists, replay commands, coverage in flight
     - Discarded. Every bin is empty afterwards.
     - Unaffected
   * - Counters and their copies
     - Cleared
     - Unaffected
   * - Configuration registers
     - Keep their values. The core takes them again before it accepts a
       transfer.
     - Return to reset values, which the core then takes as after a write.
       In mid-traffic the grid changes under the traffic, as after a
       ``GRID`` write at that moment.
   * - Outputs of the other domain
     - ``apb_pready`` and reads go on. ``STATUS[2]`` reads 0.
     - ``prim_ready``, ``replay_ready`` and coverage go on
   * - Pending configuration or snapshot transfer
     - Restarted after the reset, so the core ends with the registers' values
     - Release 1.3: a configuration transfer on its way lands, and a pending
       snapshot completes, before the reset values cross. Release 1.2
       abandons both, although a transfer already on its way may still land.

Count the rising edges of ``core_clk`` after ``core_rst_n`` falls. The
synchronized core reset asserts at the second edge, or at the third when the
synchronizer's first stage takes the fall an edge late. From then on,
``prim_ready`` and ``replay_ready`` are 0, so a transfer can be accepted only
at the first two edges, or the first three in that case, and is then discarded
with the rest of the traffic. The core logic takes the reset one edge after it
asserts, and the tiles one edge later. From the sixth edge on, ``cov_valid``
and ``replay_done_valid`` are 0. Before then, coverage and completion
transfers are free, and ``cov_valid`` and ``replay_done_valid`` may fall
without a transfer.
After ``core_rst_n`` rises, the slice clears its bin table for 128 cycles and
takes the configuration. Only then do ``prim_ready`` and ``replay_ready``
rise, and no transfer is accepted before. With the APB domain out of reset
they rise within 140 ``core_clk`` cycles plus 4 ``apb_clk`` cycles after
``core_rst_n`` rises, and never within the first 128 edges.
``replay_binned`` is 1 and ``replay_store_full`` is 0 from the sixth edge of
the reset on.

``STATUS[2]`` reads 0 from 5 ``apb_clk`` cycles after ``core_rst_n`` falls,
and counter reads return 0 from then on until the next snapshot.

After ``apb_rst_n`` falls, ``apb_pready`` is 0 from the fourth ``apb_clk``
edge on. An access that completes before then completes normally, and the
reset may then undo its write. A ``SNAPSHOT`` write that completes before
then is pending at the reset. After ``apb_rst_n`` rises, ``apb_pready``
stays low until the synchronized reset has released (2 to 3 ``apb_clk``
cycles). An access that is waiting then, or that starts in that time, waits
and then completes normally, and its write lands after the reset.

Scan
----

``scan_in[6k+5:6k]`` and ``scan_out[6k+5:6k]`` are the six chains of tile k.
``scan_in[62:48]`` feed fifteen chains of the top's ``core_clk`` flops and
``scan_in[63]`` one chain of its ``apb_clk`` flops. Each chain holds at most
700 flops of one clock. With ``scan_en`` high every clock gate is open and
each chain shifts one bit a cycle. The chains' order, length and inversion
are given in the chain order files that *Integration notes*, section *Scan
chains*, describes.

Evaluator tile
--------------

``ecr_tile`` is hardened once and placed eight times. Its ports are wired
inside ``ecr_top`` and are not seen at the block's edge, but the tile is
signed off on its own against these budgets. Every port is on the tile's
clock ``clk``, which is ``core_clk`` through the tile's clock gate at the
top. Budgets count from the mean clock arrival at the tile's registers, as
for the top. They are 5 ns each way in scan shift, but for the scan ends,
which take 5,120 ps in and 5,050 ps out. A port wired straight to a top port
takes the top port's budget with the top's port buffer and wire added. Hold
budgets are 0, but -80 ps at ``cov_ready`` and ``scan_in`` and -40 ps at the
other outputs, so that the tile keeps that hold in hand.

.. list-table:: Ports of ``ecr_tile``
   :header-rows: 1
   :widths: 24 6 11 11 48

   * - Port
     - Dir
     - Reset value
     - Budget
     - Function
   * - ``clk``
     - in
     -
     -
     - Gated core clock
   * - ``rst_n``
     - in
     -
     - 300 ps
     - Synchronous reset, asserted low, from a register beside the tile's
       clock gate
   * - ``rec_valid``
     - in
     -
     - 300 ps
     - 1 for one cycle for each record sent to the tile
   * - ``rec_record[224:0]``
     - in
     -
     - 300 ps
     - The tile record, the fields of the record that the tile reads
   * - ``rec_bin[15:0]``
     - in
     -
     - 300 ps
     - ``replay_bin`` of the record's command
   * - ``rec_credit``
     - out
     - 0
     - 560 ps
     - 1 for one cycle when a record buffer entry is freed
   * - ``rec_retired``
     - out
     - 0
     - 560 ps
     - 1 for one cycle when the last stamp of a record has transferred on
       the coverage port
   * - ``busy``
     - out
     - 0
     - 560 ps
     - 1 while the tile holds a record or a stamp, or owes a credit or
       retire pulse
   * - ``cov_valid``, ``cov_ready``
     - out, in
     - 0
     - 460 ps, 490 ps
     - Coverage handshake, wired to ``cov_valid[k]`` and ``cov_ready[k]``
   * - ``cov_mask[63:0]``, ``cov_tag[15:0]``, ``cov_pos[19:0]``
     - out
     - not reset
     - 460 ps
     - Coverage payload, wired to the top's ports of tile k
   * - ``scan_en``
     - in
     -
     -
     - Scan shift enable
   * - ``scan_in[5:0]``, ``scan_out[5:0]``
     - in, out
     - any
     - 500 ps, 460 ps
     - Scan chains, wired to the top's chains 6k to 6k+5

The tile has no ready on its record input. The top sends a record only to a
tile with a free buffer entry, counted with two credits after reset and one
more for each ``rec_credit`` pulse. A record is captured at the edge at which
``rec_valid`` is 1. On an idle tile with ``cov_ready`` high, the first stamp of
a record is on ``cov_valid`` four edges after its capture, and the tile moves
from one record to the next without a gap in its stamps.

The top sends only the record bits that the tile reads, packed into the
225-bit tile record below. It leaves out the next pointer (record bits 255 to
246), which only the walk follows, and the low seven bits of each C' (record
bits 40 to 46, 114 to 120 and 188 to 194). Every pixel offset within a bin is
a multiple of 128 (steps of 128 A and 128 B), so C' + 128 A i + 128 B j >= 0
exactly when C'[33:7] + A i + B j >= 0, with C'[33:7] taken as signed. The
low bits therefore never carry into the sign of a pixel value.

.. list-table:: Tile record on ``rec_record``
   :header-rows: 1
   :widths: 20 20 20 40

   * - Bits
     - Field
     - Record bits
     - Meaning
   * - ``[19:0]``
     - A0
     - ``[19:0]``
     - Edge 0 coefficient A, signed
   * - ``[39:20]``
     - B0
     - ``[39:20]``
     - Edge 0 coefficient B, signed
   * - ``[66:40]``
     - C'0 bits 33 to 7
     - ``[73:47]``
     - Edge 0, 27-bit signed
   * - ``[133:67]``
     - edge 1
     - ``[147:74]`` less ``[120:114]``
     - A1, B1 and C'1 bits 33 to 7, in the same order
   * - ``[200:134]``
     - edge 2
     - ``[221:148]`` less ``[194:188]``
     - A2, B2 and C'2 bits 33 to 7, in the same order
   * - ``[216:201]``
     - tag
     - ``[237:222]``
     - Primitive tag
   * - ``[224:217]``
     - box
     - ``[245:238]``
     - x min, x max, y min, y max, 2 bits each, in that order from bit 217

The top keeps the tile's clock running while ``busy`` is 1, while a record is
on its way to the tile, and while the tile's reset is asserted, so every
pulse that the tile owes is delivered and every flop sees its reset. The
coverage port and the scan ends are wired straight to the top's pins through
the top's port buffers, so their budgets add the buffer and its wire to the
top port's own, with the offset of the register from which the top counts its
port delays (36.5 ps after the mean at SS in the release 1.2 layout).
``cov_ready`` and ``scan_in`` keep 80 ps of hold in hand, so that the tile's
own hold repair takes their hold on the short branches to the port registers
and the top's wire to the pin needs no delay cell. Inside the tile
``cov_ready`` also feeds clock gate enables over long paths. With 40 ps in
hand the top's repair put a delay cell on its wire, ahead of every branch,
and left those paths 4 ps from a setup miss.
