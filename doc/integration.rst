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

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``blff.gds``, ``blff.def``, ``blff.v``
     - the final layout with the SRAM layouts merged, its DEF, and the netlist without filler cells
   * - ``blff.lef``
     - the abstract: pins on their layers with the antenna areas of every signal pin, and every layer that the block uses blocked over the whole die, so the chip routes over it on TopMetal2 only
   * - ``blff_pins.csv``
     - the pin table: every signal pin with its bit, direction, edge, layer and centre in um, in order along each edge
   * - ``blff_slow_1p08V_125C.spef``, ``blff_typ_1p20V_25C.spef``, ``blff_fast_1p32V_m40C.spef``
     - parasitics of the routed layout from sign-off's extraction, which scales the kit's nominal capacitance by 1.12 for the slow corner and 0.88 for the fast one
   * - ``blff_func_CORNER.sdc``, ``blff_shift_CORNER.sdc``
     - the constraints of each mode, written out flat on the routed layout at each corner; port delays count from the register clock pin nearest the mean clock arrival at that corner, so the reference pin can differ between corners
   * - ``blff_slow_1p08V_125C.lib``, ``blff_typ_1p20V_25C.lib``, ``blff_fast_1p32V_m40C.lib``
     - timing models of the functional mode, each written in a session with only its corner's Liberty and parasitics loaded, from that corner's functional constraints without driving cells, without the on-chip variation derates and with no source latency; they include the block's clock tree delay

The constraints and models are written with the layout platform's standard-cell Liberty, which sign-off reads too. Synthesis and the equivalence proofs read the kit's own copy, a later revision with the same cells and functions and slightly different pin capacitances. The chip applies its own derates to the models. Path exceptions with ``-through`` or ``-to`` are left out of the models, which can make them tighter than the block.

Pin order
---------

``make handoff`` writes ``blff_pins.csv`` from the final database, one row for each signal pin: port, bit (empty for a single-bit port), direction, edge, layer, and the x and y of the pin's centre in um. Rows run along each edge, west and east from bottom to top, north and south from left to right. The supply pins are the TopMetal1 stripes of the abstract and are not listed. Every signal pin is a rectangle 0.20 um wide and 0.72 um deep at the die edge.

The table below summarizes the pin table of run handoff-lef-1 (commit fc2f32a), on a die of 2,200.80 x 1,111.32 um.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Centres (um)
   * - ``pt_in_data[255:0]``, ``pt_in_valid``
     - west
     - Metal3
     - x = 0.36, bit i at y = 70.14 + 3.78 i (``pt_in_valid`` as bit 256, y = 1,037.82)
   * - ``pt_out_data[255:0]``, ``pt_out_valid``
     - east
     - Metal3
     - x = 2,200.44, at the same y as the input of the same bit
   * - ``res_in_data[191:0]``, ``res_in_valid``
     - east
     - Metal3
     - y = 609.00 to 958.86, rising with the bit
   * - ``cor_out_data[191:0]``, ``cor_out_valid[5:0]``
     - east
     - Metal3
     - y = 159.18 to 331.80, rising with the bit
   * - ``tl_in_data[31:0]``, ``tl_in_valid``, ``tl_in_ready``, ``tl_out_data[31:0]``, ``tl_out_valid``, ``tl_out_ready``
     - north
     - Metal2
     - y = 1,110.96, x = 939.84 to 1,261.44 at a 4.80 um pitch, in this order
   * - ``clk_core``, ``rst_core_n``, ``clk_tl``, ``rst_tl_n``, ``test_mode``, ``scan_en``
     - south
     - Metal2
     - y = 0.36, x = 700.32 to 724.32 at a 4.80 um pitch, in this order
   * - ``scan_in[i]``, ``scan_out[i]``, pairwise
     - south
     - Metal2
     - y = 0.36, x = 1,471.68 to 1,543.68 at a 4.80 um pitch

Each 3.78 um cell row has nine Metal3 tracks at the east and west edges. The pass-through takes track 5 of its row, and the residual and correction pins take tracks 1 to 3 and 6 to 8 of the rows of the upper lane channel and the lower lane strip, spread evenly, so on the east edge they interleave with the pass-through outputs.

Pin and slice placement scripts
-------------------------------

Two scripts place what the neighbours line up with, and both find their geometry in the database, so a rebuild of the block runs them unchanged.

* ``flow/pins.tcl`` places every signal pin with ``place_pin``. It runs at the end of the floorplan step (``IO_CONSTRAINTS``) and takes the die, the core, the row height and the kernel height from the database and the macro halo from ``MACRO_PLACE_HALO``. Pass-through bit i goes into core row 15 + i on both edges (the 257 bits centred in the 288 rows), the residual and correction pins into the lane channels that the macro placement leaves on the east edge, the link on the north edge over the spine, and the clocks, resets and scan on the south edge on either side of the history macro. The bus widths are written out in the script.
* ``flow/slices.tcl`` fixes the bit-sliced registers at their sites after the tap cells (``POST_TAPCELL_TCL``), with the status FIRM, so that placement and legalization leave them there. The sites come from ``slice_sites`` in ``flow/slice_sites.tcl``, which ``scripts/check_slices.tcl`` calls again to measure each register's distance from its site. For every kernel (a block instance under ``*.u_kernel``) it places the lane's ``operand_tap_i`` and ``operand_tap_q`` bits in the first row beside the kernel's pin edge, each under the ``A_DOUT`` pin that feeds it, then ``operand_charge``, ``product_i/q``, ``accumulator_i/q`` and ``rounded_i/q`` 1, 8, 18 and 27 rows further from the kernel, 17 bits to a row in bit order, I under one half of the kernel and Q under the other. The pass-through flip-flops ``u_passthru.stage1_*`` stand one to a row at the west core edge and ``stage2_*`` at the east core edge, each in the row of its pin. That is 1,714 registers, all at 0.00 um from their sites on the final database of run handoff-lef-1.

