# blff: beam-loading feedforward engine

`blff` is the beam-loading feedforward block of an LLRF chip for one six-cavity cryomodule. It predicts the beam charge of each interval from the injector's pattern stream, convolves it with a 256-tap complex kernel for each cavity, and sends every cavity its drive correction once per 256-cycle pass, ahead of the bunches. A shared fitter adapts one kernel per pass from the field controller's residuals, and a 256-bit probe bus passes through in two cycles. It is hardened as one flat block on IHP SG13G2 at 137.5 MHz, with about 30,000 standard cells and eight SRAM macros.

![routed layout, cells and macros](runs/signoff-9.png)

The picture is the 2.0 layout of run signoff-9, drawn with its cells and macros only: kernels in two columns with their lane strips between them, the lookahead in the spine, the history in the south band, and the pass-through columns at the west and east edges.

**Status: release 2.0 candidate at commit ca1e1f6, not signed off.** Release 2.0 is a new layout of release 1.1's function that draws less power, with the core reset's paths closed in the layout and the layout debts of 1.1 taken up. `make signoff SIGNOFF_ARGS=--record` in a clean clone of commit ca1e1f6 rebuilt it from the RTL in 30 minutes, passed every own check with its fault target, wrote the hand-off views, and ended the full sign-off run with **SIGNOFF OPEN**: 29 checks passed, and one item failed that stands in `signoff/pending` (run signoff-9). The release run fails on the same item, as it must with anything open, and `make signoff` exits non-zero. The item is the power goal: 69.12 mW over the workload's measured passes against at most 64.9 mW, 90% of release 1.1's 72.203 mW over the same window. Three attempts (clock gates on the held buses, power recovery, a clock tree built to a slower slew) took the 2.0 layout from 72.34 to 68.47 mW (runs power-2 to power-4). The placement that closed the global route without overflow (run groute-8) then drew 69.12 mW, 0.55 mW of the rise in a clock tree that the tree builder built with 69 more cells on the new placement. Of the total, 30.4 mW are the macros' reads and writes, which every pass needs, and about 8.5 mW the pass-through's flops and wires, which carry a new random word at every edge of the workload.

The mutants check passes on 2.0 (28 of 30 and 18 of 20) since sign-off's comparisons hold `test_mode` low beside `scan_en`, as the interface holds both in functional operation; the check then sets aside, without proof, a survivor that shows only in test mode and three others that it had counted as survivors before (run bench-4).

