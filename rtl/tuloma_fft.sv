module tuloma_fft #(
  parameter int QUEUE_DEPTH = 24
) (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         desc_valid,
  input  logic [71:0]  desc_data,
  output logic         desc_ready,

  output logic         fetch_req_valid,
  output logic [11:0]  fetch_req_addr,
  input  logic         fetch_req_ready,
  input  logic         fetch_rsp_valid,
  input  logic [127:0] fetch_rsp_data,

  output logic         res_valid,
  output logic         res_first,
  output logic         res_last,
  output logic         res_control,
  output logic [1:0]   res_carrier,
  output logic [19:0]  res_deadline,
  output logic [3:0]   res_exponent,
  output logic [127:0] res_data,

  input  logic [19:0]  timebase_in,
  output logic [19:0]  timebase_out,

  input  logic         ring_in_valid,
  input  logic [45:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [45:0]  ring_out_data
);

  logic         rst;
  logic         rst_early;
  logic         ring_rst;
  logic         ring_rst_early;

  logic         intake_enable;
  logic         promote_enable;
  logic [19:0]  timebase;

  logic         entry_valid;
  logic [71:0]  entry_descriptor;
  logic         entry_taken;
  logic         invalid_size;
  logic [4:0]   queue_count;
  logic         queue_insert_pending;

  logic         command_valid;
  logic [1:0]   command_kind;
  logic         command_slot;
  logic         command_accept;
  logic         select_valid;
  logic         select_found;
  logic [71:0]  select_descriptor;

  logic         fetch_start;
  logic         fetch_slot;
  logic [13:0]  fetch_address;
  logic [2:0]   fetch_size;
  logic         fetch_abort;
  logic         fetch_done;
  logic [1:0]   fetch_shift;

  logic         load_valid;
  logic         load_slot;
  logic [9:0]   load_word;
  logic [127:0] load_data;

  logic         start;
  logic         start_slot;
  logic [2:0]   start_size;
  logic [2:0]   start_stage;
  logic [1:0]   start_shift;
  logic [3:0]   start_exponent;
  logic [31:0]  start_coef;
  logic         suspend_request;
  logic         busy;
  logic         suspended;
  logic [2:0]   save_stage;
  logic [1:0]   save_shift;
  logic [3:0]   save_exponent;
  logic         done;
  logic         beat_valid;
  logic         beat_first;
  logic         beat_last;
  logic [127:0] beat_data;
  logic [3:0]   beat_exponent;

  logic         window_control;
  logic [1:0]   window_carrier;
  logic [19:0]  window_deadline;
  logic [2:0]   slot0_state;
  logic [2:0]   slot1_state;
  logic         any_suspended;

  logic         write_request;
  logic [7:0]   write_address;
  logic [31:0]  write_data;
  logic         write_ack;
  logic         copy_request;
  logic [146:0] copy_bundle;
  logic         copy_ack;
  logic         core_reset_level;

  // chains are stitched by the flow
  assign scan_out = 16'd0;

  // resets
  tuloma_reset_sync u_reset_sync (
    .clk(clk),
    .reset_n(rst_n),
    .test_mode(test_mode),
    .rst_early(rst_early),
    .rst(rst)
  );

  tuloma_reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .reset_n(ring_rst_n),
    .test_mode(test_mode),
    .rst_early(ring_rst_early),
    .rst(ring_rst)
  );

  // timebase
  tuloma_timebase u_timebase (
    .clk(clk),
    .timebase_in(timebase_in),
    .timebase(timebase)
  );

  assign timebase_out = timebase;

  // descriptor intake and deadline queue
  tuloma_desc_port #(
    .QUEUE_DEPTH(QUEUE_DEPTH)
  ) u_desc_port (
    .clk(clk),
    .rst(rst),
    .rst_early(rst_early),
    .scan_en(scan_en),
    .desc_valid(desc_valid),
    .desc_data(desc_data),
    .desc_ready(desc_ready),
    .intake_enable(intake_enable),
    .queue_count(queue_count),
    .queue_insert_pending(queue_insert_pending),
    .entry_taken(entry_taken),
    .entry_valid(entry_valid),
    .entry_descriptor(entry_descriptor),
    .invalid_size(invalid_size)
  );

  tuloma_queue #(
    .QUEUE_DEPTH(QUEUE_DEPTH)
  ) u_queue (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .entry_valid(entry_valid),
    .entry_descriptor(entry_descriptor),
    .entry_taken(entry_taken),
    .command_valid(command_valid),
    .command_kind(command_kind),
    .command_slot(command_slot),
    .command_accept(command_accept),
    .select_valid(select_valid),
    .select_found(select_found),
    .select_descriptor(select_descriptor),
    .count(queue_count),
    .insert_pending(queue_insert_pending)
  );

  // slots, context table and engine commands
  tuloma_scheduler u_scheduler (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .promote_enable(promote_enable),
    .select_valid(select_valid),
    .select_found(select_found),
    .select_descriptor(select_descriptor),
    .command_valid(command_valid),
    .command_kind(command_kind),
    .command_slot(command_slot),
    .command_accept(command_accept),
    .load_start(fetch_start),
    .load_slot(fetch_slot),
    .load_address(fetch_address),
    .load_size(fetch_size),
    .load_abort(fetch_abort),
    .load_done(fetch_done),
    .load_shift(fetch_shift),
    .start(start),
    .start_slot(start_slot),
    .start_size(start_size),
    .start_stage(start_stage),
    .start_shift(start_shift),
    .start_exponent(start_exponent),
    .start_coef(start_coef),
    .suspend_request(suspend_request),
    .busy(busy),
    .suspended(suspended),
    .save_stage(save_stage),
    .save_shift(save_shift),
    .save_exponent(save_exponent),
    .done(done),
    .window_control(window_control),
    .window_carrier(window_carrier),
    .window_deadline(window_deadline),
    .slot0_state(slot0_state),
    .slot1_state(slot1_state),
    .any_suspended(any_suspended)
  );

  // sample fetch
  tuloma_fetch u_fetch (
    .clk(clk),
    .rst(rst),
    .rst_early(rst_early),
    .scan_en(scan_en),
    .start(fetch_start),
    .start_slot(fetch_slot),
    .start_address(fetch_address),
    .start_size(fetch_size),
    .abort(fetch_abort),
    .done(fetch_done),
    .done_shift(fetch_shift),
    .fetch_req_valid(fetch_req_valid),
    .fetch_req_addr(fetch_req_addr),
    .fetch_req_ready(fetch_req_ready),
    .fetch_rsp_valid(fetch_rsp_valid),
    .fetch_rsp_data(fetch_rsp_data),
    .load_valid(load_valid),
    .load_slot(load_slot),
    .load_word(load_word),
    .load_data(load_data)
  );

  // compute engine
  tuloma_engine u_engine (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load_valid(load_valid),
    .load_slot(load_slot),
    .load_word(load_word),
    .load_data(load_data),
    .start(start),
    .start_slot(start_slot),
    .start_size(start_size),
    .start_stage(start_stage),
    .start_shift(start_shift),
    .start_exponent(start_exponent),
    .start_coef(start_coef),
    .suspend_request(suspend_request),
    .busy(busy),
    .suspended(suspended),
    .save_stage(save_stage),
    .save_shift(save_shift),
    .save_exponent(save_exponent),
    .done(done),
    .beat_valid(beat_valid),
    .beat_first(beat_first),
    .beat_last(beat_last),
    .beat_data(beat_data),
    .beat_exponent(beat_exponent)
  );

  // result port
  tuloma_result u_result (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .beat_valid(beat_valid),
    .beat_first(beat_first),
    .beat_last(beat_last),
    .beat_data(beat_data),
    .beat_exponent(beat_exponent),
    .window_control(window_control),
    .window_carrier(window_carrier),
    .window_deadline(window_deadline),
    .res_valid(res_valid),
    .res_first(res_first),
    .res_last(res_last),
    .res_control(res_control),
    .res_carrier(res_carrier),
    .res_deadline(res_deadline),
    .res_exponent(res_exponent),
    .res_data(res_data)
  );

  // configuration, status and the core side of the crossings
  tuloma_config u_config (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .write_request(write_request),
    .write_address(write_address),
    .write_data(write_data),
    .write_ack(write_ack),
    .copy_request(copy_request),
    .copy_bundle(copy_bundle),
    .copy_ack(copy_ack),
    .reset_level(core_reset_level),
    .intake_enable(intake_enable),
    .promote_enable(promote_enable),
    .queue_count(queue_count),
    .slot0_state(slot0_state),
    .slot1_state(slot1_state),
    .any_suspended(any_suspended),
    .invalid_size(invalid_size),
    .window_done(done),
    .window_deadline(window_deadline),
    .timebase(timebase)
  );

  // register ring
  tuloma_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .rst(ring_rst),
    .rst_early(ring_rst_early),
    .scan_en(scan_en),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .write_request(write_request),
    .write_address(write_address),
    .write_data(write_data),
    .write_ack(write_ack),
    .copy_request(copy_request),
    .copy_bundle(copy_bundle),
    .copy_ack(copy_ack),
    .core_reset_level(core_reset_level)
  );

endmodule
