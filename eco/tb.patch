diff --git a/tb/tuloma_fft_tb.sv b/tb/tuloma_fft_tb.sv
index 43e7e1a..4c0c726 100644
--- a/tb/tuloma_fft_tb.sv
+++ b/tb/tuloma_fft_tb.sv
@@ -479,6 +479,205 @@ module tuloma_fft_tb;
     end
   endfunction
 
+  // QUEUE_PEAK as the bench follows it. Each queue entry has a life from its insertion, a few cycles after its
+  // descriptor transfer, to its removal at its compute start, which the bench infers from the fetch and result ports
+  // and so knows to some cycles. A read is checked against the lowest and the highest peak that these ends allow
+  // between the start edge and the copy's launch edge. Where nothing enters or leaves the queue near the start edge
+  // and in the last cycles before the read, the two are equal and the check is exact.
+  localparam longint PEAK_FOREVER = 64'h3FFF_FFFF_FFFF_FFFF;
+  localparam int PEAK_INSERT_SLACK = 8;
+  localparam int PEAK_REMOVE_SLACK = 32;
+  // a read returns a copy launched at most this many clk cycles before its response
+  localparam int PEAK_COPY_LAG = 160;
+  // a taken write to 0x07 is applied from this many cycles before its response to this many after
+  localparam int PEAK_WRITE_BEFORE = 30;
+  localparam int PEAK_WRITE_AFTER = 15;
+  // wait after the last queue change, so that the copy that a read returns holds it
+  localparam int PEAK_SETTLE = PEAK_COPY_LAG + PEAK_INSERT_SLACK + 40;
+
+  class peak_life;
+    window w;
+    longint in_lo;
+    longint in_hi;
+    longint out_lo;
+    longint out_hi;
+  endclass
+
+  peak_life peak_lives[$];
+  longint peak_start_lo = 0;
+  longint peak_start_hi = 0;
+  int peak_reads = 0;
+  int peak_exact_reads = 0;
+  int peak_widest = 0;
+  int peak_restarts = 0;
+  int last_peak_lo = 0;
+  int last_peak_hi = 0;
+  int last_peak_value = -1;
+
+  function automatic peak_life peak_life_of(window w);
+    for (int i = peak_lives.size() - 1; i >= 0; i--)
+      if (peak_lives[i].w == w)
+        return peak_lives[i];
+    return null;
+  endfunction
+
+  function automatic void peak_insert(window w);
+    peak_life life;
+    life = new();
+    life.w = w;
+    life.in_lo = w.accepted_cycle - 1;
+    life.in_hi = w.accepted_cycle + PEAK_INSERT_SLACK;
+    life.out_lo = PEAK_FOREVER;
+    life.out_hi = PEAK_FOREVER;
+    peak_lives.push_back(life);
+  endfunction
+
+  function automatic void peak_remove(window w, longint earliest, longint latest);
+    peak_life life;
+    life = peak_life_of(w);
+    if (life == null)
+      return;
+    life.out_lo = earliest;
+    life.out_hi = latest;
+  endfunction
+
+  // the bench started a window that in fact stayed queued
+  function automatic void peak_unremove(window w);
+    peak_life life;
+    life = peak_life_of(w);
+    if (life == null)
+      peak_insert(w);
+    else begin
+      life.out_lo = PEAK_FOREVER;
+      life.out_hi = PEAK_FOREVER;
+    end
+  endfunction
+
+  // The earliest removal of an entry still queued for the bench: a loaded control window can start at a stage
+  // boundary of the data transform, and two windows loaded together can start in either order, before the result
+  // port shows it.
+  function automatic longint peak_out_lo(peak_life life);
+    window w;
+    w = life.w;
+    if (life.out_lo != PEAK_FOREVER)
+      return life.out_lo;
+    if (w.state == WINDOW_LOADED && computing != null && computing != w &&
+        ((w.control && !computing.control) ||
+         (w.load_end_cycle >= computing.compute_start_cycle - ORDER_SLACK &&
+          w.load_end_cycle <= computing.compute_start_cycle + ORDER_SLACK)))
+      return w.load_end_cycle - PEAK_REMOVE_SLACK;
+    return PEAK_FOREVER;
+  endfunction
+
+  // occupancy at edge t that the lives make certain (high 0) or possible (high 1)
+  function automatic int peak_count(longint t, bit high, window raced);
+    int count;
+    count = 0;
+    foreach (peak_lives[i]) begin
+      if (high) begin
+        // a data window that a control window can still displace before it computes never left the queue
+        if (peak_lives[i].in_lo <= t && (t < peak_lives[i].out_hi || peak_lives[i].w == raced))
+          count++;
+      end
+      else if (peak_lives[i].in_hi <= t && t < peak_out_lo(peak_lives[i]))
+        count++;
+    end
+    return count;
+  endfunction
+
+  // bounds of QUEUE_PEAK in a copy read now
+  function automatic void peak_bounds(output int lo, output int hi);
+    window raced;
+    longint top;
+    longint t;
+    int count;
+    raced = raced_data_window();
+    // highest: every occupancy from the earliest start edge up to now
+    hi = peak_count(peak_start_lo, 1, raced);
+    foreach (peak_lives[i]) begin
+      t = peak_lives[i].in_lo;
+      if (t > peak_start_lo && t <= cycle) begin
+        count = peak_count(t, 1, raced);
+        if (count > hi)
+          hi = count;
+      end
+    end
+    // lowest: the occupancy at the start edge, wherever it lies in its window...
+    lo = peak_count(peak_start_lo, 0, raced);
+    foreach (peak_lives[i]) begin
+      t = peak_out_lo(peak_lives[i]);
+      if (t > peak_start_lo && t <= peak_start_hi) begin
+        count = peak_count(t, 0, raced);
+        if (count < lo)
+          lo = count;
+      end
+    end
+    // the queue never holds more than its depth, which also bounds an arrival that waited for a removal
+    if (hi > QUEUE_DEPTH)
+      hi = QUEUE_DEPTH;
+    // ...and every occupancy from its latest place up to the oldest launch edge of the copy
+    top = cycle - PEAK_COPY_LAG;
+    if (top >= peak_start_hi) begin
+      count = peak_count(peak_start_hi, 0, raced);
+      if (count > lo)
+        lo = count;
+      foreach (peak_lives[i]) begin
+        t = peak_lives[i].in_hi;
+        if (t > peak_start_hi && t <= top) begin
+          count = peak_count(t, 0, raced);
+          if (count > lo)
+            lo = count;
+        end
+      end
+    end
+  endfunction
+
+  // a write to 0x07 taken by the ring node, whose response arrives now
+  function automatic void peak_write_taken();
+    peak_life kept[$];
+    peak_start_lo = cycle - PEAK_WRITE_BEFORE;
+    peak_start_hi = cycle + PEAK_WRITE_AFTER;
+    peak_restarts++;
+    foreach (peak_lives[i])
+      if (peak_lives[i].out_hi == PEAK_FOREVER || peak_lives[i].out_hi + 2000 > peak_start_lo)
+        kept.push_back(peak_lives[i]);
+    peak_lives = kept;
+    if (verbose)
+      $display("%0d: QUEUE_PEAK restarts between cycles %0d and %0d", cycle, peak_start_lo, peak_start_hi);
+  endfunction
+
+  // the queue is empty through a core reset, so the peak counts from 0 at its end
+  function automatic void peak_core_reset();
+    peak_lives.delete();
+    peak_start_lo = cycle;
+    peak_start_hi = cycle;
+  endfunction
+
+  // every valid read is checked where the bench knows the value
+  function automatic void check_read_value(int address, logic [31:0] data);
+    int lo;
+    int hi;
+    if (address == REG_ID && data !== ID_VALUE)
+      fail($sformatf("ID reads 0x%08h, expected 0x%08h", data, ID_VALUE));
+    if (address >= REG_FIRST_UNUSED && data !== 32'h0)
+      fail($sformatf("unused register 0x%02h reads 0x%08h", address, data));
+    // a read in the cycles after the core enters reset can still return the copy from before it
+    if (address == REG_QUEUE_PEAK && !core_reset_seen) begin
+      peak_bounds(lo, hi);
+      last_peak_lo = lo;
+      last_peak_hi = hi;
+      last_peak_value = int'(data);
+      peak_reads++;
+      if (lo == hi)
+        peak_exact_reads++;
+      if (hi - lo > peak_widest)
+        peak_widest = hi - lo;
+      if (data[31:5] !== '0 || int'(data[4:0]) < lo || int'(data[4:0]) > hi)
+        fail($sformatf("QUEUE_PEAK reads 0x%08h, expected %s", data,
+                       lo == hi ? $sformatf("%0d", lo) : $sformatf("%0d to %0d", lo, hi)));
+    end
+  endfunction
+
   // every queued or loaded window is lost in a core reset
   function automatic void model_core_reset();
     int keys[$];
@@ -495,6 +694,7 @@ module tuloma_fft_tb;
       live_by_key.delete(keys[i]);
     end
     model_queue.clear();
+    peak_core_reset();
     slot_window[0] = null;
     slot_window[1] = null;
     computing = null;
@@ -676,8 +876,10 @@ module tuloma_fft_tb;
     w.load_serial = -1;
     w.compute_start_cycle = -1;
     w.prior_priority = 0;
-    if (model_queue.find(w) < 0)
+    if (model_queue.find(w) < 0) begin
       model_queue.insert(w);
+      peak_unremove(w);
+    end
     else
       model_queue.set_tag(w, -1);
     try_compute_start();
@@ -823,6 +1025,7 @@ module tuloma_fft_tb;
     else begin
       best.compute_start_cycle = cycle;
       model_queue.remove(best);
+      peak_remove(best, cycle - PEAK_REMOVE_SLACK, cycle + PEAK_REMOVE_SLACK);
     end
     best.state = WINDOW_COMPUTING;
     computing = best;
@@ -872,6 +1075,7 @@ module tuloma_fft_tb;
         w.start_visible = 0;
         w.prior_priority = 3;
         model_queue.remove(w);
+        peak_remove(w, w.load_end_cycle - PEAK_REMOVE_SLACK, cycle);
           w.state = WINDOW_COMPUTING;
         computing = w;
       end
@@ -886,12 +1090,17 @@ module tuloma_fft_tb;
           computing.state = WINDOW_LOADED;
           model_queue.insert(computing);
           model_queue.set_tag(computing, computing.slot);
+          peak_unremove(computing);
             end
         if (w.state == WINDOW_SUSPENDED)
           w.resumed = 1;
         else begin
           w.compute_start_cycle = computing.compute_start_cycle;
           model_queue.remove(w);
+          peak_remove(w, computing.compute_start_cycle - PEAK_REMOVE_SLACK,
+                      (w.load_end_cycle > computing.compute_start_cycle ? w.load_end_cycle
+                                                                        : computing.compute_start_cycle) +
+                      PEAK_REMOVE_SLACK);
             end
         w.state = WINDOW_COMPUTING;
         computing = w;
@@ -901,6 +1110,7 @@ module tuloma_fft_tb;
                        computing == null ? "nothing" : computing.name()));
         if (w.state == WINDOW_QUEUED || w.state == WINDOW_LOADING) begin
           model_queue.remove(w);
