signoff-8: the 2.0 layout with the scan controls held low in the comparisons
=============================================================================

Run signoff-8 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit c678edc, with an empty build folder and the current lock folder beside it. That commit differs from signoff-7's 63f7da7 in documents, records, the tools notes, the torn-tap fault's patch for CI, and the ``[[inserted]]`` entry of ``signoff/blff.toml``, which now holds ``test_mode`` at 0 beside ``scan_en`` (run bench-4); ``signoff/pending`` has lost the mutants row. The target built the block from the RTL, ran every own check with its fault target, wrote the hand-off views, and ran the sign-off command's full run and its release run. It took 47 minutes on twelve cores and ended with status 1, as it must with the power goal open::

   SIGNOFF OPEN blff (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, record
   SIGNOFF FAIL blff (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, levels
   make signoff: own checks and sign-off at commit c678edc, status 1

The first line is the full run, with the kit's extra DRC rules and the planted faults, the second the release run, in which no item may be open. The final DEF equals, byte for byte, that of signoff-7's working build, so the layout and all its figures are those of signoff-7. The full run wrote ``runs/signoff.csv`` again, equal to the committed file, and the release run compared with it (``record 16 of 16 items passed``).

Open item
---------

The one item is the row of ``signoff/pending``, and no other check failed::

   OPEN  goals        2 of 3 items passed, 0 s
           fail power_mw: 68.465 (at most 64.9)

Runs power-2 to power-4 give the power work.

Mutants and comparisons
-----------------------

The mutants check now passes in both runs::

   PASS  mutants      2 of 2 items passed, 378 s
           note: all: set aside by rule, without proof, and redrawn: 10, 13, 17, 28. Each changes only a RAM's
           idle pins, unused reads or order of words, or scan mode
           note: survivor 9 (all): rtl/blff_lookahead.sv:37: u_lookahead.enable stuck at 1
           note: survivor 29 (all): rtl/blff_lane.sv:88: g_lane[3].u_lane.shift_pass[1] inverted

It gives 93.3% over all modules and 90.0% in control logic, against 83.3% and 85.0% in signoff-7. The equivalence and RTL comparisons now hold ``test_mode`` low as well (``note: compared only with scan_en = 0, test_mode = 0``), and both pass. Run bench-4 gives what that change leaves to the own scan checks.

Other lines of the full run::

   PASS  bench        16 of 16 items passed, 120 s
   PASS  slack        39 of 39 items passed, 127 s
   PASS  clocks       16 of 16 items passed, 299 s
   PASS  power        4 of 4 items passed, 276 s
   PASS  drc          3 of 3 items passed, 1454 s
   PASS  faults       10 of 10 items passed, 73 s

Own checks
----------

Every own check passed and every fault target saw its check fail, with the same figures as in signoff-7:

::

   func slow: worst setup +2.306 ns at g_lane[1].u_lane.u_kernel.u_macro/B_MEN, from u_core_reset.stage3$_DFF_P_/Q
   func fast: worst hold +0.695 ns at g_lane[2].u_lane.u_kernel.u_macro/B_BM[31], from u_core_reset.stage3$_DFF_P_/Q
   func slow: 505 endpoints miss setup with the clear arcs timed, 0 in others not listed
   power_mw 57.783 within the limit of 61.490
   Pins: size and 995 pin shapes equal to the reference
   Input antenna: 498 inputs, 0 without a gate ratio, worst scan_in[4] at 179.8 of 200 (89.9%)
   Slices: 2228 cells, worst distance 0.00 um, 0 beyond 5.0 um
   HANDOFF MODELS PASS: every port within 0.025 ns, the scan ports in shift mode aside

Figures
-------

Setup WNS at ``func`` slow +0.542 ns, hold WNS +0.076 ns at ``func`` fast and +0.069 ns at ``shift`` fast, scan shift setup +17.334 ns at the slow corner, 68.465 mW in the window (macros 30.378, registers 19.796, logic 11.157, clock 7.133), static drop 0.293% (3.52 mV), 29,177 cells after synthesis and 38,930 after routing, 620,409 um2 of standard cells, clock slew 111 ps at the typical corner, coverage 100% of lines and 99.0% of branches, and 537.2 kS/s per cavity. Each equals signoff-7's.

The hand-off tables in ``doc/generated`` were copied from this run; they differ from signoff-7's only in the commit that they name.

Not done
--------

Only this one ``make signoff`` was run from a clean checkout of c678edc. The global-route overflow of 3 tracks is not a sign-off check and stays open (runs groute-5 and groute-6).
