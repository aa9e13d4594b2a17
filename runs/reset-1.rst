reset-1: a kernel tap split by a core reset, and the reset's paths to the macros
===============================================================================

The bench's ``reset_core`` run with seed 6 failed in the team's simulator on 1.0 and 1.1::

   ERROR at 352010.456 ns, core edge 48406: model: last writes of cavity 1 cut by core reset: position 255 took the new value after position 255 kept the old one
   blff_tb: last writes of cavity 1 cut by core reset: 8 taps open, 7 took the new value, 1 kept the old one

Position 255 is tap 0, so the model saw its I half keep the old value and its Q half take the new one. We traced the run at commit 2286dc6 and found the reference model at fault, not the RTL. This record also covers the second question of the same hazard, whether the core reset's own paths to the macro pins are timed in the layout.

Trace
-----

A trace module, added to the simulation as a second top, printed the port B pins of cavity 1's kernel macro (``g_lane[1].u_lane.u_kernel.u_macro``) at every access to address 0, the core reset synchronizer's output, and the macro's word 0 after each edge. Edges are counted from the start of the simulation.

.. list-table::
   :header-rows: 1

   * - Edge
     - Time (ns)
     - What the macro saw
     - Word 0 after
   * - 20201
     - 146900.060
     - write, address 0, data 0x01dc8bd0, mask 0xffffffff (the last whole refit of cavity 1)
     - 0x01dc8bd0
   * - 23018
     - 167385.284
     - write, address 255, mask 0xffffffff (the next refit starts)
     - 0x01dc8bd0
   * - 23269
     - 169210.556
     - write, address 4, mask 0xffffffff, the cut refit's last access; ``core_rst_n`` falls after this edge, so addresses 3 to 0 are never written
     - 0x01dc8bd0
   * - 25343
     - 184292.684
     - write, address 0, data 0xa1c18000, mask 0xffffffff (a refit after the reset)
     - 0xa1c18000
   * - 25674, 25679
     - 186699.716
     - read, address 0, for the READ_TAP of the I and then the Q half
     - 0xa1c18000

Cycle by cycle around the cut, with the values that the macro samples at each edge (the synchronizer's output, lane 1's port B registers, the macro's B pins and the fitter's request)::

   edge  core_rst_n  en wr addr data     mask i q  B_MEN B_WEN B_ADDR B_DIN    B_BM      fitter  word 0
   23268 1           1  1  5    195511da 1 1       1     1     5      195511da ffffffff  1 cav 1 addr 4  01dc8bd0
   23269 1           1  1  4    28bc255a 1 1       1     1     4      28bc255a ffffffff  1 cav 1 addr 3  01dc8bd0
   23270 0           0  0  0    00000000 0 0       0     0     0      00000000 00000000  0                01dc8bd0
   23271 0           0  0  0    00000000 0 0       0     0     0      00000000 00000000  0                01dc8bd0
   ...
   25342 1           1  1  1    d9e58000 1 1       1     1     1      d9e58000 ffffffff  1 cav 1 addr 0  01dc8bd0
   25343 1           1  1  0    a1c18000 1 1       1     1     0      a1c18000 ffffffff  1 cav 2 addr 255 01dc8bd0
   25344 1           0  1  0    a1c18000 1 1       0     1     0      a1c18000 ffffffff  1 cav 2 addr 254 a1c18000

The word was never split. The reset cut the refit cleanly, so both halves of tap 0 kept the old value, and the next refit wrote both halves in one access. Prints added to a scratch copy of the model showed what the model made of it::

   169210556 reopen c1 h0 k0 present 8000 second 01dc group 12 pos 255
   169210556 reopen c1 h1 k0 present 8000 second 8bd0 group 12 pos 255
   186784770 resolve c1 h0 k0 group 12 first 8000 second a1c1 value a1c1
   186816770 resolve c1 h1 k0 group 12 first 8000 second 8000 value 8000

At the reset the model opened both halves of tap 0 between the refit's value (0x8000, 0x8000) and the old one (0x01dc, 0x8bd0). The refit after the reset moved both candidates of each half through the fit. Saturation brought the Q half's candidates together at 0x8000, while the I half's stayed apart (0x8000 and 0xa1c1). The read-back Q matched both candidates, and ``resolve`` counted it as "took the new value". With the I half counted as "kept the old value" at the same position, the ordering check fired. The model records the error when it resolves, and the bench prints it at the end of the run.

