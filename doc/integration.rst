Integration notes
=================

``blff`` is delivered as one hard block with its GDS, a LEF abstract, the final netlist, Liberty views at the slow and fast corners, SPEF and the SDC of each mode. These notes give what the chip level needs to place, connect and time it. The ports and their behaviour are specified in ``interface.rst``.

Placement and abutment
----------------------

* The RF receiver abuts the west edge. Pass-through bit i enters on the west edge and leaves on the east edge at the same height, so the receiver and the field controller can line up their buses without crossing.
* The field controller sits across a channel on the east edge (residuals in, corrections and pass-through out).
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
