power-1: power of release 1.1 over the workload's measured passes
==================================================================

Release 2.0 is to lower the power of the block, judged over the passes that the testbench's workload measures and not over the whole run, whose start is bring-up and kernel preload. This run is the baseline. It measures release 1.1 with that window and breaks the figure down by macro, unit, clock tree level and cell, and the buffers that the layout added, so that each candidate fix can be given the saving it can reach in the window.

The layout is release 1.1 (1.0 with the metal-only change of run eco-1), rebuilt from commit 6538206 in a clean clone, as ``doc/release_notes.rst`` describes. Sign-off's power check was run alone on it twice, with the configuration ``signoff/blff_eco1.toml`` of that commit, once as it stands and once with ``from_ns`` and ``to_ns`` added to its ``[power]`` table. Note that the check at that commit needs the patched sources of ``make eco-src``, because the revision's design description names them, and it stops at once without them. Power is at the typical corner (1.2 V, 25 C) with sign-off's own extraction.

Baseline
--------

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - Window
     - Whole run
   * - total
     - 72.203
     - 61.49
   * - clock tree and gates
     - 9.019
     - 8.615
   * - registers
     - 21.130
     - 19.693
   * - combinational
     - 11.674
     - 10.544
   * - macros
     - 30.379
     - 22.639
   * - internal, switching, leakage
     - 56.139, 16.055, 0.009
     - 46.768, 14.713, 0.009
   * - activity counted over
     - 370,475.676 ns
     - 471,184.965 ns
   * - run
     - sign-off's power check on the 1.1 layout rebuilt from commit 6538206, ``[power]`` with ``from_ns = 93270.033`` and ``to_ns = 463745.709``
     - the same check with ``[power]`` as committed, which is release 1.1's recorded figure (signoff-4, signoff-5)

``make power-breakdown`` repeats the windowed figure and its four groups from the check's own activity, parasitics and macro models, and stops when any of them differs from sign-off's by more than 0.01 mW. For the 1.1 layout it takes ``POWER_LAYOUT`` (the clone's ``build/eco/final``), ``POWER_SYNTH`` (the clone's ``build/synth/blff.v``, the 1.0 synthesis) and ``POWER_SIGNOFF`` (the output folder of the windowed check). Its defaults are this tree's final layout and the power run of ``make handoff``. ``make power-breakdown-fault`` gives it a sign-off folder without its activity, one whose activity is cut to 40,000 of the 136,888 pins, and an instance table cut inside a line, and passes only when each of them stops the breakdown with its own message. The check's note reads::

  note: activity is counted from 93270 to 463746 ns of the run's 471185

The window is 10.7 mW above the whole run, and 7.7 mW of that is the macros, which sit idle or half idle through bring-up and preload.

Window
------

The workload opens its window at offset 1 of a pass and closes it 200 passes later, also at offset 1. ``from_ns`` is rounded up to the first pass start after the opening, so that the window holds whole passes but the last, and ``to_ns`` is the closing time itself. Both are times, because the bench prints no figure at either point: its only figure in that run is ``cavity_ksps``, a rate, and the bench is locked. ``make power-window`` binds ``scripts/power_probe.sv`` into the bench and prints::

  POWER window opens at 91419.309 ns, edge 12571 (pass 49, offset 1), edge 12571 rose at 91415.673 ns
  POWER pass base edge 26, first edge at 6.633 ns, period 7.2720 ns
  POWER next pass start edge 12826 at 93270.033 ns
  POWER window closes at 463745.709 ns, edge 63771 (pass 249, offset 1)

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - clock period in the bench
     - 7.272 ns (7.2727 ns asked, half periods on the 1 ps grid)
   * - pass period
     - 256 edges, 1,861.632 ns
   * - window opens
     - 91,419.309 ns, falling edge after edge 12,571 (pass 49, offset 1)
   * - ``from_ns``
     - 93,270.033 ns, edge 12,826, start of pass 50
   * - ``to_ns``
     - 463,745.709 ns, falling edge after edge 63,771 (pass 249, offset 1)
   * - window
     - 370,475.676 ns, 50,945 rising edges, 199.004 passes

