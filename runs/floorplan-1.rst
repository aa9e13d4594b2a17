floorplan-1: the kernels back to back, and the gap between them
===============================================================

Run floorplan-1 checked release 3.0's GDS round its macros with the kit's own rules, chose where the gap between the middle and bottom kernels comes from, and built the layout with that gap in the working build, with the ECO stage of revisions 3.1 and 3.2 on it. It is the start of revision 3.3 (``doc/plan.rst``, Revision 3.3).

Release 3.0 round its macros
----------------------------

Release 3.0 was rebuilt in a scratch checkout of commit c271745 (final DEF sha256 ``778de56ab0ad50d9...``, as runs signoff-11 to signoff-13). The kit's SRAM, by the bounding boxes of its GDS layers, draws NWell and Metal4 up to the top edge of its outline and Metal2 to 0.03 um from it. The middle kernels stand in MX and the bottom ones in R0, so their top edges met at y = 464.94 um in both columns.

The macro DRC (``scripts/macro_drc.sh``) cut its eight windows out of that GDS and ran the kit's main and extra rules on each, eight runs of one thread at a time, in 13 minutes. The wrapper script was edited while the runs went, so its last step, ``scripts/macro_markers.py`` as committed at b709138, was run by hand on the reports, against the kit's runs of each macro in R0 and MX 100 um apart::

    Macro DRC, main rules: 8 windows, 352 markers of the block, 8 that the kit's macros have alone (16 in their own runs), 0 in the context outside the judged windows
      kit's own  metal1_pin_Offgrid            8 in RM_IHPSG13_1P_BLDRV
      FAULT      M2.b                        272 in RM_IHPSG13_2P_COLUMN_64, e.g. window_1: edge-pair: (8.66,82.04;9.02,82.04)|(9.02,82.1;8.66,82.1); ...
      FAULT      M2.b                         64 in RM_IHPSG13_2P_MATRIX_64x64, e.g. window_1: edge-pair: (284.095,82.04;284.295,82.04)|(284.295,82.1;284.095,82.1); ...
      FAULT      NW.b                         16 in macro_windows, e.g. window_1: edge-pair: (346.03,464.935;346.81,464.935)|(346.81,464.945;346.03,464.945); window_1: edge-pair: (60.48,464.935;61.26,464.935)|...
    Macro DRC, extra rules: 8 windows, 0 markers of the block, 4 that the kit's macros have alone (4 in their own runs), 33 in the context outside the judged windows
      kit's own  M2.c1                         4 in RM_IHPSG13_2P_ROWDEC6
      context    M2.d                         19, not judged
      context    M3.d                         11, not judged
      context    M4.d                          3, not judged
    Macro DRC: FAIL

The windows of the bottom and middle kernels each hold both kernels, so each marker where they meet counts twice: 8 NWell notches along the line, and the Metal2 spacing markers, which the decks report in the macro's own cells. A first run of the kit's main rules on all eight windows in one GDS put the same Metal2 markers in the top cell, 2,069 of them. The markers that the kit's macros give alone are 8 metal1_pin shapes of the lookahead's ``RM_IHPSG13_1P_BLDRV`` 1 nm off the 5 nm grid, in the main rules, and a Metal2 endcap (M2.c1) in the kernels' ``RM_IHPSG13_2P_ROWDEC6``, in the extra rules. The second appears only when the macro stands in both R0 and MX in one layout: the kit's extra rules on the kernel macro gave no marker in R0 alone, in MX alone, or in R0 twice, and 4 in R0 and MX 100 um apart.

An earlier form of the windows kept no context round the judged window, and the extra rules then marked 185 Metal2 areas at the windows' edges, polygons that had lost a piece outside the window (one at x = 144.48 um, y = 315.7 um has 0.104 um2 in the window and 0.145 um2 in the GDS). The committed windows keep 10 um of context, and a marker that lies in the context alone is counted apart.

