signoff-1: first sign-off of the routed layout
=============================================

We signed off the layout of route-1 twice. The first run, on the layout in the working build, failed two checks: ``crossings``, because no crossing was listed yet, and ``record``, because no figures were recorded. We listed the crossings in ``signoff/blff.toml`` (Gray pointers and the link reset level into two-flop synchronizers, FIFO words qualified by the synchronized pointer, reset pins into reset synchronizers in ``func``, and the reset bypass of ``shift`` taken on its reason), and ``crossings`` then passed on the same layout.

The second run was ``make signoff SIGNOFF_ARGS=--record`` in a clean checkout of commit a79cf25. It rebuilt everything from synthesis to the GDS in about 4 minutes, ran the project's own checks with their fault targets, and then the sign-off command on every check, in both modes at the slow, typical and fast corners. The whole target took 14.5 minutes on 8 threads, and it wrote the figures in ``runs/signoff.csv``. The layout equalled the working build's (the same slacks, cells and wire length).

After the hand-off views and the bit-order check were added, ``make signoff`` ran once more in a clean checkout of commit 043219f, without ``--record``. It took 17.9 minutes, wrote the hand-off views, and gave the same figures and ``SIGNOFF PASS blff: 30 passed; not applicable: frozen, rebuilt, levels, faults``; ``record`` now passed against ``runs/signoff.csv`` (16 of 16 figures).

Verdict
-------

::

   PASS  crossings    9 of 9 items passed, 111 s
   PASS  equiv        6 of 6 items passed, 129 s
   PASS  parasitics   3 of 3 items passed, 164 s
   PASS  electrical   19 of 19 items passed, 166 s
   PASS  corners      12 of 12 items passed, 169 s
   PASS  slack        39 of 39 items passed, 170 s
   PASS  coverage     3 of 3 items passed, 177 s
   PASS  rtl          6 of 6 items passed, 195 s
   PASS  clocks       16 of 16 items passed, 356 s
   PASS  routing      6 of 6 items passed, 396 s
   PASS  gatesim      24 of 24 items passed, 418 s
   PASS  ir           2 of 2 items passed, 497 s
   PASS  drc          3 of 3 items passed, 621 s
   PASS  lvs          11 of 11 items passed, 666 s
   SIGNOFF PASS blff: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The lines above are an excerpt; the lock, design, size, structure, bench, placement, antenna, grid, macros, exceptions, constrained, sdc, power, mutants and goals checks passed too. ``record`` was not compared in this run, because it wrote the figures.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - func
     - slow, 1.08 V, 125 C
     - +0.415
     - +0.310
   * - func
     - typical, 1.2 V, 25 C
     - +2.671
     - +0.178
   * - func
     - fast, 1.32 V, -40 C
     - +3.115
     - +0.084
   * - shift
     - slow
     - +18.580
     - +0.209
   * - shift
     - typical
     - +20.680
     - +0.110
   * - shift
     - fast
     - +21.862
     - +0.048

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells after routing
     - 39,221 standard cells, 615,604 um2, 56.4% utilization with the macros
   * - clock latency, ``clk_core``, slow corner
     - 2.07 ns
   * - power, workload run, typical corner
     - 61.4 mW (macros 22.6 mW, clock 9.0 mW)
   * - static IR drop
     - 0.079% (0.95 mV), against 2%
   * - DRC markers, LVS
     - none, clean
   * - coverage
     - 100% lines, 99.0% branches
   * - mutants
     - 90% of 30, 80% of 20 in control logic

The project's own checks in the same target passed: the floorplan and slice checks on the final database (utilization 56.4%, 1,714 registers at 0.00 um from their sites), the proof of the final netlist against the RTL, the scan shift simulation through all eight chains of the final netlist, and the four-state reset simulation of the RTL and the synthesized netlist. Each fault target failed its check as it must.

Not checked
-----------

* The kit's extra DRC rules are left out of ``make signoff`` (``[decks] extra_rules = false``), as a release run leaves them out above 10,000 cells. A separate run of the ``drc`` check with them on, on the same GDS, passed (3 of 3 items, 28 minutes on 4 cores).
* Metal density is not checked in ``make signoff``. A separate ``drc`` run with ``density = true`` on the same GDS failed the minimum density rules of Activ, Metal1 to Metal5, TopMetal1 and TopMetal2 (global density, and the 800 um window rules on Metal2 to Metal5), because the block carries no fill. Fill is left to the chip, which owns TopMetal2 (``doc/integration.rst``).
* The IR drop is static, with ideal supplies on the 45 VDD and 43 VSS pin shapes of TopMetal1. The chip's own grid drop comes on top (``doc/integration.rst``).
* Crossings are checked for structure only: the Gray coding and the FIFO words' stability rest on the bench and the FIFO unit test. The shift-mode reset bypass is taken on its reason.
* Equivalence and the gate-level runs hold ``scan_en`` at 0. The scan path is covered by the shift simulation.
* Seven mutant survivors remain, as analysed in ``bench-2.rst``.
