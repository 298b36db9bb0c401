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

The outline is set from the measured areas of both levels. The tile's
outline is its cell area over 0.58, and the top's own area is its cells and
SRAMs over 0.52. The die is the sum of the two at 5:1. Cell areas include
the growth of the scan swap, since the layout receives scan flops. The
floorplan stage of each level prints these areas.

.. list-table:: Measured areas (floorplan stages of run ``014-outline``)
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Area (um2)
     - Source
   * - Tile cells after the scan swap
     - 1,937.3
     - 11,172 cells, 2,222 of them flops
   * - Tile core at 58%
     - 3,341
     - 326 rows of 37.962 um
   * - Top cells after the scan swap
     - 5,202
     - 30,091 cells, 7,504 of them flops
   * - SRAMs
     - 12,359
     - 8 of 16.72 x 84 um and 4 of 8.36 x 33.6 um (LEF)
   * - Top's own area at 52%
     - 33,771
     -
   * - Eight tile outlines
     - 27,829
     - 39.042 x 89.100 um each
   * - Die at 5:1 from these areas
     - 61,600
     - 555.0 x 111.0 um
   * - Die as built
     - 60,974
     - 552.150 x 110.430 um, own area 33,145 um2 filled to 53.0%

.. list-table:: Outline as built (``flow/common/outline.tcl``)
   :header-rows: 1
   :widths: 35 25 40

   * - Region
     - Size (um)
     - Content
   * - Die
     - 552.150 x 110.430
     - 405 rows of 10,205 sites, core inset by 0.54 um (two rows)
   * - Tile
     - 39.042 x 89.100
     - 326 rows, core 37.962 x 88.020, 0.54 um margin
   * - Channels
     - 2.0
     - between neighbouring tiles, soft-blocked, and beside the hub
   * - Hub
     - 222.734 x 109.350
     - from x = 164.708 um, between tile 3 and tile 4
   * - Logic columns
     - 10.0
     - between the two SRAMs of each store pair, and between the two
       regfile columns
   * - Strip
     - 16.20 high
     - above the tiles, y = 93.69 to 109.89 um

The die of 552.15 x 110.43 um (60,974 um2) is 5:1 and lies within the
specification's die area of 61,150 um2. The tiles fill their cores to 58%,
and the top's synthesized cells and SRAMs fill its own area to 53.0%, so the
outline meets the rule. The locked die area was derived from a top cell area
of 4,934 um2. Synthesis now gives 5,202 um2, for which the rule would ask
555.0 x 111.0 um. The outline keeps the locked area, and the top's own area
takes the difference at 53.0% instead of 52%.

The die height is the tile height plus the port rows under the tiles and the
strip above them. The outline trades tile height for strip. The tile keeps
its 58% at 326 rows, 39.042 x 89.100 um, so the strip is 16.2 um high. The
logic columns of the store pairs and the bin table are 10 um, and the
channels 2 um, which fits the hub's macros into 222.7 um. The run record
``014-outline`` gives the tries that led to this outline.

An earlier outline of the same size kept the taller tile of 93.15 um and a
strip of about 12 um. On it the writer spread along the strip over the east
tiles, where the record bus must run, and the global route overflowed there
(``012-top-route``). Runs ``012-top-route`` and ``013-top-signoff`` were made
on a die widened to 599.99 x 119.88 um, whose own area was filled to 39.9%.
The top's floorplan stage prints the outline that the current areas would
give, so a change of the RTL shows against the frozen one. The first cut of
the plan (650 x 130 um with 56 x 114 um tiles) came from estimates of 26,000
cells a tile. Synthesis gave 11,172, so the tiles are narrower and the die
lower.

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

The tiles are placed upright 15 rows above the core's south edge, tiles 0 to
3 west of the hub and 4 to 7 east of it, with 2 um channels. The tap stage
cuts the rows within a macro halo of a tile, so 7 rows stay under each tile
for the buffers of its ports. The 15 rows also keep the tiles' north edge on
the M4 track phase of the earlier outline. At 12 rows, 307 end-of-line
faults on M4 stayed along every tile's north edge after detailed routing
(``014-outline``). A soft placement blockage covers each channel between two
tiles, so that the channels stay free for the top's north-south wires below
M7.

