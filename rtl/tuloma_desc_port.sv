module tuloma_desc_port #(
  parameter int QUEUE_DEPTH = 24
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_early,
  input  logic        scan_en,

  input  logic        desc_valid,
  input  logic [71:0] desc_data,
  output logic        desc_ready,

  input  logic        intake_enable,
  input  logic [4:0]  queue_count,
  input  logic        queue_insert_pending,
  input  logic        entry_taken,
  output logic        entry_valid,
  output logic [71:0] entry_descriptor,
  output logic        invalid_size
);

  logic        port_valid;
  logic        port_taken;
  logic [71:0] port_data;
  logic        port_clk;
  logic        entry_clk;
  logic        transfer;
  logic        size_legal;
  logic [5:0]  reserved;
  logic        ready_next;

  // pin registers
  tuloma_icg u_port_icg (
    .clk(clk),
    .enable(desc_ready | rst),
    .test_enable(scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= desc_data;
  end

  always_ff @(posedge clk) begin
    port_valid <= desc_valid;
    port_taken <= desc_ready;
  end

  assign transfer = port_valid & port_taken & ~rst;
  assign size_legal = (port_data[16:15] != 2'b11);

  // holding register towards the queue
  tuloma_icg u_entry_icg (
    .clk(clk),
    .enable(transfer | rst),
    .test_enable(scan_en),
    .gated_clk(entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_descriptor <= port_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 1'b0;
    end else if (transfer) begin
      entry_valid <= size_legal;
    end else if (entry_taken) begin
      entry_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      invalid_size <= 1'b0;
    end else begin
      invalid_size <= transfer & ~size_legal;
    end
  end

  // ready pulses for one cycle and rises again only once the previous
  // descriptor has reached the queue, so no transfer goes unaccounted
  assign reserved = {1'b0, queue_count} + {5'b0, queue_insert_pending};
  assign ready_next = intake_enable & ~desc_ready & ~(port_valid & port_taken) & ~entry_valid & (reserved < 6'(QUEUE_DEPTH));

  always_ff @(posedge clk) begin
    if (rst | rst_early) begin
      desc_ready <= 1'b0;
    end else begin
      desc_ready <= ready_next;
    end
  end

endmodule