The pass-through sites are taken from the pin rows, so ``pins.tcl`` must run before ``slices.tcl``, as the flow does.

A chip reuses the pin placement through the pin table. The RF receiver abuts the west edge and puts its probe output bit i on Metal3 at the y of ``pt_in_data[i]``, and the field controller puts its probe input bit i at the y of ``pt_out_data[i]``, so every bit runs straight across the block in one row and the two buses never cross. The controller's residual outputs and correction inputs follow ``res_in_*`` and ``cor_out_*`` in the same bit order, which keeps the channel wiring free of crossings. A neighbour's own pin script can read ``blff_pins.csv`` and place its pins with ``place_pin`` at the listed y, rather than copying coordinates by hand.

A derivative of the block (another lane count, or a changed outline after a new RTL freeze) runs both scripts unchanged as long as the port and register names stay. The kernels, their orientation and their ``A_DOUT`` pins, the rows and the pass-through pin rows are all found in the database, and ``slice_sites`` loops over whatever kernels it finds. A change of a bus width needs the matching ``bus`` call in ``pins.tcl``, and ``scripts/check_slices.tcl`` counts the expected registers (6 lanes of 162 bits, 514 pass-through flip-flops), so it needs the new count. Because ``make handoff`` writes the pin table again on every layout, the neighbours must take the table of the release they integrate and not an earlier one.

Antenna data
------------

The abstract gives every signal pin its antenna areas, written from the final database, and we place no extra antenna diode at the block's inputs. The chip's router keeps its own wires on the block's pins within the kit's antenna rules by these areas (in the technology LEF a cumulative ratio of 200 for metal over gate area, which rises once enough diffusion is on the net).

* Each input gets ``ANTENNAGATEAREA``, the sum of the gate areas in the kit's LEFs of every cell and SRAM input pin on the port's net, which ends at the first driver. In run handoff-lef-1, 494 inputs reach the input of one ``sg13g2_buf_1`` (0.1807 um2), ``test_mode`` 0.6968 um2, ``clk_core`` 1.9344 um2, and ``clk_tl`` and ``scan_en`` 3.8688 um2.
* Each output gets ``ANTENNADIFFAREA``, the diffusion of its driver's output pin, 0.7068 to 0.7086 um2 on all 497 outputs.
* Five inputs also carry ``ANTENNADIFFAREA`` 2.0154 um2 from an antenna diode that the router's antenna repair put on their nets inside the block: ``res_in_valid``, ``scan_in[0]``, ``scan_in[4]``, ``scan_in[7]`` and ``tl_in_data[4]``.

The abstract writer already gives both areas, with partial metal, cut and side areas and the block's own maximum antenna ratios for each pin. It names the highest layer of the port's net for the gate and diffusion areas, which is where the last gate joins the pin but not always the first. ``flow/handoff_antenna.tcl`` runs after the writer in ``make handoff``. It computes both areas from the database, fails if any value of the writer differs by more than 0.0005 um2, and adds what is missing:

* the gate area again on the pin's own layer, so that a checker that reads layers counts the chip's wires from the layer where they meet the pin (107 inputs whose net rises above the pin layer in run handoff-lef-1);
* where the writer gives none, the gate area on the pin layer and the diffusion area on the highest layer of the net, since the driver protects the chip's wires only once that layer joins it.

With OpenROAD's own abstract writer, which writes no antenna data at all, the step added 498 gate areas and 502 diffusion areas on the same layout, and the LEF check passed on the result. The partial areas and ratios are then missing, and only the writer that the flow uses gives them. The step does not check them.

The writer also gives the block's own cumulative ratio on each input (``ANTENNAMAXAREACAR``), which the chip's wires add to. Without a diode inside, it reaches 195.7 on ``tl_out_ready``, 195.0 on ``scan_in[2]`` and 180.8 on ``scan_in[3]``, against 200, so the chip has almost no room on these nets. A diode beside each such pin on the chip's side is the simplest cure.

Note that four inputs, ``scan_in[1]``, ``scan_in[2]``, ``tl_in_valid`` and ``tl_out_ready``, carry 39.8 to 155.1 um2 of metal inside the block on the pin side, more than 200 times their gate area. That metal joins the gate only on Metal4 or Metal5, so the block's own ratio stays within the limit, but a checker that counts all of it against the gate area given on the pin layer reports these four pins. A diode on the chip's side of each net clears that report too.

LEF check
---------

``scripts/check_lef.tcl`` holds ``blff.lef`` to the final database and exits with 1 on any difference or on any line that it cannot read. It checks:

* the macro's name, class, origin and size against the die;
* that the pins are exactly the database's ports, each with its direction, use, layer and rectangles;
* that the supply pins (``VDD`` as POWER, ``VSS`` as GROUND) lie on TopMetal1 only;
* that every input has a gate area on its pin layer and every output a diffusion area;
* that Metal1 to TopMetal1 are each blocked over the whole die and no other layer is blocked, so TopMetal2 stays free for the chip.

``make check-lef`` runs it after ``make handoff``, and ``make check-lef-fault`` moves ``cor_out_data[3]`` one Metal3 track (0.42 um) up the east edge in a copy of the LEF and passes only when the check reports that pin. Both are among the own checks of ``make signoff``. The antenna values themselves are compared with the database by the antenna step when it writes them. The check does not compare the abstract with the GDS.
