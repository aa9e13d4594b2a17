signoff-11: release 3.0 signed off at 150 MHz, open at 137.5 MHz
================================================================

Run signoff-11 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit 23a79d4, with an empty build folder and the lock folder beside it. The target built the block from the RTL, ran every own check of both grades with its fault target, wrote the hand-off views of both grades, and ran the sign-off command's full and release runs on both configurations, in 77 minutes::

   SIGNOFF OPEN blff (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, record
   SIGNOFF FAIL blff (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS blff_150: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS blff_150: 31 passed; not applicable: frozen, rebuilt, levels
   make signoff: own checks and sign-off at commit 23a79d4-dirty, status 1

The first two lines are the 137.5 MHz grade's full and release runs, the next two the 150 MHz grade's. The 137.5 MHz grade's one open and failed item is the power goal (67.972 mW against at most 64.9 mW), on its row of ``signoff/pending``, so ``make signoff`` exits 1. The full runs, with the kit's extra DRC rules and the planted faults, each wrote their configuration's rows of ``runs/signoff.csv`` (hence ``-dirty``), and the release run of the 150 MHz grade compared them.

.. image:: signoff-11.png

The routed layout, cells and macros only. The correction registers and their buffers form the block under the lowest east kernel, beside their pins.

The same target in a clean clone of commit c02373d, which adds the records, the pending rows' text and the hand-off tables' copy path, built the same layout byte for byte (final DEF sha256 ``778de56ab0ad50d9...``) in 73 minutes, gave the same four verdicts, and rewrote ``runs/signoff.csv`` equal to the committed file (the clone stayed clean).

The layout
----------

The flow's global route ends 1 track over, at lane 4's inner top corner, as the groute-9 draw of the same seed did (the same netlist, sha256 ``403714e1b25b0f8b...``). ``make groute-margin`` on this layout's global-route database gives 1 edge over with the adjustments as they are and 8 with every adjustment raised by 0.05, against 1 and 16 on 2.1's. Detailed routing ends with no violation, and the final DEF's sha256 is ``778de56ab0ad50d9...``. The flow's own final report, on its extraction of each corner at the layout's 150 MHz constraints, reads setup +0.338 ns at the slow corner and hold +0.091 ns at the fast one.

Lines of the 150 MHz grade's full run::

   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
           note: 488 listed registers are not held to the mean arrival
   PASS  goals        3 of 3 items passed
   figures: bench_cavity_ksps=586 ... power_mw=74.006 period_ns=6.6667 setup_slack_ns=0.41142 hold_slack_ns=0.089966

and of the 137.5 MHz grade's::

   OPEN  goals        2 of 3 items passed
   figures: bench_cavity_ksps=537.2 ... power_mw=67.972 period_ns=7.2727 setup_slack_ns=1.0174 hold_slack_ns=0.089966

The own checks, each with its fault target::

   Output registers: 488 outputs, worst 95.0 um (cor_out_data[114]), 0 beyond 100.0 um; worst along x plus y 128.1 um
   Slices: 2228 cells, worst distance 0.00 um, 0 beyond 5.0 um
   Pins: size and 995 pin shapes equal to the reference
   Input antenna: 498 inputs, 0 without a gate ratio, worst res_in_valid at 175.7 of 200 (87.8%)
   func slow: worst setup +2.295 ns at g_lane[4].u_lane.u_kernel.u_macro/B_MEN     (137.5 MHz, reset paths)
   func slow: worst setup +1.689 ns at g_lane[4].u_lane.u_kernel.u_macro/B_MEN     (150 MHz)
   Valid clears: period 7.2727 ns, worst +0.925 ns
   Valid clears: period 6.6667 ns, worst +0.319 ns
   HANDOFF MODELS PASS: every port within 0.025 ns, the scan ports in shift mode aside   (both grades)
   blff: power over the whole run 57.31 mW
   blff_150: power over the whole run 61.44 mW
   Setup margin: period 6.6667 ns, slow_1p08V_125C: 0 endpoints under 0.3 ns, worst +0.4106 ns

The equivalence of the final netlist with the RTL was proved (scan_en held low), the exception check passed in both modes, and the reset endpoint classes left no endpoint unlisted at either grade.

Note, added later: not every own check passed in this run. ``make GRADE=blff_150 setup-margin`` failed after its summary line above, because its script took an empty list of endpoints under 0.3 ns for a missing report (``SETUP MARGIN FAIL: build/setup_margin_150/blff_150.tsv lists no endpoint``). That failure set the status of ``make signoff`` as the power goal's verdict did, and hid behind it. The statement above that the target ran every own check with its fault target, and the README's that every own check passed, were wrong. The script now accepts an empty list when its summary line counts no endpoint under the limit and fails otherwise (``make setup-margin-fault``), and ``make signoff`` names every own target that failed, by grade, beside the verdicts (run signoff-12).

Against 2.1
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.0 at 137.5 MHz
     - 3.0 at 150 MHz
     - 2.1 at 137.5 MHz (signoff-10)
     - 2.1 at 150 MHz (signoff-10)
   * - setup, slow corner (sign-off)
     - +1.017 ns
     - +0.411 ns
     - +0.629 ns
     - +0.023 ns
   * - hold, every mode and corner
     - +0.090 ns
     - +0.090 ns
     - +0.088 ns
     - +0.088 ns
   * - power in the window
     - 67.972 mW
     - 74.006 mW
     - 69.121 mW
     - 75.238 mW
   * - of it clock tree, combinational, sequential, macros
     - 7.47, 10.33, 19.79, 30.38 mW
     - 8.14, 11.20, 21.53, 33.14 mW
     - 7.69, 11.24, 19.81, 30.38 mW
     - 8.37, 12.18, 21.55, 33.14 mW
   * - power over the whole run
     - 57.31 mW
     - 61.44 mW
     - 58.42 mW
     - 62.63 mW
   * - static IR drop
     - 0.317%
     - 0.347%
     - 0.310%
     - 0.342%
   * - cells and area after routing
     - 38,501, 619,734 um2
     - the same layout
     - 38,951, 621,154 um2
     - the same layout
   * - wire length, vias
     - 3.193 m, 293,835
     - the same layout
     - 3.170 m, 295,338
     - the same layout
   * - mean ``clk_core`` arrival, slow corner
     - 2.020 ns
     - the same layout
     - 2.399 ns
     - the same layout
   * - global-route overflow at the flow's draw
     - 1 track
     - the same layout
     - none
     - the same layout
   * - farthest functional output register from its pin
     - 95.0 um
     - the same layout
     - 1,292 um
     - the same layout

Power
-----

``make power-breakdown`` at both grades, against the same breakdown of 2.1 (``build/power/breakdown/report.txt`` and ``build/power_150/...``). The macros and the registers draw what they drew in 2.1 within 0.02 mW, and almost the whole change, -1.149 mW at 137.5 MHz and -1.232 mW at 150 MHz, is in the cells that the layout adds:

.. list-table::
   :header-rows: 1

   * - Cells added by the layout (mW at 137.5 MHz)
     - 2.1
     - 3.0
     - Change
   * - hold fixing (1,193 and 600 cells)
     - 1.075
     - 0.528
     - -0.547
   * - repair (3,490 and 3,239 cells)
     - 2.152
     - 1.755
     - -0.397
   * - port buffers of the placer (991 and 498)
     - 0.553
     - 0.266
     - -0.287
   * - other, the 488 fixed output buffers among them (700 and 1,069)
     - 2.567
     - 2.827
     - +0.260
   * - clock tree (1,084 and 1,059 cells)
     - 7.381
     - 7.172
     - -0.209

By unit the largest change is the pass-through's logic, 3.799 to 3.291 mW (-0.508 mW): its outputs now leave from registers at the pins clocked 0.2 ns late, so they need no hold cells, and their buffers are the fixed ones. No unit changes by more than 1 mW at either grade; at 150 MHz the same rows give -0.598 (hold fixing), -0.429 (repair), -0.312 (port buffers), +0.283 (other) and -0.228 mW (clock tree), and the pass-through's logic goes from 4.144 to 3.590 mW.

Not done
--------

The hand-off views were not read by a chip-level run. The hold cells on the lagged registers' inputs were not counted. The seed regression was not run on this layout. ``signoff/pending`` was edited after this run: the power row's text and a row of the project's own for the global-route goal, neither of which changes a verdict.
