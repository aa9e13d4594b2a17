# blff: beam-loading feedforward engine

`blff` is the beam-loading feedforward block of an LLRF chip for one six-cavity cryomodule. It predicts the beam charge of each interval from the injector's pattern stream, convolves it with a 256-tap complex kernel for each cavity, and sends every cavity its drive correction once per 256-cycle pass, ahead of the bunches. A shared fitter adapts one kernel per pass from the field controller's residuals, and a 256-bit probe bus passes through in two cycles. It is hardened as one flat block on IHP SG13G2 with eight SRAM macros, 29,276 standard cells after synthesis and 38,450 after routing, and one layout serves two speed grades of the core clock: 137.5 MHz and 150 MHz.

![routed layout, cells and macros](runs/signoff-14.png)

The picture is the base layout of revision 3.3 (run signoff-14), drawn with its cells and macros only: kernels in two columns with their lane strips between them, the bottom kernel of each column one row height below the middle one, the lookahead in the spine, the history in the south band, the pass-through columns at the west and east edges, and the correction registers in a block under the lowest east kernel, beside their pins. The ECO of revisions 3.1 and 3.2 keeps every cell of it in place. 3.1's change is drawn below: the spare cells that it connected and the 108 clock gates in yellow, and the new wires of the memory enables in green.

