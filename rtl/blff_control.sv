// Word decoder with the configuration registers, calibration table and status.
module blff_control (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  // INPUT WORDS
  input  logic [31:0]      word_data,
  input  logic             word_valid,
  output logic             word_pop,

  // RESPONSES
  output logic [31:0]      response_data,
  output logic             response_push,
  input  logic             response_full,

  // SEQUENCER
  input  logic [7:0]       cycle,
  input  logic             product_strobe,
  input  logic             lookahead_busy,
  input  logic [7:0]       interval,
  output logic             interval_write,
  output logic [7:0]       interval_value,
  output logic             lead_write,

  // SETTINGS
  output logic [5:0][4:0]  shift,
  output logic [4:0]       step,
  output logic [4:0]       lead,
  output logic [5:0]       correction_enable,
  output logic [5:0]       fit_enable,

  // LOOKAHEAD AND CHARGE
  output logic             pattern_write,
  output logic [7:0]       pattern_slot,
  output logic [3:0]       pattern_code,
  input  logic             slot_pattern,
  input  logic [3:0]       slot_code,
  output logic [9:0]       charge,

  // KERNEL PORT B
  output logic             kernel_valid,
  output logic             kernel_write,
  output logic [2:0]       kernel_cavity,
  output logic [7:0]       kernel_tap,
  output logic             kernel_q,
  output logic [15:0]      kernel_value,
  input  logic             fit_busy_valid,
  input  logic [2:0]       fit_busy_cavity,
  input  logic [5:0][31:0] readback,
  input  logic [5:0]       lane_saturated
);

  // COMMAND REGISTER
  // The head word is taken as soon as the word before it completes, so
  // single-cycle words execute back to back.
  logic        command_valid;
  logic [31:0] command;
  logic        command_done;

  assign word_pop = word_valid && (!command_valid || command_done);

  logic command_clk;
  logic command_loaded;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_valid  <= 1'b0;
      command_loaded <= 1'b0;
    end else begin
      command_loaded <= word_pop;
      if (word_pop) begin
        command_valid <= 1'b1;
      end else if (command_done) begin
        command_valid <= 1'b0;
      end
    end
  end

  blff_clock_gate u_command_gate (
    .clk       (clk),
    .enable    (word_pop),
    .test_mode (test_mode),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      command <= '0;
    end else begin
      command <= word_data;
    end
  end

  // DECODE
  logic [3:0] command_type;
  logic [2:0] command_cavity;
  logic [7:0] command_tap;
  logic       cavity_valid;
  logic       is_pattern;
  logic       is_preload;
  logic       is_calibration;
  logic       is_shift;
  logic       is_step;
  logic       is_lead;
  logic       is_enable;
  logic       is_interval;
  logic       is_read_register;
  logic       is_read_tap;
  logic       is_error;

  assign command_type     = command[31:28];
  assign command_cavity   = command[27:25];
  assign command_tap      = command[23:16];
  assign cavity_valid     = !(command_cavity[2] && command_cavity[1]);
  assign is_pattern       = (command_type == 4'h1);
  assign is_preload       = (command_type == 4'h2) && cavity_valid;
  assign is_calibration   = (command_type == 4'h3);
  assign is_shift         = (command_type == 4'h4) && cavity_valid;
  assign is_step          = (command_type == 4'h5);
  assign is_lead          = (command_type == 4'h6);
  assign is_enable        = (command_type == 4'h7);
  assign is_interval      = (command_type == 4'h8);
  assign is_read_register = (command_type == 4'h9);
  assign is_read_tap      = (command_type == 4'hA) && cavity_valid;
  assign is_error         = !(is_pattern || is_preload || is_calibration || is_shift || is_step || is_lead
                           || is_enable || is_interval || is_read_register || is_read_tap);

  // ARBITRATION
  // A request granted at edge Y reaches the kernel at edge Y + 2, when port A
  // reads tap 253 - cycle. A preload or tap read for that tap waits a cycle.
  // A tap read also waits while the fitter has a write due at that edge.
  logic [7:0] guard_tap;
  logic       tap_free;
  logic       fitter_free;
  logic [2:0] read_stage;
  logic       pattern_late;
  logic       pattern_go;
  logic       preload_go;
  logic       read_tap_go;

  assign guard_tap    = 8'd253 - cycle;
  assign tap_free     = (command_tap != guard_tap);
  assign fitter_free  = !(fit_busy_valid && (fit_busy_cavity == command_cavity));
  assign pattern_late = (command[27:20] == interval + 8'd1);
  assign pattern_go   = command_valid && is_pattern && !lookahead_busy;
  assign preload_go   = command_valid && is_preload && tap_free;
  assign read_tap_go  = command_valid && is_read_tap && (read_stage == 3'd0) && tap_free && fitter_free;

  always_comb begin
    if (is_pattern) begin
      command_done = command_valid && !lookahead_busy;
    end else if (is_preload) begin
      command_done = command_valid && tap_free;
    end else if (is_read_tap) begin
      command_done = command_valid && (read_stage == 3'd4);
    end else begin
      command_done = command_valid;
    end
  end

  // The read data reaches the lane's readback register four edges after
  // the grant.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage <= '0;
    end else if (read_tap_go) begin
      read_stage <= 3'd1;
    end else if (read_stage == 3'd4) begin
      read_stage <= 3'd0;
    end else if (read_stage != 3'd0) begin
      read_stage <= read_stage + 3'd1;
    end
  end

  // KERNEL REQUEST
  // The request fields follow the command word one edge later, so their
  // clock runs only at the edge after a word is taken.
  logic request_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kernel_valid <= 1'b0;
    end else begin
      kernel_valid <= preload_go || read_tap_go;
    end
  end

  blff_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (command_loaded),
    .test_mode (test_mode),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      kernel_write  <= 1'b0;
      kernel_cavity <= '0;
      kernel_tap    <= '0;
      kernel_q      <= 1'b0;
      kernel_value  <= '0;
    end else begin
      kernel_write  <= is_preload;
      kernel_cavity <= command_cavity;
      kernel_tap    <= command_tap;
      kernel_q      <= command[24];
      kernel_value  <= command[15:0];
    end
  end

  // LOOKAHEAD REQUEST
  assign pattern_write = pattern_go && !pattern_late;
  assign pattern_slot  = command[27:20];
  assign pattern_code  = command[3:0];

  // WORDS FOR THE SEQUENCER
  assign interval_write = command_valid && is_interval;
  assign interval_value = command[7:0];
  assign lead_write     = command_valid && is_lead;

  // CALIBRATION TABLE
  logic [15:0][9:0] calibration;

  for (genvar entry = 0; entry < 16; entry++) begin : g_calibration
    logic       entry_clk;
    logic [9:0] entry_value;

    blff_clock_gate u_gate (
      .clk       (clk),
      .enable    (command_valid && is_calibration && (command[19:16] == 4'(entry))),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_value <= '0;
      end else begin
        entry_value <= command[9:0];
      end
    end

    assign calibration[entry] = entry_value;
  end

  // SHIFTS
  for (genvar cavity = 0; cavity < 6; cavity++) begin : g_shift
    logic       shift_clk;
    logic [4:0] shift_value;

    blff_clock_gate u_gate (
      .clk       (clk),
      .enable    (command_valid && is_shift && (command_cavity == 3'(cavity))),
      .test_mode (test_mode),
      .gated_clk (shift_clk)
    );

    always_ff @(posedge shift_clk or negedge rst_n) begin
      if (!rst_n) begin
        shift_value <= '0;
      end else begin
        shift_value <= command[4:0];
      end
    end

    assign shift[cavity] = shift_value;
  end

  // STEP, LEAD AND ENABLES
  logic step_clk;
  logic lead_clk;
  logic enable_clk;

  blff_clock_gate u_step_gate (
    .clk       (clk),
    .enable    (command_valid && is_step),
    .test_mode (test_mode),
    .gated_clk (step_clk)
  );

  blff_clock_gate u_lead_gate (
    .clk       (clk),
    .enable    (lead_write),
    .test_mode (test_mode),
    .gated_clk (lead_clk)
  );

  blff_clock_gate u_enable_gate (
    .clk       (clk),
    .enable    (command_valid && is_enable),
    .test_mode (test_mode),
    .gated_clk (enable_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= command[4:0];
    end
  end

  always_ff @(posedge lead_clk or negedge rst_n) begin
    if (!rst_n) begin
      lead <= '0;
    end else begin
      lead <= command[4:0];
    end
  end

  always_ff @(posedge enable_clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_enable        <= '0;
      correction_enable <= '0;
    end else begin
      fit_enable        <= command[13:8];
      correction_enable <= command[5:0];
    end
  end

  // CHARGE OF THE NEXT PASS
  logic charge_clk;

  blff_clock_gate u_charge_gate (
    .clk       (clk),
    .enable    (product_strobe),
    .test_mode (test_mode),
    .gated_clk (charge_clk)
  );

  always_ff @(posedge charge_clk or negedge rst_n) begin
    if (!rst_n) begin
      charge <= '0;
    end else begin
      charge <= slot_pattern ? calibration[slot_code] : 10'd0;
    end
  end

  // STATUS
  // A flag raised at the edge where a READ_REG clears the status stays set.
  logic [3:0] status;
  logic       status_read;
  logic [3:0] status_set;

  assign status_read = command_valid && is_read_register && (command[7:0] == 8'h1C);
  assign status_set  = {|lane_saturated, command_valid && is_error, pattern_go && pattern_late, response_push && response_full};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= (status & {4{!status_read}}) | status_set;
    end
  end

  // REGISTER READ
  logic [15:0] register_value;

  always_comb begin
    register_value = '0;
    if (command[7:4] == 4'h0) begin
      register_value = {6'd0, calibration[command[3:0]]};
    end else begin
      case (command[7:0])
        8'h10:   register_value = {11'd0, shift[0]};
        8'h11:   register_value = {11'd0, shift[1]};
        8'h12:   register_value = {11'd0, shift[2]};
        8'h13:   register_value = {11'd0, shift[3]};
        8'h14:   register_value = {11'd0, shift[4]};
        8'h15:   register_value = {11'd0, shift[5]};
        8'h18:   register_value = {11'd0, step};
        8'h19:   register_value = {11'd0, lead};
        8'h1A:   register_value = {2'd0, fit_enable, 2'd0, correction_enable};
        8'h1B:   register_value = {8'd0, interval};
        8'h1C:   register_value = {12'd0, status};
        default: register_value = '0;
      endcase
    end
  end

  // RESPONSES
  // A push into a full response FIFO is dropped there and only raises
  // status bit 0, so the decoder never waits for the host.
  logic [31:0] readback_word;
  logic [15:0] tap_value;

  always_comb begin
    readback_word = '0;
    for (int cavity = 0; cavity < 6; cavity++) begin
      if (command_cavity == 3'(cavity)) begin
        readback_word = readback[cavity];
      end
    end
  end

  assign tap_value = command[24] ? readback_word[15:0] : readback_word[31:16];

  logic response_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_push <= 1'b0;
    end else begin
      response_push <= command_done && !is_pattern;
    end
  end

  blff_clock_gate u_response_gate (
    .clk       (clk),
    .enable    (command_done),
    .test_mode (test_mode),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk or negedge rst_n) begin
    if (!rst_n) begin
      response_data <= '0;
    end else if (is_error) begin
      response_data <= {4'hF, command[27:0]};
    end else if (is_read_register) begin
      response_data <= {4'h9, 4'h0, command[7:0], register_value};
    end else if (is_read_tap) begin
      response_data <= {command[31:16], tap_value};
    end else begin
      response_data <= command;
    end
  end

endmodule
