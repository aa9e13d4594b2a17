// Beam-loading feedforward engine for one six-cavity cryomodule.
/* verilator lint_off UNUSEDSIGNAL */
module blff (
  // CLOCKS, RESETS AND TEST (south)
  input  logic         clk_core,
  input  logic         clk_tl,
  input  logic         rst_core_n,
  input  logic         rst_tl_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // PROBE PASS-THROUGH (west in, east out)
  input  logic [255:0] pt_in_data,
  input  logic         pt_in_valid,
  output logic [255:0] pt_out_data,
  output logic         pt_out_valid,

  // RESIDUALS AND CORRECTIONS (east)
  input  logic [191:0] res_in_data,
  input  logic         res_in_valid,
  output logic [191:0] cor_out_data,
  output logic [5:0]   cor_out_valid,

  // TIMING LINK (north)
  input  logic [31:0]  tl_in_data,
  input  logic         tl_in_valid,
  output logic         tl_in_ready,
  output logic [31:0]  tl_out_data,
  output logic         tl_out_valid,
  input  logic         tl_out_ready
);
/* verilator lint_on UNUSEDSIGNAL */

  parameter int LANES = 6;

  // RESETS
  // The core enters and leaves reset on clock edges, so its flops may take
  // the synchronized reset on their asynchronous pins.
  logic core_rst_n;

  blff_core_reset_sync u_core_reset (
    .clk         (clk_core),
    .async_rst_n (rst_core_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_rst_n)
  );

  // SCAN
  // The chains are stitched after placement, so scan_in and scan_en have no
  // load here.
  assign scan_out = '0;

  // TIMING LINK
  logic [31:0] word_data;
  logic        word_valid;
  logic        word_pop;
  logic [31:0] response_data;
  logic        response_push;
  logic        response_full;

  blff_link_in u_link_in (
    .clk_tl      (clk_tl),
    .clk_core    (clk_core),
    .rst_tl_n    (rst_tl_n),
    .rst_core_n  (rst_core_n),
    .test_mode   (test_mode),
    .tl_in_data  (tl_in_data),
    .tl_in_valid (tl_in_valid),
    .tl_in_ready (tl_in_ready),
    .word_data   (word_data),
    .word_valid  (word_valid),
    .word_pop    (word_pop)
  );

  blff_link_out u_link_out (
    .clk_tl        (clk_tl),
    .clk_core      (clk_core),
    .rst_tl_n      (rst_tl_n),
    .rst_core_n    (rst_core_n),
    .test_mode     (test_mode),
    .response_data (response_data),
    .response_push (response_push),
    .response_full (response_full),
    .tl_out_data   (tl_out_data),
    .tl_out_valid  (tl_out_valid),
    .tl_out_ready  (tl_out_ready)
  );

  // DECODER AND SETTINGS
  logic [7:0]       cycle;
  logic             start_strobe;
  logic             select_strobe;
  logic             product_strobe;
  logic             accumulate_strobe;
  logic             first_pass;
  logic             running;
  logic [7:0]       pass_base;
  logic [7:0]       interval;
  logic [7:0]       lookahead_slot;
  logic             lookahead_busy;
  logic [2:0]       cavity_next;
  logic             refit_next;
  logic [5:0]       refit_lanes;
  logic             interval_write;
  logic [7:0]       interval_value;
  logic             lead_write;
  logic [5:0][4:0]  shift;
  logic [4:0]       step;
  logic [4:0]       lead;
  logic [5:0]       correction_enable;
  logic [5:0]       fit_enable;
  logic             pattern_write;
  logic [7:0]       pattern_slot;
  logic [3:0]       pattern_code;
  logic             slot_pattern;
  logic [3:0]       slot_code;
  logic [9:0]       charge;
  logic             kernel_valid;
  logic             kernel_write;
  logic [2:0]       kernel_cavity;
  logic [7:0]       kernel_tap;
  logic             kernel_q;
  logic [15:0]      kernel_value;
  logic             fit_busy_valid;
  logic [2:0]       fit_busy_cavity;
  logic [5:0][31:0] readback;
  logic [5:0]       lane_saturated;

  blff_control u_control (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .word_data         (word_data),
    .word_valid        (word_valid),
    .word_pop          (word_pop),
    .response_data     (response_data),
    .response_push     (response_push),
    .response_full     (response_full),
    .cycle             (cycle),
    .product_strobe    (product_strobe),
    .lookahead_busy    (lookahead_busy),
    .interval          (interval),
    .interval_write    (interval_write),
    .interval_value    (interval_value),
    .lead_write        (lead_write),
    .shift             (shift),
    .step              (step),
    .lead              (lead),
    .correction_enable (correction_enable),
    .fit_enable        (fit_enable),
    .pattern_write     (pattern_write),
    .pattern_slot      (pattern_slot),
    .pattern_code      (pattern_code),
    .slot_pattern      (slot_pattern),
    .slot_code         (slot_code),
    .charge            (charge),
    .kernel_valid      (kernel_valid),
    .kernel_write      (kernel_write),
    .kernel_cavity     (kernel_cavity),
    .kernel_tap        (kernel_tap),
    .kernel_q          (kernel_q),
    .kernel_value      (kernel_value),
    .fit_busy_valid    (fit_busy_valid),
    .fit_busy_cavity   (fit_busy_cavity),
    .readback          (readback),
    .lane_saturated    (lane_saturated)
  );

  // SEQUENCER
  logic [5:0]  new_residual;
  logic [31:0] fit_residual;

  blff_sequencer u_sequencer (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .interval_write    (interval_write),
    .interval_value    (interval_value),
    .lead_write        (lead_write),
    .fit_enable        (fit_enable),
    .new_residual      (new_residual),
    .cycle             (cycle),
    .start_strobe      (start_strobe),
    .select_strobe     (select_strobe),
    .product_strobe    (product_strobe),
    .accumulate_strobe (accumulate_strobe),
    .first_pass        (first_pass),
    .running           (running),
    .pass_base         (pass_base),
    .interval          (interval),
    .lookahead_slot    (lookahead_slot),
    .lookahead_busy    (lookahead_busy),
    .cavity_next       (cavity_next),
    .refit_next        (refit_next),
    .refit_lanes       (refit_lanes)
  );

  // LOOKAHEAD AND HISTORY
  logic [9:0] relay_charge_west;
  logic [9:0] relay_charge_east;
  logic [9:0] relay_delayed;

  blff_lookahead u_lookahead (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .start_strobe  (start_strobe),
    .running       (running),
    .first_pass    (first_pass),
    .cycle         (cycle),
    .slot          (lookahead_slot),
    .pattern_write (pattern_write),
    .pattern_slot  (pattern_slot),
    .pattern_code  (pattern_code),
    .slot_pattern  (slot_pattern),
    .slot_code     (slot_code)
  );

  blff_history u_history (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .cycle             (cycle),
    .start_strobe      (start_strobe),
    .first_pass        (first_pass),
    .pass_base         (pass_base),
    .lead              (lead),
    .charge            (charge),
    .relay_charge_west (relay_charge_west),
    .relay_charge_east (relay_charge_east),
    .relay_delayed     (relay_delayed)
  );

  // LANES
  // Lane l serves cavity l. Lanes 0 to 2 stand in the west kernel column and
  // lanes 3 to 5 in the east one, each fed by its own history relay.
  logic [5:0][15:0] operand_tap_i;
  logic [5:0][15:0] operand_tap_q;
  logic [5:0]       result_valid;
  logic [5:0][31:0] result;
  logic             update_valid;
  logic [2:0]       update_cavity;
  logic [7:0]       update_address;
  logic [31:0]      update_data;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    blff_lane #(
      .CAVITY (lane)
    ) u_lane (
      .clk               (clk_core),
      .rst_n             (core_rst_n),
      .test_mode         (test_mode),
      .start_strobe      (start_strobe),
      .product_strobe    (product_strobe),
      .correction_enable (correction_enable[lane]),
      .refit_next        (refit_lanes[lane]),
      .shift             (shift[lane]),
      .relay_charge      ((lane < 3) ? relay_charge_west : relay_charge_east),
      .command_valid     (kernel_valid),
      .command_write     (kernel_write),
      .command_cavity    (kernel_cavity),
      .command_tap       (kernel_tap),
      .command_q         (kernel_q),
      .command_value     (kernel_value),
      .fit_valid         (update_valid),
      .fit_cavity        (update_cavity),
      .fit_address       (update_address),
      .fit_data          (update_data),
      .operand_tap_i     (operand_tap_i[lane]),
      .operand_tap_q     (operand_tap_q[lane]),
      .readback          (readback[lane]),
      .result_valid      (result_valid[lane]),
      .result            (result[lane]),
      .saturated         (lane_saturated[lane])
    );
  end

  // FITTER
  blff_fitter u_fitter (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .cycle             (cycle),
    .start_strobe      (start_strobe),
    .select_strobe     (select_strobe),
    .product_strobe    (product_strobe),
    .accumulate_strobe (accumulate_strobe),
    .refit_next        (refit_next),
    .cavity_next       (cavity_next),
    .step              (step),
    .fit_residual      (fit_residual),
    .operand_tap_i     (operand_tap_i),
    .operand_tap_q     (operand_tap_q),
    .relay_delayed     (relay_delayed),
    .preload_valid     (kernel_valid && kernel_write),
    .preload_cavity    (kernel_cavity),
    .busy_valid        (fit_busy_valid),
    .busy_cavity       (fit_busy_cavity),
    .update_valid      (update_valid),
    .update_cavity     (update_cavity),
    .update_address    (update_address),
    .update_data       (update_data)
  );

  // EAST EDGE
  blff_east_io u_east_io (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .res_in_data   (res_in_data),
    .res_in_valid  (res_in_valid),
    .start_strobe  (start_strobe),
    .cavity_next   (cavity_next),
    .new_residual  (new_residual),
    .fit_residual  (fit_residual),
    .result_valid  (result_valid),
    .result        (result),
    .cor_out_data  (cor_out_data),
    .cor_out_valid (cor_out_valid)
  );

  // PASS-THROUGH
  blff_passthru u_passthru (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .pt_in_data   (pt_in_data),
    .pt_in_valid  (pt_in_valid),
    .pt_out_data  (pt_out_data),
    .pt_out_valid (pt_out_valid)
  );

endmodule
