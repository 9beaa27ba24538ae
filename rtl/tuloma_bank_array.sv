module tuloma_bank_array (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         load_valid,
  input  logic         load_slot,
  input  logic [9:0]   load_word,
  input  logic [127:0] load_data,
  input  logic         compute_slot,
  input  logic         request_valid,
  input  logic         request_write,
  input  logic [31:0]  request_rows,
  input  logic [511:0] write_words,
  output logic [511:0] read_words
);

  logic         load_taken;
  logic         load_slot_held;
  logic [9:0]   load_word_held;
  logic [127:0] load_data_held;
  logic         load_clock;
  logic [1:0]   load_bank;
  logic [7:0]   load_row;
  logic [2:0]   read_stage;
  logic         read_clock;
  logic [127:0] captured [8];

  // load port register
  always_ff @(posedge clk) begin
    if (rst) begin
      load_taken <= 1'b0;
    end
    else begin
      load_taken <= load_valid;
    end
  end

  tuloma_icg u_load_gate (
    .clk(clk),
    .enable(load_valid | rst),
    .test_enable(scan_en),
    .gated_clk(load_clock)
  );

  always_ff @(posedge load_clock) begin
    load_slot_held <= load_slot;
    load_word_held <= load_word;
    load_data_held <= load_data;
  end

  // bank of a window word is its base-4 digit sum modulo 4
  assign load_bank = load_word_held[1:0] + load_word_held[3:2] + load_word_held[5:4] + load_word_held[7:6] + load_word_held[9:8];
  assign load_row = load_word_held[9:2];

  // banks
  for (genvar index = 0; index < 8; index++) begin : g_bank
    localparam logic SLOT = index[2];
    localparam logic [1:0] BANK = index[1:0];

    logic         compute_hit;
    logic         load_hit;
    logic         access;
    logic         write;
    logic [7:0]   row;
    logic [127:0] write_data;

    assign compute_hit = request_valid & (compute_slot == SLOT);
    assign load_hit = load_taken & (load_slot_held == SLOT) & (load_bank == BANK);
    assign access = compute_hit | load_hit;
    assign write = compute_hit ? request_write : 1'b1;
    assign row = compute_hit ? request_rows[8 * BANK +: 8] : load_row;
    assign write_data = compute_hit ? write_words[128 * BANK +: 128] : load_data_held;

    tuloma_sram u_sram (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .access(access),
      .write(write),
      .row(row),
      .write_data(write_data),
      .read_data(captured[index])
    );
  end

  // read data reaches the slot multiplexer three cycles after the request
  always_ff @(posedge clk) begin
    if (rst) begin
      read_stage <= 3'b000;
    end
    else begin
      read_stage <= {read_stage[1:0], request_valid & ~request_write};
    end
  end

  tuloma_icg u_read_gate (
    .clk(clk),
    .enable(read_stage[2] | rst),
    .test_enable(scan_en),
    .gated_clk(read_clock)
  );

  // slot multiplexer
  always_ff @(posedge read_clock) begin
    for (int bank = 0; bank < 4; bank++) begin
      read_words[128 * bank +: 128] <= compute_slot ? captured[4 + bank] : captured[bank];
    end
  end

endmodule