![revision 3.1's change on the 3.3 layout, spare cells, clock gates and new enable wires](runs/signoff-14-eco31.png)

3.2's change follows on the same layout: the spare buffers and muxes that it connected and the link side's four synchronizer flops in yellow, and its new wires in green, the branch of `rst_tl_n` that runs north from the south edge among them.

![revision 3.2's change on the 3.3 layout, the link side's reset](runs/signoff-14-eco32.png)

**Status: release 3.3 candidate: the code and layouts of commit b709138; later commits add records, documents and comments. `signoff/blff_150_eco32.toml` (3.3 at 150 MHz) and `signoff/blff_150.toml` (its base layout at 150 MHz) are signed off; `signoff/blff_eco32.toml` and `signoff/blff.toml` (137.5 MHz) are not.** Revision 3.3 lays the frozen RTL out again with the bottom kernel of each column one row height (3.78 um) below the middle one, and applies to it the two metal-only changes of revisions 3.1 and 3.2, one after the other, in one ECO stage (`doc/plan.rst`, Revisions 3.1 to 3.3):
- 3.3's floorplan: the kit's SRAM draws its NWell up to its top edge and its Metal2 0.03 um inside it. Every release up to 3.2 stood the middle kernel (MX) and the bottom one (R0) of each column back to back, so their GDS breaks the kit's NW.b and M2.b rules where the two meet. Sign-off's DRC takes the kit's macros as black boxes and passed them; `make check-macro-drc` now runs the kit's main and extra rules on a window round every macro of both layouts (`flow/macros.tcl`, runs floorplan-1 and signoff-14);
- 3.1's change of test mode: every one of the 108 clock gates takes its test enable from `scan_en` instead of `test_mode`, so that capture patterns see the gates' enable logic, and the 15 memory enables of the eight SRAMs are held low while `scan_en` is high, so that shifting never reads or writes them (`eco/rtl.patch`, `flow/eco_test_enables.tcl`);
- 3.2's change of the link side's reset: a core reset alone used to drop `tl_in_ready` and `tl_out_valid` at any point of a `clk_tl` cycle, where the host may be sampling them. The link side's synchronizer now samples the reset pins on `clk_tl`, so both ports fall just after the `clk_tl` edge that samples `rst_core_n` low and change only just after rising edges. `rst_tl_n` still clears the link side at once (`eco/rtl_link_reset.patch`, `flow/eco_link_reset.tcl`).

The frozen sources build the base layout, which `signoff/blff.toml` and `signoff/blff_150.toml` judge; the ECO layout, which `signoff/blff_eco32.toml` and `signoff/blff_150_eco32.toml` judge, is the release. The ECO stage reconnects pins and connects 42 spare and tie cells, with no cell added, removed, moved or resized. `make signoff SIGNOFF_ARGS=--record` in a clean clone of commit b709138 built the base layout from the RTL, applied the ECO, ran the own checks of both layouts at both grades with their fault targets, every one of which passed, wrote the hand-off views of both, and ran the sign-off command's full and release runs of all four configurations, in 157 minutes (run signoff-14).

| Configuration | Full run | Release run |
|---|---|---|
| `signoff/blff_150_eco32.toml`, 3.3 at 150 MHz | **SIGNOFF PASS** | **SIGNOFF PASS** |
| `signoff/blff_eco32.toml`, 3.3 at 137.5 MHz | **SIGNOFF OPEN**: the power goal open in `signoff/pending` | SIGNOFF FAIL on the same item |
| `signoff/blff_150.toml`, the base layout at 150 MHz | **SIGNOFF PASS** | **SIGNOFF PASS** |
| `signoff/blff.toml`, the base layout at 137.5 MHz | **SIGNOFF OPEN**: the power goal open | SIGNOFF FAIL on the same item |

The target exits with status 1, since both 137.5 MHz configurations are open on 2.0's power goal. The full runs renewed the four configurations' rows of `runs/signoff.csv`. Release 3.3 replaces 3.2 at both grades, since neither grade's verdict is worse and 3.2's GDS breaks the kit's rules: at 150 MHz both end SIGNOFF PASS, with the setup goal of +0.100 ns met at +0.583 ns (3.2: +0.415 ns); at 137.5 MHz both end SIGNOFF OPEN on 2.0's power goal alone, at 68.63 mW (3.2: 67.99 mW, goal 64.9 mW). `make` at this commit builds the base layout, and release 3.2 stays buildable from commit 1e291bf (`doc/release_notes.rst`). A clean CI run of commit 2ce6bad, which adds comments and records to b709138, passed its 32 steps in 13 minutes with an empty home folder.

Sign-off's DRC takes the kit's SRAM macros as black boxes, so its `drc` check cannot see the macros' shapes against each other or against the block; that item stands open in `signoff/pending` as a `tool:` row, and `make check-macro-drc` stands in for it (`doc/plan.rst`, Revision 3.3, Macro DRC). On 3.3 it finds no marker of the block. It lists as the kit's own, and does not count, 8 metal1_pin shapes of the lookahead's macro 1 nm off the 5 nm grid and a Metal2 endcap (M2.c1) in each kernel's row decoder that the kit's extra rules mark whenever the macro stands in both R0 and MX in one layout; the chip's DRC will see both.

The link side's reset meets the rule that the ports change only just after `clk_tl` edges, but two points of it stay open (`doc/design_review.rst`, rows N1, N3 and N5):
- in the layout, a fall of `rst_core_n` less than 1.76 ns before a `clk_tl` edge (slow corner, 0.52 ns fast) is taken one edge later, so the bench's rule that both ports are low at every `clk_tl` edge from 16 ns after the fall holds from 17.76 ns; the bench's simulations have no delays and pass, and no timed simulation was run;
- a word taken at the sampling edge may be lost with the flush, and the core can already be in reset at that edge (a response taken there is delivered); stage 2 of the synchronizer is the one flop that samples the pins on assertion and it drives the link side's clears, so a metastable sample could put a runt on the clear tree, for which no MTBF figure was made.

What 3.0 changed from 2.1, and 3.3 keeps (`doc/plan.rst`, Revision 3.0):
- the wire estimate of placement, repair and global route is one set of per-layer values fitted to sign-off's typical extraction of 2.1 (`flow/wire_rc.tcl`, run estimate-1);
- the layout's own constraints take the 150 MHz period, and every output's transition is bounded at 0.5 ns in the shared constraints;
- every functional output leaves from its own register within 100 um of its pin (95.0 um at most), with a port buffer fixed beside it, and the 488 output registers are clocked 0.2 ns after the others (runs groute-9 and signoff-14);
- three floorplan attempts at the global route's overflow missed the goal (run groute-10).

The mutants check passes (28 of 30 on both layouts, and 18 of 20 on the frozen RTL and 16 of 20 on the patched RTL, which gets a draw of its own) since sign-off's comparisons hold `test_mode` low beside `scan_en`, as the interface holds both in functional operation (run bench-4).

Sign-off passed releases 1.0 (commit efe2c6c) and 1.1 (commit 6538206), and the 150 MHz grades of releases 2.1 (commit 0ce8f9b, run signoff-10), 3.0 (commit 23a79d4, run signoff-11), 3.1 (commit c0d0eea, run signoff-12) and 3.2 (commit 1e291bf, run signoff-13). Every one of them stood the kernels back to back, so none of their GDS should be taped out; the GDS of 3.0 and 3.2 breaks NW.b and M2.b (run floorplan-1), and the others were not checked. `doc/release_notes.rst` says how to build and sign off an old release again and what each release changes for the chip.

The outline, fixed at RTL freeze, gives a core of 2,180.64 x 1,088.64 um and a die of 2,200.80 x 1,111.32 um, so die_area_um2 = 2,445,793, within the locked goal of 2,445,800. The RTL is frozen; a change needs a reason from a report and a reviewed plan (`doc/plan.rst`; `doc/design_review.rst`).

## Targets and results

The figures come from run signoff-14, the clean `make signoff SIGNOFF_ARGS=--record` of commit b709138: the full sign-off runs of the four configurations (`runs/signoff.csv`) and the own checks of both layouts, and from the runs that each row names. Later commits change only records, documents and comments. Runs are recorded in [runs/](runs/index.rst); the figures of earlier releases are in `doc/release_notes.rst`.

| Target | Requirement | 3.3 at 137.5 MHz | 3.3 at 150 MHz | base layout at 137.5 and 150 MHz |
|---|---|---|---|---|
| `clk_core` setup, slow corner | 7.2727 ns or 6.6667 ns, 0.22 ns uncertainty, 5% OCV; at 150 MHz a goal of +0.100 ns | WNS +1.189 ns | WNS +0.583 ns (goal +0.100 ns) | +1.202 and +0.596 ns |
| hold, every mode and corner | 50 ps uncertainty | +0.088 ns (`func` and `shift` fast) | +0.088 ns | +0.089 ns |
| `clk_tl` | 62.5 MHz, asynchronous | met; crossings listed and checked | the same | the same |
| link ports under a core reset | `tl_in_ready` and `tl_out_valid` change only just after rising `clk_tl` edges | 836 core resets at 159 swept offsets and 200 random in mid-traffic, no change between edges (`make check-link-reset`); the reset reaches both ports +4.822 ns inside their budget at the slow corner and +0.510 ns after the edge at the fast; a fall less than 1.76 ns before an edge is taken one edge later | the same layout | **not met**: both fall within 0.4 ns of the pin at any point of the cycle |
| scan shift | 25 MHz on both clocks | setup +18.33 ns, hold +0.088 ns; all eight chains shift in simulation, and no memory enable is high in any shift cycle (`make check-scan-eco`) | the same mode | setup +18.45 ns, hold +0.089 ns; every memory enable toggles in shift |
| capture | every clock gate closed in capture when its enable is low | 87 patterns, 401,244 bits against the patched RTL, no mismatch; every gate seen with its enable low and high (`make eco-check-capture`) | the same mode | not met: `test_mode` opens every gate |
| test enables on `scan_en` | shift timing met, clocks and electrical checks clean | setup +27.29 ns at the slow corner, hold +0.34 ns at the fast; sign-off's clocks and electrical checks passed in both modes | the same mode | no such paths |
| metal-only | base layers, placement, clock tree, pins, pin order and outline of the base layout; only spare and tie cells connected | sign-off's frozen check passed: 0 cells added, removed, moved or resized, 149 nets rerouted; 42 spare and tie cells used, 36 by 3.1's change and 6 by 3.2's | the same layout | not applicable |
| outputs | transition at most 0.5 ns at every corner; each functional output's register within 100 um of its pin | electrical check passed; registers at most 95.0 um from their pins | the same layout | the same |
| core reset at the outputs | every valid output low at edge F + 3 | worst clear +0.928 ns (`make valid-clears`) | +0.322 ns | +0.936 and +0.330 ns |
| core reset at the macros | every macro pin's window met when the core enters reset; at least 1 ns of setup into the 15 memory enables at 150 MHz (review row L4) | worst setup +1.315 ns in `func` slow, at lane 5's A_MEN | +0.709 ns: windows met, **the 1 ns not met** at lane 5's A_MEN | +2.048 and +1.442 ns |
| power over the measured passes | at most 64.9 mW at 137.5 MHz (2.0's goal); recorded at 150 MHz | **68.63 mW, not met** | 74.71 mW, no goal | 68.62 and 74.71 mW |
| power over the whole workload run | not above 1.1's 61.49 mW at 137.5 MHz; recorded at 150 MHz | 57.92 mW | 62.10 mW, no limit | 57.91 and 62.09 mW |
| power in shift | recorded, an estimate | 15.29 mW at 25 MHz, 0.55 mW of it in the macros (`make shift-power` in the working build, on the same layout) | the same mode | 18.78 mW, 4.04 mW in the macros |
| static IR drop | 2% per rail | 0.348% (4.17 mV) | 0.377% (4.52 mV) | the same |
| throughput | 537 kS/s per cavity at 137.5 MHz, 585 kS/s at 150 MHz | 537.2 kS/s | 586 kS/s | the same |
| correction latency | at most 8 cycles after the last tap read | 7 cycles, checked on every correction by the bench | the same | the same |
| size | about 32,000 cells | 38,450 after routing, as the base layout; the patched RTL's netlist for sign-off's comparison has 29,107 | the same layout | 29,276 after synthesis, 38,450 after routing |
| area | standard cells after routing | 621,960 um2; wire 3.192 m | the same layout | 621,960 um2; wire 3.186 m |
| outline | 2:1 rectangle at 53% starting utilization, fixed at RTL freeze; pins of 1.1 kept | core 2,180.64 x 1,088.64 um, 56.7% routed; LEF and pin table equal to the base layout's, pins those of 1.1 | the same layout | the same |
| routing | Metal1 to Metal5, DRC and LVS clean | 0 router violations, 0 DRC markers from sign-off with the kit's main and extra rules, LVS clean; round the macros, which sign-off takes as black boxes, no marker of the block (`make check-macro-drc`); the GDS differs from the base layout's on Metal1 to Metal5 and Via1 to Via4 only | the same layout | the same |
| global-route overflow | none at the flow's draw, at most 2 tracks at each of eight draws | the base layout's; the ECO's incremental routes of 127 and 15 nets end without overflow | the same layout | **2 tracks at the flow's draw, not met**; 1 to 12 tracks over the eight draws (run floorplan-1) |
| slice placement | within 5 um of the scripted sites | 2,228 cells at 0.00 um | the same layout | the same |
| coverage | 90% of lines and branches | 100% lines, 99.0% branches | the same RTL | the same |
| mutants | 85% of 30, 70% of 20 | 93.3% and 80.0%; the two control survivors that change an output are caught by the four-state reset test and the capture test | the same RTL | 93.3% and 90.0% |
| input antenna margin | every input at least 10% below its limit | worst `res_in_valid` at 87.8% | the same layout | 87.8% |
| hand-off timing | Liberty at the slow and fast corners | both modes at slow, typical and fast, each written in a session of its own; every judged port within 25 ps of flat timing in a test top, the scan ports in shift mode aside | the same, at 150 MHz | the same |

## What is closed and what is open

Closed:
- the specification (`doc/interface.rst`, with test mode's shift, capture and the order that the tester keeps, and the `clk_tl` edge at which a core reset reaches the link ports), the plan with its derivations (`doc/plan.rst`, Revisions 3.0 to 3.3 for this release), the review table with the findings on the 3.1 and 3.3 requests, fresh readings of the plans of 3.1, 3.2 and 3.3, and row P4 closed by 3.2 (`doc/design_review.rst`, rows L, M, N and O), the integration notes (`doc/integration.rst`) and the release notes (`doc/release_notes.rst`);
- the RTL (`rtl/`), frozen, and the changes of revisions 3.1 and 3.2 as patches (`eco/rtl.patch`, `eco/rtl_link_reset.patch`) that make applies to a copy, the reference model and the testbench (`tb/`, equal to the locked copies), the model's unit check, the link FIFO unit test on the frozen RTL and, brought to the mended blocks by `eco/tests_link_reset.patch`, on the patched RTL (`make eco-check-fifo`), and the link blocks' reset test, which fails on 3.1's RTL (`make check-link-reset`, `-fault`);
- constraints by mode, with each grade's `clk_core` period in a file of its own, the layout built at the 150 MHz period, and every other constraint shared (`constraints/`), every exception counted on the final netlist with its reason and proof (`make check-exceptions`), synthesis, and the equivalence of the synthesized, placed and final netlists with the RTL;
- the wire estimate fitted to sign-off's extraction (`make wire-rc`, `make estimate-check`, run estimate-1);
- the configurations of both grades for the base layout and for the ECO layout (`signoff/blff_eco32.toml`, `signoff/blff_150_eco32.toml`, with a frozen start at the base layout's final DEF), their own checks with fault targets, timing views and tables;
- the ECO stage of revisions 3.1 and 3.2 on the routed base database (`flow/eco_test_enables.tcl`, then `flow/eco_link_reset.tcl`), with its floorplan check of the connected spares, its proofs against the base layout with `scan_en` and `test_mode` low and both resets high and against the patched RTL with `scan_en` low, the shift test with its memory-enable assertion, the capture test against the patched RTL, the timing of the new paths at three corners, the link side's reset at its ports with its sampling window (`scripts/link_clears.tcl`), and the shift power estimate (`revision.mk`, runs eco-3, eco-4 and signoff-14);
- the floorplan, macro and pin placement with the bottom kernels one row below the middle ones, power grid with its checkerboard of rail stacks, scan swap and stitching, slice placement, the output registers and their port buffers at their pins with their clock lag, the designed core reset tree, the clock tree, repair, global and detailed routing with antenna repair, filler and the GDS, with the checks that hold the layout to them, and the kit's main and extra rules round every macro, which sign-off's DRC takes as black boxes (`make check-macro-drc`, `-fault`);
- the passage analysis of global-route overflow (`make passages`, `make check-passage-fault`) and the draws over the placer's seeds (`tools/placement_draws.sh`);
- the whole run's power at 137.5 MHz held to 1.1's 61.49 mW (57.92 mW for the release), and the power breakdown by unit (`make power-breakdown`);
- the core reset's paths at both grades (`make check-reset-paths`, `make reset-classes`, `make valid-clears`);
- the outline, pin order and pin shapes of 1.1 (`make check-pins-kept`), and every input at least 10% below its antenna limit (`make check-input-antenna`);
- 364 spare cells for metal-only fixes in 52 fixed groups, of which 3.1 uses 15 muxes and 6 buffers with 15 of the tie cells and 3.2 2 muxes and 2 buffers with 2 tie cells (`doc/spare_cells.rst`);
- the hand-off views (`make handoff`) of both grades, for the base layout and for the release (`build/eco32/handoff`, `build/eco32/handoff_150`);
- `make signoff`, which rebuilds everything from a clean checkout and runs all of the above for both layouts and grades, then the sign-off command's full run and release run of all four configurations, and names every own target that failed;
- releases 1.0, 1.1, 2.1, 3.0, 3.1 and 3.2, buildable from their own commits, none of whose GDS should be taped out (their kernels stand back to back).

Open or not done:
- the power goal of the 137.5 MHz grade: 68.63 mW for 3.3 and 68.62 mW for its base layout against 64.9 mW (release 3.0: 67.97 mW; 3.3's base layout draws 0.29 mW more in the clock tree and 0.35 mW more in logic and wires, with the flops and macros as before, which was not broken down further); it stands in `signoff/pending` for both, so `signoff/blff_eco32.toml` and `signoff/blff.toml` are not signed off;
- the link side's reset: a fall of `rst_core_n` less than 1.76 ns before a `clk_tl` edge at the slow corner is taken one edge later, so the bench's rule of both ports low from 16 ns after the fall holds in the layout from 17.76 ns, and no timed simulation was run; a word taken at the sampling edge can meet a core already in reset and is lost; stage 2 of the synchronizer samples the pins alone on assertion and drives the link side's clears, with no MTBF figure (review rows N1, N3 and N5, run signoff-14);
- with both resets held, the proof of the ECO netlist against the base layout's settles no difference, and its fault target passes on no answer (review row N6);
- the reference model takes the calibration in force at a pass start, where the block looks the charge up three edges after it, so a CAL word executed in those edges applies to that charge in the block and not in the model; the bench keeps timed words more than 8 cycles from a pass start, so no run meets it (`doc/interface.rst`, Settings in a pass);
- the global-route goal: the flow's own draw of 3.3's base layout ends 2 tracks over, at lane 4's inner top corner and in its channel, and over eight draws of the placer it gives 2, 12, 8, 1, 1, 5, 1, 2 tracks, against none at the flow's draw and at most 2 at each draw (run floorplan-1; 3.0 gave 1, 7, 21, 2, 15, 1, 1, 1). The kernels' gap was taken from the lower lane strips on the flow's draw alone; from the upper channels the draws gave 6, 5, 2, 1, 2, 1, 1, 2. Three floorplan attempts on 3.0 missed the goal (run groute-10); the one that thinned the grid's stacks at the east column's foot lowered the sum and the worst draw but not the flow's draw, and is the first to take up again. Detailed routing ends with no violation. The passage script misses the router's capacity by up to 5 tracks at that corner. The goal stands in `signoff/pending` as a row of the project's own;
- the lag of the output registers moves hold repair onto their data and scan inputs; those cells were not counted per draw (run groute-9);
- the placement estimate with the fitted wire values reads setup about 0.15 ns more optimistic than extraction, where the repair after the clock tree works (run estimate-1); the repair's 0.4 ns margin covers it on this layout;
- sign-off's equivalence and RTL comparisons hold `test_mode` and `scan_en` low, so they compare functional mode only. `make equiv-place`, `make equiv-final` and `make eco-equiv` hold only `scan_en` low, and `make eco-equiv-base` holds both and both resets high; no proof holds `scan_en` high, so shift, capture and 3.1's new test enables and selects rest on simulation (runs bench-4 and eco-3);
- the capture test runs one seed of 64 random and 23 directed patterns, and the flops that hold their register inverted are known by their names' mark from synthesis (run eco-3);
- four mutants survive the locked bench, two over all modules and two in control logic; each changes no output (runs bench-2 to bench-4). Sign-off's draw on the patched RTL leaves two more, which do change the outputs: lane 4's `result_valid` left out of the core reset, which the four-state reset test catches (`make check-reset-mutants`), and the link synchronizer's test-mode bypass held in reset, which only test mode shows and the capture test catches with the mutated RTL as its reference, since that reference can open none of the link-in FIFO's word gates (`make eco-check-capture-mutants`, runs signoff-13 and signoff-14);
- in `shift` mode the reset-path check judges only the delay bound on the reset pin, since the tester holds both resets inactive there (review finding P5);
- in the base layout, as in release 3.0, `test_mode` opens every clock gate in capture and the macros are accessed at every shift clock; the ECO of 3.1 corrects both (review finding P3);
- the block has no fill, so the kit's density rules are not run at block level; the chip fills it;
- the shift model of `scan_in[0]` may differ from flat timing by tens of ps, so the chip times the scan ports flat in shift mode (`doc/integration.rst`), and the test top leaves them out of its 25 ps comparison;
- no chip-level run has read the hand-off views of either grade;
- the reference model does not follow a two-way tap that a refit moves and that a READ_TAP or a core reset then meets while the refit's writes are due; it reports each such case as an error, and none occurs in any run;
- the seed regression (`make regress`) runs in the team's simulator only, at 137.5 MHz, and was not run on 3.0 to 3.3;
- the link blocks' reset test runs in the simulator only, on two seeds, with `rst_tl_n` high throughout; both resets together are covered by the link FIFO test;
- the ECO stage's checks for overflow, router violations and antennas were not seen to fail on a bad input in either script, and its typical-corner figures use the flow's nominal extraction (runs eco-3 and eco-4);
- sign-off's DRC takes the kit's macros as black boxes (a `tool:` row in `signoff/pending`); the own check that stands in judges only markers within 12 um of a macro's outline, runs the kit's extra rules on windows of the GDS rather than on the whole block, and was seen to fail on one bad input, the kernels back to back, and on the GDS of 3.0 and 3.2;
- the kit's macros carry markers of their own that the chip's DRC will see: 8 off-grid metal1_pin shapes in the lookahead's macro, and an M2.c1 endcap in each kernel's row decoder that the extra rules mark when the macro stands in both orientations in one layout (run floorplan-1);
- 10 of the 198 correction pins face lane 5's kernel in 3.3, against 5 in 3.0, since the bottom kernels moved down and the pins of 1.1 stay (review row O7);
- at 150 MHz the core reset's clear into lane 5's A_MEN keeps +0.709 ns of setup on the ECO layout, every window met but below the 1 ns that review row L4 asks of each path into the 15 enables (3.2: +1.152 ns); the base layout's window there fell from 3.0's +1.689 to +1.442 ns, and 3.1's mux takes 0.73 ns of it (review row O12, run signoff-14);
- the floorplan check's rule for the kernels' gap was seen to fail once, on 3.0's database, and has no planted fault (review row O10).

## Building and testing

The project needs the installed sign-off command (`signoff`), OpenROAD-flow-scripts with the IHP SG13G2 kit, Verilator, Yosys and KLayout, and the four tools that `tools/README.rst` names for synthesis, layout, simulation and equivalence.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's function checks with coverage and mutants, the 150 MHz grade's function checks and design description, the FIFO test, synthesis and placement with their checks, the placed-netlist proof, the early sign-off of both grades, the passage script's fault cases, the layout to GDS with the checks on the routed layout (the output registers' distance with its fault target among them) and its crossings and slack, the ECO of revisions 3.1 and 3.2 with its floorplan check, its proof against the base layout, its shift and capture tests with their fault targets, and the link blocks' reset test and the link FIFO test on the patched RTL, the first with its fault target, the scan shift and reset simulations with their fault targets, the model's unit check with a planted fault, and the saturation flag's hand mutants |
| `make signoff` | every stage that its inputs call for, from synthesis to the GDS, then the own checks of both grades with their fault targets and the hand-off views of both, then the ECO of revisions 3.1 and 3.2 with its own checks and the base layout's again on its layout at both grades, with its hand-off views, and the sign-off command's full run and release run of `signoff/blff.toml`, `signoff/blff_150.toml`, `signoff/blff_eco32.toml` and `signoff/blff_150_eco32.toml`, all four side by side; its last lines name every own target that failed, by grade, and give each verdict, and it fails unless every own target and all eight runs pass. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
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
| `make check-macro-drc` | the kit's main and extra rules on a window round every SRAM macro of the final GDS, which sign-off's DRC takes as black boxes, judged against the kit's macros alone (`scripts/macro_drc.sh`); its `-fault` target stands two kernels back to back |
| `make eco-src`, `make eco-synth`, `make eco-layout` | the release's ECO layout: the sources with every patch of `eco/` in `build/eco32/src`, their netlist for sign-off's comparison, and the ECO of 3.1 and then 3.2 on the routed base database, with its DEF, GDS, netlist and picture in `build/eco32/final` |
| `make eco-check-floorplan`, `make eco-equiv`, `make eco-equiv-base`, `make check-scan-eco`, `make eco-check-capture`, `make eco-check-capture-mutants`, `make check-link-reset`, `make eco-check-fifo` | the revision's own checks: the floorplan with the connected spares, the proofs against the patched RTL and against the base layout, the shift test with its memory-enable assertion, the capture test, the test-mode mutants that sign-off's draw left alive against the capture test, the link blocks' reset test and the link FIFO test on the patched RTL; each but `eco-equiv` and `eco-check-fifo` has a `-fault` target |
| `make eco-timing`, `make eco-compare`, `make shift-power`, `make eco-picture` | the revision's reports: the new enable paths at three corners on the base and ECO layouts, the link side's reset at its ports with its sampling window, the GDS layers and hand-off views that differ from the base layout's, the shift power of both (an estimate), and the pictures of both changes |
| `make eco-blff-TARGET`, `make eco-blff_150-TARGET`, `make eco-own-checks` | a base layout's target of that grade on the ECO layout, in folders under `build/eco32` (`make eco-blff_150-handoff`, for example), and every own check of the revision as `make signoff` runs them |
| `make eco-recheck-NAME` | one own check on the ECO layout's files and sources as they stand, for the faults of the revision's configurations |
| `make passages DRAWS=LABEL`, `make check-passage-fault` | outside CI and sign-off: the per-layer demand and capacity of every overflowing gcell edge over the draws kept by `tools/placement_draws.sh`, and the script's fault cases |
| `make wire-rc`, `make estimate-check` | outside CI and sign-off: the wire values fitted to a layout's sign-off extraction, and the router's estimates against that extraction (run estimate-1) |
| `make groute-margin` | outside CI and sign-off: the global-route database routed again with every layer's adjustment raised by `MARGIN_EXTRA` (0.05), to show the edges with the least room (run groute-7) |
| `tools/placement_draws.sh LABEL OPTIONS SEED...` | outside CI and sign-off, in a scratch checkout: the layout to global route once for each seed of the placer, with the overflow and timing of each draw, and its placed DEF and route guides, in `build/draws` (runs groute-8 to groute-10 and floorplan-1) |
| `make spare-table`, `make exceptions-table` | the spare cell table, with the cells that 3.1 and 3.2 use, and the plan's exception table, from the final database |
| `make regress` | outside CI and sign-off: every test of the bench on 25 more seeds each, in the team's simulator |

`build/` holds every result and is never committed.
