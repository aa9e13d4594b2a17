eco-2: the valid outputs' drivers, and two layouts built at 150 MHz
===================================================================

Run grade-1 found one check failing on the 2.0 layout at 150 MHz: the core reset's clear of ``cor_out_valid[2]`` reaches the port 0.261 ns after the chip's sampling window at edge F + 3 opens. The cause is the port driver, a ``buf_1`` beside the register near the spine that drives 824 um of wire to the east edge (``doc/plan.rst``, Revision 2.1). We tried three fixes, each planned and read by a reviewer before it was made.

Layouts built at 150 MHz
------------------------

Attempt 1 built a new layout with ``constraints/blff_flow.sdc`` at the grade's period, a 0.5 ns transition bound on every output and repair aiming 20% inside every slew limit. Attempt 2 built it at the grade's period with nothing else changed. Both were judged at global route over eight seeds of the placer with ``tools/placement_draws.sh``, in scratch checkouts at the flow's eight threads, with the flow's placement options. Seed 1 is the flow's own draw. The third row is the layout that we keep, built to global route at commit 50ad9e7: its draws equal those of groute-8's row for the same setting, seed for seed.

.. list-table::
   :header-rows: 1

   * - Layout
     - Tracks over the adjusted capacity, seeds 1 to 8
     - Mean
     - Draws at zero
     - Setup at global route, slow (ns)
   * - attempt 1, 150 MHz with the output bound
     - **6**, 1, 2, 1, 3, 5, 3, 2
     - 2.9
     - none
     - +0.40 to +0.73 at 150 MHz
   * - attempt 2, 150 MHz alone
     - **2**, 6, 4, 2, 3, 2, 2, 5
     - 3.3
     - none
     - +0.42 to +0.71 at 150 MHz
   * - 2.0, 137.5 MHz
     - **0**, 6, 17, 10, 1, 1, 16, 6
     - 7.1
     - seed 1
     - +0.69 to +0.81 at 137.5 MHz

The layouts built at 150 MHz overflow less on average than 2.0's, by about 4 tracks, but none of their sixteen draws ends at zero, and the flow's own draws end at 6 and 2 tracks. In attempt 1 four of the six edges lie at lane 4's inner top corner, where every 2.0 draw that overflowed did too, and two in lane 5's strip under its kernel's pins. The layout must end global route without overflow at the flow's own draw, and picking another seed was not done, so neither build went past global route. At global route they had 0.3 to 0.5 ns more setup slack at 150 MHz than 2.0's draw has there. The fanout violations that repair met in the first build (450 at placement, 639 at global route, none in 2.0) and its 1,412 cells upsized at global route (327 in 2.0) were not looked into further.

The review of attempt 1 also found that the flow's estimate of these port transitions is 1.4 to 2 times below sign-off's extraction, so a bound met in the flow could still fail sign-off's electrical check, and that the data outputs need no bound, since the reset classes judge their clears through their valid.

The ECO
-------

Attempt 3 keeps 2.0's layout through detailed routing and fill, and adds a stage after them (``flow/eco_port_drivers.tcl``, ``make finish``). Every valid output whose port driver stands more than 300 um from its pin takes an ``sg13g2_buf_8``. The stage's log on the 2.0 database::

   ECO: cor_out_valid[0]  driven by output2980 (sg13g2_buf_2), 1029.6 um from its pin
   ECO: cor_out_valid[1]  driven by output2981 (sg13g2_buf_1), 833.2 um from its pin
   ECO: cor_out_valid[2]  driven by output2982 (sg13g2_buf_1), 823.8 um from its pin
   ECO: cor_out_valid[3]  driven by output2983 (sg13g2_buf_1), 178.2 um from its pin
   ECO: cor_out_valid[4]  driven by output2984 (sg13g2_buf_1), 152.0 um from its pin
   ECO: cor_out_valid[5]  driven by output2985 (sg13g2_buf_1), 208.7 um from its pin
   ECO: pt_out_valid      driven by hold10590 (sg13g2_buf_1), 18.0 um from its pin
   ECO: output2980 sg13g2_buf_2 -> sg13g2_buf_8
   ECO: output2981 sg13g2_buf_1 -> sg13g2_buf_8
   ECO: output2982 sg13g2_buf_1 -> sg13g2_buf_8
   ECO: 3 drivers changed, no other cell moved, 6 nets to route again

