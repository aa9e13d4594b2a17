Implementation plan
===================

``blff`` is the beam-loading feedforward engine of one LLRF chip. It runs one 256-cycle pass per beam interval. In each pass six lanes convolve the predicted charge of the last 256 intervals with each cavity's 256-tap complex kernel, and a shared fitter refits one kernel from the field controller's residuals. A 256-bit probe bus passes through in two cycles. The block is hardened flat on IHP SG13G2 with eight SRAM macros. What is seen at the ports is specified in ``interface.rst``, and this note covers how the block is built to meet it.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Contents
   * - link input
     - ``blff_link_in``
     - ``clk_tl``, then ``clk_core``
     - eight-word Gray-pointer FIFO
   * - link output
     - ``blff_link_out``
     - ``clk_core``, then ``clk_tl``
     - eight-word Gray-pointer FIFO
   * - control
     - ``blff_control``
     - ``clk_core``
     - word decoder, settings, 16 x 10-bit calibration table, status, responses, requests to the lookahead and the kernels' port B
   * - sequencer
     - ``blff_sequencer``
     - ``clk_core``
     - pass cycle and pass counters, interval number, cavity to refit, clear pass, fitter hold after a lead change
   * - lookahead
     - ``blff_lookahead``
     - ``clk_core``
     - single-port 256x32, one slot per interval
   * - history
     - ``blff_history``
     - ``clk_core``
     - two-port 256x32, word = {charge, delayed charge}, relays to both kernel columns
   * - lane 0 to 5
     - ``blff_lane``
     - ``clk_core``
     - two-port 256x32 kernel, real-by-complex multiply-accumulate, shift, rounding, saturation
   * - fitter
     - ``blff_fitter``
     - ``clk_core``
     - one refit datapath shared by the lanes
   * - east I/O
     - ``blff_east_io``
     - ``clk_core``
     - residual capture, correction transport and output registers
   * - pass-through
     - ``blff_passthru``
     - ``clk_core``
     - two register stages of 257 bits

SRAMs sit behind ``blff_sram_tp`` and ``blff_sram_sp``, clock gates behind ``blff_clock_gate`` (``sg13g2_slgcp_1``) and synchronizers behind ``blff_sync``, ``blff_reset_sync`` and ``blff_core_reset_sync``.

We build six lanes (``LANES`` = 6), one per cavity. The first synthesis decides whether that stands (see Size).

Arithmetic
----------

* Charge is unsigned 10-bit. Taps and residuals are signed 16-bit (Q1.15).
* A product of charge and tap needs 26 bits. The largest is 1023 x -32768 = -33,521,664, inside the 26-bit range of plus or minus 33,554,432.
* A sum of 256 products needs 34 bits, which the accumulators hold.
* The multiplier recodes the charge in radix 4 (Booth) with six digits. Five digits would read 1023 as -1, because the top digit needs the zero extension bit.
* Rounding adds half of the last kept bit and removes it again on an exact tie with an even result. The rounded value can exceed 16 bits, so saturation follows in its own stage.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Domain
   * - ``clk_core``
     - 7.2727 ns (137.5 MHz)
     - 0.22 ns
     - 0.05 ns
     - everything but the link side of the FIFOs
   * - ``clk_tl``
     - 16 ns (62.5 MHz)
     - 0.5 ns
     - 0.05 ns
     - link side of both FIFOs
   * - both, shift mode
     - 40 ns (25 MHz)
     - as above
     - 0.05 ns
     - scan

The clocks are asynchronous. Only the FIFOs cross between them: Gray pointers through two-stage synchronizers, and FIFO words read in the other domain through a mux that the synchronized pointer qualifies. Each crossing is bounded by a maximum delay of one ``clk_core`` period with latency ignored, and its hold check is removed. The resets are bounded in the same way, ``rst_core_n`` by one ``clk_core`` period and ``rst_tl_n`` by one ``clk_tl`` period.

SRAM timing
~~~~~~~~~~~

The figures come from the macros' Liberty files.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow (1.08 V, 125 C)
     - Fast (1.32 V, -55 C)
   * - clock to ``A_DOUT``
     - 5.15 to 5.57 ns
     - (not binding)
   * - setup at address, data and enables
     - up to 0.97 ns
     - up to 0.51 ns
   * - hold at address and data
     - up to 1.38 ns
     - up to 0.64 ns
   * - hold at the bit mask
     - up to 1.20 ns
     - up to 0.46 ns

The read path binds. With the 5% late derate the clock to ``A_DOUT`` is 5.85 ns. With about 0.1 ns of capture setup that leaves 1.1 ns of the 7.05 ns (the period less uncertainty) for the wire to the operand registers. That is why the operand registers stand directly at the kernel's ``A_DOUT`` pins, and why nothing but a wire lies between the macro and them.

Paths into the macros start at registers, so they have about 5.4 ns to spare. Their hold is the harder check. A register's clock to output is about 0.3 ns at the slow corner, and the macros need up to 1.38 ns.

Macro clock offset
~~~~~~~~~~~~~~~~~~

Let x be how much earlier the macros' clock pins see the edge than the registers. Then

* read path slack is about 1.1 + x ns, minus the wire;
* setup slack into the macros is about 5.4 - x ns;
* hold at the slow corner needs x + 0.3 ns to exceed 1.43 ns (hold plus uncertainty), so an x above 1.13 ns needs no hold buffers before the derates;
* hold at the fast corner needs x + 0.15 ns to exceed 0.69 ns.

Every x from 0 to 4 ns meets setup both ways. We take x = 1.0 ns as the target for the clock tree, which the macros reach by being tapped near the root of ``clk_core``. The hold repair then covers the last 0.13 ns at the slow corner, and more with the 5% derates on the two clock paths, instead of about 0.6 ns at every macro input that an offset of 0.5 ns would leave.

Resets
------

``rst_tl_n`` is asserted asynchronously and released through a two-flop synchronizer. ``rst_core_n`` is sampled by three flops without reset, so the core enters and leaves reset on a clock edge. The core reset is then distributed to the asynchronous reset pins of the core's flops, but since it changes only just after a clock edge, the registers that drive SRAM pins can change only then. An asynchronous clear at a random time could break the macros' hold during an access, which can corrupt a kernel word.

Each FIFO side is reset by the AND of both reset pins, through its own domain's synchronizer, so a reset of either domain flushes both FIFOs. In ``test_mode`` all synchronizers are bypassed.

The minimum reset length is 128 ns (eight ``clk_tl`` cycles). It covers:

* the core synchronizer's three ``clk_core`` edges (21.8 ns) before the core is in reset;
* the FIFO synchronizers, two edges of each clock (32 ns on the link side);
* one more ``clk_tl`` cycle for an edge that the pin misses, and margin for the host's own reset logic.

Pass schedule
-------------

Edges are counted from S = S(p), the edge at which the kernels read tap 255 of pass p (``interface.rst``). The sequencer's cycle counter holds c after edge S - 1 + c, and the strobes that mark a pass start are delayed to each stage that loads a setting.

.. list-table::
   :header-rows: 1

   * - Unit
     - Edge
     - Action
   * - sequencer
     - S - 1, S + 1, S + 2, S + 3
     - pass start, fitter select, product and accumulate strobes
   * - lookahead
     - S, S + 1, S + 2
     - read of slot n + 1, clear of that slot, charge q(p + 1) registered after calibration
   * - lookahead
     - S + 1 to S + 254
     - PATTERN writes granted, each written one edge later
   * - history
     - S + c - 2, S + c - 1, S + c
     - address of the word for tap 255 - c read, word registered at the macro, then in the west, east and fitter relays
   * - history
     - S + 256 - L (L of 1 or more), S + 255 (L = 0)
     - delayed charge q(p + 1 - L) captured from the sweep
   * - history
     - S(p + 1) + 1
     - word p + 1 written, while port A reads address p + 5
   * - lane
     - S + c to S + c + 3
     - kernel read, operands, product, accumulator (cleared by the first tap at S + 3)
   * - lane
     - S + 259, S + 260
     - rounding, then saturation
   * - east I/O
     - S + 261, S + 262
     - transport register, then ``cor_out_data`` and ``cor_out_valid``
   * - fitter
     - S + c + 2 to S + c + 7
     - tap select, product, shift, add and saturate, port B register, kernel write
   * - control
     - Y, Y + 1, Y + 2
     - PRELOAD or READ_TAP granted, port B register in the lane, kernel access

The last kernel read is at S + 255 and ``cor_out_valid`` rises at S + 262, seven cycles later, which leaves one cycle of the eight that the bunch lead allows.

The fitter writes tap k seven edges after the sweep reads it, so port A is then reading tap k - 7 and a write never meets a read of its own address. Tap 0 of pass p is written at S(p + 1) + 6 and read again at S(p + 1) + 255, so every pass sees all of the previous pass's updates.

Pass 0 after a core reset clears lookahead slot c and history address c + 1 at edge S(0) + c, one edge after port A has read that address.

A PRELOAD or READ_TAP granted at edge Y reaches the kernel at Y + 2. It waits one cycle if the sweep reads its tap at Y + 2, and a READ_TAP also waits while the fitter has a write due to that kernel at Y + 2. A setting word is executed five edges after the link accepts it, and a PRELOAD reaches its kernel seven edges after acceptance.

The rounding registers (``rounded_i``, ``rounded_q``) hold 19 bits each: the low 16 bits of the shifted sum, the round-up bit, and flags for a value above or below the 16-bit range. The increment is made in the saturation stage, which shortens the rounding stage, the lane's worst path after the multiply.

Constraints
-----------

Each mode has its own SDC: ``blff_func.sdc`` at the functional periods and ``blff_shift.sdc`` at 25 MHz on both clocks. Both source ``blff_common.sdc`` (clocks, uncertainty, derates, drivers and loads, and the bounds on resets and crossings), and sign-off times both. ``blff_io.sdc`` holds the functional port budgets, which ``func`` and the layout flow's ``blff_flow.sdc`` share.

Exceptions
~~~~~~~~~~

Sign-off counts 12 exceptions and 18,258 excepted endpoints against 33,503 timed ones on the 2.0 layout (``runs/signoff.csv``). Both figures add the two modes up. The exceptions are the distinct SDC lines: eight common path exceptions, a false path and two constants of ``func``, and the constant of ``shift``. The endpoints are counted at the slow corner for each path exception in turn, as if it were absent, so an endpoint covered by a bound and by the hold false path on the same paths counts twice. Constants add no endpoints to the figure.

* ``func`` gives 228 of them, 102 distinct endpoints: the resets into their synchronizers, the FIFO crossings and the first scan data pin of each chain.
* ``shift`` gives 18,030, 8,775 distinct. With ``test_mode`` high each reset pin drives the reset of every register of its domain directly. ``scan_en`` is timed against both clocks, so its arrival at the scan enables of each clock's flops also counts as a crossing of the other. Each scan enable keeps its setup and hold checks against its own clock. The table below gives the count of each line.

In ``func`` no register-to-register path inside ``clk_core`` or ``clk_tl`` lies under an exception. The count reads every path that an exception covers, startpoint by startpoint, and holds each one that starts at a register or an input port and ends at a register of either clock to the proof listed for its exception (``scripts/exception_proofs.tcl``). Those from ports are the reset pins into their synchronizers and ``scan_in`` into the scan data pin of each chain's first flop, whose scan enable is reached from the held ``scan_en``. Those between registers are the crossings that sign-off's crossings check holds to their schemes. ``make check-exceptions`` fails on any other covered path, on an exception without a listed reason and on an option that it can't read. ``make check-exceptions-fault`` shows it failing on a false path over the residual inputs and a multicycle path into the east I/O registers.

