Floorplan
=========

The recorder is a long, narrow block. Primitives enter on the north edge and
coverage leaves on the south edge, so data flows north to south through every
tile. The eight evaluator tiles stand in one row on the south edge, each with
its coverage port directly below it. The hub in the middle holds the record
store, the bin table and the control logic. A strip along the north side of
the tiles carries every east-west signal of the top, because a tile uses M1
to M6 and leaves only M7 to the top above it.

.. code-block:: text

   north: primitive input, core_clk and core_rst_n over the hub
   +--------+---------------------------------------------+--------+
   | APB    | strip (west copy of the bus)  | hub  | strip (east copy) |
   |        +----+----+----+----+    +-----------------+    +----+---
   |        | T0 | T1 | T2 | T3 |    | regfiles, logic |    | T4 | ...
   |        |    |    |    |    |    | record store    |    |    |
   +--------+----+----+----+----+----+-----------------+----+----+---
   south: coverage and scan under each tile, replay and test under the hub

The scripts in ``flow/`` build this plan by query: the tiles are found by
master and ordered by their index, the SRAMs by master and bank, and the pins
by name pattern. No instance list is typed into them.

Sizes
-----

The outline was set from the first full-size synthesis of both levels. The
tile's outline is its cell area over 0.58, and the top's own area is its
cells and SRAMs over 0.52. The die is the sum of the two at 5:1. Cell areas
include the growth of the scan swap, since the layout receives scan flops.

.. list-table:: Measured areas
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Area (um2)
     - Source
   * - Tile cells after the scan swap
     - 1,938.6
     - 11,161 cells, 2,222 of them flops
   * - Tile core at 58%
     - 3,342
     - 341 rows of 36.342 um
   * - Top cells after the scan swap
     - 4,934
     - 29,210 cells, 6,920 of them flops
   * - SRAMs
     - 12,359
     - 8 of 16.72 x 84 um and 4 of 8.36 x 33.6 um (LEF)
   * - Top's own area at 52%
     - 33,256
     -
   * - Eight tile outlines
     - 27,887
     - 37.422 x 93.150 um each
   * - Die at 5:1
     - 61,143
     - 552.9 x 110.6 um

.. list-table:: Outline as built (``flow/common/outline.tcl``)
   :header-rows: 1
   :widths: 35 25 40

   * - Region
     - Size (um)
     - Content
   * - Die
     - 599.994 x 119.88
     - core inset by 0.54 um (two rows)
   * - Tile
     - 37.422 x 93.150
     - 341 rows, core 36.342 x 92.070, 0.54 um margin
   * - Channels
     - 4.0
     - between neighbouring tiles and beside the hub, soft-blocked
   * - Hub
     - 267.538 x 118.80
     - from x = 166.228 um, between tile 3 and tile 4
   * - Strip
     - 21.33 high
     - above the tiles, y = 98.01 to 119.34 um

The outline first followed the rule exactly, at 552.15 x 110.43 um. On it
the writer spread along the strip over the east tiles, where the record bus
must run, and the global route overflowed there. The die was widened to
599.99 x 119.88 um, still 5:1, and the top's own area grew to 44,040 um2, which
its synthesized cells and SRAMs fill to 39.9%. That misses the 52% of the
outline rule, and the miss stands in ``signoff/pending`` with this cause. The
run record ``012-top-route`` gives the figures. The top's floorplan stage
prints the outline that the current areas would give, so a change of the RTL
shows against the frozen one. The first cut of the plan (650 x 130 um with
56 x 114 um tiles) came from estimates of 26,000 cells a tile. Synthesis gave
11,161, so the tiles are narrower and the die lower. The die height is the
tile height plus the strip, so the tile floorplan takes its row count from
the outline.

Note that the hub is sized by its own content, not by the top's average. It
holds the 8 SRAMs of the record store (11,236 um2), the 4 regfiles and most of
the top's logic. The store stands at the hub's east end and the regfiles at
its west end, with the writer and the dispatcher in the band above the store.

Tile
----

.. list-table:: Tile pins
   :header-rows: 1
   :widths: 20 45 35

   * - Edge
     - Ports
     - Reason
   * - North
     - ``clk``, ``rst_n``, ``rec_*``, ``busy``
     - from and to the strip: the record bus, the gated clock, the returns
   * - South
     - ``cov_*``, ``scan_*``
     - straight to the top's pins under the tile

