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
     - active low, asynchronous, at least 128 ns long with both clocks running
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

Spare cells
-----------

The block holds 364 spare cells for metal-only fixes, in 52 groups spread over the lane strips, the spine and the edge columns. Each group contains:

* a scan flop (``sg13g2_sdfrbpq_1``) and a mux (``sg13g2_mux2_1``)
* a buffer (``sg13g2_buf_2``) and an inverter (``sg13g2_inv_2``)
* a two-input NAND (``sg13g2_nand2_1``) and NOR (``sg13g2_nor2_1``)
* an AND-OR (``sg13g2_a21oi_1``) or an OR-AND cell (``sg13g2_o21ai_1``), in a checkerboard over the groups

Every input is tied low by one of the group's three ``sg13g2_tielo`` cells, at most eight pins to each, and every output is open. The spare flop is held in reset with its clock tied, so it is no clock sink and is on no scan chain. A fix takes the inputs that it needs off their tie net and wires the cell on the metal and via layers alone. A spare flop that is put to use needs a clock branch and stays outside the chains unless the fix stitches it in. The cells are fixed in place, and ``spare_cells.rst`` lists each of them with its master, place and region. It is generated from the final database by ``make spare-table``.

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
     - timing models of the functional mode, each written in a session with only its corner's Liberty and parasitics loaded, from that corner's functional constraints without driving cells, without the on-chip variation derates and with no source latency; they include the block's clock tree delay

The constraints and models are written with the layout platform's standard-cell Liberty, which sign-off reads too. Synthesis and the equivalence proofs read the kit's own copy, a later revision with the same cells and functions and slightly different pin capacitances. The chip applies its own derates to the models. Path exceptions with ``-through`` or ``-to`` are left out of the models, which can make them tighter than the block.
