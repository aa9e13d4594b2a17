signoff-13: revision 3.2, the link side's reset at a clk_tl edge
=================================================================

Run signoff-13 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit 1e291bf, with an empty build folder and the lock folder beside it. The target built release 3.0 from the RTL, ran its own checks at both grades with their fault targets and wrote its hand-off views, applied the ECO of revisions 3.1 and 3.2 and ran the revision's own checks and 3.0's again on the ECO layout at both grades with its hand-off views. Every own target passed, in 59 minutes. The target then started the sign-off command's full runs of 3.0's two configurations, and these were stopped after 16 minutes, since all eight runs would have taken over an hour more. The full runs of 3.2's two configurations, with ``--record``, and then their release runs were run in the same build, two side by side on seven threads each, with the commands that the target runs::

   signoff run signoff/blff_eco32.toml -j 7 --record --out build/signoff/blff_eco32
   signoff run signoff/blff_150_eco32.toml -j 7 --record --out build/signoff/blff_150_eco32
   signoff run signoff/blff_eco32.toml -j 7 --release --out build/signoff/blff_eco32-release
   signoff run signoff/blff_150_eco32.toml -j 7 --release --out build/signoff/blff_150_eco32-release

Their verdicts::

   SIGNOFF PASS blff_150_eco32: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF OPEN blff_eco32 (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, record
   SIGNOFF PASS blff_150_eco32: 32 passed; not applicable: rebuilt, levels                      (release run)
   SIGNOFF FAIL blff_eco32 (not signed off): 31 passed; failed: goals; not applicable: rebuilt, levels   (release run)

The 137.5 MHz configuration's one open and failed item is 2.0's power goal, on its row of ``signoff/pending``. The full runs each wrote their configuration's rows of ``runs/signoff.csv``, and the release runs compared them. The 150 MHz configuration is signed off. The full runs took 49 minutes and the release runs 26, most of both in the kit's DRC rules that run on one core. 3.0's configurations were last run at commit c0d0eea (run signoff-12), on the same 3.0 layout, byte for byte. At this commit they differ from it only in the reason text of the FIFO words' crossing waiver, and 3.0's own checks, the exception check among them, passed in this run.

The layouts
-----------

3.0's final DEF has sha256 ``778de56ab0ad50d9...``, as in runs signoff-11 and signoff-12, and 3.2's ``435766f7784580c7...``, as in run eco-4. The ECO stage's lines of 3.2's script::

   ECO: rst_tl_n reaches _25162_ through input2745 on net2745, which joins it with rst_core_n on _00615_
   ECO: rst_tl_n branches at spare_spine_04_buf, 197.0 um from input2745, and is repeated at spare_spine_38_buf, 703.9 um on
   ECO: u_link_in stage2/D from spare_spine_38_mux2, 84.6 um away
   ECO: u_link_out stage2/D from spare_spine_40_mux2, 125.8 um away
   ECO: 18 pin changes, 15 nets rerouted, 6 spare and tie cells used

Lines of the 150 MHz grade's full run of 3.2::

   PASS  lock         2 of 2 items passed
   PASS  equiv        6 of 6 items passed
           note: compared only with scan_en = 0, test_mode = 0
   PASS  bench        16 of 16 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  frozen       7 of 7 items passed
   PASS  rtl          6 of 6 items passed
           note: compared only with scan_en = 0, test_mode = 0
   PASS  clocks       16 of 16 items passed
           note: 488 listed registers are not held to the mean arrival
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        7 of 7 items passed
   PASS  faults       12 of 12 items passed
   figures: ... power_mw=74.028 period_ns=6.6667 setup_slack_ns=0.41488 hold_slack_ns=0.089937 ...

The frozen check kept the ports, placement, base layers, clock tree, pins, pin order and outline of 3.0's DEF, with no cell added, removed, resized or moved and 178 nets rerouted by both changes. The faults check planted twelve faults in the ECO layout's files and sources, the asynchronous link reset among them, and saw each own check fail. The bench passed on the patched RTL and its netlists, and with it the locked check that both link ports are low at every ``clk_tl`` edge from 16 ns after a core reset's pin falls.

The own checks of 3.2, each with its fault target where it has one::

   Floorplan: 520 spare and tie cells, 825 inputs tied, 42 cells connected by the ECO
   memory enables: 15 passed, 0 failed
   capture check: PASS                           (fault target: capture: 0 passed, 1 failed)
   capture mutants: 1 caught, 0 survived         (fault target: 0 caught, 1 survived)
   link reset: 2 passed, 0 failed                (fault target on 3.1's RTL: 0 passed, 2 failed; fifo: 0 passed, 8 failed)
   fifo: 15 passed, 0 failed                     (the link FIFO test on the patched RTL)
   blff.lef: 0 lines differ from 3.0
   blff_pins.csv: 0 lines differ from 3.0
   blff: Link clears: slow corner, worst setup +4.785 ns, worst hold +1.278 ns, sampling window 1.935 ns
   blff: Link clears: fast corner, worst setup +6.424 ns, worst hold +0.475 ns, sampling window 0.611 ns
   func slow: worst setup +1.758 ns at g_lane[5].u_lane.u_kernel.u_macro/A_MEN     (137.5 MHz, reset paths)
   func slow: worst setup +1.152 ns at g_lane[5].u_lane.u_kernel.u_macro/A_MEN     (150 MHz)
   Valid clears: period 7.2727 ns, worst +0.927 ns
   Valid clears: period 6.6667 ns, worst +0.321 ns
   blff: power over the whole run 57.33 mW
   blff_150: power over the whole run 61.46 mW

The proofs of the ECO netlist against the patched RTL (``scan_en`` low, resets free) and against 3.0's (``scan_en`` and ``test_mode`` low, both resets high) passed, the second's fault target ending with no answer, and so did the exception check in both modes on both layouts.

Against 3.1 and 3.0
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.2 at 137.5 MHz
     - 3.2 at 150 MHz
     - 3.1 at 137.5 MHz (signoff-12)
     - 3.0 at 137.5 MHz (signoff-12)
   * - setup, slow corner (sign-off)
     - +1.021 ns
     - +0.415 ns
     - +1.021 ns
     - +1.017 ns
   * - hold, every mode and corner
     - +0.090 ns
     - +0.090 ns
     - +0.090 ns
     - +0.090 ns
   * - shift setup, slow corner
     - +18.348 ns
     - the same mode
     - +18.50 ns
     - +18.50 ns
   * - power in the window
     - 67.992 mW
     - 74.028 mW
     - 67.990 mW
     - 67.972 mW
   * - power over the whole run
     - 57.33 mW
     - 61.46 mW
     - 57.32 mW
     - 57.31 mW
   * - static IR drop
     - 0.317%
     - 0.348%
     - 0.317%
     - 0.317%
   * - wire length, vias
     - 3,196,531 um, 293,925
     - the same
     - 3,194,874 um, 293,895
     - 3,192,986 um, 293,835
   * - mutants, all and control
     - 93.3%, 80.0%
     - the same
     - 93.3%, 85.0%
     - 93.3%, 90.0%

Sign-off's draw of mutants on 3.2's patched RTL left two control mutants alive against the bench that change an output: lane 4's ``result_valid`` left out of the core reset, as in 3.1's draw, which the four-state reset test catches (``make check-reset-mutants``), and the link synchronizer's test-mode bypass held in reset. The bench holds ``test_mode`` low and can't see the second. The capture test, taking the mutated RTL as its reference, fails on it, because that reference can open none of the link-in FIFO's word gates (``make eco-check-capture-mutants``, added at commit 82c28ed). The bar is 70%, and 16 of 20 are caught.

What failed or was not checked
------------------------------

* The sign-off runs of 3.0's configurations were stopped and not run at this commit.
* The 137.5 MHz grade's power goal stays open, on its pending row.
* The bench's rule that both link ports are low from 16 ns after a core reset's fall holds in the layout from 17.94 ns at the slow corner (run eco-4), and no timed simulation was run.
* No proof holds ``scan_en`` high; shift and capture rest on the simulations with their fault targets.
* The global-route overflow of 3.0's layout stays as run signoff-11 gives it; both ECO scripts' incremental routes end without overflow.
