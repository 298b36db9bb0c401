Coverage recorder specification
===============================

The coverage recorder (``ecr_top``) bins screen-space primitives into
32x32-pixel bins and later replays each bin as 8x8-pixel coverage masks. Each
of the GPU's four raster slices carries one instance. The binning front end
sits to the north and sends every slice the clipped edge equations of each
primitive with its bin range and stamp box. Fragment distribution sits to the
south. It asks a slice to replay a bin, takes the coverage from eight ports
and learns on the completion port when the bin is done. Each slice holds the
bins of one phase of a 2x2 interleave, so the four slices share the screen.

This document describes how the block works. What you see at the ports and
registers is fixed in *Coverage recorder interface*, and the port, field and
register tables are not repeated here. The floorplan, power grid and IR
estimate are in *Floorplan*.

The block has two levels. The top holds the record writer, the bin table, the
free map, the record store, the replay dispatcher, the broadcast bus, the APB
registers and the crossings. The evaluator tile ``ecr_tile`` is hardened once
and placed eight times. Every core unit runs on ``core_clk`` and the registers
on ``apb_clk``.

Normal operation
----------------

Binning
~~~~~~~

The record writer takes one primitive at each ``prim_valid`` transfer into its
input register. It then steps through the owned bins in the grid within the
primitive's bin range, row by row, at one bin a cycle. Bins of the other three
slices cost no cycle, because the writer steps two bin columns at a time from
the first owned column. For each bin the writer forms a record and offers it
to the bin table as an append, or culls the bin.

Rebasing moves each edge from the screen origin to the centre of the bin's
first pixel. The writer forms one 20x7-bit product of each coefficient with the
first bin coordinate and reaches the following bins by incremental adds of
8,192 A across and 8,192 B down. It adds the fill rule's bias (0 for a top or
left edge, -1 otherwise) and saturates the sum to plus or minus 2^32. The
record then holds C' as 34-bit signed. With the bias folded in, a tile needs
only one test a pixel, C' + 128 A i + 128 B j >= 0.

A bin is culled when the stamp box misses it, or when some edge is negative at
all 1,024 pixel centres. The writer tests the latter at the bin's most
positive corner, C' + 3,968 (max(A, 0) + max(B, 0)) < 0. A culled bin holds no
covered pixel, so binning never drops one that does. The test is made edge by
edge, so a bin can be kept whose pixels no edge excludes alone but all three
exclude together. Its record replays as stamps with empty masks.

Records
~~~~~~~

A record is 256 bits, as laid out in *Coverage recorder interface*, section
*Record*. The writer fills bits 245 to 0. The bin table fills the next pointer
(bits 255 to 246) on its way into the record store, so the writer never needs
to know the slot. The box is the stamp box clipped to the bin, in 8x8 units,
2 bits a bound.

The exactness of the record rests on one bound. Inside a bin the largest step
from the first pixel centre is 128 x 31 x (2^19 + 2^19) = 4,160,749,568, which
is below 2^32. A value clamped at 2^32 therefore stays positive across the bin
and a value clamped at -2^32 stays negative, so the clamp never changes a
pixel's result. A tile's pixel sums stay within plus or minus 8,455,716,864,
inside 34-bit signed.

Bin lists and the bin table pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each owned bin has a list of records in append order. The bin table holds one
30-bit entry a bin (count, tail and head, 10 bits each), two bins to a 64-bit
word, in four 128x64 regfiles. Bank, half and word come from the local index
(bank = index[1:0], half = index[2], word = index[9:3]). An entry with a count
of 0 is an empty bin. The record store holds slot s in bank s[1:0] at address
s[9:2], and each bank is two 256x128 SRAMs (record bits 127 to 0 and 255 to
128).

The tail of an open bin is a slot that is allocated in advance and not yet
written. An append to an empty bin writes its record into a new head slot
whose next pointer is a new tail. An append to an open bin writes its record
into the tail slot with a new tail as its next pointer. No record is ever
rewritten, and each open bin costs one reserved slot. The free map is a
1,024-bit map with a find-first allocator that offers two ready slots every
cycle.

Each bank of the bin table is one pipeline, shared by appends and takes. A
take is the dispatcher's read and clear of a bin's entry.

.. list-table:: Stages of a bin table bank
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - L
     - The read port reads the word. A take wins L over an append.
   * - M
     - Selects the bin's half, merges the entry from W and from the write that
       landed at L's read edge, takes slots from the allocator, and builds the
       new entry (appended, or cleared for a take).
   * - W
     - Masked write of the entry, and for an append the record store write.

