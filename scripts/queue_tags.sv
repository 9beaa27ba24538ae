module queue_tags (
  input logic        clk,
  input logic        rst,
  input logic        scan_en,
  input logic        promote_enable,
  input logic        entry_valid,
  input logic [71:0] entry_descriptor,
  input logic        load_done,
  input logic [1:0]  load_shift,
  input logic        busy,
  input logic        suspended,
  input logic [2:0]  save_stage,
  input logic [1:0]  save_shift,
  input logic [3:0]  save_exponent,
  input logic        done
);

  localparam int DEPTH = 24;
  localparam logic [2:0] FREE = 3'd0;
  localparam logic [2:0] LOADING = 3'd1;
  localparam logic [2:0] LOADED = 3'd2;
  localparam logic [1:0] COMMAND_TAG = 2'd0;

  logic        entry_taken;
  logic        command_valid;
  logic [1:0]  command_kind;
  logic        command_slot;
  logic        command_accept;
  logic        select_valid;
  logic        select_found;
  logic [71:0] select_descriptor;
  logic [4:0]  count;
  logic        insert_pending;
  logic [2:0]  slot0_state;
  logic [2:0]  slot1_state;

  tuloma_queue #(
    .QUEUE_DEPTH(DEPTH)
  ) u_queue (
    .*
  );

  tuloma_scheduler u_scheduler (
    .clk, .rst, .scan_en, .promote_enable, .select_valid, .select_found, .select_descriptor, .command_valid,
    .command_kind, .command_slot, .command_accept, .load_start(), .load_slot(), .load_address(), .load_size(),
    .load_abort(), .load_done, .load_shift, .start(), .start_slot(), .start_size(), .start_stage(), .start_shift(),
    .start_exponent(), .start_coef(), .suspend_request(), .busy, .suspended, .save_stage, .save_shift, .save_exponent,
    .done, .window_control(), .window_carrier(), .window_deadline(), .slot0_state, .slot1_state, .any_suspended()
  );

  // queue state
  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0] has_tag;
  logic [DEPTH-1:0] tag_slot;
  logic [DEPTH-1:0] select_first;
  logic             do_tag;

  assign valid = u_queue.valid;
  assign has_tag = u_queue.has_tag;
  assign tag_slot = u_queue.tag_slot;
  assign select_first = u_queue.select_first;
  assign do_tag = u_queue.do_tag;

  logic [DEPTH-1:0] untagged;
  logic [DEPTH-1:0] first_untagged;
  logic [DEPTH-1:0] slot_entries [2];
  logic [2:0]       slot_state [2];

  assign untagged = valid & ~has_tag;
  assign first_untagged = untagged & ~(untagged - 1'b1);
  assign slot_entries[0] = valid & has_tag & ~tag_slot;
  assign slot_entries[1] = valid & has_tag & tag_slot;
  assign slot_state[0] = slot0_state;
  assign slot_state[1] = slot1_state;

  // reset from any start
  logic [1:0] age = 2'd0;

  always_ff @(posedge clk) begin
    if (age != 2'd3) begin
      age <= age + 2'd1;
    end
  end

  always_comb begin
    if (age != 2'd3) begin
      assume (rst);
    end else begin
      first_within_three: assert (untagged == '0 || untagged[2:0] != '0);
      tag_to_first_two: assert (!do_tag || select_first[DEPTH-1:2] == '0);

      // inductive strengthening
      entries_packed: assert (((valid >> 1) & ~valid) == '0);
      tags_on_entries: assert ((has_tag & ~valid) == '0);
      selection_current: assert (!select_valid || (select_first == first_untagged && select_found == (untagged != '0)));
      command_known: assert (!command_valid || command_kind != 2'd3);
      slot0_legal: assert (slot0_state <= 3'd4);
      slot1_legal: assert (slot1_state <= 3'd4);
      for (int s = 0; s < 2; s++) begin
        // at most one entry per slot, held by a loading or loaded slot or awaiting its untag or remove
        assert ((slot_entries[s] & (slot_entries[s] - 1'b1)) == '0);
        assert (slot_entries[s] == '0 || slot_state[s] == LOADING || slot_state[s] == LOADED ||
                (command_valid && command_slot == 1'(s) && command_kind != COMMAND_TAG));
        // a tag waits only for a free slot with no entry
        assert (!(command_valid && command_kind == COMMAND_TAG && command_slot == 1'(s)) ||
                (slot_state[s] == FREE && slot_entries[s] == '0));
      end
    end
  end

endmodule

// The tag state is clocked by clk alone, and the registers behind clock gates are cut, so the cell's function is not
// needed.
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  assign GCLK = CLK & (ENA | SE);

endmodule
