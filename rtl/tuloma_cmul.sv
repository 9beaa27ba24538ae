module tuloma_cmul (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [2:0]  stage_valid,
  input  logic [31:0] value,
  input  logic [31:0] factor,
  input  logic        bypass,
  output logic [31:0] product
);

  // operand halves: a signed high byte and an unsigned low byte
  logic signed [7:0]  value_real_high;
  logic signed [8:0]  value_real_low;
  logic signed [7:0]  value_imag_high;
  logic signed [8:0]  value_imag_low;
  logic signed [7:0]  factor_real_high;
  logic signed [8:0]  factor_real_low;
  logic signed [7:0]  factor_imag_high;
  logic signed [8:0]  factor_imag_low;

  // byte products, named by operand pair (real or imaginary part of value, then of factor) and byte pair
  logic [15:0]        real_real_low_low;
  logic signed [16:0] real_real_low_high;
  logic signed [16:0] real_real_high_low;
  logic signed [15:0] real_real_high_high;
  logic [15:0]        imag_imag_low_low;
  logic signed [16:0] imag_imag_low_high;
  logic signed [16:0] imag_imag_high_low;
  logic signed [15:0] imag_imag_high_high;
  logic [15:0]        real_imag_low_low;
  logic signed [16:0] real_imag_low_high;
  logic signed [16:0] real_imag_high_low;
  logic signed [15:0] real_imag_high_high;
  logic [15:0]        imag_real_low_low;
  logic signed [16:0] imag_real_low_high;
  logic signed [16:0] imag_real_high_low;
  logic signed [15:0] imag_real_high_high;
  logic [31:0]        pass_first;
  logic               bypass_first;
  logic [8:0][32:0]   terms_real;
  logic [8:0][32:0]   terms_imag;
  logic [32:0]        saved_real [2];
  logic [32:0]        saved_imag [2];
  logic [15:0]        low_real;
  logic [15:0]        low_imag;
  logic [17:0]        high_sum_real;
  logic [17:0]        high_carry_real;
  logic               low_carry_real;
  logic               round_bit_real;
  logic               sticky_real;
  logic [17:0]        high_sum_imag;
  logic [17:0]        high_carry_imag;
  logic               low_carry_imag;
  logic               round_bit_imag;
  logic               sticky_imag;
  logic [31:0]        pass_second;
  logic               bypass_second;
  logic signed [15:0] round_real;
  logic signed [15:0] round_imag;
  logic               product_clock;
  logic               pass_first_clock;
  logic               sum_clock;
  logic               pass_second_clock;
  logic               result_clock;

  // carry-save adder: three words in, a sum word and a carry word out, modulo 2^33
  function automatic logic [65:0] save_carry(input logic [32:0] first, input logic [32:0] second, input logic [32:0] third);
    logic [32:0] sum;
    logic [32:0] carry;
    sum = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    return {carry, sum};
  endfunction

  // nine words to two, in four levels of carry-save adders
  function automatic logic [65:0] reduce(input logic [8:0][32:0] terms);
    logic [32:0] level1 [6];
    logic [32:0] level2 [4];
    logic [32:0] level3 [3];
    {level1[1], level1[0]} = save_carry(terms[0], terms[1], terms[2]);
    {level1[3], level1[2]} = save_carry(terms[3], terms[4], terms[5]);
    {level1[5], level1[4]} = save_carry(terms[6], terms[7], terms[8]);
    {level2[1], level2[0]} = save_carry(level1[0], level1[1], level1[2]);
    {level2[3], level2[2]} = save_carry(level1[3], level1[4], level1[5]);
    {level3[1], level3[0]} = save_carry(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    return save_carry(level3[0], level3[1], level3[2]);
  endfunction

  // round half to even at bit 15 and saturate to 16 bits, from the high part of the sum in carry-save form and the
  // carry, round bit and sticky bit of the low part
  // The exact product lies within +-2^31, so the high part plus the increment fits its 18 bits without wrapping.
  function automatic logic signed [15:0] round_saturate(input logic [17:0] high_sum, input logic [17:0] high_carry,
                                                       input logic low_carry, input logic round_bit, input logic sticky);
    logic               increment;
    logic signed [17:0] rounded;
    increment = round_bit & (sticky | (high_sum[0] ^ high_carry[0] ^ low_carry));
    rounded = high_sum + high_carry + 18'(low_carry) + 18'(increment);
    if (rounded > 18'sd32767) begin
      return 16'sh7fff;
    end
    else if (rounded < -18'sd32768) begin
      return 16'sh8000;
    end
    return rounded[15:0];
  endfunction

  assign value_real_high = value[15:8];
  assign value_real_low = {1'b0, value[7:0]};
  assign value_imag_high = value[31:24];
  assign value_imag_low = {1'b0, value[23:16]};
  assign factor_real_high = factor[15:8];
  assign factor_real_low = {1'b0, factor[7:0]};
  assign factor_imag_high = factor[31:24];
  assign factor_imag_low = {1'b0, factor[23:16]};

  // stage_valid[k] is high while stage k holds a valid operand (value and factor, then the first registers, then the
  // second). A bypassed operand loads only the pass registers and a multiplied one only the product registers, so
  // bypass_first and bypass_second stay on clk to choose between them.

  // byte products
  tuloma_icg u_product_gate (
    .clk(clk),
    .enable(stage_valid[0] & ~bypass),
    .test_enable(scan_en),
    .gated_clk(product_clock)
  );

  always_ff @(posedge product_clock) begin
    real_real_low_low <= value[7:0] * factor[7:0];
    real_real_low_high <= value_real_low * factor_real_high;
    real_real_high_low <= value_real_high * factor_real_low;
    real_real_high_high <= value_real_high * factor_real_high;
    imag_imag_low_low <= value[23:16] * factor[23:16];
    imag_imag_low_high <= value_imag_low * factor_imag_high;
    imag_imag_high_low <= value_imag_high * factor_imag_low;
    imag_imag_high_high <= value_imag_high * factor_imag_high;
    real_imag_low_low <= value[7:0] * factor[23:16];
    real_imag_low_high <= value_real_low * factor_imag_high;
    real_imag_high_low <= value_real_high * factor_imag_low;
    real_imag_high_high <= value_real_high * factor_imag_high;
    imag_real_low_low <= value[23:16] * factor[7:0];
    imag_real_low_high <= value_imag_low * factor_real_high;
    imag_real_high_low <= value_imag_high * factor_real_low;
    imag_real_high_high <= value_imag_high * factor_real_high;
  end

  tuloma_icg u_pass_first_gate (
    .clk(clk),
    .enable(stage_valid[0] & bypass),
    .test_enable(scan_en),
    .gated_clk(pass_first_clock)
  );

  always_ff @(posedge pass_first_clock) begin
    pass_first <= value;
  end

  always_ff @(posedge clk) begin
    bypass_first <= bypass;
  end

  // full products, real part a*c - b*d and imaginary part a*d + b*c, in carry-save form
  tuloma_icg u_sum_gate (
    .clk(clk),
    .enable(stage_valid[1] & ~bypass_first),
    .test_enable(scan_en),
    .gated_clk(sum_clock)
  );

  // Subtracted products enter inverted, and the constant 4 completes their four negations.
  assign terms_real[0] = 33'(real_real_high_high) <<< 16;
  assign terms_real[1] = ~(33'(imag_imag_high_high) <<< 16);
  assign terms_real[2] = 33'(real_real_low_high) <<< 8;
  assign terms_real[3] = 33'(real_real_high_low) <<< 8;
  assign terms_real[4] = ~(33'(imag_imag_low_high) <<< 8);
  assign terms_real[5] = ~(33'(imag_imag_high_low) <<< 8);
  assign terms_real[6] = 33'({1'b0, real_real_low_low});
  assign terms_real[7] = ~33'({1'b0, imag_imag_low_low});
  assign terms_real[8] = 33'd4;

  assign terms_imag[0] = 33'(real_imag_high_high) <<< 16;
  assign terms_imag[1] = 33'(imag_real_high_high) <<< 16;
  assign terms_imag[2] = 33'(real_imag_low_high) <<< 8;
  assign terms_imag[3] = 33'(real_imag_high_low) <<< 8;
  assign terms_imag[4] = 33'(imag_real_low_high) <<< 8;
  assign terms_imag[5] = 33'(imag_real_high_low) <<< 8;
  assign terms_imag[6] = 33'({1'b0, real_imag_low_low});
  assign terms_imag[7] = 33'({1'b0, imag_real_low_low});
  assign terms_imag[8] = 33'd0;

  assign {saved_real[1], saved_real[0]} = reduce(terms_real);
  assign {saved_imag[1], saved_imag[0]} = reduce(terms_imag);

  // The low 15 bits are added here for the rounding, and the high part is kept as sum and carry, so that the carry
  // chain of the full width is not in this stage.
  assign low_real = {1'b0, saved_real[0][14:0]} + {1'b0, saved_real[1][14:0]};
  assign low_imag = {1'b0, saved_imag[0][14:0]} + {1'b0, saved_imag[1][14:0]};

  always_ff @(posedge sum_clock) begin
    high_sum_real <= saved_real[0][32:15];
    high_carry_real <= saved_real[1][32:15];
    low_carry_real <= low_real[15];
    round_bit_real <= low_real[14];
    sticky_real <= low_real[13:0] != 14'd0;
    high_sum_imag <= saved_imag[0][32:15];
    high_carry_imag <= saved_imag[1][32:15];
    low_carry_imag <= low_imag[15];
    round_bit_imag <= low_imag[14];
    sticky_imag <= low_imag[13:0] != 14'd0;
  end

  tuloma_icg u_pass_second_gate (
    .clk(clk),
    .enable(stage_valid[1] & bypass_first),
    .test_enable(scan_en),
    .gated_clk(pass_second_clock)
  );

  always_ff @(posedge pass_second_clock) begin
    pass_second <= pass_first;
  end

  always_ff @(posedge clk) begin
    bypass_second <= bypass_first;
  end

  assign round_real = round_saturate(high_sum_real, high_carry_real, low_carry_real, round_bit_real, sticky_real);
  assign round_imag = round_saturate(high_sum_imag, high_carry_imag, low_carry_imag, round_bit_imag, sticky_imag);

  // rounded or passed result
  tuloma_icg u_result_gate (
    .clk(clk),
    .enable(stage_valid[2]),
    .test_enable(scan_en),
    .gated_clk(result_clock)
  );

  always_ff @(posedge result_clock) begin
    product <= bypass_second ? pass_second : {round_imag, round_real};
  end

endmodule
