groute-9: the layout built at 150 MHz with its outputs at their pins
====================================================================

Run estimate-1 fitted the wire estimate, and the layout's constraints then took the 150 MHz period and a 0.5 ns bound on every output's transition (commit 0f8983f). Each build below was taken to global route over eight draws of the placer (seeds 1 to 8; seed 1 is the flow's own draw) with ``tools/placement_draws.sh`` at the flow's eight threads and placement aim, in a scratch checkout, on the same synthesis netlist (sha256 ``403714e1b25b0f8b...``). Figures are tracks over the adjusted capacity after the last repair.

Builds
------

.. list-table::
   :header-rows: 1

   * - Build
     - Commit, or change over it
     - Seeds 1 to 8
   * - registers fixed beside their pins, input port buffers only
     - cec10d9
     - 396, 412, 138, 307, 316, 482, 505, 16
   * - the same, output registers clocked 0.2 ns late
     - caf9eef (seeds 1, 7, 8 in one batch and 2 to 6 in a second)
     - 1, 1, 2, 1, 1, 1, 1, 1
   * - the lag, with the placer's own port buffers on the outputs
     - caf9eef with ``BUFFER_PORTS_ARGS`` unset
     - 92 (seed 1), 121 (3), 328 (7)
   * - each output's register and a fixed port buffer side by side, the rows beside lane 5's kernel included
     - 3ea1fbd's site script without its row rule
     - 23 (seed 1), 22 (3)
   * - the same in the full rows under the kernel only (kept)
     - 3ea1fbd (seeds 1, 3, 7, then 2, 4, 5, 6, 8)
     - 1, 7, 21, 2, 15, 1, 1, 1

Causes
------

* With the registers beside their pins and no lag, every one of the 488 functional outputs was driven by a hold cell (``hold9736`` drove ``cor_out_data[100]`` in seed 7). A register reaches its port in its clock-to-output time, 0.12 to 0.17 ns at the fast corner, where the port's hold budget and the flow's 0.1 ns hold margin ask for 0.15 ns. The strip of registers had no room for the cells, so they stood far away and each output wire left the strip and came back, most of it up the edge column beside the east kernels.
* With the lag no output took a hold cell, and every draw ended 1 or 2 tracks over, at the floors of the upper lane channels. But no output had a port buffer, which sign-off's electrical check requires.
* The placer's own port buffers stood outside the crowded strip, west of the registers, and the wires crossed the strip twice.
* Pairs placed in the rows beside lane 5's kernel crowded the edge column there.
* In the kept build, the edge column's foot at lane 5's lower east corner overflows in draws 3, 4 and 5 (12, 1 and 7 tracks at the tightest cut, Metal2 47/36 in draw 3) with the transport buses of cavities 3 to 5 coming down the column into the registers, and lane 4's channel 1 to 3 tracks over in five draws (``make passages DRAWS=pair2``; the table is in ``doc/plan.rst``, Revision 3.0). Lane 3's saturated results stand in the east end of the upper channel, and where placement put cavity 3's transport registers there too, its whole bus came down the column.

Margin
------

``make groute-margin`` on the flow's draw of the lag build (caf9eef) gives 1 edge over with the adjustments as they are (a fresh route without timing) and 6 with every adjustment raised by 0.05. The same runs on 2.1's global-route database give 1 and 16 edges.

Setup at global route lay between +0.40 and +0.75 ns at the slow corner at 150 MHz in every draw of the last two builds, and hold at the fast corner at +0.100 ns, the flow's margin.

Not done
--------

No build here went past global route. The first build's draws were counted by zone only, not by layer. The lag was measured at the slow corner only (2.000 to 2.309 ns of ``clk_core`` latency with a mean of 2.077 ns in the lag build's seed 8); the hold cells that it moves onto the data and scan inputs of the lagged registers were not counted per draw.
