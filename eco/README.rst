Functional ECOs
===============

This folder holds the late change of release 1.3, made on release 1.2's
signed-off top without touching its RTL, scripts or databases. Release 1.4
carries the patch in ``rtl/`` and ``tb/`` and lays the top out again, so
nothing here is built or run by CI. The make files, scripts, stage scripts,
tests, test cases and sign-off configuration of the ECO are kept in
``mk/``, ``scripts/``, ``flow/``, ``tests/``, ``cases/`` and ``signoff/``
below. They run at commit 6fb5d48, where they sit at their old places in
the project's own folders, so check out that commit to use the targets
below.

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

In release 1.4 the snapshot bench is ``tb/ecr_snapshot_tb.sv``, and *Coverage recorder
testbench* (Snapshot bench, Bench targets) describes it and its targets.
