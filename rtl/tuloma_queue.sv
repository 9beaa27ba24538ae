module tuloma_queue #(
  parameter int QUEUE_DEPTH = 24
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        entry_valid,
  input  logic [71:0] entry_descriptor,
  output logic        entry_taken,

  input  logic        command_valid,
  input  logic [1:0]  command_kind,
  input  logic        command_slot,
  output logic        command_accept,

  output logic        select_valid,
  output logic        select_found,
  output logic [71:0] select_descriptor,

  output logic [4:0]  count,
  output logic        insert_pending
);

  localparam logic [1:0] COMMAND_TAG = 2'd0;
  localparam logic [1:0] COMMAND_UNTAG = 2'd1;
  localparam logic [1:0] COMMAND_REMOVE = 2'd2;

  logic [71:0] descriptor [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] valid;
  logic [QUEUE_DEPTH-1:0] has_tag;
  logic [QUEUE_DEPTH-1:0] tag_slot;

  logic [QUEUE_DEPTH-1:0] behind;
  logic [QUEUE_DEPTH-1:0] behind_next;
  logic [QUEUE_DEPTH-1:0] select_first;
  logic [QUEUE_DEPTH-1:0] select_first_next;
  logic [QUEUE_DEPTH-1:0] untagged;
  logic [QUEUE_DEPTH-1:0] removed;
  logic [QUEUE_DEPTH-1:0] shift_up;
  logic [QUEUE_DEPTH-1:0] shift_down;
  logic [QUEUE_DEPTH-1:0] place;
  logic [QUEUE_DEPTH-1:0] descriptor_enable;
  logic [QUEUE_DEPTH-1:0] descriptor_clk;
  logic [71:0] descriptor_above [QUEUE_DEPTH];
  logic [71:0] descriptor_below [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] valid_above;
  logic [QUEUE_DEPTH-1:0] valid_below;
  logic [QUEUE_DEPTH-1:0] has_tag_above;
  logic [QUEUE_DEPTH-1:0] has_tag_below;
  logic [QUEUE_DEPTH-1:0] tag_slot_above;
  logic [QUEUE_DEPTH-1:0] tag_slot_below;
  logic [71:0] select_descriptor_next;

  logic compare_go;
  logic do_insert;
  logic do_tag;
  logic do_untag;
  logic do_remove;
  logic new_control;
  logic [19:0] new_deadline;

  // deadline compare, registered for the insert in the next cycle
  assign compare_go = entry_valid & ~insert_pending & ~command_valid & ~rst;
  assign new_control = entry_descriptor[19];
  assign new_deadline = entry_descriptor[39:20];

  // The modular compare is not transitive where the queued deadlines span more than half the circle. The new
  // descriptor therefore goes ahead of the first entry that it is earlier than and of every entry after it, which
  // keeps behind a run of zeros then ones, so place and shift_down write exactly one position.
  always_comb begin
    logic ahead;
    ahead = 1'b0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      logic [19:0] difference;
      logic        earlier;
      difference = new_deadline - descriptor[i][39:20];
      earlier = (new_control & ~descriptor[i][19]) | ((new_control == descriptor[i][19]) & difference[19]);
      ahead = ahead | earlier;
      behind_next[i] = valid[i] & ahead;
    end
  end

  always_ff @(posedge clk) begin
    behind <= behind_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      insert_pending <= 1'b0;
    end else begin
      insert_pending <= compare_go;
    end
  end

  assign do_insert = insert_pending;
  assign entry_taken = insert_pending;

  // commands wait while an insert is in flight
  assign command_accept = command_valid & ~insert_pending & ~rst & ((command_kind != COMMAND_TAG) | (select_valid & select_found));
  assign do_tag = command_accept & (command_kind == COMMAND_TAG);
  assign do_untag = command_accept & (command_kind == COMMAND_UNTAG);
  assign do_remove = command_accept & (command_kind == COMMAND_REMOVE);

  // entry movement
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      removed[i] = valid[i] & has_tag[i] & (tag_slot[i] == command_slot);
      seen = seen | removed[i];
      shift_up[i] = do_remove & seen;
    end
  end

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (i == 0) begin
        shift_down[i] = 1'b0;
        place[i] = do_insert & (behind[i] | ~valid[i]);
      end else begin
        shift_down[i] = do_insert & behind[i-1];
        place[i] = do_insert & (behind[i] | ~valid[i]) & valid[i-1] & ~behind[i-1];
      end
      descriptor_enable[i] = shift_up[i] | shift_down[i] | place[i];
    end
  end

  // neighbours of each entry, empty past the ends
  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (i == QUEUE_DEPTH - 1) begin
        descriptor_below[i] = '0;
        valid_below[i] = 1'b0;
        has_tag_below[i] = 1'b0;
        tag_slot_below[i] = 1'b0;
      end else begin
        descriptor_below[i] = descriptor[i+1];
        valid_below[i] = valid[i+1];
        has_tag_below[i] = has_tag[i+1];
        tag_slot_below[i] = tag_slot[i+1];
      end
      if (i == 0) begin
        descriptor_above[i] = '0;
        valid_above[i] = 1'b0;
        has_tag_above[i] = 1'b0;
        tag_slot_above[i] = 1'b0;
      end else begin
        descriptor_above[i] = descriptor[i-1];
        valid_above[i] = valid[i-1];
        has_tag_above[i] = has_tag[i-1];
        tag_slot_above[i] = tag_slot[i-1];
      end
    end
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    tuloma_icg u_icg (
      .clk(clk),
      .enable(descriptor_enable[i] | rst),
      .test_enable(scan_en),
      .gated_clk(descriptor_clk[i])
    );

    logic [71:0] stored;

    always_ff @(posedge descriptor_clk[i]) begin
      if (shift_up[i]) begin
        stored <= descriptor_below[i];
      end else if (shift_down[i]) begin
        stored <= descriptor_above[i];
      end else begin
        stored <= entry_descriptor;
      end
    end

    assign descriptor[i] = stored;

    always_ff @(posedge clk) begin
      if (rst) begin
        valid[i] <= 1'b0;
        has_tag[i] <= 1'b0;
        tag_slot[i] <= 1'b0;
      end else if (shift_up[i]) begin
        valid[i] <= valid_below[i];
        has_tag[i] <= has_tag_below[i];
        tag_slot[i] <= tag_slot_below[i];
      end else if (shift_down[i]) begin
        valid[i] <= valid_above[i];
        has_tag[i] <= has_tag_above[i];
        tag_slot[i] <= tag_slot_above[i];
      end else if (place[i]) begin
        valid[i] <= 1'b1;
        has_tag[i] <= 1'b0;
        tag_slot[i] <= 1'b0;
      end else if (do_tag & select_first[i]) begin
        has_tag[i] <= 1'b1;
        tag_slot[i] <= command_slot;
      end else if (do_untag & has_tag[i] & (tag_slot[i] == command_slot)) begin
        has_tag[i] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 5'd0;
    end else if (do_insert) begin
      count <= count + 5'd1;
    end else if (do_remove & (|removed)) begin
      count <= count - 5'd1;
    end
  end

  // first untagged entry, recomputed every cycle
  always_comb begin
    logic seen;
    seen = 1'b0;
    select_descriptor_next = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      untagged[i] = valid[i] & ~has_tag[i];
      select_first_next[i] = untagged[i] & ~seen;
      seen = seen | untagged[i];
      select_descriptor_next = select_descriptor_next | ({72{select_first_next[i]}} & descriptor[i]);
    end
  end

  always_ff @(posedge clk) begin
    select_first <= select_first_next;
    select_descriptor <= select_descriptor_next;
    select_found <= |untagged;
  end

  // a selection taken in a cycle that modifies the queue is stale
  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= ~(do_insert | command_accept);
    end
  end

endmodule
