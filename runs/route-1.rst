route-1: detailed routing, filler and GDS
=========================================

``make route`` and ``make finish`` start from the global-route database of the stage before. The layout of this run was built at commit c69e207 with 8 threads; the later commits up to the sign-off run change no input of the layout, and a clean checkout rebuilt it exactly (the same slacks, cell count and wire length).

.. image:: route.png

The picture is written by ``make finish`` (``flow/picture.tcl`` on the final DEF). Metal5 is drawn over the rest, so the pass-through and the long lane buses hide the cells.

Overflow at global route
------------------------

After groute-1 the last 95 tracks of overflow lay at the top of the middle east kernel stack, where the wires from the lower spine turn east into the upper lane channel below the lookahead. The congestion report put 60 of the 69 overflowing edges inside x = 1,303 to 1,440 um and y = 583 to 720 um, between the lookahead's lower right corner and the kernel stack's upper left corner. The spine strips held to 40% density ended at the stack's top, so this corner still filled to the placement density.

We carried the strip on up to the lookahead's lower edge and across to its side, on both sides of the spine. A second try also held the column beside the lookahead to 40%; that pushed cells into the upper channels and was dropped.

.. list-table::
   :header-rows: 1

   * - Run
     - Density held to 40%
     - Overflow (tracks)
     - Placed WNS (ns)
     - WNS at global route (ns)
     - Kept
   * - groute-1 run 8
     - spine strips beside the middle and bottom kernels
     - 95
     - +0.613
     - +0.323
     - no
   * - route-1
     - and the corners up to the lookahead's lower edge
     - 55
     - +0.156
     - +0.690
     - yes
   * - corner and side
     - and the column beside the lookahead up to its top
     - 149
     - -0.988
     - +0.637
     - no

The 55 tracks lie on 51 edges, against the capacity left after the layer adjustments (0.65 on Metal2, 0.5 on Metal3, 0.15 above), and the router reports free tracks on each of them. The tightest area is now beside the lookahead's lower right corner, at 109% of what detailed routing can fill, over 0.1% of the die. We started detailed routing with this overflow, since the adjustments hold back most of Metal2 and Metal3 and the overflow lies within them.

Run groute-2 later found that legalization empties the strips instead of holding them to 40%, and heaps their cells on the strips' edges. That is also why the try with the column beside the lookahead failed here.

Detailed routing
----------------

Detailed routing on Metal2 to Metal5 (cell pins on Metal1) ended with no violation after six rounds (423, 39, 26, 20, 15, then 0) in 9 s. 131 nets then broke the antenna rule, and the router cured them with jumpers to a higher layer and one diode, then 17 more in a second round; ``check_antennas`` finds none. Fill cells (``sg13g2_fill_8`` down to ``sg13g2_fill_1``, no decap) close the rows, and the stock merge step streams the GDS with the cells' and the SRAMs' layouts. The router's lines are kept in ``tools/logs/route-1.txt``.

::

   wire length  3,233,141 um (Metal2 418,607, Metal3 993,869, Metal4 572,771, Metal5 1,247,893)
   vias         310,923
   cells        39,221 standard cells, 615,604 um2, 56.4% of the core with the macros

The slice check passes on the routed and the final databases (1,714 registers, worst distance 0.00 um), and so does the floorplan check on the final database.

Timing
------

The flow's own report after routing extracts one RC corner for both library corners and times the layout constraints. It gives setup +1.325 ns at the slow corner and hold -0.040 ns at the fast one, on ``scan_in`` to the first flop of two chains. Sign-off, with its own extraction at maximum RC for the slow corner and minimum RC for the fast one, and the constraints of each mode, finds every path met (signoff-1.rst), so no ECO was needed. We did not chase the difference between the two hold figures.

Not run or open
---------------

* The overflow was not brought to zero at global route; detailed routing absorbed it.
* The pass-through repeaters still stand where repair put them, not at scripted sites.
