diff --git a/rtl/tuloma_config.sv b/rtl/tuloma_config.sv
index b1bd86f..4f23698 100644
--- a/rtl/tuloma_config.sv
+++ b/rtl/tuloma_config.sv
@@ -8,7 +8,7 @@ module tuloma_config (
   input  logic [31:0]  write_data,
   output logic         write_ack,
   output logic         copy_request,
-  output logic [141:0] copy_bundle,
+  output logic [146:0] copy_bundle,
   input  logic         copy_ack,
   output logic         reset_level,
 
@@ -35,6 +35,8 @@ module tuloma_config (
   logic [31:0]  late_count;
   logic [31:0]  invalid_count;
   logic [11:0]  status;
+  logic [4:0]   queue_peak;
+  logic [4:0]   peak_value;
   logic         scratch_clk;
   logic         snapshot_clk;
   logic         done_clk;
@@ -166,6 +168,19 @@ module tuloma_config (
     end
   end
 
+  // queue peak
+  // the register lags the occupancy by one cycle, so the copy takes the larger of the two, and a write
+  // clears the register to let the peak restart from the occupancy after the write
+  assign peak_value = (queue_count > queue_peak) ? queue_count : queue_peak;
+
+  always_ff @(posedge clk) begin
+    if (rst | (apply & (write_address == 8'h07))) begin
+      queue_peak <= 5'd0;
+    end else begin
+      queue_peak <= peak_value;
+    end
+  end
+
   // copy to the ring, one snapshot per handshake
   assign status = {any_suspended, slot1_state, slot0_state, queue_count};
 
@@ -197,7 +212,7 @@ module tuloma_config (
   );
 
   always_ff @(posedge snapshot_clk) begin
-    copy_bundle <= {invalid_count, late_count, done_count, status, scratch, control};
+    copy_bundle <= {peak_value, invalid_count, late_count, done_count, status, scratch, control};
   end
 
   always_ff @(posedge clk) begin
diff --git a/rtl/tuloma_fft.sv b/rtl/tuloma_fft.sv
index f2fc9b1..c537e67 100644
--- a/rtl/tuloma_fft.sv
+++ b/rtl/tuloma_fft.sv
@@ -108,7 +108,7 @@ module tuloma_fft #(
   logic [31:0]  write_data;
   logic         write_ack;
   logic         copy_request;
-  logic [141:0] copy_bundle;
+  logic [146:0] copy_bundle;
   logic         copy_ack;
   logic         core_reset_level;
 
diff --git a/rtl/tuloma_ring_node.sv b/rtl/tuloma_ring_node.sv
index dfaf8c1..8b8221f 100644
--- a/rtl/tuloma_ring_node.sv
+++ b/rtl/tuloma_ring_node.sv
@@ -14,12 +14,12 @@ module tuloma_ring_node (
   output logic [31:0]  write_data,
   input  logic         write_ack,
   input  logic         copy_request,
-  input  logic [141:0] copy_bundle,
+  input  logic [146:0] copy_bundle,
   output logic         copy_ack,
   input  logic         core_reset_level
 );
 
-  localparam logic [31:0] IDENTITY = 32'h7F0F_0100;
+  localparam logic [31:0] IDENTITY = 32'h7F0F_0101;
   localparam logic [3:0]  NOT_READY = 4'hF;
 
   logic         in_valid;
@@ -55,6 +55,7 @@ module tuloma_ring_node (
   logic [31:0]  copy_done;
   logic [31:0]  copy_late;
   logic [31:0]  copy_invalid;
+  logic [4:0]   copy_peak;
 
   // pin registers
   always_ff @(posedge ring_clk) begin
@@ -82,6 +83,7 @@ module tuloma_ring_node (
       8'h04: read_value = copy_done;
       8'h05: read_value = copy_late;
       8'h06: read_value = copy_invalid;
+      8'h07: read_value = {27'd0, copy_peak};
       default: read_value = 32'd0;
     endcase
   end
@@ -188,6 +190,7 @@ module tuloma_ring_node (
     copy_done <= copy_bundle[77:46];
     copy_late <= copy_bundle[109:78];
     copy_invalid <= copy_bundle[141:110];
+    copy_peak <= copy_bundle[146:142];
   end
 
   // stale rule: two captures after the last event before reads are answered
