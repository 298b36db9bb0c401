Tile, whole sign-off passed
===========================

The tile was rebuilt from a clean build folder, synthesis through views, in
about four minutes at eight threads. Its final DEF and its three timing views
came out byte for byte the same on a second rebuild, after the scan and
stream scripts were cleaned up, so the runs repeat at a fixed thread count.

``signoff run signoff/ecr_tile.toml`` was then run whole on that layout. Every
check passed, including the record check, which ``009-tile-signoff`` had left
failing on two new bench figures. The run took about five minutes.

::

   PASS  slack        30 of 30 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 106 (control): rtl/ecr_tile_setup.sv:89: u_setup.issue stuck at 0 ...
           note: survivor 108 (control): rtl/ecr_tile_rows.sv:79: '!valid' stuck at 0 ...
   PASS  drc          3 of 3 items passed
           note: the deck ran on 36 of the die's 40 windows; --seed draws others
           note: 12980 markers lie in 9 rules that stock blocks break too, and are not judged
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS ecr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 009, third run
     - This run
   * - Setup slack, func, SS (ps)
     - +30.9
     - +30.9
   * - Hold slack, worst corner (ps)
     - +9.5
     - +9.5
   * - Power at the workload (mW)
     - 3.60
     - 3.60
   * - Cell area (um2), die (um2)
     - 2,137.3, 3,485.9
     - 2,137.3, 3,485.9
   * - Verdict
     - FAIL, record only
     - PASS

Two mutants in control logic survive, which leaves the control score at
90%, above its 70% bar. Their cause was not analysed in this run, and no test
for them has been added yet.