Pins lie on M5 at the north and south edges, on every second track. The tile
routes signals on M2 to M6 and clocks on M4 to M6. Taps stand every 25 um in
each row, with an endcap at both ends.

Top
---

The tiles are placed upright 16 rows above the core's south edge, tiles 0 to
3 west of the hub and 4 to 7 east of it, with 4 um channels. The tap stage
cuts the rows within a macro halo of a tile, so 8 rows stay under each tile
for the buffers of its ports. A soft placement blockage
covers each channel between two tiles, so that the channels stay free for the
top's north-south wires below M7.

The record store stands on the hub's south edge as four face-to-face pairs,
one a bank. The low SRAM of each bank is mirrored (MY), so its pins face east,
and the high SRAM is upright (R0), with its pins facing west. Between them is
the bank's logic column of 18 um, wide enough that the tap placement reaches
its rows past the 2 um halos. Neighbouring pairs stand back to back, 4 um
apart. The store stands at the hub's east end, 4 um from it. The four bin
table regfiles stand upright at the hub's west end as two columns of two,
the west column mirrored (MY) and the east one upright, so that both face a
14 um logic column of their own. On their sides above the store, the router
found no access to their pins, which then lie off its tracks. Every macro has
a hard placement halo of 2 um.

.. list-table:: Top pins
   :header-rows: 1
   :widths: 15 50 35

   * - Edge
     - Ports
     - Where
   * - North
     - ``prim_*``, ``core_clk``, ``core_rst_n``
     - over the hub, evenly spaced in index order
   * - South
     - ``cov_*`` and ``scan_in``/``scan_out`` 0 to 47 of tile k
     - under tile k
   * - South
     - ``replay_*``, ``scan_en``, ``scan_in``/``scan_out`` 48 to 57
     - under the hub
   * - West
     - ``apb_*``
     - beside the strip, y = 98.01 to 119.34 um

Every port has a buffer of the top's own, as the sign-off's electrical check
asks. The buffers of the 912 ports that lead straight to a tile pin stand in
the rows under the tile.

The strip is 21.33 um high, which gives 444 tracks on M4 and 333 on M6. One
copy of the 272-bit record and bin bus runs each way from the hub, so it fits
on M4 and M6 with room for the grid's M6 rails and the top's own logic.

Power grid
----------

.. list-table:: Grid layers
   :header-rows: 1
   :widths: 12 22 22 44

   * - Layer
     - Tile
     - Top
     - Notes
   * - M1, M2
     - rails on every row
     - rails on every row
     -
   * - M5
     - 0.12 um at 5.4 um
     - 0.12 um at 1.35 um
     - crosses the SRAMs' and regfiles' M4 rails
   * - M6
     - 0.288 um at 5.4 um
     - 0.288 um at 5.4 um
     - the tile's supply pins
   * - M7
     -
     - 0.544 um at 10.8 um
     - over the whole die, onto the tiles' M6 pins
   * - M8
     -
     - 2.0 um at 6.25 um
     - power only
   * - M9
     -
     - 2.0 um pairs at 12.5 um
     - power only, the top's supply pins

The bumps form a checkerboard of VDD and VSS at 50 um pitch, at x = 25 + 50 i
and y = 25 + 50 j. That gives 12 bumps a rail over the die, and 6 of each over
the hub. Each M9 pair lies under a bump column, so a 16 um pad covers a strap
of both rails. ``scripts/bump_sources.py`` writes the sign-off's feed points
(``signoff/ecr_top.bumps.toml``), three on each strap of a rail under each of
its pads.

Static drop
~~~~~~~~~~~

The drop limit is 3% at 1.25 times full load, which is 2.4% at full load. The
tile's share is 0.4% and the top's 2.0%, or 14 mV at the typical corner's
0.7 V. The early estimate was made on the first top placement with
``flow/ecr_top/ir_estimate.tcl``. It feeds each rail at its bumps only, as
16 um sources, and takes these powers:

