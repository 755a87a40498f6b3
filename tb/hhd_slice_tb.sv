// Port slice testbench

`timescale 1ns / 1ps

module hhd_slice_tb;

  import hhd_model_pkg::*;

  localparam logic [15:0] DEFAULT_SAMPLE = 16'hFFFF;
  localparam logic [15:0] DEFAULT_CAPTURE = 16'h0300;
  localparam logic [15:0] DEFAULT_REPORT = 16'h0800;
  localparam int ROWS = 7;
  localparam int MIN_WINDOW = 256;
  localparam int STAT_DELAY = 128;
  localparam int RECOVERY_LIMIT = 64;
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  // Run options
  real period_ns = 0.672;
  string test = "workload";
  int seed = 1;
  bit stalls = 0;
  int watchdog_cycles = 60000;

  // Design under test
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pair_valid = 1'b0;
  logic [31:0] pair_src = '0;
  logic [31:0] pair_dst = '0;
  logic win_tick = 1'b0;
  logic [15:0] cfg_sample = DEFAULT_SAMPLE;
  logic [15:0] cfg_capture = DEFAULT_CAPTURE;
  logic [15:0] cfg_report = DEFAULT_REPORT;
  logic rep_valid;
  logic rep_ready = 1'b1;
  logic [31:0] rep_key;
  logic [15:0] rep_est;
  logic rep_last;
  logic [2:0] stat_sel = '0;
  logic [31:0] stat_value;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;

  hhd_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .pair_valid(pair_valid),
    .pair_src(pair_src),
    .pair_dst(pair_dst),
    .win_tick(win_tick),
    .cfg_sample(cfg_sample),
    .cfg_capture(cfg_capture),
    .cfg_report(cfg_report),
    .rep_valid(rep_valid),
    .rep_ready(rep_ready),
    .rep_key(rep_key),
    .rep_est(rep_est),
    .rep_last(rep_last),
    .stat_sel(stat_sel),
    .stat_value(stat_value),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Bench state
  hhd_slice_model model;
  longint edges = 0;
  int errors = 0;
  bit judging = 1'b0;
  bit reset_seen = 1'b0;
  int resets = 0;

  // Report port state
  int windows_done = 0;
  longint last_done_cycle = -1000;
  bit hold_pending = 1'b0;
  logic [48:0] hold_beat = '0;
  bit offered_unexpected = 1'b0;
  int deadline_missed = -1;
  int worst_recovery = 0;
  int beats_total = 0;
  int stall_cycles = 0;
  report_beat_t received [$];
  bit late_window [int];
  int late_sent [int];
  int late_overruns = 0;
  bit hold_ready = 1'b0;

  // Statistics reader state
  int stat_pipe [3] = '{-1, -1, -1};
  int sweep_step = -1;
  longint sweep_due = NEVER;
  int sweeps_done = 0;
  int swept_windows = -1;
  bit reports_read_pending = 1'b0;
  int reports_reads = 0;
  int reports_reads_missed = 0;
  logic [31:0] stat_seen [8];
  longint pairs_counted = 0;

  // Counter figures that stat_value shows in every cycle: the old figure
  // before the change edge, the new one from it
  logic [31:0] figure_old [8];
  logic [31:0] figure_new [8];
  longint figure_change [8];

  // Counter 6 can change in consecutive cycles, when rep_last beats follow
  // each other, so its figures queue with the edge from which each shows
  logic [31:0] report_figure [$];
  longint report_figure_from [$];

  // Read of stat_value in every cycle
  int select_seen [2] = '{-1, -1};
  longint stat_judged_from = NEVER;
  int reports_moved = 0;
  longint stat_cycles_checked = 0;
  longint unsigned select_state = 64'h2545_F491_4F6C_DD1D;

  // Counter watch over a boundary: one counter held on stat_sel from the tick
  localparam int WATCH_IDLE = -1;
  int watch_sel = WATCH_IDLE;
  int watch_next = 0;
  longint watch_tick_edge = 0;
  longint watch_last_edge = NEVER;
  logic [31:0] watch_old = '0;
  logic [31:0] watch_new = '0;
  int watches_done = 0;

  // Stimulus state
  longint last_tick_edge = 0;
  longint planned_tick_edge = NEVER;
  int window_left = 0;
  bit tick_request = 1'b0;
  bit release_request = 1'b0;
  int next_length = 0;
  logic [15:0] next_sample = DEFAULT_SAMPLE;
  logic [15:0] next_capture = DEFAULT_CAPTURE;
  logic [15:0] next_report = DEFAULT_REPORT;
  longint pairs_offered = 0;
  longint pairs_accepted = 0;
  int timed_windows = 1 << 30;
  realtime first_pair_time = 0;
  realtime last_pair_time = 0;
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  // Checks
  function automatic void fail(string message);
    errors++;
    $error("cycle %0d: %s", edges, message);
  endfunction

  function automatic void goal(bit met, string message);
    if (met)
      $display("GOAL met: %s", message);
    else
      fail($sformatf("goal not met: %s", message));
  endfunction

  function automatic string beat_text(logic [31:0] key, logic [15:0] estimate, logic last);
    return $sformatf("key %08h est %04h last %0b", key, estimate, last);
  endfunction

  // Random numbers
  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int below(int n);
    return int'(random_word() % 32'(n));
  endfunction

  // Model restart after a reset
  function automatic void restart();
    model.reset();
    judging = 1'b1;
    windows_done = 0;
    last_done_cycle = -1000;
    hold_pending = 1'b0;
    offered_unexpected = 1'b0;
    deadline_missed = -1;
    received.delete();
    stat_pipe = '{-1, -1, -1};
    sweep_step = -1;
    sweep_due = edges + STAT_DELAY;
    swept_windows = -1;
    reports_read_pending = 1'b0;
    last_tick_edge = edges;
    for (int sel = 0; sel < 8; sel++) begin
      figure_old[sel] = '0;
      figure_new[sel] = '0;
      figure_change[sel] = 0;
    end
    report_figure = '{32'd0};
    report_figure_from = '{0};
    select_seen = '{-1, -1};
    stat_judged_from = edges + 2;
    reports_moved = 0;
  endfunction

  // Beat on the report port
  function automatic void take_beat();
    report_beat_t want;
    report_beat_t got;
    if (model.expected.size() == 0) begin
      fail($sformatf("beat moved with none expected: %s", beat_text(rep_key, rep_est, rep_last)));
      return;
    end
    want = model.expected.pop_front();

    // A window whose walk was cut short sends the first reports of its walk
    // and then its rep_last, so its other reports are dropped at the rep_last
    if (late_window.exists(want.window) && !want.last && rep_last === 1'b1) begin
      while (!want.last)
        want = model.expected.pop_front();
    end
    if (rep_key !== want.key || rep_est !== want.estimate || rep_last !== want.last)
      fail($sformatf("window %0d beat: expected %s, got %s", want.window,
                     beat_text(want.key, want.estimate, want.last),
                     beat_text(rep_key, rep_est, rep_last)));
    got = want;
    got.key = rep_key;
    got.estimate = rep_est;
    got.last = rep_last;
    received.push_back(got);
    beats_total++;
    if (!want.last)
      reports_moved++;
    if (want.last) begin
      int latency;
      if (late_window.exists(want.window))
        late_sent[want.window] = reports_moved;
      report_figure.push_back(32'(reports_moved));
      report_figure_from.push_back(edges + 3);
      latency = -1;
      if (model.first_pair_cycle.exists(want.window + 1))
        latency = int'(model.cycle - model.first_pair_cycle[want.window + 1]);
      if (latency > worst_recovery)
        worst_recovery = latency;
      windows_done++;
      last_done_cycle = model.cycle;
      if (watch_sel == STAT_REPORTS)
        watch_last_edge = edges;
      $display("[%0d] window %0d: %0d reports, rep_last %0d cycles after the next window's first pair",
               edges, want.window, reports_moved, latency);
      reports_moved = 0;
    end
  endfunction

  // Report port checks for one edge
  function automatic void check_port(bit in_reset);
    logic [48:0] beat;
    beat = {rep_key, rep_est, rep_last};
    if ($isunknown(rep_valid)) begin
      if (!in_reset)
        fail("rep_valid unknown");
    end else if (rep_valid) begin
      if (!in_reset && $isunknown(beat))
        fail($sformatf("beat unknown: %s", beat_text(rep_key, rep_est, rep_last)));
      if (!in_reset && hold_pending && beat !== hold_beat)
        fail($sformatf("beat changed while stalled: was %s, now %s",
                       beat_text(hold_beat[48:17], hold_beat[16:1], hold_beat[0]),
                       beat_text(rep_key, rep_est, rep_last)));
      if (rep_ready === 1'b1)
        take_beat();
      else if (!in_reset && model.expected.size() == 0 && !offered_unexpected) begin
        offered_unexpected = 1'b1;
        fail($sformatf("beat offered with none expected: %s", beat_text(rep_key, rep_est, rep_last)));
      end
    end else if (!in_reset && hold_pending) begin
      fail("rep_valid fell before the beat moved");
    end
    hold_pending = !in_reset && rep_valid === 1'b1 && rep_ready !== 1'b1;
    hold_beat = beat;
    if (rep_valid === 1'b1 && rep_ready !== 1'b1)
      stall_cycles++;
  endfunction

  // Recovery time limit, with rep_ready held at 1
  function automatic void check_recovery_time();
    int window;
    window = windows_done;
    if (stalls || window >= int'(model.windows_ended) || deadline_missed == window)
      return;
    if (late_window.exists(window) || late_window.exists(window - 1))
      return;
    if (!model.first_pair_cycle.exists(window + 1))
      return;
    if (model.cycle - model.first_pair_cycle[window + 1] > RECOVERY_LIMIT) begin
      deadline_missed = window;
      fail($sformatf("rep_last of window %0d not sent within %0d cycles after the next window's first pair",
                     window, RECOVERY_LIMIT));
    end
  endfunction

  // Expected counter value
  function automatic logic [31:0] stat_expected(int sel);
    if (sel == STAT_REPORTS)
      return report_figure[$];
    return model.stat(sel);
  endfunction

  function automatic bit reports_settled();
    return windows_done == int'(model.windows_ended) && model.cycle - last_done_cycle >= 4;
  endfunction

  function automatic bit stat_window_open();
    return edges >= last_tick_edge + STAT_DELAY && edges + 16 < planned_tick_edge;
  endfunction

  // Read back one counter, 2 cycles after its select
  function automatic void check_stat(int code);
    int sel;
    logic [31:0] want;
    sel = code % 8;
    if ($isunknown(stat_value)) begin
      fail($sformatf("stat_value unknown for stat_sel %0d", sel));
      return;
    end
    stat_seen[sel] = stat_value;
    if (code >= 8)
      return;
    want = stat_expected(sel);
    if (stat_value !== want)
      fail($sformatf("stat_sel %0d after window %0d: expected %0d, got %0d", sel,
                     int'(model.windows_ended) - 1, want, stat_value));
    if (sel == STAT_REPORTS)
      reports_reads++;
  endfunction

  // Check stat_value against the counter selected 2 cycles before
  function automatic void check_every_stat();
    int sel;
    logic [31:0] want;
    sel = select_seen[1];
    if (sel >= 0 && edges >= stat_judged_from) begin
      while (report_figure_from.size() > 1 && report_figure_from[1] <= edges) begin
        void'(report_figure.pop_front());
        void'(report_figure_from.pop_front());
      end
      if (sel == STAT_REPORTS)
        want = report_figure[0];
      else
        want = edges >= figure_change[sel] ? figure_new[sel] : figure_old[sel];
      if (stat_value !== want)
        fail($sformatf("stat_value for stat_sel %0d: expected %0d, got %0d", sel, want, stat_value));
      stat_cycles_checked++;
    end
    select_seen[1] = select_seen[0];
    select_seen[0] = $isunknown(stat_sel) ? -1 : int'(stat_sel);
  endfunction

  // Take the new figures of the counters that a tick copies
  function automatic void note_tick_figures();
    for (int sel = 0; sel < 8; sel++) begin
      if (sel != STAT_REPORTS) begin
        figure_old[sel] = figure_new[sel];
        figure_new[sel] = model.stat(sel);
        figure_change[sel] = edges + watch_latency(sel);
      end
    end
  endfunction

  // Select of a free cycle, from a generator of its own so that the stimulus
  // stays as it was
  function automatic logic [2:0] free_select();
    select_state ^= select_state << 13;
    select_state ^= select_state >> 7;
    select_state ^= select_state << 17;
    return select_state[42:40];
  endfunction

  // Drive the statistics select for the next cycle
  function automatic void drive_stat();
    int code;
    code = -1;
    if (sweep_step < 0 && sweep_due != NEVER && edges >= sweep_due) begin
      sweep_due = NEVER;
      if (stat_window_open())
        sweep_step = 0;
      else
        $display("[%0d] counter sweep skipped near a boundary", edges);
    end
    if (sweep_step >= 0) begin
      code = sweep_step;
      if (sweep_step == STAT_REPORTS && !reports_settled()) begin
        code = STAT_REPORTS + 8;
        reports_read_pending = 1'b1;
      end
      sweep_step++;
      if (sweep_step == 8) begin
        sweep_step = -1;
        sweeps_done++;
        swept_windows = int'(model.windows_ended);
      end
    end else if (reports_read_pending && stat_window_open() && reports_settled()) begin
      code = STAT_REPORTS;
      reports_read_pending = 1'b0;
    end
    stat_pipe[0] = code;
    if (code >= 0)
      stat_sel <= 3'(code % 8);
    else if (watch_sel == WATCH_IDLE)
      stat_sel <= free_select();
  endfunction

  // Cycles from the tick cycle to the first cycle in which stat_value shows a
  // counter's new figure, with stat_sel held; counter 6 counts from the cycle
  // in which rep_last moves instead
  function automatic int watch_latency(int sel);
    case (sel)
      STAT_PAIRS, STAT_SAMPLED, STAT_WINDOWS: return 6;
      STAT_FLIPS: return 9;
      STAT_REPORTS: return 3;
      default: return 14;
    endcase
  endfunction

  // Hold one counter on stat_sel across the boundary, a new one at each tick.
  // Counter 6 is left out where a stall or a late window moves rep_last.
  function automatic void start_watch();
    int sel;
    sel = watch_next;
    watch_next = (watch_next + 1) % 8;
    if (sel == STAT_REPORTS && (stalls || late_window.size() > 0))
      return;
    watch_sel = sel;
    watch_tick_edge = edges;
    watch_last_edge = NEVER;
    if (sel == STAT_REPORTS) begin
      watch_old = stat_expected(sel);
      watch_new = 32'(model.window_reports[$]);
    end else begin
      watch_new = model.stat(sel);
    end
    stat_sel <= 3'(sel);
  endfunction

  // Check stat_value in each cycle of the watch, from the first that shows the held select
  function automatic void check_watch();
    longint since;
    longint change;
    logic [31:0] want;
    since = edges - watch_tick_edge;
    if (since < 3)
      return;
    if (watch_sel == STAT_REPORTS)
      change = watch_last_edge == NEVER ? NEVER : watch_last_edge + 3;
    else
      change = watch_tick_edge + watch_latency(watch_sel);
    want = edges < change ? watch_old : watch_new;
    if (stat_value !== want)
      fail($sformatf("stat_sel %0d held over the boundary, %0d cycles after the tick: expected %0d, got %0d",
                     watch_sel, since, want, stat_value));
    if (edges >= change + 2) begin
      watch_sel = WATCH_IDLE;
      watches_done++;
    end else if (since > 200) begin
      fail($sformatf("stat_sel %0d held over the boundary: no change seen in 200 cycles", watch_sel));
      watch_sel = WATCH_IDLE;
    end
  endfunction

  // Print the counters of a finished sweep
  function automatic void print_counters();
    $display("[%0d] counters after window %0d: pairs %0d sampled %0d flips %0d captures %0d replacements %0d lost %0d reports %0d windows %0d",
             edges, int'(model.windows_ended) - 1, stat_seen[0], stat_seen[1], stat_seen[2],
             stat_seen[3], stat_seen[4], stat_seen[5], stat_seen[6], stat_seen[7]);
  endfunction

  // Monitor and model, once per edge
  always @(posedge clk) begin
    edges++;
    if (model != null) begin
      if (rst_n !== 1'b1) begin
        if (!reset_seen) begin
          resets++;
          reset_seen = 1'b1;
        end
        stat_pipe = '{-1, -1, -1};
        sweep_step = -1;
        watch_sel = WATCH_IDLE;
        select_seen = '{-1, -1};
        if (judging)
          check_port(1'b1);
      end else begin
        if (reset_seen) begin
          reset_seen = 1'b0;
          restart();
        end
        if (judging) begin
          check_port(1'b0);
          check_recovery_time();
          check_every_stat();

          // Counter read-back
          if (stat_pipe[2] >= 0) begin
            check_stat(stat_pipe[2]);
            if (stat_pipe[2] % 8 == 7 && swept_windows >= 1) begin
              print_counters();
              pairs_counted += stat_seen[0];
            end
          end
          stat_pipe[2] = stat_pipe[1];
          stat_pipe[1] = stat_pipe[0];
          stat_pipe[0] = -1;

          // Window bookkeeping
          if (win_tick === 1'b1) begin
            if (windows_done < int'(model.windows_ended) && late_window.exists(windows_done))
              late_overruns++;
            else if (windows_done < int'(model.windows_ended))
              fail($sformatf("reports of window %0d still pending when window %0d ended",
                             windows_done, model.windows_ended));
            last_tick_edge = edges;
            sweep_due = edges + STAT_DELAY;
          end
          if ($isunknown({pair_valid, win_tick, cfg_sample, cfg_capture, cfg_report}) ||
              (pair_valid === 1'b1 && $isunknown({pair_src, pair_dst})))
            fail("bench drove an unknown input");
          if (watch_sel != WATCH_IDLE)
            check_watch();
          if (win_tick === 1'b1 && watch_sel == WATCH_IDLE)
            watch_old = stat_expected(watch_next);
          model.step(pair_valid, pair_src, pair_dst, win_tick, cfg_sample, cfg_capture, cfg_report);
          if (win_tick === 1'b1)
            note_tick_figures();
          if (win_tick === 1'b1 && watch_sel == WATCH_IDLE)
            start_watch();
          if (pair_valid === 1'b1 && model.window < timed_windows) begin
            if (pairs_accepted == 0)
              first_pair_time = $realtime;
            last_pair_time = $realtime;
            pairs_accepted++;
          end
          drive_stat();
        end
      end
    end
  end

  // Report port back-pressure
  int stall_left = 0;

  always @(negedge clk) begin
    if (hold_ready) begin
      rep_ready = 1'b0;
      stall_left = 0;
    end else if (!stalls || edges + 96 >= planned_tick_edge) begin
      rep_ready = 1'b1;
      stall_left = 0;
    end else if (stall_left > 0) begin
      rep_ready = 1'b0;
      stall_left--;
    end else begin
      int draw;
      rep_ready = 1'b1;
      draw = below(100);
      if (draw < 10)
        stall_left = 1 + below(3);
      else if (draw < 14)
        stall_left = 4 + below(40);
      else if (draw < 15)
        stall_left = 60 + below(120);
    end
  end

  // One cycle of stimulus
  task automatic drive(logic valid, logic [31:0] src = '0, logic [31:0] dst = '0);
    @(negedge clk);
    // Every reset ends with a pair in its first cycle
    if (release_request) begin
      if (!valid) begin
        valid = 1'b1;
        src = random_word();
        dst = random_word();
      end
      rst_n = 1'b1;
      release_request = 1'b0;
      planned_tick_edge = edges + 1 + next_length;
    end
    if (tick_request) begin
      win_tick = 1'b1;
      cfg_sample = next_sample;
      cfg_capture = next_capture;
      cfg_report = next_report;
      tick_request = 1'b0;
      planned_tick_edge = edges + 1 + next_length;
    end else begin
      win_tick = 1'b0;
    end
    if (window_left <= 0) begin
      fail("bench drove past the planned window length");
      window_left = 1;
    end
    window_left--;
    pair_valid = valid;
    pair_src = valid ? src : random_word();
    pair_dst = valid ? dst : random_word();
    if (valid)
      pairs_offered++;
  endtask

  task automatic idle(int cycles);
    repeat (cycles)
      drive(1'b0);
  endtask

  task automatic idle_to_end();
    while (window_left > 0)
      drive(1'b0);
  endtask

  // Plan the next window; its tick goes with the next driven cycle
  task automatic start_window(int length, logic [15:0] sample, logic [15:0] capture,
                              logic [15:0] report);
    if (window_left != 0)
      fail($sformatf("bench started a window with %0d cycles of the last one left", window_left));
    if (length < MIN_WINDOW)
      fail($sformatf("bench planned a window of %0d cycles", length));
    tick_request = 1'b1;
    window_left = length;
    next_length = length;
    next_sample = sample;
    next_capture = capture;
    next_report = report;
    $display("[%0d] window %0d: %0d cycles, cfg_sample %04h cfg_capture %04h cfg_report %04h",
             edges, model.window + 1, length, sample, capture, report);
  endtask

  // Reset with pairs still offered; the release goes with the next driven cycle.
  // The thresholds driven in reset are those of the first window.
  task automatic reset_slice(int cycles, int first_length, logic [15:0] capture = DEFAULT_CAPTURE,
                             logic [15:0] report = DEFAULT_REPORT);
    for (int c = 0; c < cycles; c++) begin
      @(negedge clk);
      rst_n = 1'b0;
      win_tick = 1'b0;
      cfg_sample = DEFAULT_SAMPLE;
      cfg_capture = capture;
      cfg_report = report;
      pair_valid = random_word() % 2;
      pair_src = random_word();
      pair_dst = random_word();
    end
    planned_tick_edge = NEVER;
    release_request = 1'b1;
    tick_request = 1'b0;
    window_left = first_length;
    next_length = first_length;
    $display("[%0d] reset for %0d cycles, first window %0d cycles, cfg_capture %04h cfg_report %04h",
             edges, cycles, first_length, capture, report);
  endtask

  // End the last window and wait for its reports and counters
  task automatic drain();
    start_window(4 * MIN_WINDOW, DEFAULT_SAMPLE, DEFAULT_CAPTURE, DEFAULT_REPORT);
    drive(1'b1, random_word(), random_word());
    drive(1'b1, random_word(), random_word());
    while (window_left > 16 && (model.expected.size() != 0 || sweep_step >= 0 ||
           swept_windows != int'(model.windows_ended) || reports_read_pending || stat_pipe[2] >= 0 ||
           stat_pipe[1] >= 0 || stat_pipe[0] >= 0))
      drive(1'b0);
    if (model.expected.size() != 0)
      fail($sformatf("%0d expected beats never arrived", model.expected.size()));
    if (swept_windows != int'(model.windows_ended) || reports_read_pending)
      fail("counters of the last window were not read back");
  endtask

  // Traffic sources
  logic [31:0] heavy_key [16];
  int heavy_share [16];
  int heavy_count = 0;
  int heavy_permille = 0;
  int valid_percent = 100;
  logic [31:0] light_key [2048];

  task automatic make_hosts(int count, int permille);
    int total;
    heavy_count = count;
    heavy_permille = permille;
    total = 0;
    for (int h = 0; h < count; h++) begin
      heavy_key[h] = random_word();
      heavy_share[h] = 1000 / (h + 2);
      total += heavy_share[h];
    end
    for (int h = 0; h < count; h++)
      heavy_share[h] = heavy_share[h] * 1000 / total;
    for (int l = 0; l < 2048; l++)
      light_key[l] = random_word();
  endtask

  function automatic int pick_heavy();
    int draw;
    draw = below(1000);
    for (int h = 0; h < heavy_count; h++) begin
      if (draw < heavy_share[h])
        return h;
      draw -= heavy_share[h];
    end
    return 0;
  endfunction

  function automatic logic [31:0] light_destination(int host, int slot);
    return 32'hC0A8_0000 ^ (32'(host * 4 + slot) * 32'h9E37_79B1);
  endfunction

  task automatic traffic(int cycles);
    for (int c = 0; c < cycles; c++) begin
      if (below(100) >= valid_percent) begin
        drive(1'b0);
      end else if (below(1000) < heavy_permille) begin
        int h;
        h = pick_heavy();
        drive(1'b1, heavy_key[h], random_word());
      end else begin
        int l;
        l = below(2048);
        drive(1'b1, light_key[l], light_destination(l, below(4)));
      end
    end
  endtask

  task automatic traffic_to_end();
    traffic(window_left);
  endtask

  // Pair lists for directed windows
  typedef struct {
    logic valid;
    logic [31:0] src;
    logic [31:0] dst;
  } pair_t;

  pair_t plan [$];

  function automatic pair_t make_pair(logic [31:0] src, logic [31:0] dst);
    pair_t p;
    p.valid = 1'b1;
    p.src = src;
    p.dst = dst;
    return p;
  endfunction

  function automatic pair_t no_pair();
    pair_t p;
    p.valid = 1'b0;
    p.src = '0;
    p.dst = '0;
    return p;
  endfunction

  function automatic void shuffle_plan();
    for (int i = plan.size() - 1; i > 0; i--) begin
      int j;
      pair_t t;
      j = below(i + 1);
      t = plan[i];
      plan[i] = plan[j];
      plan[j] = t;
    end
  endfunction

  task automatic drive_plan();
    foreach (plan[i])
      drive(plan[i].valid, plan[i].src, plan[i].dst);
    plan.delete();
  endtask

  function automatic void idle_plan(int cycles);
    for (int c = 0; c < cycles; c++)
      plan.push_back(no_pair());
  endfunction

  // Spread the plan over a number of cycles with idle cycles between
  function automatic void pad_plan(int cycles);
    while (plan.size() < cycles)
      plan.insert(below(plan.size() + 1), no_pair());
  endfunction

  // Received estimate of a key in a window, -1 when not reported
  function automatic int reported_estimate(int window, logic [31:0] key);
    foreach (received[i])
      if (received[i].window == window && !received[i].last && received[i].key == key)
        return int'(received[i].estimate);
    return -1;
  endfunction

  // Keys whose bitmap and buckets differ from those of every key given. Calls
  // stay out of conditions in loops here, as in the model package.
  function automatic bit apart(logic [31:0] key, logic [31:0] others [$]);
    logic [31:0] mixed;
    logic [8:0] map;
    logic [8:0] other_map;
    logic [8:0] index;
    logic [8:0] other_index;
    bit clear;
    mixed = key_mix(key);
    map = bitmap_of(key);
    clear = 1;
    foreach (others[i]) begin
      other_map = bitmap_of(others[i]);
      clear &= map != other_map;
      for (int r = 0; r < ROWS; r++) begin
        index = row_index_of_mix(r, mixed);
        other_index = row_index(r, others[i]);
        clear &= index != other_index;
      end
    end
    return clear;
  endfunction

  function automatic logic [31:0] key_apart(logic [31:0] others [$]);
    logic [31:0] key;
    bit found;
    found = 0;
    while (!found) begin
      key = random_word();
      found = apart(key, others);
    end
    return key;
  endfunction

  // Key whose buckets in two rows share the words of the source's, in other lanes
  function automatic logic [31:0] key_other_lane(logic [31:0] source, int row);
    logic [31:0] key;
    logic [31:0] mixed;
    logic [8:0] want_a;
    logic [8:0] want_b;
    logic [8:0] index_a;
    logic [8:0] index_b;
    logic [8:0] map;
    logic [8:0] source_map;
    bit found;
    want_a = row_index(row, source);
    want_b = row_index(row + 1, source);
    source_map = bitmap_of(source);
    found = 0;
    while (!found) begin
      key = random_word();
      mixed = key_mix(key);
      index_a = row_index_of_mix(row, mixed);
      index_b = row_index_of_mix(row + 1, mixed);
      map = bitmap_of(key);
      found = index_a[8:2] == want_a[8:2] && index_a[1:0] != want_a[1:0] &&
              index_b[8:2] == want_b[8:2] && index_b[1:0] != want_b[1:0] && map != source_map;
    end
    return key;
  endfunction

  // Bits that the planned pairs set in a key's bitmap
  function automatic logic [63:0] plan_bits(logic [31:0] key);
    logic [8:0] map;
    logic [8:0] other;
    logic [5:0] j;
    logic [63:0] bits;
    bit same;
    map = bitmap_of(key);
    bits = '0;
    foreach (plan[i]) begin
      other = bitmap_of(plan[i].src);
      j = bit_of(plan[i].src, plan[i].dst);
      same = plan[i].valid && other == map;
      if (same)
        bits[j] = 1'b1;
    end
    return bits;
  endfunction

  // Destination on a bit that is still clear; the bit is then taken
  function automatic logic [31:0] fresh_destination(logic [31:0] key, inout logic [63:0] bits);
    logic [31:0] dst;
    logic [5:0] j;
    bit found;
    found = 0;
    while (!found) begin
      dst = random_word();
      j = bit_of(key, dst);
      found = !bits[j];
    end
    bits[j] = 1'b1;
    return dst;
  endfunction

  function automatic logic [31:0] key_on_bitmap(logic [31:0] source);
    logic [31:0] key;
    logic [8:0] want;
    logic [8:0] map;
    want = bitmap_of(source);
    map = ~want;
    while (map != want) begin
      key = random_word();
      map = bitmap_of(key);
    end
    return key;
  endfunction

  // Sustained workload

  // Destination that puts a pair's sampling hash on a given value
  function automatic logic [31:0] destination_at_hash(logic [31:0] src, logic [15:0] hash);
    logic [31:0] dst;
    logic [15:0] value;
    value = ~hash;
    while (value != hash) begin
      dst = random_word();
      value = sample_hash(src, dst);
    end
    return dst;
  endfunction

  function automatic logic [31:0] destination_above(logic [31:0] src, logic [15:0] hash);
    logic [31:0] dst;
    logic [15:0] value;
    value = '0;
    while (value < hash) begin
      dst = random_word();
      value = sample_hash(src, dst);
    end
    return dst;
  endfunction

  task automatic run_workload();
    longint counted;
    longint offered;
    real rate;
    logic [31:0] top_dst;
    timed_windows = 5;
    make_hosts(8, 600);
    valid_percent = 100;
    top_dst = destination_at_hash(heavy_key[7], 16'hFFFF);
    reset_slice(20, 2048);
    for (int w = 0; w < 5; w++) begin
      if (w > 0)
        start_window(2048, DEFAULT_SAMPLE, DEFAULT_CAPTURE, DEFAULT_REPORT);

      // A pair whose hash is 0xFFFF must be sampled too
      traffic(100 + below(1000));
      drive(1'b1, heavy_key[7], top_dst);
      traffic_to_end();
    end
    offered = pairs_offered;
    drain();
    counted = pairs_counted;
    rate = real'(counted) * 1000.0 / (last_pair_time - first_pair_time);
    $display("pairs offered %0d, accepted %0d, processed %0d", offered, pairs_accepted, counted);
    $display("FIGURE pair_rate_mpps %0.1f", rate);
    if (counted != offered)
      fail($sformatf("pairs processed %0d differ from pairs offered %0d", counted, offered));
    goal(model.candidates > 0, "heavy hosts were captured");
  endtask

  // Settings changed in every window

  task automatic run_settings();
    logic [15:0] sample;
    logic [15:0] capture;
    logic [15:0] report;
    logic [31:0] edge_dst;
    make_hosts(16, 850);
    valid_percent = 95;
    edge_dst = destination_above(heavy_key[1], 16'h4000);
    reset_slice(16, 600);
    traffic_to_end();
    for (int w = 1; w < 8; w++) begin
      case (w)
        1: begin sample = 16'hFFFF; capture = 16'h0100; report = 16'h0800; end
        2: begin sample = 16'h3FFF; capture = 16'h0080; report = 16'h0200; end
        3: begin sample = 16'hFFFF; capture = 16'h0200; report = 16'h0C80; end
        default: begin
          sample = sample_hash(heavy_key[1], edge_dst);
          capture = 16'(16'h0040 + below(16'h0400));
          report = 16'(16'h0100 + below(16'h0900));
        end
      endcase
      start_window(1000 + below(600), sample, capture, report);
      if (w % 3 == 0)
        make_hosts(16, 850);

      // From the fourth window the threshold is the hash of one pair, which is sent
      if (w >= 4) begin
        traffic(50 + below(500));
        drive(1'b1, heavy_key[1], edge_dst);
      end
      edge_dst = destination_above(heavy_key[1], 16'h4000);
      traffic_to_end();
    end
    drain();
    goal(model.threshold_sensitive_falling > 0, "a window ended whose verdict differs under the next, lower cfg_report");
    goal(model.threshold_sensitive_rising > 0, "a window ended whose verdict differs under the next, higher cfg_report");
    goal(model.capture_sensitive > 0, "flips just before a tick whose candidacy differs under the next cfg_capture");
    goal(model.sample_sensitive > 0, "pairs just after a tick whose sampling differs under the last cfg_sample");
  endtask

  // Estimates of hosts with 10, 100, 300 and more sampled destinations

  // Sum of the weights of the first b flips into an empty bitmap
  function automatic int weight_sum(int bits);
    int sum;
    sum = 0;
    for (int b = 0; b < bits; b++)
      sum += 1024 / (64 - b);
    return sum;
  endfunction

  logic [31:0] estimate_key [2][4];
  int estimate_size [4];
  int estimate_bits [2][4];

  task automatic estimate_window(int window_number, logic [15:0] sample, int hosts);
    logic [31:0] keys [$];
    for (int h = 0; h < hosts; h++) begin
      estimate_key[window_number][h] = key_apart(keys);
      keys.push_back(estimate_key[window_number][h]);
    end
    for (int h = 0; h < hosts; h++) begin
      logic [63:0] bits;
      bit used [logic [31:0]];
      int sampled;
      bits = '0;
      sampled = 0;
      while (sampled < estimate_size[h]) begin
        logic [31:0] dst;
        bit fresh;
        bit taken;
        logic [5:0] j;
        dst = random_word();
        fresh = !used.exists(dst);
        taken = sample_hash(estimate_key[window_number][h], dst) <= sample;
        j = bit_of(estimate_key[window_number][h], dst);
        if (fresh) begin
          used[dst] = 1'b1;
          plan.push_back(make_pair(estimate_key[window_number][h], dst));
          if (taken) begin
            sampled++;
            bits[j] = 1'b1;
          end
        end
      end
      estimate_bits[window_number][h] = $countones(bits);
      $display("host %08h: %0d sampled destinations of %0d pairs set %0d bits", estimate_key[window_number][h],
               sampled, used.size(), estimate_bits[window_number][h]);
    end
    shuffle_plan();
    start_window(plan.size() + 200, sample, 16'h0010, 16'h0010);
    pad_plan(plan.size() + 200);
    drive_plan();
  endtask

  function automatic void check_estimate(int window, logic [31:0] key, int size, int bits);
    int estimate;
    int exact;
    real low;
    real high;
    estimate = reported_estimate(window, key);
    exact = weight_sum(bits);
    $display("host of %0d sampled destinations, %0d bits: estimate %0.4f, weight sum %0.4f", size, bits,
             real'(estimate) / 16.0, real'(exact) / 16.0);
    if (estimate < 0) begin
      fail($sformatf("host %08h of window %0d was not reported", key, window));
      return;
    end
    if (estimate != exact)
      fail($sformatf("host %08h: estimate %04h differs from its own weight sum %04h", key, estimate, exact));
    if (bits < 64) begin
      low = 64.0 * $ln(65.0 / real'(65 - bits)) - real'(bits) / 16.0;
      high = 64.0 * $ln(64.0 / real'(64 - bits));
      if (real'(estimate) / 16.0 < low || real'(estimate) / 16.0 > high)
        fail($sformatf("host %08h: estimate %0.4f outside %0.4f to %0.4f", key, real'(estimate) / 16.0,
                       low, high));
    end else if (estimate != weight_sum(64)) begin
      fail($sformatf("host %08h: full bitmap reads %04h, not %04h", key, estimate, weight_sum(64)));
    end
  endfunction

  // Key whose bucket in one row is that of the source, on a bitmap of its own
  function automatic logic [31:0] key_on_bucket(logic [31:0] source, int row, logic [31:0] others [$]);
    logic [31:0] key;
    logic [8:0] want;
    logic [8:0] index;
    logic [8:0] map;
    bit found;
    bit shared;
    want = row_index(row, source);
    found = 0;
    while (!found) begin
      key = random_word();
      index = row_index(row, key);
      map = bitmap_of(key);
      shared = 0;
      foreach (others[i])
        shared |= map == bitmap_of(others[i]);
      found = index == want && !shared;
    end
    return key;
  endfunction

  // Destinations that set every bit of a key's bitmap, one each
  function automatic void fill_bitmap(logic [31:0] key);
    logic [31:0] dst;
    logic [5:0] j;
    logic [63:0] bits;
    bits = '0;
    while (bits != '1) begin
      dst = random_word();
      j = bit_of(key, dst);
      if (!bits[j])
        plan.push_back(make_pair(key, dst));
      bits[j] = 1'b1;
    end
  endfunction

  // Fifteen full bitmaps on the source's bucket in every row saturate all six
  task automatic saturation_window(output logic [31:0] source, output int window);
    logic [31:0] keys [$];
    source = random_word();
    keys.push_back(source);
    for (int r = 0; r < ROWS; r++)
      for (int i = 0; i < 15; i++)
        keys.push_back(key_on_bucket(source, r, keys));
    for (int k = 1; k < keys.size(); k++)
      fill_bitmap(keys[k]);
    shuffle_plan();
    for (int d = 0; d < 8; d++)
      plan.push_front(make_pair(source, random_word()));
    window = model.window + 1;
    start_window(plan.size() + 100, 16'hFFFF, 16'h0010, 16'hFFFF);
    pad_plan(plan.size() + 100);
    drive_plan();
  endtask

  task automatic run_estimates();
    logic [31:0] saturated;
    int saturated_window;
    int first;
    make_hosts(4, 300);
    valid_percent = 50;
    reset_slice(16, 400);
    traffic_to_end();
    first = model.window + 1;
    estimate_size = '{10, 100, 300, 1000};
    estimate_window(0, 16'hFFFF, 4);
    estimate_window(1, 16'h3FFF, 3);
    saturation_window(saturated, saturated_window);
    drain();
    for (int h = 0; h < 4; h++)
      check_estimate(first, estimate_key[0][h], estimate_size[h], estimate_bits[0][h]);
    for (int h = 0; h < 3; h++)
      check_estimate(first + 1, estimate_key[1][h], estimate_size[h], estimate_bits[1][h]);
    if (reported_estimate(saturated_window, saturated) != 16'hFFFF)
      fail($sformatf("host %08h on 90 full bitmaps reads %0d, not saturated", saturated,
                     reported_estimate(saturated_window, saturated)));
    else
      $display("host %08h on 90 full bitmaps reads ffff in every row", saturated);
  endtask

  // Window marker behind same-word writes

  task automatic run_boundary();
    logic [31:0] source;
    logic [31:0] same_map;
    logic [31:0] other_lane [3];
    logic [31:0] others [$];
    pair_t tail [3];
    pair_t head [3];
    int boundaries;

    // Find the keys
    source = 32'hC0A8_0A01;
    same_map = key_on_bitmap(source);
    for (int g = 0; g < 3; g++) begin
      other_lane[g] = key_other_lane(source, 2 * g);
      $display("key %08h shares words of rows %0d and %0d with %08h, in other lanes", other_lane[g],
               2 * g, 2 * g + 1, source);
    end
    $display("key %08h shares bitmap %03h with %08h", same_map, bitmap_of(source), source);

    make_hosts(8, 300);
    valid_percent = 50;
    reset_slice(16, MIN_WINDOW + 4);
    boundaries = 0;
    for (int k = 1; k <= 3; k++) begin
      for (int variant = 0; variant < 9 + (k == 1 ? 1 : 0); variant++) begin
        logic [31:0] repeat_dst;
        logic [63:0] source_bits;
        logic [63:0] lane_bits;
        int g;

        // Body of the old window
        others.delete();
        for (int i = 0; i < 10; i++)
          others.push_back(random_word());
        for (int i = 0; i < 50; i++)
          plan.push_back(make_pair(source, random_word()));
        for (int i = 0; i < 5; i++) begin
          plan.push_back(make_pair(same_map, random_word()));
          for (int l = 0; l < 3; l++)
            plan.push_back(make_pair(other_lane[l], random_word()));
          foreach (others[o])
            plan.push_back(make_pair(others[o], random_word()));
        end
        shuffle_plan();
        pad_plan(window_left - 3);

        // Tail writes must be flips, so take destinations on bits still clear
        source_bits = plan_bits(source);
        repeat_dst = fresh_destination(source, source_bits);
        for (int i = 0; i < 3; i++) begin
          tail[i] = no_pair();
          head[i] = no_pair();
        end
        case (variant)
          // Same source, same destination across the boundary
          0: begin
            tail[3 - k] = make_pair(source, repeat_dst);
            head[0] = make_pair(source, repeat_dst);
            head[1] = make_pair(source, random_word());
          end
          // Other lane before, the source after
          1, 2, 3: begin
            g = variant - 1;
            lane_bits = plan_bits(other_lane[g]);
            tail[3 - k] = make_pair(other_lane[g], fresh_destination(other_lane[g], lane_bits));
            head[0] = make_pair(source, random_word());
            head[1] = make_pair(other_lane[g], random_word());
          end
          // The source before, other lane after
          4, 5, 6: begin
            tail[3 - k] = make_pair(source, repeat_dst);
            head[0] = make_pair(other_lane[variant - 4], random_word());
            head[1] = make_pair(source, repeat_dst);
          end
          // Shared bitmap after
          7: begin
            tail[3 - k] = make_pair(source, repeat_dst);
            head[0] = make_pair(same_map, random_word());
            head[1] = make_pair(source, repeat_dst);
          end
          // Tick without a pair
          8: begin
            tail[3 - k] = make_pair(source, repeat_dst);
            head[1] = make_pair(source, repeat_dst);
          end
          // Three writes in a row before and after
          default: begin
            logic [31:0] dst [3];
            dst[0] = repeat_dst;
            for (int i = 1; i < 3; i++)
              dst[i] = fresh_destination(source, source_bits);
            for (int i = 0; i < 3; i++) begin
              tail[i] = make_pair(source, dst[i]);
              head[i] = make_pair(source, dst[2 - i]);
            end
          end
        endcase
        for (int i = 0; i < 3; i++)
          plan.push_back(tail[i]);
        drive_plan();

        // New window from the head
        start_window(MIN_WINDOW + 4, 16'hFFFF, 16'h0010, 16'h0010);
        for (int i = 0; i < 3; i++)
          drive(head[i].valid, head[i].src, head[i].dst);
        boundaries++;
      end
    end
    traffic_to_end();
    drain();
    $display("%0d boundaries with the marker 1 to 3 cycles behind same-word writes", boundaries);
  endtask

  // Full table, replacements and candidates in consecutive cycles

  // Destination that a window's cfg_sample lets through
  function automatic logic [31:0] destination_sampled(logic [31:0] src, logic [15:0] sample);
    logic [31:0] dst;
    logic [15:0] value;
    value = '1;
    while (value > sample) begin
      dst = random_word();
      value = sample_hash(src, dst);
    end
    return dst;
  endfunction

  // The flip after a marker carries the key of old entry e, for every e. In the
  // first pass the marker's own pair is captured; in the second it is not
  // sampled, so nothing is written in the marker cycle.
  task automatic sweep_entries();
    int fresh_keys;
    int markers;
    fresh_keys = ENTRIES + 8;
    markers = 2 * ENTRIES;
    for (int n = 0; n < markers; n++) begin
      int e;
      bit marker_captures;
      logic [15:0] sample;
      logic [31:0] old_key;
      logic [31:0] tick_key;
      logic [31:0] tick_dst;
      logic [31:0] key;
      logic [8:0] old_map;
      logic [8:0] tick_map;
      e = n % ENTRIES;
      marker_captures = n < ENTRIES;
      sample = marker_captures ? 16'hFFFF : 16'h7FFF;
      if (!model.held[e])
        fail($sformatf("test setup: entry %0d empty at the marker", e));
      old_key = model.entry_key[e];
      old_map = bitmap_of(old_key);
      tick_map = old_map;
      while (tick_map == old_map) begin
        tick_key = random_word();
        tick_map = bitmap_of(tick_key);
      end
      tick_dst = marker_captures ? random_word() : destination_above(tick_key, 16'h8000);

      // Fill the new table with fresh keys of one flip each
      for (int k = 0; k < fresh_keys; k++) begin
        key = random_word();
        plan.push_back(make_pair(key, destination_sampled(key, sample)));
      end
      start_window(MIN_WINDOW, sample, 16'h0010, 16'h0010);
      drive(1'b1, tick_key, tick_dst);
      drive(1'b1, old_key, destination_sampled(old_key, sample));
      pad_plan(window_left - 4);
      drive_plan();
      idle(4);
    end
    $display("[%0d] the flip after %0d markers took the key of each old entry, in both passes",
             edges, 2 * ENTRIES);
  endtask

  task automatic run_replace();
    logic [31:0] hosts [40];
    logic [31:0] largest;
    logic [31:0] low [32];
    logic [31:0] rising [8];
    int replace_window;
    int largest_estimate;
    make_hosts(4, 300);
    valid_percent = 50;
    reset_slice(16, 300);
    traffic_to_end();

    // More heavy hosts than entries, the largest last
    for (int h = 0; h < 40; h++) begin
      hosts[h] = random_word();
      for (int d = 0; d < 40 + h / 2; d++)
        plan.push_back(make_pair(hosts[h], random_word()));
    end
    shuffle_plan();
    largest = random_word();
    replace_window = model.window + 1;
    start_window(plan.size() + 400, 16'hFFFF, 16'h0100, 16'h0200);
    drive_plan();
    for (int d = 0; d < 120; d++)
      plan.push_back(make_pair(largest, random_word()));
    pad_plan(window_left);
    drive_plan();

    // Fill the table with low hosts, then let rising hosts compete
    for (int h = 0; h < 32; h++) begin
      low[h] = random_word();
      for (int d = 0; d < 22; d++)
        plan.push_back(make_pair(low[h], random_word()));
    end
    shuffle_plan();
    start_window(plan.size() + 700, 16'hFFFF, 16'h0100, 16'h0200);
    drive_plan();
    for (int h = 0; h < 8; h++)
      rising[h] = random_word();
    // Feed the current victim too, so that some victims grow during the search
    while (window_left > 0) begin
      int draw;
      int victim;
      logic [15:0] victim_min;
      draw = below(100);
      model.search_victim(victim, victim_min);
      if (draw < 65)
        drive(1'b1, rising[below(8)], random_word());
      else if (draw < 85 && victim >= 0)
        drive(1'b1, model.entry_key[victim], random_word());
      else if (draw < 90)
        drive(1'b1, low[below(32)], random_word());
      else
        drive(1'b0);
    end
    sweep_entries();
    drain();
    largest_estimate = reported_estimate(replace_window, largest);
    goal(largest_estimate > 0, $sformatf("the largest host %08h, arriving last, is reported at %04h",
                                         largest, largest_estimate));
    foreach (received[i])
      if (received[i].window == replace_window && !received[i].last && received[i].key != largest &&
          int'(received[i].estimate) >= largest_estimate)
        fail($sformatf("test setup: host %08h reads as high as the largest host", received[i].key));
    goal(model.window_captures[replace_window] > 32,
         $sformatf("window %0d: %0d captures, %0d reports", replace_window,
                   model.window_captures[replace_window], model.window_reports[replace_window]));
    goal(model.replacements_total > 0, $sformatf("%0d replacements", model.replacements_total));
    goal(model.lost_to_search > 0, $sformatf("%0d candidates lost to a recent table change",
                                             model.lost_to_search));
    goal(model.lost_to_minimum > 0, $sformatf("%0d candidates lost to the victim's minimum",
                                              model.lost_to_minimum));
    for (int gap = 1; gap <= 4; gap++)
      goal(model.candidate_after_replacement[gap] > 0,
           $sformatf("%0d candidates %0d cycles after a replacement",
                     model.candidate_after_replacement[gap], gap));
    goal(model.replaced_grown > 0, $sformatf("%0d victims grew during the search", model.replaced_grown));
  endtask

  // One subnet of light hosts, and two hosts sharing a bitmap

  task automatic run_subnet();
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] destinations [$];
    int windows [2];
    int shared_window;
    make_hosts(4, 300);
    valid_percent = 50;
    reset_slice(16, 300);
    traffic_to_end();

    // Subnet at two capture thresholds
    for (int pass = 0; pass < 2; pass++) begin
      for (int host = 0; host < 256; host++)
        for (int d = 0; d < 10; d++)
          plan.push_back(make_pair(32'h0A14_1E00 | 32'(host), random_word()));
      shuffle_plan();
      windows[pass] = model.window + 1;
      start_window(plan.size() + 100, 16'hFFFF, pass == 0 ? 16'h0300 : 16'h0080, 16'h0C80);
      pad_plan(plan.size() + 100);
      drive_plan();
    end

    // Two sources on one bitmap with the same destinations
    first = 32'hAC10_0001;
    second = key_on_bitmap(first);
    $display("hosts %08h and %08h share bitmap %03h", first, second, bitmap_of(first));
    for (int d = 0; d < 150; d++)
      destinations.push_back(random_word());
    for (int d = 0; d < 150; d++) begin
      plan.push_back(make_pair(first, destinations[d]));
      plan.push_back(make_pair(second, destinations[d]));
    end
    for (int host = 0; host < 64; host++)
      for (int d = 0; d < 5; d++)
        plan.push_back(make_pair(32'h0A14_1E00 | 32'(host), random_word()));
    shuffle_plan();
    shared_window = model.window + 1;
    start_window(plan.size() + 200, 16'hFFFF, 16'h0100, 16'h0400);
    pad_plan(plan.size() + 200);
    drive_plan();
    drain();
    for (int pass = 0; pass < 2; pass++)
      goal(model.window_reports[windows[pass]] == 0,
           $sformatf("no subnet host reported at cfg_report 200.0 in window %0d (%0d captures)",
                     windows[pass], model.window_captures[windows[pass]]));
    goal(model.window_captures[windows[1]] >= 32, "the subnet fills the table at cfg_capture 8.0");
    goal(reported_estimate(shared_window, first) > 0 && reported_estimate(shared_window, second) > 0,
         $sformatf("both hosts on one bitmap reported, estimates %04h and %04h",
                   reported_estimate(shared_window, first), reported_estimate(shared_window, second)));
  endtask

  // Each row counted alone

  // Every host of these windows owns its bucket in one row, and each of its
  // other buckets is shared with a key of one flip, so its estimate is that
  // row's value alone. The hosts of a window each send one pair in the window
  // before, so their words already hold values when they are first read.
  // Loops here run to variables, because the simulator unrolls a loop with a
  // constant bound and inlines every call in it, which makes the build many
  // times longer.
  localparam int POOL_KEYS = 16384;
  localparam int ROW_HOSTS = 4;
  localparam int HOSTS = ROWS * ROW_HOSTS;
  localparam int HOST_FLIPS = 4;
  localparam int MARKER_WINDOWS = 33;
  localparam int RESET_WINDOWS = 32;

  int row_count = ROWS;
  int host_count = HOSTS;
  int entry_count = ENTRIES;

  // Keys with their buckets and bitmaps worked out once, and sorted by bucket in
  // each row: the keys on bucket b of row r are pool_by_bucket[r][pool_first[r][b]]
  // up to pool_first[r][b+1].
  logic [31:0] pool_key [POOL_KEYS];
  logic [8:0] pool_index [POOL_KEYS][ROWS];
  logic [8:0] pool_map [POOL_KEYS];
  int pool_first [ROWS][BUCKETS + 1];
  int pool_by_bucket [ROWS][POOL_KEYS];

  // Buckets and bitmaps taken, one set for the window being planned and one for the next
  bit bucket_used [2][ROWS][BUCKETS];
  bit bucket_owned [2][ROWS][BUCKETS];
  bit map_used [2][BITMAPS];

  task automatic fill_pool();
    logic [31:0] mixed;
    int place [BUCKETS];
    for (int k = 0; k < POOL_KEYS; k++) begin
      pool_key[k] = random_word();
      mixed = key_mix(pool_key[k]);
      for (int r = 0; r < row_count; r++)
        pool_index[k][r] = row_index_of_mix(r, mixed);
      pool_map[k] = bitmap_of(pool_key[k]);
    end

    // Sort by bucket, counting first
    for (int r = 0; r < row_count; r++) begin
      for (int b = 0; b <= BUCKETS; b++)
        pool_first[r][b] = 0;
      for (int k = 0; k < POOL_KEYS; k++)
        pool_first[r][pool_index[k][r] + 1]++;
      for (int b = 0; b < BUCKETS; b++) begin
        pool_first[r][b + 1] += pool_first[r][b];
        place[b] = pool_first[r][b];
      end
      for (int k = 0; k < POOL_KEYS; k++) begin
        pool_by_bucket[r][place[pool_index[k][r]]] = k;
        place[pool_index[k][r]]++;
      end
    end
  endtask

  function automatic void clear_taken(int side);
    for (int r = 0; r < row_count; r++)
      for (int b = 0; b < BUCKETS; b++) begin
        bucket_used[side][r][b] = 0;
        bucket_owned[side][r][b] = 0;
      end
    for (int m = 0; m < BITMAPS; m++)
      map_used[side][m] = 0;
  endfunction

  // A key fits a window when its bitmap is free there and it touches no owned bucket
  function automatic bit fits(int k, int side);
    bit clear;
    clear = !map_used[side][pool_map[k]];
    for (int r = 0; r < row_count; r++)
      clear &= !bucket_owned[side][r][pool_index[k][r]];
    return clear;
  endfunction

  function automatic void take(int k, int side, int own_row);
    map_used[side][pool_map[k]] = 1;
    for (int r = 0; r < row_count; r++)
      bucket_used[side][r][pool_index[k][r]] = 1;
    if (own_row >= 0)
      bucket_owned[side][own_row][pool_index[k][own_row]] = 1;
  endfunction

  // Host that owns a bucket of the given SRAM word in its row. With early >= 0
  // it also sends a pair in that window.
  function automatic int pick_host(int side, int early, int row, int word);
    int start;
    int k;
    bit found;
    bit early_fits;
    start = below(POOL_KEYS);
    for (int n = 0; n < POOL_KEYS; n++) begin
      k = (start + n) % POOL_KEYS;
      found = fits(k, side);
      found &= pool_index[k][row][8:2] == 7'(word) && !bucket_used[side][row][pool_index[k][row]];
      early_fits = early < 0 || fits(k, early);
      found &= early_fits;
      if (found) begin
        take(k, side, row);
        if (early >= 0)
          take(k, early, -1);
        return k;
      end
    end
    fail($sformatf("test setup: no host for word %0d of row %0d", word, row));
    return 0;
  endfunction

  // Key of one flip that shares a host's bucket in one row
  function automatic int pick_booster(int side, int row, logic [8:0] bucket);
    int last;
    int k;
    bit found;
    last = pool_first[row][bucket + 1];
    for (int n = pool_first[row][bucket]; n < last; n++) begin
      k = pool_by_bucket[row][n];
      found = fits(k, side);
      if (found) begin
        take(k, side, -1);
        return k;
      end
    end
    fail($sformatf("test setup: no key to share bucket %03h of row %0d", bucket, row));
    return 0;
  endfunction

  // Host's estimate taken from its own row, as the model holds it now
  function automatic bit counted_alone(logic [31:0] key, int row);
    bit alone;
    bit same;
    int entries;
    alone = 0;
    entries = ENTRIES;
    for (int e = 0; e < entries; e++) begin
      same = model.held[e] && model.entry_key[e] == key;
      if (same) begin
        alone = 1;
        for (int q = 0; q < row_count; q++)
          if (q != row && model.entry_value[e][q] <= model.entry_value[e][row])
            alone = 0;
      end
    end
    return alone;
  endfunction

  // Every SRAM word of every row is read this way once after a marker and once
  // after a reset. The marker windows come first, and each starts with a
  // host's first flip 1 to 3 cycles behind a pair of the same key in the old
  // window. Host h owns a bucket in row h / ROW_HOSTS, on word 4 n + h %
  // ROW_HOSTS of the window's n.
  task automatic run_rows();
    int host [2][HOSTS];
    int side;
    int next;
    int ticks;
    int head_host;
    int head_distance;
    int next_host;
    int next_distance;
    bit after_reset;
    bit reset_next;
    int alone;
    int hosts_total;
    int booster;
    int windows;
    int word_set;
    logic [31:0] key;
    logic [63:0] bits;
    pair_t head;
    pair_t tail [3];
    pair_t flips [$];

    fill_pool();
    side = 0;
    clear_taken(side);
    for (int h = 0; h < host_count; h++)
      host[side][h] = pick_host(side, -1, h / ROW_HOSTS, 4 * 31 + h % ROW_HOSTS);
    after_reset = 1;
    head_host = -1;
    head_distance = 0;
    ticks = 0;
    alone = 0;
    hosts_total = 0;

    windows = MARKER_WINDOWS + RESET_WINDOWS;
    for (int v = 0; v < windows; v++) begin
      next = 1 - side;
      reset_next = v + 1 >= MARKER_WINDOWS && v + 1 < windows;
      word_set = v + 1 < MARKER_WINDOWS ? v : v + 1 - MARKER_WINDOWS;
      next_host = -1;
      next_distance = 0;

      // Hosts of the next window, and which of them sends the first flip
      if (v + 1 < windows) begin
        clear_taken(next);
        for (int h = 0; h < host_count; h++)
          host[next][h] = pick_host(next, reset_next ? -1 : side, h / ROW_HOSTS,
                                    4 * word_set + h % ROW_HOSTS);
        if (!reset_next) begin
          next_host = ticks % ROWS * ROW_HOSTS;
          next_distance = ticks / ROWS % 3 + 1;
          ticks++;
        end
      end

      // Boosters first, with the early pairs of the next hosts
      for (int h = 0; h < host_count; h++)
        for (int q = 0; q < row_count; q++)
          if (q != h / ROW_HOSTS) begin
            booster = pick_booster(side, q, pool_index[host[side][h]][q]);
            plan.push_back(make_pair(pool_key[booster], random_word()));
          end
      if (next_host >= 0)
        for (int h = 0; h < host_count; h++)
          if (h != next_host)
            plan.push_back(make_pair(pool_key[host[next][h]], random_word()));
      shuffle_plan();

      // Then the hosts, each on bits of its own bitmap
      head = no_pair();
      for (int n = 0; n < host_count * HOST_FLIPS; n++) begin
        pair_t flip_pair;
        if (n % HOST_FLIPS == 0) begin
          key = pool_key[host[side][n / HOST_FLIPS]];
          bits = '0;
        end
        flip_pair = make_pair(key, fresh_destination(key, bits));
        if (n == head_host * HOST_FLIPS)
          head = flip_pair;
        else
          flips.push_back(flip_pair);
      end
      for (int i = flips.size() - 1; i > 0; i--) begin
        int swap;
        pair_t held_pair;
        swap = below(i + 1);
        held_pair = flips[i];
        flips[i] = flips[swap];
        flips[swap] = held_pair;
      end
      if (head.valid)
        plan.push_front(head);
      foreach (flips[i]) begin
        plan.push_back(flips[i]);
        if (below(8) == 0)
          plan.push_back(no_pair());
      end
      flips.delete();
      idle_plan(8);

      // Pair of the next head host ahead of the marker
      if (next_host >= 0) begin
        for (int i = 0; i < 3; i++)
          tail[i] = no_pair();
        tail[3 - next_distance] = make_pair(pool_key[host[next][next_host]], random_word());
        foreach (tail[i])
          plan.push_back(tail[i]);
      end

      if (after_reset) begin
        reset_slice(16, plan.size(), 16'h0030, 16'h0030);
        $display("[%0d] rows window %0d: first after a reset", edges, v);
      end else begin
        start_window(plan.size(), 16'hFFFF, 16'h0030, 16'h0030);
        $display("[%0d] rows window %0d: first flip on row %0d, %0d cycles after the old window's pair",
                 edges, v, head_host / ROW_HOSTS, head_distance);
      end
      drive_plan();

      // Check that each host was counted by its own row alone
      for (int h = 0; h < host_count; h++) begin
        bit by_row;
        by_row = counted_alone(pool_key[host[side][h]], h / ROW_HOSTS);
        alone += int'(by_row);
        hosts_total++;
      end

      // Before a reset, a short window carries the early pairs of the next hosts
      if (reset_next) begin
        start_window(MIN_WINDOW, 16'hFFFF, 16'h0030, 16'h0030);
        for (int h = 0; h < host_count; h++)
          plan.push_back(make_pair(pool_key[host[next][h]], random_word()));
        shuffle_plan();
        pad_plan(100);
        drive_plan();
        idle(120);
      end

      head_host = next_host;
      head_distance = next_distance;
      after_reset = reset_next;
      side = next;
    end
    drain();
    goal(alone == hosts_total, $sformatf("%0d of %0d hosts counted by their own row alone", alone,
                                         hosts_total));
  endtask

  // Every entry counted by each row alone

  // Host whose bucket in one row no other key of the window touches
  function automatic int pick_owner(int side, int row);
    int start;
    int k;
    bit found;
    start = below(POOL_KEYS);
    for (int n = 0; n < POOL_KEYS; n++) begin
      k = (start + n) % POOL_KEYS;
      found = fits(k, side);
      found &= !bucket_used[side][row][pool_index[k][row]];
      if (found) begin
        take(k, side, row);
        return k;
      end
    end
    fail($sformatf("test setup: no host for a bucket of row %0d", row));
    return 0;
  endfunction

  // In window w host e owns its bucket in row (e + w) % ROWS, and a key of one
  // flip raises each of its other buckets, so its estimate is that row's value
  // alone. The hosts are captured in entry order by their second last flip,
  // and the last flip follows in the next cycle, while the entry still counts
  // as written in the cycle before. The first seven windows give each host 3
  // flips (estimate 3.0), the next seven 6 flips (6.125).
  task automatic run_entries();
    int host [ENTRIES];
    int own_row [ENTRIES];
    logic [63:0] host_bits [ENTRIES];
    logic [31:0] key;
    int booster;
    int flips;
    int alone;
    int in_order;
    int hosts_total;
    int windows;
    bit by_row;
    bit at_entry;
    fill_pool();
    make_hosts(4, 300);
    valid_percent = 50;
    reset_slice(16, 300);
    traffic_to_end();
    alone = 0;
    in_order = 0;
    hosts_total = 0;
    windows = 2 * ROWS;
    for (int w = 0; w < windows; w++) begin
      flips = w < ROWS ? 3 : 6;
      clear_taken(0);
      for (int e = 0; e < entry_count; e++) begin
        own_row[e] = (e + w) % ROWS;
        host[e] = pick_owner(0, own_row[e]);
        host_bits[e] = '0;
      end

      // Boosters and the hosts' early flips, in random order
      for (int e = 0; e < entry_count; e++)
        for (int q = 0; q < row_count; q++)
          if (q != own_row[e]) begin
            booster = pick_booster(0, q, pool_index[host[e]][q]);
            plan.push_back(make_pair(pool_key[booster], random_word()));
          end
      for (int e = 0; e < entry_count; e++) begin
        key = pool_key[host[e]];
        for (int f = 0; f < flips - 2; f++)
          plan.push_back(make_pair(key, fresh_destination(key, host_bits[e])));
      end
      shuffle_plan();

      // Capture and last flip in consecutive cycles, host by host
      for (int e = 0; e < entry_count; e++) begin
        key = pool_key[host[e]];
        plan.push_back(make_pair(key, fresh_destination(key, host_bits[e])));
        plan.push_back(make_pair(key, fresh_destination(key, host_bits[e])));
        if (below(2) == 0)
          plan.push_back(no_pair());
      end
      idle_plan(16);
      start_window(plan.size(), 16'hFFFF, 16'(weight_sum(flips - 1)), 16'h0010);
      drive_plan();

      // Check that host e sits in entry e and is counted by its own row alone
      for (int e = 0; e < entry_count; e++) begin
        by_row = counted_alone(pool_key[host[e]], own_row[e]);
        at_entry = model.held[e] && model.entry_key[e] == pool_key[host[e]];
        alone += int'(by_row);
        in_order += int'(at_entry);
        hosts_total++;
      end
    end
    drain();
    goal(alone == hosts_total, $sformatf("%0d of %0d hosts counted by their own row alone", alone,
                                         hosts_total));
    goal(in_order == hosts_total, $sformatf("%0d of %0d hosts captured into the entry of their number",
                                            in_order, hosts_total));
  endtask

  // Random traffic with stalls and resets

  task automatic run_stalls();
    int late;
    int partly_sent;
    int cut_walks;
    make_hosts(16, 700);
    valid_percent = 85;
    reset_slice(16, 500);
    traffic_to_end();
    for (int w = 1; w < 7; w++) begin
      start_window(500 + below(500), 16'hFFFF, 16'h0080, 16'h0100);
      traffic_to_end();
    end

    // Hold rep_ready at 0 from the end of one window until 100 cycles into
    // the window after next, against the rule that its beats go first
    late = model.window + 1;
    late_window[late] = 1'b1;
    start_window(600, 16'hFFFF, 16'h0080, 16'h0100);
    traffic_to_end();
    hold_ready = 1'b1;
    start_window(300, 16'hFFFF, 16'h0080, 16'h0100);
    traffic_to_end();
    start_window(600, 16'hFFFF, 16'h0080, 16'h0100);
    traffic(100);
    hold_ready = 1'b0;
    traffic_to_end();

    // Hold it over two window ends, so that the walk of the next window is
    // cut short too. Its reports never reach the port, which holds a beat of
    // the first window throughout.
    late = model.window + 1;
    late_window[late] = 1'b1;
    late_window[late + 1] = 1'b1;
    start_window(300, 16'hFFFF, 16'h0010, 16'h0010);
    traffic_to_end();
    hold_ready = 1'b1;
    start_window(300, 16'hFFFF, 16'h0010, 16'h0010);
    traffic_to_end();
    start_window(300, 16'hFFFF, 16'h0080, 16'h0100);
    traffic_to_end();
    start_window(600, 16'hFFFF, 16'h0080, 16'h0100);
    traffic(100);
    hold_ready = 1'b0;
    traffic_to_end();

    // Release rep_ready 0 to 15 cycles before the next window ends, so that
    // the end cuts a walk that is sending. Full tables at thresholds of 1.0
    // make every entry heavy.
    cut_walks = 6;
    for (int early = 0; early < 3 * cut_walks; early += 3) begin
      late_window[model.window + 1] = 1'b1;
      start_window(300, 16'hFFFF, 16'h0010, 16'h0010);
      traffic_to_end();
      hold_ready = 1'b1;
      start_window(300, 16'hFFFF, 16'h0010, 16'h0010);
      traffic(window_left - early);
      hold_ready = 1'b0;
      traffic_to_end();
    end
    start_window(600, 16'hFFFF, 16'h0080, 16'h0100);
    traffic_to_end();
    drain();

    // Reports sent by each window cut short
    partly_sent = 0;
    foreach (late_window[w]) begin
      $display("window %0d cut short: %0d of its %0d reports sent", w, late_sent[w],
               model.window_reports[w]);
      if (late_sent[w] > 0 && late_sent[w] < model.window_reports[w])
        partly_sent++;
    end
    if (late_sent.exists(late + 1) && late_sent[late + 1] != 0)
      fail($sformatf("window %0d sent %0d reports, none of which could reach the port before its walk was cut",
                     late + 1, late_sent[late + 1]));
    goal(late_overruns == late_window.size(), $sformatf("%0d of %0d windows still sending when the next one ended",
                                                        late_overruns, late_window.size()));
    goal(partly_sent >= cut_walks, $sformatf("%0d windows cut short after some but not all of their reports",
                                     partly_sent));
    $display("rep_ready low in %0d cycles with a beat offered", stall_cycles);
    goal(!stalls || stall_cycles > 100, "beats held over stalls");
  endtask

  task automatic run_reset();
    make_hosts(16, 700);
    valid_percent = 85;
    reset_slice(20, 600);
    traffic_to_end();

    // Reset in the middle of a window
    start_window(700, 16'hFFFF, 16'h0080, 16'h0100);
    traffic(300 + below(200));
    reset_slice(6, 500);
    traffic_to_end();

    // Reset while the reports of the last window go out
    start_window(600, 16'h7FFF, 16'h0080, 16'h0100);
    traffic(4 + below(20));
    reset_slice(8, 600);
    traffic_to_end();

    // Reset at thresholds of 0, where any flip in the first cycles would be a candidate
    start_window(600, 16'hFFFF, 16'h0080, 16'h0100);
    traffic(100 + below(200));
    reset_slice(8, 600, 16'h0000, 16'h0000);
    traffic_to_end();
    start_window(600, 16'hFFFF, 16'h0080, 16'h0100);
    traffic_to_end();
    drain();
    goal(resets == 4, $sformatf("%0d resets applied", resets));
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    stalls = $test$plusargs("stalls");
    random_state = random_state ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    model = new(ROWS);
    $display("test %s, seed %0d, period %0.3f ns, stalls %0b", test, seed, period_ns, stalls);
    case (test)
      "workload": run_workload();
      "settings": run_settings();
      "estimates": run_estimates();
      "boundary": run_boundary();
      "replace": run_replace();
      "subnet": run_subnet();
      "rows": run_rows();
      "entries": run_entries();
      "stalls": run_stalls();
      "reset": run_reset();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

  // Watchdog
  initial begin
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    repeat (watchdog_cycles)
      @(posedge clk);
    fail($sformatf("watchdog: test %s still running after %0d cycles", test, watchdog_cycles));
    finish_run();
  end

  task automatic finish_run();
    $display("%0d report beats checked, %0d counter sweeps, %0d counters held over a boundary, worst recovery %0d cycles",
             beats_total, sweeps_done, watches_done, worst_recovery);
    $display("stat_value checked in %0d cycles", stat_cycles_checked);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

endmodule