Diagnosis
---------

- The RTL is right: the reset cut the fitter's writes between two accesses, and every access was whole.
- The kit's SRAM model and the simulator did what the RTL asked. Each access in the trace is a single edge with both mask halves set, and the word read back is the word written.
- The reference model is at fault. A two-way tap whose candidates have become one value gives no evidence of which way it went.

The README and the release notes said that this run passed in Verilator, which sign-off runs. The two simulators draw different random streams from one seed. Seed 6 gives clock phases of 2.024 and 8.770 ns in the team's simulator and 1.330 and 2.720 ns in Verilator, and the two runs check 336 and 343 corrections. The Verilator pass was therefore a different case and said nothing about this one.

Fix
---

The model was corrected to the specification's rule for a two-way tap (commit 42253f3). A two-way tap whose candidates coincide now settles to that value, in the refit's update and in ``resolve``, and it counts neither way. The bench summary gives each group's settled taps. Working the specification's cases of a two-way tap through the corrected model showed three that a refit can reach and that the model cannot follow (a READ_TAP of the tap during its own refit, a READ_TAP before the refit's last writes land, and a core reset that cuts those writes). The model now reports each as an error instead of expecting two values. None occurs in any run. ``tests/faults/torn_tap.patch``, a deliberate test bug, makes the fitter write that lands on the edge the core enters reset write its I half only. ``make check-torn-tap-fault`` (in CI) requires the clean RTL to pass and the patched copy to fail.

.. list-table::
   :header-rows: 1

   * - Runs in the team's simulator
     - Model before
     - Model after
   * - the twelve listed runs, 1.0
     - 11 pass, ``reset_core`` 6 fails
     - 12 pass
   * - the twelve listed runs, 1.1
     - 11 pass, ``reset_core`` 6 fails
     - 12 pass
   * - ``reset_core`` seeds 1 to 40, 1.0 and 1.1
     - 6, 24 and 38 fail on both
     - 40 pass on both
   * - torn tap planted, ``reset_core`` seeds 1 to 40
     - not told apart from the false failure
     - caught by 28 seeds; 6, 1 and 2 of the CI target's 6, 16, 1 and 2
   * - sign-off's bench in Verilator, 1.0 and 1.1
     - pass
     - pass

The case that seed 6 found is now a directed part of ``reset_core`` (commit 9cd4153), so every listed run of that test reaches it in either simulator, whatever the random stream. After a core reset it preloads tap 0 of cavity 3 with seed 6's old values (I 476, Q -29744), fits only cavity 3 from one charge with a residual of -32768, and asserts ``rst_core_n`` so that the core enters reset at S(3) + 257, five edges before the fitter writes tap 0. The refit after that reset, with a residual of -24, drives Q to -32768 from both candidates and leaves I apart (-32768 or -24076). The bench fails if the refit, the reset edge, the group or the settled tap is missing. Both listed runs of the test print, in the team's simulator and in Verilator::

   blff_tb: saturated candidates, last writes of cavity 3 cut by core reset: 2 taps open, 0 took the new value, 1 kept the old one, 1 settled on one value

With ``settle_same`` taken out of a scratch copy of the model, both runs fail in both simulators with ``position 255 took the new value after position 255 kept the old one``. The case relies on this RTL writing tap 0 seven edges after reading it, which the specification allows but does not fix.

With the plant, seed 6 fails with ``position 252 took the new value after position 252 kept the old one``. Seed 16 does not catch it, because the torn taps there have no charge and the refit leaves them unchanged.

The core reset's paths to the macros
------------------------------------

In silicon the core reset reaches the registers that drive the macro pins through their asynchronous clears, just after the edge that asserts it, while the macros are clocked about 1.0 ns ahead of those registers. OpenSTA leaves clear and preset arcs out of data paths unless ``sta_preset_clear_arcs_enabled`` is set, and sign-off's timing script does not set it. In a session on the 1.1 layout with sign-off's parasitics, ``find_timing_paths -through`` the 4,662 clear pins to the 2,310 macro inputs found no path with the variable off and 567 endpoints with it on. Sign-off had never timed them.

We time them in ``scripts/check_reset_paths.tcl``, one mode and corner a session, from the hand-off's copy of sign-off's parasitics. Hold is judged on every macro pin, since an access may be in flight at the edge that asserts the reset. Setup is judged at the next edge against the macro's own windows. The macro's Liberty conditions every pin's window on that port's memory enable (``when : "B_MEN"``, ``"(B_WEN & B_MEN)"`` and so on), and only the enable's own window is unconditioned. The kit's Verilog model of the macro qualifies its ``$setuphold`` checks by the enable in the same way (``posedge B_CLK &&& B_MEN``). A conditioned pin that misses passes only where its port's enable meets setup and comes out low with every register of its fan-in at its reset value, and every such register is cleared by the same reset (its clear fed from the reset's launch point, and not tied), so that no access can start at that edge. Each of the 15 enables is driven by one such register. With the launch points taken away in a scratch copy of the check, no enable counted and the lane 4 pin failed it. ``make check-reset-paths`` runs it on 1.0 and ``make eco-check-reset-paths`` on 1.1, both inside ``make signoff``. The fault target adds 2 ns to the reset's first net and sees 46 misses.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Worst setup, 1.0
     - Worst setup, 1.1
     - Worst hold, 1.0 and 1.1
   * - ``func`` slow
     - -0.207 ns at lane 4 ``B_WEN``, conditioned on ``B_MEN``, which is low in reset and meets with +1.676 ns; next +0.191 ns at lane 5 ``B_ADDR[7]``
     - -0.215 ns at lane 4 ``B_WEN``, ``B_MEN`` +1.659 ns; next +0.191 ns
     - +1.888 ns at the history's ``B_DIN[17]``
   * - ``func`` fast
     - +4.291 ns
     - +4.289 ns
     - +0.755 ns at lane 2 ``B_DIN[27]``
   * - ``shift`` slow
     - +23.530 ns
     - +23.522 ns
     - none
   * - ``shift`` fast
     - +28.740 ns
     - +28.738 ns
     - none