In ``shift`` the hold false paths on the reset pins leave removal unchecked at every reset pin that the pins reach. They rest on the tester keeping both resets inactive while it shifts and captures, as the integration notes require.

The table is written by ``make exceptions-table`` from the count on the final database.

.. include:: exceptions.rst

Size
----

The plan estimated 29,000 cells before repair and about 3,800 flops. The first synthesis of the full design (run synth-1) gives:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells (plan)
     - Cells (synthesis)
   * - six lanes
     - 20,400
     - 22,800
   * - fitter
     - 3,000
     - 3,242
   * - control, link, lookahead, history, sequencer
     - 3,800
     - about 3,300
   * - pass-through and east I/O
     - 1,700
     - 1,343
   * - total
     - 29,000
     - 29,790 (4,610 flops)

Six lanes come nearest the 32,000 cells of the requirements, so ``LANES`` stays at 6 and no lane serves two cavities.

The requirements estimate about 32,000 cells, and the size rows of the README measure against that estimate. The sign-off size check has a ceiling of its own: the locked limits plan 64,000 cells, twice the estimate, because synthesis settings alone move the count by about half, and the check fails a synthesized netlist above 1.5 times that plan, 96,000 cells. The ceiling is there to catch a netlist gone wrong, not to measure the design against its estimate.

Floorplan
---------

The outline is a rectangle twice as wide as tall, sized for 53% starting utilization from the synthesized cell area with scan flops plus the macro area. The macros take 723,355 um2 (seven two-port macros of 702.83 x 136.97 um and one single-port macro of 416.64 x 118.78 um). The cells of synth-1 take 536,594 um2 with every flop counted as its scan twin, so

.. math::

   A_{core} = \frac{536{,}594 + 723{,}355}{0.53} \approx 2{,}377{,}000\ \mathrm{um^2}, \qquad H = \sqrt{A_{core} / 2}

which the outline script rounds to the site and row grid: a core of 2,180.64 x 1,088.64 um (53.1%) and a die of 2,200.80 x 1,111.32 um, with margins of 10.08 um in x and 11.34 um in y. These figures were fixed in the flow settings (``DIE_AREA`` and ``CORE_AREA`` in ``flow/config.mk``) at RTL freeze, and the floorplan check holds the database to them. The outline script still prints the outline that the netlist of the day would give.

::

            north: tl_in_*, tl_out_*
 +----+---------------------+----------------+---------------------+------+
 |    | K0  R0, pins down   | link FIFOs,    | K3  R0, pins down   |      |
 | pt | lane 0              | control,       | lane 3              | pt   |
 | in | lane 1              | lookahead MX   | lane 4        res ->| out  |
 | st | K1  MX, pins up     | sequencer,     | K4  MX, pins up     |      |
 | 1  | K2  R0, pins down   | fitter, relays | K5  R0, pins down   |      |
 |    | lane 2              |                | lane 5        cor <-|      |
 |    |          south band: history MX, pins up, centred                 |
 +----+--------------------------------------------------------------------+
            south: clocks, resets, scan

* The kernels stand in two columns of three, 703 um wide, each kernel's pin edge facing its lane. K1 and K2 stand back to back, one row height (3.78 um) apart (Revision 3.3).
* A lane strip is 177.73 um high, and from Revision 3.3 the strip under the bottom kernels 168.32 um. It holds about 124,900 um2 of rows for about 58,900 um2 of lane cells with scan, which is 47% and leaves room for repair and the clock tree, so the lanes stay in their strips.
* Halos are 10.08 um at the kernels' blind edges and 7.56 um (two rows) at their pin edges. The spine is 654.02 um wide, and the history reaches 24 um under each column.
* The spine between the columns holds the link side, the control, the lookahead, the sequencer, the fitter and the relays. The history lies in the south band under the spine.
* At the height of the middle kernels the columns block Metal2 to Metal4 across their whole width, so the spine is the only way for vertical wires between the upper and lower halves. The lookahead therefore stands level with the upper lane channels, not in the middle of the spine, and a 100 um strip of the spine beside each middle and bottom kernel pair is held to 40% cell density in global placement and released before legalization, which would otherwise empty it (runs groute-1 and groute-2).
* The residual pins sit in the rows of the upper east lane channel and the correction pins in the lower east lane strip, where their wires reach the east I/O registers without crossing the kernels or the fitter's write buses (run groute-1).
* Pass-through bit i enters on the west edge and leaves on the east edge at the same height. Stage 1 is a column of flops by the west pins and stage 2 a column by the east pins, in bit order. Over a macro a pass-through wire can only use Metal5, so the Metal5 grid stripes over the macros leave tracks for it.
* Each lane's operand, product, accumulator and rounding registers have scripted bit-sliced sites in bit order, the operand registers under the kernel's ``A_DOUT`` pins. The sites are placed after the scan swap and fixed, and a script measures each register's distance from its site (at most 5 um at sign-off).
* Spare cells for metal-only fixes stand in 52 groups on a regular grid through the edge columns, the lane strips and the spine. Its 12 columns run from the middle of the west edge column to the middle of the east one, 194.58 um apart, and its rows are 175.75 um apart (176.29 um from Revision 3.3, whose bottom kernels stand lower), so that each lower lane strip has a row through its middle and each upper lane channel two rows, a quarter of its height in from either side. A grid point in a macro or its halo gets no group, and neither does one in the passages beside the lookahead, from the floor of the upper lane channels up to the lookahead's top, where the spine's wires turn into the channels (run groute-4). Each group holds a scan flop, a mux, a buffer, an inverter, a two-input NAND and NOR, and an AND-OR or an OR-AND cell in a checkerboard, with three tie cells that hold every input low. That is 364 spare cells, about 1% of the routed cell count. The groups are placed and fixed after the slice sites and before the power grid, so that global placement works around them.

Power grid
----------

* Metal1 rails in the rows.
* Metal5 stripes over the macros, crossing their Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``).
* TopMetal1 stripes over the whole core, 4 um wide at a 50.4 um pitch, which are also the block's supply pins.
* Via stacks from each rail to each strap of its net that it crosses, two cuts wide. Stacks as wide as the strap closed 9 of the 15 upright tracks on Metal2 and Metal4 under every strap, and global route overflowed there (run groute-3).
* No stacks within 60 um of the kernels' inner corners and of the lookahead's corners, where the spine's wires turn into the lane channels. A stack closes tracks across its whole gcell, and these columns overflowed at global route. The rails there are fed from the straps beyond (run groute-4).
* Nothing on TopMetal2, which belongs to the chip.

The static drop limit is 2% of the supply on each rail, for this block alone.

Scan
----

Full scan with ``sg13g2_sdfrbpq_1``. Flops are swapped after the floorplan and stitched by location after a first global placement into eight chains. Chain 0 holds the ``clk_tl`` flops and chains 1 to 7 the ``clk_core`` flops, so no chain mixes clocks. No chain ends on a synchronizer's first stage. Each ``scan_out`` is gated by ``test_mode``, so it is a constant in functional mode. ``test_mode`` bypasses the reset synchronizers and opens every clock gate. The 52 spare flops are on no chain, and all their inputs, the clock included, are tied low.

Revision 1.1
------------

This section records the metal-only change as it was built at commit 6538206. The sources have since taken 1.1's function in, and release 2.0 is a new layout of it (Revision 2.0 below).

Revision 1.1 adds status bit 3 (a correction was saturated, ``doc/interface.rst``) to the signed-off 1.0 layout as a metal-only change. Every base layer of 1.0 stays as it is: the logic is built from the spare cells of ``doc/spare_cells.rst`` and new wires, and no cell is added, removed, moved or resized. The frozen 1.0 sources stay untouched, and the RTL change is the patch ``eco/rtl.patch``.

The logic follows the patched RTL. Each lane's rounding stage already holds the two range flags of each half, bit 18 (above 32767) and bit 17 (below -32768), computed from the shifted sum before rounding. These registers keep their last values while a cavity's correction is off, so the lane's saturation-stage enable qualifies them, and the flags then match exactly the corrections that leave on ``cor_out_data``. For lane c::

   saturated[c] = saturate_enable[c] and (rounded_i[18] or rounded_i[17] or rounded_q[18] or rounded_q[17])
   status[3] next = (status[3] and not status_read) or saturated[0] or ... or saturated[5]

The flag is set at the edge where the saturation stage loads, S(p) + 260, two edges before ``cor_out_valid[c]``.

Taps
~~~~

The ECO script (``flow/eco_status_flag.tcl``) finds each tap by query on the 1.0 database.

.. list-table::
   :header-rows: 1

   * - Where
     - Net tapped
     - Use
   * - each lane
     - Q of ``rounded_i[18]``, ``rounded_i[17]``, ``rounded_q[18]``, ``rounded_q[17]``
     - range flags of I and Q
   * - each lane
     - Q of ``saturate_enable``
     - qualifies the flags
   * - control
     - pin A2 of the AND-OR gate before ``status[0]``'s D, the decoder's "no status read" (``_02982_``)
     - holds and clears bit 3, selects the read-back
   * - control
     - D of ``response_data[3]`` as synthesized (``_01902_``)
     - read-back of every other register
   * - control
     - Q of ``status[0]``, and its reset and scan enable branches
     - scan input, core reset and scan enable of the flag flop
   * - clock
     - ``clknet_leaf_86_clk_core``, the ungated leaf of ``status[0]`` to ``status[2]``
     - clock of the flag flop

Response bit 3 takes the flag while the status is read and its old value otherwise. A READ_REG completes in the cycle in which it is decoded, so when the status is read the response register loads the register value, whose bit 3 was zero in 1.0.

Spare groups
~~~~~~~~~~~~

Each gate comes from the nearest spare group that still has the cell free. A two-input NOR stands beside each half's range flags, and a NAND and a mux stand in the group of the half nearer to the lane's enable register. The mux gives the AND with the enable, its other data input staying on its tie cell. The three lanes of each side meet in a spine group midway to the control (NOR of two, then a mux as AND-NOT), and the flag flop, its AND-OR-invert with the inverter, the NAND of the two sides and the read-back mux take the group nearest the status flops. The script's choice on the 1.0 layout:

.. list-table::
   :header-rows: 1

   * - Logic
     - Groups
   * - lanes 0, 1, 2 (I half, NAND, mux)
     - ``lane_0_1_36``, ``lane_0_1_26``, ``lane_2_02`` (x = 410 um, beside the rounding registers)
   * - lanes 0, 1, 2 (Q half)
     - ``west_column_34``, ``west_column_24``, ``west_column_00``
   * - lanes 3, 4, 5 (I half)
     - ``lane_3_4_43``, ``lane_3_4_31``, ``lane_5_09``
   * - lanes 3, 4, 5 (Q half)
     - ``spine_41``, ``lane_3_4_30``, ``spine_07`` (lane 3's NAND and mux in ``spine_41``, lanes 4 and 5's in their I-half groups)
   * - west and east sides
     - ``spine_19``, ``spine_22``
   * - flag flop, status logic, read-back
     - ``spine_28``, 80 um from the status flops

