module tuloma_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic rst_early,
  output logic rst
);

  logic first_stage;
  logic second_stage;
  logic third_stage;

  // both edges pass through the flops, so reset asserts synchronously too
  always_ff @(posedge clk) begin
    first_stage <= reset_n;
    second_stage <= first_stage;
    third_stage <= second_stage;
  end

  // port handshake registers drop one cycle before the logic enters reset,
  // so no transfer completes while the logic behind a port is in reset
  assign rst_early = test_mode ? ~reset_n : ~second_stage;
  assign rst = test_mode ? ~reset_n : ~third_stage;

endmodule
