power-4: a clock tree built to a slower slew (attempt 3 of the power goal)
=========================================================================

After attempt 1 the clock tree and gates still drew 8.3 mW in the window, the largest item after the macros. Power-1 found the tree's cells driving eight loads each with a clock slew of 67 ps at the typical corner, less than half of the 150 ps that sign-off allows there, and their internal power alone at 3.7 mW. The tree builder had taken its slew aim from the libraries. This attempt gives it an aim of 170 ps at the slow corner (``CTS_MAX_SLEW`` in ``flow/config_cts.mk``, commit 40b1682), which at the slow-to-typical ratio of the old tree (102 to 69 ps) is about 115 ps at the typical corner. The cluster size stays at eight, the Liberty fanout limit.

The layout was built at eight threads from commit 40b1682 and compared with that of be2747b (run power-2). Commit 40b1682 differs from be2747b only by this setting, since the recovery of run power-3 was taken back.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (be2747b)
     - After (40b1682)
     - Change
   * - power over the window (mW)
     - 69.339
     - 68.465
     - -0.874
   * - clock tree and gates (mW)
     - 8.316
     - 7.133
     - -1.183
   * - registers (mW)
     - 19.844
     - 19.796
     - -0.048
   * - logic (mW)
     - 10.801
     - 11.157
     - +0.356
   * - macros (mW)
     - 30.379
     - 30.378
     - 0
   * - power over the whole run (mW)
     - 58.580
     - 57.783
     - -0.797
   * - ``clk_core`` worst clock slew, typical / slow (ps)
     - 69 / 102
     - 116 / 172
     - 
   * - ``clk_core`` register latency at the slow corner (ns)
     - 2.057 to 2.130
     - 2.808 to 2.976
     - +0.80 mean
   * - macros' clock offset x at the slow corner (ns)
     - 0.991 to 1.077, mean 1.021
     - 1.036 to 1.156, mean 1.077
     - +0.056 mean
   * - ``func`` setup, slow corner, flow (ns)
     - +0.404
     - +0.545
     - +0.141
   * - ``func`` hold, fast corner, flow (ns)
     - +0.087
     - +0.077
     - -0.010
   * - ``shift`` hold, fast corner, flow (ns)
     - +0.048
     - +0.069
     - +0.021
   * - standard cells after routing
     - 38,994 (624,928 um2)
     - 38,930 (620,409 um2)
     - -64 (-4,519 um2)
   * - global-route overflow
     - 1 track on 1 edge
     - 3 tracks on 3 edges
     -

The tree saves 1.18 mW, a third of its cells' internal power, and the registers' clock pins did not draw more at the slower edge. The logic rose by 0.36 mW, which we did not trace. The latency to the registers grew by 0.8 ns at the slow corner, and the macros, which the tree taps near its root, kept their offset near the plan's 1.0 ns. The port budgets are referred to the mean register arrival, so the longer latency does not cost them. Sign-off judges the slew (150 ps at the typical corner), hold at the macro pins and the ports on this layout in run signoff-7, and the core reset still meets every macro window with 2.31 ns of setup and 0.70 ns of hold to spare (run reset-3).

The figure moves with the placement by about 1 mW. Three prototypes on this commit's settings showed it: the tree limited to inverters and the two smaller buffers gave 68.57 mW with a fast-corner hold of +0.031 ns, ``sg13g2_inv_4`` at every leaf gave 69.68 mW, and the pass-through repeaters of the rows beside the kernels' corners moved 20 um into the spine gave 70.19 mW, its tree built with 393 ``sg13g2_buf_8`` where this one has 83. None was kept. We did not find what makes the tree builder take the larger buffers in one placement and inverters in another.

The three attempts together took the 2.0 layout from 72.34 to 68.47 mW in the window, and from 61.62 to 57.78 mW over the whole run, below 1.1's 61.49 mW. The goal of 64.9 mW is missed by 3.6 mW. Of the 68.47 mW, 30.38 mW are macro reads and writes that every pass needs, and about 8.5 mW are the pass-through's flops, repeaters and wires, which move a new random word at every edge of the workload. The remaining candidates of power-1 (hold buffers, gates nearer the root, the smallest buses) are bounded at about 1.8 mW together. A fourth run with a hold margin of 0.05 ns instead of 0.1 ns, on a prototype of this layout, came out 0.02 mW higher and left 0.032 ns of hold in shift mode, so it was not kept. The miss stands in ``signoff/pending``.
