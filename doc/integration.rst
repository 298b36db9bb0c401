Integration notes
=================

``ecr_top`` is the coverage recorder of one raster slice, delivered as a
hardened block with eight ``ecr_tile`` partitions and twelve SRAMs inside.
Each of the GPU's four raster slices carries one instance, between the
binning front end to the north and fragment distribution to the south. This
page tells you what the block needs at its edges and where the hand-off
falls short. The port protocols, the register map and the reset behaviour
are specified in *Coverage recorder interface*.

Two rules of that specification reach beyond the block. Fragment
distribution must replay bins that hold records while ``replay_store_full``
is 1, even before the frame's binning has ended, or binning never finishes.
It must also keep ``replay_done_ready`` high, or replay stops once 32
commands await completion.

Outline and pins
----------------

The block is a rectangle of 5:1 with its long side east to west. The eight
tiles stand in a row along the south edge, four on each side of the hub, and
a strip above them carries the top's east-west wires. The outline meets the
specification's die area of at most 61,150 um2 at 5:1. Every size of the
outline stands in the table below, and no other part of this page depends on
them. Coordinates count from the die's lower left corner.

.. list-table:: Outline sizes (``flow/common/outline.tcl`` and the routed top)
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Size (um)
     - Note
   * - Die
     - 552.150 x 110.430 (60,974 um2)
     - 5:1, core inset by 0.54 on each side
   * - Specification's die area
     - at most 61,150 um2 at 5:1 (552.9 x 110.6)
     - met by the current outline
   * - Tile outline
     - 39.042 x 89.100
     - one hardened layout, placed upright 8 times
   * - Tiles 0 to 3, lower left x
     - 0.576, 41.616, 82.656, 123.696
     - all at y = 4.590
   * - Tiles 4 to 7, lower left x
     - 389.472, 430.512, 471.552, 512.592
     - all at y = 4.590
   * - Channels between tiles and beside the hub
     - 2.0
     - the specification's limit is 10
   * - Hub
     - 222.734 wide, from x = 164.708
     - record store, bin table, writer, dispatcher
   * - Strip
     - y = 93.690 to 109.890
     - east-west wires of the top
   * - North pins
     - x = 165.036 to 387.084
     - over the hub, on M5
   * - West pins
     - y = 93.708 to 109.644
     - beside the strip, on M4

.. list-table:: Pin sides
   :header-rows: 1
   :widths: 12 48 40

   * - Edge
     - Ports
     - Where
   * - North
     - ``prim_valid``, ``prim_ready``, ``prim_data[319:0]``, ``core_clk``,
       ``core_rst_n``
     - over the hub, evenly spaced in that order, ``core_clk`` and
       ``core_rst_n`` at the east end
   * - South
     - ``cov_valid[k]``, ``cov_ready[k]``, ``cov_mask``, ``cov_tag`` and
       ``cov_pos`` bits of tile k, ``scan_in`` and ``scan_out`` 6k to 6k+5
     - under tile k
   * - South
     - ``replay_*``, ``scan_en``, ``scan_in`` and ``scan_out`` 48 to 63
     - under the hub
   * - West
     - ``apb_*``, ``apb_clk`` and ``apb_rst_n`` included
     - beside the strip
   * - Top face
     - ``VDD``, ``VSS``
     - M9 straps over the whole die

The east edge has no pins. Every signal pin lies on the die boundary. Every
port has a buffer of the block's own near its pin, and every output is
driven from a flop, except ``replay_binned``, which is the AND of two flops.

Supply and bumps
----------------

The block takes VDD and VSS only from the chip's bump array over its whole
area. The bumps stand at 50 um pitch in a checkerboard of VDD and VSS, at
x = 25 + 50 i and y = 25 + 50 j from the block's origin, with VDD where i + j
is even (the bump at (25, 25) is VDD). The block's drop was measured with
each rail fed only at its bumps, through a 16 um pad over the M9 straps, so
the chip's array must line up with the block in this way. If it cannot, the
drop must be measured again with the chip's positions.

.. list-table:: Supply layers of the block
   :header-rows: 1
   :widths: 10 14 20 56

   * - Layer
     - Direction
     - Straps
     - Use
   * - M9
     - north-south
     - 2.0 um, one VDD and one VSS strap in every 6.25 um
     - The block's supply pins. Each bump pad lands on the straps of its
       rail under it.
   * - M8
     - east-west
     - 2.0 um, one VDD and one VSS strap in every 6.25 um
     - Mesh between the bumps
   * - M7
     - north-south
     - 0.544 um, pairs at 5.4 um
     - Feeds the tiles' M6 supply pins and the top's own grid

