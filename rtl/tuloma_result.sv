module tuloma_result (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         beat_valid,
  input  logic         beat_first,
  input  logic         beat_last,
  input  logic [127:0] beat_data,
  input  logic [3:0]   beat_exponent,
  input  logic         window_control,
  input  logic [1:0]   window_carrier,
  input  logic [19:0]  window_deadline,

  output logic         res_valid,
  output logic         res_first,
  output logic         res_last,
  output logic         res_control,
  output logic [1:0]   res_carrier,
  output logic [19:0]  res_deadline,
  output logic [3:0]   res_exponent,
  output logic [127:0] res_data
);

  logic data_clk;
  logic window_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
      res_first <= 1'b0;
      res_last <= 1'b0;
    end else begin
      res_valid <= beat_valid;
      res_first <= beat_valid & beat_first;
      res_last <= beat_valid & beat_last;
    end
  end

  // window fields
  tuloma_icg u_window_icg (
    .clk(clk),
    .enable(beat_valid | rst),
    .test_enable(scan_en),
    .gated_clk(window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (rst) begin
      res_control <= 1'b0;
      res_carrier <= 2'd0;
      res_deadline <= 20'd0;
      res_exponent <= 4'd0;
    end else begin
      res_control <= window_control;
      res_carrier <= window_carrier;
      res_deadline <= window_deadline;
      res_exponent <= beat_exponent;
    end
  end

  // bins
  tuloma_icg u_data_icg (
    .clk(clk),
    .enable(beat_valid | rst),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    res_data <= beat_data;
  end

endmodule
