// East-edge registers: residual capture, correction transport and outputs.
module blff_east_io (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  // RESIDUALS
  input  logic [191:0]     res_in_data,
  input  logic             res_in_valid,
  input  logic             start_strobe,
  input  logic [2:0]       cavity_next,
  output logic [5:0]       new_residual,
  output logic [31:0]      fit_residual,

  // CORRECTIONS
  input  logic [5:0]       result_valid,
  input  logic [5:0][31:0] result,
  output logic [191:0]     cor_out_data,
  output logic [5:0]       cor_out_valid
);

  // RESIDUAL CAPTURE
  logic         residual_clk;
  logic [191:0] residual_data;

  blff_clock_gate u_residual_gate (
    .clk       (clk),
    .enable    (res_in_valid),
    .test_mode (test_mode),
    .gated_clk (residual_clk)
  );

  always_ff @(posedge residual_clk or negedge rst_n) begin
    if (!rst_n) begin
      residual_data <= '0;
    end else begin
      residual_data <= res_in_data;
    end
  end

  // NEW-RESIDUAL FLAGS
  // Every pass start reads its cavity's flag and clears it, but a capture at
  // the same edge keeps it set for the next refit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      new_residual <= '0;
    end else if (res_in_valid) begin
      new_residual <= '1;
    end else if (start_strobe) begin
      for (int cavity = 0; cavity < 6; cavity++) begin
        if (cavity_next == 3'(cavity)) begin
          new_residual[cavity] <= 1'b0;
        end
      end
    end
  end

  // RESIDUAL OF THE REFITTED CAVITY
  logic fit_clk;

  blff_clock_gate u_fit_gate (
    .clk       (clk),
    .enable    (start_strobe),
    .test_mode (test_mode),
    .gated_clk (fit_clk)
  );

  logic [31:0] next_residual;

  always_comb begin
    next_residual = '0;
    for (int cavity = 0; cavity < 6; cavity++) begin
      if (cavity_next == 3'(cavity)) begin
        next_residual = residual_data[32*cavity +: 32];
      end
    end
  end

  always_ff @(posedge fit_clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_residual <= '0;
    end else begin
      fit_residual <= next_residual;
    end
  end

  // TRANSPORT AND OUTPUT REGISTERS
  // The transport stage sits in the spine, so a west-column correction
  // crosses the block in two cycles.
  logic [5:0] transport_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transport_valid <= '0;
      cor_out_valid   <= '0;
    end else begin
      transport_valid <= result_valid;
      cor_out_valid   <= transport_valid;
    end
  end

  for (genvar cavity = 0; cavity < 6; cavity++) begin : g_cavity
    logic        transport_clk;
    logic        output_clk;
    logic [31:0] transport_data;
    logic [31:0] correction_data;

    blff_clock_gate u_transport_gate (
      .clk       (clk),
      .enable    (result_valid[cavity]),
      .test_mode (test_mode),
      .gated_clk (transport_clk)
    );

    blff_clock_gate u_output_gate (
      .clk       (clk),
      .enable    (transport_valid[cavity]),
      .test_mode (test_mode),
      .gated_clk (output_clk)
    );

    always_ff @(posedge transport_clk or negedge rst_n) begin
      if (!rst_n) begin
        transport_data <= '0;
      end else begin
        transport_data <= result[cavity];
      end
    end

    always_ff @(posedge output_clk or negedge rst_n) begin
      if (!rst_n) begin
        correction_data <= '0;
      end else begin
        correction_data <= transport_data;
      end
    end

    assign cor_out_data[32*cavity +: 32] = correction_data;
  end

endmodule
