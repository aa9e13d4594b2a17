// Signed 16-bit by unsigned 10-bit multiplier with radix-4 Booth recoding.
module blff_booth_multiplier (
  input  logic [15:0] multiplicand,   // signed
  input  logic [9:0]  multiplier,     // unsigned
  output logic [25:0] product         // signed
);

  // BOOTH DIGITS
  // Two zero bits above the multiplier give a sixth digit, so that 1023 is
  // recoded as +1024 - 1 and never read as a negative number.
  logic [12:0] recode_bits;
  logic [25:0] partial [6];
  logic [25:0] negate_bits;

  assign recode_bits = {2'b00, multiplier, 1'b0};

  always_comb begin
    negate_bits = '0;
    for (int digit = 0; digit < 6; digit++) begin
      logic [2:0]  triplet;
      logic        single;
      logic        double;
      logic        negative;
      logic [17:0] magnitude;
      logic [25:0] extended;

      triplet  = recode_bits[2*digit +: 3];
      single   = triplet[1] ^ triplet[0];
      double   = (triplet == 3'b011) || (triplet == 3'b100);
      negative = triplet[2];

      if (single) begin
        magnitude = {{2{multiplicand[15]}}, multiplicand};
      end else if (double) begin
        magnitude = {multiplicand[15], multiplicand, 1'b0};
      end else begin
        magnitude = '0;
      end

      // Negative digits take the one's complement here and add the missing one below.
      if (negative) begin
        magnitude = ~magnitude;
      end
      extended       = {{8{magnitude[17]}}, magnitude};
      partial[digit] = extended << (2 * digit);
      negate_bits[2*digit] = negative;
    end
  end

  // CARRY-SAVE TREE
  logic [25:0] sum_a;
  logic [25:0] carry_a;
  logic [25:0] sum_b;
  logic [25:0] carry_b;
  logic [25:0] sum_c;
  logic [25:0] carry_c;
  logic [25:0] sum_d;
  logic [25:0] carry_d;
  logic [25:0] sum_e;
  logic [25:0] carry_e;

  assign sum_a   = partial[0] ^ partial[1] ^ partial[2];
  assign carry_a = ((partial[0] & partial[1]) | (partial[0] & partial[2]) | (partial[1] & partial[2])) << 1;

  assign sum_b   = partial[3] ^ partial[4] ^ partial[5];
  assign carry_b = ((partial[3] & partial[4]) | (partial[3] & partial[5]) | (partial[4] & partial[5])) << 1;

  assign sum_c   = sum_a ^ carry_a ^ sum_b;
  assign carry_c = ((sum_a & carry_a) | (sum_a & sum_b) | (carry_a & sum_b)) << 1;

  assign sum_d   = sum_c ^ carry_c ^ carry_b;
  assign carry_d = ((sum_c & carry_c) | (sum_c & carry_b) | (carry_c & carry_b)) << 1;

  assign sum_e   = sum_d ^ carry_d ^ negate_bits;
  assign carry_e = ((sum_d & carry_d) | (sum_d & negate_bits) | (carry_d & negate_bits)) << 1;

  // FINAL ADD
  assign product = sum_e + carry_e;

endmodule
