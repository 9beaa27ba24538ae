module tuloma_ring_node (
  input  logic         ring_clk,
  input  logic         rst,
  input  logic         rst_early,
  input  logic         scan_en,

  input  logic         ring_in_valid,
  input  logic [45:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [45:0]  ring_out_data,

  output logic         write_request,
  output logic [7:0]   write_address,
  output logic [31:0]  write_data,
  input  logic         write_ack,
  input  logic         copy_request,
  input  logic [146:0] copy_bundle,
  output logic         copy_ack,
  input  logic         core_reset_level
);

  localparam logic [23:0] IDENTITY = 24'h7F0F_01;
  localparam logic [7:0]  REVISION = 8'h03;
  localparam logic [3:0]  NOT_READY = 4'hF;

  logic         in_valid;
  logic [45:0]  in_data;
  logic         in_blocked;
  logic         packet;
  logic [1:0]   opcode;
  logic [3:0]   hop;
  logic [7:0]   address;
  logic [31:0]  payload;
  logic         execute;
  logic         read_execute;
  logic         write_execute;
  logic         crossing_idle;
  logic         writable;
  logic         write_taken;
  logic         write_waiting;
  logic [31:0]  read_value;
  logic [7:0]   revision;
  logic [45:0]  out_next;
  logic         out_clk;
  logic         payload_clk;
  logic         copy_clk;

  logic         write_ack_sync;
  logic         copy_request_sync;
  logic         core_reset_sync;
  logic         capture;
  logic [1:0]   stale_count;
  logic         stale;

  logic [1:0]   copy_control;
  logic [31:0]  copy_scratch;
  logic [11:0]  copy_status;
  logic [31:0]  copy_done;
  logic [31:0]  copy_late;
  logic [31:0]  copy_invalid;
  logic [4:0]   copy_peak;

  // pin registers
  always_ff @(posedge ring_clk) begin
    in_valid <= ring_in_valid;
    in_data <= ring_in_data;
    in_blocked <= rst;
  end

  // A packet sampled while rst_early is high gets no response, because ring_out_valid is already held low, so it
  // is not executed either and a write in it never reaches the core.
  assign packet = in_valid & ~in_blocked & ~rst & ~rst_early;
  assign opcode = in_data[45:44];
  assign hop = in_data[43:40];
  assign address = in_data[39:32];
  assign payload = in_data[31:0];
  assign execute = packet & ~opcode[1] & (hop == 4'd0);
  assign read_execute = execute & ~opcode[0];
  assign write_execute = execute & opcode[0];

  // Only CONTROL, SCRATCH and QUEUE_PEAK take a write. A write to any other address is refused: it is answered
  // with data 2 and neither reaches the core nor changes the crossing.
  assign writable = (address == 8'h01) | (address == 8'h02) | (address == 8'h07);

  // revision byte in metal
  tuloma_revision #(
    .VALUE(REVISION)
  ) u_revision (
    .revision(revision)
  );

  // register file as seen from the ring
  always_comb begin
    case (address)
      8'h00: read_value = {IDENTITY, revision};
      8'h01: read_value = {30'd0, copy_control};
      8'h02: read_value = copy_scratch;
      8'h03: read_value = {20'd0, copy_status};
      8'h04: read_value = copy_done;
      8'h05: read_value = copy_late;
      8'h06: read_value = copy_invalid;
      8'h07: read_value = {27'd0, copy_peak};
      default: read_value = 32'd0;
    endcase
  end

  always_comb begin
    if (read_execute) begin
      out_next = {2'b10, stale ? NOT_READY : 4'd0, address, stale ? 32'd0 : read_value};
    end else if (write_execute) begin
      out_next = {2'b11, 4'd0, address, 30'd0, ~writable, writable & crossing_idle};
    end else if (~opcode[1]) begin
      out_next = {opcode, hop - 4'd1, address, payload};
    end else begin
      out_next = in_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (rst | rst_early) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= packet;
    end
  end

  tuloma_icg u_out_icg (
    .clk(ring_clk),
    .enable(packet | rst),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (rst) begin
      ring_out_data <= 46'd0;
    end else begin
      ring_out_data <= out_next;
    end
  end

  // write crossing, ring side
  tuloma_sync #(.WIDTH(1)) u_ack_sync (
    .clk(ring_clk),
    .data_in(write_ack),
    .data_out(write_ack_sync)
  );

  assign crossing_idle = ~write_request & ~write_ack_sync;
  assign write_taken = write_execute & writable & crossing_idle;

  always_ff @(posedge ring_clk) begin
    if (rst) begin
      write_request <= 1'b0;
    end else if (write_taken) begin
      write_request <= 1'b1;
    end else if (write_ack_sync) begin
      write_request <= 1'b0;
    end
  end

  // the payload has no reset and no reset in its enable, so a write that
  // the core is still applying during a ring reset sees stable data
  tuloma_icg u_payload_icg (
    .clk(ring_clk),
    .enable(write_taken),
    .test_enable(scan_en),
    .gated_clk(payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    write_address <= address;
    write_data <= payload;
  end

  // copy crossing, ring side
  tuloma_sync #(.WIDTH(1)) u_copy_sync (
    .clk(ring_clk),
    .data_in(copy_request),
    .data_out(copy_request_sync)
  );

  assign capture = copy_request_sync & ~copy_ack & ~rst;

  always_ff @(posedge ring_clk) begin
    if (rst) begin
      copy_ack <= 1'b0;
    end else if (capture) begin
      copy_ack <= 1'b1;
    end else if (~copy_request_sync) begin
      copy_ack <= 1'b0;
    end
  end

  tuloma_icg u_copy_icg (
    .clk(ring_clk),
    .enable(capture),
    .test_enable(scan_en),
    .gated_clk(copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy_control <= copy_bundle[1:0];
    copy_scratch <= copy_bundle[33:2];
    copy_status <= copy_bundle[45:34];
    copy_done <= copy_bundle[77:46];
    copy_late <= copy_bundle[109:78];
    copy_invalid <= copy_bundle[141:110];
    copy_peak <= copy_bundle[146:142];
  end

  // stale rule: two captures after the last event before reads are answered
  tuloma_sync #(.WIDTH(1)) u_core_reset_sync (
    .clk(ring_clk),
    .data_in(core_reset_level),
    .data_out(core_reset_sync)
  );

  assign write_waiting = write_request & ~write_ack_sync;

  always_ff @(posedge ring_clk) begin
    if (rst | core_reset_sync | write_taken | write_waiting) begin
      stale_count <= 2'd2;
    end else if (capture & (stale_count != 2'd0)) begin
      stale_count <= stale_count - 2'd1;
    end
  end

  assign stale = (stale_count != 2'd0);

endmodule
