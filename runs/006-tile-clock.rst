Tile, first clock tree
======================

The placed tile was given a clock tree of BUFx4 to BUFx12 buffers, with clock
wires priced on M5, and its setup and hold were repaired at the slow corner.
The constraints were read again after the tree, so that the port budgets
count from the registers' mean clock arrival.

::

   [INFO CTS-0010]  Clock net "clk" has 2222 sinks.
   [INFO CTS-0018]     Created 192 clock buffers.
   [INFO CTS-0901]  Latency 241.9 - 256.7 ps, skew 14.7 ps, largest slew at a register 46.3 ps, wire 5740 um
   [INFO RSZ-0046] Found 265 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 286 hold buffers.
   check: 12731 cells, 10.6% of them SLVT
   Design area 2111 um^2 63% utilization.
   worst slack max 20.17
   tns max 0.00
   worst slack min 9.54

The worst path is the mask compare, from ``u_rows.a_times_5`` to
``u_mask.mask[13]``: 15 levels of logic and a buffer after the tile's 257 ps of clock
latency, met with 20 ps to spare.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed, ideal clock
     - With the tree
   * - WNS (ps)
     - +32.1
     - +20.2
   * - TNS (ps)
     - 0
     - 0
   * - Hold WNS at SS (ps)
     - +15.5
     - +9.5
   * - Cells, taps aside
     - 12,291
     - 12,731
   * - Utilization
     - 61.4%
     - 63%

Not checked: hold at the fast corner (the session loads the slow corner
alone), routing, and the top with the tile's views from this stage; the views
still come from the placed tile.
