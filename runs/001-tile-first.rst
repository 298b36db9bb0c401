Tile, first full-size placement
===============================

The first synthesis of the tile RTL was taken through floorplan and placement
with the first-cut outline, 418 rows (113.94 um) high.

Synthesis gave 11,161 cells, 2,222 of them flops and 373 clock gates, with a
cell area of 1,776.6 um2 (1,938.6 um2 after the scan swap). The plan had
estimated 26,000 cells. At 58% the core came out 29.646 x 112.860 um, so the
die would have been 30.726 x 113.940 um.

::

   floorplan: cells 1938.6 um2, core 29.646 x 112.860 um, die 30.726 x 113.940 um
   scan: 2222 flops swapped for scan flops
   [INFO GPL-1019] Final overflow: 0.0998
   Design area 2056 um^2 61% utilization.
   worst slack max 28.48
   tns max 0.00

The worst path runs through the row-value adders of ``u_rows`` (a chain of
full adders from ``u_setup.coefficient_a`` to ``u_rows.a_times_7``) and meets
with 28 ps to spare under ideal clocks.

Decision: the tile is less than half of its estimate, so the tiles are
narrower than planned and the first-cut die of 650 x 130 um no longer holds
the top's own area at 52%. The outline was recomputed from the measured areas
(``002-outline``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Measured
   * - Tile cells
     - 26,000
     - 11,161
   * - Tile cell area after scan swap (um2)
     - 3,600
     - 1,938.6
   * - Tile die (um)
     - 56 x 114
     - 30.726 x 113.940

Not checked: routing, clock tree, hold at the fast corner.