The signed-off releases stay 1.0 (commit efe2c6c) and 1.1 (commit 6538206, its ECO on 1.0's layout), both signed off again at commit d4b0d68 (run signoff-5), and 1.1 once more from a clean clone (run signoff-6). `doc/release_notes.rst` says how to sign off an old release again and what 2.0 changes for the chip.

The sources hold 1.1's function. The synthesized netlist has 29,177 cells, with 4,612 registers and 8 macros (723,355 um2). The outline, fixed at RTL freeze, gives a core of 2,180.64 x 1,088.64 um and a die of 2,200.80 x 1,111.32 um, so die_area_um2 = 2,445,793, within the locked goal of 2,445,800. Later RTL changes need a reason from a report, a review or a failing test, as the clock gates of 2.0 had (`doc/plan.rst`, Revision 2.0; `doc/design_review.rst`, rows P1 to P12).

## Targets and results

2.0's figures come from the full sign-off run in the clean clone of commit ca1e1f6 (signoff-9, `runs/signoff.csv`), which equals that of commit 9a20b13 byte for byte in its layout and in every figure, and the runs that each row names. Later commits change only records and documents, and a clean CI run of commit ca1e1f6 with an empty HOME passed its 20 steps in 5 minutes. 1.1's come from signoff-5 and power-1. Runs are recorded in [runs/](runs/index.rst).

| Target | Requirement | 2.0 | 1.1 |
|---|---|---|---|
| `clk_core` setup, slow corner | 137.5 MHz (7.2727 ns), 0.22 ns uncertainty, 5% OCV | WNS +0.629 ns (signoff-9) | +0.550 ns (signoff-5) |
| hold, every mode and corner | 50 ps uncertainty | +0.088 ns `func` fast, +0.088 ns `shift` fast (signoff-9) | +0.085 and +0.080 ns (signoff-5) |
| `clk_tl` | 62.5 MHz, asynchronous | met; crossings listed and checked (signoff-9) | met (signoff-5) |
| scan shift | 25 MHz on both clocks | setup +18.11 ns, hold +0.088 ns; all eight chains shift in simulation (signoff-9) | +19.14 ns, +0.080 ns (signoff-5) |
| port budgets | pass-through in 2.6 / out 2.9 ns, residuals in 2.9 ns, corrections out 3.3 ns, link 8.0 ns | met; worst output check +2.133 ns, `cor_out_valid[2]` (signoff-9) | met; +1.699 ns (signoff-5) |
| power over the measured passes | at most 90% of 1.1's 72.203 mW, 64.9 mW (2.0's goal) | **69.12 mW, not met** (signoff-9; runs power-2 to power-4, groute-8) | 72.203 mW (power-1) |
| power over the whole workload run | not above 1.1's 61.49 mW | 58.42 mW (signoff-9) | 61.49 mW (signoff-5) |
| routing | Metal1 to Metal5, DRC and LVS clean | 0 router violations, 0 DRC markers with the kit's main and extra rules, LVS clean (signoff-9) | the same (signoff-5) |
| static IR drop | 2% per rail | 0.310% (3.72 mV) at 69.1 mW (signoff-9) | 0.206% (2.47 mV) at 61.5 mW (signoff-5) |
| throughput | 537 kS/s per cavity | 537.2 kS/s (signoff-9) | 537.2 kS/s (signoff-5) |
| correction latency | at most 8 cycles after the last tap read | 7 cycles, checked on every correction by the bench (signoff-9) | the same |
| pass-through | exactly two cycles | checked every cycle by the bench (signoff-9) | the same |
| size | about 32,000 cells | 29,177 cells after synthesis, 38,951 after routing (signoff-9) | 29,640 and 39,947 (signoff-5) |
| area | standard cells after routing | 621,107 um2 (signoff-9) | 625,322 um2 (signoff-5) |
| outline | 2:1 rectangle at 53% starting utilization, fixed at RTL freeze; pins of 1.1 kept in 2.0 | core 2,180.64 x 1,088.64 um, 56.6% routed; size and all 995 pin shapes equal to 1.1's (signoff-9) | the same outline, 56.8% routed |
| slice placement | within 5 um of the scripted sites at sign-off | 2,228 cells (lane registers, pass-through flops and repeaters) at 0.00 um (signoff-9) | 1,714 registers at 0.00 um (signoff-5) |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | held by the floorplan check and by sign-off (signoff-9) | the same |
| coverage | 90% of lines and branches | 100% lines, 99.0% branches (signoff-9) | the same (signoff-5) |
| mutants | 85% of 30, 70% of 20 | 93.3% and 90.0% (signoff-9; run bench-4) | 86.7%, 80% (signoff-5) |
| core reset at the macros | every macro pin's setup and hold window met when the core enters reset | met without the enable condition in `func` at both corners: worst setup +2.149 ns, hold +0.715 ns (signoff-9; run reset-3) | lane 4's `B_WEN` 0.215 ns late, met only through `B_MEN` (reset-1) |
| global-route overflow | none (2.0) | none after the last repair; a fresh route of the same placement leaves 1 edge one track over, and other seeds of the placer 1 to 17 tracks (groute-8, signoff-9) | 18 tracks (groute-4) |
| input antenna margin | every input at least 10% below its limit (2.0) | worst `scan_in[6]` at 87.8% (signoff-9) | worst 99.6% (`res_in_data[131]`) |
| hand-off timing | Liberty at the slow and fast corners | both modes at slow, typical and fast; every judged port within 25 ps of flat timing in a test top, the scan ports in shift mode aside (signoff-9) | within 25 ps (signoff-5) |

## What is closed and what is open

Closed:
- the specification (`doc/interface.rst`), the plan with its derivations, the power window and the exception table (`doc/plan.rst`), the review table with the twelve findings on 2.0's plan (`doc/design_review.rst`), the integration notes (`doc/integration.rst`) and the release notes (`doc/release_notes.rst`);
- the RTL (`rtl/`) with 1.1's function and 2.0's clock gates, the reference model and the testbench (`tb/`, equal to the locked copies), the model's unit check and the link FIFO unit test;
- constraints by mode (`constraints/`), every exception counted on the final netlist with its reason and proof (`make check-exceptions`), synthesis, and the equivalence of the synthesized, placed and final netlists with the RTL;
- the floorplan, macro and pin placement, power grid with its checkerboard of rail stacks, scan swap and stitching, slice placement with the pass-through repeaters at scripted sites, the designed core reset tree, the clock tree, repair, global and detailed routing with antenna repair to 10% below the rules, filler and the GDS, with the checks that hold the layout to them;
- global routing without overflow: placement aims at 90% of each gcell's routing capacity, and the flow's global route ends with no edge over its adjusted capacity after every repair (runs groute-8 and signoff-9);
- the power analysis of 1.1 over the measured passes (run power-1, `make power-window`, `make power-breakdown`), the three attempts on 2.0 (runs power-2 to power-4), and the whole run's power held to 1.1's 61.49 mW (`make check-whole-run-power`, 58.42 mW);
- the core reset's paths: every macro pin meets its window without the enable condition in `func` at the slow and fast corners, and every other endpoint that the clears make miss setup falls in a class of the specification (`make check-reset-paths`, `make reset-classes`, run reset-3);
- the outline, pin order and pin shapes of 1.1 (`make check-pins-kept`), and every input at least 10% below its antenna limit (`make check-input-antenna`);
- 364 spare cells for metal-only fixes in 52 fixed groups, all free, listed in `doc/spare_cells.rst`;
- the hand-off views (`make handoff`): GDS, DEF, netlist, LEF abstract with antenna data, pin table, and at the slow, typical and fast corners the SPEF from sign-off's extraction, the flat constraints and the timing models of each mode, with the clock insertion, power and supply tables;
- `make signoff`, which rebuilds everything from a clean checkout and runs all of the above, then the sign-off command's full run and its release run;
- releases 1.0 and 1.1, buildable and signed off again from their own commits (runs signoff-5 and signoff-6).

