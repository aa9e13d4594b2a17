# blff: beam-loading feedforward engine

`blff` is the beam-loading feedforward block of an LLRF chip for one six-cavity cryomodule. It predicts the beam charge of each interval from the injector's pattern stream, convolves it with a 256-tap complex kernel for each cavity, and sends every cavity its drive correction once per 256-cycle pass, ahead of the bunches. A shared fitter adapts one kernel per pass from the field controller's residuals, and a 256-bit probe bus passes through in two cycles. It is hardened as one flat block on IHP SG13G2 at 137.5 MHz, with about 30,000 standard cells and eight SRAM macros.

![routed layout, cells and macros](runs/signoff-3.png)

The picture is the release layout of run signoff-3, drawn with its cells and macros only: kernels in two columns with their lane strips between them, the lookahead in the spine, the history in the south band, and the pass-through columns at the west and east edges. Revision 1.1 changes only wires on it.

**Status: Release 1.1, commit 6538206, on the base of release 1.0, commit efe2c6c, both signed off again at commit d4b0d68 (run signoff-5).** Release 1.1 adds status bit 3, "a correction was saturated", as a metal-only change: the ECO of run eco-1 rewires 33 spare cells of the signed-off 1.0 layout and adds, removes, moves or resizes no cell, and the GDS differs from 1.0 on Metal1 to Metal5 and Via1 to Via4 only. Run reset-1 traced the `reset_core` failure of seed 6 in the team's simulator to the reference model, not the design, and corrected the model; it also found that sign-off never timed the core reset's paths through the registers' clears to the macro pins, and the project now times them on both layouts, where every macro window is met. The seed regression (regress-1) passes 425 of 425 runs after the fix of a race in the 1.1 saturation test. Neither layout changed, and no release has an erratum. `make signoff` in a clean checkout of commit d4b0d68 rebuilt both layouts byte for byte, passed every own check of both with its fault target, the new reset-path and netlist checks included, wrote the views of both again with the hand-off netlist that now contains the antenna diodes, and gave SIGNOFF PASS on both configurations, each followed by its release run with nothing open, in 41 minutes (run signoff-5; an earlier clean run at commit edac262, before the check's last tightening, also passed). A clean CI run (empty HOME) of commit e2abded, which adds only documents to d4b0d68, passed its 24 steps in 8 minutes. The records are `runs/reset-1.rst`, `runs/regress-1.rst`, `runs/signoff-5.rst` and, for the ECO, `runs/eco-1.rst`; the release notes are `doc/release_notes.rst`.

**RTL freeze** is declared at commit c69e207, and release 1.1 keeps it: its RTL change is the patch `eco/rtl.patch`, which make applies to a copy. The synthesized netlist has 29,790 cells (27,824 without buffers) and 469,561 um2 of standard cells, with 4,610 flip-flops and 8 macros (723,355 um2). At 53% starting utilization and a 2:1 aspect ratio it gives a core of 2,180.64 x 1,088.64 um (10.08, 11.34 to 2,190.72, 1,099.98) and a die of 2,200.80 x 1,111.32 um, so die_area_um2 = 2,445,793, within the locked goal of 2,445,800. The outline is fixed in `flow/config.mk`. Later RTL changes need a reason from a report, a review or a failing test.

## Targets and results

Figures come from the sign-off of both releases in the clean checkout of commit d4b0d68 (signoff-5), which equal those of signoff-4, and the runs that each row names; where 1.0 differs, its figure follows. Runs are recorded in [runs/](runs/index.rst).

