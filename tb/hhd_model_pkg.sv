// Port slice reference model

package hhd_model_pkg;

  localparam int MAX_ROWS = 7;
  localparam int ENTRIES = 32;
  localparam int BITMAPS = 512;
  localparam int BUCKETS = 512;
  localparam int HISTORY = 4;

  // Statistics counter numbers (stat_sel)
  localparam int STAT_PAIRS = 0;
  localparam int STAT_SAMPLED = 1;
  localparam int STAT_FLIPS = 2;
  localparam int STAT_CAPTURES = 3;
  localparam int STAT_REPLACEMENTS = 4;
  localparam int STAT_LOST = 5;
  localparam int STAT_REPORTS = 6;
  localparam int STAT_WINDOWS = 7;

  localparam logic [3:0] SBOX [16] = '{
    4'hC, 4'h5, 4'h6, 4'hB, 4'h9, 4'h0, 4'hA, 4'hD,
    4'h3, 4'hE, 4'hF, 4'h8, 4'h4, 4'h7, 4'h1, 4'h2
  };

  localparam logic [16:0] ROW_A [MAX_ROWS][4] = '{
    '{17'h1C863, 17'h0C99B, 17'h1DD37, 17'h1FE57},
    '{17'h1FDDD, 17'h1C7EB, 17'h17F8B, 17'h12DFB},
    '{17'h08479, 17'h186E1, 17'h05753, 17'h09D2B},
    '{17'h05693, 17'h146F1, 17'h1289F, 17'h0B2CB},
    '{17'h12BD3, 17'h0827D, 17'h141F1, 17'h1A4C5},
    '{17'h0D7BB, 17'h0E6CF, 17'h1947F, 17'h0D0E5},
    '{17'h1DD0B, 17'h1AE79, 17'h07C0F, 17'h12DDD}
  };

  localparam logic [16:0] ROW_C [MAX_ROWS] = '{
    17'h1857D, 17'h18748, 17'h1ECAF, 17'h168C1, 17'h0648D, 17'h13772, 17'h0678B
  };

  // Key mix
  function automatic logic [31:0] substitute(logic [31:0] x);
    logic [31:0] y;
    for (int n = 0; n < 8; n++)
      y[4*n +: 4] = SBOX[x[4*n +: 4]];
    return y;
  endfunction

  function automatic logic [31:0] permute(logic [31:0] x);
    logic [31:0] y;
    for (int i = 0; i < 31; i++)
      y[(8 * i) % 31] = x[i];
    y[31] = x[31];
    return y;
  endfunction

  function automatic logic [31:0] mix(logic [31:0] x, logic [31:0] k0, logic [31:0] k1,
                                      logic [31:0] k2);
    logic [31:0] y;
    y = permute(substitute(x ^ k0));
    y = permute(substitute(y ^ k1));
    y = permute(substitute(y ^ k2));
    y = permute(substitute(y ^ k0));
    y = permute(substitute(y ^ k1));
    return y;
  endfunction

  function automatic logic [31:0] key_mix(logic [31:0] src);
    return mix(src, 32'h3C6EF372, 32'hA54FF53A, 32'h510E527F);
  endfunction

  function automatic logic [31:0] map_mix(logic [31:0] src);
    return mix(src, 32'h9B05688C, 32'h1F83D9AB, 32'h5BE0CD19);
  endfunction

  // Pair hashes
  function automatic logic [8:0] bitmap_of(logic [31:0] src);
    logic [31:0] m;
    m = map_mix(src);
    return m[8:0];
  endfunction

  function automatic logic [5:0] bit_of(logic [31:0] src, logic [31:0] dst);
    logic [31:0] b;
    b = mix(dst ^ map_mix(src), 32'h6A09E667, 32'hBB67AE85, 32'h243F6A88);
    return b[5:0];
  endfunction

  function automatic logic [15:0] sample_hash(logic [31:0] src, logic [31:0] dst);
    logic [31:0] s;
    s = mix(dst ^ key_mix(src), 32'h85A308D3, 32'h13198A2E, 32'h03707344);
    return s[15:0];
  endfunction

  // Row index from the mixed key
  function automatic logic [8:0] row_index_of_mix(int row, logic [31:0] mixed);
    logic [31:0] sum;
    sum = 32'(ROW_C[row]);
    for (int b = 0; b < 4; b++)
      sum += 32'(ROW_A[row][b]) * 32'(mixed[8*b +: 8]);
    return sum[16:8];
  endfunction

  function automatic logic [8:0] row_index(int row, logic [31:0] src);
    return row_index_of_mix(row, key_mix(src));
  endfunction

  // Flip weight, Q12.4
  function automatic logic [15:0] weight(int zeros);
    return 16'(1024 / zeros);
  endfunction

  typedef struct {
    int window;
    logic [31:0] key;
    logic [15:0] estimate;
    logic last;
  } report_beat_t;

  // Model of one slice, stepped once per clock cycle with the values at its
  // input pins. Call reset() for every cycle in which rst_n is 0 and step()
  // for every other cycle. Expected report beats collect in expected, in
  // order, each with the number of its window (0 is the first window after
  // reset). stat() gives a counter as it reads once a boundary has passed
  // the whole slice, except counter 6, which follows the report port and is
  // given per window in window_reports.
  class hhd_slice_model;

    int rows;

    // Settings of the running window
    logic [15:0] sample_threshold;
    logic [15:0] capture_threshold;
    logic [15:0] report_threshold;

    // Bit array and sketch rows
    logic [63:0] bitmap [BITMAPS];
    logic [15:0] bucket [MAX_ROWS][BUCKETS];

    // Candidate table
    bit held [ENTRIES];
    logic [31:0] entry_key [ENTRIES];
    logic [8:0] entry_index [ENTRIES][MAX_ROWS];
    logic [15:0] entry_value [ENTRIES][MAX_ROWS];

    // Victim search results and table changes of the last cycles, [0] the latest
    int victim_history [HISTORY];
    logic [15:0] victim_min_history [HISTORY];
    bit change_history [HISTORY];
    bit change_now;

    // Counters
    logic [31:0] running [6];
    logic [31:0] shown [6];
    logic [31:0] windows_ended;

    // Window bookkeeping
    int window;
    longint cycle;
    bit started;
    bit first_pair_pending;
    longint first_pair_cycle [int];

    report_beat_t expected [$];
    report_beat_t history [$];
    int window_reports [$];
    int window_captures [$];

    // Event counts for test coverage
    int candidates;
    int replacements_total;
    int lost_to_search;
    int lost_to_minimum;
    int replaced_grown;
    int candidate_after_replacement [5];
    longint last_replacement_cycle;
    int threshold_sensitive_falling;
    int threshold_sensitive_rising;
    int capture_sensitive;
    int sample_sensitive;

    // Flips and settings around the last boundary, for the settings goals
    logic [15:0] recent_min [16];
    longint recent_cycle [16];
    int recent_next;
    logic [15:0] previous_sample;
    bit previous_known;
    longint window_start_cycle;

    function new(int rows = 6);
      this.rows = rows;
      candidates = 0;
      replacements_total = 0;
      lost_to_search = 0;
      lost_to_minimum = 0;
      replaced_grown = 0;
      for (int g = 0; g < 5; g++)
        candidate_after_replacement[g] = 0;
      threshold_sensitive_falling = 0;
      threshold_sensitive_rising = 0;
      capture_sensitive = 0;
      sample_sensitive = 0;
      reset();
    endfunction

    // Clear everything, as rst_n does
    function void reset();
      clear_window();
      for (int i = 0; i < 6; i++) begin
        running[i] = 0;
        shown[i] = 0;
      end
      for (int h = 0; h < HISTORY; h++) begin
        victim_history[h] = -1;
        victim_min_history[h] = 0;
        change_history[h] = 0;
      end
      windows_ended = 0;
      window = 0;
      cycle = 0;
      started = 0;
      first_pair_pending = 0;
      first_pair_cycle.delete();
      expected.delete();
      history.delete();
      window_reports.delete();
      window_captures.delete();
      for (int i = 0; i < 16; i++) begin
        recent_min[i] = '0;
        recent_cycle[i] = -1000;
      end
      recent_next = 0;
      previous_sample = '0;
      previous_known = 0;
      window_start_cycle = 0;
      sample_threshold = 16'hFFFF;
      capture_threshold = 16'h0300;
      report_threshold = 16'h0800;
      last_replacement_cycle = -100;
    endfunction

    // Empty the bit array, the rows and the table
    function void clear_window();
      for (int m = 0; m < BITMAPS; m++)
        bitmap[m] = '0;
      for (int r = 0; r < MAX_ROWS; r++)
        for (int b = 0; b < BUCKETS; b++)
          bucket[r][b] = '0;
      for (int e = 0; e < ENTRIES; e++)
        held[e] = 0;
    endfunction

    function logic [15:0] entry_min(int e);
      logic [15:0] m;
      m = entry_value[e][0];
      for (int r = 1; r < rows; r++)
        if (entry_value[e][r] < m)
          m = entry_value[e][r];
      return m;
    endfunction

    function bit heavy(int e, logic [15:0] threshold);
      for (int r = 0; r < rows; r++)
        if (entry_value[e][r] < threshold)
          return 0;
      return 1;
    endfunction

    // Close the window: frozen copy, recovery beats, counter copies
    // Calls are kept out of the conditions in loops below, because the
    // simulator's optimizer was seen to drop a count updated under such a
    // condition.
    function void end_window(logic [15:0] next_report);
      int first;
      bit now_heavy;
      bit next_heavy;
      report_beat_t beat;
      first = history.size();
      for (int e = 0; e < ENTRIES; e++) begin
        now_heavy = heavy(e, report_threshold);
        next_heavy = heavy(e, next_report);
        if (held[e] && now_heavy) begin
          beat.window = window;
          beat.key = entry_key[e];
          beat.estimate = entry_min(e);
          beat.last = 0;
          expected.push_back(beat);
          history.push_back(beat);
        end
        if (held[e] && now_heavy != next_heavy) begin
          if (next_report < report_threshold)
            threshold_sensitive_falling++;
          else
            threshold_sensitive_rising++;
        end
      end
      window_reports.push_back(history.size() - first);
      beat.window = window;
      beat.key = '0;
      beat.estimate = '0;
      beat.last = 1;
      expected.push_back(beat);
      history.push_back(beat);
      window_captures.push_back(int'(running[STAT_CAPTURES]));
      for (int i = 0; i < 6; i++) begin
        shown[i] = running[i];
        running[i] = 0;
      end
      windows_ended++;
      window++;
      clear_window();
    endfunction

    // One clock cycle as the pins see it
    function void step(logic pair_valid, logic [31:0] pair_src, logic [31:0] pair_dst,
                       logic win_tick, logic [15:0] cfg_sample, logic [15:0] cfg_capture,
                       logic [15:0] cfg_report);
      change_now = 0;

      // Start a window at a tick, or take the settings in the first cycle after reset
      if (win_tick) begin
        for (int i = 0; i < 16; i++)
          if (cycle - recent_cycle[i] <= 16 &&
              (recent_min[i] >= capture_threshold) != (recent_min[i] >= cfg_capture))
            capture_sensitive++;
        previous_sample = sample_threshold;
        previous_known = started;
        window_start_cycle = cycle;
        end_window(cfg_report);
        change_now = 1;
      end
      if (win_tick || !started) begin
        sample_threshold = cfg_sample;
        capture_threshold = cfg_capture;
        report_threshold = cfg_report;
        first_pair_pending = 1;
        started = 1;
      end

      if (pair_valid) begin
        if (first_pair_pending)
          first_pair_cycle[window] = cycle;
        first_pair_pending = 0;
        take_pair(pair_src, pair_dst);
      end

      // Record the victim search of the table as this cycle leaves it
      for (int h = HISTORY - 1; h > 0; h--) begin
        victim_history[h] = victim_history[h-1];
        victim_min_history[h] = victim_min_history[h-1];
        change_history[h] = change_history[h-1];
      end
      search_victim(victim_history[0], victim_min_history[0]);
      change_history[0] = change_now;
      cycle++;
    endfunction

    function void search_victim(output int victim, output logic [15:0] victim_min);
      logic [15:0] m;
      victim = -1;
      victim_min = '1;
      for (int e = 0; e < ENTRIES; e++) begin
        m = entry_min(e);
        if (held[e] && (victim < 0 || m < victim_min)) begin
          victim = e;
          victim_min = m;
        end
      end
    endfunction

    function void take_pair(logic [31:0] src, logic [31:0] dst);
      logic [8:0] map;
      logic [5:0] j;
      logic [31:0] mixed;
      logic [8:0] index [MAX_ROWS];
      logic [15:0] value [MAX_ROWS];
      logic [16:0] sum;
      logic [15:0] w;
      logic [15:0] hash;
      int zeros;

      running[STAT_PAIRS]++;
      hash = sample_hash(src, dst);
      if (previous_known && cycle - window_start_cycle < 16 &&
          (hash <= sample_threshold) != (hash <= previous_sample))
        sample_sensitive++;
      if (hash > sample_threshold)
        return;
      running[STAT_SAMPLED]++;

      // Set the bit
      map = bitmap_of(src);
      j = bit_of(src, dst);
      if (bitmap[map][j])
        return;
      zeros = 64 - $countones(bitmap[map]);
      bitmap[map][j] = 1'b1;
      running[STAT_FLIPS]++;

      // Add the weight in every row
      w = weight(zeros);
      mixed = key_mix(src);
      for (int r = 0; r < rows; r++) begin
        index[r] = row_index_of_mix(r, mixed);
        sum = {1'b0, bucket[r][index[r]]} + {1'b0, w};
        value[r] = sum[16] ? 16'hFFFF : sum[15:0];
        bucket[r][index[r]] = value[r];
      end

      take_flip(src, index, value);
    endfunction

    // Candidate rules 2 to 5 for one flip
    function void take_flip(logic [31:0] src, logic [8:0] index [MAX_ROWS],
                            logic [15:0] value [MAX_ROWS]);
      logic [15:0] m;
      int free;
      int victim;
      bit recent;

      // Update held entries that share a bucket
      for (int e = 0; e < ENTRIES; e++)
        if (held[e])
          for (int r = 0; r < rows; r++)
            if (entry_index[e][r] == index[r])
              entry_value[e][r] = value[r];

      // Decide whether the flip is a candidate
      m = value[0];
      for (int r = 1; r < rows; r++)
        if (value[r] < m)
          m = value[r];
      recent_min[recent_next] = m;
      recent_cycle[recent_next] = cycle;
      recent_next = (recent_next + 1) % 16;
      if (m < capture_threshold)
        return;
      for (int e = 0; e < ENTRIES; e++)
        if (held[e] && entry_key[e] == src)
          return;
      candidates++;
      if (cycle - last_replacement_cycle >= 1 && cycle - last_replacement_cycle <= 4)
        candidate_after_replacement[cycle - last_replacement_cycle]++;

      // Capture into the lowest free entry
      free = -1;
      for (int e = ENTRIES - 1; e >= 0; e--)
        if (!held[e])
          free = e;
      if (free >= 0) begin
        load_entry(free, src, index, value);
        running[STAT_CAPTURES]++;
        return;
      end

      // Replace the victim found 4 cycles earlier, unless the table changed since
      victim = victim_history[HISTORY-1];
      recent = 0;
      for (int h = 0; h < HISTORY - 1; h++)
        recent |= change_history[h];
      if (recent) begin
        lost_to_search++;
        running[STAT_LOST]++;
      end else if (victim < 0 || m <= victim_min_history[HISTORY-1]) begin
        lost_to_minimum++;
        running[STAT_LOST]++;
      end else begin
        if (entry_min(victim) != victim_min_history[HISTORY-1])
          replaced_grown++;
        load_entry(victim, src, index, value);
        running[STAT_CAPTURES]++;
        running[STAT_REPLACEMENTS]++;
        replacements_total++;
        last_replacement_cycle = cycle;
      end
    endfunction

    function void load_entry(int e, logic [31:0] src, logic [8:0] index [MAX_ROWS],
                             logic [15:0] value [MAX_ROWS]);
      held[e] = 1;
      entry_key[e] = src;
      for (int r = 0; r < rows; r++) begin
        entry_index[e][r] = index[r];
        entry_value[e][r] = value[r];
      end
      change_now = 1;
    endfunction

    // Counter value once the last boundary has passed every stage
    function logic [31:0] stat(int sel);
      if (sel < 6)
        return shown[sel];
      if (sel == STAT_WINDOWS)
        return windows_ended;
      return window_reports.size() > 0 ? 32'(window_reports[$]) : 32'd0;
    endfunction

  endclass

endpackage
