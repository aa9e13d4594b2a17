signoff-14: revision 3.3, the kernels one row apart
====================================================

Run signoff-14 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit b709138, with an empty build folder and the lock folder beside it. The target built the base layout from the RTL with the bottom kernels one row height below the middle ones (``doc/plan.rst``, Revision 3.3), ran its own checks at both grades with their fault targets, the new macro DRC among them, and wrote its hand-off views, applied the ECO of revisions 3.1 and 3.2 and ran the revision's own checks and the base layout's again on the ECO layout at both grades with its hand-off views. It then ran the sign-off command's full runs of all four configurations side by side on three threads each, and then their release runs. The target took 157 minutes: about 92 for the build and the own checks, 38 for the full runs and 27 for the release runs.

Its last lines::

   make signoff: own checks and sign-off at commit b709138-dirty
   make signoff: own targets of blff: every one passed
   make signoff: own targets of blff_150: every one passed
   make signoff: own targets of blff_eco32: every one passed
   make signoff: own targets of blff_150_eco32: every one passed
   make signoff: signoff/blff.toml: SIGNOFF OPEN blff (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, record
   make signoff: signoff/blff.toml (release run): SIGNOFF FAIL blff (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, levels
   make signoff: signoff/blff_150.toml: SIGNOFF PASS blff_150: 30 passed; not applicable: frozen, rebuilt, levels, record
   make signoff: signoff/blff_150.toml (release run): SIGNOFF PASS blff_150: 31 passed; not applicable: frozen, rebuilt, levels
   make signoff: signoff/blff_eco32.toml: SIGNOFF OPEN blff_eco32 (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, record
   make signoff: signoff/blff_eco32.toml (release run): SIGNOFF FAIL blff_eco32 (not signed off): 31 passed; failed: goals; not applicable: rebuilt, levels
   make signoff: signoff/blff_150_eco32.toml: SIGNOFF PASS blff_150_eco32: 31 passed; not applicable: rebuilt, levels, record
   make signoff: signoff/blff_150_eco32.toml (release run): SIGNOFF PASS blff_150_eco32: 32 passed; not applicable: rebuilt, levels
   make signoff: status 1

The two 137.5 MHz configurations' one open and failed item is 2.0's power goal, on their rows of ``signoff/pending``, so the target ends with status 1. The full runs each wrote their configuration's rows of ``runs/signoff.csv``, and the release runs compared them; the first line shows the commit as dirty because the full runs had rewritten that file. The 150 MHz configurations are signed off.

The layouts
-----------

The base layout's final DEF has sha256 ``68852cb806631648...`` and the ECO layout's ``7be1769bc99e3e67...``, the same as the working build of run floorplan-1 and its ECO stage. Global route ended 2 tracks over on 2 edges, as seed 1 of placement B in run floorplan-1. The ECO stage's summary lines::

   ECO: 108 gates moved to scan_en by 52 pin moves, 15 memory enables gated
   ECO: 124 pin changes, 127 nets rerouted, 36 spare and tie cells used
   ECO: rst_tl_n reaches _25162_ through input2745 on net2745, which joins it with rst_core_n on _00615_
   ECO: rst_tl_n branches at spare_spine_04_buf, 184.6 um from input2745, and is repeated at spare_spine_38_buf, 696.3 um on
   ECO: u_link_in stage2/D from spare_spine_38_mux2, 78.9 um away
   ECO: u_link_out stage2/D from spare_spine_40_mux2, 103.5 um away
   ECO: 18 pin changes, 15 nets rerouted, 6 spare and tie cells used

The own checks
--------------

Lines of the base layout's checks, each with its fault target where it has one::

   Floorplan: 520 spare and tie cells, 884 inputs tied
   Floorplan: every check passed
   Slices: 2228 cells, worst distance 0.00 um, 0 beyond 5.0 um
   Output registers: 488 outputs, worst 95.0 um (cor_out_data[105]), 0 beyond 100.0 um; worst along x plus y 131.8 um
   Macro DRC, main rules: 8 windows, 0 markers of the block, 8 that the kit's macros have alone (16 in their own runs), 0 in the context outside the judged windows
     kit's own  metal1_pin_Offgrid            8 in RM_IHPSG13_1P_BLDRV
   Macro DRC, extra rules: 8 windows, 0 markers of the block, 4 that the kit's macros have alone (4 in their own runs), 26 in the context outside the judged windows
     kit's own  M2.c1                         4 in RM_IHPSG13_2P_ROWDEC6
   Macro DRC: PASS
   (fault target, two kernels back to back: FAULT NW.b 8 in macro_windows; FAULT M2.b 136 in RM_IHPSG13_2P_COLUMN_64 and 32 in RM_IHPSG13_2P_MATRIX_64x64; Macro DRC: FAIL)
   shift slow: setup +18.440 ns, hold +0.275 ns
   shift fast: setup +21.855 ns, hold +0.089 ns
   Input antenna: 498 inputs, 0 without a gate ratio, worst res_in_valid at 175.7 of 200 (87.8%)
   blff: power over the whole run 57.91 mW
   blff_150: power over the whole run 62.09 mW
   func slow: worst setup +2.048 ns at g_lane[5].u_lane.u_kernel.u_macro/A_MEN     (reset paths, 137.5 MHz)
   func slow: worst setup +1.442 ns at g_lane[5].u_lane.u_kernel.u_macro/A_MEN     (150 MHz)
   Valid clears: period 7.2727 ns, worst +0.936 ns
   Valid clears: period 6.6667 ns, worst +0.330 ns
   Setup margin: period 6.6667 ns, slow_1p08V_125C: 0 endpoints under 0.3 ns, worst +0.5956 ns

Lines of the ECO layout's checks::

   Floorplan: 520 spare and tie cells, 825 inputs tied, 42 cells connected by the ECO
   memory enables: 15 passed, 0 failed
   capture: 64 random patterns, seed 1; 23 directed patterns for 23 gates
   bits compared: 401244, of which the capture changed 101026
   capture check: PASS                           (fault target: capture: 0 passed, 1 failed)
   capture mutants: 1 caught, 0 survived         (fault target: 0 caught, 1 survived)
   link reset: 2 passed, 0 failed                (fault target on 3.1's RTL: 0 passed, 2 failed; fifo: 0 passed, 8 failed)
   fifo: 15 passed, 0 failed
   shift slow: scan_en to 108 gate enables: setup +27.293 ns from scan_en, hold +0.848 ns from scan_en
   shift fast: scan_en to 108 gate enables: setup +30.163 ns from scan_en, hold +0.340 ns from scan_en
   blff: Link clears: slow corner, worst setup +4.822 ns, worst hold +1.408 ns, sampling window 1.760 ns
   blff: Link clears: fast corner, worst setup +6.455 ns, worst hold +0.510 ns, sampling window 0.523 ns
   GDS layers: 34 in all, 9 differ: Metal1.drawing 8/0, Metal2.drawing 10/0, Via1.drawing 19/0, Via2.drawing 29/0, Metal3.drawing 30/0, Via3.drawing 49/0, Metal4.drawing 50/0, Via4.drawing 66/0, Metal5.drawing 67/0
   blff.lef: 0 lines differ from 3.0
   blff_pins.csv: 0 lines differ from 3.0
   Macro DRC: PASS                               (as on the base layout, the same kit's own markers)
   Output registers: 488 outputs, worst 95.0 um (cor_out_data[105]), 0 beyond 100.0 um; worst along x plus y 131.8 um
   blff: power over the whole run 57.92 mW
   blff_150: power over the whole run 62.10 mW
   func slow: worst setup +1.315 ns at g_lane[5].u_lane.u_kernel.u_macro/A_MEN     (reset paths, 137.5 MHz)
   func slow: worst setup +0.709 ns at g_lane[5].u_lane.u_kernel.u_macro/A_MEN     (150 MHz)
   Valid clears: period 7.2727 ns, worst +0.928 ns
   Valid clears: period 6.6667 ns, worst +0.322 ns
   HANDOFF MODELS PASS: every port within 0.025 ns, the scan ports in shift mode aside

The comparison's messages say "from 3.0" because the script at this commit named the base layout so; it compares the ECO layout's views with the base layout's of the same build. The reset paths at 150 MHz keep +0.709 ns at lane 5's A_MEN on the ECO layout, against the 1 ns that the derivation of revision 3.1 asked of every path into the 15 enables (``doc/design_review.rst``, row L4); the check itself passes, with no endpoint missing its window. In 3.2 the same path kept +1.152 ns. The base layout's window there is +1.442 ns (3.0: +1.689 ns), and 3.1's mux, at ``lane_5_09`` 184.5 um from the pin with 302.4 um of wire added, takes 0.73 ns of it.

``make shift-power`` in the working build, on the same two layouts byte for byte, estimates the shift power at 25 MHz and the typical corner at 18.78 mW for the base layout (4.04 mW in the macros) and 15.29 mW for the ECO layout (0.55 mW in the macros).

Sign-off
--------

Lines of the 150 MHz grade's full run of the ECO layout::

   PASS  lock         2 of 2 items passed
   PASS  equiv        6 of 6 items passed
           note: compared only with scan_en = 0, test_mode = 0
   PASS  frozen       7 of 7 items passed
   PASS  lvs          11 of 11 items passed
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist
   PASS  slack        39 of 39 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       16 of 16 items passed
           note: 488 listed registers are not held to the mean arrival
   PASS  bench        16 of 16 items passed
   PASS  drc          3 of 3 items passed
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist
   PASS  goals        7 of 7 items passed
   PASS  faults       12 of 12 items passed
   figures: ... power_mw=74.713 period_ns=6.6667 setup_slack_ns=0.5829 hold_slack_ns=0.087763 ...
   SIGNOFF PASS blff_150_eco32: 31 passed; not applicable: rebuilt, levels, record

The drc check's note is what the ``tool:`` row of ``signoff/pending`` rests on: the kit's macros are not checked inside, and the macro DRC above stands in. The frozen check kept the ports, placement, base layers, clock tree, pins, pin order and outline of the base layout's DEF, with no cell added, removed, resized or moved and 149 nets rerouted by both changes.

Against 3.2
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.3 at 137.5 MHz
     - 3.3 at 150 MHz
     - base layout at 137.5 MHz
     - 3.2 at 137.5 MHz (signoff-13)
   * - setup, slow corner (sign-off)
     - +1.189 ns
     - +0.583 ns
     - +1.202 ns
     - +1.021 ns
   * - hold, every mode and corner
     - +0.088 ns
     - +0.088 ns
     - +0.089 ns
     - +0.090 ns
   * - shift setup, slow corner
     - +18.331 ns
     - the same mode
     - +18.450 ns
     - +18.348 ns
   * - power in the window
     - 68.626 mW
     - 74.713 mW
     - 68.620 mW
     - 67.992 mW
   * - of it clock tree, combinational, sequential, macros
     - 7.76, 10.68, 19.81, 30.38 mW
     - 8.45, 11.58, 21.54, 33.14 mW
     - 7.76, 10.68, 19.81, 30.38 mW
     - not recorded here (3.0: 7.47, 10.33, 19.79, 30.38 mW, run signoff-11)
   * - power over the whole run
     - 57.92 mW
     - 62.10 mW
     - 57.91 mW
     - 57.33 mW
   * - static IR drop
     - 0.348%
     - 0.377%
     - 0.348%
     - 0.317%
   * - wire length, vias
     - 3,191,918 um, 289,682
     - the same
     - 3,185,750 um, 289,458
     - 3,196,531 um, 293,925
   * - cells and area after routing
     - 38,450, 621,960 um2
     - the same
     - the same
     - 38,501, 619,734 um2
   * - mutants, all and control
     - 93.3%, 80.0%
     - the same
     - 93.3%, 90.0%
     - 93.3%, 80.0%

What failed or was not checked
------------------------------

* The 137.5 MHz grade's power goal stays open, on its pending rows.
* The core reset's clear into lane 5's A_MEN keeps +0.709 ns at 150 MHz on the ECO layout, below the 1 ns of review row L4 (row O12).
* The global route of the base layout ends 2 tracks over at the flow's draw, on its pending row.
* The bench's rule that both link ports are low from 16 ns after a core reset's fall holds in the layout from 17.76 ns at the slow corner, and no timed simulation was run.
* No proof holds ``scan_en`` high; shift and capture rest on the simulations with their fault targets.
* Sign-off's DRC does not look inside the kit's macros; the macro DRC stands in for it, on windows round the macros only.