| Target | Requirement | Measured | Run |
|---|---|---|---|
| `clk_core` setup, slow corner | 137.5 MHz (7.2727 ns), 0.22 ns uncertainty, 5% OCV | WNS +0.550 ns, extracted (1.0: +0.551 ns); the new paths from the lanes +2.221 ns with the flow's parasitics | signoff-5, eco-1 |
| hold, every mode and corner | 50 ps uncertainty | +0.085 ns `func` fast, +0.080 ns `shift` fast; the new paths +0.219 ns with the flow's parasitics | signoff-5, eco-1 |
| `clk_tl` | 62.5 MHz, asynchronous | met; crossings listed and checked | signoff-5 |
| scan shift | 25 MHz on both clocks | setup +19.14 ns (output check), hold +0.080 ns; all eight chains shift in simulation, chain 3 with the flag flop | signoff-5 |
| port budgets | pass-through in 2.6 / out 2.9 ns, residuals in 2.9 ns, corrections out 3.3 ns, link 8.0 ns | met; worst output check +1.699 ns (`cor_out_data[52]`) | signoff-5 |
| routing | Metal1 to Metal5, DRC and LVS clean | 0 router violations, 0 DRC markers with the kit's main and extra rules, LVS clean | signoff-5 |
| static IR drop | 2% per rail | 0.206% (2.47 mV) at 61.5 mW (1.0: 61.3 mW) | signoff-5 |
| throughput | 537 kS/s per cavity | 537.2 kS/s | signoff-5 |
| correction latency | at most 8 cycles after the last tap read | 7 cycles, checked on every correction | bench-1 |
| pass-through | exactly two cycles | checked every cycle | bench-1 |
| size | about 32,000 cells | 29,790 cells after synthesis, 39,947 after routing (520 spare and tie cells among them, 33 spares in use from 1.1) | synth-1, signoff-5 |
| outline | 2:1 rectangle at 53% starting utilization, fixed at RTL freeze | core 2,180.64 x 1,088.64 um, 53.1% at the start, 56.8% routed | place-1, signoff-3 |
| slice placement | within 5 um of the scripted sites at sign-off | 1,714 registers at 0.00 um on the final database | signoff-5 |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | held by the floorplan check and by sign-off | signoff-5 |
| coverage | 90% of lines and branches | 100% lines, 99.0% branches | signoff-5 |
| mutants | 85% of 30, 70% of 20 | 86.7%, 80% on the 1.1 RTL (1.0: 90%, 80%); 11 of 11 hand mutants of the new logic caught | signoff-5 |
| metal-only change | the 1.0 base layers, pins, pin order and outline kept; no cell added, removed, moved or resized | kept, by sign-off's frozen check from the 1.0 DEF; 0 cells changed; 96 nets rerouted against the plan's ceiling of 100 | eco-1, signoff-5 |
| core reset at the macros | every macro pin's setup and hold window met when the core enters reset | worst hold +0.755 ns at the fast corner; setup met in every window, lane 4's `B_WEN` 0.207 ns (1.1: 0.215 ns) late for a window that applies only while `B_MEN` is high, which is low in time by 1.676 ns (1.1: 1.659 ns) | reset-1, signoff-5 |
| hand-off timing | Liberty at the slow and fast corners | both modes at slow, typical and fast, from sign-off's parasitics; in a test top every judged port agrees with flat timing within 9 ps; `scan_in[0]` differs by 55 ps, so the scan ports are timed flat in shift mode | handoff-2, signoff-4 |

## What is closed and what is open

Closed:
- the specification (`doc/interface.rst`), the plan with its derivations and its exception table (`doc/plan.rst`), the review table (`doc/design_review.rst`), the integration notes (`doc/integration.rst`) and the release notes (`doc/release_notes.rst`);
- the full RTL (`rtl/`), frozen, with the reference model and the testbench (`tb/`), and the link FIFO unit test (`tests/fifo/`);
- constraints by mode (`constraints/`), every exception counted on the final netlist with its reason and proof (`make check-exceptions`, `runs/exceptions-1.rst`), synthesis, and the equivalence of the synthesized, placed and final netlists with the RTL;
- the floorplan, macro and pin placement, power grid, scan swap and stitching, slice placement, clock tree, repair, global and detailed routing, filler and the GDS, with the checks that hold the layout to them;
- 364 spare cells for metal-only fixes in 52 fixed groups, listed in `doc/spare_cells.rst` (`runs/groute-4.rst`);
- sign-off of the routed layout in both modes with the kit's whole DRC deck, and its release run; the project's own checks on the layout (floorplan, slice, scan shift, four-state reset, LEF and model checks), each planted as a fault from `tests/faults` that sign-off's faults check sees caught;
- the hand-off views (`make handoff`): GDS, DEF, netlist, LEF abstract with antenna data, pin table, and at the slow, typical and fast corners the SPEF from sign-off's extraction, the flat constraints and the timing models of each mode, with the clock insertion, power and supply tables;
- the layout flow's own timing after routing, with each corner's parasitics (`runs/route-2.rst`): on the release layout every setup and hold figure within 17 ps of sign-off's but `func` setup at the slow corner, 68 ps tighter from the flow's extraction (`runs/signoff-3.rst`);
- `make signoff`, which rebuilds everything from a clean checkout and runs all of the above for both releases;
- the seed-6 failure of `reset_core` in the team's simulator, traced to the reference model, which read a tap whose two candidate values a refit's saturation had joined as evidence; the model corrected, the case made a directed part of `reset_core`, and a kernel write torn at reset entry planted and caught (`make check-torn-tap-fault`); the Verilator pass of the same seed was a different random stream (`runs/reset-1.rst`);
- the core reset's paths through the registers' clears to the macro pins, timed in both modes at the slow and fast corners on both layouts against the macros' own windows (`make check-reset-paths`, `make eco-check-reset-paths`, with a fault target each; `runs/reset-1.rst`);
- the seed regression (`make regress`): every test of the bench on 25 seeds outside the listed runs, on the 1.0 RTL and the patched 1.1 RTL, in the team's simulator; 425 of 425 pass at commit c725c98, after the fix of a race in the 1.1 saturation test that it found (`runs/regress-1.rst`);
- the hand-off netlist with every connected instance, the antenna diodes included, held to the DEF, and the functional netlist beside it; `doc/spare_cells.rst` marks the spares that 1.1 uses;
- revision 1.1: status bit 3 specified (`doc/interface.rst`), planned (`doc/plan.rst`, Revision 1.1) and made by the metal-only ECO of run eco-1 on the 1.0 layout; its RTL, testbench and check changes as patches in `eco/`; the patched RTL's function checks, hand mutants of the new logic, the ECO netlist's proof, the own checks of the 1.1 layout with their faults, its hand-off views, the layer comparison with 1.0 (`make eco-compare`), and its sign-off with the frozen table and goals (`signoff/blff_eco1.toml`, run signoff-4); review rows E1 to E5 (`doc/design_review.rst`).

