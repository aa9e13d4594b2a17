signoff-7: the 2.0 layout
=========================

Run signoff-7 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit 63f7da7, with an empty build folder and the current lock folder beside it. That commit holds 1.1's function with the clock gates of run power-2, the clock tree of run power-4, the layout changes of run groute-5, the power goal over the workload's measured passes, and the two rows of ``signoff/pending``. The target built the block from the RTL, ran every own check with its fault target, wrote the hand-off views, and ran the sign-off command's full run and then its release run. It took 48 minutes on twelve cores and ended with status 1, as it must with items open::

   SIGNOFF OPEN blff (not signed off): 28 passed; open: mutants, goals; not applicable: frozen, rebuilt, levels, record
   SIGNOFF FAIL blff (not signed off): 29 passed; failed: mutants, goals; not applicable: frozen, rebuilt, levels
   make signoff: own checks and sign-off at commit 63f7da7-dirty, status 1

The first line is the full run, with the kit's extra DRC rules and the planted faults, the second the release run, in which no item may be open. The commit reads as changed because the full run writes ``runs/signoff.csv`` in the clone, which the release run then compares with (``record 16 of 16 items passed``). That file is committed as written. The final DEF equals, byte for byte, that of the working build from which runs power-4 and reset-3 were taken.

Open items
----------

The two items are those of ``signoff/pending``, and no other check failed::

   OPEN  goals        2 of 3 items passed, 0 s
           fail power_mw: 68.465 (at most 64.9)
   OPEN  mutants      1 of 2 items passed, 389 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)

Runs power-2 to power-4 give the power work and bench-3 the five mutant survivors.

Lines of the full run::

   PASS  bench        16 of 16 items passed, 82 s
   PASS  slack        39 of 39 items passed, 152 s
   PASS  clocks       16 of 16 items passed, 352 s
   PASS  power        4 of 4 items passed, 282 s
   PASS  drc          3 of 3 items passed, 1351 s
   PASS  faults       10 of 10 items passed, 54 s

Own checks
----------

Every own check passed and every fault target saw its check fail. Among them:

::

   func slow: worst setup +2.306 ns at g_lane[1].u_lane.u_kernel.u_macro/B_MEN, from u_core_reset.stage3$_DFF_P_/Q
   func fast: worst hold +0.695 ns at g_lane[2].u_lane.u_kernel.u_macro/B_BM[31], from u_core_reset.stage3$_DFF_P_/Q
   func slow: 505 endpoints miss setup with the clear arcs timed, 0 in others not listed
   power_mw 57.783 within the limit of 61.490
   Pins: size and 995 pin shapes equal to the reference
   Input antenna: 498 inputs, 0 without a gate ratio, worst scan_in[4] at 179.8 of 200 (89.9%)
   Slices: 2228 cells, worst distance 0.00 um, 0 beyond 5.0 um
   Instances: 38938 connected in the DEF, 38938 in the netlist, 0 missing, 0 extra
   HANDOFF MODELS PASS: every port within 0.025 ns, the scan ports in shift mode aside

The scan shift passed through all eight chains on the final netlist, the four-state reset runs passed on the RTL, the synthesized and the final netlist, the final netlist was proved equal to the RTL, and the exception count passed in both modes.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0 (signoff-7)
     - 1.1 (signoff-5, power-1)
   * - setup WNS, ``func`` slow
     - +0.542 ns
     - +0.550 ns
   * - hold WNS, ``func`` fast and ``shift`` fast
     - +0.076 and +0.069 ns
     - +0.085 and +0.080 ns
   * - scan shift setup, slow corner
     - +17.334 ns
     - +19.136 ns
   * - worst output setup, ``func`` slow
     - +2.156 ns (``cor_out_valid[2]``)
     - +1.699 ns (``cor_out_data[52]``)
   * - clock slew at the typical corner
     - 111 ps (at most 150)
     - not recorded
   * - power over the measured passes
     - 68.465 mW (goal 64.9)
     - 72.203 mW
   * - power over the whole run
     - 57.783 mW
     - 61.490 mW
   * - power by group in the window: macros, registers, logic, clock
     - 30.378, 19.796, 11.157, 7.133 mW
     - 30.379, 21.130, 11.674, 9.019 mW
   * - static IR drop
     - 0.293% (3.52 mV)
     - 0.206% (2.47 mV)
   * - cells after synthesis, after routing
     - 29,177 and 38,930
     - 29,640 and 39,947
   * - standard-cell area after routing
     - 620,409 um2
     - 625,322 um2
   * - wire length
     - 3.164 m
     - 3.185 m
   * - excepted and timed endpoints
     - 18,258 of 33,503
     - 18,446 of 33,534
   * - coverage, lines and branches
     - 100%, 99.0%
     - 100%, 99.0%
   * - mutants, all and control
     - 83.3%, 85.0%
     - 86.7%, 80%
   * - DRC markers, router violations, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - throughput per cavity
     - 537.2 kS/s
     - 537.2 kS/s

The static drop is computed at the power of the windowed run, 11% above the whole-run figure at which 1.1's was computed, so part of its rise from 2.47 to 3.52 mV comes from the window. We did not separate the rest from the checkerboard of rail stacks, for which the plan estimated about 0.1 mV. The drop stays far inside the 2% limit of 24 mV.

Not done
--------

Only this one ``make signoff`` of 2.0 was run from a clean checkout. A clean CI run of commit 07390e3, which adds the torn-tap fault's patch for the gated port B request and documents to 63f7da7, passed its 20 steps in 11 minutes on three cores.
