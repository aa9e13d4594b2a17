route-2: each corner's parasitics after routing
================================================

On the signed-off layout of groute-3 the flow's own report after detailed routing read setup +1.483 ns and hold -0.061 ns at the slow corner, where sign-off reads +0.495 ns and +0.308 ns (signoff-2). The reports after routing now extract the wires as sign-off does and give each corner its own parasitics, and ``make finish`` times both modes at the slow and fast corners. Repair is unchanged, and so is the layout: the final DEF is byte for byte the one of signoff-2 (sha256 e1270211...). All runs here used 4 threads on the working build of that layout.

Cause
-----

We repeated the old reports step by step on the routed database, and read sign-off's own SPEF files into the same sessions. Four things differed from sign-off:

* The report after detailed routing ran the extraction, but the layout tool hands the timer nothing until the result is written and read back as SPEF (``tools/README.rst``). That report timed pin loads alone, so it showed the lane 5 accumulate loop at +1.483 ns and hold misses of -0.061 ns into lane 5's kernel write data at the slow corner and -0.025 ns at ``cor_out_valid[0]`` at the fast one.
* The stock final report reads its one extraction for both corners, so the slow corner saw nominal capacitance instead of 1.12 times it, and the fast corner instead of 0.88 times it.
* The platform's RC script gives Via1 to TopVia2 a tenth of the technology LEF's cut resistance (2 ohms a cut for 20), and the routed database keeps that value. The flow's extraction took it, and the resistance summed over all nets came to a quarter of sign-off's.
* The flow times its own constraints (``scan_en`` and ``test_mode`` free) with both corners in one session. Sign-off times each mode with one corner loaded, and the port delays count from the register nearest the mean clock arrival of that corner.

Fix
---

* ``flow/corner_parasitics.tcl`` sets each cut layer back to the LEF's resistance, extracts once with the kit's rules, writes the nominal SPEF and one copy per corner whose capacitance unit is scaled by ``BLFF_CORNER_CAP_SCALE`` (``slow 1.12 fast 0.88``, in ``flow/config_finish.mk``), and reads each copy with ``read_spef -corner``. The report after detailed routing (``droute_report.tcl``) and the final report (``final_report.tcl``, ``POST_FINAL_REPORT_TCL``) use it. The stock metrics of the final report are skipped there (``SKIP_REPORT_METRICS``) and written by the hook, on the parasitics of each corner.
* ``flow/mode_timing.tcl`` loads the final database with one corner's Liberty and parasitics and one mode's constraints, and prints worst setup and hold, in all and by endpoint kind (register and macro pins, outputs, asynchronous pins). ``make finish`` runs it for func and shift at the slow and fast corners, four sessions side by side, and writes ``6_final_<mode>_<corner>.timing.rpt``. It prints figures only and judges nothing.
* Both new hook files stand in ``FINISH_FILES``, so an edit reruns routing and the final stage, and ``mode_timing.tcl`` reruns the timing sessions alone. ``make finish`` with these changes reran only those two stages, and the final DEF, GDS and netlist came out the same.

We also tried the same scaling on the wire estimates of global route, with ``set_layer_rc -corner`` and ``set_wire_rc -corner`` applied from the platform's values. Once the corners differ, the layout tool prices wires with another estimate model for every corner, 23% higher on a sampled net even at an unscaled corner. On the global-route database the slow corner's setup estimate fell from +0.823 ns to -0.051 ns, where the extraction after routing reads +0.423 ns, so repair would have worked against figures further from sign-off's than now. Global route keeps the nominal values, with the 0.4 ns setup margin and the 0.1 ns hold margin of the repair after the tree (``tools/README.rst``, ``tools/logs/route-2.txt``).

Figures
-------

Sign-off is ``signoff run signoff/blff.toml --only parasitics,slack -j 4`` on the final DEF, before the change (``build/signoff-flowrc2-before``) and after it (``build/signoff-flowrc2``), with the same figures. Its setup and hold are the items of the same name, which end at register and macro pins. The flow's figures are those of ``mode_timing.tcl`` at the same endpoints. Before the change the flow had no timing per mode, so the "before" column is ``mode_timing.tcl`` on a nominal extraction made as the stock final report made it, with the lowered cut resistance, read for both corners.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - Sign-off (ns)
     - Flow before (ns)
     - Flow after (ns)
     - After minus sign-off (ps)
   * - func
     - slow
     - setup
     - +0.495
     - +0.654
     - +0.423
     - -72
   * - func
     - slow
     - hold
     - +0.308
     - +0.295
     - +0.308
     - 0
   * - func
     - fast
     - setup
     - +3.312
     - +3.280
     - +3.311
     - -1
   * - func
     - fast
     - hold
     - +0.079
     - +0.085
     - +0.079
     - 0
   * - shift
     - slow
     - setup
     - +23.144
     - +23.545
     - +23.098
     - -46
   * - shift
     - slow
     - hold
     - +0.276
     - +0.277
     - +0.280
     - +4
   * - shift
     - fast
     - setup
     - +28.545
     - +28.488
     - +28.532
     - -13
   * - shift
     - fast
     - hold
     - +0.067
     - +0.078
     - +0.068
     - +1

The flow's own reports on its layout constraints, both corners in one session:

.. list-table::
   :header-rows: 1

   * - Report
     - Slow setup (ns)
     - Slow hold (ns)
     - Fast setup (ns)
     - Fast hold (ns)
   * - after detailed routing, before
     - +1.483
     - -0.061
     - +2.951
     - -0.025
   * - after detailed routing, after
     - +0.423
     - +0.282
     - +2.620
     - +0.076
   * - final report, after
     - +0.423
     - +0.282
     - +2.619
     - +0.076

