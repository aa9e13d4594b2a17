regress-1: every bench test on 25 more seeds, 1.0 and 1.1
=========================================================

Sign-off runs the bench's twelve listed runs in Verilator, and the failure of seed 6 in the team's simulator (``runs/reset-1.rst``) showed how little twelve seeds cover. ``make regress`` runs every test of the bench on 25 seeds from 101 up that no run list holds, on the 1.0 RTL with its testbench and on the patched 1.1 RTL with its own, in the team's simulator through ``tools/simulate.sh``. It runs four jobs of two threads on CPUs 0 to 7 and writes ``build/regress/table.tsv`` (test, seed, revision, verdict, first error) and ``summary.txt``. A run passes only with the bench's pass line, no ERROR line and a clean exit, and the target exits non-zero on any failure. ``make regress-fault`` runs two seeds of the arith test on a copy of the RTL whose ties always round up, and a test name that the bench does not know, and must see all four rows fail. It is not part of CI or ``make signoff``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Test
     - 1.0, first run
     - 1.1, first run
     - 1.0, at c725c98
     - 1.1, at c725c98
   * - arith, fitter, lead, link
     - 100 of 100
     - 100 of 100
     - 100 of 100
     - 100 of 100
   * - reset_core, reset_link, reset_sweep
     - 75 of 75
     - 75 of 75
     - 75 of 75
     - 75 of 75
   * - workload
     - 25 of 25
     - 25 of 25
     - 25 of 25
     - 25 of 25
   * - saturation
     - no such test
     - 19 of 25
     - no such test
     - 25 of 25

The first run was made on the branch that added the target, on top of commit 2286dc6 with the model of reset-1 not yet corrected. The last, at commit c725c98, took 140 s::

   Seed regression, 425 runs in 140 s
   regress: 425 passed, 0 failed

Seeds 101 to 125 did not meet the model's fault of reset-1. ``reset_core`` on seeds 1 to 40 did, on 6, 24 and 38 of both revisions, and passes on all 40 with the corrected model.

The saturation test of 1.1
--------------------------

Six runs of the 1.1 saturation test failed (seeds 105, 107, 113, 116, 120 and 122) with::

   bench: status read for after reset missed its pass

The test's first check reads the status register right after four calibration writes and binds the read to the pass in progress. When the last calibration response came back 211 to 226 edges into the 256-edge pass, the read found no slot before the pass ended, and the bench dropped it. The design never received the read, so the testbench was at fault. Seeds that passed had their read accepted about 20 edges after the last response. The test now waits for an early offset of a pass before that read, as the other timed checks do (commit 8a92529, in ``eco/tb.patch``). An instrumented copy of the bench logged every timed word on 25 seeds of every test: no other read was dropped, and the latest binding of a read came at offset 33. The lead test binds setting words as late as offset 191. None was dropped, and the model would skip a dropped one too, so it could cost coverage but not give a false failure.

What the failures taught
------------------------

- The case of reset-1, a tap whose two candidates a refit's saturation joins, is a directed part of ``reset_core`` (commit 9cd4153), so both listed runs of that test reach it in either simulator.
- The saturation test's fault was a race of the bench with its own pass timing. Its listed run (seed 9) had passed only because of where its clock phases put the read, and the fix removes the race for every seed, so no directed case is added for it.

Not done
--------

- The regression runs the RTL only, in the team's simulator only. The netlists and Verilator are run on the listed seeds alone, by sign-off.
- No failure stays open.
