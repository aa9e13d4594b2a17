# blff: beam-loading feedforward engine

`blff` is the beam-loading feedforward block of an LLRF chip for one six-cavity cryomodule. It predicts the beam charge of each interval from the injector's pattern stream, convolves it with a 256-tap complex kernel for each cavity, and sends every cavity its drive correction once per 256-cycle pass, ahead of the bunches. A shared fitter adapts one kernel per pass from the field controller's residuals, and a 256-bit probe bus passes through in two cycles. It is hardened as one flat block on IHP SG13G2 at 137.5 MHz, with about 30,000 standard cells and eight SRAM macros.

![layout at global route](runs/groute.png)

The layout above is the design at global route, run groute-1: kernels in two columns with their lanes between them, the history in the south band and the lookahead in the spine.

**Status: not signed off.** The design is synthesized, placed, clock-tree synthesized and globally routed. Detailed routing, the GDS and the sign-off checks that need a routed layout are open.

## Targets and results

Figures come from commit 0be0d14 and the runs that each row names. Runs are recorded in [runs/](runs/index.rst).

| Target | Requirement | Measured | Run |
|---|---|---|---|
| `clk_core` setup, slow corner | 137.5 MHz (7.2727 ns), 0.22 ns uncertainty, 5% OCV | WNS +0.323 ns at global route, propagated clocks, not extracted | groute-1 |
| hold, slow and fast corners | 50 ps uncertainty | +0.260 ns slow, +0.100 ns fast, at global route | groute-1 |
| routing | no overflow, Metal1 to Metal5 | 95 tracks of overflow at global route; detailed routing not run | groute-1 |
| `clk_tl` | 62.5 MHz, asynchronous | constrained, early sign-off passes | early-1 |
| scan shift | 25 MHz on both clocks | constrained, early sign-off passes in `shift` | early-1 |
| port budgets | pass-through in 2.6 / out 2.9 ns, residuals in 2.9 ns, corrections out 3.3 ns, link 8.0 ns | in the constraints, met at global route | groute-1 |
| throughput | 537 kS/s per cavity | 537.2 kS/s | bench-1 |
| correction latency | at most 8 cycles after the last tap read | 7 cycles, checked on every correction | bench-1 |
| pass-through | exactly two cycles | checked every cycle | bench-1 |
| size | about 32,000 cells | 29,790 cells, 469,561 um2, 4,610 flops | synth-1 |
| outline | 2:1 rectangle at 53% starting utilization | core 2,180.64 x 1,088.64 um, 53.1% | place-1 |
| slice placement | within 5 um of the scripted sites at sign-off | 1,714 registers at 0.00 um after global route | groute-1 |
| static IR drop | 2% per rail | not analysed yet | |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | held by the floorplan check | place-1 |
| coverage | 90% of lines and branches | 100% lines, 99.0% branches | bench-1 |
| mutants | 85% of 30, 70% of 20 | 90%, 80% | bench-2 |

## What is closed and what is open

Closed:
- the specification (`doc/interface.rst`), the plan with its derivations (`doc/plan.rst`), the review table (`doc/design_review.rst`) and first integration notes (`doc/integration.rst`);
- the full RTL (`rtl/`), the reference model and the testbench (`tb/`), and the link FIFO unit test (`tests/fifo/`);
- constraints by mode (`constraints/`), synthesis, the equivalence of the synthesized and the placed netlists with the RTL;
- the clock tree (SRAM clock pins about 1.0 ns ahead of the registers at the slow corner) and repair with hold at both corners;
- the floorplan, macro and pin placement, power grid, scan swap and stitching, slice placement, and the checks that hold the placed design to them;
- the scan shift simulation through all eight chains of the placed netlist, and the four-state simulation in which no control output is unknown after reset (RTL and synthesized netlist).

Open (each is a row in `signoff/pending`):
- the last 95 tracks of global-route overflow, detailed routing, the GDS and every sign-off check that reads a routed layout;
- seven mutant survivors, each analysed in `runs/bench-2.rst` (both mutant bars pass);
- the scan shift simulation on a routed netlist;
- static IR drop;
- the locked limits plan 64,000 cells where the requirements estimate about 32,000.

## Building and testing

The project needs the installed sign-off command (`signoff`), OpenROAD-flow-scripts with the IHP SG13G2 kit, Verilator, Yosys and KLayout, and the four tools that `tools/README.rst` names for synthesis, layout, simulation and equivalence.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off function checks with mutants, FIFO tests, synthesis and placement with their checks, the placed-netlist proof, the early sign-off, and the scan shift and reset simulations with their fault targets |
| `make check-scan`, `make check-reset-x` | the scan shift simulation and the four-state reset simulation |
| `make synth` | synthesis, with the cell report in `build/synth/REPORT.txt` |
| `make place` | floorplan to detailed placement, with the floorplan and slice checks |
| `make equiv-synth`, `make equiv-place` | equivalence of the synthesized and the placed netlists with the RTL |
| `make early` | sign-off of the constraints on the placed design |
| `signoff run signoff/blff.toml` | the whole sign-off |

`build/` holds every result and is never committed.
