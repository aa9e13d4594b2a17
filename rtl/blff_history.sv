// Charge history: one word per pass with the charge and its lead-delayed copy.
module blff_history (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,

  // SEQUENCER
  input  logic [7:0] cycle,
  input  logic       start_strobe,
  input  logic       first_pass,
  input  logic [7:0] pass_base,

  // NEW WORD
  input  logic [4:0] lead,
  input  logic [9:0] charge,

  // RELAYS
  output logic [9:0] relay_charge_west,
  output logic [9:0] relay_charge_east,
  output logic [9:0] relay_delayed
);

  // READ SWEEP
  // Pass p reads addresses p + 1 up to p + 256, two edges ahead of the
  // kernels, so the address steps by two at each pass boundary. The reset
  // value lines the sweep up with pass 0.
  logic       read_enable;
  logic [7:0] read_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable  <= 1'b0;
      read_address <= 8'd2;
    end else begin
      read_enable  <= 1'b1;
      read_address <= read_address + ((cycle == 8'd253) ? 8'd2 : 8'd1);
    end
  end

  // DELAYED CHARGE
  // Word p + 1 carries q(p + 1 - L) with the lead L of pass p. For L of 1 or
  // more that charge is read in pass p at tap L - 1, which sits in the
  // history register while the cycle counter reads 256 - L. For L of 0 it is
  // the new charge itself.
  logic [4:0] pass_lead;
  logic [7:0] capture_cycle;
  logic [9:0] delayed_charge;
  logic [9:0] history_charge;
  logic [9:0] history_delayed;

  assign capture_cycle = (pass_lead == 5'd0) ? 8'd255 : 8'd0 - {3'd0, pass_lead};

  logic delayed_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_lead <= '0;
    end else if (start_strobe) begin
      pass_lead <= lead;
    end
  end

  blff_clock_gate u_delayed_gate (
    .clk       (clk),
    .enable    (cycle == capture_cycle),
    .test_mode (test_mode),
    .gated_clk (delayed_clk)
  );

  always_ff @(posedge delayed_clk or negedge rst_n) begin
    if (!rst_n) begin
      delayed_charge <= '0;
    end else begin
      delayed_charge <= (pass_lead == 5'd0) ? charge : history_charge;
    end
  end

  // WRITE PORT
  // Pass 0 clears each address one edge after port A has read it. Later, word
  // p + 1 is written at S(p + 1) + 1, while port A reads address p + 5.
  logic        write_enable;
  logic [7:0]  write_address;
  logic [9:0]  write_charge;
  logic [9:0]  write_delayed;

  logic write_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= first_pass || (cycle == 8'd0);
    end
  end

  blff_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (first_pass || (cycle == 8'd0)),
    .test_mode (test_mode),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= '0;
      write_charge  <= '0;
      write_delayed <= '0;
    end else if (first_pass) begin
      write_address <= cycle + 8'd2;
      write_charge  <= '0;
      write_delayed <= '0;
    end else begin
      write_address <= pass_base;
      write_charge  <= charge;
      write_delayed <= delayed_charge;
    end
  end

  // MACRO
  logic [31:0] read_data;
  logic [31:0] unused_port_b_data;
  logic [11:0] unused_read_bits;

  blff_sram_tp u_ram (
    .clk               (clk),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .read_data         (read_data),
    .port_b_enable     (write_enable),
    .port_b_write      (write_enable),
    .port_b_address    (write_address),
    .port_b_write_data ({6'd0, write_charge, 6'd0, write_delayed}),
    .port_b_write_mask ({32{1'b1}}),
    .port_b_read_data  (unused_port_b_data)
  );

  assign unused_read_bits = {read_data[31:26], read_data[15:10]};

  // HISTORY REGISTER AND RELAYS
  // The word is registered at the macro and again in one relay for each
  // kernel column and one for the fitter.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_charge    <= '0;
      history_delayed   <= '0;
      relay_charge_west <= '0;
      relay_charge_east <= '0;
      relay_delayed     <= '0;
    end else begin
      history_charge    <= read_data[25:16];
      history_delayed   <= read_data[9:0];
      relay_charge_west <= history_charge;
      relay_charge_east <= history_charge;
      relay_delayed     <= history_delayed;
    end
  end

endmodule
