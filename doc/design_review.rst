Design review
=============

The plan was reviewed against the requirements by reading before design work, and a second set of cases was worked through later. Rows E1 to E5 are the faults found by reading the change of revision 1.1 before it was made. Each row gives the failing case as it stood in the plan, its severity, the fix now in ``plan.rst`` and ``interface.rst``, and the test or run that covers it. Bench runs are named by their plusargs in ``design.json``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A PRELOAD of the kernel being refitted is overwritten a few cycles later by the fitter's write of the old tap plus its update.
     - high
     - A PRELOAD for the refitted cavity cancels the fitter's remaining writes in that pass, its pipeline included. A PRELOAD waits one cycle when the sweep reads its tap.
     - bench runs ``test=fitter`` and ``test=lead``: PRELOADs at the start, middle and end of a refit pass, every tap checked by READ_TAP and by later corrections
   * - R2
     - A reset of one domain in the middle of a multi-word preload packet leaves the decoder misframed, so later words are taken as headers or as taps.
     - high
     - Every link word is a packet of its own, so the decoder holds no framing state.
     - bench runs ``test=reset_link``, ``test=reset_core`` and ``test=reset_sweep``: each reset in the middle of a PRELOAD burst and of pattern traffic, and across every cycle of a transfer
   * - R3
     - Three kernels, three lane strips and the history do not fit one column of the 1,095 um core.
     - high
     - The history moves to a south band under the spine, K1 and K2 stand back to back, lane strips are sized from the synthesized area.
     - run place-1 (``runs/place-1.rst``): the first synthesis placed in the 2,180.64 x 1,088.64 um core with K1 and K2 back to back and the history in the south band, and every later layout run on the same floorplan
   * - R4
     - After a core reset the history holds stale or random words, so the first 256 corrections and the fitter's updates are wrong.
     - medium
     - Pass 0 after a core reset clears the history and the lookahead and sends no correction, and the fitter starts in pass 1.
     - bench run ``test=reset_core``, with fitting enabled, checked against the model
   * - R5
     - A shift, step or lead written at a pass boundary applies to the last taps of the previous pass, which are still in the pipelines.
     - medium
     - Each pipeline carries its pass's settings with its data.
     - bench run ``test=lead``: shift, step, lead, enables and calibration changed on every pass
   * - R6
     - With fewer than six lanes some cavities have no kernel.
     - medium
     - Six kernel macros in every case. Fewer lanes would need a registered select in the spine, built only if the first synthesis calls for it.
     - run synth-1 (``runs/synth-1.rst``, choice of ``LANES``): 29,790 cells with six lanes, so the fewer-lane select is not built
   * - R7
     - Holding ``scan_en`` by case analysis in both modes leaves shift paths untimed, and ``scan_in`` is an unconstrained endpoint in ``func``.
     - medium
     - ``func`` holds ``scan_en`` and ``test_mode`` low, ``shift`` holds only ``test_mode`` high and times ``scan_en``. ``scan_in`` has a false path in ``func`` with its reason, and scan outputs are gated low outside test mode.
     - ``signoff run --early`` in both modes in CI, random ``scan_in`` in every bench run
   * - R8
     - The plan understated the SRAM clock to output and hold.
     - low
     - ``plan.rst`` derives the read path, the hold margin and the macro clock offset from the Liberty figures with derates.
     - sign-off of the routed layout in both modes at three corners, SRAM pins included (runs/signoff-1.rst, runs/signoff-2.rst)
   * - R9
     - Moving the transport register into the lane makes a west lane drive the east output register across the die in one cycle. Five Booth digits read a charge of 1023 as -1.
     - low
     - Rounding and saturation would merge instead, so the spine register stays. The Booth recoding uses six digits.
     - bench run ``test=arith``: full-scale products and the latency check
   * - S1
     - Pattern words carried no interval number, so one lost word (a link reset flushes up to eight) shifted every later charge by one interval until a core reset.
     - high
     - PATTERN words carry the interval number and are stored in its slot. A missing interval has zero charge, a late word is dropped and flagged, and the host can read and set the interval number.
     - bench run ``test=link``: lost and late intervals
   * - S2
     - An asynchronous core reset at a random time clears SRAM address and enable registers inside the macros' hold window, which can corrupt a kernel that is then used again.
     - high
     - The core reset is sampled by a synchronizer, so it is asserted on a clock edge, and the kernels keep their contents through it.
     - bench run ``test=reset_core``: kernels read back after core resets in mid-traffic
   * - S3
     - A host that reads responses only after a long PRELOAD burst fills the response FIFO, the decoder stalls, the input FIFO fills and the pattern stream stops.
     - high
     - A full response FIFO never stalls the decoder. The response is dropped and a sticky status flag is set.
     - bench run ``test=link``: burst without draining, patterns keep flowing
   * - S4
     - A cavity whose correction is disabled has its lane's clock gated, so a refit reads one stale tap for all 256 taps and writes it back over the whole kernel.
     - medium
     - A lane's kernel reads and operand registers stay enabled while its cavity is refitted. Only the later stages of an idle lane are gated.
     - bench runs ``test=fitter`` (seeds 3 and 13): refit with the correction disabled
   * - S5
     - After residuals stop, the last captured residual is applied on every refit, so the kernel drifts to saturation within about 0.4 s.
     - medium
     - A new-residual flag per cavity, set on capture and cleared when a refit takes the value. A refit without a new residual is skipped.
     - bench runs ``test=fitter`` (seeds 3 and 13): residuals stop while patterns go on
   * - E1
     - Revision 1.1: a status flag flop on a clock-gate output misses its clear (a READ_REG with no clock edge after it) or a set while its gate is shut.
     - high
     - The flag flop takes ``clknet_leaf_86_clk_core``, the ungated leaf of the other status flops (``plan.rst``, Revision 1.1).
     - bench run ``test=saturation`` (``+then=arith``) on the ECO netlist (gatesim of ``blff_eco1``): clear on read, the second read, and the sweep of reads across the flag edge; the 1.1 floorplan check holds the flop's clock pin to that leaf
   * - E2
     - Revision 1.1: a flag taken after rounding misses -32768.5, which is sent as -32768 but was out of range.
     - medium
     - The flag is the rounding stage's two range flags, computed from floor(A / 2^shift) before rounding.
     - bench run ``test=saturation``: sums of -32768 (flag clear), -32768.5 and -32769 (flag set)
   * - E3
     - Revision 1.1: catching 32767.5, which rounds to 32768 and is clipped, would need about 192 more gates than the spare cells hold.
     - medium
     - The specification defines the flag before rounding, so 32767.5 does not set it and 32768 does.
     - bench run ``test=saturation``: sums of 32767 and 32767.5 (flag clear) and 32768 (flag set)
   * - E4
     - Revision 1.1: the 1.0 floorplan check fails on any spare cell that is no longer tied, and would pass a used spare wired to the wrong net.
     - medium
     - The check of 1.1 (``eco/checks.patch``) holds each used spare to its connections in ``scripts/eco_connections.tsv``, the flag flop to its place in chain 3, and every other spare to its ties.
     - ``make eco-check-floorplan`` on the ECO layout and its fault target; the planted ``clocked_spare`` fault of ``blff_eco1``, which clocks an unused spare flop
   * - E5
     - Revision 1.1: a metal-only change that starts from a rebuilt or altered layout rather than the signed-off one changes base layers unseen.
     - high
     - The frozen check starts from a copy of the 1.0 final DEF that make keeps aside, and keeps ports, placement, base layers, pins, pin order and outline.
     - the ``frozen`` check of the 1.1 sign-off run (``runs/signoff-4.rst``)