This uses 33 of the 364 spare cells in 15 of the 52 groups. The tie cells that the used inputs leave stay in place.

Clock
~~~~~

The flag flop takes ``clknet_leaf_86_clk_core``, as the other status flops do. A gated leaf would miss the clear (a READ_REG with no clock edge after it) or a set while its gate is shut. Liberty allows eight loads on a clock buffer, and that leaf has eight, so response bit 2, a register of that leaf with margin both ways (setup 1.20 ns in and 5.25 ns out at the slow corner, hold 0.33 ns in and 0.32 ns out at the fast corner), moves to the nearest ungated leaf of registers with a free place, ``clknet_leaf_101_clk_core``. Its registers are clocked 10 ps later than those of leaf 86 at the slow corner (5.588 against 5.578 ns).

Timing estimate
~~~~~~~~~~~~~~~

The longest new path runs from lane 5's Q-half flags (x = 1,440 um, y = 210 um) through its NOR, 400 um to the NAND and mux, 750 um to the east side group and 570 um to the flag flop, about 1.7 mm of wire and seven gates. At the slow corner a one-drive cell spends about 0.5 ns on each of the three long wires and 0.15 ns on each other gate, so the path arrives about 3.5 ns after its clock edge and leaves about 3 ns of setup slack. At the fast corner the same path is over 1 ns long, so hold is not at risk. The shortest new paths are the scan hop from ``status[0]`` to the flag flop and on to its successor, on the same or a neighbouring leaf about 80 um apart, whose hold at the fast corner should match the existing scan hops (+0.08 ns and more). The read-back mux adds one gate, about 0.3 ns at the slow corner, to a path into ``response_data[3]`` with 1.35 ns of slack. ``runs/eco-1.rst`` gives the routed figures.

Scan
~~~~

The flag flop joins chain 3 right after ``status[0]`` (flop 396 of 613), by rewiring: its scan input takes ``status[0]``'s output, and the successor's scan input takes the flag. Chain 3 grows to 614 flops, and the chain table and the shift simulation of revision 1.1 follow.

Rerouted nets
~~~~~~~~~~~~~

The change connects pins on 95 nets: 33 new nets (four in each lane, two on each side and five at the control), 37 existing nets that gain or lose a load (30 lane taps, three control nets, the reset and scan enable branches, and two clock leaves), and the 25 tie nets whose loads the used inputs leave. The router may also push a few neighbours of the new wires, so the revision's goal allows at most 100 rerouted nets.

Revision 2.0
------------

Release 2.0 is a new layout of 1.1's function, from its RTL, with the same outline and the same pins, so that the chip takes it in place of 1.1 (``make check-pins-kept`` holds every pin shape to 1.1's abstract). It recovers power and closes the layout debts of 1.1.

Core reset distribution
~~~~~~~~~~~~~~~~~~~~~~~

In 1.1 the core reset's tree was built as a balanced tree but then handed to repair, which strung it into chains up to 17 buffers deep. Its clears reached lane 4's kernel registers 4.57 ns after the synchronizer, and lane 4's ``B_WEN`` met its window only through the ``B_MEN`` condition (runs reset-1 and reset-2). In 2.0 the tree is designed:

* it starts at the test mux behind ``u_core_reset.stage3`` and is built after the first global placement, from the places of its 3,993 clears, in groups of at most eight by median cuts;
* the leaf buffers are ``sg13g2_buf_4``, the next level ``sg13g2_buf_8`` and every higher level ``sg13g2_buf_16``, four levels in all;
* the registers that drive a macro pin get leaves of their own, so that a leaf next to a kernel's port pins does not wait on registers elsewhere;
* the tree is kept as built through every repair (``flow/fanout_trees.tcl``).

The window at the macros is fixed by the clocks: at the slow corner the synchronizer's output switches about 2.3 ns after the edge, the kernels are clocked 1.0 ns ahead of the registers, and a clear must reach the macro pin about 6.0 ns after the edge, which leaves the tree, the clear and the register's output about 3.7 ns. A balanced four-level tree of these buffers takes about 1.5 ns.

The output word ``tl_out_data`` loses its reset. Cleared together with ``tl_out_valid`` by the flush, the word could change under a host edge that still sees ``tl_out_valid`` high (run reset-2). Without the reset it keeps its last word through a reset, which the interface leaves free, since the word is defined only while ``tl_out_valid`` is high.

Every macro pin must meet its setup and hold windows without the enable condition, in both modes at the slow and fast corners (``make check-reset-paths``). ``make reset-classes`` classes every endpoint that the clear arcs make miss at ``func`` slow, as in run reset-2, and fails on an endpoint that no rule of the specification covers unless it is listed with its fix.

Global routing
~~~~~~~~~~~~~~

1.1 left 18 tracks of overflow, all in gcell columns under the TopMetal1 straps or at macro corners. Each rail-to-strap stack closes about five horizontal tracks of its gcell. In 2.0 the stacks stand in a checkerboard: each rail is fed at every other strap of its net and each strap feeds every other rail of its net, except in the edge columns, whose short strap pieces keep every stack. A Metal1 rail piece of 50.4 um carries about 8 uA at the block's power, so the longer pieces add about 0.1 mV of drop, against the 24 mV that the 2% limit allows. Run signoff-7 measured 3.52 mV in all, and run signoff-9 3.72 mV on the final 2.0 layout, against 2.47 mV for 1.1 at a lower power figure. The mouths of the two upper lane channels, 60 um by 30 um beside the kernels' inner corners, are held to 40% cell density in global placement, like the spine strips beside them. Where the correction outputs of cavities 0 to 2 cross lane 5's strip east of the spine, only one stack in four is kept, since that band carried most of 1.1's overflow.

The layout of runs groute-5 to groute-7 ended global route 3 tracks over, at the inner top corner of lane 4's kernel. About 90 of the function's wires run up each column's inner edge between the spine's units and the lanes, and synthesis builds the lane selects of the fitter and the control from gates that pair lanes 4 and 5, so lane 5's buses wrap that corner into lane 4's channel. Routed again with every layer's adjustment raised by 0.05, that layout overflowed on only 9 edges, all at the middle kernels' inner top corners, the lookahead's lower east corner and lane 5's strip (run groute-7): the die had room, but the placement filled a few gcells at the corners to their last track. Holding the lane-pair gates in the middle of the spine, moving the macro edges onto the router's gcell lines, and building the lane selects from kept pairs of neighbouring lanes each moved the overflow to other corners, so none was kept.

The placer's routability mode swells cells in gcells whose estimated routes pass a share of the adjusted capacity, and 2.0 sets that share to 0.9 in place of 1.0 (``GLOBAL_PLACEMENT_ARGS`` in ``flow/config.mk``), so that placement leaves a tenth of each gcell's room free where it can. The 2.0 layout then ends global route with no overflow, and detailed routing with no violation (runs groute-8 and signoff-9). The margin is thin: a fresh route of the same placement without timing leaves one edge over at lane 4's corner, 16 edges overflow with the adjustments raised by 0.05, and over eight seeds of the placer the setting gave 0 to 17 tracks against 1 to 13 at the default, so it is the flow's own draw, not the setting, that ends at zero (run groute-8). A later change of netlist or floorplan may bring a track or two back; the overflow is then to be judged over several draws, as groute-8 does.

Repair at global route still judges both corners with the platform's nominal wire values. With per-corner values the layout tool changes its estimate model, and run route-2 found the slow corner's setup estimate 0.47 ns below the extracted figure, so repair would work against figures further from sign-off's. The setup and hold margins of the repair after the clock tree cover the difference instead.

Pass-through repeaters
~~~~~~~~~~~~~~~~~~~~~~

Each pass-through bit gets two ``sg13g2_inv_2`` repeaters in its own row, at the spine's west and east edges, one halo from the kernel columns, so that no piece of the 2,180 um path is longer than about 780 um. In the south band, where the history's halo covers the spine's edge, the repeater moves out to the nearest row. The repeaters are fixed, kept from repair, and held to their sites by the slice check.

Antenna margin
~~~~~~~~~~~~~~

The chip's wires add to the block's own antenna ratio on each input. After detailed routing every net is repaired to 10% below the rules and routed again, twice, and every input's ratio in the abstract must then stay 10% below its limit (``make check-input-antenna``).

Power
~~~~~

The power target of 2.0 is judged over the workload's measured passes, not over the whole workload run. The run begins with reset, kernel preloads and four warm-up passes and ends with a few passes after the window, about 21% of its time in all, and a gate that acts only then would lower a whole-run figure without saving anything in service. The window is set in the ``[power]`` table of ``signoff/blff.toml``:

* ``from_ns`` = 93,270.033 ns. The bench opens its throughput window one offset after the fourth warm-up pass, and the next pass start (the edge at which the kernels read tap 255, ``doc/interface.rst``) follows it. In the seed 1 run of 1.1 that edge is at 93,270.033 ns, the start of pass 50. The bench's clock period is 7.272 ns, since its half periods fall on the 1 ps grid, so a pass takes 1,861.632 ns.
* ``to_ns`` = 463,745.709 ns, where the bench closes the window in the same run, at offset 1 of pass 249. The window holds 199.004 passes. The bench prints no figure for this time (its only figure in the workload is ``cavity_ksps``, a rate), so the table gives it as a number.

The window holds exactly the passes in which every cavity corrects and refits. The times come from the run that sign-off takes its activity from (Verilator); the project's simulator draws the bench's random stream differently, so its seed 1 is another case. The function, the bench and its seed are those of 1.1, so the same times hold for 2.0, and ``make power-window`` shows it. Run power-1 gives the baseline on the rebuilt 1.1 layout: 72.2 mW in the window and 61.49 mW over the whole run. The goal is 90% of the windowed figure, rounded down to 0.1 mW, so 64.9 mW or less; the whole-run figure must not rise above 61.49 mW.

Half of the window's power is in the macros and in the pass-through, which we can't reduce without changing the function: every pass reads all 256 taps of every kernel once, and every pass-through bit moves a new random word at every edge in the workload and must cross the block in exactly two cycles. The sign-off power check counts no glitches, so glitch power in the lane multipliers saves nothing in the figure.

The history holds the charges of the last 256 passes, and the workload's charges enter it only from the warm-up passes on. In the window the number of words that hold a charge grows by one a pass, to about 200 of the 256, and 60.9% of the history words read in the window are zero (power-1), although the calibration table itself has no zero. The lanes' multipliers and the fitter therefore work at less than their service activity in the window, and the baseline of 72.2 mW is below what a running block draws. A gate on a zero charge, skipping a kernel write whose word is unchanged, or holding a fitter product that stays zero would lower the figure mainly through this start-up state, which a running block does not have. We take none of them.

We choose these changes, in this order, each as an attempt with its own record:

.. list-table::
   :header-rows: 1

   * - Change
     - Where
     - Expected saving in the window
   * - Clock gates on register buses that hold their value through a mux (table below)
     - RTL
     - about 2.3 mW of the 2.98 mW that power-1 bounds for all 87 such buses
   * - Power recovery after the clock tree's repair: cells on paths with more than the setup margin are sized down
     - layout
     - at most 0.11 mW, power-1's bound for the cells above the smallest drive, with their input pins
   * - A clock tree built to a slew of 170 ps at the slow corner (about 115 ps at the typical one, against the 150 ps that sign-off allows) instead of the libraries' aim, which gave 67 ps at the typical corner
     - layout
     - up to 3.7 mW, the internal power of the tree's cells, of which fewer and smaller cells can save perhaps half

