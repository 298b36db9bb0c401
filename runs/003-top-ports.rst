Top, first placement and the tile-port buffers
==============================================

The first top placement failed setup by 50 ps on 26 endpoints: 19 scan
outputs wired straight to a tile pin, 5 tile ``cov_ready`` pins fed straight
from a port, and 2 registers of the record writer (17 ps).

::

   worst slack max -50.16
   tns max -475.58
   g_tile[0].u_tile/scan_out[5] (ecr_tile)  338.53 ^   (19.15 fF)
   output11451/Y (BUFx2_ASAP7_75t_R)        146.52 ^   485.05
   scan_out[5] (out)                                   522.16  required 472.00
   g_tile[1].u_tile/cov_ready (ecr_tile)  594.34  625.79  -31.45 (VIOLATED)

Cause: the port buffers of the flow could not stand under the tile, where the
port's pin lies, so the placer put them beside it and the tile's weak port
buffer drove 19 fF of wire to them. The tile's view times that arc at 339 ps.
The same detour delayed ``cov_ready`` into the tiles.

Fix: nets that join one port and one tile pin are set dont_touch before the
ports are buffered, so that the tile's own port buffer drives the top's pin
directly. The 912 such nets are less than 0.6 um long (the largest Manhattan
length is 0.59 um).

::

   place: 912 ports wired straight to tile pins
   worst slack max 13.13
   tns max 0.00

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - WNS (ps)
     - -50.2
     - +13.1
   * - TNS (ps)
     - -475.6
     - 0
   * - Hold WNS, ideal clocks (ps)
     - +20.1
     - +16.0

The same run showed that the top's core chains cannot be stitched: the
interface gives the top nine core-clock chains of at most 700 flops, and the
top has 6,560 core-clock flops (6,300 fit). The APB chain holds 360 flops.

::

   scan: FAILED scan: 6560 flops on core_clk need more than 9 chains of 700
   scan: chain scan_in[57] to scan_out[57] holds 360 flops

Open: the core chains need more chains at the interface or fewer flops.
Whether sign-off accepts a tile pin as the buffer of a top port is not known
yet.