Shift mode takes the reset straight from ``rst_core_n``, which the constraints bound by one period and exempt from hold, so only the bound is judged there. All 15 memory enables come out low in reset in every session.

The lane 4 path runs from the synchronizer through a mux and 17 buffers of the reset tree, a chain that repair built along the die, to ``port_b_write``::

   0.390    6.853 v fanout8945/X (sg13g2_buf_1)
   0.420    7.272 v g_lane[4].u_lane.port_b_write$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
   0.272    7.545 v rebuffer10084/X (sg13g2_buf_1)
   0.003    7.547 v g_lane[4].u_lane.u_kernel.u_macro/B_WEN (RM_IHPSG13_2P_256x32_c2_bm_bist)
  -0.606    7.340   library setup time
           -0.207   slack (VIOLATED)

``B_MEN`` of the same macro is cleared 1.676 ns ahead of its window, so the macro starts no access at that edge and the late ``B_WEN`` does not matter. We count this as met, by the macro's own windows, and 1.0 and 1.1 get no erratum for it. The margin rests on that condition: judged without it, this one pin misses by 0.207 ns.

We chose our own check over the constraints. With ``sta_preset_clear_arcs_enabled`` set in a whole session, 1,431 endpoints miss setup at ``func`` slow: 935 registers and 455 outputs from the core reset synchronizer, 40 endpoints from the ``rst_core_n`` pin, and the one macro pin. Most of those registers are cleared by the same reset, but putting the arcs in the constraints would need a false path for each class, with a proof that we do not have. OpenSTA also times the macros' windows without their conditions, so the lane 4 pin would need an exception of its own. Sign-off's timing stays as it was, and the check runs beside it.

What was not done
-----------------

- The reset tree was not rebuilt and the lane 4 path not shortened, because no window of the macro is missed. A later layout should time these paths in the flow, so that repair sees them.
- No check judges the paths from the clears to registers and outputs, which miss in a session with the arcs on, as counted above.
