# blff: beam-loading feedforward engine

`blff` is the beam-loading feedforward block of an LLRF chip for one six-cavity cryomodule. It predicts the beam charge of each interval from the injector's pattern stream, convolves it with a 256-tap complex kernel for each cavity, and sends every cavity its drive correction once per 256-cycle pass, ahead of the bunches. A shared fitter adapts one kernel per pass from the field controller's residuals, and a 256-bit probe bus passes through in two cycles. It is hardened as one flat block on IHP SG13G2 with eight SRAM macros, 29,276 standard cells after synthesis and 38,501 after routing, and one layout serves two speed grades of the core clock: 137.5 MHz and 150 MHz.

![routed layout, cells and macros](runs/signoff-11.png)

The picture is the 3.0 layout of run signoff-11, drawn with its cells and macros only: kernels in two columns with their lane strips between them, the lookahead in the spine, the history in the south band, the pass-through columns at the west and east edges, and the correction registers in a block under the lowest east kernel, beside their pins.

**Status: release 3.0 candidate: the layout and code of commit 23a79d4; later commits add records, documents, the text of the pending rows, and the path to which the 150 MHz grade's hand-off tables are copied (cee6b5b). `signoff/blff_150.toml` is signed off; `signoff/blff.toml` is not signed off.** Release 3.0 is a new layout of the frozen RTL built for 150 MHz, with the outline, die, pin order and all 995 pin shapes of 1.1. `make signoff SIGNOFF_ARGS=--record` in a clean clone of commit 23a79d4 rebuilt it from the RTL, passed every own check of both grades with its fault target, wrote the hand-off views of both grades, and ran the sign-off command's full and release runs on both configurations (run signoff-11). The same target in a clean clone of commit c02373d, which adds the records, built the same layout byte for byte in 73 minutes with the same verdicts and `runs/signoff.csv` unchanged:

| Configuration | Full run | Release run |
|---|---|---|
| `signoff/blff_150.toml`, 150 MHz | **SIGNOFF PASS**: 30 passed, the setup goal among them | **SIGNOFF PASS**: 31 passed, nothing open |
| `signoff/blff.toml`, 137.5 MHz | **SIGNOFF OPEN**: 29 passed, the power goal open in `signoff/pending` | SIGNOFF FAIL on the same item |

`make signoff` therefore exits non-zero. Release 3.0 replaces 2.1 at both grades: at 150 MHz both end SIGNOFF PASS, and 3.0 adds the setup goal of +0.100 ns, met with +0.411 ns; at 137.5 MHz both end SIGNOFF OPEN on 2.0's power goal alone, and 3.0 draws 67.97 mW against 2.1's 69.12 mW and the goal of 64.9 mW. Release 2.1 stays buildable from commit 0ce8f9b (`doc/release_notes.rst`).

What 3.0 changes, in the order the work was done (`doc/plan.rst`, Revision 3.0):
- the wire estimate of placement, repair and global route is one set of per-layer values fitted to sign-off's typical extraction of 2.1 (`flow/wire_rc.tcl`, run estimate-1): on 2.1 the global-route setup estimate moved from +0.763 to +0.606 ns against +0.629 ns extracted;
- the layout's own constraints take the 150 MHz period, and every output's transition is bounded at 0.5 ns in the shared constraints;
- every functional output leaves from its own register within 100 um of its pin (95.0 um at most, `make check-output-registers`), with a port buffer fixed beside it, and the 488 output registers are clocked 0.2 ns after the others so that the ports meet their hold budget without delay cells (runs groute-9 and signoff-11); 2.1's driver ECO left the flow, since it finds nothing to change;
- the overflow at global route was derived per passage and layer over eight draws of the placer (`make passages`), and three floorplan attempts were judged over the same draws; none met the goal, so the layout keeps the build before them (run groute-10).

The mutants check passes (28 of 30 and 18 of 20) since sign-off's comparisons hold `test_mode` low beside `scan_en`, as the interface holds both in functional operation (run bench-4). The project's own proofs of the placed and final netlists hold only `scan_en` low and do compare the test-mode logic.

The signed-off releases stay 1.0 (commit efe2c6c) and 1.1 (commit 6538206), and release 2.1's 150 MHz grade (commit 0ce8f9b, run signoff-10). `doc/release_notes.rst` says how to build and sign off an old release again and what each release changes for the chip.

The outline, fixed at RTL freeze, gives a core of 2,180.64 x 1,088.64 um and a die of 2,200.80 x 1,111.32 um, so die_area_um2 = 2,445,793, within the locked goal of 2,445,800. The RTL is frozen; a change needs a reason from a report and a reviewed plan (`doc/plan.rst`; `doc/design_review.rst`).

## Targets and results

