Runs
====

One row per run that decided something. A clean CI run at commit 60adc4f reproduced synth-1 and place-1 exactly (29,790 cells, WNS +0.606 ns), and passed in 5 minutes. A second clean CI run at commit 0be0d14, after the floorplan changes of groute-1, placed the design at WNS +0.613 ns and passed its eleven steps in 6 minutes. ``make signoff`` in clean checkouts of commits a79cf25 and 043219f rebuilt route-1 exactly and signed it off (signoff-1). A clean CI run at commit 32c5d83, which now takes the layout to GDS and signs off its crossings and slack, passed its seventeen steps in 8 minutes. ``make signoff`` in clean checkouts of commits 7109816 and 84a8d15 built the layout of groute-3 and signed it off (signoff-2). Clean CI runs at commits df50b34 and 5023b4e passed their seventeen steps in 8 and 7 minutes. Run groute-4 added 364 spare cells and left 18 tracks of overflow at global route; ``make signoff`` in a clean clone of commit 617d55b rebuilt it exactly and signed it off. ``make signoff SIGNOFF_ARGS=--record`` in a clean checkout of commit 7c6d0dd rebuilt the groute-4 layout exactly and signed it off with the kit's extra DRC rules, the planted faults and the release bars (signoff-3); the same target in a clean checkout of commit efe2c6c, the release, built it again exactly and passed, and a clean CI run of that commit passed its seventeen steps in 9 minutes. Run eco-1 made revision 1.1 as a metal-only change of the signoff-3 layout, and ``make signoff`` in a clean checkout of commit 6538206 signed off both 1.0 and 1.1 (signoff-4). Run reset-1 traced the seed-6 failure to the reference model and timed the core reset's paths to the macros, and regress-1 ran every test on 25 more seeds. ``make signoff`` in clean checkouts of commits edac262 and d4b0d68 signed off both releases again with the new checks (signoff-5), and a clean CI run of commit e2abded passed its 24 steps in 8 minutes. Run reset-2 put every endpoint that the core reset's clear arcs make miss setup in a class of the specification and listed the rest for 2.0. Run power-1 measured release 1.1 over the workload's measured passes, at 72.2 mW against 61.49 mW over the whole run, and broke that figure down for 2.0's power work. Run signoff-6 signed off release 1.1 again from a clean clone. Runs groute-5, power-2 to power-4, bench-3 and reset-3 built and checked the 2.0 layout: three attempts took its power in the window from 72.34 to 68.47 mW against the goal of 64.9 mW. ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit 63f7da7 rebuilt that layout exactly and ended SIGNOFF OPEN on the power goal and the mutants bar (signoff-7), and a clean CI run of commit 07390e3 passed its 20 steps in 11 minutes on three cores. Run bench-4 held ``test_mode`` low in sign-off's comparisons, which let the mutants check set aside its test-mode survivor, and the same target in a clean clone of commit c678edc rebuilt the layout exactly and ended SIGNOFF OPEN on the power goal alone (signoff-8), and a clean CI run of commit 3e7e00e passed its 20 steps in 8 minutes. Run groute-6 traced the overflow at the middle kernels' corners to the function's own wires and tried five fixes, none kept. Run groute-7 measured the global route's margin (9 edges with less than 5% of their tracks to spare) and tried nine more fixes, none kept, and a clean CI run of commit 010d864 passed its 20 steps in 7 minutes. Run groute-8 judged the placement's routability aim and the gcell-edge floorplan over eight seeds of the placer each, and kept the aim of 90% of the routing capacity, under which the flow's own draw ends global route without overflow; ``make signoff SIGNOFF_ARGS=--record`` in clean clones of commits 9a20b13 and ca1e1f6 built that layout, the same byte for byte, and ended SIGNOFF OPEN on the power goal alone, at 69.12 mW (signoff-9), and a clean CI run of commit ca1e1f6 passed its 20 steps in 5 minutes. Run grade-1 judged the 2.0 layout at 150 MHz, where one check failed: the core reset's clear of ``cor_out_valid[2]`` was 0.261 ns late. Run eco-2 judged two layouts built at 150 MHz over eight seeds each (none ends global route without overflow at the flow's draw) and kept an ECO of the three far valid outputs' drivers on the 2.0 layout, which is release 2.1; ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit a40adc5 judged it as both grades (signoff-10): SIGNOFF PASS on ``signoff/blff_150.toml`` with its release run, and SIGNOFF OPEN on ``signoff/blff.toml`` with the power goal alone, in 72 minutes; a clean CI run of that commit passed its 23 steps in 7 minutes, and the same target in a clean clone of commit 0ce8f9b, which adds the records, built the same layout byte for byte with the same verdicts and ``runs/signoff.csv`` unchanged, and its clean CI run passed in 8 minutes. Run estimate-1 fitted the layout's wire estimate to sign-off's extraction of 2.1. Run groute-9 built the layout at 150 MHz with its output registers at their pins, and run groute-10 judged three floorplan attempts at its global-route overflow over eight draws, none kept. ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit 23a79d4 built release 3.0 and judged it as both grades (signoff-11): SIGNOFF PASS on ``signoff/blff_150.toml`` with its release run, and SIGNOFF OPEN on ``signoff/blff.toml`` with the power goal alone, in 77 minutes. Run eco-3 made revision 3.1 as a metal-only change of the 3.0 layout, with the clock gates' test enables on ``scan_en`` and the macros' memory enables held low in shift, and ``make signoff SIGNOFF_ARGS=--record`` in clean clones of commits 0d72525 and c0d0eea built 3.0 and 3.1 and judged both as both grades (signoff-12): SIGNOFF PASS on both 150 MHz configurations with their release runs, and SIGNOFF OPEN on both 137.5 MHz configurations with the power goal alone. A clean CI run of commit 0d72525 passed its 30 steps in 9 minutes, and one of commit c0d0eea its 31 steps in 9 minutes. Run eco-4 made revision 3.2 on top of 3.1's change, with the link side's synchronizer sampling the reset pins on ``clk_tl``, and ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit 1e291bf rebuilt 3.0 and 3.2 byte for byte and passed every own check; its sign-off runs were cut short to save time, and the full and release runs of 3.2's two configurations ran in the same build (signoff-13): SIGNOFF PASS on ``signoff/blff_150_eco32.toml`` with its release run, and SIGNOFF OPEN on ``signoff/blff_eco32.toml`` with the power goal alone. A clean CI run of commit f40b34c, whose code is 1e291bf's, passed its 32 steps in 24 minutes beside two sign-off runs. Run floorplan-1 found that every layout up to 3.2 stood the middle and bottom kernels back to back, where the kit's SRAM draws NWell and Metal2 at its edge: the kit's main rules, run round 3.0's macros, which sign-off's DRC takes as black boxes, mark NW.b and M2.b where they meet. It moved the bottom kernels one row lower, chose that placement of the gap over the other by the flow's draw, and added the macro DRC. ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit b709138 built revision 3.3 and judged both layouts as both grades (signoff-14): SIGNOFF PASS on both 150 MHz configurations with their release runs, and SIGNOFF OPEN on both 137.5 MHz configurations with the power goal alone (3.3: 68.63 mW), with every own check passed, in 157 minutes, and a clean CI run of commit 2ce6bad passed its 32 steps in 13 minutes. The DRC column gives sign-off's own markers, with the macros as black boxes; from signoff-14 on it also gives the macro DRC. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and the locked uncertainty, and before the clock tree it uses ideal clocks. Area is standard-cell area, macros aside.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-1
     - 072d616
     - synthesis
     - +0.13 (estimate)
     - 0
     - not run
     - not run
     - not run
     - 469,561
     - ``synth-1.rst``
   * - place-0
     - before 072d616
     - detailed placement
     - -4.93
     - -1,310
     - not run
     - not run
     - not run
     - not recorded
     - ``place-0.rst``
   * - place-1
     - 072d616
     - detailed placement
     - +0.606
     - 0
     - -0.62 (ideal clocks)
     - not run
     - not run
     - 536,476 with scan
     - ``place-1.rst``
   * - early-1
     - 990fb09
     - sign-off on the placed DEF
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - as place-1
     - ``early-1.rst``
   * - bench-1
     - aad7ecc
     - RTL simulation, mutants, coverage
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``bench-1.rst``
   * - bench-2
     - ecf2400
     - RTL simulation, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``bench-2.rst``
   * - groute-1 (run 8)
     - 0be0d14
     - global route
     - +0.323
     - 0
     - +0.100 (fast corner)
     - 95 tracks
     - not run
     - 615,992 (39,097 cells, tree and repair included)
     - ``groute-1.rst``
   * - route-1
     - c69e207
     - detailed route, filler, GDS
     - +1.325 (flow's extraction)
     - 0
     - -0.040 (flow's extraction, fast corner)
     - 55 tracks at global route
     - 0 router violations
     - 615,604 (39,221 cells)
     - ``route-1.rst``
   * - signoff-1
     - a79cf25
     - sign-off of route-1, both modes, three corners
     - +0.415
     - 0
     - +0.048 (shift, fast corner)
     - none left after detailed routing
     - 0 markers, LVS clean
     - as route-1
     - ``signoff-1.rst``
   * - groute-2
     - eaaf21e
     - detailed route, filler, GDS
     - +0.692 at global route
     - 0
     - +0.100 (fast corner, global route)
     - 37 tracks
     - 0 router violations
     - 616,283 (39,144 cells)
     - ``groute-2.rst``
   * - groute-3
     - 7109816
     - detailed route, filler, GDS
     - +0.830 at global route
     - 0
     - +0.100 (fast corner, global route)
     - 9 tracks
     - 0 router violations
     - 619,572 (39,340 cells)
     - ``groute-3.rst``
   * - signoff-2
     - 7109816, 84a8d15
     - sign-off of groute-3, both modes, three corners
     - +0.495
     - 0
     - +0.067 (shift, fast corner)
     - none left after detailed routing
     - 0 markers, LVS clean
     - as groute-3
     - ``signoff-2.rst``
   * - handoff-1
     - f17d39f, figures at 7109816
     - hand-off views read back at each corner
     - +0.495 (slow session)
     - 0
     - +0.066 (shift, fast session)
     - n/a
     - n/a
     - n/a
     - ``handoff-1.rst``
   * - exceptions-1
     - 8da55ae, layout of signoff-2
     - exceptions counted on the final database, both modes
     - not judged
     - not judged
     - not judged
     - n/a
     - n/a
     - as groute-3
     - ``exceptions-1.rst``
   * - route-2
     - bda3038, layout of 7109816
     - the flow's reports after routing, each corner with its own parasitics
     - +0.423 (flow's extraction; sign-off +0.495)
     - 0
     - +0.068 (shift, fast corner; sign-off +0.067)
     - as groute-3
     - as groute-3
     - as groute-3
     - ``route-2.rst``
   * - handoff-2
     - 69f5210, figures at 842b77b
     - hand-off models of both modes against flat timing in a test top, slow and fast corners; every judged port within 10 ps, ``scan_in[0]`` 36 ps and timed flat
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``handoff-2.rst``
   * - handoff-notes-1
     - 30d3286 to b1d3c46, layout of 84a8d15
     - clock insertion, supply pin and supply current tables
     - +0.495 (slow session)
     - 0
     - +0.066 (shift, fast session)
     - n/a
     - n/a
     - n/a
     - ``handoff-notes-1.rst``
   * - handoff-lef-1
     - fc2f32a
     - hand-off views with antenna data, pin table and LEF check
     - +0.495 (slow session)
     - 0
     - +0.066 (shift, fast session)
     - n/a
     - n/a
     - n/a
     - ``handoff-lef-1.rst``
   * - groute-4
     - eb2a8c8
     - sign-off of the layout with spare cells, both modes, three corners
     - +0.551 (sign-off)
     - 0
     - +0.080 (shift, fast corner, sign-off)
     - 18 tracks
     - 0 router violations
     - 625,322 (39,947 cells, 520 of them spare and tie cells)
     - ``groute-4.rst``
   * - signoff-3
     - 7c6d0dd
     - sign-off and release run of the groute-4 layout, both modes, three corners, extra DRC rules
     - +0.551 (sign-off)
     - 0
     - +0.080 (shift, fast corner, sign-off)
     - 18 tracks
     - 0 markers, main and extra rules
     - 625,322 (39,947 cells)
     - ``signoff-3.rst``
   * - eco-1
     - 127e370
     - metal-only change of revision 1.1 on the signoff-3 layout, routed and timed with the flow's parasitics
     - +0.483 (flow)
     - 0
     - +0.079 (fast corner, flow)
     - 95 nets rerouted incrementally
     - 0 router violations
     - 625,322 (39,947 cells, none added, removed, moved or resized)
     - ``eco-1.rst``
   * - signoff-4
     - 6538206
     - sign-off and release runs of 1.0 and of the 1.1 ECO, both modes, three corners, extra DRC rules
     - +0.550 (1.1, sign-off)
     - 0
     - +0.080 (shift, fast corner, sign-off)
     - 96 nets rerouted (frozen check)
     - 0 markers, main and extra rules
     - 625,322 (39,947 cells)
     - ``signoff-4.rst``
   * - reset-1
     - 2286dc6, fixed by 42253f3 and 9cd4153
     - trace of the seed-6 failure in the team's simulator, and the core reset's clear paths to the macro pins on both layouts with sign-off's parasitics
     - -0.207 (1.0) and -0.215 (1.1) at lane 4 ``B_WEN``, a window that applies only while ``B_MEN`` is high; ``B_MEN`` +1.676 and +1.659
     - n/a
     - +0.755 (fast corner)
     - n/a
     - n/a
     - as signoff-4
     - ``reset-1.rst``
   * - regress-1
     - c725c98
     - every bench test on 25 more seeds, RTL of 1.0 and 1.1, team's simulator
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``regress-1.rst``
   * - reset-2
     - e8dc577
     - every endpoint that the core reset's clear arcs make miss setup at ``func`` slow, classed on both layouts with sign-off's parasitics; the reset tree surveyed on 1.1
     - 1,116 endpoints on 1.1 (1,147 on 1.0), all in a class but 99 (144) listed for 2.0
     - n/a
     - n/a
     - n/a
     - n/a
     - as signoff-4
     - ``reset-2.rst``
   * - signoff-5
     - d4b0d68
     - sign-off and release runs of 1.0 and 1.1 again, with the reset-path and netlist checks, both modes, three corners, extra DRC rules
     - +0.550 (1.1, sign-off)
     - 0
     - +0.080 (shift, fast corner, sign-off)
     - 96 nets rerouted (frozen check)
     - 0 markers, main and extra rules
     - 625,322 (39,947 cells)
     - ``signoff-5.rst``
   * - power-1
     - 6538206 (layout), d9f3aee (breakdown)
     - power of the 1.1 layout over the workload's window (93,270.033 to 463,745.709 ns), by macro, unit, clock tree level and cell and added buffer, with the saving of each candidate fix
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - as signoff-4
     - ``power-1.rst``
   * - signoff-6
     - 6538206
     - ``make signoff`` of release 1.1 again, from a clean clone beside a lock folder of that commit's limits alone
     - +0.550 (1.1, sign-off)
     - 0
     - +0.080 (shift, fast corner, sign-off)
     - as signoff-5
     - 0 markers, main and extra rules
     - as signoff-5
     - ``signoff-6.rst``
   * - groute-5
     - f39e1ee to 40b1682
     - the layout debts of 1.1 in the new 2.0 layout: rail stacks, channel mouths, designed reset tree, scripted pass-through repeaters, antenna margin, pins held to 1.1's
     - +0.545 (flow)
     - 0
     - +0.069 (shift, fast corner, flow)
     - 3 tracks on 3 edges (1.1: 18)
     - 0 router violations
     - 620,409 (38,930 cells)
     - ``groute-5.rst``
   * - power-2
     - be2747b
     - attempt 1 of the power goal: clock gates on the held buses
     - +0.404 (flow)
     - 0
     - +0.048 (shift, fast corner, flow)
     - 1 track on 1 edge
     - not read
     - 624,928 (38,994 cells)
     - ``power-2.rst``
   * - power-3
     - 98026ee
     - attempt 2: power recovery after the clock tree, taken back
     - +0.244 (flow)
     - 0
     - +0.050 (shift, fast corner, flow)
     - 1 track on 1 edge
     - not read
     - 623,542 (39,000 cells)
     - ``power-3.rst``
   * - power-4
     - 40b1682
     - attempt 3: clock tree built to a slew of 170 ps at the slow corner
     - +0.545 (flow)
     - 0
     - +0.069 (shift, fast corner, flow)
     - 3 tracks on 3 edges
     - 0 router violations
     - 620,409 (38,930 cells)
     - ``power-4.rst``
   * - bench-3
     - be2747b
     - the mutant survivors of the 2.0 RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``bench-3.rst``
   * - reset-3
     - 40b1682
     - the core reset's paths to the macro pins and every other endpoint on the 2.0 layout, with sign-off's parasitics
     - 0 misses, worst +2.306 at a macro pin
     - n/a
     - +0.695 at a macro pin (fast corner)
     - n/a
     - n/a
     - as power-4
     - ``reset-3.rst``
   * - signoff-7
     - 63f7da7
     - ``make signoff SIGNOFF_ARGS=--record`` of 2.0 in a clean clone: full run SIGNOFF OPEN on the power goal and the mutants bar, release run failing on them, both modes, three corners, extra DRC rules
     - +0.542 (sign-off)
     - 0
     - +0.069 (shift, fast corner, sign-off)
     - 3 tracks on 3 edges
     - 0 markers, main and extra rules
     - 620,409 (38,930 cells)
     - ``signoff-7.rst``
   * - regress-2
     - 3893a8e
     - every test of the bench on 25 more seeds on the 2.0 RTL, in the team's simulator: 225 of 225 pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``regress-2.rst``
   * - bench-4
     - caba898
     - ``test_mode`` held low beside ``scan_en`` in sign-off's comparisons: mutants 28 of 30 and 18 of 20
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``bench-4.rst``
   * - groute-6
     - c678edc
     - the nets that crowd the middle kernels' inner corners, and five tries at the overflow there, none kept
     - n/a
     - n/a
     - n/a
     - 2 to 52 tracks in the tries, against 3
     - not routed
     - n/a
     - ``groute-6.rst``
   * - groute-7
     - c678edc
     - the global route's margin, and nine more tries at the overflow (macro edges on gcell lines, kept lane-pair selects), none kept
     - n/a
     - n/a
     - n/a
     - 1 to 17 tracks in the tries, against 3; 9 edges at 0.05 over the adjustments
     - not routed
     - n/a
     - ``groute-7.rst``
   * - signoff-8
     - c678edc
     - clean ``make signoff``: the 2.0 layout of signoff-7 byte for byte, mutants passing, full run SIGNOFF OPEN on the power goal alone
     - +0.542 (sign-off)
     - 0
     - +0.069 (shift, fast corner, sign-off)
     - 3 tracks on 3 edges
     - 0 markers, main and extra rules
     - 620,409 (38,930 cells)
     - ``signoff-8.rst``
   * - groute-8
     - 9a20b13
     - the placement aimed at 90% of the routing capacity, kept; eight seeds of the placer for each of four placements
     - +0.767 (global route, flow)
     - 0
     - +0.100 (fast corner, flow)
     - none; 0 to 17 tracks over the seeds
     - not routed (signoff-9 routes it)
     - 621,096 (38,949 cells)
     - ``groute-8.rst``
   * - signoff-9
     - 9a20b13, ca1e1f6
     - clean ``make signoff``: the 2.0 layout without global-route overflow, full run SIGNOFF OPEN on the power goal alone (69.12 mW)
     - +0.629 (sign-off)
     - 0
     - +0.088 (shift, fast corner, sign-off)
     - none
     - 0 markers, main and extra rules
     - 621,107 (38,951 cells)
     - ``signoff-9.rst``
   * - grade-1
     - 50ad9e7
     - the 2.0 layout judged at 150 MHz: one check fails, the reset clear of ``cor_out_valid[2]``
     - +0.023 at 150 MHz (sign-off)
     - 0
     - +0.088 (fast corner, sign-off)
     - none
     - not run
     - 621,107 (38,951 cells)
     - ``grade-1.rst``
   * - eco-2
     - 50ad9e7, 8bd7d0f
     - two layouts built at 150 MHz, eight seeds each, not kept; the ECO of three valid outputs' drivers, kept
     - +0.40 to +0.73 at 150 MHz (global route, flow); +0.023 at 150 MHz for the ECO (sign-off)
     - 0
     - +0.23 to +0.33 (slow corner, flow)
     - 1 to 6 tracks and 2 to 6 tracks over the seeds; none for the ECO
     - not routed; 0 violations for the ECO
     - 621,154 (38,951 cells) for the ECO
     - ``eco-2.rst``
   * - signoff-10
     - a40adc5
     - clean ``make signoff`` of release 2.1 as both grades: SIGNOFF PASS at 150 MHz with the release run, and SIGNOFF OPEN at 137.5 MHz on the power goal alone (69.12 mW)
     - +0.629; +0.023 at 150 MHz (sign-off)
     - 0
     - +0.088 (shift, fast corner, sign-off)
     - none
     - 0 markers, main and extra rules
     - 621,154 (38,951 cells)
     - ``signoff-10.rst``
   * - estimate-1
     - 7bfd7f4
     - wire estimates of the 2.1 layout with fitted wire values, no layout built
     - +0.606 estimated at global route, against +0.763 with the platform's values and +0.629 extracted
     - 0
     - not run
     - not run
     - not run
     - 621,154 (release 2.1)
     - ``estimate-1.rst``
   * - groute-9
     - cec10d9, caf9eef, 3ea1fbd
     - the layout built at 150 MHz with its output registers at their pins, to global route over eight draws each: 16 to 505 tracks without the registers' clock lag, 1 to 2 with it, and 1 to 21 with a port buffer fixed beside each register (kept)
     - +0.40 to +0.75 at 150 MHz (global route)
     - 0
     - +0.100 (fast corner, flow)
     - 1 track at the flow's draw (kept build)
     - not routed
     - not recorded
     - ``groute-9.rst``
   * - groute-10
     - 3ea1fbd and each change
     - three floorplan attempts at the passages of groute-9 over the same eight draws: the east column widened, the transport registers in a region, the grid's stacks thinned at the east column's foot; none met the goal, none kept
     - +0.39 to +0.72 at 150 MHz (global route), -0.870 in one draw of the region
     - 0
     - +0.100 (fast corner, flow)
     - 2 to 35, 67 to 466 and 1 to 12 tracks
     - not routed
     - not recorded
     - ``groute-10.rst``
   * - signoff-11
     - 23a79d4
     - clean ``make signoff`` of release 3.0 as both grades: SIGNOFF PASS at 150 MHz with the release run and the setup goal, SIGNOFF OPEN at 137.5 MHz on the power goal alone (67.97 mW)
     - +1.017; +0.411 at 150 MHz (sign-off)
     - 0
     - +0.090 (fast corner, sign-off)
     - 1 track at the flow's draw
     - 0 markers, main and extra rules, with the macros as black boxes; NW.b and M2.b between the kernels (run floorplan-1)
     - 619,734 (38,501 cells)
     - ``signoff-11.rst``
   * - eco-3
     - 0d72525
     - revision 3.1 on the routed 3.0 database: 108 clock gates on ``scan_en`` by 70 pin moves, 15 memory enables gated by spare muxes, 36 spare and tie cells, no cell of 3.0 changed
     - +0.940 (137.5 MHz, flow); every path into the enables above +1.167 at 150 MHz
     - 0
     - +0.088 (fast corner, flow)
     - none on the 152 rerouted nets
     - 0 router violations
     - 619,734 (38,501 cells)
     - ``eco-3.rst``
   * - signoff-12
     - c0d0eea
     - clean ``make signoff`` of 3.0 and 3.1 as both grades: SIGNOFF PASS on both 150 MHz configurations with their release runs, SIGNOFF OPEN on both 137.5 MHz configurations on the power goal alone (3.1: 67.99 mW)
     - 3.1: +1.021; +0.415 at 150 MHz (sign-off)
     - 0
     - +0.090 (fast corner, sign-off)
     - 3.0's: 1 track at the flow's draw
     - 0 markers, main and extra rules, with the macros as black boxes; 3.0's layout breaks NW.b and M2.b between the kernels (run floorplan-1)
     - 619,734 (38,501 cells)
     - ``signoff-12.rst``
   * - eco-4
     - b6292e7
     - revision 3.2 on 3.1's change of the routed 3.0 database: the link side's synchronizers sample the reset pins on ``clk_tl``, by 2 spare buffers, 2 spare muxes and 2 tie cells, no cell of 3.0 changed
     - +0.940 (137.5 MHz, flow); link clears +4.785, sampling window 1.935 ns
     - 0
     - +0.088 (fast corner, flow); link clears +0.475
     - none on the 15 rerouted nets
     - 0 router violations
     - 619,734 (38,501 cells)
     - ``eco-4.rst``
   * - signoff-13
     - 1e291bf
     - clean ``make signoff`` of 3.0 and 3.2, every own check passed; 3.2's configurations signed off by hand in the same build: SIGNOFF PASS at 150 MHz with its release run, SIGNOFF OPEN at 137.5 MHz on the power goal alone (67.99 mW)
     - 3.2: +1.021; +0.415 at 150 MHz (sign-off)
     - 0
     - +0.090 (fast corner, sign-off)
     - 3.0's: 1 track at the flow's draw
     - 0 markers, main and extra rules, with the macros as black boxes; 3.0's layout breaks NW.b and M2.b between the kernels (run floorplan-1)
     - 619,734 (38,501 cells)
     - ``signoff-13.rst``
   * - floorplan-1
     - c271745 and the change
     - the macro DRC on 3.0's GDS (NW.b and M2.b where the kernels meet), the gap of one row between the middle and bottom kernels taken from the upper channels (A) or the lower strips (B) over eight draws each, B kept, and the base and ECO layouts built with it
     - +0.43 to +0.72 at 150 MHz (global route); +0.574 (flow, final)
     - 0
     - +0.078 (fast corner, flow)
     - A: 1 to 6 tracks, B: 1 to 12; 2 at the flow's draw (kept)
     - 3.0: NW.b and M2.b between the kernels; B: no marker of the block
     - 621,960 (38,450 cells, flow)
     - ``floorplan-1.rst``
   * - signoff-14
     - b709138
     - clean ``make signoff`` of revision 3.3's base and ECO layouts as both grades, every own check passed: SIGNOFF PASS on both 150 MHz configurations with their release runs, SIGNOFF OPEN on both 137.5 MHz configurations on the power goal alone (68.63 mW)
     - 3.3: +1.189; +0.583 at 150 MHz (sign-off)
     - 0
     - +0.088 (fast corner, sign-off)
     - 2 tracks at the flow's draw
     - 0 markers from sign-off, main and extra rules, with the macros as black boxes; round the macros no marker of the block
     - 621,960 (38,450 cells)
     - ``signoff-14.rst``