The pipeline has these stalls and bypasses and no others:

* An append reserves two slots when it enters L, from a free count that
  already excludes the reservations of the appends in L and M. M returns one
  of them when the bin was open.
* An append that cannot reserve two slots waits ahead of L and leaves L to
  takes, so replay can always drain a full store.
* A walk's record store read wins its store bank over an append's write. Every
  bank's pipeline then holds for that cycle, because the banks share the
  allocator's two ready slots.
* While the pipelines hold, M keeps its merged entry and goes on merging from
  W. Slots leave the allocator only in the cycle that M advances.
* The count is written in the same cycle as the record or later, so a walk
  never reads an unwritten slot.

The regfile returns the old word when a read and a write of one word meet at
one edge, which is why M merges from the write that landed at L's read edge as
well as from W.

Replay
~~~~~~

The dispatcher keeps up to four commands that have not started. For each it
checks ownership and the grid, maps the bin to its local index and takes the
bin's entry through stage L of its bank. Takes run at one a cycle into a queue
of four taken bins, so the next bin's take runs during the current walk and a
change of bin costs no cycle.

A walk reads the head slot and then follows the next pointers, one record a
cycle, for ``count`` records. Each record goes to one tile. The dispatcher
chooses tiles round robin among the enabled tiles that hold a credit. Each
tile starts with two credits (its double record buffer) and returns one when a
buffer entry is freed. The walk frees every slot it reads and then the
reserved tail, and the free map takes two frees a cycle so that a bin of one
record frees both of its slots in one cycle. A take that finds a count of 0
sends nothing and frees nothing, because the cleared tail field is not a slot.

A command completes on the completion port after every stamp of its records
has been taken on the coverage ports. Each tile reports a retired record when
its last stamp transfers, and tiles retire records in the order they were
sent. Completions leave in command order, and empty and error commands take
their turn in that order. At most 32 commands are between their transfer
and their completion. A command of one eight-stamp record lives about 20
cycles from its transfer to its completion, so 32 let such bins follow at one
a cycle.

Tiles
~~~~~

The broadcast unit carries a 225-bit tile record and the 16-bit
``replay_bin`` (241 bits) from the hub to the tiles, with one valid a tile. It
has a launch register at each end of the hub and one copy of the bus on each
side, for tiles 0 to 3 to the west and 4 to 7 to the east. Each side's launch
register holds 245 bits (the tile record, the bin and the valids of its four
tiles).

The unit packs the tile record from the stored record and leaves out the bits
that no tile reads. For edge e (0 to 2) it places A at tile record bits 67e to
67e + 19, B at 67e + 20 to 67e + 39 and C' bits 33 to 7 at 67e + 40 to
67e + 66, followed by the tag and the box in the stored order. *Coverage
recorder interface*, section *Evaluator tile*, gives the table. The next
pointer serves only the walk. The low seven bits of each C' are dropped
because of the tiles' sampling grid. A tile tests pixel centres only, and
every pixel offset within a bin is a multiple of 128 (steps of 128 A and
128 B), so those bits never carry into the sign of a pixel value. A tile that
sampled at other offsets, such as sub-pixel sample positions, would need C'
bits 6 to 0, and a tile that followed the next pointer would need bits 255 to
246. Either needs a wider tile port and a new packing.

A tile captures a record into its input register and steps an 8x8 stamp over
the record's box, row by row. For every stamp it tests three edges at 64 pixel
centres with 192 comparators and registers a 64-bit mask, the record's tag and
the stamp position. Every stamp in the box is sent, empty ones included. A
skid buffer at the output lets ``cov_ready`` pass through a flop, and a tile
moves to its next record without a bubble.

.. list-table:: Tile pipeline
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Work
   * - e5
     - Input register captures the record
   * - e6
     - Stamp setup from the box and the stepper
   * - e7
     - Edge values of the stamp's rows
   * - e8
     - Mask register
   * - e9
     - Output register, ``cov_valid`` high

Cycle plan and latency
~~~~~~~~~~~~~~~~~~~~~~

The cycle plan counts edges from the command transfer (e0) on an idle slice
with ``cov_ready`` high.

.. list-table:: Cycle plan of a replay
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Event
   * - e0
     - Command register loads ``replay_bin``
   * - e1
     - Bin table read (stage L), after the local index and bank are formed
   * - e2
     - Stage M result registered (head, tail, count)
   * - e3
     - Record store read of the head slot
   * - e4
     - Hub launch register
   * - e5 to e9
     - Tile pipeline as above
   * - e10
     - First coverage transfer

The replay latency is therefore 10 cycles, which is the specification's limit.
The record store read is at e3, so the time from record read to coverage out
is 7 cycles. The latency as the interface defines it contains the take, so the
plan has no spare cycle. A register stage in the strip would need a cycle to
be saved elsewhere.

The walk closes its pointer loop in one cycle. The next pointer leaves the
SRAM 218 ps after the edge, passes the bank multiplexer and selects the next
read address, about 570 ps of the 882 ps that a cycle leaves after setup
uncertainty.

Throughput
~~~~~~~~~~

Eight tiles of 64 pixels test at most 512 pixels a cycle, which is 563 G
pixel tests a second at 1.1 GHz. A record whose box within its bin holds n
stamps keeps its tile busy for n cycles, and the walk sends one record a cycle.
Records of eight stamps or more therefore give 512 pixel tests a cycle, and
records of n < 8 stamps give at most 64 n. Because takes run at one a cycle and
the free map takes two frees a cycle, this holds for bins of one record too.

A primitive's box is cut at the bin edges, so a primitive of eight stamps or
more that straddles bin edges can give records of fewer stamps, and the slice
then tests fewer pixels a cycle. A bin-sized triangle whose box starts 16
pixels into a bin across and down gives records of 2x2 stamps. Binning beside
replay can hold the rate lower still. A walk's store read holds every append
whose write meets its bank, so while the walk reads one record a cycle the
writer appends fewer than one. Where each primitive gives the slice one record
of a few stamps, the walk then waits for binning. The full-load workload uses
bin-aligned, bin-sized triangles of 16 stamps a record.

Special cases
-------------

Full store
~~~~~~~~~~

An append needs two free slots to enter L. While fewer are free it waits,
``replay_store_full`` is high and binning stops, but takes still enter L. You
must then replay bins that hold records, even before the frame's binning has
ended, and replay them again later. The store holds at most 1,022 records in
one bin (1,023 slots with its tail, and the last append needs two free), and
at most 512 bins of one record each.

Errors
~~~~~~

A replay command for a bin that this slice does not own, that is outside the
grid, or that has ``replay_bin[15:14]`` nonzero completes in its turn with
``replay_done_error`` set and no coverage. It is counted in ``REPLAYS``. A
primitive has no error case. Bins outside the grid or owned by other slices
are not visited, and a primitive that gives no record is counted in
``PRIMITIVES_DROPPED``. On APB, an access to an unlisted or read-only address
sets ``apb_pslverr`` and changes nothing.

Resets
~~~~~~

Each reset input passes a two-flop synchronizer in its own domain, and the
clocks must run during reset, because every flop resets synchronously (ASAP7
scan flops have no asynchronous reset). *Coverage recorder interface*, section
*Resets*, gives what each reset alone does to the other domain and the
timing that you can observe.

After ``core_rst_n`` falls, the reset reaches the core logic 2 to 3 cycles
later and the tiles one cycle after that, through a registered copy beside
each tile. ``prim_ready`` and ``replay_ready`` are their registers gated by
the synchronized reset, since the registers fall only at the edge at which the
reset acts. No transfer is therefore accepted while the reset is asserted, and
one accepted in the cycles before is discarded with the rest of the traffic.
The readies are not gated by the raw reset, because that input may reach only
its synchronizer. After the reset ends, the bin table clears its 128 words in
all four banks at once (128 cycles) and the core takes the configuration. Only
then do ``prim_ready`` and ``replay_ready`` rise.

A reset of the APB domain alone returns the registers to their reset values,
which then cross to the core as after a write. ``apb_pready`` stays low until
the synchronized APB reset has released, so an access in the first cycle
after the reset waits and then completes.

Configuration and counter crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Writes to ``CONTROL``, ``GRID`` and ``TILE_ENABLE`` cross to the core as one
set, by a toggle handshake with held data. Counters count in the core and
cross back as a snapshot, also by a toggle handshake, when you write
``SNAPSHOT``. Both are qualified crossings through ``ecr_sync``.

