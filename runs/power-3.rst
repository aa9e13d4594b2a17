power-3: power recovery after the clock tree (attempt 2 of the power goal)
=========================================================================

Power-1 found 3,147 repair cells on nets that switch in the window, drawing 5.3 mW, most of it in their output wires. This attempt sizes cells down where slack allows: after the repair that follows the clock tree (``flow/cts_repair.tcl``), ``repair_timing -recover_power 100`` with the flow's setup margin of 0.4 ns, then a new legalisation (commit 98026ee). The stock hook for this at global route stops at once on a layout with two corners, because it reports slack without naming one, so the call went into our own hook after the tree.

The layout was built at eight threads from commit 98026ee and compared with that of be2747b (run power-2), which differs only by this call.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (be2747b)
     - After (98026ee)
     - Change
   * - power over the window (mW)
     - 69.339
     - 69.366
     - +0.027
   * - clock tree and gates (mW)
     - 8.316
     - 8.301
     - -0.015
   * - registers (mW)
     - 19.844
     - 19.862
     - +0.018
   * - logic (mW)
     - 10.801
     - 10.824
     - +0.023
   * - macros (mW)
     - 30.379
     - 30.379
     - 0
   * - power over the whole run (mW)
     - 58.580
     - 58.604
     - +0.024
   * - ``func`` setup, slow corner, flow (ns)
     - +0.404
     - +0.244
     - -0.160
   * - ``func`` hold, fast corner, flow (ns)
     - +0.087
     - +0.083
     - -0.004
   * - ``shift`` hold, fast corner, flow (ns)
     - +0.048
     - +0.050
     - +0.002
   * - standard cells after routing
     - 38,994 (624,928 um2)
     - 39,000 (623,542 um2)
     - +6 (-1,386 um2)

The recovery resized cells down and saved 0.2% of the cell area, but the window's power did not fall. We did not check it cell by cell. A likely reason is that the cells it can shrink lie on paths with slack, which are mostly quiet in the workload, while the switching repair cells drive long wires, whose load stays. Power-1 bounded this fix at 0.11 mW, and the placement changes that follow any resizing move the figure by as much. The attempt cost 0.16 ns of setup slack at the slow corner, so it was taken back in commit dca03a5.
