Clear on snapshot as a functional ECO on the routed top
=======================================================

Release 1.3 adds ``CONTROL[2]``, clear on snapshot (*Coverage recorder
interface*, Counters and snapshots). The top was signed off as release 1.2,
so the change was made as a late change: the RTL, scripts and databases of
1.2 stay as they are, and the ECO works on 1.2's routed top with every
unchanged cell locked. The tile is not changed. The figures come from one
build on this machine: the 1.2 levels rebuilt by ``make``, then ``make
eco1-layout``, the ECO's project checks, and ``signoff run
signoff/ecr_top_eco1.toml --record`` on a clone of commit 264d398 with a
copy of that build. The patch's RTL and layout did not change after that
commit, only its bench. The wall times come from a second, full rebuild in
a scratch folder, whose final DEF files of the 1.2 top and of the ECO equal
these byte for byte.

The ECO's whole sign-off took 68 minutes and passed, with its frozen table
and goals, and wrote its figures to ``runs/signoff.csv``::

   PASS  frozen       11 of 11 items passed, 335 s
   PASS  goals        11 of 11 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ecr_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

A second whole run of the same configuration with ``--release``, on commit
98c8e56 and the same layout, passed the release bars too and compared all
18 recorded figures::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ecr_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults

On the same build, release 1.2's levels passed their whole sign-off again
with sign-off 1.6d::

   SIGNOFF PASS ecr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ecr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Change and its cases
--------------------

The patch ``eco/ecr_top_eco1.patch`` adds the bit to ``CONTROL``, carries it
to the core with the rest of the set, and lets each counter restart from the
copy edge's own event. Working the change through the 1.2 RTL gave the cases
E1 to E3 (*Design review*), each fixed in the patch and each with a run of
the snapshot bench that fails once its fix is taken out (``make
eco1-faults``)::

   eco1 faults: e1 fails +test=apb_reset_parity: ... one in flight with a slow core_clk ...
   eco1 faults: e2 fails +test=core_reset_first_cycle: ... write completing at apb_clk edge ...
   eco1 faults: e3 fails +test=join: join, burst 0 at 29.9 ns: PRIMITIVES reads 0 ...

The release bench runs unchanged on the patched RTL and passes. The snapshot
bench has nine runs, written from the interface description, and passes on
the patched RTL in Verilator and on the synthesized and routed netlists in
the project's simulator (``make eco1-bench``).

Patch of the routed netlist
---------------------------

Synthesis of the patched copy, with the release's script and settings, gave
29,616 cells against 1.2's 29,671. Synthesis optimizes the whole design
again, so gate and net names differ throughout and only register names
match. ``scripts/eco_patch.py`` compares the next state of every register of
1.2's routed netlist with the patched synthesis, by 4,096 random patterns and
an exact check behind them, and copies only the target gates whose output
matches no existing net::

   eco_patch: exact check: u_config.u_apb_registers.snapshot_wanted differs; its counterexample joins the next round
   eco_patch: exact check: 7446 next states and 4528 sinks equal to the target
   eco_patch: 290 changed registers
   eco_patch: 4 new registers
   eco_patch: 23 changed clock gates
   eco_patch: target delta 539 cells, added 325, removed 33, reconnected 285 pins

The synthesized delta is 539 gates: the gates of the patched synthesis in the
cones of the changed and new registers that match no net of 1.2. Synthesis
folds the clear into each counter's incrementer, so its own delta is larger
than the patch, which keeps 1.2's incrementers and adds one AND gate a
counter bit (248 of the 325 cells). The first round matched one net of the
``snapshot_wanted`` logic falsely by signature, which needs some 20 inputs
at exact values to tell apart; the exact check found it and the second round
was clean.

The four new flops took their clocks by query (E4). ``held_control[2]``
joined the clock gate of ``held_control[0]``. The group of ``control[2]`` is
ungated in 1.2, so it took an ungated leaf of ``apb_clk`` with a hold
multiplexer, and ``snapshot_ahead`` and ``cfg_clear_on_snapshot`` are
ungated in the patched synthesis too. None took the snapshot copy's gate.
The patched routed netlist, the placed ECO before routing and the routed ECO
were each proved equal to the patched RTL::

   equivalence: 4792 of 4792 compare points compared, 864 outputs, 3712 box pins, 0 open, 0 broken

