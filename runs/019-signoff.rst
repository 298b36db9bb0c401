Whole sign-off of release 1.1 from a clean checkout
===================================================

``make signoff`` was run once on commit 4941e9f, in a fresh clone with an
empty ``build/``. It rebuilt both levels to GDS in 207 s, judged the tile and
then the top with the sign-off command, and ran every project check. The
rebuilt final DEF files and netlists of both levels equal, byte for byte,
those on which ``runs/signoff.csv`` was recorded with ``--record`` (commit
9ad8dbb). The run took 67 minutes, 40 of them in the top's sign-off.

Every step passed, and both record checks compared every recorded figure::

   PASS  ir           2 of 2 items passed, 521 s
   PASS  mutants      2 of 2 items passed, 713 s
   PASS  drc          3 of 3 items passed, 751 s
   PASS  clocks       16 of 16 items passed, 2415 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ecr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ecr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: PASS

The sign-off now prices power and drop over the workload run's full-load
window, 457.682 to 3242.858 ns. Each level's drop stays within its share::

   drop/VDD  0.28014 % (at most 0.4)  tile
   drop/VSS  0.27814 % (at most 0.4)  tile
   drop/VDD  1.6599 % (at most 2), 11.6 mV at u_lists.u_bin_table.g_table[0].u_table.u_macro
   drop/VSS  1.6784 % (at most 2), 11.7 mV at u_lists.u_bin_table.g_table[3].u_table.u_macro

The message of commit 487ccfc gave 1.63% for the top at that window on the
release 1.0 layout. That figure came from a partial run whose tile report
the top did not take up, so the tiles' own power was missing from it.

Project checks
--------------

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Step
     - Verdict
     - Figures
   * - Scan shift, tile and top
     - pass
     - 64 chains of the routed top, the tiles' included, on the final
       netlists, without delays
   * - Four-state reset
     - pass
     - no control output unknown 399 core cycles after the core reset and
       300 after the APB reset
   * - Power table
     - pass
     - 46.13 mW of standard cells at full load, the top's own 10.20 mW,
       idle 11.55%, binning only 19.00%
   * - Gated flops
     - pass
     - 97.8% over the design
   * - SLVT share
     - pass
     - tile 11.6%, top 18.7%, design 13.5%
   * - Floorplan checks
     - pass
     - the top's placed cells fill 56.1% of its own area, the tile's 61.0%
   * - Hand-off views and their read-back
     - pass
     - 26 views
   * - Equivalence, routed tile and routed top
     - pass
     - tile 104 outputs in 4 s, top 5,040 compare points in 19 s
   * - Repair census
     - pass
     - 9,702 buffers and inverters kept at the top
   * - Hold buffers on setup-critical paths
     - pass
     - 35 of 2,617 under 30 ps of setup slack
   * - Flat timing
     - pass
     - functional +2.17 ps setup at SS and +12.71 ps hold at FF, shift
       +409.16 ps and +12.71 ps
   * - Summed drop at 1.25 times full load
     - pass
     - 0.82% on VDD and 0.94% on VSS, and 1.94% and 1.96% as the sum of
       the two levels' sign-off figures at full load
   * - Record bus
     - pass
     - 1,857 repeaters, 3.36 a bit; latest arrival 559.6 ps after the
       registers' mean clock against the tiles' 300 ps; slew at most 236.4 ps;
       setup at least +123.7 ps at a record pin

The record bus step reports its arrival against the budget and does not
judge it. That miss is the open item ``record_budget``.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - ``015-signoff`` (release 1.0)
     - This run
   * - Tile setup and hold slack
     - +24.8 ps, +12.7 ps
     - +24.8 ps, +12.7 ps
   * - Top setup and hold slack
     - +10.3 ps, +10.5 ps
     - +4.0 ps, +13.8 ps
   * - Tile and top drop (worst rail)
     - 0.22%, 1.67% over the whole run
     - 0.28%, 1.68% over the full-load window
   * - Tile and top power, SRAM Liberty power included at the top
     - 3.52 mW, 134.0 mW over the whole run
     - 4.46 mW, 141.1 mW over the full-load window
   * - Top placed cells
     - 53,777
     - 39,508
   * - Top cell area
     - 7,478 um2
     - 6,029 um2
