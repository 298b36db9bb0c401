Outline at the locked die area
==============================

The outline that the specification's rule gives, a 5:1 die of at most
61,150 um2 with the top's own area at 52%, had failed in ``012-top-route``.
There the writer spread over the strip above the east tiles and the global
route overflowed. This record takes the top to that outline again, each try
through global route and the routed ECO, at eight threads, on the RTL of the
freeze.

Cause
-----

The die height is the tile height plus the port rows under the tiles and the
strip above them. At 93.15 um, the old tile left a strip of 12 um on a die of
110.4 um, and the hub had to hold the store, the bin table and all the logic
that the strip could not. The hub, in turn, is set by the store's row of
eight SRAMs with their logic columns.

Fix
---

The outline now trades tile height for strip. The tile keeps its 58% core at
326 rows, 39.042 x 89.100 um (3,478.6 um2), so the strip is 16.2 um high. The
logic columns of the store pairs and the bin table are 10 um, and the
channels between the tiles 2 um, which fits the hub's macros into 222.7 um.
The die is 552.15 x 110.43 um (60,974 um2), and the top's synthesized cells
and SRAMs fill 53.0% of its own area.

The first try (``a1``) stood the tiles 12 rows up. The tiles' north edge then
fell half an M4 track from where it had stood, and 307 end-of-line faults on
M4 stayed along every tile's north edge after detailed routing. At 15 rows
the edge is back on the same track phase, and the route is clean.

The bin table's regfiles were then clocked 10 to 20 ps after their earliest
driving register, because their clock buffers could only be fed from the
nets that feed the leaf buffers. Every ungated tree net is now offered, and
every SRAM is clocked ahead of its registers.

.. list-table:: Tries at 552.15 x 110.43 um (flow figures at SS, extracted
   wires after the ECO)
   :header-rows: 1

   * - Try
     - Tightest gcells at global route
     - Buffers inserted by global-route repair
     - Hold buffers at SRAM inputs
     - Routed DRC
     - Setup, hold (ps)
   * - ``a1``: 12 port rows
     - 107%, 0.3% of the die over 100%
     - 17,138
     - 177
     - 307
     - +4.6, +13.9
   * - ``a2``: 15 port rows
     - 118%, 1.4%
     - 14,415
     - 108
     - 0
     - +19.7, +14.4
   * - ``a3``: SRAM clocks from every tree net
     - 118%, 1.4%
     - 14,638
     - 31
     - 0
     - +27.7, +12.1
   * - ``b1``: launch registers fenced at the hub's ends
     - 123%, 1.8%
     - 14,264
     - 33
     - 0
     - +10.3, +13.5
   * - ``c1``: record bus held to M6 and M7
     - 115%, 0.7%
     - 13,546
     - 108
     - 0
     - +12.0, +13.1
   * - ``g1``: ``a3`` with M7 straps at 5.4 um
     - 117%, 0.9%
     - 13,640
     - 42
     - 0
     - +8.9, +11.0

On ``a3`` the sign-off's ir check found 2.04% of drop on VDD at the bin
table's regfiles, over the top's 2% share::

   fail drop/VDD: 2.0419 % (at most 2), 14.3 mV at u_lists.u_bin_table.g_table[0].u_table.u_macro (170.888, 23.52)

The regfiles stand at the hub's west end, beside the first store pair, and
draw 34 mW in that check, which adds each SRAM's Liberty power to the
specification's figure. The M8 and M9 mesh already has the widest straps
that the layers allow, so ``g1`` doubles the M7 straps, which carry the
current from M8 down to the M6 rails over the macros. The check then gave
1.61% on VDD and 1.62% on VSS, and setup lost 19 ps, which the routed top
still meets. ``g1`` is the layout of the final sign-off (``015-signoff``).
Its congestion lies where each copy of the record bus turns from the hub
into the strip, and beside the store's logic columns.

