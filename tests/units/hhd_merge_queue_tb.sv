// Merge and report queue unit testbench

`timescale 1ns / 1ps

module hhd_merge_queue_tb;

  localparam int SLICES = 4;
  localparam int ENTRIES = 32;
  localparam int TAKE_CYCLES = 3;
  localparam int SPACE_RETURN = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rst_async_n = 1'b0;

  always #0.336 clk = ~clk;

  // Units under test
  logic [SLICES-1:0]    rep_valid = '0;
  logic [SLICES-1:0]    rep_ready;
  logic [SLICES*32-1:0] rep_key = '0;
  logic [SLICES*16-1:0] rep_est = '0;
  logic [SLICES-1:0]    rep_last = '0;
  logic                 packet_valid;
  logic                 packet_header;
  logic [63:0]          packet_data;
  logic [31:0]          packets_dropped;
  logic [63:0]          m_axis_tdata;
  logic                 m_axis_tvalid;
  logic                 m_axis_tready = 1'b0;
  logic                 m_axis_tlast;

  hhd_merge u_merge (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .rep_valid     (rep_valid),
    .rep_ready     (rep_ready),
    .rep_key       (rep_key),
    .rep_est       (rep_est),
    .rep_last      (rep_last),
    .packet_valid  (packet_valid),
    .packet_header (packet_header),
    .packet_data   (packet_data)
  );

  hhd_report_queue u_queue (
    .clk             (clk),
    .rst_n           (rst_n),
    .rst_async_n     (rst_async_n),
    .test_mode       (1'b0),
    .packet_valid    (packet_valid),
    .packet_header   (packet_header),
    .packet_data     (packet_data),
    .packets_dropped (packets_dropped),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready),
    .m_axis_tlast    (m_axis_tlast)
  );

  // Second queue, written from the bench, for the return of space
  logic        space_valid = 1'b0;
  logic        space_header = 1'b0;
  logic [63:0] space_data = '0;
  logic [31:0] space_dropped;
  logic [63:0] space_tdata;
  logic        space_tvalid;
  logic        space_tready = 1'b0;
  logic        space_tlast;

  hhd_report_queue u_space_queue (
    .clk             (clk),
    .rst_n           (rst_n),
    .rst_async_n     (rst_async_n),
    .test_mode       (1'b0),
    .packet_valid    (space_valid),
    .packet_header   (space_header),
    .packet_data     (space_data),
    .packets_dropped (space_dropped),
    .m_axis_tdata    (space_tdata),
    .m_axis_tvalid   (space_tvalid),
    .m_axis_tready   (space_tready),
    .m_axis_tlast    (space_tlast)
  );

  // Stop a hung run
  initial begin
    #2ms;
    $display("FAIL: watchdog expired");
    $fatal(1);
  end

  typedef struct {
    logic [31:0] key;
    logic [15:0] estimate;
    logic [1:0]  slice;
  } report_t;

  // Reports of every window, per slice, and the packets expected from them
  report_t     window_reports [$][SLICES][$];
  logic [63:0] expected [$][$];
  int          windows_made = 0;
  int          errors = 0;
  int          ready_percent = 100;
  logic        checking = 1'b0;

  function automatic logic ranks_ahead(report_t left, report_t right);
    if (left.estimate != right.estimate) begin
      return left.estimate > right.estimate;
    end
    if (left.slice != right.slice) begin
      return left.slice < right.slice;
    end
    return left.key < right.key;
  endfunction

  // Make one window, with estimates and keys drawn from small sets when ties are wanted
  task automatic make_window(input int most, input bit ties, input int fewest = 0);
    report_t     all [$];
    report_t     sorted [$];
    logic [63:0] packet [$];
    int          count;

    window_reports.push_back('{default: '{}});
    for (int slice = 0; slice < SLICES; slice++) begin
      int          reports;
      logic [31:0] keys [$];

      reports = $urandom_range(most, fewest);
      for (int index = 0; index < reports; index++) begin
        report_t report;
        logic    fresh;

        do begin
          report.key = ties ? 32'($urandom_range(40)) : $urandom();
          fresh = 1'b1;
          foreach (keys[other]) begin
            if (keys[other] == report.key) begin
              fresh = 1'b0;
            end
          end
        end while (!fresh);
        keys.push_back(report.key);
        report.estimate = ties ? 16'h0800 + 16'($urandom_range(2)) * 16'h10 : 16'($urandom());
        report.slice = 2'(slice);
        window_reports[windows_made][slice].push_back(report);
        all.push_back(report);
      end
    end

    // Sort by insertion
    foreach (all[index]) begin
      int place;

      place = 0;
      while (place < sorted.size() && ranks_ahead(sorted[place], all[index])) begin
        place++;
      end
      sorted.insert(place, all[index]);
    end
    count = (sorted.size() > ENTRIES) ? ENTRIES : sorted.size();
    packet.push_back({16'(windows_made), 8'(count), 40'd0});
    for (int index = 0; index < count; index++) begin
      packet.push_back({sorted[index].key, sorted[index].estimate, 14'd0, sorted[index].slice});
    end
    expected.push_back(packet);
    windows_made++;
  endtask

  // Slice report ports
  // A beat moves in a cycle where valid and ready are both 1, judged at the
  // falling edge, and the next beat is put up after the rising edge.
  int   windows_sent [SLICES];
  logic eager = 1'b0;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    initial begin
      int window;
      int index;
      logic moved;

      window = 0;
      index = 0;
      forever begin
        @(negedge clk);
        moved = rep_valid[slice] && rep_ready[slice];
        @(posedge clk);
        #0.2;
        if (!rst_n) begin
          rep_valid[slice] = 1'b0;
          window = 0;
          index = 0;
          windows_sent[slice] = 0;
        end else begin
          if (moved) begin
            if (rep_last[slice]) begin
              window++;
              index = 0;
              windows_sent[slice] = window;
            end else begin
              index++;
            end
            rep_valid[slice] = 1'b0;
          end
          if ((!rep_valid[slice]) && window < windows_made && (eager || $urandom_range(3) != 0)) begin
            rep_valid[slice] = 1'b1;
            if (index < window_reports[window][slice].size()) begin
              rep_key[slice*32 +: 32] = window_reports[window][slice][index].key;
              rep_est[slice*16 +: 16] = window_reports[window][slice][index].estimate;
              rep_last[slice] = 1'b0;
            end else begin
              rep_key[slice*32 +: 32] = '0;
              rep_est[slice*16 +: 16] = '0;
              rep_last[slice] = 1'b1;
            end
          end
        end
      end
    end
  end

  // Report handshakes at the slice ports, by core cycle
  typedef struct {
    int   cycle;
    int   slice;
    logic last;
  } take_t;

  int    cycle = 0;
  logic  timing = 1'b0;
  take_t takes [$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      if (timing && rep_valid[slice] && rep_ready[slice]) begin
        takes.push_back('{cycle: cycle, slice: slice, last: rep_last[slice]});
      end
    end
  end

  // Receive and check packets
  int          next_window = 0;
  int          dropped = 0;
  int          beat = 0;
  int          received = 0;
  int          packet_count = 0;
  logic [63:0] packet_now [$];
  logic [63:0] held_data;
  logic        held = 1'b0;

  initial begin
    forever begin
      logic accept;

      @(negedge clk);
      accept = m_axis_tvalid && m_axis_tready;
      if (checking && held && (!m_axis_tvalid || m_axis_tdata != held_data)) begin
        $display("FAIL: the beat changed before it moved, at %t", $realtime);
        errors++;
      end
      held = m_axis_tvalid && !m_axis_tready;
      held_data = m_axis_tdata;
      if (checking && accept) begin
        if (beat == 0) begin
          int window;

          window = int'(m_axis_tdata[63:48]);
          while (next_window < window && next_window < expected.size()) begin
            next_window++;
            dropped++;
          end
          if (next_window >= expected.size() || window != next_window) begin
            $display("FAIL: header for window %0d, expected window %0d", window, next_window);
            errors++;
            packet_now = {};
          end else begin
            packet_now = expected[next_window];
          end
          if (m_axis_tdata[31:0] != 32'(dropped)) begin
            $display("FAIL: header of window %0d counts %0d dropped, expected %0d", window, m_axis_tdata[31:0],
                     dropped);
            errors++;
          end
        end
        if (beat < packet_now.size()) begin
          logic [63:0] want;

          want = packet_now[beat];
          if (beat == 0) begin
            want[31:0] = m_axis_tdata[31:0];
          end
          if (m_axis_tdata != want) begin
            $display("FAIL: window %0d beat %0d is %h, expected %h", next_window, beat, m_axis_tdata, want);
            errors++;
          end
        end
        if (m_axis_tlast != (beat + 1 == packet_now.size())) begin
          $display("FAIL: window %0d beat %0d has tlast %b", next_window, beat, m_axis_tlast);
          errors++;
        end
        beat++;
        received++;
        if (m_axis_tlast) begin
          beat = 0;
          next_window++;
          packet_count++;
        end
      end
      @(posedge clk);
      #0.2;
      m_axis_tready = $urandom_range(99) < ready_percent;
    end
  end

  task automatic step(input int cycles);
    repeat (cycles) begin
      @(posedge clk);
      #0.2;
    end
  endtask

  task automatic wait_windows(input int count);
    int limit;

    limit = 0;
    while (next_window < count && limit < 200000) begin
      step(1);
      limit++;
    end
    if (next_window < count) begin
      $display("FAIL: only %0d of %0d windows arrived", next_window, count);
      errors++;
    end
  endtask

  // Beats of the second queue, expected and received, with tlast above the data
  logic [64:0] space_expected [$];
  logic [64:0] space_received [$];
  int          space_packets = 0;

  always @(negedge clk) begin
    if (space_tvalid && space_tready) begin
      space_received.push_back({space_tlast, space_tdata});
    end
  end

  // Write a packet of count reports, its header in the current cycle
  task automatic write_packet(input int count, input bit kept, output bit was_kept);
    logic [31:0] dropped_before;

    dropped_before = space_dropped;
    space_valid = 1'b1;
    space_header = 1'b1;
    space_data = {16'(space_packets), 8'(count), 40'd0};
    if (kept) begin
      space_expected.push_back({count == 0, space_data[63:32], dropped_before});
    end
    for (int beat = 1; beat <= count; beat++) begin
      step(1);
      space_header = 1'b0;
      space_data = {16'(space_packets), 16'(beat), 32'h5A5A_0000 + 32'(beat)};
      if (kept) begin
        space_expected.push_back({beat == count, space_data});
      end
    end
    step(1);
    space_valid = 1'b0;
    space_packets++;
    step(3);
    was_kept = space_dropped == dropped_before;
    if (was_kept != kept) begin
      $display("FAIL: queue space: packet %0d of %0d beats %s", space_packets - 1, count + 1,
               kept ? "dropped, expected kept" : "kept, expected dropped");
      errors++;
    end
  endtask

  // Move beats at consecutive edges from a full queue, then write a packet that
  // needs them all, its header the given number of edges after the last move
  task automatic space_case(input int beats, input int lag);
    bit kept;
    bit was_kept;

    kept = lag >= SPACE_RETURN;
    space_tready = 1'b1;
    repeat (beats) begin
      @(negedge clk);
      if (!space_tvalid) begin
        $display("FAIL: queue space: no beat to move");
        errors++;
      end
      step(1);
    end
    space_tready = 1'b0;
    step(lag);
    write_packet(beats - 1, kept, was_kept);
    $display("merge_queue: header %0d cycles after the last of %0d moves, packet %0s", lag, beats,
             was_kept ? "kept" : "dropped");

    // Fill the space again with a packet that fits exactly
    if (!was_kept) begin
      step(4);
      write_packet(beats - 1, 1'b1, was_kept);
    end
  endtask

  initial begin
    // Reset
    step(10);
    rst_async_n = 1'b1;
    step(2);
    rst_n = 1'b1;
    step(4);
    checking = 1'b1;
    $display("merge_queue: out of reset");

    // Random windows with a busy receiver, no drops allowed
    ready_percent = 70;
    for (int window = 0; window < 30; window++) begin
      make_window(20, 1'b0);
    end
    wait_windows(30);
    if (dropped != 0 || packets_dropped != 0) begin
      $display("FAIL: %0d packets dropped with the receiver taking beats", dropped);
      errors++;
    end
    $display("merge_queue: random windows done, %0d packets, %0d beats", packet_count, received);

    // Ties, empty windows and more than 32 reports
    for (int window = 0; window < 20; window++) begin
      make_window(12, 1'b1);
    end
    make_window(0, 1'b0);
    for (int window = 0; window < 4; window++) begin
      make_window(32, window[0]);
    end
    make_window(0, 1'b0);
    wait_windows(windows_made);
    $display("merge_queue: ties, empty and full windows done, %0d packets", packet_count);

    // Merge rate with every slice offering 32 reports in every cycle
    // The takes are not at the ports. Each handshake after the first two of a
    // slice follows the take of that slice's oldest held beat by one cycle.
    begin
      int first;
      int errors_before;

      errors_before = errors;
      eager = 1'b1;
      ready_percent = 100;
      takes = {};
      timing = 1'b1;
      @(negedge clk);
      make_window(32, 1'b0, 32);
      wait_windows(windows_made);
      timing = 1'b0;
      eager = 1'b0;
      first = takes[0].cycle;
      if (takes.size() != SLICES * (ENTRIES + 1)) begin
        $display("FAIL: merge rate: %0d handshakes, expected %0d", takes.size(), SLICES * (ENTRIES + 1));
        errors++;
      end
      foreach (takes[index]) begin
        int expected;

        expected = (index < 2 * SLICES) ? first + index / SLICES : first + 2 + TAKE_CYCLES * (index - 2 * SLICES);
        if (takes[index].cycle != expected) begin
          if (errors - errors_before < 5) begin
            $display("FAIL: merge rate: handshake %0d (slice %0d) in cycle %0d, expected %0d", index,
                     takes[index].slice, takes[index].cycle - first, expected - first);
          end
          errors++;
        end
        if (takes[index].last != (index >= SLICES * ENTRIES)) begin
          $display("FAIL: merge rate: handshake %0d has rep_last %b", index, takes[index].last);
          errors++;
        end
        if (index > 2 * SLICES && takes[index].slice != (takes[index - 1].slice + 1) % SLICES) begin
          $display("FAIL: merge rate: slice %0d taken after slice %0d", takes[index].slice, takes[index - 1].slice);
          errors++;
        end
      end
      $display("merge_queue: merge rate done, %0d handshakes in %0d cycles", takes.size(),
               takes[takes.size() - 1].cycle - first + 1);
    end

    // Return of queue space, in the second queue
    begin
      bit was_kept;

      for (int packet = 0; packet < 7; packet++) begin
        write_packet(ENTRIES, 1'b1, was_kept);
      end
      write_packet(26, 1'b1, was_kept);
      step(10);
      write_packet(0, 1'b0, was_kept);
    end
    space_case(1, SPACE_RETURN - 1);
    space_case(1, SPACE_RETURN);
    space_case(2, SPACE_RETURN - 1);
    space_case(2, SPACE_RETURN);
    space_tready = 1'b1;
    step(400);
    begin
      int differ;

      differ = 0;
      foreach (space_expected[index]) begin
        if (index >= space_received.size() || space_received[index] != space_expected[index]) begin
          differ++;
        end
      end
      if (differ != 0 || space_received.size() != space_expected.size()) begin
        $display("FAIL: queue space: %0d beats received, %0d expected, %0d differ", space_received.size(),
                 space_expected.size(), differ);
        errors++;
      end
    end
    $display("merge_queue: return of queue space done, %0d packets, %0d dropped", space_packets, space_dropped);

    // Stall the receiver until packets no longer fit
    begin
      int first;

      first = windows_made;
      ready_percent = 0;
      for (int window = 0; window < 14; window++) begin
        make_window(32, 1'b0);
      end
      while (windows_sent[0] < windows_made || windows_sent[3] < windows_made) begin
        step(1);
      end
      step(2000);
      if (packets_dropped == 0) begin
        $display("FAIL: a full queue dropped no packet");
        errors++;
      end
      ready_percent = 50;
      for (int window = 0; window < 6; window++) begin
        make_window(20, 1'b0);
      end
      wait_windows(windows_made);
      if (32'(dropped) != packets_dropped) begin
        $display("FAIL: %0d windows missing, PACKETS_DROPPED %0d", dropped, packets_dropped);
        errors++;
      end
      $display("merge_queue: full queue done, %0d of %0d packets dropped", dropped, windows_made - first);
    end

    // The stream goes quiet at once with the asynchronous reset
    ready_percent = 0;
    make_window(10, 1'b0);
    while (!m_axis_tvalid) begin
      step(1);
    end
    checking = 1'b0;
    #0.1;
    rst_async_n = 1'b0;
    #0.01;
    if (m_axis_tvalid !== 1'b0) begin
      $display("FAIL: m_axis_tvalid stayed up in reset");
      errors++;
    end
    step(1);
    rst_n = 1'b0;
    step(10);
    if (packets_dropped != 0) begin
      $display("FAIL: PACKETS_DROPPED not cleared by reset");
      errors++;
    end

    // Numbering starts again after the reset
    expected = {};
    window_reports = {};
    windows_made = 0;
    next_window = 0;
    dropped = 0;
    beat = 0;
    rst_async_n = 1'b1;
    step(2);
    rst_n = 1'b1;
    step(4);
    checking = 1'b1;
    ready_percent = 80;
    for (int window = 0; window < 5; window++) begin
      make_window(16, 1'b0);
    end
    wait_windows(5);
    $display("merge_queue: reset done, %0d packets in all", packet_count);

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
