Release notes
=============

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
   * - netlist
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
* The shift model of ``scan_in[0]`` differs from flat timing by 55 ps, so the chip times the scan ports flat in shift mode. The hand-off netlist leaves out the antenna diodes that the DEF and SPEF contain.
* Three inputs without an antenna diode inside reach a ratio of 198 to 199 against 200, so the chip should put a diode on its side of them.
* The layout flow's own slow-corner setup reads 68 ps tighter than sign-off, from its extraction, and repair at global route judges the platform's nominal estimates.
* Seven mutant survivors remain (``runs/bench-2.rst``); both mutant bars pass.
* Capture in test mode, and entering and leaving test mode, are not simulated. Nothing holds the SRAMs during scan, so the kernels must be loaded again after a test.
* The IR drop is static and power is known only at the typical corner.
* The pass-through repeaters stand where repair put them, not at scripted sites.
* No chip-level run has read the views, and no metal-only fix has been tried on the spare cells.
