Whole sign-off of both levels from a clean checkout
===================================================

``make signoff`` rebuilds both levels from synthesis to GDS, the top's ECO
included, judges the tile and then the top with ``signoff run`` without
``--record``, and runs every project check (``scripts/run_signoff.sh``). It
was run twice, each time in a fresh clone with an empty ``build/``. Both
rebuilds gave final databases byte for byte equal to those of
``014-outline``, on which the figures in ``runs/signoff.csv`` were recorded.

First run
---------

The first run, on commit e467ea1, passed every check but one: the top's
record check found its power 27% over the recorded figure.

::

   FAIL  record       17 of 18 items passed, 0 s
           fail power_mw: 133.96, recorded as 105.81 (within 2.12)
   SIGNOFF FAIL ecr_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The top's figures had been recorded by a partial run (``--only`` with
``--record``) in a build folder that held no tile sign-off run. The power
check takes a hardened block's power from the block's own run, so the eight
tiles' 28.1 mW were missing from the recorded figure, and from that run's
drop as well. The top's power was recorded again with ``--only power
--record`` in the first run's folder, where the tile's run stood, which gave
133.96 mW, and the recorded figure was committed as 8afcc6b.

Second run
----------

The second run, on commit 8afcc6b, passed every step. Both record checks
compared every recorded figure and passed (17 at the tile, 18 at the top).
The top's whole run took 41 minutes, 40 of them in the timing audits, with a
CI rehearsal running beside it.

::

   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          21 of 21 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS ecr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ecr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Project checks
--------------

Both runs gave the same figures, since the layouts were equal.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Step
     - Verdict
     - Figures
   * - Scan shift, tile and top
     - pass
     - 64 chains of the routed top, the tiles' included, 25,280 flops,
       517 cycles, without delays
   * - Four-state reset
     - pass
     - no control output unknown 399 core cycles after the core reset and
       300 after the APB reset
   * - Flat timing
     - pass
     - functional +7.4 ps setup at SS and +10.5 ps hold at FF, shift
       +388.8 ps and +10.5 ps
   * - Power table
     - pass
     - 47.43 mW of standard cells at full load, idle 10.9%, binning only
       19.8%, with no SRAM enabled at idle and no record read or tile clock
       edge in binning
   * - Gated flops
     - pass
     - 97.8% over the design, the top's own flops 92.7%
   * - SLVT share
     - pass
     - tile 11.6%, top 24.5%, design 15.9%
   * - Summed drop at 1.25 times full load
     - pass
     - 0.80% on VDD and 0.93% on VSS
   * - Floorplan checks
     - pass
     - both levels
   * - Hand-off views and their read-back
     - pass
     - 26 views

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - ``013-top-signoff`` (600 x 120 um)
     - This run (552 x 110 um)
   * - Tile setup and hold slack
     - +27.6 ps, +10.5 ps
     - +24.8 ps, +12.7 ps
   * - Top setup and hold slack
     - +30.7 ps, +13.3 ps
     - +10.3 ps, +10.5 ps
   * - Tile and top drop at full load (worst rail)
     - 0.21%, 1.79%
     - 0.22%, 1.67%
   * - Top power in the workload run, SRAM Liberty power included
     - 133.9 mW
     - 134.0 mW
   * - Top mutants, all and control
     - 96.7%, 95%
     - 100%, 95%
   * - Die area
     - 71,927 um2
     - 60,974 um2

Not checked
-----------

The scan shift simulation has no delays. The sign-off's power and drop take
the activity of the whole workload run, in which each tile draws 3.5 mW
against 4.5 mW in the full-load window. The summed drop takes that window.