The record store stands on the hub's south edge as four face-to-face pairs,
one a bank. The low SRAM of each bank is mirrored (MY), so its pins face east,
and the high SRAM is upright (R0), with its pins facing west. Between them is
the bank's logic column of 10 um, wide enough that the tap placement reaches
its rows past the 2 um halos. Neighbouring pairs stand back to back, 4 um
apart. The store stands at the hub's east end, 2 um from it. The four bin
table regfiles stand upright at the hub's west end as two columns of two,
the west column mirrored (MY) and the east one upright, so that both face a
10 um logic column of their own. On their sides above the store, the router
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
     - over the hub, evenly spaced in index order, x = 165.04 to 387.08 um
   * - South
     - ``cov_*`` and ``scan_in``/``scan_out`` 6k to 6k+5 of tile k
     - under tile k
   * - South
     - ``replay_*``, ``scan_en``, ``scan_in``/``scan_out`` 48 to 63
     - under the hub
   * - West
     - ``apb_*``
     - beside the strip, y = 93.69 to 109.89 um

Every port has a buffer of the top's own, as the sign-off's electrical check
asks. The buffers of the 912 ports that lead straight to a tile pin stand in
the rows under the tile.

The strip is 16.2 um high, which gives 338 tracks on M4 and 253 on M6. One
copy of the 245-bit record and bin bus runs each way from the hub, so it fits
on M4 and M6 with room for the grid's M6 rails and the top's own logic.

.. image:: images/ecr_top_congestion.png
   :alt: Overflowing gcell edges of the release 1.2 top's last global route,
         most in the strip at the east launch fence and beside the store

In release 1.2 the last global route (``make congestion-map`` on the layout
of run ``021-record-bus``) overflows 3,373 gcell edges. The densest cluster
lies in the strip just east of the east launch fence, worst at (397.3, 98.0)
um with a demand of 150% of capacity, where the 245 bits turn from the fence
into the strip. A thinner band runs along the strip over the hub, and a few
edges beside the store pairs' logic columns. Detailed routing leaves no
violation.

Record broadcast
~~~~~~~~~~~~~~~~

Each copy of the record bus is built by ``flow/ecr_top/record_bus.tcl`` ahead
of placement and repair, from nets that it finds by query: the tile record
pins of its side and the launch registers of ``u_broadcast`` that drive them.

.. list-table:: Record bus structure, each copy
   :header-rows: 1
   :widths: 30 35 35

   * - Part
     - Cell
     - Place
   * - 245 launch registers (record, bins, valid)
     - ``SDFHx4_ASAP7_75t_SL``
     - fenced in the strip at the hub's own end, 14 um wide, x = 165.8 to
       179.8 um (west) and 372.4 to 386.4 um (east), y = 93.7 to 109.9 um
   * - 245 drivers, one after each register's inverted output
     - ``INVx8_ASAP7_75t_SL``
     - in the same fence
   * - 243 repeaters, one for each bit that reaches the outer two tiles
     - ``BUFx12f_ASAP7_75t_SL``
     - fenced 8 um wide over the channel between the second and third tile
       from the hub, x = 78.2 to 86.2 um and 466.0 to 474.0 um
   * - Far scan links of the launch registers
     - ``BUFx2_ASAP7_75t_R``
     - in the launch fence, where a link leads more than 5 um away

The driver feeds the two tiles next to the hub and the repeater, and the
repeater feeds the two outer tiles. The hub's west end lies 2 um east of tile
3, so the farthest pin, on the far side of tile 0 or 7, is about 4 tile widths
(41.0 um each with the channel) from its register, and about 2 from its
repeater. The nets and their drivers are kept from repair. Repair may still
size the register's own input logic. The store's read path crosses the hub
into the launch registers in the cycle that the plan gives it.

The router assigns the layers, since OpenROAD sets routing layers for all
signal nets at once. The cells are sized for the slowest case, a bit routed
on M2 and M4. The layer shares below are measured, not planned.

