groute-4: spare cells, and the overflow at the channel mouths
==============================================================

The block had no spare cells, so a fix after tape-out could not be made in the metal layers alone. This run adds them, and then works on the global-route overflow that groute-3 left (9 tracks on 9 edges) and that the spare cells first made worse. Every run here placed the same synthesized netlist on 8 threads. The spare cells and the grid are made in the floorplan, so each row of the tables below is a new placement.

Spare cells
-----------

``flow/spares.tcl`` runs after the slice sites and before the power grid (``PRE_PDN_TCL``). It finds the kernels and the lookahead by query and derives seven regions from them: the west and east edge columns, the spine, and the four lane strips between the kernels of each column (``lane_0_1``, ``lane_2``, ``lane_3_4``, ``lane_5``). A regular grid of 12 columns, 194.58 um apart from the middle of one edge column to the middle of the other, and rows 175.75 um apart, puts one row through the middle of each lower lane strip and two into each upper channel. A group stands at every grid point inside a region and outside the macros' halos and the passages beside the lookahead (see below). The cells of a group go to the free sites nearest the point, are fixed there, and get every input tied low through ``sg13g2_tielo`` cells, at most eight pins to each. The gates and tie cells are dont_touch. The flops are not, since a dont_touch flop stops the tree builder, and their clock pins are tied, so they are no clock sinks.

.. list-table::
   :header-rows: 1

   * - Master
     - Cells
   * - ``sg13g2_sdfrbpq_1``, the design's scan flop
     - 52
   * - ``sg13g2_mux2_1``, ``sg13g2_buf_2``, ``sg13g2_inv_2``, ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 52 each
   * - ``sg13g2_a21oi_1`` and ``sg13g2_o21ai_1``, in a checkerboard
     - 26 each
   * - spare cells in all, 52 groups
     - 364 (0.9% of the routed cells)
   * - ``sg13g2_tielo``
     - 156

The spare cells take 6,321 um2 and their tie cells 1,132 um2, 1.2% of the routed cell area. They are on no timing path, so their cost in timing is only that of the new placement around them, and the sign-off slack below did not get worse.

``make spare-table`` writes ``doc/spare_cells.rst`` from the final database (name, master, place, orientation and region of every spare and tie cell) and draws the picture below. The scan stitch leaves the spare flops off the chains, and the scan shift simulation counts every flop but them. The floorplan check holds every spare cell fixed with each input driven by a tie cell and no spare flop on a chain. Its fault target now also connects a spare flop's clock pin to ``clk_core`` on a copy and passes only when the check reports ``spare spare_west_column_00_flop pin CLK is not tied``, which it did.

.. image:: groute-4-spares.png

Sign-off's structure check does not flag the spare cells: its six items passed on the final netlist (``0 unlisted constant outputs``, ``0 unlisted unread inputs``, ``0 unlisted undriven nets and pins``, and no latch, loop or fighting driver), so ``signoff/blff.toml`` needs no ``[[allow]]`` entry for them. Its equivalence check compares 4,610 registers, the design's own. The 52 spare flops drive nothing and are outside the comparison.

Cause of the overflow
---------------------

With the spare cells alone global route ended with 29 tracks on 27 edges. Every overflowing edge lay either in a gcell column under a TopMetal1 strap or at a macro corner:

* 7 at the mouth of the upper east lane channel, under the straps at x 1,419 and 1,444 um, on both sides of lane 4's kernel corner at x 1,437.6 um
* 4 at the mouth of the upper west lane channel, under the strap at x 764 um, right beside lane 1's kernel corner at x 763.3 um
* 8 at the lookahead's lower right corner (x 1,303 to 1,375 um, y 705 to 720 um), beside and under the straps at x 1,318 and 1,344 um
* 5 in the lane 5 strip and 1 in the upper east channel under the strap at x 1,671 um, and 1 in the lane 2 strip under the strap at x 537 um

The congestion report gives these edges one track over a capacity of 16 to 21, where a free gcell has 23 to 24, for example::

   violation type: Horizontal congestion
   comment: capacity:19 usage:20 congestion:1
   bbox = (1440.0000, 612.0000) - (1447.2000, 619.2000) on Layer -

