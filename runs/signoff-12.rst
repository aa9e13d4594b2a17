signoff-12: release 3.1 signed off at 150 MHz, open at 137.5 MHz
================================================================

Run signoff-12 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit c0d0eea, with an empty build folder and the lock folder beside it. The target built release 3.0 from the RTL, ran its own checks at both grades with their fault targets and wrote its hand-off views, applied the ECO of revision 3.1 and ran 3.1's own checks and 3.0's again on the ECO layout at both grades with its hand-off views, and then ran the sign-off command's full and release runs on all four configurations, two side by side on seven threads each, in 93 minutes::

   make signoff: own checks and sign-off at commit c0d0eea
   make signoff: own targets of blff: every one passed
   make signoff: own targets of blff_150: every one passed
   make signoff: own targets of blff_eco31: every one passed
   make signoff: own targets of blff_150_eco31: every one passed
   make signoff: signoff/blff.toml: SIGNOFF OPEN blff (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, record
   make signoff: signoff/blff.toml (release run): SIGNOFF FAIL blff (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, levels
   make signoff: signoff/blff_150.toml: SIGNOFF PASS blff_150: 30 passed; not applicable: frozen, rebuilt, levels, record
   make signoff: signoff/blff_150.toml (release run): SIGNOFF PASS blff_150: 31 passed; not applicable: frozen, rebuilt, levels
   make signoff: signoff/blff_eco31.toml: SIGNOFF OPEN blff_eco31 (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, record
   make signoff: signoff/blff_eco31.toml (release run): SIGNOFF FAIL blff_eco31 (not signed off): 31 passed; failed: goals; not applicable: rebuilt, levels
   make signoff: signoff/blff_150_eco31.toml: SIGNOFF PASS blff_150_eco31: 31 passed; not applicable: rebuilt, levels, record
   make signoff: signoff/blff_150_eco31.toml (release run): SIGNOFF PASS blff_150_eco31: 32 passed; not applicable: rebuilt, levels
   make signoff: status 1

Every own target of both layouts and grades passed. The two 137.5 MHz configurations' one open and failed item is 2.0's power goal, on their rows of ``signoff/pending``, so ``make signoff`` exits 1. The full runs each wrote their configuration's rows of ``runs/signoff.csv`` and the release runs compared them.

An earlier clean run of commit 0d72525, the same code less the reset mutants' check, the hand-off tables' header and the ECO picture, took 90 minutes, built the same two layouts byte for byte and gave the same eight verdicts, with every own target passed. Its record is the one committed at c0d0eea, and this run built them byte for byte again, gave the same eight verdicts and left ``runs/signoff.csv`` unchanged.

The layouts
-----------

3.0's final DEF has sha256 ``778de56ab0ad50d9...``, as in run signoff-11, and 3.1's ``d8608d926a5980e2...``, as in run eco-3. The ECO stage's lines::

   ECO: test_mode reaches 108 of 108 clock gates and 13 other pins
   ECO: 108 gates moved to scan_en by 70 pin moves, 15 memory enables gated
   ECO: 142 pin changes, 152 nets rerouted, 36 spare and tie cells used

Lines of the 150 MHz grade's full run of 3.1::

   PASS  lock         2 of 2 items passed
   PASS  equiv        6 of 6 items passed
           note: compared only with scan_en = 0, test_mode = 0
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  frozen       7 of 7 items passed
   PASS  rtl          6 of 6 items passed
   PASS  clocks       16 of 16 items passed
           note: 488 listed registers are not held to the mean arrival
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        7 of 7 items passed
   PASS  faults       11 of 11 items passed
   figures: ... power_mw=74.026 period_ns=6.6667 setup_slack_ns=0.41488 hold_slack_ns=0.089939 ...

The frozen check kept the ports, placement, base layers, clock tree, pins, pin order and outline of 3.0's DEF, with cells_added, cells_removed, cells_resized and cells_moved all 0 and 162 nets rerouted. The clocks check passed in both modes with the macros on ``scan_en``'s shift paths, as the plan derived. The faults check planted eleven faults in the ECO layout's files, the ungated memory enable and the gate on ``test_mode`` among them, and saw each own check fail.

The own checks of 3.1, each with its fault target where it has one::

   Floorplan: 520 spare and tie cells, 833 inputs tied, 36 cells connected by the ECO
   memory enables: 15 passed, 0 failed          (fault targets: 15 and 1 failed)
   capture check: PASS                           (fault target: capture: 0 passed, 1 failed)
   blff.lef: 0 lines differ from 3.0
   blff_pins.csv: 0 lines differ from 3.0
   Output registers: 488 outputs, worst 95.0 um (cor_out_data[114]), 0 beyond 100.0 um
   Slices: 2228 cells, worst distance 0.00 um, 0 beyond 5.0 um
   Pins: size and 995 pin shapes equal to the reference
   Input antenna: 498 inputs, 0 without a gate ratio, worst res_in_valid at 175.7 of 200 (87.8%)
   func slow: worst setup +1.758 ns at g_lane[5].u_lane.u_kernel.u_macro/A_MEN     (137.5 MHz, reset paths)
   func slow: worst setup +1.152 ns at g_lane[5].u_lane.u_kernel.u_macro/A_MEN     (150 MHz)
   Valid clears: period 7.2727 ns, worst +0.927 ns
   Valid clears: period 6.6667 ns, worst +0.321 ns
   HANDOFF MODELS PASS: every port within 0.025 ns, the scan ports in shift mode aside   (both grades)
   blff: power over the whole run 57.32 mW
   blff_150: power over the whole run 61.46 mW
   Setup margin: period 6.6667 ns, slow_1p08V_125C: 0 endpoints under 0.3 ns, worst +0.4141 ns

The proofs of the ECO netlist against 3.0's (``scan_en`` and ``test_mode`` low) and against the patched RTL (``scan_en`` low) passed, the first with its fault target, and so did the exception check in both modes and the reset endpoint classes at both grades. 3.0's own checks gave the figures of run signoff-11, and its setup-margin target, with the mended script, now passes with its fault target::

   Setup margin: period 6.6667 ns, slow_1p08V_125C: 0 endpoints under 0.3 ns, worst +0.4106 ns

Against 3.0
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.1 at 137.5 MHz
     - 3.1 at 150 MHz
     - 3.0 at 137.5 MHz
     - 3.0 at 150 MHz
   * - setup, slow corner (sign-off)
     - +1.021 ns
     - +0.415 ns
     - +1.017 ns
     - +0.411 ns
   * - hold, every mode and corner
     - +0.090 ns
     - +0.090 ns
     - +0.090 ns
     - +0.090 ns
   * - power in the window
     - 67.990 mW
     - 74.026 mW
     - 67.972 mW
     - 74.006 mW
   * - of it the clock tree, macros
     - 7.48, 30.38 mW
     - 8.15, 33.14 mW
     - 7.47, 30.38 mW
     - 8.14, 33.14 mW
   * - power over the whole run
     - 57.32 mW
     - 61.46 mW
     - 57.31 mW
     - 61.44 mW
   * - static IR drop
     - 0.317%
     - 0.348%
     - 0.317%
     - 0.347%
   * - core reset at the macros, worst setup (own check)
     - +1.758 ns
     - +1.152 ns
     - +2.295 ns
     - +1.689 ns
   * - wire length, vias
     - 3,194,874 um, 293,895
     - the same
     - 3,192,986 um, 293,835
     - the same
   * - mean ``clk_core`` arrival, slow corner
     - 2.022 ns
     - the same
     - 2.020 ns
     - the same
   * - mutants, all and control
     - 93.3%, 85.0%
     - the same
     - 93.3%, 90.0%
     - the same

The clock tree's power rises by 0.015 mW and its mean arrival by 2 ps, since the router moved some neighbours of the new wires; the frozen check holds the tree's cells, places and sinks. The window's power is 0.018 mW (0.03%) above 3.0's at 137.5 MHz.

Sign-off's draw of mutants on 3.1's patched RTL differs from its draw on 3.0's RTL, and it left one more mutant alive against the bench: lane 4's ``result_valid`` left out of the core reset (control set, 17 of 20 caught). The bar is 70%. The four-state reset test catches that mutant (``make check-reset-mutants``, added at commit 8978d1e and run in this run's own checks and in CI).

What failed or was not checked
------------------------------

* The 137.5 MHz grade's power goal stays open for both releases, on its pending rows.
* No proof holds ``scan_en`` high; shift and capture rest on the simulations of run eco-3 with their fault targets.
* The global-route overflow of 3.0's layout stays as run signoff-11 gives it; the ECO's incremental route ends without overflow.