The block uses every layer from M1 to M9, so route nothing of the chip over
it. The specification's limit is 3% static drop on each rail at 1.25 times
full-load power, which is 2.4% at full load. The block's share is 0.4% inside
a tile and 2.0% at the top, measured from the bumps, so the drop in the bump
supply itself belongs to the chip. The figures are in *Floorplan*, section
*Power grid*.

The IR maps in *Floorplan*, section *Static drop*, are drawn by
``make ir-maps`` at 1.25 times full load. They load the standard cells with
the full-load workload, each tile with its own full-load power, and each SRAM
with 4.5 mW (256x128) or 2.5 mW (128x64). The SRAM figures are the
specification's estimates, not measured power. The sign-off's ir check also
loads each SRAM with its Liberty power.

The block has one supply, no power domains and no retention, and it needs
no power sequencing. A tile's clock stops at the top while the tile holds no
record, and an SRAM is enabled only in a cycle that reads or writes it.

Clocks and resets
-----------------

.. list-table:: Clock and reset inputs
   :header-rows: 1
   :widths: 15 12 73

   * - Port
     - Edge
     - What you must provide
   * - ``core_clk``
     - north
     - 1.1 GHz (0.909 ns) in functional mode and 100 MHz in scan shift. The
       tree starts at this pin over the hub and runs along the strip to both
       ends.
   * - ``apb_clk``
     - west
     - 100 MHz in both modes, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - north
     - Asserted low, asynchronous. Hold it low for at least 8 ``core_clk``
       cycles with the clock running.
   * - ``apb_rst_n``
     - west
     - Asserted low, asynchronous. Hold it low for at least 4 ``apb_clk``
       cycles with the clock running.

The two clocks have no relation. Every signal that crosses between them
passes a toggle handshake with held data or a two-flop synchronizer, and the
constraints bound each crossing path to one ``core_clk`` period, so you need
no timing between the clocks at the chip level. In scan shift the two clocks
may come from one source or from two, because no chain holds flops of both.

Every flop resets synchronously, and each reset input reaches only a
two-flop synchronizer in its own domain. A reset therefore acts only while
its clock runs. Never stop a clock during a reset, and keep ``apb_clk``
running during a core reset too, because both ends of each handshake restart
on both clocks. At power-on, assert both resets while both clocks run, and
release them in either order. After ``core_rst_n`` rises the block clears its
bin table for 128 cycles and takes its configuration, and only then do
``prim_ready`` and ``replay_ready`` rise.

You may reset either domain alone. A core reset discards every primitive,
record, command and stamp in flight, empties every bin and clears the
counters. The registers keep their values, and the core takes them again
before it accepts a transfer. The readies fall as the synchronized reset
asserts, and a transfer accepted before then is discarded (*Coverage
recorder interface*, Resets). An APB reset returns the registers to their reset values, which
the core then takes as after a write. Traffic goes on, but the grid changes
under it, so reset the APB domain alone only while the slice is idle or uses
the reset grid. On a grid other than the reset grid, write ``GRID`` back
before the next transfer. *Coverage recorder interface*, section *Resets*,
gives the exact windows.

Port budgets
------------

The budgets below are the delays outside the block that its timing allows.
They count from the mean clock arrival at the block's registers, with a
BUFx2 cell driving each input and 4 fF on each output. In scan shift every
port has half of the 10 ns period each way.

.. list-table:: Port budgets by mode
   :header-rows: 1
   :widths: 34 10 20 18 18

   * - Ports
     - Clock
     - Functional, in
     - Functional, out
     - Scan shift
   * - ``prim_valid``, ``prim_data``, and ``prim_ready``
     - core
     - 360 ps
     - 410 ps
     - 5 ns
   * - ``replay_*``
     - core
     - 410 ps
     - 410 ps
     - 5 ns
   * - ``cov_*``
     - core
     - 410 ps
     - 410 ps
     - 5 ns
   * - ``apb_*``
     - APB
     - 5 ns
     - 5 ns
     - 5 ns
   * - ``scan_in`` and ``scan_out`` 0 to 62
     - core
     - 360 ps
     - 410 ps
     - 5 ns
   * - ``scan_in[63]``, ``scan_out[63]``
     - APB
     - 5 ns
     - 5 ns
     - 5 ns

``scan_en`` is constant in each mode and is not timed. The reset inputs have
no budget at the pin, because each is bounded inside the block to reach its
synchronizer within one ``core_clk`` period, and no hold is checked on them.

Scan chains
-----------

