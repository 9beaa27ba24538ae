diff -ru a/rtl/tuloma_ring_node.sv b/rtl/tuloma_ring_node.sv
--- a/rtl/tuloma_ring_node.sv
+++ b/rtl/tuloma_ring_node.sv
@@ -20,7 +20,7 @@
 );
 
   localparam logic [23:0] IDENTITY = 24'h7F0F_01;
-  localparam logic [7:0]  REVISION = 8'h01;
+  localparam logic [7:0]  REVISION = 8'h02;
   localparam logic [3:0]  NOT_READY = 4'hF;
 
   logic         in_valid;
@@ -35,6 +35,7 @@
   logic         read_execute;
   logic         write_execute;
   logic         crossing_idle;
+  logic         writable;
   logic         write_taken;
   logic         write_waiting;
   logic [31:0]  read_value;
@@ -75,6 +76,10 @@
   assign read_execute = execute & ~opcode[0];
   assign write_execute = execute & opcode[0];
 
+  // Only CONTROL, SCRATCH and QUEUE_PEAK take a write. A write to any other address is refused: it is answered
+  // with data 2 and neither reaches the core nor changes the crossing.
+  assign writable = (address == 8'h01) | (address == 8'h02) | (address == 8'h07);
+
   // revision byte in metal
   tuloma_revision #(
     .VALUE(REVISION)
@@ -101,7 +106,7 @@
     if (read_execute) begin
       out_next = {2'b10, stale ? NOT_READY : 4'd0, address, stale ? 32'd0 : read_value};
     end else if (write_execute) begin
-      out_next = {2'b11, 4'd0, address, 31'd0, crossing_idle};
+      out_next = {2'b11, 4'd0, address, 30'd0, ~writable, writable & crossing_idle};
     end else if (~opcode[1]) begin
       out_next = {opcode, hop - 4'd1, address, payload};
     end else begin
@@ -140,7 +145,7 @@
   );
 
   assign crossing_idle = ~write_request & ~write_ack_sync;
-  assign write_taken = write_execute & crossing_idle;
+  assign write_taken = write_execute & writable & crossing_idle;
 
   always_ff @(posedge ring_clk) begin
     if (rst) begin
