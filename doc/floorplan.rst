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
     - 552.15 x 110.43
     - core inset by 0.54 um (two rows)
   * - Tile
     - 37.422 x 93.150
     - 341 rows, core 36.342 x 92.070, 0.54 um margin
   * - Channels
     - 4.0
     - between neighbouring tiles and beside the hub, soft-blocked
   * - Hub
     - 219.694 x 109.35
     - from x = 166.228 um, between tile 3 and tile 4
   * - Strip
     - 16.2 high
     - above the tiles, y = 93.69 to 109.89 um

The top's own area is 33,087 um2 in this outline, so those cells and SRAMs
filled it to 52.3%. The top's floorplan stage prints the outline that the
current areas would give, so a change of the RTL shows against the frozen
one. The latest top RTL has 30,273 cells (5,235 um2 after the scan swap),
which fill the outline to 53.2% and would ask for 555.5 x 111.1 um. The first cut of the plan (650 x 130 um with 56 x 114 um
tiles) came from estimates of 26,000 cells a tile. Synthesis gave 11,161, so
the tiles are narrower and the die lower. The die height is the tile height
plus the strip, so the tile floorplan takes its row count from the outline.

Note that the hub is sized by its own content, not by the top's average. It
holds the 8 SRAMs of the record store (11,236 um2), the 4 regfiles and most of
the top's logic in 24,000 um2. Its remaining width, beyond the store's 217.8
um, is 1.9 um.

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

The tiles are placed upright on the core's south edge, tiles 0 to 3 west of
the hub and 4 to 7 east of it, with 4 um channels. A soft placement blockage
covers each channel between two tiles, so that the channels stay free for the
top's north-south wires below M7.

The record store stands on the hub's south edge as four face-to-face pairs,
one a bank. The low SRAM of each bank is mirrored (MY), so its pins face east,
and the high SRAM is upright (R0), with its pins facing west. Between them is
the bank's logic column of 18 um, wide enough that the tap placement reaches
its rows past the 2 um halos. Neighbouring pairs stand back to back, 4 um
apart. The four bin table regfiles lie on their sides (R90) above the store,
one over each pair, with their pins facing down toward the logic band. Every
macro has a hard placement halo of 2 um.

.. list-table:: Top pins
   :header-rows: 1
   :widths: 15 50 35

   * - Edge
     - Ports
     - Where
   * - North
     - ``prim_*``, ``core_clk``, ``core_rst_n``
     - over the hub
   * - South
     - ``cov_*`` and ``scan_in``/``scan_out`` 0 to 47 of tile k
     - under tile k
   * - South
     - ``replay_*``, ``scan_en``, ``scan_in``/``scan_out`` 48 to 57
     - under the hub
   * - West
     - ``apb_*``
     - beside the strip, y = 93.69 to 109.89 um

The 912 ports that are wired straight to a tile pin get no top-level buffer:
the tile's own port buffer drives them across less than a micron. Every other
port is buffered.

The strip is 16.2 um high, which gives 337 tracks on M4 and 253 on M6. One
copy of the 272-bit record and bin bus runs each way from the hub, so it fits
on M4 and M6 with room for the grid's M6 rails.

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
     - 0.12 um at 5.4 um
     - crosses the SRAMs' M4 rails
   * - M6
     - 0.288 um at 5.4 um
     - 0.288 um at 5.4 um, 2.7 um over the regfiles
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
and y = 25 + 50 j. That gives 11 bumps a rail over the die, and 5 of each over
the hub. Each M9 pair lies under a bump column, so a 16 um pad covers a strap
of both rails.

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

Clocks
------

``core_clk`` enters on the north edge at the middle of the hub. Its trunk runs
along the strip to both ends, and each tile's clock passes the tile clock gate
(``ecr_tile_clock``), which the placer puts in the strip directly above its
tile. The gate's enable register sits
beside it on the ungated branch. ``apb_clk`` enters on the west edge, beside
the APB logic at the west end of the strip.

The tile's own tree is built by ``flow/ecr_tile/clock.tcl`` from BUFx4 to
BUFx12 buffers: 192 buffers for 2,222 flops and 373 clock gates, with a
latency of 242 to 257 ps and 15 ps of skew. The top's tree, and with it the
balancing of the SRAM clock pins against their driving registers, is not
built yet.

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
     - State
   * - Tile, 6
     - 370 to 371
     - stitched
   * - Top, APB clock, 1
     - 360
     - stitched
   * - Top, core clock, 9
     - 796 to 797
     - over the limit: 7,170 core flops need more than 9 chains of 700

Results
-------

``make tile-place`` and ``make top-place`` build each level through detailed
placement. ``scripts/check_floorplan.py`` holds the placed DEF and the flow's
routing-layer settings to this plan. Slack is at the slow corner with 5%
derates, the locked uncertainty and ideal clocks.

.. list-table:: Placed levels
   :header-rows: 1
   :widths: 25 25 25 25

   * - Figure
     - Tile
     - Top
     - Note
   * - Cells, taps aside
     - 12,291
     - 39,784
     - after port buffers and repair
   * - Utilization
     - 61.4%
     - 57.5% of its own area
     - taps included
   * - SLVT share
     - 9.3%
     - 10.3%
     - limit 35%
   * - Setup WNS, TNS
     - +32.1 ps, 0
     - -2.2 ps, -2.2 ps
     - ideal clocks
   * - Floorplan check
     - pass
     - fails on the core chains
     - 797 flops a chain

The top figures are those of the latest RTL (30,273 cells, 7,530 flops). Its
one failing endpoint is ``u_lists.u_free_map.map[12]``, by 2.2 ps. An earlier
top RTL failed by 45.7 ps on paths of its own logic, which the run record
``005-top-rtl-paths`` lists.

Nothing was routed, and no clock tree was built. The tile's timing view used
by the top comes from the placed tile with ideal clocks.
