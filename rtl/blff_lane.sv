// Cavity lane: kernel sweep, multiply-accumulate, rounding and saturation.
module blff_lane #(
  parameter int CAVITY = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // PASS TIMING AND SETTINGS
  input  logic        start_strobe,
  input  logic        product_strobe,
  input  logic        correction_enable,   // in force at the next pass start
  input  logic        refit_next,          // refitted in the pass that starts next
  input  logic [4:0]  shift,
  input  logic [9:0]  relay_charge,

  // PORT B REQUESTS
  input  logic        command_valid,
  input  logic        command_write,
  input  logic [2:0]  command_cavity,
  input  logic [7:0]  command_tap,
  input  logic        command_q,
  input  logic [15:0] command_value,
  input  logic        fit_valid,
  input  logic [2:0]  fit_cavity,
  input  logic [7:0]  fit_address,
  input  logic [31:0] fit_data,

  // RESULTS
  output logic [15:0] operand_tap_i,
  output logic [15:0] operand_tap_q,
  output logic [31:0] readback,
  output logic        result_valid,
  output logic [31:0] result,
  output logic        saturated            // range flag of a correction in its saturation stage
);

  // ROUNDING AND SATURATION
  // The rounding stage keeps the low bits of the shifted sum, the round-up
  // bit and two range flags, so the increment waits for the saturation stage.
  function automatic logic [18:0] round_to_even(input logic [33:0] value, input logic [4:0] shift_count);
    logic signed [33:0] signed_value;
    logic [33:0]        below_mask;
    logic [33:0]        floor_value;
    logic               guard;
    logic               sticky;
    logic               above;
    logic               below;

    signed_value = value;
    below_mask   = (34'd1 << shift_count) - 34'd1;
    floor_value  = signed_value >>> shift_count;
    guard        = |(value & (below_mask ^ (below_mask >> 1)));
    sticky       = |(value & (below_mask >> 1));
    above        = !floor_value[33] && (floor_value[32:15] != '0);
    below        = floor_value[33] && (floor_value[32:15] != '1);
    return {above, below, guard & (sticky | floor_value[0]), floor_value[15:0]};
  endfunction

  function automatic logic [15:0] saturate(input logic [18:0] rounding);
    if (rounding[18]) begin
      return 16'h7fff;
    end else if (rounding[17]) begin
      return 16'h8000;
    end else if (rounding[16] && (rounding[15:0] == 16'h7fff)) begin
      return 16'h7fff;
    end else begin
      return rounding[15:0] + {15'd0, rounding[16]};
    end
  endfunction

  // SWEEP AND PASS FLAGS
  logic [7:0]  read_address;
  logic        read_enable;
  logic        correct_read;
  logic        operand_enable;
  logic        correct_operand;
  logic        product_enable;
  logic        accumulate_enable;
  logic        round_enable;
  logic        saturate_enable;
  logic        accumulate_first;
  logic [4:0]  shift_pass;
  logic [4:0]  shift_round;

  // The sweep address counts down from reset, so tap 255 is read at the
  // first edge of every pass.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_address      <= '0;
      read_enable       <= 1'b0;
      correct_read      <= 1'b0;
      shift_pass        <= '0;
      shift_round       <= '0;
      operand_enable    <= 1'b0;
      correct_operand   <= 1'b0;
      product_enable    <= 1'b0;
      accumulate_enable <= 1'b0;
      accumulate_first  <= 1'b0;
      round_enable      <= 1'b0;
      saturate_enable   <= 1'b0;
      result_valid      <= 1'b0;
    end else begin
      read_address <= read_address - 8'd1;

      if (start_strobe) begin
        read_enable  <= correction_enable || refit_next;
        correct_read <= correction_enable;
        shift_pass   <= shift;
      end

      if (accumulate_first) begin
        shift_round <= shift_pass;
      end

      operand_enable    <= read_enable;
      correct_operand   <= correct_read;
      product_enable    <= correct_operand;
      accumulate_enable <= product_enable;
      accumulate_first  <= product_strobe;
      round_enable      <= product_strobe && accumulate_enable;
      saturate_enable   <= round_enable;
      result_valid      <= saturate_enable;
    end
  end

  // PORT B
  // A decoder request takes the port before the fitter. A preload cancels
  // the fitter's remaining writes to this kernel anyway, and a tap read is
  // only granted when no fitter write is due here.
  logic        command_here;
  logic        fit_here;
  logic        request_clk;
  logic        port_b_enable;
  logic        port_b_write;
  logic [7:0]  port_b_address;
  logic [31:0] port_b_data;
  logic        port_b_mask_i;
  logic        port_b_mask_q;
  logic        readback_load;

  assign command_here = command_valid && (command_cavity == 3'(CAVITY));
  assign fit_here     = fit_valid && (fit_cavity == 3'(CAVITY));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_b_enable <= 1'b0;
      port_b_write  <= 1'b0;
      readback_load <= 1'b0;
    end else begin
      port_b_enable <= command_here || fit_here;
      if (command_here) begin
        port_b_write <= command_write;
      end else if (fit_here) begin
        port_b_write <= 1'b1;
      end

      readback_load <= port_b_enable && !port_b_write;
    end
  end

  // The request word holds between requests, so its clock stops then.
  blff_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (command_here || fit_here),
    .test_mode (test_mode),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_b_address <= '0;
      port_b_data    <= '0;
      port_b_mask_i  <= 1'b0;
      port_b_mask_q  <= 1'b0;
    end else if (command_here) begin
      port_b_address <= command_tap;
      port_b_data    <= {command_value, command_value};
      port_b_mask_i  <= !command_q;
      port_b_mask_q  <= command_q;
    end else begin
      port_b_address <= fit_address;
      port_b_data    <= fit_data;
      port_b_mask_i  <= 1'b1;
      port_b_mask_q  <= 1'b1;
    end
  end

  // KERNEL
  // Port B never writes the tap that port A reads at the same edge: the
  // fitter writes seven taps behind the sweep, and the decoder holds a
  // preload for a cycle when its tap would meet the sweep.
  logic [31:0] kernel_data;
  logic [31:0] port_b_read_data;

  blff_sram_tp u_kernel (
    .clk               (clk),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .read_data         (kernel_data),
    .port_b_enable     (port_b_enable),
    .port_b_write      (port_b_write),
    .port_b_address    (port_b_address),
    .port_b_write_data (port_b_data),
    .port_b_write_mask ({{16{port_b_mask_i}}, {16{port_b_mask_q}}}),
    .port_b_read_data  (port_b_read_data)
  );

  // CLOCK GATES
  logic operand_clk;
  logic product_clk;
  logic accumulate_clk;
  logic round_clk;
  logic saturate_clk;
  logic readback_clk;

  blff_clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (operand_enable),
    .test_mode (test_mode),
    .gated_clk (operand_clk)
  );

  blff_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (product_enable),
    .test_mode (test_mode),
    .gated_clk (product_clk)
  );

  blff_clock_gate u_accumulate_gate (
    .clk       (clk),
    .enable    (accumulate_enable),
    .test_mode (test_mode),
    .gated_clk (accumulate_clk)
  );

  blff_clock_gate u_round_gate (
    .clk       (clk),
    .enable    (round_enable),
    .test_mode (test_mode),
    .gated_clk (round_clk)
  );

  blff_clock_gate u_saturate_gate (
    .clk       (clk),
    .enable    (saturate_enable),
    .test_mode (test_mode),
    .gated_clk (saturate_clk)
  );

  blff_clock_gate u_readback_gate (
    .clk       (clk),
    .enable    (readback_load),
    .test_mode (test_mode),
    .gated_clk (readback_clk)
  );

  // OPERANDS
  logic [9:0] operand_charge;

  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_tap_i  <= '0;
      operand_tap_q  <= '0;
      operand_charge <= '0;
    end else begin
      operand_tap_i  <= kernel_data[31:16];
      operand_tap_q  <= kernel_data[15:0];
      operand_charge <= relay_charge;
    end
  end

  // PRODUCTS
  logic [25:0] product_i;
  logic [25:0] product_q;
  logic [25:0] multiply_i;
  logic [25:0] multiply_q;

  blff_booth_multiplier u_multiply_i (
    .multiplicand (operand_tap_i),
    .multiplier   (operand_charge),
    .product      (multiply_i)
  );

  blff_booth_multiplier u_multiply_q (
    .multiplicand (operand_tap_q),
    .multiplier   (operand_charge),
    .product      (multiply_q)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_i <= '0;
      product_q <= '0;
    end else begin
      product_i <= multiply_i;
      product_q <= multiply_q;
    end
  end

  // ACCUMULATORS
  // The first product of a pass replaces the sum instead of adding to it.
  // The lane keeps its own copy of that strobe to keep the broadcast out of
  // the accumulate loop.
  logic [33:0] accumulator_i;
  logic [33:0] accumulator_q;

  always_ff @(posedge accumulate_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_i <= '0;
      accumulator_q <= '0;
    end else begin
      accumulator_i <= (accumulate_first ? 34'd0 : accumulator_i) + {{8{product_i[25]}}, product_i};
      accumulator_q <= (accumulate_first ? 34'd0 : accumulator_q) + {{8{product_q[25]}}, product_q};
    end
  end

  // ROUNDING
  logic [18:0] rounded_i;   // {above range, below range, round up, sum bits 15:0}
  logic [18:0] rounded_q;

  always_ff @(posedge round_clk or negedge rst_n) begin
    if (!rst_n) begin
      rounded_i <= '0;
      rounded_q <= '0;
    end else begin
      rounded_i <= round_to_even(accumulator_i, shift_round);
      rounded_q <= round_to_even(accumulator_q, shift_round);
    end
  end

  // SATURATION
  logic [15:0] saturated_i;
  logic [15:0] saturated_q;

  always_ff @(posedge saturate_clk or negedge rst_n) begin
    if (!rst_n) begin
      saturated_i <= '0;
      saturated_q <= '0;
    end else begin
      saturated_i <= saturate(rounded_i);
      saturated_q <= saturate(rounded_q);
    end
  end

  assign result = {saturated_i, saturated_q};

  // SATURATION FLAG
  // The rounding stage holds its last sums while the correction is off, so
  // only the saturation stage's enable lets its range flags through.
  assign saturated = saturate_enable && (rounded_i[18] || rounded_i[17] || rounded_q[18] || rounded_q[17]);

  // READBACK
  always_ff @(posedge readback_clk or negedge rst_n) begin
    if (!rst_n) begin
      readback <= '0;
    end else begin
      readback <= port_b_read_data;
    end
  end

endmodule
