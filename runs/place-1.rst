place-1: floorplan and placement of the full design
===================================================

``make place`` on the netlist of synth-1, through floorplan, scan swap, macro and pin placement, the grid, global placement with the scan stitch, resizing and detailed placement, on eight threads in about one minute.

The placement as it stands after groute-1's floorplan changes is pictured in ``groute-1.rst``.

Outline
-------

The outline script sizes the core from 536,594 um2 of cells with scan and 723,355 um2 of macros at 53.1% and 2:1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - core
     - 2,180.64 x 1,088.64 um
   * - die
     - 2,200.80 x 1,111.32 um
   * - margins
     - 10.08 um in x, 11.34 um in y (site and row grid)
   * - lane strips
     - 177.73 um high
   * - spine
     - 654.02 um wide
   * - history reach under each column
     - 24 um
   * - halos
     - 10.08 um at blind edges, 7.56 um (two rows) at pin edges
   * - placed utilization
     - 56.1%

A lane strip holds about 124,900 um2 of rows for about 58,900 um2 of lane cells with scan, so each lane fills its strip to about 47%. The plan's estimate of a 160 um strip was close, and the column of three kernels and three strips fits the core height, so the lanes do not need to spread into the spine.

Timing
------

WNS +0.606 ns and TNS 0 at the slow corner, with ideal clocks, scan flops and clock gates in place. Worst paths, one per kind:

::

   slack  cells  path
   0.606    3  g_lane[3] kernel B_DOUT[16] -> g_lane[3].readback[16]
   0.816   31  g_lane[3].accumulate_first -> g_lane[3].accumulator_i[33]
   0.849   14  u_control.command[24] -> u_control.response_data[8]
   0.855   30  g_lane[2].operand_charge[6] -> g_lane[2].product_i[23]
   1.042    2  u_lookahead A_DOUT[28] -> u_lookahead.slot_pattern
   1.042    2  u_history A_DOUT[0] -> u_history.history_delayed[0]
   1.045   32  g_lane[4].accumulator_q[0] -> g_lane[4].accumulator_q[32]
   1.188    1  g_lane[1] kernel A_DOUT[0] -> g_lane[1].operand_tap_q[0]

The SRAM reads bind, as the plan derives, then the accumulate loop and the multipliers, all with margin. No RTL change is needed at this stage. Hold is not repaired before the clock tree, and stands at -0.62 ns with ideal clocks.

Scan and slices
---------------

Eight chains: 317 flops on ``clk_tl`` and 613 or 614 on each ``clk_core`` chain. All 1,714 slice registers sit on their sites (worst distance 0.00 um). ``check-floorplan`` and ``check-slices`` pass, and each fails as it must on a planted fault (a pass-through flop moved 20 um, a kernel turned to R180).

Not run: clock tree, routing, hold repair.
