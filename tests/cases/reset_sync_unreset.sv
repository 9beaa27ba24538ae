module tuloma_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic rst_early,
  output logic rst
);

  // broken on purpose: outside test mode the domain never enters reset
  assign rst_early = test_mode & ~reset_n;
  assign rst = test_mode & ~reset_n;

endmodule
