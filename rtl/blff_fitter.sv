// Shared residual fitter that rewrites one kernel per pass behind the sweep.
module blff_fitter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  // PASS TIMING
  input  logic [7:0]       cycle,
  input  logic             start_strobe,
  input  logic             select_strobe,
  input  logic             product_strobe,
  input  logic             accumulate_strobe,
  input  logic             refit_next,
  input  logic [2:0]       cavity_next,

  // SETTINGS AND OPERANDS
  input  logic [4:0]       step,
  input  logic [31:0]      fit_residual,
  input  logic [5:0][15:0] operand_tap_i,
  input  logic [5:0][15:0] operand_tap_q,
  input  logic [9:0]       relay_delayed,

  // PRELOAD CANCEL
  input  logic             preload_valid,
  input  logic [2:0]       preload_cavity,

  // WRITE-BACK
  output logic             busy_valid,
  output logic [2:0]       busy_cavity,
  output logic             update_valid,
  output logic [2:0]       update_cavity,
  output logic [7:0]       update_address,
  output logic [31:0]      update_data
);

  // SATURATION
  function automatic logic [15:0] saturate(input logic [26:0] value);
    if (!value[26] && (value[25:15] != '0)) begin
      return 16'h7fff;
    end else if (value[26] && (value[25:15] != '1)) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // PASS STATE
  // A preload seen on these inputs at edge K writes its kernel at K + 1.
  // Preloads that write from the pass start edge on cancel the refit of that
  // pass, so the start also checks the preload seen one edge earlier.
  logic       pass_refit;
  logic [2:0] pass_cavity;
  logic [4:0] pass_step;
  logic       preload_previous_valid;
  logic [2:0] preload_previous_cavity;
  logic       window_refit;
  logic [2:0] window_cavity;
  logic       cancel_start;

  assign cancel_start = (preload_valid && (preload_cavity == cavity_next))
                     || (preload_previous_valid && (preload_previous_cavity == cavity_next));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_refit              <= 1'b0;
      pass_cavity             <= '0;
      pass_step               <= '0;
      preload_previous_valid  <= 1'b0;
      preload_previous_cavity <= '0;
      window_refit            <= 1'b0;
      window_cavity           <= '0;
    end else begin
      if (start_strobe) begin
        pass_refit  <= refit_next && !cancel_start;
        pass_cavity <= cavity_next;
        pass_step   <= step;
      end else if (preload_valid && (preload_cavity == pass_cavity)) begin
        pass_refit <= 1'b0;
      end

      preload_previous_valid  <= preload_valid;
      preload_previous_cavity <= preload_cavity;

      if (select_strobe) begin
        window_refit  <= pass_refit && !(preload_valid && (preload_cavity == pass_cavity));
        window_cavity <= pass_cavity;
      end else if (preload_valid && (preload_cavity == window_cavity)) begin
        window_refit <= 1'b0;
      end
    end
  end

  // SELECT
  // The tap comes from the refitted lane's operand registers, and the
  // delayed charge from the same history word one relay further on.
  logic [9:0]  delayed_align;
  logic        select_valid;
  logic [2:0]  select_cavity;
  logic [15:0] select_tap_i;
  logic [15:0] select_tap_q;
  logic [9:0]  select_delayed;
  logic [15:0] window_tap_i;
  logic [15:0] window_tap_q;

  always_comb begin
    window_tap_i = '0;
    window_tap_q = '0;
    for (int lane = 0; lane < 6; lane++) begin
      if (window_cavity == 3'(lane)) begin
        window_tap_i = operand_tap_i[lane];
        window_tap_q = operand_tap_q[lane];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delayed_align  <= '0;
      select_valid   <= 1'b0;
      select_cavity  <= '0;
      select_tap_i   <= '0;
      select_tap_q   <= '0;
      select_delayed <= '0;
    end else begin
      delayed_align  <= relay_delayed;
      select_valid   <= window_refit && !(preload_valid && (preload_cavity == window_cavity));
      select_cavity  <= window_cavity;
      select_tap_i   <= window_tap_i;
      select_tap_q   <= window_tap_q;
      select_delayed <= delayed_align;
    end
  end

  // UPDATE PRODUCTS
  logic [31:0] multiply_residual;
  logic        product_valid;
  logic [2:0]  product_cavity;
  logic [25:0] product_i;
  logic [25:0] product_q;
  logic [15:0] product_tap_i;
  logic [15:0] product_tap_q;
  logic [25:0] multiply_i;
  logic [25:0] multiply_q;

  blff_booth_multiplier u_multiply_i (
    .multiplicand (multiply_residual[31:16]),
    .multiplier   (select_delayed),
    .product      (multiply_i)
  );

  blff_booth_multiplier u_multiply_q (
    .multiplicand (multiply_residual[15:0]),
    .multiplier   (select_delayed),
    .product      (multiply_q)
  );

  logic residual_clk;

  blff_clock_gate u_residual_gate (
    .clk       (clk),
    .enable    (product_strobe),
    .test_mode (test_mode),
    .gated_clk (residual_clk)
  );

  always_ff @(posedge residual_clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_residual <= '0;
    end else begin
      multiply_residual <= fit_residual;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid     <= 1'b0;
      product_cavity    <= '0;
      product_i         <= '0;
      product_q         <= '0;
      product_tap_i     <= '0;
      product_tap_q     <= '0;
    end else begin
      product_valid  <= select_valid && !(preload_valid && (preload_cavity == select_cavity));
      product_cavity <= select_cavity;
      product_i      <= multiply_i;
      product_q      <= multiply_q;
      product_tap_i  <= select_tap_i;
      product_tap_q  <= select_tap_q;
    end
  end

  // STEP SHIFT
  // The arithmetic shift rounds toward minus infinity.
  logic [4:0]         shift_step;
  logic               shifted_valid;
  logic [2:0]         shifted_cavity;
  logic signed [25:0] shifted_i;
  logic signed [25:0] shifted_q;
  logic [15:0]        shifted_tap_i;
  logic [15:0]        shifted_tap_q;
  logic signed [25:0] signed_product_i;
  logic signed [25:0] signed_product_q;

  assign signed_product_i = product_i;
  assign signed_product_q = product_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_step     <= '0;
      shifted_valid  <= 1'b0;
      shifted_cavity <= '0;
      shifted_i      <= '0;
      shifted_q      <= '0;
      shifted_tap_i  <= '0;
      shifted_tap_q  <= '0;
    end else begin
      if (accumulate_strobe) begin
        shift_step <= pass_step;
      end
      shifted_valid  <= product_valid && !(preload_valid && (preload_cavity == product_cavity));
      shifted_cavity <= product_cavity;
      shifted_i      <= signed_product_i >>> shift_step;
      shifted_q      <= signed_product_q >>> shift_step;
      shifted_tap_i  <= product_tap_i;
      shifted_tap_q  <= product_tap_q;
    end
  end

  assign busy_valid  = shifted_valid;
  assign busy_cavity = shifted_cavity;

  // WRITE-BACK BUS
  // Tap 255 - c of a pass is read at S + c and written at S + c + 7, when
  // port A reads seven taps further down, so the write never meets the read.
  logic [26:0] sum_i;
  logic [26:0] sum_q;

  assign sum_i = {{11{shifted_tap_i[15]}}, shifted_tap_i} + {shifted_i[25], shifted_i};
  assign sum_q = {{11{shifted_tap_q[15]}}, shifted_tap_q} + {shifted_q[25], shifted_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid   <= 1'b0;
      update_cavity  <= '0;
      update_address <= '0;
      update_data    <= '0;
    end else begin
      update_valid   <= shifted_valid && !(preload_valid && (preload_cavity == shifted_cavity));
      update_cavity  <= shifted_cavity;
      update_address <= 8'd4 - cycle;
      update_data    <= {saturate(sum_i), saturate(sum_q)};
    end
  end

endmodule
