// Cluster reference model

package hhd_cluster_model_pkg;

  import hhd_model_pkg::*;

  // Sketch rows of hhd_slice as built, with no override at its instances
  localparam int ROWS = 7;

  localparam int SLICES = 4;
  localparam int TOP_REPORTS = 32;
  localparam int QUEUE_BEATS = 256;
  localparam int OUTPUT_BEATS = 2;

  // Register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0004;
  localparam logic [15:0] REG_PLL_CONTROL = 16'h0008;
  localparam logic [15:0] REG_PLL_DIV_INT = 16'h000C;
  localparam logic [15:0] REG_PLL_DIV_NUM = 16'h0010;
  localparam logic [15:0] REG_PLL_DIV_DEN = 16'h0014;
  localparam logic [15:0] REG_CFG_WINDOW = 16'h0100;
  localparam logic [15:0] REG_CFG_SAMPLE = 16'h0104;
  localparam logic [15:0] REG_CFG_CAPTURE = 16'h0108;
  localparam logic [15:0] REG_CFG_REPORT = 16'h010C;
  localparam logic [15:0] REG_WINDOW_NUMBER = 16'h0110;
  localparam logic [15:0] REG_PACKETS_DROPPED = 16'h0114;
  localparam logic [15:0] REG_PARITY_ERRORS = 16'h0120;
  localparam logic [15:0] REG_OVERFLOWS = 16'h0130;
  localparam logic [15:0] REG_SLICE_STAT = 16'h0200;

  localparam logic [31:0] ID_VALUE = 32'h4848_0001;
  localparam logic [31:0] WINDOW_MINIMUM = 32'd4096;

  // Reset values
  localparam logic [31:0] RESET_DIV_INT = 32'd9;
  localparam logic [31:0] RESET_DIV_NUM = 32'd327;
  localparam logic [31:0] RESET_DIV_DEN = 32'd625;
  localparam logic [31:0] RESET_WINDOW = 32'd4096;
  localparam logic [31:0] RESET_SAMPLE = 32'h0000_FFFF;
  localparam logic [31:0] RESET_CAPTURE = 32'h0000_0300;
  localparam logic [31:0] RESET_REPORT = 32'h0000_0800;

  localparam int STATUS_CORE_READY = 0;
  localparam int STATUS_LOCK = 1;
  localparam int STATUS_TIMEOUT = 2;
  localparam int STATUS_LOST = 3;

  function automatic logic [15:0] parity_errors_address(int stream);
    return REG_PARITY_ERRORS + 16'(4 * stream);
  endfunction

  function automatic logic [15:0] overflows_address(int stream);
    return REG_OVERFLOWS + 16'(4 * stream);
  endfunction

  function automatic logic [15:0] slice_stat_address(int slice, int counter);
    return REG_SLICE_STAT + 16'(32 * slice + 4 * counter);
  endfunction

  // Addresses answered at the clk_reg end, without waiting for core_ready
  function automatic bit is_reg_domain(logic [15:0] address);
    return address < 16'h0100 || address > 16'h03FF;
  endfunction

  // Registers of the PLL control, which wait while rst_n holds it in reset
  function automatic bit is_pll_control(logic [15:0] address);
    return address inside {REG_PLL_CONTROL, REG_PLL_DIV_INT, REG_PLL_DIV_NUM, REG_PLL_DIV_DEN};
  endfunction

  // Inverse of the key mixes, to build a key from a mixed value with chosen
  // row indexes or a chosen bitmap
  function automatic logic [31:0] unsubstitute(logic [31:0] y);
    logic [31:0] x;
    for (int n = 0; n < 8; n++)
      for (int m = 0; m < 16; m++)
        if (SBOX[m] == y[4*n +: 4])
          x[4*n +: 4] = 4'(m);
    return x;
  endfunction

  function automatic logic [31:0] unpermute(logic [31:0] y);
    logic [31:0] x;
    for (int i = 0; i < 31; i++)
      x[i] = y[(8 * i) % 31];
    x[31] = y[31];
    return x;
  endfunction

  function automatic logic [31:0] unmix(logic [31:0] y, logic [31:0] k0, logic [31:0] k1,
                                        logic [31:0] k2);
    logic [31:0] x;
    x = unsubstitute(unpermute(y)) ^ k1;
    x = unsubstitute(unpermute(x)) ^ k0;
    x = unsubstitute(unpermute(x)) ^ k2;
    x = unsubstitute(unpermute(x)) ^ k1;
    x = unsubstitute(unpermute(x)) ^ k0;
    return x;
  endfunction

  function automatic logic [31:0] key_of_key_mix(logic [31:0] mixed);
    return unmix(mixed, 32'h3C6EF372, 32'hA54FF53A, 32'h510E527F);
  endfunction

  function automatic logic [31:0] key_of_map_mix(logic [31:0] mixed);
    return unmix(mixed, 32'h9B05688C, 32'h1F83D9AB, 32'h5BE0CD19);
  endfunction

  // A value whose sample mix has the given low half, the sample hash. A pair
  // whose destination is this value XOR its source's key mix gets that hash.
  function automatic logic [31:0] mixed_of_sample_hash(logic [15:0] hash);
    return unmix({16'h5E1E, hash}, 32'h85A308D3, 32'h13198A2E, 32'h03707344);
  endfunction

  // Descriptor as the pins carry it, with even parity over all 65 bits
  function automatic logic [64:0] descriptor(logic [31:0] src, logic [31:0] dst);
    logic [63:0] body;
    body = {src, dst};
    return {^body, body};
  endfunction

  // One descriptor of good parity as offered to a stream. A droppable one may
  // be lost to a reset or an overflow without breaking a rule, so the model
  // takes as many of them as the pair counter says. A spaced one reaches its
  // slice 4 or more core cycles after the pair before it. A consecutive one
  // reaches it in the cycle after the pair before it, as do the three pairs
  // before that.
  typedef struct {
    logic [31:0] src;
    logic [31:0] dst;
    bit droppable;
    bit spaced;
    bit consecutive;
  } offered_t;

  localparam int SPACED_CYCLES = 4;

  typedef struct {
    logic [31:0] key;
    logic [15:0] estimate;
    int slice;
  } report_t;

  class hhd_packet;
    int window;
    logic [63:0] beat [$];
  endclass

  // Order of the merge, by estimate from the largest, then slice, then key
  function automatic bit goes_before(report_t a, report_t b);
    if (a.estimate != b.estimate)
      return a.estimate > b.estimate;
    if (a.slice != b.slice)
      return a.slice < b.slice;
    return a.key < b.key;
  endfunction

  class hhd_cluster_model;

    hhd_slice_model slice [SLICES];
    offered_t offered [SLICES][$];

    // Stored register values
    logic [31:0] cfg_window;
    logic [31:0] cfg_sample;
    logic [31:0] cfg_capture;
    logic [31:0] cfg_report;

    // Settings of the running window
    logic [31:0] window_length;
    logic [15:0] window_sample;
    logic [15:0] window_capture;
    logic [15:0] window_report;

    int unsigned windows_ended;
    int unsigned packets_dropped;
    longint unsigned beats_written;
    int unsigned parity_errors [SLICES];
    bit closed_by_quiet;

    // Results of the last window that ended
    logic [31:0] expected_stat [SLICES][8];
    logic [31:0] last_window_length;
    int unsigned pairs_processed;
    int unsigned droppable_taken [SLICES];
    hhd_packet packets [$];

    function new();
      for (int i = 0; i < SLICES; i++)
        slice[i] = new(ROWS);
      packets_dropped = 0;
      beats_written = 0;
      pairs_processed = 0;
      core_reset();
    endfunction

    // State after rst_n, which also loses whatever was offered before it
    function void core_reset();
      for (int i = 0; i < SLICES; i++) begin
        slice[i].reset();
        offered[i].delete();
        parity_errors[i] = 0;
        droppable_taken[i] = 0;
        for (int s = 0; s < 8; s++)
          expected_stat[i][s] = 0;
      end
      cfg_window = RESET_WINDOW;
      cfg_sample = RESET_SAMPLE;
      cfg_capture = RESET_CAPTURE;
      cfg_report = RESET_REPORT;
      window_length = RESET_WINDOW;
      window_sample = RESET_SAMPLE[15:0];
      window_capture = RESET_CAPTURE[15:0];
      window_report = RESET_REPORT[15:0];
      windows_ended = 0;
      packets_dropped = 0;
      beats_written = 0;
      closed_by_quiet = 0;
      packets.delete();
    endfunction

    // Queue a descriptor of good parity
    function void offer(int stream, logic [31:0] src, logic [31:0] dst, bit droppable,
                        bit spaced = 0, bit consecutive = 0);
      offered_t item;
      item.src = src;
      item.dst = dst;
      item.droppable = droppable;
      item.spaced = spaced;
      item.consecutive = consecutive;
      offered[stream].push_back(item);
    endfunction

    function void parity_error(int stream);
      parity_errors[stream]++;
    endfunction

    function void write(logic [15:0] address, logic [31:0] data);
      case (address)
        REG_CFG_WINDOW: cfg_window = data < WINDOW_MINIMUM ? WINDOW_MINIMUM : data;
        REG_CFG_SAMPLE: cfg_sample = {16'h0, data[15:0]};
        REG_CFG_CAPTURE: cfg_capture = {16'h0, data[15:0]};
        REG_CFG_REPORT: cfg_report = {16'h0, data[15:0]};
        default: ;
      endcase
    endfunction

    // Take a window's pairs from the offered queue. Without droppable
    // descriptors the counter splits the stream exactly. With them the bench
    // keeps the stream quiet until the boundary, so every descriptor still
    // queued belongs to this window and the counter says how many of the
    // droppable ones got in.
    function bit take_window(int stream, int unsigned received, ref offered_t pairs [$],
                             output string problem);
      int certain;
      int droppable;
      int keep;
      problem = "";
      pairs.delete();
      droppable = 0;
      for (int n = 0; n < offered[stream].size(); n++)
        if (offered[stream][n].droppable)
          droppable++;
      if (droppable == 0 && !closed_by_quiet) begin
        if (received > offered[stream].size()) begin
          problem = $sformatf("slice %0d received %0d pairs, only %0d were offered",
                              stream, received, offered[stream].size());
          return 0;
        end
        repeat (received)
          pairs.push_back(offered[stream].pop_front());
        return 1;
      end
      certain = offered[stream].size() - droppable;
      if (received < certain || received > certain + droppable) begin
        problem = $sformatf("slice %0d received %0d pairs, of %0d sure and %0d droppable",
                            stream, received, certain, droppable);
        offered[stream].delete();
        return 0;
      end
      keep = received - certain;
      droppable_taken[stream] = keep;
      for (int n = 0; n < offered[stream].size(); n++) begin
        if (offered[stream][n].droppable) begin
          if (keep == 0)
            continue;
          keep--;
        end
        pairs.push_back(offered[stream][n]);
      end
      offered[stream].delete();
      return 1;
    endfunction

    // Close window windows_ended with the pair counts read from the slices.
    // Flips reach the candidate table at consecutive cycles here, and a spaced
    // pair after 4 idle cycles. Rule 5 is the only place where cycles matter.
    // Its outcome is fixed only when nothing reached the table in the 4 cycles
    // before, or when those cycles are known, so a window with a rule 5
    // decision on a pair that is neither spaced nor consecutive is refused as
    // timing dependent.
    function bit end_window(int unsigned received [SLICES], longint unsigned beats_taken,
                            output string problem);
      offered_t pairs [$];
      report_t reports [$];
      report_t item;
      hhd_packet packet;
      int count;
      int position;
      longint unsigned used;
      bit good;
      bit timed;
      logic [31:0] decided;
      string note;

      problem = "";
      good = 1;
      for (int i = 0; i < SLICES; i++) begin
        if (!take_window(i, received[i], pairs, note)) begin
          problem = $sformatf("%s%s; ", problem, note);
          good = 0;
        end
        timed = 0;
        foreach (pairs[n]) begin
          if (pairs[n].spaced)
            repeat (SPACED_CYCLES)
              slice[i].step(1'b0, 32'h0, 32'h0, 1'b0, window_sample, window_capture,
                            window_report);
          decided = slice[i].running[STAT_REPLACEMENTS] + slice[i].running[STAT_LOST];
          slice[i].step(1'b1, pairs[n].src, pairs[n].dst, 1'b0, window_sample, window_capture,
                        window_report);
          if (!pairs[n].spaced && !pairs[n].consecutive &&
              slice[i].running[STAT_REPLACEMENTS] + slice[i].running[STAT_LOST] != decided)
            timed = 1;
        end
        pairs_processed += received[i];

        // Tick with the settings of the next window
        slice[i].step(1'b0, 32'h0, 32'h0, 1'b1, cfg_sample[15:0], cfg_capture[15:0],
                      cfg_report[15:0]);
        for (int s = 0; s < 8; s++)
          expected_stat[i][s] = slice[i].stat(s);
        if (timed) begin
          problem = $sformatf("%sslice %0d met a full candidate table with a pair %s; ", problem,
                              i, "that was not spaced or consecutive, which makes its reports depend on cycle timing");
          good = 0;
        end

        // Collect the window's reports
        while (slice[i].expected.size() > 0) begin
          report_beat_t beat;
          beat = slice[i].expected.pop_front();
          if (beat.last)
            break;
          item.key = beat.key;
          item.estimate = beat.estimate;
          item.slice = i;
          reports.push_back(item);
        end
      end

      // Sort, keep the largest 32
      for (int n = 1; n < reports.size(); n++) begin
        item = reports[n];
        position = n;
        while (position > 0 && goes_before(item, reports[position-1])) begin
          reports[position] = reports[position-1];
          position--;
        end
        reports[position] = item;
      end
      count = reports.size() < TOP_REPORTS ? reports.size() : TOP_REPORTS;

      // Write the packet, or drop it whole when the queue lacks room. Up to two
      // beats wait in the output registers and no longer take queue space.
      used = beats_written > beats_taken + OUTPUT_BEATS ?
             beats_written - beats_taken - OUTPUT_BEATS : 0;
      if (used + count + 1 > QUEUE_BEATS) begin
        packets_dropped++;
      end else begin
        packet = new();
        packet.window = windows_ended;
        packet.beat.push_back({16'(windows_ended), 8'(count), 8'h00, 32'(packets_dropped)});
        for (int n = 0; n < count; n++)
          packet.beat.push_back({reports[n].key, reports[n].estimate, 14'h0,
                                 2'(reports[n].slice)});
        packets.push_back(packet);
        beats_written += count + 1;
      end

      // The next window runs with the stored settings
      last_window_length = window_length;
      window_length = cfg_window;
      window_sample = cfg_sample[15:0];
      window_capture = cfg_capture[15:0];
      window_report = cfg_report[15:0];
      windows_ended++;
      closed_by_quiet = 0;
      return good;
    endfunction

  endclass

endpackage
