`timescale 1ns/1ps

module tuloma_fft_tb;
  import tuloma_model_pkg::*;

  localparam int CORE_RESET_CYCLES = 80;
  localparam int RING_RESET_CYCLES = 4;
  localparam int ORDER_SLACK = 24;
  localparam int RACE_SLACK = 12;
  localparam int CONTROL_REGION = 3584;
  localparam int COMPUTE4096_LIMIT = 6400;

  // sample data kinds
  localparam int DATA_KEEP = 0;
  localparam int DATA_FULL_RANDOM = 1;
  localparam int DATA_SMALL = 2;
  localparam int DATA_EXTREME = 3;
  localparam int DATA_THRESHOLD = 4;
  localparam int DATA_MINIMUM = 5;
  localparam int DATA_ROTATION_SATURATES = 6;
  localparam int DATA_MEDIUM = 7;

  // window placement
  localparam int PLACE_ANY = 0;
  localparam int PLACE_ALIGNED = 1;
  localparam int PLACE_UNALIGNED = 2;
  localparam int PLACE_WRAP = 3;

  // run settings
  string test_name = "workload";
  int seed = 1;
  real period_ns = 1.0;
  real ring_period_ns = 10.0;
  longint watchdog_cycles = 300000;
  random_source random;
  random_source ring_random;

  // ports
  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 0;
  logic ring_rst_n = 0;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  logic desc_valid = 0;
  logic [71:0] desc_data = '0;
  wire desc_ready;
  wire fetch_req_valid;
  wire [11:0] fetch_req_addr;
  logic fetch_req_ready = 0;
  logic fetch_rsp_valid = 0;
  logic [127:0] fetch_rsp_data = '0;
  wire res_valid;
  wire res_first;
  wire res_last;
  wire res_control;
  wire [1:0] res_carrier;
  wire [19:0] res_deadline;
  wire [3:0] res_exponent;
  wire [127:0] res_data;
  logic [19:0] timebase_in = '0;
  wire [19:0] timebase_out;
  logic ring_in_valid = 0;
  logic [45:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [45:0] ring_out_data;

  tuloma_fft dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .desc_valid(desc_valid),
    .desc_data(desc_data),
    .desc_ready(desc_ready),
    .fetch_req_valid(fetch_req_valid),
    .fetch_req_addr(fetch_req_addr),
    .fetch_req_ready(fetch_req_ready),
    .fetch_rsp_valid(fetch_rsp_valid),
    .fetch_rsp_data(fetch_rsp_data),
    .res_valid(res_valid),
    .res_first(res_first),
    .res_last(res_last),
    .res_control(res_control),
    .res_carrier(res_carrier),
    .res_deadline(res_deadline),
    .res_exponent(res_exponent),
    .res_data(res_data),
    .timebase_in(timebase_in),
    .timebase_out(timebase_out),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  // clocks
  initial begin
    real half;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    half = period_ns / 2.0;
    forever begin
      #(half);
      clk = ~clk;
    end
  end

  initial begin
    real half;
    real phase;
    int run_seed;
    if (!$value$plusargs("seed=%d", run_seed))
      run_seed = 1;
    ring_period_ns = 10.0 + 0.01 * real'((run_seed % 7) - 3);
    half = ring_period_ns / 2.0;
    phase = 0.37 + 1.13 * real'(run_seed % 8);
    #(phase);
    forever begin
      #(half);
      ring_clk = ~ring_clk;
    end
  end

  // reset synchronizers as the block sees them
  logic core_sync_first = 0;
  logic core_sync_second = 0;
  logic core_sync_third = 0;
  logic ring_sync_first = 0;
  logic ring_sync_second = 0;
  logic ring_sync_third = 0;

  // edge numbers match the cycle count of the falling edge before them
  longint core_edge = 0;
  longint core_first_high_edge = 0;

  always @(posedge clk) begin
    core_edge++;
    if (rst_n && !core_sync_first)
      core_first_high_edge = core_edge;
    core_sync_first <= rst_n;
    core_sync_second <= core_sync_first;
    core_sync_third <= core_sync_second;
  end

  always @(posedge ring_clk) begin
    ring_sync_first <= ring_rst_n;
    ring_sync_second <= ring_sync_first;
    ring_sync_third <= ring_sync_second;
  end

  // errors
  int error_count = 0;
  longint cycle = 0;
  longint ring_cycle = 0;
  bit checks_on = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 25)
      $display("ERROR cycle %0d (%0t): %s", cycle, $time, message);
    if (error_count >= 25) begin
      $display("BENCH FAIL: %0d errors, stopping", error_count);
      $finish;
    end
  endfunction

  // sample buffer
  logic [127:0] sample_memory[SAMPLE_WORDS];
  int word_refs[SAMPLE_WORDS];

  function automatic logic [127:0] random_word();
    return {random.word32(), random.word32(), random.word32(), random.word32()};
  endfunction

  function automatic logic [31:0] read_sample(int index);
    index = index & (4 * SAMPLE_WORDS - 1);
    return sample_memory[index >> 2][32 * (index & 3) +: 32];
  endfunction

  function automatic void write_sample(int index, int value_re, int value_im);
    index = index & (4 * SAMPLE_WORDS - 1);
    sample_memory[index >> 2][32 * (index & 3) +: 32] = {value_im[15:0], value_re[15:0]};
  endfunction

  // window bookkeeping
  window all_windows[$];
  window live_by_key[int];
  bit used_keys[int];
  bit dead_keys[int];
  window pending_desc[$];

  // block state as the bench follows it from the ports
  class load_record;
    window w;
    int slot;
    longint tag_cycle;
    int requested;
    int alternatives[$];
  endclass

  deadline_queue model_queue;
  window slot_window[2];
  window computing;
  load_record loads[$];
  load_record pending_record;
  longint pending_cycle = 0;
  int load_serial = 0;
  int first_history_ids[$];
  longint first_history_cycles[$];
  int promotion_wait = 0;

  // configuration as written over the ring
  bit config_intake = 1;
  bit config_promote = 1;
  longint config_changed_cycle = 0;

  // counters expected from the ring
  int expected_done = 0;
  int expected_invalid = 0;
  int expected_late = 0;

  // measurements
  int max_compute4096 = -1;
  int measured4096 = 0;
  int suspensions = 0;
  int drops = 0;
  int delivered_total = 0;
  int saturated_total = 0;
  int ties_total = 0;

  // traffic knobs
  int ready_percent = 100;
  bit fetch_hold = 0;
  int latency_min = 1;
  int latency_max = 64;
  int desc_gap_percent = 0;
  bit control_region = 0;
  int timebase_step = 1;
  int timebase_jump = -1;
  bit verbose = 0;
  int force_carrier = -1;
  bit traffic_on = 0;
  bit traffic_running = 0;
  bit reader_on = 0;
  bit reader_running = 0;

  class fetch_response;
    longint due;
    logic [127:0] data;
    window owner;
    int serial;
    int index;
  endclass

  fetch_response responses[$];
  longint last_response_due = 0;
  bit request_waiting = 0;
  logic [11:0] waiting_address = '0;

  // descriptor at the port
  bit desc_taken = 0;
  window presented;

  // result stream
  window delivering;
  bit skipping = 0;
  int beat_index = 0;
  int beat_errors = 0;
  bit core_reset_seen = 0;
  bit core_reset_prev = 1;
  bit core_quiet_prev = 1;
  bit ring_quiet_prev = 1;

  function automatic bit promote_settled();
    return cycle - config_changed_cycle > 400;
  endfunction

  function automatic int live_first_word_used(int word);
    foreach (live_by_key[key])
      if (live_by_key[key].first_word() == word)
        return 1;
    return 0;
  endfunction

  // new window address with a unique first word, control windows apart from data windows
  function automatic int choose_address(int size_code, bit control, int placement, bit needs_free_words);
    int words;
    int address;
    int first;
    int low;
    int high;
    bit ok;
    words = size_points(size_code) / 4 + 1;
    for (int attempt = 0; attempt < 64; attempt++) begin
      if (control_region && control) begin
        low = CONTROL_REGION;
        high = SAMPLE_WORDS - 1;
      end
      else if (control_region) begin
        low = 0;
        high = CONTROL_REGION - words;
      end
      else begin
        low = 0;
        high = SAMPLE_WORDS - 1;
      end
      first = random.range(low, high);
      if (placement == PLACE_WRAP)
        first = SAMPLE_WORDS - 1 - random.below(words - 2);
      else if (!control_region && first + words > SAMPLE_WORDS && placement != PLACE_ANY)
        first = random.range(0, SAMPLE_WORDS - words);
      case (placement)
        PLACE_ALIGNED: address = first * 4;
        PLACE_UNALIGNED: address = first * 4 + random.range(1, 3);
        default: address = first * 4 + random.below(4);
      endcase
      if (placement == PLACE_WRAP && random.chance(50))
        address = first * 4;
      ok = !live_first_word_used(address >> 2);
      if (ok && needs_free_words) begin
        for (int j = 0; j < words && ok; j++)
          if (word_refs[(first + j) % SAMPLE_WORDS] != 0)
            ok = 0;
      end
      if (ok)
        return address;
    end
    return -1;
  endfunction

  function automatic int pick_deadline(bit control, int carrier, int deadline);
    int key;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      key = (int'(control) << 22) | (carrier << 20) | (deadline & DEADLINE_MASK);
      if (!used_keys.exists(key))
        return deadline & DEADLINE_MASK;
      deadline++;
    end
    return -1;
  endfunction

  function automatic void fill_window(window w, int kind, int amplitude);
    int points;
    int value_re;
    int value_im;
    int quarter;
    int r;
    int extremes[4];
    extremes = '{32767, -32768, 32767, -32768};
    points = w.points();
    for (int n = 0; n < points; n++) begin
      case (kind)
        DATA_FULL_RANDOM: begin
          value_re = random.range(-32768, 32767);
          value_im = random.range(-32768, 32767);
        end
        DATA_SMALL, DATA_MEDIUM: begin
          value_re = random.range(-amplitude, amplitude);
          value_im = random.range(-amplitude, amplitude);
        end
        DATA_EXTREME, DATA_ROTATION_SATURATES: begin
          value_re = extremes[random.below(4)];
          value_im = extremes[random.below(4)];
        end
        DATA_THRESHOLD: begin
          // every component inside the band, with the band edges themselves present
          value_re = random.range(-amplitude - 1, amplitude);
          value_im = random.range(-amplitude - 1, amplitude);
          if (random.chance(10))
            value_re = random.chance(50) ? amplitude : -amplitude - 1;
        end
        DATA_MINIMUM: begin
          value_re = -32768;
          value_im = -32768;
        end
        default: begin
          value_re = 0;
          value_im = 0;
        end
      endcase
      write_sample(w.address + n, value_re, value_im);
    end
    if (kind == DATA_THRESHOLD && amplitude < 32767 && random.chance(50)) begin
      // a single component just past the band raises the first shift
      write_sample(w.address + random.below(points), random.chance(50) ? amplitude + 1 : -amplitude - 2, 0);
    end
    if (kind == DATA_ROTATION_SATURATES) begin
      // butterfly output 32767 + j32767 after the shift, times W^512, is 46339 before saturation
      quarter = points / 4;
      r = 512 / (4096 / points);
      write_sample(w.address + r, 32767, 32767);
      write_sample(w.address + r + quarter, -32768, 32767);
      write_sample(w.address + r + 2 * quarter, -32768, -32768);
      write_sample(w.address + r + 3 * quarter, 32767, -32768);
    end
  endfunction

  function automatic void hold_words(window w);
    for (int j = 0; j < w.words(); j++)
      word_refs[(w.first_word() + j) % SAMPLE_WORDS]++;
  endfunction

  // samples change once nothing refers to them, so a late re-read cannot match the model
  function automatic void release_words(window w);
    int word;
    for (int j = 0; j < w.words(); j++) begin
      word = (w.first_word() + j) % SAMPLE_WORDS;
      word_refs[word]--;
      if (word_refs[word] < 0)
        $fatal(1, "bench: sample reference count below zero");
      if (word_refs[word] == 0)
        sample_memory[word] = random_word();
    end
  endfunction

  // build one window, reserve its samples and identity, and queue it for the descriptor port
  function automatic window new_window(int size_code, bit control, int deadline, int placement, int kind, int amplitude,
                                       logic [31:0] coefficient);
    window w;
    int address;
    w = new(all_windows.size());
    w.size_code = size_code;
    w.control = control;
    w.carrier = (force_carrier >= 0) ? force_carrier : random.below(4);
    w.coefficient = coefficient;
    w.data_kind = kind;
    if (size_code > 5) begin
      w.address = random.below(4 * SAMPLE_WORDS);
      w.deadline = deadline & DEADLINE_MASK;
      all_windows.push_back(w);
      return w;
    end
    address = choose_address(size_code, control, placement, kind != DATA_KEEP);
    if (address < 0)
      return null;
    w.address = address;
    w.deadline = pick_deadline(control, w.carrier, deadline);
    if (w.deadline < 0)
      return null;
    if (kind != DATA_KEEP)
      fill_window(w, kind, amplitude);
    hold_words(w);
    used_keys[w.key()] = 1;
    live_by_key[w.key()] = w;
    all_windows.push_back(w);
    return w;
  endfunction

  function automatic logic [31:0] random_coefficient();
    int magnitude;
    real phase;
    if (random.chance(20))
      return random.word32();
    magnitude = random.range(16000, 32767);
    phase = 2.0 * 3.14159265358979 * real'(random.below(1024)) / 1024.0;
    return {16'(int'(magnitude * $sin(phase))), 16'(int'(magnitude * $cos(phase)))};
  endfunction

  // first untagged entry, recorded whenever it changes
  function automatic void record_first_untagged();
    window head;
    int id;
    head = model_queue.first_untagged();
    id = (head == null) ? -1 : head.id;
    if (first_history_ids.size() == 0 || first_history_ids[$] != id) begin
      first_history_ids.push_back(id);
      first_history_cycles.push_back(cycle);
      while (first_history_ids.size() > 4096) begin
        void'(first_history_ids.pop_front());
        void'(first_history_cycles.pop_front());
      end
    end
  endfunction

  // QUEUE_PEAK as the bench follows it. Each queue entry has a life from its insertion, a few cycles after its
  // descriptor transfer, to its removal at its compute start, which the bench infers from the fetch and result ports
  // and so knows to some cycles. A read is checked against the lowest and the highest peak that these ends allow
  // between the start edge and the copy's launch edge. Where nothing enters or leaves the queue near the start edge
  // and in the last cycles before the read, the two are equal and the check is exact.
  localparam longint PEAK_FOREVER = 64'h3FFF_FFFF_FFFF_FFFF;
  localparam int PEAK_INSERT_SLACK = 8;
  localparam int PEAK_REMOVE_SLACK = 32;
  // a read returns a copy launched at most this many clk cycles before its response
  localparam int PEAK_COPY_LAG = 160;
  // a taken write to 0x07 is applied from this many cycles before its response to this many after
  localparam int PEAK_WRITE_BEFORE = 30;
  localparam int PEAK_WRITE_AFTER = 15;
  // wait after the last queue change, so that the copy that a read returns holds it
  localparam int PEAK_SETTLE = PEAK_COPY_LAG + PEAK_INSERT_SLACK + 40;

  class peak_life;
    window w;
    longint in_lo;
    longint in_hi;
    longint out_lo;
    longint out_hi;
  endclass

  peak_life peak_lives[$];
  longint peak_start_lo = 0;
  longint peak_start_hi = 0;
  int peak_reads = 0;
  int peak_exact_reads = 0;
  int peak_widest = 0;
  int peak_restarts = 0;
  int last_peak_lo = 0;
  int last_peak_hi = 0;
  int last_peak_value = -1;

  function automatic peak_life peak_life_of(window w);
    for (int i = peak_lives.size() - 1; i >= 0; i--)
      if (peak_lives[i].w == w)
        return peak_lives[i];
    return null;
  endfunction

  function automatic void peak_insert(window w);
    peak_life life;
    life = new();
    life.w = w;
    life.in_lo = w.accepted_cycle - 1;
    life.in_hi = w.accepted_cycle + PEAK_INSERT_SLACK;
    life.out_lo = PEAK_FOREVER;
    life.out_hi = PEAK_FOREVER;
    peak_lives.push_back(life);
  endfunction

  function automatic void peak_remove(window w, longint earliest, longint latest);
    peak_life life;
    life = peak_life_of(w);
    if (life == null)
      return;
    life.out_lo = earliest;
    life.out_hi = latest;
  endfunction

  // the bench started a window that in fact stayed queued
  function automatic void peak_unremove(window w);
    peak_life life;
    life = peak_life_of(w);
    if (life == null)
      peak_insert(w);
    else begin
      life.out_lo = PEAK_FOREVER;
      life.out_hi = PEAK_FOREVER;
    end
  endfunction

  // The earliest removal of an entry still queued for the bench: a loaded control window can start at a stage
  // boundary of the data transform, and two windows loaded together can start in either order, before the result
  // port shows it.
  function automatic longint peak_out_lo(peak_life life);
    window w;
    w = life.w;
    if (life.out_lo != PEAK_FOREVER)
      return life.out_lo;
    if (w.state == WINDOW_LOADED && computing != null && computing != w &&
        ((w.control && !computing.control) ||
         (w.load_end_cycle >= computing.compute_start_cycle - ORDER_SLACK &&
          w.load_end_cycle <= computing.compute_start_cycle + ORDER_SLACK)))
      return w.load_end_cycle - PEAK_REMOVE_SLACK;
    return PEAK_FOREVER;
  endfunction

  // occupancy at edge t that the lives make certain (high 0) or possible (high 1)
  function automatic int peak_count(longint t, bit high, window raced);
    int count;
    count = 0;
    foreach (peak_lives[i]) begin
      if (high) begin
        // a data window that a control window can still displace before it computes never left the queue
        if (peak_lives[i].in_lo <= t && (t < peak_lives[i].out_hi || peak_lives[i].w == raced))
          count++;
      end
      else if (peak_lives[i].in_hi <= t && t < peak_out_lo(peak_lives[i]))
        count++;
    end
    return count;
  endfunction

  // bounds of QUEUE_PEAK in a copy read now
  function automatic void peak_bounds(output int lo, output int hi);
    window raced;
    longint top;
    longint t;
    int count;
    raced = raced_data_window();
    // highest: every occupancy from the earliest start edge up to now
    hi = peak_count(peak_start_lo, 1, raced);
    foreach (peak_lives[i]) begin
      t = peak_lives[i].in_lo;
      if (t > peak_start_lo && t <= cycle) begin
        count = peak_count(t, 1, raced);
        if (count > hi)
          hi = count;
      end
    end
    // lowest: the occupancy at the start edge, wherever it lies in its window...
    lo = peak_count(peak_start_lo, 0, raced);
    foreach (peak_lives[i]) begin
      t = peak_out_lo(peak_lives[i]);
      if (t > peak_start_lo && t <= peak_start_hi) begin
        count = peak_count(t, 0, raced);
        if (count < lo)
          lo = count;
      end
    end
    // the queue never holds more than its depth, which also bounds an arrival that waited for a removal
    if (hi > QUEUE_DEPTH)
      hi = QUEUE_DEPTH;
    // ...and every occupancy from its latest place up to the oldest launch edge of the copy
    top = cycle - PEAK_COPY_LAG;
    if (top >= peak_start_hi) begin
      count = peak_count(peak_start_hi, 0, raced);
      if (count > lo)
        lo = count;
      foreach (peak_lives[i]) begin
        t = peak_lives[i].in_hi;
        if (t > peak_start_hi && t <= top) begin
          count = peak_count(t, 0, raced);
          if (count > lo)
            lo = count;
        end
      end
    end
  endfunction

  // a write to 0x07 taken by the ring node, whose response arrives now
  function automatic void peak_write_taken();
    peak_life kept[$];
    peak_start_lo = cycle - PEAK_WRITE_BEFORE;
    peak_start_hi = cycle + PEAK_WRITE_AFTER;
    peak_restarts++;
    foreach (peak_lives[i])
      if (peak_lives[i].out_hi == PEAK_FOREVER || peak_lives[i].out_hi + 2000 > peak_start_lo)
        kept.push_back(peak_lives[i]);
    peak_lives = kept;
    if (verbose)
      $display("%0d: QUEUE_PEAK restarts between cycles %0d and %0d", cycle, peak_start_lo, peak_start_hi);
  endfunction

  // the queue is empty through a core reset, so the peak counts from 0 at its end
  function automatic void peak_core_reset();
    peak_lives.delete();
    peak_start_lo = cycle;
    peak_start_hi = cycle;
  endfunction

  // every valid read is checked where the bench knows the value
  function automatic void check_read_value(int address, logic [31:0] data);
    int lo;
    int hi;
    if (address == REG_ID && data !== ID_VALUE)
      fail($sformatf("ID reads 0x%08h, expected 0x%08h", data, ID_VALUE));
    if (address >= REG_FIRST_UNUSED && data !== 32'h0)
      fail($sformatf("unused register 0x%02h reads 0x%08h", address, data));
    // a read in the cycles after the core enters reset can still return the copy from before it
    if (address == REG_QUEUE_PEAK && !core_reset_seen) begin
      peak_bounds(lo, hi);
      last_peak_lo = lo;
      last_peak_hi = hi;
      last_peak_value = int'(data);
      peak_reads++;
      if (lo == hi)
        peak_exact_reads++;
      if (hi - lo > peak_widest)
        peak_widest = hi - lo;
      if (data[31:5] !== '0 || int'(data[4:0]) < lo || int'(data[4:0]) > hi)
        fail($sformatf("QUEUE_PEAK reads 0x%08h, expected %s", data,
                       lo == hi ? $sformatf("%0d", lo) : $sformatf("%0d to %0d", lo, hi)));
    end
  endfunction

  // every queued or loaded window is lost in a core reset
  function automatic void model_core_reset();
    int keys[$];
    if (verbose)
      $display("%0d: core reset drops %0d queued windows", cycle, model_queue.size());
    foreach (live_by_key[key])
      if (live_by_key[key].state != WINDOW_NEW)
        keys.push_back(key);
    foreach (keys[i]) begin
      if (live_by_key[keys[i]].state != WINDOW_DELIVERING)
        release_words(live_by_key[keys[i]]);
      live_by_key[keys[i]].state = WINDOW_DEAD;
      dead_keys[keys[i]] = 1;
      live_by_key.delete(keys[i]);
    end
    model_queue.clear();
    peak_core_reset();
    slot_window[0] = null;
    slot_window[1] = null;
    computing = null;
    loads.delete();
    pending_record = null;
    delivering = null;
    foreach (responses[i])
      responses[i].owner = null;
    request_waiting = 0;
    expected_done = 0;
    expected_invalid = 0;
    expected_late = 0;
    config_intake = 1;
    config_promote = 1;
    config_changed_cycle = cycle;
    promotion_wait = 0;
    first_history_ids.delete();
    first_history_cycles.delete();
    record_first_untagged();
  endfunction

  function automatic load_record record_of(window w);
    foreach (loads[i])
      if (loads[i].w == w)
        return loads[i];
    return null;
  endfunction

  function automatic int requested_of(window w);
    load_record entry;
    entry = record_of(w);
    if (entry != null)
      return entry.requested;
    if (w.state >= WINDOW_LOADING && w.state != WINDOW_QUEUED)
      return w.words();
    return 0;
  endfunction

  function automatic void remove_record(load_record entry);
    foreach (loads[i])
      if (loads[i] == entry) begin
        loads.delete(i);
        return;
      end
  endfunction

  function automatic void occupy(window w, int slot);
    w.state = WINDOW_LOADING;
    w.slot = slot;
    if (slot >= 0) begin
      slot_window[slot] = w;
      model_queue.set_tag(w, slot);
    end
    else
      model_queue.set_tag(w, 2);
    w.loads++;
    w.load_serial = ++load_serial;
    w.load_start_cycle = cycle;
  endfunction

  function automatic void vacate(window w);
    if (w.slot >= 0 && slot_window[w.slot] == w)
      slot_window[w.slot] = null;
    w.slot = -1;
    w.state = WINDOW_QUEUED;
    w.load_serial = -1;
    model_queue.set_tag(w, -1);
  endfunction

  // a free slot takes the first untagged entry, or one that was first a few cycles before
  function automatic load_record tag_slot(window w, int slot);
    load_record entry;
    entry = new();
    entry.w = w;
    entry.slot = slot;
    entry.tag_cycle = cycle;
    entry.requested = 0;
    for (int i = first_history_ids.size() - 1; i >= 0; i--) begin
      if (first_history_ids[i] >= 0 && first_history_ids[i] != w.id)
        entry.alternatives.push_back(first_history_ids[i]);
      if (first_history_cycles[i] < cycle - ORDER_SLACK)
        break;
    end
    occupy(w, slot);
    return entry;
  endfunction

  function automatic bit allowed_instead(load_record entry, window w);
    foreach (entry.alternatives[i])
      if (entry.alternatives[i] == w.id)
        return 1;
    if (w.accepted_cycle >= entry.tag_cycle - 2 && w.accepted_cycle <= entry.tag_cycle + 6 &&
        key_before(w.control, w.deadline, entry.w.control, entry.w.deadline))
      return 1;
    return 0;
  endfunction

  // the fetch port serves one load at a time
  function automatic bit load_in_progress();
    for (int s = 0; s < 2; s++)
      if (slot_window[s] != null && slot_window[s].state == WINDOW_LOADING)
        return 1;
    return pending_record != null;
  endfunction

  function automatic int free_slot();
    for (int s = 0; s < 2; s++)
      if (slot_window[s] == null)
        return s;
    return -1;
  endfunction

  function automatic bit qualifies_for_drop(window w);
    return w != null && !w.control && w != computing && (w.state == WINDOW_LOADING || w.state == WINDOW_LOADED);
  endfunction

  // the data load that a control window displaces, the later started if both qualify
  function automatic window drop_target();
    window target;
    target = null;
    for (int s = 0; s < 2; s++)
      if (qualifies_for_drop(slot_window[s]))
        if (target == null || slot_window[s].load_start_cycle > target.load_start_cycle)
          target = slot_window[s];
    return target;
  endfunction

  function automatic void drop_window(window victim, window by);
    load_record entry;
    drops++;
    victim.drops++;
    if (!by.control)
      fail($sformatf("%s was dropped for data %s", victim.name(), by.name()));
    if (victim.control)
      fail($sformatf("control %s was dropped for %s", victim.name(), by.name()));
    if (!config_promote && promote_settled())
      fail($sformatf("%s was dropped for %s with CONTROL.promote at 0", victim.name(), by.name()));
    entry = record_of(victim);
    if (entry != null)
      remove_record(entry);
    vacate(victim);
  endfunction

  // A control window accepted as a data load ended can displace it before the slot shows LOADED, while the model has
  // already started the data transform. Only such a pair fills both slots with nothing droppable.
  function automatic window raced_data_window();
    window data_window;
    window control_window;
    longint settled;
    for (int s = 0; s < 2; s++) begin
      data_window = slot_window[s];
      control_window = slot_window[1 - s];
      if (data_window == null || control_window == null || data_window.control || !control_window.control)
        continue;
      if (data_window.first_beat_cycle >= 0 || data_window.resumed || data_window.suspended_once)
        continue;
      if (data_window.state != WINDOW_LOADED && data_window.state != WINDOW_COMPUTING)
        continue;
      settled = (data_window.compute_start_cycle >= 0) ? data_window.compute_start_cycle : cycle;
      if (control_window.accepted_cycle <= settled + RACE_SLACK)
        return data_window;
    end
    return null;
  endfunction

  function automatic void undo_start(window w);
    if (verbose)
      $display("%0d: %s was dropped before it computed", cycle, w.name());
    drops++;
    w.drops++;
    if (!config_promote && promote_settled())
      fail($sformatf("%s was dropped with CONTROL.promote at 0", w.name()));
    if (computing == w)
      computing = null;
    if (w.slot >= 0 && slot_window[w.slot] == w)
      slot_window[w.slot] = null;
    w.slot = -1;
    w.state = WINDOW_QUEUED;
    w.load_serial = -1;
    w.compute_start_cycle = -1;
    w.prior_priority = 0;
    if (model_queue.find(w) < 0) begin
      model_queue.insert(w);
      peak_unremove(w);
    end
    else
      model_queue.set_tag(w, -1);
    try_compute_start();
  endfunction

  function automatic bit slot_free_soon(int beats);
    return delivering != null && delivering == computing && delivering.points() / 4 - beat_index <= beats;
  endfunction

  // a request that does not continue the current load starts the next one
  function automatic void event_load_start(int word);
    window w;
    window victim;
    load_record current;
    load_record other;
    load_record entry;
    int slot;
    if (verbose)
      $display("%0d: fetch starts at word 0x%03h", cycle, word);
    w = model_queue.find_untagged_at(word);
    current = (loads.size() > 0) ? loads[0] : null;

    // the fetch unit left an unfinished load
    if (current != null && current.requested > 0) begin
      if (w == null) begin
        fail($sformatf("fetch request at word 0x%03h leaves %s after %0d words", word, current.w.name(),
                       current.requested));
        return;
      end
      if (loads.size() > 1 && qualifies_for_drop(loads[1].w))
        fail($sformatf("%s dropped while the later %s could be", current.w.name(), loads[1].w.name()));
      drop_window(current.w, w);
      loads.push_front(tag_slot(w, free_slot()));
      return;
    end

    if (current != null) begin
      if (current.w.first_word() == word)
        return;
      other = (loads.size() > 1 && loads[1].w.first_word() == word) ? loads[1] : null;
      if (other != null && allowed_instead(current, other.w)) begin
        window first;
        window second;
        first = current.w;
        second = other.w;
        vacate(first);
        vacate(second);
        occupy(second, current.slot);
        occupy(first, other.slot);
        current.w = second;
        other.w = first;
        return;
      end
      if (w != null && allowed_instead(current, w)) begin
        slot = current.slot;
        vacate(current.w);
        occupy(w, slot);
        current.w = w;
        return;
      end
      if (w != null && w.control && qualifies_for_drop(current.w)) begin
        drop_window(current.w, w);
        loads.push_front(tag_slot(w, free_slot()));
        return;
      end
      fail($sformatf("fetch started %s, expected %s", w == null ? $sformatf("word 0x%03h", word) : w.name(),
                     current.w.name()));
      if (w != null) begin
        slot = current.slot;
        vacate(current.w);
        occupy(w, slot);
        current.w = w;
      end
      return;
    end

    // nothing predicted, so a control window displaced a data load or a slot frees in the coming cycles
    victim = raced_data_window();
    if (victim != null) begin
      window head;
      undo_start(victim);
      w = model_queue.find_untagged_at(word);
      head = model_queue.first_untagged();
      if (w != null && w != head && head.accepted_cycle < cycle - ORDER_SLACK)
        fail($sformatf("fetch started %s, expected %s", w.name(), head.name()));
      if (w != null) begin
        loads.push_back(tag_slot(w, free_slot()));
        return;
      end
    end
    if (w == null) begin
      fail($sformatf("fetch request at word 0x%03h starts no queued untagged window", word));
      return;
    end
    victim = drop_target();
    if (slot_free_soon(3) || (victim == null && slot_free_soon(16)) || (!w.control && slot_free_soon(16))) begin
      entry = tag_slot(w, -1);
      loads.push_back(entry);
      pending_record = entry;
      pending_cycle = cycle;
      return;
    end
    if (w.control && victim != null) begin
      drop_window(victim, w);
      loads.push_back(tag_slot(w, free_slot()));
      return;
    end
    fail($sformatf("%s started loading with no slot free or droppable", w.name()));
  endfunction

  function automatic void resolve_pending(int slot);
    window w;
    w = pending_record.w;
    pending_record.slot = slot;
    pending_record = null;
    w.slot = slot;
    slot_window[slot] = w;
    model_queue.set_tag(w, slot);
  endfunction

  function automatic void try_compute_start();
    window best;
    int best_priority;
    int candidate;
    if (computing != null)
      return;
    best = null;
    best_priority = 0;
    for (int s = 0; s < 2; s++) begin
      if (slot_window[s] != null) begin
        candidate = compute_priority(slot_window[s]);
        if (candidate > best_priority) begin
          best = slot_window[s];
          best_priority = candidate;
        end
      end
    end
    if (best == null)
      return;
    best.prior_priority = best_priority;
    if (best.state == WINDOW_SUSPENDED)
      best.resumed = 1;
    else begin
      best.compute_start_cycle = cycle;
      model_queue.remove(best);
      peak_remove(best, cycle - PEAK_REMOVE_SLACK, cycle + PEAK_REMOVE_SLACK);
    end
    best.state = WINDOW_COMPUTING;
    computing = best;
  endfunction

  function automatic void event_load_end(window w);
    if (pending_record != null && pending_record.w == w) begin
      if (slot_window[0] == null)
        resolve_pending(0);
      else if (slot_window[1] == null)
        resolve_pending(1);
      else
        fail($sformatf("%s loaded with no slot", w.name()));
    end
    w.state = WINDOW_LOADED;
    w.load_end_cycle = cycle;
    if (verbose)
      $display("%0d: loaded %s", cycle, w.name());
    try_compute_start();
  endfunction

  function automatic window other_slot(window w);
    for (int s = 0; s < 2; s++)
      if (slot_window[s] != null && slot_window[s] != w)
        return slot_window[s];
    return null;
  endfunction

  function automatic void event_first_beat(window w);
    window other;
    longint last_stage_start;
    logic [31:0] samples[$];
    if (w != computing) begin
      if (computing != null && w.control && !computing.control && computing.state == WINDOW_COMPUTING &&
          w.state == WINDOW_LOADED) begin
        if (!config_promote && promote_settled())
          fail($sformatf("%s suspended with CONTROL.promote at 0", computing.name()));
        for (int s = 0; s < 2; s++)
          if (slot_window[s] != null && slot_window[s].state == WINDOW_SUSPENDED)
            fail("two transforms suspended at once");
        computing.state = WINDOW_SUSPENDED;
        computing.suspended_once = 1;
        suspensions++;
        // it starts at the other transform's next stage boundary, which the ports do not show
        w.compute_start_cycle = (w.load_end_cycle > computing.compute_start_cycle) ? w.load_end_cycle
                                                                                   : computing.compute_start_cycle;
        w.start_visible = 0;
        w.prior_priority = 3;
        model_queue.remove(w);
        peak_remove(w, w.load_end_cycle - PEAK_REMOVE_SLACK, cycle);
          w.state = WINDOW_COMPUTING;
        computing = w;
      end
      else if (computing != null && (w.state == WINDOW_LOADED || w.state == WINDOW_SUSPENDED) &&
               w.load_end_cycle >= computing.compute_start_cycle - ORDER_SLACK &&
               w.load_end_cycle <= computing.compute_start_cycle + ORDER_SLACK &&
               compute_priority(w) >= computing.prior_priority) begin
        // both became ready within a few cycles of each other, so either order is allowed
        if (computing.resumed)
          computing.state = WINDOW_SUSPENDED;
        else begin
          computing.state = WINDOW_LOADED;
          model_queue.insert(computing);
          model_queue.set_tag(computing, computing.slot);
          peak_unremove(computing);
            end
        if (w.state == WINDOW_SUSPENDED)
          w.resumed = 1;
        else begin
          w.compute_start_cycle = computing.compute_start_cycle;
          model_queue.remove(w);
          peak_remove(w, computing.compute_start_cycle - PEAK_REMOVE_SLACK,
                      (w.load_end_cycle > computing.compute_start_cycle ? w.load_end_cycle
                                                                        : computing.compute_start_cycle) +
                      PEAK_REMOVE_SLACK);
            end
        w.state = WINDOW_COMPUTING;
        computing = w;
      end
      else begin
        fail($sformatf("%s delivered while %s should compute", w.name(),
                       computing == null ? "nothing" : computing.name()));
        if (w.state == WINDOW_QUEUED || w.state == WINDOW_LOADING) begin
          model_queue.remove(w);
          peak_remove(w, w.accepted_cycle, cycle);
            end
        if (computing != null && computing != w)
          computing.state = WINDOW_LOADED;
        w.state = WINDOW_COMPUTING;
        computing = w;
      end
    end

    // a control window loaded well before the last stage must have suspended this transform
    other = other_slot(w);
    if (!w.control && !w.resumed && other != null && other.control && other.state == WINDOW_LOADED &&
        config_promote && promote_settled()) begin
      last_stage_start = w.compute_start_cycle + longint'(stage_count(w.size_code) - 1) * (w.points() / 4);
      if (other.load_end_cycle > w.compute_start_cycle && other.load_end_cycle + 100 < last_stage_start)
        fail($sformatf("%s was not suspended for %s", w.name(), other.name()));
    end

    // expected results from the samples as they are now, which then change
    for (int n = 0; n < w.points(); n++)
      samples.push_back(read_sample(w.address + n));
    w.expected = transform(w.size_code, samples, w.coefficient);
    saturated_total += w.expected.saturated;
    ties_total += w.expected.ties;
    release_words(w);
    w.state = WINDOW_DELIVERING;
    w.first_beat_cycle = cycle;
    if (verbose)
      $display("%0d: first beat of %s", cycle, w.name());
  endfunction

  function automatic void event_last_beat(window w);
    int compute_cycles;
    w.state = WINDOW_DONE;
    w.last_beat_cycle = cycle;
    if (w.slot >= 0 && slot_window[w.slot] == w)
      slot_window[w.slot] = null;
    if (computing == w)
      computing = null;
    live_by_key.delete(w.key());
    delivered_total++;
    expected_done++;

    // late against the timebase register while res_last is on the port
    if (is_late(int'(timebase_out), w.deadline))
      expected_late++;

    // compute start is the later of the window's last fetch response and the previous transform's last beat
    if (w.points() == 4096 && !w.suspended_once && !w.resumed && w.start_visible) begin
      compute_cycles = int'(w.last_beat_cycle - w.compute_start_cycle);
      measured4096++;
      if (compute_cycles > max_compute4096)
        max_compute4096 = compute_cycles;
      if (compute_cycles > COMPUTE4096_LIMIT)
        fail($sformatf("%s took %0d cycles from compute start", w.name(), compute_cycles));
    end
    if (pending_record != null && w.slot >= 0)
      resolve_pending(w.slot);
    try_compute_start();
  endfunction

  function automatic void report_beat_mismatch(window w, int beat, logic [127:0] seen);
    logic [127:0] expected;
    int position;
    expected = w.expected.beats[beat];
    beat_errors++;
    if (beat_errors > 6)
      return;
    for (int lane = 0; lane < 4; lane++) begin
      position = 4 * beat + lane;
      if (seen[32 * lane +: 32] !== expected[32 * lane +: 32])
        $display("  %s beat %0d lane %0d (bin %0d): expected (%0d, %0d), seen (%0d, %0d)", w.name(), beat, lane,
                 bin_of(position, w.size_code), $signed(expected[32 * lane +: 16]),
                 $signed(expected[32 * lane + 16 +: 16]), $signed(seen[32 * lane +: 16]),
                 $signed(seen[32 * lane + 16 +: 16]));
    end
  endfunction

  function automatic void step_results();
    int key;
    window w;
    if (!res_valid) begin
      if (delivering != null) begin
        fail($sformatf("result stream of %s stopped after %0d beats", delivering.name(), beat_index));
        delivering = null;
      end
      return;
    end
    if (skipping) begin
      skipping = !res_last;
      return;
    end
    key = (int'(res_control) << 22) | (int'(res_carrier) << 20) | int'(res_deadline);
    if (delivering == null) begin
      if (!res_first)
        fail("result beat without res_first outside a window");
      if (live_by_key.exists(key))
        w = live_by_key[key];
      else begin
        if (dead_keys.exists(key))
          fail($sformatf("window with deadline 0x%05h carrier %0d from before the core reset was delivered",
                         res_deadline, res_carrier));
        else if (used_keys.exists(key))
          fail($sformatf("window with deadline 0x%05h carrier %0d delivered twice", res_deadline, res_carrier));
        else
          fail($sformatf("unknown window delivered (control %0b carrier %0d deadline 0x%05h)", res_control,
                         res_carrier, res_deadline));
        delivering = null;
        skipping = !res_last;
        return;
      end
      if (w.state == WINDOW_NEW || w.state == WINDOW_QUEUED || w.state == WINDOW_LOADING) begin
        fail($sformatf("%s delivered before its load finished", w.name()));
        w.load_end_cycle = cycle;
      end
      event_first_beat(w);
      delivering = w;
      beat_index = 0;
      beat_errors = 0;
    end
    else begin
      w = delivering;
      if (res_first)
        fail($sformatf("res_first inside %s at beat %0d", w.name(), beat_index));
      if (key != w.key())
        fail($sformatf("window identity changed inside %s at beat %0d", w.name(), beat_index));
    end
    if (int'(res_exponent) != w.expected.exponent || res_data !== w.expected.beats[beat_index]) begin
      if (beat_errors == 0)
        fail($sformatf("%s differs from the model from beat %0d: exponent %0d, expected %0d (shifts %p)", w.name(),
                       beat_index, res_exponent, w.expected.exponent, w.expected.shifts));
      report_beat_mismatch(w, beat_index, res_data);
    end
    if (res_last != (beat_index == w.points() / 4 - 1))
      fail($sformatf("%s res_last %0b at beat %0d", w.name(), res_last, beat_index));
    beat_index++;
    if (beat_index == w.points() / 4) begin
      event_last_beat(w);
      delivering = null;
    end
  endfunction

  function automatic void response_captured(fetch_response response);
    window w;
    w = response.owner;
    if (w == null || w.load_serial != response.serial || w.state != WINDOW_LOADING)
      return;
    if (response.index == w.words() - 1)
      event_load_end(w);
  endfunction

  function automatic void step_fetch(bit in_reset);
    fetch_response response;
    int latency;
    bit ready;
    int word;

    // response for the next edge
    if (responses.size() > 0 && responses[0].due <= cycle) begin
      response = responses.pop_front();
      fetch_rsp_valid = 1;
      fetch_rsp_data = response.data;
      if (!in_reset)
        response_captured(response);
    end
    else begin
      fetch_rsp_valid = 0;
      fetch_rsp_data = random_word();
    end

    // request port
    ready = !fetch_hold && random.chance(ready_percent);
    if (fetch_req_valid && checks_on) begin
      word = int'(fetch_req_addr);
      if (request_waiting) begin
        if (fetch_req_addr != waiting_address)
          fail($sformatf("fetch request address changed from 0x%03h to 0x%03h before acceptance", waiting_address,
                         fetch_req_addr));
      end
      else if (!in_reset) begin
        if (!(loads.size() > 0 && loads[0].requested > 0 &&
              word == (loads[0].w.first_word() + loads[0].requested) % SAMPLE_WORDS))
          event_load_start(word);
      end
      if (ready) begin
        response = new();
        latency = random.range(latency_min, latency_max);
        response.due = cycle + latency;
        if (response.due <= last_response_due)
          response.due = last_response_due + 1;
        last_response_due = response.due;
        response.data = sample_memory[word];
        response.owner = null;
        if (!in_reset && loads.size() > 0 && word == (loads[0].w.first_word() + loads[0].requested) % SAMPLE_WORDS) begin
          response.owner = loads[0].w;
          response.serial = loads[0].w.load_serial;
          response.index = loads[0].requested;
          loads[0].requested++;
          if (loads[0].requested == loads[0].w.words())
            void'(loads.pop_front());
        end
        else if (!in_reset)
          fail($sformatf("fetch request at word 0x%03h belongs to no load", word));
        responses.push_back(response);
        request_waiting = 0;
      end
      else begin
        request_waiting = 1;
        waiting_address = fetch_req_addr;
      end
    end
    else begin
      if (request_waiting && checks_on && !in_reset)
        fail($sformatf("fetch request at 0x%03h withdrawn before acceptance", waiting_address));
      request_waiting = 0;
    end
    fetch_req_ready = ready;
  endfunction

  function automatic void step_descriptors(bit in_reset);
    window w;

    // the transfer decided half a cycle ago happened at the edge just passed
    if (desc_taken) begin
      desc_taken = 0;
      desc_valid = 0;
      presented = null;
    end
    if (!desc_valid && pending_desc.size() > 0 && !random.chance(desc_gap_percent)) begin
      presented = pending_desc.pop_front();
      desc_valid = 1;
      desc_data = presented.descriptor();
    end
    if (!desc_valid) begin
      desc_data = {random.word32(), random.word32(), random.word32()};
      return;
    end
    if (!desc_ready)
      return;

    // transfer at the next edge
    w = presented;
    desc_taken = 1;
    if (checks_on && !config_intake && cycle - config_changed_cycle > 400)
      fail($sformatf("%s accepted with CONTROL.intake at 0", w.name()));
    w.accepted_cycle = cycle + 1;
    if (in_reset) begin
      // taken by an edge that resets the queue
      if (w.valid_size()) begin
        w.state = WINDOW_DEAD;
        dead_keys[w.key()] = 1;
        release_words(w);
        live_by_key.delete(w.key());
      end
      return;
    end
    if (!w.valid_size()) begin
      w.state = WINDOW_DISCARDED;
      expected_invalid++;
      return;
    end
    w.state = WINDOW_QUEUED;
    model_queue.insert(w);
    peak_insert(w);
    if (verbose)
      $display("%0d: accepted %s", cycle, w.name());
  endfunction

  function automatic void step_model_checks();
    bit port_blocked;
    window head;
    window target;
    record_first_untagged();

    // a slot the model saw free late takes the load that already started
    if (pending_record != null) begin
      if (slot_window[0] == null)
        resolve_pending(0);
      else if (slot_window[1] == null)
        resolve_pending(1);
      else if (cycle - pending_cycle > ORDER_SLACK) begin
        target = drop_target();
        if (pending_record.w.control && target != null) begin
          drop_window(target, pending_record.w);
          resolve_pending(free_slot());
        end
        else begin
          fail($sformatf("%s started loading with no slot free or droppable", pending_record.w.name()));
          pending_record = null;
        end
      end
    end

    // a free slot takes the first untagged entry while no load is in progress, slot 0 first
    for (int s = 0; s < 2; s++) begin
      if (slot_window[s] == null && !load_in_progress()) begin
        head = model_queue.first_untagged();
        if (head != null)
          loads.push_back(tag_slot(head, s));
      end
    end

    // an untagged control window must displace a data load when no slot is free or the data load holds the fetch port
    port_blocked = fetch_req_valid && !fetch_req_ready;
    target = drop_target();
    if (config_promote && promote_settled() && model_queue.has_untagged_control() && target != null &&
        pending_record == null && (free_slot() < 0 || target.state == WINDOW_LOADING) &&
        (loads.size() == 0 || loads[0].w == target)) begin
      // the previous load may still wait for responses of up to the longest latency
      if (!port_blocked) begin
        promotion_wait++;
        if (promotion_wait == 160)
          fail($sformatf("untagged control window not promoted over %s", target.name()));
      end
    end
    else
      promotion_wait = 0;
  endfunction

  // one clk cycle of the bench, between edges
  always @(negedge clk) begin
    bit in_reset;
    cycle++;
    // in test mode the pin is the domain reset, and it moves only between a rising and a falling edge
    in_reset = test_mode ? !rst_n : !core_sync_third;

    // handshake outputs clear one edge ahead of the rest of the domain
    if (checks_on && core_quiet_prev) begin
      if (desc_ready !== 1'b0)
        fail("desc_ready high while the core is in reset");
      if (fetch_req_valid !== 1'b0)
        fail("fetch_req_valid high while the core is in reset");
    end
    if (checks_on && core_reset_prev && res_valid !== 1'b0)
      fail("res_valid high while the core is in reset");
    if (cycle > 4 && timebase_out !== timebase_in)
      fail($sformatf("timebase_out 0x%05h, expected 0x%05h", timebase_out, timebase_in));
    timebase_in = timebase_in + 20'(timebase_step);
    if (timebase_jump >= 0) begin
      timebase_in = 20'(timebase_jump);
      timebase_jump = -1;
    end

    if (checks_on && !core_reset_prev)
      step_results();
    if (checks_on && in_reset && !core_reset_seen)
      model_core_reset();
    core_reset_seen = in_reset;
    step_fetch(in_reset);
    step_descriptors(in_reset);
    if (checks_on && !in_reset)
      step_model_checks();
    core_reset_prev = in_reset;
    core_quiet_prev = test_mode ? !rst_n : (!core_sync_second || !core_sync_third);

    if (cycle == watchdog_cycles) begin
      $display("ERROR cycle %0d: watchdog expired in test %s", cycle, test_name);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ring packets
  class ring_packet;
    logic [45:0] data;
    longint sent;
    bit done;
    bit ignored;
    logic [45:0] response;
  endclass

  localparam int RING_LATENCY = 2;

  ring_packet ring_send[$];
  ring_packet ring_expected[$];
  ring_packet ring_deciding;

  function automatic logic [45:0] make_packet(int opcode, int hop, int address, logic [31:0] data);
    return {opcode[1:0], hop[3:0], address[7:0], data};
  endfunction

  function automatic bit ring_matches(ring_packet request, logic [45:0] response);
    int opcode;
    int hop;
    opcode = int'(request.data[45:44]);
    hop = int'(request.data[43:40]);
    if (opcode >= OP_READ_RESPONSE)
      return response == request.data;
    if (hop != 0)
      return response == {request.data[45:44], 4'(hop - 1), request.data[39:0]};
    if (response[39:32] != request.data[39:32])
      return 0;
    if (opcode == OP_READ)
      return response[45:44] == 2'(OP_READ_RESPONSE) &&
             (response[43:40] == 4'h0 || (response[43:40] == 4'(HOP_NOT_READY) && response[31:0] == 32'h0));
    return response[45:44] == 2'(OP_WRITE_RESPONSE) && response[43:40] == 4'h0 && response[31:1] == '0;
  endfunction

  function automatic void ring_receive(logic [45:0] response);
    ring_packet head;
    if (ring_expected.size() == 0) begin
      fail($sformatf("ring response 0x%012h with no request", response));
      return;
    end
    head = ring_expected.pop_front();
    head.response = response;
    head.done = 1;
    if (!ring_matches(head, response))
      fail($sformatf("ring response 0x%012h does not answer request 0x%012h", response, head.data));
    else if (head.data[45:40] == {2'(OP_READ), 4'h0} && response[43:40] == 4'h0)
      check_read_value(int'(head.data[39:32]), response[31:0]);
    else if (head.data[45:40] == {2'(OP_WRITE), 4'h0} && head.data[39:32] == 8'(REG_QUEUE_PEAK) && response[0])
      peak_write_taken();
    if (ring_cycle - head.sent != RING_LATENCY)
      fail($sformatf("ring response to 0x%012h after %0d cycles", head.data, ring_cycle - head.sent));
  endfunction

  always @(negedge ring_clk) begin
    ring_packet packet;
    bit answered;
    ring_cycle++;

    // A packet driven now is sampled at the next edge. It is answered only while all three synchronizer flops are
    // out of reset, because the node ignores a packet sampled at the edge that ends the reset, and on entry the early
    // reset clears ring_out_valid before the packet leaves.
    answered = ring_sync_first && ring_sync_second && ring_sync_third;

    if (checks_on && ring_quiet_prev && ring_out_valid !== 1'b0)
      fail("ring_out_valid high while the ring is in reset");
    else if (checks_on && ring_out_valid === 1'b1)
      ring_receive(ring_out_data);

    // In test mode the pin moves a quarter cycle after a rising edge, so the pin level now is the reset of the cycle
    // after the packet's sampling edge, which decides whether it leaves.
    if (ring_deciding != null) begin
      if (ring_rst_n)
        ring_expected.push_back(ring_deciding);
      else begin
        ring_deciding.ignored = 1;
        ring_deciding.done = 1;
      end
      ring_deciding = null;
    end

    if (ring_send.size() > 0) begin
      packet = ring_send.pop_front();
      ring_in_valid = 1;
      ring_in_data = packet.data;
      packet.sent = ring_cycle;
      if (test_mode && ring_rst_n)
        ring_deciding = packet;
      else if (!test_mode && answered)
        ring_expected.push_back(packet);
      else begin
        packet.ignored = 1;
        packet.done = 1;
      end
    end
    else begin
      ring_in_valid = 0;
      ring_in_data = {ring_random.word32(), ring_random.word32()};
    end
    if (ring_expected.size() > 0 && ring_cycle - ring_expected[0].sent > RING_LATENCY) begin
      packet = ring_expected.pop_front();
      packet.done = 1;
      packet.ignored = 1;
      fail($sformatf("ring request 0x%012h got no response", packet.data));
    end
    ring_quiet_prev = test_mode ? !ring_rst_n : (!ring_sync_second || !ring_sync_third);
  end

  // ring transactions
  function automatic ring_packet ring_queue(int opcode, int hop, int address, logic [31:0] data);
    ring_packet packet;
    packet = new();
    packet.data = make_packet(opcode, hop, address, data);
    ring_send.push_back(packet);
    return packet;
  endfunction

  task automatic ring_wait(ring_packet packet);
    int waited;
    waited = 0;
    while (!packet.done) begin
      @(negedge ring_clk);
      waited++;
      if (waited > 100) begin
        fail($sformatf("ring request 0x%012h never completed", packet.data));
        packet.done = 1;
        packet.ignored = 1;
      end
    end
  endtask

  task automatic ring_read(input int address, output logic [31:0] data, output bit ready);
    ring_packet packet;
    packet = ring_queue(OP_READ, 0, address, random.word32());
    ring_wait(packet);
    ready = !packet.ignored && packet.response[43:40] == 4'h0;
    data = packet.response[31:0];
  endtask

  // reads until the ring copy is valid
  task automatic ring_read_valid(input int address, output logic [31:0] data);
    bit ready;
    for (int attempt = 0; attempt < 60; attempt++) begin
      ring_read(address, data, ready);
      if (ready)
        return;
      repeat (2) @(negedge ring_clk);
    end
    fail($sformatf("register 0x%02h read never became valid", address));
  endtask

  task automatic ring_write(input int address, input logic [31:0] data, output bit taken);
    ring_packet packet;
    packet = ring_queue(OP_WRITE, 0, address, data);
    ring_wait(packet);
    taken = !packet.ignored && packet.response[0];
  endtask

  // writes, retried while the crossing is busy, and waits until a read shows the value
  task automatic ring_write_settled(input int address, input logic [31:0] data);
    bit taken;
    logic [31:0] seen;
    // checks that depend on CONTROL pause while the write crosses
    if (address == REG_CONTROL)
      config_changed_cycle = cycle;
    for (int attempt = 0; attempt < 20; attempt++) begin
      ring_write(address, data, taken);
      if (taken)
        break;
      repeat (4) @(negedge ring_clk);
    end
    if (!taken)
      fail($sformatf("write to register 0x%02h never taken", address));
    if (address == REG_CONTROL) begin
      config_intake = data[0];
      config_promote = data[1];
      config_changed_cycle = cycle;
    end
    ring_read_valid(address, seen);
    if (address == REG_CONTROL || address == REG_SCRATCH)
      if (seen != (address == REG_CONTROL ? (data & 32'h3) : data))
        fail($sformatf("register 0x%02h reads 0x%08h after writing 0x%08h", address, seen, data));
    if (address == REG_CONTROL)
      config_changed_cycle = cycle;
  endtask

  task automatic check_register(input int address, input logic [31:0] expected, input string what);
    logic [31:0] seen;
    ring_read_valid(address, seen);
    if (seen !== expected)
      fail($sformatf("%s reads 0x%08h, expected 0x%08h", what, seen, expected));
  endtask

  task automatic peak_read_quiet();
    ring_packet packet;
    for (int attempt = 0; attempt < 60; attempt++) begin
      packet = ring_queue(OP_READ, 0, REG_QUEUE_PEAK, 32'h0);
      ring_wait(packet);
      if (!packet.ignored && packet.response[43:40] == 4'h0)
        return;
      repeat (2) @(negedge ring_clk);
    end
    fail("QUEUE_PEAK read never became valid");
  endtask

  task automatic check_counters();
    logic [31:0] seen;
    repeat (30) @(negedge ring_clk);
    check_register(REG_DONE_COUNT, expected_done, "DONE_COUNT");
    check_register(REG_INVALID_COUNT, expected_invalid, "INVALID_COUNT");
    check_register(REG_LATE_COUNT, expected_late, "LATE_COUNT");
    check_register(REG_STATUS, 0, "STATUS while idle");
    // QUEUE_PEAK against the bench's occupancy since the last restart, read without drawing on the run's random
    // source so that the traffic after it stays that of release 1.0
    peak_read_quiet();
  endtask

  // traffic tasks
  function automatic bit block_idle();
    return pending_desc.size() == 0 && !desc_valid && live_by_key.size() == 0;
  endfunction

  function automatic int waiting_windows();
    int count;
    count = 0;
    foreach (live_by_key[key])
      if (live_by_key[key].state == WINDOW_QUEUED || live_by_key[key].state == WINDOW_NEW)
        count++;
    return count;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_idle(int limit);
    int waited;
    waited = 0;
    while (!block_idle()) begin
      @(negedge clk);
      waited++;
      if (waited == limit) begin
        fail($sformatf("block not idle after %0d cycles: %0d windows live, %0d not posted", limit, live_by_key.size(),
                       pending_desc.size()));
        foreach (live_by_key[key])
          $display("  live: %s state %s", live_by_key[key].name(), live_by_key[key].state.name());
        return;
      end
    end
  endtask

  task automatic wait_state(window w, window_state_t state, int limit);
    int waited;
    waited = 0;
    while (w.state < state) begin
      @(negedge clk);
      waited++;
      if (waited == limit) begin
        fail($sformatf("%s did not reach %s within %0d cycles", w.name(), state.name(), limit));
        return;
      end
    end
  endtask

  function automatic int next_deadline(int ahead);
    return (int'(timebase_in) + ahead) & DEADLINE_MASK;
  endfunction

  task automatic post_window(input int size_code, input bit control, input int ahead, input int placement,
                             input int kind, input int amplitude, output window w);
    w = null;
    for (int attempt = 0; attempt < 2000 && w == null; attempt++) begin
      w = new_window(size_code, control, next_deadline(ahead), placement, kind, amplitude, random_coefficient());
      if (w == null)
        repeat (16) @(negedge clk);
    end
    if (w == null)
      fail("no sample space for a new window");
    else
      pending_desc.push_back(w);
  endtask

  task automatic core_reset(int length);
    @(negedge clk);
    rst_n = 0;
    repeat (length) @(negedge clk);
    rst_n = 1;
  endtask

  task automatic ring_reset(int length);
    @(negedge ring_clk);
    ring_rst_n = 0;
    repeat (length) @(negedge ring_clk);
    ring_rst_n = 1;
  endtask

  // The pins drive the domain resets directly in test mode. Each moves a quarter cycle after a rising edge, so the
  // falling edge that follows sees the level that the next rising edge applies.
  task automatic set_core_pin(bit level);
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = level;
  endtask

  task automatic set_ring_pin(bit level);
    @(posedge ring_clk);
    #(ring_period_ns / 4.0);
    ring_rst_n = level;
  endtask

  // coefficients at the edges of Q1.15
  logic [31:0] edge_coefficients[10] = '{32'h0000_7FFF, 32'h0000_8000, 32'h8000_0000, 32'h8000_8000, 32'h7FFF_7FFF,
                                         32'h0000_0000, 32'h0000_0001, 32'hFFFF_FFFF, 32'h7FFF_8000, 32'h5A82_A57E};

  // runs
  `include "tuloma_fft_tests.svh"

  initial begin
    int timeout;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if ($value$plusargs("timeout=%d", timeout))
      watchdog_cycles = timeout;
    verbose = $test$plusargs("verbose");
    random = new(seed);
    ring_random = new(seed + 1000);
    model_queue = new();
    build_twiddles();
    for (int word = 0; word < SAMPLE_WORDS; word++) begin
      sample_memory[word] = random_word();
      word_refs[word] = 0;
    end
    timebase_in = 20'(random.below(1 << 20));
    record_first_untagged();

    // both domains start in reset
    rst_n = 0;
    ring_rst_n = 0;
    repeat (CORE_RESET_CYCLES + 20) @(negedge clk);
    checks_on = 1;
    fork
      rst_n = 1;
      begin
        @(negedge ring_clk);
        ring_rst_n = 1;
      end
    join
    repeat (40) @(negedge clk);

    $display("test %s seed %0d", test_name, seed);
    run_test();

    // every accepted window delivered by the end
    if (error_count == 0)
      wait_idle(100000);
    foreach (all_windows[i])
      if (all_windows[i].valid_size() && all_windows[i].state < WINDOW_DONE)
        fail($sformatf("%s %s at the end of the run", all_windows[i].name(), all_windows[i].state.name()));
    if (error_count == 0)
      check_counters();

    $display("windows delivered %0d, suspensions %0d, dropped loads %0d, saturated products %0d, rounding ties %0d",
             delivered_total, suspensions, drops, saturated_total, ties_total);
    $display("unsuspended 4096-point transforms timed %0d", measured4096);
    $display("QUEUE_PEAK reads checked %0d, %0d of them exactly, widest range %0d, restarts by a write %0d, last %0d (%0d to %0d)",
             peak_reads, peak_exact_reads, peak_widest, peak_restarts, last_peak_value, last_peak_lo, last_peak_hi);
    if (measured4096 > 0)
      $display("FIGURE compute4096_cycles %0d", max_compute4096);
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