The stock final metrics read worst setup +0.65 ns before and +0.42 ns after. ``make finish`` now prints, among the lines for each endpoint kind::

   func slow: setup +0.423 ns, hold +0.289 ns
   func slow: setup at registers and macros +0.423 ns, g_lane[2].u_lane.operand_tap_q[4]$_DFF_PP0_/Q -> g_lane[2].u_lane.product_q[25]$_DFF_PP0_/D
   func slow: hold at registers and macros +0.308 ns, tl_in_data[19] -> u_link_in.u_fifo.g_word[5].word[19]$_DFF_P_/D
   func fast: setup +3.089 ns, hold +0.079 ns
   shift slow: setup +18.687 ns, hold +0.280 ns
   shift slow: setup at registers and macros +23.098 ns, rst_core_n -> u_link_out.tl_out_data[0]$_DFF_PP0_/D
   shift fast: setup +21.947 ns, hold +0.068 ns

The figure in all includes the outputs, which bind shift setup (``rst_core_n`` to ``tl_in_ready``) and func slow hold (below).

Worst paths
-----------

Every setup and hold item ends at the same endpoint in sign-off and in the flow after the change:

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Worst path, sign-off and flow after
     - Flow before, same path (ns)
   * - func slow setup
     - ``g_lane[2].u_lane.operand_tap_q[4]`` to ``product_q[25]``, 25 gates
     - +0.654
   * - func slow hold, func fast hold
     - ``tl_in_data[19]`` to ``u_link_in.u_fifo.g_word[5].word[19]``
     - +0.295, +0.085
   * - func fast setup
     - ``res_in_valid`` to ``u_east_io.new_residual[5]``
     - +3.280
   * - shift slow setup, shift fast setup
     - ``rst_core_n`` to ``u_link_out.tl_out_data[0]``
     - +23.545, +28.488
   * - shift slow hold, shift fast hold
     - ``scan_in[3]`` to ``u_history.write_delayed[5]`` (scan data pin)
     - +0.277, +0.078

The old report after detailed routing had other worst paths, since it saw no wires: ``g_lane[5].u_lane.accumulate_first`` to ``accumulator_i[31]`` for slow setup, ``g_lane[5].u_lane.port_b_data[30]`` to the kernel's ``B_DIN[30]`` for slow hold, ``scan_en`` to ``u_passthru.stage1_data[139]`` for fast setup and ``cor_out_valid[0]`` for fast hold.

Remaining differences
---------------------

With sign-off's own SPEF read into the same sessions, ``mode_timing.tcl`` gives every setup and hold item of the table within 4 ps of sign-off (func slow +0.495 and +0.308, func fast +3.313 and +0.079, shift slow +23.147 and +0.272, shift fast +28.547 and +0.066 ns). The timer and the sessions therefore match, and what remains comes from the extraction:

* func slow setup, ``operand_tap_q[4]`` to ``product_q[25]`` of lane 2, -72 ps. The data path is 70 ps longer over the 25 gates of the multiplier, 2 to 3 ps each, and the clock reaches both registers about 10 ps later, which cancels out. The nets of this path are short, and the layout tool's extractor gives short nets more capacitance than sign-off's: 9% more on nets under 5 fF, 5% from 5 to 10 fF, 2% from 10 to 30 fF and under 1% above, with the same rules and cut resistances (515.2 pF against 506.0 pF in all). The flow reads this path pessimistically.
* shift slow setup, ``rst_core_n`` to ``u_link_out.tl_out_data[0]``, -46 ps. The input delay counts from a register whose clock arrives 11 ps later with the flow's parasitics, and the 20 cells of the reset's test path take 38 ps more in all, for the same reason. The path has 23 ns of slack.
* shift fast setup, the same path, -13 ps, and every hold item within 4 ps.

The output checks are separate items in sign-off and are not part of the requirement, but they make the flow's overall worst figure differ in two places:

* func slow hold in all is +0.289 ns in the flow, on ``pt_out_data[1]``, where sign-off's worst hold in all is the data hold of +0.308 ns and its output hold is +0.427 ns (``tl_out_data[13]``). With sign-off's SPEF the flow reads the same output path at +0.288 ns against sign-off's +0.436 ns. The timers take the clock arrival at an output delay's reference register differently (``tools/README.rst``), so output checks read 50 to 150 ps tighter in the flow.
* func slow setup at ``cor_out_valid[0]`` is +1.865 ns in the flow against +2.014 ns in sign-off. With sign-off's SPEF the flow reads +1.945 ns, so 69 ps come from the timers as above. The other 80 ps come from the flow's parasitics, which move the register nearest the mean clock arrival to another branch of the tree, so that the reconvergence credit of the port's path falls from 121 to 34 ps.

Not run or open
---------------

* The layout did not change, so no other sign-off check was run. The full sign-off of this DEF is signoff-2.
* The typical corner is not in the flow (``CORNERS = slow fast``), so it has no figures here.
* Global-route repair still judges both corners with nominal wire values; the reason is above. The repair after the tree, which uses placement estimates, was left as it is.
* The flow's extraction differs from sign-off's by up to 9% on short nets. We did not find which shapes make the difference, and the pessimism is not corrected by any factor.
* The cut-resistance and SPEF guards of ``corner_parasitics.tcl`` were seen to stop a session on a LEF without cut resistances and on a scale list that lacks a corner; the capacitance-unit guard was not triggered.
