Release 1.2 from a clean checkout
=================================

``make signoff SIGNOFF_RELEASE=1`` was run once on commit 524b506, in a
fresh clone with an empty ``build/``. It rebuilt both levels to GDS in
326 s, judged the tile and then the top with the sign-off command's release
bars, and ran every project check. The rebuilt final netlists and DEF files
of both levels equal, byte for byte, those of the build on which
``runs/signoff.csv`` was last recorded (``024-eco-hold``). The run took
about 3 hours, 115 minutes of them in the top's sign-off.

Every step passed, and both record checks compared every recorded figure::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ecr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ecr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: PASS

.. list-table:: Project checks of the run
   :header-rows: 1
   :widths: 26 74

   * - Step
     - Figures
   * - Power table
     - 47.52 mW of standard cells at full load, the top's own 10.72 mW,
       idle 11.07%, binning only 18.42%
   * - Gated flops, threshold share
     - 98.0% over the design (top 93.1%); SLVT 9.8% at the tile, 22.6% at
       the top, 13.2% over the design
   * - Hold on setup, repair buffers
     - 0 of 3,673 hold buffers on paths within 30 ps of setup; 10,598
       buffers and inverters kept at the top
   * - Flat timing
     - functional +23.0 ps setup at SS, +13.4 ps hold at FF; shift
       +362.5 ps and +13.4 ps
   * - Summed drop
     - 0.79% (VDD) and 0.99% (VSS) at 1.25 times full load
   * - Record bus
     - latest record pin 248.0 ps after the mean, 976 repeaters, register to
       farthest pin at most 190.4 um
   * - Tile budgets
     - least margin 12.3 ps early at the record pins, 21.0 ps late at
       ``cov_ready``

Scan shift, four-state reset, floorplan checks, views and their check, and
both equivalence proofs passed too. The release bars allow nothing open,
and ``tb/pending`` is removed with this run, since both of its rows are met.
