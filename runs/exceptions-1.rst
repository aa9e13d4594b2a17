exceptions-1: timing exceptions counted on the signed-off layout
================================================================

Sign-off recorded 18,442 excepted endpoints against 33,527 timed ones (``runs/signoff.csv``), which read as if more than half of the design were off timing. We counted every exception of both modes on the final database with a script of our own and held each path that an exception covers in ``func`` to a written proof.

Runs
----

* ``make check-exceptions`` at commit 8da55ae in the working build, whose layout inputs equal those of signoff-2 (the content stamps of synthesis and of every layout stage match the sources). Each mode took one single-threaded session of about 5 seconds, and both passed.
* ``make check-exceptions-fault`` on the same database passed: the count failed on the planted faults as it should.
* ``signoff run signoff/blff.toml --only exceptions -j 2 --out build/signoff-exceptions`` at commit 7348101, with the same constraints. It passed in 706 s with ``exceptions=12 excepted_endpoints=18442``, and its audit sessions gave the same count as ours for every exception.
* ``make exceptions-table`` wrote ``doc/exceptions.rst``, which the plan's Constraints section includes.

::

   Mode func: 11 exceptions; path exceptions cover 228 endpoints, 102 of them distinct; 14461 endpoints timed late before them and 14453 after, 14456 timed early before them and 14423 after
   Exception check in func: passed
   Mode shift: 9 exceptions; path exceptions cover 18214 endpoints, 8803 of them distinct; 19074 endpoints timed late before them and 19074 after, 19074 timed early before them and 14964 after
   Exception check in shift: passed

Findings
--------

The figure adds the two modes, and counts an endpoint once for each path exception that covers it, at the slow corner, as if that exception were absent. The bound and the hold false path on the same paths therefore count every endpoint twice. ``shift`` gives 18,214 of the 18,442: with ``test_mode`` high the reset pins reach the reset of every register, and ``scan_en``, which has an input delay on each clock, reaches every scan enable against the other clock too, which the crossing exceptions cover. Distinct endpoints are 102 in ``func`` and 8,803 in ``shift``.

.. list-table::
   :header-rows: 1

   * - Exception
     - ``func``, count
     - ``func``, sign-off
     - ``shift``, count
     - ``shift``, sign-off
   * - bound from ``rst_core_n``
     - 12
     - 12
     - 4,145
     - 4,145
   * - hold false path from ``rst_core_n``
     - 12
     - 12
     - 4,145
     - 4,145
   * - bound from ``rst_tl_n``
     - 10
     - 10
     - 152
     - 152
   * - hold false path from ``rst_tl_n``
     - 10
     - 10
     - 152
     - 152
   * - bound ``clk_tl`` to ``clk_core``
     - 44
     - 44
     - 4,373
     - 4,373
   * - bound ``clk_core`` to ``clk_tl``
     - 44
     - 44
     - 437
     - 437
   * - hold false path ``clk_tl`` to ``clk_core``
     - 44
     - 44
     - 4,373
     - 4,373
   * - hold false path ``clk_core`` to ``clk_tl``
     - 44
     - 44
     - 437
     - 437
   * - false path from ``scan_in``
     - 8
     - 8
     - not in the mode
     - not in the mode
   * - total
     - 228
     - 228
     - 18,214
     - 18,214

In ``func`` no path between two registers of one clock lies under an exception. Of the covered paths that start at a port, the reset pins end only at reset synchronizers and ``scan_in`` only at the scan data pin of each chain's first flop, whose scan enable is reached from the held ``scan_en``. The paths between registers of the two clocks are the FIFO pointers, the FIFO words and the reset handshake that ``signoff/blff.toml`` lists as crossings. The unclocked endpoints of the reset bounds (five and four) are the test inputs of reset muxes, which ``test_mode`` blocks. We found no defect and propose no change to the constraints.

In ``shift`` the hold false paths on the two reset pins leave 4,110 endpoints without any early check, 4,089 of them reset pins. This relies on the tester holding both resets inactive while it shifts and captures. That was stated only in the crossing reason of the sign-off configuration, so the integration notes now state it too. Every scan enable keeps its setup and hold check against its own clock.

The fault target added, to copies of the ``func`` SDC and of the list of proofs:

::

   FAULT: set_false_path at build/exceptions/fault/broad.sdc:24 covers 199 endpoints of functional paths with no proof, such as res_in_valid to u_east_io.u_residual_gate.u_cell/GATE (port)
   FAULT: set_multicycle_path at build/exceptions/fault/broad.sdc:25 covers 1892 endpoints of functional paths with no proof, such as u_core_reset.stage3$_DFF_P_/Q to u_east_io.cor_out_valid[2]$_DFF_PP0_/RESET_B (inside)
   Error: count_exceptions.tcl, 154 cannot read option -rise of set_false_path -rise -from [get_ports {scan_in[*]}] (build/exceptions/fault/unread.sdc:24)

By hand we also ran the count on a copy of the ``func`` SDC without the constant on ``scan_en``. The ``scan_in`` false path then failed for want of its proof.

Not checked
-----------

* The count runs on the final database, which holds the same netlist as ``build/flow/final/blff.v``, with ideal clocks and no parasitics. Neither changes which paths exist.
* In ``shift`` the covered paths are classified but not held to proofs, since the mode has no functional path.
* Constants count the endpoints of the paths through the held pin (4,610 scan enables for ``scan_en``, 4,240 endpoints for ``test_mode``). Sign-off counts them as exceptions but adds no endpoints for them.
* No new proof or testbench assertion was written. The ``scan_in`` false path rests on the structure that the count checks and on the testbench, which drives random ``scan_in`` with ``scan_en`` low and passed on the final netlist in signoff-2. The reset and crossing exceptions rest on sign-off's crossings check and the reset runs of the testbench.
* ``make signoff`` was not run. The layout will change with the spare cells, and ``make check-exceptions exceptions-table`` must then be run again on the new final database.
