signoff-2: sign-off of the layout after groute-3
================================================

The layout changed three times after signoff-1: the spine strips are released before legalization (groute-2), the rail via stacks are two cuts wide (groute-3), and the repair after the tree works to a setup margin of 0.4 ns (groute-3). The hand-off views are now written per corner from sign-off's parasitics (handoff-1).

.. image:: signoff-2.png

Runs
----

* ``make signoff`` in the working build at commit 351b857 (two cuts, no setup margin): the sign-off command passed every check but ``record``, whose setup figure had moved, with setup +0.125 ns on the control's readback path. That led to the setup margin. The project's floorplan check on the final database reported chain 1 as ungated, a fault of the check that is described below; we saw it only after the next run.
* ``make signoff SIGNOFF_ARGS=--record`` in a clean checkout of commit 7109816 rebuilt everything from synthesis in 19 minutes on 8 threads and gave ``SIGNOFF PASS blff: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``. It wrote the figures into ``runs/signoff.csv``. The target still failed, since the project's floorplan check on the final database reported the scan outputs of chains 0 to 3 as ungated. Repair had put an inverter pair on ``test_mode``'s tree, and chain 1's last flop also feeds functional AND gates, neither of which the check followed. Equivalence and the scan shift simulation passed on the same netlist. The check was corrected in commit cfaa03e, with a new fault target that gates one scan output with an inverted ``test_mode``.
* ``make signoff`` in a clean checkout of commit 84a8d15, after those fixes, rebuilt the same layout in 22 minutes, every own check and fault target passed, and the sign-off command gave ``SIGNOFF PASS blff: 30 passed; not applicable: frozen, rebuilt, levels, faults``, with ``record`` matching the 16 figures recorded at 7109816. The target ended with status 0.

Verdict
-------

::

   PASS  crossings    9 of 9 items passed, 142 s
   PASS  slack        39 of 39 items passed, 211 s
   PASS  clocks       16 of 16 items passed, 501 s
   PASS  routing      6 of 6 items passed, 499 s
   PASS  gatesim      24 of 24 items passed, 615 s
   PASS  ir           2 of 2 items passed, 622 s
   PASS  mutants      2 of 2 items passed, 829 s
   PASS  drc          3 of 3 items passed, 849 s
   PASS  lvs          11 of 11 items passed, 851 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS blff: 30 passed; not applicable: frozen, rebuilt, levels, faults

The lines above are an excerpt of the run at 84a8d15; the lock, design, size, structure, bench, placement, antenna, grid, macros, equiv, coverage, parasitics, electrical, corners, rtl, exceptions, constrained, sdc, power and goals checks passed too.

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
     - +0.495
     - +0.308
   * - func
     - typical, 1.2 V, 25 C
     - +2.782
     - +0.160
   * - func
     - fast, 1.32 V, -40 C
     - +3.312
     - +0.079
   * - shift
     - slow
     - +23.144
     - +0.276
   * - shift
     - typical
     - +26.580
     - +0.145
   * - shift
     - fast
     - +28.545
     - +0.067

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-1
     - signoff-2
   * - setup WNS, slow corner
     - +0.415 ns
     - +0.495 ns, a lane multiplier (``product_q[25]`` of lane 2)
   * - hold WNS, every mode and corner
     - +0.048 ns
     - +0.067 ns, ``scan_in[3]`` in shift at the fast corner
   * - cells after routing
     - 39,221, 615,604 um2
     - 39,340, 619,572 um2, 56.6% utilization with the macros
   * - wire length, vias
     - 3,233,141 um, 310,923
     - 3,186,525 um, 302,616
   * - overflow at global route
     - 55 tracks
     - 9 tracks
   * - clock latency and skew, ``clk_core``
     - 2.07 ns latency
     - 1.87 ns mean latency, 0.16 ns skew
   * - power, workload run, typical corner
     - 61.4 mW
     - 61.5 mW (macros 22.6 mW, clock 9.0 mW)
   * - static IR drop
     - 0.079%
     - 0.171% on VDD (2.05 mV), 0.162% on VSS
   * - DRC, LVS
     - clean
     - 0 markers, LVS clean
   * - coverage
     - 100% lines, 99.0% branches
     - the same
   * - mutants
     - 90% of 30, 80% of 20
     - the same

The mode table gives the ``setup`` and ``hold`` items of the slack check; the output, recovery and removal checks have their own items, and in shift mode an output path is the tightest of them (+18.683 ns at the slow corner, ``rst_core_n`` to ``tl_in_ready``). The drop rose with the narrower via stacks, and stays under a tenth of the limit.

Not checked
-----------

* The kit's extra DRC rules are left out of ``make signoff`` (``[decks] extra_rules = false``). A separate ``drc`` run with them on, on the GDS of the working build at commit 7109816 (the same DEF, byte for byte, as the clean checkouts), passed 3 of 3 items in 33 minutes on 4 cores.
* The density rules were not run on this layout. On the route-1 layout they failed for lack of fill (signoff-1), and the block still carries no fill.
* The IR drop is static, with ideal supplies on the TopMetal1 pin shapes.
* Crossings are checked for structure only, and the shift-mode reset bypass is taken on its reason.
* Equivalence and the gate-level runs hold ``scan_en`` at 0. The scan path is covered by the shift simulation through all eight chains.
* Seven mutant survivors remain, as analysed in ``bench-2.rst``.
