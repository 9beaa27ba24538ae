module tuloma_engine (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         load_valid,
  input  logic         load_slot,
  input  logic [9:0]   load_word,
  input  logic [127:0] load_data,
  input  logic         start,
  input  logic         start_slot,
  input  logic [2:0]   start_size,
  input  logic [2:0]   start_stage,
  input  logic [1:0]   start_shift,
  input  logic [3:0]   start_exponent,
  input  logic [31:0]  start_coef,
  input  logic         suspend_request,
  output logic         busy,
  output logic         suspended,
  output logic [2:0]   save_stage,
  output logic [1:0]   save_shift,
  output logic [3:0]   save_exponent,
  output logic         done,
  output logic         beat_valid,
  output logic         beat_first,
  output logic         beat_last,
  output logic [127:0] beat_data,
  output logic [3:0]   beat_exponent
);

  logic         compute_slot;
  logic [31:0]  coefficient;
  logic [1:0]   shift;
  logic [3:0]   position;
  logic [1:0]   pattern;
  logic         swapped;
  logic         radix2;
  logic         final_stage;
  logic         peak_clear;
  logic         peak_large;
  logic         peak_medium;
  logic         frame_done;
  logic         request_valid;
  logic         request_write;
  logic [31:0]  request_rows;
  logic         launch_valid;
  logic [7:0]   launch_frame;
  logic [1:0]   launch_base;
  logic         launch_first;
  logic         launch_last;
  logic [511:0] read_words;
  logic [511:0] write_words;
  logic [2:0]   tag_valid;
  logic [7:0]   tag_frame [3];
  logic [1:0]   tag_base [3];
  logic         tag_first [3];
  logic         tag_last [3];
  logic [9:0]   butterfly_next;
  logic         butterfly_next_valid;
  logic         select_valid;
  logic         sample_valid;
  logic [1:0]   sample_cycle;
  logic [1:0]   sample_base;
  logic         sample_first;
  logic         sample_last;
  logic [127:0] samples;
  logic [127:0] butterfly_out;
  logic [9:0]   twiddle_address;
  logic [1:0]   twiddle_zero;
  logic [31:0]  twiddle [1:3];
  logic [31:0]  factor [4];
  logic [31:0]  twiddle_factor [1:3];
  logic [3:0]   bypass;
  logic [127:0] products;
  logic [3:0]   side_valid;
  logic [1:0]   side_cycle [4];
  logic [1:0]   side_base [4];
  logic         side_first [4];
  logic         side_last [4];
  logic         result_valid;
  logic         write_valid;
  logic         large_any;
  logic         medium_any;
  logic         tag_clock;
  logic         address_clock;
  logic         factor_clock;
  logic         side_clock;

  tuloma_sequencer u_sequencer (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .start(start),
    .start_slot(start_slot),
    .start_size(start_size),
    .start_stage(start_stage),
    .start_shift(start_shift),
    .start_exponent(start_exponent),
    .start_coef(start_coef),
    .suspend_request(suspend_request),
    .frame_done(frame_done),
    .result_done(beat_last),
    .peak_large(peak_large),
    .peak_medium(peak_medium),
    .busy(busy),
    .suspended(suspended),
    .save_stage(save_stage),
    .save_shift(save_shift),
    .save_exponent(save_exponent),
    .compute_slot(compute_slot),
    .coefficient(coefficient),
    .exponent(beat_exponent),
    .shift(shift),
    .position(position),
    .pattern(pattern),
    .swapped(swapped),
    .radix2(radix2),
    .final_stage(final_stage),
    .peak_clear(peak_clear),
    .request_valid(request_valid),
    .request_write(request_write),
    .request_rows(request_rows),
    .launch_valid(launch_valid),
    .launch_frame(launch_frame),
    .launch_base(launch_base),
    .launch_first(launch_first),
    .launch_last(launch_last)
  );

  tuloma_bank_array u_banks (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load_valid(load_valid),
    .load_slot(load_slot),
    .load_word(load_word),
    .load_data(load_data),
    .compute_slot(compute_slot),
    .request_valid(request_valid),
    .request_write(request_write),
    .request_rows(request_rows),
    .write_words(write_words),
    .read_words(read_words)
  );

  // frame tag follows the bank read to the transpose buffer
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= 3'b000;
    end
    else begin
      tag_valid <= {tag_valid[1:0], launch_valid};
    end
  end

  tuloma_icg u_tag_gate (
    .clk(clk),
    .enable(launch_valid | tag_valid[0] | tag_valid[1]),
    .test_enable(scan_en),
    .gated_clk(tag_clock)
  );

  always_ff @(posedge tag_clock) begin
    tag_frame[0] <= launch_frame;
    tag_base[0] <= launch_base;
    tag_first[0] <= launch_first;
    tag_last[0] <= launch_last;
    for (int step = 1; step < 3; step++) begin
      tag_frame[step] <= tag_frame[step - 1];
      tag_base[step] <= tag_base[step - 1];
      tag_first[step] <= tag_first[step - 1];
      tag_last[step] <= tag_last[step - 1];
    end
  end

  tuloma_transpose u_transpose (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .pattern(pattern),
    .swapped(swapped),
    .frame_valid(tag_valid[2]),
    .frame_number(tag_frame[2]),
    .frame_base(tag_base[2]),
    .frame_first(tag_first[2]),
    .frame_last(tag_last[2]),
    .read_words(read_words),
    .butterfly_next(butterfly_next),
    .butterfly_next_valid(butterfly_next_valid),
    .select_valid(select_valid),
    .sample_valid(sample_valid),
    .sample_cycle(sample_cycle),
    .sample_base(sample_base),
    .sample_first(sample_first),
    .sample_last(sample_last),
    .samples(samples),
    .result_valid(result_valid),
    .result_cycle(side_cycle[3]),
    .result_base(side_base[3]),
    .results(products),
    .write_words(write_words)
  );

  tuloma_butterfly u_butterfly (
    .clk(clk),
    .scan_en(scan_en),
    .stage_valid({side_valid[0], sample_valid}),
    .radix2(radix2),
    .shift(shift),
    .samples(samples),
    .outputs(butterfly_out)
  );

  // twiddle index (butterfly number << (10 - p)) mod 1024, ready with the butterfly outputs
  tuloma_icg u_address_gate (
    .clk(clk),
    .enable(butterfly_next_valid),
    .test_enable(scan_en),
    .gated_clk(address_clock)
  );

  always_ff @(posedge address_clock) begin
    twiddle_address <= butterfly_next << (4'd10 - position);
  end

  always_ff @(posedge clk) begin
    twiddle_zero <= {twiddle_zero[0], twiddle_address == 10'd0};
  end

  tuloma_twiddle_rom u_twiddle (
    .clk(clk),
    .scan_en(scan_en),
    .stage_valid({sample_valid, select_valid}),
    .address(twiddle_address),
    .twiddle1(twiddle[1]),
    .twiddle2(twiddle[2]),
    .twiddle3(twiddle[3])
  );

  // multiplier factors
  // output 0 and every W^0 pass unchanged, while the last stage rotates all four by the coefficient
  tuloma_icg u_factor_gate (
    .clk(clk),
    .enable(side_valid[0]),
    .test_enable(scan_en),
    .gated_clk(factor_clock)
  );

  always_ff @(posedge factor_clock) begin
    for (int lane = 1; lane < 4; lane++) begin
      twiddle_factor[lane] <= final_stage ? coefficient : twiddle[lane];
    end
    bypass[0] <= ~final_stage;
    for (int lane = 1; lane < 4; lane++) begin
      bypass[lane] <= ~final_stage & twiddle_zero[1];
    end
  end

  assign factor[0] = coefficient;
  assign factor[1] = twiddle_factor[1];
  assign factor[2] = twiddle_factor[2];
  assign factor[3] = twiddle_factor[3];

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    tuloma_cmul u_cmul (
      .clk(clk),
      .scan_en(scan_en),
      .stage_valid(side_valid[3:1]),
      .value(butterfly_out[32 * lane +: 32]),
      .factor(factor[lane]),
      .bypass(bypass[lane]),
      .product(products[32 * lane +: 32])
    );
  end

  // butterfly tags through the adders and multipliers
  always_ff @(posedge clk) begin
    if (rst) begin
      side_valid <= 4'd0;
    end
    else begin
      side_valid <= {side_valid[2:0], sample_valid};
    end
  end

  tuloma_icg u_side_gate (
    .clk(clk),
    .enable(sample_valid | side_valid[0] | side_valid[1] | side_valid[2]),
    .test_enable(scan_en),
    .gated_clk(side_clock)
  );

  always_ff @(posedge side_clock) begin
    side_cycle[0] <= sample_cycle;
    side_base[0] <= sample_base;
    side_first[0] <= sample_first;
    side_last[0] <= sample_last;
    for (int step = 1; step < 4; step++) begin
      side_cycle[step] <= side_cycle[step - 1];
      side_base[step] <= side_base[step - 1];
      side_first[step] <= side_first[step - 1];
      side_last[step] <= side_last[step - 1];
    end
  end

  assign result_valid = side_valid[3] & ~final_stage;

  // results: write-back frames, or beats in the last stage
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      frame_done <= 1'b0;
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
      beat_last <= 1'b0;
    end
    else begin
      write_valid <= result_valid;
      frame_done <= result_valid & (side_cycle[3] == 2'd3);
      beat_valid <= side_valid[3] & final_stage;
      beat_first <= side_valid[3] & final_stage & side_first[3] & (side_cycle[3] == 2'd0);
      beat_last <= side_valid[3] & final_stage & side_last[3] & (side_cycle[3] == 2'd3);
    end
  end

  assign beat_data = products;
  assign done = beat_last;

  // peak of the values written back
  always_comb begin
    large_any = 1'b0;
    medium_any = 1'b0;
    for (int part = 0; part < 8; part++) begin
      large_any = large_any | (products[16 * part + 15] != products[16 * part + 14]);
      medium_any = medium_any | (products[16 * part + 15] != products[16 * part + 14]) | (products[16 * part + 14] != products[16 * part + 13]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst | peak_clear) begin
      peak_large <= 1'b0;
      peak_medium <= 1'b0;
    end
    else begin
      peak_large <= peak_large | (write_valid & large_any);
      peak_medium <= peak_medium | (write_valid & medium_any);
    end
  end

endmodule
