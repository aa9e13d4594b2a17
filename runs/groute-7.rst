groute-7: how much room the 2.0 global route has, and macro edges on the gcell grid
==================================================================================

The 2.0 layout (signoff-7, signoff-8) ends global route with 3 tracks over on 3 gcell edges at the inner top corner of lane 4's kernel (runs groute-5 and groute-6). This run measures how close the rest of the die is to overflow, and tries nine more changes that follow from where the overflow sits. Each try was a change to a copy of commit c678edc (or of the prototype of groute-6's third try, which holds the lane-pair gates in the middle of the spine), built from the same synthesis at the flow's eight threads and judged at global route. None was kept, and none went on to detailed routing.

Margin
------

``make groute-margin MARGIN_EXTRA=E`` (``scripts/groute_margin.tcl``) routes the global-route database again, without timing, with every layer's adjustment of ``flow/groute_layers.tcl`` raised by E. An edge that overflows at E has fewer than E of its tracks to spare. On the signoff-7 layout (the build of commit c678edc, whose final DEF equals signoff-7's):

.. list-table::
   :header-rows: 1

   * - Raise
     - Adjustments (Metal2 to Metal5)
     - Overflowing edges
     - Where
   * - 0
     - 0.65, 0.50, 0.15, 0.15
     - 3
     - the inner top corners of both middle kernels: (1,432.8, 597.6), (1,425.6, 590.4) and (756.0, 597.6) um
   * - 0.05
     - 0.70, 0.55, 0.20, 0.20
     - 9
     - the same three edges and three more beside them at the middle kernels' corners, one at the lookahead's lower east corner (1,303.2, 712.8), and two in lane 5's strip (1,670.4, 230.4 and 295.2)

So every other gcell edge of the die keeps more than 5% of its tracks free. The overflow is a local shortage at the middle kernels' inner top corners, where the wires that run up the spine beside a kernel column turn into the upper lane channel (run groute-6), and not a die that is full.

More rounds of the router do not help. With 100 congestion rounds in place of the flow's 30 (``GLOBAL_ROUTE_ARGS``), the global route of the signoff-7 clock-tree database took the same rounds, ended at the eleventh with the same 7 edges over, each with free tracks, and after the repairs at the same 3.

Tries
-----

A macro edge that falls inside a gcell takes that gcell's tracks along the whole edge: in the signoff-7 floorplan the middle kernels' top edges lie 4.31 um above the gcell line at 597.6 um, and the east column's inner edge 2.4 um short of the line at 1,440.0 um. The first tries move macros so that these edges lie on or near gcell lines (the router's gcells are 7.2 um from the die's origin). The pass-through pins and the correction and residual pins stay where 1.1 has them.

.. list-table::
   :header-rows: 1

   * - Try
     - Overflow at global route
     - Where
   * - none (signoff-7 layout)
     - 3 tracks on 3 edges
     - lane 4's inner top corner
   * - 1: middle and bottom kernels two rows (7.56 um) lower, their top edges at 594.35 um; the lookahead follows the channel's middle to 714.42 um
     - 1 track on 1 edge
     - under the lookahead's lower east corner (1,303.2, 705.6), capacity 2: the lookahead's lower edge now lies 1.62 um above the gcell line and closes that row's upright tracks over its width
   * - 2: as 1, the lookahead kept at 718.20 um
     - 2 tracks on 2 edges
     - the lookahead's lower east corner, and lane 4's new inner top corner
   * - 3: kernel edges on gcell lines: the east column at x 1,440.00 um (2.40 um east), the middle kernels' top edges at 597.60 um (4.31 um lower, the bottom kernels with them); the lookahead unchanged
     - 2 tracks on 2 edges
     - beside lane 4's kernel under its top corner (1,425.6 to 1,440.0, 590.4), both edges free of the kernel and at their full capacity of 17
   * - 4: as 3, the lookahead's lower west corner on gcell lines (892.80, 720.00)
     - 17 tracks on 13 edges
     - mostly the east edge column beside the bottom kernel's lower corner (2,145.6 to 2,200.8, 316.8 to 338.4), where the lowest correction pins now face the kernel
   * - 5: as 3, with the lane-pair gates held in the middle of the spine (groute-6, third try)
     - 11 tracks on 11 edges
     - lane 5's strip, the east edge column, and both middle kernels' inner top corners
   * - 6: as 5, the lookahead moved 0.48 um east onto the gcell line
     - 7 tracks on 6 edges
     - under the middle kernels' top corners at 590.4 um: lane 1's inner corner and lane 4's outer corner
   * - 7: as 1, the lookahead's lower edge raised to the gcell line at 720.00 um
     - 9 tracks on 9 edges
     - the lookahead's lower east corner, lane 4's corner, the east edge column and lane 5's strip
   * - 8: as 1, the lookahead's lower edge lowered to the gcell line at 712.80 um
     - 10 tracks on 9 edges
     - the lookahead's lower east corner, lane 4's corner, and the east edge column beside the bottom kernel's lower corner
   * - 9: the tap select of the fitter and the readback select of the control built from a module that synthesis keeps whole, joining lanes 0 with 1, 3 with 4 and 2 with 5 (the lanes that share an area of the floorplan), so that no gate reads lanes 4 and 5; signoff-7's floorplan
     - 10 tracks on 9 edges
     - lane 5's strip (6 edges), both middle kernels' corners, and the lookahead's west edge

Try 9 changed the RTL (a new module and two selects) and the synthesis script, and was run only to global route: its equivalence with the old RTL was not checked, and it was not kept.

Result
------

Only try 1 came as close as one track, and the track it left is one that its own move of the lookahead made. Each other move of a macro edge by a few microns, and the kept pair module, moved the overflow to another macro corner, the east edge column or lane 5's strip, with 2 to 17 tracks. These layouts differ in placement as a whole, not only at the moved edges, and we did not compare the tries over several placements of the same floorplan, so the spread is not split into what each change does and what the placement's chaos does. The margin run shows why small changes decide the count: the tight edges are a handful, each within a track or two of its adjusted capacity.

Zero overflow therefore stays open, with 3 tracks on the 2.0 layout, each with free tracks below the adjusted capacity, and detailed routing ends with no violation (runs groute-5 and signoff-8).
