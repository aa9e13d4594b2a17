# blff: beam-loading feedforward engine

`blff` is the beam-loading feedforward block of an LLRF chip for one six-cavity cryomodule. It predicts the beam charge of each interval from the injector's pattern stream, convolves it with a 256-tap complex kernel for each cavity, and sends every cavity its drive correction once per 256-cycle pass, ahead of the bunches. A shared fitter adapts one kernel per pass from the field controller's residuals, and a 256-bit probe bus passes through in two cycles. It is hardened as one flat block on IHP SG13G2 at 137.5 MHz, with about 30,000 standard cells and eight SRAM macros.

![routed layout](runs/signoff-2.png)

The layout above is the signed-off design of run signoff-2: kernels in two columns with their lanes between them, the history in the south band and the lookahead in the spine. Metal5 is drawn on top.

**Status: signed off.** `make signoff` in a clean checkout of commit 84a8d15 rebuilt the block from the RTL to the GDS and the hand-off views, the project's own checks passed, and the sign-off command gave SIGNOFF PASS (30 checks passed, both modes, slow, typical and fast corners). The record is `runs/signoff-2.rst`.

**RTL freeze** is declared at commit c69e207. The synthesized netlist has 29,790 cells (27,824 without buffers) and 469,561 um2 of standard cells, with 4,610 flip-flops and 8 macros (723,355 um2). At 53% starting utilization and a 2:1 aspect ratio it gives a core of 2,180.64 x 1,088.64 um (10.08, 11.34 to 2,190.72, 1,099.98) and a die of 2,200.80 x 1,111.32 um, so die_area_um2 = 2,445,793. The outline is fixed in `flow/config.mk`. Later RTL changes need a reason from a report, a review or a failing test.

## Targets and results

Figures come from the sign-off runs in clean checkouts of commits 7109816 and 84a8d15, which built the same layout, and the runs that each row names. Runs are recorded in [runs/](runs/index.rst).

| Target | Requirement | Measured | Run |
|---|---|---|---|
| `clk_core` setup, slow corner | 137.5 MHz (7.2727 ns), 0.22 ns uncertainty, 5% OCV | WNS +0.495 ns, extracted | signoff-2 |
| hold, every mode and corner | 50 ps uncertainty | +0.079 ns `func` fast, +0.067 ns `shift` fast | signoff-2 |
| `clk_tl` | 62.5 MHz, asynchronous | met; crossings listed and checked | signoff-2 |
| scan shift | 25 MHz on both clocks | setup +18.68 ns, hold +0.067 ns; all eight chains shift in simulation | signoff-2 |
| port budgets | pass-through in 2.6 / out 2.9 ns, residuals in 2.9 ns, corrections out 3.3 ns, link 8.0 ns | met | signoff-2 |
| routing | Metal1 to Metal5, DRC and LVS clean | 0 router violations, 0 DRC markers, LVS clean | groute-3, signoff-2 |
| static IR drop | 2% per rail | 0.171% (2.05 mV) at 61.5 mW | signoff-2 |
| throughput | 537 kS/s per cavity | 537.2 kS/s | signoff-2 |
| correction latency | at most 8 cycles after the last tap read | 7 cycles, checked on every correction | bench-1 |
| pass-through | exactly two cycles | checked every cycle | bench-1 |
| size | about 32,000 cells | 29,790 cells after synthesis, 39,340 after routing | synth-1, groute-3 |
| outline | 2:1 rectangle at 53% starting utilization, fixed at RTL freeze | core 2,180.64 x 1,088.64 um, 53.1% at the start, 56.6% routed | place-1, groute-3 |
| slice placement | within 5 um of the scripted sites at sign-off | 1,714 registers at 0.00 um on the final database | signoff-2 |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | held by the floorplan check and by sign-off | signoff-2 |
| coverage | 90% of lines and branches | 100% lines, 99.0% branches | signoff-2 |
| mutants | 85% of 30, 70% of 20 | 90%, 80% | signoff-2 |
| hand-off timing | Liberty at the slow and fast corners | both modes at slow, typical and fast, from sign-off's parasitics; their sessions read sign-off's setup and hold within 52 ps, and in a test top every port agrees with flat timing within 10 ps but `scan_in[0]` (36 ps, timed flat in shift mode) | handoff-1, handoff-2 |

## What is closed and what is open