.. list-table:: Record bus on the layout of run ``021-record-bus`` (``make
   record-bus`` on the layout's own parasitics, SS)
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Planned
     - Measured
   * - Latest arrival at a record pin after the mean clock
     - 166.0 ps at global placement, ideal clock
     - 252.7 ps, and 246.4 ps on the sign-off's parasitics (``022-signoff``);
       248.0 ps on the release layout after the top's ECO (``025-release``)
   * - Slowest edge at a farthest pin
     - 141.8 ps at any pin, global placement
     - 82.4 ps (247.6 ps at any pin)
   * - Register to farthest pin
     - 4 tile widths
     - mean 160.3 um, max 190.4 um
   * - Repeaters a bit, spacing
     - 2, about 80 um
     - 1.99, mean 48.6 um, max 107.1 um
   * - Wire by layer
     - any of M2 to M7
     - M4 32.4%, M6 31.5%, M2 15.9%, M5 10.2%, M7 6.5%, M3 3.5%

The planned figure has no clock tree. In the layout the launch registers are
clocked about 40 ps after the mean, a clock gate and a buffer below their
leaf, and the routed wire adds the rest. Release 1.1 delivered the record
559.6 ps after the mean, from registers that the placer had pulled toward the
store, up to 356 um from their farthest pin. Run ``021-record-bus`` gives the
tries and the sign-off's figure.

The bus is synchronous data on ``core_clk``. The router's crosstalk cures are
off at the top (``018-repair-load``), and the sign-off has no crosstalk
analysis, so the integration notes give the bus's exposure for the chip team.

Tile budgets at the top
^^^^^^^^^^^^^^^^^^^^^^^

``make tile-budgets`` holds the routed top to the port budgets of the tile's
own constraints, at every pin of the eight tile copies. It times the top on
the sign-off run's netlist and parasitics with the tile's timing view of the
same corner, in one session for each mode and corner: late data at SS and
early data at FF, in the functional mode at every port and in the shift mode
at the scan ends. Each ``set_input_delay`` and ``set_output_delay`` line of
``constraints/ecr_tile.func.sdc`` and ``constraints/ecr_tile.shift.sdc``
gives the budget of the tile pins whose port names it matches, so a new
budget or a narrower port needs no change to the check.

Both levels count from the mean clock arrival at the top's registers,
because the tile's budgets count from its own registers' mean and the top
lands that mean on its own. At an input the top's figure is the latest
arrival after the mean at SS, or the earliest at FF. At an output it is what
the top's required time at the pin leaves for the path after it, in the
terms of an output delay. For late data that is the mean plus the period,
less the tile's setup uncertainty and the required time. For early data it
is the mean plus the tile's hold uncertainty, less the required time. The
tile's own check already spends its uncertainty, so a path across the edge
counts it once. The margin is the budget less the figure for late data, and
the figure less the budget for early data. A negative margin, a pin without
a figure, a line of the constraints that the check can't read and a missing
file each fail it. A record pin that leads to no register in the tile has no
check in its view and is listed apart. The figures below are from the
release 1.2 layout before the top's last ECO change, timed on the sign-off's
parasitics (run ``022-signoff``). On the release layout (run ``025-release``)
every group stays within its budget, with the least margins 12.3 ps early at
the record pins and 21.0 ps late at ``cov_ready``. On release 1.1 every late
port group missed, by up to 259.6 ps at the record pins and 175.3 ps at
``scan_in``.

.. list-table:: Tile budgets at the routed top in release 1.2, run
   ``022-signoff`` on the sign-off's parasitics (figures in ps from the
   top registers' mean clock arrival)
   :header-rows: 1
   :widths: 16 24 7 8 8 8 7 22

   * - Session
     - Ports
     - Pins
     - Budget
     - Top
     - Margin
     - Misses
     - Worst pin
   * - Functional, SS, late
     - ``rec_valid``, ``rec_record``, ``rec_bin`` (in)
     - 1,936
     - 300
     - 246.4
     - 53.6
     - 0
     - ``g_tile[7].u_tile/rec_record[141]``
   * - Functional, SS, late
     - ``rec_credit``, ``rec_retired``, ``busy`` (out)
     - 24
     - 560
     - 446.3
     - 113.7
     - 0
     - ``g_tile[6].u_tile/rec_retired``
   * - Functional, SS, late
     - ``rst_n`` (in)
     - 8
     - 300
     - 242.4
     - 57.6
     - 0
     - ``g_tile[6].u_tile/rst_n``
   * - Functional, SS, late
     - ``cov_ready`` (in)
     - 8
     - 490
     - 470.0
     - 20.0
     - 0
     - ``g_tile[2].u_tile/cov_ready``
   * - Functional, SS, late
     - ``cov_valid``, ``cov_mask``, ``cov_tag``, ``cov_pos`` (out)
     - 808
     - 460
     - 417.5
     - 42.5
     - 0
     - ``g_tile[5].u_tile/cov_mask[56]``
   * - Functional, SS, late
     - ``scan_in`` (in)
     - 48
     - 500
     - 432.7
     - 67.3
     - 0
     - ``g_tile[6].u_tile/scan_in[2]``
   * - Functional, SS, late
     - ``scan_out`` (out)
     - 48
     - 460
     - 419.5
     - 40.5
     - 0
     - ``g_tile[3].u_tile/scan_out[0]``
   * - Functional, FF, early
     - ``rec_valid``, ``rec_record``, ``rec_bin`` (in)
     - 1,936
     - 0
     - 12.3
     - 12.3
     - 0
     - ``g_tile[4].u_tile/rec_valid``
   * - Functional, FF, early
     - ``rec_credit``, ``rec_retired``, ``busy`` (out)
     - 24
     - -40
     - 26.0
     - 66.0
     - 0
     - ``g_tile[3].u_tile/rec_retired``
   * - Functional, FF, early
     - ``rst_n`` (in)
     - 8
     - 0
     - 43.0
     - 43.0
     - 0
     - ``g_tile[3].u_tile/rst_n``
   * - Functional, FF, early
     - ``cov_ready`` (in)
     - 8
     - -80
     - -8.1
     - 71.9
     - 0
     - ``g_tile[5].u_tile/cov_ready``
   * - Functional, FF, early
     - ``cov_valid``, ``cov_mask``, ``cov_tag``, ``cov_pos`` (out)
     - 808
     - -40
     - 33.2
     - 73.2
     - 0
     - ``g_tile[7].u_tile/cov_mask[15]``
   * - Functional, FF, early
     - ``scan_in`` (in)
     - 48
     - -80
     - -6.9
     - 73.1
     - 0
     - ``g_tile[7].u_tile/scan_in[0]``
   * - Functional, FF, early
     - ``scan_out`` (out)
     - 48
     - -40
     - 33.8
     - 73.8
     - 0
     - ``g_tile[7].u_tile/scan_out[1]``
   * - Shift, SS, late
     - ``scan_in`` (in)
     - 48
     - 5,120
     - 5,072.7
     - 47.3
     - 0
     - ``g_tile[6].u_tile/scan_in[2]``
   * - Shift, SS, late
     - ``scan_out`` (out)
     - 48
     - 5,050
     - 5,009.5
     - 40.5
     - 0
     - ``g_tile[3].u_tile/scan_out[0]``
   * - Shift, FF, early
     - ``scan_in`` (in)
     - 48
     - -80
     - -6.9
     - 73.1
     - 0
     - ``g_tile[7].u_tile/scan_in[0]``
   * - Shift, FF, early
     - ``scan_out`` (out)
     - 48
     - 0
     - 33.8
     - 33.8
     - 0
     - ``g_tile[7].u_tile/scan_out[1]``

Every pin meets its budget. In release 1.1 the record pins missed because
of where their registers stood, and the other groups missed because the
tile's budgets left too little for the top's own cells on the way. A tile pin
wired straight to a top port needs the port's own budget (410 ps at the
coverage port, 360 ps at ``scan_in``), the offset of the register from which
the top's port delays count (36.5 ps after the mean at SS in this layout),
and the port buffer and its wire. The reset needs its register's clock to
output and inverter, and the credit returns need the strip wire back to the
hub and the dispatcher's count. Release 1.2 gives each of these the share
that the top took in a routed layout, with margin, and the tile closes with
them (*Interface*, tile ports). The tile takes the hold of ``cov_ready`` and
``scan_in`` inside, so that the top's wires to them carry no delay cell.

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
     - 0.544 um, a VDD and a VSS strap in every 5.4 um
     - over the whole die, onto the tiles' M6 pins. At 10.8 um the regfiles
       dropped 2.04% on the final outline (run ``014-outline``).
   * - M8
     -
     - 2.0 um, a VDD and a VSS strap in every 6.25 um
     - power only
   * - M9
     -
     - 2.0 um, a VDD and a VSS strap in every 6.25 um
     - power only, the top's supply pins

