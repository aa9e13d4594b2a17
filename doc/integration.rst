Integration notes
=================

``blff`` is delivered as one hard block with its GDS, a LEF abstract, the final netlist, and Liberty views, SPEF and the SDC of each mode at the slow, typical and fast corners, all written by ``make handoff`` into ``build/handoff``. These notes give what the chip level needs to place, connect and time it. The ports and their behaviour are specified in ``interface.rst``.

Release 3.3
-----------

Release 3.3 is a new layout of release 3.2's function, at commit b709138 (``doc/release_notes.rst``). For the chip:

* The GDS of releases 3.0 and 3.2 breaks the kit's NW.b and M2.b rules where the middle and bottom kernels meet, and 3.1 and every earlier release placed the kernels the same way. Take 3.3's views in their place; none of the earlier GDS should reach a tape-out.
* The outline, die, pins and pin order are those of 1.1 to 3.2 (``make check-pins-kept``), and the LEF abstract and pin table equal the base layout's; the abstract blocks every layer that the block uses over the whole die, as before, so 3.3 takes 3.2's place as it stands. The GDS, DEF, netlist and SPEF are new, since every cell may stand elsewhere.
* The views to take are new: the GDS, DEF, hand-off netlist and SPEF in ``build/eco32/handoff``, and the timing views of the 137.5 MHz grade there and of the 150 MHz grade in ``build/eco32/handoff_150``. The tables of both grades are in ``doc/generated/eco32``.
* The block's own DRC round its macros (``make check-macro-drc``) finds no marker of the block. The kit's macros carry markers of their own that the chip's DRC will see: 8 metal1_pin shapes of the lookahead's macro 1 nm off the 5 nm grid (main rules), and a Metal2 endcap (M2.c1) in each kernel's row decoder that the kit's extra rules mark whenever the macro stands in both R0 and MX in one layout, as it does in this block.
* The timing views of both grades are new. At 150 MHz the block keeps +0.583 ns of setup at the slow corner (3.2: +0.415 ns), and hold +0.088 ns at the fast corner. The block's clock insertion delays and the power and supply tables are in ``doc/generated/eco32`` for both grades.
* The ports' behaviour, test mode and the link side's reset are those of 3.2 (below), with the layout's own figures: a fall of ``rst_core_n`` less than 1.76 ns before a ``clk_tl`` edge at the slow corner (0.52 ns fast) is taken one edge later, and ``rst_core_n``'s paths into the link side's synchronizers are bounded by one ``clk_core`` period as before.

Release 3.2
-----------

Release 3.2 is release 3.1 with a second metal-only change, of the link side's reset, at commit 1e291bf (``doc/release_notes.rst``). For the chip:

* The outline, pins, LEF abstract and pin table are those of 3.0 and 3.1, so 3.2 takes 3.1's place as it stands. The GDS differs from 3.1's on Metal1 to Metal5 and Via1 to Via4 only.
* The views to take are new: the GDS, DEF, hand-off netlist and SPEF in ``build/eco32/handoff``, and the timing views of the 137.5 MHz grade there and of the 150 MHz grade in ``build/eco32/handoff_150``. The tables of both grades are in ``doc/generated/eco32``.
* A core reset alone reaches ``tl_in_ready`` and ``tl_out_valid`` just after the ``clk_tl`` edge that samples ``rst_core_n`` low, and they change only just after rising edges of ``clk_tl`` (``interface.rst``, Core reset). The host's flops that sample them no longer see them change inside their window. The sampling edge is the first after the pin falls, or the next one for a fall less than 1.94 ns before it at the slow corner, so the host sees both ports low at the second ``clk_tl`` edge after the fall, or at the third after such a late fall. A word taken at the sampling edge may be lost with the flush. A response taken there is delivered.
* ``rst_tl_n`` still clears the link side at once. ``rst_core_n``'s new paths into the link side's synchronizers are bounded, with its others, by one ``clk_core`` period, and keep +1.181 ns of it at 150 MHz.
* Functional timing and test mode are those of 3.1 (below). Release 3.1 is rebuilt, views included, from commit c0d0eea with ``make signoff``.

Release 3.1
-----------

Release 3.1 is release 3.0's layout with a metal-only change of test mode, at commit c0d0eea (``doc/release_notes.rst``). For the chip:

* The outline, pins, LEF abstract and pin table are those of 3.0, byte for byte, so 3.1 takes 3.0's place as it stands. The GDS differs on Metal1 to Metal5 and Via1 to Via4 only.
* The views to take are new: the GDS, DEF, hand-off netlist and SPEF in ``build/eco31/handoff``, and the timing views of the 137.5 MHz grade there and of the 150 MHz grade in ``build/eco31/handoff_150``. The tables of both grades were in ``doc/generated/eco31`` at that commit.
* Functional timing is 3.0's within a few ps. The setup margin at 150 MHz is +0.415 ns at the slow corner.
* Test mode changes (``interface.rst``, Test mode). ``scan_en`` now opens every clock gate, in place of ``test_mode``: in capture a gate passes its edge only if its functional enable is high, so the chip's test patterns must be generated with the gates' enables, as ATPG does for gated clocks. ``test_mode`` keeps the reset synchronizers' bypass and the ``scan_out`` gating.
* Every SRAM memory enable is low while ``scan_en`` is high, so shifting does not access the macros. In capture they follow the loaded registers and may be read or written at the chains' address. The registers that take SRAM read data at the capture edge see the data of the macro's last read before shifting, and patterns must treat them as unknown unless they know that read.
* The capture order that the tester keeps: ``scan_en`` low, one ``clk_core`` edge, one ``clk_tl`` edge at least one shift period later, ``scan_en`` high, as ``interface.rst`` gives it.
* ``scan_en``'s tree drives 85 more pins: 62 gates' test enables, the inputs of 8 cells that drove the other 46 gates from ``test_mode``, and the selects of the 15 enable muxes. In the shift timing views it is still an input with 8 ns of input delay, met with over 28 ns of setup.
* Release 3.0 is rebuilt, views included, from commit 23a79d4 with ``make signoff``.

Release 3.0
-----------

Release 3.0 is a new layout of the frozen RTL, built for 150 MHz and delivered for both speed grades of ``clk_core``, with the layout and code of commit 23a79d4 (``doc/release_notes.rst``). For the chip:

* The outline, pin order and all 995 pin shapes are those of 1.1, 2.0 and 2.1 (``make check-pins-kept``), so 3.0 takes 2.1's place as it stands. The GDS, DEF, LEF abstract, hand-off netlist and SPEF are new, in ``build/handoff``.
* Each grade takes its own timing views, as in 2.1: the 137.5 MHz grade from ``build/handoff`` and the 150 MHz grade from ``build/handoff_150``. Each model was written in a session of its own, with only its corner loaded.
* Every functional output (``cor_out_*``, ``pt_out_*``, ``tl_out_*``) leaves from its own register within 95 um of its pin, through an ``sg13g2_buf_1`` beside it. Every output meets the 0.5 ns transition bound at every corner.
* These 488 registers are clocked 0.2 ns after the block's other registers, so their clock-to-output times in the Liberty views are about 0.2 ns longer than a register beside its pin would give, and the port budgets, which count from the mean register arrival, still hold with margin at both grades.
* The clock insertion delay of ``clk_core`` is shorter: a mean register arrival of 2.020 ns at the slow corner against 2.399 ns in 2.1 (1.272 ns typical, 0.855 ns fast). A chip that balances its tree to 2.1's figures must balance it again from the tables below.
* The block's setup margin at 150 MHz is +0.411 ns at the slow corner, against 2.1's +0.023 ns.
* Release 2.1 is rebuilt, views included, from commit 0ce8f9b with ``make signoff``.

Release 2.1
-----------

Release 2.1 is the 2.0 layout with an ECO of three port drivers, delivered for two speed grades of ``clk_core``, 137.5 MHz and 150 MHz, at commit 0ce8f9b (``doc/release_notes.rst``). For the chip:

* Both grades take the same GDS, DEF, LEF abstract, hand-off netlist and SPEF, from ``build/handoff``. The outline, pin order and pin shapes are those of 1.1 and 2.0.
* Each grade takes its own timing views. The 137.5 MHz grade takes the Liberty models and flat SDC of each mode and corner from ``build/handoff``, and the 150 MHz grade those of ``build/handoff_150``, written the same way at 6.6667 ns. The library and file names are the same in both folders, so a chip loads one grade's folder, never both.
* The drivers of ``cor_out_valid[0]`` to ``[2]`` are now ``sg13g2_buf_8``. Their ports leave the block with transitions of 0.13 to 0.24 ns at the slow corner instead of 0.69 to 1.27 ns, their output hold at the fast corner falls to +0.094 ns at worst, and their ``ANTENNADIFFAREA`` in the abstract is the larger cell's (see Antenna data).
* At 150 MHz the block's own setup margin is +0.023 ns at the slow corner. The port budgets and every other requirement of this page are the same for both grades.
* The clock insertion delays are those of 2.0 in both grades, since the clock tree did not change. The 150 MHz grade's power and supply tables are given under 150 MHz grade below.

Release 2.0
-----------

Release 2.0 is a new layout of release 1.1's function, made to draw less power (``doc/release_notes.rst``). For the chip:

