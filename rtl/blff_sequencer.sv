// Pass sequencer: cycle and pass counters, boundary strobes and the refit choice.
module blff_sequencer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,

  // WORDS THAT ACT AT A PASS START
  input  logic       interval_write,
  input  logic [7:0] interval_value,
  input  logic       lead_write,

  // REFIT CONDITIONS
  input  logic [5:0] fit_enable,
  input  logic [5:0] new_residual,

  // PASS TIMING
  output logic [7:0] cycle,
  output logic       start_strobe,
  output logic       select_strobe,
  output logic       product_strobe,
  output logic       accumulate_strobe,
  output logic       first_pass,
  output logic       running,
  output logic [7:0] pass_base,
  output logic [7:0] interval,

  // NEXT PASS
  output logic [7:0] lookahead_slot,
  output logic       lookahead_busy,
  output logic [2:0] cavity_next,
  output logic       refit_next,
  output logic [5:0] refit_lanes
);

  // CYCLE COUNTER AND STROBES
  // Counter value c is held from edge S(p) - 1 + c. The reset values make
  // the first edge after the core reset the start of pass 0. Each strobe is
  // high in the cycle before the edge at which it acts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle             <= 8'd255;
      start_strobe      <= 1'b1;
      select_strobe     <= 1'b0;
      product_strobe    <= 1'b0;
      accumulate_strobe <= 1'b0;
    end else begin
      cycle             <= cycle + 8'd1;
      start_strobe      <= (cycle == 8'd254);
      select_strobe     <= (cycle == 8'd0);
      product_strobe    <= (cycle == 8'd1);
      accumulate_strobe <= (cycle == 8'd2);
    end
  end

  // INTERVAL PRESET
  logic       interval_clk;
  logic [7:0] interval_preset;
  logic       interval_pending;
  logic [7:0] interval_next;

  blff_clock_gate u_interval_gate (
    .clk       (clk),
    .enable    (interval_write),
    .test_mode (test_mode),
    .gated_clk (interval_clk)
  );

  always_ff @(posedge interval_clk or negedge rst_n) begin
    if (!rst_n) begin
      interval_preset <= '0;
    end else begin
      interval_preset <= interval_value;
    end
  end

  assign interval_next  = !running ? 8'd0 : (interval_pending ? interval_preset : interval + 8'd1);
  assign lookahead_slot = interval_next + 8'd1;

  // The lookahead port belongs to the sequencer for the read and clear at
  // S(p) and S(p) + 1, and for the whole of pass 0.
  assign lookahead_busy = first_pass || (cycle == 8'd255) || (cycle == 8'd0);

  // REFIT CHOICE
  logic [2:0] refit_cavity;
  logic       lead_pending;
  logic [7:0] hold;

  logic [5:0] cavity_select;

  assign cavity_next = (refit_cavity == 3'd5) ? 3'd0 : refit_cavity + 3'd1;

  always_comb begin
    for (int cavity = 0; cavity < 6; cavity++) begin
      cavity_select[cavity] = (cavity_next == 3'(cavity));
    end
  end

  assign refit_next  = running && |(cavity_select & fit_enable & new_residual) && !lead_pending && (hold == 8'd0);
  assign refit_lanes = cavity_select & {6{refit_next}};

  // PASS COUNTERS
  // A LEAD word holds the fitter in the pass where it takes effect and in
  // the 255 passes after it, while the history still holds words delayed by
  // the old lead.
  logic pass_clk;

  blff_clock_gate u_pass_gate (
    .clk       (clk),
    .enable    (start_strobe),
    .test_mode (test_mode),
    .gated_clk (pass_clk)
  );

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_pass   <= 1'b1;
      running      <= 1'b0;
      pass_base    <= 8'd255;
      refit_cavity <= 3'd5;
      interval     <= '0;
      hold         <= '0;
    end else begin
      first_pass   <= !running;
      running      <= 1'b1;
      pass_base    <= pass_base + 8'd1;
      refit_cavity <= cavity_next;
      interval     <= interval_next;
      if (lead_pending) begin
        hold <= 8'd255;
      end else if (hold != 8'd0) begin
        hold <= hold - 8'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interval_pending <= 1'b0;
      lead_pending     <= 1'b0;
    end else begin
      interval_pending <= interval_write || (interval_pending && !start_strobe);
      lead_pending     <= lead_write || (lead_pending && !start_strobe);
    end
  end

endmodule
