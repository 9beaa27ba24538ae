diff -ru a/tb/tuloma_fft_tb.sv b/tb/tuloma_fft_tb.sv
--- a/tb/tuloma_fft_tb.sv
+++ b/tb/tuloma_fft_tb.sv
@@ -1478,6 +1478,8 @@
     longint sent;
     bit done;
     bit ignored;
+    bit executed;
+    longint arrived;
     logic [45:0] response;
   endclass
 
@@ -1505,7 +1507,8 @@
     if (opcode == OP_READ)
       return response[45:44] == 2'(OP_READ_RESPONSE) &&
              (response[43:40] == 4'h0 || (response[43:40] == 4'(HOP_NOT_READY) && response[31:0] == 32'h0));
-    return response[45:44] == 2'(OP_WRITE_RESPONSE) && response[43:40] == 4'h0 && response[31:1] == '0;
+    // the bench does not follow the crossing here, so the taken bit comes from the response
+    return response == write_response(int'(request.data[39:32]), response[0]);
   endfunction
 
   function automatic void ring_receive(logic [45:0] response);
@@ -1516,6 +1519,7 @@
     end
     head = ring_expected.pop_front();
     head.response = response;
+    head.arrived = ring_cycle;
     head.done = 1;
     if (!ring_matches(head, response))
       fail($sformatf("ring response 0x%012h does not answer request 0x%012h", response, head.data));
@@ -1559,6 +1563,9 @@
       ring_in_valid = 1;
       ring_in_data = packet.data;
       packet.sent = ring_cycle;
+      // The node acts on a packet once the second and third flops are high, so a write sampled as a reset begins is
+      // taken although its response is cleared. This is not followed in test mode.
+      packet.executed = !test_mode && ring_sync_second && ring_sync_third;
       if (test_mode && ring_rst_n)
         ring_deciding = packet;
       else if (!test_mode && answered)
diff -ru a/tb/tuloma_fft_tests.svh b/tb/tuloma_fft_tests.svh
--- a/tb/tuloma_fft_tests.svh
+++ b/tb/tuloma_fft_tests.svh
@@ -423,7 +423,6 @@
   task automatic test_ring();
     logic [31:0] value;
     bit ready;
-    bit taken;
     ring_packet packets[$];
     window data_window;
     window loaded_window;
@@ -468,7 +467,7 @@
     if (!ready)
       fail("SCRATCH copy never became valid after a write");
 
-    // a second write while the first crosses is refused
+    // a second write while the first crosses is dropped
     packets.delete();
     packets.push_back(ring_queue(OP_WRITE, 0, REG_SCRATCH, 32'h1111_1111));
     packets.push_back(ring_queue(OP_WRITE, 0, REG_SCRATCH, 32'h2222_2222));
@@ -478,16 +477,18 @@
     if (packets[0].response[0] !== 1'b1 || packets[1].response[0] !== 1'b0 || packets[2].response[0] !== 1'b0)
       fail($sformatf("back-to-back writes answered %0b %0b %0b, expected taken, busy, busy", packets[0].response[0],
                      packets[1].response[0], packets[2].response[0]));
-    check_register(REG_SCRATCH, 32'h1111_1111, "SCRATCH after a refused write");
-    check_register(REG_CONTROL, CONTROL_RESET, "CONTROL after a refused write");
+    check_register(REG_SCRATCH, 32'h1111_1111, "SCRATCH after a dropped write");
+    check_register(REG_CONTROL, CONTROL_RESET, "CONTROL after a dropped write");
 
-    // writes to read-only and unused addresses are taken and change nothing (0x07 is QUEUE_PEAK, test queue_peak)
+    // writes to read-only and unused addresses are refused and change nothing (0x07 is QUEUE_PEAK, test queue_peak)
     for (int i = 0; i < 10; i++) begin
       int address;
+      ring_packet packet;
       address = (i < 4) ? (i == 0 ? REG_ID : REG_STATUS + i - 1) : random.range(REG_FIRST_UNUSED, 255);
-      ring_write(address, random.word32(), taken);
-      if (!taken)
-        fail($sformatf("write to register 0x%02h not taken", address));
+      packet = ring_queue(OP_WRITE, 0, address, random.word32());
+      ring_wait(packet);
+      if (packet.ignored || packet.response !== write_response(address, 1'b1))
+        fail($sformatf("write to register 0x%02h not refused", address));
       repeat (12) @(negedge ring_clk);
     end
     check_register(REG_ID, ID_VALUE, "ID after a write");
@@ -704,7 +705,7 @@
       if (value != 0 && value != 32'h3C3C_C3C3)
         fail($sformatf("SCRATCH 0x%08h after a core reset %0d cycles into a write", value, offset));
       if (value == 32'h3C3C_C3C3 && !packet.response[0])
-        fail("a refused write was applied");
+        fail("a dropped write was applied");
     end
     check_register(REG_CONTROL, CONTROL_RESET, "CONTROL after core resets");
   endtask
@@ -756,7 +757,7 @@
       if (value != 32'h0F0F_F0F0 && value != 32'hF0F0_0F0F)
         fail($sformatf("SCRATCH 0x%08h after a ring reset %0d cycles into a write", value, offset));
       if (packet.done && !packet.ignored && packet.response[0] == 0 && value == 32'hF0F0_0F0F)
-        fail("a refused write was applied");
+        fail("a dropped write was applied");
     end
   endtask
 
@@ -1079,7 +1080,7 @@
     ready_percent = 100;
     desc_gap_percent = 0;
 
-    // register map of release 1.1
+    // register map of release 1.1, ID of release 1.5
     check_register(REG_ID, ID_VALUE, "ID");
     check_peak(0, "after the core reset with nothing queued");
     addresses = '{8'h08, 8'h09, 8'h0F, 8'h17, 8'h27, 8'h47, 8'h87, 8'hC7, 8'hF7, 8'hFF};
@@ -1143,11 +1144,16 @@
     steady = model_queue.size();
     check_peak(peak, $sformatf("held at %0d entries after the arrivals", steady));
 
-    // writes to other addresses, and a write to 0x07 refused while another crosses, leave the peak
+    // refused writes to other addresses, and a write to 0x07 dropped while another crosses, leave the peak
     addresses = '{8'h87, 8'h47, 8'h27, 8'h17, 8'h0F, 8'h06, 8'h05, 8'h03, 8'h00, 8'h08};
-    foreach (addresses[i])
-      ring_write_settled(addresses[i], 32'hFFFF_FFFF);
-    check_peak(peak, "after writes to other addresses");
+    foreach (addresses[i]) begin
+      ring_packet refused;
+      refused = ring_queue(OP_WRITE, 0, addresses[i], 32'hFFFF_FFFF);
+      ring_wait(refused);
+      if (refused.ignored || refused.response !== write_response(addresses[i], 1'b1))
+        fail($sformatf("write to register 0x%02h answered 0x%012h, expected refused", addresses[i], refused.response));
+    end
+    check_peak(peak, "after refused writes to other addresses");
     begin
       ring_packet first;
       ring_packet second;
@@ -1161,7 +1167,7 @@
         fail($sformatf("writes to SCRATCH and QUEUE_PEAK back to back answered %0b %0b, expected taken, busy",
                        first.response[0], second.response[0]));
     end
-    check_peak(peak, "after a refused write to it");
+    check_peak(peak, "after a dropped write to it");
     check_register(REG_SCRATCH, 32'h0000_0707, "SCRATCH");
     peak_restart_steady(32'h0000_0000, peak, "below the peak");
     peak_restart_steady(32'h0000_0018, steady, "at the same occupancy");
@@ -1239,8 +1245,305 @@
     peak_restart_steady(32'h0000_0007, 3, "with the queue empty at the end");
   endtask
 
-  task automatic run_test();
-    case (test_name)
+  // refused writes, release 1.5
+
+  // A taken write keeps the crossing busy for the packets sampled at the next five ring_clk edges. Its request rises
+  // at the first, the synchronized acknowledge at the third, the request falls at the fourth and the acknowledge at the
+  // sixth, because the core answers each change within four clk cycles.
+  localparam int WRITE_BUSY_SLOTS = 5;
+
+  // register values while the block is idle, for the addresses that refuse writes
+  function automatic logic [31:0] idle_value(int address);
+    case (address)
+      REG_ID: return ID_VALUE;
+      REG_DONE_COUNT: return expected_done;
+      REG_LATE_COUNT: return expected_late;
+      REG_INVALID_COUNT: return expected_invalid;
+      default: return 32'h0;
+    endcase
+  endfunction
+
+  task automatic expect_response(ring_packet packet, logic [45:0] expected, string what);
+    ring_wait(packet);
+    if (packet.ignored)
+      fail($sformatf("%s (0x%012h) got no response", what, packet.data));
+    else if (packet.response !== expected)
+      fail($sformatf("%s (0x%012h) answered 0x%012h, expected 0x%012h", what, packet.data, packet.response, expected));
+  endtask
+
+  function automatic void control_taken(logic [31:0] data);
+    config_intake = data[0];
+    config_promote = data[1];
+    config_changed_cycle = cycle;
+  endfunction
+
+  task automatic test_refused();
+    int addresses[$];
+    int address;
+    int other;
+    ring_packet packets[$];
+    ring_packet refused;
+    ring_packet write;
+    logic [31:0] data;
+    logic [31:0] scratch;
+    logic [31:0] control;
+    logic [31:0] value;
+    int writable[3];
+    window w;
+    control_region = 1;
+    latency_min = 1;
+    latency_max = 64;
+    ready_percent = 100;
+    desc_gap_percent = 0;
+    writable = '{REG_CONTROL, REG_SCRATCH, REG_QUEUE_PEAK};
+
+    check_register(REG_ID, ID_VALUE, "ID");
+    check_register(REG_SCRATCH, 32'h0, "SCRATCH");
+    scratch = 32'h0;
+
+    // every class of unwritable address
+    addresses = '{REG_ID, REG_STATUS, REG_DONE_COUNT, REG_LATE_COUNT, REG_INVALID_COUNT, REG_FIRST_UNUSED, 'h80, 'hFF};
+    for (int i = 0; i < 4; i++)
+      addresses.push_back(random.range(REG_FIRST_UNUSED + 1, 'hFE));
+
+    // crossing idle: the copy stays fresh and the crossing idle, so a write right behind is taken
+    foreach (addresses[i]) begin
+      address = addresses[i];
+      data = random.word32();
+      ring_read_valid(REG_SCRATCH, value);
+      @(negedge ring_clk);
+      #(1);
+      packets.delete();
+      packets.push_back(ring_queue(OP_WRITE, 0, address, data));
+      if (i % 2 == 0) begin
+        control = 32'(i % 3);
+        packets.push_back(ring_queue(OP_WRITE, 0, REG_CONTROL, control | 32'hFFFF_FFFC));
+        packets.push_back(ring_queue(OP_READ, 0, address, random.word32()));
+        expect_response(packets[0], write_response(address, 1'b1), "refused write at an idle crossing");
+        expect_response(packets[1], write_response(REG_CONTROL, 1'b1), "write to CONTROL right after a refused write");
+        expect_response(packets[2], read_response(address, 1'b0, 0), "read right after a taken write");
+        control_taken(control);
+        check_register(REG_CONTROL, control, "CONTROL written right after a refused write");
+        ring_write_settled(REG_CONTROL, CONTROL_RESET);
+      end
+      else begin
+        packets.push_back(ring_queue(OP_READ, 0, address, random.word32()));
+        packets.push_back(ring_queue(OP_WRITE, 0, REG_SCRATCH, ~data));
+        expect_response(packets[0], write_response(address, 1'b1), "refused write at an idle crossing");
+        expect_response(packets[1], read_response(address, 1'b1, idle_value(address)), "read right after a refused write");
+        expect_response(packets[2], write_response(REG_SCRATCH, 1'b1), "write to SCRATCH behind a refused write");
+        scratch = ~data;
+      end
+      check_register(REG_SCRATCH, scratch, "SCRATCH after refused writes");
+    end
+
+    // the crossing is busy for exactly the slots after a taken write
+    ring_read_valid(REG_SCRATCH, value);
+    @(negedge ring_clk);
+    #(1);
+    packets.delete();
+    for (int slot = 0; slot <= WRITE_BUSY_SLOTS + 1; slot++)
+      packets.push_back(ring_queue(OP_WRITE, 0, REG_SCRATCH, 32'h5100_0000 + 32'(slot)));
+    foreach (packets[slot])
+      expect_response(packets[slot], write_response(REG_SCRATCH, slot == 0 || slot == WRITE_BUSY_SLOTS + 1),
+                      $sformatf("write to SCRATCH in slot %0d after a taken write", slot));
+    scratch = 32'h5100_0000 + 32'(WRITE_BUSY_SLOTS + 1);
+    check_register(REG_SCRATCH, scratch, "SCRATCH after a train of writes");
+
+    // crossing busy: refused writes among dropped ones, one in the cycle that the crossing frees, and a write to
+    // CONTROL right behind that is taken
+    foreach (addresses[i]) begin
+      address = addresses[i];
+      other = addresses[(i + 1) % addresses.size()];
+      data = random.word32();
+      ring_read_valid(REG_SCRATCH, value);
+      @(negedge ring_clk);
+      #(1);
+      packets.delete();
+      packets.push_back(ring_queue(OP_WRITE, 0, REG_SCRATCH, data));
+      for (int slot = 1; slot <= WRITE_BUSY_SLOTS; slot++)
+        if (slot == 1 + i % WRITE_BUSY_SLOTS)
+          packets.push_back(ring_queue(OP_WRITE, 0, address, random.word32()));
+        else
+          packets.push_back(ring_queue(OP_WRITE, 0, writable[(i + slot) % 3], random.word32()));
+      refused = ring_queue(OP_WRITE, 0, other, random.word32());
+      control = 32'(1 + i % 2);
+      write = ring_queue(OP_WRITE, 0, REG_CONTROL, control);
+      packets.push_back(ring_queue(OP_READ, 0, address, random.word32()));
+      expect_response(packets[0], write_response(REG_SCRATCH, 1'b1), "write to SCRATCH at an idle crossing");
+      for (int slot = 1; slot <= WRITE_BUSY_SLOTS; slot++)
+        expect_response(packets[slot], write_response(int'(packets[slot].data[39:32]), 1'b0),
+                        $sformatf("write in slot %0d while the crossing is busy", slot));
+      expect_response(refused, write_response(other, 1'b1), "refused write in the cycle that the crossing frees");
+      expect_response(write, write_response(REG_CONTROL, 1'b1), "write to CONTROL right after a refused write");
+      expect_response(packets[WRITE_BUSY_SLOTS + 1], read_response(address, 1'b0, 0), "read right after a taken write");
+      control_taken(control);
+      scratch = data;
+      check_register(REG_SCRATCH, scratch, "SCRATCH after writes at a busy crossing");
+      check_register(REG_CONTROL, control, "CONTROL written in the cycle after the crossing freed");
+      ring_write_settled(REG_CONTROL, CONTROL_RESET);
+    end
+
+    // each response two cycles after its packet, one per cycle in a train
+    ring_read_valid(REG_SCRATCH, value);
+    @(negedge ring_clk);
+    #(1);
+    packets.delete();
+    foreach (addresses[i])
+      packets.push_back(ring_queue(OP_WRITE, 0, addresses[i], random.word32()));
+    foreach (packets[i]) begin
+      expect_response(packets[i], write_response(addresses[i], 1'b1), "refused write in a train");
+      if (packets[i].arrived - packets[i].sent != RING_LATENCY || packets[i].arrived != packets[0].arrived + i)
+        fail($sformatf("refused write %0d of a train sent in ring cycle %0d answered in cycle %0d, expected %0d", i,
+                       packets[i].sent, packets[i].arrived, packets[0].sent + i + RING_LATENCY));
+    end
+
+    // for another node: forwarded with the hop count lowered, not answered, and the crossing left idle
+    packets.delete();
+    for (int hop = 1; hop < 16; hop++)
+      packets.push_back(ring_queue(OP_WRITE, hop, addresses[hop % addresses.size()], random.word32()));
+    write = ring_queue(OP_WRITE, 0, REG_SCRATCH, 32'h5200_0000);
+    foreach (packets[i])
+      expect_response(packets[i], {packets[i].data[45:44], packets[i].data[43:40] - 4'd1, packets[i].data[39:0]},
+                      "refused write for another node");
+    expect_response(write, write_response(REG_SCRATCH, 1'b1), "write to SCRATCH behind forwarded writes");
+    scratch = 32'h5200_0000;
+    check_register(REG_SCRATCH, scratch, "SCRATCH after forwarded writes");
+
+    // a write to QUEUE_PEAK right after a refused write is taken and restarts the peak
+    fetch_hold = 1;
+    for (int i = 1; i <= 3; i++) begin
+      post_window(0, 0, 9000 + 64 * i, PLACE_ANY, DATA_MEDIUM, 3000, w);
+      wait_accepted(400);
+    end
+    wait_cycles(PEAK_SETTLE);
+    check_peak(3, "with three entries queued");
+    fetch_hold = 0;
+    wait_idle(20000);
+    wait_cycles(PEAK_SETTLE);
+    check_peak(3, "after the queue drained");
+    @(negedge ring_clk);
+    #(1);
+    refused = ring_queue(OP_WRITE, 0, REG_STATUS, 32'hFFFF_FFFF);
+    write = ring_queue(OP_WRITE, 0, REG_QUEUE_PEAK, random.word32());
+    expect_response(refused, write_response(REG_STATUS, 1'b1), "refused write to STATUS");
+    expect_response(write, write_response(REG_QUEUE_PEAK, 1'b1), "write to QUEUE_PEAK right after a refused write");
+    check_peak(0, "restarted by a write right after a refused write");
+    check_register(REG_STATUS, 32'h0, "STATUS after a refused write to it");
+    check_register(REG_DONE_COUNT, expected_done, "DONE_COUNT");
+
+    // ring reset just after a refused write, and a refused write as the first packet handled after a ring reset
+    ring_read_valid(REG_SCRATCH, value);
+    refused = ring_queue(OP_WRITE, 0, REG_FIRST_UNUSED, random.word32());
+    expect_response(refused, write_response(REG_FIRST_UNUSED, 1'b1), "refused write before a ring reset");
+    ring_reset(RING_RESET_CYCLES);
+    while (ring_rst_n == 0 || ring_sync_first == 0)
+      @(negedge ring_clk);
+    #(1);
+    packets.delete();
+    packets.push_back(ring_queue(OP_WRITE, 0, REG_ID, random.word32()));
+    packets.push_back(ring_queue(OP_WRITE, 0, REG_STATUS, random.word32()));
+    packets.push_back(ring_queue(OP_WRITE, 0, REG_SCRATCH, 32'h5300_0000));
+    ring_wait(packets[0]);
+    if (!packets[0].ignored)
+      fail("write sampled at the third edge after a ring reset was handled");
+    expect_response(packets[1], write_response(REG_STATUS, 1'b1), "refused write in the first cycle after a ring reset");
+    expect_response(packets[2], write_response(REG_SCRATCH, 1'b1), "write to SCRATCH after a ring reset");
+    scratch = 32'h5300_0000;
+    check_register(REG_SCRATCH, scratch, "SCRATCH after a ring reset");
+    check_register(REG_CONTROL, CONTROL_RESET, "CONTROL after a ring reset");
+
+    // ring reset during a refused write: a write behind it that the node acts on is taken and applied whole
+    for (int offset = 0; offset < 6; offset++) begin
+      ring_read_valid(REG_SCRATCH, value);
+      @(negedge ring_clk);
+      #(1);
+      refused = ring_queue(OP_WRITE, 0, addresses[offset], random.word32());
+      write = ring_queue(OP_WRITE, 0, REG_SCRATCH, 32'h5400_0000 + 32'(offset));
+      repeat (offset) @(negedge ring_clk);
+      ring_reset(RING_RESET_CYCLES);
+      ring_first_access_after_reset();
+      ring_wait(refused);
+      ring_wait(write);
+      if (!refused.ignored && refused.response !== write_response(addresses[offset], 1'b1))
+        fail($sformatf("refused write %0d cycles before a ring reset answered 0x%012h", offset, refused.response));
+      if (!write.ignored && write.response !== write_response(REG_SCRATCH, 1'b1))
+        fail($sformatf("write behind a refused one %0d cycles before a ring reset answered 0x%012h", offset,
+                       write.response));
+      if (!write.ignored && !write.executed)
+        fail("bench: a write answered by the node was not executed");
+      if (write.executed)
+        scratch = write.data[31:0];
+      check_register(REG_SCRATCH, scratch, $sformatf("SCRATCH after a ring reset %0d cycles into a refused write",
+                                                     offset));
+    end
+
+    // core reset during a refused write: reads are not ready, and a write behind it is taken and applied once the
+    // reset ends
+    ring_read_valid(REG_SCRATCH, value);
+    fork
+      core_reset(CORE_RESET_CYCLES);
+      begin
+        repeat (5) @(negedge ring_clk);
+        #(1);
+        packets.delete();
+        packets.push_back(ring_queue(OP_WRITE, 0, REG_LATE_COUNT, random.word32()));
+        packets.push_back(ring_queue(OP_READ, 0, REG_SCRATCH, random.word32()));
+        packets.push_back(ring_queue(OP_WRITE, 0, REG_SCRATCH, 32'h5500_0001));
+        packets.push_back(ring_queue(OP_WRITE, 0, REG_SCRATCH, 32'h5500_0002));
+        expect_response(packets[0], write_response(REG_LATE_COUNT, 1'b1), "refused write during a core reset");
+        expect_response(packets[1], read_response(REG_SCRATCH, 1'b0, 0), "read during a core reset");
+        expect_response(packets[2], write_response(REG_SCRATCH, 1'b1), "write to SCRATCH during a core reset");
+        expect_response(packets[3], write_response(REG_SCRATCH, 1'b0), "second write to SCRATCH during a core reset");
+      end
+    join
+    scratch = 32'h5500_0001;
+    check_register(REG_SCRATCH, scratch, "SCRATCH written during a core reset");
+    check_register(REG_CONTROL, CONTROL_RESET, "CONTROL after a core reset");
+
+    // core reset just after a refused write
+    ring_read_valid(REG_SCRATCH, value);
+    refused = ring_queue(OP_WRITE, 0, REG_INVALID_COUNT, random.word32());
+    fork
+      core_reset(CORE_RESET_CYCLES);
+      begin
+        expect_response(refused, write_response(REG_INVALID_COUNT, 1'b1), "refused write as a core reset begins");
+        repeat (4) @(negedge ring_clk);
+        #(1);
+        write = ring_queue(OP_WRITE, 0, REG_SCRATCH, 32'h5600_0000);
+        expect_response(write, write_response(REG_SCRATCH, 1'b1), "write to SCRATCH after a refused one in a core reset");
+      end
+    join
+    scratch = 32'h5600_0000;
+    check_register(REG_SCRATCH, scratch, "SCRATCH written after a refused write in a core reset");
+
+    // refused write as a core reset ends, and a write to CONTROL right behind it
+    fork
+      core_reset(CORE_RESET_CYCLES);
+      begin
+        wait (rst_n === 1'b0);
+        wait (rst_n === 1'b1);
+        @(negedge ring_clk);
+        #(1);
+        refused = ring_queue(OP_WRITE, 0, 'hC3, random.word32());
+        write = ring_queue(OP_WRITE, 0, REG_CONTROL, 32'h1);
+        expect_response(refused, write_response('hC3, 1'b1), "refused write as a core reset ends");
+        expect_response(write, write_response(REG_CONTROL, 1'b1), "write to CONTROL as a core reset ends");
+      end
+    join
+    control_taken(32'h1);
+    check_register(REG_CONTROL, 32'h1, "CONTROL written as a core reset ends");
+    check_register(REG_SCRATCH, 32'h0, "SCRATCH after a core reset");
+    ring_write_settled(REG_CONTROL, CONTROL_RESET);
+
+    // transforms still run and count
+    post_window(2, 0, 5000, PLACE_ANY, DATA_FULL_RANDOM, 0, w);
+    post_window(0, 1, 5200, PLACE_ANY, DATA_SMALL, 300, w);
+    wait_idle(20000);
+  endtask
+
+  task automatic run_one(string name);
+    case (name)
       "workload": test_workload();
       "sizes": test_sizes();
       "suspend": test_suspend();
@@ -1252,6 +1555,31 @@
       "both_reset": test_both_reset();
       "test_mode": test_test_mode();
       "queue_peak": test_queue_peak();
-      default: fail($sformatf("unknown test %s", test_name));
+      "refused": test_refused();
+      default: fail($sformatf("unknown test %s", name));
     endcase
   endtask
+
+  // A run may chain tests with '+' (test=ring+refused). Once the block is idle, SCRATCH and CONTROL are written back
+  // to their reset values and QUEUE_PEAK is restarted, because each test expects them as after a reset. The counters
+  // run on, so a test that reads them at reset values (ring) must come first.
+  task automatic run_test();
+    string names[$];
+    int start;
+    start = 0;
+    for (int i = 0; i <= test_name.len(); i++)
+      if (i == test_name.len() || test_name[i] == "+") begin
+        names.push_back(test_name.substr(start, i - 1));
+        start = i + 1;
+      end
+    foreach (names[i]) begin
+      if (i > 0) begin
+        wait_idle(100000);
+        ring_write_settled(REG_SCRATCH, 32'h0);
+        ring_write_settled(REG_CONTROL, CONTROL_RESET);
+        ring_write_settled(REG_QUEUE_PEAK, 32'h0);
+        $display("test %s", names[i]);
+      end
+      run_one(names[i]);
+    end
+  endtask
diff -ru a/tb/tuloma_model_pkg.sv b/tb/tuloma_model_pkg.sv
--- a/tb/tuloma_model_pkg.sv
+++ b/tb/tuloma_model_pkg.sv
@@ -22,11 +22,37 @@
   localparam int REG_INVALID_COUNT = 8'h06;
   localparam int REG_QUEUE_PEAK = 8'h07;
   localparam int REG_FIRST_UNUSED = 8'h08;
-  // release 1.1, revision 0x01
-  localparam logic [31:0] ID_VALUE = 32'h7F0F_0101;
+  // release 1.5, revision 0x02
+  localparam logic [31:0] ID_VALUE = 32'h7F0F_0102;
   localparam int QUEUE_DEPTH = 24;
   localparam logic [31:0] CONTROL_RESET = 32'h3;
 
+  // write response data
+  localparam logic [31:0] WRITE_DROPPED = 32'h0;
+  localparam logic [31:0] WRITE_TAKEN = 32'h1;
+  localparam logic [31:0] WRITE_REFUSED = 32'h2;
+
+  function automatic bit register_writable(int address);
+    return address == REG_CONTROL || address == REG_SCRATCH || address == REG_QUEUE_PEAK;
+  endfunction
+
+  // response to a read that the node executes
+  function automatic logic [45:0] read_response(int address, bit ready, logic [31:0] value);
+    if (!ready)
+      return {2'(OP_READ_RESPONSE), 4'(HOP_NOT_READY), 8'(address), 32'h0};
+    return {2'(OP_READ_RESPONSE), 4'h0, 8'(address), value};
+  endfunction
+
+  // response to a write that the node executes
+  function automatic logic [45:0] write_response(int address, bit crossing_idle);
+    logic [31:0] data;
+    if (!register_writable(address))
+      data = WRITE_REFUSED;
+    else
+      data = crossing_idle ? WRITE_TAKEN : WRITE_DROPPED;
+    return {2'(OP_WRITE_RESPONSE), 4'h0, 8'(address), data};
+  endfunction
+
   // xorshift generator, so a seed gives the same run on every simulator
   class random_source;
     longint unsigned state;