* The outline, the pin order and every signal pin shape are those of 1.1, so 2.0 takes 1.1's place as it stands. ``make check-pins-kept`` holds the abstract to 1.1's (``tests/cases/pins_1v1.tsv``).
* The ports and registers behave as in 1.1, except that ``tl_out_data`` keeps its last word through a reset instead of reading zero. It is defined only while ``tl_out_valid`` is high, in either release.
* The clock tree is built to a slower slew, so the clock insertion delays of the Liberty views and of the table under Clock insertion delay are new, about 0.6 ns longer for ``clk_core`` at the slow corner (a mean register arrival of 2.359 ns against 1.794 ns). A chip that balances its tree to 1.1's figures must balance it again.
* Every input's own antenna ratio is at most 175.7 of 200 (``scan_in[6]``), so no input needs a diode on the chip's side. Four antenna diodes sit inside the block, three of them on the inputs ``scan_in[0]``, ``scan_in[2]`` and ``test_mode`` (run signoff-9).
* The power table below is taken over the workload's measured passes, as 2.0's power goal is.

Where the sections below quote a run of an earlier release (signoff-3, handoff-2 and earlier, or signoff-11 for 3.0), the figure is that layout's. The tables included below from ``doc/generated/eco32`` are those of 3.3 at 137.5 MHz, and those of ``doc/generated/eco32/blff_150`` 3.3's at 150 MHz, from the hand-off of run signoff-14. ``doc/generated`` and ``doc/generated/blff_150`` keep the base layout's, from the same run.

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
     - 137.5 MHz, or 150 MHz in the 150 MHz grade; 25 MHz in shift
   * - ``clk_tl``
     - 62.5 MHz, asynchronous to ``clk_core``, 25 MHz in shift
   * - ``rst_core_n``, ``rst_tl_n``
     - active low, asynchronous, at least 128 ns long with both clocks running. Held inactive in shift mode, because removal from these pins is not checked there.
   * - ``test_mode``
     - low in functional operation, high for scan; it bypasses the reset synchronizers and lets ``scan_out`` show the chains
   * - ``scan_en``
     - low in functional operation, high to shift; it opens every clock gate and holds every SRAM memory enable low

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

Clock insertion delay
---------------------

The chip balances its clock tree against the delay from each clock pin of the block to its sinks. The table gives the arrival of the rising edge at every register clock pin and at every SRAM clock pin (``A_CLK`` of the lookahead, ``A_CLK`` and ``B_CLK`` of the history and the six kernels). ``clk_tl`` reaches no SRAM. The port budgets count from the mean register arrival, so the chip balances its own launching and capturing registers to that figure. The spread about the mean is the block's own skew, which sign-off has already timed.

We read each corner in a timing session of its own, with only that corner's Liberty and sign-off's extracted parasitics loaded, because two corners in one session mix their latencies. The constraints are those that the timing models are written from. They have no driving cell, no on-chip variation derate and no source latency, so the clock pin sees an ideal edge, and the chip adds its own driver, slew and derates as it does to the models.

.. include:: generated/eco32/clock_insertion.rst

The SRAMs are tapped near the root of ``clk_core`` and see the edge earlier than the mean register, by about 1.02 ns at the slow corner and 0.66 ns at the typical one in the flow's report after the clock tree (run signoff-14); the table gives each corner's means. The plan's target for this offset is 1.0 ns at the slow corner.

The block's own constraints drive each clock pin from a ``sg13g2_buf_4``. With that driver every arrival is later than in the table, by 0.112 ns (``clk_core``) and 0.119 ns (``clk_tl``) at the slow corner and by 0.033 and 0.035 ns at the fast corner. The means are then 1.906 and 1.029 ns at the slow corner and 0.838 and 0.443 ns at the fast one, which are sign-off's mean clock arrivals on release 1.0's layout in run signoff-3. The driver's share was not measured again on 2.0.

``make handoff`` writes the table again into ``build/handoff/blff_clock_insertion.csv`` on every layout, and ``make handoff-doc`` copies it here (for the revision, ``make eco-blff-handoff-doc``). The figures above come from 3.3's hand-off in run signoff-14, and the clock tree is the same in both grades and in the base layout. The 488 output registers are clocked about 0.2 ns after the others, and the table's means include them.

Power
-----

The static drop limit of 2% per rail is this block's whole share. A chip that adds its own grid drop must budget it on top.

Sign-off's power check runs the testbench's sustained workload (``test=workload``, seed 1, 471.2 us) on the final netlist, with extracted parasitics, at the typical corner (1.2 V, 25 C) and with both clocks at their functional frequency. The workload keeps every cavity correcting and refitting, with a pattern word every interval, a residual every pass and a toggling probe bus. From release 2.0 the figure is averaged over the workload's measured passes (93.27 to 463.75 us), which leaves out reset, kernel preload and warm-up. Over the whole run the same layout draws less, 57.9 mW (``make check-whole-run-power``).

.. include:: generated/eco32/power.rst

Internal, switching and leakage power add up to the total, and so do the SRAM, clock, register and logic rows. The activity comes from a simulation without cell delays, so glitch power is left out. Only the typical corner was run, and no figure exists for the slow or fast corner.

Supplies
~~~~~~~~

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V. ``VDD`` feeds the standard cells and both supplies of every SRAM (``VDD!`` and ``VDDARRAY!``), which are joined to it inside the block, so the chip has no separate array supply to route. The SRAMs' Liberty gives one power figure for each macro, so the split between periphery and array is not known.

