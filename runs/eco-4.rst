eco-4: the link side's reset at a clk_tl edge, on the 3.1 change of the 3.0 layout
====================================================================================

Run eco-4 is ``make eco-layout``, ``make eco-timing`` and the own checks of revision 3.2, run by ``make signoff`` in this checkout's build folder with the code of commit b6292e7, on the routed database of release 3.0 (final DEF sha256 ``778de56ab0ad50d9...``, the same layout as runs signoff-11 and signoff-12). The ECO stage first runs 3.1's script, which gave 3.1's change as in run eco-3, and then ``flow/eco_link_reset.tcl`` on its result, which made the change that ``doc/plan.rst`` (Revision 3.2) plans. The stock flow's final report and GDS merge ran after both. The two scripts take about 30 seconds together. The router ran every step, so no open tool stood in. The clean ``make signoff`` of commit 1e291bf built the same ECO layout byte for byte (final DEF sha256 ``435766f7784580c7...``, run signoff-13).

Why
---

Every ``tl_`` port is timed by ``clk_tl``, and the host samples ``tl_in_ready`` and ``tl_out_valid`` at its rising edges. In 3.0 and 3.1 a core reset alone cleared the link side through its synchronizer's asynchronous clear, so both ports fell within 0.4 ns of ``rst_core_n`` at any point of the host's cycle. No check saw it: the constraints bound ``rst_core_n`` only into its synchronizers, and timing leaves the clear arcs out. The link blocks' reset test, written for this change, drops the pin at 159 offsets across the ``clk_tl`` period in mid-traffic and fails on 3.1's RTL at every one of them::

   ERROR 517.940 ns, offset 0.100 ns, no word, response held: tl_in_ready 0, tl_out_valid 1 or tl_out_data 1f1a215f changed 0.100 ns after a clk_tl edge
   link reset: 0 passed, 2 failed

What it changed
---------------

::

   ECO: rst_tl_n reaches _25162_ through input2745 on net2745, which joins it with rst_core_n on _00615_
   ECO: rst_tl_n branches at spare_spine_04_buf, 197.0 um from input2745, and is repeated at spare_spine_38_buf, 703.9 um on
   ECO: u_link_in stage2/D from spare_spine_38_mux2, 84.6 um away
   ECO: u_link_out stage2/D from spare_spine_40_mux2, 125.8 um away
   ECO: 18 pin changes, 15 nets rerouted, 6 spare and tie cells used

Each side's stage 1 now samples the joined reset (``_00615_``, or ``net2969`` at link-out), stage 2 samples a spare mux that ANDs stage 1 with it, and both stages clear from the new ``rst_tl_n`` branch ``eco_rst_tl_n``. With 3.1's 36 cells, the revision connects 42 spare and tie cells, and none is added, removed, moved or resized. ``build/eco32/layout/revision32/`` holds the pin changes, the synchronizer edits with their distances (``eco_synchronizers.tsv``) and the connection table, which the revision's floorplan check holds to::

   Floorplan: 520 spare and tie cells, 825 inputs tied, 42 cells connected by the ECO
   Floorplan: every check passed

.. image:: eco-4.png

The ECO layout with revision 3.2's 6 spare and tie cells and the link side's four synchronizer flops in yellow, and its new nets in green: the ``rst_tl_n`` branch from the south edge to the link-in synchronizer and on to link-out, and the two muxes' outputs (``make eco-picture``). The other wires are hidden.

Routing
-------

Incremental global routing of the 15 nets ended without overflow, detailed routing with no violation, and the antenna check found none. Wire length went from 3,194,874 to 3,196,531 um (+1,657 um) and vias from 293,895 to 293,925. Against 3.1's GDS of the same build, only Metal1 to Metal5 and Via1 to Via4 differ (27, 196, 189, 106 and 45 shapes on Metal1 to Metal5, 27, 69, 32 and 26 on Via1 to Via4). Against 3.0's, Metal1 to Metal5 and Via1 to Via4 differ, every base layer, TopVia1 and TopMetal1 are unchanged, and so are the LEF abstract and the pin table of the hand-off (0 lines differ, ``make eco-compare``).

Timing
------

