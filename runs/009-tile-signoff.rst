Tile, first whole sign-off
==========================

The routed tile of ``008-tile-route`` (hold aimed 15 ps past its limit) was
given its first whole sign-off with ``signoff run signoff/ecr_tile.toml``.
Every layout, timing and deck check passed. Three checks failed: structure,
gatesim and mutants.

::

   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
           note: 12980 markers lie in 9 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  slack        30 of 30 items passed
   FAIL  structure    5 of 6 items passed
           fail unread_input: 31 unread inputs not listed under [[allow]] what = "unread_input": rec_record[114], ...
   FAIL  gatesim      0 of 2 items passed
           fail synth/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL cycle 1 (0.5 ns): cov port 0: unexpected coverage tag 6522 ...
   FAIL  mutants      0 of 2 items passed
           fail all: 63.333 % (at least 85), 19 of 30 caught
           fail control: 60 % (at least 70), 12 of 20 caught
   SIGNOFF FAIL ecr_tile (not signed off): 23 passed; failed: mutants, gatesim, structure

Structure: the 31 inputs are the record's next-record pointer (bits 246 to
255), which only the dispatcher follows, and the low seven bits of each C'
(bits 40 to 46, 114 to 120 and 188 to 194). The tile drops those bits on
purpose, because every pixel offset is a multiple of 128 and never carries
them into the sign. They are now listed under ``[[allow]]`` in
``signoff/ecr_tile.toml``, and ``--only structure`` passes with 31 listed
inputs.

Gatesim: all four starts fail on both netlists, and only in cycles 1 to 4 of
the first core reset. From a random or all-ones start the tile's output
register holds ``cov_valid`` high until the reset reaches it, and the bench
scores those transfers. The interface leaves the outputs free until the
sixth edge of the reset, so the bench must not judge them then. The rest of
the workload passes on the routed netlist and gives 512 pixel tests a cycle.

Mutants: the tile's bench is the top's workload run alone, in which
``cov_ready`` stays high. The survivors lie in the output skid buffer, the
row stage's accept and load, the record buffer's hold flag and single bits
of the setup, row and mask adders. The top's random run, which drops
``cov_ready`` 5 to 50% of the time, is not among the tile's runs. A trial
with a copy of the design file whose bench also ran the top's ``random``
(seed 1), ``edges``, ``core_reset``, ``small_bins`` and ``latency`` runs
(``--only bench,coverage,mutants``) passed the bench in 94 s and caught 29 of
30 mutants (96.7%) and 18 of 20 in control logic (90%), with line and branch
coverage at 100%. The tile's design file was left as it is here.

Both bench items stand in ``signoff/pending`` with their figures. The whole
sign-off was then run again on the same layout, with the ``[[allow]]`` entry
and the pending rows. Structure passed, the record check held the figures to
``runs/signoff.csv``, and only the two bench items were left open.

::

   PASS  structure    7 of 7 items passed
           note: unread inputs that are listed: 31
   OPEN  gatesim      0 of 2 items passed
   OPEN  mutants      0 of 2 items passed
   PASS  record       15 of 15 items passed
   SIGNOFF OPEN ecr_tile (not signed off): 25 passed; open: mutants, gatesim; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
     - Limit
   * - Setup slack, func, SS (ps)
     - +30.9
     - 0
   * - Hold slack, func, FF (ps)
     - +9.5
     - 0
   * - Clock skew, latency, slew at TT (ps)
     - 24, 219, 31.9
     - slew 60
   * - Cells placed, cell area (um2), utilization
     - 13,384, 2,137.3, 64.6%
     -
   * - Wire (um), vias, router violations
     - 67,165, 135,527, 0
     - no violation
   * - DRC markers outside the stock classes
     - 0
     - 0
   * - Power at the workload (mW)
     - 3.62
     -
   * - Static drop (%, mV)
     - 0.18, 1.27
     - 0.4
   * - Line and branch coverage
     - 92.2%, 93.0%
     - 90%
   * - Mutants caught, all and control
     - 63.3%, 60%
     - 85%, 70%

The first run wrote its figures to ``runs/signoff.csv`` (``--record``). The DRC
deck ran on 36 of the die's 40 windows. LVS on ASAP7 traces metal to the
cells' pins and extracts no device.

Third run
---------

The bench then judged no port before the first core reset had acted, and the
tile's bench took all twelve runs of the top's bench. The whole sign-off was
run a third time on the same layout, without pending rows. Gatesim passed on
both netlists (24 runs), mutants caught 30 of 30 and 18 of 20 (100% and 90%),
and coverage reached 100% of lines and branches. Only the record check
failed, on two figures that the new runs print for the first time.

::

   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  record       14 of 15 items passed
           fail listed: 2 figures are not in runs/signoff.csv (--record writes them): bench_replay_latency_cycles, bench_small_bin_pixel_tests_per_cycle
   SIGNOFF FAIL ecr_tile (not signed off): 26 passed; failed: record

Those two figures (10 cycles and 512 pixel tests a cycle) were then written
to ``runs/signoff.csv`` by ``--only bench --record``. The whole sign-off has
not been run again since, so a PASS is expected but not shown. Power at the
workload was 3.60 mW and the drop 0.18%.
