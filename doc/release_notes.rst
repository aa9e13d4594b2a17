Release notes
=============

Release 3.3
-----------

Release 3.3 is a new layout of the frozen RTL with the ECO of revisions 3.1 and 3.2 applied to it, at commit b709138 (``doc/plan.rst``, Revision 3.3). Up to release 3.2 the middle and bottom kernels of each column stood back to back, and the kit's SRAM draws NWell and Metal2 at its top edge, so the GDS of releases 3.0 and 3.2 breaks the kit's rules NW.b and M2.b along the line where they meet, and 3.1, whose macros stand as 3.0's, was not checked. Sign-off's DRC takes the macros as black boxes and passed them. 3.3 stands the bottom kernels one row height, 3.78 um, lower, and a new own check, ``make check-macro-drc``, runs the kit's main and extra rules round every macro (run floorplan-1). The function, the RTL and its patches, the constraints, the outline and the pins are those of 3.2; the cells stand where the new floorplan put them, and the ECO connects the same kinds and counts of spare cells as before.

Releases 3.0, 3.1 and 3.2 must not be taped out: the GDS of 3.0 and 3.2 breaks NW.b and M2.b between the kernels in both columns, and 3.1 stands its macros as they do. Every earlier release, from 1.0 on, placed the kernels the same way, with the same macro placement script, so the same is to be expected of them, though only the GDS of 3.0 and 3.2 was checked (run floorplan-1). 3.3 replaces them at both grades. It ends SIGNOFF PASS at 150 MHz with its release run and the setup goal (+0.583 ns; 3.2: +0.415 ns), and SIGNOFF OPEN at 137.5 MHz on 2.0's power goal alone, at 68.63 mW (3.2: 67.99 mW), and its base layout's configurations end the same (run signoff-14). At 150 MHz the core reset's clear into lane 5's memory enable keeps +0.709 ns, every window met but below the 1 ns that revision 3.1's derivation asked (``doc/design_review.rst``, row O12), and the link reset's window, in which a fall of ``rst_core_n`` is taken one edge later, is 1.76 ns at the slow corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.3 at 137.5 MHz
     - 3.3 at 150 MHz
     - 3.2 at 137.5 MHz
     - 3.2 at 150 MHz
   * - DRC round the macros (``make check-macro-drc``)
     - no marker of the block
     - the same layout
     - NW.b and M2.b between the kernels (3.0's GDS, run floorplan-1)
     - the same layout
   * - setup WNS, slow corner
     - +1.189 ns
     - +0.583 ns
     - +1.021 ns
     - +0.415 ns
   * - hold WNS, every mode and corner
     - +0.088 ns
     - +0.088 ns
     - +0.090 ns
     - +0.090 ns
   * - core reset at the macros, worst setup (lane 5's A_MEN)
     - +1.315 ns
     - +0.709 ns (below the 1 ns of review row L4)
     - +1.758 ns
     - +1.152 ns
   * - worst valid output clear at F + 3
     - +0.928 ns
     - +0.322 ns
     - +0.927 ns
     - +0.321 ns
   * - link reset's sampling window, slow and fast corners
     - 1.76 and 0.52 ns
     - the same layout
     - 1.94 and 0.61 ns
     - the same layout
   * - power over the measured passes
     - 68.63 mW (goal 64.9)
     - 74.71 mW
     - 67.99 mW
     - 74.03 mW
   * - power over the whole workload run
     - 57.92 mW (limit 61.49)
     - 62.10 mW
     - 57.33 mW
     - 61.46 mW
   * - power in shift at 25 MHz, an estimate
     - 15.29 mW
     - the same mode
     - not estimated (3.1: 15.12 mW)
     - the same mode
   * - static IR drop
     - 0.348%
     - 0.377% (4.52 mV)
     - 0.317%
     - 0.348%
   * - cells and standard-cell area after routing
     - 38,450, 621,960 um2
     - the same layout
     - 38,501, 619,734 um2
     - the same layout
   * - routed wire length
     - 3.192 m
     - the same layout
     - 3.197 m
     - the same layout
   * - global-route overflow, flow's draw and eight draws
     - 2 tracks; 1 to 12
     - the same layout
     - 1 track; 1 to 21
     - the same layout

For the chip, ``doc/integration.rst`` (Release 3.3) gives what differs from 3.2.

To build and sign off release 3.2 again, check out commit 1e291bf with the lock folder beside it and run ``make signoff SIGNOFF_ARGS=--record``; its layouts, views and verdicts are those of run signoff-13, and its GDS breaks NW.b and M2.b as above.

Release 3.2
-----------

Release 3.2 is release 3.0's layout with two metal-only changes made in one ECO stage, at commit 1e291bf (``doc/plan.rst``, Revisions 3.1 and 3.2): 3.1's change of test mode, and a change of the link side's reset. A core reset alone no longer drops ``tl_in_ready`` and ``tl_out_valid`` at any point of a ``clk_tl`` cycle. The link side's synchronizer now samples the reset pins on ``clk_tl``, so both ports fall just after the ``clk_tl`` edge that samples ``rst_core_n`` low, and change only just after rising edges. The link reset still clears the link side at once. The ECO connects 2 spare buffers and 2 spare muxes with their 2 tie cells and moves 8 pins of the link side's four synchronizer flops, on top of 3.1's change, and no cell is added, removed, moved or resized (run eco-4). The RTL change is the patch ``eco/rtl_link_reset.patch``, after ``eco/rtl.patch``, and ``make`` at this commit still builds 3.0.

It replaces 3.1 at both grades, since neither grade's verdict is worse (run signoff-13): SIGNOFF PASS at 150 MHz with its release run and the setup goal (+0.415 ns, as 3.1), and SIGNOFF OPEN at 137.5 MHz on 2.0's power goal alone, at 67.99 mW (3.1: 67.99 mW). In the layout a fall of ``rst_core_n`` less than 1.94 ns before a ``clk_tl`` edge at the slow corner is taken one edge later, so both link ports are low at every edge from 17.94 ns after the fall rather than from 16 ns (``doc/plan.rst``, Revision 3.2).

For the chip, ``doc/integration.rst`` (Release 3.2) gives what differs from 3.1: the same outline, pins, LEF abstract and pin table, a new GDS, netlist and SPEF, new timing views of both grades, and the link ports' behaviour under a core reset.

To build and sign off revision 3.1 again, check out commit c0d0eea with the lock folder beside it and run ``make signoff SIGNOFF_ARGS=--record``; its layouts, views and verdicts are those of run signoff-12. At commit 1e291bf, ``make signoff`` builds the same 3.0 layout byte for byte and signs off its two configurations beside 3.2's.

Release 3.1
-----------

Release 3.1 is release 3.0's layout with a metal-only change of test mode, at commit c0d0eea (``doc/plan.rst``, Revision 3.1). Every one of the 108 clock gates takes its test enable from ``scan_en`` instead of ``test_mode``, so that a capture pattern sees the gates' enable logic, and the memory enables of the eight SRAMs are held low while ``scan_en`` is high, so that shifting neither reads nor writes them. With ``scan_en`` low nothing changes. The ECO connects 15 spare muxes and 6 spare buffers with 15 tie cells and moves 70 pins on the routed 3.0 database, and no cell is added, removed, moved or resized (run eco-3). The frozen 3.0 sources stay as they are, the RTL change is the patch ``eco/rtl.patch``, and ``make`` at this commit still builds 3.0.

It replaces 3.0 at both grades, since neither grade's verdict is worse (run signoff-12): SIGNOFF PASS at 150 MHz with its release run and the setup goal (+0.415 ns, 3.0: +0.411 ns), and SIGNOFF OPEN at 137.5 MHz on 2.0's power goal alone, at 67.99 mW (3.0: 67.97 mW). In shift, the macros' share of the power falls from 4.04 to 0.55 mW of an estimated 18.61 and 15.12 mW at 25 MHz.

For the chip, ``doc/integration.rst`` (Release 3.1) gives what differs from 3.0: the same outline, pins, LEF abstract and pin table, a new GDS, netlist and SPEF, new timing views of both grades, and a test mode whose capture the chip's test must now load with functional enables in mind.

To build and sign off release 3.0 again, check out commit 23a79d4 with the lock folder beside it and run ``make signoff SIGNOFF_ARGS=--record``; its layout, views and verdicts are those of run signoff-11. At commit c0d0eea, ``make signoff`` builds the same 3.0 layout byte for byte and signs off its two configurations beside 3.1's.

Release 3.0
-----------

Release 3.0 is a new layout of the frozen RTL, built for 150 MHz and judged as both speed grades of ``clk_core``, with the layout and code of commit 23a79d4. The chip takes it in 2.1's place: the outline, die, pin order and all 995 pin shapes are those of 1.1. It replaces 2.1 at both grades, since neither grade's verdict is worse: SIGNOFF PASS at 150 MHz with its release run, where 2.1 also passed, and SIGNOFF OPEN at 137.5 MHz on 2.0's power goal alone, as 2.1, at 67.97 mW against 2.1's 69.12 mW (run signoff-11).

What changed, in the order of the work (``doc/plan.rst``, Revision 3.0):

* Placement, repair and global route estimate wires with one set of per-layer values fitted to sign-off's typical extraction of 2.1 (run estimate-1).
* The layout's own constraints take the 150 MHz period, and every output's transition is bounded at 0.5 ns.
* Every functional output leaves from its own register within 95 um of its pin, through a port buffer beside it, and these 488 registers are clocked 0.2 ns late (runs groute-9 and signoff-11). 2.1's driver ECO left the flow.
* Three floorplan attempts at the global route's overflow missed the goal (run groute-10); the layout keeps the build before them, 1 track over at the flow's draw.

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.0 at 137.5 MHz
     - 3.0 at 150 MHz
     - 2.1 at 137.5 MHz
     - 2.1 at 150 MHz
   * - setup WNS, slow corner
     - +1.017 ns
     - +0.411 ns
     - +0.629 ns
     - +0.023 ns
   * - hold WNS, every mode and corner
     - +0.090 ns
     - +0.090 ns
     - +0.088 ns
     - +0.088 ns
   * - worst valid output clear at F + 3
     - +0.925 ns
     - +0.319 ns
     - +0.795 ns
     - +0.189 ns
   * - farthest output register from its pin
     - 95.0 um
     - the same layout
     - 1,292 um
     - the same layout
   * - power over the measured passes
     - 67.972 mW (goal 64.9)
     - 74.01 mW
     - 69.121 mW
     - 75.238 mW
   * - power over the whole workload run
     - 57.31 mW (limit 61.49)
     - 61.44 mW
     - 58.42 mW
     - 62.63 mW
   * - static IR drop
     - 0.317%
     - 0.347% (4.17 mV)
     - 0.310%
     - 0.342%
   * - cells and standard-cell area after routing
     - 38,501, 619,734 um2
     - the same layout
     - 38,951, 621,154 um2
     - the same layout
   * - routed wire length
     - 3.193 m
     - the same layout
     - 3.170 m
     - the same layout
   * - global-route overflow, flow's draw and eight draws
     - 1 track; 1 to 21
     - the same layout
     - none; 0 to 17
     - the same layout

For the chip, ``doc/integration.rst`` (Release 3.0) gives what differs from 2.1: new GDS, LEF, netlist and timing views of both grades, outputs 0.2 ns later against the mean clock arrival, and a shorter clock insertion delay.

To build and sign off release 2.1 again, check out commit 0ce8f9b with the lock folder beside it and run ``make signoff SIGNOFF_ARGS=--record``; its layout, views and verdicts are those of run signoff-10.

Release 2.1
-----------

Release 2.1 is the 2.0 layout with an ECO of three port drivers, judged as two speed grades of ``clk_core``: 137.5 MHz (``signoff/blff.toml``) and 150 MHz (``signoff/blff_150.toml``), at commit 0ce8f9b (its layout and code are those of a40adc5). The function, the RTL, the outline, the pins and every cell but three are those of 2.0. The 150 MHz grade is signed off: ``make signoff`` ends SIGNOFF PASS on ``signoff/blff_150.toml`` with its release run. The 137.5 MHz grade is not: it ends SIGNOFF OPEN on 2.0's power goal alone, now 69.12 mW against 64.9 mW, and its release run fails on it (run signoff-10).

Run grade-1 judged the 2.0 layout at 150 MHz. It met timing with +0.023 ns of setup slack and every check but one: the core reset's clear of ``cor_out_valid[2]`` reached the pin 0.261 ns after edge F + 3 began, where the interface needs the valid low, because a ``buf_1`` beside its register drove 824 um of wire to the pin. Two layouts built at 150 MHz did not end global route without overflow at the flow's own draw, so 2.1 keeps 2.0's placement and routes and gives the three valid outputs whose drivers stand 820 to 1,030 um from their pins an ``sg13g2_buf_8`` (run eco-2). Those clears now meet at 150 MHz with +0.410 ns at worst, and every valid output's with +0.189 ns.

For the chip:

* Both grades take 2.1's GDS, LEF, DEF and netlist from ``build/handoff``. The 137.5 MHz grade takes the Liberty, SDC and tables of ``build/handoff``, and the 150 MHz grade those of ``build/handoff_150``, which links the same parasitics. ``doc/integration.rst`` (Release 2.1) gives what differs from 2.0.
* The outline, pin order and pin shapes are those of 1.1 and 2.0, so 2.1 takes 2.0's place as it stands.
* A chip at 150 MHz has the block's setup margin of +0.023 ns at the slow corner, at lane 5's rounding register.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.1 at 137.5 MHz
     - 2.1 at 150 MHz
     - 2.0 at 137.5 MHz
   * - setup WNS, ``func`` slow
     - +0.629 ns
     - +0.023 ns
     - +0.629 ns
   * - hold WNS, ``func`` fast and ``shift`` fast
     - +0.088 and +0.088 ns
     - the same
     - the same
   * - worst valid output clear at F + 3
     - +0.795 ns
     - +0.189 ns
     - +0.345 ns
   * - power over the measured passes
     - 69.121 mW (goal 64.9)
     - 75.238 mW
     - 69.120 mW
   * - power over the whole workload run
     - 58.420 mW (limit 61.49)
     - 62.634 mW
     - 58.419 mW
   * - static IR drop
     - 0.310%
     - 0.342%
     - 0.310%
   * - throughput per cavity
     - 537.2 kS/s
     - 586 kS/s
     - 537.2 kS/s
   * - standard-cell area after routing
     - 621,154 um2
     - the same layout
     - 621,107 um2

Release 2.0
-----------

Release 2.0 is a new layout of release 1.1's function, at commit ca1e1f6. It is not signed off: ``make signoff`` ends SIGNOFF OPEN with one row in ``signoff/pending``, and its release run fails on it (run signoff-9).

The row is the power goal, at most 64.9 mW over the workload's measured passes (90% of 1.1's 72.203 mW over the same window), which is missed at 69.12 mW: three attempts took the layout to 68.47 mW (runs power-2 to power-4), and the placement that closed global routing without overflow added 0.65 mW, most of it in the clock tree (runs groute-8 and signoff-9). Sign-off's mutants check passes, with 28 of 30 and 18 of 20, since its comparisons hold ``test_mode`` low beside ``scan_en`` (run bench-4). At commit 63f7da7 (run signoff-7), with the same layout, it caught 25 of 30, one short of its bar.

For the chip, 2.0 takes 1.1's place as it stands: the same outline, pin order and pin shapes, the same ports and registers, with new views (``doc/integration.rst``, Release 2.0). ``tl_out_data`` keeps its last word through a reset instead of reading zero, and the interface now says that it is defined only while ``tl_out_valid`` is high. The clock insertion delays are longer, and the power tables are taken over the workload's measured passes.

What changed in the design and the layout:

* Fourteen clock gates on the register buses that held their value through a mux (run power-2), and a clock tree built to a slew of 170 ps at the slow corner (run power-4). Power recovery after the clock tree was tried and taken back (run power-3).
* The core reset tree is built by script and kept out of repair, and every path from the reset through a register's clear to a macro pin meets the macro's window without the enable condition, with 2.1 ns to spare at the slow corner. Every other endpoint that the clears make miss setup falls in a class of the specification (run reset-3).
* The pass-through repeaters stand at scripted sites, every input's antenna ratio is at least 10% below its limit, and global-route overflow fell from 18 tracks to 3 (run groute-5) and then to none, with placement aimed at 90% of the routing capacity (run groute-8). The 364 spare cells are all free (``doc/spare_cells.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0 (run signoff-9)
     - 1.1 (runs signoff-5, power-1)
   * - power over the measured passes (goal 64.9 mW)
     - 69.120 mW
     - 72.203 mW
   * - power over the whole workload run
     - 58.419 mW
     - 61.490 mW
   * - setup WNS, ``func`` slow
     - +0.629 ns
     - +0.550 ns
   * - hold WNS, ``func`` fast and ``shift`` fast
     - +0.088 and +0.088 ns
     - +0.085 and +0.080 ns
   * - cells after routing, standard-cell area
     - 38,951, 621,107 um2
     - 39,947, 625,322 um2
   * - static IR drop
     - 0.310%
     - 0.206%
   * - ``clk_core`` insertion delay at the slow corner, mean over the registers (``doc/generated/clock_insertion.rst``)
     - 2.359 ns
     - 1.794 ns

Sources after release 1.1
-------------------------

The sources now hold the function of release 1.1: the RTL, testbench and reset-test patches of 1.1 are applied to ``rtl/``, ``tb/``, ``tests/`` and ``design.json``, and the metal-only flow of 1.1 (its patches, ECO script, revision makefiles and ``signoff/blff_eco1.toml``) is gone from the working tree. ``make`` builds a new layout of that function, which is the start of release 2.0 and is not a release. The hand mutants of the saturation flag stay, as ``make check-flag-mutants``. Releases 1.0 and 1.1 are built and signed off again from their own commits, as below.

Signing off a release again
---------------------------

Each release is judged against the locked limits of its own time, which is the ``signoff/blff.limits.toml`` committed with it. ``make signoff`` at the commit of release 1.1 builds 1.0 from its RTL, applies the ECO of 1.1, and signs off both configurations, so one run covers both releases. The sign-off command compares the project with its lock folder beside the checkout (``signoff help project``, under lock). A release therefore gets a folder of its own, in which that lock folder holds the release's own limits file at ``signoff/blff.limits.toml`` and nothing else, and no later lock is beside it::

   git clone REPOSITORY release-1.1/main
   git -C release-1.1/main checkout 6538206
   # beside release-1.1/main: the lock folder, holding only a copy of
   # release-1.1/main/signoff/blff.limits.toml at signoff/blff.limits.toml
   cd release-1.1/main && make signoff

For release 1.0 alone, check out efe2c6c instead. Commit d4b0d68, which adds the corrected reference model, the reset-path check and the hand-off netlist with the antenna diodes to 1.1's commit, builds and signs off both releases in the same way, and its views are the ones to take (see below).

Findings on releases 1.0 and 1.1
--------------------------------

Neither layout changes. The testbench's ``reset_core`` run with seed 6 failed in the team's simulator on both releases, with the model's complaint that a core reset had split tap 0 of cavity 1 between its old and new values. A trace of the kernel macro's pins showed every access whole and both halves of the tap kept together (``runs/reset-1.rst``). The reference model was at fault: when a refit's saturation brought the two values that a cut tap may hold to one, it read that value as evidence of which way the tap went. The model now settles such a tap without evidence, a deliberately torn tap is still caught (``make check-torn-tap-fault``), and the run passes. Earlier notes said that the run passed in Verilator, which sign-off runs. The two simulators draw different random streams from one seed, so that pass was a different case and said nothing about this one.

The core reset reaches the registers that drive the SRAM pins through their asynchronous clears, and sign-off's timer leaves clear arcs out of data paths, so these paths had never been timed. ``make check-reset-paths`` now times them on both layouts against the macros' own windows, in both modes at the slow and fast corners. Every window is met, so neither release has an erratum from it. The thinnest case is lane 4's ``B_WEN`` at the slow corner, which arrives 0.207 ns (1.0) and 0.215 ns (1.1) after the window that the macro applies only while ``B_MEN`` is high. ``B_MEN`` is cleared 1.676 and 1.659 ns before its own window, so no access starts at that edge. Worst hold on these paths is +0.755 ns at the fast corner.

The seed regression (``make regress``, ``runs/regress-1.rst``) runs every test of the bench on 25 seeds outside the listed runs, on the RTL and testbench of both releases. It found one more fault, in the 1.1 testbench: the saturation test's first status read could be bound to a pass too late for it to be sent, and failed on 6 of 25 seeds. The test now waits for a pass start first, and all 425 runs pass. The case of the seed-6 failure is now a directed part of the ``reset_core`` test, so both listed runs of that test reach it in Verilator as well.

The hand-off netlist ``blff.v`` of both releases now contains the nine antenna diodes that the DEF, the SPEF and the GDS contain, and the functional netlist stands beside it as ``blff_functional.v``. ``doc/spare_cells.rst`` marks the 33 spare cells that 1.1 uses.

``make signoff`` in a clean checkout of commit d4b0d68 rebuilt both layouts byte for byte, ran every own check with its fault target, the reset-path and netlist checks included, wrote the views of both releases again with the new netlist, and gave SIGNOFF PASS on both configurations, each followed by its release run with nothing open (``runs/signoff-5.rst``). The views of 1.0 and 1.1 to take are those of that commit.

Release 1.1
-----------

Release 1.1 is release 1.0 with status bit 3, "a correction was saturated" (``interface.rst``, Saturation flag), made as a metal-only change: the ECO of run eco-1 rewires 33 of the 364 spare cells on the routed 1.0 database, and no cell is added, removed, moved or resized. The frozen RTL, testbench and scripts of 1.0 stay as they are, and ``make`` still rebuilds 1.0 byte for byte. The RTL change, the test changes and the changes to the project's own checks are the patches in ``eco/``, which make applies to a copy in ``build/eco/src``.

``make signoff`` in a clean checkout of commit 6538206 built 1.0 and the ECO, passed the own checks of both layouts with their fault targets, wrote the views of both, and gave SIGNOFF PASS on ``signoff/blff.toml`` and on ``signoff/blff_eco1.toml``, each followed by its release run with nothing open (``runs/signoff-4.rst``). The configuration of 1.1 includes the same locked limits, starts its ``frozen`` check from a copy of the 1.0 final DEF, and holds the revision's own goals.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - cells added, removed, resized, moved
     - the base layout
     - 0, 0, 0, 0
   * - nets rerouted (goal at most 100)
     - the base layout
     - 96
   * - wire length, vias
     - 3,173,553 um, 303,494
     - 3,185,312 um, 303,871
   * - ``clk_core`` setup WNS, slow corner
     - +0.551 ns
     - +0.550 ns
   * - hold WNS, every mode and corner
     - +0.080 ns
     - +0.080 ns
   * - worst new path (lanes to the flag), slow corner setup and fast corner hold
     - no such path
     - +2.221 ns and +0.762 ns (eco-1)
   * - power, workload run
     - 61.3 mW
     - 61.5 mW
   * - static IR drop
     - 0.206%
     - 0.206%
   * - DRC, LVS
     - 0 markers, clean
     - 0 markers (main and extra rules), clean
   * - coverage, mutants
     - 100% lines, 99.0% branches; 90% and 80%
     - 100% lines, 99.0% branches; 86.7% and 80%, and 11 of 11 hand mutants of the new logic

Masks
~~~~~

A layer-by-layer comparison of the two GDS files (``make eco-compare``) finds differences on Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and Metal5 only. Every base layer, TopVia1 and TopMetal1 are as in 1.0, so 1.1 needs nine new masks. The LEF abstract and the pin table are identical to those of 1.0.

Changes for 1.1
~~~~~~~~~~~~~~~

* Status register 0x1C reads 4 bits wide. Bit 3 is set at edge S(p) + 260 when a sent correction's shifted sum lies outside -32768 to 32767 before rounding, and it reads, clears and resets as the other flags.
* The flag flop ``spare_spine_28_flop`` takes the status flops' clock leaf and core reset and sits in scan chain 3 after ``status[0]``, which is now 614 flops long. Response bit 2 moved to the neighbouring clock leaf ``clknet_leaf_101_clk_core`` to keep Liberty's fanout of eight (``runs/eco-1.rst``).
* The testbench gains the flag in its model, status reads in the workload and a saturation test, which runs ahead of the arith test of seed 2 in one run, since sign-off's bench list holds at most twelve runs.

Known limitations of 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

* The detailed router also rerouted one net that the change did not touch (``_12701_``). Holding every other net fixed in an open-router session was not tried.
* Sign-off's own draw of mutants did not land in the new lines. The eleven hand mutants of ``eco/mutants.patch`` stand in for it, and all are caught.
* The saturation test checks only that a read near the flag edge returns the flag exactly once over it and the next read, because the specification bounds the execution edge of a READ_REG only from above.
* The sign-off record of 1.1 (``runs/signoff.csv``) was taken in a working build; the clean ``make signoff`` compared its figures with it.
* The limitations of 1.0 below still apply, except that a metal-only fix has now been made on the spare cells.

Release 1.0
-----------

Release 1.0 is the ``blff`` hard block of the layout of run signoff-3: the frozen RTL (c69e207), six lanes and eight SRAM macros on a die of 2,200.80 x 1,111.32 um, with 364 spare cells for metal-only fixes. ``make signoff SIGNOFF_ARGS=--record`` in a clean checkout of commit 7c6d0dd rebuilt it from the RTL, passed the project's own checks and their fault targets, wrote the hand-off views, and gave SIGNOFF PASS in the full sign-off run (30 checks, the kit's extra DRC rules included) and in the release run (31 checks, nothing open). ``signoff/pending`` and ``tb/pending`` are empty. The record is ``runs/signoff-3.rst``, and the figures are in ``runs/signoff.csv``. The release commit is efe2c6c: ``make signoff`` in a clean checkout of it built the same layout byte for byte and gave SIGNOFF PASS in both runs again (31 checks each), with the record compared.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - ``clk_core`` setup WNS, slow corner, 137.5 MHz
     - +0.551 ns
   * - hold WNS, every mode and corner
     - +0.080 ns (shift, fast corner)
   * - cells, synthesized and routed
     - 29,790 and 39,947 (625,322 um2, 56.8% with the macros)
   * - power, workload run, typical corner
     - 61.3 mW
   * - static IR drop
     - 0.206% on VDD, 0.189% on VSS
   * - DRC, LVS
     - 0 markers (main and extra rules), clean
   * - coverage, mutants
     - 100% lines, 99.0% branches; 90% and 80%

