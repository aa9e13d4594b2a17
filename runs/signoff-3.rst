signoff-3: sign-off of the release layout
=========================================

The layout is that of groute-4: 364 spare cells in fixed groups and fewer rail-to-strap via stacks at the macro corners. Since signoff-2 the sign-off run also holds the kit's extra DRC rules, plants the project's own faults, checks the new die-area goal, and is followed by a release run. The flow's own report after routing now gives each corner its own parasitics (route-2), and the hand-off gained antenna data, a LEF check, a pin table, shift-mode models with their check in a test top, and the clock, power and supply tables.

.. image:: signoff-3.png

The picture shows the cells and macros of the routed layout without filler and wires: the six kernels in two columns with their lane strips, the lookahead in the spine, the history in the south band and the pass-through columns at the west and east edges.

Runs
----

``make signoff SIGNOFF_ARGS=--record`` in a clean checkout of commit 7c6d0dd rebuilt the block from the RTL in 51 minutes on 8 threads, ran the project's own checks with their fault targets and the hand-off, and then both sign-off runs. The target ended with status 0, and the final DEF was the same, byte for byte, as that of the working build. The first run wrote the figures into ``runs/signoff.csv``, committed as 988c76a::

   PASS  drc          3 of 3 items passed, 1722 s
   PASS  faults       9 of 9 items passed, 66 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS blff: 30 passed; not applicable: frozen, rebuilt, levels, record

The release run followed in the same checkout, with that record::

   PASS  drc          3 of 3 items passed, 635 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       9 of 9 items passed, 65 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS blff: 31 passed; not applicable: frozen, rebuilt, levels

``make signoff`` in a clean checkout of commit efe2c6c, which adds only documents and the record to 7c6d0dd, built the same final DEF byte for byte in 52 minutes and gave ``SIGNOFF PASS blff: 31 passed; not applicable: frozen, rebuilt, levels`` in the full run, with ``record`` comparing the 16 figures, and the same in the release run. The target ended with status 0. That commit is release 1.0.

With the extra rules the DRC check took 29 minutes of the first run, against 11 without them. The ``goals`` check holds the die to the locked 2,445,800 um2 (2,445,793 um2). The faults check planted the nine faults of ``tests/faults`` and each own check failed on its fault with its message.

Figures
-------

Setup and hold are the sign-off command's ``setup`` and ``hold`` items, which end at registers and macros; the output checks are items of their own (worst output setup +1.699 ns ``func`` slow, +19.136 ns ``shift`` slow, ``rst_core_n`` to ``tl_in_ready``).

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - func
     - slow, 1.08 V, 125 C
     - +0.551
     - +0.343
   * - func
     - typical, 1.2 V, 25 C
     - +2.739
     - +0.181
   * - func
     - fast, 1.32 V, -40 C
     - +3.305
     - +0.085
   * - shift
     - slow
     - +24.155
     - +0.311
   * - shift
     - typical
     - +27.242
     - +0.167
   * - shift
     - fast
     - +28.968
     - +0.080

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-2
     - signoff-3
   * - setup WNS, slow corner
     - +0.495 ns, lane 2 multiplier
     - +0.551 ns, lane 5 multiplier (``operand_tap_i[4]`` to ``product_i[13]``)
   * - hold WNS, every mode and corner
     - +0.067 ns, ``scan_in[3]``, shift fast
     - +0.080 ns, ``scan_in[4]`` to ``u_history.write_charge[9]``, shift fast
   * - cells after routing
     - 39,340, 619,572 um2, 56.6%
     - 39,947 (364 spare and 156 tie cells among them), 625,322 um2, 56.8%
   * - wire length, vias
     - 3,186,525 um, 302,616
     - 3,173,553 um, 303,494
   * - overflow at global route
     - 9 tracks
     - 18 tracks on 18 edges (groute-4 explains each)
   * - clock latency and skew, ``clk_core``, slow
     - 1.87 ns mean, 0.16 ns skew
     - 1.91 ns mean, 0.15 ns skew, slew 64 ps
   * - power, workload run, typical corner
     - 61.5 mW
     - 61.3 mW (macros 22.6 mW, clock 8.6 mW)
   * - static IR drop
     - 0.171% on VDD
     - 0.206% on VDD (2.47 mV), 0.189% on VSS
   * - DRC, LVS
     - main deck 0 markers, LVS clean
     - main and extra rules 0 markers, LVS clean
   * - exceptions, excepted endpoints
     - 12, 18,442 of 33,527
     - the same; every one listed in the plan with its reason and proof
   * - coverage, mutants
     - 100% / 99.0%, 90% / 80%
     - the same

Flow against sign-off
---------------------

``make finish`` times each mode at the slow and fast corners with the flow's own extraction, one corner per session (route-2). On this layout its setup and hold at registers and macros read:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, flow / sign-off (ns)
     - Hold, flow / sign-off (ns)
   * - func, slow
     - +0.483 / +0.551
     - +0.344 / +0.343
   * - func, fast
     - +3.302 / +3.305
     - +0.087 / +0.085
   * - shift, slow
     - +24.138 / +24.155
     - +0.313 / +0.311
   * - shift, fast
     - +28.962 / +28.968
     - +0.080 / +0.080

Every figure lies within 17 ps of sign-off's but ``func`` setup at the slow corner, which the flow reads 68 ps tighter on the same lane 5 multiplier path. route-2 traced this to the flow's extraction, which gives short nets about 0.07 fF more per pin than sign-off's, and showed that with sign-off's own parasitics the same sessions match within 4 ps. The difference is on the safe side. Repair at global route still judges the platform's nominal estimates, which route-2 also explains.

Hand-off
--------

* The LEF check passed (997 pins with 1,083 shapes, the outline and 6 blocked layers agree with the database) and failed on its moved pin. The antenna step found all 1,004 values of the abstract writer equal to the database and added 122 gate areas on the pin layer.
* The model comparison in the test top passed: every judged port within 9 ps of flat timing in both modes at the slow and fast corners. ``scan_in[0]`` differs by 55 ps (setup) and 50 ps (hold) at the slow corner, so the chip times the scan ports flat in shift mode, as the integration notes say.
* The constraints sessions read sign-off's worst slack within 4 ps in shift mode at the slow and fast corners, and within 71 ps in ``func`` mode (typical and fast corner setup, not traced).
* Clock insertion, power and supply tables were written and copied into ``doc/generated`` at 7c6d0dd (SRAM clock pins 1.02 ns ahead of the mean register at the slow corner, 51.1 mA on each supply).

Not checked
-----------

* The kit's density rules were not run; the block carries no fill, and the chip fills it.
* The release run leaves out the kit's extra DRC rules for a block of over 10,000 cells; the first run of the same target held them.
* The IR drop is static, at the typical corner's workload power, with ideal supplies on the TopMetal1 pin shapes.
* Crossings are checked for structure only, and the shift-mode reset bypass is taken on its reason.
* Equivalence and the gate-level runs hold ``scan_en`` at 0; the scan path is covered by the shift simulation through all eight chains. Capture in test mode is not simulated.
* Seven mutant survivors remain, as analysed in ``bench-2.rst``.
* No metal-only fix has been tried on the spare cells.
* ``make early`` was not rerun on this placement.