The earlier values are confirmed. They come from a Verilator run of the bench, the simulator that sign-off takes its activity from. The project's simulator seeds the bench's random stream differently (``tools/README.rst``), so its seed 1 is another case: there the window opens at 82,150.331 ns and its first pass start is 84,001.055 ns, with the same length. ``make power-window`` prints both runs and judges the Verilator one.

Macros
------

Accesses are counted in the window by probes on the SRAM models, on the RTL and on the layout's netlist, and the two runs must agree. The energy of an access is the typical Liberty's: 26.006 pJ for a read and 33.450 pJ for a write, on either port. The kit has the macros at all three corners, so these figures are not estimates of a missing model.

.. list-table::
   :header-rows: 1

   * - Macro
     - Power (mW)
     - Port A a pass
     - Port B a pass
   * - kernel, lanes 0 to 4
     - 4.438 to 4.462
     - 256 reads
     - 42.5 to 43.7 writes, 25.6 to 26.7 of them unchanged
   * - kernel, lane 5
     - 4.399
     - 256 reads
     - 42.5 writes, all unchanged
   * - history
     - 3.638
     - 256 reads
     - 1 write
   * - lookahead
     - 0.123
     - 1 read, 2 writes
     - no port B

Every cavity corrects and refits in the workload, so the kernels read on every edge. The access count accounts for 4.34 mW of each kernel and 3.59 mW of the history. Cavity 5's residual is held at zero by the workload, so its refit writes back every tap unchanged.

Registers
---------

The clock pin's share is the register's internal power with every other pin held still. Loads are clock edges at the register in the window, and a load is unchanged when the register's next state equals its output. These come from a Verilator run of the layout's netlist, with cell models written from the typical Liberty, and only the 94 clock gates stop them.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Clock pin (mW)
     - Data (mW)
     - Loads an edge
     - Unchanged
   * - pass-through
     - 514
     - 2.295
     - 3.344
     - 1.000
     - 0.500
   * - fitter
     - 330
     - 1.581
     - 0.762
     - 1.000
     - 0.798
   * - each lane, 0 to 4
     - 337
     - 1.167 to 1.179
     - 0.582 to 0.612
     - 0.698
     - 0.816 to 0.820
   * - lane 5
     - 337
     - 1.284
     - 0.243
     - 0.698
     - 0.929
   * - history
     - 103
     - 0.501
     - 0.158
     - 1.000
     - 0.906
   * - east I/O
     - 626
     - 0.115
     - 0.517
     - 0.033
     - 0.950
   * - control
     - 324
     - 0.529
     - 0.012
     - 0.346
     - 0.998
   * - link in, link out
     - 291, 324
     - 0.132, 0.138
     - 0.325, 0.003
     - 0.094, 0.086
     - 0.997, 1.000
   * - sequencer, lookahead, core reset, spares
     - 51, 22, 3, 52
     - 0.322
     - 0.021
     - 0.019 to 1.000
     - 0.95 to 1.00

Clock tree
----------

The tree holds 1,103 cells and 8.76 mW, and the 94 gates 0.26 mW more. Registers sit 8 to 16 cells from the clock pin (221 at 8, 96 at 9, 615 at 13, 1,938 at 14, 1,069 at 15 and 672 at 16), and the macro clock pins at 7. Levels count cells from the port, gates included.