Revision 3.2's ECO layout was then built in the same scratch checkout (final DEF sha256 ``435766f7784580c7...``, as run signoff-13), and ``scripts/macro_drc.sh`` as committed at b709138 ran on its GDS end to end, in 14 minutes. Its verdict is 3.0's, line for line: 352 markers of the block under the main rules (M2.b 272 and 64 in the macro's cells, NW.b 16 in the top cell), none under the extra rules but the kit's own, and ``Macro DRC: FAIL``.

The floorplan check, with its new rule for the gap, fails on 3.0's database::

    Floorplan: kernels 1 and 2 stand 0.0 um apart, not one row height (3.78 um)
    Floorplan: kernels 4 and 5 stand 0.0 um apart, not one row height (3.78 um)
    Floorplan: 2 faults

Where the gap comes from
------------------------

Both placements of a 3.78 um gap were built to global route over the eight draws of the placer (``tools/placement_draws.sh`` with the flow's ``-routability_target_rc_metric 0.9``), each in a scratch checkout of commit c271745 with the change, at the flow's eight threads:

.. list-table::
   :header-rows: 1

   * - Placement
     - Seeds 1 to 8 (tracks over)
     - Sum
     - Worst
     - Setup at global route, 150 MHz
   * - A: the middle kernels one row up
     - 6, 5, 2, 1, 2, 1, 1, 2
     - 20
     - 6
     - +0.440 to +0.639 ns
   * - B: the bottom kernels one row down (kept)
     - 2, 12, 8, 1, 1, 5, 1, 2
     - 32
     - 12
     - +0.430 to +0.724 ns
   * - release 3.0 (run groute-9)
     - 1, 7, 21, 2, 15, 1, 1, 1
     - 49
     - 21
     -

Every overflowing edge of B lies in lane 4's channel above its kernel, from its inner top corner on (x = 1,432 to 1,700 um, y = 597 to 720 um), or at the east column's foot beside lane 5's kernel (x = 2,138 to 2,200 um, y = 302 to 331 um), but one edge at lane 1's inner corner in seed 2 and one under lane 5 in seed 8. A's flow's draw overflows at the same two places. The plan's rule ranks by the flow's draw first, so B is kept.

The layout with the gap
-----------------------

``make eco-layout`` in the working build, with the change of B, built the base layout from the floorplan on and applied the ECO stage, in 2 minutes 7 seconds. Global route ended as B's seed 1 (2 tracks on 2 edges, +0.724 ns at 150 MHz). The flow's own final report of the base layout gives setup +0.574 ns at the slow corner at 150 MHz and hold +0.078 ns at the fast corner, with 38,450 cells and 621,960 um2. The spares are 364 cells in 52 groups, on a grid of 194.58 x 176.29 um. The ECO stage connected the same kinds and counts of spare cells as on 3.0 (36 for 3.1's change and 6 for 3.2's), with 124 and 18 pin changes and 127 and 15 nets routed again; 3.2's branch of ``rst_tl_n`` starts 184.6 um from its input buffer and is repeated 696.3 um on, and the two muxes stand 78.9 and 103.5 um from their synchronizer flops. The flow's final report of the ECO layout shows -1.233 ns at ``scan_en`` into lane 3's clock gates, because the flow's own constraints time ``scan_en`` at the functional period; sign-off's func mode holds it low, and its shift paths are timed by ``make eco-timing``.

The macro DRC on the base layout's GDS, its decks run as above and its last step by hand::

    Macro DRC, main rules: 8 windows, 0 markers of the block, 8 that the kit's macros have alone (16 in their own runs), 0 in the context outside the judged windows
      kit's own  metal1_pin_Offgrid            8 in RM_IHPSG13_1P_BLDRV
    Macro DRC, extra rules: 8 windows, 0 markers of the block, 4 that the kit's macros have alone (4 in their own runs), 26 in the context outside the judged windows
      kit's own  M2.c1                         4 in RM_IHPSG13_2P_ROWDEC6
      context    M2.d                          7, not judged
      context    M3.d                          7, not judged
      context    M4.d                         10, not judged
      context    M5.d                          2, not judged
    Macro DRC: PASS

The sign-off command's probe of the power check on the base layout at 137.5 MHz gave 68.62 mW over the measured passes (3.0: 67.97 mW). The release build of revision 3.3, with every check and sign-off run, is run signoff-14.
