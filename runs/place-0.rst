place-0: reset and scan-enable trees
====================================

An early copy of the RTL was placed to try the hooks. Timing failed by 4.93 ns at the slow corner.

::

   rst_core_n -> ... RESET_B        -4.93 ns   100 cells
   u_core_reset.stage3 -> u_passthru.stage1_data RESET_B   -3.94 ns   78 cells

The core reset and ``scan_en`` reach thousands of pins over the whole die. The floorplan's timing repair, and the repair inside timing-driven placement, strung them into buffer and inverter chains up to 100 cells deep.

Fix: ``flow/fanout_trees.tcl`` builds a balanced tree (at most eight loads a buffer, ``sg13g2_buf_8``, grouped by place) on every net whose loads are mostly scan-enable or reset pins, right after the scan stitch. The trees are kept through timing-driven placement and released for repair after it. The floorplan strips the synthesis buffers instead of repairing timing.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
   * - before
     - -4.93
     - -1,310
   * - after, same netlist
     - +0.53
     - 0
