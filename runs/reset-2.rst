reset-2: the core reset's clear paths to registers and outputs, classified
==========================================================================

The core enters reset at edge F + 2, when the third stage of ``u_core_reset`` falls. Its output passes the test mux and a buffer tree to 3,993 asynchronous clears, and each cleared register's output then moves within the cycle. The link FIFOs have synchronizers of their own, whose link-side stages are cleared directly by the pins. Sign-off's timing leaves the clear arcs out. With ``sta_preset_clear_arcs_enabled`` set, the timer follows each clear on through the register to the next register, output or macro pin, and many of those paths miss setup at edge F + 3. Run reset-1 timed the macro pins and counted the rest. This run puts every failing endpoint of release 1.1 in a class, each with the rule of the interface specification that makes it harmless, and lists the endpoints that no rule covers.

The check
---------

``scripts/reset_endpoint_classes.tcl`` runs in the place-and-route tool, one mode and corner a session. It loads the final layout with the hand-off copy of sign-off's parasitics and the mode's constraints, as ``scripts/check_reset_paths.tcl`` does, sets the clear arcs on and takes the worst path of every endpoint with negative setup slack. For each path it finds the last clear pin and walks that clear's net back through buffers, inverters and the test mux (whose select the mode holds) to the synchronizer that drives the tree. A tree that hangs from anything but one of the five known synchronizer outputs stops the check. Each endpoint is then judged by query:

* a register by its own clear, traced the same way, and by when that clear lands;
* an output port by the valid that qualifies it in the port tables of the interface specification, whether the register driving that valid is cleared by the same tree, and the valid's own slack;
* a macro pin by its port's memory enable, as in run reset-1.

It writes one TSV row per endpoint (endpoint, slack, startpoint, class, rule with the measured margin) and a count by class. It exits non-zero when an endpoint falls in ``others`` and is not listed in ``tests/cases/reset_others.tsv``, when the list has a line that it cannot read, when no path through a clear is timed at all, and when a file is missing. ``make reset-classes`` runs it at ``func`` slow on 1.0 and 1.1, and ``make reset-classes-fault`` runs 1.1 with an empty list and must see it fail. Both run in seconds.

Counts
------

Reset-1 counted 1,431 endpoints in a session whose output budgets were referred to the ideal clock edge. An OpenSTA session on the same files without ``::clock_tree_built`` gives exactly that count and split. The ideal reference charges the whole clock insertion (about 1.9 ns) to every output path, so all 455 core outputs failed there, most of them valids that meet in sign-off's own session. The check refers the budgets to the mean clock arrival, as sign-off and ``check_reset_paths.tcl`` do (``::clock_tree_built`` set before the constraints are read). A scratch copy of the script with the ideal reference reproduced the earlier count to one endpoint.

.. list-table::
   :header-rows: 1

   * - Session at ``func`` slow, clear arcs on
     - Endpoints
     - Registers
     - Outputs
     - Macro pins
     - In a class
     - Others
   * - 1.1, budgets at the ideal edge (reset-1's count, OpenSTA)
     - 1,431
     - 941
     - 489
     - 1
     - not classed
     - not classed
   * - 1.1, budgets at the ideal edge (this script, scratch copy)
     - 1,430
     - 940
     - 489
     - 1
     - 943
     - 487 (all 455 core outputs, 32 ``tl_out_data``)
   * - 1.1, budgets at the mean clock arrival
     - 1,116
     - 969
     - 146
     - 1
     - 1,017
     - 99
   * - 1.0, budgets at the mean clock arrival
     - 1,147
     - 961
     - 185
     - 1
     - 1,003
     - 144

OpenSTA counts 1,107 on the same 1.1 files with the budgets at the mean arrival. The rest of this record uses the mean-arrival sessions.

Classes
-------

.. list-table::
   :header-rows: 1

   * - Class
     - 1.1
     - 1.0
     - Worst slack (1.1)
     - Rule, and where the specification gives it
     - Margin of the rule (1.1)
   * - ``same_reset``
     - 965
     - 957
     - -3.741 ns (lane 4 ``product_q[25]``)
     - The register is cleared by the same tree, so it is held in reset while the late event arrives (Interface specification, Core reset: in reset from F + 2 until R + 2)
     - own clear lands 2.764 ns or more before F + 3 (930 registers), or 0.195 ns or more before the first event at D (35 link-side registers)
   * - ``sibling_reset``
     - 4
     - 4
     - -0.906 ns
     - Cleared by the input FIFO's own synchronizer of ``rst_core_n``, and a word in flight may be lost (Interface specification, Core reset and Link reset)
     - own clear lands 5.882 ns before the edge after its own launch
   * - ``no_reset_free``
     - 0
     - 0
     - none
     - A register without reset whose value after reset is free (Interface specification, Timing link, for the FIFO words)
     - none fails
   * - ``valid_low``
     - 45
     - 39
     - -0.329 ns (``cor_out_data[162]``)
     - ``cor_out_valid[c]`` is cleared by the same tree and is low at F + 3, and the data is zero after a core reset with no edge fixed for it (Interface specification, Core reset and Corrections)
     - valid slack +0.297 ns (cavity 3, 23 bits), +0.007 ns (cavity 4, 16 bits), +0.278 ns (cavity 5, 6 bits)
   * - ``link_handshake``
     - 2
     - 2
     - -6.689 ns (``tl_in_ready``)
     - ``tl_in_ready`` and ``tl_out_valid`` fall within one ``clk_tl`` cycle of ``rst_core_n`` (Interface specification, Core reset)
     - 3.950 and 3.675 ns after the pin, against 16 ns
   * - ``macro_enable``
     - 1
     - 1
     - -0.215 ns (lane 4 ``B_WEN``)
     - The pin's window applies only while ``B_MEN`` is high (the macro's Liberty and its Verilog model, run reset-1)
     - ``B_MEN`` low in time with +1.659 ns
   * - ``others``
     - 99
     - 144
     - -6.485 ns (``tl_out_data[19]``)
     - none, listed below
     -

Registers cleared by the same reset
-----------------------------------

A register E of this class has its clear on the tree that launched the late event at its D pin. The class holds when all of the following hold, and the script checks each one:

* E's clear traces back, through buffers, an even number of inverters and the test mux, to the same synchronizer output as the start register's clear, or to the start register's own output where that register is a synchronizer stage.
* For the core reset, which enters on a clock edge, E's own clear (latest arrival, falling) lands before the earliest arrival of edge F + 3 at E's clock pin. E is then in reset at the edge that the failing check names and at every edge up to R + 2, so the late value is never captured.
* For the link side, whose synchronizers enter asynchronously when a pin falls, no clock edge is safe. E's own clear must land before the earliest event that the synchronizer's fall causes at D, both measured from the synchronizer's flop on paths that it launches (late for the clear, early for D).
* At the release, the clears rise together at R + 2. The clear arc of ``sg13g2_sdfrbpq_1`` (``timing_type : clear``) has a falling output only, so the release launches nothing through these arcs, and every late event has settled within two cycles of F + 2, long before R + 2 (the reset lasts at least 128 ns, 17 core edges). Recovery and removal of each clear at R + 2 are timed by sign-off.

The 930 core registers are every lane's product, accumulator, rounding and saturation registers with some of its sweep and port B registers, and registers of the fitter, the control, the lookahead, the pass-through stage 2, the east I/O's residual and the 1.1 flag flop (``spare_spine_28_flop``). The 35 link-side registers are ``u_link_out.tl_out_data[31:0]`` and ``u_link_out.u_fifo.read_gray[2:0]``, launched from ``rst_core_n`` through ``u_link_out.u_tl_reset_sync``.

The four ``sibling_reset`` registers, ``u_link_in.u_fifo.read_gray[3:0]``, sit on the core side of the input FIFO and are cleared by ``u_link_in.u_core_reset_sync``. That synchronizer samples ``rst_core_n`` (with ``rst_tl_n``) on ``clk_core`` like ``u_core_reset``, but its first stage can resolve a falling pin one edge apart, so the pointer may take the late pop at F + 3. Its own clear then lands within that cycle. In the cycle between, the pointer reaches only the decoder, in reset since F + 2, and the FIFO's link side, in reset since the pin fell. These two readers were taken from the RTL (``blff_async_fifo``), not checked by query.

Registers without reset
-----------------------

No register without reset misses setup on either layout, so the second question has no member. The design has 521 such registers: the 512 storage words of the two link FIFOs and the nine stages of the three ``clk_core`` synchronizers. With the clear arcs on, the output FIFO's words keep +2.513 ns at their D pins, and no clear reaches the input FIFO's words, which are written on ``clk_tl`` from the port. The interface specification leaves the FIFO words free, because they are read only through a select that the synchronized write pointer qualifies and the flush leaves the FIFO empty. The script keeps that rule by name, so a storage word that fails on a later layout is classed and any other register without reset goes to ``others``.

Others
------

Three groups on 1.1 and four on 1.0 have no rule that makes them harmless, and each needs a fix in 2.0. ``tests/cases/reset_others.tsv`` lists every one of them by name, the union of both layouts (144 names).

``pt_out_valid`` reaches the receiver late at F + 3, where the Core reset section says it is low. It misses by 0.120 ns on 1.1 and 0.179 ns on 1.0::

   2.294 v u_core_reset.stage3$_DFF_P_/Q (sg13g2_sdfrbpq_1)
   2.581 v _26062_/X (sg13g2_mux2_2)
   ...     14 buffers of the tree
   5.588 v fanout_0_511_959/X (sg13g2_buf_1)
   5.915 v u_passthru.stage2_valid$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
   6.173 v pt_out_valid (out)
   6.053   data required time (2.900 ns output delay)
  -0.120   slack (VIOLATED)

``pt_out_data`` bits whose clear also arrives late are qualified by that valid, so they are harmless only once it meets. On 1.1 they are bits 144 to 149, 190 to 216 and 223 to 255 (66). On 1.0 they are bits 104, 108, 111, 112, 115, 116, 121, 123 to 127, 129, 130, 132 to 141, 144 to 149, 156, 190 to 216, 219, 220 and 223 to 255 (93).

``cor_out_valid[4]`` misses by 0.052 ns on 1.0, and with it ``cor_out_data`` bits 129 to 131, 133, 135, 138, 144, 145, 147 to 150 and 155 to 159 (17). On 1.1 the valid meets by 7 ps, so these bits count as ``valid_low`` there on a margin that a later layout can lose.

``tl_out_data[31:0]`` is cleared asynchronously by ``u_link_out.u_tl_reset_sync``, the same synchronizer that clears ``tl_out_valid``. Measured from that synchronizer's flop at ``func`` slow, the data bits change 1.286 to 1.604 ns after it and the valid falls 1.381 to 1.532 ns after it. A host edge in between can take a word with the valid still high and some of its bits cleared. The Link reset section allows a word in flight to be lost, not to be taken corrupted, so no rule covers this, and no margin in the layout can, because the two edges are asynchronous to the host's clock.

The fixes for 2.0:

* ``pt_out_valid`` and ``cor_out_valid[4]`` get their clears in time from the designed tree below. The qualified data bits then join ``valid_low``.
* ``u_link_out.tl_out_data`` loses its clear in the RTL. Its value while ``tl_out_valid`` is low is free, and the word then holds still while the valid falls.

Pass and fail
-------------

On the layouts as they stand the check passes, and it fails on each of four bad inputs (1.1, ``func`` slow, log lines as printed)::

   make reset-classes
   func slow: 1116 endpoints miss setup with the clear arcs timed, 0 in others not listed
   func slow: 1147 endpoints miss setup with the clear arcs timed, 0 in others not listed   (1.0)

   make reset-classes-fault   (empty list, exit 1 as required)
   Error: reset_endpoint_classes.tcl, 323 99 endpoints fall in no class of the specification

   BLFF_SPEF naming a missing file
   Error: reset_endpoint_classes.tcl, 11 no parasitics at build/eco/handoff/blff_slow_missing.spef

   a scratch copy of the 1.1 database with u_core_reset.stage3 renamed to u_core_reset_moved.stage3
   Error: reset_endpoint_classes.tcl, 299 reset tree of g_lane[4].u_lane.operand_charge[9]$_DFF_PP0_/RESET_B hangs from u_core_reset_moved.stage3$_DFF_P_/Q, which is no reset synchronizer

   a list line without a tab
   Error: reset_endpoint_classes.tcl, 32 .../bad_list.tsv line 1: expected an endpoint and a reason, got 'pt_out_valid late'

At ``func`` fast on 1.1, 34 endpoints fail: the two handshakes and the 32 ``tl_out_data`` bits, whose bound subtracts the host's 8.0 ns budget from one core period at every corner. In ``shift`` mode nothing fails at either corner.

A designed reset tree for 2.0
-----------------------------

The tree today hangs from ``u_core_reset.stage3`` at (983, 251) um, beside the south edge. Through the test mux and 1,150 buffers (1,125 ``sg13g2_buf_1`` and 25 ``sg13g2_buf_2``), up to 17 deep, it reaches 3,993 clears. The flow builds it as a tree of ``sg13g2_buf_8`` in groups of eight (``flow/fanout_trees.tcl``), but releases it to repair after global placement (``flow/release_trees.tcl``), and repair resized it to the smallest buffer and restrung it into chains along the die. ``scripts/reset_tree_survey.tcl`` (``make reset-tree-survey``) gives the sinks by unit and place on 1.1:

.. list-table::
   :header-rows: 1

   * - Unit
     - Clears
     - x (um)
     - y (um)
     - Depth
     - Latest clear, slow (ns)
     - Earliest clear, fast (ns)
   * - lanes 0, 1, 2 (west column)
     - 337 each, 1,011
     - 69 to 1,054
     - 210 to 951
     - 17
     - 6.412
     - 1.277
   * - lanes 3, 4, 5 (east column)
     - 337 each, 1,011
     - 1,118 to 2,162
     - 161 to 951
     - 17
     - 6.865
     - 1.336
   * - control, sequencer, fitter, lookahead, history, flag flop (spine)
     - 324, 51, 330, 22, 103, 1, total 831
     - 858 to 1,534
     - 164 to 905
     - 16
     - 6.382
     - 1.241
   * - east I/O
     - 626
     - 874 to 2,166
     - 157 to 947
     - 16
     - 6.040
     - 1.241
   * - pass-through stage 1 (west column)
     - 257
     - 18
     - 70 to 1,038
     - 16
     - 5.926
     - 1.799
   * - pass-through stage 2 (east column)
     - 257
     - 2,182
     - 70 to 1,038
     - 13
     - 5.608
     - 1.811

The sinks' centroids lie 370 um (spine), 790 um (west lanes), 1,000 um (east I/O), 1,090 um (east lanes), 1,270 um (pass-through west) and 1,500 um (pass-through east) from the root, counted along x and y. The pass-through columns add 970 um along y.

The same survey gives the window that the macros leave for the clear at the 371 registers that drive their pins (53 for each kernel, 38 for the history and 15 for the lookahead). It is judged without the enable condition, pin by pin, as the latest clear arrival that setup allows and the earliest that hold allows:

.. list-table::
   :header-rows: 1

   * - Macro
     - Setup slack, slow (worst pin)
     - Latest clear, slow
     - Earliest clear, slow
     - Hold slack, fast (worst pin)
     - Earliest clear, fast
     - Latest clear, fast
   * - kernel 0
     - +0.946 (``B_WEN``)
     - 6.224
     - 1.275
     - +1.109 (``B_DIN[30]``)
     - 0.577
     - 6.786
   * - kernel 1
     - +1.482 (``B_MEN``)
     - 6.401
     - 1.450
     - +0.940 (``B_DIN[30]``)
     - 0.645
     - 6.856
   * - kernel 2
     - +0.292 (``B_ADDR[4]``)
     - 6.147
     - 1.425
     - +0.755 (``B_DIN[27]``)
     - 0.658
     - 6.792
   * - kernel 3
     - +1.366 (``B_MEN``)
     - 6.149
     - 1.258
     - +0.974 (``B_DIN[3]``)
     - 0.586
     - 6.779
   * - kernel 4
     - -0.215 (``B_WEN``)
     - 5.998
     - 1.437
     - +0.842 (``B_DIN[0]``)
     - 0.646
     - 6.719
   * - kernel 5
     - +0.191 (``B_ADDR[7]``)
     - 6.092
     - 1.323
     - +0.931 (``B_DIN[1]``)
     - 0.626
     - 6.770
   * - history
     - +3.420 (``A_MEN``)
     - 6.994
     - 1.329
     - +0.759 (``B_DIN[17]``)
     - 0.588
     - 7.019
   * - lookahead
     - +2.425 (``A_WEN``)
     - 6.236
     - 1.143
     - +1.009 (``A_ADDR[7]``)
     - 0.516
     - 6.788

Times are from the ideal clock edge at F + 2. The root's output falls at 2.294 ns late and 2.075 ns early at the slow corner, and at 0.992 and 0.898 ns at the fast corner. So:

* Setup at the slow corner binds. Every macro-driving clear must land by 5.998 ns, which leaves the tree, mux included, 3.70 ns from the root. Today it takes 4.57 ns to lane 4 (6.863 ns).
* Hold is met by the root alone. The latest of the earliest limits is 1.450 ns at slow and 0.658 ns at fast, 0.63 and 0.24 ns below the root's own early output, so no tree can be too fast.
* Setup at the fast corner leaves 5.7 ns of tree.
* In ``shift`` mode the tree is driven from ``rst_core_n`` through the test mux, bounded by the 40 ns period and exempt from hold (reset-1 on 1.1: +23.522 ns at slow, +28.738 ns at fast). A shorter tree only adds margin.
* The others add two limits: the clear of ``u_passthru.stage2_valid`` by 5.47 ns (today 5.59), and that of the east I/O's ``cor_out_valid[4]`` no later than today.

We propose a tree with 2.5 ns from the root to every clear at ``func`` slow, which keeps 1.2 ns of the 3.70 ns for routing and later changes:

* One ``sg13g2_buf_16`` at the test mux, feeding six trunks to hubs at the centroids of the groups above (spine, west lanes, east lanes, east I/O and the two pass-through columns), with a repeater about every 400 um.
* Below each hub, the clears are split by median cuts along the longer side, as ``fanout_trees.tcl`` does. Each leaf of at most 16 clears gets an ``sg13g2_buf_4`` at its centre, and each group of eight leaves an ``sg13g2_buf_8``. That is about 250 leaves and 32 buffers above them.
* The 371 macro-driving registers form leaves of their own, one group per macro, so that a check can name their arrival.
* The tree is placed and sized by script after the clock tree, fixed, and kept out of repair through routing, instead of being released as today.
* The flow times the clear arcs after the clock tree and after routing (``check_reset_paths.tcl`` and this check), so a window miss shows before sign-off.

As an estimate, the clock tree of the same layout reaches 4,294 registers across the die from the south edge in 1.72 to 1.87 ns at slow and 0.76 to 0.88 ns at fast (the 1.1 hand-off's clock insertion table). A reset tree of that shape behind the mux (0.29 ns) would put the clears near 4.5 ns at slow, 1.5 ns inside the 5.998 ns limit, and near 1.8 ns at fast, well above the 0.658 ns hold limit. That would clear lane 4's ``B_WEN`` without its enable condition, ``pt_out_valid`` and ``cor_out_valid[4]``. This estimate rests on the clock tree, not on a trial tree.

If 2.0 also takes the clears off the 512 pass-through data flops, whose value the specification leaves free while ``pt_out_valid`` is low, the two 1 mm columns shrink to their valid flops and 512 sinks leave the tree. That is an RTL change and needs its own review.

What was not checked
--------------------

* Only ``func`` slow was classed on both layouts. ``func`` fast and ``shift`` at both corners ran once on 1.1 with an empty list, as counted above.
* The link-side margins compare a rising clear path (the late path through the clear) with early paths from the synchronizer's flop, because the place-and-route tool finds no early path from ``rst_core_n`` under its hold false path.
* The two readers of the input FIFO's pointer in the ``sibling_reset`` case come from the RTL, not from a query.
* The class rules are judged at the edges that the failing checks name. No simulation of a core reset with the arcs timed was run.
* The proposed tree was not built, even on a scratch copy. Its figures are estimates from the clock tree, and the flow was not changed.
* Hold with the clear arcs on was timed only at the macro pins (reset-1 and the survey), not at registers and outputs.
