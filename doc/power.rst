Power
=====

The coverage recorder's power is measured in three runs of its testbench:
full load, idle and binning only. The specification limits the idle
standard-cell power to 15% of full load, with no SRAM enabled, and the
binning-only power to 30% of full load, with no record store read and the
tile clocks stopped. ``make power-table`` makes every figure on this page.

Results
-------

.. list-table:: Conditions of the measurement
   :header-rows: 1
   :widths: 20 80

   * - Item
     - Setting
   * - Corner
     - TT, with the kit's typical Liberty views and the tile's typical timing
       view. The wires are those that each level's final stage extracted,
       one RC extraction for all corners.
   * - Layout
     - The routed netlists of both levels, the tile's in all eight places.
       Their recorded sources were last changed at commit 7bda0d2 and match
       the checkout.
   * - Activity
     - The bench's ``workload``, ``idle`` and ``binning`` runs, simulated on
       those netlists without delays from a random start state, with every
       net dumped
   * - Window
     - Full load: from the first to the last edge at which all eight coverage
       ports transfer. Idle and binning only: the run's stretch.
   * - Commit
     - 4941e9f, in the clean checkout of ``make signoff`` (run ``019-signoff``)

.. list-table:: Power of the three runs (``make power-table`` at commit 4941e9f, run ``019-signoff``)
   :header-rows: 1

   * - Run
     - Cycles
     - Tiles (mW)
     - Top cells (mW)
     - Standard cells (mW)
     - Against full load
     - Record store (mW)
     - Bin table (mW)
     - Total (mW)
   * - Full load
     - 3,064
     - 35.92
     - 10.20
     - 46.13
     - reference
     - 8.22
     - 2.54
     - 56.9
   * - Idle
     - 4,000
     - 0.27
     - 5.05
     - 5.33
     - 11.5% (at most 15%)
     - 0.00
     - 0.00
     - 5.3
   * - Binning only
     - 2,884
     - 0.27
     - 8.49
     - 8.76
     - 19.0% (at most 30%)
     - 1.40
     - 0.78
     - 10.9

Both ratios are of standard-cell power alone, as the limits are, and both
pass, at 11.55% and 19.00%. At full load each tile takes 4.46 to 4.52 mW. In
the idle and binning-only runs each tile takes 0.03 mW, all of it leakage,
because its clock is stopped. At idle the top's own cells take 5.05 mW, the
clock tree's buffers included, since ``core_clk`` runs on.

Release 1.0 had 11.50 mW in the top's own cells at full load, 47.43 mW of
standard cells in all, and ratios of 10.88% and 19.82% (run ``015-signoff``).
Release 1.1 removed 13,571 of the top's repair buffers (``018-repair-load``),
which took the top's own cells to 10.20 mW at full load. At idle the top's
own cells rose from 4.89 to 5.05 mW. That rise was not traced to a cause.

The earlier figure of 47.0 mW from ``make power-ratio`` came from a netlist
run whose clock the cell models' 10 ps precision had slowed to 0.910 ns, and
priced the tiles on the netlist and parasitics that the tile's sign-off run
exported. ``make power-table`` runs at 0.909 ns and takes the tile's own
final netlist and parasitics.

SRAM power
----------

The SRAM figures are estimates. The kit's SRAM views are abstract and
typical only, and their Liberty views give the twelve macros 48.9 to 49.0 mW
in every run, idle included, because they do not follow the enables. The table
therefore prices each macro at the specification's power of an active macro,
4.5 mW for a 256x128 record store SRAM and 2.5 mW for a 128x64 bin table
register file, times its share of active cycles in the window. A record store
SRAM is active at a rising edge of its clock at which its chip enable is set.
A register file is active at an edge at which its read or write enable is
set. The share is the count of active edges over the core clock edges in the
window. The IR budget counts every macro as active in every cycle (46 mW),
which bounds these figures.

.. list-table:: SRAM activity in the windows (``make power-table``)
   :header-rows: 1
   :widths: 20 20 30 30

   * - Run
     - Core clock edges
     - Record store accesses (reads)
     - Bin table active cycles (reads, writes)
   * - Full load
     - 3,064
     - 5,594 (3,042)
     - 3,110 (1,698, 1,462)
   * - Idle
     - 4,000
     - 0 (0)
     - 0 (0, 0)
   * - Binning only
     - 2,884
     - 900 (0)
     - 900 (450, 450)

At full load a record is read every second cycle on average, from both SRAMs
of its bank, and each append writes both. Binning only writes 450 records,
each into both SRAMs of its bank, and reads none.

Checks in the runs
------------------

Each run checks its own conditions and fails when one is broken, so the
figures above come only from runs that meet them. The bench reads the
design's counters through ``SNAPSHOT`` before and after the stretch. The power
run also binds a monitor into the netlist (``tb/ecr_power_monitor.sv``), which
counts at the macros' and tiles' own pins. The script then counts the same
events in the dump and fails where they differ from the monitor's counts.

.. list-table:: Conditions checked in the runs
   :header-rows: 1
   :widths: 16 20 40 24

   * - Run
     - Condition
     - Check
     - Result
   * - Idle
     - No SRAM enabled
     - Monitor: record store accesses, bin table reads and writes.
       Bench: ``RECORDS_WRITTEN``, ``RECORDS_READ`` and ``TABLE_ACCESSES``
       unchanged.
     - 0 accesses in 4,000 cycles, counters unchanged
   * - Binning only
     - No record store read
     - Monitor: record store accesses with the write enable low. Bench:
       ``RECORDS_READ`` unchanged.
     - 0 reads, counter unchanged
   * - Binning only
     - Tile clocks stopped
     - Monitor: rising edges at the eight tile clock pins. Bench:
       ``TILE_CLOCK_CYCLES`` unchanged.
     - 0 edges, counter unchanged

The logs of the power run show these lines::

   POWER idle record_accesses 0 record_reads 0 table_accesses 0 tile_clock_edges 0
   POWER idle check passed: no SRAM enabled
   INFO idle stretch counters: records_written +0 records_read +0 table_accesses +0 tile_clock_cycles +0
   POWER binning record_accesses 900 record_reads 0 table_accesses 900 tile_clock_edges 0
   POWER binning check passed: no record read and no tile clock edge
   INFO binning stretch counters: records_written +450 records_read +0 tile_clock_cycles +0

How the figures are made
------------------------

``scripts/power_ratio.py`` simulates each run on the netlists and dumps every
net of the top and of each tile, and the SRAMs' pins. It counts each bit's
toggles and high time in the window and gives every driven net its toggle
density and duty. ``scripts/power_report.tcl`` then prices the annotated
nets with OpenROAD's power analysis, one session for the eight tiles of a
run on the tile's netlist and parasitics, and one for the top's own cells on
the top's layout and parasitics, with tiles and SRAMs as macros. No clock is
defined, so every clock net takes its simulated toggles and a stopped tile
clock costs nothing. Every driven net found activity in every session. The
standard-cell figure is the sum of internal, switching and leakage power.

The target also records the checkout's commit and compares the sources that
the layout stages recorded with the checkout. Its results stand in
``build/power_table/power_ratio.top.json``, and ``power_table.rst`` beside
it holds the table above.

Not covered
-----------

* Glitch power is left out, because the simulation has no delays.
* Only the typical corner is priced.
* The SRAM figures rest on the specification's power of an active macro, not
  on a model of the macros, so they are estimates.
* The full-load window opens at the first edge at which all eight ports
  transfer and counts the 3,064 edges after it, one fewer than the bench's
  rate window, which counts that first edge too.
