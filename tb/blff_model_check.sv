`timescale 1ns/1ps

module blff_model_check;

  import blff_model_pkg::*;

  int failures = 0;

  task automatic expect_value(string name, longint got, longint want);
    if (got !== want) begin
      $display("MODEL CHECK FAIL %s: got %0d, want %0d", name, got, want);
      failures++;
    end
  endtask

  initial begin
    blff_model         model;
    result_t           result;
    bit [191:0]        residuals;
    int                group;

    // ROUNDING TIES
    expect_value("5/2", round_shift(5, 1), 2);
    expect_value("7/2", round_shift(7, 1), 4);
    expect_value("-5/2", round_shift(-5, 1), -2);
    expect_value("-7/2", round_shift(-7, 1), -4);
    expect_value("6/4", round_shift(6, 2), 2);
    expect_value("10/4", round_shift(10, 2), 2);
    expect_value("-6/4", round_shift(-6, 2), -2);
    expect_value("-10/4", round_shift(-10, 2), -2);
    expect_value("9/4", round_shift(9, 2), 2);
    expect_value("11/4", round_shift(11, 2), 3);
    expect_value("-9/4", round_shift(-9, 2), -2);
    expect_value("-11/4", round_shift(-11, 2), -3);
    expect_value("shift 0", round_shift(-12345, 0), -12345);
    expect_value("2^33-1 >> 31", round_shift(64'sd8589934591, 31), 4);
    expect_value("-2^33 >> 31", round_shift(-64'sd8589934592, 31), -4);
    expect_value("2^30 >> 31", round_shift(64'sd1073741824, 31), 0);
    expect_value("3*2^30 >> 31", round_shift(64'sd3221225472, 31), 2);

    // SATURATION AND FULL-SCALE PRODUCTS
    expect_value("1023*32767", correction_value(1023 * 32767, 0), 32767);
    expect_value("1023*-32768", correction_value(1023 * -32768, 0), -32768);
    expect_value("1023*32767>>10", correction_value(1023 * 32767, 10), 32735);
    expect_value("1023*-32768>>10", correction_value(1023 * -32768, 10), -32736);
    expect_value("-32768.5", correction_value(-65537, 1), -32768);
    expect_value("32767.5", correction_value(65535, 1), 32767);

    // FLOOR OF NEGATIVE NUMBERS
    expect_value("floor -5/2", floor_shift(-5, 1), -3);
    expect_value("floor 5/2", floor_shift(5, 1), 2);
    expect_value("floor -1/2^31", floor_shift(-1, 31), -1);
    expect_value("floor 1/2^31", floor_shift(1, 31), 0);
    expect_value("floor -3/4", floor_shift(-3, 2), -1);
    expect_value("floor -4/4", floor_shift(-4, 2), -1);
    expect_value("floor 3/4", floor_shift(3, 2), 0);
    expect_value("fit saturates up", fitted_tap(32767, 1, 1, 0), 32767);
    expect_value("fit saturates down", fitted_tap(-32768, -1, 5, 0), -32768);
    expect_value("fit full scale", fitted_tap(0, -32768, 1023, 0), -32768);
    expect_value("fit floor", fitted_tap(100, -3, 3, 1), 95);

    // RANGE BEFORE ROUNDING
    expect_value("range 32767", out_of_range(32767, 0), 0);
    expect_value("range -32768", out_of_range(-32768, 0), 0);
    expect_value("range 32768", out_of_range(32768, 0), 1);
    expect_value("range -32769", out_of_range(-32769, 0), 1);
    expect_value("range 32767.5", out_of_range(65535, 1), 0);
    expect_value("range -32768.5", out_of_range(-65537, 1), 1);
    expect_value("range -32768 at shift 1", out_of_range(-65536, 1), 0);
    expect_value("range 2^33-1 >> 17", out_of_range(64'sd8589934591, 17), 1);
    expect_value("range 2^33-1 >> 18", out_of_range(64'sd8589934591, 18), 0);

    // PASSES
    model = new();
    model.core_reset();
    model.pass_start(0);
    result = model.execute(32'h3001_0001, 0, 0);          // calibration entry 1 = 1
    expect_value("CAL response", result.response, 32'h3001_0001);
    result = model.execute(32'h4000_0001, 0, 0);          // shift of cavity 0 = 1
    result = model.execute(32'h7000_1001, 0, 0);          // fit 4, correction 0
    result = model.execute(32'h5000_0001, 0, 0);          // step 1
    for (int c = 0; c < 6; c++)
      for (int h = 0; h < 2; h++)
        for (int k = 0; k < 256; k++)
          result = model.execute({4'h2, 3'(c), 1'(h), 8'(k), 16'h0000}, 0, 0);
    result = model.execute({4'h2, 3'd0, 1'b0, 8'd0, 16'd5}, 0, 0);
    result = model.execute({4'h2, 3'd0, 1'b0, 8'd1, 16'd7}, 0, 0);
    result = model.execute({4'h2, 3'd0, 1'b1, 8'd0, -16'sd5}, 0, 0);
    result = model.execute({4'h2, 3'd4, 1'b0, 8'd1, 16'd100}, 0, 0);
    result = model.execute({4'h2, 3'd4, 1'b1, 8'd1, 16'd100}, 0, 0);
    model.finish_pass(0);
    expect_value("pass 0 sends nothing", model.corrections[0].valid, 0);

    model.pass_start(1);
    expect_value("interval of pass 1", model.interval, 1);
    result = model.execute({4'h1, 8'd3, 16'h0, 4'h1}, 0, 0);   // interval 3, code 1
    result = model.execute({4'h1, 8'd2, 16'h0, 4'h1}, 0, 0);   // late
    expect_value("PATTERN no response", result.has_response, 0);
    result = model.execute({4'h9, 20'h0, 8'h1C}, 0, 0);
    expect_value("status after late word", result.response, 32'h901C_0002);
    result = model.execute({4'h9, 20'h0, 8'h1C}, 0, 0);
    expect_value("status cleared", result.response, 32'h901C_0000);
    residuals = '0;
    residuals[32 * 4 +: 32] = {-16'sd3, 16'sd5};
    model.capture_residual(residuals);
    model.finish_pass(1);
    expect_value("pass 1 correction", model.corrections[0].i, 0);

    model.pass_start(2);
    model.finish_pass(2);
    expect_value("pass 2 correction", model.corrections[0].i, 0);
    model.pass_start(3);
    expect_value("charge of pass 3", model.charge(3), 1);
    model.finish_pass(3);
    expect_value("pass 3 I tie", $signed(model.corrections[0].i), 2);
    expect_value("pass 3 Q tie", $signed(model.corrections[0].q), -2);
    expect_value("pass 3 known", model.corrections[0].known, 1);
    model.pass_start(4);
    expect_value("refit in pass 4", model.refit, 1);
    model.finish_pass(4);
    expect_value("pass 4 I 3.5", $signed(model.corrections[0].i), 4);
    expect_value("refit I floor", model.tap_value[4][0][1], 98);
    expect_value("refit Q floor", model.tap_value[4][1][1], 102);
    expect_value("refit untouched tap", model.tap_value[4][0][0], 0);
    expect_value("model errors", model.errors, 0);

    // SHIFT OF A CAVITY THAT DOES NOT EXIST
    result = model.execute({4'h4, 3'd6, 20'h0, 5'd3}, 0, 0);
    expect_value("cavity 6 error", result.response, {4'hF, 3'd6, 20'h0, 5'd3});
    result = model.execute({4'h9, 20'h0, 8'h1C}, 0, 0);
    expect_value("status after error", result.response, 32'h901C_0004);

    // CANDIDATES THAT MEET
    // Tap 0 of cavity 1 is open between -32768 and its old value. Residual
    // -24 in both halves, step 0 and charge 1023 move each candidate down by
    // 24552 in the refit of pass 7: I stays open, Q saturates on both sides.
    model = new();
    model.core_reset();
    model.pass_start(0);
    result = model.execute(32'h3001_03FF, 0, 0);          // calibration entry 1 = 1023
    result = model.execute(32'h7000_0200, 0, 0);          // fit 1, correct none
    group = model.new_group("cut of tap 0");
    model.write_tap(1, 0, 0, -16'sd32768);
    model.write_tap(1, 1, 0, -16'sd32768);
    model.reopen(1, 0, 0, 16'sd476, group, 255);
    model.reopen(1, 1, 0, -16'sd29744, group, 255);
    model.finish_pass(0);
    for (int p = 1; p <= 7; p++) begin
      model.pass_start(p);
      if (p == 1)
        for (int m = 3; m < 20; m++)
          result = model.execute({4'h1, 8'(m), 16'h0, 4'h1}, 0, 0);
      if (p == 6) begin
        residuals = '0;
        residuals[32 * 1 +: 32] = {-16'sd24, -16'sd24};
        model.capture_residual(residuals);
      end
      if (p == 7) begin
        expect_value("refit of cavity 1 in pass 7", model.refit, 1);
        result = model.execute({4'hA, 3'd1, 1'b0, 8'd0, 16'h0}, 0, 0);
        expect_value("read of an open tap in its refit", model.errors, 1);
      end
      model.finish_pass(p);
    end
    expect_value("I still open", model.tap_state[1][0][0], TAP_TWO_WAYS);
    expect_value("I first", model.tap_value[1][0][0], -32768);
    expect_value("I second", model.tap_other[1][0][0], -24076);
    expect_value("Q settled", model.tap_state[1][1][0], TAP_KNOWN);
    expect_value("Q value", model.tap_value[1][1][0], -32768);
    expect_value("Q counted as settled", model.groups[group].settled, 1);
    expect_value("read of both", model.resolve(1, 0, 0, group, 16'h8000, 16'h8000, 16'h8000), 1);
    expect_value("no evidence", model.groups[group].took_first + model.groups[group].kept_second, 0);
    expect_value("I kept old", model.resolve(1, 0, 0, group, 16'h8000, 16'ha1f4, 16'ha1f4), 1);
    expect_value("I value", model.tap_value[1][0][0], -24076);
    expect_value("one side seen", model.groups[group].kept_second, 1);
    expect_value("no cut from the settled half", model.errors, 1);
    result = model.execute({4'hA, 3'd1, 1'b1, 8'd0, 16'h0}, 0, 0);
    expect_value("read of a settled tap before its last write", model.errors, 2);
    model.core_reset_cut(3);
    expect_value("cut of the last writes of open taps", model.errors, 4);

    // PRELOAD INTO THE REFIT OF PASS 10
    // Residual I = 64, step 0, charge 1 in every pass from 3 on: each tap k
    // with a charge moves up by 64 unless the cut kept it.
    model = new();
    model.core_reset();
    model.pass_start(0);
    result = model.execute(32'h3001_0001, 0, 0);
    result = model.execute(32'h7000_3F00, 0, 0);          // fit all, correct none
    for (int k = 0; k < 256; k++)
      for (int h = 0; h < 2; h++)
        result = model.execute({4'h2, 3'd4, 1'(h), 8'(k), 16'd1000}, 0, 0);
    model.finish_pass(0);
    for (int p = 1; p <= 10; p++) begin
      model.pass_start(p);
      if (p == 1)
        for (int m = 2; m < 20; m++)
          result = model.execute({4'h1, 8'(m), 16'h0, 4'h1}, 0, 0);
      if (p == 9) begin
        residuals = '0;
        residuals[32 * 4 +: 32] = {16'sd64, 16'sd0};
        model.capture_residual(residuals);
      end
      if (p == 10) begin
        expect_value("refit of cavity 4 in pass 10", model.refit, 1);
        // PRELOAD of tap 0 executed with 250 or 251 taps read: taps 255 to
        // 5 (positions 0 to 250) may have their update
        result = model.execute({4'h2, 3'd4, 1'b0, 8'd0, 16'd7}, 250, 251);
      end
      if (p < 10)
        model.finish_pass(p);
    end
    model.finish_pass(10);
    expect_value("preloaded tap holds", model.tap_value[4][0][0], 7);
    expect_value("tap 1 after the cut", model.tap_state[4][0][1], TAP_KNOWN);
    expect_value("tap 1 old", model.tap_value[4][0][1], 1000);
    expect_value("tap 7 open", model.tap_state[4][0][7], TAP_TWO_WAYS);
    expect_value("tap 7 new", model.tap_value[4][0][7], 1064);
    expect_value("tap 7 old", model.tap_other[4][0][7], 1000);
    expect_value("tap 100 unmoved", model.tap_state[4][0][100], TAP_KNOWN);
    expect_value("Q half unmoved", model.tap_state[4][1][7], TAP_KNOWN);
    // only taps 0 to 7 have a charge: tap 6 updated and tap 4 old make one
    // cut, and tap 7 old before tap 6 updated makes a second
    expect_value("resolve 6", model.resolve(4, 0, 6, model.tap_group[4][0][6], 1064, 1000, 1064), 1);
    expect_value("resolve 4", model.resolve(4, 0, 4, model.tap_group[4][0][4], 1064, 1000, 1000), 1);
    expect_value("one cut", model.errors, 0);
    expect_value("resolve 7", model.resolve(4, 0, 7, model.tap_group[4][0][7], 1064, 1000, 1000), 1);
    expect_value("second cut seen", model.errors, 1);
    expect_value("neither value", model.resolve(4, 0, 5, model.tap_group[4][0][5], 1064, 1000, 5), 0);

    // SATURATION FLAG
    model = new();
    model.core_reset();
    model.pass_start(0);
    model.corrections = '0;
    model.corrections[2].valid     = 1;
    model.corrections[2].known     = 1;
    model.corrections[2].saturated = 1;
    model.raise_saturation(model.corrections);
    result = model.execute({4'h9, 20'h0, 8'h1C}, 0, 0);
    expect_value("status after saturation", result.response, 32'h901C_0008);
    result = model.execute({4'h9, 20'h0, 8'h1C}, 0, 0);
    expect_value("saturation cleared", result.response, 32'h901C_0000);
    model.corrections[2].valid = 0;
    model.raise_saturation(model.corrections);
    result = model.execute({4'h9, 20'h0, 8'h1C}, 0, 0);
    expect_value("disabled cavity", result.response, 32'h901C_0000);
    model.corrections[2].valid = 1;
    model.corrections[2].known = 0;
    model.raise_saturation(model.corrections);
    result = model.execute({4'h9, 20'h0, 8'h1C}, 0, 0);
    expect_value("open correction", result.open_bits, 32'h0000_0008);
    model.corrections[2].known = 1;
    model.raise_saturation(model.corrections);
    model.core_reset();
    result = model.execute({4'h9, 20'h0, 8'h1C}, 0, 0);
    expect_value("saturation after core reset", result.response, 32'h901C_0000);

    if (failures == 0)
      $display("MODEL CHECK PASS");
    $finish;
  end

endmodule
