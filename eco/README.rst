Functional ECOs
===============

This folder holds the late changes that are made on a signed-off top
without touching its RTL, scripts or databases. Each change is a patch that
``make`` applies to a copy of ``rtl/`` and ``tb/`` under ``build/``.

.. list-table:: Changes
   :header-rows: 1
   :widths: 28 14 58

   * - Patch
     - Release
     - Change
   * - ``ecr_top_eco1.patch``
     - 1.3
     - ``CONTROL[2]``, clear on snapshot (*Coverage recorder interface*,
       Counters and snapshots), with the snapshot bench
       ``tb/ecr_snapshot_tb.sv``

Normal use
----------

``make eco1-source`` copies ``rtl/`` and ``tb/`` to
``build/ecr_top_eco1/src``, applies the patch there and writes the copy's
design description. ``make eco1-synth`` synthesizes the copy with the
release's synthesis script and settings. The release bench must run
unchanged on the copy, and the rule refuses a patch that changes it.

To change the patch, apply it to a copy, edit the copy and write the patch
again with ``diff -u``, with ``a/`` and ``b/`` paths from the project's root
so that ``patch -p1`` takes it. New files are diffed against ``/dev/null``.

Snapshot bench
--------------

The patch adds ``tb/ecr_snapshot_tb.sv``, written from *Coverage recorder
interface* (Counters and snapshots) alone. It drives the ports as the
release bench does, imports the release bench's reference functions and
keeps a scoreboard of the six counters whose totals follow from the traffic.
Every reading is checked as the sum of the readings before it taken with the
bit at 1 plus its own value, between the bench's counts at the ``SNAPSHOT``
write and at the ``STATUS`` read that shows it done. ``TABLE_ACCESSES`` and
``TILE_CLOCK_CYCLES`` are held to bounds in each reading. Each run ends with
a drained reading that must equal the scoreboard exactly and an idle reading
of all zeros.

.. list-table:: Runs
   :header-rows: 1
   :widths: 26 74

   * - Run
     - What it checks
   * - ``sum``
     - 40 readings in mid-traffic with the bit at 1, with ready outputs held
       off at random
   * - ``toggle``
     - The bit switched between readings. A reading with the bit at 0
       returns the events since the last clearing copy, and the next
       reading returns them again.
   * - ``resets``
     - ``core_rst_n`` and then ``apb_rst_n`` alone in mid-traffic, each with
       ``SNAPSHOT`` written in the first APB cycle after it
   * - ``control``
     - The bit's reset value, readback and unused bits, through both resets
   * - ``apb_reset_parity``
     - E1: an APB reset after an odd and an even number of snapshots, and
       with one in flight at fast and slow ``core_clk``
   * - ``core_reset_first_cycle``
     - E2: ``SNAPSHOT`` written at 21 places around the end of a core reset.
       The first reading is exactly the 128 cycles of the clear and the next
       is zero.
   * - ``join``
     - E3: bursts of ``SNAPSHOT`` writes while one is pending, at three slow
       ``core_clk`` periods. ``STATUS[1]`` falls once a burst.
   * - ``order``
     - Sets and snapshots in every allowed order: a change with ``STATUS``
       idle, a change behind a set on its way, a set written behind a
       waiting snapshot, and writes swept across the edge where a snapshot
       starts
   * - ``order_resets``
     - An APB reset behind a set, a core reset with a snapshot started but
       not copied, and both resets swept against each other

Tests
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - What it runs
   * - ``make eco1-bench``
     - The snapshot bench on the patched RTL, on its synthesized netlist and
       on the ECO's routed netlist
   * - ``make eco1-faults``
     - Each of the fixes E1 to E3 (*Design review*) taken out of a copy by
       a patch in ``tests/cases/eco1_faults``, and the bench run that must
       then fail
   * - ``make eco1-mutants``
     - Mutants of the patch's changed lines against both benches. A
       survivor fails it unless ``ecr_top_eco1.mutants_kept`` gives the
       reason why no input sequence that the interface allows tells it
       apart, and a kept entry that no longer survives fails it too.
