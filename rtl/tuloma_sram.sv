module tuloma_sram (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         access,
  input  logic         write,
  input  logic [7:0]   row,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic         chip_enable;
  logic         write_enable;
  logic [7:0]   address;
  logic [127:0] data_in;
  logic [127:0] data_out;
  logic         read_done;
  logic         address_clock;
  logic         data_clock;
  logic         capture_clock;
  logic         macro_clock;
  logic         macro_enable;
  (* keep *) logic macro_enable_seen;

  // macro pin registers
  always_ff @(posedge clk) begin
    if (rst) begin
      chip_enable <= 1'b0;
      read_done <= 1'b0;
    end
    else begin
      chip_enable <= access;
      read_done <= chip_enable & ~write_enable;
    end
  end

  tuloma_icg u_address_gate (
    .clk(clk),
    .enable(access | rst),
    .test_enable(scan_en),
    .gated_clk(address_clock)
  );

  always_ff @(posedge address_clock) begin
    if (rst) begin
      write_enable <= 1'b0;
      address <= 8'd0;
    end
    else begin
      write_enable <= write;
      address <= row;
    end
  end

  tuloma_icg u_data_gate (
    .clk(clk),
    .enable((access & write) | rst),
    .test_enable(scan_en),
    .gated_clk(data_clock)
  );

  always_ff @(posedge data_clock) begin
    data_in <= write_data;
  end

  // The macro takes an edge only when it is accessed: chip_enable is high before exactly those edges, and an edge
  // with chip_enable low changes nothing in the macro but its output, which is read only in the cycle after a read.
  // Open in reset and in scan shift, like the other gates.
  assign macro_enable = chip_enable | rst;

  tuloma_icg u_macro_gate (
    .clk(clk),
    .enable(macro_enable),
    .test_enable(scan_en),
    .gated_clk(macro_clock)
  );

  // The gate's enable has no other load, so a register samples it for scan to observe. Nothing reads the register.
  always_ff @(posedge clk) begin
    macro_enable_seen <= macro_enable;
  end

  fakeram_256x128 u_macro (
    .rd_out(data_out),
    .addr_in(address),
    .we_in(write_enable),
    .wd_in(data_in),
    .clk(macro_clock),
    .ce_in(chip_enable)
  );

  // read data is valid only in the cycle after the read
  tuloma_icg u_capture_gate (
    .clk(clk),
    .enable(read_done | rst),
    .test_enable(scan_en),
    .gated_clk(capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    read_data <= data_out;
  end

endmodule
