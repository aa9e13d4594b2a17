# blff: beam-loading feedforward engine

`blff` is the beam-loading feedforward block of an LLRF chip for one six-cavity cryomodule. It predicts the beam charge of each interval from the injector's pattern stream, convolves it with a 256-tap complex kernel for each cavity, and sends every cavity its drive correction once per 256-cycle pass, ahead of the bunches. A shared fitter adapts one kernel per pass from the field controller's residuals, and a 256-bit probe bus passes through in two cycles. It is hardened as one flat block on IHP SG13G2 with eight SRAM macros, 29,276 standard cells after synthesis and 38,501 after routing, and one layout serves two speed grades of the core clock: 137.5 MHz and 150 MHz.

![routed layout, cells and macros](runs/signoff-11.png)

The picture is the 3.0 layout of run signoff-11, drawn with its cells and macros only: kernels in two columns with their lane strips between them, the lookahead in the spine, the history in the south band, the pass-through columns at the west and east edges, and the correction registers in a block under the lowest east kernel, beside their pins. Revision 3.1 keeps every cell of it in place. Its change is drawn below: the spare cells that it connected and the 108 clock gates in yellow, and the new wires of the memory enables in green (run eco-3).

![revision 3.1's ECO, spare cells, clock gates and new enable wires](runs/eco-3.png)

Revision 3.2 adds a second change to the same layout: the spare buffers and muxes that it connected and the link side's four synchronizer flops in yellow, and its new wires in green, the branch of `rst_tl_n` that runs north from the south edge among them (run eco-4).

![revision 3.2's ECO, the link side's reset](runs/eco-4.png)

**Status: release 3.2 candidate: the code and layouts of commit 1e291bf; later commits add records and documents. `signoff/blff_150_eco32.toml` (3.2 at 150 MHz) is signed off, and `signoff/blff_150.toml` (3.0 at 150 MHz) was at commit c0d0eea; `signoff/blff_eco32.toml` and `signoff/blff.toml` (137.5 MHz) are not signed off.** Revision 3.2 is release 3.0's layout with two metal-only changes, made one after the other in one ECO stage on the routed 3.0 database (`doc/plan.rst`, Revisions 3.1 and 3.2):
- 3.1's change of test mode: every one of the 108 clock gates takes its test enable from `scan_en` instead of `test_mode`, so that capture patterns see the gates' enable logic, and the 15 memory enables of the eight SRAMs are held low while `scan_en` is high, so that shifting never reads or writes them (`eco/rtl.patch`, `flow/eco_test_enables.tcl`, run eco-3);
- 3.2's change of the link side's reset: a core reset alone used to drop `tl_in_ready` and `tl_out_valid` at any point of a `clk_tl` cycle, where the host may be sampling them. The link side's synchronizer now samples the reset pins on `clk_tl`, so both ports fall just after the `clk_tl` edge that samples `rst_core_n` low and change only just after rising edges. `rst_tl_n` still clears the link side at once (`eco/rtl_link_reset.patch`, `flow/eco_link_reset.tcl`, run eco-4).

The frozen sources still build 3.0. The two stages reconnect pins and connect 42 spare and tie cells, with no cell added, removed, moved or resized. `make signoff SIGNOFF_ARGS=--record` in a clean clone of commit 1e291bf rebuilt 3.0 from the RTL, applied the ECO, ran the own checks of both layouts at both grades with their fault targets, every one of which passed, and wrote the hand-off views of both. To save time its sign-off runs were cut short: the runs of 3.0's two configurations were stopped, and the full and release runs of 3.2's two were run in the same build with the target's own commands (run signoff-13). 3.0's configurations were last run at commit c0d0eea (run signoff-12), on the same 3.0 layout, byte for byte; at this commit they differ only in the reason text of one crossing waiver.

| Configuration | Full run | Release run |
|---|---|---|
| `signoff/blff_150_eco32.toml`, 3.2 at 150 MHz | **SIGNOFF PASS** | **SIGNOFF PASS** |
| `signoff/blff_eco32.toml`, 3.2 at 137.5 MHz | **SIGNOFF OPEN**: the power goal open in `signoff/pending` | SIGNOFF FAIL on the same item |
| `signoff/blff_150.toml`, 3.0 at 150 MHz | **SIGNOFF PASS** at c0d0eea (signoff-12); not run at this commit | **SIGNOFF PASS** at c0d0eea |
| `signoff/blff.toml`, 3.0 at 137.5 MHz | **SIGNOFF OPEN** at c0d0eea: the power goal open; not run at this commit | SIGNOFF FAIL at c0d0eea on the same item |

The target itself was stopped, so it gave no exit status at this commit; with 3.2's 137.5 MHz configuration open it would exit non-zero. Every own target of both layouts and grades passed. The run built 3.0's layout and 3.2's byte for byte as the working build had (run eco-4), and the full runs added 3.2's rows to `runs/signoff.csv`. A clean CI run of commit f40b34c, whose code is 1e291bf's, passed its 32 steps in 24 minutes beside two of these sign-off runs. Release 3.2 replaces 3.1 at both grades, since neither grade's verdict is worse: at 150 MHz both end SIGNOFF PASS, with the setup goal of +0.100 ns met at +0.415 ns (3.1: +0.415 ns); at 137.5 MHz both end SIGNOFF OPEN on 2.0's power goal alone, at 67.99 mW (3.1: 67.99 mW, 3.0: 67.97 mW, goal 64.9 mW). Releases 3.0 and 3.1 stay buildable from their commits, 23a79d4 and c0d0eea, and `make` at this commit still builds 3.0 (`doc/release_notes.rst`).

The change meets the rule that the ports change only just after `clk_tl` edges, but two points of it stay open (`doc/design_review.rst`, rows N1, N3 and N5):
- in the layout, a fall of `rst_core_n` less than 1.94 ns before a `clk_tl` edge (slow corner, 0.61 ns fast) is taken one edge later, so the bench's rule that both ports are low at every `clk_tl` edge from 16 ns after the fall holds from 17.94 ns; the bench's simulations have no delays and pass, and no timed simulation was run;
- a word taken at the sampling edge may be lost with the flush, and the core can already be in reset at that edge (a response taken there is delivered); stage 2 of the synchronizer is the one flop that samples the pins on assertion and it drives the link side's clears, so a metastable sample could put a runt on the clear tree, for which no MTBF figure was made.

Run signoff-11, the clean `make signoff` of 3.0, reported that every own check of both grades passed. One had not: `make GRADE=blff_150 setup-margin` failed on an empty list of endpoints that its script took for a missing report, and the power goal's verdict set the target's status as well. The script is mended (`make setup-margin-fault`), and `make signoff` now names every own target that failed, by grade, beside the verdicts.

What 3.0 changed from 2.1 (`doc/plan.rst`, Revision 3.0):
- the wire estimate of placement, repair and global route is one set of per-layer values fitted to sign-off's typical extraction of 2.1 (`flow/wire_rc.tcl`, run estimate-1);
- the layout's own constraints take the 150 MHz period, and every output's transition is bounded at 0.5 ns in the shared constraints;
- every functional output leaves from its own register within 100 um of its pin (95.0 um at most), with a port buffer fixed beside it, and the 488 output registers are clocked 0.2 ns after the others (runs groute-9 and signoff-11);
- three floorplan attempts at the global route's overflow missed the goal, so the layout keeps the build before them (run groute-10).

The mutants check passes (28 of 30 on both, and 18 of 20 on 3.0 and 16 of 20 on 3.2, whose patched RTL gets a draw of its own) since sign-off's comparisons hold `test_mode` low beside `scan_en`, as the interface holds both in functional operation (run bench-4).

The signed-off releases stay 1.0 (commit efe2c6c) and 1.1 (commit 6538206), and the 150 MHz grades of releases 2.1 (commit 0ce8f9b, run signoff-10), 3.0 (commit 23a79d4, run signoff-11) and 3.1 (commit c0d0eea, run signoff-12). `doc/release_notes.rst` says how to build and sign off an old release again and what each release changes for the chip.

The outline, fixed at RTL freeze, gives a core of 2,180.64 x 1,088.64 um and a die of 2,200.80 x 1,111.32 um, so die_area_um2 = 2,445,793, within the locked goal of 2,445,800. The RTL is frozen; a change needs a reason from a report and a reviewed plan (`doc/plan.rst`; `doc/design_review.rst`).

## Targets and results

The figures of 3.2 come from the full sign-off runs of its two configurations and the own checks in the clean clone of commit 1e291bf (signoff-13, `runs/signoff.csv`), and the runs that each row names; those of 3.0 from run signoff-12's 3.0 configurations at c0d0eea, on the same layout byte for byte, equal to signoff-11's. Later commits change only records and documents. Runs are recorded in [runs/](runs/index.rst).

| Target | Requirement | 3.2 at 137.5 MHz | 3.2 at 150 MHz | 3.0 at 137.5 and 150 MHz |
|---|---|---|---|---|
| `clk_core` setup, slow corner | 7.2727 ns or 6.6667 ns, 0.22 ns uncertainty, 5% OCV; at 150 MHz a goal of +0.100 ns | WNS +1.021 ns | WNS +0.415 ns (goal +0.100 ns) | +1.017 and +0.411 ns |
| hold, every mode and corner | 50 ps uncertainty | +0.090 ns (`func` and `shift` fast) | +0.090 ns | +0.090 ns |
| `clk_tl` | 62.5 MHz, asynchronous | met; crossings listed and checked | the same | the same |
| link ports under a core reset | `tl_in_ready` and `tl_out_valid` change only just after rising `clk_tl` edges | 836 core resets at 159 swept offsets and 200 random in mid-traffic, no change between edges (`make check-link-reset`); the reset reaches both ports +4.785 ns inside their budget at the slow corner and +0.475 ns after the edge at the fast; a fall less than 1.94 ns before an edge is taken one edge later (run eco-4) | the same layout | **not met**: both fall within 0.4 ns of the pin at any point of the cycle |
| scan shift | 25 MHz on both clocks | setup +18.35 ns, hold +0.090 ns; all eight chains shift in simulation, and no memory enable is high in any shift cycle (`make check-scan-eco`) | the same mode | setup +18.50 ns, hold +0.090 ns; every memory enable toggles in shift |
| capture | every clock gate closed in capture when its enable is low | 87 patterns, 401,244 bits against the patched RTL, no mismatch; every gate seen with its enable low and high (`make eco-check-capture`, runs eco-3 and eco-4) | the same mode | not met: `test_mode` opens every gate |
| test enables on `scan_en` | shift timing met, clocks and electrical checks clean | setup +28.03 ns, hold +0.36 ns at the fast corner; the macros' clock pins within the clocks check's 1.2 ns allowance (run eco-3) | the same mode | no such paths |
| metal-only | base layers, placement, clock tree, pins, pin order and outline of 3.0; only spare and tie cells connected | sign-off's frozen check passed: 0 cells added, removed, moved or resized, 178 nets rerouted; 42 spare and tie cells used, 36 by 3.1's change and 6 by 3.2's | the same layout | not applicable |
| outputs | transition at most 0.5 ns at every corner; each functional output's register within 100 um of its pin | electrical check passed; registers at most 95.0 um from their pins | the same layout | the same |
| core reset at the outputs | every valid output low at edge F + 3 | worst clear +0.927 ns (`make valid-clears`) | +0.321 ns | +0.925 and +0.319 ns |
| core reset at the macros | every macro pin's window met when the core enters reset; at least 1 ns of setup into the 15 memory enables at 150 MHz | worst setup +1.758 ns in `func` slow, at lane 5's A_MEN | +1.152 ns | +2.295 and +1.689 ns |
| power over the measured passes | at most 64.9 mW at 137.5 MHz (2.0's goal); recorded at 150 MHz | **67.99 mW, not met** | 74.03 mW, no goal | 67.97 and 74.01 mW |
| power over the whole workload run | not above 1.1's 61.49 mW at 137.5 MHz; recorded at 150 MHz | 57.33 mW | 61.46 mW, no limit | 57.31 and 61.44 mW |
| power in shift | recorded, an estimate | 3.1's 15.12 mW at 25 MHz, 0.55 mW of it in the macros (run eco-3); not estimated again for 3.2, whose change touches four flops' inputs | the same mode | 18.61 mW, 4.04 mW in the macros |
| static IR drop | 2% per rail | 0.317% (3.80 mV) | 0.348% (4.17 mV) | 0.317% and 0.347% |
| throughput | 537 kS/s per cavity at 137.5 MHz, 585 kS/s at 150 MHz | 537.2 kS/s | 586 kS/s | the same |
| correction latency | at most 8 cycles after the last tap read | 7 cycles, checked on every correction by the bench | the same | the same |
| size | about 32,000 cells | 38,501 after routing, as 3.0; the patched RTL's netlist for sign-off's comparison has 29,107 | the same layout | 29,276 after synthesis, 38,501 after routing |
| area | standard cells after routing | 619,734 um2; wire 3.197 m | the same layout | 619,734 um2; wire 3.193 m |
| outline | 2:1 rectangle at 53% starting utilization, fixed at RTL freeze; pins of 1.1 kept | core 2,180.64 x 1,088.64 um, 56.6% routed; LEF and pin table equal to 3.0's | the same layout | the same |
| routing | Metal1 to Metal5, DRC and LVS clean | 0 router violations, 0 DRC markers with the kit's main and extra rules, LVS clean; the GDS differs from 3.0's on Metal1 to Metal5 and Via1 to Via4 only | the same layout | the same |
| global-route overflow | none at the flow's draw, at most 2 tracks at each of eight draws | 3.0's layout; the ECO's incremental routes of 152 and 15 nets end without overflow | the same layout | **1 track at the flow's draw, not met**; 1 to 21 tracks over the eight draws (runs groute-9, groute-10) |
| slice placement | within 5 um of the scripted sites | 2,228 cells at 0.00 um | the same layout | the same |
| coverage | 90% of lines and branches | 100% lines, 99.0% branches | the same RTL | the same |
| mutants | 85% of 30, 70% of 20 | 93.3% and 80.0%; the two control survivors that change an output are caught by the four-state reset test and the capture test | the same RTL | 93.3% and 90.0% (run signoff-11) |
| input antenna margin | every input at least 10% below its limit | worst `res_in_valid` at 87.8% | the same layout | 87.8% |
| hand-off timing | Liberty at the slow and fast corners | both modes at slow, typical and fast, each written in a session of its own; every judged port within 25 ps of flat timing in a test top, the scan ports in shift mode aside | the same, at 150 MHz | the same |

## What is closed and what is open

Closed:
- the specification (`doc/interface.rst`, with test mode's shift, capture and the order that the tester keeps, and the `clk_tl` edge at which a core reset reaches the link ports), the plan with its derivations (`doc/plan.rst`, Revisions 3.0, 3.1 and 3.2 for this release), the review table with the findings on the 3.1 request, fresh readings of the plans of 3.1 and 3.2, and row P4 closed by 3.2 (`doc/design_review.rst`, rows L, M and N), the integration notes (`doc/integration.rst`) and the release notes (`doc/release_notes.rst`);
- the RTL (`rtl/`), frozen, and the changes of revisions 3.1 and 3.2 as patches (`eco/rtl.patch`, `eco/rtl_link_reset.patch`) that make applies to a copy, the reference model and the testbench (`tb/`, equal to the locked copies), the model's unit check, the link FIFO unit test on 3.0's RTL and, brought to the mended blocks by `eco/tests_link_reset.patch`, on the patched RTL (`make eco-check-fifo`), and the link blocks' reset test, which fails on 3.1's RTL (`make check-link-reset`, `-fault`);
- constraints by mode, with each grade's `clk_core` period in a file of its own, the layout built at the 150 MHz period, and every other constraint shared (`constraints/`), every exception counted on the final netlist with its reason and proof (`make check-exceptions`), synthesis, and the equivalence of the synthesized, placed and final netlists with the RTL;
- the wire estimate fitted to sign-off's extraction (`make wire-rc`, `make estimate-check`, run estimate-1);
- the configurations of both grades for 3.0 and for 3.2 (`signoff/blff_eco32.toml`, `signoff/blff_150_eco32.toml`, with a frozen start at 3.0's final DEF), their own checks with fault targets, timing views and tables. 3.1's configurations are those of commit c0d0eea;
- the ECO stage of revisions 3.1 and 3.2 on the routed 3.0 database (`flow/eco_test_enables.tcl`, then `flow/eco_link_reset.tcl`), with its floorplan check of the connected spares, its proofs against 3.0 with `scan_en` and `test_mode` low and both resets high and against the patched RTL with `scan_en` low, the shift test with its memory-enable assertion, the capture test against the patched RTL, the timing of the new paths at three corners, the link side's reset at its ports with its sampling window (`scripts/link_clears.tcl`), and the shift power estimate (`revision.mk`, runs eco-3 and eco-4);
- the floorplan, macro and pin placement, power grid with its checkerboard of rail stacks, scan swap and stitching, slice placement, the output registers and their port buffers at their pins with their clock lag, the designed core reset tree, the clock tree, repair, global and detailed routing with antenna repair, filler and the GDS, with the checks that hold the layout to them;
- the passage analysis of global-route overflow (`make passages`, `make check-passage-fault`) and the draws over the placer's seeds (`tools/placement_draws.sh`);
- the whole run's power at 137.5 MHz held to 1.1's 61.49 mW (57.31 mW), and the power breakdown by unit (`make power-breakdown`);
- the core reset's paths at both grades (`make check-reset-paths`, `make reset-classes`, `make valid-clears`);
- the outline, pin order and pin shapes of 1.1 (`make check-pins-kept`), and every input at least 10% below its antenna limit (`make check-input-antenna`);
- 364 spare cells for metal-only fixes in 52 fixed groups, of which 3.1 uses 15 muxes and 6 buffers with 15 of the tie cells and 3.2 2 muxes and 2 buffers with 2 tie cells (`doc/spare_cells.rst`);
- the hand-off views (`make handoff`) of both grades, for 3.0 and for 3.2 (`build/eco32/handoff`, `build/eco32/handoff_150`);
- `make signoff`, which rebuilds everything from a clean checkout and runs all of the above for both layouts and grades, then the sign-off command's full run and release run of all four configurations, and names every own target that failed;
- releases 1.0, 1.1, 2.1, 3.0 and 3.1, buildable from their own commits.

Open or not done:
- the power goal of the 137.5 MHz grade: 67.99 mW for 3.2 and 67.97 mW for 3.0 against 64.9 mW; it stands in `signoff/pending` for both, so `signoff/blff_eco32.toml` and `signoff/blff.toml` are not signed off;
- the link side's reset in 3.2: a fall of `rst_core_n` less than 1.94 ns before a `clk_tl` edge at the slow corner is taken one edge later, so the bench's rule of both ports low from 16 ns after the fall holds in the layout from 17.94 ns, and no timed simulation was run; a word taken at the sampling edge can meet a core already in reset and is lost; stage 2 of the synchronizer samples the pins alone on assertion and drives the link side's clears, with no MTBF figure (review rows N1, N3 and N5, run eco-4);
- with both resets held, the proof of 3.2's netlist against 3.0's settles no difference, and its fault target passes on no answer (review row N6);
- the reference model takes the calibration in force at a pass start, where the block looks the charge up three edges after it, so a CAL word executed in those edges applies to that charge in the block and not in the model; the bench keeps timed words more than 8 cycles from a pass start, so no run meets it (`doc/interface.rst`, Settings in a pass);
- the global-route goal: the flow's own draw ends 1 track over, at lane 4's inner top corner, and over eight draws of the placer the layout gives 1, 7, 21, 2, 15, 1, 1, 1 tracks, against none at the flow's draw and at most 2 at each draw. Three floorplan attempts missed it (run groute-10); the one that thinned the grid's stacks at the east column's foot lowered the sum and the worst draw but not the flow's draw, and is the first to take up again. Detailed routing ends with no violation. The passage script misses the router's capacity by up to 5 tracks at that corner. The goal stands in `signoff/pending` as a row of the project's own;
- the lag of the output registers moves hold repair onto their data and scan inputs; those cells were not counted per draw (run groute-9);
- the placement estimate with the fitted wire values reads setup about 0.15 ns more optimistic than extraction, where the repair after the clock tree works (run estimate-1); the repair's 0.4 ns margin covers it on this layout;
- sign-off's equivalence and RTL comparisons hold `test_mode` and `scan_en` low, so they compare functional mode only. `make equiv-place`, `make equiv-final` and `make eco-equiv` hold only `scan_en` low, and `make eco-equiv-base` holds both and both resets high; no proof holds `scan_en` high, so shift, capture and 3.1's new test enables and selects rest on simulation (runs bench-4 and eco-3);
- the capture test runs one seed of 64 random and 23 directed patterns, and the flops that hold their register inverted are known by their names' mark from synthesis (run eco-3);
- four mutants survive the locked bench, two over all modules and two in control logic; each changes no output (runs bench-2 to bench-4). Sign-off's draw on 3.2's patched RTL leaves two more, which do change the outputs: lane 4's `result_valid` left out of the core reset, which the four-state reset test catches (`make check-reset-mutants`), and the link synchronizer's test-mode bypass held in reset, which only test mode shows and the capture test catches with the mutated RTL as its reference, since that reference can open none of the link-in FIFO's word gates (`make eco-check-capture-mutants`, run signoff-13);
- in `shift` mode the reset-path check judges only the delay bound on the reset pin, since the tester holds both resets inactive there (review finding P5);
- in 3.0, `test_mode` opens every clock gate in capture and the macros are accessed at every shift clock; 3.1 corrects both (review finding P3);
- the block has no fill, so the kit's density rules are not run at block level; the chip fills it;
- the shift model of `scan_in[0]` may differ from flat timing by tens of ps, so the chip times the scan ports flat in shift mode (`doc/integration.rst`), and the test top leaves them out of its 25 ps comparison;
- no chip-level run has read the hand-off views of either grade;
- the reference model does not follow a two-way tap that a refit moves and that a READ_TAP or a core reset then meets while the refit's writes are due; it reports each such case as an error, and none occurs in any run;
- the seed regression (`make regress`) runs in the team's simulator only, at 137.5 MHz, and was not run on 3.0, 3.1 or 3.2;
- the link blocks' reset test runs in the simulator only, on two seeds, with `rst_tl_n` high throughout; both resets together are covered by the link FIFO test;
- the ECO stage's checks for overflow, router violations and antennas were not seen to fail on a bad input in either script, and its typical-corner figures use the flow's nominal extraction (runs eco-3 and eco-4).

## Building and testing

The project needs the installed sign-off command (`signoff`), OpenROAD-flow-scripts with the IHP SG13G2 kit, Verilator, Yosys and KLayout, and the four tools that `tools/README.rst` names for synthesis, layout, simulation and equivalence.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's function checks with coverage and mutants, the 150 MHz grade's function checks and design description, the FIFO test, synthesis and placement with their checks, the placed-netlist proof, the early sign-off of both grades, the passage script's fault cases, the layout to GDS with the checks on the routed layout (the output registers' distance with its fault target among them) and its crossings and slack, the ECO of revisions 3.1 and 3.2 with its floorplan check, its proof against 3.0, its shift and capture tests with their fault targets, and the link blocks' reset test and the link FIFO test on the patched RTL, the first with its fault target, the scan shift and reset simulations with their fault targets, the model's unit check with a planted fault, and the saturation flag's hand mutants |
| `make signoff` | every stage that its inputs call for, from synthesis to the GDS, then the own checks of both grades with their fault targets and the hand-off views of both, then the ECO of revisions 3.1 and 3.2 with its own checks and 3.0's again on its layout at both grades, with its hand-off views, and the sign-off command's full run and release run of `signoff/blff.toml`, `signoff/blff_150.toml`, `signoff/blff_eco32.toml` and `signoff/blff_150_eco32.toml`, two side by side; its last lines name every own target that failed, by grade, and give each verdict, and it fails unless every own target and all eight runs pass. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make handoff`, `make handoff-doc` | the hand-off views in `build/handoff`, and the copy of their tables into `doc/generated`; with `GRADE=blff_150`, the 150 MHz grade's timing views and tables in `build/handoff_150` and `doc/generated/blff_150` |
| `make GRADE=blff_150 TARGET` | a check or view that depends on the period, at 150 MHz in folders of its own: `check-reset-paths`, `reset-classes`, `check-handoff-models` (each with a `-fault` target), `power-window`, `whole-run-power`, `valid-clears`, `setup-margin`, `handoff`, `early` |
| `make check-grade-design` | `design_150.json` against `design.json` and the grade's period file (`scripts/grade_design.py`, `make grade-design` writes it), with a `-fault` target |
| `make setup-margin`, `make valid-clears` | reports: the endpoints near zero setup slack by class with the slack each needs at 137.5 MHz (with a `-fault` target), and the core reset's clear of each valid output at its port |
| `make synth` | synthesis, with the cell report in `build/synth/REPORT.txt` |
| `make place`, `make cts`, `make groute`, `make route`, `make finish` | the layout stage by stage, each from the saved database of the one before; `make finish` writes `build/flow/final/blff.{def,v,gds,png}` and prints setup and hold of each mode at the slow and fast corners |
| `make equiv-synth`, `make equiv-place`, `make equiv-final` | equivalence of the synthesized, placed and final netlists with the RTL |
| `make check-scan`, `make check-scan-final`, `make check-reset-x`, `make check-reset-x-final` | the scan shift simulation on the placed and final netlists, and the four-state reset simulation on the RTL and the final netlist |
| `make early` | sign-off of the constraints on the placed design |
| `make check-reset-paths`, `make reset-classes` | the core reset's paths to the macro pins against their windows, and every other endpoint that the clears make miss setup put in its class; each has a `-fault` target |
| `make check-whole-run-power` | the power over the whole workload run at 137.5 MHz, held to 1.1's 61.49 mW, with a `-fault` target |
| `make check-pins-kept`, `make check-input-antenna` | the abstract's size and pin shapes against 1.1's, and every input's antenna ratio against 90% of its limit; each has a `-fault` target |
| `make check-lef`, `make check-exceptions`, `make check-handoff-models` | the LEF abstract against the final database, the timing exceptions held to their proofs, and the hand-off models against flat timing in a test top; each has a `-fault` target |
| `make check-model`, `make check-flag-mutants`, `make check-reset-mutants` | the reference model's unit check, the saturation flag's hand mutants, and the mutants that leave a register out of the core reset against the four-state reset test, each with a `-fault` target |
| `make recheck-floorplan`, `make recheck-slices`, `make recheck-scan`, `make recheck-reset-x`, `make recheck-equiv`, `make recheck-lef` | one own check on the routed layout's files as they stand, remaking nothing; sign-off's faults check runs them in copies of the build (`tests/faults/README.rst`) |
| `make power-window`, `make power-breakdown` | outside CI and sign-off: the workload's window times, and the breakdown of a power run by macro, unit, clock tree level and cell and added buffer (`power.mk`) |
| `make check-output-registers` | every functional output's register within 100 um of its pin on the final database, with a `-fault` target |
| `make eco-src`, `make eco-synth`, `make eco-layout` | revision 3.2: the sources with every patch of `eco/` in `build/eco32/src`, their netlist for sign-off's comparison, and the ECO of 3.1 and then 3.2 on the routed 3.0 database, with its DEF, GDS, netlist and picture in `build/eco32/final` |
| `make eco-check-floorplan`, `make eco-equiv`, `make eco-equiv-base`, `make check-scan-eco`, `make eco-check-capture`, `make eco-check-capture-mutants`, `make check-link-reset`, `make eco-check-fifo` | the revision's own checks: the floorplan with the connected spares, the proofs against the patched RTL and against 3.0, the shift test with its memory-enable assertion, the capture test, the test-mode mutants that sign-off's draw left alive against the capture test, the link blocks' reset test and the link FIFO test on the patched RTL; each but `eco-equiv` and `eco-check-fifo` has a `-fault` target |
| `make eco-timing`, `make eco-compare`, `make shift-power`, `make eco-picture` | the revision's reports: the new enable paths at three corners on 3.0 and 3.2, the link side's reset at its ports with its sampling window, the GDS layers and hand-off views that differ from 3.0's, the shift power of both (an estimate), and the pictures of both changes |
| `make eco-blff-TARGET`, `make eco-blff_150-TARGET`, `make eco-own-checks` | a 3.0 target of that grade on the ECO layout, in folders under `build/eco32` (`make eco-blff_150-handoff`, for example), and every own check of the revision as `make signoff` runs them |
| `make eco-recheck-NAME` | one own check on the ECO layout's files and sources as they stand, for the faults of the revision's configurations |
| `make passages DRAWS=LABEL`, `make check-passage-fault` | outside CI and sign-off: the per-layer demand and capacity of every overflowing gcell edge over the draws kept by `tools/placement_draws.sh`, and the script's fault cases |
| `make wire-rc`, `make estimate-check` | outside CI and sign-off: the wire values fitted to a layout's sign-off extraction, and the router's estimates against that extraction (run estimate-1) |
| `make groute-margin` | outside CI and sign-off: the global-route database routed again with every layer's adjustment raised by `MARGIN_EXTRA` (0.05), to show the edges with the least room (run groute-7) |
| `tools/placement_draws.sh LABEL OPTIONS SEED...` | outside CI and sign-off, in a scratch checkout: the layout to global route once for each seed of the placer, with the overflow and timing of each draw, and its placed DEF and route guides, in `build/draws` (runs groute-8 to groute-10) |
| `make spare-table`, `make exceptions-table` | the spare cell table, with the cells that 3.1 uses, and the plan's exception table, from the final database |
| `make regress` | outside CI and sign-off: every test of the bench on 25 more seeds each, in the team's simulator |

`build/` holds every result and is never committed.
