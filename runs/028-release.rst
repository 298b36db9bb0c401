Release 1.3 from a clean checkout
=================================

``make signoff SIGNOFF_RELEASE=1`` was run once on commit 6fb5d48, in a
fresh clone with an empty ``build/``, on a machine that held no earlier
build. It rebuilt both levels of release 1.2 to GDS in 360 s, judged the
tile and then the top with the sign-off command's release bars, and ran
every project check of release 1.2. It then built the ECO of release 1.3 on
the rebuilt top in 496 s, judged it with the release bars and its frozen
table, and ran every project check on the ECO'd top. The run took
5 hours 42 minutes, of which 118 minutes went to release 1.2's top sign-off and
102 minutes to the ECO's.

All 41 steps passed, and the three record checks compared every recorded
figure::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ecr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ecr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  frozen       11 of 11 items passed, 445 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ecr_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   signoff: PASS

Release 1.2
-----------

Release 1.2's project checks gave the figures of its own release run
(``025-release``), of which these were compared. Full-load power is 47.5217 mW of standard cells, the
top's own 10.7182 mW, with idle at 11.07% and binning only at 18.42%. Of the
design's flops 98.0% are gated, and 0 of 3,673 hold buffers lie within
30 ps of setup. Flat timing gives +23.04 ps of setup at SS and +13.38 ps of
hold at FF in the functional mode, and +362.54 ps and +13.38 ps in the shift
mode. The summed drop is 0.79% (VDD) and 0.99% (VSS), and the record bus has
976 repeaters.

A second clone, checked out at release 1.2's commit 524b506, ran ``make tile
top`` on the same machine. Its final netlists, DEF and SPEF files of both
levels equal those of this run byte for byte. Its GDS files differ only in
the library and structure date stamps: with those records blanked, an MD5
of each stream is equal. The comparison used ``cmp`` and a short record
reader that is not part of the project.

Release 1.3
-----------

The ECO stage's log gave the figures of run ``027-eco1`` again. The patch
computation found the same delta after the same second round, and the
layout stages gave the same counts and slack::

   eco_patch: target delta 539 cells, added 325, removed 33, reconnected 285 pins
   eco1: 325 cells added, 33 removed, 0 resized, 0 moved
   eco1: 784 nets rerouted and 0 routing violations left after round 2
   eco1: setup 20.10 ps and hold 35.62 ps at SS after routing
   eco1: setup 234.58 ps and hold 15.00 ps at FF after routing
   eco1: 70.9 s from the routed start to the final stream

The ECO's release run passed the frozen table against release 1.2's final
top with its 37 named exceptions and the layers V7, M8, V8 and M9, its
goals, and every recorded figure. It gave the same slack as release 1.2's
top, +30.5 ps of setup and +14.6 ps of hold, 142.51 mW of sign-off power
and 6,243.1 um2 of cells, as recorded in ``027-eco1``.

.. list-table:: Project checks on the ECO'd top
   :header-rows: 1
   :widths: 26 74

   * - Step
     - Figures
   * - Power table
     - 47.5423 mW of standard cells at full load, the top's own 10.7388 mW,
       idle 11.08%, binning only 18.44%
   * - Gated flops, threshold share
     - 97.9% over the design (top 93.0%); SLVT 22.5% at the top, 13.2% over
       the design
   * - Hold on setup, repair buffers
     - 0 of 3,674 hold buffers on paths within 30 ps of setup; 10,623
       buffers and inverters kept at the top
   * - Equivalence, scan shift
     - the routed ECO equal to the patched RTL, 4,792 of 4,792 points; all
       64 chains shift
   * - Flat timing
     - functional +23.04 ps setup at SS, +13.38 ps hold at FF; shift
       +360.90 ps and +13.38 ps
   * - Summed drop
     - 0.79% (VDD) and 0.99% (VSS) at 1.25 times full load
   * - Record bus
     - latest record pin 248.0 ps after the mean against 300 ps
   * - Tile budgets
     - every tile pin within its budget, least margins 12.2 ps early at the
       record pins and 20.9 ps late at ``cov_ready``
   * - Bench, faults, mutants
     - 27 snapshot runs on the patched RTL, synthesized and routed
       netlists; each of E1 to E3 fails its run without its fix; 215
       mutants, 202 caught and 13 kept with a reason

Four-state reset, the views and their check passed too. Of the top's
hand-off views, the LEF equals release 1.2's byte for byte. The GDS,
netlists, SPEF, Liberty and chain file differ, and so do the stand-alone
SDC files, whose mean clock arrival at SS moved from 492.5 to 492.6 ps for
``core_clk`` and from 207.9 to 208.5 ps for ``apb_clk``, with another
reference register. The tile's views are equal to release 1.2's.
