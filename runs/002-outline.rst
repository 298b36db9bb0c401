Outline from measured areas
===========================

The outline was recomputed from the first synthesis of both levels: the tile
at 58% of its core, the top's own area (its cells and SRAMs) at 52%, and the
die at 5:1. The die height must equal the tile height plus the strip, so the
tile's row count and the die were solved together.

::

   floorplan: tiles 27887 um2, SRAMs 12359 um2, top cells 4934 um2, own area at 52% 33256 um2, 5:1 die 552.9 x 110.6 um
   floorplan: die 552.150 x 110.430 um, own area 33087 um2 at 52.3%
   floorplan: cells 1938.6 um2, core 36.342 x 92.070 um, die 37.422 x 93.150 um

The result is frozen in ``flow/common/outline.tcl``: 341 tile rows, a top core
of 10,205 sites by 405 rows, 4 um channels and 18 um store columns. The top's
floorplan prints the outline that the current areas would give, so a later
change of the RTL shows as a difference.

The tile was placed again at the new height.

::

   Design area 2048 um^2 61% utilization.
   worst slack max 32.10
   tns max 0.00
   worst slack min 15.52

.. list-table::
   :header-rows: 1

   * - Figure
     - First cut
     - Measured
   * - Die (um)
     - 650 x 130
     - 552.15 x 110.43
   * - Tile die (um)
     - 56 x 114
     - 37.422 x 93.150
   * - Hub width (um)
     - 174
     - 219.694
   * - Top's own area
     - 48%
     - 52.3%
   * - Tile WNS, ideal clocks (ps)
     - +28.5
     - +32.1