Layout
------

``flow/ecr_top/eco1_place.tcl`` removes the fill, applies the patch, swaps
each new flop for its scan twin, stitches it into a chain of its own clock
next to the nearest flop, and legalizes the new cells with every start cell
locked::

   eco1: stitched u_config.u_apb_registers.control\[2\]$_DFFE_PP_ into chain scan_in[63] after u_config.u_apb_registers.control\[1\]$_DFFE_PP_, 1.62 um away, on its clock net
   eco1: stitched u_config.u_config_core.cfg_clear_on_snapshot$_SDFFE_PP0P_ into chain scan_in[49] after g_tile\[2\].u_tile_clock.tile_rst_n$_DFF_P_, 17.87 um away, on its clock net
   eco1: 325 new cells placed, median 0.46 um and at most 6.99 um from their pins' centres
   eco1: 0 start cells moved, 0 resized

Before repair the new clear net drove 248 gates unbuffered, and setup was
-772.5 ps at SS. ``flow/ecr_top/eco1_route.tcl`` buffered it to the kit's
slew and load limits, repaired setup and hold with eco.tcl's margins of
20 ps and 15 ps, and routed the touched nets. Round 1 left the counter paths
at -25.3 ps, timed partly on 1.2's parasitics. Round 2 on the extracted
wires closed them, mostly by threshold swaps. A start cell is resized only
where the larger cell fits in place (E5). Three upsizes would have moved a
neighbour and were undone::

   eco1: undid the resize of start cell _46141_ from AND3x1_ASAP7_75t_SL to AND3x4_ASAP7_75t_SL, which would overlap a neighbour
   eco1: 784 nets rerouted and 0 routing violations left after round 2
   eco1: setup 20.10 ps and hold 35.62 ps at SS after routing
   eco1: setup 234.58 ps and hold 15.00 ps at FF after routing
   eco1: setup 20.26 ps and hold 81.33 ps at SS through the new cells
   eco1: setup 412.07 ps and hold 30.78 ps at FF through the new cells

Twenty-one start cells were resized in place: thirteen changed threshold
only, and ``_38651_``, ``_40353_``, ``_40356_``, ``_40418_``, ``_46053_``,
``_46121_``, ``_46167_`` and ``hold11968`` changed size. The full list is in
the stage's log.

Frozen layout
-------------

The sign-off's frozen check compares the ECO's final layout with 1.2's
final DEF. Ports, pins, pin order, outline, placement and clock tree keep
with 37 named exceptions: the 33 cells that the patch leaves without loads,
and the four new flops on existing clock leaves. Fill does not count as
placement. Layers V7, M8, V8 and M9 are unchanged. Every lower layer
changed, so none of them is frozen. A run of the frozen check with every
layer listed counted the changes as M1 755, M2 799, M3 789, M4 528, M5 239,
M6 124 and M7 28.

One try held the ECO's routing under M7, to keep M7 and V6 as well. With
both stages' routing layers and the detailed route's top layer at M6, the
router took the M7 wires off the nets it touched and rerouted 7,312 nets
where it had rerouted 818. M7 then had 3,298 changes instead of 28, and 31
start cells were resized instead of 21. The try was dropped, and the
stages route up to M7 as the release top does.

Results
-------

