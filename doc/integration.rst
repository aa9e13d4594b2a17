Integration notes
=================

``blff`` is delivered as one hard block with its GDS, a LEF abstract, the final netlist, and Liberty views, SPEF and the SDC of each mode at the slow, typical and fast corners, all written by ``make handoff`` into ``build/handoff``. These notes give what the chip level needs to place, connect and time it. The ports and their behaviour are specified in ``interface.rst``.

Placement and abutment
----------------------

* The RF receiver abuts the west edge. Pass-through bit i enters on the west edge and leaves on the east edge at the same height, so the receiver and the field controller can line up their buses without crossing.
* The field controller sits across a channel on the east edge. The residual pins (``res_in_*``) lie in the rows of the upper east lane channel, the correction pins (``cor_out_*``) in the lower east lane strip, and the pass-through outputs over the full height, level with their inputs.
* The timing link connects on the north edge, and the clocks, resets and scan on the south edge.
* The block uses Metal1 to Metal5 for signals. TopMetal1 carries its supply stripes, which are also its supply pins. TopMetal2 is free for the chip.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Requirement
   * - ``clk_core``
     - 137.5 MHz, 25 MHz in shift
   * - ``clk_tl``
     - 62.5 MHz, asynchronous to ``clk_core``, 25 MHz in shift
   * - ``rst_core_n``, ``rst_tl_n``
     - active low, asynchronous, at least 128 ns long with both clocks running. Held inactive in shift mode, because removal from these pins is not checked there.
   * - ``test_mode``
     - low in functional operation, high for scan; it bypasses the reset synchronizers and opens every clock gate
   * - ``scan_en``
     - low in functional operation

Port budgets
------------

Port delays count from the mean arrival of the clock at the block's registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
   * - ``pt_in_*``
     - ``clk_core``
     - input delay 2.6 ns
   * - ``pt_out_*``
     - ``clk_core``
     - output delay 2.9 ns
   * - ``res_in_*``
     - ``clk_core``
     - input delay 2.9 ns
   * - ``cor_out_*``
     - ``clk_core``
     - output delay 3.3 ns
   * - ``tl_*``
     - ``clk_tl``
     - input and output delay 8.0 ns
   * - every port, shift mode
     - both
     - input and output delay 8.0 ns

Inputs are specified for a driver of ``sg13g2_buf_4`` and outputs for a load of 10 fF.

Power
-----

The static drop limit of 2% per rail is this block's whole share. A chip that adds its own grid drop must budget it on top.

Fill
----

The block carries no active or metal fill, so on its own it breaks the kit's minimum density rules on every layer. The chip must fill over and inside the block, TopMetal2 included, before its density check.

Scan
----

Eight chains are stitched by location. Chain 0 holds the 317 ``clk_tl`` flops and chains 1 to 7 hold 613 or 614 ``clk_core`` flops each. ``scan_in[0]`` is timed on ``clk_tl`` and ``scan_in[7:1]`` on ``clk_core``. Each ``scan_out`` is an AND of ``test_mode`` and its chain's last flop, so it is low in functional operation. In shift mode both clocks run at 25 MHz with ``test_mode`` high, and ``scan_en`` is timed as an input.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``blff.gds``, ``blff.def``, ``blff.v``
     - the final layout with the SRAM layouts merged, its DEF, and the netlist without filler cells
   * - ``blff.lef``
     - the abstract: pins on their layers, and every layer that the block uses blocked over the whole die, so the chip routes over it on TopMetal2 only
   * - ``blff_slow_1p08V_125C.spef``, ``blff_typ_1p20V_25C.spef``, ``blff_fast_1p32V_m40C.spef``
     - parasitics of the routed layout from sign-off's extraction, which scales the kit's nominal capacitance by 1.12 for the slow corner and 0.88 for the fast one
   * - ``blff_func_CORNER.sdc``, ``blff_shift_CORNER.sdc``
     - the constraints of each mode, written out flat on the routed layout at each corner; port delays count from the register clock pin nearest the mean clock arrival at that corner, so the reference pin can differ between corners
   * - ``blff_slow_1p08V_125C.lib``, ``blff_typ_1p20V_25C.lib``, ``blff_fast_1p32V_m40C.lib``
     - timing models of the functional mode, each written in a session with only its corner's Liberty and parasitics loaded, from that corner's functional constraints without driving cells and with no source latency; they include the block's clock tree delay
   * - ``blff_shift_slow_1p08V_125C.lib``, ``blff_shift_typ_1p20V_25C.lib``, ``blff_shift_fast_1p32V_m40C.lib``
     - timing models of shift mode, written in the same way from the shift constraints

