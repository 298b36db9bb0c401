Release runs of release 1.1
===========================

After ``make signoff`` had passed in its clean checkout of commit 4941e9f
(run ``019-signoff``), the sign-off command was run with ``--release`` on
each level in the same checkout and build folder, the tile first, each into
a folder of its own (``build/release/LEVEL``)::

   signoff run signoff/ecr_tile.toml --release --out build/release/ecr_tile
   signoff run signoff/ecr_top.toml --release --out build/release/ecr_top

A release run judges every check and allows nothing open. The project's one
open item, ``record_budget`` in ``tb/pending``, is a row of the project's own
that no check of the sign-off command judges, and neither run named it. The
tile's run took about 7 minutes and the top's 41.

Tile
----

::

   PASS  gatesim      24 of 24 items passed, 254 s
   PASS  power        3 of 3 items passed, 337 s
   PASS  ir           2 of 2 items passed, 354 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ecr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top
---

::

   PASS  mutants      2 of 2 items passed, 678 s
   PASS  drc          3 of 3 items passed, 755 s
   PASS  clocks       16 of 16 items passed, 2482 s
   PASS  constrained  19 of 19 items passed, 2482 s
   PASS  exceptions   3 of 3 items passed, 2482 s
   PASS  sdc          21 of 21 items passed, 2483 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ecr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both record checks compared every figure of ``runs/signoff.csv`` and passed,
so the release runs gave the figures of ``019-signoff``.