.. list-table::
   :header-rows: 1

   * - Clock, level
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Total (mW)
   * - ``clk_core`` 0 to 8
     - 70
     - 0.727
     - 0.633
     - 1.360
   * - ``clk_core`` 9 (4 gates)
     - 22
     - 0.236
     - 0.138
     - 0.374
   * - ``clk_core`` 10 (16 gates)
     - 40
     - 0.362
     - 0.329
     - 0.691
   * - ``clk_core`` 11 (48 gates)
     - 98
     - 0.520
     - 0.447
     - 0.967
   * - ``clk_core`` 12 (17 gates)
     - 205
     - 0.899
     - 1.152
     - 2.052
   * - ``clk_core`` 13
     - 360
     - 0.850
     - 1.433
     - 2.283
   * - ``clk_core`` 14
     - 207
     - 0.143
     - 0.644
     - 0.787
   * - ``clk_core`` 15
     - 101
     - 0.067
     - 0.284
     - 0.351
   * - ``clk_tl`` 0 to 8 (9 gates)
     - 94
     - 0.096
     - 0.060
     - 0.155

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Internal (mW)
     - Switching (mW)
   * - ``buf_16``
     - 70
     - 1.326
     - 1.111
   * - ``buf_4``
     - 190
     - 0.969
     - 1.261
   * - ``inv_4``
     - 444
     - 0.291
     - 1.360
   * - ``buf_8``
     - 115
     - 0.920
     - 0.650
   * - ``inv_8``
     - 152
     - 0.124
     - 0.522
   * - ``slgcp_1`` (gates)
     - 94
     - 0.221
     - 0.040
   * - others (``inv_1`` to ``inv_16``, ``buf_1``, ``buf_2``)
     - 132
     - 0.052
     - 0.176

No gate sits at a leaf: each drives 2 to 33 tree cells. The lanes' operand, product and accumulate gates are open on every edge of the window, because every cavity corrects, and the other gates are open on 0.4% of the edges or fewer.

Combinational logic and added buffers
-------------------------------------

A cell is charged to the units whose registers, macros, gates or ports it feeds, shared evenly where it feeds several (1.43 mW is shared).

.. list-table::
   :header-rows: 1

   * - Unit
     - Synthesized logic (mW)
     - Cells added by the layout (mW)
   * - pass-through
     - 0.000
     - 4.142
   * - fitter
     - 0.596
     - 0.546
   * - each lane, 0 to 4
     - 0.699 to 0.735
     - 0.249 to 0.409
   * - lane 5
     - 0.515
     - 0.115
   * - east I/O
     - 0.002
     - 0.542
   * - all others
     - 0.030
     - 0.076

.. list-table::
   :header-rows: 1

   * - Cells added by the layout
     - Cells
     - Switching in the window
     - Internal (mW)
     - Switching (mW)
   * - clock tree
     - 1,103
     - 970
     - 3.680
     - 5.079
   * - repair
     - 4,407
     - 3,147
     - 0.312
     - 5.031
   * - hold fixing
     - 1,142
     - 1,007
     - 0.764
     - 0.319
   * - port buffers
     - 991
     - 943
     - 0.337
     - 0.194
   * - repair in the ``scan_en`` tree
     - 1,231
     - 0 (static)
     - 0
     - 0
   * - repair in the core and link reset trees
     - 1,166
     - 0 (static)
     - 0
     - 0
   * - repair in the ``test_mode`` tree, hold fixing on ``scan_en``
     - 25, 16
     - 0 (static)
     - 0
     - 0

The pass-through's own cells are repeaters: 624 cells behind the input ports (0.59 mW), 514 behind the first stage (3.13 mW), which drive the bus across the block, and 474 behind the second (0.42 mW). Most of their power is the switching of those long wires at the data's 50% toggle rate.

Ten largest contributors
------------------------

.. list-table::
   :header-rows: 1

   * - Rank
     - Contributor
     - mW
     - Share
   * - 1 to 6
     - the six kernels, one each
     - 4.399 to 4.462
     - 6.1 to 6.2%
   * - 7
     - pass-through repeaters
     - 4.142
     - 5.7%
   * - 8
     - history macro
     - 3.638
     - 5.0%
   * - 9
     - pass-through registers, data
     - 3.344
     - 4.6%
   * - 10
     - pass-through registers, clock pins
     - 2.295
     - 3.2%

