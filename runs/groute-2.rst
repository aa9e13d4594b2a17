groute-2: overflow at global route after route-1
=================================================

The layout of route-1 left 55 tracks of overflow on 51 gcell edges after global route, against the capacity left by the layer adjustments (0.65 on Metal2, 0.5 on Metal3, 0.15 above). They lay in two clusters, right of the lookahead's lower right corner (x 1,310 to 1,375 um, y 705 to 741 um) and at the west mouth of the upper east lane channel (x 1,440 to 1,468 um, y 597 to 720 um). Every run here placed the same synthesized netlist on 8 threads, and a rerun of the kept settings gave the same figures exactly.

Cause
-----

The two spine strips of ``spine_density.tcl``, beside the middle kernels, and the two corners above them up to the lookahead were meant to hold their areas to 40% cell density. Global placement obeys them, but the legalizer takes a blockage with a density limit for a full one. It emptied every strip and heaped their cells on the strips' edges, in the gcells where the clusters lay.

.. list-table::
   :header-rows: 1

   * - Area (east side)
     - Cell density after global placement
     - Cell density after legalization
   * - spine strip, x 1,338 to 1,438 um, y 328 to 602 um
     - 19%
     - 0%
   * - corner, x 1,309 to 1,438 um, y 602 to 718 um
     - 25%
     - 0%
   * - beside the lookahead, above the corner (y 718 to 790 um)
     - 60%
     - 72%
   * - spine beside the strip (x 1,290 to 1,338 um)
     - 46%
     - 72%
   * - mouth of the upper east channel (x 1,438 to 1,480 um)
     - 62%
     - 84%

The west strips were emptied the same way. Legalization moved cells by 3.6 um on average and up to 164 um. Above the corner the fitter's multiplier and a column of its product registers, stacked against the lookahead's halo, met the wires that pass the lookahead between the lower spine and the link logic. Global route put the tightest area in the gcells at x 1,354 to 1,382 um, y 720 to 749 um, at 109% of what detailed routing can fill. The router's lines of this run are kept in ``tools/logs/groute-2.txt``.

Fix
---

``flow/spine_release.tcl`` runs before legalization (``PRE_DETAIL_PLACE_TCL``) and removes the strips, so they steer global placement only and legalization leaves their cells where they are. The average move in legalization fell to 2.1 um.

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow (tracks on edges)
     - Placed WNS (ns)
     - WNS after the tree (ns)
     - WNS at global route (ns)
     - Hold, fast (ns)
     - Kept
   * - route-1 layout
     - 55 on 51
     - +0.156
     - +0.564
     - +0.690
     - +0.100
     - before
   * - strips released before legalization
     - 37 on 35
     - +0.149
     - +0.584
     - +0.692
     - +0.100
     - yes
   * - and a routability target of 0.9 in global placement
     - 51 on 46
     - +0.056
     - +0.423
     - +0.556
     - +0.101
     - no
   * - and the corner strips up the lookahead's side
     - 114 on 94
     - -1.091
     - +0.876
     - +0.668
     - +0.101
     - no

With the fix the tightest area is the same gcell at 98%, and no part of the die is above 100%. The 37 tracks that remain lie in small groups of one or two tracks per edge:

* 10 tracks beside the lookahead's lower right corner (x 1,289 to 1,332 um, y 705 to 749 um), all but one on vertical edges
* 8 and 9 tracks at the mouths of the east and west upper lane channels (x 1,418 to 1,447 um and 756 to 770 um, y 590 to 640 um)
* 8 tracks in the lower east strip and the east edge column, near the correction pins
* 2 single tracks elsewhere

Beside the lookahead the gcell column under a TopMetal1 strap (x 1,317.6 to 1,324.8 um) keeps 7 vertical tracks of 17, since the via stacks down to the rails take the rest, and the column against the lookahead's edge keeps 3.

What failed
-----------

* The placer's own route estimate put the tightest gcells at 0.997 of its target of 1.0, so we lowered the target to 0.9 to have it swell the cells there. It spread the whole east side instead (its estimated wire length rose from 2,990,738 to 3,109,326 um), placed WNS fell to +0.056 ns, and new overflow appeared in the east edge column.
* Holding the gap beside the lookahead to 40% as well, now that the strips really hold a density, pushed the fitter into the corner and the channel mouth (114 tracks) and stretched the control's readback path to -1.091 ns at placement. A trial placement outside the flow, without resizing, had shown 10 tracks against 44 without the change, so such trials do not predict the flow here.
* The gates that join two lanes' words for the fitter's tap select and the control's readback lie in the lane channels, and about 100 of the 255 wires through the east channel mouth serve them. Moving them into the spine after global placement cleared the east mouth in a trial placement without timing, but with timing-driven placement it piled them in the east corner (223 tracks against 44 without the move). It was not taken into the flow.
* An incremental global route with no changes leaves the overflow as it is, and more router rounds were already known to change nothing (groute-1).

Detailed routing
----------------

We routed the kept layout although 37 tracks remain. Detailed routing ended with no violation after eight rounds (510, 43, 29, 24, 24, 5, 4, then 0). The router cured 141 and then 14 antenna violations, and ``check_antennas`` finds none.

::

   wire length  3,220,985 um (Metal2 420,263, Metal3 1,004,078, Metal4 564,175, Metal5 1,232,468)
   vias         313,002
   cells        39,144 standard cells, 616,283 um2

The flow's report after routing gives setup +1.333 ns at the slow corner and hold -0.022 ns at the fast one, on ``scan_in[2]`` to the first flop of a chain, as in route-1. The slice check passes on the routed and final databases (1,714 registers, worst distance 0.00 um), and so does the floorplan check on the final database.

Not run
-------

Sign-off, the equivalence of the final netlist and the scan simulations were not run on this layout. The overflow is not zero, so the team's rule for starting detailed routing is still not met.