The constraints and models are written with the layout platform's standard-cell Liberty, which sign-off reads too. Synthesis and the equivalence proofs read the kit's own copy, a later revision with the same cells and functions and slightly different pin capacitances. Path exceptions with ``-through`` or ``-to`` are left out of the models, which can make them tighter than the block. How the chip applies its derates to the models is given under Timing at the chip.

Timing at the chip
------------------

In functional mode the chip times the block with its functional model of each corner. Every arc counts from the block's clock pins, and the clock tree inside the block is part of the model, so the chip brings propagated clocks to ``clk_core`` and ``clk_tl`` and balances its own tree against the model's clock tree delays:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Shortest path inside the block (ns)
     - Longest path inside the block (ns)
   * - ``clk_core``
     - slow
     - 0.664
     - 1.851
   * - ``clk_core``
     - fast
     - 0.311
     - 0.825
   * - ``clk_tl``
     - slow
     - 1.202
     - 1.234
   * - ``clk_tl``
     - fast
     - 0.513
     - 0.528

These are the model's ``min_clock_tree_path`` and ``max_clock_tree_path`` at an ideal clock edge, from the layout of run handoff-2. The longest ``clk_core`` path reaches the registers. The shortest ends at the SRAM clock pins, which the tree clocks about 1.1 ns ahead of the registers at the slow corner.

The models were written with the block's 5% on-chip variation in place. The writer derates the paths inside the block into the setup and hold checks of the inputs, and leaves the clock-to-output arcs and the clock tree delays plain. The chip must therefore apply its own cell and net derates to the model instance as to any other cell, and must not add ``-cell_check`` derates to it, since that would derate the inside of the block twice.

Each input is specified for a driver of ``sg13g2_buf_4``. The model gives each pin's capacitance as one lumped value, wire included, so a driver at the end of a long, resistive port net is timed slower in the model than in flat timing. Against flat timing this stays within 10 ps on the functional inputs and within 18 ps on ``scan_in[7:1]``, but reaches 36 ps on ``scan_in[0]``, whose pin on the south edge is joined by about 1.2 mm of wire (0.16 pF) to its first buffer.

In shift mode the chip times the scan ports (``scan_in``, ``scan_en`` and ``scan_out``) flat, from the final netlist and the SPEF of the block, because on ``scan_in[0]`` the shift model reads setup 36 ps pessimistic and hold 34 ps optimistic at the slow corner. Every other port can be timed with the shift model of each corner, which holds ``test_mode`` high. Both clocks run at 25 MHz, and our test top times them as one synchronous pair, so ``scan_en`` is also checked against the ``clk_tl`` registers. A flat session at the chip looks like this, one corner per session, with the standard cells and SRAMs of that corner read first::

    read_verilog blff.v
    read_verilog chip.v
    link_design -hier chip
    read_spef -path u_blff blff_slow_1p08V_125C.spef
    read_spef chip_slow.spef
    read_sdc chip_shift.sdc

Note that the chip's SPEF must name the block's pins as nodes (``u_blff:scan_in[0]``) on every net that reaches the block, clocks included. Where a chip net has no parasitics, the timer finds the block's port nets cut off from their drivers and drops their resistance, which took up to 0.19 ns off ``cor_out_data[89]`` and about 20 ps off the clock arrival in our test.

The hand-off netlist leaves out the five antenna diodes (``sg13g2_antennanp``) on ``res_in_valid``, ``scan_in[0]``, ``scan_in[4]``, ``scan_in[7]`` and ``tl_in_data[4]``, which the SPEF contains, so a flat session warns that their nodes are missing. Their load moves these ports by 2 ps at most.

The comparison of both views in a test top is recorded in ``runs/handoff-2.rst``.

