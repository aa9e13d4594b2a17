rtl/blff.sv
rtl/blff_async_fifo.sv
rtl/blff_booth_multiplier.sv
rtl/blff_clock_gate.sv
rtl/blff_control.sv
rtl/blff_core_reset_sync.sv
rtl/blff_east_io.sv
rtl/blff_fitter.sv
rtl/blff_history.sv
rtl/blff_lane.sv
rtl/blff_link_in.sv
rtl/blff_link_out.sv
rtl/blff_lookahead.sv
rtl/blff_passthru.sv
rtl/blff_reset_sync.sv
rtl/blff_sequencer.sv
rtl/blff_sram_sp.sv
rtl/blff_sram_tp.sv
rtl/blff_sync.sv
