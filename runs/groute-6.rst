groute-6: what crowds the middle kernels' inner corners
=======================================================

The 2.0 layout (signoff-7) ends global route with 3 tracks over on 3 gcell edges at the inner top corner of lane 4's kernel (run groute-5). This run looks for the cause in the global-route guides of that layout and tries fixes that follow from it. Each try was a change to a copy of commit c678edc, built with the flow's eight threads and judged at global route, and none was kept.

Traffic along the kernel columns
--------------------------------

The middle and bottom kernels of each column stand back to back, so between a lane channel above them and a lane strip below them every vertical wire runs through the spine or the edge column. ``scripts/column_traffic.py`` counts the nets whose Metal2 or Metal4 guides cross the height of 470 um within 45 um of each column's inner edge, and traces each back through buffers to the register or gate that drives it::

   python3 scripts/column_traffic.py build/flow/final/blff.def \
     build/flow/results/ihp-sg13g2/blff/base/route.guide \
     $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

On the signoff-7 layout it gives:

.. list-table::
   :header-rows: 1

   * - Driver
     - East column
     - West column
   * - fitter write-back (``update_data``, ``update_address``)
     - 12
     - 16
   * - lane operand taps, to the fitter's tap select
     - 17
     - 2
   * - kernel requests of the control (``kernel_tap``, ``kernel_value``, ``kernel_q``, ``kernel_write``)
     - 7
     - 11
   * - lane readback words, to the control
     - 6
     - 5
   * - lane results (``rounded_i``, ``rounded_q``), to the correction outputs
     - 6
     - 7
   * - history relay charges
     - 6
     - 2
   * - reset, scan enable and test mode nets
     - 8
     - 8
   * - other registers, clock and pass-through nets
     - 7
     - 9
   * - gates
     - 18
     - 35
   * - all
     - 87
     - 95

These are the function's own wires between the spine's units and the lanes. Most of them end in the upper lane channel and turn into it along the kernel's pin edge, where the corner gcell is cut by the kernel's edge.

The east column carries 17 operand taps where the west carries 2. Synthesis builds the fitter's tap select and the control's readback select from gates that each choose between two lanes by the low bit of the cavity number, so they pair lanes 0 and 1, 2 and 3, and 4 and 5. Lanes 0 and 1 share a channel and lanes 2 and 3 meet in the spine, but lane 4's registers lie above the east column and lane 5's below it. The layout has 25 gates that read registers of both lane 4 and lane 5, 22 of them above the middle kernels and most of those on the floor of lane 4's channel, and lane 5's buses run round the corner to them. Lanes 1 and 2 share no gate.

Tries
-----

.. list-table::
   :header-rows: 1

   * - Try
     - Overflow at global route
     - Where
   * - none (signoff-7 layout)
     - 3 tracks on 3 edges
     - lane 4's inner top corner
   * - the selects written as pairs of lanes that share a channel or a side (0 and 1, 3 and 4, 2 and 5)
     - no change
     - synthesis wrote a netlist equal byte for byte to the old one
   * - the pass-through nets kept to Metal5 by the router's net layer setting, on the signoff-7 placement
     - 2 tracks on 2 edges
     - lane 4's corner, and lane 5's strip
   * - the 21 gates that read registers of both lane 1 and 2, or 4 and 5, held by a placement region in the middle of the spine (x 873 to 1,328 um)
     - 2 tracks on 2 edges
     - lane 1's inner top corner, and beside the lookahead's west edge
   * - the same for the 57 gates that read a bottom lane and any lane above the middle kernels
     - 52 tracks on 40 edges
     - the east edge column beside lane 4's kernel
   * - the region of the third try, with the reset and scan enable trees built so that no buffer serves sinks on both sides of a column
     - 6 tracks on 6 edges
     - lane 1's corner, lane 5's strip, and the lookahead

The region cleared lane 4's corner, as the traffic count predicts, but each change of placement moved a track or two of overflow to another macro corner, and the overflow never reached zero. Every edge that overflowed kept free tracks below its adjusted capacity, as in groute-5, and none of these layouts was taken to detailed routing. A placement change also moves the window's power by about 1 mW through the clock tree (run power-4), and a layout with no gain at global route was not worth that risk.

Zero overflow therefore stays open. From this count, it would need room for about 90 vertical wires beside each column that does not cross a corner gcell, such as a gap between the middle and bottom kernels of each column, which the column's height inside the fixed outline does not leave.
