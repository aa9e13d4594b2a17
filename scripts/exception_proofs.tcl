# RESETS
exception {set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]} \
  modes func \
  reason {rst_core_n is asynchronous to both clocks. One clk_core period bounds its paths, which end at reset synchronizers only.} \
  proof {The pin is sampled by the three-flop core sampler and the link side's two-flop synchronizers, which it clears in release 3.0 and reaches at their data pins from revision 3.2 on. Sign-off's crossings check holds them to the listed reset scheme (run signoff-2). The testbench asserts each reset alone and together in mid-traffic (runs test=reset_core, test=reset_link, test=reset_sweep).} \
  paths {
    {rst_core_n u_core_reset.stage1*/D}
    {rst_core_n u_link_*.u_core_reset_sync.stage1*/D}
    {rst_core_n u_link_*.u_tl_reset_sync.stage?*/RESET_B}
    {rst_core_n u_link_*.u_tl_reset_sync.stage?*/D}
  }

exception {set_false_path -hold -from [get_ports rst_core_n]} \
  modes func \
  reason {A hold check from an asynchronous pin into a synchronizer has no meaning, since its edge has no relation to the capturing clock.} \
  proof {As for the bound on the same pin: only reset synchronizers are reached.} \
  paths {
    {rst_core_n u_core_reset.stage1*/D}
    {rst_core_n u_link_*.u_core_reset_sync.stage1*/D}
    {rst_core_n u_link_*.u_tl_reset_sync.stage?*/RESET_B}
    {rst_core_n u_link_*.u_tl_reset_sync.stage?*/D}
  }

exception {set_max_delay $link_period -ignore_clock_latency -from [get_ports rst_tl_n]} \
  modes func \
  reason {rst_tl_n is asynchronous to both clocks. One clk_tl period bounds its paths, which end at reset synchronizers only.} \
  proof {The pin is asserted asynchronously into the link side's two-flop synchronizers, which from revision 3.2 on also sample it at their data pins, and sampled by the core side's synchronizers, which sign-off's crossings check holds to the listed reset scheme (run signoff-2). The testbench covers it in runs test=reset_link and test=reset_sweep.} \
  paths {
    {rst_tl_n u_link_*.u_core_reset_sync.stage1*/D}
    {rst_tl_n u_link_*.u_tl_reset_sync.stage?*/RESET_B}
    {rst_tl_n u_link_*.u_tl_reset_sync.stage?*/D}
  }

exception {set_false_path -hold -from [get_ports rst_tl_n]} \
  modes func \
  reason {A hold check from an asynchronous pin into a synchronizer has no meaning, since its edge has no relation to the capturing clock.} \
  proof {As for the bound on the same pin: only reset synchronizers are reached.} \
  paths {
    {rst_tl_n u_link_*.u_core_reset_sync.stage1*/D}
    {rst_tl_n u_link_*.u_tl_reset_sync.stage?*/RESET_B}
    {rst_tl_n u_link_*.u_tl_reset_sync.stage?*/D}
  }

exception {set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]} \
  modes shift \
  reason {With test_mode high the pin drives the reset of every clk_core register and the link handshake directly. One shift period bounds that tree. The tester holds the reset inactive while it shifts and captures.}

exception {set_false_path -hold -from [get_ports rst_core_n]} \
  modes shift \
  reason {The tester does not change the reset pins while it shifts and captures, so there is no reset edge to check removal against.} \
  proof {The integration notes require both reset pins to stay inactive in shift mode, and the scan shift simulation holds them so through all eight chains (tests/scan).}

exception {set_max_delay $link_period -ignore_clock_latency -from [get_ports rst_tl_n]} \
  modes shift \
  reason {With test_mode high the pin drives the reset of every clk_tl register directly. One shift period bounds that tree. The tester holds the reset inactive while it shifts and captures.}

exception {set_false_path -hold -from [get_ports rst_tl_n]} \
  modes shift \
  reason {The tester does not change the reset pins while it shifts and captures, so there is no reset edge to check removal against.} \
  proof {The integration notes require both reset pins to stay inactive in shift mode, and the scan shift simulation holds them so through all eight chains (tests/scan).}

# CLOCK DOMAIN CROSSINGS
exception {set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_tl] -to [get_clocks clk_core]} \
  modes func \
  reason {clk_tl and clk_core are asynchronous. One clk_core period bounds the skew between Gray pointer bits and keeps a FIFO word stable before it is selected.} \
  proof {Every covered path is a listed crossing: Gray write pointer into its two-flop synchronizer, FIFO words into the command register behind the mux that the synchronized pointer qualifies, the link side's synchronized reset into the hold synchronizer, and rst_tl_n into the core reset synchronizers. Sign-off's crossings check holds each to its scheme (run signoff-2), and the FIFO testbench covers the pointers (tests/fifo).} \
  paths {
    {u_link_in.u_fifo.write_gray* u_link_in.u_fifo.u_write_gray_sync.stage1*/D}
    {u_link_out.u_fifo.read_gray* u_link_out.u_fifo.u_read_gray_sync.stage1*/D}
    {u_link_in.u_fifo.g_word*.word* u_control.command*/D}
    {u_link_*.u_tl_reset_sync.stage2* u_link_*.u_fifo.g_*_hold.u_hold_sync.stage1*/D}
    {rst_tl_n u_link_*.u_core_reset_sync.stage1*/D}
  }