.. image:: images/014-final-congestion.png
   :alt: Overflowing gcell edges of g1's global route

.. image:: images/014-final.png
   :alt: Routed top of g1

Repair load
-----------

``make repair-buffers`` classes every buffer and inverter that a stage adds
by what the repair step names it and by the net that it serves, traced
through buffer chains to the real driver and sinks. The table counts the
buffers kept in the final database.

.. list-table:: Buffers kept, by cause
   :header-rows: 1

   * - Cause
     - 600 x 120 um (``013-top-signoff``)
     - 552 x 110 um (``g1``)
   * - Port buffers
     - 1,288
     - 1,136
   * - Slew, load and wire length, at placement
     - 115
     - 269
   * - Setup, at placement, the tree and global route
     - 5,190
     - 5,615
   * - Hold, at the tree, global route and the ECO
     - 5,033
     - 4,190
   * - Clock tree
     - 1,057
     - 1,105
   * - Slew, load and wire length, at global route
     - 10,557
     - 10,958
   * - All
     - 23,240
     - 23,273

.. list-table:: Buffers kept, by net group (``g1``)
   :header-rows: 1

   * - Record bus
     - Tile returns
     - Tile coverage and scan
     - SRAM pins
     - Ports
     - Clock enables
     - Clock nets
     - Other logic
   * - 5,581
     - 124
     - 962
     - 2,575
     - 2,887
     - 269
     - 1,095
     - 12,772

Hold fell by 843. The SRAM inputs took 716 hold buffers on the old outline
and take 47 now, since every SRAM is clocked ahead of its registers, and the
tiles' straight-wired ports took 594 and take 14. Most hold buffers left
serve the primitive input's skid register, whose gated clock arrives later
than the registers' mean, from which the port budget counts, and the scan
inputs of registers whose neighbours in a chain are clocked earlier.
The total did not fall, because the doubled M7 straps of ``g1`` cost setup
and hold buffers on other logic.

The largest class is the repair at global route, 10,958 buffers, of which
3,158 are on the record bus, 1,372 on SRAM pins and 5,507 on other logic.
Each bit of a copy of the record bus has a repeater about every 30 um from
its launch register to the farthest tile, BUFx3 for the most part, far
closer than the 320 ps slew limit needs. The router's repair asks for
sharper edges on nets that end on or run over a hardened block, which
covers the bus and the nets over the store. Two tries aimed at the bus
did not change the count. Fencing the launch registers at the hub's ends
(``b1``) left 5,434 buffers on the bus, against 5,708, and cost 17 ps. Holding
the bus to M6 and M7, whose wires have 60% of M4's resistance, (``c1``) left
5,560 and cost 16 ps. A third try, timing the repair at global route by
tables alone, kept the count (14,111 inserted) and was dropped with the
others. The class stays, with its cause in the router's repair not
confirmed.

Gating the six event counters that synthesis left ungated (192 flops) was
tried too. The top's global route repair on that netlist had not finished
after 36 minutes, against about 40 seconds for every other try, and the run
was stopped. The RTL change was put back, and the flops stay ungated, as the
specification's clock gating section lists.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``013-top-signoff``
     - This run (``g1``)
   * - Die
     - 599.994 x 119.880 um, 71,927 um2
     - 552.150 x 110.430 um, 60,974 um2
   * - Tile
     - 37.368 x 93.150 um
     - 39.042 x 89.100 um, 3,478.6 um2
   * - Top's own area filled by synthesized cells and SRAMs
     - 39.9%
     - 53.0%
   * - Strip height
     - 21.33 um
     - 16.20 um
   * - Top's placed cells (synthesized)
     - 54,083 (30,659)
     - 53,777 (30,091)
   * - Tile's placed cells (synthesized)
     - 13,852 (11,172)
     - 13,611 (11,172)
   * - Drop at full load, sign-off's ir check (VDD, VSS)
     - 1.79%, 1.69%
     - 1.61%, 1.62%
