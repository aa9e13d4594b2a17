signoff-9: the 2.0 layout placed for 90% of the routing capacity, without global-route overflow
===============================================================================================

Run signoff-9 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit 9a20b13, with an empty build folder and the current lock folder beside it. That commit differs from signoff-8's c678edc in the placement's routability aim (run groute-8), the overflow picture, the draws script in ``tools/``, and records. The target built the block from the RTL, ran every own check with its fault target, wrote the hand-off views, and ran the sign-off command's full run and its release run. It took 33 minutes on twelve cores and ended with status 1, as it must with the power goal open::

   SIGNOFF OPEN blff (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, record
   SIGNOFF FAIL blff (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, levels
   make signoff: own checks and sign-off at commit 9a20b13-dirty, status 1

The first line is the full run, with the kit's extra DRC rules and the planted faults, the second the release run, in which no item may be open. The full run wrote ``runs/signoff.csv`` anew, with this layout's figures (hence ``-dirty``), and the release run compared with it (``record 16 of 16 items passed``); the file is committed as that run wrote it. The final DEF equals, byte for byte, that of the working build of commit 4db4d5d, whose flow is the same.

Global route
------------

The flow's global route ended with no overflow after every round of repair, and printed only its tightest area::

   [INFO GRT-9011] Tightest area (1670.4, 230.4) (1699.2, 259.2) um: 98% of what detailed routing can fill; 0.0% of the die is above 100%.

Detailed routing ended with 0 violations, and sign-off's routing check with 0 violations, 0 shorts and 0 opens of 39,561 signal nets. Run groute-8 gives how thin that zero is.

Open item
---------

The one item is the row of ``signoff/pending``, and no other check failed::

   OPEN  goals        2 of 3 items passed, 0 s
           fail power_mw: 69.12 (at most 64.9)

The run read the row's text of 9a20b13, which still gave signoff-8's 68.47 mW; the next commit gives 69.12 mW and its cause.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0, signoff-9
     - 2.0, signoff-8
   * - setup WNS, ``func`` slow
     - +0.629 ns
     - +0.542 ns
   * - hold WNS, ``func`` fast and ``shift`` fast
     - +0.088 and +0.088 ns
     - +0.076 and +0.069 ns
   * - scan shift setup, slow corner
     - +18.112 ns
     - +17.334 ns
   * - worst output setup, ``func`` slow
     - +2.133 ns (``cor_out_valid[2]``)
     - +2.156 ns (``cor_out_valid[2]``)
   * - clock slew at the typical corner
     - 109 ps (at most 150)
     - 111 ps
   * - power over the measured passes
     - 69.120 mW (goal 64.9)
     - 68.465 mW
   * - power by group in the window: macros, registers, logic, clock
     - 30.379, 19.811, 11.244, 7.687 mW
     - 30.378, 19.796, 11.157, 7.133 mW
   * - power over the whole run (``make check-whole-run-power``)
     - 58.419 mW
     - 57.783 mW
   * - static IR drop, worst rail
     - 0.310% (3.72 mV, VSS)
     - 0.293% (3.52 mV)
   * - cells after synthesis, after routing
     - 29,177 and 38,951
     - 29,177 and 38,930
   * - standard-cell area after routing
     - 621,107 um2
     - 620,409 um2
   * - wire length
     - 3.170 m
     - 3.164 m
   * - ``clk_core`` clock tree cells
     - 1,084
     - 1,015
   * - ``clk_core`` mean register arrival at the slow corner (hand-off table)
     - 2.359 ns
     - 2.786 ns
   * - global-route overflow
     - none
     - 3 tracks on 3 edges
   * - excepted and timed endpoints
     - 18,258 of 33,503
     - 18,258 of 33,503
   * - coverage, lines and branches; mutants
     - 100%, 99.0%; 93.3% and 90.0%
     - the same
   * - throughput
     - 537.2 kS/s per cavity
     - the same

The power in the window rose by 0.65 mW, 0.55 mW of it in the clock network: on the new placement the tree builder built ``clk_core``'s tree with 69 more cells (35 more ``sg13g2_buf_8``), and a mean register arrival 0.43 ns earlier. Run power-4 found the same spread of about 1 mW between placements and did not find its cause, and this run does not either. ``make power-breakdown POWER_SIGNOFF=...`` on this run's power folder repeats the figure (69.120 mW here and in sign-off) and gives the tree by cell: the 118 ``sg13g2_buf_8`` draw 2.035 mW and the 47 ``sg13g2_buf_16`` 1.608 mW, and levels 10 to 14 of ``clk_core``, where most of the new buffers sit, 6.4 mW of the tree's 7.4 mW.

Own checks
----------

Every own check passed and every fault target saw its check fail::

   func slow: worst setup +2.149 ns at g_lane[3].u_lane.u_kernel.u_macro/A_MEN, from u_core_reset.stage3$_DFF_P_/Q
   func fast: worst hold +0.715 ns at u_history.u_ram.u_macro/B_DIN[17], from u_core_reset.stage3$_DFF_P_/Q
   func slow: 525 endpoints miss setup with the clear arcs timed, 0 in others not listed
   power_mw 58.419 within the limit of 61.490
   Pins: size and 995 pin shapes equal to the reference
   Input antenna: 498 inputs, 0 without a gate ratio, worst scan_in[6] at 175.7 of 200 (87.8%)
   Slices: 2228 cells, worst distance 0.00 um, 0 beyond 5.0 um
   HANDOFF MODELS PASS: every port within 0.025 ns, the scan ports in shift mode aside

The reset-class check puts the 525 endpoints (505 in signoff-8) in the classes of run reset-3, with none left over. The hand-off netlist has four antenna diodes, three of them on ``scan_in[0]``, ``scan_in[2]`` and ``test_mode``; signoff-8's had two.

Other lines of the full run::

   PASS  bench        16 of 16 items passed, 58 s
   PASS  slack        39 of 39 items passed, 90 s
   PASS  power        4 of 4 items passed, 195 s
   PASS  mutants      2 of 2 items passed, 272 s
   PASS  lvs          11 of 11 items passed, 334 s
   PASS  drc          3 of 3 items passed, 994 s
   PASS  faults       10 of 10 items passed, 42 s

The spare table, made again from the working build of the same layout, is unchanged.

Second run, at the commit that records the first
-------------------------------------------------

Commit ca1e1f6 adds this record's first version, the new ``runs/signoff.csv``, the pending row's new text and the documents to 9a20b13, and changes no file that the layout reads. ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of it, with the same lock folder beside it, took 30 minutes and ended as before::

   SIGNOFF OPEN blff (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, record
   SIGNOFF FAIL blff (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, levels
   make signoff: own checks and sign-off at commit ca1e1f6, status 1

Its final DEF equals that of the first run byte for byte, it rewrote ``runs/signoff.csv`` equal to the committed file (the clone stayed clean), the release run's record check passed 16 of 16 items, and the open row now reads 69.12 mW. Every own check gave the figures above. The hand-off tables in ``doc/generated`` were copied from this run; they differ from the first run's only in the commit that they name. A clean CI run of ca1e1f6 (``.ci/run`` with an empty HOME) passed its 20 steps in 310 seconds, while this run went on beside it.

Not done
--------

The breakdown's other tables (units, buses, added buffers) were made but not compared with power-1's here. The row's text in ``signoff/pending`` at 9a20b13 named signoff-8's figure; the verdict of either run does not depend on it.
