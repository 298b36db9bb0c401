Top grid, early static drop
===========================

The drop of the top grid was estimated on the first top placement, with each
rail fed only at its bumps (50 um checkerboard, 16 um sources), the SRAMs at
4.5 and 2.5 mW, each tile at 12 mW and the top's cells at 0.25 toggles a
cycle: 174 mW in all at 0.7 V. The top's share of the limit is 2.0% at full
load, 14 mV.

The first grid had 1.6 um straps on M8 at 12.5 um and on M9 at 25 um.

::

   Net              : VDD
   Average IR drop  : 2.96e-02 V
   Worstcase IR drop: 6.80e-02 V

Cause: the current of 249 mA reaches 11 bumps a rail, and with straps this
sparse most of the drop lies in M8 and M9 between the bumps. The hub lost
35.5 mV at its worst and the tile pins 42.1 mV.

Fix: M8 and M9 straps at the layers' largest width, 2.0 um, and twice as many
of them: M8 at 6.25 um, M9 in pairs at 12.5 um.

::

   Net              : VDD
   Average IR drop  : 7.71e-03 V
   Worstcase IR drop: 4.21e-02 V
   Net              : VSS
   Average IR drop  : 5.27e-03 V
   Worstcase IR drop: 3.76e-02 V

.. list-table::
   :header-rows: 1

   * - Drop, VDD (mV)
     - First grid
     - Sized grid
   * - Average
     - 29.9
     - 7.7
   * - Hub
     - 35.5
     - 11.4
   * - SRAM pins
     - 35.0
     - 11.0
   * - Tile pins
     - 42.1
     - 11.4
   * - Worst
     - 68.0
     - 42.1

The worst points of the sized grid are the tile clock gates in the strip. The
tile's view, made before its clock tree, has a clock pin of 776 fF, which one
ICGx1 drives at 1.1 GHz. Those points are to be estimated again with the
tile's view after its tree. The tiles' power is an estimate, and the tiles'
own drop (0.4% share) was not estimated.
