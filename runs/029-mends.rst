Three mends at the resets and the crossings, as a new top run
=============================================================

Release 1.4 mends three faults of the RTL that release 1.3 carried. Faults
1 and 3 were in release 1.2 as well. Each has a run of a project bench that
fails with the mend taken out (``make faults``), and the design was laid
out once more as a new run of the top from synthesis. The tile's RTL is not
changed. The figures come from builds on this machine at the commits named,
each layout from an empty ``build/ecr_top``.

Faults and mends
----------------

Readies in the first reset cycle. ``prim_ready`` and ``replay_ready`` were
registers reset by the synchronized core reset, so they fell only at the
edge at which the reset acted. A primitive and a command offered in the
first cycle of the reset were accepted at the third edge after
``core_rst_n`` fell and lost. Each port's ready is now its register gated by
the synchronized reset. The first layout also gated the loads inside by it,
which hung the reset tree on 512 enables of the command tracker and missed
setup at SS::

   u_lists.u_dispatcher.track_bin[17][7]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1314.71 1546.93 -232.21 (VIOLATED)

The loads now take the register alone (commit d6a714a). In the reset cycle
such a load changes only data registers whose state the reset leaves
unread, or flops that the reset overrides at the same edge.

A set held behind a stream of ``SNAPSHOT`` writes. Release 1.3's mark
``snapshot_ahead`` was set by a configuration write while any snapshot was
wanted or awaited, and cleared only once none was left. ``SNAPSHOT`` writes
faster than a snapshot's round trip kept a snapshot wanted, so the set
waited until the stream ended. The mark now covers only a wanted snapshot
asked before the set's write, and the awaited snapshot always completes
first.

A reset taken for an acknowledge. A core reset lowers the snapshot and
configuration acknowledges and ``table_ready`` at one core edge, and their
synchronizers may resolve the falls an ``apb_clk`` edge apart. With an
acknowledge seen first, a pending transfer looked complete. For a snapshot
the stale copy was loaded and no snapshot followed the reset. Each
acknowledge now passes one more flop after its synchronizer (commit
9773830). The register block bench, which skews the four synchronizer
inputs against each other, then still failed 10 of 224 trials::

   BENCH FAIL (46083.3 ns): set pending, even, falls at -1.5 -1.5 -1.5 1.5 ns, reads at parity 0: STATUS 0x00000000 at read 3, bit 0 reads 0 before the set after the core reset was taken

In the cycle in which the reset is first seen, the settled acknowledge had
ended the transfer while ``config_dirty`` is set only at the next edge.
``STATUS[0]`` now also reads 1 while the core's end is seen in reset
(commit 5023270), and all 224 trials pass.

.. list-table:: Project benches before and after the mends
   :header-rows: 1
   :widths: 34 33 33

   * - Run
     - RTL of commit 0eeb7b0
     - RTL of commit 5023270
   * - ``+test=reset_ready``
     - fails, both readies 1 at the third edge, transfers at edges 1 to 3
     - passes, transfers at edges 1 and 2 only
   * - ``+test=config_stream``, bound 154.5 ns
     - fails, set landed 1,382.9 ns after its write back to back and
       1,713.5 ns with idle cycles
     - passes, 13.5 to 73.0 ns
   * - Register block bench, 224 trials
     - 57 fail
     - all pass

``make faults`` takes each mend out of a copy of the RTL and sees its run
fail::

   faults: ready fails +test=reset_ready: BENCH FAIL cycle 256 (232.2 ns): reset: prim_ready 1 replay_ready 1 on edge 3 of core reset, with the synchronized reset asserted
   faults: follow fails +test=config_stream: BENCH FAIL cycle 2199 (1998.5 ns): config_stream, bit 0, back to back: prim_ready still 1 1372.9 ns after the CONTROL write that turned binning off, above the bound of 154.5 ns
   faults: reset_order fails the register bench: BENCH FAIL (9413.3 ns): snapshot pending, even, falls at -1.5 -1.5 -1.5 1.5 ns, reads at parity 0: STATUS 0x00000001 at read 3, bit 1 reads 0 before the snapshot after the core reset was taken
   faults: reset_status fails the register bench: BENCH FAIL (46083.3 ns): set pending, even, falls at -1.5 -1.5 -1.5 1.5 ns, reads at parity 0: STATUS 0x00000000 at read 3, bit 0 reads 0 before the set after the core reset was taken
   faults: PASS, every mend has a test that fails without it

The snapshot bench's nine runs of release 1.3 pass unchanged on the mended
RTL, and with the two new runs all 33 runs pass on the RTL and on the
synthesized and routed netlists of commit d6a714a (``make snapshot-bench``).

New run or ECO
--------------

