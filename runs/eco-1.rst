eco-1: status bit 3 on the 1.0 layout
======================================

Run eco-1 is ``make eco-layout`` with the script of commit 127e370, on the routed database of release 1.0 (signoff-3). ``flow/eco_status_flag.tcl`` made the change that ``doc/plan.rst`` (Revision 1.1) plans, the stock flow's final report and GDS merge ran on the result, and the whole stage took 40 seconds. The layout router ran every step, so no open tool stood in.

What it used
------------

The script found every tap and spare cell by query. It made 106 pin changes and used 33 spare cells in 15 groups, and no cell was added, removed, moved or resized:

.. list-table::
   :header-rows: 1

   * - Group
     - Cells used
     - Logic
   * - ``lane_0_1_36``, ``lane_0_1_26``, ``lane_2_02``
     - NOR2, NAND2, MUX2 each
     - lanes 0 to 2: I-half range, out of range, AND with the enable
   * - ``west_column_34``, ``west_column_24``, ``west_column_00``
     - NOR2 each
     - lanes 0 to 2: Q-half range
   * - ``lane_3_4_43``, ``spine_41``
     - NOR2; NOR2, NAND2, MUX2
     - lane 3
   * - ``lane_3_4_31``, ``lane_3_4_30``
     - NOR2, NAND2, MUX2; NOR2
     - lane 4
   * - ``lane_5_09``, ``spine_07``
     - NOR2, NAND2, MUX2; NOR2
     - lane 5
   * - ``spine_19``, ``spine_22``
     - NOR2, MUX2 each
     - west and east sides
   * - ``spine_28``
     - scan flop, NAND2, A21OI, inverter, MUX2
     - status bit 3 and response bit 3

The log ends with::

   ECO: 106 pin changes, 95 nets rerouted, 33 spare cells used
   ECO: flag flop spare_spine_28_flop on scan chain 3 before u_control.fit_enable\[1\]$_DFF_PP0_, u_control.response_data\[2\]$_DFFE_PP0P_ moved to clknet_leaf_101_clk_core

``build/eco/layout/eco_changes.tsv`` lists every pin with its old and new net, and ``eco_nets.txt`` the 95 nets whose wires the script destroyed: 33 new nets, 37 existing nets that gained or lost a load, and 25 tie nets. Chain 3 grew from 613 to 614 flops.

Routing
-------

Incremental global routing routed only those 95 nets, and detailed routing finished them in 1.5 s with no violation. The router also moved one untouched neighbour (``_12701_``), so the DEF comparison and sign-off's ``frozen`` check count 96 rerouted nets against the goal of 100. Wire length went from 3,173,553 to 3,185,312 um (+11,759 um) and vias from 303,494 to 303,871.

The GDS differs from 1.0 on Metal1 to Metal5 and Via1 to Via4 only (``make eco-compare``, ``scripts/compare_gds_layers.py``). Every base layer, TopVia1 and TopMetal1 are unchanged, and so are the LEF abstract and the pin table of the hand-off (0 lines differ).

Timing
------

Both modes at the slow and fast corners with the flow's own parasitics of each corner (``make eco-timing``), before and after:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup 1.0 (ns)
     - Setup 1.1 (ns)
     - Hold 1.0 (ns)
     - Hold 1.1 (ns)
   * - func, slow
     - +0.483
     - +0.483
     - +0.302
     - +0.302
   * - func, fast
     - +3.019
     - +3.019
     - +0.079
     - +0.079
   * - shift, slow
     - +19.137
     - +19.136
     - +0.302
     - +0.302
   * - shift, fast
     - +22.102
     - +22.102
     - +0.079
     - +0.079

The worst paths through the new connections (``scripts/eco_paths.tcl``):

.. list-table::
   :header-rows: 1

   * - Path
     - func slow
     - func fast
   * - lanes to the flag flop, setup
     - +2.221 ns (lane 5 ``rounded_q[18]``, arrival 6.349 ns)
     - +5.372 ns
   * - lanes to the flag flop, hold
     - +2.201 ns
     - +0.762 ns
   * - any new connection, setup
     - +1.053 ns (into ``response_data[3]`` through the read-back mux)
     - +4.853 ns
   * - any new connection, hold
     - +0.638 ns (flag to its scan successor)
     - +0.219 ns (``status[0]`` to the flag's scan input)

The move of response bit 2 costs clock slew. With its 215 um branch, leaf 101 reaches its registers with a slew of 147 ps at the slow corner, against 91 ps in 1.0, and sign-off's worst clock slew (typical corner, limit 150 ps) rose from 64 to 90 ps, at response bit 2; the ``clocks`` check passes. Response bit 2 now has setup slack of 1.284 ns in and 5.119 ns out at the slow corner (1.195 and 5.250 in 1.0) and hold slack of 0.279 and 0.337 ns at the fast corner (0.325 and 0.319), and sign-off's worst setup and hold of the block are unchanged within 1 ps (+0.550 and +0.080 ns).

The plan estimated about 3 ns of setup slack on the lane paths and no hold risk. The routed figure is 2.2 ns: the long wires cost more than the estimate allowed. The read-back path lost 0.30 ns (1.349 to 1.053 ns), as estimated.

What failed on the way
----------------------

* The first run stopped at the first edit: the spare cells and their tie nets are ``dont_touch``, and the router's database refuses to disconnect such a pin (ODB-0370). The script now lifts the flag for each edit and sets it again after.
* Putting the flag flop on the status flops' leaf would have given that leaf nine loads against Liberty's ``default_max_fanout`` of 8, since every register leaf of the tree holds eight. Response bit 2 moved to ``clknet_leaf_101_clk_core`` instead, which is clocked 10 ps later at the slow corner.
* The detailed router rerouted one neighbour that the script did not touch. Holding every other net as special wiring in an open-router session was not tried.
