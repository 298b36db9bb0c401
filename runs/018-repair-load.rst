Top repair load at its causes
=============================

Release 1.0 added 23,273 buffers and inverters to a top of 30,091
synthesized cells. This run record follows each class to its cause and
fixes it there, with the RTL unchanged. Every try below was a whole top
flow from placement to the ECO at 7 or 8 threads, in a build folder of its
own. The counts are ``make repair-buffers`` on each try's final database.
The slacks are the flow's own after the ECO, on extracted wires, setup at
the slow corner and hold at both.

Crosstalk cures on the global route
-----------------------------------

Release 1.0's global-route log names the class (excerpt in
``tools/logs/ecr_top_grt_release_1.0.txt``). Its repair found 10,450 nets
into or over the tiles that it held to need sharper edges, and warned of
wires whose edges exceed 71.263 ps among hardened blocks with switching
neighbours. These are the router's own cures of nets that switching
neighbours could throw, at about a fifth of the kit's 320 ps slew limit. The router's help
files them under its sign-off aim, and its setting for them can end those
that need no aim (resets, inputs of blocks and wires over hardened blocks).
The top turns them off before its first stage, in the hook of ``tools/``.
Repair keeps the kit's slew, load and fanout limits. The record bus is
synchronous data on ``core_clk``, launched on one edge and captured on the
next, and its worst setup slack at a tile pin is +123.7 ps in the final layout.
A push of a few picoseconds from a neighbour fits in that, and a glitch
settles before the capture edge. The sign-off has no crosstalk analysis,
so the bus's exposure is written down in the integration notes.

With the cures off (``n1``), the global route's design repair inserted 44
buffers where it had inserted 13,640, and the top kept 13,402 buffers in all.
The setup repair at placement now buffers the record bus, about 3.4
repeaters a bit (``make record-bus``).

Hold
----

``n1`` kept 5,913 hold buffers, more than 1.0. Three causes carried most of
them.

* The tree builder spends skew on late paths, and setup repair changes the
  tree further. The primitive input's skid and main registers then came 40
  to 60 ps after the registers' mean clock arrival, from which the port
  budgets count. At the global route the worst hold miss was a skid
  register's, -57 ps, made by the setup repair's own change to the tree. The
  tree is now built without skew on purpose, which the later repairs keep.
* Chains stitched by place ran from flop to flop across leaf clock nets.
  A link between two leaf nets loses the common-path credit below the point
  where the nets part, and the derates part the two clock paths by 10%. The
  clock stage now stitches each chain again by leaf clock net, each net's
  flops together in place order, the nets latest first in 10 ps steps.
* Hold repair used plain buffers. It now takes the kit's delay cells too,
  which give two to three buffers' delay each. They stay barred for the other
  repairs, since slew repair took them for plain buffers.

What stays at the primitive input registers is the port's own check. Its
launch is the virtual clock at the mean, with no common path to the register,
so the derates alone part the two clocks by about 24 ps at the fast corner,
before the 8 ps of uncertainty and the hold time. Each bit needs about one
delay cell.

Tries that were dropped: feeding the clock gates of the port-capturing
registers from earlier tree nets (``x2``, ``x4``, ``x5``, ``x8``) moved the
registers' mean and with it the tiles' clocks, and the tiles' ``cov_mask``
outputs then took 494 hold buffers. A skew limit of 45 ps (``x3``) or 20 ps
(``x6``) left the setup repair free to shift the tree.

.. list-table:: Tries, buffers kept and the flow's slack after the ECO
   :header-rows: 1
   :widths: 10 42 12 12 12 12

   * - Try
     - Change
     - Kept
     - Hold
     - Setup (ps)
     - Hold (ps)
   * - 1.0
     - release 1.0 (``014-outline``, ``g1``)
     - 23,273
     - 4,190
     - +8.9
     - +11.0
   * - ``n1``
     - crosstalk cures off
     - 13,402
     - 5,913
     - +5.5
     - -7.2
   * - ``x2``
     - chains by clock step, delay cells, gates fed earlier
     - 12,836
     - 5,224
     - +1.7
     - +12.8
   * - ``x3``
     - ``x2`` without the gates, skew limit 45 ps
     - 11,384
     - 4,252
     - +22.5
     - +13.9
   * - ``x6``
     - ``x3`` with a limit of 20 ps
     - 11,512
     - 4,143
     - +22.8
     - +13.6
   * - ``x7``
     - ``x3`` without skew on purpose
     - 10,309
     - 3,414
     - +5.0
     - +12.9
   * - ``x8``
     - ``x7`` with the gates fed 25 to 50 ps early
     - 11,643
     - 4,122
     - +5.2
     - +13.1
   * - final
     - ``x7``, chains by leaf net, scan enable repaired
     - 9,702
     - 2,617
     - +10.9
     - +14.8

