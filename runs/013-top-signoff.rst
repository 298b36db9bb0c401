Top, whole sign-off passed
==========================

The tile was signed off again on the layout that the top uses (``signoff run
signoff/ecr_tile.toml --record``), since its cov_ready budget had changed. It
passed every check, at +27.6 ps setup and +10.5 ps hold, 3.55 mW and 0.21%
drop.

The routed top of ``012-top-route``, with the M9 straps doubled, was then
given its whole sign-off with ``signoff run signoff/ecr_top.toml --record``.

::

   PASS  structure    7 of 7 items passed
           note: unread inputs that are listed: 19
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   PASS  rtl          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  macros       15 of 15 items passed
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD at the 108 points of power.sources; VSS at the 72 points of power.sources
   PASS  routing      6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 156 of the die's 780 windows; --seed draws others
           note: 135880 markers lie in 14 rules that stock blocks break too, and are not judged

   PASS  clocks       16 of 16 items passed, 3760 s
   PASS  constrained  19 of 19 items passed, 3760 s
           note: timed by set_max_delay alone, with no port budget: apb_rst_n, core_rst_n
   PASS  exceptions   3 of 3 items passed, 3761 s
   PASS  sdc          21 of 21 items passed, 3761 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ecr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top is signed off at +30.7 ps setup and +13.3 ps hold. The run took 63
minutes, 48 of them in the timing audits of the clocks, constrained,
exceptions and sdc checks. Because it ran with ``--record``, the record check
wrote the top's figures to ``runs/signoff.csv`` and compared nothing. The
next whole run compares them.

The drop was read from the check's voltage files: 12.5 mV (1.79%) on VDD and
11.8 mV (1.69%) on VSS, against the top's 2% share. Two whole runs before this
one, on the layouts without port buffers and with sparser M5 and M9 straps,
failed ``electrical`` (912 ports without a buffer of the top's own) and ``ir``
(3.52% on VDD), as ``012-top-route`` describes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
     - Limit
   * - Drop at full load, VDD and VSS
     - 1.79%, 1.69%
     - 2%
   * - Line and branch coverage
     - 100%, 100%
     - 90%
   * - Gate-level runs on both netlists
     - 24 of 24
     -
   * - DRC markers outside the stock classes
     - 0
     - 0
   * - Setup and hold slack, worst mode and corner (ps)
     - +30.7, +13.3
     - 0
   * - Clock skew and latency at the top's registers (ps)
     - 42, 488
     -
   * - Power at the workload, tiles and SRAMs included (mW)
     - 133.9
     -
   * - Mutants caught, all and control
     - 96.7%, 95%
     - 85%, 70%

The project's own checks were run on the same layouts. ``make flat-timing``
timed both levels flat from the run's netlists and parasitics: func +26.5 ps
setup at SS and +13.3 ps hold at FF, shift +492.1 ps and +13.3 ps, with every
net annotated. ``make power-ratio`` gave 47.0 mW of standard-cell power at
full load, idle at 10.9% and binning at 19.4%. ``make ir-summed`` gave a
summed drop of 0.84% on VDD and 1.00% on VSS at 1.25 times full load.
``make gated-flops`` counted 97.8% of the design's flops behind clock gates,
``make threshold-share`` 13.7% SLVT cells, and ``make scan-check-top``
shifted a pattern through all 64 chains.

After these runs the bench's latency run gained a stall-release check, which
catches the tile's surviving mutant 108. ``--only bench,mutants`` on the tile
and ``--only bench,coverage,mutants`` on the top passed with it. The whole
runs above predate it. Three survivors remain. The tile's 106 keeps a
register without reset at its start value, which the specification does not
fix. The top's 104 starts a second snapshot one APB cycle early, and the top's
5 changes a free-map group compare. For 104 and 106 no test is possible
within the specification. For 5 no analysis has been made yet.