The block has full scan in 64 chains, each of one clock and at most 700
flops, so no chain needs a lockup latch. To shift, drive ``scan_en`` high
and both clocks at 100 MHz. ``scan_en`` opens every clock gate through its
test pin, so no gate needs a test mode of its own. Hold ``scan_en`` low in
functional mode.

.. list-table:: Chains
   :header-rows: 1
   :widths: 28 12 20 40

   * - Chains
     - Clock
     - Flops each
     - Ports
   * - 6 in each tile, 48 in all
     - core
     - 370 (chains 0, 1, 3, 4) and 371 (chains 2, 5)
     - ``scan_in`` and ``scan_out`` 6k to 6k+5 for tile k
   * - 15 of the top
     - core
     - 472, and 473 in chains 52, 57 and 62
     - ``scan_in`` and ``scan_out`` 48 to 62
   * - 1 of the top
     - APB
     - 365
     - ``scan_in[63]``, ``scan_out[63]``

That is 25,224 flops, 2,222 in each tile and 7,448 in the top. The counts come
from the chain files of the routed top (``make views``). The chains are
stitched by place after global placement, and the top's again by leaf clock
net after its clock tree, so their order comes from the layout. The tile's
place stage writes its order file as ``build/ecr_tile/scan_chains.txt``
(``flow/common/scan_chains.tcl``), and the top's clock stage writes
``build/ecr_top/clock_scan_chains.txt`` (``flow/common/scan_procs.tcl``). The
hand-off gives both as ``LEVEL.scan_chains.txt``. Each chain has a header line
with its index, input port, output port, clock, length and inversion parity,
followed by its flops by instance name from input to output. The tile's file
holds for all eight tiles, and at the top chain j of tile k runs from
``scan_in[6k+j]`` to ``scan_out[6k+j]``. The scan flops have only an inverting
output, so a chain of parity 1 returns its data inverted. No chain ends on the
first stage of a synchronizer.

``make scan-check-top`` shifts a pattern through all 64 chains of the routed
netlists, tiles included, in a zero-delay simulation of 517 cycles, and
passes. No test patterns come with the block, and no capture mode is timed
apart from the functional mode.

SRAMs
-----

.. list-table:: SRAM macros
   :header-rows: 1
   :widths: 22 10 34 14 20

   * - Macro
     - Count
     - Use
     - Power for IR
     - Simulation model
   * - ``fakeram_256x128``
     - 8
     - Record store, four banks of a low and a high half
     - 4.5 mW each
     - ``sim/fakeram_256x128.sv``
   * - ``fakeregfile_128x64``
     - 4
     - Bin table, one a bank
     - 2.5 mW each
     - ``sim/fakeregfile_128x64.sv``

Both macros are the kit's abstract views, a LEF and one typical Liberty at
0.7 V and 25 C, with no layout. The block's GDS therefore holds them as empty
cells of these names, and the chip's stream must supply their layout. Timing
at the slow and fast corners uses the typical view with 10% of variation
instead of 5%, and the power figures are the specification's, counted on
every instance at full load (46 mW in all). Every figure that rests on these
macros is an estimate. Simulate the block with the project's models named in
the table. The kit's RAM model ORs write data into the old word and drives
unknowns while ``ce_in`` is low, and its regfile model has one port and no
write mask, unlike its LEF.

Release 1.4
-----------

Release 1.4 mends three faults at the resets and the crossings. The top is
a new layout from synthesis, and the tile is release 1.2's. For the chip
this changes the following, and nothing else.

* ``prim_ready`` and ``replay_ready`` fall as the synchronized core reset
  asserts, so no transfer is accepted while the logic behind the port is in
  reset (*Coverage recorder interface*, Resets).
* A set written during a stream of ``SNAPSHOT`` writes waits for at most the
  snapshot under way and one follow-up asked before it. A snapshot or set
  pending at a core reset is taken again after the reset, and ``STATUS``
  bits 0 and 1 follow the core up to four ``apb_clk`` cycles late.
* The outline, pins, port budgets, supplies and clocks are unchanged. The
  top's LEF equals that of releases 1.2 and 1.3 byte for byte, and the
  tile's views equal release 1.2's apart from the date stamps of its GDS.
* The top has 7,448 flops. The APB chain has 365 and returns its data
  inverted. Core chains 52, 57 and 62 have 473 flops and the others 472, and
  chains 49, 51, 52, 54 and 60 return their data inverted. The hand-off
  chain file gives the order.
* In the stand-alone SDC files the mean clock arrival at SS is 512.7 ps for
  ``core_clk`` and 197.4 ps for ``apb_clk``, against 492.6 ps and 208.5 ps
  in release 1.3, and the port delays name other reference registers.
