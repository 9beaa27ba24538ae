module tuloma_config (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         write_request,
  input  logic [7:0]   write_address,
  input  logic [31:0]  write_data,
  output logic         write_ack,
  output logic         copy_request,
  output logic [146:0] copy_bundle,
  input  logic         copy_ack,
  output logic         reset_level,

  output logic         intake_enable,
  output logic         promote_enable,

  input  logic [4:0]   queue_count,
  input  logic [2:0]   slot0_state,
  input  logic [2:0]   slot1_state,
  input  logic         any_suspended,
  input  logic         invalid_size,
  input  logic         window_done,
  input  logic [19:0]  window_deadline,
  input  logic [19:0]  timebase
);

  logic         write_request_sync;
  logic         copy_ack_sync;
  logic         apply;
  logic         launch;
  logic [1:0]   control;
  logic [31:0]  scratch;
  logic [31:0]  done_count;
  logic [31:0]  late_count;
  logic [31:0]  invalid_count;
  logic [11:0]  status;
  logic [4:0]   queue_peak;
  logic [4:0]   peak_value;
  logic         scratch_clk;
  logic         snapshot_clk;
  logic         done_clk;
  logic         late_clk;
  logic         invalid_clk;
  logic         finish_clk;

  logic         finish_pending;
  logic [19:0]  finish_deadline;
  logic [19:0]  late_difference;
  logic         count_done;
  logic         count_late;

  // ring write, core side
  tuloma_sync #(.WIDTH(1)) u_write_sync (
    .clk(clk),
    .data_in(write_request),
    .data_out(write_request_sync)
  );

  assign apply = write_request_sync & ~write_ack & ~rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ack <= 1'b0;
    end else if (apply) begin
      write_ack <= 1'b1;
    end else if (~write_request_sync) begin
      write_ack <= 1'b0;
    end
  end

  // configuration
  always_ff @(posedge clk) begin
    if (rst) begin
      control <= 2'b11;
    end else if (apply & (write_address == 8'h01)) begin
      control <= write_data[1:0];
    end
  end

  tuloma_icg u_scratch_icg (
    .clk(clk),
    .enable((apply & (write_address == 8'h02)) | rst),
    .test_enable(scan_en),
    .gated_clk(scratch_clk)
  );

  always_ff @(posedge scratch_clk) begin
    if (rst) begin
      scratch <= 32'd0;
    end else begin
      scratch <= write_data;
    end
  end

  assign intake_enable = control[0];
  assign promote_enable = control[1];

  // lateness is judged in the cycle that res_last is at the port
  tuloma_icg u_finish_icg (
    .clk(clk),
    .enable(window_done | rst),
    .test_enable(scan_en),
    .gated_clk(finish_clk)
  );

  always_ff @(posedge finish_clk) begin
    finish_deadline <= window_deadline;
  end

  assign late_difference = timebase - finish_deadline;

  always_ff @(posedge clk) begin
    if (rst) begin
      finish_pending <= 1'b0;
      count_done <= 1'b0;
      count_late <= 1'b0;
    end else begin
      finish_pending <= window_done;
      count_done <= finish_pending;
      count_late <= finish_pending & (late_difference != 20'd0) & ~late_difference[19];
    end
  end

  // counters
  tuloma_icg u_done_icg (
    .clk(clk),
    .enable(count_done | rst),
    .test_enable(scan_en),
    .gated_clk(done_clk)
  );

  always_ff @(posedge done_clk) begin
    if (rst) begin
      done_count <= 32'd0;
    end else begin
      done_count <= done_count + 32'd1;
    end
  end

  tuloma_icg u_late_icg (
    .clk(clk),
    .enable(count_late | rst),
    .test_enable(scan_en),
    .gated_clk(late_clk)
  );

  always_ff @(posedge late_clk) begin
    if (rst) begin
      late_count <= 32'd0;
    end else begin
      late_count <= late_count + 32'd1;
    end
  end

  tuloma_icg u_invalid_icg (
    .clk(clk),
    .enable(invalid_size | rst),
    .test_enable(scan_en),
    .gated_clk(invalid_clk)
  );

  always_ff @(posedge invalid_clk) begin
    if (rst) begin
      invalid_count <= 32'd0;
    end else begin
      invalid_count <= invalid_count + 32'd1;
    end
  end

  // queue peak
  // the register lags the occupancy by one cycle, so the copy takes the larger of the two, and a write
  // clears the register to let the peak restart from the occupancy after the write
  assign peak_value = (queue_count > queue_peak) ? queue_count : queue_peak;

  always_ff @(posedge clk) begin
    if (rst | (apply & (write_address == 8'h07))) begin
      queue_peak <= 5'd0;
    end else begin
      queue_peak <= peak_value;
    end
  end

  // copy to the ring, one snapshot per handshake
  assign status = {any_suspended, slot1_state, slot0_state, queue_count};

  tuloma_sync #(.WIDTH(1)) u_copy_sync (
    .clk(clk),
    .data_in(copy_ack),
    .data_out(copy_ack_sync)
  );

  assign launch = ~copy_request & ~copy_ack_sync & ~rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      copy_request <= 1'b0;
    end else if (launch) begin
      copy_request <= 1'b1;
    end else if (copy_ack_sync) begin
      copy_request <= 1'b0;
    end
  end

  // the snapshot has no reset and loads only at launch, so it stays
  // stable for the ring side whatever either reset does
  tuloma_icg u_snapshot_icg (
    .clk(clk),
    .enable(launch),
    .test_enable(scan_en),
    .gated_clk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    copy_bundle <= {peak_value, invalid_count, late_count, done_count, status, scratch, control};
  end

  always_ff @(posedge clk) begin
    reset_level <= rst;
  end

endmodule