The bumps form a checkerboard of VDD and VSS at 50 um pitch, at x = 25 + 50 i
and y = 25 + 50 j, with VDD where i + j is even. That gives 11 bumps a rail
over the die in two rows, and 5 of each over the hub. A 16 um pad covers
three M9 straps of VDD under a VDD bump and two of VSS under a VSS bump.
``scripts/bump_sources.py`` writes the sign-off's feed points
(``signoff/ecr_top.bumps.toml``) from the top's floorplan DEF, three on each
strap of a rail under each of its pads, so 99 points feed VDD and 66 feed
VSS.

Static drop
~~~~~~~~~~~

The drop limit is 3% at 1.25 times full load, which is 2.4% at full load. The
tile's share is 0.4% and the top's 2.0%, or 14 mV at the typical corner's
0.7 V.

Routed drop
^^^^^^^^^^^

``make ir-maps`` solves the tile and the top at 1.25 times full load and draws
the maps below. The standard cells take their power from the full-load window
of the power table's run, and each tile copy takes its own power from that
run. Every SRAM instance takes the specification's 4.5 mW (256x128) or 2.5 mW
(128x64). These SRAM figures are the specification's estimates, because the
macros have only abstract, typical-corner views. The top is fed at the bump
points of ``signoff/ecr_top.bumps.toml`` as 2 um squares on M9, and M8 and M9
take the sheet resistance of M7. The tile's drop is added to the top's drop at
each copy's supply node. The sign-off's ir check loads more. It adds the
limits' SRAM figures to each SRAM's own Liberty power, so its SRAMs draw 95.0
mW against the specification's 46.0 mW, and it takes the standard cells over
the whole workload run rather than its full-load window.

