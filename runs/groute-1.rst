groute-1: clock tree, repair and global route
=============================================

``make cts`` and ``make groute`` start from the saved database of the stage before, so a change of the tree or routing settings does not redo placement. Eight runs were made on the netlist of synth-1; runs 6 and 7 repeated run 4 (a collision of two placement runs in one build folder, then a hook that matched no kernel) and are left out.

.. image:: groute.png

Clock tree
----------

``CTS_CLUSTER_SIZE`` is 8 for the kit's fanout limit. The root buffer distance was tried at 200 um and 500 um: at 200 um the tree was twice as deep (register latency 3.03 ns against 2.14 ns) and two registers' clock paths differed by 21 cells, so 500 um is used. The SRAM clock pins are asked to lead the registers by 1.0 ns, the offset that ``plan.rst`` derives. A ``-max_skew`` of 0.3 ns pulled the offset back to 0.19 ns, so none is set.

::

   clk_core registers, slow: latency 1.97 to 2.05 ns; typical 1.27 to 1.35 ns
   clock-pin slew at typical: registers 67 ps worst, SRAMs up to 75 ps
   SRAM offset: 1.02 to 1.07 ns at slow (mean 1.04), 0.62 to 0.70 ns at typical

Repair after the tree reads the layout constraints again with the tree built, so port delays count from the mean register arrival, with a hold margin of 0.1 ns at both corners. It added 666 hold buffers.

Congestion
----------

Global route uses Metal2 to Metal5 with capacity adjustments of 0.65, 0.5, 0.15 and 0.15. Overflow counts tracks beyond the adjusted capacity.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS after tree (ns)
     - WNS at global route (ns)
     - Hold, fast (ns)
     - Overflow
     - Cells
   * - 1
     - first tree and route
     - +0.499
     - +0.641
     - 0.100
     - 3,440
     - 39,096
   * - 2
     - lookahead level with the upper lane channels
     - +0.535
     - +0.393
     - 0.100
     - 869
     - 39,571
   * - 3
     - residual and correction pins in the upper east channel
     - +0.493
     - +0.803
     - 0.101
     - 444
     - 39,152
   * - 4
     - correction pins in the lower east strip
     - +0.602
     - +0.291
     - 0.100
     - 174
     - 39,288
   * - 5
     - more router rounds (reverted)
     - as run 4
     - as run 4
     - as run 4
     - 174
     - as run 4
   * - 8
     - spine strips beside the kernels held to 40% density
     - +0.629
     - +0.323
     - 0.100
     - 95
     - 39,097

* Run 1: 3,330 of the 3,440 tracks were vertical, in two strips of the spine beside the middle kernels. At that height the kernel columns block Metal2 to Metal4 across their whole width, so the spine is the only way between the upper and lower halves of the core, and the lookahead took 436 of its 654 um. The lookahead moved up, level with the upper lane channels.
* Run 2: the overflow moved to the east edge column, where the residual and correction pins that faced the east kernels could only be reached through the 40 um edge column. Those pins moved into the rows of the upper east lane channel.
* Run 3: the 198 correction nets met the fitter's port B buses at the mouth of that channel. The correction pins moved again, to the lower east lane strip.
* Run 5: more router rounds changed nothing, because the router stops once every edge has free tracks.
* Run 8: a 100 um strip of the spine beside each middle and bottom kernel pair is held to 40% cell density.

The last 95 tracks lie on 78 edges (Metal2 60, Metal3 18, Metal4 11, Metal5 13), worst beside the middle east kernel. The router reports free tracks on every one of those edges; the log line is kept in ``tools/logs/groute-1.txt``.

Timing at global route
----------------------

::

   0.323  46 g_lane[4].operand_charge[7] -> g_lane[4].product_q[25]
   0.351   8 scan_en -> g_lane[2].rounded_q[14] (SCE)

Hold is +0.100 ns at the fast corner and +0.260 ns at the slow corner. ``check-slices`` passes on the databases after the tree and after global route (worst distance 0.00 um).

Pass-through over the kernels
-----------------------------

Of the 83 pass-through bits whose row crosses a kernel, 82 cross it on Metal5 alone and one detours round it. The long-wire inverters that repair adds cannot stand over a kernel, so 44 of the 82 leave their row by more than 10 um (at most 202 um) to reach a buffer in a lane channel or the spine. Guide length is 1.04 to 1.25 times the straight span.

Not run
-------

Detailed routing was not started, so the 95 tracks are not shown to route. Timing rests on estimated and global-route parasitics and on the SRAMs' Liberty views. The pass-through repeaters have no scripted sites. A congestion map from the open global router took 28 minutes and was dropped, so the picture shows the layout only.