The figures of 3.0 come from the full sign-off runs of both configurations in the clean clone of commit 23a79d4 (signoff-11, `runs/signoff.csv`), and the runs that each row names; those of 2.1 from signoff-10. Later commits change only records, documents, the pending rows' text and the hand-off tables' copy path. A clean CI run of commit c02373d with an empty HOME passed its 25 steps in 8 minutes. Runs are recorded in [runs/](runs/index.rst).

| Target | Requirement | 3.0 at 137.5 MHz | 3.0 at 150 MHz | 2.1 at 137.5 and 150 MHz |
|---|---|---|---|---|
| `clk_core` setup, slow corner | 7.2727 ns or 6.6667 ns, 0.22 ns uncertainty, 5% OCV; at 150 MHz a goal of +0.100 ns | WNS +1.017 ns | WNS +0.411 ns (goal +0.100 ns); the flow's own final report +0.338 ns | +0.629 and +0.023 ns |
| hold, every mode and corner | 50 ps uncertainty | +0.090 ns (`func` and `shift` fast) | +0.090 ns | +0.088 ns |
| `clk_tl` | 62.5 MHz, asynchronous | met; crossings listed and checked | the same | the same |
| scan shift | 25 MHz on both clocks | setup +18.52 ns, hold +0.090 ns; all eight chains shift in simulation | the same mode | setup +18.11 ns |
| outputs | transition at most 0.5 ns at every corner; each functional output's register within 100 um of its pin | electrical check passed; registers at most 95.0 um from their pins (`make check-output-registers`) | the same layout | transitions up to 1.27 ns; registers up to 1,292 um away |
| core reset at the outputs | every valid output low at edge F + 3 | worst clear +0.925 ns (`make valid-clears`) | +0.319 ns | +0.795 and +0.189 ns |
| core reset at the macros | every macro pin's window met when the core enters reset | worst setup +2.295 ns in `func` slow, without the enable condition | +1.689 ns | +2.149 and +1.543 ns |
| power over the measured passes | at most 64.9 mW at 137.5 MHz (2.0's goal); recorded at 150 MHz | **67.97 mW, not met** | 74.01 mW, no goal | 69.12 and 75.24 mW |
| power over the whole workload run | not above 1.1's 61.49 mW at 137.5 MHz; recorded at 150 MHz | 57.31 mW | 61.44 mW, no limit | 58.42 and 62.63 mW |
| static IR drop | 2% per rail | 0.317% (3.80 mV) | 0.347% (4.17 mV) | 0.310% and 0.342% |
| throughput | 537 kS/s per cavity at 137.5 MHz, 585 kS/s at 150 MHz | 537.2 kS/s | 586 kS/s | the same |
| correction latency | at most 8 cycles after the last tap read | 7 cycles, checked on every correction by the bench | the same | the same |
| size | about 32,000 cells | 29,276 cells after synthesis, 38,501 after routing | the same layout | 29,177 and 38,951 |
| area | standard cells after routing | 619,734 um2; wire 3.193 m | the same layout | 621,154 um2; wire 3.170 m |
| outline | 2:1 rectangle at 53% starting utilization, fixed at RTL freeze; pins of 1.1 kept | core 2,180.64 x 1,088.64 um, 56.6% routed; size and all 995 pin shapes equal to 1.1's | the same layout | the same |
| routing | Metal1 to Metal5, DRC and LVS clean | 0 router violations, 0 DRC markers with the kit's main and extra rules, LVS clean | the same layout | the same |
| global-route overflow | none at the flow's draw, at most 2 tracks at each of eight draws | **1 track at the flow's draw, not met**; 1 to 21 tracks over the eight draws (runs groute-9, groute-10); a fresh route leaves 1 edge over, and 8 with every adjustment raised by 0.05 (2.1: 1 and 16) | the same layout | none at the flow's draw; 1 to 17 at the other seven |
| slice placement | within 5 um of the scripted sites | 2,228 cells at 0.00 um | the same layout | the same |
| coverage | 90% of lines and branches | 100% lines, 99.0% branches | the same RTL | the same |
| mutants | 85% of 30, 70% of 20 | 93.3% and 90.0% | the same RTL | the same |
| input antenna margin | every input at least 10% below its limit | worst `res_in_valid` at 87.8% | the same layout | 87.8% |
| hand-off timing | Liberty at the slow and fast corners | both modes at slow, typical and fast, each written in a session of its own; every judged port within 25 ps of flat timing in a test top, the scan ports in shift mode aside | the same, at 150 MHz | the same |

## What is closed and what is open

Closed:
- the specification (`doc/interface.rst`), the plan with its derivations (`doc/plan.rst`, Revision 3.0 for this release), the review table with the findings on the 3.0 request and two fresh readings of its plan (`doc/design_review.rst`), the integration notes (`doc/integration.rst`) and the release notes (`doc/release_notes.rst`);
- the RTL (`rtl/`), frozen, the reference model and the testbench (`tb/`, equal to the locked copies), the model's unit check and the link FIFO unit test;
- constraints by mode, with each grade's `clk_core` period in a file of its own, the layout built at the 150 MHz period, and every other constraint shared (`constraints/`), every exception counted on the final netlist with its reason and proof (`make check-exceptions`), synthesis, and the equivalence of the synthesized, placed and final netlists with the RTL;
- the wire estimate fitted to sign-off's extraction (`make wire-rc`, `make estimate-check`, run estimate-1);
- both grades' configurations, their own checks with fault targets, timing views and tables;
- the floorplan, macro and pin placement, power grid with its checkerboard of rail stacks, scan swap and stitching, slice placement, the output registers and their port buffers at their pins with their clock lag, the designed core reset tree, the clock tree, repair, global and detailed routing with antenna repair, filler and the GDS, with the checks that hold the layout to them;
- the passage analysis of global-route overflow (`make passages`, `make check-passage-fault`) and the draws over the placer's seeds (`tools/placement_draws.sh`);
- the whole run's power at 137.5 MHz held to 1.1's 61.49 mW (57.31 mW), and the power breakdown by unit (`make power-breakdown`);
- the core reset's paths at both grades (`make check-reset-paths`, `make reset-classes`, `make valid-clears`);
- the outline, pin order and pin shapes of 1.1 (`make check-pins-kept`), and every input at least 10% below its antenna limit (`make check-input-antenna`);
- 364 spare cells for metal-only fixes in 52 fixed groups, all free (`doc/spare_cells.rst`);
- the hand-off views (`make handoff`) of both grades;
- `make signoff`, which rebuilds everything from a clean checkout and runs all of the above for both grades, then the sign-off command's full run and release run of both configurations;
- releases 1.0, 1.1 and 2.1, buildable from their own commits.

Open or not done:
- the power goal of the 137.5 MHz grade: 67.97 mW against 64.9 mW; it stands in `signoff/pending`, so `signoff/blff.toml` is not signed off;
- the global-route goal: the flow's own draw ends 1 track over, at lane 4's inner top corner, and over eight draws of the placer the layout gives 1, 7, 21, 2, 15, 1, 1, 1 tracks, against none at the flow's draw and at most 2 at each draw. Three floorplan attempts missed it (run groute-10); the one that thinned the grid's stacks at the east column's foot lowered the sum and the worst draw but not the flow's draw, and is the first to take up again. Detailed routing ends with no violation. The passage script misses the router's capacity by up to 5 tracks at that corner. The goal stands in `signoff/pending` as a row of the project's own;
- the lag of the output registers moves hold repair onto their data and scan inputs; those cells were not counted per draw (run groute-9);
- the placement estimate with the fitted wire values reads setup about 0.15 ns more optimistic than extraction, where the repair after the clock tree works (run estimate-1); the repair's 0.4 ns margin covers it on this layout;
- sign-off's equivalence and RTL comparisons hold `test_mode` and `scan_en` low, so they compare functional mode only. `make equiv-place` and `make equiv-final` hold only `scan_en` low; shift is compared by no proof, only simulated (run bench-4);
- four mutants survive the locked bench, two over all modules and two in control logic; each changes no output (runs bench-2 to bench-4);
- in `shift` mode the reset-path check judges only the delay bound on the reset pin, since the tester holds both resets inactive there (review finding P5);
- the enables of the clock gates are not tested in capture, since `test_mode` opens every gate, and capture in test mode is not simulated (review finding P3);
- the block has no fill, so the kit's density rules are not run at block level; the chip fills it;
- the shift model of `scan_in[0]` may differ from flat timing by tens of ps, so the chip times the scan ports flat in shift mode (`doc/integration.rst`), and the test top leaves them out of its 25 ps comparison;
- no chip-level run has read the hand-off views of either grade;
- the reference model does not follow a two-way tap that a refit moves and that a READ_TAP or a core reset then meets while the refit's writes are due; it reports each such case as an error, and none occurs in any run;
- the seed regression (`make regress`) runs in the team's simulator only, at 137.5 MHz, and was not run on 3.0.

## Building and testing

The project needs the installed sign-off command (`signoff`), OpenROAD-flow-scripts with the IHP SG13G2 kit, Verilator, Yosys and KLayout, and the four tools that `tools/README.rst` names for synthesis, layout, simulation and equivalence.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's function checks with coverage and mutants, the 150 MHz grade's function checks and design description, the FIFO test, synthesis and placement with their checks, the placed-netlist proof, the early sign-off of both grades, the passage script's fault cases, the layout to GDS with the checks on the routed layout (the output registers' distance with its fault target among them) and its crossings and slack, the scan shift and reset simulations with their fault targets, the model's unit check with a planted fault, and the saturation flag's hand mutants |
| `make signoff` | every stage that its inputs call for, from synthesis to the GDS, then the own checks of both grades with their fault targets and the hand-off views of both, and the sign-off command's full run and release run of `signoff/blff.toml` and `signoff/blff_150.toml`; its last lines give each verdict, and it fails unless all four pass. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make handoff`, `make handoff-doc` | the hand-off views in `build/handoff`, and the copy of their tables into `doc/generated`; with `GRADE=blff_150`, the 150 MHz grade's timing views and tables in `build/handoff_150` and `doc/generated/blff_150` |
| `make GRADE=blff_150 TARGET` | a check or view that depends on the period, at 150 MHz in folders of its own: `check-reset-paths`, `reset-classes`, `check-handoff-models` (each with a `-fault` target), `power-window`, `whole-run-power`, `valid-clears`, `setup-margin`, `handoff`, `early` |
| `make check-grade-design` | `design_150.json` against `design.json` and the grade's period file (`scripts/grade_design.py`, `make grade-design` writes it), with a `-fault` target |
| `make setup-margin`, `make valid-clears` | reports: the endpoints near zero setup slack by class with the slack each needs at 137.5 MHz, and the core reset's clear of each valid output at its port |
| `make synth` | synthesis, with the cell report in `build/synth/REPORT.txt` |
| `make place`, `make cts`, `make groute`, `make route`, `make finish` | the layout stage by stage, each from the saved database of the one before; `make finish` writes `build/flow/final/blff.{def,v,gds,png}` and prints setup and hold of each mode at the slow and fast corners |
| `make equiv-synth`, `make equiv-place`, `make equiv-final` | equivalence of the synthesized, placed and final netlists with the RTL |
| `make check-scan`, `make check-scan-final`, `make check-reset-x`, `make check-reset-x-final` | the scan shift simulation on the placed and final netlists, and the four-state reset simulation on the RTL and the final netlist |
| `make early` | sign-off of the constraints on the placed design |
| `make check-reset-paths`, `make reset-classes` | the core reset's paths to the macro pins against their windows, and every other endpoint that the clears make miss setup put in its class; each has a `-fault` target |
| `make check-whole-run-power` | the power over the whole workload run at 137.5 MHz, held to 1.1's 61.49 mW, with a `-fault` target |
| `make check-pins-kept`, `make check-input-antenna` | the abstract's size and pin shapes against 1.1's, and every input's antenna ratio against 90% of its limit; each has a `-fault` target |
| `make check-lef`, `make check-exceptions`, `make check-handoff-models` | the LEF abstract against the final database, the timing exceptions held to their proofs, and the hand-off models against flat timing in a test top; each has a `-fault` target |
| `make check-model`, `make check-flag-mutants` | the reference model's unit check and the saturation flag's hand mutants, each with a `-fault` target |
| `make recheck-floorplan`, `make recheck-slices`, `make recheck-scan`, `make recheck-reset-x`, `make recheck-equiv`, `make recheck-lef` | one own check on the routed layout's files as they stand, remaking nothing; sign-off's faults check runs them in copies of the build (`tests/faults/README.rst`) |
| `make power-window`, `make power-breakdown` | outside CI and sign-off: the workload's window times, and the breakdown of a power run by macro, unit, clock tree level and cell and added buffer (`power.mk`) |
| `make check-output-registers` | every functional output's register within 100 um of its pin on the final database, with a `-fault` target |
| `make passages DRAWS=LABEL`, `make check-passage-fault` | outside CI and sign-off: the per-layer demand and capacity of every overflowing gcell edge over the draws kept by `tools/placement_draws.sh`, and the script's fault cases |
| `make wire-rc`, `make estimate-check` | outside CI and sign-off: the wire values fitted to a layout's sign-off extraction, and the router's estimates against that extraction (run estimate-1) |
| `make groute-margin` | outside CI and sign-off: the global-route database routed again with every layer's adjustment raised by `MARGIN_EXTRA` (0.05), to show the edges with the least room (run groute-7) |
| `tools/placement_draws.sh LABEL OPTIONS SEED...` | outside CI and sign-off, in a scratch checkout: the layout to global route once for each seed of the placer, with the overflow and timing of each draw, and its placed DEF and route guides, in `build/draws` (runs groute-8 to groute-10) |
| `make spare-table`, `make exceptions-table` | the spare cell table and the plan's exception table, from the final database |
| `make regress` | outside CI and sign-off: every test of the bench on 25 more seeds each, in the team's simulator |

`build/` holds every result and is never committed.
