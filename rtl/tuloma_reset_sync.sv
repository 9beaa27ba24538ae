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
  logic functional_mode;

  // both edges pass through the flops, so reset asserts synchronously too
  always_ff @(posedge clk) begin
    first_stage <= reset_n;
    second_stage <= first_stage;
    third_stage <= second_stage;
  end

  // Test bypass as kit cells: held by case analysis, the pin then reaches only the first stage. Synthesis built the
  // plain mux with a redundant term that kept the pin on the logic side in functional mode.
  INVx1_ASAP7_75t_L u_mode_inverter (
    .A(test_mode),
    .Y(functional_mode)
  );

  // port handshake registers drop one cycle before the logic enters reset,
  // so no transfer completes while the logic behind a port is in reset
  OAI22xp5_ASAP7_75t_L u_early_select (
    .A1(functional_mode),
    .A2(reset_n),
    .B1(test_mode),
    .B2(second_stage),
    .Y(rst_early)
  );

  OAI22xp5_ASAP7_75t_L u_reset_select (
    .A1(functional_mode),
    .A2(reset_n),
    .B1(test_mode),
    .B2(third_stage),
    .Y(rst)
  );

endmodule