Each acknowledge passes one more flop after its synchronizer before the
register side compares it with its request. A core reset lowers both
acknowledges, ``table_ready`` and ``core_ready`` at one core edge, and their
synchronizers may resolve the falls an ``apb_clk`` edge apart. With the extra
stage the register side sees the reset no later than an acknowledge fall that
the reset causes, so a reset never passes for a completed transfer.
``STATUS[0]`` also reads 1 while the register side sees the core's end in
reset, since a set whose transfer ends in that cycle is marked to be sent
again only at the next edge. ``core_ready`` needs no extra stage. Seen first,
it may let a set start, which the reset branch then returns to be sent again
at the next edge, so the outcome is the same in either order.

A core reset restarts both ends of each handshake from phase 0. Without
this, a core reset after an even number of transfers would leave the request
toggle and the cleared core copy equal, and the core would bin with the reset
grid while APB reads back the programmed one. The core also takes the
registers' configuration again before it accepts its first transfer after
any reset, which ``STATUS[2]`` shows.

In release 1.3 an APB reset leaves both request toggles at their phase while
the core runs. Release 1.2 returned them to 0, so after an odd number of
transfers the core saw a request that the register side never opened, and
copied the counters once more without the copy being loaded. With clear on
snapshot that copy would also restart the counters, and its events would
reach no reading.

Release 1.3 orders the two handshakes. A snapshot starts only while the core
holds a set (``STATUS[2]``), no set is on its way and no set written before it
waits. A set written, or reset, waits for the snapshot under way and for a
wanted snapshot that was asked before the set's write, which
``snapshot_ahead`` marks. A ``SNAPSHOT`` write after the set's write clears
the mark, so the wanted snapshot then waits for the set, and a stream of
``SNAPSHOT`` writes holds a set back by at most one snapshot under way and one
follow-up. So each snapshot is copied with the set of the writes before its
last ``SNAPSHOT`` write, and the first snapshot after a core reset comes after
the core has taken its set again. A ``SNAPSHOT`` write during a snapshot that
clears the counters joins it, since a second copy would restart the counters
and overwrite the first copy before it is read.

The core holds clear on snapshot with the rest of its set. At a copy edge
with the bit at 1, each counter loads that edge's event (0 or 1) instead of
counting on. The counters that synthesis gates then take the copy as a
second enable of their gate.

Modes
~~~~~

.. list-table:: Modes
   :header-rows: 1
   :widths: 15 25 25 35

   * - Mode
     - ``core_clk``
     - ``apb_clk``
     - Setting
   * - ``func``
     - 0.909 ns
     - 10 ns
     - ``scan_en`` = 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - ``scan_en`` = 1 by case analysis

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

The block has full scan in 64 chains (six a tile, fifteen for the top's
``core_clk`` flops and one for its ``apb_clk`` flops). Each chain holds at most
700 flops of one clock, so no chain needs a lockup latch. In ``shift`` the
clock gates' test pins are driven by ``scan_en``, so every gate is open.

Synthesis puts registers that share an enable behind a clock gate. The free
map's bits are set and cleared one by one, so they share no enable that
synthesis could gate. They sit in 64 groups of 16 slots behind explicit
gates, each open in reset and in a cycle in which a free or a refill names
one of its slots. Each tile's clock passes a gate at the top beside the tile.
Its enable is a flop next to the gate on the ungated branch, because an
enable near the root sees the full insertion delay. The enable is 1 while the
tile's reset is asserted, while a record is on its way to the tile and while
the tile is busy, and it is 1 in time for the tile's input register at e5.
The gate is open during reset so that the tile's synchronously reset flops
see clock edges, and every tile output is known after reset.

``make gated-flops`` on the routed netlists of run ``013-top-signoff`` counts
24,733 of 25,280 flops behind clock gates (97.8%), against the
specification's 95%. A tile's flops are gated at the top, and 2,208 of its
2,222 also inside the tile. The top's own flops reach 6,957 of 7,504
(92.7%). The table sorts the top's 547 ungated flops by class, from their
instance names in the same netlist. A clock gate latches its enable while the
clock is low, so an enable that settles before an edge gates that edge, as a
register's load enable does. None of the changes in the table therefore adds
a cycle of latency or changes what the ports show. Each gate's enable must
still settle ahead of the gate's own clock, which arrives earlier than the
flops' clock.