Its global route reported no overflow, the router no violation and the antenna check none. Everything before the stage is 2.0's, byte for byte, so the flow's draw, the clock and reset trees and the spread of the third row above are the kept layout's.

The clear of each valid output at the slow corner with sign-off's parasitics (``make valid-clears`` at each grade), before and after the ECO:

.. list-table::
   :header-rows: 1

   * - Port
     - Driver before / after
     - 150 MHz before (ns)
     - 150 MHz after (ns)
     - 137.5 MHz after (ns)
     - Port transition after (ns)
   * - ``cor_out_valid[0]``
     - ``buf_2`` / ``buf_8``
     - +0.514
     - +0.767
     - +1.373
     - 0.244
   * - ``cor_out_valid[1]``
     - ``buf_1`` / ``buf_8``
     - +0.354
     - +0.749
     - +1.355
     - 0.130
   * - ``cor_out_valid[2]``
     - ``buf_1`` / ``buf_8``
     - **-0.261**
     - +0.410
     - +1.016
     - 0.207
   * - ``cor_out_valid[3]``
     - ``buf_1``
     - +0.283
     - +0.283
     - +0.889
     - 0.268
   * - ``cor_out_valid[4]``
     - ``buf_1``
     - +0.196
     - +0.189
     - +0.795
     - 0.301
   * - ``cor_out_valid[5]``
     - ``buf_1``
     - +0.313
     - +0.313
     - +0.919
     - 0.279
   * - ``pt_out_valid``
     - ``buf_1``
     - +0.570
     - +0.570
     - +1.176
     - 0.087

The before column is run grade-1's layout, the others the layout of run signoff-10. ``cor_out_valid[4]`` lost 7 ps although its cells did not change: its extracted wire now runs beside a rerouted one. Its port transition stays under 0.31 ns, as do those of every untouched valid output.

``make reset-classes`` now passes at both grades with an empty list of others (525 endpoints classed at 137.5 MHz and 746 at 150 MHz), and ``make check-reset-paths`` passes at both, with the macro windows unchanged from grade-1. Setup at 150 MHz stays at +0.023 ns, since the ECO touches no register path, and the setup-margin classes of grade-1 are unchanged. The ECO's cost and gain, from run signoff-10 against signoff-9, at 137.5 MHz; the hold of the stronger drivers' ports falls, but stays above the block's worst hold of +0.088 ns:

.. list-table::
   :header-rows: 1

   * - Figure at 137.5 MHz
     - 2.0 (signoff-9)
     - 2.1 (signoff-10)
   * - standard-cell area after routing
     - 621,107 um2
     - 621,154 um2
   * - cells after routing
     - 38,951
     - 38,951
   * - power over the measured passes
     - 69.120 mW
     - 69.121 mW
   * - power over the whole run
     - 58.419 mW
     - 58.420 mW
   * - worst output setup, ``func`` slow, the flow's final timing
     - +1.933 ns (``cor_out_valid[2]``)
     - +2.124 ns (``cor_out_data[65]``)
   * - worst output hold, ``func`` fast, the flow's final timing
     - +0.111 ns (``cor_out_data[148]``)
     - +0.094 ns (``cor_out_valid[1]``)
   * - global-route overflow at the flow's draw
     - none
     - none (the same route)

Not done: the ECO's reroute was not repaired against the 10% antenna margin of the route stage, since it touches only outputs, whose drivers protect them, and the input antenna check is unchanged. Moving the ``cor_out_valid`` registers to the east edge, the attempt held in reserve, was not tried.