The gates of the first change, each a ``blff_clock_gate``:

.. list-table::
   :header-rows: 1

   * - Registers
     - Bits
     - Gate enable
   * - Lane c: ``port_b_address``, ``port_b_data``, ``port_b_mask_i``, ``port_b_mask_q`` (six lanes)
     - 42 each
     - a request for cavity c on the lane's inputs: the control's kernel request (``kernel_valid`` and ``kernel_cavity`` = c) or the fitter's write-back (``update_valid`` and ``update_cavity`` = c)
   * - Control: ``command``
     - 32
     - ``word_pop``
   * - Control: ``kernel_write``, ``kernel_cavity``, ``kernel_tap``, ``kernel_q``, ``kernel_value``
     - 29
     - a word was taken into ``command`` at the previous edge
   * - Control: ``response_data``
     - 32
     - ``command_done``
   * - Fitter: ``multiply_residual``
     - 32
     - ``product_strobe``
   * - Sequencer: ``first_pass``, ``running``, ``pass_base``, ``refit_cavity``, ``interval``, ``hold``
     - 29
     - ``start_strobe``
   * - History: ``write_address``, ``write_charge``, ``write_delayed``
     - 28
     - ``first_pass``, or cycle 0
   * - History: ``delayed_charge``
     - 10
     - the capture cycle of the pass's lead
   * - Control: ``charge``
     - 10
     - ``product_strobe``

The valid and enable registers beside them (``port_b_enable``, ``port_b_write``, ``command_valid``, ``kernel_valid``, ``response_push``) stay on the free clock, since they must fall when no request comes. The kernel request registers load the fields of ``command`` at every edge today, so their value changes only at the edge after ``command`` loads, and that is when their gate opens. Their reset values are the fields of ``command``'s reset value, which is zero, so after a core reset they also hold what 1.1 holds.

In ``test_mode`` the new gates are open, as every gate of 1.1 is, so scan shift is unchanged. As for the 94 gates of 1.1, a gate's enable is then not seen in capture, so a stuck-at fault on it can't be caught by a capture pattern. The block's test patterns are the chip's, and no capture is simulated here.

Each gate enables on exactly the condition that selects the new value in the mux, so every register takes the same value at the same edge as in 1.1, and the ports and registers of ``doc/interface.rst`` do not change, the reset of ``tl_out_data`` aside (above). The goal can't be reached by these changes. Even at their bounds from power-1 they give about 2.3 + 0.1 + 3.7 = 6.1 mW of the 7.3 mW that the goal asks, and we expect 2.5 to 4 mW. The tree estimate leaves out the flops' clock pins, whose 12.8 mW rise with the clock slew. Recovery is bounded by the 0.11 mW of cells above the smallest drive and their input pins, and it may spend only the slack above the flow's setup margin of 0.4 ns (``flow/config_cts.mk``), which covers the difference between the estimate after the tree and sign-off's extraction. After the three attempts the best figure and its cause stand in ``signoff/pending`` and in the README.

The outcome is in runs power-2 to power-4: the gates saved 3.0 mW, power recovery nothing (it was taken back), and the slower tree 0.9 mW, so the 2.0 layout drew 68.47 mW in the window and 57.78 mW over the whole run (run signoff-7). The placement that ended global route without overflow (Global routing, above) gave a clock tree of 69 more cells, and the final 2.0 layout draws 69.12 mW in the window and 58.42 mW over the whole run (run signoff-9). The goal is missed by 4.2 mW and stands in ``signoff/pending``.

The new tree changes the clock latency at every register and macro. Each attempt's record gives the macros' clock offset x and the worst clock slew at the typical corner from the flow's clock report, and sign-off judges the hold at the macro pins, the port budgets and the 150 ps clock slew on the routed layout.


Revision 2.1
------------

Revision 2.1 adds a 150 MHz speed grade of the 2.0 layout for a second machine whose core clock runs at 6.6667 ns. The chip takes it in 2.0's place, so the outline, pins, floorplan, slice sites, reset tree and spare groups stay, and every other requirement is unchanged. ``signoff/blff_150.toml`` judges the layout with the grade's locked limits, and ``signoff/blff.toml`` keeps judging it at 137.5 MHz.

Margin
~~~~~~

The period falls by 7.2727 - 6.6667 = 0.606 ns. The setup uncertainty is a fixed 0.22 ns, the derates act on delays, and the port budgets are given in ns, so every setup check inside ``clk_core`` and every port check loses exactly 0.606 ns. Hold does not depend on the period. The crossings and the reset pins are bounded by one ``clk_core`` period and lose the same 0.606 ns. On the 2.0 layout (run signoff-9) the worst setup slack of +0.629 ns becomes +0.023 ns. One endpoint lies within 50 ps of zero at 150 MHz, lane 5's rounding register, and 55 within 300 ps, in the lanes' rounding, multipliers and accumulators, the fitter's multiplier and the control's response word (``make GRADE=blff_150 setup-margin``, run grade-1).

The throughput rises with the clock to 586 kS/s per cavity, since the pass stays 256 cycles long. The workload's power window moves with the period and is derived as in Power above, from the seed 1 run at 6.6667 ns (``make GRADE=blff_150 power-window``): ``from_ns`` = 92,337.096 ns, the start of pass 54, and ``to_ns`` = 431,939.799 ns. The whole run's limit of 61.49 mW belongs to the 137.5 MHz grade. The same work done 9.09% faster draws more (62.63 mW on the 2.0 layout, run grade-1), so the grade's power is recorded but not bounded.

Each grade sets its period in one file (``constraints/blff_period.sdc``, ``constraints/blff_150_period.sdc``), read before the functional constraints. All other constraints are shared.

Core reset at the correction outputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 150 MHz the 2.0 layout fails one check. With the clear arcs timed, ``cor_out_valid[2]`` is still high 0.261 ns into the chip's sampling window at edge F + 3, where the interface requires it low (Core reset), so ``make GRADE=blff_150 reset-classes`` finds it in no class. At 137.5 MHz the same path meets with 0.345 ns. The path at ``func`` slow:

.. list-table::
   :header-rows: 1

   * - Stage
     - Delay (ns)
   * - clock to ``u_core_reset.stage3``, 0.30 ns later than the register that the port budget counts from
     - 2.577
   * - synchronizer, test mux and four tree levels
     - 1.735
   * - clear to Q of ``u_east_io.cor_out_valid[2]``
     - 0.421
   * - ``sg13g2_buf_1`` port driver and 800 um of wire (0.199 pF, 1.27 ns transition at the port)
     - 0.995
   * - required at the port, with the 3.3 ns output budget
     - 5.467 against an arrival of 5.728

Every valid output shares this window. From the synchronizer's clock pin to the port there are 2.89 ns at 150 MHz, and the tree and the clear take 1.8 to 2.5 ns of it, so the port driver and its wire have 0.5 to 1.1 ns. The six ``cor_out_valid`` registers sit with the other east I/O registers of their cavity, and those of cavities 0 to 2 stand beside the spine, next to the lanes that feed them, 820 to 1,030 um from their pins. The placer put their port drivers, a ``buf_1`` or ``buf_2``, beside the registers, so each drives its whole wire across lane 5's strip. The functional paths from these registers meet the budget with 1.3 ns to spare at 150 MHz, so repair had no reason to touch them. The drivers of cavities 3 to 5 and of ``pt_out_valid`` stand within 210 um of their pins, and their clears meet with 0.20 to 0.57 ns.

The tree is as designed. The cause is the drivers of the three long wires.

Attempts
~~~~~~~~

