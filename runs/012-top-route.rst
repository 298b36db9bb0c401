Top clock tree and routing
==========================

The top was taken from placement through its clock tree and global route
with ``flow/ecr_top/clock.tcl`` and ``grt.tcl``, at eight threads, on the
tile views of ``011-tile-signoff-pass``. Four changes were needed before the
global route came out clean and on time.

SRAM clocks
-----------

The SRAM clock pins were taken off the tree before it was built, as planned,
and first hung on the nearest ungated leaf net. A macro clock pin loads about
25 fF, as much as fifty register pins, so each leaf it joined slowed by up to
250 ps, and every SRAM was clocked 60 to 270 ps after its driving registers.

::

   clock: u_lists.u_record_store.g_bank[2].u_high.u_macro/clk arrives at 786.2 ps, its 545 driving registers at 516.4 to 555.0 ps

Each SRAM now has a buffer of its own beside its clock pins, fed from the
ungated tree net above the leaves that brings its output 20 to 40 ps ahead of
the earliest driving register. The buffer's delay is guessed first, then
measured, and the feed is picked again, three rounds in all. Every SRAM now
arrives no later than its registers, and the tree stage leaves 1 hold buffer
on the record store's inputs and 19 on the bin table's, against about 8,400
that the review's finding R5 feared with the SRAMs on a tree of their own.

Outline
-------

On the first outline, 552 x 110 um, the writer was placed along the strip
over the east tiles, where the record bus must run. The global route
overflowed by 3,168 tracks near the hub's north-east corner, and repair on
the routed estimates then added 13,891 buffers and ended at -116.9 ps.
Spreading the primitive pins evenly along the hub moved the peak but
doubled the overflow. Fencing the writer's and lists' registers into the
hub left their logic outside and placement at -1.3 ns, so it was dropped.

The die was then widened to 599.99 x 119.88 um, still 5:1. The hub is 267.5
um wide and the strip 25.7 um high. The top's own area is 44,040 um2, which
its synthesized cells and SRAMs fill to 39.9%, below the 52% of the
specification's outline rule. That miss is listed in ``signoff/pending``.

Ports straight to the tiles
---------------------------

At the fast corner the tiles' coverage outputs missed hold at their top-level
ports by up to 17.5 ps. Freeing those nets for top-level hold buffers put the
buffers in the channels, far from both pins, and global route repair then
ended at -524 ps on ``cov_mask[70]``. The nets stay untouched at the top, and
the tile's constraints now keep 40 ps of hold in hand at every port that is
wired straight to the top (``cov_*``, ``scan_in``, ``scan_out``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 552 x 110 um, first SRAM buffers
     - 600 x 120 um
   * - Placed setup WNS (ps), ideal clocks
     - +5.7
     - -17.9
   * - After the tree, setup and hold WNS (ps)
     - +2.5, -2.3
     - +5.7, +7.2
   * - Hold buffers after the tree
     - 3,425
     - 44
   * - Global route overflow, first pass (tracks)
     - 3,168
     - 161
   * - Buffers added by repair on the routed estimates
     - 13,891
     - 12,277
   * - After global route, setup and hold WNS (ps)
     - -116.9, -39.4
     - +13.4, +3.3
   * - Cells, SLVT share
     - 57,345, 27.8%
     - 53,706, 25.8%

The placed slack of the wider outline is worse because the tile views now
carry the 40 ps hold margin at their ports. The tree repairs it.

Bin table regfiles
------------------

The regfiles lay on their sides above the store. Detailed routing stopped
there at once, because the turned pins lay off the router's tracks::

   [ERROR DRT-0073] No access point for u_lists.u_bin_table.g_table\[3\].u_table.u_macro/rdata_out[0] (fakeregfile_128x64). 772 pins have none

Stood upright, two at each end of the hub, they split one clock gate's
branch across the hub, which launched 500 ps late, and global route repair
ended at -326 ps. They now stand upright as a pair of columns west of the
store, facing a 14 um logic column of their own, and the store moved to the
hub's east end.

Routing and ECO
---------------

Detailed routing of the top took 19 s at eight threads and ended with no
violation. The first routed top missed setup by 15.9 ps at tile 7's
``cov_ready``, whose 410 ps budget the tile met against its own registers
while the top clocks tile 7 earlier. The tile now keeps 30 ps of that budget
in hand. The scripted ECO stage (``flow/ecr_top/eco.tcl``) repairs the
extracted routed top with the unchanged cells locked, reroutes only the nets
whose pins changed (269), and hands the result to the fill stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - First routed top
     - With the tile margin and the ECO
   * - Global route overflow, first pass (tracks)
     - 69
     - 201
   * - Setup WNS, TNS at SS (ps), extracted
     - -15.9, -27.0
     - +15.9, 0
   * - Hold WNS (ps), extracted, worst corner
     - +11.4
     - +13.2
   * - Router violations
     - 0
     - 0

Port buffers, tile clocks and the SRAM grid
-------------------------------------------

A first whole sign-off of that top (not kept) failed two checks besides the
pending ones::

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 912 ports meet logic with no buffer or pad between: cov_mask[0], ...
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 3.5233 % (at most 2), 24.7 mV at u_lists.u_bin_table.g_table[0].u_table.u_macro (174.408, 23.52)

The ports that lead straight to tile pins had no buffer of the top's own.
The tiles now stand 16 rows up, and those ports get buffers in the rows under
them. With 4 rows the tap stage's row cut around the tiles left no rows
there, the buffers went into the channels and the hub, and global routing
failed with 287% demand at the foot of tile 4. With the buffers in place the
east tiles' ``cov_ready`` missed by up to 21.6 ps, because the tree clocked
those tiles 16 to 24 ps before the top's mean. A chain of buffers after each
tile's clock gate now brings its registers onto that mean, and the tile keeps
60 ps of its ``cov_ready`` budget in hand.

The regfiles' M4 rails met only one or two of the top's M5 columns at 5.4 um.
The M5 columns now stand at 1.35 um. The SRAM clock buffers take their feeds
within 30 um first, since a far feed gave one a 360 ps slew.

.. list-table::
   :header-rows: 1

   * - Figure
     - Without port buffers
     - This run
   * - Global route overflow, first pass (tracks)
     - 201
     - 144
   * - Setup WNS at SS (ps), extracted
     - +15.9
     - +19.0
   * - Hold WNS (ps), extracted, worst corner
     - +13.2
     - +13.6
   * - Nets rerouted by the ECO
     - 269
     - 265
   * - Router violations
     - 0
     - 0
   * - Cells, SLVT share
     - 52,391, 18.8%
     - 54,170, 20.8%