* The top's slack is +25.1 ps setup at SS and +14.8 ps hold at FF, and its
  full-load power 10.68 mW (``030-release``).

Take the top's GDS, netlists, SPEF, Liberty, chain file and stand-alone SDC
files of release 1.4 from ``build/handoff/`` (``make views``).

Release 1.3
-----------

Release 1.3 adds clear on snapshot to the event counters as a functional
ECO on the routed top of release 1.2. For the chip this changes the
following, and nothing else.

* ``CONTROL[2]`` is new, reset 0. With it at 0 the counters count on as in
  release 1.2. A driver that sets it reads the events since its last
  snapshot, and must keep to the orders in *Coverage recorder interface*,
  Counters and snapshots. A snapshot pending at an APB reset now completes
  after the reset, where release 1.2 abandoned it.
* The outline, pins, port budgets, supplies and clocks are unchanged. The
  LEF of the ECO'd top equals release 1.2's byte for byte.
* Four flops are new and on the scan chains: three on the APB chain, now 363
  flops, and one on core chain 49, now 473. Both chains changed parity from
  0 to 1, so they now return their data inverted. The hand-off chain file
  gives the new order.
* The top's slack is unchanged at +30.5 ps setup and +14.6 ps hold, since
  its worst paths lie outside the change. The top's full-load power rose
  0.02 mW (``027-eco1``).

At commit 6fb5d48 the ECO's views are built by ``make eco1-views`` into
``build/handoff_eco1/``, in the same form as the views below. The tile's
views are release 1.2's, unchanged. Of the top's views only the LEF is
unchanged, so take its GDS, netlists, SPEF, Liberty, chain file and
stand-alone SDC files from this folder. In the SDC files the mean clock
arrival at SS moved from 492.5 to 492.6 ps for ``core_clk`` and from 207.9
to 208.5 ps for ``apb_clk``, and the port delays name another reference
register (``028-release``).

Limits of the hand-off
----------------------

Every figure that rests on the SRAM views is an estimate, as `SRAMs`_ says,
and the GDS holds no SRAM layout.

The delivered databases of release 1.4 are those that ``make signoff``
rebuilt from a clean checkout of its commit, c1d15ea (run
``030-release``). Those of release 1.3 came from commit 6fb5d48 (run
``028-release``) and those of release 1.2 from commit 524b506 (run
``025-release``). Release 1.4 in the README gives the verdicts of each level
and of every project check. These limits stand:

* The sign-off has no crosstalk analysis, and the top's router was set to
  leave crosstalk alone (``018-repair-load``). The record bus is the largest
  exposure. Its 490 bits, in two copies, run side by side on neighbouring
  tracks at each layer's least spacing: 3.3 mm of such runs on M2, 15.3 mm on
  M4 and 18.1 mm on M6, with the longest single run 46 um on M4, 41 um on M6
  and 30 um on M2 (``make record-bus`` in run ``021-record-bus``). The
  pitches are 36 nm on M2 and M3, 48 nm on M4 and M5 and 64 nm on M6 and M7,
  at half-pitch spacing. Each bit is driven by an ``INVx8`` at the hub's end
  and repeated once by a ``BUFx12f``, so no stage drives more than about
  107 um. The bus is synchronous data with at least +284.0 ps of setup slack
  at a tile pin, and lands at most 252.7 ps after the mean against the
  tiles' 300 ps budget, on the layout's own parasitics.
* The scan shift simulation of ``make scan-check-top`` runs without delays.
  Shift hold is judged by the sign-off's timing in the shift mode.
* The hand-off SPEF and Liberty views come from the router's extraction,
  and so do the reference registers of the hand-off SDC. The sign-off's own
  extraction gives about 8% less wire capacitance, and its sessions chose
  other reference registers.
* The tile's setup register ``first`` has no reset. A mutant that never loads
  it is caught only from a start state other than all ones, which the
  sign-off's mutant runs do not use (``tb/README.rst``).

Tile budgets
~~~~~~~~~~~~

``make tile-budgets`` compares the routed top with the port budgets of the
tile's own constraints at every pin of every tile copy. It takes late data at
SS and early data at FF, in the functional mode at every port and in the
shift mode at the scan ends, and counts both levels from the mean clock
arrival at the top's registers. In the release 1.4 layout every pin meets
its budget, with the least margins 12.0 ps early at the record pins and
12.4 ps late at ``rst_n``, on the sign-off's parasitics (run
``030-release``). *Floorplan*, section *Tile budgets at the top*, gives
the figures of each group of ports. The budgets of the ports wired straight
to the top's pins include the top's port buffers, so a chip that moves those
pins or their buffers must time the tile pins again. If you rebuild
the tile to its budgets alone, time the top again with the new view.

