Top, current RTL placed
=======================

The top RTL of 29,289 cells was placed with the same floorplan, grid and
scripts as ``005-top-rtl-paths``. The paths of its own logic that failed there
now meet, and nothing fails under ideal clocks.

::

   floorplan: tiles 27887 um2, SRAMs 12359 um2, top cells 4943 um2, own area at 52% 33274 um2, 5:1 die 553.0 x 110.6 um
   floorplan: die 552.150 x 110.430 um, own area 33087 um2 at 52.3%
   check: 38880 cells, 17.8% of them SLVT
   worst slack max 16.25
   tns max 0.00

.. list-table::
   :header-rows: 1

   * - Figure
     - ``005-top-rtl-paths``
     - This run
   * - Synthesized cells
     - 30,032
     - 29,289
   * - WNS (ps)
     - -45.7
     - +16.3
   * - TNS (ps)
     - -127.6
     - 0
   * - SLVT share
     - 9.9%
     - 17.8%

Repair reached the slack with twice the share of SLVT cells, which stays under
the limit of 35%. The core chains still hold 728 to 729 flops, over the limit
of 700, and the floorplan check fails on them.

A still later RTL (30,273 cells, 7,530 flops, 7,170 of them on the core
clock) was placed by the same scripts. It fills the frozen outline to 53.2%
and fails one endpoint by 2.2 ps (``u_lists.u_free_map.map[12]``); its core
chains hold 796 to 797 flops.

::

   floorplan: tiles 27887 um2, SRAMs 12359 um2, top cells 5235 um2, own area at 52% 33835 um2, 5:1 die 555.5 x 111.1 um
   floorplan: die 552.150 x 110.430 um, own area 33087 um2 at 53.2%
   scan: FAILED 7170 flops on core_clk need more than 9 chains of 700
   check: 39784 cells, 10.3% of them SLVT
   worst slack max -2.15
   tns max -2.15
