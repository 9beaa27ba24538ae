// bit 1 of the timebase leaves through an AND gate
module tuloma_fft (clk, timebase_in, timebase_out);
  input clk;
  input [1:0] timebase_in;
  output [1:0] timebase_out;
  wire in0, q0, q1, one;
  BUFx2_ASAP7_75t_L input0 (.A(timebase_in[0]), .Y(in0));
  SDFHx1_ASAP7_75t_L timebase0 (.CLK(clk), .D(in0), .SE(1'b0), .SI(1'b0), .QN(q0));
  INVx1_ASAP7_75t_L output0 (.A(q0), .Y(timebase_out[0]));
  SDFHx1_ASAP7_75t_L timebase1 (.CLK(clk), .D(timebase_in[1]), .SE(1'b0), .SI(1'b0), .QN(q1));
  TIEHIx1_ASAP7_75t_L tie (.H(one));
  AND2x2_ASAP7_75t_L output1 (.A(q1), .B(one), .Y(timebase_out[1]));
endmodule
