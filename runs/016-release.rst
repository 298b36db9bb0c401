Release runs of both levels
===========================

After ``make signoff`` had passed in its clean checkout of commit 8afcc6b
(run ``015-signoff``), the sign-off command was run with ``--release`` on
each level in the same checkout and build folder, the tile first, each
into a folder of its own (``build/release/LEVEL``)::

   signoff run signoff/ecr_tile.toml --release --out build/release/ecr_tile
   signoff run signoff/ecr_top.toml --release --out build/release/ecr_top

A release run judges every check and allows nothing open. The project has no
pending file, so nothing was open. The tile's run took 6 minutes and the
top's 41.

Tile
----

::

   PASS  slack        30 of 30 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  goals        1 of 1 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS ecr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top
---

::

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  clocks       16 of 16 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS ecr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both runs compared their figures with ``runs/signoff.csv``, and every figure
equals that of ``015-signoff``, since the layouts are the same.
