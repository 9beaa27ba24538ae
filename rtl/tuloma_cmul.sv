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
  logic signed [32:0] sum_real;
  logic signed [32:0] sum_imag;
  logic [31:0]        pass_second;
  logic               bypass_second;
  logic signed [15:0] round_real;
  logic signed [15:0] round_imag;
  logic               product_clock;
  logic               pass_first_clock;
  logic               sum_clock;
  logic               pass_second_clock;
  logic               result_clock;

  // round half to even at bit 15, then saturate to 16 bits
  function automatic logic signed [15:0] round_saturate(input logic signed [32:0] full);
    logic signed [17:0] whole;
    logic               increment;
    logic signed [18:0] rounded;
    whole = full[32:15];
    increment = full[14] & ((full[13:0] != 14'd0) | whole[0]);
    rounded = 19'(whole) + 19'(increment);
    if (rounded > 19'sd32767) begin
      return 16'sh7fff;
    end
    else if (rounded < -19'sd32768) begin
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

  // full products, real part a*c - b*d and imaginary part a*d + b*c
  tuloma_icg u_sum_gate (
    .clk(clk),
    .enable(stage_valid[1] & ~bypass_first),
    .test_enable(scan_en),
    .gated_clk(sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    sum_real <= (33'(real_real_high_high) <<< 16) - (33'(imag_imag_high_high) <<< 16)
              + (33'(real_real_low_high) <<< 8) + (33'(real_real_high_low) <<< 8)
              - (33'(imag_imag_low_high) <<< 8) - (33'(imag_imag_high_low) <<< 8)
              + 33'({1'b0, real_real_low_low}) - 33'({1'b0, imag_imag_low_low});
    sum_imag <= (33'(real_imag_high_high) <<< 16) + (33'(imag_real_high_high) <<< 16)
              + (33'(real_imag_low_high) <<< 8) + (33'(real_imag_high_low) <<< 8)
              + (33'(imag_real_low_high) <<< 8) + (33'(imag_real_high_low) <<< 8)
              + 33'({1'b0, real_imag_low_low}) + 33'({1'b0, imag_real_low_low});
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

  assign round_real = round_saturate(sum_real);
  assign round_imag = round_saturate(sum_imag);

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