Each rail-to-strap stack closes about five of the horizontal tracks of its gcell on Metal3 and Metal5 (groute-3), and at both channel mouths the strap pattern puts a strap column right at the kernel corner, where the spine's wires turn into the channel. To weigh the two causes, global route alone was rerun on the database after the tree of this layout. As built, its first route overflowed by 36 tracks. With the stacks within 60 um of the corners removed it overflowed by 24, and with every rail stack removed (a measure, since no rail is then fed) by 12, all of these at the macro corners themselves and one in the lane 5 strip. So the stacks account for about two thirds of the overflow, and the corners and the lane 5 strip for the rest.

Fix
---

* ``flow/strap_stacks.tcl`` (``POST_PDN_TCL``, before the grid check) removes the rail stacks within 60 um of each kernel's inner corners and of the lookahead's four corners, 608 of the 8,318 stacks. The rails there are still fed from the straps beyond, and the static drop rose from 0.171% to 0.206% on VDD. Overflow fell from 29 to 21 tracks.
* Two spare groups had landed in the passages between the lookahead and the kernel columns, at the height of the lookahead's lower corners, where the spine's wires pass the lookahead and turn into the upper channels. Each group is about 45 um by 15 um of fixed cells, and the most common nets on the overflowing edges there were those of the fitter's product registers, which placement puts beside the lookahead. ``flow/spares.tcl`` now keeps groups out of these passages, from the floor of the upper channels to the top of the lookahead's halo. The eight edges at the lookahead's corner fell to one, the west channel mouth cleared, and the overflow fell to 18 tracks on 18 edges.

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow (tracks on edges)
     - Placed WNS (ns)
     - WNS after the tree (ns)
     - WNS at global route (ns)
     - Kept
   * - groute-3 layout, no spare cells
     - 9 on 9
     - +0.150
     - +0.654
     - +0.830
     - before
   * - spare cells, 54 groups
     - 29 on 27
     - +0.056
     - +0.658
     - +0.901
     - yes
   * - and no stacks near the kernels' inner corners and the lookahead's corners
     - 21 on 20
     - +0.082
     - +0.671
     - +0.803
     - yes
   * - and every second stack of each rail removed
     - 18 on 17
     - +0.196
     - not read
     - +0.731
     - no
   * - no stacks near the corners, spare groups out of the passages beside the lookahead (52 groups)
     - 18 on 18
     - -0.130
     - +0.831
     - +0.802
     - yes
   * - and every second stack of each rail in the lower east lane strip removed
     - 17 on 17
     - -0.106
     - not read
     - +0.550
     - no

The two trials that thinned the stacks each gained one track or none against the kept layout, which is within what a new placement moves, and they cost drop. They were not kept. A Metal3 adjustment of 0.45 in place of 0.5 also took the first route from 36 to 23 tracks, but it only moves the capacity that the count is taken against, so it was not pursued. The placed WNS is the estimate with ideal clocks, on the control's readback path (``u_control.command[31]`` to ``response_data[1]``), which crosses the lanes; the repair after the tree closes it with its 0.4 ns margin. The router's lines of these runs are kept in ``tools/logs/groute-4.txt``.

What is left
------------

.. image:: groute-4.png

The picture (``make groute``) marks the edges of the router's last congestion report over the placed cells. The router's last count is 18 tracks on 18 edges, and its report lists 15 of them:

* 11 in the lane 5 strip, in the gcell column of the VSS strap at x 1,646 um, from y 187 to 324 um, each one or two tracks over a capacity of 19 or 20. The correction output registers of cavities 0 to 2 (``u_east_io.g_cavity[0..2].correction_data``) are placed in the lower spine (x 964 to 1,225 um, y 207 to 343 um), and those of cavities 3 to 5 by the east edge. The 96 output wires of the first three cross the whole of lane 5 to their pins at y 159 to 326 um, on top of lane 5's own datapath. Every strap column on the way takes five tracks per gcell, and this one lies where lane 5's datapath is densest. Thinning the stacks in that strip moved the overflow rather than clearing it. Clearing it needs the correction pins spread lower down the east edge, or the bus brought over another way, and both change the block's pins, which this run did not.
* 3 at lane 4's kernel corner at the east channel mouth (x 1,432.8 to 1,440 um, y 597.6 to 626.4 um), capacity 16 and 22, one track over. The gcell at the corner lies partly inside the kernel, and the wires that enter the upper east channel from the spine pass the corner there. No stack is left nearby.
* 1 in the gcell at the lookahead's lower right corner, which lies partly inside the macro (capacity 19, one track over).

