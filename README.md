# blff: beam-loading feedforward engine

`blff` is the beam-loading feedforward block of an LLRF chip for one six-cavity cryomodule. It predicts the beam charge of each interval from the injector's pattern stream, convolves it with a 256-tap complex kernel for each cavity, and sends every cavity its drive correction once per 256-cycle pass, ahead of the bunches. A shared fitter adapts one kernel per pass from the field controller's residuals, and a 256-bit probe bus passes through in two cycles. It is hardened as one flat block on IHP SG13G2 with eight SRAM macros, 29,177 standard cells after synthesis and 38,951 after routing, and one layout serves two speed grades of the core clock: 137.5 MHz and 150 MHz.

![routed layout, cells and macros](runs/signoff-10.png)

The picture is the 2.1 layout of run signoff-10, drawn with its cells and macros only: kernels in two columns with their lane strips between them, the lookahead in the spine, the history in the south band, and the pass-through columns at the west and east edges.

**Status: release 2.1 candidate at commit 0ce8f9b. `signoff/blff_150.toml` is signed off; `signoff/blff.toml` is not.** Release 2.1 is the 2.0 layout with an ECO of three port drivers, judged at both grades. `make signoff SIGNOFF_ARGS=--record` in a clean clone of commit a40adc5 rebuilt it from the RTL in 72 minutes, passed every own check of both grades with its fault target, wrote the hand-off views of both grades, and ran the sign-off command's full and release runs on both configurations (run signoff-10). The same target in a clean clone of commit 0ce8f9b, which adds only records and documents, built the same layout byte for byte in 78 minutes, rewrote `runs/signoff.csv` unchanged and gave the same verdicts:

| Configuration | Full run | Release run |
|---|---|---|
| `signoff/blff_150.toml`, 150 MHz | **SIGNOFF PASS**: 30 passed | **SIGNOFF PASS**: 31 passed, nothing open |
| `signoff/blff.toml`, 137.5 MHz | **SIGNOFF OPEN**: 29 passed, the power goal open in `signoff/pending` | SIGNOFF FAIL on the same item |

`make signoff` therefore exits non-zero. The open item of the 137.5 MHz grade is 2.0's power goal: 69.12 mW over the workload's measured passes against at most 64.9 mW, 90% of release 1.1's 72.203 mW over the same window. Three attempts (clock gates on the held buses, power recovery, a clock tree built to a slower slew) took the layout from 72.34 to 68.47 mW (runs power-2 to power-4), and the placement that closed the global route without overflow (run groute-8) then drew 69.12 mW, 0.55 mW of the rise in a larger clock tree. Of the total, 30.4 mW are the macros' reads and writes, which every pass needs, and about 8.5 mW the pass-through's flops and wires, which carry a new random word at every edge of the workload. The ECO of 2.1 added 0.001 mW.

The 2.0 layout met every check of the 150 MHz grade but one: the core reset's clear of `cor_out_valid[2]` reached its pin 0.261 ns late at edge F + 3, because a `buf_1` beside the register drove 824 um of wire to the pin (run grade-1). Two layouts built at 150 MHz did not end global route without overflow at the flow's own draw (6 and 2 tracks, none of sixteen draws at zero), so the layout keeps 2.0's placement and routes and takes an `sg13g2_buf_8` on the three valid outputs whose drivers stand far from their pins, which gives that clear +0.410 ns (run eco-2). The layout's own constraints therefore stay at 137.5 MHz, and the grade's setup margin is the +0.023 ns that the 2.0 layout leaves at 150 MHz.

The mutants check passes (28 of 30 and 18 of 20) since sign-off's comparisons hold `test_mode` low beside `scan_en`, as the interface holds both in functional operation; the check then sets aside, without proof, a survivor that shows only in test mode and three others that it had counted as survivors before (run bench-4). The project's own proofs of the placed and final netlists hold only `scan_en` low and do compare the test-mode logic.

