  task automatic post_window_with(input int size_code, input bit control, input int deadline, input int placement,
                                  input int kind, input int amplitude, input logic [31:0] coefficient,
                                  output window w);
    w = null;
    for (int attempt = 0; attempt < 2000 && w == null; attempt++) begin
      w = new_window(size_code, control, deadline, placement, kind, amplitude, coefficient);
      if (w == null)
        wait_cycles(16);
    end
    if (w == null)
      fail("no sample space for a new window");
    else
      pending_desc.push_back(w);
  endtask

  task automatic post_invalid(int size_code);
    window w;
    w = new_window(size_code, random.chance(50), random.below(1 << 20), PLACE_ANY, DATA_KEEP, 0, random.word32());
    pending_desc.push_back(w);
  endtask

  task automatic wait_accepted(int limit);
    int waited;
    waited = 0;
    while ((pending_desc.size() > 0 || desc_valid) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
  endtask

  task automatic wait_until_cycle(longint target);
    while (cycle < target)
      @(negedge clk);
  endtask

  // DONE_COUNT follows the deliveries while traffic runs
  task automatic background_reads();
    logic [31:0] seen;
    int done_before;
    reader_running = 1;
    while (reader_on) begin
      repeat (200) @(negedge ring_clk);
      done_before = expected_done;
      ring_read_valid(REG_DONE_COUNT, seen);
      if (int'(seen) < done_before - 1 || int'(seen) > expected_done)
        fail($sformatf("DONE_COUNT reads %0d while %0d to %0d were delivered", seen, done_before, expected_done));
    end
    reader_running = 0;
  endtask

  // sustained traffic with both slots busy, for throughput and power
  task automatic test_workload();
    window w;
    int posted;
    int total;
    int size_code;
    bit control;
    if (!$value$plusargs("windows=%d", total))
      total = 22;
    control_region = 1;
    latency_min = 1;
    latency_max = 64;
    ready_percent = 92;
    desc_gap_percent = 30;
    posted = 0;
    reader_on = 1;
    fork
      background_reads();
    join_none
    while (posted < total) begin
      if (waiting_windows() < 2) begin
        size_code = random.chance(50) ? 5 : random.below(5);
        control = random.chance(8);
        post_window(size_code, control, random.range(3000, 30000), PLACE_ANY,
                    random.chance(50) ? DATA_FULL_RANDOM : DATA_MEDIUM, random.range(200, 12000), w);
        posted++;
      end
      wait_cycles(20);
    end
    wait_idle(80000);
    reader_on = 0;
    wait (!reader_running);
  endtask

  // every size, placement and number edge
  task automatic test_sizes();
    window w;
    int kinds[3];
    int placements[3];
    int amplitudes[4];
    int index;
    control_region = 0;
    latency_min = 1;
    latency_max = 64;
    ready_percent = 75;
    desc_gap_percent = 20;
    kinds = '{DATA_FULL_RANDOM, DATA_THRESHOLD, DATA_EXTREME};
    placements = '{PLACE_ALIGNED, PLACE_UNALIGNED, PLACE_WRAP};
    amplitudes = '{8191, 16383, 32767, 8191};
    index = 0;
    for (int size_code = 0; size_code < 6; size_code++) begin
      for (int variant = 0; variant < 3; variant++) begin
        post_window_with(size_code, 0, next_deadline(4000 + 300 * index), placements[variant], kinds[variant],
                         amplitudes[(size_code + variant) % 4], edge_coefficients[index % 10], w);
        index++;
      end
      wait_accepted(20000);
    end

    // number edges
    post_window_with(0, 0, next_deadline(9000), PLACE_ANY, DATA_MINIMUM, 0, edge_coefficients[1], w);
    post_window_with(5, 0, next_deadline(9100), PLACE_UNALIGNED, DATA_MINIMUM, 0, edge_coefficients[3], w);
    post_window_with(0, 0, next_deadline(9200), PLACE_ALIGNED, DATA_ROTATION_SATURATES, 0, edge_coefficients[0], w);
    post_window_with(4, 0, next_deadline(9300), PLACE_UNALIGNED, DATA_ROTATION_SATURATES, 0, edge_coefficients[4], w);
    post_window_with(5, 0, next_deadline(9400), PLACE_ALIGNED, DATA_ROTATION_SATURATES, 0, edge_coefficients[8], w);
    post_window_with(2, 0, next_deadline(9500), PLACE_ANY, DATA_SMALL, 0, edge_coefficients[2], w);
    post_window_with(1, 0, next_deadline(9600), PLACE_ANY, DATA_SMALL, 40, edge_coefficients[6], w);
    post_window_with(3, 0, next_deadline(9700), PLACE_UNALIGNED, DATA_THRESHOLD, 4095, edge_coefficients[7], w);
    post_window_with(1, 0, next_deadline(9800), PLACE_WRAP, DATA_THRESHOLD, 16383, edge_coefficients[9], w);
    wait_idle(90000);
    foreach (all_windows[i])
      if (all_windows[i].data_kind == DATA_ROTATION_SATURATES && all_windows[i].expected != null &&
          all_windows[i].expected.saturated == 0)
        fail($sformatf("%s saturated no product", all_windows[i].name()));
  endtask

  // a control window suspends a data transform at each stage boundary
  task automatic test_suspend();
    window data_window;
    window control_window;
    window second_control;
    window lead;
    int stage_length;
    int stages;
    longint target;
    control_region = 1;
    latency_min = 1;
    latency_max = 64;
    ready_percent = 90;
    for (int size_code = 5; size_code >= 4; size_code--) begin
      stages = stage_count(size_code);
      for (int boundary = 1; boundary < stages; boundary++) begin
        bit loud;
        loud = (boundary % 2) == 1;

        // a short window ahead of the 2048-point ones puts them in slot 1
        if (size_code == 4)
          post_window(0, 0, 19000, PLACE_ANY, DATA_SMALL, 300, lead);
        post_window(size_code, 0, 20000, PLACE_ANY, loud ? DATA_FULL_RANDOM : DATA_SMALL, loud ? 0 : 300, data_window);
        wait_state(data_window, WINDOW_COMPUTING, 4000);
        stage_length = size_points(size_code) / 4 + 24;
        target = data_window.compute_start_cycle + longint'(boundary - 1) * stage_length + stage_length / 2 - 100;
        wait_until_cycle(target);
        post_window(random.below(2), 1, 40000, PLACE_ANY, loud ? DATA_SMALL : DATA_EXTREME, loud ? 500 : 0,
                    control_window);

        // the ring shows the suspension while the control window computes
        if (boundary == 1) begin
          logic [31:0] status;
          bit seen;
          wait_state(control_window, WINDOW_LOADED, 4000);
          seen = 0;
          while (!seen && control_window.state < WINDOW_DONE) begin
            ring_read_valid(REG_STATUS, status);
            seen = status[11] && {status[10:8], status[7:5]} == (size_code == 4 ? {3'd4, 3'd3} : {3'd3, 3'd4});
          end
          if (!seen)
            fail($sformatf("STATUS never showed slot %0d SUSPENDED and the other COMPUTING", size_code == 4 ? 1 : 0));
        end

        // one case sends a second control while the first computes and the data transform waits
        second_control = null;
        if (boundary == 2) begin
          wait_state(control_window, WINDOW_COMPUTING, 4000);
          post_window(0, 1, 40000, PLACE_ANY, DATA_MEDIUM, 3000, second_control);
        end
        wait_idle(20000);
        if (!data_window.suspended_once)
          fail($sformatf("%s was not suspended by a control window loaded in stage %0d", data_window.name(),
                         boundary - 1));
        else
          $display("%0d-point transform suspended for a control window loaded %0d cycles after its compute start",
                   data_window.points(), control_window.load_end_cycle - data_window.compute_start_cycle);
      end
    end
  endtask

  // control promotion in each phase of a data load
  task automatic test_promote();
    window computing_window;
    window data_window;
    window control_window;
    window first_control;
    window w;
    control_region = 1;
    ready_percent = 100;
    for (int phase = 0; phase < 6; phase++) begin
      latency_min = (phase == 5) ? 1 : 64;
      latency_max = 64;
      ready_percent = (phase == 5) ? 60 : 100;
      post_window(4, 0, 30000, PLACE_ANY, DATA_MEDIUM, 6000, computing_window);
      wait_state(computing_window, WINDOW_COMPUTING, 4000);
      if (phase == 0)
        fetch_hold = 1;
      post_window(2 + phase % 2, 0, 40000, PLACE_ANY, DATA_FULL_RANDOM, 0, data_window);
      case (phase)
        1: begin
          // a request waits at the port with responses outstanding
          wait_state(data_window, WINDOW_LOADING, 4000);
          while (requested_of(data_window) < data_window.words() / 2)
            @(negedge clk);
          fetch_hold = 1;
        end
        2: begin
          // every request accepted, responses outstanding
          wait_state(data_window, WINDOW_LOADING, 4000);
          while (requested_of(data_window) < data_window.words())
            @(negedge clk);
        end
        3, 4: wait_state(data_window, WINDOW_LOADED, 4000);
        5: begin
          wait_state(data_window, WINDOW_LOADING, 4000);
          wait_cycles(random.range(1, data_window.words()));
        end
        default: wait_cycles(30);
      endcase
      post_window(random.below(2), 1, 50000, PLACE_ANY, phase == 4 ? DATA_EXTREME : DATA_SMALL, 700, control_window);
      wait_cycles(60);
      fetch_hold = 0;
      wait_idle(30000);
      if (data_window.drops == 0)
        fail($sformatf("phase %0d: %s not dropped for %s", phase, data_window.name(), control_window.name()));
    end

    // with the engine idle and the other slot free, a control window displaces the data load on the fetch port
    latency_min = 64;
    latency_max = 64;
    ready_percent = 100;
    post_window(5, 0, 30000, PLACE_ANY, DATA_MEDIUM, 4000, data_window);
    wait_state(data_window, WINDOW_LOADING, 4000);
    while (requested_of(data_window) < data_window.words() / 4)
      @(negedge clk);
    post_window(0, 1, 40000, PLACE_ANY, DATA_SMALL, 700, control_window);
    wait_idle(30000);
    if (data_window.drops == 0)
      fail($sformatf("%s holding the fetch port not dropped for %s", data_window.name(), control_window.name()));
    if (control_window.first_beat_cycle > data_window.first_beat_cycle)
      fail($sformatf("%s delivered after the data window it displaced", control_window.name()));

    // a control arriving while another control computes displaces the loaded data window
    latency_min = 1;
    latency_max = 64;
    ready_percent = 90;
    post_window(3, 1, 30000, PLACE_ANY, DATA_MEDIUM, 5000, first_control);
    wait_state(first_control, WINDOW_COMPUTING, 4000);
    post_window(2, 0, 35000, PLACE_ANY, DATA_MEDIUM, 5000, data_window);
    wait_state(data_window, WINDOW_LOADED, 4000);
    post_window(0, 1, 36000, PLACE_ANY, DATA_FULL_RANDOM, 0, control_window);
    wait_idle(20000);
    if (control_window.first_beat_cycle < 0 || control_window.first_beat_cycle > data_window.first_beat_cycle ||
        first_control.last_beat_cycle > control_window.first_beat_cycle)
      fail("second control window did not run right after the first");
    if (data_window.drops == 0)
      fail($sformatf("%s was not dropped for the second control window", data_window.name()));

    // random mix with stalls
    latency_min = 1;
    latency_max = 64;
    ready_percent = 70;
    desc_gap_percent = 50;
    for (int i = 0; i < 24; i++) begin
      post_window(random.below(5), random.chance(30), random.range(2000, 20000), PLACE_ANY, DATA_MEDIUM,
                  random.range(100, 16000), w);
      wait_cycles(random.range(10, 700));
      if (random.chance(20)) begin
        fetch_hold = 1;
        wait_cycles(random.range(10, 100));
        fetch_hold = 0;
      end
    end
    wait_idle(60000);
  endtask

  // queue depth, order, invalid sizes and deadline wrap
  task automatic test_queue();
    window w;
    window first;
    window big;
    window busy;
    window deep;
    window ties[$];
    int accepted;
    int depth;
    int stalled;
    logic [31:0] status;
    int base;
    bit control;
    control_region = 1;
    latency_min = 1;
    latency_max = 64;
    ready_percent = 100;

    // fill the queue while the fetch port stalls, with small control windows so that their sample region holds them all
    fetch_hold = 1;
    base = random.range(5000, 9000);
    for (int i = 0; i < 30; i++) begin
      if (i % 9 == 4)
        post_invalid(6 + i % 2);
      if (i % 7 == 3) begin
        // equal deadlines keep arrival order
        force_carrier = 0;
        post_window_with(0, 0, next_deadline(base), PLACE_ANY, DATA_MEDIUM, 3000, random_coefficient(), w);
        force_carrier = 1;
        post_window_with(random.below(2), 0, w.deadline, PLACE_ANY, DATA_MEDIUM, 3000, random_coefficient(), w);
        force_carrier = 2;
        post_window_with(0, 0, w.deadline, PLACE_ANY, DATA_MEDIUM, 3000, random_coefficient(), w);
        force_carrier = -1;
      end
      else begin
        control = random.chance(20);
        post_window(control ? 0 : random.below(2), control, random.range(-2000, 30000), PLACE_ANY, DATA_MEDIUM,
                    random.range(100, 20000), w);
      end
    end
    stalled = 0;
    while (stalled < 200) begin
      @(negedge clk);
      stalled = desc_ready ? 0 : stalled + 1;
    end
    depth = model_queue.size();
    $display("queue full at %0d entries with %0d descriptors waiting", depth, pending_desc.size());
    if (depth < 8 || depth > 24)
      fail($sformatf("queue took %0d entries", depth));
    if (pending_desc.size() == 0)
      fail("queue never filled");
    ring_read_valid(REG_STATUS, status);
    if (int'(status[4:0]) != depth)
      fail($sformatf("STATUS occupancy %0d, expected %0d", status[4:0], depth));
    if (status[7:5] != 3'd1 || status[10:8] != 3'd0 || status[11])
      fail($sformatf("STATUS 0x%03h with a stalled load, expected slot 0 LOADING and slot 1 FREE", status[11:0]));
    ring_read_valid(REG_QUEUE_PEAK, status);
    if (int'(status) != depth)
      fail($sformatf("QUEUE_PEAK %0d with the queue full at %0d", status, depth));
    fetch_hold = 0;
    wait_idle(60000);

    // deadlines across the wrap of the timebase
    timebase_jump = 'hFF000;
    wait_cycles(4);
    fetch_hold = 1;
    post_window(0, 0, 'h1800, PLACE_ANY, DATA_MEDIUM, 2000, w);
    post_window(0, 0, 'h0800, PLACE_ANY, DATA_MEDIUM, 2000, w);
    post_window(1, 0, 'h1000, PLACE_ANY, DATA_MEDIUM, 2000, w);
    post_window(0, 0, -'h0200, PLACE_ANY, DATA_MEDIUM, 2000, w);
    post_window(1, 1, 'h2000, PLACE_ANY, DATA_MEDIUM, 2000, w);
    post_window(0, 0, 'h0F00, PLACE_ANY, DATA_MEDIUM, 2000, w);
    post_window(0, 1, 'h0100, PLACE_ANY, DATA_MEDIUM, 2000, w);
    wait_accepted(2000);
    wait_cycles(50);
    fetch_hold = 0;
    wait_idle(30000);

    // short windows queue behind a long load that holds the fetch port
    latency_min = 40;
    latency_max = 64;
    ready_percent = 50;
    post_window(0, 0, 300, PLACE_ANY, DATA_MEDIUM, 3000, first);
    wait_state(first, WINDOW_LOADED, 4000);
    post_window(5, 0, 60000, PLACE_ANY, DATA_MEDIUM, 3000, big);
    wait_state(big, WINDOW_LOADING, 4000);
    post_window(0, 0, 5000, PLACE_ANY, DATA_MEDIUM, 3000, w);
    wait_state(first, WINDOW_DONE, 4000);
    wait_cycles(30);
    if (big.state != WINDOW_LOADING)
      fail($sformatf("%s no longer loading when the first slot came free", big.name()));
    post_window(0, 0, 400, PLACE_ANY, DATA_MEDIUM, 3000, w);
    ready_percent = 60;
    for (int i = 0; i < 24; i++) begin
      post_window(0, 0, random.range(400, 3000), PLACE_ANY, DATA_MEDIUM, 3000, w);
      if (i % 8 == 7)
        post_invalid(7);
      wait_cycles(random.range(40, 260));
    end
    wait_idle(60000);
    if (big.drops != 0)
      fail($sformatf("%s dropped with no control window queued", big.name()));

    // loaded windows pushed back to entry 17 or 18 by more urgent ones, then started from each slot
    latency_min = 1;
    latency_max = 64;
    ready_percent = 100;
    for (int round = 0; round < 4; round++) begin
      int slot;
      int ahead;
      slot = round % 2;
      ahead = 17 + round / 2;
      post_window(4, 0, 8000, PLACE_ANY, DATA_MEDIUM, 3000, busy);
      if (slot == 0) begin
        // slot 0 comes free while slot 1 computes
        post_window(4, 0, 9000, PLACE_ANY, DATA_MEDIUM, 3000, busy);
        wait_state(busy, WINDOW_COMPUTING, 8000);
      end
      else
        wait_state(busy, WINDOW_COMPUTING, 4000);
      post_window(0, 0, 90000, PLACE_ANY, DATA_MEDIUM, 3000, deep);
      wait_state(deep, WINDOW_LOADED, 4000);
      for (int i = 0; i < ahead; i++)
        post_window(0, 0, random.range(20000, 80000), PLACE_ANY, DATA_MEDIUM, 3000, w);
      wait_accepted(2000);
      wait_cycles(4);
      if (deep.slot != slot || deep.state != WINDOW_LOADED || busy.state != WINDOW_COMPUTING ||
          model_queue.find(deep) != ahead)
        fail($sformatf("%s %s in slot %0d at entry %0d before its compute start, expected slot %0d entry %0d",
                       deep.name(), deep.state.name(), deep.slot, model_queue.find(deep), slot, ahead));
      wait_idle(30000);
      if (deep.state != WINDOW_DONE)
        fail($sformatf("%s started from entry %0d never delivered", deep.name(), ahead));
      check_counters();
    end
  endtask

  // register ring
  task automatic test_ring();
    logic [31:0] value;
    bit ready;
    bit taken;
    ring_packet packets[$];
    window data_window;
    window loaded_window;
    window control_window;
    window w;
    logic [31:0] scratch;
    control_region = 1;

    // reset values and the register map
    check_register(REG_ID, ID_VALUE, "ID");
    check_register(REG_CONTROL, CONTROL_RESET, "CONTROL");
    check_register(REG_SCRATCH, 0, "SCRATCH");
    check_register(REG_DONE_COUNT, 0, "DONE_COUNT");
    check_register(REG_LATE_COUNT, 0, "LATE_COUNT");
    check_register(REG_INVALID_COUNT, 0, "INVALID_COUNT");
    check_register(REG_QUEUE_PEAK, 0, "QUEUE_PEAK with nothing queued since the reset");
    check_register(REG_FIRST_UNUSED, 0, "register 0x08");
    check_register('h80, 0, "register 0x80");
    check_register('hFF, 0, "register 0xFF");

    // a taken write, then reads right behind it
    packets.delete();
    packets.push_back(ring_queue(OP_WRITE, 0, REG_SCRATCH, 32'hA5A5_5A5A));
    packets.push_back(ring_queue(OP_READ, 0, REG_SCRATCH, 0));
    packets.push_back(ring_queue(OP_READ, 0, REG_ID, 0));
    foreach (packets[i])
      ring_wait(packets[i]);
    if (packets[0].response[0] !== 1'b1)
      fail("write to an idle crossing not taken");
    if (packets[1].response[43:40] != 4'(HOP_NOT_READY))
      fail($sformatf("read right after a taken write answered 0x%012h, expected not ready", packets[1].response));
    if (packets[2].response[43:40] != 4'(HOP_NOT_READY))
      fail($sformatf("second read after a taken write answered 0x%012h, expected not ready", packets[2].response));
    for (int attempt = 0; attempt < 40; attempt++) begin
      ring_read(REG_SCRATCH, value, ready);
      if (ready) begin
        if (value != 32'hA5A5_5A5A)
          fail($sformatf("SCRATCH reads 0x%08h after the write", value));
        break;
      end
    end
    if (!ready)
      fail("SCRATCH copy never became valid after a write");

    // a second write while the first crosses is refused
    packets.delete();
    packets.push_back(ring_queue(OP_WRITE, 0, REG_SCRATCH, 32'h1111_1111));
    packets.push_back(ring_queue(OP_WRITE, 0, REG_SCRATCH, 32'h2222_2222));
    packets.push_back(ring_queue(OP_WRITE, 0, REG_CONTROL, 32'h0));
    foreach (packets[i])
      ring_wait(packets[i]);
    if (packets[0].response[0] !== 1'b1 || packets[1].response[0] !== 1'b0 || packets[2].response[0] !== 1'b0)
      fail($sformatf("back-to-back writes answered %0b %0b %0b, expected taken, busy, busy", packets[0].response[0],
                     packets[1].response[0], packets[2].response[0]));
    check_register(REG_SCRATCH, 32'h1111_1111, "SCRATCH after a refused write");
    check_register(REG_CONTROL, CONTROL_RESET, "CONTROL after a refused write");

    // writes to read-only and unused addresses are taken and change nothing (0x07 is QUEUE_PEAK, test queue_peak)
    for (int i = 0; i < 10; i++) begin
      int address;
      address = (i < 4) ? (i == 0 ? REG_ID : REG_STATUS + i - 1) : random.range(REG_FIRST_UNUSED, 255);
      ring_write(address, random.word32(), taken);
      if (!taken)
        fail($sformatf("write to register 0x%02h not taken", address));
      repeat (12) @(negedge ring_clk);
    end
    check_register(REG_ID, ID_VALUE, "ID after a write");
    check_register(REG_DONE_COUNT, 0, "DONE_COUNT after a write");
    check_register('h40, 0, "register 0x40 after a write");
    check_register(REG_SCRATCH, 32'h1111_1111, "SCRATCH after other writes");

    // packets for other nodes pass with the hop count lowered, responses pass unchanged
    packets.delete();
    for (int hop = 1; hop < 16; hop++) begin
      packets.push_back(ring_queue(OP_READ, hop, random.below(256), random.word32()));
      packets.push_back(ring_queue(OP_WRITE, hop, REG_SCRATCH, random.word32()));
      packets.push_back(ring_queue(OP_READ_RESPONSE, random.below(16), random.below(256), random.word32()));
      packets.push_back(ring_queue(OP_WRITE_RESPONSE, random.below(16), random.below(256), random.word32()));
    end
    foreach (packets[i])
      ring_wait(packets[i]);
    check_register(REG_SCRATCH, 32'h1111_1111, "SCRATCH after forwarded writes");

    // intake off holds descriptors at the port
    ring_write_settled(REG_CONTROL, 32'h2);
    wait_cycles(50);
    for (int i = 0; i < 3; i++)
      post_window(random.below(3), 0, 5000, PLACE_ANY, DATA_MEDIUM, 2000, w);
    wait_cycles(600);
    if (pending_desc.size() + int'(desc_valid) != 3)
      fail("descriptors accepted with CONTROL.intake at 0");
    ring_write_settled(REG_CONTROL, 32'h3);
    wait_idle(20000);

    // with promote off the control window waits, and nothing is dropped or suspended
    ring_write_settled(REG_CONTROL, 32'h1);
    wait_cycles(500);
    latency_min = 1;
    latency_max = 64;
    post_window(4, 0, 20000, PLACE_ANY, DATA_MEDIUM, 2000, data_window);
    wait_state(data_window, WINDOW_COMPUTING, 4000);
    post_window(2, 0, 21000, PLACE_ANY, DATA_MEDIUM, 2000, loaded_window);
    wait_state(loaded_window, WINDOW_LOADED, 4000);
    post_window(0, 1, 22000, PLACE_ANY, DATA_MEDIUM, 2000, control_window);
    wait_idle(20000);
    if (data_window.suspended_once || loaded_window.drops != 0 || control_window.first_beat_cycle < loaded_window.last_beat_cycle)
      fail("control window promoted with CONTROL.promote at 0");
    ring_write_settled(REG_CONTROL, 32'h3);

    // occupancy while the fetch port stalls
    fetch_hold = 1;
    for (int i = 0; i < 5; i++)
      post_window(0, 0, 3000 + i, PLACE_ANY, DATA_MEDIUM, 2000, w);
    wait_accepted(1000);
    wait_cycles(100);
    ring_read_valid(REG_STATUS, value);
    if (value[4:0] != 5)
      fail($sformatf("STATUS occupancy %0d with 5 windows queued", value[4:0]));
    fetch_hold = 0;
    post_invalid(6);
    wait_idle(20000);
    check_counters();

    // random packets back to back
    packets.delete();
    for (int i = 0; i < 60; i++) begin
      int opcode;
      opcode = random.below(4);
      packets.push_back(ring_queue(opcode, random.chance(60) ? 0 : random.below(16),
                                   opcode == OP_WRITE ? REG_SCRATCH : random.below(8), random.word32()));
    end
    foreach (packets[i]) begin
      ring_wait(packets[i]);
      if (packets[i].data[45:40] == {2'(OP_READ), 4'h0} && packets[i].response[43:40] == 4'h0 &&
          packets[i].data[39:32] == REG_ID && packets[i].response[31:0] != ID_VALUE)
        fail($sformatf("ID reads 0x%08h", packets[i].response[31:0]));
    end
    scratch = 0;
    value = 32'h1111_1111;
    ring_read_valid(REG_SCRATCH, scratch);
    foreach (packets[i])
      if (packets[i].data[45:40] == {2'(OP_WRITE), 4'h0} && packets[i].response[0])
        value = packets[i].data[31:0];
    if (scratch != value)
      fail($sformatf("SCRATCH 0x%08h, last taken write 0x%08h", scratch, value));
  endtask

  // background traffic for the reset runs
  task automatic background_traffic();
    window w;
    traffic_running = 1;
    while (traffic_on) begin
      if (waiting_windows() < 3 && pending_desc.size() < 2)
        post_window(random.below(6), random.chance(15), random.range(1000, 20000), PLACE_ANY, DATA_MEDIUM,
                    random.range(100, 20000), w);
      wait_cycles(random.range(5, 200));
      if (random.chance(5)) begin
        fetch_hold = 1;
        wait_cycles(random.range(5, 60));
        fetch_hold = 0;
      end
    end
    traffic_running = 0;
  endtask

  // packets sampled at the third and fourth edges after a ring reset, of which only the second is handled
  task automatic ring_first_access_after_reset();
    ring_packet early;
    ring_packet packet;
    while (ring_rst_n == 0 || ring_sync_first == 0)
      @(negedge ring_clk);
    #(1);
    early = ring_queue(OP_READ, 0, REG_ID, 0);
    packet = ring_queue(OP_READ, 0, REG_CONTROL, 0);
    ring_wait(early);
    ring_wait(packet);
    if (!early.ignored)
      fail("ring read sampled at the third edge after a ring reset was handled");
    if (packet.ignored)
      fail("ring read in the first cycle after a ring reset not answered");
    else if (packet.response[43:40] != 4'(HOP_NOT_READY))
      fail($sformatf("ring read right after a ring reset answered 0x%012h, expected not ready", packet.response));
  endtask

  window first_after_reset;

  // a descriptor put at the port once the core is in reset
  task automatic descriptor_at_reset_end();
    wait_cycles(10);
    if (desc_valid && !desc_taken) begin
      first_after_reset = presented;
      return;
    end
    post_window(random.below(3), random.chance(30), 6000, PLACE_ANY, DATA_MEDIUM, 4000, first_after_reset);
    pending_desc.delete(pending_desc.size() - 1);
    pending_desc.push_front(first_after_reset);
  endtask

  // the descriptor held at the port through the reset goes at the fifth edge that samples the pin high
  task automatic check_descriptor_after_reset();
    wait_state(first_after_reset, WINDOW_QUEUED, 200);
    if (first_after_reset.accepted_cycle != core_first_high_edge + 4)
      fail($sformatf("descriptor held through a core reset taken at edge %0d after release, expected edge 5",
                     first_after_reset.accepted_cycle - core_first_high_edge + 1));
  endtask

  // core reset in mid-traffic with a full queue, then from random states
  task automatic test_core_reset();
    window w;
    logic [31:0] value;
    bit ready;
    int gap;
    control_region = 1;
    latency_min = 1;
    latency_max = 64;
    ready_percent = 80;
    ring_write_settled(REG_SCRATCH, 32'h5A5A_0F0F);
    ring_write_settled(REG_CONTROL, 32'h3);

    // full queue
    post_window(5, 0, 30000, PLACE_ANY, DATA_MEDIUM, 3000, w);
    wait_state(w, WINDOW_COMPUTING, 5000);
    for (int i = 0; i < 30; i++)
      post_window(random.below(6), random.chance(20), random.range(1000, 40000), PLACE_ANY, DATA_MEDIUM, 3000, w);
    while (desc_ready)
      @(negedge clk);
    wait_cycles(random.range(100, 1500));
    $display("core reset with %0d windows queued and %0d waiting at the port", model_queue.size(), pending_desc.size());
    fork
      core_reset(CORE_RESET_CYCLES);
      begin
        // the ring copy is not ready while the core is in reset
        repeat (5) @(negedge ring_clk);
        #(1);
        ring_read(REG_SCRATCH, value, ready);
        if (ready)
          fail($sformatf("SCRATCH read 0x%08h as ready during a core reset", value));
      end
    join
    wait_idle(150000);
    check_register(REG_SCRATCH, 0, "SCRATCH after a core reset");
    check_register(REG_CONTROL, CONTROL_RESET, "CONTROL after a core reset");
    check_counters();

    // random states, a descriptor waiting at the port as the reset ends
    traffic_on = 1;
    fork
      background_traffic();
    join_none
    for (int i = 0; i < 4; i++) begin
      wait_cycles(random.range(200, 6000));
      fork
        core_reset(CORE_RESET_CYCLES);
        descriptor_at_reset_end();
      join
      check_descriptor_after_reset();
    end
    traffic_on = 0;
    wait (!traffic_running);
    wait_idle(60000);

    // core reset in each cycle of a ring write
    for (int offset = 0; offset < 90; offset += 2) begin
      ring_packet packet;
      ring_write_settled(REG_SCRATCH, 32'hC3C3_3C3C);
      @(negedge ring_clk);
      #(1);
      packet = ring_queue(OP_WRITE, 0, REG_SCRATCH, 32'h3C3C_C3C3);
      @(negedge ring_clk);
      fork
        begin
          wait_cycles(offset);
          core_reset(CORE_RESET_CYCLES);
        end
        ring_wait(packet);
      join
      ring_read_valid(REG_SCRATCH, value);
      if (value != 0 && value != 32'h3C3C_C3C3)
        fail($sformatf("SCRATCH 0x%08h after a core reset %0d cycles into a write", value, offset));
      if (value == 32'h3C3C_C3C3 && !packet.response[0])
        fail("a refused write was applied");
    end
    check_register(REG_CONTROL, CONTROL_RESET, "CONTROL after core resets");
  endtask

  // ring reset alone, in traffic and in each cycle of a write
  task automatic test_ring_reset();
    logic [31:0] value;
    control_region = 1;
    latency_min = 1;
    latency_max = 64;
    ready_percent = 85;
    ring_write_settled(REG_SCRATCH, 32'h0BAD_F00D);
    ring_write_settled(REG_CONTROL, 32'h3);

    // the core carries on in traffic and keeps its configuration
    traffic_on = 1;
    fork
      background_traffic();
    join_none
    for (int i = 0; i < 3; i++) begin
      wait_cycles(random.range(300, 3000));
      // reads sampled from the first edge in reset on, of which only the first is answered
      @(negedge ring_clk);
      #(1);
      repeat (i + 3)
        void'(ring_queue(OP_READ, 0, REG_ID, 0));
      ring_reset(RING_RESET_CYCLES);
      ring_first_access_after_reset();
      check_register(REG_SCRATCH, 32'h0BAD_F00D, "SCRATCH after a ring reset");
      check_register(REG_CONTROL, CONTROL_RESET, "CONTROL after a ring reset");
    end
    traffic_on = 0;
    wait (!traffic_running);
    wait_idle(60000);
    check_counters();

    // a ring reset in each cycle of a write lands it whole or not at all
    for (int offset = 0; offset < 14; offset++) begin
      ring_packet packet;
      ring_write_settled(REG_SCRATCH, 32'h0F0F_F0F0);
      @(negedge ring_clk);
      #(1);
      packet = ring_queue(OP_WRITE, 0, REG_SCRATCH, 32'hF0F0_0F0F);
      repeat (offset) @(negedge ring_clk);
      ring_reset(RING_RESET_CYCLES);
      ring_first_access_after_reset();
      repeat (offset % 3) @(negedge ring_clk);
      ring_read_valid(REG_SCRATCH, value);
      if (value != 32'h0F0F_F0F0 && value != 32'hF0F0_0F0F)
        fail($sformatf("SCRATCH 0x%08h after a ring reset %0d cycles into a write", value, offset));
      if (packet.done && !packet.ignored && packet.response[0] == 0 && value == 32'hF0F0_0F0F)
        fail("a refused write was applied");
    end
  endtask

  // both resets together
  task automatic test_both_reset();
    logic [31:0] value;
    int skew;
    control_region = 1;
    latency_min = 1;
    latency_max = 64;
    ready_percent = 85;
    traffic_on = 1;
    fork
      background_traffic();
    join_none
    for (int i = 0; i < 5; i++) begin
      ring_write_settled(REG_SCRATCH, random.word32() | 1);
      wait_cycles(random.range(200, 4000));
      skew = random.range(0, 60);
      fork
        descriptor_at_reset_end();
        core_reset(CORE_RESET_CYCLES);
        begin
          wait_cycles(skew);
          ring_reset(RING_RESET_CYCLES);
          ring_first_access_after_reset();
        end
      join
      check_descriptor_after_reset();
      check_register(REG_SCRATCH, 0, "SCRATCH after both resets");
      check_register(REG_CONTROL, CONTROL_RESET, "CONTROL after both resets");
    end
    traffic_on = 0;
    wait (!traffic_running);
    wait_idle(60000);
    check_counters();

    // both resets in each cycle of a write
    for (int offset = 0; offset < 12; offset++) begin
      ring_packet packet;
      ring_write_settled(REG_SCRATCH, 32'h6969_9696);
      @(negedge ring_clk);
      #(1);
      packet = ring_queue(OP_WRITE, 0, REG_SCRATCH, 32'h9696_6969);
      repeat (offset) @(negedge ring_clk);
      fork
        core_reset(CORE_RESET_CYCLES);
        ring_reset(RING_RESET_CYCLES);
      join
      ring_read_valid(REG_SCRATCH, value);
      if (value != 0 && value != 32'h9696_6969)
        fail($sformatf("SCRATCH 0x%08h after both resets %0d ring cycles into a write", value, offset));
    end
  endtask

  // resets straight from the pins with test_mode at 1
  task automatic test_test_mode();
    window w;
    window streaming;
    window loading;
    window held;
    ring_packet outgoing;
    ring_packet forwarded;
    ring_packet first;
    logic [31:0] value;
    bit ready;
    bit taken;
    longint reset_cycle;
    control_region = 1;
    latency_min = 1;
    latency_max = 64;
    ready_percent = 90;

    // both pins and all synchronizer flops are high, so neither domain reset moves
    test_mode = 1;
    wait_cycles(20);

    // transforms and ring access
    ring_write_settled(REG_SCRATCH, 32'h7E57_0001);
    post_window(0, 0, 4000, PLACE_ANY, DATA_FULL_RANDOM, 0, w);
    post_window(1, 0, 4500, PLACE_UNALIGNED, DATA_MEDIUM, 5000, w);
    wait_idle(6000);

    // a result streams while a slow load holds a request at the fetch port
    post_window(3, 0, 9000, PLACE_ANY, DATA_MEDIUM, 3000, streaming);
    wait_state(streaming, WINDOW_COMPUTING, 4000);
    ready_percent = 20;
    post_window(5, 0, 9500, PLACE_ANY, DATA_MEDIUM, 3000, loading);
    wait_state(streaming, WINDOW_DELIVERING, 4000);
    wait_cycles(20);
    fetch_hold = 1;
    for (int waited = 0; waited < 100 && fetch_req_valid !== 1'b1; waited++)
      @(negedge clk);

    // core reset takes effect at the first edge that samples the pin low
    set_core_pin(0);
    reset_cycle = cycle;
    @(negedge clk);
    if (res_valid !== 1'b1 || fetch_req_valid !== 1'b1 || loading.state != WINDOW_LOADING)
      fail("result stream or waiting fetch request missing at the edge before the core reset");
    @(negedge clk);
    if (res_valid !== 1'b0)
      fail("res_valid high after the first edge of a core reset in test mode");
    if (fetch_req_valid !== 1'b0)
      fail("fetch_req_valid high after the first edge of a core reset in test mode");
    if (desc_ready !== 1'b0)
      fail("desc_ready high after the first edge of a core reset in test mode");

    // the ring forwards, reads stale and takes a write while the core is in reset
    fork
      begin
        repeat (5) @(negedge ring_clk);
        #(1);
        forwarded = ring_queue(OP_READ, 3, REG_ID, 32'h0000_7E57);
        ring_read(REG_SCRATCH, value, ready);
        ring_wait(forwarded);
        if (ready)
          fail($sformatf("SCRATCH read 0x%08h as ready during a core reset in test mode", value));
        ring_write(REG_SCRATCH, 32'h7E57_0002, taken);
        if (!taken)
          fail("write during a core reset in test mode not taken");
      end
      begin
        wait_cycles(180);
        if (desc_valid && !desc_taken)
          held = presented;
        else begin
          post_window(0, 0, 6000, PLACE_ANY, DATA_MEDIUM, 4000, held);
          pending_desc.delete(pending_desc.size() - 1);
          pending_desc.push_front(held);
        end
      end
    join

    // the pin stays low past the ring accesses, well over the minimum low time
    wait_until_cycle(reset_cycle + 210);
    fetch_hold = 0;
    ready_percent = 90;

    // released at the first edge that samples the pin high, so the waiting descriptor goes at the second
    set_core_pin(1);
    wait_state(held, WINDOW_QUEUED, 200);
    if (held.accepted_cycle != core_first_high_edge + 1)
      fail($sformatf("descriptor held through a core reset in test mode taken at edge %0d after release, expected edge 2",
                     held.accepted_cycle - core_first_high_edge + 1));
    wait_idle(20000);
    check_register(REG_CONTROL, CONTROL_RESET, "CONTROL after a core reset in test mode");
    check_register(REG_SCRATCH, 32'h7E57_0002, "SCRATCH written during a core reset in test mode");

    // ring reset alone while a transform computes
    post_window(4, 0, 9000, PLACE_ANY, DATA_FULL_RANDOM, 0, w);
    wait_state(w, WINDOW_COMPUTING, 4000);
    @(negedge ring_clk);
    #(1);
    outgoing = ring_queue(OP_READ, 0, REG_ID, 0);
    @(negedge ring_clk);
    set_ring_pin(0);
    if (outgoing.sent != ring_cycle)
      fail("ring packet not sampled at the edge before the ring pin fell");
    repeat (2) @(negedge ring_clk);
    if (ring_out_valid !== 1'b0)
      fail("packet sampled at the edge before a ring reset in test mode left the node");
    repeat (RING_RESET_CYCLES) @(negedge ring_clk);

    // a packet sampled at the first edge that samples the pin high is handled
    set_ring_pin(1);
    first = ring_queue(OP_READ, 0, REG_CONTROL, 0);
    ring_wait(first);
    if (first.ignored)
      fail("ring read at the first edge after a ring reset in test mode not answered");
    else if (first.response[43:40] != 4'(HOP_NOT_READY))
      fail($sformatf("ring read right after a ring reset in test mode answered 0x%012h, expected not ready",
                     first.response));
    if (w.state != WINDOW_COMPUTING && w.state != WINDOW_DELIVERING)
      fail($sformatf("%s %s after a ring reset, expected still computing", w.name(), w.state.name()));
    check_register(REG_SCRATCH, 32'h7E57_0002, "SCRATCH after a ring reset in test mode");
    wait_idle(20000);

    // normal operation after both resets
    post_window(2, 0, 5000, PLACE_WRAP, DATA_FULL_RANDOM, 0, w);
    post_window(0, 1, 5200, PLACE_ANY, DATA_SMALL, 300, w);
    ring_write_settled(REG_SCRATCH, 32'h7E57_0003);
    wait_idle(8000);
  endtask

  // QUEUE_PEAK, release 1.1
  bit trickle_on = 0;
  bit trickle_running = 0;

  // 128-point data windows one after another, so that entries arrive while others leave
  task automatic peak_trickle();
    window w;
    trickle_running = 1;
    while (trickle_on) begin
      if (pending_desc.size() == 0)
        post_window(0, 0, random.range(3000, 9000), PLACE_ANY, DATA_MEDIUM, 3000, w);
      wait_cycles(random.range(60, 200));
    end
    trickle_running = 0;
  endtask

  // waits until the queue has not changed for a while, with no descriptor about to be taken
  task automatic wait_queue_steady(int quiet);
    int last;
    int still;
    int waited;
    last = model_queue.size();
    still = 0;
    waited = 0;
    while (still < quiet) begin
      @(negedge clk);
      waited++;
      if (model_queue.size() != last || (desc_valid && desc_ready)) begin
        last = model_queue.size();
        still = 0;
      end
      else
        still++;
      if (waited == 20000) begin
        fail("queue never settled");
        return;
      end
    end
  endtask

  // waits until the bench's queue holds at most the given number of entries
  task automatic wait_queue_below(int entries, int limit);
    int waited;
    waited = 0;
    while (model_queue.size() > entries) begin
      @(negedge clk);
      waited++;
      if (waited == limit) begin
        fail($sformatf("queue still holds %0d entries after %0d cycles, expected at most %0d", model_queue.size(),
                       limit, entries));
        foreach (live_by_key[key])
          $display("  live: %s state %s", live_by_key[key].name(), live_by_key[key].state.name());
        $display("  fetch_hold %0b fetch_req_valid %0b desc_valid %0b desc_ready %0b", fetch_hold, fetch_req_valid,
                 desc_valid, desc_ready);
        return;
      end
    end
  endtask

  // QUEUE_PEAK where the bench knows it exactly, with the model's bounds equal to it
  task automatic check_peak(int expected, string what);
    logic [31:0] seen;
    ring_read_valid(REG_QUEUE_PEAK, seen);
    if (seen !== 32'(expected))
      fail($sformatf("QUEUE_PEAK %s reads %0d (0x%08h), expected %0d", what, seen, seen, expected));
    if (last_peak_lo != expected || last_peak_hi != expected)
      fail($sformatf("bench: QUEUE_PEAK %s expected %0d, the model allows %0d to %0d", what, expected, last_peak_lo,
                     last_peak_hi));
  endtask

  // a write to QUEUE_PEAK with reads right behind it: not ready while the copy is stale, then the restarted peak
  task automatic peak_write_then_read(input logic [31:0] data, output int value, output int stale);
    ring_packet write;
    ring_packet reads[$];
    logic [31:0] seen;
    bit ready;
    @(negedge ring_clk);
    #(1);
    write = ring_queue(OP_WRITE, 0, REG_QUEUE_PEAK, data);
    for (int i = 0; i < 2; i++)
      reads.push_back(ring_queue(OP_READ, 0, REG_QUEUE_PEAK, random.word32()));
    ring_wait(write);
    foreach (reads[i])
      ring_wait(reads[i]);
    if (write.ignored || write.response[0] !== 1'b1)
      fail("write to QUEUE_PEAK at an idle crossing not taken");
    foreach (reads[i])
      if (reads[i].response[43:40] != 4'(HOP_NOT_READY))
        fail($sformatf("read %0d right after a taken write to QUEUE_PEAK answered 0x%012h, expected not ready", i + 1,
                       reads[i].response));
    stale = reads.size();
    ready = 0;
    seen = 0;
    for (int attempt = 0; attempt < 60 && !ready; attempt++) begin
      ring_read(REG_QUEUE_PEAK, seen, ready);
      if (!ready)
        stale++;
    end
    if (!ready)
      fail("QUEUE_PEAK read never became valid after a write");
    value = int'(seen);
  endtask

  // a write restarts the peak at a steady occupancy, which the first fresh copy holds
  task automatic peak_restart_steady(input logic [31:0] data, input int previous, string what);
    int value;
    int stale;
    int occupancy;
    occupancy = model_queue.size();
    peak_write_then_read(data, value, stale);
    if (value != occupancy)
      fail($sformatf("QUEUE_PEAK first reads %0d after a write of 0x%08h %s, expected the occupancy %0d (peak before %0d)",
                     value, data, what, occupancy, previous));
    if (last_peak_lo != occupancy || last_peak_hi != occupancy)
      fail($sformatf("bench: QUEUE_PEAK after a write %s expected %0d, the model allows %0d to %0d", what, occupancy,
                     last_peak_lo, last_peak_hi));
    $display("QUEUE_PEAK %0d -> %0d by a write of 0x%08h %s, %0d reads not ready first", previous, value, data, what,
             stale);
  endtask

  task automatic test_queue_peak();
    window w;
    logic [31:0] status;
    int addresses[10];
    int last;
    int waited;
    int steady;
    int peak;
    int high;
    int value;
    int stale;
    control_region = 1;
    latency_min = 1;
    latency_max = 24;
    ready_percent = 100;
    desc_gap_percent = 0;

    // register map of release 1.1
    check_register(REG_ID, ID_VALUE, "ID");
    check_peak(0, "after the core reset with nothing queued");
    addresses = '{8'h08, 8'h09, 8'h0F, 8'h17, 8'h27, 8'h47, 8'h87, 8'hC7, 8'hF7, 8'hFF};
    foreach (addresses[i])
      check_register(addresses[i], 0, $sformatf("unused register 0x%02h", addresses[i]));

    // filled one descriptor at a time while the fetch port stalls, so no entry leaves: the peak is the number accepted
    fetch_hold = 1;
    for (int i = 1; i <= QUEUE_DEPTH + 2; i++) begin
      if (i == 3 || i == QUEUE_DEPTH)
        post_invalid(6 + i % 2);
      post_window(0, 0, 20000 + 64 * i, PLACE_ANY, DATA_MEDIUM, 3000, w);
      if (i <= QUEUE_DEPTH)
        wait_accepted(400);
      wait_cycles(PEAK_SETTLE);
      if (model_queue.size() != (i < QUEUE_DEPTH ? i : QUEUE_DEPTH))
        fail($sformatf("bench: %0d entries after %0d descriptors", model_queue.size(), i));
      if (i > QUEUE_DEPTH && desc_ready !== 1'b0)
        fail($sformatf("desc_ready high with %0d entries queued", model_queue.size()));
      check_peak(model_queue.size(), $sformatf("with %0d entries queued and none removed", model_queue.size()));
      ring_read_valid(REG_STATUS, status);
      if (int'(status[4:0]) != model_queue.size())
        fail($sformatf("STATUS occupancy %0d, expected %0d", status[4:0], model_queue.size()));
    end

    // drained: the peak holds at the full queue while entries leave, read at each change of occupancy
    fetch_hold = 0;
    last = model_queue.size();
    while (model_queue.size() > 5) begin
      waited = 0;
      while (model_queue.size() == last && waited < 4000) begin
        @(negedge clk);
        waited++;
      end
      if (waited == 4000)
        fail($sformatf("queue stuck at %0d entries while draining", last));
      last = model_queue.size();
      check_peak(QUEUE_DEPTH, $sformatf("after the queue fell to %0d entries", last));
    end

    // a write at a steady occupancy restarts the peak from it, then arrivals raise it one by one
    fetch_hold = 1;
    wait_queue_steady(700);
    steady = model_queue.size();
    check_peak(QUEUE_DEPTH, $sformatf("held at %0d entries", steady));
    peak_restart_steady(32'hFFFF_FFFF, QUEUE_DEPTH, "with the queue steady");
    check_peak(steady, "after the restart");
    for (int i = 1; i <= 3; i++) begin
      post_window(0, 0, 9000 + 64 * i, PLACE_ANY, DATA_MEDIUM, 3000, w);
      wait_accepted(400);
      wait_cycles(PEAK_SETTLE);
      check_peak(steady + i, $sformatf("after %0d arrivals since the restart", i));
    end
    peak = steady + 3;

    // some leave, so the occupancy lies below the peak
    fetch_hold = 0;
    wait_queue_below(peak - 2, 8000);
    fetch_hold = 1;
    wait_queue_steady(700);
    steady = model_queue.size();
    check_peak(peak, $sformatf("held at %0d entries after the arrivals", steady));

    // writes to other addresses, and a write to 0x07 refused while another crosses, leave the peak
    addresses = '{8'h87, 8'h47, 8'h27, 8'h17, 8'h0F, 8'h06, 8'h05, 8'h03, 8'h00, 8'h08};
    foreach (addresses[i])
      ring_write_settled(addresses[i], 32'hFFFF_FFFF);
    check_peak(peak, "after writes to other addresses");
    begin
      ring_packet first;
      ring_packet second;
      @(negedge ring_clk);
      #(1);
      first = ring_queue(OP_WRITE, 0, REG_SCRATCH, 32'h0000_0707);
      second = ring_queue(OP_WRITE, 0, REG_QUEUE_PEAK, 32'h0);
      ring_wait(first);
      ring_wait(second);
      if (first.response[0] !== 1'b1 || second.response[0] !== 1'b0)
        fail($sformatf("writes to SCRATCH and QUEUE_PEAK back to back answered %0b %0b, expected taken, busy",
                       first.response[0], second.response[0]));
    end
    check_peak(peak, "after a refused write to it");
    check_register(REG_SCRATCH, 32'h0000_0707, "SCRATCH");
    peak_restart_steady(32'h0000_0000, peak, "below the peak");
    peak_restart_steady(32'h0000_0018, steady, "at the same occupancy");

    // writes while entries arrive and leave: the first fresh copy holds the peak from the write on, far below the
    // burst before it
    fetch_hold = 0;
    wait_queue_below(0, 8000);
    for (int round = 0; round < 4; round++) begin
      fetch_hold = 1;
      for (int i = 0; i < 10; i++)
        post_window(0, 0, random.range(3000, 9000), PLACE_ANY, DATA_MEDIUM, 3000, w);
      wait_accepted(1000);
      high = model_queue.size();
      fetch_hold = 0;
      wait_queue_below(1 + round % 3, 8000);
      trickle_on = 1;
      fork
        peak_trickle();
      join_none
      wait_cycles(random.range(0, 300));
      peak_write_then_read(random.word32(), value, stale);
      trickle_on = 0;
      $display("QUEUE_PEAK after a write in traffic: %0d (model %0d to %0d), burst peak %0d, %0d reads not ready first",
               value, last_peak_lo, last_peak_hi, high, stale);
      if (last_peak_hi >= high)
        fail($sformatf("bench: QUEUE_PEAK in traffic allows %0d, not below the burst's %0d", last_peak_hi, high));
      wait (!trickle_running);
      wait_cycles(PEAK_SETTLE);
      ring_read_valid(REG_QUEUE_PEAK, status);
    end
    wait_idle(20000);

    // a core reset with a peak held returns it to 0, and it counts again from the end of the reset
    peak_restart_steady(32'h1234_5678, int'(status[4:0]), "with the queue empty");
    fetch_hold = 1;
    for (int i = 0; i < 10; i++)
      post_window(0, 0, 9000 + 64 * i, PLACE_ANY, DATA_MEDIUM, 3000, w);
    wait_accepted(2000);
    wait_cycles(PEAK_SETTLE);
    check_peak(10, "before a core reset");
    fork
      core_reset(CORE_RESET_CYCLES);
      begin
        bit ready;
        logic [31:0] seen;
        repeat (5) @(negedge ring_clk);
        #(1);
        ring_read(REG_QUEUE_PEAK, seen, ready);
        if (ready)
          fail($sformatf("QUEUE_PEAK read %0d as ready during a core reset", seen));
      end
    join
    check_peak(0, "after a core reset");
    for (int i = 1; i <= 3; i++) begin
      post_window(0, 0, 9000 + 64 * i, PLACE_ANY, DATA_MEDIUM, 3000, w);
      wait_accepted(400);
      wait_cycles(PEAK_SETTLE);
      check_peak(i, $sformatf("with %0d entries queued after a core reset", i));
    end

    // a ring reset with a peak held keeps it, and reads return it once the copy is fresh
    fetch_hold = 0;
    wait_queue_below(1, 4000);
    fetch_hold = 1;
    wait_queue_steady(700);
    if (model_queue.size() >= 3)
      fail($sformatf("bench: %0d entries, expected fewer than the peak", model_queue.size()));
    ring_reset(RING_RESET_CYCLES);
    ring_first_access_after_reset();
    check_peak(3, $sformatf("after a ring reset with %0d entries queued", model_queue.size()));
    fetch_hold = 0;
    wait_idle(20000);
    check_peak(3, "after the queue drained");
    peak_restart_steady(32'h0000_0007, 3, "with the queue empty at the end");
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "sizes": test_sizes();
      "suspend": test_suspend();
      "promote": test_promote();
      "queue": test_queue();
      "ring": test_ring();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "both_reset": test_both_reset();
      "test_mode": test_test_mode();
      "queue_peak": test_queue_peak();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask
