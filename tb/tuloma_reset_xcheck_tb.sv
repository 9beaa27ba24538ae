`timescale 1ns / 1ps

module tuloma_reset_xcheck_tb;

  localparam int CORE_RESET_CYCLES = 80;
  localparam int RING_RESET_CYCLES = 4;
  localparam int CORE_CHECK_CYCLES = 400;
  localparam realtime PERIOD = 1.0;
  localparam realtime RING_PERIOD = 10.0;
  localparam realtime RING_PHASE = 0.37;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         desc_valid = 1'b0;
  logic [71:0]  desc_data = 'x;
  logic         fetch_req_ready = 1'b0;
  logic         fetch_rsp_valid = 1'b0;
  logic [127:0] fetch_rsp_data = 'x;
  logic [19:0]  timebase_in = '0;
  logic         ring_in_valid = 1'b0;
  logic [45:0]  ring_in_data = 'x;

  logic [15:0]  scan_out;
  logic         desc_ready;
  logic         fetch_req_valid;
  logic [11:0]  fetch_req_addr;
  logic         res_valid;
  logic         res_first;
  logic         res_last;
  logic         res_control;
  logic [1:0]   res_carrier;
  logic [19:0]  res_deadline;
  logic [3:0]   res_exponent;
  logic [127:0] res_data;
  logic [19:0]  timebase_out;
  logic         ring_out_valid;
  logic [45:0]  ring_out_data;

  // Payload inputs stay unknown while their valid is low, and scan_in is unknown throughout, so an output that
  // depends on them shows up as unknown.
  tuloma_fft u_dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'bx),
    .scan_out(scan_out),
    .desc_valid(desc_valid),
    .desc_data(desc_data),
    .desc_ready(desc_ready),
    .fetch_req_valid(fetch_req_valid),
    .fetch_req_addr(fetch_req_addr),
    .fetch_req_ready(fetch_req_ready),
    .fetch_rsp_valid(fetch_rsp_valid),
    .fetch_rsp_data(fetch_rsp_data),
    .res_valid(res_valid),
    .res_first(res_first),
    .res_last(res_last),
    .res_control(res_control),
    .res_carrier(res_carrier),
    .res_deadline(res_deadline),
    .res_exponent(res_exponent),
    .res_data(res_data),
    .timebase_in(timebase_in),
    .timebase_out(timebase_out),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  // clocks
  always #(PERIOD / 2) clk = ~clk;

  initial begin
    #(RING_PHASE);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // timebase runs from the start
  always @(negedge clk) begin
    timebase_in <= timebase_in + 20'd1;
  end

  int  unknowns = 0;
  int  ring_responses = 0;
  bit  core_checking = 1'b0;
  bit  ring_checking = 1'b0;
  int  core_checked = 0;
  int  ring_checked = 0;

  function automatic void unknown(string name, logic [127:0] value);
    if (unknowns < 10) begin
      $error("%s is unknown (%h) at %0t", name, value, $time);
    end
    unknowns++;
  endfunction

  // core outputs
  always @(negedge clk) begin
    if (core_checking) begin
      core_checked++;
      if ($isunknown(desc_ready)) unknown("desc_ready", desc_ready);
      if ($isunknown(fetch_req_valid)) unknown("fetch_req_valid", fetch_req_valid);
      if (fetch_req_valid === 1'b1 && $isunknown(fetch_req_addr)) unknown("fetch_req_addr", fetch_req_addr);
      if ($isunknown(res_valid)) unknown("res_valid", res_valid);
      if (res_valid === 1'b1) begin
        if ($isunknown({res_first, res_last, res_control, res_carrier})) unknown("res_first/last/control/carrier",
            {res_first, res_last, res_control, res_carrier});
        if ($isunknown(res_deadline)) unknown("res_deadline", res_deadline);
        if ($isunknown(res_exponent)) unknown("res_exponent", res_exponent);
        if ($isunknown(res_data)) unknown("res_data", res_data);
      end
      if ($isunknown(timebase_out)) unknown("timebase_out", timebase_out);
      if ($isunknown(scan_out)) unknown("scan_out", scan_out);
    end
  end

  // ring outputs
  always @(negedge ring_clk) begin
    if (ring_checking) begin
      ring_checked++;
      if ($isunknown(ring_out_valid)) unknown("ring_out_valid", ring_out_valid);
      if (ring_out_valid === 1'b1) begin
        ring_responses++;
        if ($isunknown(ring_out_data)) unknown("ring_out_data", ring_out_data);
      end
    end
  end

  // Both resets fall together and each is held for its minimum length in edges of its own clock. Pins change at
  // falling edges, so every rising edge samples a settled level.
  initial begin
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        core_checking = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_checking = 1'b1;
      end
    join

    // a read of ID through the node once both domains are out of reset
    repeat (20) @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {2'd0, 4'd0, 8'h00, 32'd0};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 'x;

    repeat (CORE_CHECK_CYCLES) @(negedge clk);

    if (ring_responses == 0) begin
      $error("the ring read got no response");
      unknowns++;
    end
    if (unknowns != 0) begin
      $display("FAIL reset check: %0d unknown output samples", unknowns);
    end else begin
      $display("PASS reset check: no unknown control output in %0d clk and %0d ring_clk cycles after reset",
               core_checked, ring_checked);
    end
    $finish;
  end

endmodule