Closed:
- the specification (`doc/interface.rst`), the plan with its derivations (`doc/plan.rst`), the review table (`doc/design_review.rst`) and the integration notes (`doc/integration.rst`);
- the full RTL (`rtl/`), frozen, with the reference model and the testbench (`tb/`), and the link FIFO unit test (`tests/fifo/`);
- constraints by mode (`constraints/`), synthesis, and the equivalence of the synthesized, placed and final netlists with the RTL;
- the floorplan, macro and pin placement, power grid, scan swap and stitching, slice placement, clock tree, repair, global and detailed routing, filler and the GDS, with the checks that hold the layout to them;
- 364 spare cells for metal-only fixes in 52 fixed groups, listed in `doc/spare_cells.rst` (`runs/groute-4.rst`);
- sign-off of the routed layout in both modes, and the project's own checks on it: the floorplan and slice checks, the scan shift simulation through all eight chains, and the four-state simulation in which no control output is unknown after reset;
- the hand-off views (`make handoff`): GDS, DEF, netlist and LEF abstract, and at the slow, typical and fast corners the SPEF from sign-off's extraction, the flat constraints of each mode and the timing models;
- the layout flow's own timing after routing, with each corner's parasitics and each mode timed at the slow and fast corners by `make finish`: hold and fast-corner setup within 13 ps of sign-off, and slow-corner setup 46 to 72 ps tighter, since the flow's extraction gives short nets more capacitance (`runs/route-2.rst`);
- `make signoff`, which rebuilds everything from a clean checkout and runs all of the above.

Open or not done:
- 18 tracks of overflow remain at global route on 18 edges, against the adjusted capacity, most of them where the correction outputs cross lane 5's strip; detailed routing absorbs them with no violation (`runs/groute-4.rst`);
- the figures in the table above are those of signoff-2; the layout with the spare cells passed `make signoff` in a clean clone of commit 617d55b (`runs/groute-4.rst`), and the table has not been brought up to it;
- the pass-through repeaters stand where repair put them, not at scripted sites;
- seven mutant survivors, each analysed in `runs/bench-2.rst` (both mutant bars pass);
- the kit's extra DRC rules are left out of `make signoff` for time; a separate run with them on the same GDS passed (`runs/signoff-2.rst`); the block has no fill, so it meets the kit's density rules only once the chip fills it (`runs/signoff-1.rst`);
- the shift model reads `scan_in[0]` 34 ps optimistic in hold, since its port net runs about 1.2 mm to its first buffer, so the chip times the scan ports flat in shift mode (`runs/handoff-2.rst`);
- the locked limits plan 64,000 cells where the requirements estimate about 32,000, so the size check allows 96,000 instead of 48,000 (a row in `signoff/pending`).

## Building and testing

The project needs the installed sign-off command (`signoff`), OpenROAD-flow-scripts with the IHP SG13G2 kit, Verilator, Yosys and KLayout, and the four tools that `tools/README.rst` names for synthesis, layout, simulation and equivalence.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off function checks with coverage and mutants, FIFO tests, synthesis and placement with their checks, the placed-netlist proof, the early sign-off, the layout to GDS with the checks on the routed layout and its crossings and slack, and the scan shift and reset simulations with their fault targets |
| `make signoff` | every stage that its inputs call for, from synthesis to the GDS, then the own checks, the hand-off views and the whole sign-off, which plants the faults of `tests/faults` in copies of the build; from a clean checkout it rebuilds everything |
| `make handoff` | the hand-off views in `build/handoff` |
| `make check-handoff-models`, `make check-handoff-models-fault` | the hand-off models against flat timing of the block in a test top, and the same comparison on a model with one arc moved |
| `make synth` | synthesis, with the cell report in `build/synth/REPORT.txt` |
| `make place`, `make cts`, `make groute`, `make route`, `make finish` | the layout stage by stage, each from the saved database of the one before; `make finish` writes `build/flow/final/blff.{def,v,gds,png}` and prints setup and hold of each mode at the slow and fast corners |
| `make equiv-synth`, `make equiv-place`, `make equiv-final` | equivalence of the synthesized, placed and final netlists with the RTL |
| `make check-scan`, `make check-scan-final`, `make check-reset-x` | the scan shift simulation on the placed and final netlists, and the four-state reset simulation |
| `make early` | sign-off of the constraints on the placed design |
| `make recheck-floorplan`, `make recheck-slices`, `make recheck-scan`, `make recheck-reset-x`, `make recheck-equiv` | one own check on the routed layout's files as they stand (the reset run on the RTL alone), remaking nothing; sign-off's faults run them in copies of the build (`tests/faults/README.rst`) |
| `make spare-table` | the table of spare cells in `doc/spare_cells.rst` and a picture of them, from the final database |

`build/` holds every result and is never committed.