Open or not done:
- 18 tracks of overflow remain at global route on 18 edges, 11 of them where the correction outputs of cavities 0 to 2 cross lane 5's strip under a strap column, and the rest at two macro corners; detailed routing absorbs them with no violation (`runs/groute-4.rst`);
- repair at global route judges the platform's nominal wire estimates, not per-corner figures (`runs/route-2.rst`);
- the pass-through repeaters stand where repair put them, not at scripted sites;
- seven mutant survivors, each analysed in `runs/bench-2.rst` (both mutant bars pass);
- the block has no fill, so the kit's density rules are not run at block level; the chip fills it;
- the shift model of `scan_in[0]` differs from flat timing by 55 ps, so the chip times the scan ports flat in shift mode (`doc/integration.rst`);
- capture in test mode is not simulated;
- no chip-level run has read the hand-off views;
- the detailed router moved one net that the ECO did not touch (`_12701_`), so 96 nets were rerouted for 95 edited; holding the other nets fixed in an open-router session was not tried (`runs/eco-1.rst`);
- sign-off's own draw of mutants did not land in the new logic, so eleven hand mutants (`make eco-mutants`) stand in for it;
- the saturation test runs in one bench run ahead of the arith test of seed 2, because sign-off's bench list holds at most twelve runs, and it checks a read near the flag edge only for reporting the flag exactly once, since the specification bounds a READ_REG's execution edge only from above;
- the core reset's paths to the macro pins meet the macros' windows only by the condition that Liberty puts on them: lane 4's `B_WEN` arrives 0.207 ns (1.0) and 0.215 ns (1.1) late at the slow corner for a window that applies only while `B_MEN` is high, and `B_MEN` is low in time with 1.676 and 1.659 ns to spare; sign-off's own timing does not see these paths, and the project's check times them (`runs/reset-1.rst`);
- the paths from the registers' clears on to other registers and outputs are judged by no check (`runs/reset-1.rst`);
- the reference model does not follow a two-way tap that a refit moves and that a READ_TAP or a core reset then meets while the refit's writes are due; it reports each such case as an error, and none occurs in any run;
- the torn-tap fault is caught by three of the four seeds of its target (seed 16 tears taps that carry no charge, which the refit leaves unchanged), and by 28 of 40 seeds of `reset_core`; the directed case relies on this RTL writing a tap seven edges after reading it, which the specification allows but does not fix;
- the seed regression runs the RTL in the team's simulator only, and the lead test binds setting words as late as offset 191 of a pass, where a dropped word would cost coverage, not a false result (`runs/regress-1.rst`);
- the sign-off record of 1.1 was taken in a working build and then matched by the clean run.

## Building and testing

