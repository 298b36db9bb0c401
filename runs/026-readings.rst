Power rise of release 1.2 by class, and the tile's functional paths
===================================================================

This run changes nothing in the design. It gives two readings of release 1.2
(commit 524b506): the top's own full-load power split by class against
release 1.1 (commit 4941e9f), and the tile's worst functional paths that do
not start at a scan input.

The figures come from rebuilt layouts of the recorded commits, since the
build folders of runs ``019-signoff`` and ``025-release`` no longer exist.
Release 1.2 is the database built from commit 524b506 on which
``runs/signoff.csv`` was last recorded, which ``025-release`` rebuilt byte
for byte. Release 1.1 was rebuilt in a clean clone of commit 4941e9f with
that commit's own files. Neither database was compared byte for byte with
the one that its run judged.

Rebuilt layouts and power tables
--------------------------------

The clone of 4941e9f (``$REL11`` below) has ``build`` as a link to a folder
outside it. Both levels took 3.5 minutes, and the power table about 18::

   git clone /work/main $REL11 && git -C $REL11 checkout 4941e9f
   cd $REL11 && make THREADS=8 tile top && make power-table
   cd /work/main && make THREADS=8 power-table

Both power tables passed, with every driven net annotated and the layout's
recorded sources equal to their checkout. The 1.2 table ran on the committed
``scripts/power_ratio.py`` (``checkout at b343328`` with no changed run file).
Each rebuilt figure equals the recorded one::

   release 1.1: workload: 46.1251 mW standard cells (tiles 35.9233, top 10.2018)
   release 1.2: workload: 47.5217 mW standard cells (tiles 36.8035, top 10.7182)

.. list-table:: Recorded and rebuilt figures
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 1.1: ``019-signoff``, rebuilt
     - 1.2: ``025-release``, rebuilt
   * - Top's own standard-cell power at full load
     - 10.20 mW, 10.2018 mW
     - 10.72 mW, 10.7182 mW
   * - Design's standard-cell power at full load
     - 46.13 mW, 46.1251 mW
     - 47.52 mW, 47.5217 mW
   * - Idle and binning only against full load
     - 11.5% and 19.0%, 11.55% and 19.00%
     - 11.07% and 18.42%, 11.07% and 18.42%
   * - Top cells placed
     - 39,508, 39,508
     - 40,149, 40,149
   * - Hold cells, clock tree cells, record repeaters
     - 2,617, 649, 1,857; the same
     - 3,673, 699, 976; the same

Power by class
--------------

``scripts/power_split.py`` opens one OpenROAD session in each release's
checkout. The session sources that checkout's own ``scripts/power_report.tcl``
with the full-load table of its power run, so that it reads the same
netlist, SPEF, activity and typical corner as ``make power-table``. Its
total must equal the power table's to 1e-6 mW, and it did at both releases.
The script then writes each instance's power (the timer's
``sta::instance_power``, which ``report_power -instances`` also prints) and
sorts the top's own cells into four classes. SRAMs and tiles stay apart::

   python3 scripts/power_split.py --release 1.1=$REL11 --release 1.2=/work/main --work WORK

.. list-table:: Classes
   :header-rows: 1
   :widths: 20 80

   * - Class
     - Cells
   * - Record structure
     - The launch registers of ``u_broadcast`` and every buffer and
       inverter that leads from them to their loads, found from the
       registers forward. In 1.2 these are the scripted drivers, repeaters
       and scan link buffers (*Floorplan*, section *Record broadcast*). In
       1.1, which had no scripted structure, they are the repair buffers on
       the same nets.
   * - Hold
     - Every cell named ``hold*``, ahead of any other class
   * - Clock
     - Buffers and inverters on the nets traced from ``core_clk`` and
       ``apb_clk``, every clock gate, and the clock pin power of every flop
   * - Rest
     - Everything else, with the buffers and inverters that feed the
       launch registers' data pins counted apart

