module tuloma_transpose (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [1:0]   pattern,
  input  logic         swapped,
  input  logic         frame_valid,
  input  logic [7:0]   frame_number,
  input  logic [1:0]   frame_base,
  input  logic         frame_first,
  input  logic         frame_last,
  input  logic [511:0] read_words,
  output logic [9:0]   butterfly_next,
  output logic         butterfly_next_valid,
  output logic         select_valid,
  output logic         sample_valid,
  output logic [1:0]   sample_cycle,
  output logic [1:0]   sample_base,
  output logic         sample_first,
  output logic         sample_last,
  output logic [127:0] samples,
  input  logic         result_valid,
  input  logic [1:0]   result_cycle,
  input  logic [1:0]   result_base,
  input  logic [127:0] results,
  output logic [511:0] write_words
);

  localparam logic [1:0] LANES = 2'd0;
  localparam logic [1:0] STRADDLED = 2'd1;

  logic       frame_clock;
  logic       select_clock;
  logic       sample_clock;
  logic       source_clock;
  logic [1:0] select_cycle;
  logic [7:0] held_frame;
  logic [1:0] held_base;
  logic       held_first;
  logic       held_last;
  logic [1:0] cycle_next;
  logic [1:0] base_next;
  logic [3:0] select [4];
  logic [3:0] select_next [4];
  logic       gather [16];
  logic [1:0] source [16];
  logic       gather_next [16];
  logic [1:0] source_next [16];

  // frame held for its four butterflies
  tuloma_icg u_frame_gate (
    .clk(clk),
    .enable(frame_valid | rst),
    .test_enable(scan_en),
    .gated_clk(frame_clock)
  );

  always_ff @(posedge frame_clock) begin
    held_frame <= frame_number;
    held_base <= frame_base;
    held_first <= frame_first;
    held_last <= frame_last;
  end

  // read side: word bank and lane of each butterfly input
  assign cycle_next = frame_valid ? 2'd0 : select_cycle + 2'd1;
  assign base_next = frame_valid ? frame_base : held_base;
  assign butterfly_next = {frame_valid ? frame_number : held_frame, cycle_next};
  assign butterfly_next_valid = frame_valid | (select_valid & (select_cycle != 2'd3));

  always_comb begin
    for (int input_index = 0; input_index < 4; input_index++) begin
      logic [1:0] member;
      logic [1:0] lane;
      logic [1:0] digit;
      digit = 2'(input_index);
      if (pattern == LANES) begin
        member = digit;
        lane = cycle_next;
      end
      else if (pattern == STRADDLED) begin
        member = {cycle_next[1], digit[1]};
        lane = {digit[0], cycle_next[0]};
      end
      else begin
        member = cycle_next;
        lane = digit;
      end
      if (swapped) begin
        member = {member[0], member[1]};
      end
      select_next[input_index] = {base_next + member, lane};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= 1'b0;
      select_cycle <= 2'd0;
    end
    else begin
      select_valid <= butterfly_next_valid;
      select_cycle <= cycle_next;
    end
  end

  tuloma_icg u_select_gate (
    .clk(clk),
    .enable(butterfly_next_valid),
    .test_enable(scan_en),
    .gated_clk(select_clock)
  );

  always_ff @(posedge select_clock) begin
    select <= select_next;
  end

  // butterfly inputs
  always_ff @(posedge clk) begin
    if (rst) begin
      sample_valid <= 1'b0;
    end
    else begin
      sample_valid <= select_valid;
    end
  end

  tuloma_icg u_sample_gate (
    .clk(clk),
    .enable(select_valid),
    .test_enable(scan_en),
    .gated_clk(sample_clock)
  );

  always_ff @(posedge sample_clock) begin
    sample_cycle <= select_cycle;
    sample_base <= held_base;
    sample_first <= held_first;
    sample_last <= held_last;
    for (int input_index = 0; input_index < 4; input_index++) begin
      samples[32 * input_index +: 32] <= read_words[32 * select[input_index] +: 32];
    end
  end

  // write side: which result lane lands in each bank lane, and in which cycle
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int lane = 0; lane < 4; lane++) begin
        logic [1:0] delta;
        logic [1:0] member;
        logic [1:0] word_lane;
        logic [1:0] cycle;
        delta = 2'(bank) - result_base;
        member = swapped ? {delta[0], delta[1]} : delta;
        word_lane = 2'(lane);
        if (pattern == LANES) begin
          cycle = word_lane;
          source_next[4 * bank + lane] = member;
        end
        else if (pattern == STRADDLED) begin
          cycle = {member[1], word_lane[0]};
          source_next[4 * bank + lane] = {member[0], word_lane[1]};
        end
        else begin
          cycle = member;
          source_next[4 * bank + lane] = word_lane;
        end
        gather_next[4 * bank + lane] = result_valid & (result_cycle == cycle);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      gather <= '{default: 1'b0};
    end
    else begin
      gather <= gather_next;
    end
  end

  tuloma_icg u_source_gate (
    .clk(clk),
    .enable(result_valid),
    .test_enable(scan_en),
    .gated_clk(source_clock)
  );

  always_ff @(posedge source_clock) begin
    source <= source_next;
  end

  for (genvar index = 0; index < 16; index++) begin : g_gather
    logic        word_clock;
    logic [31:0] gathered;

    tuloma_icg u_gate (
      .clk(clk),
      .enable(gather[index] | rst),
      .test_enable(scan_en),
      .gated_clk(word_clock)
    );

    always_ff @(posedge word_clock) begin
      gathered <= results[32 * source[index] +: 32];
    end

    assign write_words[32 * index +: 32] = gathered;
  end

endmodule
