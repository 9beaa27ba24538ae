`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int CORE_CHAINS = 15;
  localparam realtime PERIOD = 10.0;
  localparam int CHECKED_BITS = 256;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic [15:0]  scan_in = '0;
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

  // shift mode, every functional input held low
  tuloma_fft u_dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(1'b1),
    .ring_rst_n(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .desc_valid(1'b0),
    .desc_data(72'd0),
    .desc_ready(desc_ready),
    .fetch_req_valid(fetch_req_valid),
    .fetch_req_addr(fetch_req_addr),
    .fetch_req_ready(1'b0),
    .fetch_rsp_valid(1'b0),
    .fetch_rsp_data(128'd0),
    .res_valid(res_valid),
    .res_first(res_first),
    .res_last(res_last),
    .res_control(res_control),
    .res_carrier(res_carrier),
    .res_deadline(res_deadline),
    .res_exponent(res_exponent),
    .res_data(res_data),
    .timebase_in(20'd0),
    .timebase_out(timebase_out),
    .ring_in_valid(1'b0),
    .ring_in_data(46'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  int  lengths[CHAINS];
  bit  inverting[CHAINS];
  bit  sent[CHAINS][$];
  int  mismatches[CHAINS];
  int  checked[CHAINS];
  int  failures = 0;

  // chain list
  initial begin
    string path;
    int file;
    int chain;
    int length;
    int invert;

    if (!$value$plusargs("chains=%s", path)) begin
      $error("no +chains=FILE given");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $error("cannot read %s", path);
      $finish;
    end
    while ($fscanf(file, "%d %d %d", chain, length, invert) == 3) begin
      if (chain >= 0 && chain < CHAINS) begin
        lengths[chain] = length;
        inverting[chain] = invert;
      end
    end
    $fclose(file);
  end

  // Inputs change while both clocks are low, and outputs are sampled at the falling edge, so the zero-delay
  // netlist never races the rising edge. Both clocks run in phase because no chain crosses between them.
  initial begin
    int longest;
    int cycles;
    int count;
    bit expected;

    #1;
    longest = 0;
    foreach (lengths[k]) begin
      if (lengths[k] > longest) begin
        longest = lengths[k];
      end
    end
    cycles = longest + CHECKED_BITS;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int k = 0; k < CHAINS; k++) begin
        bit value;
        value = $urandom_range(0, 1);
        sent[k].push_back(value);
        scan_in[k] = value;
      end
      #(PERIOD / 2);
      clk = 1'b1;
      ring_clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      ring_clk = 1'b0;

      count = cycle + 1;
      for (int k = 0; k < CHAINS; k++) begin
        if (lengths[k] == 0 || count < lengths[k]) begin
          continue;
        end
        expected = sent[k][count - lengths[k]] ^ inverting[k];
        checked[k]++;
        if (scan_out[k] !== expected) begin
          if (mismatches[k] < 3) begin
            $error("chain %0d: shift %0d gave %b, expected %b", k, count, scan_out[k], expected);
          end
          mismatches[k]++;
        end
      end
    end

    report();
    $finish;
  end

  task automatic report();
    int shortest;
    int longest;
    int flops;

    shortest = lengths[0];
    longest = lengths[0];
    flops = 0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %2d: %4d flops, %s, %0d bits checked, %0d mismatches", k, lengths[k],
               inverting[k] ? "inverting" : "not inverting", checked[k], mismatches[k]);
      flops += lengths[k];
      if (lengths[k] == 0) begin
        $error("chain %0d is missing", k);
        failures++;
      end else if (mismatches[k] != 0 || checked[k] < CHECKED_BITS) begin
        failures++;
      end
      if (k < CORE_CHAINS) begin
        shortest = lengths[k] < shortest ? lengths[k] : shortest;
        longest = lengths[k] > longest ? lengths[k] : longest;
      end
    end
    if (10 * (longest - shortest) > longest) begin
      $error("core chains range from %0d to %0d flops, beyond 10%% of the longest", shortest, longest);
      failures++;
    end
    if (failures != 0) begin
      $display("FAIL scan shift: %0d of %0d chains failed", failures, CHAINS);
    end else begin
      $display("PASS scan shift: %0d chains, %0d flops, core chains %0d to %0d flops", CHAINS, flops, shortest, longest);
    end
  endtask

endmodule
