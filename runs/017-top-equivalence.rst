Routed top proved equal to the RTL
==================================

The sign-off command's rtl check passed on the release layout of the top
(run ``016-release``), but not as a full proof. It left the read addresses of
the four bin table regfiles and 145 registers behind them to random
simulation::

   note: not a full proof: 165 of 27344 compare points rest on 20000 random cycles (u_lists.u_bin_table.g_table[3].u_table.u_macro/raddr_in[2], ...

``make equivalence-top`` now proves the routed top's netlist
(``build/ecr_top/final.v``, with its scan chains, clock tree and repair
buffers) against the RTL of ``ecr_top`` with the equivalence checker. The
eight tiles are black boxes and the twelve SRAMs are cells without a
function, so all twenty are compared at their input pins, clock pins
included. The scan outputs are removed from both sides and ``scan_en`` is
held at 0. Both clocks are listed. The proof holds from every power-up state
of the netlist, with no reset assumed. ``make equivalence-tile`` proves the
routed tile's netlist (``build/ecr_tile/final.v``) against ``ecr_tile`` in the
same way.

Both targets were run on the release layouts of ``016-release``, with 8
threads::

   equivalence: equal (exit 0)
   equivalence: 5040 of 5040 compare points compared, 864 outputs, 3960 box pins, 0 open, 0 broken
   equivalence: registers 7576 in the reference, 8610 in the netlist, 22 s wall

.. list-table::
   :header-rows: 1
   :widths: 30 16 18 18 18

   * - Proof
     - Outcome
     - Compare points
     - Registers (RTL, netlist)
     - Wall time
   * - Top, sign-off rtl check (``016-release``)
     - pass, 165 points on random runs
     - 27,344
     - not reported
     - not timed alone
   * - Top, ``make equivalence-top``
     - equal, nothing open
     - 5,040 (864 outputs, 3,960 box pins)
     - 7,576, 8,610
     - 22 s
   * - Tile, ``make equivalence-tile``
     - equal, nothing open
     - 104 outputs
     - 2,264, 2,595
     - 4 s

The checker compares outputs and box pins, and lets registers correspond
freely, so its counts are not those of the sign-off check, which compares
every register's next state. The 165 points of the sign-off check are covered
here. The twenty regfile read addresses are themselves box pins, and the
registers count through the outputs and box pins that they reach. Both
sides hold the same 7,504 flops. The rest are clock gate latches, 72 that the
RTL instantiates and, in the netlist only, 1,034 that synthesis added.

The synthesis stages guide the search only where each stage netlist defines
``ecr_tile``, so the job's copy of the stages gets the tile's box module. A
first run without it took 54 s, against 22 to 26 s with it, with the same
outcome.

How the proofs compose
----------------------

In the top's proof every tile output is one free signal, shared by both
sides. The tile's proof shows that the routed tile produces the RTL tile's
outputs from the same inputs, from any power-up state and with ``scan_en``
at 0, which the top holds too. Together they cover the design in functional
mode, apart from the SRAMs' insides, which are the kit's macros.

Bad inputs
----------

Each of these copies of the top's netlist was made in a scratch folder and
run through the same job. Only the regfile enable swap is kept as a target
(``make equivalence-top-bad``, which passes only on exit 1).

.. list-table::
   :header-rows: 1
   :widths: 46 14 40

   * - Change in the copy
     - Exit, time
     - Difference reported
   * - Write and read enables of ``g_table[0]``'s regfile exchanged
     - 1, 42 s
     - ``g_table[0]`` regfile ``wen_in``
   * - First inputs of the two product terms of the AO32 gate that drives
       ``g_table[0]``'s ``raddr_in[4]`` exchanged
     - 1, 48 s
     - ``g_table[0]`` regfile ``raddr_in[4]``
   * - Clock gate enables of tiles 2 and 3 exchanged
     - 1, 42 s
     - ``g_tile[3].u_tile`` clock pin
   * - Two inputs of an AO21 gate in the next state of counter 3, bit 5,
       exchanged
     - 2, 560 s
     - none: no relation between the registers was found
   * - The same copy, with both resets held for four cycles at the start
     - 1, 101 s
     - ``apb_prdata[5]`` after 3,016 cycles
   * - Enable and test pins of one tile clock gate exchanged
     - 0, 27 s
     - none, as expected: the gate ORs the two pins, so the copy's function
       is unchanged

A fault deep in the state, such as the counter's, can end without an answer
(exit 2) when no reset is assumed. That still fails the target, which passes
only on exit 0, but the reason then has to be found by hand. Holding both
resets at the start gave a counterexample in that case, and the good netlist
also proved equal under it (24 s). The kept job assumes no reset, because that
claim is the stronger one.

What is not proved
------------------

* Scan shift (``scan_en`` at 1) and the scan outputs. ``make scan-check-top``
  simulates a pattern through every chain instead.
* Glitches on clocks and resets. With two clocks the checker requires its
  pulse rule to be off. Clock-domain crossings are judged by the sign-off
  command's crossings check.
* The SRAMs' insides, which are compared at their pins only.
* Timing, which the proof does not consider.