The project needs the installed sign-off command (`signoff`), OpenROAD-flow-scripts with the IHP SG13G2 kit, Verilator, Yosys and KLayout, and the four tools that `tools/README.rst` names for synthesis, layout, simulation and equivalence.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off function checks with coverage and mutants, FIFO tests, synthesis and placement with their checks, the placed-netlist proof, the early sign-off, the layout to GDS with the checks on the routed layout and its crossings and slack, and the scan shift and reset simulations with their fault targets and the torn-tap fault; then for revision 1.1 the patched sources, their function checks and hand mutants, the ECO, its netlist proof and its floorplan, scan and reset checks |
| `make signoff` | every stage that its inputs call for, from synthesis to the GDS of 1.0 and the ECO of 1.1, then the own checks and hand-off views of both layouts, and the whole sign-off of both configurations followed by their release runs, which plant the faults in copies of the build; from a clean checkout it rebuilds everything |
| `make handoff` | the hand-off views in `build/handoff` |
| `make check-handoff-models`, `make check-handoff-models-fault` | the hand-off models against flat timing of the block in a test top, and the same comparison on a model with one arc moved |
| `make synth` | synthesis, with the cell report in `build/synth/REPORT.txt` |
| `make place`, `make cts`, `make groute`, `make route`, `make finish` | the layout stage by stage, each from the saved database of the one before; `make finish` writes `build/flow/final/blff.{def,v,gds,png}` and prints setup and hold of each mode at the slow and fast corners |
| `make equiv-synth`, `make equiv-place`, `make equiv-final` | equivalence of the synthesized, placed and final netlists with the RTL |
| `make check-scan`, `make check-scan-final`, `make check-reset-x` | the scan shift simulation on the placed and final netlists, and the four-state reset simulation |
| `make early` | sign-off of the constraints on the placed design |
| `make recheck-floorplan`, `make recheck-slices`, `make recheck-scan`, `make recheck-reset-x`, `make recheck-equiv` | one own check on the routed layout's files as they stand (the reset run on the RTL alone), remaking nothing; sign-off's faults run them in copies of the build (`tests/faults/README.rst`) |
| `make check-lef`, `make check-lef-fault` | the LEF abstract against the final database, and the same check on a copy with one pin moved |
| `make check-exceptions`, `make check-exceptions-fault`, `make exceptions-table` | the timing exceptions counted on the final netlist and held to their proofs, the count failing on broad exceptions, and the plan's exception table |
| `make handoff-doc` | copies the clock insertion, power and supply tables of the hand-off into `doc/generated` |
| `make spare-table` | the table of spare cells in `doc/spare_cells.rst` and a picture of them, from the final database |
| `make eco-src` | revision 1.1's sources: a copy of `rtl/`, `tb/`, `tests/`, `scripts/` and `design.json` in `build/eco/src` with the patches of `eco/` applied |
| `make eco-layout` | the metal-only change of revision 1.1 on the 1.0 routed database (`flow/eco_status_flag.tcl`), with its final report, GDS and picture in `build/eco/final`, and the 1.0 DEF kept aside in `build/eco/start` |
| `make eco-own-checks`, `make eco-handoff` | every own check of the 1.1 layout with its fault targets (`revision.mk`, `revision_checks.mk`), and its hand-off views in `build/eco/handoff` |
| `make eco-compare` | the GDS layers, abstract lines and pin rows in which 1.1 differs from 1.0 |
| `make check-reset-paths`, `make check-reset-paths-fault`, `make eco-check-reset-paths` | the core reset's paths through the registers' clears to the macro pins, in both modes at the slow and fast corners, against the macros' windows; the fault target adds 2 ns to the reset and must see misses; the last runs both on the 1.1 layout |
| `make check-handoff-netlist-fault` | the check that holds the hand-off netlist to the DEF, given the functional netlist without the diodes, which must fail |
| `make check-torn-tap-fault` | the reset test on the RTL and on a copy whose fitter write at reset entry lands in one half only, which must fail |
| `make regress`, `make regress-fault` | outside CI and sign-off: every test of the bench on seeds 101 up (25 a test, leaving out the listed runs) on revisions 1.0 and 1.1 (`REGRESS_REVISIONS`), four jobs of two simulator threads on CPUs 0 to 7, with the results in `build/regress/table.tsv` and `summary.txt`; the fault target runs a planted rounding bug and an unknown test name, which must fail |

`build/` holds every result and is never committed.