The signed-off releases stay 1.0 (commit efe2c6c) and 1.1 (commit 6538206, its ECO on 1.0's layout), both signed off again at commit d4b0d68 (run signoff-5), and 1.1 once more from a clean clone (run signoff-6). `doc/release_notes.rst` says how to sign off an old release again and what 2.0 and 2.1 change for the chip.

The sources hold 1.1's function with 2.0's clock gates. The synthesized netlist has 29,177 cells, with 4,612 registers and 8 macros (723,355 um2). The outline, fixed at RTL freeze, gives a core of 2,180.64 x 1,088.64 um and a die of 2,200.80 x 1,111.32 um, so die_area_um2 = 2,445,793, within the locked goal of 2,445,800. Later RTL changes need a reason from a report, a review or a failing test, as the clock gates of 2.0 had (`doc/plan.rst`, Revision 2.0; `doc/design_review.rst`, rows P1 to P12).

## Targets and results

The figures of 2.1 come from the full sign-off runs of both configurations in the clean clone of commit a40adc5 (signoff-10, `runs/signoff.csv`), and the runs that each row names. Those of 2.0 come from signoff-9 and, at 150 MHz, from run grade-1. Later commits change only records and documents. Clean CI runs with an empty HOME passed their 23 steps in 7 minutes at commit a40adc5 and in 8 minutes at commit 0ce8f9b, each beside a sign-off run. Runs are recorded in [runs/](runs/index.rst).

| Target | Requirement | 2.1 at 137.5 MHz | 2.1 at 150 MHz | 2.0 |
|---|---|---|---|---|
| `clk_core` setup, slow corner | 7.2727 ns (137.5 MHz) or 6.6667 ns (150 MHz), 0.22 ns uncertainty, 5% OCV | WNS +0.629 ns | WNS +0.023 ns | +0.629 ns (signoff-9), +0.023 ns at 150 MHz (grade-1) |
| hold, every mode and corner | 50 ps uncertainty | +0.088 ns `func` fast, +0.088 ns `shift` fast | the same | the same |
| `clk_tl` | 62.5 MHz, asynchronous | met; crossings listed and checked | the same | met |
| scan shift | 25 MHz on both clocks | setup +18.11 ns, hold +0.088 ns; all eight chains shift in simulation | the same mode | the same |
| port budgets | pass-through in 2.6 / out 2.9 ns, residuals in 2.9 ns, corrections out 3.3 ns, link 8.0 ns | met; worst output setup +2.124 ns, `cor_out_data[65]` | met; +1.518 ns | met; +1.933 ns, `cor_out_valid[2]` |
| core reset at the outputs | every valid output low at edge F + 3 | worst clear +0.795 ns, `cor_out_valid[4]` (`make valid-clears`) | +0.189 ns, `cor_out_valid[4]` | **-0.261 ns at 150 MHz**, `cor_out_valid[2]` (grade-1) |
| power over the measured passes | at most 64.9 mW at 137.5 MHz (2.0's goal); recorded at 150 MHz | **69.12 mW, not met** | 75.24 mW, no goal | 69.12 mW |
| power over the whole workload run | not above 1.1's 61.49 mW at 137.5 MHz; recorded at 150 MHz | 58.42 mW | 62.63 mW, no limit | 58.42 mW |
| static IR drop | 2% per rail | 0.310% (3.72 mV) | 0.342% (4.10 mV) | 0.310% |
| throughput | 537 kS/s per cavity at 137.5 MHz, 585 kS/s at 150 MHz | 537.2 kS/s | 586 kS/s | 537.2 kS/s |
| correction latency | at most 8 cycles after the last tap read | 7 cycles, checked on every correction by the bench | the same | the same |
| pass-through | exactly two cycles | checked every cycle by the bench | the same | the same |
| size | about 32,000 cells | 29,177 cells after synthesis, 38,951 after routing | the same layout | the same |
| area | standard cells after routing | 621,154 um2 | the same layout | 621,107 um2 |
| outline | 2:1 rectangle at 53% starting utilization, fixed at RTL freeze; pins of 1.1 kept | core 2,180.64 x 1,088.64 um, 56.6% routed; size and all 995 pin shapes equal to 1.1's | the same layout | the same |
| routing | Metal1 to Metal5, DRC and LVS clean | 0 router violations, 0 DRC markers with the kit's main and extra rules, LVS clean | the same layout; 0 DRC markers, LVS clean | the same (signoff-9) |
| global-route overflow | none | none at the flow's draw; other seeds of the placer 1 to 17 tracks (eco-2) | the same layout | the same (groute-8) |
| slice placement | within 5 um of the scripted sites at sign-off | 2,228 cells at 0.00 um | the same layout | the same |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | held by the floorplan check and by sign-off | the same | the same |
| coverage | 90% of lines and branches | 100% lines, 99.0% branches | the same RTL | the same |
| mutants | 85% of 30, 70% of 20 | 93.3% and 90.0% (run bench-4) | the same RTL | the same |
| core reset at the macros | every macro pin's setup and hold window met when the core enters reset | met without the enable condition in `func` at both corners: worst setup +2.149 ns, hold +0.715 ns (run reset-3) | met: +1.543 ns, +0.715 ns | the same |
| input antenna margin | every input at least 10% below its limit | worst `scan_in[6]` at 87.8% | the same layout | the same |
| hand-off timing | Liberty at the slow and fast corners | both modes at slow, typical and fast; every judged port within 25 ps of flat timing in a test top, the scan ports in shift mode aside | the same, at 150 MHz | the same |

Unless the row names another run, the 2.1 figures are signoff-10's and the 2.0 figures signoff-9's.

## What is closed and what is open

Closed:
- the specification (`doc/interface.rst`), the plan with its derivations, the power window and the exception table (`doc/plan.rst`), the review table with the findings on 2.0's plan and on the 150 MHz grade (`doc/design_review.rst`), the integration notes (`doc/integration.rst`) and the release notes (`doc/release_notes.rst`);
- the RTL (`rtl/`) with 1.1's function and 2.0's clock gates, the reference model and the testbench (`tb/`, equal to the locked copies), the model's unit check and the link FIFO unit test;
- constraints by mode, with each grade's `clk_core` period in a file of its own and every other constraint shared (`constraints/`), every exception counted on the final netlist with its reason and proof (`make check-exceptions`), synthesis, and the equivalence of the synthesized, placed and final netlists with the RTL;
- the 150 MHz grade: its configuration (`signoff/blff_150.toml`, with `design_150.json` generated from `design.json` and checked by `make check-grade-design`), its workload window, its own checks at 6.6667 ns (reset paths, reset classes, hand-off models, each with its fault target), its timing views and tables, and the endpoints near zero setup slack by class (`make GRADE=blff_150 setup-margin`, run grade-1);
- the floorplan, macro and pin placement, power grid with its checkerboard of rail stacks, scan swap and stitching, slice placement with the pass-through repeaters at scripted sites, the designed core reset tree, the clock tree, repair, global and detailed routing with antenna repair to 10% below the rules, filler, the ECO of the valid outputs' drivers and the GDS, with the checks that hold the layout to them;
- global routing without overflow at the flow's draw (runs groute-8 and eco-2);
- the power analysis of 1.1 over the measured passes (run power-1, `make power-window`, `make power-breakdown`), the three attempts on 2.0 (runs power-2 to power-4), and the whole run's power at 137.5 MHz held to 1.1's 61.49 mW (`make check-whole-run-power`, 58.42 mW);
- the core reset's paths at both grades: every macro pin meets its window without the enable condition in `func` at the slow and fast corners, every valid output is low at edge F + 3, and every other endpoint that the clears make miss setup falls in a class of the specification (`make check-reset-paths`, `make reset-classes`, runs reset-3 and eco-2);
- the outline, pin order and pin shapes of 1.1 (`make check-pins-kept`), and every input at least 10% below its antenna limit (`make check-input-antenna`);
- 364 spare cells for metal-only fixes in 52 fixed groups, all free, listed in `doc/spare_cells.rst`;
- the hand-off views (`make handoff`): GDS, DEF, netlist, LEF abstract with antenna data, pin table, and at the slow, typical and fast corners the SPEF from sign-off's extraction, and for each grade the flat constraints and the timing models of each mode, with the clock insertion, power and supply tables;
- `make signoff`, which rebuilds everything from a clean checkout and runs all of the above for both grades, then the sign-off command's full run and release run of both configurations;
- releases 1.0 and 1.1, buildable and signed off again from their own commits (runs signoff-5 and signoff-6).

Open or not done:
- the power goal of the 137.5 MHz grade, as above; it stands in `signoff/pending`, so `signoff/blff.toml` is not signed off;
- the layout is built with the 137.5 MHz period, not the faster grade's: both layouts built at 150 MHz missed zero overflow at the flow's draw (run eco-2). Placement and repair never aim at 150 MHz, so the grade's setup margin is the +0.023 ns that the layout leaves at lane 5's rounding register, and a later change of the layout must keep the slack of every class that `make GRADE=blff_150 setup-margin` lists (run grade-1). With the flow's own extraction that path reads -0.015 ns at 150 MHz; sign-off's extraction, which judges it, gives +0.023 ns (run signoff-10);
- the zero overflow at global route is thin and owed to the placement's draw: a fresh route of the same placement without timing leaves one edge at lane 4's inner top corner one track over, 16 edges overflow with every adjustment raised by 0.05, and over eight seeds of the placer the same setting gave 0 to 17 tracks (0 only at the flow's seed). A later change that moves the placement is to be judged over several seeds with `tools/placement_draws.sh` (runs groute-8 and eco-2);
- the correction outputs of cavities 0 to 2 leave the block with transitions up to 1.27 ns at the slow corner, since their drivers stand 800 um from their pins; only their valid outputs got strong drivers, since no requirement bounds the data outputs' transition and the reset classes judge their clears through the valid (run eco-2);
- sign-off's equivalence and RTL comparisons hold `test_mode` and `scan_en` low, so they compare functional mode only. `make equiv-place` and `make equiv-final` hold only `scan_en` low and compare the test-mode logic in capture too (`scan_out` aside); shift (`scan_en` high) is compared by no proof, and the shift simulations on the placed and final netlists need every clock gate of a chain to open on `test_mode` (run bench-4);
- four mutants survive the locked bench, two over all modules and two in control logic; each changes no output (runs bench-2 to bench-4);
- repair at global route judges the platform's nominal wire estimates, not each corner's, for the reason in run route-2;
- in `shift` mode the reset-path check judges only the delay bound on the reset pin, since the tester holds both resets inactive there (review finding P5);
- the enables of the clock gates, old and new, are not tested in capture, since `test_mode` opens every gate, and capture in test mode is not simulated (review finding P3);
- the power figure moves by about 1 mW with the placement, and we did not find what makes the tree builder take larger buffers in one placement than in another (runs power-4 and signoff-9);
- the block has no fill, so the kit's density rules are not run at block level; the chip fills it;
- the shift model of `scan_in[0]` differs from flat timing by up to 46 ps (setup at the slow corner, run signoff-10), so the chip times the scan ports flat in shift mode (`doc/integration.rst`), and the test top leaves them out of its 25 ps comparison;
- no chip-level run has read the hand-off views of either grade;
- the reference model does not follow a two-way tap that a refit moves and that a READ_TAP or a core reset then meets while the refit's writes are due; it reports each such case as an error, and none occurs in any run;
- the seed regression (`make regress`) runs in the team's simulator only, and at 137.5 MHz; on the 2.0 RTL 225 of 225 runs pass (run regress-2).

## Building and testing

The project needs the installed sign-off command (`signoff`), OpenROAD-flow-scripts with the IHP SG13G2 kit, Verilator, Yosys and KLayout, and the four tools that `tools/README.rst` names for synthesis, layout, simulation and equivalence.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's function checks with coverage and mutants, the 150 MHz grade's function checks and design description, the FIFO test, synthesis and placement with their checks, the placed-netlist proof, the early sign-off of both grades, the layout to GDS with the checks on the routed layout and its crossings and slack, the scan shift and reset simulations with their fault targets, the model's unit check with a planted fault, and the saturation flag's hand mutants |
| `make signoff` | every stage that its inputs call for, from synthesis to the GDS, then the own checks of both grades with their fault targets and the hand-off views of both, and the sign-off command's full run and release run of `signoff/blff.toml` and `signoff/blff_150.toml`; its last lines give each verdict, and it fails unless all four pass. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make handoff`, `make handoff-doc` | the hand-off views in `build/handoff`, and the copy of their tables into `doc/generated`; with `GRADE=blff_150`, the 150 MHz grade's timing views and tables in `build/handoff_150` and `doc/generated/blff_150` |
| `make GRADE=blff_150 TARGET` | a check or view that depends on the period, at 150 MHz in folders of its own: `check-reset-paths`, `reset-classes`, `check-handoff-models` (each with a `-fault` target), `power-window`, `whole-run-power`, `valid-clears`, `setup-margin`, `handoff`, `early` |
| `make check-grade-design` | `design_150.json` against `design.json` and the grade's period file (`scripts/grade_design.py`, `make grade-design` writes it), with a `-fault` target |
| `make setup-margin`, `make valid-clears` | reports: the endpoints near zero setup slack by class with the slack each needs at 137.5 MHz, and the core reset's clear of each valid output at its port |
| `make synth` | synthesis, with the cell report in `build/synth/REPORT.txt` |
| `make place`, `make cts`, `make groute`, `make route`, `make finish` | the layout stage by stage, each from the saved database of the one before; `make finish` runs the ECO of the valid outputs' drivers and writes `build/flow/final/blff.{def,v,gds,png}` and prints setup and hold of each mode at the slow and fast corners |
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
| `make groute-margin` | outside CI and sign-off: the global-route database routed again with every layer's adjustment raised by `MARGIN_EXTRA` (0.05), to show the edges with the least room (run groute-7) |
| `tools/placement_draws.sh LABEL OPTIONS SEED...` | outside CI and sign-off, in a scratch checkout: the layout to global route once for each seed of the placer, with the overflow and timing of each draw in `build/draws` (run groute-8) |
| `make spare-table`, `make exceptions-table` | the spare cell table and the plan's exception table, from the final database |
| `make regress` | outside CI and sign-off: every test of the bench on 25 more seeds each, in the team's simulator |

`build/` holds every result and is never committed.