Detailed routing of this layout ended with no violation after six rounds (366, 31, 14, 16, 13, then 0), and the router cured 130 and then 9 antenna violations.

Before and after
----------------

Sign-off figures are from ``signoff run signoff/blff.toml --only parasitics,slack,placement,structure,routing -j 4`` and ``--only grid,power,ir,antenna -j 4`` on the final layout of commit eb2a8c8, both passed; groute-3's are from signoff-2. The worst setup path is now a lane 5 multiplier (``operand_tap_i[4]`` to ``product_i[13]``), and the worst hold a scan shift path at the fast corner (``scan_in[4]`` to ``u_history.write_charge[9]``).

.. list-table::
   :header-rows: 1

   * - Figure
     - groute-3 (signoff-2)
     - groute-4
   * - overflow at global route
     - 9 tracks on 9 edges
     - 18 tracks on 18 edges
   * - standard cells, routed
     - 39,340
     - 39,947, of which 520 spare and tie cells
   * - standard-cell area
     - 619,572 um2
     - 625,322 um2
   * - utilization
     - 56.6%
     - 56.8%
   * - setup WNS, ``func``, slow / typical / fast
     - +0.495 / +2.782 / +3.312 ns
     - +0.551 / +2.739 / +3.305 ns
   * - hold WNS, ``func``, slow / typical / fast
     - +0.308 / +0.160 / +0.079 ns
     - +0.343 / +0.181 / +0.085 ns
   * - setup WNS, ``shift``, slow / typical / fast
     - +23.144 / +26.580 / +28.545 ns
     - +24.155 / +27.242 / +28.968 ns
   * - hold WNS, ``shift``, slow / typical / fast
     - +0.276 / +0.145 / +0.067 ns
     - +0.311 / +0.167 / +0.080 ns
   * - wire length
     - 3,186,525 um
     - 3,173,553 um
   * - vias
     - 302,616
     - 303,494
   * - router violations
     - 0
     - 0
   * - static drop, VDD / VSS, at the workload's power
     - 0.171% at 61.5 mW
     - 0.206% / 0.189% at 61.3 mW

Checks
------

Passed on the final layout: ``make check-floorplan check-slices`` on the placed database, ``make equiv-place``, ``make check-floorplan-final check-slices-final equiv-final check-scan-final``, ``make check-scan``, and the fault targets ``check-floorplan-fault`` (with the new spare fault), ``check-slices-fault``, ``check-scan-fault`` and ``equiv-place-fault``, whose planted faults were caught. Sign-off's structure, equivalence, placement, parasitics, slack, routing, grid, power, IR, antenna, electrical, clock and ``constrained`` checks passed on it, so the tied clock pins of the spare flops leave no unclocked register or unconstrained end behind. A whole run of the sign-off command (``signoff run signoff/blff.toml -j 4``) on the same layout (flow files of commit eb2a8c8) then gave SIGNOFF PASS: 30 checks passed, DRC, LVS, gate-level simulation and ``record`` among them, and frozen, rebuilt, levels and faults had nothing to judge. ``make signoff`` in a clean clone of commit 617d55b rebuilt the same final DEF byte for byte, passed the project's own checks and their fault targets, wrote the hand-off views, and gave SIGNOFF PASS with 29 checks; ``lock`` had nothing to compare there, as the clone had no lock copy beside it.

What went unchecked
-------------------

* The overflow is not zero. The 18 tracks left are explained above, and detailed routing absorbs them.
* ``runs/signoff.csv`` was not renewed; the figures of this layout lie within 2% of it, so ``record`` passed.
* ``make early`` (sign-off of the constraints on the placed design) was not rerun.
* The spare cells have not been used in a trial metal-only fix, so the routing access to their pins under a routed layout is untried.