Views
-----

``make handoff`` writes every view into ``build/handoff``. ``doc/integration.rst`` describes each of them and how the chip uses it.

.. list-table::
   :header-rows: 1

   * - View
     - Checked by
   * - GDS, DEF
     - sign-off's DRC, LVS, routing, antenna, grid and drop checks; the floorplan and slice checks
   * - netlist with the antenna diodes
     - every instance that the DEF connects and no other (``make handoff``)
   * - functional netlist
     - equivalence with the RTL, the testbench on the netlist (gatesim), the scan shift simulation
   * - LEF abstract with antenna data
     - the LEF check against the final database (``make check-lef``)
   * - SPEF at the slow, typical and fast corners
     - sign-off's own extraction
   * - flat SDC of each mode and corner
     - each session's worst slack against sign-off's
   * - timing models of both modes at three corners
     - the test top against flat timing at the slow and fast corners (``make check-handoff-models``)
   * - pin table, clock insertion, supply pin and supply current tables
     - written from the final database and sign-off's power and drop runs
   * - spare cell table (``doc/spare_cells.rst``)
     - the floorplan check holds each spare cell fixed and tied

Known limitations
-----------------

* The block carries no fill, so the kit's density rules were not run on it. The chip must fill over and inside the block.
* The release run of the sign-off command leaves out the kit's extra DRC rules for a block of this size. The full run of the same ``make signoff`` held them.
* 18 tracks of overflow remain at global route, at a strap column in the lane 5 strip and at two macro corners. Detailed routing absorbs them with no violation (``runs/groute-4.rst``).
* The shift model of ``scan_in[0]`` differs from flat timing by 55 ps, so the chip times the scan ports flat in shift mode.
* Three inputs without an antenna diode inside reach a ratio of 198 to 199 against 200, so the chip should put a diode on its side of them.
* The layout flow's own slow-corner setup reads 68 ps tighter than sign-off, from its extraction, and repair at global route judges the platform's nominal estimates.
* Seven mutant survivors remain (``runs/bench-2.rst``); both mutant bars pass.
* Capture in test mode, and entering and leaving test mode, are not simulated. Nothing holds the SRAMs during scan, so the kernels must be loaded again after a test.
* The IR drop is static and power is known only at the typical corner.
* The pass-through repeaters stand where repair put them, not at scripted sites.
* No chip-level run has read the views. No metal-only fix had been tried on the spare cells at release 1.0; release 1.1 is the first.