.. include:: generated/eco32/supply_current.rst

The current of each net is the workload power divided by the supply. The current per stripe is the sum over the vias from Metal5 into each TopMetal1 pin stripe in sign-off's static drop analysis, which feeds each net over the full length of all its pin stripes. The stripes carry the whole current within 1%, or the table is not written. The drop is the worst static drop inside the block at that current.

Supply pins
~~~~~~~~~~~

The supply pins are the TopMetal1 straps of the block's grid, 4 um wide and upright, across the whole core. ``VDD`` and ``VSS`` alternate at 25.2 um. One more ``VDD`` stripe at x = 19.7 um stands off the pitch, in two pieces (y from 309.33 to 612.99 um and from 951.93 to 1100.20 um). The chip joins every stripe from its TopMetal2 grid, since the drop above assumes each stripe fed along its whole length.

.. include:: generated/eco32/supply_pins.rst

``make handoff`` writes both tables again into ``build/handoff`` (``blff_supply_current.csv`` and ``blff_supply_pins.csv``) on every layout, with a power and drop run of sign-off of its own in ``build/handoff-power``. The figures above come from 3.3's hand-off in run signoff-14 at 137.5 MHz. With ``GRADE=blff_150`` the same tables of the 150 MHz grade go into ``build/handoff_150``, from a run of its own in ``build/handoff-power_150``.

150 MHz grade
-------------

The 150 MHz grade runs the same workload with ``clk_core`` at 6.6667 ns, so its power is taken over that run's measured passes (92.34 to 431.94 us). Over the whole run it draws 62.1 mW (``make GRADE=blff_150 whole-run-power``). Its clock insertion delays equal those of the table above, and its power and supply current are:

.. include:: generated/eco32/blff_150/power.rst

.. include:: generated/eco32/blff_150/supply_current.rst

Fill
----

The block carries no active or metal fill, so on its own it breaks the kit's minimum density rules on every layer. The chip must fill over and inside the block, TopMetal2 included, before its density check.

Scan
----

Eight chains are stitched by location. Chain 0 holds the 317 ``clk_tl`` flops and chains 1 to 7 hold 613 or 614 ``clk_core`` flops each. ``scan_in[0]`` is timed on ``clk_tl`` and ``scan_in[7:1]`` on ``clk_core``. Each ``scan_out`` is an AND of ``test_mode`` and its chain's last flop, so it is low in functional operation. In shift mode both clocks run at 25 MHz with ``test_mode`` high, and ``scan_en`` is timed as an input.

Reset and test sequences
------------------------

Power-up and reset
~~~~~~~~~~~~~~~~~~

The chip brings the block up as follows.

1. From power-up, hold ``test_mode``, ``scan_en`` and both resets low, and tie ``scan_in`` to a level.
2. Start both clocks, ``clk_core`` at 137.5 MHz and ``clk_tl`` at 62.5 MHz. Both must run as long as either reset is asserted.
3. Hold each reset low for at least 128 ns after both clocks run.
4. Release the resets, together or in either order. The core leaves reset at edge R + 2 and starts pass 0 at edge R + 3, which clears the lookahead and the history. ``tl_in_ready`` rises at most three ``clk_tl`` cycles after the later release.
5. Load every kernel that will be used with PRELOAD words, then write the calibration table, shifts, step, lead and enables. No reset clears the kernels, so they hold unknown data after power-up. The enables reset to 0, so no correction or refit runs before they are written.

Each reset can later be asserted alone, for at least 128 ns with both clocks running. A core reset returns every setting to its reset value and flushes both link FIFOs but keeps the kernels, so the host writes the settings again. A link reset leaves the core running, and words in flight in either direction can be lost, so the host reads back or sends again what it cannot confirm. The interface specification gives the exact edges of both.

Each step is checked against the RTL as follows. ``rst_core_n`` is sampled by three flops without reset (``blff_core_reset_sync``), so the core enters and leaves reset on a clock edge. ``rst_tl_n`` is asserted asynchronously and released by two flops (``blff_reset_sync``). Each FIFO side is reset by the AND of both pins through its own domain's synchronizer (``blff_link_in`` and ``blff_link_out``), which is why either reset flushes both FIFOs and why both clocks must run. From release 3.2 the link side's synchronizer is cleared at once by ``rst_tl_n`` alone and samples the AND on ``clk_tl`` (``eco/rtl_link_reset.patch``). The kernels sit in SRAMs with no reset, and the enables are core registers with a reset value of 0.