.. list-table:: Full-load power of the estimate
   :header-rows: 1
   :widths: 40 20 40

   * - Load
     - Power (mW)
     - Basis
   * - 8 record store SRAMs
     - 36.0
     - 4.5 mW each, every instance active
   * - 4 bin table regfiles
     - 10.0
     - 2.5 mW each
   * - 8 tiles
     - 96.0
     - 12 mW each, an estimate
   * - Top cells
     - 32.1
     - typical Liberty at 0.25 toggles a cycle
   * - Total
     - 174
     - 249 mA at 0.7 V

The tile figure is the placed tile's 8.7 mW at 0.25 toggles a cycle and ideal
clocks, raised by 40% for its clock tree and repair. Every figure in this
section rests on it, on typical-only SRAM views and on a placement without a
clock tree, so all of them are estimates.

.. list-table:: Drop at full load (mV)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Grid
     - Hub
     - SRAM pins
     - Tile pins
     - Worst
   * - M8 1.6 um at 12.5, M9 1.6 um at 25 (first grid), VDD
     - 35.5
     - 35.0
     - 42.1
     - 68.0
   * - M8 2.0 um at 6.25, M9 2.0 um at 12.5, VDD
     - 11.4
     - 11.0
     - 11.4
     - 42.1
   * - The same, VSS
     - 9.9
     - 8.8
     - 11.8
     - 37.6

The first grid lost 30 mV on average in the M8 and M9 mesh between the bumps,
so the straps were widened to the layers' maximum of 2 um and doubled in
number. With the sized grid the hub, the SRAM pins and the tile pins stay
below 12 mV (1.7%), inside the top's 14 mV share. Away from the tile clock
gates the largest drop is 12.8 mV on VDD, in the strip above tile 4, and
11.8 mV on VSS, at tile 7 on the east end.

The worst points, 38 to 42 mV, are the eight tile clock gates in the strip and
the cells within a few microns of them. Before its clock tree the tile's
timing view has a clock pin of 776 fF, so each single ICGx1 draws 0.6 mA from
the M1 rails. Once the tile has its own tree, that pin is one buffer, and the
estimate must be repeated then.

Routed drop
~~~~~~~~~~~

On the routed top (run ``013-top-signoff``) the sign-off's ir check found a
worst drop of 12.5 mV (1.79%) on VDD and 11.8 mV (1.69%) on VSS at full load,
fed at the bump points. The worst VDD point lies at the bin table regfiles.
The tile's own run found 0.21%. Summed, the two worsts make 2.0% at full load
and 2.5% at 1.25 times full load, within the 3% limit, although they lie at
different places.

``make ir-summed`` adds the tile's drop to the top's at the tile pins at 1.25
times full load, and draws the maps below (``scripts/ir_summed.py`` writes
them, and they were copied from its run). It gives 0.84% on VDD and 1.00% on
VSS. Its top figures are about half of the sign-off's even at the higher
load. The script loads each SRAM with 1.25 times the figure of the limits
alone. The sign-off's drop log reads as if it added the SRAMs' own Liberty
power to that figure, which would explain most of the gap, but that was not
confirmed. Until it is, the sum of the sign-off's figures is the one to judge.

.. image:: images/ir_top_VDD.png
   :alt: Drop of the top's VDD grid at 1.25 times full load

.. image:: images/ir_top_VSS.png
   :alt: Drop of the top's VSS grid at 1.25 times full load

.. image:: images/ir_tile_VDD.png
   :alt: Drop of the tile's VDD grid

.. image:: images/ir_tile_VSS.png
   :alt: Drop of the tile's VSS grid

Clocks
------

``core_clk`` enters on the north edge at the middle of the hub. Its trunk runs
along the strip to both ends, and each tile's clock passes the tile clock gate
(``ecr_tile_clock``), which the placer puts in the strip above its tile. The
gate's enable register sits beside it on the ungated branch. ``apb_clk``
enters on the west edge, beside the APB logic at the west end of the strip.

Each level's tree is built from BUFx4 to BUFx12 buffers, with clock wires
priced on M5. The tile's tree has 182 buffers for 2,222 flops and 373 clock
gates, with a latency of 225 to 249 ps and 24 ps of skew. At the top the tree
builder counts each tile's clock pin with the insertion delay of the tile's
timing view. The top's tree has 977 buffers on ``core_clk`` and 65 on
``apb_clk``.