.. list-table:: Flops of the top outside clock gates
   :header-rows: 1
   :widths: 22 7 30 41

   * - Class
     - Flops
     - Why ungated
     - Gate without latency, and the change in RTL
   * - Counters of ``PRIMITIVES`` to ``RECORDS_READ``
     - 192
     - Synthesis gated the other two counters but not these six, although
       each has one enable. Its report gives no cause.
     - Yes. One explicit gate a counter in ``ecr_counters``, enabled by its
       event pulse or the reset, as for the free map.
   * - Queue, credit and slot counts and pointers
     - 125
     - Each is rewritten every cycle as itself plus and minus its events, so
       it has no enable
     - Yes. Load each group only on its events, behind one gate a group (a
       tile's credit and sent-record counts share one). Leave the pipeline
       hold out of these enables, because it arrives late from the record
       store. The 20 flops of the command counts take the replay port's
       handshakes, so their enable starts at a port with a 410 ps budget.
   * - Completion flags of the 32 command slots
     - 64
     - Each flag has an enable of its own, a set of one bit
     - Yes. One gate for all 64, enabled by any event that sets or clears a
       flag, with each flag's own select kept as data. The enable also takes
       ``replay_valid``.
   * - APB read data and error
     - 33
     - Loaded every cycle, so that they return to 0 after a read
     - Yes. Enable by ``apb_psel`` or a nonzero output. The saving at
       100 MHz is small.
   * - Grid widths of the writer and the dispatcher
     - 24
     - Recomputed every cycle from the held grid
     - Yes. Compute them in ``ecr_config_core`` from the held grid when the
       core takes a set, behind that set's gate. They then change at the same
       edge as the grid, not one cycle later, which no port shows while
       ``GRID`` changes only on a quiet slice. The dispatcher's width equals
       the writer's, so one copy would save 8 flops.
   * - Bin table clear
     - 9
     - A set too small for synthesis
     - Yes. One gate enabled by the clear or the reset.
   * - Configuration flags and other small sets
     - 8
     - Sets too small for synthesis. Six are configuration bits whose
       neighbours are gated.
     - Yes for the six. One explicit gate for the core's whole
       configuration set, enabled when the core takes a set, and one for the
       APB configuration registers, enabled by a configuration write. The
       writer's two flags are not worth a gate.
   * - Pipeline valid bits
     - 30
     - Loaded whenever their stage moves
     - No. The enable would be open in every busy cycle.
   * - Ready, status and event pulse registers
     - 23
     - Loaded every cycle
     - No. A gate a flop costs more than it saves.
   * - Handshake state of the crossings
     - 7
     - Sets of one or two bits
     - No, for the same reason.
   * - Synchronizers of the crossings
     - 12
     - Must sample every cycle
     - No.
   * - Reset synchronizers and the tiles' reset copies
     - 12
     - Must see clock edges while the reset is asserted
     - No.
   * - Tile clock gate enables
     - 8
     - Drive the tiles' gates from the ungated branch
     - No.

The counters alone would raise the top's own share to 95.3%. Every change
marked yes would gate 453 more flops, 98.7% of the top's own and 99.6% of
the design's. These shares are arithmetic on the counts above, not results of
a build.

None of these changes is in the frozen RTL. The counters' gates were tried
first, as the largest class with the simplest enable, and the bench passed
with them. The top's repair on the global route of that netlist had not
finished after 36 minutes, against about 40 seconds on the frozen netlist,
and the run was stopped (run ``014-outline``). The change was then put back,
because the specification's 95% holds over the design without it and every
sign-off figure would have had to be made again on a new netlist. The
other classes were not tried.

SRAM wrappers
~~~~~~~~~~~~~

SRAMs, clock gates and synchronizers are used only through the wrappers
``ecr_sram_record``, ``ecr_sram_bintable``, ``ecr_clock_gate`` and
``ecr_sync``. The record store uses ``fakeram_256x128`` and the bin table
``fakeregfile_128x64``. Both macros have LEF views and one typical Liberty,
so every timing and power figure that rests on them is an estimate.

The project simulates both macros with its own models. The kit's RAM model
ORs write data into the old word and drives unknowns when ``ce_in`` is low,
and its regfile model has one port and no write mask, unlike its LEF. With
those models the bin table would never clear. The project's models read the
old word when a read and a write of one word meet at one edge, and hold the
read data until the next read.

Sizes and budgets
-----------------

.. list-table:: Derived sizes
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Derivation
   * - Primitive word, 317 bits
     - 3 edges of 20 + 20 + 39 bits (237), tag 16, bin range 4 x 7, stamp
       box 4 x 9
   * - Record, 256 bits
     - 3 edges of 20 + 20 + 34 bits (222), tag 16, box 4 x 2, next pointer 10
   * - Entry, 30 bits
     - head, tail and count of 10 bits each, two entries to a 64-bit word
   * - Largest in-bin offset, 4,160,749,568
     - 128 x 31 x (2^19 + 2^19), below 2^32, so C' saturates at plus or minus
       2^32 without a sign change
   * - Rebasing sum, 41 bits
     - each product term below 2^38 and C below 2^38 in magnitude, before
       saturation to 34 bits
   * - Tile pixel sums, 34 bits
     - 2^32 + 4,160,749,568 = 8,455,716,864, below 2^33
   * - Bins a slice, 1,024
     - the reset grid of 64x64 bins at one phase of four, 2,048 pixels a side
       for the four slices
   * - Clear, 128 cycles
     - 128 words a regfile, the four banks cleared at once
   * - Pointer loop, about 570 ps of 882 ps
     - 218 ps SRAM clock to output, bank multiplexer and read address, against
       909 ps less 27 ps of setup uncertainty
   * - Port budgets, 522 ps and 472 ps left
     - 882 ps less the 360 ps input delay of the primitive input, and less the
       410 ps of the replay and coverage ports
   * - Tile record, 225 bits
     - 3 edges of 20 + 20 + 27 bits (201), tag 16, box 4 x 2, the record less
       its next pointer and the low 7 bits of each C'
   * - Broadcast bus, 241 bits
     - tile record 225 and ``replay_bin`` 16, one copy a side, and one valid
       a tile

Protocol models
---------------

The list protocol is a main job of this block, so it is model-checked before
the writer and dispatcher RTL. One model covers the messages between the
writer, the bin table, the free map and the dispatcher. The other follows the
bin table pipeline cycle by cycle, with all of its tables and only the stalls
and bypasses listed above, at two bins and four slots. They check ownership
of every slot, data, order within a bin and deadlock. *Protocol models* gives
their sizes, run times, what each leaves out and the counterexamples.

The models rest on these decisions, which the RTL follows:

* Slots are reserved at entry to L, not checked ahead of it.
* A hold keeps M's merged entry and its merge from W, and slots leave the
  allocator only when M advances.
* A take of an empty bin frees nothing.
* A record store conflict holds every bank's pipeline, not only its own,
  because the banks share the allocator's two ready slots.
* An append that cannot reserve waits ahead of L, so takes keep running and a
  full store drains.
* M merges three sources, newest last: the register file's read data, the
  entry that landed at the edge of M's own read (the register file returns
  the old word there, so a register holds the last write for one cycle), and
  the entry in W.