Taken as one item, the clock tree (8.76 mW) would lead the list.

Candidate fixes
---------------

Each saving is an upper bound in the window, from ``build/power/breakdown/report.txt``. A bus gate's cost is taken as the mean internal power of the 94 gates in place (2.35 uW) times its opening rate.

.. list-table::
   :header-rows: 1

   * - Fix
     - Saving (mW)
     - Basis
   * - clock gates on the enable-style buses (a register that holds through a mux on an ungated clock)
     - 2.98
     - 87 buses, each gated on its enable, less a gate each; 2.15 mW from the 24 buses of 8 bits or more
   * - fewer or smaller clock tree cells
     - at most 3.68
     - internal power of the tree's buffers; the wire and pin load stays
   * - hold buffers on switching nets
     - at most 0.84
     - internal and input pin power of 1,007 buffers
   * - repair buffers on switching nets
     - at most 0.51
     - internal and input pin power of 3,147 buffers; their output wires stay
   * - gates nearer the root
     - at most 0.23
     - 26 tree cells feed only gates
   * - sizing down where slack allows
     - at most 0.11
     - internal power of 703 cells above the smallest drive; slack not judged

The enable-style buses worth a gate of their own:

.. list-table::
   :header-rows: 1

   * - Bus
     - Bits
     - Held edges
     - Saving less gate (mW)
   * - port B requests of one lane (``port_b_address``, ``port_b_data``, ``port_b_mask_i``, ``port_b_mask_q``), one gate a lane
     - 43
     - 0.829 to 0.834
     - 0.213 to 0.219 (lane 5: 0.246), 1.32 for six lanes
   * - ``u_control.command``
     - 32
     - 0.996
     - 0.180
   * - ``u_control.response_data``
     - 32
     - 0.996
     - 0.175
   * - ``u_fitter.multiply_residual``
     - 32
     - 0.996
     - 0.170
   * - ``u_history.write_charge``, ``write_delayed``, ``write_address``
     - 28
     - 0.996
     - 0.149
   * - ``u_control.charge``, ``u_history.delayed_charge``
     - 20
     - 0.996
     - 0.110
   * - ``u_sequencer.hold``, ``interval``, ``pass_base``
     - 24
     - 0.996 to 1.000
     - 0.134
   * - ``u_lookahead.address``
     - 8
     - 0.992
     - 0.040

A lane's port B registers load only when its kernel's port B is accessed, so their held share is taken from the port count. For lane 5 that is 0.834 and not the 1.000 of its unchanged loads, which come from the zero residual.

Excluded
--------

* Zero charge. The history holds one charge per pass and is 256 deep, so in the window it is not yet full: 31,045 of the 50,945 edges (60.9%) read a zero charge from it, and every lane's operand sees the same. Skipping kernel reads on a zero charge (12.92 mW), stopping the lanes' operand, product and accumulator registers then (3.49 mW), skipping the kernel writes of an unchanged tap (3.06 mW, also cavity 5's zero residual) and gating the other buses that load an unchanged value (4.65 mW, the lane accumulators and products and the fitter's products) all come from the workload and not from service, and are left out.
* Kernel reads. Every cavity corrects and refits, and the fitter already reuses the convolution's read, so every read is needed. The history's 256 reads a pass feed the convolution and are needed too, and the lookahead takes 0.12 mW.
* Pass-through held while not valid (4.81 mW at a valid duty of 0.496). The interface passes ``pt_in_data`` whatever ``pt_in_valid`` is (``doc/interface.rst``), so holding the stages would change what the ports show.
* Glitch power in the lane multipliers and adders. Sign-off's activity comes from a run without cell delays and counts no glitches, so a cure saves nothing in the figure.

Not done
--------

* Every saving above is a bound from this layout's activity. No fix was built, and the sizing bound does not judge slack.
* The register loads come from our own Verilator run of the netlist and not from the sign-off run, whose window and SRAM counts it must match. The gate cost is the mean of the existing gates.
