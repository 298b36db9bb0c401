Hold cells off the replay command paths
=======================================

The release 1.2 layouts of run ``021-record-bus`` missed two targets. Flat
setup at SS was +3.2 ps against +10 ps, and 62 hold buffers stood on paths
within 30 ps of their setup limit against 10. Both came from the same paths,
from the ``replay_valid`` and ``replay_bin`` ports into the dispatcher's
``command_bin``, ``command_id`` and ``track_bin`` registers. This run finds
why those paths carry hold cells and takes the unneeded ones out in the
top's ECO. Every try reran the ECO and fill stages on the same routed
database at 8 threads, and was judged by the flow's timing, ``make
hold-on-setup`` and ``make flat-timing`` on its own parasitics.

Cause
-----

The worst flat path of run ``022-signoff`` carried two delay cells worth
111 ps at SS between the port and the register::

   1112.423 v _39805_/Y (OR5x1_ASAP7_75t_SL)
   1169.575 v hold11908/Y (HB2xp67_ASAP7_75t_R)
   1209.041 v rebuffer9297/Y (BUFx3_ASAP7_75t_SL)
   1241.588 ^ _41126_/Y (OAI22x1_ASAP7_75t_R)
   1295.557 ^ hold12470/Y (HB2xp67_ASAP7_75t_R)
      3.172   slack (MET)

Both cells were put in by hold repair at global route, which aims 15 ps past
the hold limit on estimated wires. On the extracted wires of the final
layout, the same end has 66.7 ps of hold at FF, and the delay cells on its
shortest path give only 39.2 ps of it. The command registers are clocked
within 10 ps of the top's mean at SS, so clock skew is not the cause. The hold need that global route saw did not
survive detailed routing, and nothing took the cells out again.

Fix
---

``flow/ecr_top/eco.tcl`` now runs three steps on the extracted wires before
its routing:

#. Setup repair aims 20 ps past the limit, where it aimed 5 ps. Flat timing
   over the tiles reads some of the top's paths about 7 ps worse than the top
   alone, so 5 ps left the flat target out of reach. The pass resized 10
   cells, 5 up and 5 to a faster threshold.
#. Hold repair aims 15 ps past the limit, where it aimed 5 ps. The sign-off
   reads hold about 0.7 ps worse than the flow, and with 5 ps the top's hold
   stayed 0.2 ps under release 1.1's. The pass added 1,059 hold buffers,
   about half of them straight into scan inputs, and resized 31 cells.
#. Each hold cell on a path within 30 ps of setup, worst first, is taken out
   when every end behind it keeps 15 ps of hold without its delay. Ten cells
   went, one was kept for hold, and the other candidates left the 30 ps band
   as the cells before them went::

      eco: took out hold11908, setup 23.1 ps, hold left 44.6 ps
      eco: took out hold12470, setup 23.1 ps, hold left 30.9 ps
      eco: kept hold9891, setup 22.0 ps, hold left 11.2 ps
      eco: 32 hold cells on paths within 30 ps of setup, 10 taken out

The ECO rerouted 2,055 nets with no router violation left.

Tries
-----

.. list-table:: ECO tries (flow timing, and ``make hold-on-setup`` and flat
   timing on each try's own parasitics)
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Try
     - Flow setup, hold (ps)
     - Flat setup at SS (ps)
     - Hold buffers within 30 ps of setup
     - Hold buffers in the top
   * - Run ``022-signoff`` layouts
     - +8.9, +14.3
     - +3.2 (sign-off parasitics)
     - 62
     - 2,709
   * - ``e1``, trim before the hold pass, margins 5 and 5
     - +10.1, +14.3
     - not run
     - not run
     - not counted
   * - ``e2``, trim after the hold pass, margins 5 and 5
     - +10.1, +14.3
     - +10.5
     - 7
     - 2,691
   * - ``e3``, as ``e2`` with a setup margin of 20
     - +20.2, +14.3
     - +19.6
     - 7
     - 2,709
   * - ``e4``, as ``e3`` with a hold margin of 15 (kept)
     - +20.1, +15.0
     - +19.8
     - 0
     - 3,673

In ``e1`` the hold pass padded the same replay paths again, with new cells
(``hold13874`` on ``replay_bin[6]``), so the trim moved after it. In ``e2``
the worst path was no longer a replay path but a writer path without hold
cells, from ``u_input.main_data[163]`` into ``g_edge[2].setup_column[15]``,
which only the wider setup margin mended. The sign-off's own timing of
``e3`` (``--only placement,routing,power,slack``) gave +30.5 ps setup and
+13.6 ps hold, which led to ``e4``.

Result
------

.. list-table:: Run ``022-signoff`` layouts against ``e4``
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - ``022-signoff``
     - ``e4``
   * - Top sign-off: setup at SS, hold at FF
     - +17.1 ps, +13.6 ps
     - +30.5 ps, +14.6 ps
   * - Hold buffers within 30 ps of setup
     - 62
     - 0
   * - Hold buffers in the top
     - 2,709
     - 3,673
   * - Buffers and inverters the layout adds to the top, kept
     - 9,634
     - 10,598
   * - Hold buffers on SRAM inputs, kept
     - 103
     - 140
   * - Top cell area (sign-off)
     - 6,159.8 um2
     - 6,215.7 um2

The top figures of ``e4`` are the sign-off command's run with ``--only
placement,routing,power,slack --record``, which renewed those rows of
``runs/signoff.csv``. Flat timing and the other checks on the sign-off's
parasitics are those of run ``025-release``.

The hold pass's 1,059 buffers buy 1 ps of hold at FF and cost 56 um2 of cell
area. Of the 37 new SRAM-input hold buffers, none stands on a path within
30 ps of setup.
