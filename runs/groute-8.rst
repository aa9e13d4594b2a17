groute-8: placement aimed at 90% of the routing capacity, and the spread over seeds of the placer
=================================================================================================

The 2.0 layout of runs groute-5 to groute-7 (signoff-8) ended global route with 3 tracks over, at the inner top corner of lane 4's kernel, and every other gcell edge kept more than 5% of its tracks free (run groute-7). The tries of groute-6 and groute-7 moved that overflow between macro corners, but none of them was judged over more than one placement, since the flow's placement seed variable had no effect. The layout tool's global placement does take a seed as an option of its own, and ``tools/placement_draws.sh`` now builds the layout to global route once for each seed given, with the placement options given, and tabulates the overflow left after the last repair and the flow's timing at global route. This run uses it to judge one change of the placement's aim and one of the floorplan over eight draws each, and keeps the change that the flow's own draw, seed 1, closes with.

The change
----------

The placer's routability mode estimates the routes of each placement and swells the cells of gcells whose estimated demand passes a share of the adjusted capacity, so that the cells there spread out. The flow left that share at its default, 1.0, so the placement stopped spreading only when a gcell was full to its last track. Commit 4db4d5d sets it to 0.9 (``GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.9`` in ``flow/config.mk``), which asks placement to leave a tenth of each gcell's room where it can. It changes neither the netlist, the floorplan, the adjustments of global routing nor any target.

With it, the flow's global route of the 2.0 layout ends with no overflow after every round of repair (the router prints no overflow message after the last repair's route and writes no congestion report), detailed routing ends with no violation, and the flow's own figures after routing are setup +0.591 ns at the slow corner and hold +0.084 ns at the fast one, against +0.545 ns and +0.077 ns before. The stage now removes old congestion reports before it routes, and the overflow picture, which failed when there was no report to draw, draws a layout without overflow and says so; it still fails when the route log shows overflow after the last repair's route but no report is there (tried on the log of the 3-track layout).

Margin
------

``make groute-margin`` on the new global-route database:

.. list-table::
   :header-rows: 1

   * - Raise of the adjustments
     - Overflowing edges, new layout
     - Same, signoff-8 layout (run groute-7)
   * - 0 (a fresh route without timing)
     - 1, at lane 4's inner top corner (1,432.8, 597.6) um
     - 3, at the middle kernels' inner top corners
   * - 0.05
     - 16: around lane 4's inner top corner (6), in lane 4's channel above its kernel, 225 to 230 um from the corner (3), and in lane 5's strip under its kernel (7)
     - 9

So the zero is thin. The flow's route, which routes with timing and is followed by the incremental routes of each repair, ends at zero, but a fresh route of the same placement without timing leaves the same edge one track over as before, and more edges lie within 5% of their capacity than in the old layout.

Draws
-----

Each row is ``tools/placement_draws.sh LABEL OPTIONS 1 2 3 4 5 6 7 8`` at commit 9a20b13, in a scratch checkout with the same synthesis netlist, at the flow's eight threads. The options replace the flow's ``GLOBAL_PLACEMENT_ARGS``, so the first row is the placer's default aim. The gcell-edge rows have the macro moves of groute-7's third try in ``flow/macros.tcl``: the east kernel column 2.40 um east, so that its inner edge lies on the gcell line at x 1,440.00 um, and the middle and bottom kernels 4.31 um lower, so that the middle kernels' top edges lie on the line at 597.60 um. Seed 1 is the placer's default and the flow's draw. Figures are tracks over the adjusted capacity after the last repair.

.. list-table::
   :header-rows: 1

   * - Placement
     - Seed 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - Mean
     - Draws at 0
   * - default aim (1.0), signoff-8 floorplan
     - 3
     - 13
     - 8
     - 6
     - 7
     - 1
     - 12
     - 10
     - 7.5
     - 0
   * - aim 0.9, signoff-8 floorplan (kept)
     - **0**
     - 6
     - 17
     - 10
     - 1
     - 1
     - 16
     - 6
     - 7.1
     - 1
   * - default aim, macro edges on gcell lines
     - 2
     - 4
     - 4
     - 2
     - 7
     - 4
     - 9
     - 7
     - 4.9
     - 0
   * - aim 0.9, macro edges on gcell lines
     - 1
     - 3
     - 4
     - 1
     - 4
     - 13
     - 4
     - 1
     - 3.9
     - 0

Setup at global route at the slow corner lay between +0.61 and +1.01 ns in every draw, and hold at the fast corner at +0.09 to +0.10 ns in all but one, a gcell-edge draw (seed 4) at -0.117 ns. The default row's seed 1 is the signoff-8 layout, rebuilt to the same 3 tracks.

What this shows
---------------

* The overflow is decided by the draw as much as by any change. Over eight seeds the default aim gave 1 to 13 tracks, and the aim of 0.9 gave 0 to 17, with about the same mean: the new aim does not lower the overflow on average. It is the flow's own draw under it that ends at zero.
* Macro edges on the router's gcell lines lower the overflow over the draws (mean 4.9 and 3.9 tracks against 7.5 and 7.1), as the gcells that a kernel edge cuts into lose their tracks along the whole edge (run groute-7). None of their sixteen draws reached zero, so that floorplan was not kept; the 2.0 floorplan stays that of signoff-8, and only the placement's aim changed.
* Picking a seed that gives zero under another setting was not done: the layout keeps the placer's default seed.

Not done
--------

Only these 32 draws were run, each to global route; only the kept layout went on to detailed routing and sign-off (run signoff-9). The placement aim was tried at 0.9 alone, the value that the layout tool's notes give for a block aimed at sign-off, and not at other values. Whether a later netlist keeps zero overflow at this aim is open: a change that moves the placement is to be judged over several draws with ``tools/placement_draws.sh``.