The maps below are those of the final layouts (run ``015-signoff``, drawn by
``make ir-maps`` in its first clone). The table gives each map's worst point
beside the sign-off's ir check at full load.

.. list-table:: Worst drop (``make ir-maps``, run ``015-signoff``)
   :header-rows: 1
   :widths: 10 12 14 14 30 20

   * - Rail
     - Level
     - At 1.25 times full load
     - At full load
     - Location (um)
     - Sign-off at full load
   * - VDD
     - tile
     - 0.35%
     - 0.28%
     - a clock buffer of the tile (36.6, 50.5)
     - 0.22%
   * - VDD
     - top
     - 0.80%
     - 0.64%
     - the bin table's clock buffer (177.5, 38.1)
     - 1.65%
   * - VDD
     - summed
     - 0.80%
     - 0.64%
     - tile 3 (160.3, 55.1)
     - 1.87%, the sum of both levels
   * - VSS
     - tile
     - 0.35%
     - 0.28%
     - (13.3, 23.8)
     - 0.22%
   * - VSS
     - top
     - 0.93%
     - 0.74%
     - beside the bin table (182.7, 77.8)
     - 1.67%
   * - VSS
     - summed
     - 0.93%
     - 0.74%
     - beside the bin table (182.7, 77.8)
     - 1.89%, the sum of both levels

Both the script's sums and the sum of the sign-off's two figures stay under
the 3% limit at 1.25 times full load. The latter, scaled linearly from full
load, gives 2.34% on VDD and 2.36% on VSS.

.. figure:: images/ir_top_VDD.png
   :alt: Drop of the top's VDD grid at 1.25 times full load

   Top, VDD

.. figure:: images/ir_top_VSS.png
   :alt: Drop of the top's VSS grid at 1.25 times full load

   Top, VSS

.. figure:: images/ir_tile_VDD.png
   :alt: Drop of the tile's VDD grid at 1.25 times full load

   Tile, VDD

.. figure:: images/ir_tile_VSS.png
   :alt: Drop of the tile's VSS grid at 1.25 times full load

   Tile, VSS

.. figure:: images/ir_summed_VDD.png
   :alt: Summed drop of tile and top on VDD at 1.25 times full load

   Tile and top summed, VDD

.. figure:: images/ir_summed_VSS.png
   :alt: Summed drop of tile and top on VSS at 1.25 times full load

   Tile and top summed, VSS

Early estimate (history)
^^^^^^^^^^^^^^^^^^^^^^^^

This estimate is kept as the history of the grid's sizing. It was made on the
first top placement, on an earlier outline, so its figures describe neither
the current layout nor its drop. The estimate was made with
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
(``ecr_tile_clock``), which the placer puts in the strip above its tile. The
gate's enable register sits beside it on the ungated branch. ``apb_clk``
enters on the west edge, beside the APB logic at the west end of the strip.

Each level's tree is built from BUFx4 to BUFx12 buffers, with clock wires
priced on M5. The tile's tree has 164 buffers for 2,222 flops and 373 clock
gates, with a latency of 224 to 239 ps and 15 ps of skew. At the top the tree
builder counts each tile's clock pin with the insertion delay of the tile's
timing view, 195 ps. The top's tree is built without skew on purpose, and the
later timing repairs keep it. Left free, the tree builder and the setup
repair spent skew on late paths and clocked the primitive input's registers
up to 60 ps after the mean, where each of their bits then took hold buffers
(``018-repair-load``). The top's tree has 553 buffers on ``core_clk`` and 84
on ``apb_clk``, from the clock stage of release 1.1.

