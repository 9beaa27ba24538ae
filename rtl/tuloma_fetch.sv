module tuloma_fetch (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_early,
  input  logic         scan_en,

  input  logic         start,
  input  logic         start_slot,
  input  logic [13:0]  start_address,
  input  logic [2:0]   start_size,
  input  logic         abort,
  output logic         done,
  output logic [1:0]   done_shift,

  output logic         fetch_req_valid,
  output logic [11:0]  fetch_req_addr,
  input  logic         fetch_req_ready,
  input  logic         fetch_rsp_valid,
  input  logic [127:0] fetch_rsp_data,

  output logic         load_valid,
  output logic         load_slot,
  output logic [9:0]   load_word,
  output logic [127:0] load_data
);

  logic [11:0]  first_address;
  logic [11:0]  last_address;
  logic [1:0]   offset;
  logic [9:0]   word_last;
  logic [10:0]  size_words;
  logic         parameter_clk;

  logic         active;
  logic         start_pending;
  logic         request_current;
  logic         more_requests;
  logic         launch;
  logic         hold_valid;
  logic [11:0]  hold_address;
  logic         advance_valid;
  logic [11:0]  advance_address;

  logic         ready_capture;
  logic         valid_shadow;
  logic         current_shadow;
  logic         abort_delayed;
  logic         accepted;
  logic         accept_current;

  logic         response_valid;
  logic [127:0] response_data;
  logic         response;
  logic         response_discard;
  logic         response_load;
  logic [7:0]   outstanding;
  logic [7:0]   discard;
  logic [10:0]  received;

  logic [95:0]  previous;
  logic         previous_clk;
  logic [191:0] joined;
  logic [127:0] realigned;
  logic         write_now;
  logic [9:0]   write_word;
  logic         write_last;
  logic         load_last;
  logic         data_clk;

  logic [7:0]   over_quarter;
  logic [7:0]   over_eighth;
  logic         peak_quarter;
  logic         peak_eighth;
  logic         peak_quarter_next;
  logic         peak_eighth_next;

  // load parameters
  assign size_words = 11'd32 << start_size;

  tuloma_icg u_parameter_icg (
    .clk(clk),
    .enable(start | rst),
    .test_enable(scan_en),
    .gated_clk(parameter_clk)
  );

  always_ff @(posedge parameter_clk) begin
    load_slot <= start_slot;
    first_address <= start_address[13:2];
    offset <= start_address[1:0];
    word_last <= 10'(size_words - 11'd1);
    last_address <= start_address[13:2] + {1'b0, size_words} - {11'd0, (start_address[1:0] == 2'd0)};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      start_pending <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      start_pending <= 1'b1;
    end else if (abort) begin
      active <= 1'b0;
      start_pending <= 1'b0;
    end else begin
      if (write_now & write_last) begin
        active <= 1'b0;
      end
      if (~fetch_req_valid) begin
        start_pending <= 1'b0;
      end
    end
  end

  // request port: fetch_req_ready only selects between two precomputed values
  assign more_requests = active & ~abort & request_current & (fetch_req_addr != last_address);
  assign launch = start_pending & ~abort;
  assign hold_valid = ~(rst | rst_early) & (fetch_req_valid | launch);
  assign hold_address = rst ? 12'd0 : (fetch_req_valid ? fetch_req_addr : first_address);
  assign advance_valid = fetch_req_valid ? (~(rst | rst_early) & more_requests) : hold_valid;
  assign advance_address = fetch_req_valid ? (rst ? 12'd0 : fetch_req_addr + 12'd1) : hold_address;

  always_ff @(posedge clk) begin
    fetch_req_valid <= fetch_req_ready ? advance_valid : hold_valid;
    fetch_req_addr <= fetch_req_ready ? advance_address : hold_address;
  end

  // a request of a dropped load stays at the port but no longer belongs to a load
  always_ff @(posedge clk) begin
    if (rst) begin
      request_current <= 1'b0;
    end else if (fetch_req_valid) begin
      request_current <= request_current & ~abort;
    end else begin
      request_current <= launch;
    end
  end

  // acceptance is known one cycle after the edge
  always_ff @(posedge clk) begin
    ready_capture <= fetch_req_ready;
    valid_shadow <= fetch_req_valid;
    current_shadow <= request_current;
    abort_delayed <= abort;
  end

  assign accepted = ready_capture & valid_shadow & ~rst;
  assign accept_current = accepted & current_shadow & ~abort_delayed;

  // response port
  always_ff @(posedge clk) begin
    response_valid <= fetch_rsp_valid;
    response_data <= fetch_rsp_data;
  end

  assign response = response_valid & ~rst;
  assign response_discard = response & (discard != 8'd0);
  assign response_load = response & (discard == 8'd0);

  // drain: every accepted request of a dropped load owes one response
  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= 8'd0;
      discard <= 8'd0;
    end else if (abort) begin
      outstanding <= 8'd0;
      discard <= discard - {7'd0, response_discard} + outstanding - {7'd0, response_load} + {7'd0, accepted};
    end else begin
      outstanding <= outstanding - {7'd0, response_load} + {7'd0, accept_current};
      discard <= discard - {7'd0, response_discard} + {7'd0, accepted & ~accept_current};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      received <= 11'd0;
    end else if (start) begin
      received <= 11'd0;
    end else if (response_load & active & ~abort) begin
      received <= received + 11'd1;
    end
  end

  // realignment
  tuloma_icg u_previous_icg (
    .clk(clk),
    .enable(response_load | rst),
    .test_enable(scan_en),
    .gated_clk(previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    previous <= response_data[127:32];
  end

  assign joined = {response_data[95:0], previous};

  always_comb begin
    case (offset)
      2'd1: realigned = joined[127:0];
      2'd2: realigned = joined[159:32];
      2'd3: realigned = joined[191:64];
      default: realigned = response_data;
    endcase
  end

  assign write_now = response_load & active & ~abort & ((offset == 2'd0) | (received != 11'd0));
  assign write_word = (offset == 2'd0) ? received[9:0] : received[9:0] - 10'd1;
  assign write_last = (write_word == word_last);

  // load port towards the banks
  always_ff @(posedge clk) begin
    if (rst) begin
      load_valid <= 1'b0;
      load_last <= 1'b0;
    end else begin
      load_valid <= write_now;
      load_last <= write_now & write_last;
    end
  end

  tuloma_icg u_data_icg (
    .clk(clk),
    .enable(write_now | rst),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    load_word <= write_word;
    load_data <= realigned;
  end

  // stage-0 peak over the realigned window
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic [2:0] top;
      top = load_data[16*k+13 +: 3];
      over_quarter[k] = (top[2] != top[1]);
      over_eighth[k] = (top[2] != top[1]) | (top[2] != top[0]);
    end
  end

  assign peak_quarter_next = peak_quarter | (load_valid & (|over_quarter));
  assign peak_eighth_next = peak_eighth | (load_valid & (|over_eighth));

  always_ff @(posedge clk) begin
    if (rst | start) begin
      peak_quarter <= 1'b0;
      peak_eighth <= 1'b0;
    end else begin
      peak_quarter <= peak_quarter_next;
      peak_eighth <= peak_eighth_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
      done_shift <= 2'd0;
    end else begin
      done <= load_valid & load_last & ~abort;
      done_shift <= peak_quarter_next ? 2'd2 : (peak_eighth_next ? 2'd1 : 2'd0);
    end
  end

endmodule