.. list-table:: Release 1.2 against the ECO of release 1.3
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 1.2
     - 1.3 ECO
   * - Cells: synthesized, placed at the top
     - 29,671, 40,149
     - 29,616, 40,449
   * - Cells added, removed, resized, moved (sign-off)
     -
     - 333, 33, 21, 0
   * - Nets rerouted (sign-off)
     -
     - 818
   * - Top slack, functional: setup at SS, hold at FF
     - +30.5 ps, +14.6 ps
     - +30.5 ps, +14.6 ps
   * - Top slack, shift: setup at SS, hold at FF
     - +362.5 ps, +14.6 ps
     - +360.9 ps, +14.6 ps
   * - Standard-cell power at full load: top, design
     - 10.7182 mW, 47.5217 mW
     - 10.7388 mW, 47.5423 mW
   * - Idle and binning-only power against full load
     - 11.07%, 18.42%
     - 11.08%, 18.44%
   * - Sign-off power with tiles and SRAMs
     - 142.49 mW
     - 142.51 mW
   * - Flops behind clock gates: design, top's own
     - 98.0%, 93.1%
     - 97.9%, 93.0%
   * - SLVT share: top, design
     - 22.6%, 13.2%
     - 22.5%, 13.2%
   * - Flat timing, functional: setup at SS, hold at FF
     - +23.0 ps, +13.4 ps
     - +23.0 ps, +13.4 ps
   * - Sign-off drop of the top, and summed drop at 1.25 times full load
     - 1.70%, 0.79% (VDD) and 0.99% (VSS)
     - 1.70%, 0.79% (VDD) and 0.99% (VSS)
   * - Hold buffers within 30 ps of setup
     - 0 of 3,673
     - 0 of 3,674
   * - Buffers and inverters that the layout adds to the top, kept
     - 10,598
     - 10,623, of them 21 patch inverters and 8 repair cells of the ECO

The top's worst paths are start paths, so its slack is 1.2's. The new paths
have +20.3 ps of setup and +30.8 ps of hold in the flow. The top's own power
rose 0.0206 mW (0.19%).

Project checks
--------------

Every project check ran on the ECO'd top of this build, each by its make
target, and passed:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Result
   * - ``eco1-scan-check``
     - all 64 chains shift, the four new flops included
   * - ``eco1-four-state``
     - no control output unknown after either reset, on the patched RTL
   * - ``eco1-equivalence-top``
     - the routed ECO equal to the patched RTL, 4,792 of 4,792 points
   * - ``eco1-views``, ``eco1-views-check``
     - every hand-off view written and read back; every slack with the
       hand-off SDC within 0.0000 ps of the committed constraints'; the LEF
       equal to release 1.2's byte for byte
   * - ``eco1-power-table``, ``eco1-ir-summed``
     - the figures in the table above
   * - ``eco1-gated-flops``, ``eco1-threshold-share``
     - 97.9% of the design's flops gated; SLVT 22.5% at the top
   * - ``eco1-hold-on-setup``, ``eco1-repair-buffers``
     - 0 of 3,674 hold buffers; 10,623 buffers and inverters kept
   * - ``eco1-flat-timing``
     - functional +23.04 ps setup at SS and +13.38 ps hold at FF, shift
       +360.90 ps and +13.38 ps
   * - ``eco1-record-bus``, ``eco1-tile-budgets``
     - latest record arrival 248.0 ps after the mean clock against 300 ps;
       every tile pin within its budget, least margins 12.2 ps early at the
       record pins and 20.9 ps late at ``cov_ready`` (1.2: 12.3 ps and
       21.0 ps)
   * - ``eco1-bench``
     - 27 runs: the nine snapshot runs on the patched RTL, the synthesized
       netlist and the routed netlist
   * - ``eco1-faults``
     - each of E1 to E3 fails its run once its fix is taken out
   * - ``eco1-mutants``
     - 215 mutants of the changed lines, 202 caught by the two benches, 13
       kept with a reason (``eco/ecr_top_eco1.mutants_kept``), in 27 minutes

The first mutant run, before the ``order`` and ``order_resets`` runs
existed, left 31 survivors in the ordering of the two handshakes. The two
runs caught 18 of them. Of the 13 kept, none is proved equivalent. Each
reason comes from reading the RTL.

Turnaround
----------

.. list-table:: Wall time of one rebuild on this machine, under the same load
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Seconds
   * - Whole top flow, synthesis to final DEF
     - 293
   * - ECO: synthesis of the patched copy
     - 41
   * - ECO: patch of the routed netlist, two rounds
     - 144
   * - ECO: placement, proof of the placed netlist, routing, fill
     - 80
   * - ECO: GDS
     - 21

From 1.2's routed database to the ECO's GDS took 245 s, against 293 s for a
whole top flow to its final DEF. The exact check of the patch takes most of
it. The ECO's gain is not speed on a block that lays out in five minutes.
It is that the signed-off layout stays as it was outside 333 cells and
their wires.