exception {set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_tl]} \
  modes func \
  reason {clk_core and clk_tl are asynchronous. One clk_core period bounds the skew between Gray pointer bits and keeps a FIFO word stable before it is selected.} \
  proof {Every covered path is a listed crossing: Gray pointers into their two-flop synchronizers, response FIFO words into tl_out_data behind the qualified mux, and rst_core_n into the link side's reset synchronizers. Sign-off's crossings check holds each to its scheme (run signoff-2), and the FIFO testbench covers the pointers (tests/fifo).} \
  paths {
    {u_link_in.u_fifo.read_gray* u_link_in.u_fifo.u_read_gray_sync.stage1*/D}
    {u_link_out.u_fifo.write_gray* u_link_out.u_fifo.u_write_gray_sync.stage1*/D}
    {u_link_out.u_fifo.g_word*.word* u_link_out.tl_out_data*/D}
    {rst_core_n u_link_*.u_tl_reset_sync.stage?*/RESET_B}
    {rst_core_n u_link_*.u_tl_reset_sync.stage?*/D}
  }

exception {set_false_path -hold -from [get_clocks clk_tl] -to [get_clocks clk_core]} \
  modes func \
  reason {Hold between edges of unrelated clocks is not a real check. The bound above keeps the crossing timed.} \
  proof {The same crossings as the bound in this direction.} \
  paths {
    {u_link_in.u_fifo.write_gray* u_link_in.u_fifo.u_write_gray_sync.stage1*/D}
    {u_link_out.u_fifo.read_gray* u_link_out.u_fifo.u_read_gray_sync.stage1*/D}
    {u_link_in.u_fifo.g_word*.word* u_control.command*/D}
    {u_link_*.u_tl_reset_sync.stage2* u_link_*.u_fifo.g_*_hold.u_hold_sync.stage1*/D}
    {rst_tl_n u_link_*.u_core_reset_sync.stage1*/D}
  }

exception {set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_tl]} \
  modes func \
  reason {Hold between edges of unrelated clocks is not a real check. The bound above keeps the crossing timed.} \
  proof {The same crossings as the bound in this direction.} \
  paths {
    {u_link_in.u_fifo.read_gray* u_link_in.u_fifo.u_read_gray_sync.stage1*/D}
    {u_link_out.u_fifo.write_gray* u_link_out.u_fifo.u_write_gray_sync.stage1*/D}
    {u_link_out.u_fifo.g_word*.word* u_link_out.tl_out_data*/D}
    {rst_core_n u_link_*.u_tl_reset_sync.stage?*/RESET_B}
    {rst_core_n u_link_*.u_tl_reset_sync.stage?*/D}
  }

exception {set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_tl] -to [get_clocks clk_core]} \
  modes shift \
  reason {The clocks stay asynchronous in shift mode, and the FIFO crossings keep their bound. scan_en has an input delay on each clock, so its arrival at the clk_core scan enables against clk_tl falls under this bound too, while each stays fully timed against clk_core.}

exception {set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_tl]} \
  modes shift \
  reason {The clocks stay asynchronous in shift mode, and the FIFO crossings keep their bound. scan_en has an input delay on each clock, so its arrival at the clk_tl scan enables against clk_core falls under this bound too, while each stays fully timed against clk_tl.}

exception {set_false_path -hold -from [get_clocks clk_tl] -to [get_clocks clk_core]} \
  modes shift \
  reason {Hold between edges of unrelated clocks is not a real check. Every scan enable keeps its hold check against its own clock.}

exception {set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_tl]} \
  modes shift \
  reason {Hold between edges of unrelated clocks is not a real check. Every scan enable keeps its hold check against its own clock.}

# TEST CONTROLS
exception {set_case_analysis 0 [get_ports scan_en]} \
  modes func \
  reason {scan_en is held low in functional operation, so every scan flop captures its D input.} \
  proof {The interface specification holds scan_en low in functional operation.} \
  pins scan_en

exception {set_case_analysis 0 [get_ports test_mode]} \
  modes func \
  reason {test_mode is held low in functional operation, so every clock gate and reset synchronizer is in its functional path.} \
  proof {The interface specification holds test_mode low in functional operation.} \
  pins test_mode

exception {set_case_analysis 1 [get_ports test_mode]} \
  modes shift \
  reason {Shift mode holds test_mode high, which takes the resets straight from their pins and lets scan_out show the chains. The clock gates open on scan_en, which the mode leaves free, from revision 3.1 on. In release 3.0 test_mode opens them.} \
  proof {The mode is defined by test_mode high (integration notes, Clocks and resets).} \
  pins test_mode

exception {set_false_path -from [get_ports {scan_in[*]}]} \
  modes func \
  reason {With scan_en low, scan_in reaches only scan data pins, which the flops do not capture. Liberty gives their setup check without a condition.} \
  proof {Each covered path ends at the SCD pin of the first flop of a chain, and the SCE pin of that flop is reached from scan_en, which the mode holds low. The testbench drives random scan_in on every cycle with scan_en low and checks every output against the model, and sign-off runs it on the final netlist (gatesim, run signoff-2).} \
  paths {
    {scan_in* */SCD}
  } \
  held {scan_en SCE 0}
