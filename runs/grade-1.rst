grade-1: the 2.0 layout judged at 150 MHz
=========================================

The 150 MHz grade is judged on the 2.0 layout of run signoff-9 before any change, with ``signoff/blff_150.toml`` and the grade's own checks at 6.6667 ns (commit 50ad9e7 with the layout rebuilt from it). The layout stages read only the 137.5 MHz period, and the rebuilt final DEF equals signoff-9's byte for byte (sha256 ``a40aec3b83344fe5...``), so every figure below is that layout's.

What was run
------------

* ``signoff run signoff/blff_150.toml --only lock,design,timing``: lock, design, parasitics, corners, electrical and slack passed (39 of 39 slack items).
* ``make GRADE=blff_150 grade-checks setup-margin handoff``: the core reset's paths to the macros, the reset endpoint classes, the hand-off models in the test top, each with its fault target, the workload window at 6.6667 ns, the power over the whole run, and the grade's timing views and tables.
* The same targets at 137.5 MHz with ``make own-checks handoff``, all passing, for comparison.

The checks of the shared layout (floorplan, slices, scan, four-state reset, equivalence, abstract, pins kept, input antenna, spares) were not repeated for the grade. The full sign-off run with gate simulation, DRC and LVS was not run on 2.0 at 150 MHz; run signoff-10 runs it on the layout that we keep.

Timing
------

Every setup slack inside ``clk_core`` falls by the 0.606 ns that the period loses, as ``doc/plan.rst`` (Revision 2.1) derives. Sign-off's figures at 150 MHz::

   setup_slack_func_slow_1p08V_125C_ns=0.023367  setup_slack_func_typ_1p20V_25C_ns=2.191491
   setup_slack_func_fast_1p32V_m40C_ns=2.583669  hold_slack_ns=0.088275  period_ns=6.6667

``make GRADE=blff_150 setup-margin`` lists the endpoints under 0.3 ns of setup slack at 150 MHz at the slow corner with sign-off's parasitics, each with its slack at 137.5 MHz:

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Within 50 ps
     - Worst at 150 MHz (ns)
     - Worst at 137.5 MHz (ns)
     - Needed at 137.5 MHz (ns)
   * - ``g_lane[*].u_lane.rounded_i[*]``
     - 3
     - 1
     - +0.023
     - +0.629
     - 0.606
   * - ``u_fitter.product_i[*]``
     - 4
     - 0
     - +0.109
     - +0.715
     - 0.606
   * - ``g_lane[*].u_lane.accumulator_q[*]``
     - 7
     - 0
     - +0.130
     - +0.736
     - 0.606
   * - ``g_lane[*].u_lane.product_i[*]``
     - 18
     - 0
     - +0.137
     - +0.743
     - 0.606
   * - ``g_lane[*].u_lane.accumulator_i[*]``
     - 4
     - 0
     - +0.156
     - +0.762
     - 0.606
   * - ``g_lane[*].u_lane.product_q[*]``
     - 17
     - 0
     - +0.160
     - +0.766
     - 0.606
   * - ``u_control.response_data[*]``
     - 1
     - 0
     - +0.172
     - +0.778
     - 0.606
   * - ``u_fitter.product_q[*]``
     - 1
     - 0
     - +0.291
     - +0.897
     - 0.606

One endpoint lies within 50 ps of zero: lane 5's ``rounded_i[16]``, from ``shift_round[0]``. Every listed endpoint needs exactly 0.606 ns more slack at 137.5 MHz than it needs at 150 MHz, so a later change of this layout must keep each class's 137.5 MHz slack above 0.606 ns.

The grade's own checks
----------------------

.. list-table::
   :header-rows: 1

   * - Check at 6.6667 ns
     - Result
   * - ``check-reset-paths``
     - pass; 567 macro pins, worst setup +1.543 ns (lane 3 ``A_MEN``, ``func`` slow), worst hold +0.715 ns (``func`` fast); the fault target sees 266 misses
   * - ``reset-classes``
     - **fail**: ``cor_out_valid[2]`` is 0.261 ns late at F + 3 and falls in no class; the fault target passes
   * - ``check-handoff-models``
     - pass; every judged port within 25 ps, the scan ports in shift mode aside; the fault target passes
   * - ``power-window``
     - pass; ``from_ns`` = 92,337.096 ns (pass 54), ``to_ns`` = 431,939.799 ns in the Verilator run at 6.666 ns a cycle

The failing line of ``build/reset_classes_150/func_slow.tsv``::

   cor_out_valid[2]  -0.261  u_core_reset.stage3$_DFF_P_/Q  others  valid late at F + 3, where it must be low (Interface specification, Core reset)

The path, its cause and the fix are in ``doc/plan.rst`` (Revision 2.1) and run eco-2.

Power
-----

.. list-table::
   :header-rows: 1

   * - Figure (2.0 layout)
     - 137.5 MHz
     - 150 MHz
   * - power in the workload window
     - 69.12 mW
     - 75.24 mW
   * - of it in the macros / the clock network
     - 30.38 / 7.69 mW
     - 33.14 / 8.37 mW
   * - power over the whole run
     - 58.42 mW
     - 62.63 mW
   * - static IR drop
     - 0.310% (3.72 mV)
     - 0.342% (4.10 mV)

The whole run at 150 MHz is above the 137.5 MHz grade's limit of 61.49 mW, as expected for the same work done faster. That limit and the power goal belong to ``signoff/blff.toml`` only.
