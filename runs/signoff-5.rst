signoff-5: releases 1.0 and 1.1 after reset-1
==============================================

Run signoff-5 is ``make signoff`` in a clean checkout of commit d4b0d68. That commit holds the corrected reference model and the directed case of ``reset_core`` (reset-1), the fixed saturation test of 1.1 (regress-1), the check of the core reset's paths to the macros with its fault target on both layouts, and the hand-off netlist with its antenna diodes. The target built 1.0 from the RTL, applied the ECO of 1.1, ran the own checks of both layouts with their fault targets, wrote the views of both, and ran the sign-off command on ``signoff/blff.toml`` and ``signoff/blff_eco1.toml`` side by side, each followed by its release run. It took 41 minutes and ended with status 0. The DRC check with the kit's extra rules took 17 and 18 minutes here, against 37 and 39 in signoff-4. The same target in a clean checkout of commit edac262, before the last change to the reset-path check (d4b0d68, which requires an enable's registers to be cleared by the core reset itself), passed in the same way in 43 minutes.

No layout changed. The final DEF of 1.0 and that of 1.1 equal those of the working build and of the run at edac262, which equal signoff-4's.

Verdicts
--------

The full runs, with the kit's extra DRC rules and the planted faults, and the release runs after them::

   SIGNOFF PASS blff: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS blff_eco1: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS blff: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS blff_eco1: 32 passed; not applicable: rebuilt, levels
   make signoff: own checks and sign-off at commit d4b0d68, status 0

Lines of the 1.1 full run::

   PASS  bench        16 of 16 items passed, 131 s
   PASS  frozen       6 of 6 items passed, 159 s
   PASS  drc          3 of 3 items passed, 1097 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       9 of 9 items passed, 57 s
   PASS  record       16 of 16 items passed, 0 s

The ``record`` check of both configurations compared their figures with ``runs/signoff.csv`` and found them within its bounds, so the record was not written again.

Own checks
----------

The new checks ran on both layouts inside the target. The hand-off netlist held every connected instance::

   Instances: 39955 connected in the DEF, 39955 in the netlist, 0 missing, 0 extra

and the same check failed on the functional netlist, as its fault target requires (``9 missing``, the antenna diodes). The core reset's paths to the macro pins, on 1.1::

   func slow: worst setup -0.215 ns at g_lane[4].u_lane.u_kernel.u_macro/B_WEN, from u_core_reset.stage3$_DFF_P_/Q
   func slow: worst hold +1.888 ns at u_history.u_ram.u_macro/B_DIN[17], from u_core_reset.stage3$_DFF_P_/Q
   func slow: 567 setup and 567 hold endpoints, 0 misses, 1 voided by the enable
   func fast: worst hold +0.755 ns at g_lane[2].u_lane.u_kernel.u_macro/B_DIN[27], from u_core_reset.stage3$_DFF_P_/Q
   shift slow: 567 setup and 0 hold endpoints, 0 misses, 0 voided by the enable

The 1.0 figures are those of ``runs/reset-1.rst``, and the fault target of each layout saw 46 misses. The hand-off models with the new netlist passed in the test top on both layouts (``HANDOFF MODELS PASS: every port within 0.025 ns, the scan ports in shift mode aside``). Every other own check passed as in signoff-4.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - setup WNS, ``func`` slow
     - +0.551 ns
     - +0.550 ns
   * - hold WNS, ``func`` fast and ``shift`` fast
     - +0.085 and +0.080 ns
     - +0.085 and +0.080 ns
   * - core reset to macro pins, worst hold (fast)
     - +0.755 ns
     - +0.755 ns
   * - clock slew, typical corner (limit 150 ps)
     - 64 ps
     - 90 ps
   * - power, workload run; static IR drop
     - 61.30 mW; 0.206%
     - 61.49 mW; 0.206%
   * - coverage; mutants
     - 100% and 99.0%; 90% and 80%
     - 100% and 99.0%; 86.7% and 80%
   * - throughput
     - 537.2 kS/s per cavity
     - 537.2 kS/s per cavity
   * - nets rerouted from 1.0
     - the base layout
     - 96

Not checked
-----------

* The density rules, for lack of fill, as before.
* The paths from the registers' clears to other registers and outputs.
* No chip-level run has read the views.