The mends change the next state of the APB registers, add two flops and
reach the writer's and the dispatcher's port logic. As an ECO on release
1.3's top they would be a second patch on top of the first, whose frozen
start is itself an ECO, while a whole top run from synthesis to final DEF
takes about five minutes here. The top was therefore laid out again. The
ECO's files stay under ``eco/`` and run at commit 6fb5d48.

Pins
----

The first new run moved 131 pins within their regions, the APB pins on the
west edge and the replay and hub scan pins on the south edge, since the pin
placer follows the netlist. The floorplan now sets every signal pin from
``flow/ecr_top/pins.txt``, written by ``scripts/pin_list.py`` from release
1.2's routed top. With the pins back, the timing ECO stage ended at
-75.9 ps::

   replay_bin[2] (in) ... hold16217/Y (HB1xp67_ASAP7_75t_R) fanout 16, slew 483.7 ps, 262.9 ps ... -75.9 slack (VIOLATED)

The stage's trim of hold cells near their setup limit had taken out a hold
cell that ``hold16217`` drove, which handed its loads to that weak cell. The
trim judges each cell by the slack before the others go, so the stage now
repairs setup once more after the trim. That upsized one cell (commit
ef193e6), and the hand-off LEF of the new top equals release 1.2's and
1.3's byte for byte.

Scan enables and port buffers
-----------------------------

The first release run of this layout (``030-release``, commit 13a0a81)
failed the top's electrical check::

   fail slew/func/SS: 18 pins over; worst u_broadcast.east_record[208]$_DFFE_PP_/SE 0.4465 ns (at most 0.32)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: replay_done_ready

The slew is on one net, an ``INVx2`` placed by repair that drives 16 scan
enables and a clock gate across the east launch fence. On the same
parasitics the layout tool's timer reads 0.208 ns at those pins, so no
repair saw the net. The ECO stage now sizes the driver of each net with 12
or more scan enables up to an x4 cell, 112 drivers in this layout. The port
buffer of ``replay_done_ready`` had been replaced at placement by a repair
buffer, which a later repair took out, and the port then drove an ``AND2``
directly. The ECO stage now puts a ``BUFx2`` between each input port and any
logic cell on its net, which it did for ``replay_done_ready`` and
``scan_en``. With both (commit 1cab6b9) the layout ends at +29.9 ps setup
and +15.0 ps hold in the flow's timing, the hand-off LEF still equals
release 1.2's, and ``signoff run signoff/ecr_top.toml --only
electrical,slack`` passes with +28.2 ps and +14.8 ps.

Tile budgets
------------

The same release run failed ``make tile-budgets`` on the sign-off's
parasitics, with 116 tile pins over their late budgets at SS::

   func SS max out cov_valid cov_mask cov_tag cov_pos 808 pins, budget 460 ps, top 548.8 ps, margin -88.8 ps, 113 misses
   func SS max out rec_credit rec_retired busy         24 pins, budget 560 ps, top 572.2 ps, margin -12.2 ps, 1 miss

Hold repair at global route had put two hold cells before each of 125
coverage ports and made delay cells of 128 output buffers, where release
1.2's layout had none. On the routed wires each of those ports had about
90 ps of hold. The stage's trim looked only at cells within 30 ps of a
setup limit of the top's own constraints, which leave these paths room,
while the tiles' budgets count their delay. The trim now also takes the
hold cells before each output port and behind each tile output, and sizes
each port buffer that repair made a delay cell back to ``BUFx2``, wherever
15 ps of hold remain. It took out 267 of 285 candidates and sized 128
buffers back (commit c1d15ea). On the layout's own parasitics every tile
pin then meets its budget, with the least margins 1.8 ps late at
``rec_credit`` and 12.6 ps early at the record pins.

Layouts
-------

.. list-table:: Top layouts of this run, the flow's own timing at SS and FF
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Layout
     - Setup (ps)
     - Hold (ps)
     - Router violations
     - Pins
   * - Mends, loads gated by the reset (9773830)
     - -232.2
     - +15.0
     - 0
     - placer's
   * - Loads on the register alone (d6a714a)
     - +35.8
     - +15.0
     - 0
     - placer's
   * - ``STATUS[0]`` term (5023270)
     - +22.8
     - +15.0
     - 0
     - placer's, 131 moved
   * - Pins held, trim only (pins list)
     - -75.9
     - +15.0
     - 0
     - release 1.2's
   * - Pins held, setup repaired after the trim (ef193e6)
     - +29.6
     - +15.0
     - 0
     - release 1.2's
   * - Scan enable drivers sized, port buffers back (1cab6b9)
     - +29.9
     - +15.0
     - 0
     - release 1.2's
   * - Hold cells trimmed on the tiles' budgeted paths (c1d15ea)
     - +29.3
     - +15.0
     - 0
     - release 1.2's

The sign-off figures of the last layout are in ``030-release``.
