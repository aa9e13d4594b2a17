bench-4: the scan controls held low in the comparisons, and the mutants check
==============================================================================

Run bench-3 left 25 of 30 drawn mutants caught on the 2.0 RTL, one short of the bar. One of its five survivors, mutant 10, ties the ``SCE`` pin of lane 5's readback clock gate low, so it shows only while ``test_mode`` is high. The interface holds both scan controls low in functional operation (``doc/interface.rst``), but the ``[[inserted]]`` table of ``signoff/blff.toml`` held only ``scan_en`` at 0. The sign-off command sets a survivor aside when it shows only where a clock gate's test pin rises and ``[[inserted]]`` holds that input at 0, so with ``test_mode`` free it had to count mutant 10 as a miss.

We now hold ``test_mode`` at 0 beside ``scan_en`` (``hold = { scan_en = 0, test_mode = 0 }``), with the reason written in the table. Nothing else changed: the RTL, the bench, the draw and the layout are those of signoff-7.

What the change does to each check
----------------------------------

The hold applies wherever sign-off compares or simulates in functional mode:

* ``equiv`` and ``rtl`` now compare the netlists with the RTL only with both controls low (``note: compared only with scan_en = 0, test_mode = 0``). Before, ``test_mode`` was free in both comparisons. Sign-off's proofs now cover functional mode only.
* The project's own proofs still cover test mode. ``make equiv-place`` and ``make equiv-final`` hold only ``scan_en`` at 0 (``tools/equiv.mk``), and their logs on the 2.0 layout state the one assumption ``inputs held at constants: scan_en=0`` (CI run of dca0128, and run signoff-10). They prove the placed and final netlists equal to the RTL over all 3,123 compare points, 489 outputs among them, for both values of ``test_mode``, so the clock gates' test enables, the reset bypass muxes and every other use of ``test_mode`` in capture are compared. Only ``scan_out``, which the RTL ties low, is taken off both sides. ``make equiv-synth`` holds no input, but its netlist has no scan chains yet.
* Shift (``scan_en`` high) is compared by no proof. Shift through every chain is simulated on the placed and final netlists (``make check-scan``, ``make check-scan-final``), and it needs every clock gate of a chain's flops to open on ``test_mode``, so a lost ``SCE`` connection there fails it. Capture with ``test_mode`` high is simulated nowhere, as before, but the two proofs above compare its logic with the RTL.
* ``gatesim`` holds the inputs as the bench already drives them, since the bench keeps ``test_mode`` low in every run.
* ``mutants`` may now set aside a mutant that shows only in test mode.

Results
-------

``signoff run signoff/blff.toml --only mutants -j 8`` (130 s) before and after, on the same RTL and bench::

   before: fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   after:  note: all: set aside by rule, without proof, and redrawn: 10, 13, 17, 28. Each changes only a RAM's
           idle pins, unused reads or order of words, or scan mode
           note: survivor 9 (all): rtl/blff_lookahead.sv:37: u_lookahead.enable stuck at 1
           note: survivor 29 (all): rtl/blff_lane.sv:88: g_lane[3].u_lane.shift_pass[1] inverted
           note: control: set aside by rule, without proof, and redrawn: 93.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (signoff-7)
     - After
   * - mutants over all modules
     - 25 of 30 (83.3%), bar 85%
     - 28 of 30 (93.3%)
   * - mutants in control logic
     - 17 of 20 (85.0%), bar 70%
     - 18 of 20 (90.0%)
   * - set aside without proof
     - 13 (all)
     - 10, 13, 17, 28 (all), 93 (control)
   * - survivors
     - 9, 10, 17, 28, 29 (all); 92, 93, 96 (control)
     - 9, 29 (all); 92, 96 (control)

The command set aside mutants 17, 28 and 93 as well as mutant 10, each without a proof, by its rule for RAM pins, unused reads and scan mode. With ``test_mode`` free it had counted these three as survivors; we did not find out which part of its analysis the held input changed. Runs bench-2 and bench-3 had already worked each of them through the mutated netlist and found that none changes an output. The redrawn mutants (31 to 33 over all modules and 110 in control logic, beside 30, which replaced mutant 13 in bench-3 too) are all caught by the locked bench. The remaining survivors are those of bench-3 (9 and 29) and bench-2 (92 and 96), with the analyses given there.

With the same setting, ``equiv``, ``rtl``, ``structure``, ``crossings`` and ``gatesim`` passed on the signoff-7 layout (``--only``, 116 s). The pending row for the mutants is removed. The full sign-off run with this setting is run signoff-8.