The project's own timing at both grades gives func mode's worst setup and hold as in 3.1 (+0.940 and +0.334 ns of setup at 137.5 and 150 MHz at the slow corner, +0.278 and +0.088 ns of hold at the slow and fast corners). In shift mode hold is unchanged and the worst setup, ``rst_core_n`` to ``tl_in_ready`` through the bypass, goes from +18.477 to +18.364 ns at the slow corner. Lines of the new paths (``build/eco32/timing/link_clears_*.log``)::

   Link clears: slow tl_in_ready max slack +4.785 ns from u_link_in.u_tl_reset_sync.stage2$_DFF_PN0_/Q
   Link clears: slow tl_out_valid max slack +5.921 ns from u_link_out.u_tl_reset_sync.stage2$_DFF_PN0_/Q
   Link clears: fast tl_out_valid min slack +0.475 ns from u_link_out.u_tl_reset_sync.stage2$_DFF_PN0_/Q
   Link clears: slow u_link_in rst_core_n falls to stage 2 in 1.939 ns, setup 0.372 ns, clock at 1.120 ns, window 1.191 ns
   Link clears: slow u_link_out rst_core_n falls to stage 2 in 2.671 ns, setup 0.379 ns, clock at 1.115 ns, window 1.935 ns
   Link clears: slow rst_core_n to the synchronizers, slack +1.181 ns at u_link_out.u_tl_reset_sync.stage2$_DFF_PN0_/D   (150 MHz)
   Link clears: slow rst_tl_n to the synchronizers, slack +13.267 ns at u_link_out.u_tl_reset_sync.stage1$_DFF_PN0_/RESET_B

The transitions of the nets that the change touches stay below 1.1 ns at the slow corner against the Liberty limit of 2.5 ns: 0.34 and 0.32 ns on the new branch, 1.08 ns on the joined net at link-in (0.94 ns in 3.1) and 0.71 ns at link-out (0.67 ns).

Function
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-link-reset``: the link blocks' reset test on the patched RTL, ``clk_core`` at 7.2727 and 6.6667 ns, 159 swept offsets and 200 random core resets each
     - 836 core resets, 0 errors in both; 399 words and 410 responses taken at the sampling edge in the first
   * - its fault target: the same test on 3.1's RTL, and the link FIFO test on 3.1's RTL
     - 0 of 2 and 0 of 8 passed, as they must
   * - ``make eco-check-fifo``: the link FIFO test brought to the mended blocks (``eco/tests_link_reset.patch``)
     - 15 of 15 runs passed, in the simulator and Verilator
   * - ``make eco-equiv``: the ECO netlist against the patched RTL, ``scan_en`` low, both resets free
     - equivalent
   * - ``make eco-equiv-base``: the ECO netlist against 3.0's, ``scan_en`` and ``test_mode`` low, both resets high
     - equivalent; its fault target (a NAND turned into a NOR) ends with no answer
   * - ``make check-scan-eco``, ``make eco-check-capture``, ``make eco-check-reset-x``
     - 8 chains and 15 enables passed; 87 patterns, 401,244 bits, 0 mismatches; the four-state reset test passed
   * - 3.0's exception check on the ECO layout
     - passed in both modes, after the proofs named the synchronizers' data pins (review row N2)

Before the link FIFO test's core-reset deadline moved to edge F + 2, the patched test failed 9 of 15 runs on the mended blocks, each with a flushed word popped, or ``word_valid`` or ``response_full`` high, at edge F + 2 after a core reset alone. In 3.0 and 3.1 the core sides' hold followed the link side's reset, which fell at once. In 3.2 it follows the link side's reset from its sampling edge, so the core sides close with their own reset at F + 2, where the interface puts the core's entry into reset, and that reset clears the popped word and the flag.

What failed or was not checked
------------------------------

* The bench's rule that both ports are low at every ``clk_tl`` edge from 16 ns after the fall holds in the layout only from 17.94 ns at the slow corner, since a fall less than 1.94 ns before an edge is taken one edge later. No timed simulation was run, and the bench's zero-delay runs pass.
* A word taken at the sampling edge can find the core already in reset, and is lost with the flush (review row N1).
* Stage 2 samples the pins alone on assertion and drives the link side's clears; no MTBF figure was made (review row N5).
* With both resets held, the base proof settles no difference, so its fault target passes on no answer (review row N6).
* The ECO stage's checks for overflow, router violations and antennas were not seen to fail on a bad input.
* The link blocks' reset test runs in the simulator only, on two seeds, with ``rst_tl_n`` high throughout.
