handoff-notes-1: clock insertion, supply and current tables for the chip
=========================================================================

The chip needs three things that the hand-off views did not give: the clock insertion delay of each clock at each corner, so that it can balance its tree, the current of each supply, and the layout of the TopMetal1 supply pins. ``make handoff`` now writes them as tables beside the views, and ``make handoff-doc`` copies them into the integration notes.

What was run
------------

All runs are on the final database of the signed-off layout (the flow's inputs are those of commit 84a8d15, run signoff-2). The constraints sessions of the hand-off gave the same twelve worst-slack figures as handoff-1, to the picosecond, and the power check the same 61.51 mW as signoff-2.

* ``signoff run signoff/blff.toml --only power,ir -j 2`` at commit 7348101, to see the figures and files that the tables read. It passed, power in 218 s and ir in 366 s.
* ``make handoff HANDOFF_JOBS=2 HANDOFF_SESSIONS=2`` at commit ede40eb. The flow's content stamps matched, so only the hand-off ran. The hand-off views in the build had been written from an earlier final database and were all written again. It ended with status 0 after 725 s, of which the power and drop run took 614 s.
* ``make handoff HANDOFF_JOBS=2 HANDOFF_SESSIONS=2`` at commit 30d3286, after the clock insertion script gained its parasitics check and the power run its own stamp. Only the power run and the tables ran, and they gave the same figures, in 304 s. A second ``make handoff`` then had nothing to do.
* ``make handoff HANDOFF_JOBS=2 HANDOFF_SESSIONS=2`` at commit 00829a0, after the power table joined the generated ones, with the table script touched so that the tables ran again. The same run at commit b1d3c46, after a comment change in the clock insertion script, gave the same figures, and ``make handoff-doc`` then copied the four tables into the integration notes.
* ``signoff run signoff/blff.toml --only clocks -j 2``, to compare the table with sign-off's clock figures. It passed 16 of 16 items in 608 s.
* The clock insertion script by hand at the slow and fast corners, with the flat functional constraints of the hand-off less their derates, so with the block's own driving cell on each clock pin.

::

   Insertion clk_core slow_1p08V_125C  registers  4293 pins, min  1.690, mean  1.757, max  1.851 ns
   Insertion clk_core slow_1p08V_125C  srams        15 pins, min  0.664, mean  0.721, max  0.813 ns
   Insertion clk_tl   slow_1p08V_125C  registers   317 pins, min  1.202, mean  1.218, max  1.234 ns
   Supply current VDD, 1.20, 51.26, 32.46, 18.80, 44, 0.660, 1.165, 2.056, 2.05, 0.171
   Supply current VSS, 1.20, 51.26, 32.46, 18.80, 43, 0.790, 1.192, 2.602, 1.94, 0.162

Findings
--------

* The SRAMs see ``clk_core`` 1.04 ns before the mean register at the slow corner, against the plan's target of 1.0 ns. The offset shrinks to 0.65 ns at the typical corner and 0.43 ns at the fast one, as the whole tree does.
* ``VDD`` has 44 pin stripes, not 43. One short stripe at x = 19.7 um, in two pieces, stands 40.78 um from the next one. The first version of the pin script expected one pitch per net and stopped on it. It now reports runs of stripes at the common pitch and lists a stripe off the pitch in a row of its own.
* The stripe currents, summed over the vias from Metal5 into each stripe in the drop analysis, come to 51.26 mA on each net, which is the workload power over 1.2 V. The vias from Metal3 to Metal4 carry 32.46 mA, the current of the standard cells alone, which agrees with the power check's 22.56 mW for the SRAMs.
* The first version of the clock insertion script compared the SRAM names of the database, which escape the brackets of ``g_lane[0]``, with those of the timing graph, and reported every kernel as unclocked. It now takes both from the timing graph.
* A first session read the SPEF of the earlier layout. It gave 1,965 nets without parasitics and only warnings. The script now fails on any clock net that has no parasitics.

The table leaves out the driving cell that the block's constraints put on each clock pin, as the timing models do. With that driver the session gives exactly sign-off's mean arrivals, so the table and sign-off read the same tree.

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Table, mean (ns)
     - With the block's driver (ns)
     - Sign-off's mean arrival (ns)
   * - ``clk_core``, slow
     - 1.757
     - 1.869
     - 1.869
   * - ``clk_tl``, slow
     - 1.218
     - 1.347
     - 1.347
   * - ``clk_core``, typical
     - 1.129
     - not run
     - 1.191
   * - ``clk_tl``, typical
     - 0.773
     - not run
     - 0.847
   * - ``clk_core``, fast
     - 0.778
     - 0.811
     - 0.811
   * - ``clk_tl``, fast
     - 0.519
     - 0.561
     - 0.561

The minimum and maximum agree too. At the slow corner the session gives 1.802 and 1.963 ns for ``clk_core``, and sign-off names a register at each of those arrivals in its port skew items.

Faults
------

Each check in the new scripts was seen to fail on a bad input.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - the pin table without the short ``VDD`` stripe
     - ``via at 19.7000, 317.5200 of VDD lies under no pin stripe``, exit 1
   * - a report with the power raised by 5%
     - ``VDD stripes carry 51.26 mA, the power check gives 53.82 mA``, exit 1
   * - a database with the lane 0 kernel's ``A_CLK`` disconnected
     - ``no arrival at g_lane[0].u_lane.u_kernel.u_macro/A_CLK``, exit 1
   * - the typical SPEF without the 1,202 clock tree nets
     - ``the clock net driven by clkbuf_0__00502_/Y has no parasitics``, exit 1

Not run
-------

* No power figure exists at the slow or fast corner, since sign-off's power check runs the typical corner only.
* The current per stripe comes from a static analysis with every stripe fed along its whole length. Dynamic drop and current density are not checked.
* The reset and test sequences in the integration notes are checked against the RTL and the existing simulations. No simulation covers capture, entering test mode from functional operation, or leaving it.
* No chip-level tree or top has read the insertion table.
* The comparison with the block's own clock driver was not run at the typical corner.