The clock pin power of a flop is the internal power that the clock alone
draws in it. The session holds every net but the clock still at its own
duty, so that no flop's data pins or output toggle, and takes each flop's
internal power again. That figure goes to the clock class, and the rest of
the flop stays in the flop's own class. The switching power of the clock
wire that reaches the pin is in the tree buffer or clock gate that drives it.

.. list-table:: The top's own standard-cell power at full load (TT, extracted
   wires), with cell counts of 1.1 and 1.2
   :header-rows: 1
   :widths: 46 18 18 18

   * - Class and part
     - 1.1 (mW)
     - 1.2 (mW)
     - Change (mW)
   * - **Record structure**
     - 0.742
     - 0.843
     - +0.102
   * - Launch registers, without their clock pins (552, 490)
     - 0.112
     - 0.241
     - +0.129
   * - Buffers and inverters to the tile pins (1,857, 1,026)
     - 0.630
     - 0.603
     - -0.028
   * - **Hold cells** (2,617, 3,673)
     - 0.034
     - 0.049
     - +0.015
   * - **Clock**
     - 7.641
     - 7.674
     - +0.032
   * - Tree buffers and inverters (649, 699)
     - 4.061
     - 4.095
     - +0.034
   * - Clock gates (1,106, 1,102)
     - 1.470
     - 1.432
     - -0.039
   * - Launch register clock pins (552, 490)
     - 0.187
     - 0.286
     - +0.099
   * - Other flops' clock pins (6,952, 6,952)
     - 1.922
     - 1.860
     - -0.062
   * - **Rest**
     - 1.785
     - 2.152
     - +0.367
   * - Flops, without their clock pins (6,952, 6,952)
     - 0.229
     - 0.227
     - -0.002
   * - Buffers and inverters into the launch registers (476, 943)
     - 0.251
     - 0.570
     - +0.319
   * - Other buffers and inverters (8,282, 8,601)
     - 0.628
     - 0.684
     - +0.056
   * - Port buffers (1,355, 1,355)
     - 0.024
     - 0.015
     - -0.010
   * - Logic (15,662, 15,308)
     - 0.652
     - 0.656
     - +0.004
   * - **Top's own cells**
     - 10.202
     - 10.718
     - +0.516

The rise comes from the new record structure and what it moved. The launch
registers now stand in fences at the hub's two ends as ``SDFHx4`` cells of
the SLVT library, where 1.1 had ``SDFHx1`` cells of the regular threshold
that the placer had pulled toward the store. Larger registers driving
``INVx8`` cells cost 0.129 mW more on their data side and 0.099 mW more at
their clock pins. The store's read path must now cross the hub to reach
them, and the buffers that repair placed on it doubled to 943 and cost
0.319 mW more. Beyond the registers the bus needs 831 fewer buffers, and its
larger cells over shorter wires draw 0.028 mW less. Together the structure
and its feed account for +0.519 mW.

Everything else nets to -0.003 mW. The 1,056 extra hold cells add only
0.015 mW. The tree's 50 extra cells, 16 of them in the chains that feed the
SRAM clock buffers, add 0.034 mW, and the clock gates draw 0.039 mW less.
The other flops' clock pins draw 0.062 mW less, with 166 fewer LVT flops
among them. The remaining buffers, port buffers and logic add 0.051 mW, and
the flops' data side draws 0.002 mW less.

Tile paths in functional mode
-----------------------------

Each session read one corner's Liberty as ``flow/common/liberty.tcl`` loads
it, the final netlist, the parasitics, then ``constraints/ecr_tile.func.sdc``
with the tree marked built and propagated clocks, and the parasitics again
after the port loads. Start points were every register clock pin and every
input but ``scan_in``, ``scan_en`` and ``clk``. The sessions ran once on
``build/ecr_tile/final.spef`` and once on the sign-off's own extraction
(``signoff run signoff/ecr_tile.toml --only slack --out DIR -j 4``, which
passed with ``setup_slack_ns=0.006709 hold_slack_ns=0.002391``)::

   read_verilog build/ecr_tile/final.v
   link_design ecr_tile
   read_spef $spef
   set ::clock_tree_built 1
   read_sdc constraints/ecr_tile.func.sdc
   set_propagated_clock [all_clocks]
   read_spef $spef
   report_checks -path_delay max -from $starts -format full_clock_expanded

