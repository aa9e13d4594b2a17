signoff-4: release 1.1 and its 1.0 base
========================================

Run signoff-4 is ``make signoff`` in a clean checkout of commit 6538206. It built release 1.0 from the RTL, applied the ECO of revision 1.1 (run eco-1) to the routed 1.0 database, ran the project's own checks and their fault targets on both layouts, wrote the hand-off views of both, and then ran the sign-off command on ``signoff/blff.toml`` and ``signoff/blff_eco1.toml`` side by side, each followed by its release run. The whole target took 85 minutes and ended with status 0.

Both layouts are byte for byte those of the working build: the 1.0 final DEF equals that of signoff-3, and the 1.1 DEF that of eco-1.

Verdicts
--------

The full runs, with the kit's extra DRC rules and the planted faults::

   SIGNOFF PASS blff: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS blff_eco1: 32 passed; not applicable: rebuilt, levels

and the release runs that followed, with nothing open::

   SIGNOFF PASS blff: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS blff_eco1: 32 passed; not applicable: rebuilt, levels

The target ended with ``make signoff: own checks and sign-off at commit 6538206, status 0``.

Lines of the 1.1 run::

   PASS  frozen       6 of 6 items passed, 370 s
   PASS  drc          3 of 3 items passed, 2318 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       9 of 9 items passed, 141 s
   PASS  record       16 of 16 items passed, 0 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=96

The ``frozen`` check read the copy of the 1.0 final DEF that make keeps in ``build/eco/start`` and found no change of ports, placement, base layers, pins, pin order or outline. ``goals`` held the locked die area and throughput and the revision's own bounds: no cell added, removed, resized or moved, and at most 100 nets rerouted (96). ``faults`` planted the nine faults of the 1.1 configuration in copies of the build and saw each own check fail. The ``record`` check compared the 16 figures of each configuration with ``runs/signoff.csv``, whose 1.1 rows were recorded in the working build at commit 996bee9.

Running the two full runs side by side stretched the DRC check with the extra rules from 29 minutes alone to 37 and 39 minutes, so the pair took about 40 minutes where one after the other would take about an hour.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (signoff-3, signoff-4)
     - 1.1 (signoff-4)
   * - setup WNS, ``func`` slow
     - +0.551 ns
     - +0.550 ns
   * - hold WNS, ``func`` fast and ``shift`` fast
     - +0.085 and +0.080 ns
     - +0.085 and +0.080 ns
   * - worst output check, ``func`` slow
     - +1.699 ns
     - +1.699 ns
   * - clock slew, typical corner (limit 150 ps)
     - 64 ps
     - 90 ps, at response bit 2
   * - wire length, vias
     - 3,173,553 um, 303,494
     - 3,185,312 um, 303,871
   * - power, workload run
     - 61.30 mW
     - 61.49 mW
   * - static IR drop, VDD
     - 0.206%
     - 0.206%
   * - registers, timed endpoints
     - 4,610, 33,527
     - 4,611, 33,534
   * - coverage, mutants
     - 100% and 99.0%; 90% and 80%
     - 100% and 99.0%; 86.7% and 80%

Own checks of 1.1
-----------------

Every own check of the 1.1 layout passed in the same target, and each that has a fault target failed on its planted fault: the 1.1 floorplan check (33 spare cells in use and 81 connections held, the flag flop as flop 397 of chain 3), the slice check, the scan shift simulation through all eight chains with chain 3 at 614 flops, the four-state reset simulation on the patched RTL and the 1.1 netlist with two status reads after reset, the equivalence of the 1.1 netlist with the patched RTL, the exception count, the LEF check, the hand-off models in the test top, and the eleven hand mutants of the new logic. ``make eco-compare`` found the GDS different from 1.0 on Metal1 to Metal5 and Via1 to Via4 only, and the abstract and the pin table identical.

Not checked
-----------

* The density rules, for lack of fill, as for 1.0.
* Sign-off's own draw of mutants did not reach the new logic (the hand mutants stand in).
* No chip-level run has read the 1.1 views.