* L reads the register file only at the edge at which it advances to M, never
  while the pipeline holds.
* The slot check uses registered counts alone. A freed slot reaches the map
  at the edge of its free, and the allocator offers it from the next cycle.
* An append in M never lacks its slots, because reservation guarantees them,
  so M has no stall of its own.
* A take result enters the taken queue as its take leaves M, one a cycle, and
  a take enters L only when the queue has room for it and for the takes in L
  and M.
* A take wins L only in its own bank. An append to another bank enters L in
  the same cycle.
* The walk frees the tail at the edge of its last read, so a record and a tail
  free in one cycle.

Each counterexample that a model shows when a fix is taken out is also a
testbench run, listed in *Design review*.

Reference model
---------------

The reference model implements the primitive word, bin ownership and the
local index, the writer's visit order, culling and record forming, the
record's bit layout, a tile's evaluation of a record into stamps, and the
direct rasterization of the input edges at pixel centres under the top-left
rule and the stamp box. It checks both invariants of the design. Replayed
coverage equals the direct rasterization bit for bit in every owned bin in the
grid within the bin range, and no culled bin holds a covered pixel. You run it
with ``python3 model/ecr_model.py --check N --seed S``, which checks N random
primitives and the directed cases (ties through pixel centres, horizontal and
vertical edges, constant edges, the extremes of C, the clamp limits, the
screen corners and every grid phase) and prints a summary. Both stamp sizes
are checked.

RTL freeze
----------

The RTL is frozen at commit 469d9db. From then on, a change to ``rtl/`` needs
a reason from a sign-off report, a review finding or a failing test, and the
commit that makes it names that reason.
