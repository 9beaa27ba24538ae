module tuloma_scheduler (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         promote_enable,

  input  logic         select_valid,
  input  logic         select_found,
  input  logic [71:0]  select_descriptor,
  output logic         command_valid,
  output logic [1:0]   command_kind,
  output logic         command_slot,
  input  logic         command_accept,

  output logic         load_start,
  output logic         load_slot,
  output logic [13:0]  load_address,
  output logic [2:0]   load_size,
  output logic         load_abort,
  input  logic         load_done,
  input  logic [1:0]   load_shift,

  output logic         start,
  output logic         start_slot,
  output logic [2:0]   start_size,
  output logic [2:0]   start_stage,
  output logic [1:0]   start_shift,
  output logic [3:0]   start_exponent,
  output logic [31:0]  start_coef,
  output logic         suspend_request,
  input  logic         busy,
  input  logic         suspended,
  input  logic [2:0]   save_stage,
  input  logic [1:0]   save_shift,
  input  logic [3:0]   save_exponent,
  input  logic         done,

  output logic         window_control,
  output logic [1:0]   window_carrier,
  output logic [19:0]  window_deadline,

  output logic [2:0]   slot0_state,
  output logic [2:0]   slot1_state,
  output logic         any_suspended
);

  localparam logic [2:0] FREE = 3'd0;
  localparam logic [2:0] LOADING = 3'd1;
  localparam logic [2:0] LOADED = 3'd2;
  localparam logic [2:0] COMPUTING = 3'd3;
  localparam logic [2:0] SUSPENDED = 3'd4;

  localparam logic [1:0] COMMAND_TAG = 2'd0;
  localparam logic [1:0] COMMAND_UNTAG = 2'd1;
  localparam logic [1:0] COMMAND_REMOVE = 2'd2;

  logic [2:0]  state [2];
  logic [2:0]  state_next [2];

  // context table, one entry per slot
  logic        context_control [2];
  logic [1:0]  context_carrier [2];
  logic [19:0] context_deadline [2];
  logic [2:0]  context_size [2];
  logic [31:0] context_coef [2];
  logic [2:0]  context_stage [2];
  logic [1:0]  context_shift [2];
  logic [3:0]  context_exponent [2];

  logic [1:0]  is_free;
  logic [1:0]  is_loading;
  logic [1:0]  is_computing;
  logic [1:0]  is_suspended;
  logic [1:0]  loaded_control;
  logic [1:0]  loaded_data;
  logic [1:0]  drop_candidate;
  logic [1:0]  window_enable;
  logic [1:0]  progress_enable;
  logic [1:0]  window_entry_clk;
  logic [1:0]  progress_clk;
  logic        tag_accept;

  logic        engine_free;
  logic        start_control;
  logic        start_resume;
  logic        start_data;
  logic        compute_action;
  logic        compute_slot;
  logic        promote_action;
  logic        promote_slot;
  logic        load_action;
  logic        load_action_slot;
  logic        select_control;
  logic        start_clk;
  logic        load_clk;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      is_free[s] = (state[s] == FREE);
      is_loading[s] = (state[s] == LOADING);
      is_computing[s] = (state[s] == COMPUTING);
      is_suspended[s] = (state[s] == SUSPENDED);
      loaded_control[s] = (state[s] == LOADED) & context_control[s];
      loaded_data[s] = (state[s] == LOADED) & ~context_control[s];
      drop_candidate[s] = ((state[s] == LOADING) | (state[s] == LOADED)) & ~context_control[s];
    end
  end

  assign select_control = select_descriptor[19];

  // compute start: loaded control, then suspended, then loaded data
  assign engine_free = ~(|is_computing) & ~busy;
  assign start_control = engine_free & ~command_valid & (|loaded_control);
  assign start_resume = engine_free & ~(|loaded_control) & (|is_suspended);
  assign start_data = engine_free & ~command_valid & ~(|loaded_control) & ~(|is_suspended) & (|loaded_data);
  assign compute_action = start_control | start_resume | start_data;

  always_comb begin
    if (start_control) begin
      compute_slot = ~loaded_control[0];
    end else if (start_resume) begin
      compute_slot = ~is_suspended[0];
    end else begin
      compute_slot = ~loaded_data[0];
    end
  end

  // control promotion drops a data load when no slot is free, or when the fetch port is busy with that load
  assign promote_action = ~compute_action & ~command_valid & promote_enable & select_valid & select_found & select_control & (~(|is_free) | (|is_loading)) & (|drop_candidate);
  assign promote_slot = ~drop_candidate[0];

  // load start into a free slot, one load at a time
  assign load_action = ~compute_action & ~promote_action & ~command_valid & select_valid & select_found & (|is_free) & ~(|is_loading);
  assign load_action_slot = ~is_free[0];

  assign tag_accept = command_accept & (command_kind == COMMAND_TAG);

  // slot states
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      state_next[s] = state[s];
      if (is_computing[s] & done) begin
        state_next[s] = FREE;
      end else if (is_computing[s] & suspended) begin
        state_next[s] = SUSPENDED;
      end else if (is_loading[s] & load_done) begin
        state_next[s] = LOADED;
      end
      if (tag_accept & (command_slot == 1'(s))) begin
        state_next[s] = LOADING;
      end
      if (compute_action & (compute_slot == 1'(s))) begin
        state_next[s] = COMPUTING;
      end
      if (promote_action & (promote_slot == 1'(s))) begin
        state_next[s] = FREE;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (rst) begin
        state[s] <= FREE;
      end else begin
        state[s] <= state_next[s];
      end
    end
  end

  // context entries
  for (genvar s = 0; s < 2; s++) begin : g_context
    assign window_enable[s] = tag_accept & (command_slot == 1'(s));
    assign progress_enable[s] = (is_loading[s] & load_done) | (is_computing[s] & suspended);

    tuloma_icg u_window_icg (
      .clk(clk),
      .enable(window_enable[s] | rst),
      .test_enable(scan_en),
      .gated_clk(window_entry_clk[s])
    );

    logic        control;
    logic [1:0]  carrier;
    logic [19:0] deadline;
    logic [2:0]  size;
    logic [31:0] coef;
    logic [2:0]  stage;
    logic [1:0]  shift;
    logic [3:0]  exponent;

    always_ff @(posedge window_entry_clk[s]) begin
      if (rst) begin
        control <= 1'b0;
      end else begin
        control <= select_descriptor[19];
      end
      carrier <= select_descriptor[18:17];
      deadline <= select_descriptor[39:20];
      size <= select_descriptor[16:14];
      coef <= select_descriptor[71:40];
    end

    tuloma_icg u_progress_icg (
      .clk(clk),
      .enable(progress_enable[s] | rst),
      .test_enable(scan_en),
      .gated_clk(progress_clk[s])
    );

    always_ff @(posedge progress_clk[s]) begin
      if (is_computing[s]) begin
        stage <= save_stage;
        shift <= save_shift;
        exponent <= save_exponent;
      end else begin
        stage <= 3'd0;
        shift <= load_shift;
        exponent <= 4'd0;
      end
    end

    assign context_control[s] = control;
    assign context_carrier[s] = carrier;
    assign context_deadline[s] = deadline;
    assign context_size[s] = size;
    assign context_coef[s] = coef;
    assign context_stage[s] = stage;
    assign context_shift[s] = shift;
    assign context_exponent[s] = exponent;
  end

  // queue command, held until accepted
  always_ff @(posedge clk) begin
    if (rst) begin
      command_valid <= 1'b0;
      command_kind <= COMMAND_TAG;
      command_slot <= 1'b0;
    end else if (start_control | start_data) begin
      command_valid <= 1'b1;
      command_kind <= COMMAND_REMOVE;
      command_slot <= compute_slot;
    end else if (promote_action) begin
      command_valid <= 1'b1;
      command_kind <= COMMAND_UNTAG;
      command_slot <= promote_slot;
    end else if (load_action) begin
      command_valid <= 1'b1;
      command_kind <= COMMAND_TAG;
      command_slot <= load_action_slot;
    end else if (command_accept) begin
      command_valid <= 1'b0;
    end
  end

  // fetch control
  always_ff @(posedge clk) begin
    if (rst) begin
      load_start <= 1'b0;
      load_abort <= 1'b0;
    end else begin
      load_start <= tag_accept;
      load_abort <= promote_action & is_loading[promote_slot];
    end
  end

  tuloma_icg u_load_icg (
    .clk(clk),
    .enable(tag_accept | rst),
    .test_enable(scan_en),
    .gated_clk(load_clk)
  );

  always_ff @(posedge load_clk) begin
    load_slot <= command_slot;
    load_address <= select_descriptor[13:0];
    load_size <= select_descriptor[16:14];
  end

  // engine command
  always_ff @(posedge clk) begin
    if (rst) begin
      start <= 1'b0;
    end else begin
      start <= compute_action;
    end
  end

  tuloma_icg u_start_icg (
    .clk(clk),
    .enable(compute_action | rst),
    .test_enable(scan_en),
    .gated_clk(start_clk)
  );

  always_ff @(posedge start_clk) begin
    start_slot <= compute_slot;
    start_size <= context_size[compute_slot];
    start_stage <= context_stage[compute_slot];
    start_shift <= context_shift[compute_slot];
    start_exponent <= context_exponent[compute_slot];
    start_coef <= context_coef[compute_slot];
    window_control <= context_control[compute_slot];
    window_carrier <= context_carrier[compute_slot];
    window_deadline <= context_deadline[compute_slot];
  end

  // suspension is requested while a loaded control window waits on a data transform
  always_ff @(posedge clk) begin
    if (rst) begin
      suspend_request <= 1'b0;
    end else begin
      suspend_request <= promote_enable & ((loaded_control[1] & is_computing[0] & ~context_control[0]) | (loaded_control[0] & is_computing[1] & ~context_control[1]));
    end
  end

  assign slot0_state = state[0];
  assign slot1_state = state[1];
  assign any_suspended = |is_suspended;

endmodule
