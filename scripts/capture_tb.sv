`timescale 1ns / 1ps

`ifndef CAPTURE_TOP
`define CAPTURE_TOP tuloma_fft
`endif

module capture_tb;

  localparam int CHAINS = 16;
  localparam int BANKS = 8;
  localparam realtime PERIOD = 10.0;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         scan_en = 1'b1;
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

  // test_mode stays high, so rst follows rst_n in capture as well
  `CAPTURE_TOP u_dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(1'b1),
    .scan_en(scan_en),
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

  // enable nets by bank, generated from the netlist
  `include "capture_enables.svh"

  typedef struct {
    int    chain;
    int    position;
    bit    inversion;
    int    first;
    int    second;
    string name;
  } observer_t;

  typedef struct {
    logic [BANKS-1:0] chip_enable;
    bit               reset;
    int               forced;
    bit               forced_value;
    string            label;
  } capture_t;

  int        lengths[CHAINS];
  int        load_chain[BANKS];
  int        load_position[BANKS];
  bit        load_inversion[BANKS];
  bit        loaded[BANKS];
  observer_t observers[$];
  capture_t  captures[$];
  logic      unloaded[int];
  int        longest = 0;
  int        checks = 0;
  int        failures = 0;

  function automatic void check(bit good, string message);
    checks++;
    if (!good) begin
      failures++;
      $display("FAIL %s", message);
    end
  endfunction

  function automatic bit expected_enable(capture_t test, int bank);
    if (test.forced == bank) begin
      return test.forced_value;
    end
    return test.chip_enable[bank] | test.reset;
  endfunction

  function automatic bit expected_bit(capture_t test, observer_t observer);
    bit value;
    value = expected_enable(test, observer.first);
    if (observer.second >= 0) begin
      value ^= expected_enable(test, observer.second);
    end
    return value;
  endfunction

  function automatic string banks_of(observer_t observer);
    if (observer.second < 0) begin
      return $sformatf("bank %0d", observer.first);
    end
    return $sformatf("banks %0d and %0d", observer.first, observer.second);
  endfunction

  // site list
  task automatic read_sites();
    string path;
    string line;
    string kind;
    string name;
    int    file;
    int    count;
    int    values[5];

    if (!$value$plusargs("sites=%s", path)) begin
      $fatal(1, "no +sites=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot read %s", path);
    end
    while ($fgets(line, file) > 0) begin
      count = $sscanf(line, "%s %d %d %d %d %d %s", kind, values[0], values[1], values[2], values[3], values[4], name);
      if (kind == "chain" && count >= 4 && values[0] >= 0 && values[0] < CHAINS) begin
        lengths[values[0]] = values[1];
        longest = values[1] > longest ? values[1] : longest;
      end else if (kind == "load" && count >= 5 && values[0] >= 0 && values[0] < BANKS) begin
        load_chain[values[0]] = values[1];
        load_position[values[0]] = values[2];
        load_inversion[values[0]] = values[3];
        loaded[values[0]] = 1'b1;
      end else if (kind == "observe" && count == 7) begin
        observers.push_back('{chain: values[0], position: values[1], inversion: values[2], first: values[3],
                               second: values[4], name: name});
      end
    end
    $fclose(file);
    foreach (loaded[bank]) begin
      if (!loaded[bank]) begin
        $fatal(1, "%s has no chip_enable register of bank %0d", path, bank);
      end
    end
    if (observers.size() == 0 || longest == 0) begin
      $fatal(1, "%s lists no chains or no observation registers", path);
    end
  endtask

  // Each enable is driven to 0 and 1 by its chip_enable register and by rst, then forced to the value opposite to
  // the one its register gives, with every other enable low so that the pair registers see one changed input.
  task automatic plan_captures();
    captures.push_back('{chip_enable: 8'h00, reset: 1'b0, forced: -1, forced_value: 1'b0, label: "chip_enable 0x00"});
    captures.push_back('{chip_enable: 8'hff, reset: 1'b0, forced: -1, forced_value: 1'b0, label: "chip_enable 0xff"});
    captures.push_back('{chip_enable: 8'h55, reset: 1'b0, forced: -1, forced_value: 1'b0, label: "chip_enable 0x55"});
    captures.push_back('{chip_enable: 8'haa, reset: 1'b0, forced: -1, forced_value: 1'b0, label: "chip_enable 0xaa"});
    captures.push_back('{chip_enable: 8'h00, reset: 1'b1, forced: -1, forced_value: 1'b0, label: "rst_n low"});
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int value = 0; value < 2; value++) begin
        captures.push_back('{chip_enable: value ? 8'h00 : 8'h01 << bank, reset: 1'b0, forced: bank,
                             forced_value: value, label: $sformatf("bank %0d forced to %0d", bank, value)});
      end
    end
  endtask

  // Inputs change while both clocks are low and scan_out is read there too, as in the shift test. Every pass
  // shifts the longest chain's length, unloading the previous capture while it loads the next one.
  task automatic shift_pass(int load, int unload);
    for (int cycle = 0; cycle < longest; cycle++) begin
      if (unload >= 0) begin
        foreach (observers[index]) begin
          if (cycle == lengths[observers[index].chain] - observers[index].position) begin
            unloaded[unload * observers.size() + index] = scan_out[observers[index].chain] ^ observers[index].inversion;
          end
        end
      end
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = $urandom_range(0, 1);
      end
      if (load >= 0) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          if (cycle == longest - load_position[bank]) begin
            scan_in[load_chain[bank]] = captures[load].chip_enable[bank] ^ load_inversion[bank];
          end
        end
      end
      #(PERIOD / 2);
      clk = 1'b1;
      ring_clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      ring_clk = 1'b0;
    end
  endtask

  task automatic capture(int index);
    capture_t test;
    logic     value;

    test = captures[index];
    scan_en = 1'b0;
    rst_n = ~test.reset;
    if (test.forced >= 0) begin
      force_enable(test.forced, test.forced_value);
    end
    #(PERIOD / 2);

    for (int bank = 0; bank < BANKS; bank++) begin
      value = enable_value(bank);
      check(value === expected_enable(test, bank),
            $sformatf("%s: enable of bank %0d is %b before the capture edge, expected %b", test.label, bank, value,
                      expected_enable(test, bank)));
    end

    clk = 1'b1;
    ring_clk = 1'b1;
    #(PERIOD / 2);
    clk = 1'b0;
    ring_clk = 1'b0;
    scan_en = 1'b1;
    rst_n = 1'b1;
    if (test.forced >= 0) begin
      release_enable(test.forced);
    end
  endtask

  initial begin
    logic got;
    logic low;
    logic high;
    bit   expected;

    read_sites();
    plan_captures();
    foreach (observers[index]) begin
      $display("%s: chain %0d position %0d of %0d, %s", observers[index].name, observers[index].chain,
               observers[index].position, lengths[observers[index].chain], banks_of(observers[index]));
    end

    #1;
    shift_pass(0, -1);
    foreach (captures[index]) begin
      capture(index);
      shift_pass(index + 1 < captures.size() ? index + 1 : -1, index);
    end

    // unloaded bits against the enables
    begin
      string names;

      names = "";
      foreach (observers[index]) begin
        names = {names, " ", observers[index].name};
      end
      $display("enables of banks 7 to 0, unloaded bits of%s", names);
    end
    foreach (captures[test]) begin
      logic [BANKS-1:0] enables;
      string            bits;

      bits = "";
      for (int bank = 0; bank < BANKS; bank++) begin
        enables[bank] = expected_enable(captures[test], bank);
      end
      foreach (observers[index]) begin
        bits = {bits, $sformatf(" %b", unloaded[test * observers.size() + index])};
      end
      $display("%s: enables %b, unloaded%s", captures[test].label, enables, bits);
      foreach (observers[index]) begin
        got = unloaded[test * observers.size() + index];
        expected = expected_bit(captures[test], observers[index]);
        check(got === expected, $sformatf("%s: %s unloaded %b after %s, expected %b", observers[index].name,
                                          banks_of(observers[index]), got, captures[test].label, expected));
      end
    end

    // a register that observes a net unloads both forced values of it
    foreach (observers[index]) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (bank != observers[index].first && bank != observers[index].second) begin
          continue;
        end
        low = 1'bx;
        high = 1'bx;
        foreach (captures[test]) begin
          if (captures[test].forced == bank) begin
            if (captures[test].forced_value) begin
              high = unloaded[test * observers.size() + index];
            end else begin
              low = unloaded[test * observers.size() + index];
            end
          end
        end
        check(low !== high && !$isunknown({low, high}),
              $sformatf("%s unloaded %b with the enable of bank %0d forced to 0 and %b with it forced to 1",
                        observers[index].name, low, bank, high));
      end
    end

    if (failures != 0) begin
      $error("FAIL capture: %0d of %0d checks failed", failures, checks);
    end else begin
      $display("PASS capture: %0d checks, %0d observation registers, %0d captures", checks, observers.size(),
               captures.size());
    end
    $finish;
  end

endmodule
