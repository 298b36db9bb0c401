Top, paths of the RTL after placement
=====================================

A later top RTL (30,032 cells) was placed with the stitched chains and the
sized grid. Nine endpoints fail, all in the top's own logic, and the tiles'
paths meet. Repair left them because each is a long chain of logic that its
cycle can't hold at the slow corner, not a wire.

::

   place: 912 ports wired straight to tile pins
   check: 38898 cells, 9.9% of them SLVT
   worst slack max -45.66
   tns max -127.55

The dispatcher counts outstanding commands with an adder that reads
``replay_valid`` in the cycle of the port, after its 410 ps input budget.

::

   Startpoint: replay_valid (input port clocked by core_clk)
   Endpoint: u_lists.u_dispatcher.outstanding[2]$_SDFF_PP0_
           410.0  410.0 ^ input external delay
        1   16.6  430.6 ^ input9232/Y (BUFx3_ASAP7_75t_SL)
        2   37.6  468.2 ^ _38862_/Y (AND2x2_ASAP7_75t_SL)
        1   61.1  568.0 v _44152_/CON (FAx1_ASAP7_75t_L)
        1   59.1  627.0 ^ _44155_/CON (FAx1_ASAP7_75t_R)
        1  151.3  778.3 v _44158_/SN (FAx1_ASAP7_75t_L)
        1   83.9  862.3 ^ _44159_/Y (NOR2x1_ASAP7_75t_R)
                 -45.7   slack (VIOLATED)

The writer's bin stepping computes ``setup_empty`` from ``width`` through 19
levels of logic.

::

   Startpoint: u_writer.u_bins.width[1]$_DFF_P_
   Endpoint: u_writer.u_bins.setup_empty$_DFFE_PP_
        3  100.5  100.5 ^ u_writer.u_bins.width[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        1   36.8  822.3 v _45287_/Y (AO221x1_ASAP7_75t_L)
        1   15.0  866.7 ^ remap11223/Y (OR3x1_ASAP7_75t_SL)
                 -24.9   slack (VIOLATED)

A record store read goes through the bank choice and the slot decoder into
the 1,024-bit free map in the cycle after the read edge, behind the SRAM's
240 ps clock-to-output (with the 10% derate of its typical-only view).

::

   Startpoint: u_lists.u_record_store.g_bank[0].u_high.u_macro
   Endpoint: u_lists.u_free_map.map[450]$_SDFF_PP1_
        1  239.8  239.8 v u_lists.u_record_store.g_bank[0].u_high.u_macro/rd_out[118] (fakeram_256x128)
       10   30.4  686.4 v remap11204/Y (AND2x6_ASAP7_75t_SL)
       17   31.7  752.1 v rebuffer10969/Y (BUFx6f_ASAP7_75t_SL)
        1   38.0  848.7 ^ _42355_/Y (INVx1_ASAP7_75t_SL)
                 -18.5   slack (VIOLATED)

.. list-table:: Failing endpoints
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
   * - ``u_lists.u_dispatcher.outstanding[2]``
     - -45.7
   * - ``u_writer.u_bins.setup_empty``
     - -24.9
   * - ``u_lists.u_free_map.map[450]``, ``map[716]``, ``map[337]``
     - -18.5, -10.2, -1.1
   * - ``u_writer.g_edge[1].u_edge.step_rise[27..30]``
     - -4.6 to -8.2

Fix: in the RTL (register ``replay_valid`` ahead of the count, split the
writer's bin setup, or register the freed slot ahead of the decoder). The
layout is not changed for them. The previous RTL met at +14.6 ps with the same
floorplan.

The same run stitched the top's core chains over their limit, 728 and 729
flops each, so that no scan input is open. The floorplan check fails on it.
