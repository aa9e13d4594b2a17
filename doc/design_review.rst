Design review
=============

The plan was reviewed against the requirements by reading before design work, and a second set of cases was worked through later. Rows E1 to E5 are the faults found by reading the change of revision 1.1 before it was made, and they name the checks of 1.1 as they stood at commit 6538206. Rows P1 to P12 are the faults found in the plan of release 2.0 (``plan.rst``, Revision 2.0) before its RTL was changed, by a reviewer given only the requirements, the plan and run power-1. Rows G1 to G5 are the findings on the request for the 150 MHz grade of release 2.1, worked through before its configuration was written. Rows H1 to H5 are the findings on the request for release 3.0, rows J1 to J16 a fresh reviewer's reading of the first draft of ``plan.rst`` Revision 3.0, and rows K1 to K13 a second fresh reviewer's reading of its revision, each made before the change that it read was built. Rows L1 to L4 are the findings on the request for revision 3.1, and rows M1 to M12 a fresh reviewer's reading of ``plan.rst`` Revision 3.1, made after the ECO had been tried on the 3.0 database and before the release build (run eco-3). Rows N1 to N7 are a fresh reviewer's reading of ``plan.rst`` Revision 3.2, its patch and its ECO stage, made after the ECO had been built in the working build and before the release build (run eco-4). Rows O1 to O3 are the findings on the request for revision 3.3, rows O4 to O11 a fresh reviewer's reading of ``plan.rst`` Revision 3.3, its floorplan change and its macro DRC, made after placement B had been built in the working build and before the release build (run floorplan-1), and row O12 a finding of the release build (run signoff-14). Each row gives the failing case as it stood in the plan, its severity, the fix now in ``plan.rst`` and ``interface.rst``, and the test or run that covers it. Bench runs are named by their plusargs in ``design.json``.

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
   * - P1
     - Release 2.0 as first planned: lane c's port B gate opened on the control's command word for cavity c, one edge before the request reaches the lane. A lone PRELOAD then finds the gate shut at the edge where its address and data must load, and the kernel is written with the old word.
     - high
     - The gate opens on the lane's own request inputs, which are the control's kernel request registers and the fitter's write-back, the same condition that selects the new value (``plan.rst``, Power). The RTL was written that way.
     - bench runs ``test=fitter``, ``test=lead`` and ``test=reset_sweep`` (PRELOADs and READ_TAPs against refits and at every offset), on the RTL and on the final netlist in sign-off's bench and gatesim checks; sign-off's equivalence of the final netlist with the RTL
   * - P2
     - The kernel request registers, gated on a word taken at the previous edge, keep the old fields through a core reset while 1.1's follow the cleared command word.
     - medium
     - No fault: their reset values are the fields of the command word's reset value (zero), so they equal 1.1's after reset. The plan says so.
     - bench runs ``test=reset_core`` and ``test=reset_sweep`` (a READ_TAP in the first cycles after each reset) on the RTL and the final netlist
   * - P3
     - In capture, ``test_mode`` holds every gate open, so a stuck-at fault on a new gate's enable is not seen by any capture pattern.
     - medium
     - Fixed in revision 3.1: every one of the 108 gates takes its test enable from ``scan_en``, so in capture a gate passes an edge only when its functional enable is high (``plan.rst``, Revision 3.1).
     - ``make eco-check-capture`` and its fault target, which puts one gate's test enable back on ``test_mode`` (runs eco-3 and signoff-12)
   * - P4
     - The flush lets ``tl_out_valid`` fall at any time in a ``clk_tl`` cycle when ``rst_core_n`` falls, so a host edge can sample it changing.
     - medium
     - Fixed in revision 3.2: the link side's synchronizer samples the core reset on ``clk_tl``, so ``tl_in_ready`` and ``tl_out_valid`` hold until the first ``clk_tl`` edge at which ``rst_core_n`` is low and fall just after it (``plan.rst``, Revision 3.2; interface, Core reset). With its reset removed, ``tl_out_data`` does not change with them.
     - ``make check-link-reset``, which drops the pin across the whole ``clk_tl`` period, with its fault target on 3.1's RTL; the link FIFO test on the patched RTL (``make eco-check-fifo``); the link clears of ``make eco-timing`` (runs eco-4 and signoff-13)
   * - P5
     - In ``shift``, ``test_mode`` takes the clears from the reset pin, whose hold the constraints leave out, so the reset-path check judges only the bound there, not the macros' windows.
     - medium
     - No change: the tester holds both resets inactive while it shifts and captures (``integration.rst``). The macros' windows are judged in ``func`` at the slow and fast corners, and the README says that ``shift`` is judged against the bound only.
     - ``make check-reset-paths`` (run reset-3)
   * - P6
     - A tree built to a slower slew is later at every register. That moves the macros' clock offset, the hold at the macro pins, the output budgets and the reset window at the macros, and the 115 ps at the typical corner rests on an assumed ratio.
     - medium
     - Each attempt's record gives the offset and the worst clock slew at the typical corner from the flow's clock report, and sign-off judges hold, ports and slew on the routed layout.
     - runs power-4 and signoff-7 (checks ``clocks``, ``slack``, ``electrical``); ``make check-reset-paths``
   * - P7
     - The plan bounded power recovery by the repair buffers' 0.51 mW, which only removing them could save, and stated no margin.
     - low
     - The bound is 0.11 mW for sizing, and the margin is the flow's 0.4 ns (``plan.rst``, Power).
     - run power-3
   * - P8
     - The three changes can't reach the goal even at their bounds (about 6.1 mW of 7.3 mW).
     - low
     - The plan says so and keeps the attempts. The best figure and its cause stand in ``signoff/pending``.
     - runs power-2 to power-4
   * - P9
     - The window text took a pass as 1,861.81 ns, did not name the simulator whose run sets the times, and overstated the filled history words.
     - low
     - Corrected: 7.272 ns a cycle in the bench, 1,861.632 ns a pass, 199.004 passes, Verilator's run, about 200 filled words at the end; the fill-up caveat stands beside the goal.
     - ``make power-window`` (run power-1)
   * - P10
     - A four-level reset tree of eight loads a buffer holds at most 4,096 clears, and leaves of their own for the macro drivers may need a fifth level.
     - low
     - None needed: the tree as built has 722 buffers in four levels for 3,993 clears, and its delay is judged at every macro pin.
     - the flow's tree log; ``make check-reset-paths`` (run reset-3)
   * - P11
     - Power-1 counts 43 bits for a lane's port B bus and the plan gates 42, and lane 5's larger saving comes partly from cavity 5's zero residual.
     - low
     - ``port_b_write`` stays on the free clock, so 42 bits are gated. The savings are measured, not taken from power-1.
     - run power-2
   * - P12
     - The pass schedule says that pass 0 clears history address c + 1 one edge after port A has read it; by the steady-state rule the clear comes two edges after the read.
     - low
     - Not changed and not worked through here. A clear of an address that port A has already read in that pass is harmless either way.
     - bench runs ``test=reset_core`` and ``test=reset_sweep``, whose first corrections after each reset are checked against the model
   * - G1
     - The 2.0 layout may already meet 150 MHz, and a new layout would risk the zero overflow and the power of 2.0 for nothing.
     - high
     - The grade judges the 2.0 layout first, with a configuration of its own, and a layout is changed only where a check fails. One check failed: the core reset's clear of ``cor_out_valid[2]`` was 0.261 ns late at edge F + 3. Only that was fixed, by an ECO on 2.0's routed database (``plan.rst``, Revision 2.1).
     - runs grade-1 (2.0 judged at 150 MHz) and eco-2; ``make signoff`` with both configurations (run signoff-10)
   * - G2
     - The correction leaves at one fixed edge, S(p) + 262, so no pipeline stage can be added on that path to gain time at 150 MHz.
     - high
     - No RTL change. The endpoints near zero setup slack at 150 MHz are listed by class with the slack each needs at 137.5 MHz, and the fix touches only three port drivers.
     - the locked bench at 150 MHz, which checks every correction's edge and its seven-cycle latency (``bench`` of ``signoff/blff_150.toml``, run signoff-10, and the CI step ``signoff_function_150``); ``make GRADE=blff_150 setup-margin`` (runs grade-1 and signoff-10)
   * - G3
     - The whole-run power limit of 61.49 mW fails at 150 MHz by construction, since the same work is done 9.09% faster.
     - medium
     - The limit and the power goal belong to ``signoff/blff.toml``. ``signoff/blff_150.toml`` takes its own window and has no power goal, and the grade's power in the window and over the whole run is recorded (``make GRADE=blff_150 whole-run-power``).
     - runs grade-1 (62.63 mW over the whole run on 2.0) and signoff-10
   * - G4
     - Zero overflow over several seeds is not what 2.0 holds: only the flow's own draw ends at zero. A rebuilt layout would be a new draw.
     - high
     - A rebuilt layout is held to zero at the flow's draw, with its spread over eight seeds recorded. The layout built at 150 MHz ended its draw 6 tracks over (1 to 6 over eight seeds), so it was not kept. The ECO keeps 2.0's placement and global route, and the eight draws of this flow were run again.
     - run eco-2 (``tools/placement_draws.sh``)
   * - G5
     - The chip takes each layout's own abstract, netlist and timing views. The grade can share 2.0's GDS, LEF and netlist only while it is the same layout.
     - medium
     - Release 2.1 is one layout for both grades: 2.0's with the ECO. Both grades take its GDS, LEF and netlist from ``build/handoff``, and each takes its own Liberty, SDC and tables (``build/handoff`` and ``build/handoff_150``). The release and integration notes say so.
     - ``make handoff`` at both grades, ``make check-pins-kept`` and ``make check-handoff-models`` at both grades (run signoff-10)
   * - H1
     - A power goal at 150 MHz within 1.5 mW of 2.1 is smaller than the placement's own spread of about 1 mW and the cost of repairing for the faster clock, so it could leave the 150 MHz grade unsigned where 2.1 passes.
     - high
     - No power goal at 150 MHz. Power is recorded at both grades against 2.1 with its cause by unit, and the whole run at 137.5 MHz is held to 61.49 mW.
     - ``make power-breakdown`` at both grades and ``make check-whole-run-power`` (run signoff-11)
   * - H2
     - The kept residual and correction pin spans fix the east kernels' heights, so zero overflow at every draw may have no floorplan cure.
     - high
     - The shortage is derived per passage and layer before any change (``make passages``), changes stay within the kept pins and outline, and the goal over the draws is a bound. Three attempts missed it, and it stands in ``signoff/pending``.
     - runs groute-9 and groute-10
   * - H3
     - A traffic count taken on an older layout does not measure the passages that overflow once the period, the estimate and the output registers change.
     - medium
     - The estimate, the period and the outputs went in first, and the passages were derived from eight draws of that build.
     - runs estimate-1, groute-9 and groute-10
   * - H4
     - A buffer at each pin with the register left 800 um away passes a distance and transition check while the valid's clear fails again.
     - high
     - The register itself stands beside its pin, with its port buffer next to it, and the 0.5 ns bound on every output is in the shared constraints, where repair and sign-off's electrical check judge it.
     - ``make check-output-registers`` with its fault target; sign-off's electrical check; ``make valid-clears`` at both grades (run signoff-11)
   * - H5
     - A wire estimate taken at the slow corner would make hold repair see 1.27 times sign-off's wire capacitance at the fast corner.
     - medium
     - One set without corners, fitted to sign-off's typical extraction.
     - run estimate-1
   * - J1
     - The kernel move of the first draft adds capacity only in the gcell row that the kernel cuts, not at the passages above it.
     - high
     - Dropped; the passages were derived again after the output buffers went in.
     - runs groute-9, groute-10 and signoff-11
   * - J2
     - The kernel move would put the operand rows of lanes 1 and 4 into the gcell row of the short passages.
     - high
     - Dropped with the move.
     - runs groute-9, groute-10 and signoff-11
   * - J3
     - Run groute-8 had tried macro edges on gcell lines over eight draws without reaching zero.
     - high
     - Cited in the plan, and the attempts are judged by a rule written before them.
     - runs groute-9, groute-10 and signoff-11
   * - J4
     - The passage script does not reproduce the router's count at the flow's draw.
     - high
     - Open: the script matches the router's usage on most edges and misses its capacity by up to 5 tracks at lane 4's inner top corner, the flow's draw's passage, which no attempt covered.
     - runs groute-9, groute-10 and signoff-11
   * - J5
     - The east column's shift east has no derived shortage.
     - medium
     - Dropped.
     - runs groute-9, groute-10 and signoff-11
   * - J6
     - The stack thinning of the draft is not tied to the passages and not checked for IR drop.
     - medium
     - Tied to the east column's foot, where the grid took 5 upright tracks a layer (attempt C), and not kept.
     - runs groute-9, groute-10 and signoff-11
   * - J7
     - Lane 5's strip and the edge column are under-costed; the site script could place a register past 100 um.
     - medium
     - The site search grows its distance only to 100 um and fails beyond; the final distance is 95.0 um.
     - runs groute-9, groute-10 and signoff-11
   * - J8
     - The lag may fail sign-off's clocks check.
     - high
     - The output registers are listed under ``[[timing.offset]]``; the clocks check passes at both grades.
     - runs groute-9, groute-10 and signoff-11
   * - J9
     - The lag moves delay cells onto the lagged registers' data and scan inputs.
     - high
     - Stated in the plan; the cells were not counted per draw (run groute-9, not done).
     - runs groute-9, groute-10 and signoff-11
   * - J10
     - The lag changes what the chip sees.
     - medium
     - Stated in the plan and in the integration notes; hand-off models and insertion tables are regenerated.
     - runs groute-9, groute-10 and signoff-11
   * - J11
     - The fitted set makes the placement estimate more optimistic where setup is closed after the tree.
     - medium
     - The 0.4 ns repair margin stays; sign-off's setup at 150 MHz is +0.58 ns.
     - runs groute-9, groute-10 and signoff-11
   * - J12
     - The 0.5 ns output bound has no repair margin.
     - medium
     - Not tightened: every output is driven by a buffer beside its register, within 100 um of the pin.
     - runs groute-9, groute-10 and signoff-11
   * - J13
     - Records were missing and builds mixed.
     - medium
     - Runs groute-9 and groute-10 give each build with its commit and the netlist hash.
     - runs groute-9, groute-10 and signoff-11
   * - J14
     - The rule for keeping a change was undefined.
     - medium
     - Written before the attempts: seed 1 at zero and no draw over 2, else ranked by seed 1, worst draw, sum.
     - runs groute-9, groute-10 and signoff-11
   * - J15
     - Goals and kept figures were not listed with their checks.
     - low
     - Judging table added to the plan.
     - runs groute-9, groute-10 and signoff-11
   * - J16
     - Several small figures were wrong (the resistance fit, the lag's cost, a stale comment).
     - low
     - Corrected.
     - runs groute-9, groute-10 and signoff-11
   * - K1
     - The east column widening adds no capacity at the short cut, which lies under lane 5's kernel.
     - high
     - Built anyway as attempt A; it did not help, as predicted (run groute-10).
     - runs groute-10 and signoff-11
   * - K2
     - The flow's draw overflows at a passage that no planned change covers, and the script misses the router's capacity there by 5 tracks.
     - high
     - Open, listed in ``signoff/pending``.
     - runs groute-10 and signoff-11
   * - K3
     - The widening narrows the inner corner and the lookahead's east passage.
     - high
     - Attempt A put both kernel edges on gcell lines and centred the lookahead in the spine.
     - runs groute-10 and signoff-11
   * - K4
     - The keep rule ranks by one draw's noise.
     - high
     - Kept as written before the attempts; attempt C, better over the draws but worse at seed 1, is named as the first change to take up again.
     - runs groute-10 and signoff-11
   * - K5
     - The passage figures in the plan mixed cut shortages with the router's overflow.
     - medium
     - The records give the router's tracks per draw.
     - runs groute-10 and signoff-11
   * - K6
     - Thinning stacks in the upper lane channels cannot cover Metal3 shortages there.
     - medium
     - Not built; attempt C thinned them at the east column's foot instead.
     - runs groute-10 and signoff-11
   * - K7
     - The output pairs' sites move with a widened column.
     - medium
     - Attempt A reran the site assignment (95.0 um).
     - runs groute-10 and signoff-11
   * - K8
     - Run groute-7 try 4 overflowed the same box before the outputs moved.
     - medium
     - Cited in run groute-10.
     - runs groute-10 and signoff-11
   * - K9
     - The lag's hold cells are not counted.
     - medium
     - Open (run groute-9, not done).
     - runs groute-10 and signoff-11
   * - K10
     - Records and the work tree were not ready.
     - medium
     - Records written; each attempt built from a stated change.
     - runs groute-10 and signoff-11
   * - K11
     - Side effects of the move on pins, pass-through, spares.
     - low
     - Pins are kept (``make check-pins-kept``), and the spare and slice checks pass on the kept layout, which has no move.
     - runs groute-10 and signoff-11
   * - K12
     - First-review findings left open.
     - medium
     - Answered in rows J4, J9 and J11 above.
     - runs groute-10 and signoff-11
   * - K13
     - The pass-through buffer stands west of its register, not on the pin's side.
     - low
     - The plan says so.
     - runs groute-10 and signoff-11
   * - L1
     - A rule that every gate sees its enable high and low cannot be met by 64 random loads: a calibration entry's gate is enabled 1 time in 512, so about 20 gates never are.
     - high
     - Directed patterns, found by a solver on each gate's enable in the patched RTL, are added to the 64 random ones. Random loads left 23 gates unseen one way, and 23 directed patterns cover them.
     - ``make eco-check-capture`` (runs eco-3 and signoff-12)
   * - L2
     - A capture reference that takes one joint next state fails a correct netlist at the crossings, since the order of two asynchronous edges decides what the FIFO words, Gray pointers and synchronizer stages hold.
     - high
     - One ``clk_core`` edge, then one ``clk_tl`` edge 40 ns later, in the netlist run and in the reference alike. ``interface.rst`` fixes the order for the tester.
     - ``make eco-check-capture`` (runs eco-3 and signoff-12)
   * - L3
     - ``scan_en`` to a memory enable is a port path that ends at a macro in ``shift`` mode, and the macros are clocked about 1 ns early, so sign-off's clocks check may judge their arrival against its allowance.
     - medium
     - Derived per macro and corner before the release build: 0.956 to 0.997 ns early at the slow corner against 1.2 ns allowed at 40 ns, so no macro is listed.
     - ``make eco-timing``; sign-off's clocks check (runs eco-3 and signoff-12)
   * - L4
     - A fallback with added cells breaks the kept base layers and cannot give a release.
     - high
     - No fallback was needed on 3.0's layout: every path into the 15 enables kept more than 1 ns of setup with spare cells alone, the least being +1.167 ns on the core reset's clear of lane 5's A port. On 3.3's layout that path keeps +0.709 ns at 150 MHz, a listed miss (row O12).
     - sign-off's frozen check; ``make eco-timing`` (runs eco-3 and signoff-12)
   * - M1
     - The capture check and its fault script were not on the main line, so the own checks would fail and the plan's capture claims had nothing behind them.
     - high
     - Merged and run on the ECO netlist: 87 patterns, 401,244 bits, no mismatch, every gate seen both ways. The fault target fails as it must.
     - runs eco-3 and signoff-12
   * - M2
     - No proof holds ``scan_en`` high, so a select on an inverted branch would pass every equivalence check.
     - medium
     - The plan says so. The shift test (every enable low in every shift cycle) and the capture test (every gate closed when its enable is low) run with ``scan_en`` high and would fail on either fault, as their fault targets show.
     - ``make check-scan-eco``, ``make eco-check-capture`` and their fault targets
   * - M3
     - The typical-corner figures had no source, since ``eco-timing`` ran only the slow and fast corners.
     - medium
     - ``make eco-timing`` runs the new paths at the typical corner on the nominal extraction.
     - run eco-3
   * - M4
     - The other loads of the lengthened enable nets (A_REN pins, registers, scan hops) were not reported, and the plan's 0.36 ns transition held only for the enable pins.
     - medium
     - ``make eco-timing`` times every load of the 15 nets on 3.0 and 3.1. The plan gives the least setup, hold and worst transition of those loads.
     - run eco-3
   * - M5
     - Hold through the mux selects was quoted at the slow corner only.
     - low
     - The plan gives it at every corner (+0.40 ns at the fast one).
     - run eco-3
   * - M6
     - The worst transition of a touched ``scan_en`` net was given for the gates' nets only.
     - low
     - The plan gives it over all 75 touched ``scan_en`` nets (0.292 ns).
     - run eco-3
   * - M7
     - The removal of the core reset's clear at the enables was not given.
     - low
     - Given at the fast corner, 3.0 and 3.1.
     - run eco-3
   * - M8
     - The plan named the link-out FIFO's word gates as the ``clk_tl`` gates.
     - low
     - Corrected: the link-in FIFO's eight word gates and the link-out output gate.
     - none needed
   * - M9
     - ``interface.rst`` told the tester to change ``scan_en`` with both clocks low, while the shift constraints time it up to 8 ns after a rising edge.
     - low
     - The interface gives both: the constraints' timing, and the margin that lets a change at the falling edge pass. The constraints stay as they are, since they are an input of 3.0's layout.
     - sign-off's shift mode
   * - M10
     - The interface's capture text left out that a capture edge can write a macro at the chains' address, that read data in a run of patterns comes from an earlier capture, and what the unused mode does.
     - low
     - Added to ``interface.rst``, Test mode.
     - none needed
   * - M11
     - Sign-off's clocks check in func mode might count the macros on a ``scan_en`` path although func holds it low.
     - medium
     - Checked: sign-off's timing group on the 150 MHz ECO configuration passes its clocks check, with only the 488 listed output registers left out of the mean.
     - sign-off's clocks check (runs eco-3 and signoff-12)
   * - M12
     - ``spare_cells.rst`` listed every spare as free, and the ECO did not check that a mux was still free before taking it.
     - low
     - The table marks the 36 cells that 3.1 connects, and the stage fails if a chosen mux or buffer has an input that is not tied.
     - ``make spare-table``; the ECO stage
   * - N1
     - A core reset reaches the core side at edge F + 2, 13.3 ns after the pin at 150 MHz, but the link side only at the ``clk_tl`` edge that samples it, up to 16 ns after the pin, so ``tl_in_ready`` can still take a word at an edge where the core is already in reset (1 to 3 of 64 fall times over a ``clk_tl`` period, in the reviewer's simulation of the link blocks with a core sampler).
     - high
     - Kept and stated: the link side that takes the word is not yet in reset, and the word is flushed as any word in flight may be. A link side that entered reset before the core would need the core reset moved to edge F + 3 or the ports to change between ``clk_tl`` edges. ``interface.rst`` (Core reset) says that the core may already be in reset at the sampling edge, and the plan says why.
     - ``make check-link-reset``, which counts the words taken at the sampling edge; the locked bench marks a word taken in a reset as uncertain (run eco-4)
   * - N2
     - The exception check's proofs of the ``clk_core`` to ``clk_tl`` bound listed ``rst_core_n`` into the link synchronizers' clears only, and 3.2 reaches their data pins, so ``check-exceptions`` failed on the ECO layout with 4 endpoints unproved.
     - medium
     - Fixed: both bounds and the port bounds of both resets list the synchronizers' data pins as well as their clears.
     - ``make eco-blff-check-exceptions`` (runs eco-4 and signoff-13)
   * - N3
     - In the layout the pin's fall reaches stage 2 up to 2.67 ns later at the slow corner, so a fall just before a ``clk_tl`` edge is taken one edge later, the ports can fall one edge apart, and the bench's rule of low at every edge from 16 ns after the fall does not hold there; the zero-delay simulations can't show it.
     - medium
     - Stated with the delivered layout's figures (``interface.rst``, Core reset). In 3.2's layout a fall less than 1.94 ns before an edge at the slow corner (0.61 ns fast) was taken one edge later, and the rule held from 17.94 ns (``plan.rst``, Revision 3.2, Timing). No timed simulation was run.
     - the sampling window of ``make eco-timing`` (``scripts/link_clears.tcl``, run eco-4)
   * - N4
     - The plan gave the joined net's slack into the synchronizers as 3.9 ns and the clears' as 14.6 ns, which no report of the build held; the project's timing gives +1.787 and +13.267 ns.
     - low
     - Corrected, and ``make eco-timing`` now prints both pins' bounds into the synchronizers at each grade with the link clears.
     - ``make eco-timing`` (run eco-4)
   * - N5
     - Stage 2 is a one-flop sampler of the asynchronous AND on assertion and drives the link side's clears, so a metastable stage 2 could put a runt on the clear tree and clear part of the link side an edge before the rest.
     - low
     - Kept and listed as open: a two-flop assertion would reach the ports one edge later than the bench's 16 ns allow, and gating the ports from a separate sampler needs a spare flop connected to a ``clk_tl`` leaf and a gate on each port, which was not tried. No MTBF figure was made.
     - none; listed in the README
   * - N6
     - With both resets held, the base proof's fault target passes on a proof that ends with no answer rather than with a difference.
     - low
     - Kept and stated: under those constants the checker settles no difference, and NORs planted at other NANDs ended the same way. The proof of the change itself is ``make eco-equiv`` against the patched RTL with both resets free, whose fault is planted by sign-off.
     - ``make eco-equiv-base-fault`` (run eco-4)
   * - N7
     - The review row for the link reset named runs eco-4 and signoff-13, which did not exist yet.
     - low
     - The run records are written from the release build.
     - runs eco-4 and signoff-13
   * - O1
     - The middle and bottom kernels of each column stood back to back, and the kit's SRAM draws its NWell up to its top edge and its Metal2 0.03 um inside it, so the GDS of releases 3.0 and 3.2 broke NW.b and M2.b along the line where they met (y = 464.94 um), in both columns. Every release from 1.0 on placed them so; only the GDS of 3.0 and 3.2 was checked.
     - high
     - The bottom kernels stand one row height (3.78 um) lower (``plan.rst``, Revision 3.3), and the floorplan check requires the gap; it fails on 3.0's database with both pairs 0.0 um apart.
     - ``make check-macro-drc`` on both layouts, and ``make check-floorplan-final`` (runs floorplan-1 and signoff-14)
   * - O2
     - Sign-off's DRC takes the kit's macros as black boxes and checks the block's shapes only against their pins and obstructions, so it passed the layouts of O1.
     - high
     - ``make check-macro-drc`` runs the kit's main and extra rules on a window round every macro, and stands in; the item is a ``tool:`` row in ``signoff/pending``.
     - ``make check-macro-drc-fault``, and the check on the GDS of 3.0 and 3.2, which fails on NW.b and M2.b (run floorplan-1)
   * - O3
     - The lookahead's macro has 8 metal1_pin shapes 1 nm off the 5 nm grid of its own, and the kit's extra rules mark a Metal2 endcap (M2.c1) in the kernels' row decoder whenever the macro stands in both R0 and MX in one layout, though neither orientation alone gives it.
     - low
     - Kept: the block does not change the kit's GDS. The check's reference runs the kit's macro in R0 and in MX 100 um apart, and lists the markers that it gives as the kit's own.
     - ``make check-macro-drc``, which lists them (run signoff-14)
   * - O4
     - The pending row claimed a result of the macro DRC on 3.3 before any 3.3 GDS had been checked.
     - high
     - The row's figures are those of the release build's check.
     - run signoff-14
   * - O5
     - The fault target required its markers in the windows' top cell, where the kit's decks in deep mode put some of them in the macro's own cells.
     - medium
     - The target looks for NW.b and M2.b in any cell; the check counts a marker in any cell but the kit's own as a fault.
     - ``make check-macro-drc-fault`` (run floorplan-1)
   * - O6
     - The fault target tests only a gap of 0 with bare macros; nothing shows the check passing on a clean layout or judging a marker at a window's edge.
     - medium
     - Kept as one fault: the check passes on both 3.3 layouts, and the windows' context keeps every shape that reaches a judged window whole. Further bad inputs were not written.
     - ``make check-macro-drc`` (run signoff-14)
   * - O7
     - Placement B lowers lane 5's kernel and its halo into the correction pins' band, which ``pins.tcl`` keeps: 10 of the 198 pins face the kernel, against 5 in 3.0, and 18 the kernel or its halo, against 14.
     - medium
     - Stated in the plan. The pins stay those of 1.1; their wires come down the east edge column.
     - the global route of the release build, ``make check-output-registers`` and sign-off's routing check (run signoff-14)
   * - O8
     - The choice of B over A rests on the flow's draw alone, where A is better on the worst draw and the sum, and the plan said that B keeps the spare grid's rows, which move with the bottom kernels.
     - medium
     - The plan states both; B is kept by the rule of Revision 3.0, and the release build must end global route as B's seed 1 did.
     - run floorplan-1; the release build's global route (run signoff-14)
   * - O9
     - The plan's floorplan text still stood the kernels back to back with no gap, gave the spare grid's old pitch and lane 5's old halo, and did not describe the windows' context.
     - low
     - Corrected in ``plan.rst`` (Floorplan; Revision 3.0, Registers and buffers at the output pins; Revision 3.3, Macro DRC).
     - none needed
   * - O10
     - The floorplan check's rule for the gap has no fault target.
     - low
     - Kept: the rule was run once on 3.0's database, where it fails, rather than given a planted fault.
     - run floorplan-1
   * - O11
     - The macro DRC failed only when a layout had no macro, and its kit reports did not depend on the kit's decks.
     - low
     - The check now requires eight windows on a layout, and the kit reports and the check depend on both decks.
     - ``make check-macro-drc``
   * - O12
     - On 3.3's ECO layout the core reset's clear into lane 5's A_MEN keeps +0.709 ns of setup at 150 MHz, where row L4 asks 1 ns of each path into the 15 enables; 3.2 kept +1.152 ns. The base layout's window there is +1.442 ns (3.0: +1.689 ns), and 3.1's mux, 184.5 um from the pin with 302.4 um of wire added, takes 0.73 ns of it.
     - medium
     - Listed as a miss. Every macro pin's window is met, so the reset-path check passes at both grades; no other spare or route was tried.
     - ``make eco-blff_150-check-reset-paths``, which ``make signoff`` runs (run signoff-14)