.. list-table:: Hold buffers in the final database by the kind of end they
   serve (a buffer that serves several kinds counts in each)
   :header-rows: 1

   * - End
     - 1.0
     - Final
   * - Primitive input registers
     - 1,051
     - 988
   * - Scan inputs
     - 2,449
     - 529
   * - Other register data
     - 616
     - 730
   * - SRAM pins
     - 47
     - 269
   * - Tile pins
     - 14
     - 21
   * - Other cell inputs
     - 441
     - 287

The SRAM pins took more hold buffers because the balanced tree moved the
nets that feed the SRAMs' own clock buffers. Four SRAM clock pins, those of
bin table regfiles 0 and 2, now arrive about 100 ps after their earliest
driving register, since no tree net within 30 um of them arrives earlier.

Hold buffers on setup-critical ends
-----------------------------------

``make hold-on-setup`` counts the hold buffers through which a path passes
that is within 30 ps of its setup limit. Release 1.0 had 44, among them the
four in front of the dispatcher's ``taken_tail[2][3]``. With the tree
balanced, that end has +129 ps of setup and no hold buffer. The final layout
has 35. Those in front of the tiles' ``cov_ready`` pins sit on paths that run
straight from a port to a tile, where no shorter branch exists. The rest
stand at the dispatcher's counters and command registers. No step here
moves a hold buffer onto the short branch, and the 35 stay open.

Scan enable
-----------

The functional constraints hold ``scan_en`` at 0, so repair saw no slew on
its net. With the cures off nothing buffered it, and the sign-off's electrical
check on ``x3`` found 26 clock gate and flop ``SE`` pins at 446 ps against the
320 ps limit. The global-route stage now lifts the case analysis for its
design repair, which gave the net 13 buffers, and the check passes.

A fault the checks caught
-------------------------

The first restitch walked back from each scan output port through every
buffer. Where the port's buffer also drove logic, it moved that buffer onto
another chain's last flop. ``make equivalence-top`` failed at a bin table
regfile's read enable, and the power runs' bench failed on the coverage
masks. The walk now stops at a net that feeds anything else, and the final
top proves equal to the RTL (``make equivalence-top``, 27 s).

Record budget
-------------

Each tile closes with its record inputs 300 ps after its registers' mean
clock. ``make record-bus`` measures the top's delivery against that budget,
on the sign-off run's parasitics where a sign-off run stands, else on the
layout's own extraction. Release 1.0 and the final layout were measured on
the sign-off's (runs ``015-signoff`` and ``019-signoff``), and the tries on
their own. On its own extraction the final layout reads 574.6 ps.

.. list-table:: Latest record arrival at a tile pin after the registers'
   mean clock (slow corner)
   :header-rows: 1

   * - Layout
     - Arrival (ps)
     - Buffers kept
   * - Release 1.0
     - 623.0
     - 23,273
   * - Final
     - 559.6
     - 9,702
   * - ``x9``: a flow-only limit of 270 ps from the launch register's clock
     - 342.6
     - 12,470
   * - ``x10``: ``x9`` with the bus held to M6 and M7
     - not routed, 5,028 shorts
     -
   * - ``x11``: launch registers' gates fed 5 to 25 ps ahead of the mean,
       and a limit of 290 ps
     - -158 ps against the limit at global route, 56 shorts
     -

Release 1.0 missed the budget too. Meeting it took the record bus from
1,690 to 2,851 repeaters in ``x9`` and still missed by 43 ps, and the buffer
target then failed. In ``x11`` only 54 of the 92 launch gates found an
earlier feed within reach, and the routed top kept 56 shorts. The sign-off times these pins by the tile's own model,
with +123.7 ps of setup slack at the worst one. The miss stays open as
``record_budget`` in ``tb/pending``, the project's one list of open items,
which the lock holds and the sign-off reads.