The tree builder still clocked some tiles 16 to 24 ps before the mean of the
top's own registers, and their ``cov_ready`` inputs then missed the top's
budget. After the tree, each tile's clock gets a chain of buffers after its
gate until the tile's clock pin plus the insertion delay of its view lands on
that mean (``delay_tile_clocks`` in ``flow/ecr_top/macro_clocks.tcl``). In run
``012-top-route`` tiles 4, 5 and 7 took one buffer each, and every tile landed
within 27 ps of the mean.

The SRAM clock pins come off the net before the tree is built, because the
tree builder would put them on a macro tree of their own. After the tree,
each SRAM gets a clock buffer of its own beside its pins. Its feed is the
ungated tree net above the leaves, within 30 um if one serves, that brings the
buffer's output 20 to 40 ps ahead of the earliest register that drives the
SRAM. A macro's clock pin loads about 25 fF, so hanging it on a leaf net
slowed the leaf by up to 250 ps, and a far feed gave the buffer's input a
360 ps slew. The stage prints each SRAM's clock arrival against its driving
registers and the hold buffers on each macro's inputs.

.. list-table:: SRAM clocks in run ``012-top-route`` (slow corner, late edge)
   :header-rows: 1
   :widths: 40 30 30

   * - Macros
     - Clock against earliest driving register
     - Hold buffers on inputs, after the tree and after global route
   * - Record store banks 1 to 3 and bank 3 high
     - 25 to 30 ps ahead
     - 31, 367 (all eight SRAMs)
   * - Record store bank 0 and bank 3 low
     - 30 to 57 ps after
     -
   * - Bin table regfiles
     - 22 to 23 ps after
     - 10, 85

No feed within reach fell in the window for seven of the twelve macros, which
then arrive up to 57 ps after their earliest driving register, against the
plan. Setup and hold are met in the routed top all the same, and the 452 hold
buffers at the macros stand against about 8,400 that the review's finding R5
counted for macros clocked by a tree of their own.

Scan
----

The floorplan stage replaces every flop with the scan flop of its size and
threshold (``SDFHx*``, with QN only, so chains invert), and drives every scan
enable and every clock gate's test pin from ``scan_en``. After global
placement the chains are stitched by place: the flops of one clock are split
into upright stripes from west to east, and each chain runs up and down its
stripe in bands of eight rows. No chain ends on a synchronizer's first stage.

.. list-table:: Chains
   :header-rows: 1
   :widths: 30 20 50

   * - Chains
     - Flops each
     - Ports
   * - Tile, 6
     - 370 to 371
     - the tile's ``scan_in``/``scan_out`` 0 to 5, wired to the top's 6k to 6k+5
   * - Top, core clock, 15
     - 476 to 477
     - ``scan_in``/``scan_out`` 48 to 62
   * - Top, APB clock, 1
     - 360
     - ``scan_in``/``scan_out`` 63

``make scan-check-top`` shifts a pattern through all 64 chains of the routed
top, the tiles' included, on the final netlists (25,280 flops, 517 cycles,
zero delay). It passes.

Results
-------

``make tile`` and ``make top`` build each level through GDS.
``scripts/check_floorplan.py`` holds a placed DEF and the flow's
routing-layer settings to this plan. Slack is the sign-off's, on extracted
wires, at the slow corner for setup and the worst corner for hold, with 5%
derates and the locked uncertainty.

.. list-table:: Routed levels (run ``013-top-signoff``)
   :header-rows: 1
   :widths: 25 25 25 25

   * - Figure
     - Tile
     - Top
     - Note
   * - Placed cells
     - 13,852
     - 54,083
     - taps and fill aside
   * - Utilization
     - 65.7% of its core
     - 67.3% of its core with tiles and SRAMs
     - sign-off's placement figure
   * - SLVT share
     - 10.8%
     - 20.8%
     - limit 35%
   * - Setup WNS
     - +27.6 ps
     - +30.7 ps
     -
   * - Hold WNS
     - +10.5 ps
     - +13.3 ps
     -
   * - Router violations
     - 0
     - 0
     -
   * - Floorplan check
     - pass
     - fails only on the own-area utilization, 43.0% placed
     - ``signoff/pending``
