# blff: beam-loading feedforward engine

`blff` is the beam-loading feedforward block of an LLRF chip for one six-cavity cryomodule. It predicts the beam charge of each interval from the injector's pattern stream, convolves it with a 256-tap complex kernel for each cavity, and sends every cavity its drive correction once per 256-cycle pass, ahead of the bunches. A shared fitter adapts one kernel per pass from the field controller's residuals, and a 256-bit probe bus passes through in two cycles. It is hardened as one flat block on IHP SG13G2 with eight SRAM macros, 29,276 standard cells after synthesis and 38,501 after routing, and one layout serves two speed grades of the core clock: 137.5 MHz and 150 MHz.

![routed layout, cells and macros](runs/signoff-11.png)

The picture is the 3.0 layout of run signoff-11, drawn with its cells and macros only: kernels in two columns with their lane strips between them, the lookahead in the spine, the history in the south band, the pass-through columns at the west and east edges, and the correction registers in a block under the lowest east kernel, beside their pins. Revision 3.1 keeps every cell of it in place. Its change is drawn below: the spare cells that it connected and the 108 clock gates in yellow, and the new wires of the memory enables in green (run eco-3).

![revision 3.1's ECO, spare cells, clock gates and new enable wires](runs/eco-3.png)

**Status: release 3.1 candidate: the code and layouts of commit c0d0eea; later commits add records and documents. `signoff/blff_150_eco31.toml` (3.1 at 150 MHz) and `signoff/blff_150.toml` (3.0 at 150 MHz) are signed off; `signoff/blff_eco31.toml` and `signoff/blff.toml` (137.5 MHz) are not signed off.** Revision 3.1 is release 3.0's layout with a metal-only change of test mode (`doc/plan.rst`, Revision 3.1): every one of the 108 clock gates takes its test enable from `scan_en` instead of `test_mode`, so that capture patterns see the gates' enable logic, and the 15 memory enables of the eight SRAMs are held low while `scan_en` is high, so that shifting never reads or writes them. Functional operation is unchanged. The frozen sources still build 3.0, the RTL change is the patch `eco/rtl.patch`, and the ECO stage (`flow/eco_test_enables.tcl`) reconnects pins and connects 36 spare and tie cells on the routed 3.0 database, with no cell added, removed, moved or resized (run eco-3). `make signoff SIGNOFF_ARGS=--record` in a clean clone of commit c0d0eea rebuilt 3.0 from the RTL, applied the ECO, ran the own checks of both layouts at both grades with their fault targets, wrote the hand-off views of both, and ran the sign-off command's full and release runs on all four configurations (run signoff-12):

| Configuration | Full run | Release run |
|---|---|---|
| `signoff/blff_150_eco31.toml`, 3.1 at 150 MHz | **SIGNOFF PASS** | **SIGNOFF PASS** |
| `signoff/blff_eco31.toml`, 3.1 at 137.5 MHz | **SIGNOFF OPEN**: the power goal open in `signoff/pending` | SIGNOFF FAIL on the same item |
| `signoff/blff_150.toml`, 3.0 at 150 MHz | **SIGNOFF PASS** | **SIGNOFF PASS** |
| `signoff/blff.toml`, 3.0 at 137.5 MHz | **SIGNOFF OPEN**: the power goal open | SIGNOFF FAIL on the same item |

`make signoff` therefore exits non-zero; every own target of both layouts and grades passed. The run took 93 minutes, built 3.0's layout and 3.1's byte for byte as an earlier clean run of commit 0d72525 had, and left `runs/signoff.csv` unchanged. A clean CI run of commit c0d0eea with an empty HOME passed its 31 steps in 9 minutes. Release 3.1 replaces 3.0 at both grades, since neither grade's verdict is worse: at 150 MHz both end SIGNOFF PASS, with the setup goal of +0.100 ns met at +0.415 ns (3.0: +0.411 ns); at 137.5 MHz both end SIGNOFF OPEN on 2.0's power goal alone, at 67.99 mW (3.0: 67.97 mW, goal 64.9 mW). Release 3.0 stays buildable from its commit, 23a79d4, and `make` at this commit still builds it (`doc/release_notes.rst`).

Run signoff-11, the clean `make signoff` of 3.0, reported that every own check of both grades passed. One had not: `make GRADE=blff_150 setup-margin` failed on an empty list of endpoints that its script took for a missing report, and the power goal's verdict set the target's status as well. The script is mended (`make setup-margin-fault`), and `make signoff` now names every own target that failed, by grade, beside the verdicts.

What 3.0 changed from 2.1 (`doc/plan.rst`, Revision 3.0):
- the wire estimate of placement, repair and global route is one set of per-layer values fitted to sign-off's typical extraction of 2.1 (`flow/wire_rc.tcl`, run estimate-1);
- the layout's own constraints take the 150 MHz period, and every output's transition is bounded at 0.5 ns in the shared constraints;
- every functional output leaves from its own register within 100 um of its pin (95.0 um at most), with a port buffer fixed beside it, and the 488 output registers are clocked 0.2 ns after the others (runs groute-9 and signoff-11);
- three floorplan attempts at the global route's overflow missed the goal, so the layout keeps the build before them (run groute-10).

The mutants check passes (28 of 30 on both, and 18 of 20 on 3.0 and 17 of 20 on 3.1, whose patched RTL gets a draw of its own) since sign-off's comparisons hold `test_mode` low beside `scan_en`, as the interface holds both in functional operation (run bench-4).

The signed-off releases stay 1.0 (commit efe2c6c) and 1.1 (commit 6538206), release 2.1's 150 MHz grade (commit 0ce8f9b, run signoff-10) and release 3.0's (commit 23a79d4, run signoff-11). `doc/release_notes.rst` says how to build and sign off an old release again and what each release changes for the chip.

The outline, fixed at RTL freeze, gives a core of 2,180.64 x 1,088.64 um and a die of 2,200.80 x 1,111.32 um, so die_area_um2 = 2,445,793, within the locked goal of 2,445,800. The RTL is frozen; a change needs a reason from a report and a reviewed plan (`doc/plan.rst`; `doc/design_review.rst`).

## Targets and results

The figures of 3.1 come from the full sign-off runs of its two configurations and the own checks in the clean clone of commit c0d0eea (signoff-12, `runs/signoff.csv`), and the runs that each row names; those of 3.0 from the same run's 3.0 configurations, equal to signoff-11's. Later commits change only records and documents. Runs are recorded in [runs/](runs/index.rst).

| Target | Requirement | 3.1 at 137.5 MHz | 3.1 at 150 MHz | 3.0 at 137.5 and 150 MHz |
|---|---|---|---|---|
| `clk_core` setup, slow corner | 7.2727 ns or 6.6667 ns, 0.22 ns uncertainty, 5% OCV; at 150 MHz a goal of +0.100 ns | WNS +1.021 ns | WNS +0.415 ns (goal +0.100 ns) | +1.017 and +0.411 ns |
| hold, every mode and corner | 50 ps uncertainty | +0.090 ns (`func` and `shift` fast) | +0.090 ns | +0.090 ns |
| `clk_tl` | 62.5 MHz, asynchronous | met; crossings listed and checked | the same | the same |
| scan shift | 25 MHz on both clocks | setup +18.50 ns, hold +0.090 ns; all eight chains shift in simulation, and no memory enable is high in any shift cycle (`make check-scan-eco`) | the same mode | the same timing; every memory enable toggles in shift |
| capture | every clock gate closed in capture when its enable is low | 87 patterns, 401,244 bits against the patched RTL, no mismatch; every gate seen with its enable low and high (`make eco-check-capture`, run eco-3) | the same mode | not met: `test_mode` opens every gate |
| test enables on `scan_en` | shift timing met, clocks and electrical checks clean | setup +28.03 ns, hold +0.36 ns at the fast corner; the macros' clock pins within the clocks check's 1.2 ns allowance (0.997 ns early at worst) | the same mode | no such paths |
| metal-only | base layers, placement, clock tree, pins, pin order and outline of 3.0; only spare and tie cells connected | sign-off's frozen check passed: 0 cells added, removed, moved or resized, 162 nets rerouted; 36 spare and tie cells used | the same layout | not applicable |
| outputs | transition at most 0.5 ns at every corner; each functional output's register within 100 um of its pin | electrical check passed; registers at most 95.0 um from their pins | the same layout | the same |
| core reset at the outputs | every valid output low at edge F + 3 | worst clear +0.927 ns (`make valid-clears`) | +0.321 ns | +0.925 and +0.319 ns |
| core reset at the macros | every macro pin's window met when the core enters reset; at least 1 ns of setup into the 15 memory enables at 150 MHz | worst setup +1.758 ns in `func` slow, at lane 5's A_MEN | +1.152 ns | +2.295 and +1.689 ns |
| power over the measured passes | at most 64.9 mW at 137.5 MHz (2.0's goal); recorded at 150 MHz | **67.99 mW, not met** | 74.03 mW, no goal | 67.97 and 74.01 mW |
| power over the whole workload run | not above 1.1's 61.49 mW at 137.5 MHz; recorded at 150 MHz | 57.32 mW | 61.46 mW, no limit | 57.31 and 61.44 mW |
| power in shift | recorded, an estimate | 15.12 mW at 25 MHz, 0.55 mW of it in the macros (run eco-3) | the same mode | 18.61 mW, 4.04 mW in the macros |
| static IR drop | 2% per rail | 0.317% (3.80 mV) | 0.348% (4.17 mV) | 0.317% and 0.347% |
| throughput | 537 kS/s per cavity at 137.5 MHz, 585 kS/s at 150 MHz | 537.2 kS/s | 586 kS/s | the same |
| correction latency | at most 8 cycles after the last tap read | 7 cycles, checked on every correction by the bench | the same | the same |
| size | about 32,000 cells | 38,501 after routing, as 3.0; the patched RTL's netlist for sign-off's comparison has 29,036 | the same layout | 29,276 after synthesis, 38,501 after routing |
| area | standard cells after routing | 619,734 um2; wire 3.195 m | the same layout | 619,734 um2; wire 3.193 m |
| outline | 2:1 rectangle at 53% starting utilization, fixed at RTL freeze; pins of 1.1 kept | core 2,180.64 x 1,088.64 um, 56.6% routed; LEF and pin table equal to 3.0's | the same layout | the same |
| routing | Metal1 to Metal5, DRC and LVS clean | 0 router violations, 0 DRC markers with the kit's main and extra rules, LVS clean; the GDS differs from 3.0's on Metal1 to Metal5 and Via1 to Via4 only | the same layout | the same |
| global-route overflow | none at the flow's draw, at most 2 tracks at each of eight draws | 3.0's layout; the ECO's incremental route of its 152 nets ends without overflow | the same layout | **1 track at the flow's draw, not met**; 1 to 21 tracks over the eight draws (runs groute-9, groute-10) |
| slice placement | within 5 um of the scripted sites | 2,228 cells at 0.00 um | the same layout | the same |
| coverage | 90% of lines and branches | 100% lines, 99.0% branches | the same RTL | the same |
| mutants | 85% of 30, 70% of 20 | 93.3% and 85.0% | the same RTL | 93.3% and 90.0% (run signoff-11) |
| input antenna margin | every input at least 10% below its limit | worst `res_in_valid` at 87.8% | the same layout | 87.8% |
| hand-off timing | Liberty at the slow and fast corners | both modes at slow, typical and fast, each written in a session of its own; every judged port within 25 ps of flat timing in a test top, the scan ports in shift mode aside | the same, at 150 MHz | the same |

## What is closed and what is open

Closed:
- the specification (`doc/interface.rst`, with test mode's shift, capture and the order that the tester keeps), the plan with its derivations (`doc/plan.rst`, Revisions 3.0 and 3.1 for this release), the review table with the findings on the 3.1 request and a fresh reading of its plan (`doc/design_review.rst`, rows L and M), the integration notes (`doc/integration.rst`) and the release notes (`doc/release_notes.rst`);
- the RTL (`rtl/`), frozen, and revision 3.1's change as a patch (`eco/rtl.patch`) that make applies to a copy, the reference model and the testbench (`tb/`, equal to the locked copies), the model's unit check and the link FIFO unit test;
- constraints by mode, with each grade's `clk_core` period in a file of its own, the layout built at the 150 MHz period, and every other constraint shared (`constraints/`), every exception counted on the final netlist with its reason and proof (`make check-exceptions`), synthesis, and the equivalence of the synthesized, placed and final netlists with the RTL;
- the wire estimate fitted to sign-off's extraction (`make wire-rc`, `make estimate-check`, run estimate-1);
- the configurations of both grades for 3.0 and for 3.1 (`signoff/blff_eco31.toml`, `signoff/blff_150_eco31.toml`, with a frozen start at 3.0's final DEF), their own checks with fault targets, timing views and tables;
- revision 3.1's ECO stage on the routed 3.0 database, with its floorplan check of the connected spares, its proofs against 3.0 with `scan_en` and `test_mode` low and against the patched RTL with `scan_en` low, the shift test with its memory-enable assertion, the capture test against the patched RTL, the timing of the new paths at three corners, and the shift power estimate (`revision.mk`, run eco-3);
- the floorplan, macro and pin placement, power grid with its checkerboard of rail stacks, scan swap and stitching, slice placement, the output registers and their port buffers at their pins with their clock lag, the designed core reset tree, the clock tree, repair, global and detailed routing with antenna repair, filler and the GDS, with the checks that hold the layout to them;
- the passage analysis of global-route overflow (`make passages`, `make check-passage-fault`) and the draws over the placer's seeds (`tools/placement_draws.sh`);
- the whole run's power at 137.5 MHz held to 1.1's 61.49 mW (57.31 mW), and the power breakdown by unit (`make power-breakdown`);
- the core reset's paths at both grades (`make check-reset-paths`, `make reset-classes`, `make valid-clears`);
- the outline, pin order and pin shapes of 1.1 (`make check-pins-kept`), and every input at least 10% below its antenna limit (`make check-input-antenna`);
- 364 spare cells for metal-only fixes in 52 fixed groups, of which 3.1 uses 15 muxes and 6 buffers with 15 of the tie cells (`doc/spare_cells.rst`);
- the hand-off views (`make handoff`) of both grades, for 3.0 and for 3.1 (`build/eco31/handoff`, `build/eco31/handoff_150`);
- `make signoff`, which rebuilds everything from a clean checkout and runs all of the above for both layouts and grades, then the sign-off command's full run and release run of all four configurations, and names every own target that failed;
- releases 1.0, 1.1, 2.1 and 3.0, buildable from their own commits.

Open or not done:
- the power goal of the 137.5 MHz grade: 67.99 mW for 3.1 and 67.97 mW for 3.0 against 64.9 mW; it stands in `signoff/pending` for both, so `signoff/blff_eco31.toml` and `signoff/blff.toml` are not signed off;
- the global-route goal: the flow's own draw ends 1 track over, at lane 4's inner top corner, and over eight draws of the placer the layout gives 1, 7, 21, 2, 15, 1, 1, 1 tracks, against none at the flow's draw and at most 2 at each draw. Three floorplan attempts missed it (run groute-10); the one that thinned the grid's stacks at the east column's foot lowered the sum and the worst draw but not the flow's draw, and is the first to take up again. Detailed routing ends with no violation. The passage script misses the router's capacity by up to 5 tracks at that corner. The goal stands in `signoff/pending` as a row of the project's own;
- the lag of the output registers moves hold repair onto their data and scan inputs; those cells were not counted per draw (run groute-9);
- the placement estimate with the fitted wire values reads setup about 0.15 ns more optimistic than extraction, where the repair after the clock tree works (run estimate-1); the repair's 0.4 ns margin covers it on this layout;
- sign-off's equivalence and RTL comparisons hold `test_mode` and `scan_en` low, so they compare functional mode only. `make equiv-place`, `make equiv-final` and `make eco-equiv` hold only `scan_en` low, and `make eco-equiv-base` holds both; no proof holds `scan_en` high, so shift, capture and 3.1's new test enables and selects rest on simulation (runs bench-4 and eco-3);
- the capture test runs one seed of 64 random and 23 directed patterns, and the flops that hold their register inverted are known by their names' mark from synthesis (run eco-3);
- four mutants survive the locked bench, two over all modules and two in control logic; each changes no output (runs bench-2 to bench-4). Sign-off's draw on 3.1's patched RTL leaves a fifth, lane 4's `result_valid` left out of the core reset, which does change the outputs; the four-state reset test catches it (`make check-reset-mutants`, run signoff-12);
- in `shift` mode the reset-path check judges only the delay bound on the reset pin, since the tester holds both resets inactive there (review finding P5);
- in 3.0, `test_mode` opens every clock gate in capture and the macros are accessed at every shift clock; 3.1 corrects both (review finding P3);
- the block has no fill, so the kit's density rules are not run at block level; the chip fills it;
- the shift model of `scan_in[0]` may differ from flat timing by tens of ps, so the chip times the scan ports flat in shift mode (`doc/integration.rst`), and the test top leaves them out of its 25 ps comparison;
- no chip-level run has read the hand-off views of either grade;
- the reference model does not follow a two-way tap that a refit moves and that a READ_TAP or a core reset then meets while the refit's writes are due; it reports each such case as an error, and none occurs in any run;
- the seed regression (`make regress`) runs in the team's simulator only, at 137.5 MHz, and was not run on 3.0 or 3.1;
- the ECO stage's checks for overflow, router violations and antennas were not seen to fail on a bad input, and its typical-corner figures use the flow's nominal extraction (run eco-3).

## Building and testing

The project needs the installed sign-off command (`signoff`), OpenROAD-flow-scripts with the IHP SG13G2 kit, Verilator, Yosys and KLayout, and the four tools that `tools/README.rst` names for synthesis, layout, simulation and equivalence.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's function checks with coverage and mutants, the 150 MHz grade's function checks and design description, the FIFO test, synthesis and placement with their checks, the placed-netlist proof, the early sign-off of both grades, the passage script's fault cases, the layout to GDS with the checks on the routed layout (the output registers' distance with its fault target among them) and its crossings and slack, revision 3.1's ECO with its floorplan check, its proof against 3.0 and its shift and capture tests with their fault targets, the scan shift and reset simulations with their fault targets, the model's unit check with a planted fault, and the saturation flag's hand mutants |
| `make signoff` | every stage that its inputs call for, from synthesis to the GDS, then the own checks of both grades with their fault targets and the hand-off views of both, then revision 3.1's ECO with its own checks and 3.0's again on its layout at both grades, with its hand-off views, and the sign-off command's full run and release run of `signoff/blff.toml`, `signoff/blff_150.toml`, `signoff/blff_eco31.toml` and `signoff/blff_150_eco31.toml`, two side by side; its last lines name every own target that failed, by grade, and give each verdict, and it fails unless every own target and all eight runs pass. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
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
| `make eco-src`, `make eco-synth`, `make eco-layout` | revision 3.1: the patched sources in `build/eco31/src`, their netlist for sign-off's comparison, and the ECO on the routed 3.0 database, with its DEF, GDS, netlist and picture in `build/eco31/final` |
| `make eco-check-floorplan`, `make eco-equiv`, `make eco-equiv-base`, `make check-scan-eco`, `make eco-check-capture` | revision 3.1's own checks: the floorplan with the connected spares, the proofs against the patched RTL and against 3.0, the shift test with its memory-enable assertion, and the capture test; each but `eco-equiv` has a `-fault` target |
| `make eco-timing`, `make eco-compare`, `make shift-power` | revision 3.1's reports: the new paths at three corners on 3.0 and 3.1, the GDS layers and hand-off views that differ from 3.0's, and the shift power of both (an estimate) |
| `make eco-blff-TARGET`, `make eco-blff_150-TARGET`, `make eco-own-checks` | a 3.0 target of that grade on the ECO layout, in folders under `build/eco31` (`make eco-blff_150-handoff`, for example), and every own check of 3.1 as `make signoff` runs them |
| `make eco-recheck-NAME` | one own check on the ECO layout's files as they stand, for the faults of 3.1's configurations |
| `make passages DRAWS=LABEL`, `make check-passage-fault` | outside CI and sign-off: the per-layer demand and capacity of every overflowing gcell edge over the draws kept by `tools/placement_draws.sh`, and the script's fault cases |
| `make wire-rc`, `make estimate-check` | outside CI and sign-off: the wire values fitted to a layout's sign-off extraction, and the router's estimates against that extraction (run estimate-1) |
| `make groute-margin` | outside CI and sign-off: the global-route database routed again with every layer's adjustment raised by `MARGIN_EXTRA` (0.05), to show the edges with the least room (run groute-7) |
| `tools/placement_draws.sh LABEL OPTIONS SEED...` | outside CI and sign-off, in a scratch checkout: the layout to global route once for each seed of the placer, with the overflow and timing of each draw, and its placed DEF and route guides, in `build/draws` (runs groute-8 to groute-10) |
| `make spare-table`, `make exceptions-table` | the spare cell table, with the cells that 3.1 uses, and the plan's exception table, from the final database |
| `make regress` | outside CI and sign-off: every test of the bench on 25 more seeds each, in the team's simulator |

`build/` holds every result and is never committed.
