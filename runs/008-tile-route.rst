Tile, first route to GDS
========================

The tile was taken from its placement through the clock tree, global route,
repair on the global routes, detailed route on M2 to M6, fill, GDS and its
views. Setup is repaired at the slow corner and hold at the slow and fast
corners in one session from the clock tree on, because sign-off times hold at
both. Slack below is the flow's own, on extracted wires after the detailed
route, and sign-off's, from ``signoff run --only slack,electrical,clocks``.

Before the tree, the placement stage now stitches the scan chains with
``flow/common/scan_chains.tcl``, which traces each chain back through the
database and writes ``build/ecr_tile/scan_chains.txt``. The shift test
(``make scan-check-tile``) passed on the placed netlist, and again on the
final netlist with the hold buffers in it.

::

   scan: chain scan_in[2] to scan_out[2] on clk holds 371 flops, parity 1
   scan shift: 6 chains, 2222 flops
   scan shift: PASS

The global route ended without overflow after two extra rounds, and the
detailed route ended with no violation after five iterations.

::

   [INFO GRT-9038] Overflow of the first routes: 84 tracks on 70 gcell edges, 0 edges short of tracks.
   [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 0 edges short of tracks.
   Total           419291        116656           27.82%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.
   check: 0 antenna violations after detailed routing

The first route aimed hold 8 ps past its limit on the global routes. Sign-off
then found the record inputs at the fast corner only 3.3 ps from failing:

::

   hold/func/FF 0.003276 ns (at least 0), rec_bin[10] to u_buffer.entry_bin[0][10]$_DFFE_PP_/D

Cause: the paths from ``rec_bin`` and ``rec_record`` into the record buffer
are one port buffer long, timed against the input budget's minimum of 0 at
the registers' mean clock arrival. Detailed routing and sign-off's extraction
took 4 and 3 ps more from them. The top will add its own hold error on these
pins, and flat timing has been seen to take 4 to 6 ps more inside a block.

Fix: the global-route stage aims hold 15 ps past its limit. That took 335
hold buffers in place of 168 and 13 um2, and setup kept its slack.

.. list-table::
   :header-rows: 1

   * - Figure
     - Hold aim 8 ps
     - Hold aim 15 ps
   * - WNS, global routes (ps)
     - +20.3
     - +19.9
   * - Hold WNS, global routes (ps)
     - +10.3
     - +15.0
   * - WNS, extracted, flow (ps)
     - +25.7
     - +25.7
   * - Hold WNS, extracted, flow (ps)
     - +6.2 (FF)
     - +12.5 (FF)
   * - Setup slack, sign-off (ps)
     - +30.7 (SS)
     - +30.9 (SS)
   * - Hold slack, sign-off (ps)
     - +3.3 (FF)
     - +9.5 (FF)
   * - Hold buffers of the global-route stage
     - 168
     - 335
   * - Cells, taps and fill aside
     - 13,217
     - 13,384
   * - Cell area, taps included (um2)
     - 2,149 (64.2%)
     - 2,162 (64.6%)
   * - Router violations
     - 0
     - 0

The tree has 219 buffers, with 227 to 249 ps of latency and 22 ps of skew.
Sign-off reads 24 ps of skew, 31.9 ps of clock slew at the typical corner and
13 ps of port skew. The tightest setup path is still the row-value adder chain
from ``u_setup.origin`` to ``u_rows.row_value``. Wire is 67,164 um, most of
it on M3 (25,392 um) and M5 (16,060 um), and nothing lies above M6.

Not checked here: the decks, power, drop and the function checks, which the
whole sign-off of ``009-tile-signoff`` runs.
