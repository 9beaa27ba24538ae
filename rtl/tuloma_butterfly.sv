module tuloma_butterfly (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [1:0]   stage_valid,
  input  logic         radix2,
  input  logic [1:0]   shift,
  input  logic [127:0] samples,
  output logic [127:0] outputs
);

  logic signed [15:0] real_in [4];
  logic signed [15:0] imag_in [4];
  logic signed [16:0] sum_real [2];
  logic signed [16:0] sum_imag [2];
  logic signed [16:0] difference_real [2];
  logic signed [16:0] difference_imag [2];
  logic signed [17:0] real_out [4];
  logic signed [17:0] imag_out [4];
  logic               sum_clock;
  logic               shift_clock;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      real_in[lane] = samples[32 * lane +: 16];
      imag_in[lane] = samples[32 * lane + 16 +: 16];
    end
  end

  // first adder level: pairs (x0, x2) and (x1, x3), or (x0, x1) and (x2, x3) for radix 2
  tuloma_icg u_sum_gate (
    .clk(clk),
    .enable(stage_valid[0]),
    .test_enable(scan_en),
    .gated_clk(sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    sum_real[0] <= 17'(real_in[0]) + 17'(radix2 ? real_in[1] : real_in[2]);
    sum_imag[0] <= 17'(imag_in[0]) + 17'(radix2 ? imag_in[1] : imag_in[2]);
    difference_real[0] <= 17'(real_in[0]) - 17'(radix2 ? real_in[1] : real_in[2]);
    difference_imag[0] <= 17'(imag_in[0]) - 17'(radix2 ? imag_in[1] : imag_in[2]);
    sum_real[1] <= 17'(radix2 ? real_in[2] : real_in[1]) + 17'(real_in[3]);
    sum_imag[1] <= 17'(radix2 ? imag_in[2] : imag_in[1]) + 17'(imag_in[3]);
    difference_real[1] <= 17'(radix2 ? real_in[2] : real_in[1]) - 17'(real_in[3]);
    difference_imag[1] <= 17'(radix2 ? imag_in[2] : imag_in[1]) - 17'(imag_in[3]);
  end

  // second adder level
  always_comb begin
    if (radix2) begin
      real_out[0] = 18'(sum_real[0]);
      imag_out[0] = 18'(sum_imag[0]);
      real_out[1] = 18'(difference_real[0]);
      imag_out[1] = 18'(difference_imag[0]);
      real_out[2] = 18'(sum_real[1]);
      imag_out[2] = 18'(sum_imag[1]);
      real_out[3] = 18'(difference_real[1]);
      imag_out[3] = 18'(difference_imag[1]);
    end
    else begin
      real_out[0] = 18'(sum_real[0]) + 18'(sum_real[1]);
      imag_out[0] = 18'(sum_imag[0]) + 18'(sum_imag[1]);
      real_out[1] = 18'(difference_real[0]) + 18'(difference_imag[1]);
      imag_out[1] = 18'(difference_imag[0]) - 18'(difference_real[1]);
      real_out[2] = 18'(sum_real[0]) - 18'(sum_real[1]);
      imag_out[2] = 18'(sum_imag[0]) - 18'(sum_imag[1]);
      real_out[3] = 18'(difference_real[0]) - 18'(difference_imag[1]);
      imag_out[3] = 18'(difference_imag[0]) + 18'(difference_real[1]);
    end
  end

  // stage shift, which never overflows 16 bits
  tuloma_icg u_shift_gate (
    .clk(clk),
    .enable(stage_valid[1]),
    .test_enable(scan_en),
    .gated_clk(shift_clock)
  );

  always_ff @(posedge shift_clock) begin
    for (int lane = 0; lane < 4; lane++) begin
      outputs[32 * lane +: 16] <= 16'(real_out[lane] >>> shift);
      outputs[32 * lane + 16 +: 16] <= 16'(imag_out[lane] >>> shift);
    end
  end

endmodule