Each tile's clock can get a chain of buffers after its gate until the tile's
clock pin plus the insertion delay of its view lands on the mean of the
top's own registers (``delay_tile_clocks`` in
``flow/ecr_top/macro_clocks.tcl``). The balanced tree needs none.

.. list-table:: Tile clocks in release 1.1 (slow corner, late edge,
   registers' mean 481.4 ps)
   :header-rows: 1
   :widths: 25 20 20 35

   * - Tiles
     - Clock pin (ps)
     - Delay buffers
     - Pin plus insertion against the mean (ps)
   * - 0 to 3
     - 297.9 to 304.3
     - 0
     - +11.5 to +17.9
   * - 4 to 7
     - 281.9 to 292.6
     - 0
     - -4.4 to +6.2

The SRAM clock pins come off the net before the tree is built, because the
tree builder would put them on a macro tree of their own. After the tree,
each SRAM gets a clock buffer of its own beside its pins. Its feed may be any
ungated net of the tree that drives other tree buffers. The stage takes the
nearest one, within 30 um if one serves, that brings the buffer's output 20 to
40 ps ahead of the earliest register that drives the SRAM, and otherwise the
one within reach closest to 30 ps ahead. A macro's clock pin loads about
25 fF, so hanging it on a leaf net slowed the leaf by up to 250 ps, and a far
feed gave the buffer's input a 360 ps slew. The stage prints each SRAM's
clock arrival against its driving registers and the hold buffers on each
macro's inputs.

.. list-table:: SRAM clocks in release 1.1 (slow corner, late edge, after
   the tree's repair)
   :header-rows: 1
   :widths: 40 30 30

   * - Macros
     - Clock against earliest driving register
     - Hold buffers on inputs, after the tree and after global route
   * - Record store, all eight SRAMs
     - 26 to 38 ps ahead
     - 1, 30
   * - Bin table regfiles 1 and 3
     - 26 to 27 ps ahead
     - 94, 221 (all four regfiles)
   * - Bin table regfiles 0 and 2
     - 99 to 101 ps after
     -

Regfiles 0 and 2 are clocked after their earliest driving register, because
no tree net within 30 um of them arrives early enough in the balanced tree.
Their inputs take hold buffers instead. The routed top meets setup and hold
with +10.9 ps and +14.8 ps after the ECO (the flow's figures at the slow
corner).

Scan
----

The floorplan stage replaces every flop with the scan flop of its size and
threshold (``SDFHx*``, with QN only, so chains invert), and drives every scan
enable and every clock gate's test pin from ``scan_en``. After global
placement the chains are stitched by place: the flops of one clock are split
into upright stripes from west to east, and each chain runs up and down its
stripe in bands of eight rows. No chain ends on a synchronizer's first stage.

At the top the clock stage stitches each chain again once the tree is built.
A chain keeps its ports and its flops, and takes them by leaf clock net, each
net's flops together in place order, with the nets latest first in 10 ps
steps of their arrival. A link inside one leaf net shares the whole clock
path and needs no hold delay. A link between nets runs into a net clocked no
later than one step after. Scan inputs then took 529 hold buffers, against
2,449 when the chains ran by place alone (``018-repair-load``). The chain
order of the top is in ``build/ecr_top/clock_scan_chains.txt``.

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

.. list-table:: Routed levels (run ``019-signoff``)
   :header-rows: 1
   :widths: 25 25 25 25

   * - Figure
     - Tile
     - Top
     - Note
   * - Placed cells
     - 13,611
     - 39,508
     - taps and fill aside
   * - Utilization
     - 65.3% of its core
     - 76.9% of its core with tiles and SRAMs
     - sign-off's placement figure
   * - SLVT share
     - 11.6%
     - 18.7%
     - limit 35%
   * - Setup WNS, functional mode at SS
     - +24.8 ps
     - +4.0 ps
     -
   * - Hold WNS, at FF
     - +12.7 ps
     - +13.8 ps
     -
   * - Router violations
     - 0
     - 0
     -
   * - Floorplan check
     - pass
     - pass
     - ``make floorplan-check``, ``make floorplan-check-top``

On the placed layouts, the top's placed cells fill 56.1% of its own core area
and the tile's 61.0% of its core, against 52% and 58% at the least.
