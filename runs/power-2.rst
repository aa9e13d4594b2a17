power-2: clock gates on the held buses (attempt 1 of the power goal)
=====================================================================

Release 2.0 must draw at most 64.9 mW over the workload's measured passes, 90% of release 1.1's 72.203 mW over the same window (run power-1). This first attempt is the RTL change of ``doc/plan.rst`` (Revision 2.0, Power): each register bus of the plan's table, which held its value through a mux on a free clock, now sits behind a ``blff_clock_gate`` that opens on the condition that selects the new value. Fourteen gates in all, over 454 flops: each lane's port B request (42 bits), the control's command word, kernel request and response word, the fitter's residual operand, the sequencer's pass counters, the history's write word and delayed charge, and the charge. The same commit takes the reset off ``tl_out_data`` (run reset-3), whose share of the change was not separated.

The layout before the change is that of commit e150957, the 2.0 floorplan and flow with 1.1's RTL. The layout after it is that of commit be2747b (the change is 243d29d; be2747b adds only the reset classes). Both were built with the flow at eight threads, and the power comes from sign-off's power check in ``make handoff`` with the ``[power]`` window of ``signoff/blff.toml``. The whole-run figure is from ``make check-whole-run-power``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (e150957)
     - After (be2747b)
     - Change
   * - power over the window (mW)
     - 72.339
     - 69.339
     - -3.000
   * - clock tree and gates (mW)
     - 9.571
     - 8.316
     - -1.255
   * - registers (mW)
     - 21.514
     - 19.844
     - -1.670
   * - logic (mW)
     - 10.874
     - 10.801
     - -0.073
   * - macros (mW)
     - 30.380
     - 30.379
     - 0
   * - power over the whole run (mW)
     - 61.622
     - 58.580
     - -3.042
   * - ``func`` setup, slow corner, flow (ns)
     - +0.522
     - +0.404
     - -0.118
   * - ``func`` hold, fast corner, flow (ns)
     - +0.086
     - +0.087
     - +0.001
   * - ``shift`` hold, fast corner, flow (ns)
     - +0.074
     - +0.048
     - -0.026
   * - standard cells after routing
     - 39,242 (627,115 um2)
     - 38,994 (624,928 um2)
     - -248 (-2,187 um2)
   * - clock gates in the netlist
     - 94
     - 108
     - +14
   * - global-route overflow
     - 4 tracks on 4 edges
     - 1 track on 1 edge
     -

The saving, 3.0 mW, is above the 2.3 mW that power-1 bounds for these buses. That bound counted the held flops' clock pins and data less a gate each. It left out the clock tree cells that now sit behind each new gate, which stop with it, and the hold muxes, which are gone. We did not break the difference down further.

The 2.0 layout before the change already drew 0.14 mW more than 1.1 in the window (72.339 against 72.203 mW), with its clock tree at 9.571 against 9.019 mW. That difference was not analysed. The goal remains 64.9 mW, 4.4 mW below this attempt.

Checks
------

The locked bench passes all twelve runs on the new RTL in sign-off's function checks, with coverage at its bar. Sign-off's mutants check catches 25 of the 30 mutants that it draws from the new RTL, one short of its bar; run bench-3 shows that the five survivors change no output. The final netlist is proved equal to the RTL in ``make signoff`` (run signoff-7).
