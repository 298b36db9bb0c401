Release 1.4 from a clean checkout
=================================

``make signoff SIGNOFF_RELEASE=1`` was run on fresh clones with an empty
``build/``. Each run rebuilds both levels to GDS, judges the tile and then
the top with the sign-off command's release bars, and runs every project
check. The first run failed, the second was stopped, and the third passed.

First run
---------

On commit 13a0a81, 22 of the 25 steps passed. The top failed two checks of
the sign-off and one project check::

   FAIL  electrical   8 of 13 items passed, 350 s
           fail slew/func/SS: 18 pins over; worst u_broadcast.east_record[208]$_DFFE_PP_/SE 0.4465 ns (at most 0.32)
           fail port_buffers: 1 ports meet logic with no buffer or pad between: replay_done_ready
   FAIL  record       17 of 18 items passed, 0 s
           fail excepted_endpoints: 1172, recorded as 1168 (within 0.02)
   SIGNOFF FAIL ecr_top (not signed off): 28 passed; failed: electrical, record; not applicable: frozen, antenna, rebuilt, faults
   tile budgets: FAIL, 116 pins miss their budget

The electrical misses, the tile budgets and their fixes in the timing ECO
stage are in ``029-mends``. The record file still held release 1.2's count
of excepted endpoints, since the record run of the new top had left out
the exceptions check. Commit 1cab6b9 enters the counts that this run
measured, 1,172 excepted of 41,200 timed endpoints.

Second run
----------

The run on commit 1cab6b9 was stopped during the top's sign-off, once the
tile budgets of the first run had been traced to hold cells that it still
carried.

Third run
---------

The run on commit c1d15ea took 1 hour 55 minutes and passed all 25 steps.
Its final netlist and DEF of the top equal those of the build on which the
fixes were made, byte for byte::

   SIGNOFF PASS ecr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ecr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   tile-budgets     PASS    904 s  build/signoff_all/tile-budgets.log
   signoff: PASS

.. list-table:: Figures of the release run
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Top slack, functional: setup at SS, hold at FF
     - +25.1 ps, +14.8 ps
   * - Top slack, shift: setup at SS
     - +463.9 ps
   * - Flat timing, functional: setup at SS, hold at FF
     - +23.04 ps, +13.38 ps
   * - Least tile budget margins at the top
     - 12.0 ps early at the record pins, 12.4 ps late at ``rst_n``
   * - Standard-cell power at full load: top, design
     - 10.6775 mW, 47.4809 mW
   * - Idle and binning-only power against full load
     - 10.79%, 18.34%
   * - Sign-off drop of the top, and summed drop at 1.25 times full load
     - 1.70%, 0.78% (VDD) and 0.99% (VSS)
   * - Buffers and inverters the layout adds to the top, kept
     - 11,188, of which 3,494 hold buffers, 8 within 30 ps of setup
   * - Snapshot bench, register block bench, rate bench, fault runs
     - 33 runs pass, 224 trials pass, 196 and 512 pixel tests a cycle, 4 of 4 mends caught

The mutants check passed with one survivor of the release bench, top mutant
90, which the snapshot bench catches in CI's mutant run (``tb/README.rst``).
The record file's figures other than the endpoint counts are those of
commit ef193e6's layout, and this run's figures lie within 2% of them.
