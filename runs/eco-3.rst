eco-3: test enables on scan_en and the macros held in shift, on the 3.0 layout
==============================================================================

Run eco-3 is ``make eco-layout``, ``make eco-timing`` and the own checks of revision 3.1 on the routed database of release 3.0, built in this checkout's build folder from the sources of commit 0d72525 (the same 3.0 layout as run signoff-11, final DEF sha256 ``778de56ab0ad50d9...``). ``flow/eco_test_enables.tcl`` made the change that ``doc/plan.rst`` (Revision 3.1) plans, and the stock flow's final report and GDS merge ran on the result. The ECO stage takes about 20 seconds. The router ran every step, so no open tool stood in. The clean ``make signoff`` of the same commit built the same ECO layout byte for byte (run signoff-12).

How the stage was reached
-------------------------

A first version put each memory enable's mux at the free spare nearest its pin. It met every functional path into the enables with more than 3 ns of setup at 150 MHz, but the core reset's clear reached lane 4's B_MEN with +0.733 ns, against the 1 ns that every path into those pins must keep. The pin's driver is a buffer 52 um from the pin, and the nearest free mux stood 273 um away, so the clear went out to the mux and back. A second version chose the mux that adds the least wire and moved the mux ahead of such buffers, which gave lane 2's A_MEN a mux 393 um away whose one drive made a 0.70 ns transition at the pin, over the pin's 0.60 ns limit (the same choice left lane 5's B_MEN at 0.589 ns). The stage as committed drives every pin more than 200 um from its mux through the spare buffer of the mux's group and lets the port that would lose most by waiting choose first. These versions ran in the build only, and the plan was read by a fresh reviewer after them and before the release build (``doc/design_review.rst``, rows M1 to M12).

What it changed
---------------

::

   ECO: test_mode reaches 108 of 108 clock gates and 13 other pins
   ECO: 108 gates moved to scan_en by 70 pin moves, 15 memory enables gated
   ECO: 142 pin changes, 152 nets rerouted, 36 spare and tie cells used

``test_mode`` keeps the S pins of the five reset synchronizers' bypass muxes and the B pins of the eight ``scan_out`` gates. The 15 memory enables use 15 spare muxes, 6 spare buffers and the 15 tie cells of their groups, listed in ``doc/spare_cells.rst`` as used by 3.1. No cell was added, removed, moved or resized. ``build/eco31/layout/eco_changes.tsv`` lists every pin with its old and new net, ``eco_memory_enables.tsv`` and ``eco_gates.tsv`` each choice with its distances, and ``eco_connections.tsv`` the spare pins that the revision's floorplan check holds to their nets::

   Floorplan: 520 spare and tie cells, 833 inputs tied, 36 cells connected by the ECO
   Floorplan: every check passed

.. image:: eco-3.png

The ECO layout with the 36 spare and tie cells that it connected and the 108 clock gates in yellow, and the new nets of the memory enables in green, from each spare mux or buffer to its macro pin or buffer (``make eco-picture``). The other wires are hidden.

Routing
-------

Incremental global routing of the 152 nets ended without overflow, detailed routing with no violation, and the antenna check found none. Sign-off's frozen check counts 162 rerouted nets, since the router also moved ten untouched neighbours. Wire length went from 3,192,985 to 3,194,874 um (+1,889 um) and vias from 293,835 to 293,895.

The GDS differs from 3.0's on Metal1 to Metal5 and Via1 to Via4 only (``make eco-compare``). Every base layer, TopVia1 and TopMetal1 are unchanged, and so are the LEF abstract and the pin table of the hand-off (0 lines differ).

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes that differ
   * - Metal1, Via1
     - 139, 139
   * - Metal2, Via2
     - 2,386, 861
   * - Metal3, Via3
     - 2,542, 386
   * - Metal4, Via4
     - 1,127, 238
   * - Metal5
     - 485
   * - Activ, GatPoly, Cont, the wells and implants, TopVia1, TopMetal1
     - 0

Timing
------

Both modes at the slow and fast corners, at 137.5 MHz with the flow's extraction of each corner, before and after:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup 3.0 (ns)
     - Setup 3.1 (ns)
     - Hold 3.0 (ns)
     - Hold 3.1 (ns)
   * - func, slow
     - +0.944
     - +0.940
     - +0.278
     - +0.278
   * - func, fast
     - +3.298
     - +3.299
     - +0.088
     - +0.088
   * - shift, slow
     - +18.498
     - +18.477
     - +0.278
     - +0.278
   * - shift, fast
     - +21.875
     - +21.868
     - +0.088
     - +0.088

The worst func path at the slow corner moved from lane 3's accumulate loop to ``g_lane[3].u_lane.operand_charge[1]`` into ``product_q[25]``, 4 ps less, and the cause (a neighbour that the router moved, or the new extraction) was not traced. ``plan.rst`` (Revision 3.1) gives the paths into the 15 enables at 150 MHz before and after, with the core reset's window, and the macros' clock arrival in shift. Lines of the new paths (``build/eco31/timing``)::

   shift slow: scan_en to 108 gate enables: setup +28.246 ns from scan_en, hold +0.924 ns from scan_en
   shift slow: scan_en through 15 enable mux selects: setup +28.026 ns from scan_en, hold +1.254 ns from scan_en
   shift slow: test_mode to gate enables: setup none
   shift fast: scan_en to 108 gate enables: setup +30.515 ns from scan_en, hold +0.359 ns from scan_en
   shift fast: scan_en through 15 enable mux selects: setup +30.227 ns from scan_en, hold +0.401 ns from scan_en
   func slow: core reset clear to g_lane[5].u_lane.u_kernel.u_macro/A_MEN: setup +1.167 ns   (150 MHz, the least)

Function
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make eco-equiv-base``: the ECO netlist against 3.0's, ``scan_en`` and ``test_mode`` low
     - equivalent; its fault target (a NAND turned into a NOR) not equivalent
   * - ``make eco-equiv``: the ECO netlist against the patched RTL, ``scan_en`` low
     - equivalent
   * - ``make check-scan-eco``: shift through all eight chains, every memory enable low while ``scan_en`` is high
     - 8 chains passed; 15 enables passed, 1,244 cycles checked each
   * - its fault target: 3.0's netlist, and a copy of the ECO's with lane 0's A_MEN back on its old net
     - 15 and 1 enables failed, as they must
   * - ``make eco-check-capture``: 87 patterns, one ``clk_core`` edge then one ``clk_tl`` edge 40 ns later, against the patched RTL
     - 401,244 bits compared, 101,023 of them changed by the capture, 0 masked, 0 mismatches; every gate seen with its enable low and high
   * - its fault target: ``u_control.u_command_gate``'s test enable back on ``test_mode``
     - 844 mismatches in ``u_control.command``, failed as it must

Of the 87 capture patterns, 64 are seeded random loads and inputs, and 23 are directed, one for each gate that the random loads never enabled: the calibration entries but entry 14, shift gates 0, 1, 3, 4 and 5, the history's delayed gate, the link-out FIFO's word 2 and the sequencer's interval gate. A solver found each from the gate's enable in the patched RTL. No bit needed a mask, since the netlist run and the reference start every macro with the same contents and read them through the same models. The reference is the patched RTL in the simulator, with the loaded value of every register deposited before the capture edges.

Shift power
-----------

An estimate with no goal (``make shift-power``): the shift simulation's switching activity over 630 cycles at 25 MHz after every flop holds a shifted bit, read into each final database at the typical corner with the flow's nominal extraction and the kit's typical macro models.

.. list-table::
   :header-rows: 1

   * - mW
     - 3.0
     - 3.1
   * - total
     - 18.610
     - 15.118
   * - standard cells
     - 14.573
     - 14.564
   * - of which the clock network
     - 2.370
     - 2.374
   * - the eight macros
     - 4.037
     - 0.554
   * - a lane's kernel
     - 0.535 to 0.554
     - 0.080 to 0.085
   * - history, lookahead
     - 0.469, 0.297
     - 0.038, 0.018

The macros' share falls from 22% to 4%. The kit's macro models give little power to the read data, which the simulation leaves unknown when it reads memory that was never written, so the 3.0 figure is likely low.

What failed or was not checked
------------------------------

* No proof holds ``scan_en`` high. The polarity of the new test enables and selects rests on the shift and capture simulations and their fault targets.
* The capture test runs one seed. A flop that holds its register inverted is known by its name's mark from synthesis (21 flops), and the mapping of 509 flops rests on that mark alone.
* The typical corner's figures use the flow's nominal extraction, since the flow writes no typical one.
* The stage's checks for global-route overflow, router violations and antennas were not seen to fail on a bad input.
* Shift power reads the kit's typical macro models, which the window's power does not use, and is an estimate.
