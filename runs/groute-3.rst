groute-3: the grid's via stacks in the strap columns
=====================================================

The layout of groute-2 left 37 tracks of overflow on 35 gcell edges after global route, against the capacity left by the layer adjustments (0.65 on Metal2, 0.5 on Metal3, 0.15 above). Most of it lay in the gcell columns under the TopMetal1 straps and in the columns beside them. Every run here placed the same synthesized netlist on 8 threads. A change of the grid reruns placement, since global placement reads the routing blockages, so each row of the table below is a new placement.

Cause
-----

Each Metal1 rail is joined to every TopMetal1 strap of its net that it crosses, by a via stack from Metal1 to TopMetal1. In the groute-2 layout every stack filled the crossing, which is 4.0 um wide. Via1 to Via4 had 10 cuts in one row, and their pads were 3.89 x 0.29 um on Metal2 and Metal4 and 3.98 x 0.2 um on Metal3 and Metal5. TopVia1 had 4 cuts, with a Metal5 pad of 3.14 x 0.62 um. The grid has 8,318 such crossings.

Metal2 and Metal4 run upright at a 0.48 um pitch, so a gcell column of 7.2 um has 15 tracks on each. The pads of a stack cover 9 of them, and a stack stands in every second row, so those 9 tracks are closed along the whole column. With the adjustments the column keeps 7 vertical tracks where a free column has 17, and this is the capacity that the router gave the overflowing edges there. The VDD straps lie inside one gcell column. The VSS straps cross a column edge, so two columns keep 12 each.

Of the 37 tracks:

* 20 lay in a column under a strap: 6 on vertical edges of capacity 7, 4 on other vertical edges, and 10 on horizontal edges, whose capacity the Metal3 and Metal5 pads had cut from 24 to 19 or 20
* 8 lay on vertical edges next to such a column: 5 beside the lookahead (x 1,310 to 1,332 um), 2 at the mouth of the upper east lane channel (x 1,426 um) and 1 in the east edge column
* 5 lay at the mouth of the upper west lane channel, next to the strap at x 764 um
* 4 lay against the corner of lane 4's kernel (2), the lookahead's edge and the die's east edge

Fix
---

``flow/pdn.tcl`` gives the rail connection ``-max_columns 2``. Via1 to Via4 then have 2 cuts, with pads 0.61 um wide at the strap's centre, and TopVia1 has 2 cuts. This alone took the overflow from 37 to 7 tracks, and the router's derated resources on Metal2 and Metal4 rose by 16%.

The 7 tracks that remained lay mostly on horizontal edges of gcells that hold a stack. Each stack still closes about five of the 24 horizontal tracks of its gcell on Metal3 and Metal5, because the router takes a track that a pad blocks as blocked across the gcell. A second change, a hook after the grid that removed every second stack of each rail (4,276 of 8,318 kept), took the overflow to 6 tracks. It raised the static drop to 0.24%, placed the design at +0.062 ns, and its flow report after routing showed a hold miss of -0.028 ns at the slow corner on lane 4's kernel write data. One track did not justify that, and it was not kept.

Sign-off of the layout with two cuts at commit 351b857 passed every check of the sign-off command but ``record`` (the figures had moved), with setup +0.125 ns at the slow corner on the control's readback path (``u_control.command[26]`` to ``response_data[8]``). The flow's estimate after the tree had read the same path at +0.516 ns, since its wires cross the lanes and their routed length and extracted capacitance exceed the placement estimate. The repair after the tree therefore works to a setup margin of 0.4 ns (``SETUP_SLACK_MARGIN`` in ``flow/config_cts.mk``, commit 7109816). Sign-off's slack check on that layout gave setup +0.495 ns, now on a lane multiplier, and hold +0.067 ns.

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow (tracks on edges)
     - Placed WNS (ns)
     - WNS after the tree (ns)
     - WNS at global route (ns)
     - Hold, fast (ns)
     - Kept
   * - groute-2 layout, stacks of full width at every crossing
     - 37 on 35
     - +0.149
     - +0.584
     - +0.692
     - +0.100
     - before
   * - stacks held to two cuts
     - 7 on 7
     - +0.150
     - +0.239
     - +0.613
     - +0.100
     - yes
   * - and every second stack of each rail removed
     - 6 on 6
     - +0.062
     - +0.427
     - +0.704
     - +0.101
     - no
   * - two cuts, repair after the tree with 0.4 ns of setup margin
     - 9 on 9
     - +0.150
     - +0.654
     - +0.830
     - +0.100
     - yes

.. list-table::
   :header-rows: 1

   * - Layer
     - Router's resources, groute-2
     - Two cuts
     - And every second stack
   * - Metal2
     - 135,668
     - 157,457
     - 161,594
   * - Metal3
     - 264,386
     - 264,979
     - 265,552
   * - Metal4
     - 327,657
     - 379,878
     - 386,152
   * - Metal5
     - 589,932
     - 590,112
     - 608,361

The placed and tree figures move with each new placement. In every run the worst paths at global route are the lanes' accumulate loops and multipliers. With the setup margin the repair after the tree resized more of the lanes' cells, and two more edges overflow, each by one track.

.. image:: groute-3.png

The picture (``make groute``, ``flow/overflow_picture.tcl``) marks the 9 edges that the router's last report lists, over the placed cells. Five lie at the mouth of the upper east lane channel (x 1,433 to 1,447 um, y 598 to 655 um), where the kernel write data, tap operands and readback of lanes 4 and 5 turn the corner of lane 4's kernel. Two more lie further into that channel (x 1,591 and 1,642 um), one in the lower east strip by the correction pins (x 1,663 um, y 252 um), and one beside the lookahead's lower right corner (x 1,310 um, y 713 um). The router's lines of these runs are kept in ``tools/logs/groute-3.txt``.

Detailed route of the kept layout
---------------------------------

We routed the kept layout with the 9 tracks, at commit 7109816. Detailed routing ended with no violation after six rounds (393, 50, 34, 13, 12, then 0). The router cured 139 and then 3 antenna violations, and ``check_antennas`` finds none.

::

   wire length  3,186,525 um (Metal2 424,423, Metal3 986,041, Metal4 549,739, Metal5 1,226,321)
   vias         302,616
   cells        39,340 standard cells, 619,572 um2

The slice check passes on the routed and final databases (1,714 registers, worst distance 0.00 um), and so does the floorplan check on the final database (utilization 56.6%). Sign-off of this layout is run signoff-2.

The trial with every second stack removed was routed too, with no violation (3,201,024 um of wire, 301,179 vias). Sign-off's grid, IR and DRC checks passed on it, with a drop of 0.240% on VDD and 0.231% on VSS. With two cuts alone the drop was 0.168% on VDD at commit 351b857.

What failed
-----------

* The overflow is not zero. The remaining tracks are placement hot spots that groute-2 found and could not clear by placement, and the grid has little left to give there. Three changes of placement and grid (groute-1, groute-2 and this run) took it from 3,440 tracks to 9.
* The flow's own report after routing gives setup +1.483 ns at the slow corner and hold -0.061 ns at the slow and -0.025 ns at the fast corner, the fast one on the correction valid outputs. It extracts one nominal corner and times both corners in one session. Sign-off, one corner at a time with its own extraction, finds every path met (signoff-2), and the hand-off sessions agree with sign-off (handoff-1).
