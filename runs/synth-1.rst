synth-1: first synthesis of the full design
===========================================

The whole RTL, six lanes and all eight macros, synthesized at the slow corner against the layout constraints with scan-ready flops (every register maps to ``sg13g2_dfrbpq_1``) and the instantiated clock gates kept. The cell report is ``build/synth/REPORT.txt`` from ``make synth``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - standard cells
     - 29,790
   * - standard cells without buffers
     - 27,826
   * - flip-flops
     - 4,610
   * - clock gates
     - 94
   * - standard-cell area
     - 469,561 um2
   * - area with every flop as its scan twin
     - 536,476 um2
   * - macro area
     - 723,355 um2

By instance, each lane is about 3,800 cells (48,700 um2 besides its kernel), the fitter 3,242, the control 1,345, the east I/O 829 and the pass-through 514. The six lanes are 22,800 of the 29,790 cells.

Choice of ``LANES``
-------------------

The requirements plan about 32,000 cells and accept 4 to 6 lanes. Six lanes give 29,790 cells. Five would drop about 3,800 lane cells and add the registered kernel select in the spine, landing near 26,000, and four near 22,000. Six lanes come nearest 32,000 and keep the full 537 kS/s per cavity, so ``LANES`` stays at 6 and the fewer-lane datapath is not built.

The synthesis estimate meets 7.27 ns with 0.13 ns to spare. The equivalence check of this netlist against the RTL passed in about 10 s.