+          peak_remove(w, w.accepted_cycle, cycle);
             end
         if (computing != null && computing != w)
           computing.state = WINDOW_LOADED;
@@ -1163,6 +1373,7 @@ module tuloma_fft_tb;
     end
     w.state = WINDOW_QUEUED;
     model_queue.insert(w);
+    peak_insert(w);
     if (verbose)
       $display("%0d: accepted %s", cycle, w.name());
   endfunction
@@ -1308,6 +1519,10 @@ module tuloma_fft_tb;
     head.done = 1;
     if (!ring_matches(head, response))
       fail($sformatf("ring response 0x%012h does not answer request 0x%012h", response, head.data));
+    else if (head.data[45:40] == {2'(OP_READ), 4'h0} && response[43:40] == 4'h0)
+      check_read_value(int'(head.data[39:32]), response[31:0]);
+    else if (head.data[45:40] == {2'(OP_WRITE), 4'h0} && head.data[39:32] == 8'(REG_QUEUE_PEAK) && response[0])
+      peak_write_taken();
     if (ring_cycle - head.sent != RING_LATENCY)
       fail($sformatf("ring response to 0x%012h after %0d cycles", head.data, ring_cycle - head.sent));
   endfunction
@@ -1451,6 +1666,18 @@ module tuloma_fft_tb;
       fail($sformatf("%s reads 0x%08h, expected 0x%08h", what, seen, expected));
   endtask
 
+  task automatic peak_read_quiet();
+    ring_packet packet;
+    for (int attempt = 0; attempt < 60; attempt++) begin
+      packet = ring_queue(OP_READ, 0, REG_QUEUE_PEAK, 32'h0);
+      ring_wait(packet);
+      if (!packet.ignored && packet.response[43:40] == 4'h0)
+        return;
+      repeat (2) @(negedge ring_clk);
+    end
+    fail("QUEUE_PEAK read never became valid");
+  endtask
+
   task automatic check_counters();
     logic [31:0] seen;
     repeat (30) @(negedge ring_clk);
@@ -1458,6 +1685,9 @@ module tuloma_fft_tb;
     check_register(REG_INVALID_COUNT, expected_invalid, "INVALID_COUNT");
     check_register(REG_LATE_COUNT, expected_late, "LATE_COUNT");
     check_register(REG_STATUS, 0, "STATUS while idle");
+    // QUEUE_PEAK against the bench's occupancy since the last restart, read without drawing on the run's random
+    // source so that the traffic after it stays that of release 1.0
+    peak_read_quiet();
   endtask
 
   // traffic tasks
@@ -1609,6 +1839,8 @@ module tuloma_fft_tb;
     $display("windows delivered %0d, suspensions %0d, dropped loads %0d, saturated products %0d, rounding ties %0d",
              delivered_total, suspensions, drops, saturated_total, ties_total);
     $display("unsuspended 4096-point transforms timed %0d", measured4096);
+    $display("QUEUE_PEAK reads checked %0d, %0d of them exactly, widest range %0d, restarts by a write %0d, last %0d (%0d to %0d)",
+             peak_reads, peak_exact_reads, peak_widest, peak_restarts, last_peak_value, last_peak_lo, last_peak_hi);
     if (measured4096 > 0)
       $display("FIGURE compute4096_cycles %0d", max_compute4096);
     $display("FIGURE cycles %0d", cycle);
diff --git a/tb/tuloma_fft_tests.svh b/tb/tuloma_fft_tests.svh
index 930582b..0cef9c0 100644
--- a/tb/tuloma_fft_tests.svh
+++ b/tb/tuloma_fft_tests.svh
@@ -338,6 +338,9 @@
       fail($sformatf("STATUS occupancy %0d, expected %0d", status[4:0], depth));
     if (status[7:5] != 3'd1 || status[10:8] != 3'd0 || status[11])
       fail($sformatf("STATUS 0x%03h with a stalled load, expected slot 0 LOADING and slot 1 FREE", status[11:0]));
+    ring_read_valid(REG_QUEUE_PEAK, status);
+    if (int'(status) != depth)
+      fail($sformatf("QUEUE_PEAK %0d with the queue full at %0d", status, depth));
     fetch_hold = 0;
     wait_idle(60000);
 
@@ -436,7 +439,8 @@
     check_register(REG_DONE_COUNT, 0, "DONE_COUNT");
     check_register(REG_LATE_COUNT, 0, "LATE_COUNT");
     check_register(REG_INVALID_COUNT, 0, "INVALID_COUNT");
-    check_register('h07, 0, "register 0x07");
+    check_register(REG_QUEUE_PEAK, 0, "QUEUE_PEAK with nothing queued since the reset");
+    check_register(REG_FIRST_UNUSED, 0, "register 0x08");
     check_register('h80, 0, "register 0x80");
     check_register('hFF, 0, "register 0xFF");
 
@@ -477,10 +481,10 @@
     check_register(REG_SCRATCH, 32'h1111_1111, "SCRATCH after a refused write");
     check_register(REG_CONTROL, CONTROL_RESET, "CONTROL after a refused write");
 
-    // writes to read-only and unused addresses are taken and change nothing
+    // writes to read-only and unused addresses are taken and change nothing (0x07 is QUEUE_PEAK, test queue_peak)
     for (int i = 0; i < 10; i++) begin
       int address;
-      address = (i < 4) ? (i == 0 ? REG_ID : REG_STATUS + i - 1) : random.range(7, 255);
+      address = (i < 4) ? (i == 0 ? REG_ID : REG_STATUS + i - 1) : random.range(REG_FIRST_UNUSED, 255);
       ring_write(address, random.word32(), taken);
       if (!taken)
         fail($sformatf("write to register 0x%02h not taken", address));
@@ -938,6 +942,303 @@
     wait_idle(8000);
   endtask
 
+  // QUEUE_PEAK, release 1.1
+  bit trickle_on = 0;
+  bit trickle_running = 0;
+
+  // 128-point data windows one after another, so that entries arrive while others leave
+  task automatic peak_trickle();
+    window w;
+    trickle_running = 1;
+    while (trickle_on) begin
+      if (pending_desc.size() == 0)
+        post_window(0, 0, random.range(3000, 9000), PLACE_ANY, DATA_MEDIUM, 3000, w);
+      wait_cycles(random.range(60, 200));
+    end
+    trickle_running = 0;
+  endtask
+
+  // waits until the queue has not changed for a while, with no descriptor about to be taken
+  task automatic wait_queue_steady(int quiet);
+    int last;
+    int still;
+    int waited;
+    last = model_queue.size();
+    still = 0;
+    waited = 0;
+    while (still < quiet) begin
+      @(negedge clk);
+      waited++;
+      if (model_queue.size() != last || (desc_valid && desc_ready)) begin
+        last = model_queue.size();
+        still = 0;
+      end
+      else
+        still++;
+      if (waited == 20000) begin
+        fail("queue never settled");
+        return;
+      end
+    end
+  endtask
+
+  // waits until the bench's queue holds at most the given number of entries
+  task automatic wait_queue_below(int entries, int limit);
+    int waited;
+    waited = 0;
+    while (model_queue.size() > entries) begin
+      @(negedge clk);
+      waited++;
+      if (waited == limit) begin
+        fail($sformatf("queue still holds %0d entries after %0d cycles, expected at most %0d", model_queue.size(),
+                       limit, entries));
+        foreach (live_by_key[key])
+          $display("  live: %s state %s", live_by_key[key].name(), live_by_key[key].state.name());
+        $display("  fetch_hold %0b fetch_req_valid %0b desc_valid %0b desc_ready %0b", fetch_hold, fetch_req_valid,
+                 desc_valid, desc_ready);
+        return;
+      end
+    end
+  endtask
+
+  // QUEUE_PEAK where the bench knows it exactly, with the model's bounds equal to it
+  task automatic check_peak(int expected, string what);
+    logic [31:0] seen;
+    ring_read_valid(REG_QUEUE_PEAK, seen);
+    if (seen !== 32'(expected))
+      fail($sformatf("QUEUE_PEAK %s reads %0d (0x%08h), expected %0d", what, seen, seen, expected));
+    if (last_peak_lo != expected || last_peak_hi != expected)
+      fail($sformatf("bench: QUEUE_PEAK %s expected %0d, the model allows %0d to %0d", what, expected, last_peak_lo,
+                     last_peak_hi));
+  endtask
+
+  // a write to QUEUE_PEAK with reads right behind it: not ready while the copy is stale, then the restarted peak
+  task automatic peak_write_then_read(input logic [31:0] data, output int value, output int stale);
+    ring_packet write;
+    ring_packet reads[$];
+    logic [31:0] seen;
+    bit ready;
+    @(negedge ring_clk);
+    #(1);
+    write = ring_queue(OP_WRITE, 0, REG_QUEUE_PEAK, data);
+    for (int i = 0; i < 2; i++)
+      reads.push_back(ring_queue(OP_READ, 0, REG_QUEUE_PEAK, random.word32()));
+    ring_wait(write);
+    foreach (reads[i])
+      ring_wait(reads[i]);
+    if (write.ignored || write.response[0] !== 1'b1)
+      fail("write to QUEUE_PEAK at an idle crossing not taken");
+    foreach (reads[i])
+      if (reads[i].response[43:40] != 4'(HOP_NOT_READY))
+        fail($sformatf("read %0d right after a taken write to QUEUE_PEAK answered 0x%012h, expected not ready", i + 1,
+                       reads[i].response));
+    stale = reads.size();
+    ready = 0;
+    seen = 0;
+    for (int attempt = 0; attempt < 60 && !ready; attempt++) begin
+      ring_read(REG_QUEUE_PEAK, seen, ready);
+      if (!ready)
+        stale++;
+    end
+    if (!ready)
+      fail("QUEUE_PEAK read never became valid after a write");
+    value = int'(seen);
+  endtask
+
+  // a write restarts the peak at a steady occupancy, which the first fresh copy holds
+  task automatic peak_restart_steady(input logic [31:0] data, input int previous, string what);
+    int value;
+    int stale;
+    int occupancy;
+    occupancy = model_queue.size();
+    peak_write_then_read(data, value, stale);
+    if (value != occupancy)
+      fail($sformatf("QUEUE_PEAK first reads %0d after a write of 0x%08h %s, expected the occupancy %0d (peak before %0d)",
+                     value, data, what, occupancy, previous));
+    if (last_peak_lo != occupancy || last_peak_hi != occupancy)
+      fail($sformatf("bench: QUEUE_PEAK after a write %s expected %0d, the model allows %0d to %0d", what, occupancy,
+                     last_peak_lo, last_peak_hi));
+    $display("QUEUE_PEAK %0d -> %0d by a write of 0x%08h %s, %0d reads not ready first", previous, value, data, what,
+             stale);
+  endtask
+
+  task automatic test_queue_peak();
+    window w;
+    logic [31:0] status;
+    int addresses[10];
+    int last;
+    int waited;
+    int steady;
+    int peak;
+    int high;
+    int value;
+    int stale;
+    control_region = 1;
+    latency_min = 1;
+    latency_max = 24;
+    ready_percent = 100;
+    desc_gap_percent = 0;
+
+    // register map of release 1.1
+    check_register(REG_ID, ID_VALUE, "ID");
+    check_peak(0, "after the core reset with nothing queued");
+    addresses = '{8'h08, 8'h09, 8'h0F, 8'h17, 8'h27, 8'h47, 8'h87, 8'hC7, 8'hF7, 8'hFF};
+    foreach (addresses[i])
+      check_register(addresses[i], 0, $sformatf("unused register 0x%02h", addresses[i]));
+
+    // filled one descriptor at a time while the fetch port stalls, so no entry leaves: the peak is the number accepted
+    fetch_hold = 1;
+    for (int i = 1; i <= QUEUE_DEPTH + 2; i++) begin
+      if (i == 3 || i == QUEUE_DEPTH)
+        post_invalid(6 + i % 2);
+      post_window(0, 0, 20000 + 64 * i, PLACE_ANY, DATA_MEDIUM, 3000, w);
+      if (i <= QUEUE_DEPTH)
+        wait_accepted(400);
+      wait_cycles(PEAK_SETTLE);
+      if (model_queue.size() != (i < QUEUE_DEPTH ? i : QUEUE_DEPTH))
+        fail($sformatf("bench: %0d entries after %0d descriptors", model_queue.size(), i));
+      if (i > QUEUE_DEPTH && desc_ready !== 1'b0)
+        fail($sformatf("desc_ready high with %0d entries queued", model_queue.size()));
+      check_peak(model_queue.size(), $sformatf("with %0d entries queued and none removed", model_queue.size()));
+      ring_read_valid(REG_STATUS, status);
+      if (int'(status[4:0]) != model_queue.size())
+        fail($sformatf("STATUS occupancy %0d, expected %0d", status[4:0], model_queue.size()));
+    end
+
+    // drained: the peak holds at the full queue while entries leave, read at each change of occupancy
+    fetch_hold = 0;
+    last = model_queue.size();
+    while (model_queue.size() > 5) begin
+      waited = 0;
+      while (model_queue.size() == last && waited < 4000) begin
+        @(negedge clk);
+        waited++;
+      end
+      if (waited == 4000)
+        fail($sformatf("queue stuck at %0d entries while draining", last));
+      last = model_queue.size();
+      check_peak(QUEUE_DEPTH, $sformatf("after the queue fell to %0d entries", last));
+    end
+
+    // a write at a steady occupancy restarts the peak from it, then arrivals raise it one by one
+    fetch_hold = 1;
+    wait_queue_steady(700);
+    steady = model_queue.size();
+    check_peak(QUEUE_DEPTH, $sformatf("held at %0d entries", steady));
+    peak_restart_steady(32'hFFFF_FFFF, QUEUE_DEPTH, "with the queue steady");
+    check_peak(steady, "after the restart");
+    for (int i = 1; i <= 3; i++) begin
+      post_window(0, 0, 9000 + 64 * i, PLACE_ANY, DATA_MEDIUM, 3000, w);
+      wait_accepted(400);
+      wait_cycles(PEAK_SETTLE);
+      check_peak(steady + i, $sformatf("after %0d arrivals since the restart", i));
+    end
+    peak = steady + 3;
+
+    // some leave, so the occupancy lies below the peak
+    fetch_hold = 0;
+    wait_queue_below(peak - 2, 8000);
+    fetch_hold = 1;
+    wait_queue_steady(700);
+    steady = model_queue.size();
+    check_peak(peak, $sformatf("held at %0d entries after the arrivals", steady));
+
+    // writes to other addresses, and a write to 0x07 refused while another crosses, leave the peak
+    addresses = '{8'h87, 8'h47, 8'h27, 8'h17, 8'h0F, 8'h06, 8'h05, 8'h03, 8'h00, 8'h08};
+    foreach (addresses[i])
+      ring_write_settled(addresses[i], 32'hFFFF_FFFF);
+    check_peak(peak, "after writes to other addresses");
+    begin
+      ring_packet first;
+      ring_packet second;
+      @(negedge ring_clk);
+      #(1);
+      first = ring_queue(OP_WRITE, 0, REG_SCRATCH, 32'h0000_0707);
+      second = ring_queue(OP_WRITE, 0, REG_QUEUE_PEAK, 32'h0);
+      ring_wait(first);
+      ring_wait(second);
+      if (first.response[0] !== 1'b1 || second.response[0] !== 1'b0)
+        fail($sformatf("writes to SCRATCH and QUEUE_PEAK back to back answered %0b %0b, expected taken, busy",
+                       first.response[0], second.response[0]));
+    end
+    check_peak(peak, "after a refused write to it");
+    check_register(REG_SCRATCH, 32'h0000_0707, "SCRATCH");
+    peak_restart_steady(32'h0000_0000, peak, "below the peak");
+    peak_restart_steady(32'h0000_0018, steady, "at the same occupancy");
+
+    // writes while entries arrive and leave: the first fresh copy holds the peak from the write on, far below the
+    // burst before it
+    fetch_hold = 0;
+    wait_queue_below(0, 8000);
+    for (int round = 0; round < 4; round++) begin
+      fetch_hold = 1;
+      for (int i = 0; i < 10; i++)
+        post_window(0, 0, random.range(3000, 9000), PLACE_ANY, DATA_MEDIUM, 3000, w);
+      wait_accepted(1000);
+      high = model_queue.size();
+      fetch_hold = 0;
+      wait_queue_below(1 + round % 3, 8000);
+      trickle_on = 1;
+      fork
+        peak_trickle();
+      join_none
+      wait_cycles(random.range(0, 300));
+      peak_write_then_read(random.word32(), value, stale);
+      trickle_on = 0;
+      $display("QUEUE_PEAK after a write in traffic: %0d (model %0d to %0d), burst peak %0d, %0d reads not ready first",
+               value, last_peak_lo, last_peak_hi, high, stale);
+      if (last_peak_hi >= high)
+        fail($sformatf("bench: QUEUE_PEAK in traffic allows %0d, not below the burst's %0d", last_peak_hi, high));
+      wait (!trickle_running);
+      wait_cycles(PEAK_SETTLE);
+      ring_read_valid(REG_QUEUE_PEAK, status);
+    end
+    wait_idle(20000);
+
+    // a core reset with a peak held returns it to 0, and it counts again from the end of the reset
+    peak_restart_steady(32'h1234_5678, int'(status[4:0]), "with the queue empty");
+    fetch_hold = 1;
+    for (int i = 0; i < 10; i++)
+      post_window(0, 0, 9000 + 64 * i, PLACE_ANY, DATA_MEDIUM, 3000, w);
+    wait_accepted(2000);
+    wait_cycles(PEAK_SETTLE);
+    check_peak(10, "before a core reset");
+    fork
+      core_reset(CORE_RESET_CYCLES);
+      begin
+        bit ready;
+        logic [31:0] seen;
+        repeat (5) @(negedge ring_clk);
+        #(1);
+        ring_read(REG_QUEUE_PEAK, seen, ready);
+        if (ready)
+          fail($sformatf("QUEUE_PEAK read %0d as ready during a core reset", seen));
+      end
+    join
+    check_peak(0, "after a core reset");
+    for (int i = 1; i <= 3; i++) begin
+      post_window(0, 0, 9000 + 64 * i, PLACE_ANY, DATA_MEDIUM, 3000, w);
+      wait_accepted(400);
+      wait_cycles(PEAK_SETTLE);
+      check_peak(i, $sformatf("with %0d entries queued after a core reset", i));
+    end
+
+    // a ring reset with a peak held keeps it, and reads return it once the copy is fresh
+    fetch_hold = 0;
+    wait_queue_below(1, 4000);
+    fetch_hold = 1;
+    wait_queue_steady(700);
+    if (model_queue.size() >= 3)
+      fail($sformatf("bench: %0d entries, expected fewer than the peak", model_queue.size()));
+    ring_reset(RING_RESET_CYCLES);
+    ring_first_access_after_reset();
+    check_peak(3, $sformatf("after a ring reset with %0d entries queued", model_queue.size()));
+    fetch_hold = 0;
+    wait_idle(20000);
+    check_peak(3, "after the queue drained");
+    peak_restart_steady(32'h0000_0007, 3, "with the queue empty at the end");
+  endtask
+
   task automatic run_test();
     case (test_name)
       "workload": test_workload();
@@ -950,6 +1251,7 @@
       "ring_reset": test_ring_reset();
       "both_reset": test_both_reset();
       "test_mode": test_test_mode();
+      "queue_peak": test_queue_peak();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
   endtask
diff --git a/tb/tuloma_model_pkg.sv b/tb/tuloma_model_pkg.sv
index 0a61db3..12b77c0 100644
--- a/tb/tuloma_model_pkg.sv
+++ b/tb/tuloma_model_pkg.sv
@@ -20,7 +20,11 @@ package tuloma_model_pkg;
   localparam int REG_DONE_COUNT = 8'h04;
   localparam int REG_LATE_COUNT = 8'h05;
   localparam int REG_INVALID_COUNT = 8'h06;
-  localparam logic [31:0] ID_VALUE = 32'h7F0F_0100;
+  localparam int REG_QUEUE_PEAK = 8'h07;
+  localparam int REG_FIRST_UNUSED = 8'h08;
+  // release 1.1, revision 0x01
+  localparam logic [31:0] ID_VALUE = 32'h7F0F_0101;
+  localparam int QUEUE_DEPTH = 24;
   localparam logic [31:0] CONTROL_RESET = 32'h3;
 
   // xorshift generator, so a seed gives the same run on every simulator
