package tuloma_model_pkg;

  localparam int SAMPLE_WORDS = 4096;
  localparam int TWIDDLE_POINTS = 4096;
  localparam int DEADLINE_HALF = 1 << 19;
  localparam int DEADLINE_MASK = (1 << 20) - 1;

  // ring packet fields
  localparam int OP_READ = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_READ_RESPONSE = 2;
  localparam int OP_WRITE_RESPONSE = 3;
  localparam int HOP_NOT_READY = 15;

  // register map
  localparam int REG_ID = 8'h00;
  localparam int REG_CONTROL = 8'h01;
  localparam int REG_SCRATCH = 8'h02;
  localparam int REG_STATUS = 8'h03;
  localparam int REG_DONE_COUNT = 8'h04;
  localparam int REG_LATE_COUNT = 8'h05;
  localparam int REG_INVALID_COUNT = 8'h06;
  localparam int REG_QUEUE_PEAK = 8'h07;
  localparam int REG_FIRST_UNUSED = 8'h08;
  // release 1.1, revision 0x01
  localparam logic [31:0] ID_VALUE = 32'h7F0F_0101;
  localparam int QUEUE_DEPTH = 24;
  localparam logic [31:0] CONTROL_RESET = 32'h3;

  // xorshift generator, so a seed gives the same run on every simulator
  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'hD1B5_4A32_D192_ED03;
      if (state == 0)
        state = 1;
      void'(next());
      void'(next());
    endfunction

    function longint unsigned next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'(next() % longint'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [31:0] word32();
      return next() >> 17;
    endfunction
  endclass

  // twiddle constants
  int twiddle_re[TWIDDLE_POINTS];
  int twiddle_im[TWIDDLE_POINTS];
  bit twiddles_built = 0;

  function automatic int round_half_away(real value);
    if (value >= 0.0)
      return int'($floor(value + 0.5));
    return -int'($floor(-value + 0.5));
  endfunction

  function automatic int saturate16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return int'(value);
  endfunction

  function automatic void build_twiddles();
    real angle;
    if (twiddles_built)
      return;
    for (int u = 0; u < TWIDDLE_POINTS; u++) begin
      angle = 2.0 * 3.14159265358979323846 * real'(u) / real'(TWIDDLE_POINTS);
      twiddle_re[u] = saturate16(round_half_away(32768.0 * $cos(angle)));
      twiddle_im[u] = saturate16(round_half_away(-32768.0 * $sin(angle)));
    end
    twiddles_built = 1;
  endfunction

  // product scaled by 2^15, rounded half to even, then saturated
  function automatic int round_product(longint product);
    longint quotient;
    longint remainder;
    quotient = product >>> 15;
    remainder = product & 64'h7FFF;
    if (remainder > 16384 || (remainder == 16384 && quotient[0]))
      quotient = quotient + 1;
    return saturate16(quotient);
  endfunction

  function automatic int radix4_shift(int peak_high, int peak_low);
    if (peak_high > 16383 || peak_low < -16384)
      return 2;
    if (peak_high > 8191 || peak_low < -8192)
      return 1;
    return 0;
  endfunction

  function automatic int radix2_shift(int peak_high, int peak_low);
    if (peak_high > 16383 || peak_low < -16384)
      return 1;
    return 0;
  endfunction

  function automatic int size_points(int size_code);
    return 1 << (size_code + 7);
  endfunction

  function automatic int window_words(int size_code, int address);
    return size_points(size_code) / 4 + ((address % 4) != 0 ? 1 : 0);
  endfunction

  function automatic int stage_count(int size_code);
    int m;
    m = size_code + 7;
    return m / 2 + (m % 2);
  endfunction

  // frequency bin held at result position n
  function automatic int bin_of(int position, int size_code);
    int m;
    int stages;
    int bin;
    m = size_code + 7;
    stages = m / 2;
    bin = 0;
    for (int s = 0; s < stages; s++)
      bin += ((position >> (m - 2 - 2 * s)) & 3) << (2 * s);
    if (m % 2)
      bin += (position & 1) << (2 * stages);
    return bin;
  endfunction

  class transform_result;
    int exponent;
    int shifts[$];
    logic [127:0] beats[$];
    int saturated;
    int ties;
    int bypassed;
  endclass

  // fixed-point decimation-in-frequency transform, in place, results in position order
  function automatic transform_result transform(int size_code, logic [31:0] samples[$], logic [31:0] coefficient);
    transform_result result;
    int m;
    int points;
    int radix4_stages;
    int stages;
    int data_re[];
    int data_im[];
    int peak_high;
    int peak_low;
    int shift;
    bit last;
    int quarter;
    int span;
    int stride;
    int position[4];
    int x_re[4];
    int x_im[4];
    int y_re[4];
    int y_im[4];
    int twiddle_index;
    int coef_re;
    int coef_im;
    longint raw;

    build_twiddles();
    result = new();
    m = size_code + 7;
    points = 1 << m;
    radix4_stages = m / 2;
    stages = radix4_stages + (m % 2);
    data_re = new[points];
    data_im = new[points];
    for (int n = 0; n < points; n++) begin
      data_re[n] = int'($signed(samples[n][15:0]));
      data_im[n] = int'($signed(samples[n][31:16]));
    end
    coef_re = int'($signed(coefficient[15:0]));
    coef_im = int'($signed(coefficient[31:16]));
    result.exponent = 0;
    result.saturated = 0;
    result.ties = 0;
    result.bypassed = 0;

    for (int stage = 0; stage < stages; stage++) begin
      last = (stage == stages - 1);

      // stage shift from the input peak
      peak_high = -32768;
      peak_low = 32767;
      for (int n = 0; n < points; n++) begin
        if (data_re[n] > peak_high) peak_high = data_re[n];
        if (data_im[n] > peak_high) peak_high = data_im[n];
        if (data_re[n] < peak_low) peak_low = data_re[n];
        if (data_im[n] < peak_low) peak_low = data_im[n];
      end
      if (stage < radix4_stages)
        shift = radix4_shift(peak_high, peak_low);
      else
        shift = radix2_shift(peak_high, peak_low);
      result.shifts.push_back(shift);
      result.exponent += shift;

      if (stage < radix4_stages) begin
        quarter = 1 << (m - 2 - 2 * stage);
        span = quarter * 4;
        stride = TWIDDLE_POINTS / span;
        for (int base = 0; base < points; base += span) begin
          for (int r = 0; r < quarter; r++) begin
            for (int q = 0; q < 4; q++) begin
              position[q] = base + r + q * quarter;
              x_re[q] = data_re[position[q]];
              x_im[q] = data_im[position[q]];
            end

            // radix-4 butterfly
            y_re[0] = x_re[0] + x_re[1] + x_re[2] + x_re[3];
            y_im[0] = x_im[0] + x_im[1] + x_im[2] + x_im[3];
            y_re[1] = x_re[0] + x_im[1] - x_re[2] - x_im[3];
            y_im[1] = x_im[0] - x_re[1] - x_im[2] + x_re[3];
            y_re[2] = x_re[0] - x_re[1] + x_re[2] - x_re[3];
            y_im[2] = x_im[0] - x_im[1] + x_im[2] - x_im[3];
            y_re[3] = x_re[0] - x_im[1] - x_re[2] + x_im[3];
            y_im[3] = x_im[0] + x_re[1] - x_im[2] - x_re[3];

            for (int k = 0; k < 4; k++) begin
              y_re[k] = y_re[k] >>> shift;
              y_im[k] = y_im[k] >>> shift;
              if (y_re[k] > 32767 || y_re[k] < -32768 || y_im[k] > 32767 || y_im[k] < -32768)
                $fatal(1, "model: shifted butterfly output out of range");
              twiddle_index = k * r * stride;
              if (last)
                multiply_and_count(result, y_re[k], y_im[k], coef_re, coef_im, data_re[position[k]], data_im[position[k]]);
              else if (k == 0 || twiddle_index == 0) begin
                data_re[position[k]] = y_re[k];
                data_im[position[k]] = y_im[k];
                result.bypassed++;
              end
              else
                multiply_and_count(result, y_re[k], y_im[k], twiddle_re[twiddle_index], twiddle_im[twiddle_index],
                                   data_re[position[k]], data_im[position[k]]);
            end
          end
        end
      end
      else begin
        for (int pair = 0; pair < points; pair += 2) begin
          y_re[0] = (data_re[pair] + data_re[pair + 1]) >>> shift;
          y_im[0] = (data_im[pair] + data_im[pair + 1]) >>> shift;
          y_re[1] = (data_re[pair] - data_re[pair + 1]) >>> shift;
          y_im[1] = (data_im[pair] - data_im[pair + 1]) >>> shift;
          multiply_and_count(result, y_re[0], y_im[0], coef_re, coef_im, data_re[pair], data_im[pair]);
          multiply_and_count(result, y_re[1], y_im[1], coef_re, coef_im, data_re[pair + 1], data_im[pair + 1]);
        end
      end
    end

    // result beats, four positions each
    for (int beat = 0; beat < points / 4; beat++) begin
      logic [127:0] word;
      for (int lane = 0; lane < 4; lane++) begin
        word[32 * lane +: 16] = data_re[4 * beat + lane][15:0];
        word[32 * lane + 16 +: 16] = data_im[4 * beat + lane][15:0];
      end
      result.beats.push_back(word);
    end
    return result;
  endfunction

  function automatic void multiply_and_count(transform_result result, input int a, input int b, input int c, input int d,
                                             output int product_re, output int product_im);
    longint real_part;
    longint imag_part;
    real_part = longint'(a) * longint'(c) - longint'(b) * longint'(d);
    imag_part = longint'(a) * longint'(d) + longint'(b) * longint'(c);
    if ((real_part & 64'h7FFF) == 16384)
      result.ties++;
    if ((imag_part & 64'h7FFF) == 16384)
      result.ties++;
    product_re = round_product(real_part);
    product_im = round_product(imag_part);
    if (product_re != (real_part >>> 15) && product_re != (real_part >>> 15) + 1)
      result.saturated++;
    if (product_im != (imag_part >>> 15) && product_im != (imag_part >>> 15) + 1)
      result.saturated++;
  endfunction

  // deadline order modulo 2^20
  function automatic bit deadline_before(int a, int b);
    return ((a - b) & DEADLINE_MASK) >= DEADLINE_HALF;
  endfunction

  // strict queue order, control first and then the earlier deadline
  function automatic bit key_before(bit control_a, int deadline_a, bit control_b, int deadline_b);
    if (control_a != control_b)
      return control_a;
    return deadline_before(deadline_a, deadline_b);
  endfunction

  // late when the timebase has passed the deadline by 1 to 2^19 - 1 ticks
  function automatic bit is_late(int timebase, int deadline);
    int difference;
    difference = (timebase - deadline) & DEADLINE_MASK;
    return difference >= 1 && difference < DEADLINE_HALF;
  endfunction

  typedef enum int {WINDOW_NEW, WINDOW_QUEUED, WINDOW_LOADING, WINDOW_LOADED, WINDOW_COMPUTING,
                    WINDOW_SUSPENDED, WINDOW_DELIVERING, WINDOW_DONE, WINDOW_DEAD, WINDOW_DISCARDED} window_state_t;

  class window;
    int id;
    int address;
    int size_code;
    int carrier;
    bit control;
    int deadline;
    logic [31:0] coefficient;
    window_state_t state;
    int slot;
    longint accepted_cycle;
    longint load_start_cycle;
    longint load_end_cycle;
    longint compute_start_cycle;
    longint first_beat_cycle;
    longint last_beat_cycle;
    int loads;
    int drops;
    int load_serial;
    int prior_priority;
    bit suspended_once;
    bit resumed;
    bit start_visible;
    int data_kind;
    transform_result expected;

    function new(int id);
      this.id = id;
      state = WINDOW_NEW;
      slot = -1;
      loads = 0;
      drops = 0;
      load_serial = -1;
      prior_priority = 0;
      data_kind = 0;
      suspended_once = 0;
      resumed = 0;
      start_visible = 1;
      load_start_cycle = -1;
      load_end_cycle = -1;
      compute_start_cycle = -1;
      first_beat_cycle = -1;
      last_beat_cycle = -1;
    endfunction

    function bit valid_size();
      return size_code <= 5;
    endfunction

    function int points();
      return size_points(size_code);
    endfunction

    function int words();
      return window_words(size_code, address);
    endfunction

    function int first_word();
      return address >> 2;
    endfunction

    function logic [71:0] descriptor();
      logic [71:0] data;
      data[13:0] = address[13:0];
      data[16:14] = size_code[2:0];
      data[18:17] = carrier[1:0];
      data[19] = control;
      data[39:20] = deadline[19:0];
      data[71:40] = coefficient;
      return data;
    endfunction

    function int key();
      return (int'(control) << 22) | (carrier << 20) | deadline;
    endfunction

    function bit contains_word(int word);
      return ((word - first_word()) & (SAMPLE_WORDS - 1)) < words();
    endfunction

    function string name();
      return $sformatf("window %0d (%s, %0d points, carrier %0d, deadline 0x%05h, address 0x%04h)", id,
                       control ? "control" : "data", valid_size() ? points() : 0, carrier, deadline, address);
    endfunction
  endclass

  function automatic window decode(int id, logic [71:0] data);
    window w;
    w = new(id);
    w.address = int'(data[13:0]);
    w.size_code = int'(data[16:14]);
    w.carrier = int'(data[18:17]);
    w.control = data[19];
    w.deadline = int'(data[39:20]);
    w.coefficient = data[71:40];
    return w;
  endfunction

  // sorted deadline queue with slot tags
  class deadline_queue;
    window entries[$];
    int tags[$];

    function void clear();
      entries.delete();
      tags.delete();
    endfunction

    function int size();
      return entries.size();
    endfunction

    function void insert(window w);
      int place;
      place = entries.size();
      for (int i = 0; i < entries.size(); i++) begin
        if (key_before(w.control, w.deadline, entries[i].control, entries[i].deadline)) begin
          place = i;
          break;
        end
      end
      entries.insert(place, w);
      tags.insert(place, -1);
    endfunction

    function int find(window w);
      foreach (entries[i])
        if (entries[i] == w)
          return i;
      return -1;
    endfunction

    function window first_untagged();
      foreach (entries[i])
        if (tags[i] < 0)
          return entries[i];
      return null;
    endfunction

    function bit has_untagged_control();
      foreach (entries[i])
        if (tags[i] < 0 && entries[i].control)
          return 1;
      return 0;
    endfunction

    function void set_tag(window w, int slot);
      int i;
      i = find(w);
      if (i >= 0)
        tags[i] = slot;
    endfunction

    function void remove(window w);
      int i;
      i = find(w);
      if (i >= 0) begin
        entries.delete(i);
        tags.delete(i);
      end
    endfunction

    function window find_untagged_at(int word);
      foreach (entries[i])
        if (tags[i] < 0 && entries[i].first_word() == word)
          return entries[i];
      return null;
    endfunction
  endclass

  // compute start priority, loaded control first, then suspended, then loaded data
  function automatic int compute_priority(window w);
    if (w.state == WINDOW_LOADED && w.control)
      return 3;
    if (w.state == WINDOW_SUSPENDED)
      return 2;
    if (w.state == WINDOW_LOADED)
      return 1;
    return 0;
  endfunction

endpackage
