Integration notes
=================

``ecr_top`` is one raster slice's coverage recorder, delivered as a hardened
block with eight ``ecr_tile`` partitions inside. This page says what you must
provide at its edges and how the neighbouring units must drive it. Port
functions, registers and the reset timing are fixed in *Coverage recorder
interface*.

Clocks and resets
-----------------

.. list-table:: Clock and reset inputs
   :header-rows: 1
   :widths: 18 14 68

   * - Port
     - Edge
     - What you must provide
   * - ``core_clk``
     - north
     - 1.1 GHz in functional mode and 100 MHz in scan shift. The block's
       trunk starts at the hub, so route the clock to the pin at the middle
       of the north edge.
   * - ``core_rst_n``
     - north
     - Asserted low, asynchronous. Hold it low for at least 8 ``core_clk``
       cycles with the clock running.
   * - ``apb_clk``
     - west
     - 100 MHz, asynchronous to ``core_clk``. It must run during a reset of
       either domain, because both handshakes restart on both clocks.
   * - ``apb_rst_n``
     - west
     - Asserted low, asynchronous. Hold it low for at least 4 ``apb_clk``
       cycles with the clock running.

Every flop resets synchronously, and each reset input reaches only a
two-flop synchronizer in its own domain. A reset therefore takes effect only
while its clock runs. Never stop a clock during reset.

At power-on, assert both resets while both clocks run, and release them in
either order. After ``core_rst_n`` rises, the block clears its bin table
(128 cycles) and takes the configuration from the registers. ``STATUS[2]``
then reads 1, and ``prim_ready`` and ``replay_ready`` rise. After
``apb_rst_n`` rises, ``apb_pready`` stays low for 2 to 3 ``apb_clk`` cycles,
and an access started in that time waits and then completes.

You may reset either domain alone. A core reset discards all traffic and
every bin, and the core then takes the current register values again. An APB
reset returns the registers to their reset values, which the core then takes,
and leaves traffic and the counter copies alone. The full table is in the
interface page.

Configuration
-------------

Program ``GRID``, ``CONTROL`` and ``TILE_ENABLE`` before the first primitive
of a frame, and wait for ``STATUS[0]`` to read 0 before you rely on the new
set. Change ``GRID`` only while ``replay_binned`` is 1 and no replay command
is outstanding, because records are placed and found by the grid in force. Each
of the four slices gets its own ``GRID.phase_x`` and ``GRID.phase_y``.

To read the counters, write ``SNAPSHOT``, wait until ``STATUS[1]`` reads 0,
and then read the counter registers. They hold the values of that snapshot
until the next one completes or the core is reset.

Fragment distribution
---------------------

Fragment distribution drives the replay command port and takes the coverage
ports and the completion port, all on the south edge. It must follow these
rules.

.. list-table:: Rules for fragment distribution
   :header-rows: 1
   :widths: 25 75

   * - Signal
     - Rule
   * - ``replay_binned``
     - Before the last replay of a bin in a frame, wait until
       ``replay_binned`` reads 1 after the frame's last primitive transfer.
       A replay issued earlier returns the records appended so far, and
       each record of a primitive still being binned goes to that replay or
       the next one of its bin.
   * - ``replay_store_full``
     - While it is 1, binning has stopped for want of record slots. Replay
       bins that hold records, even before binning of the frame has ended,
       and replay those bins again later. If you wait for ``replay_binned``
       instead, the block never finishes binning.
   * - ``replay_done_*``
     - Each command completes once, in command order, after its last stamp
       has been taken on the coverage ports. Keep ``replay_done_ready`` high,
       or replay stops once 32 commands await completion.
   * - ``cov_ready[k]``
     - Each tile has its own port under it. Holding one tile's ready low
       stalls only that tile, and records go to the other enabled tiles.

A bin's coverage is complete when its command completes. Coverage of
different tiles arrives in no fixed order, so collect it by ``cov_pos``.

Pins and boundary timing
------------------------

Every output is driven from a flop, except ``replay_binned``, which is the
AND of two flops. Constrain the neighbouring units to these budgets.

.. list-table:: Pin edges and budgets in functional mode
   :header-rows: 1
   :widths: 32 12 56

   * - Interface
     - Edge
     - Budget inside the block
   * - Primitive input
     - north
     - 360 ps input delay. ``prim_ready`` takes 410 ps output delay.
   * - Replay command, completion, ``replay_binned``, ``replay_store_full``
     - south, under the hub
     - 410 ps each way
   * - Coverage, one port a tile
     - south, under each tile
     - 410 ps each way
   * - APB
     - west
     - 5 ns each way
   * - Scan
     - south
     - 5 ns each way in scan shift

Scan
----

The block has 64 scan chains. Chains 0 to 47 are the six chains of each
tile, chains 48 to 62 hold the top's ``core_clk`` flops and chain 63 its
``apb_clk`` flops. Each chain holds at most 700 flops of one clock. Drive
``scan_en`` high and both clocks at 100 MHz to shift. ``scan_en`` opens every
clock gate through its test pin, so no gate needs a test mode of its own.
Hold ``scan_en`` low in functional mode. The chain order and lengths are in
the hand-off views, since the chains are stitched in layout.

Power
-----

The block takes VDD and VSS only from the bump array over its whole area (50
um pitch, VDD and VSS alternating). Its top level straps M8 and M9 to the
bumps, so keep the chip's own wires off M8 and M9 over the block. The block's
IR drop is measured from the bumps, so the drop of the bump supply itself
falls to the chip.

The block needs no power sequencing and no help to save power. It has no
power domains or retention. A tile's clock stops at the top when the tile
holds no record, and an SRAM is enabled only in a cycle that reads or writes
it. With replay idle, binning runs with every tile clock stopped and no
record store reads.