.. list-table:: Worst margin of each port group at the routed top, in ps (run
   ``022-signoff``, the sign-off's parasitics)
   :header-rows: 1
   :widths: 12 40 12 12 12 12

   * - Mode
     - Ports
     - Late budget
     - Late margin
     - Early budget
     - Early margin
   * - functional
     - ``rec_valid``, ``rec_record``, ``rec_bin`` (in)
     - 300
     - 53.6
     - 0
     - 12.3
   * - functional
     - ``rec_credit``, ``rec_retired``, ``busy`` (out)
     - 560
     - 113.7
     - -40
     - 66.0
   * - functional
     - ``rst_n`` (in)
     - 300
     - 57.6
     - 0
     - 43.0
   * - functional
     - ``cov_ready`` (in)
     - 490
     - 20.0
     - -80
     - 71.9
   * - functional
     - ``cov_valid``, ``cov_mask``, ``cov_tag``, ``cov_pos`` (out)
     - 460
     - 42.5
     - -40
     - 73.2
   * - functional
     - ``scan_in`` (in)
     - 500
     - 67.3
     - -80
     - 73.1
   * - functional
     - ``scan_out`` (out)
     - 460
     - 40.5
     - -40
     - 73.8
   * - shift
     - ``scan_in`` (in)
     - 5,120
     - 47.3
     - -80
     - 73.1
   * - shift
     - ``scan_out`` (out)
     - 5,050
     - 40.5
     - 0
     - 33.8

Views
-----

The views that come with the block, and the make targets that build them,
are listed below.

.. list-table:: Hand-off views, in build/handoff/LEVEL/ (make views)
   :header-rows: 1
   :widths: 24 38 38

   * - View
     - ecr_tile
     - ecr_top
   * - GDS with fill (``LEVEL.gds``)
     - Copy of the tile's stream, which holds the fill
     - Copy of the top's stream, which holds the fill and the tiles' own
       layout, with the SRAMs as empty cells
   * - LEF abstract with pins, obstructions and VDD and VSS (``LEVEL.lef``)
     - Copy of the abstract that the top's flow reads
     - Written from the final database, supplies on M9
   * - Liberty at SS, TT and FF (``LEVEL_SS.lib`` and so on)
     - Copies of the views that the top reads, each written in a session of
       its corner alone from the functional SDC without driving cells
     - Written the same way, one session a corner, with the tiles' view of
       that corner
   * - Netlist without and with supply pins (``LEVEL.v``, ``LEVEL.pg.v``)
     - Written from the final database, taps and fill left out.
       ``LEVEL.v`` equals the final stage's netlist.
     - As for the tile
   * - SPEF at SS, TT and FF (``LEVEL_SS.spef`` and so on)
     - Extracted from the final database with the kit's one set of rules, so
       the three files carry the same values and equal the final stage's
       parasitics
     - As for the tile
   * - SDC of each mode and corner (``LEVEL.func.SS.sdc`` and so on)
     - The constraints that sign-off read, written out for one corner so
       that they stand alone. They source no file, set propagated clocks,
       and name the reference register of each port delay.
     - As for the tile
   * - Scan chains (``LEVEL.scan_chains.txt``)
     - Copy of the chain order from placement
     - As for the tile

The streams leave out the DEF's placement blockages and regions, which are
no mask data.

The constraints count each port budget from the registers' mean clock
arrival (`Port budgets`_). In a hand-off SDC the delays count instead from
the clock pin of one register, given with ``-reference_pin``, whose arrival
lies nearest that mean at the file's corner on the final database. The file
states the mean in a comment. The register differs between corners, so time
each corner with its own file. Read at SS, the top's FF file gives -2.7 ps
of setup slack where the SS file gives +2.3 ps.

``make views-check`` reads every view back as it stands, so that a missing
view fails. The router reads each abstract with its timing views, and each
netlist with every corner's parasitics and one mode's constraints. The timer
reads the timing views in a session of its own. Every shape of each GDS must
lie inside the die of the level's LEF, and no SDC may source a file or name
the sign-off command's helper procedures. Last, the router times each final
database with the committed constraints and with the hand-off SDC of every
mode and corner, one corner a session. The session of a hand-off SDC sources
no other file. The check fails where the worst setup or hold slack differs
by more than 0.1 ps, over all paths, the paths from the inputs or the paths
to the outputs.
