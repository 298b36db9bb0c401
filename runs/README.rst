Runs
====

Each run that decided something has a record in this folder. Slack is at the
slow corner with the locked uncertainty and 5% derates. Until the clock tree
is built, clocks are ideal, so hold figures say little. For a routed run,
slack is sign-off's on extracted wires, setup at the slow corner and hold at
the worst corner. Overflow is the global placement's final overflow, or for a
routed run the global route's. DRC is the router's violations and the deck's
markers outside the classes that stock blocks break. Area is the placed cell
area, taps included, and the utilization of the tile's core or of the top's
own area.

.. list-table::
   :header-rows: 1
   :widths: 18 14 9 9 9 9 8 24

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - ``001-tile-first``
     - tile placed
     - +28.5
     - 0
     - +20.5
     - 0.100
     - not routed
     - 2,056 um2, 61.4%
   * - ``002-outline``
     - tile placed
     - +32.1
     - 0
     - +15.5
     - 0.100
     - not routed
     - 2,048 um2, 61.4%
   * - ``003-top-ports``, before
     - top placed
     - -50.2
     - -475.6
     - +20.1
     - 0.099
     - not routed
     - 46,221 um2 with tiles and SRAMs
   * - ``003-top-ports``, after
     - top placed
     - +13.1
     - 0
     - +16.0
     - 0.099
     - not routed
     - 46,143 um2 with tiles and SRAMs
   * - ``004-top-grid``
     - top placed, drop estimated
     - +14.6
     - 0
     - +16.0
     - 0.099
     - not routed
     - 46,143 um2, 56.4% of its own area
   * - ``005-top-rtl-paths``
     - top placed, chains stitched
     - -45.7
     - -127.6
     - +16.0
     - 0.098
     - not routed
     - 46,189 um2, 56.5% of its own area
   * - ``006-tile-clock``
     - tile clock tree
     - +20.2
     - 0
     - +9.5 at SS
     - 0.100
     - not routed
     - 2,111 um2, 63%
   * - ``007-top-current``
     - top placed, chains stitched
     - +16.3
     - 0
     - +16.0
     - 0.099
     - not routed
     - 46,256 um2, 56.7% of its own area
   * - ``007-top-current``, later RTL
     - top placed, chains stitched
     - -2.2
     - -2.2
     - +16.0
     - 0.098
     - not routed
     - 46,509 um2, 57.5% of its own area
   * - ``008-tile-route``, hold aim 8 ps
     - tile routed, timing signed off
     - +30.7
     - 0
     - +3.3 at FF
     - 0
     - 0
     - 2,149 um2, 64.2%
   * - ``008-tile-route``, hold aim 15 ps
     - tile routed, timing signed off
     - +30.9
     - 0
     - +9.5 at FF
     - 0
     - 0
     - 2,162 um2, 64.6%
   * - ``009-tile-signoff``
     - tile GDS, whole sign-off, record aside
     - +30.9
     - 0
     - +9.5 at FF
     - 0
     - 0
     - 2,162 um2, 64.6%
   * - ``010-top-gated``
     - top placed, chains stitched
     - +5.7
     - 0
     - +20.0
     - 0.099
     - not routed
     - 46,414 um2, 57.3% of its own area
   * - ``011-tile-signoff-pass``
     - tile GDS, whole sign-off passed
     - +30.9
     - 0
     - +9.5 at FF
     - 0
     - 0
     - 2,137 um2, 64.6%
   * - ``012-top-route``
     - top GDS, own checks
     - +19.0
     - 0
     - +13.6
     - 144 tracks
     - 0
     - 47,865 um2 with tiles and SRAMs, 67% of the die
   * - ``013-top-signoff``
     - both levels signed off
     - +30.7
     - 0
     - +13.3
     - 144 tracks
     - 0
     - 7,463 um2 of top cells, 67.3% with tiles and SRAMs
   * - ``014-outline``
     - top GDS at the locked die area, flow figures
     - +8.9
     - 0
     - +11.0
     - 3,553 tracks over the adjusted capacity, none short
     - 0
     - 60,974 um2 die, own area 53.0% by synthesized area
   * - ``015-signoff``
     - both levels signed off by ``make signoff`` from a clean checkout
     - +10.3
     - 0
     - +10.5
     - 3,553 tracks over the adjusted capacity, none short
     - 0
     - 7,478 um2 of top cells, 79.3% of the core with tiles and SRAMs
   * - ``016-release``
     - release runs of both levels passed
     - +10.3
     - 0
     - +10.5
     - as ``015-signoff``
     - 0
     - as ``015-signoff``
   * - ``017-top-equivalence``
     - routed netlists of both levels proved equal to the RTL
     - as ``016-release``
     - as ``016-release``
     - as ``016-release``
     - as ``016-release``
     - as ``016-release``
     - as ``016-release``
   * - ``018-repair-load``
     - the top's repair load fixed at its causes: 9,702 buffers kept, from
       23,273
     - +10.9 (flow)
     - 0
     - +14.8 (flow)
     - 6,095 tracks over the adjusted capacity, none short
     - 0
     - as ``019-signoff``
   * - ``019-signoff``
     - release 1.1 signed off by ``make signoff`` from a clean checkout
     - +4.0
     - 0
     - +13.8
     - 6,095 tracks over the adjusted capacity, none short
     - 0
     - 6,029 um2 of top cells, 76.9% of the core with tiles and SRAMs
   * - ``020-release``
     - release runs of both levels passed
     - +4.0
     - 0
     - +13.8
     - as ``019-signoff``
     - 0
     - as ``019-signoff``
   * - ``021-record-bus``
     - the record bus designed at the hub's ends; latest record pin 252.7 ps
       after the mean on the layout's own parasitics, from 559.6
     - as ``022-signoff``
     - as ``022-signoff``
     - as ``022-signoff``
     - as ``022-signoff``
     - as ``022-signoff``
     - as ``022-signoff``
   * - ``022-signoff``
     - release 1.2 layouts signed off with ``--record``, project checks one
       make target at a time
     - +17.1
     - 0
     - +13.6
     - 3,373 overflowing gcell edges
     - 0
     - 6,160 um2 of top cells, 77.2% of the core with tiles and SRAMs
   * - ``023-release``
     - release runs of both levels passed on the build of ``022-signoff``
     - +17.1
     - 0
     - +13.6
     - as ``022-signoff``
     - 0
     - as ``022-signoff``
   * - ``024-eco-hold``
     - hold cells taken off the replay command paths in the top's ECO; 0
       hold buffers within 30 ps of setup, from 62
     - +30.5
     - 0
     - +14.6
     - as ``022-signoff``
     - 0
     - 6,216 um2 of top cells
   * - ``025-release``
     - release 1.2 signed off by ``make signoff SIGNOFF_RELEASE=1`` from a
       clean checkout
     - +30.5
     - 0
     - +14.6
     - as ``022-signoff``
     - 0
     - 6,216 um2 of top cells
   * - ``026-readings``
     - readings of release 1.2 without a new design: the top's power rise
       from 1.1 split by class, and the tile's worst functional paths
     - +30.5
     - 0
     - +14.6
     - as ``022-signoff``
     - 0
     - as ``025-release``
   * - ``027-eco1``
     - clear on snapshot as a functional ECO on release 1.2's routed top:
       333 cells added, 33 removed, 21 resized in place, none moved
     - +30.5
     - 0
     - +14.6
     - not run again, the ECO routes only the nets it touches
     - 0
     - 6,243 um2 of top cells
   * - ``028-release``
     - release 1.3 signed off by ``make signoff SIGNOFF_RELEASE=1`` from a
       clean checkout, release 1.2's levels included
     - +30.5
     - 0
     - +14.6
     - as ``027-eco1``
     - 0
     - as ``027-eco1``
   * - ``029-mends``
     - three mends at the resets and the crossings, as a new top run from
       synthesis with every pin held at release 1.2's place
     - +25.1
     - 0
     - +14.8
     - 2,645 overflowing gcell edges
     - 0
     - 6,291 um2 of top cells
   * - ``030-release``
     - release 1.4 signed off by ``make signoff SIGNOFF_RELEASE=1`` from a
       clean checkout
     - +25.1
     - 0
     - +14.8
     - as ``029-mends``
     - 0
     - as ``029-mends``
