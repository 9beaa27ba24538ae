module tuloma_fft (clk, ring_clk, rst_n, ring_rst_n, scan_en, test_mode, scan_in, scan_out, desc_valid, desc_data,
    desc_ready, fetch_req_valid, fetch_req_addr, fetch_req_ready, fetch_rsp_valid, fetch_rsp_data, res_valid, res_first,
    res_last, res_control, res_carrier, res_deadline, res_exponent, res_data, timebase_in, timebase_out, ring_in_valid,
    ring_in_data, ring_out_valid, ring_out_data);
  input clk;
  input ring_clk;
  input rst_n;
  input ring_rst_n;
  input scan_en;
  input test_mode;
  input [15:0] scan_in;
  output [15:0] scan_out;
  input desc_valid;
  input [71:0] desc_data;
  output desc_ready;
  output fetch_req_valid;
  output [11:0] fetch_req_addr;
  input fetch_req_ready;
  input fetch_rsp_valid;
  input [127:0] fetch_rsp_data;
  output res_valid;
  output res_first;
  output res_last;
  output res_control;
  output [1:0] res_carrier;
  output [19:0] res_deadline;
  output [3:0] res_exponent;
  output [127:0] res_data;
  input [19:0] timebase_in;
  output [19:0] timebase_out;
  input ring_in_valid;
  input [45:0] ring_in_data;
  output ring_out_valid;
  output [45:0] ring_out_data;

  wire low;
  wire link_0;
  wire link_1;
  wire link_2;
  wire link_3;
  wire link_4;
  wire link_5;
  wire link_6;
  wire link_7;
  wire link_8;
  wire link_9;
  wire link_10;
  wire link_11;
  wire link_12;
  wire link_13;
  wire link_14;
  wire link_15;

  TIELOx1_ASAP7_75t_L tie (.L(low));

  SDFHx1_ASAP7_75t_L first_0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[0]), .QN(link_0));
  SDFHx1_ASAP7_75t_L second_0 (.CLK(clk), .D(low), .SE(scan_en), .SI(link_0), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_L first_1 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[1]), .QN(link_1));
  SDFHx1_ASAP7_75t_L second_1 (.CLK(clk), .D(low), .SE(scan_en), .SI(link_1), .QN(scan_out[1]));
  SDFHx1_ASAP7_75t_L first_2 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[2]), .QN(link_2));
  SDFHx1_ASAP7_75t_L second_2 (.CLK(clk), .D(low), .SE(scan_en), .SI(link_2), .QN(scan_out[2]));
  SDFHx1_ASAP7_75t_L first_3 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[3]), .QN(link_3));
  SDFHx1_ASAP7_75t_L second_3 (.CLK(clk), .D(low), .SE(scan_en), .SI(link_3), .QN(scan_out[3]));
  // the scan enable of the second flop is tied low, so chain 4 captures D while it shifts
  SDFHx1_ASAP7_75t_L first_4 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[4]), .QN(link_4));
  SDFHx1_ASAP7_75t_L second_4 (.CLK(clk), .D(low), .SE(low), .SI(link_4), .QN(scan_out[4]));
  SDFHx1_ASAP7_75t_L first_5 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[5]), .QN(link_5));
  SDFHx1_ASAP7_75t_L second_5 (.CLK(clk), .D(low), .SE(scan_en), .SI(link_5), .QN(scan_out[5]));
  SDFHx1_ASAP7_75t_L first_6 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[6]), .QN(link_6));
  SDFHx1_ASAP7_75t_L second_6 (.CLK(clk), .D(low), .SE(scan_en), .SI(link_6), .QN(scan_out[6]));
  SDFHx1_ASAP7_75t_L first_7 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[7]), .QN(link_7));
  SDFHx1_ASAP7_75t_L second_7 (.CLK(clk), .D(low), .SE(scan_en), .SI(link_7), .QN(scan_out[7]));
  SDFHx1_ASAP7_75t_L first_8 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[8]), .QN(link_8));
  SDFHx1_ASAP7_75t_L second_8 (.CLK(clk), .D(low), .SE(scan_en), .SI(link_8), .QN(scan_out[8]));
  SDFHx1_ASAP7_75t_L first_9 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[9]), .QN(link_9));
  SDFHx1_ASAP7_75t_L second_9 (.CLK(clk), .D(low), .SE(scan_en), .SI(link_9), .QN(scan_out[9]));
  SDFHx1_ASAP7_75t_L first_10 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[10]), .QN(link_10));
  SDFHx1_ASAP7_75t_L second_10 (.CLK(clk), .D(low), .SE(scan_en), .SI(link_10), .QN(scan_out[10]));
  SDFHx1_ASAP7_75t_L first_11 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[11]), .QN(link_11));
  SDFHx1_ASAP7_75t_L second_11 (.CLK(clk), .D(low), .SE(scan_en), .SI(link_11), .QN(scan_out[11]));
  SDFHx1_ASAP7_75t_L first_12 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[12]), .QN(link_12));
  SDFHx1_ASAP7_75t_L second_12 (.CLK(clk), .D(low), .SE(scan_en), .SI(link_12), .QN(scan_out[12]));
  SDFHx1_ASAP7_75t_L first_13 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[13]), .QN(link_13));
  SDFHx1_ASAP7_75t_L second_13 (.CLK(clk), .D(low), .SE(scan_en), .SI(link_13), .QN(scan_out[13]));
  SDFHx1_ASAP7_75t_L first_14 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[14]), .QN(link_14));
  SDFHx1_ASAP7_75t_L second_14 (.CLK(clk), .D(low), .SE(scan_en), .SI(link_14), .QN(scan_out[14]));
  SDFHx1_ASAP7_75t_L first_15 (.CLK(ring_clk), .D(low), .SE(scan_en), .SI(scan_in[15]), .QN(link_15));
  SDFHx1_ASAP7_75t_L second_15 (.CLK(ring_clk), .D(low), .SE(scan_en), .SI(link_15), .QN(scan_out[15]));

endmodule