.. list-table::
   :header-rows: 1

   * - Step
     - Simulated by
     - Not simulated
   * - 1 to 3
     - the testbench, which holds both resets low from time 0 while the clocks start at random phases, on the RTL and on the synthesized and final netlists (sign-off's bench and gatesim checks, signoff-3); the four-state reset simulation (``make check-reset-x``), which asserts both resets for exactly 128 ns from an unknown state, on the RTL and the synthesized netlist
     - a clock that stops during reset, and a reset shorter than 128 ns, both outside the specification; every netlist run is without cell delays, and the reset paths are timed by sign-off instead
   * - 4
     - the testbench releases the resets at independent times from 130 to 210 ns after power-up, checks that a residual at edge R + 3 is captured and one at R + 2 is not, and that ``tl_in_ready`` is high three ``clk_tl`` cycles after the release
     - none
   * - 5
     - the testbench loads the kernels before it sets the enables
     - none
   * - later resets
     - the testbench's ``reset_core``, ``reset_link`` and ``reset_sweep`` runs, with each reset alone and both together, at 128 ns and longer, in mid-traffic and in each cycle of a word's crossing between the clocks
     - none

Test mode
~~~~~~~~~

The tester takes the block through scan as follows.

1. Set ``test_mode`` high and keep it high for the whole test. It takes each reset straight from its pin past the synchronizers and lets each ``scan_out`` show its chain's last flop.
2. Hold ``rst_core_n`` and ``rst_tl_n`` high throughout shift and capture. In test mode a low reset clears the flops at once.
3. Set ``scan_en`` high and shift, with both clocks at 25 MHz or slower. ``scan_en`` opens every clock gate and holds every SRAM memory enable low, so shifting does not access the macros. Chain 0 (317 flops) shifts on ``clk_tl`` and chains 1 to 7 (613 or 614 flops) on ``clk_core``, so a full load takes 614 cycles of both clocks. The shift constraints allow the tester up to 8.0 ns after a rising edge to change an input, and expect it to sample outputs no earlier than 8.0 ns before the next one.
4. Set ``scan_en`` low while both clocks are low and apply the primary inputs. Capture with one ``clk_core`` edge one shift period after the last shift edge, then one ``clk_tl`` edge at least one shift period later. Set ``scan_en`` high again while both clocks are low, at least one shift period after the ``clk_tl`` edge, and shift the result out while the next pattern goes in. The two clocks are unrelated in the constraints and no hold check is made between them, so this order is what keeps the crossings between them (the link FIFOs' words, Gray pointers and synchronizer stages) from racing. A clock gate passes the capture edge only if its functional enable is high, so the patterns must be generated with the gates' enables.
5. To leave test mode, set ``scan_en`` and ``test_mode`` low and run the power-up sequence from step 2 with the clocks at their functional frequencies. The 128 ns are eight ``clk_tl`` cycles at 62.5 MHz, so with slower clocks the reset must last eight cycles of the slower clock instead. Then load the kernels again.

Note that in capture the SRAM enables and addresses follow the loaded flops, so the ``clk_core`` capture edge can write any kernel, lookahead or history word. The registers that take SRAM read data at that edge see the data of the macro's last read before shifting, and a pattern must treat them as unknown unless it knows that read. In release 3.0 ``test_mode`` opened every clock gate and the macros were accessed at every shift clock, so shifting could also write any SRAM word. The reset synchronizer flops are in the chains too, so the moment ``test_mode`` falls they may hold either level, and the reset in step 5 is what brings the core to a known state.

Each step is checked against the RTL of revision 3.1 (``eco/rtl.patch``) as follows. ``scan_en`` drives the test enable of every clock gate cell (``blff_clock_gate``), and the SRAM wrappers (``blff_sram_sp``, ``blff_sram_tp``) hold the memory enable of every port low while it is high. ``test_mode`` drives the bypass of both reset synchronizers. The gate on each ``scan_out`` and the chains themselves are added in the layout and checked on the final database by the floorplan check.

.. list-table::
   :header-rows: 1

   * - Step
     - Simulated by
     - Not simulated
   * - 1 to 3
     - the scan shift simulation on the placed and final netlists (``make check-scan``, ``make check-scan-final``), with ``test_mode`` and ``scan_en`` high and both resets high from the start, and both clocks at 25 MHz in phase for 1,244 cycles, comparing every bit through all eight chains; on revision 3.1's ECO netlist the same simulation also asserts that no memory enable is high while ``scan_en`` is high (``make check-scan-eco``, run eco-3)
     - entering test mode from functional operation; the simulation has no cell delays, and the shift timing is covered by sign-off in shift mode instead (signoff-3: worst setup or output check +19.136 ns at the slow corner, hold +0.080 ns at the fast corner)
   * - 4
     - revision 3.1's capture check on the ECO netlist (``make eco-check-capture``, run eco-3), 87 patterns of 64 random and 23 directed loads, each captured by one ``clk_core`` edge and one ``clk_tl`` edge 40 ns later, with every unloaded bit compared with the patched RTL and every clock gate seen with its enable high and low
     - one seed of random loads; the simulation has no cell delays, and the capture paths are timed only by sign-off in shift mode, where ``scan_en`` is left free; no capture pattern set exists for 3.0
   * - 5
     - none
     - leaving test mode and the reset that follows it; the reset alone is covered as in the power-up table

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
     - the final layout with the SRAM layouts merged, its DEF, and the netlist of every instance with a signal connection, the antenna diodes included; only the filler cells are left out
   * - ``blff_functional.v``
     - the layout flow's own netlist, which also leaves out the antenna diodes; it is the one that the equivalence proofs and the gate-level simulations read
   * - ``blff.lef``
     - the abstract: pins on their layers with the antenna areas of every signal pin, and every layer that the block uses blocked over the whole die, so the chip routes over it on TopMetal2 only
   * - ``blff_pins.csv``
     - the pin table: every signal pin with its bit, direction, edge, layer and centre in um, in order along each edge
   * - ``blff_slow_1p08V_125C.spef``, ``blff_typ_1p20V_25C.spef``, ``blff_fast_1p32V_m40C.spef``
     - parasitics of the routed layout from sign-off's extraction, which scales the kit's nominal capacitance by 1.12 for the slow corner and 0.88 for the fast one
   * - ``blff_func_CORNER.sdc``, ``blff_shift_CORNER.sdc``
     - the constraints of each mode, written out flat on the routed layout at each corner; port delays count from the register clock pin nearest the mean clock arrival at that corner, so the reference pin can differ between corners
   * - ``blff_slow_1p08V_125C.lib``, ``blff_typ_1p20V_25C.lib``, ``blff_fast_1p32V_m40C.lib``
     - timing models of the functional mode, each written in a session with only its corner's Liberty and parasitics loaded, from that corner's functional constraints without driving cells and with no source latency; they include the block's clock tree delay
   * - ``blff_shift_slow_1p08V_125C.lib``, ``blff_shift_typ_1p20V_25C.lib``, ``blff_shift_fast_1p32V_m40C.lib``
     - timing models of shift mode, written in the same way from the shift constraints
   * - ``build/handoff_150/``
     - the same constraints, timing models and tables for the 150 MHz grade, written at 6.6667 ns, beside links to the parasitics of ``build/handoff``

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
     - 0.728
     - 1.872
   * - ``clk_core``
     - fast
     - 0.317
     - 0.877
   * - ``clk_tl``
     - slow
     - 0.895
     - 0.929
   * - ``clk_tl``
     - fast
     - 0.398
     - 0.425

These are the model's ``min_clock_tree_path`` and ``max_clock_tree_path`` at an ideal clock edge, from the hand-off of run signoff-3. The longest ``clk_core`` path reaches the registers. The shortest ends at the SRAM clock pins, which the tree clocks about 1.0 ns ahead of the registers at the slow corner.

The models were written with the block's 5% on-chip variation in place. The writer derates the paths inside the block into the setup and hold checks of the inputs, and leaves the clock-to-output arcs and the clock tree delays plain. The chip must therefore apply its own cell and net derates to the model instance as to any other cell, and must not add ``-cell_check`` derates to it, since that would derate the inside of the block twice.

Each input is specified for a driver of ``sg13g2_buf_4``. The model gives each pin's capacitance as one lumped value, wire included, so a driver at the end of a long, resistive port net is timed slower in the model than in flat timing. Against flat timing this stays within 10 ps on the functional inputs and within 22 ps on ``scan_in[7:1]``, but reaches 55 ps on ``scan_in[0]``, whose pin on the south edge is joined by a long wire to its first buffer (about 1.2 mm and 0.16 pF before the spare cells were added).

In shift mode the chip times the scan ports (``scan_in``, ``scan_en`` and ``scan_out``) flat, from the final netlist and the SPEF of the block, because on ``scan_in[0]`` the shift model reads setup 55 ps pessimistic and hold 50 ps optimistic at the slow corner (run signoff-3). Every other port can be timed with the shift model of each corner, which holds ``test_mode`` high. Both clocks run at 25 MHz, and our test top times them as one synchronous pair, so ``scan_en`` is also checked against the ``clk_tl`` registers. A flat session at the chip looks like this, one corner per session, with the standard cells and SRAMs of that corner read first::

    read_verilog blff.v
    read_verilog chip.v
    link_design -hier chip
    read_spef -path u_blff blff_slow_1p08V_125C.spef
    read_spef chip_slow.spef
    read_sdc chip_shift.sdc

Note that the chip's SPEF must name the block's pins as nodes (``u_blff:scan_in[0]``) on every net that reaches the block, clocks included. Where a chip net has no parasitics, the timer finds the block's port nets cut off from their drivers and drops their resistance, which took up to 0.19 ns off ``cor_out_data[89]`` and about 20 ps off the clock arrival in our test.

The hand-off netlist contains the antenna diodes (``sg13g2_antennanp``, nine on each of the 1.0 and 1.1 layouts and four on 2.0's, listed under Antenna data), as the DEF, the SPEF and the GDS do, so a flat session finds every node of the SPEF and a chip LVS that reads the netlist finds every device. ``make handoff`` holds the netlist to the DEF: every instance that a DEF net connects must be in it and no other, and ``make check-handoff-netlist-fault`` sees the same check fail on the functional netlist, which lacks the diodes. Up to release 1.1 the hand-off netlist was the functional one, and in run handoff-2 the diodes' load moved the ports they sit on by 2 ps at most.

The comparison of both views in a test top is recorded in ``runs/handoff-2.rst``, and its figures on the release layout in ``runs/signoff-3.rst``.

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
* Each output gets ``ANTENNADIFFAREA``, the diffusion of its driver's output pin, 0.7068 to 0.7086 um2 on all 497 outputs in release 3.0, whose drivers are ``sg13g2_buf_1`` (run signoff-11).
* On the release layout (run signoff-3), nine inputs also carry ``ANTENNADIFFAREA`` from an antenna diode (``sg13g2_antennanp``, 2.0154 um2) that the router's antenna repair put on their nets inside the block: ``res_in_data[76]``, ``res_in_data[129]``, ``res_in_data[144]``, ``scan_in[0]``, ``scan_in[2]``, ``scan_in[3]``, ``scan_in[4]``, ``scan_in[6]`` and ``tl_in_data[4]``. The diodes differ from layout to layout, and the abstract gives those of its own layout.

The abstract writer already gives both areas, with partial metal, cut and side areas and the block's own maximum antenna ratios for each pin. It names the highest layer of the port's net for the gate and diffusion areas, which is where the last gate joins the pin but not always the first. ``flow/handoff_antenna.tcl`` runs after the writer in ``make handoff``. It computes both areas from the database, fails if any value of the writer differs by more than 0.0005 um2, and adds what is missing:

* the gate area again on the pin's own layer, so that a checker that reads layers counts the chip's wires from the layer where they meet the pin (122 inputs whose net rises above the pin layer on the release layout, 107 in run handoff-lef-1);
* where the writer gives none, the gate area on the pin layer and the diffusion area on the highest layer of the net, since the driver protects the chip's wires only once that layer joins it.

With OpenROAD's own abstract writer, which writes no antenna data at all, the step added 498 gate areas and 502 diffusion areas on the same layout, and the LEF check passed on the result. The partial areas and ratios are then missing, and only the writer that the flow uses gives them. The step does not check them.

The writer also gives the block's own cumulative ratio on each input (``ANTENNAMAXAREACAR``), which the chip's wires add to. On the release layout, on inputs without a diode inside, it reaches 199.1 on ``res_in_data[131]``, 198.5 on ``res_in_data[77]`` and 198.4 on ``res_in_valid``, against 200, so the chip has almost no room on these nets. Inputs with a diode inside have a higher allowed ratio, and their figure (up to 1,058 on ``scan_in[0]``) is read against it. A diode beside each such pin on the chip's side is the simplest cure.

Note that in run handoff-lef-1, before the spare cells, four inputs, ``scan_in[1]``, ``scan_in[2]``, ``tl_in_valid`` and ``tl_out_ready``, carried 39.8 to 155.1 um2 of metal inside the block on the pin side, more than 200 times their gate area. That metal joins the gate only on Metal4 or Metal5, so the block's own ratio stays within the limit, but a checker that counts all of it against the gate area given on the pin layer reports these four pins. A diode on the chip's side of each net clears that report too. This count was not repeated on the release layout.

LEF check
---------

``scripts/check_lef.tcl`` holds ``blff.lef`` to the final database and exits with 1 on any difference or on any line that it cannot read. It checks:

* the macro's name, class, origin and size against the die;
* that the pins are exactly the database's ports, each with its direction, use, layer and rectangles;
* that the supply pins (``VDD`` as POWER, ``VSS`` as GROUND) lie on TopMetal1 only;
* that every input has a gate area on its pin layer and every output a diffusion area;
* that Metal1 to TopMetal1 are each blocked over the whole die and no other layer is blocked, so TopMetal2 stays free for the chip.

``make check-lef`` runs it after ``make handoff``, and ``make check-lef-fault`` moves ``cor_out_data[3]`` one Metal3 track (0.42 um) up the east edge in a copy of the LEF and passes only when the check reports that pin. Both are among the own checks of ``make signoff``. ``make recheck-lef`` runs the same check on the abstract as it stands and remakes nothing, which sign-off's ``faults`` check uses with the same fault (``tests/faults/README.rst``). The antenna values themselves are compared with the database by the antenna step when it writes them. The check does not compare the abstract with the GDS.

Views and their checks
----------------------

Every view of ``build/handoff`` is listed below with the check that covers it, the runs that made that check and what is left unchecked. Every check in the table ran again in ``make signoff`` of run signoff-3 on the release layout and passed there. The earlier runs named are those that first recorded the check, on the layout before the spare cells.

.. list-table::
   :header-rows: 1

   * - View
     - Check
     - Run
     - Not checked
   * - ``blff.gds``
     - sign-off's DRC with the kit's main and extra rules (0 markers) and LVS (clean)
     - signoff-3
     - the density rules, which fail for lack of fill until the chip fills the block
   * - ``blff.def``
     - sign-off's placement, routing (router's checker, opens, shorts), antenna, grid, macro and static drop checks, and the project's floorplan and slice checks on the final database
     - signoff-3
     - nothing further
   * - ``blff.v``
     - every instance that the DEF connects and no other (``make handoff``, with a fault target on the functional netlist)
     - reset-1
     - equivalence and simulation read the functional netlist, which differs from it by the antenna diodes only
   * - ``blff_functional.v``
     - equivalence with the RTL (``make equiv-final`` and sign-off's equiv check); the testbench on the netlist from four start states (gatesim); the scan shift simulation through all eight chains
     - signoff-3
     - ``scan_en`` is held at 0 in equivalence and in the testbench; every simulation runs without cell delays
   * - ``blff.lef``
     - the LEF check against the final database: outline, every pin's name, direction, use and shapes, the supply pins on TopMetal1, an antenna area on every signal pin and the blockages (``make check-lef``, with a moved-pin fault); every gate and diffusion area against the database when ``make handoff`` writes it
     - handoff-lef-1, signoff-3
     - the partial metal areas and the block's own antenna ratios, which the abstract writer gives and nothing compares; the abstract against the GDS
   * - ``blff_pins.csv``
     - written from the final database, failing on a pin off the die edge or with more than one shape; in handoff-lef-1 every bus rose along its edge in bit order and each pass-through bit had the same y on both edges
     - handoff-lef-1, signoff-3
     - no check of its own compares it with the abstract
   * - ``blff_CORNER.spef``
     - sign-off's own extraction, which its timing reads; every loaded net annotated (parasitics check)
     - handoff-1, signoff-3
     - the slow and fast corners scale the nominal capacitance by 1.12 and 0.88 and were not compared with the kit's minimum and maximum rules
   * - ``blff_func_CORNER.sdc``, ``blff_shift_CORNER.sdc``
     - each constraints session's worst slack against sign-off's; in signoff-3 within 4 ps in shift mode (26 ps on hold at the typical corner) and within 71 ps in func mode
     - handoff-1, signoff-3
     - the remaining difference in func mode is not traced
   * - ``blff_CORNER.lib``, ``blff_shift_CORNER.lib``
     - model comparison: a test top with a register stage on every port, timed with the models and flat with the final netlist and SPEF, at the slow and fast corners in both modes; every judged port within 10 ps in signoff-3 (``make check-handoff-models``)
     - handoff-2, signoff-3
     - the typical corner, the reset ports and ``test_mode``, the scan ports in shift mode (55 ps on ``scan_in[0]``, so the chip times them flat), and path exceptions with ``-through`` or ``-to``, which the models leave out
   * - ``blff_clock_insertion.csv``
     - every register and every SRAM reached by a clock, and every clock net extracted, in each corner's session, or no table is written; with the block's own clock driver the slow and fast means equal sign-off's mean clock arrivals
     - handoff-notes-1, signoff-3
     - not compared with a chip-level tree
   * - ``blff_supply_pins.csv``, ``blff_supply_current.csv``
     - the stripe currents add up to the workload power within 1%, or no table is written; sign-off's power and static drop checks passed in the same run
     - handoff-notes-1, signoff-3
     - the slow and fast corners, dynamic drop, and current density, which sign-off does not judge

Revision 1.1
------------

Revision 1.1 adds status bit 3 (``interface.rst``, Saturation flag) to the 1.0 layout by a metal-only change of 33 spare cells in 15 groups (``runs/eco-1.rst``). For the chip it changes only masks above the devices: the GDS differs from 1.0 on Metal1 to Metal5 and Via1 to Via4, and every base layer, TopVia1 and TopMetal1 are as in 1.0. The outline, the pins, their order and the supply pins are unchanged, so a chip that placed 1.0 takes 1.1 without a change of its own floorplan or routing.

``make eco-handoff`` writes the views of 1.1 into ``build/eco/handoff`` with the same rules as for 1.0, from the ECO layout, its final database and sign-off's extraction of it. The LEF abstract and the pin table are identical to those of 1.0 (``make eco-compare``, 0 lines differ), and the models, constraints and parasitics are written afresh, since the block's internal wiring changed. The register read-back of 0x1C is 4 bits wide from 1.1 on, and a chip's software should ignore bit 3 on a 1.0 block, where it reads zero.

Of the 1.0 spare cells, 331 remain free for later fixes. ``spare_cells.rst`` lists every spare and tie cell with its place, which 1.1 keeps, and marks the 33 that 1.1 uses, from the connection table ``scripts/eco_connections.tsv`` in the checks of 1.1 (``eco/checks.patch``), which also gives their connections.

The views of both releases were written again by ``make signoff`` at commit d4b0d68 (run signoff-5), with the hand-off netlist that contains the antenna diodes and the functional netlist beside it. The layouts and the GDS and DEF files are unchanged.
