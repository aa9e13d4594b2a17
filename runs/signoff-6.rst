signoff-6: release 1.1 signed off again from its own commit
===========================================================

The sources now hold 1.1's function, and the metal-only flow that built release 1.1 is gone from the working tree. Run signoff-6 shows that the release can still be built and signed off from its own commit, as a new user would do it. We cloned the repository into a fresh folder, checked out commit 6538206, and put beside the checkout a lock folder holding only that commit's own ``signoff/blff.limits.toml``, so that no later lock stood beside it (``doc/release_notes.rst``, Signing off a release again). The build folder started empty. ``make signoff`` then built release 1.0 from its RTL, applied the ECO of 1.1, ran the own checks of both layouts with their fault targets, wrote the views of both, and ran the sign-off command on both configurations, each followed by its release run. It ended with status 0 after 70 minutes, on seven cores shared with other runs::

   SIGNOFF PASS blff: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS blff_eco1: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS blff: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS blff_eco1: 32 passed; not applicable: rebuilt, levels
   make signoff: own checks and sign-off at commit 6538206, status 0

Both final DEFs equal, byte for byte, those of the working build of signoff-5 (MD5 ``230d416b...`` for 1.0 and ``5f8b6309...`` for 1.1). The abstract of 1.1 written by this run gives the same size and the same 995 signal pin shapes as ``tests/cases/pins_1v1.tsv``, the reference that release 2.0 is held to. The figures in the full runs were those of the record at that commit: ``clk_core`` setup slack +0.551 ns and hold slack +0.080 ns on 1.0, power 61.30 mW on 1.0 and 61.49 mW on 1.1 over the whole workload run.

Release 1.0 alone (commit efe2c6c) was not signed off again in this way. Its layout is the base that the same run rebuilt.
