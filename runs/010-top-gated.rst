Top with the gated free map and 64 scan chains
==============================================

Three RTL changes reached the top together. The dispatcher's command window
grew from 8 to 32, the free map's 1,024 bits went behind 64 clock gates, and
the scan ports grew to 64 chains, so that the top's own core flops take
fifteen chains. The first placement of this RTL put six new scan pins off the
south edge, because the pin script still placed only chains 48 to 57 under
the hub, and the floorplan check expected ten chains of the top's own.

::

   FAIL  pins_south             984 pins, 6 off the south edge: scan_out[58], scan_out[59], scan_out[60], scan_out[61]
   FAIL  chains                 16 chains, 7504 of 7504 scan flops, longest 477 (at most 700), 0 without an output

The pin loop now runs to chain 63 and the check expects sixteen chains. The
placement after that fix passed every floorplan check and met timing under
ideal clocks.

::

   check: 39055 cells, 11.9% of them SLVT
   worst slack max 5.73
   tns max 0.00
   pass  chains                 16 chains, 7504 of 7504 scan flops, longest 477 (at most 700), 0 without an output
   check_floorplan: pass, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - ``007-top-current``, later RTL
     - First placement
     - This run
   * - Synthesized cells
     - 30,273
     - 30,132
     - 30,132
   * - WNS (ps)
     - -2.2
     - -1.1
     - +5.7
   * - TNS (ps)
     - -2.2
     - -1.1
     - 0
   * - Longest core chain
     - 797
     - 477
     - 477
   * - Own area used
     - 53.2%
     - 57.2%
     - 57.3%
   * - Floorplan check
     - chains fail
     - pins and chains fail
     - pass

The first placement's one failing path ran through the writer's 41-bit
stepping adder (``u_writer.g_edge[0].u_edge.step_a[0]`` to ``current[40]``,
-1.1 ps), a ripple of full adders. It met in the second placement, which had
the same netlist and a different pin order, so it stays the top's most likely
critical path once the clock tree is in. Nothing is routed, and hold under
ideal clocks says little.
