module tuloma_timebase (
  input  logic        clk,
  input  logic [19:0] timebase_in,
  output logic [19:0] timebase
);

  // no reset, so nothing stands between the pin and the flop
  always_ff @(posedge clk) begin
    timebase <= timebase_in;
  end

endmodule