.. list-table:: Tile slack in functional mode
   :header-rows: 1
   :widths: 20 44 18 18

   * - Check
     - Path
     - ``final.spef``
     - Sign-off's extraction
   * - Setup at SS, worst
     - ``scan_in[4]`` to ``u_output.cov_pos[1]$_DFFE_PP_/SI``
     - +6.5 ps
     - +6.7 ps
   * - Setup at SS, worst not from a scan input
     - ``u_rows.a_times_1[41]$_DFFE_PP_`` to ``u_mask.mask[26]$_DFFE_PP_/D``
     - +16.8 ps
     - +23.0 ps
   * -
     - ``cov_ready`` to ``u_output.skid_valid$_SDFF_PP0_/D``
     - +19.1 ps
     - +21.7 ps
   * - Hold at FF, worst
     - ``scan_in[5]`` to ``u_output.cov_pos[11]$_DFFE_PP_/SI``
     - +2.6 ps
     - +2.4 ps
   * - Hold at FF, worst not from a scan input
     - ``cov_ready`` to ``clockgate$_35/ENA`` (clock gating check)
     - +11.6 ps
     - +10.8 ps
   * -
     - ``cov_ready`` to ``clockgate$_34/ENA`` (clock gating check)
     - +11.6 ps
     - +10.7 ps

The sign-off reads +21.7 ps of setup at SS and +10.7 ps of hold at FF on
paths that the function uses. On ``final.spef`` the worst setup path is the
register path to ``u_mask`` at +16.8 ps. The two extractions differ by up to
6 ps on that path. At FF no flop-to-flop scan link is worse than these. At
SS the worst hold (+25.3 ps on the sign-off's extraction) is a scan link
into ``u_setup.b_times_3[45]$_DFFE_PP_/SI``.

The check from ``scan_in`` to a scan flop's SI pin is not a path that the
function uses. With ``scan_en`` held at 0 the flop's multiplexer selects D,
so SI can change at any time without changing what the flop captures. The
kit's SI pin carries three hold and three setup checks. Two of each are
conditioned on SE, and the timer disables them by the case analysis
(``report_disabled_edges``: ``CLK SI when: D*SE constant SE=0``). The
third has no condition, so the timer still applies it at a deselected input.
The 2.4 ps is therefore not functional margin. It is the hold margin of the
scan shift path, which the shift mode checks with SE selected and reads
as the same +2.4 ps, since the minimum input delay on ``scan_in`` is -80 ps
in both modes. The same holds for the +6.7 ps of setup, since ``scan_in``
takes a 500 ps budget in the functional constraints but is used only in
shift. Six hold buffers stand on that ``scan_in[5]``
wire for this check (99 ps at FF on ``final.spef``). No constraint was
changed.

Open points
-----------

* The 1.1 layout was rebuilt, not recovered. Its figures match the recorded
  ones to the printed digits, but its database was not compared byte for
  byte with that of ``019-signoff``.
* The record class follows the nets, not the script, so in 1.1 it holds
  the repair buffers of the unscripted bus. The buffers that feed the launch
  registers stay in the rest by that definition, although they follow from
  where the structure puts the registers.
* A flop's clock pin power rests on the split that the kit's Liberty makes
  between the clock pin's own table and the output's. An edge at which the
  output also toggles is priced in full at the clock pin as well.
* The tile sessions are not the sign-off's. On the sign-off's extraction
  they reproduce its +6.7 ps and +2.4 ps.
