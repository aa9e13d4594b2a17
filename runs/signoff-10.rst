signoff-10: release 2.1 signed off at 150 MHz, open at 137.5 MHz
================================================================

Run signoff-10 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit a40adc5, with an empty build folder and the current lock folder beside it. The target built the block from the RTL, with the ECO of the valid outputs' drivers (run eco-2), ran every own check of the 137.5 MHz grade and every period-dependent check of the 150 MHz grade with their fault targets, wrote the hand-off views of both grades, and ran the sign-off command's full and release runs on both configurations. It took 72 minutes on twelve cores and ended with status 1, as it must while the 137.5 MHz grade's power goal is open::

   SIGNOFF OPEN blff (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, record
   SIGNOFF FAIL blff (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS blff_150: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS blff_150: 31 passed; not applicable: frozen, rebuilt, levels
   make signoff: own checks and sign-off at commit a40adc5-dirty, status 1
   make signoff: signoff/blff.toml: SIGNOFF OPEN blff (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, record
   make signoff: signoff/blff.toml (release run): SIGNOFF FAIL blff (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, levels
   make signoff: signoff/blff_150.toml: SIGNOFF PASS blff_150: 30 passed; not applicable: frozen, rebuilt, levels, record
   make signoff: signoff/blff_150.toml (release run): SIGNOFF PASS blff_150: 31 passed; not applicable: frozen, rebuilt, levels

The first two lines are the 137.5 MHz grade's full and release runs, the next two the 150 MHz grade's, and the last lines are the target's summary. The full runs, with the kit's extra DRC rules and the planted faults, each wrote their configuration's rows of ``runs/signoff.csv`` (hence ``-dirty``), and each release run compared with them. The file is committed as the runs wrote it. Up to the ECO the layout equals signoff-9's byte for byte: the route stage's filled database and the global route are the same, and the final DEF differs only in the three drivers and their six nets.

The 150 MHz grade
-----------------

Every check passed on ``signoff/blff_150.toml``, the goals among them (throughput 586 kS/s per cavity against at least 585, die area), and its faults check planted the same ten faults as the 137.5 MHz configuration. Lines of the full run::

   PASS  bench        16 of 16 items passed, 57 s
   PASS  slack        39 of 39 items passed, 93 s
   PASS  clocks       16 of 16 items passed, 228 s
   PASS  power        4 of 4 items passed, 228 s
   PASS  ir           2 of 2 items passed, 273 s
   PASS  lvs          11 of 11 items passed, 359 s
   PASS  drc          3 of 3 items passed, 1178 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       10 of 10 items passed, 61 s
   figures: bench_cavity_ksps=586 ... power_mw=75.238 period_ns=6.6667 setup_slack_ns=0.02338 hold_slack_ns=0.088275

The grade's own checks at 6.6667 ns, each with its fault target::

   func slow: worst setup +1.543 ns at g_lane[3].u_lane.u_kernel.u_macro/A_MEN, from u_core_reset.stage3$_DFF_P_/Q
   func slow: 746 endpoints miss setup with the clear arcs timed, 0 in others not listed
   HANDOFF MODELS PASS: every port within 0.025 ns, the scan ports in shift mode aside
   blff_150: bench at 6.6667 ns, window 92337.096 to 431939.799 ns
   blff_150: power over the whole run 62.63 mW
   Valid clears: period 6.6667 ns, worst +0.189 ns
   Setup margin: 1 endpoints within 0.05 ns of zero setup slack at the grade's period, 55 listed, in 8 classes

The setup-margin classes equal those of run grade-1. With the flow's own extraction, which the layout's final report reads, the same lane 5 rounding path misses by 15 ps at 150 MHz (``flow/mode_timing.tcl`` at the grade's period on this layout: ``func slow: setup -0.015 ns``). Sign-off's extraction gives it +0.023 ns, and sign-off's is the figure that counts. The difference shows how thin the grade's margin is.

The 137.5 MHz grade
-------------------

The one item open is the row of ``signoff/pending``, and no other check failed::

   OPEN  goals        2 of 3 items passed, 0 s
           fail power_mw: 69.121 (at most 64.9)

Every own check passed and every fault target saw its check fail, with the figures of signoff-9 except where the ECO moved them:

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.1, signoff-10
     - 2.0, signoff-9
   * - setup WNS, ``func`` slow
     - +0.629 ns
     - +0.629 ns
   * - hold WNS, ``func`` fast and ``shift`` fast
     - +0.088 and +0.088 ns
     - the same
   * - power over the measured passes
     - 69.121 mW (goal 64.9)
     - 69.120 mW
   * - power over the whole run (``make check-whole-run-power``)
     - 58.420 mW
     - 58.419 mW
   * - static IR drop, worst rail
     - 0.310% (3.72 mV)
     - the same
   * - worst valid output clear at F + 3 (``make valid-clears``)
     - +0.795 ns, ``cor_out_valid[4]``
     - +0.345 ns, ``cor_out_valid[2]``
   * - reset endpoints classed, none left over
     - 525
     - 525
   * - cells after synthesis, after routing
     - 29,177 and 38,951
     - the same
   * - standard-cell area after routing
     - 621,154 um2
     - 621,107 um2
   * - global-route overflow
     - none
     - none
   * - excepted and timed endpoints
     - 18,258 of 33,503
     - the same
   * - coverage, lines and branches; mutants
     - 100%, 99.0%; 93.3% and 90.0%
     - the same

The hand-off tables in ``doc/generated`` and ``doc/generated/blff_150`` were copied from this run. The exception and spare tables were made again from its final database.

Second run, at the commit that records the first
-------------------------------------------------

Commit 0ce8f9b adds this record's first version, ``runs/signoff.csv``, the pending row's new text, the hand-off and exception tables and the documents to a40adc5, and changes no file that the layout reads. ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of it, with the same lock folder beside it, took 78 minutes and ended as before::

   make signoff: own checks and sign-off at commit 0ce8f9b, status 1
   make signoff: signoff/blff.toml: SIGNOFF OPEN blff (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, record
   make signoff: signoff/blff.toml (release run): SIGNOFF FAIL blff (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, levels
   make signoff: signoff/blff_150.toml: SIGNOFF PASS blff_150: 30 passed; not applicable: frozen, rebuilt, levels, record
   make signoff: signoff/blff_150.toml (release run): SIGNOFF PASS blff_150: 31 passed; not applicable: frozen, rebuilt, levels

Its final DEF equals that of the first run byte for byte (sha256 ``05747b93c8ef7852...``), it rewrote ``runs/signoff.csv`` equal to the committed file (the clone stayed clean), and the open row now names this run. A clean CI run of 0ce8f9b passed its 23 steps in 8 minutes beside it.

Not done
--------

A clean CI run of a40adc5 (``.ci/run`` with an empty HOME) passed its 23 steps in 7 minutes while this run went on beside it. No chip-level run read the views of either grade.