1. The first plan built a new layout at 150 MHz (``constraints/blff_flow.sdc`` reading the grade's period) with a 0.5 ns transition bound on every output and repair aiming a fifth inside it. Its own draw ended global route with 6 tracks over, at lane 4's inner top corner and in lane 5's strip, and over eight seeds of the placer it gave 1 to 6 tracks, zero in none (run eco-2). Its review also found that the flow's estimate puts these port transitions 1.4 to 2 times below the extracted ones, so a bound met in the flow could still fail at sign-off, and that the data outputs need no bound, since their clears are judged through their valid.
2. The layout built at 150 MHz with nothing else changed ended its own draw 2 tracks over (run eco-2). A layout needs zero at the flow's draw, so neither build was taken on past global route.
3. The layout that we keep is 2.0's through detailed routing and fill, with one ECO stage after them (``flow/eco_port_drivers.tcl``). Every valid output whose port driver stands more than 300 um from its pin gets an ``sg13g2_buf_8`` in its driver's place. At the slow corner a ``buf_1`` takes about 5 ns/pF and the wire about 0.25 fF/um, so the 0.5 ns that the narrowest valid output leaves for its driver and wire hold about 400 um. The drivers of ``cor_out_valid[0]`` to ``[2]`` stand 820 to 1,030 um from their pins and the others within 210 um. The filler is taken out, the larger cells are legalized where they stand, the filler is put back, and global and detailed route lay the touched nets again. The stage fails if any other cell moves, if global route overflows, or if the router leaves a violation or an antenna. A ``buf_8`` on the present wire gives the clear of ``cor_out_valid[2]`` about +0.4 ns at 150 MHz with sign-off's parasitics. The choice does not rest on the flow's estimate.

The ECO changes nothing before detailed routing, so the placement, the clock and reset trees, the global route without overflow at the flow's draw and the spread over eight draws are those of 2.0. The layout that it gives is release 2.1, for both grades.

This departs from building the layout at the faster grade's period. Its constraints keep 137.5 MHz, because both builds at 150 MHz missed zero overflow at the flow's draw. The cost is that placement and repair never aim at 150 MHz: the grade's setup margin is the 23 ps that 2.0 happens to leave at the slow corner, and a later change of this layout must keep the slack that ``make GRADE=blff_150 setup-margin`` lists for each class. Both configurations judge the result. The RTL stays, so the correction still leaves at edge S(p) + 262 with no stage added on its path, and each lane's accumulate loop stays in one cycle. The outline, pins, macros, slice sites, reset tree, scan chains and spare groups are those of 2.0, instance for instance.

The ECO is judged by:

* ``make reset-classes`` at both grades with an empty list of others, and ``make check-reset-paths`` at both grades;
* the clear of every valid output positive at 150 MHz, before and after (``make GRADE=blff_150 valid-clears``);
* setup and hold of both modes in both grades at sign-off, with the setup-margin classes before and after;
* cells, area, power in the window and over the whole run in both grades, and the whole run at 137.5 MHz at or below 61.49 mW;
* ``signoff/blff_150.toml`` ending SIGNOFF PASS and ``signoff/blff.toml`` SIGNOFF OPEN on the power goal alone, in a clean ``make signoff`` (run signoff-10).

If the ECO misses, the next attempt moves the six ``cor_out_valid`` registers to the east edge beside their pins by the slice script, which puts the long wire on the full-cycle path into them.

The ECO met every point above (runs eco-2 and signoff-10). The clear of every valid output meets at 150 MHz with +0.189 ns at worst, ``signoff/blff_150.toml`` ends SIGNOFF PASS with its release run, and ``signoff/blff.toml`` ends SIGNOFF OPEN on the power goal alone at 69.12 mW, 0.001 mW above 2.0.

Revision 3.0
------------

Release 3.0 is one new layout of the frozen RTL, built for 150 MHz, that serves both grades. Release 2.1 signs off at 150 MHz on a layout built for 137.5 MHz, with 23 ps of setup margin, a global route that ends without overflow only at the flow's own draw of the placer (1 to 17 tracks at the other seven), and correction outputs whose registers stand 800 to 1,030 um from their pins with transitions up to 1.27 ns (run signoff-10). The chip takes 3.0 in the same place: outline, die, pin order and all 995 pin shapes stay those of 1.1 (``make check-pins-kept``). The locked limits of both grades, the bench and the model stay as they are. 3.0 replaces 2.1 at a grade only if that grade's verdict is no worse than 2.1's.

The work goes in this order, since each step changes the demand that the next one measures: the wire estimate, then the period and the outputs, then the floorplan at the passages that the build of the first two steps overflows.

Wire estimate
~~~~~~~~~~~~~

Placement, repair and global route price wires with per-layer values (``set_layer_rc``) and, before global route, one value for signal wires and one for clock wires (``set_wire_rc``). From this revision on these come from ``flow/wire_rc.tcl``, fitted to sign-off's own extraction of release 2.1, and not from the platform's ``setRC.tcl``. The platform's values were fitted on other designs with the cuts lumped into the wires. On 2.1 they give 0.78 times the extracted capacitance on nets over 300 um, mostly because Metal5, which carries 39% of our signal wire, is given 0.086 fF/um where the extraction has 0.146 fF/um. Their cuts have 2 ohms where the technology LEF and sign-off have 20.

We derive the set as follows (``make wire-rc``, ``scripts/fit_wire_rc.py``):

* For every signal net of the final DEF we sum the routed length on each of Metal1 to Metal5 and count the cuts on Via1 to Via4. Sign-off's typical SPEF gives each net's total capacitance and the sum of its resistors.
* The capacitance is fitted to the lengths, and the resistance to the lengths and the cuts, by least squares weighted by 1/length. Each micron then counts alike, and the set keeps the extracted total.
* The fit is made on the typical extraction. The set has no corners, so the slow corner sees 1/1.12 of sign-off's wire capacitance and the fast corner 1/0.88 of it. A set taken from the slow corner would make hold repair at the fast corner see 1.27 times sign-off's capacitance, and per-corner values make the router's global-route estimate change its model (run route-2).
* Metal1 carries no routed wire in this block, so it keeps the platform's resistance and its placeholder capacitance of 1e-10 pF/um.
* ``set_wire_rc -signal`` is the mean of the layer values weighted by the routed length of the signal nets on each layer. The clock nets have 0.8 times the signal nets' capacitance per micron, so ``-clock`` is weighted in the same way from a fit of the 1,188 clock nets alone.

The values fitted on 38,013 signal nets (3.02 m of wire) are:

.. list-table::
   :header-rows: 1

   * - Layer
     - R (kOhm/um)
     - C (pF/um)
     - Share of signal wire
   * - Metal2
     - 4.44e-4
     - 1.41e-4
     - 0.13
   * - Metal3
     - 4.43e-4
     - 1.74e-4
     - 0.30
   * - Metal4
     - 4.34e-4
     - 1.70e-4
     - 0.17
   * - Metal5
     - 4.40e-4
     - 1.46e-4
     - 0.39
   * - ``set_wire_rc -signal``
     - 4.40e-4
     - 1.58e-4
     - 
   * - ``set_wire_rc -clock``
     - 4.36e-4
     - 1.26e-4
     - 

Each cut fits to 20.0 to 20.1 ohms, the LEF's value. The resistance of 80% of the nets fits within 0.4%. The capacitance has an rms error of 21% per net from the neighbours of each wire, and its total in each length bin lies within 0.93 to 1.02 of the extraction.

The set is judged as in run route-2: the global-route estimate of the 2.1 database must move toward the extracted figure (``make estimate-check``). At the slow corner it reads +0.606 ns where the platform's values read +0.763 ns and sign-off's extraction +0.629 ns. At 150 MHz the figures are +0.000, +0.157 and +0.023 ns. The estimate therefore turns from 134 ps optimistic to 23 ps pessimistic. It still reads the long correction outputs' transitions 13 to 31% below the extracted ones, from the missing slow-corner scale and from global routes shorter than the routed wires.

The placement estimate moves the other way, from +0.636 to +0.780 ns against +0.629 ns, because it prices the shorter Steiner length and no cuts beyond one per pin. The repair after the clock tree works on that estimate, so a layout built with the set must be judged at the clock tree as well as at global route (run estimate-1).

The flow reads the set through ``LAYER_PARASITICS_FILE`` in every stage that loads the design. Detailed placement sources the platform's file by name, so the check after it reads the set again. A change of ``flow/wire_rc.tcl`` reruns the whole layout. The set is fitted again (``make wire-rc``) when the layer usage of a new layout departs from 2.1's.

Period and output transition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The layout's own constraints (``constraints/blff_flow.sdc``) read the 150 MHz grade's period file, so synthesis, placement, repair and the clock tree aim at 6.6667 ns, and both configurations judge the one result. At 137.5 MHz every ``clk_core`` setup check, port budget and period-bounded path has 0.606 ns more. The shared constraints (``constraints/blff_common.sdc``) put a maximum transition of 0.5 ns on every output, so that repair and sign-off's electrical check judge it at every corner and in both modes, ``scan_out`` and ``tl_in_ready`` included.

Registers and buffers at the output pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each functional output (``cor_out_*``, ``pt_out_*``, ``tl_out_*``, 488 ports) must leave from a register within 100 um of its pin, measured in a straight line between the pin's and the register's centres (``make check-output-registers``, which traces each port back through buffers). Sign-off also wants a buffer at every port. ``flow/output_sites.tcl`` gives each of the 488 outputs a ``sg13g2_buf_1`` and fixes register and buffer side by side before global placement, the buffer on the pin's side, so that each output wire runs once from the register to the pin. The port nets are kept from the placer's own port buffering and from repair, and ``buffer_ports`` buffers the inputs and the nine other outputs. No stage is added: the correction still leaves at edge S(p) + 262.

* The 257 pass-through registers keep their slice sites, one to a row at the east edge, so each of their buffers stands on the register's west side.
* The 198 correction pins lie on the east edge between y = 159.2 and 331.8 um, right under lane 5's kernel, whose halo started at 320.4 um (316.6 um from Revision 3.3). A register and buffer pair is 18.72 um wide, so four pairs fit in a row beside the pass-through register within 100 um of the pin; the fourth register's centre stands 94.9 um from the edge pins. The pairs fill the full rows under the kernel. Each pin, from the top down, takes the highest free site within a distance that grows from 80 um until every register has one. With the sites of this floorplan (lane 5's last slice registers take part of some rows) that distance is 95 um, which is also the least that any assignment reaches when the rows are empty (a bipartite matching of pins and sites, searched over the distance).
* The rows beside the kernel are left to the edge column's vertical wires. Pairs placed there as well brought the distance to 92 um and overflowed the edge column by 21 to 23 tracks in two draws.
* The 33 link registers and their buffers stand in the top rows under their pins on the north edge.

A register beside its pin reaches the port in its clock-to-output time, 0.12 to 0.17 ns at the fast corner, where the port's hold budget with the flow's 0.1 ns margin asks for 0.15 ns. Without a lag, hold repair put a delay cell on all 488 outputs and the strip had no room for them: they stood far away, and the first build gave 16 to 505 tracks of overflow over eight draws (run groute-9). The output registers are therefore clocked 0.2 ns after the others (``BLFF_OUTPUT_CLOCK_LAG``, which the tree builder takes as skew, as it does the SRAM offset), and sign-off lists them under ``[[timing.offset]]``. The lag takes 0.2 ns of the 3.15 ns that the 3.3 ns output budget leaves each port at 150 MHz, it gives the full-cycle paths into these registers 0.2 ns more, and it takes 0.2 ns of hold from the paths into them, which repair closes on their data and scan inputs. The chip sees each functional output 0.2 ns later than its other registers would give, and the hand-off views and insertion tables carry that.

2.1's ECO of the valid outputs' drivers finds no driver far from its pin on this layout, so it leaves the flow. Release 2.1 is rebuilt from its own commit.

Passages of the built-for-150 MHz layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the estimate, the period and the outputs in, the layout was built to global route over eight draws of the placer (``tools/placement_draws.sh``, run groute-9). ``scripts/passage_demand.py`` (``make passages``) derives from each draw's route guides, per layer, the demand and capacity of every edge that overflows. It counts as the router does: blocked tracks come off first and the layer adjustment after them, a macro closes an edge only where it crosses the line between the edge's gcells, and a clock net with the wider rule takes three tracks. It agrees with the router's usage on most reported edges; its capacity misses by up to 5 tracks at lane 4's inner top corner, where the kernel's top edge cuts the gcell, and that is the only passage of the flow's own draw (1 track over).

.. list-table::
   :header-rows: 1

   * - Seed
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - Tracks over
     - 1
     - 7
     - 21
     - 2
     - 15
     - 1
     - 1
     - 1

The passages fall in two groups:

.. list-table::
   :header-rows: 1

   * - Passage
     - Where (um)
     - Draws
     - Demand/capacity at the tightest cut
     - Nets
   * - east edge column at lane 5's lower east corner, upright
     - 2,138 to 2,201, 302 to 338
     - 3, 4 and 5 (19, 1 and 15 tracks over by the router's count)
     - Metal2 47/36, Metal4 91/90 at the tightest cut in draw 3, under the kernel's halo; 5 tracks of each lost to the grid's stacks
     - the transport buses of cavities 3, 4 and 5 on their way down the column to the correction registers
   * - lane 4's channel, across
     - 1,562 to 1,778, 605 to 720
     - 1 to 3 tracks at a passage in draws 2, 3, 4, 6, 7, 8 (7 in all in draw 2)
     - Metal3 one to two over, Metal5 full or over; 0 to 3 Metal5 tracks lost to the grid in each
     - lane 4's readback, operand taps and write data, and the fitter's window select

The flow's draw overflows only at lane 4's inner top corner. The first group is the larger. Lane 3's saturated results, which feed cavity 3's transport registers, stand in the east end of the upper channel (about x = 2,000 to 2,060 um, y = 720 to 775 um in draw 3), so the bus of cavity 3 crosses the middle and bottom kernels down the east edge column, the only way past them there, and enters the block of correction registers from above. Where placement puts cavity 3's transport registers in the upper channel, the whole bus comes down the column: 12 tracks short at its foot in draw 3. The column is 40.3 um wide, and the kernels' outer edge stands 2.0 um past the gcell line at 2,138.4 um, so the gcell column that it cuts loses its tracks along the kernels' whole height.

Floorplan change
~~~~~~~~~~~~~~~~

The kept pins fix the kernels' heights within a few um (run groute-7), so the change is in x. The east edge column widens from 40.3 to 57.0 um: the east kernels move 16.8 um west, so that their outer edge stands 0.37 um short of the gcell line at 2,124.0 um and closes no gcell beyond it. The column's foot gains two whole gcell columns and the one that the kernel edge cut before, about 36 upright tracks after adjustment against a shortage of 12. The spine narrows by the same 16.8 um, 2.5% of its width; its passages did not overflow in any draw. The correction pins, the pass-through sites at the edge and the output pairs stay where they are, since the pairs use only full rows under lane 5's kernel.

If lane 4's channel still overflows, the second change thins the grid's rail stacks in the upper lane channels to one in four, as over the correction band, which gives back about half of the 2 to 3 Metal5 tracks that the grid takes at those passages. Static IR drop was 0.31% on 2.1 against the limit of 2%, and is judged again at sign-off.

A change is kept only if the flow's draw (seed 1) ends without overflow and no draw exceeds 2 tracks. Otherwise the changes are ranked by seed 1, then the worst draw, then the sum over the draws, and the passages are derived again from the best build before the next change. A goal that three well-founded attempts miss stands in ``signoff/pending`` with its best figure and cause, and the release goes on from the best layout. Run groute-8 moved macro edges onto gcell lines in y and x on the 2.0 layout and lowered the mean overflow over eight draws from 7.1 to 3.9 tracks without reaching zero at any draw; this change acts on a passage that the outputs at their pins created, whose shortage is measured.

Goals and judging
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Goal
     - Figure
     - Judged by
   * - setup at 150 MHz, slow corner
     - at least +0.100 ns with sign-off's extraction, at least 0 with the flow's own
     - ``[[goal]]`` on ``setup_slack_ns`` in ``signoff/blff_150.toml``; the flow's final report
   * - global-route overflow
     - none at the flow's draw, at most 2 tracks at each of eight draws
     - ``tools/placement_draws.sh``, ``make passages``
   * - outputs
     - transition at most 0.5 ns at every corner; each functional output's register within 100 um of its pin
     - sign-off's electrical check; ``make check-output-registers``
   * - power
     - recorded at both grades against 2.1 (69.12 and 75.24 mW in the windows), with the cause of every change above 1 mW by unit; the whole run at 137.5 MHz at most 61.49 mW; 2.0's goal of 64.9 mW stays and its pending row gives 3.0's figure
     - sign-off; ``make power-breakdown``; ``make check-whole-run-power``
   * - figures of 2.1 that hold
     - slices within 5 um; hold with 50 ps in every mode and corner; the reset tree's macro windows; every valid output low at F + 3; the reset endpoint classes; inputs 10% below their antenna limit; static IR drop; DRC and LVS; scan shift through all eight chains; hand-off models within 25 ps; pins kept; 364 free spares; equivalence of the new netlist with the RTL
     - sign-off at both grades, and ``make signoff``'s own checks with their fault targets
   * - margin of the global route
     - recorded before and after (no goal)
     - ``make groute-margin``

Outcome
~~~~~~~

A fresh reviewer read the first draft of this revision and a second one read its revision before each was built (``design_review.rst``, rows J1 to J16 and K1 to K13). The second reading found that the widening of the east column adds no capacity at the cut under lane 5's kernel that is short, and that no change covered the flow's draw's passage at lane 4's inner corner. After that reading, attempt A took its advice (both kernel edges on gcell lines at x = 1,418.40 um and the lookahead centred in the spine) in place of the 57.0 um column above, and attempts B and C replaced the stack thinning in the upper lane channels, which the reading showed could not cover their Metal3 shortage: B moved the cause of the column's overflow, the transport registers, and C the grid's loss at the column's foot. The same passage had overflowed in run groute-7's fourth try, before the outputs moved. The three attempts were judged over the same eight draws (run groute-10):

* A, the east column widened with both kernel edges on gcell lines and the lookahead centred in the spine: 2, 9, 5, 2, 7, 2, 4, 35 tracks.
* B, the transport registers of cavities 3 and 4 in a region west of the correction registers: 67 to 466 tracks, stopped after seven draws.
* C, the rail stacks under the east kernels in the edge column thinned as those east of the spine: 3, 12, 1, 2, 5, 1, 4, 3 tracks. It cured the column's foot, and lane 4's channel remains.

None met the goal, and by the rule above the layout stays the groute-9 build (1, 7, 21, 2, 15, 1, 1, 1 tracks), whose flow's draw ends 1 track over at lane 4's inner top corner. The goal stands in ``signoff/pending`` with these figures. Attempt C is the first change to take up again, with a cure for the lane channels' Metal3, since it lowered the sum over the draws from 49 to 31 tracks and the worst draw from 21 to 12.

Revision 3.1
------------

Revision 3.1 corrects two faults of test mode in release 3.0 as a metal-only change of its routed database, in the way that 1.1 was made from 1.0. In 3.0 every clock gate takes its test enable from ``test_mode``, so in capture every gate is open and no pattern can see a fault in a gate's enable logic. The macros' memory enables stay live during shift, so every shift cycle accesses all eight SRAMs at whatever address the chains hold. In 3.1 every clock gate takes its test enable from ``scan_en``, and every memory enable is low while ``scan_en`` is high. With ``scan_en`` low nothing changes. The frozen 3.0 sources stay as they are, so make still rebuilds 3.0, and the RTL change is the patch ``eco/rtl.patch``. The locked limits, the bench and the model stay as they are. ``doc/interface.rst`` (Test mode) gives what the tester sees.

The ECO stage (``flow/eco_test_enables.tcl``) reconnects pins and connects spare cells of ``doc/spare_cells.rst`` only, chosen by query on the 3.0 database. No cell of 3.0 is added, removed, moved or resized, and only the nets whose pins change are routed again. The stage fails on global-route overflow, router violations or antenna violations. The figures below are from the stage as committed, on the 3.0 database of this build, with the flow's extraction of each corner (``make eco-timing``).

Clock gates
~~~~~~~~~~~

The RTL has 108 instances of ``blff_clock_gate`` (``sg13g2_slgcp_1``), and the 3.0 netlist has the same 108 cells: 99 on ``clk_core`` and 9 on ``clk_tl`` (the eight word gates of the link-in FIFO and the link-out output gate). ``test_mode``'s tree in 3.0 has 30 nets, seven cells deep, with inverter pairs that repair left. Besides the 108 SCE pins it reaches 13 pins, which keep it:

* the S pins of the five bypass muxes of the reset synchronizers (``_25883_``, ``_49510_``, ``_25182_``, ``_49521_``, ``_25163_``), which take each reset straight from its pin in test mode;
* the B pins of ``scan_out_gate_0`` to ``scan_out_gate_7``, which hold ``scan_out`` low in functional operation.

``scan_en``'s tree has 1,457 nets, eleven cells deep, with 1,020 leaf nets, of which 25 are at Liberty's fanout limit of 8. The stage moves each SCE pin off ``test_mode`` in one of two ways, tracing the polarity of every net through buffers and inverters:

* where a buffer or inverter of ``test_mode``'s tree drives gates alone, its input moves to the nearest ``scan_en`` net of the same polarity with room for one load. The cell keeps its place and drives the same gates. Eight such inputs carry 46 gates.
* every other SCE pin, on a net shared with the muxes or scan-out gates, moves to the nearest ``scan_en`` net of true polarity with room. There are 62 such pins.

The 70 moves land 1.5 to 58.6 um from their new net, on 62 ``scan_en`` nets, none of which passes 8 loads. Together with the 15 nets that take a mux's select, the worst transition on a touched ``scan_en`` net is 0.292 ns at the slow corner (``net10746``, the history's B select), so the gates need no spare buffer. Two moves lie inside the lane 5 east-column passage that run groute-9 lists, where every ``scan_en`` branch does, with 6 and 12 um of new wire.

Memory enables
~~~~~~~~~~~~~~

Each of the 15 memory enables (A_MEN of the lookahead, A_MEN and B_MEN of the seven two-port macros) becomes ``enable and not scan_en`` through a spare ``sg13g2_mux2_1``: A0 takes the old enable, A1 stays on its group's tie-low cell, and S takes the nearest true ``scan_en`` net with room. On a two-port macro A_REN shares the read enable's net, and only A_MEN moves.

The first build put each mux nearest its pin. It met every functional path but two others: the core reset's clear reached lane 4's B_MEN with 0.733 ns of setup at 150 MHz, because the pin's driver is a buffer 52 um from the pin and the nearest mux stood 273 um away, and a later choice drove lane 2's A_MEN through 393 um of wire from the mux's one drive, a 0.70 ns transition against the pin's 0.60 ns limit. The stage now chooses as follows:

* where a buffer drives the enable pin alone, the mux goes before the buffer, which keeps driving the pin;
* each port takes the free mux that adds the least wire between the enable's driver and the gated pin, within 500 um of that pin, the port that would lose most by waiting choosing first;
* a mux more than 200 um from its pin drives it through its group's spare ``sg13g2_buf_2``.

.. list-table::
   :header-rows: 1

   * - Port
     - Gated pin
     - Spare mux (buffer)
     - Mux to pin (um)
     - Mux to driver (um)
   * - lane 0 A
     - A_MEN
     - ``lane_0_1_37`` (buffer)
     - 277.7
     - 144.6
   * - lane 0 B
     - B_MEN
     - ``lane_0_1_36``
     - 113.7
     - 57.9
   * - lane 1 A
     - A_MEN
     - ``lane_0_1_27`` (buffer)
     - 277.0
     - 212.7
   * - lane 1 B
     - B_MEN
     - ``lane_0_1_26``
     - 113.0
     - 165.4
   * - lane 2 A
     - A_MEN
     - ``spine_13`` (buffer)
     - 393.4
     - 145.1
   * - lane 2 B
     - B_MEN
     - ``lane_2_02``
     - 184.7
     - 369.2
   * - lane 3 A
     - A_MEN
     - ``lane_3_4_43``
     - 109.8
     - 217.7
   * - lane 3 B
     - ``rebuffer7000`` input
     - ``spine_41`` (buffer)
     - 465.4
     - 285.6
   * - lane 4 A
     - A_MEN
     - ``lane_3_4_31``
     - 109.1
     - 79.3
   * - lane 4 B
     - ``rebuffer3446`` input
     - ``lane_3_4_30`` (buffer)
     - 220.2
     - 87.2
   * - lane 5 A
     - A_MEN
     - ``lane_5_09``
     - 180.7
     - 298.5
   * - lane 5 B
     - B_MEN
     - ``lane_5_08`` (buffer)
     - 344.7
     - 135.6
   * - history A
     - A_MEN
     - ``spine_06``
     - 104.3
     - 73.5
   * - history B
     - B_MEN
     - ``spine_05``
     - 99.9
     - 105.8
   * - lookahead
     - ``rebuffer3799`` input
     - ``spine_28``
     - 151.8
     - 72.8

Lane 4's B port crosses the lane 4 channel passage of run groute-9, as its old enable already did, and no free mux avoids it. The memory enables use 15 muxes, 6 buffers and the 15 tie cells of their groups. With the 70 moves the stage makes 142 pin changes and routes 152 nets again: 70 old and new nets of the moves, 30 new nets of the muxes and buffers, the 15 enable nets, 15 ``scan_en`` nets of the selects and the tie nets. The router may move a few untouched neighbours too.

Timing of the enables
~~~~~~~~~~~~~~~~~~~~~

Setup and hold at the 15 pins at 150 MHz in func mode, with the flow's extraction (3.0 from its own, 3.1 from the ECO's), in ns. The core reset's window is the setup of its clear into the pin, from ``u_core_reset.stage3`` through the enable registers' clear arcs, which the reset classes otherwise judge by class.

.. list-table::
   :header-rows: 1

   * - Port
     - Setup, slow, 3.0 / 3.1
     - Hold, fast, 3.0 / 3.1
     - Core reset window, slow, 3.0 / 3.1
   * - lane 0 A
     - +3.720 / +3.316
     - +0.534 / +0.673
     - +2.158 / +1.734
   * - lane 0 B
     - +4.366 / +4.010
     - +0.345 / +0.447
     - +2.819 / +2.471
   * - lane 1 A
     - +4.015 / +3.467
     - +0.483 / +0.662
     - +2.389 / +1.842
   * - lane 1 B
     - +4.063 / +3.816
     - +0.462 / +0.534
     - +2.502 / +2.258
   * - lane 2 A
     - +3.784 / +3.159
     - +0.504 / +0.702
     - +2.202 / +1.588
   * - lane 2 B
     - +4.338 / +3.844
     - +0.330 / +0.487
     - +2.434 / +1.941
   * - lane 3 A
     - +3.693 / +3.292
     - +0.531 / +0.658
     - +1.891 / +1.499
   * - lane 3 B
     - +3.823 / +3.335
     - +0.480 / +0.647
     - +2.007 / +1.519
   * - lane 4 A
     - +3.836 / +3.308
     - +0.482 / +0.655
     - +2.035 / +1.516
   * - lane 4 B
     - +3.996 / +3.712
     - +0.427 / +0.529
     - +1.680 / +1.397
   * - lane 5 A
     - +3.687 / +3.117
     - +0.519 / +0.702
     - +1.722 / +1.167
   * - lane 5 B
     - +4.143 / +3.557
     - +0.367 / +0.562
     - +2.041 / +1.448
   * - history A
     - +4.508 / +4.178
     - +0.261 / +0.353
     - +2.948 / +2.620
   * - history B
     - +4.438 / +4.148
     - +0.288 / +0.364
     - +2.873 / +2.590
   * - lookahead
     - +3.844 / +3.638
     - +0.508 / +0.580
     - +2.204 / +2.000

Every path keeps more than 1 ns of setup, the least being the core reset's clear of lane 5's A port at +1.167 ns, and hold improves at every pin. The removal of the core reset's clear at the fast corner, least +0.843 ns in 3.0, is least +0.951 ns. At 137.5 MHz each setup figure is 0.606 ns larger. No enable pin's transition passes 0.36 ns at the slow corner.

The muxes lengthen the old enable nets, which also drive the two-port macros' A_REN pins, the history's B_WEN, the lanes' ``operand_enable`` registers, a few gates and six scan hops. On those 25 other loads the least setup at the slow corner goes from +4.018 to +3.831 ns (lane 5's A_REN), the least hold at the fast corner from +0.150 to +0.142 ns (the scan hop into lane 4's ``port_b_data[31]``), and the worst transition from 0.500 to 0.485 ns (lane 2's A_REN, against the pin's 0.60 ns).

Shift
~~~~~

In shift mode ``scan_en`` is a port path with 8 ns of input delay in the 40 ns period. The new paths to the 108 SCE pins have +28.25 ns of setup, and +0.92, +0.57 and +0.36 ns of hold at the slow, typical and fast corners. Those through the 15 mux selects have +28.03 ns of setup, and +1.25, +0.71 and +0.40 ns of hold. In func mode ``scan_en`` is held low, so these paths have no timing there. No proof covers ``scan_en`` high: sign-off's comparisons and both own proofs hold it low, so the polarity of every new test enable and select rests on the shift and capture simulations, which run with it high.

A memory enable on a ``scan_en`` path puts its macro among the registers that sign-off's clocks check holds near the mean clock arrival of a port's registers: within the larger of 3% of the period and 500 ps when macros are among them, so 1.2 ns at 40 ns. The macros are clocked early by design (``flow/cts_macro_offset.tcl``). Their clock pins arrive, against the mean of the registers in shift mode:

* at the slow corner, 0.956 to 0.997 ns early (mean 2.027 ns);
* at the typical corner, with the nominal extraction, 0.594 to 0.631 ns early;
* at the fast corner, 0.388 to 0.421 ns early.

Every macro is inside the allowance at every corner, so neither ECO configuration lists a macro under ``[[timing.offset]]``. The slow corner leaves 0.20 ns.

Checks of the revision
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - What
     - How
   * - metal-only
     - sign-off's frozen check against the 3.0 DEF, with the base layers, placement, clock tree, ports, pins, pin order and outline kept and no cell added, removed, moved or resized; the floorplan check of the revision accepts only the spares that the ECO's connection table lists (``make eco-check-floorplan``)
   * - function
     - sign-off's comparisons of each ECO configuration with the patched RTL; ``make eco-equiv-base`` proves the ECO netlist equal to 3.0's with ``scan_en`` and ``test_mode`` low; ``make eco-equiv`` proves it equal to the patched RTL with ``scan_en`` low
   * - shift
     - the shift simulation through every chain asserts that no memory enable is high in a cycle with ``scan_en`` high (``make check-scan-eco``); its fault target undoes one port's gating in a copy
   * - capture
     - ``make eco-check-capture`` loads the chains, captures one edge of each clock in turn and compares every unloaded bit with the patched RTL run from the same register values; random and directed patterns give every gate its enable high and low; its fault target puts one gate's test enable back on ``test_mode``
   * - timing
     - sign-off at both grades in both modes; ``make eco-timing``
   * - the rest of 3.0
     - 3.0's own checks and hand-off views on the ECO layout at both grades (``make eco-own-checks``)
   * - shift power
     - ``make shift-power``, an estimate with no goal

Outcome
~~~~~~~

The stage as committed is the one that this section derives, and ``make signoff`` in a clean clone of commit c0d0eea built it byte for byte and signed off both of its configurations beside 3.0's (run signoff-12). The 150 MHz configuration ends SIGNOFF PASS with its release run, the setup goal met at +0.415 ns, and the 137.5 MHz one SIGNOFF OPEN on 2.0's power goal alone, at 67.99 mW, so 3.1 replaces 3.0 at both grades. The frozen check kept every base layer, the placement and the clock tree, the clocks check passed with the macros on ``scan_en``'s paths, and the shift and capture tests passed with their fault targets failing (run eco-3). No fallback with added cells was needed.

Revision 3.2
------------

Revision 3.2 mends the way a core reset reaches the link side, as a second metal-only change of the 3.0 database that follows 3.1's in the same ECO stage. Every ``tl_`` port is timed by ``clk_tl``, and the host samples ``tl_in_ready`` and ``tl_out_valid`` at its rising edges. In 3.0 and 3.1 each link block ANDs ``rst_core_n`` into the reset of its ``clk_tl`` side, whose synchronizer asserts asynchronously. ``tl_in_ready`` is combinational from that reset and ``tl_out_valid`` is cleared by it, so a core reset alone drops both at any point of the host's cycle, and a host flop can sample them while they change. No timing check saw it: the constraints bound ``rst_core_n`` only as far as its synchronizers, and the clear arcs are left out of timing. The link reset is the timing link's own reset and keeps its asynchronous assertion.

In 3.2 the link side's synchronizer (``blff_reset_sync``) is cleared at once by ``rst_tl_n`` alone and samples the AND of both pins at each ``clk_tl`` edge. Stage 2 samples that AND directly, ANDed with stage 1, so a core reset reaches ``tl_in_ready`` and ``tl_out_valid`` just after the first ``clk_tl`` edge at which the pin is low. The release still passes both stages, two edges after the later pin rises, as before. In test mode the synchronizer's bypass still gives the AND of both pins. The RTL change is the patch ``eco/rtl_link_reset.patch``, applied after ``eco/rtl.patch``.

Stage 2 is the one flop that samples the asynchronous AND on assertion, and it drives the link side's clears, ``tl_in_ready``'s gate and the core side's hold synchronizer. If it goes metastable at the sampling edge, its output has most of a ``clk_tl`` period to settle before the host samples the ports 8 ns before the next edge, and if it settles high the reset reaches the outputs one edge later. While it settles, a runt on the clear tree could clear part of the link side one edge before the whole of it is cleared. That is the cost of reaching the ports at the first edge, which the bench's rule of 16 ns asks for, and we have not put a figure on it. Stage 1 also samples the AND, but the AND before stage 2 masks it while the pin is low, and on release stage 2 samples stage 1 only.

Both FIFOs are still flushed by either pin, and each side still leaves reset as before. The core side still enters reset through its own three-flop sampler at edge F + 2, which with ``clk_tl`` at 16 ns can come before the link side's sampling edge. A word that the link side takes at that edge then finds the core already in reset, and it is lost with the flush, as any word in flight may be. The core sides of both FIFOs also close later. In 3.0 and 3.1 their hold followed the link side's reset, which fell at once, so no flushed word was popped and no push was refused after edge F + 1. In 3.2 they close with their own reset at edge F + 2, so the decoder can pop a flushed word at F + 2, or a response push can be refused there and set status bit 0, and the reset of that edge clears both (the link FIFO test's core-reset deadline is F + 2 for that reason). Each reset is at least 128 ns long, eight ``clk_tl`` cycles, so a core reset always spans edges that sample it.

Netlist change
~~~~~~~~~~~~~~

Both link sides' stages take their clears from ``_00615_``, the output of the AND ``_25162_`` of both pins, which stands beside the reset pins at the south edge and sends the net 700 um north (through ``rebuffer2969`` to the link-out side). ``rst_tl_n`` alone reaches only that AND. The stage (``flow/eco_link_reset.tcl``) therefore makes, for each side:

* stage 1's D, on a tie-high, moves to the joined net (``_00615_`` for link-in, ``net2969`` for link-out), which is ``rst_core_n`` while ``rst_tl_n`` is high and does not matter while it is low;
* stage 2's D moves from stage 1 to a spare ``sg13g2_mux2_1`` whose S takes stage 1, A1 the joined net and A0 its group's tie-low, which is the AND of both;
* both stages' RESET_B move to a new branch of ``rst_tl_n``.

The branch starts at the input buffer's net ``net2745`` with the spare ``sg13g2_buf_2`` nearest the AND (``spine_04``, 197 um from the input buffer), which drives 704 um north to the spare buffer nearest the link-in synchronizer (``spine_38``). That buffer drives the four clears, 84 to 92 um away at link-in and 436 to 455 um at link-out. The input buffer is a one-drive cell, so two spare buffers repeat the 1.2 mm branch. A branch on the input buffer alone was not tried. Each mux is the free one nearest its stage 2, 84.6 um (``spine_38``) and 125.8 um (``spine_40``) away. The stage uses 2 buffers, 2 muxes and their 2 tie cells, makes 18 pin changes and routes 15 nets again, with no overflow, router violation or antenna violation.

Timing
~~~~~~

With the flow's slow extraction, the new branch has transitions of 0.34 ns at the second buffer and 0.32 ns at the clears, and the joined net, which now also drives the muxes' A1 and stage 1's D, goes from 0.94 to 1.08 ns at link-in and from 0.67 to 0.71 ns at link-out, against 2.5 ns. The joined net's new paths into stage 1 and stage 2 are bounded, with the rest of ``rst_core_n``'s, by one ``clk_core`` period, and keep +1.787 ns of it at 137.5 MHz and +1.181 ns at 150 MHz (link-out's stage 2). The clears from ``rst_tl_n`` keep +13.267 ns of their ``clk_tl`` bound.

A reset now reaches both ports from stage 2 at a ``clk_tl`` edge, ``tl_in_ready`` through its gate and ``tl_out_valid`` through its register's clear, and both must arrive inside the ports' budget of 8.0 ns after that edge and not before the host's hold. ``make eco-timing`` times these paths with the clear arcs turned on:

.. list-table::
   :header-rows: 1

   * - Port
     - Setup slack, slow (ns)
     - Hold slack, slow (ns)
     - Setup slack, fast (ns)
     - Hold slack, fast (ns)
   * - ``tl_in_ready``
     - +4.785
     - +1.488
     - +6.424
     - +0.556
   * - ``tl_out_valid``
     - +5.921
     - +1.278
     - +6.874
     - +0.475

The pin's fall reaches stage 2's D 1.939 ns (link-in) and 2.671 ns (link-out) after the pin at the slow corner, with a setup of 0.37 to 0.38 ns, and ``clk_tl`` reaches the flops 1.12 ns after its port. A fall less than 1.19 ns (link-in) or 1.94 ns (link-out) before a ``clk_tl`` edge at the port is therefore taken one edge later, and between the two the ports fall one edge apart. At the fast corner the windows are 0.36 and 0.61 ns. The locked bench, whose simulations have no delays, requires both ports low at every edge from 16 ns after the fall. In the layout that holds from 17.94 ns at the slow corner. The window is set by the pin's place at the south edge, 800 um from the link blocks, and by the AND's one drive there, and no timed simulation was run.

In the project's own timing of the slow and fast corners, the worst setup and hold of func mode are 3.1's at both grades, and shift mode keeps its hold. Its worst setup, from ``rst_core_n`` to ``tl_in_ready`` through the bypass, goes from +18.477 to +18.364 ns at the slow corner.

Checks of the change
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - What
     - How
   * - behaviour at the ports
     - the link blocks' reset test drops ``rst_core_n`` at steps across the whole ``clk_tl`` period in mid-traffic and requires both outputs to hold until the next edge and fall just after it (``make check-link-reset``); its fault target runs it on 3.1's RTL and must see it fail; the link FIFO test, brought to the mended blocks by ``eco/tests_link_reset.patch``, runs on the patched RTL (``make eco-check-fifo``); the locked bench checks both outputs low at every ``clk_tl`` edge from 16 ns after the pin falls
   * - function
     - ``make eco-equiv`` proves the ECO netlist equal to the patched RTL with ``scan_en`` low and both resets free; ``make eco-equiv-base`` proves it equal to 3.0's with ``scan_en`` and ``test_mode`` low and both reset pins high, since the proof pairs the synchronizers' data pins also while they are cleared. With both resets held the proof settles no difference: its fault target's planted NOR, and NORs tried at other NANDs, end with no answer, which fails the proof but shows no counterexample
   * - timing
     - sign-off at both grades in both modes; the link clears above (``make eco-timing``)
   * - mutants
     - sign-off's draw on the patched RTL; the one that holds the synchronizer's test-mode bypass in reset survives the bench, which holds ``test_mode`` low, and the capture test catches it with the mutated RTL as its reference (``make eco-check-capture-mutants``)
   * - metal-only and the rest
     - as for 3.1: the frozen check against the 3.0 DEF, the floorplan check with the connection table of both revisions, the shift, capture and four-state reset tests on the ECO netlist, and 3.0's own checks on the ECO layout

Outcome
~~~~~~~

The stage as committed is the one that this section derives. ``make signoff`` in a clean clone of commit 1e291bf built it byte for byte as the working build had, and every own check of both layouts at both grades passed. Its sign-off runs were cut short to save time, and 3.2's two configurations were run by hand in the same build (run signoff-13). The 150 MHz configuration ends SIGNOFF PASS with its release run, the setup goal met at +0.415 ns, and the 137.5 MHz one SIGNOFF OPEN on 2.0's power goal alone, at 67.99 mW, so 3.2 replaces 3.1 at both grades. The frozen check kept every base layer, the placement and the clock tree, the bench passed on the patched RTL and its netlists, and the faults check saw the asynchronous link reset fail the link blocks' reset test. Timing, power and every other figure of sign-off are 3.1's within a few ps and 0.002 mW, since the change touches four flops' inputs. No fallback with added cells was needed.

Revision 3.3
------------

Revision 3.3 moves the bottom kernel of each column one row height down, away from the middle kernel, and lays the frozen netlist out again; the ECO stage of revisions 3.1 and 3.2 then runs on the new database as it stands. The function, the RTL, the patches, the constraints, the outline and the pins do not change.

Cause
~~~~~

The kit's SRAM draws its NWell up to the top edge of its outline and its Metal2 to within 0.03 um of it; Metal4 also reaches that edge. The middle kernel of each column stands in MX and the bottom one in R0, so up to release 3.2 the two stood back to back with their top edges on one line, at y = 464.94 um. The GDS of 3.0 and of 3.2 breaks two of the kit's main rules along that line, in both columns: NW.b (NWell notch, at 8 places) and M2.b (Metal2 spacing, 2,069 markers in one run of the main rules over all the windows), as the macro DRC below finds on both (run floorplan-1). The sign-off command's DRC takes the kit's macros as black boxes, whose pins and obstructions it checks against the block's own metal, so it never saw the macros' shapes against each other.

Change
~~~~~~

The bottom kernels stand one row height, 3.78 um, below the middle ones (``flow/macros.tcl``), at y = 324.19 um. The two NWells are then 3.78 um apart, more than the 1.80 um that NWells on different nets need (NW.b1), and the Metal2 and Metal4 shapes at least 3.78 um. The gap holds no row, since the halos of 7.56 um on both sides cut the rows there, and the floorplan check requires the gap (``scripts/check_floorplan.tcl``).

The gap can come from the upper lane channels or from the lane strip under the bottom kernels. Both were built to global route over the eight draws of the placer that Revision 3.0 uses, in a scratch checkout (run floorplan-1):

.. list-table::
   :header-rows: 1

   * - Placement of the gap
     - Tracks over, seeds 1 to 8
     - Sum
   * - A: the middle kernels one row up, the upper lane channels 3.78 um lower
     - 6, 5, 2, 1, 2, 1, 1, 2
     - 20
   * - B: the bottom kernels one row down, the lower lane strips 3.78 um lower
     - 2, 12, 8, 1, 1, 5, 1, 2
     - 32
   * - release 3.0, back to back (run groute-9)
     - 1, 7, 21, 2, 15, 1, 1, 1
     - 49

Both overflow where 3.0 did: in lane 4's channel above its kernel and at the east column's foot beside lane 5's kernel. By the rule of Revision 3.0, which ranks layouts by the flow's draw first, then the worst draw, then the sum, B is kept: its flow's draw ends 2 tracks over against A's 6. The choice rests on that one draw, since A is better on the worst draw (6 against 12 tracks) and on the sum (20 against 32); the flow's draw is the layout that is built and signed off, and the release build ends global route as B's seed 1 did. The global-route goal stays open, and its pending row gives B's figures. B keeps the middle kernels and the upper lane channels with the residual pins where they were.

B lowers lane 5's kernel and its halo by 3.78 um into the band of the correction pins, which ``flow/pins.tcl`` still takes from the strip formula and does not move: 10 of the 198 pins now face the kernel itself, against 5 in 3.0, and 18 the kernel or its halo, against 14. Their wires come down the east edge column, the passage that overflowed at its foot in 3.0's draws. The full rows under the kernel, which the correction registers fill, are one fewer, and the farthest of those registers still stands 95.0 um from its pin (run signoff-14).

The rest of the flow, the spare groups, the slice sites, the grid and the ECO stage, place themselves from the macros, so they follow the move with no change of their own. The spare grid's rows move with the bottom kernels (pitch 176.29 um against 175.75 um), and it still holds 52 groups of 364 spare cells. The layout is built again from the floorplan on, so every cell of 3.3 may stand elsewhere than in 3.0, and the ECO stage's choice of spares, its wire lengths and its timing are derived again on the new database.

Macro DRC
~~~~~~~~~

``make check-macro-drc`` stands in for the part of DRC that sign-off leaves out. ``scripts/macro_windows.py`` cuts a window round each macro of the final GDS, its outline grown by 12 um, with 10 um of context round that: the macro with its hierarchy and every cell and top-level shape that touches the context, each whole, so that no cut edge makes a marker. The kit's main and extra rule decks run on every window, one thread each and eight at a time, and ``scripts/macro_markers.py`` fails on every marker that touches a judged window and that the kit's macro does not have alone, run through the same decks. A merged polygon can lose a piece that lies wholly outside the context, so a marker in the context alone is counted apart and not judged; a polygon that reaches from the window past the context is at least 10 um long, which no area or width rule can fault. The check requires eight windows and runs on both layouts. Its fault target stands two kernel SRAMs back to back as 3.0 did and must see NW.b and M2.b where they meet. The floorplan check's rule for the gap fails on 3.0's database with both pairs 0.0 um apart (run floorplan-1).

The kit's single-port macro, the lookahead, has 8 markers of its own under the main rules: metal1_pin shapes of its cell ``RM_IHPSG13_1P_BLDRV`` 1 nm off the 5 nm grid. Under the extra rules the kernel macro gives 4 Metal2 endcap markers (M2.c1) in its cell ``RM_IHPSG13_2P_ROWDEC6`` whenever it stands in both R0 and MX in one layout, though it gives none in either orientation alone or in R0 twice; the check's reference therefore runs each macro in R0 and in MX, 100 um apart (``scripts/sram_pair.py``). The check lists these markers as the kit's and does not count them. The block does not change the kit's GDS, and the chip's own DRC will see them.

Outcome
~~~~~~~

The change as committed is the one that this section derives. ``make signoff`` in a clean clone of commit b709138 built both layouts byte for byte as the working build of run floorplan-1 had, ran every own check of both layouts at both grades with its fault target, and ran the sign-off command's full and release runs of all four configurations (run signoff-14). Both 150 MHz configurations end SIGNOFF PASS with their release runs, the setup goal met at +0.583 ns on the ECO layout, and both 137.5 MHz ones SIGNOFF OPEN on 2.0's power goal alone, at 68.63 and 68.62 mW, so 3.3 replaces 3.2 at both grades. The macro DRC finds no marker of the block on either layout, where it finds NW.b and M2.b on 3.0's GDS.

What moved with the layout, at 150 MHz unless given otherwise:

* setup +0.583 ns with sign-off's extraction (3.2: +0.415 ns), hold +0.088 ns (3.2: +0.090 ns);
* power over the measured passes 68.63 mW at 137.5 MHz (3.2: 67.99 mW); the base layout draws 0.29 mW more than 3.0's in the clock tree and 0.35 mW more in logic and wires, with the flops and the macros as before, which was not broken down further; over the whole run 57.92 mW, under 1.1's 61.49 mW;
* static IR drop 0.377% (3.2: 0.348%), at lane 5's operand registers under the lowered kernel;
* the link reset's sampling window 1.76 ns at the slow corner (3.2: 1.94 ns), so the bench's rule holds in the layout from 17.76 ns;
* the core reset's clear into lane 5's A_MEN +0.709 ns (3.2: +1.152 ns), which meets its window but not the 1 ns that Revision 3.1's derivation asked of each enable path (``design_review.rst``, rows L4 and O12);
* global route 2 tracks over at the flow's draw, as placement B's seed 1.

The ECO stage used the same kinds and counts of spares and kept every cell of the base layout (sign-off's frozen check, 149 nets rerouted). Its passages, taken from 3.0's overflow (run groute-9), still cover most of the overflow of 3.3's draws; the edges at lane 4's and lane 1's inner top corners and one under lane 5 lie outside them.
