module tuloma_sequencer (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        start,
  input  logic        start_slot,
  input  logic [2:0]  start_size,
  input  logic [2:0]  start_stage,
  input  logic [1:0]  start_shift,
  input  logic [3:0]  start_exponent,
  input  logic [31:0] start_coef,
  input  logic        suspend_request,
  input  logic        frame_done,
  input  logic        result_done,
  input  logic        peak_large,
  input  logic        peak_medium,
  output logic        busy,
  output logic        suspended,
  output logic [2:0]  save_stage,
  output logic [1:0]  save_shift,
  output logic [3:0]  save_exponent,
  output logic        compute_slot,
  output logic [31:0] coefficient,
  output logic [3:0]  exponent,
  output logic [1:0]  shift,
  output logic [3:0]  position,
  output logic [1:0]  pattern,
  output logic        swapped,
  output logic        radix2,
  output logic        final_stage,
  output logic        peak_clear,
  output logic        request_valid,
  output logic        request_write,
  output logic [31:0] request_rows,
  output logic        launch_valid,
  output logic [7:0]  launch_frame,
  output logic [1:0]  launch_base,
  output logic        launch_first,
  output logic        launch_last
);

  // access patterns of a stage
  localparam logic [1:0] LANES = 2'd0;
  localparam logic [1:0] STRADDLED = 2'd1;
  localparam logic [1:0] WORDS = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    RUN,
    WAIT,
    DRAIN,
    BOUNDARY
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [1:0]  phase;
  logic [3:0]  points_log;
  logic [2:0]  stage;
  logic [3:0]  insert;
  logic [7:0]  frame_mask;
  logic [7:0]  read_frame;
  logic [7:0]  write_frame;
  logic        accept;
  logic        boundary;
  logic        proceed;
  logic        stop;
  logic        launch_read;
  logic        last_read;
  logic        last_write;
  logic        next_radix2;
  logic [1:0]  next_shift;
  logic [3:0]  points_log_next;
  logic [2:0]  stage_next;
  logic [4:0]  digit_position;
  logic [1:0]  read_base;
  logic [31:0] read_rows;
  logic [31:0] write_rows;
  logic        config_clock;
  logic        stage_clock;
  logic        save_clock;
  logic        read_frame_clock;
  logic        write_frame_clock;
  logic        request_clock;
  logic        launch_clock;

  // word of member 0 in a frame: the frame number fills the word bits left free by the members
  function automatic logic [9:0] frame_word(input logic [7:0] frame, input logic [3:0] low_bits, input logic [1:0] kind);
    logic [9:0] low_mask;
    logic [9:0] spread;
    low_mask = (10'd1 << low_bits) - 10'd1;
    spread = (({2'b00, frame} & ~low_mask) << 2) | ({2'b00, frame} & low_mask);
    if (kind == STRADDLED) begin
      spread = {frame[7:2], 1'b0, frame[1:0], 1'b0};
    end
    return spread;
  endfunction

  function automatic logic [9:0] member_offset(input logic [1:0] member, input logic [3:0] low_bits, input logic [1:0] kind);
    logic [9:0] offset;
    offset = {8'd0, member} << low_bits;
    if (kind == STRADDLED) begin
      offset = {6'd0, member[1], 2'b00, member[0]};
    end
    return offset;
  endfunction

  function automatic logic [1:0] digit_sum(input logic [9:0] word);
    return word[1:0] + word[3:2] + word[5:4] + word[7:6] + word[9:8];
  endfunction

  // rows of one frame by bank
  function automatic logic [31:0] frame_rows(input logic [7:0] frame, input logic [3:0] low_bits, input logic [1:0] kind, input logic swap);
    logic [9:0]  first;
    logic [1:0]  base;
    logic [1:0]  delta;
    logic [1:0]  member;
    logic [31:0] rows;
    first = frame_word(frame, low_bits, kind);
    base = digit_sum(first);
    for (int bank = 0; bank < 4; bank++) begin
      delta = 2'(bank) - base;
      member = swap ? {delta[0], delta[1]} : delta;
      rows[8 * bank +: 8] = 8'((first | member_offset(member, low_bits, kind)) >> 2);
    end
    return rows;
  endfunction

  // control
  assign accept = start & (state == IDLE);
  assign boundary = state == BOUNDARY;
  assign stop = boundary & suspend_request;
  assign proceed = boundary & ~suspend_request;
  assign launch_read = (state == RUN) & (phase == 2'd0);
  assign last_read = read_frame == frame_mask;
  assign last_write = write_frame == frame_mask;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (start) begin
          state_next = RUN;
        end
      end
      RUN: begin
        if (launch_read & last_read) begin
          state_next = WAIT;
        end
      end
      WAIT: begin
        if (final_stage & result_done) begin
          state_next = IDLE;
        end
        else if (~final_stage & frame_done & last_write) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        state_next = BOUNDARY;
      end
      BOUNDARY: begin
        state_next = suspend_request ? IDLE : RUN;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      phase <= 2'd3;
      suspended <= 1'b0;
      peak_clear <= 1'b0;
    end
    else begin
      state <= state_next;
      // a stage opens on phase 3, so its first read waits a cycle for the frame addresses below
      phase <= (state == RUN) ? phase + 2'd1 : 2'd3;
      suspended <= stop;
      peak_clear <= accept | proceed;
    end
  end

  assign busy = (state != IDLE) | suspended;

  // transform settings
  tuloma_icg u_config_gate (
    .clk(clk),
    .enable(accept | rst),
    .test_enable(scan_en),
    .gated_clk(config_clock)
  );

  always_ff @(posedge config_clock) begin
    if (rst) begin
      compute_slot <= 1'b0;
      points_log <= 4'd7;
      coefficient <= 32'd0;
    end
    else begin
      compute_slot <= start_slot;
      points_log <= {1'b0, start_size} + 4'd7;
      coefficient <= start_coef;
    end
  end

  // next stage shift from the peak of the values written back
  assign next_radix2 = points_log[0] & ({1'b0, stage} + 4'd1 == {1'b0, points_log[3:1]});
  assign next_shift = next_radix2 ? {1'b0, peak_large} : (peak_large ? 2'd2 : {1'b0, peak_medium});

  // stage settings
  assign points_log_next = accept ? {1'b0, start_size} + 4'd7 : points_log;
  assign stage_next = accept ? start_stage : stage + 3'd1;
  assign digit_position = {1'b0, points_log_next} - 5'd2 - {1'b0, stage_next, 1'b0};

  tuloma_icg u_stage_gate (
    .clk(clk),
    .enable(accept | proceed | rst),
    .test_enable(scan_en),
    .gated_clk(stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    if (rst) begin
      stage <= 3'd0;
      shift <= 2'd0;
      exponent <= 4'd0;
      position <= 4'd0;
      insert <= 4'd0;
      pattern <= LANES;
      swapped <= 1'b0;
      radix2 <= 1'b0;
      final_stage <= 1'b0;
      frame_mask <= 8'd0;
    end
    else begin
      stage <= stage_next;
      shift <= accept ? start_shift : next_shift;
      exponent <= accept ? start_exponent + {2'b00, start_shift} : exponent + {2'b00, next_shift};
      position <= digit_position[3:0];
      insert <= (digit_position[4] | (digit_position[3:1] == 3'd0)) ? 4'd0 : digit_position[3:0] - 4'd2;
      if (digit_position[4] | (digit_position == 5'd0)) begin
        pattern <= WORDS;
      end
      else if (digit_position == 5'd1) begin
        pattern <= STRADDLED;
      end
      else begin
        pattern <= LANES;
      end
      swapped <= ~digit_position[4] & digit_position[0] & (digit_position[3:1] != 3'd0);
      radix2 <= digit_position[4];
      final_stage <= digit_position[4] | (digit_position == 5'd0);
      frame_mask <= 8'((9'd1 << (points_log_next - 4'd4)) - 9'd1);
    end
  end

  // context of a stopped transform
  tuloma_icg u_save_gate (
    .clk(clk),
    .enable(stop | rst),
    .test_enable(scan_en),
    .gated_clk(save_clock)
  );

  always_ff @(posedge save_clock) begin
    if (rst) begin
      save_stage <= 3'd0;
      save_shift <= 2'd0;
      save_exponent <= 4'd0;
    end
    else begin
      save_stage <= stage + 3'd1;
      save_shift <= next_shift;
      save_exponent <= exponent;
    end
  end

  // frame counters
  tuloma_icg u_read_frame_gate (
    .clk(clk),
    .enable(launch_read | accept | proceed | rst),
    .test_enable(scan_en),
    .gated_clk(read_frame_clock)
  );

  always_ff @(posedge read_frame_clock) begin
    if (rst | accept | proceed) begin
      read_frame <= 8'd0;
    end
    else begin
      read_frame <= read_frame + 8'd1;
    end
  end

  tuloma_icg u_write_frame_gate (
    .clk(clk),
    .enable(frame_done | accept | proceed | rst),
    .test_enable(scan_en),
    .gated_clk(write_frame_clock)
  );

  always_ff @(posedge write_frame_clock) begin
    if (rst | accept | proceed) begin
      write_frame <= 8'd0;
    end
    else begin
      write_frame <= write_frame + 8'd1;
    end
  end

  // frame addresses, computed a cycle ahead of their use
  always_ff @(posedge clk) begin
    read_base <= digit_sum(frame_word(read_frame, insert, pattern));
    read_rows <= frame_rows(read_frame, insert, pattern, swapped);
    write_rows <= frame_rows(write_frame, insert, pattern, swapped);
  end

  // bank requests
  // reads fall on one frame phase and write-backs two phases later, so the two never meet

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
      request_write <= 1'b0;
      launch_valid <= 1'b0;
    end
    else begin
      request_valid <= launch_read | frame_done;
      request_write <= frame_done;
      launch_valid <= launch_read;
    end
  end

  tuloma_icg u_request_gate (
    .clk(clk),
    .enable(launch_read | frame_done | rst),
    .test_enable(scan_en),
    .gated_clk(request_clock)
  );

  always_ff @(posedge request_clock) begin
    request_rows <= frame_done ? write_rows : read_rows;
  end

  tuloma_icg u_launch_gate (
    .clk(clk),
    .enable(launch_read | rst),
    .test_enable(scan_en),
    .gated_clk(launch_clock)
  );

  always_ff @(posedge launch_clock) begin
    launch_frame <= read_frame;
    launch_base <= read_base;
    launch_first <= read_frame == 8'd0;
    launch_last <= last_read;
  end

endmodule