Open or not done:
- the power goal of 2.0, as above; it stands in `signoff/pending`, so 2.0 is not signed off;
- the zero overflow at global route is thin and owed to the placement's draw: a fresh route of the same placement without timing leaves one edge at lane 4's inner top corner one track over, 16 edges overflow with every adjustment raised by 0.05, and the same setting gave 0 to 17 tracks over eight seeds of the placer (0 only at the flow's seed), against 1 to 13 with the old aim; macro edges on the router's gcell lines lowered the mean over the seeds but reached zero in none, so they were not kept (run groute-8). A later change that moves the placement is to be judged over several seeds with `tools/placement_draws.sh`;
- sign-off's equivalence and RTL comparisons hold `test_mode` low, so no proof compares test mode; the shift simulations on the placed and final netlists need every clock gate of a chain to open on `test_mode` (run bench-4);
- four mutants survive the locked bench, two over all modules and two in control logic; each changes no output (runs bench-2 to bench-4);
- repair at global route judges the platform's nominal wire estimates, not each corner's, for the reason in run route-2;
- in `shift` mode the reset-path check judges only the delay bound on the reset pin, since the tester holds both resets inactive there (review finding P5);
- the enables of the clock gates, old and new, are not tested in capture, since `test_mode` opens every gate, and capture in test mode is not simulated (review finding P3);
- the power figure moves by about 1 mW with the placement, and we did not find what makes the tree builder take larger buffers in one placement than in another (run power-4); the placement of groute-8 gave a tree of 69 more cells, 0.55 mW more in the window and 0.43 ns less insertion delay at the slow corner than signoff-8's (run signoff-9);
- the block has no fill, so the kit's density rules are not run at block level; the chip fills it;
- the shift model of `scan_in[0]` differs from flat timing by 28 ps on 2.0 (55 ps on 1.0), so the chip times the scan ports flat in shift mode (`doc/integration.rst`), and the test top leaves them out of its 25 ps comparison;
- no chip-level run has read the hand-off views;
- the reference model does not follow a two-way tap that a refit moves and that a READ_TAP or a core reset then meets while the refit's writes are due; it reports each such case as an error, and none occurs in any run;
- the seed regression (`make regress`) runs in the team's simulator only; on the 2.0 RTL 225 of 225 runs pass (run regress-2).

## Building and testing

The project needs the installed sign-off command (`signoff`), OpenROAD-flow-scripts with the IHP SG13G2 kit, Verilator, Yosys and KLayout, and the four tools that `tools/README.rst` names for synthesis, layout, simulation and equivalence.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's function checks with coverage and mutants, the FIFO test, synthesis and placement with their checks, the placed-netlist proof, the early sign-off, the layout to GDS with the checks on the routed layout and its crossings and slack, the scan shift and reset simulations with their fault targets, the model's unit check with a planted fault, and the saturation flag's hand mutants |
| `make signoff` | every stage that its inputs call for, from synthesis to the GDS, then the own checks with their fault targets and the hand-off views, the sign-off command's full run and its release run; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make handoff`, `make handoff-doc` | the hand-off views in `build/handoff`, and the copy of their tables into `doc/generated` |
| `make synth` | synthesis, with the cell report in `build/synth/REPORT.txt` |
| `make place`, `make cts`, `make groute`, `make route`, `make finish` | the layout stage by stage, each from the saved database of the one before; `make finish` writes `build/flow/final/blff.{def,v,gds,png}` and prints setup and hold of each mode at the slow and fast corners |
| `make equiv-synth`, `make equiv-place`, `make equiv-final` | equivalence of the synthesized, placed and final netlists with the RTL |
| `make check-scan`, `make check-scan-final`, `make check-reset-x`, `make check-reset-x-final` | the scan shift simulation on the placed and final netlists, and the four-state reset simulation on the RTL and the final netlist |
| `make early` | sign-off of the constraints on the placed design |
| `make check-reset-paths`, `make reset-classes` | the core reset's paths to the macro pins against their windows, and every other endpoint that the clears make miss setup put in its class; each has a `-fault` target |
| `make check-whole-run-power` | the power over the whole workload run, held to 1.1's 61.49 mW, with a `-fault` target |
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
