// Lookahead ring of pattern words, one slot per interval.
module blff_lookahead (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // SEQUENCER
  input  logic        start_strobe,
  input  logic        running,
  input  logic        first_pass,
  input  logic [7:0]  cycle,
  input  logic [7:0]  slot,

  // PATTERN WORDS
  input  logic        pattern_write,
  input  logic [7:0]  pattern_slot,
  input  logic [3:0]  pattern_code,

  // SLOT READ AT THE PASS START
  output logic        slot_pattern,
  output logic [3:0]  slot_code
);

  // PORT SCHEDULE
  // The slot of the next interval is read at S(p) and cleared at S(p) + 1.
  // Pass 0 clears every slot instead, one per cycle. Pattern words take the
  // port only when the sequencer leaves it free. A slot keeps only the low
  // bit of the PATTERN type (bit 28) and the bunch code of its word.
  logic        enable;
  logic        write;
  logic [7:0]  address;
  logic        write_pattern;
  logic [3:0]  write_code;
  logic        read_issued;
  logic        read_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable        <= 1'b0;
      write         <= 1'b0;
      address       <= '0;
      write_pattern <= 1'b0;
      write_code    <= '0;
      read_issued   <= 1'b0;
      read_done     <= 1'b0;
    end else begin
      if (start_strobe && running) begin
        enable  <= 1'b1;
        write   <= 1'b0;
        address <= slot;
      end else if (first_pass) begin
        enable        <= 1'b1;
        write         <= 1'b1;
        address       <= cycle + 8'd1;
        write_pattern <= 1'b0;
        write_code    <= '0;
      end else if (read_issued) begin
        enable        <= 1'b1;
        write         <= 1'b1;
        write_pattern <= 1'b0;
        write_code    <= '0;
      end else if (pattern_write) begin
        enable        <= 1'b1;
        write         <= 1'b1;
        address       <= pattern_slot;
        write_pattern <= 1'b1;
        write_code    <= pattern_code;
      end else begin
        enable <= 1'b0;
      end

      read_issued <= start_strobe && running;
      read_done   <= read_issued;
    end
  end

  // MACRO
  logic [31:0] read_data;
  logic [26:0] unused_read_bits;

  blff_sram_sp u_ram (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data ({3'd0, write_pattern, 24'd0, write_code}),
    .read_data  (read_data)
  );

  assign unused_read_bits = {read_data[31:29], read_data[27:4]};

  // READ DATA
  logic read_clk;

  blff_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_done),
    .test_mode (test_mode),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_pattern <= 1'b0;
      slot_code    <= '0;
    end else begin
      slot_pattern <= read_data[28];
      slot_code    <= read_data[3:0];
    end
  end

endmodule
