// Candidate table
module hhd_candidates #(parameter int ROWS = 6) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               flip_valid,
  input  logic               flip_marker,
  input  logic [31:0]        flip_key,
  input  logic [ROWS*9-1:0]  flip_index,
  input  logic [ROWS*16-1:0] flip_value,
  input  logic [15:0]        cfg_capture,
  input  logic [15:0]        cfg_report,
  input  logic [4:0]         frozen_select,
  output logic               frozen_ready,
  output logic               frozen_heavy,
  output logic [31:0]        frozen_key,
  output logic [15:0]        frozen_estimate,
  output logic               capture_strobe,
  output logic               replace_strobe,
  output logic               lost_strobe,
  output logic               table_marker,
  input  logic               scan_en);

  localparam int ENTRIES = 32;

  // Capture threshold of the current window. The copy loads from its port
  // during reset, because the first window after reset starts without a
  // marker.
  logic [15:0] capture_threshold;
  logic [15:0] flip_threshold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_threshold <= cfg_capture;
    end else if (flip_marker) begin
      capture_threshold <= cfg_capture;
    end
  end

  assign flip_threshold = flip_marker ? cfg_capture : capture_threshold;

  // Table state
  logic [ENTRIES-1:0] table_valid;
  logic [31:0]        table_key [ENTRIES];
  logic [15:0]        table_value [ENTRIES][ROWS];

  // Match the held keys one cycle ahead
  logic [ENTRIES-1:0] key_hit;
  logic               above_capture;
  logic               same_key;
  logic [ROWS-1:0]    same_index;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      key_hit[i] = table_valid[i] && table_key[i] == flip_key;
    end
  end

  always_comb begin
    above_capture = 1'b1;
    for (int r = 0; r < ROWS; r++) begin
      if (flip_value[16*r +: 16] < flip_threshold) begin
        above_capture = 1'b0;
      end
    end
  end

  // Match stage registers
  logic               pre_valid;
  logic               pre_marker;
  logic [31:0]        pre_key;
  logic [ROWS*9-1:0]  pre_index;
  logic [ROWS*16-1:0] pre_value;
  logic [ENTRIES-1:0] pre_hit;
  logic               pre_above;
  logic               pre_same_key;
  logic [ROWS-1:0]    pre_same_index;

  assign same_key = flip_key == pre_key;

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      same_index[r] = flip_index[9*r +: 9] == pre_index[9*r +: 9];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pre_valid <= 1'b0;
      pre_marker <= 1'b0;
      pre_key <= '0;
      pre_index <= '0;
      pre_value <= '0;
      pre_hit <= '0;
      pre_above <= 1'b0;
      pre_same_key <= 1'b0;
      pre_same_index <= '0;
    end else begin
      pre_valid <= flip_valid;
      pre_marker <= flip_marker;
      pre_key <= flip_key;
      pre_index <= flip_index;
      pre_value <= flip_value;
      pre_hit <= key_hit;
      pre_above <= above_capture;
      pre_same_key <= same_key;
      pre_same_index <= same_index;
    end
  end

  // Victim search result, from the table as it stood 4 cycles earlier
  logic [15:0]        victim_min;
  logic [ENTRIES-1:0] victim_onehot;

  // Last cycle at the table
  logic [ENTRIES-1:0] last_written;
  logic               last_capture;
  logic               last_marker;
  logic [2:0]         event_history;

  // Decide the flip at the table
  logic [ENTRIES-1:0] live_valid;
  logic [ENTRIES-1:0] free_onehot;
  logic [ENTRIES-1:0] write_onehot;
  logic               held;
  logic               candidate;
  logic               table_full;
  logic               quiet;
  logic               beats_victim;
  logic               into_free;
  logic               replace;
  logic               lost;

  // The entry written last cycle has lost its old key and holds the previous
  // flip's, so its early match gives way to the same-key compare.
  always_comb begin
    held = last_capture && pre_same_key;
    for (int i = 0; i < ENTRIES; i++) begin
      if (pre_hit[i] && !last_written[i] && !last_marker) begin
        held = 1'b1;
      end
    end
    if (pre_marker) begin
      held = 1'b0;
    end
  end

  assign live_valid = pre_marker ? '0 : table_valid;
  assign table_full = &live_valid;

  // Entries fill from entry 0 and stay valid until the marker, so the first
  // free entry is the one after the last valid entry.
  always_comb begin
    free_onehot[0] = !live_valid[0];
    for (int i = 1; i < ENTRIES; i++) begin
      free_onehot[i] = live_valid[i-1] && !live_valid[i];
    end
  end

  always_comb begin
    beats_victim = 1'b1;
    for (int r = 0; r < ROWS; r++) begin
      if (pre_value[16*r +: 16] <= victim_min) begin
        beats_victim = 1'b0;
      end
    end
  end

  assign quiet = event_history == 3'b000;
  assign candidate = pre_valid && pre_above && !held;
  assign into_free = candidate && !table_full;
  assign replace = candidate && table_full && quiet && beats_victim;
  assign lost = candidate && table_full && !(quiet && beats_victim);

  always_comb begin
    write_onehot = '0;
    if (into_free) begin
      write_onehot = free_onehot;
    end else if (replace) begin
      write_onehot = victim_onehot;
    end
  end

  // Track valid entries and recent table events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_valid <= '0;
      last_written <= '0;
      last_capture <= 1'b0;
      last_marker <= 1'b0;
      event_history <= '0;
    end else begin
      table_valid <= into_free ? (live_valid | free_onehot) : live_valid;
      last_written <= write_onehot;
      last_capture <= into_free || replace;
      last_marker <= pre_marker;
      event_history <= {event_history[1:0], into_free || replace || pre_marker};
    end
  end

  // Entry registers
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic        key_clk;
    logic [31:0] key_q;

    hhd_clock_gate u_key_gate (
      .clk        (clk),
      .enable     (write_onehot[i] || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (key_clk));

    always_ff @(posedge key_clk) begin
      if (!rst_n) begin
        key_q <= '0;
      end else begin
        key_q <= pre_key;
      end
    end

    assign table_key[i] = key_q;

    for (genvar r = 0; r < ROWS; r++) begin : g_row
      logic        index_match;
      logic        row_hit;
      logic        value_clk;
      logic [8:0]  index_q;
      logic [15:0] value_q;

      // Match the row index one cycle ahead, as for the key
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          index_match <= 1'b0;
        end else begin
          index_match <= index_q == flip_index[9*r +: 9];
        end
      end

      assign row_hit = pre_valid && live_valid[i] && (last_written[i] ? pre_same_index[r] : index_match);

      always_ff @(posedge key_clk) begin
        if (!rst_n) begin
          index_q <= '0;
        end else begin
          index_q <= pre_index[9*r +: 9];
        end
      end

      hhd_clock_gate u_value_gate (
        .clk        (clk),
        .enable     (write_onehot[i] || row_hit || !rst_n),
        .test_enable(scan_en),
        .gated_clk  (value_clk));

      always_ff @(posedge value_clk) begin
        if (!rst_n) begin
          value_q <= '0;
        end else begin
          value_q <= pre_value[16*r +: 16];
        end
      end

      assign table_value[i][r] = value_q;
    end
  end

  // Search stage 1: minimum of each entry. Rows are paired first, then the
  // pair minimums are compared all against all, which saves one compare and
  // select level against a plain tree.
  localparam int PAIRS = (ROWS + 1) / 2;

  logic [15:0] entry_min [ENTRIES];
  logic [15:0] entry_min_q [ENTRIES];

  always_comb begin
    logic [15:0]      pair_min [PAIRS];
    logic [PAIRS-1:0] pair_wins;
    for (int i = 0; i < ENTRIES; i++) begin
      for (int p = 0; p < PAIRS; p++) begin
        pair_min[p] = table_value[i][2*p];
        if (2*p + 1 < ROWS && table_value[i][(2*p + 1) % ROWS] < pair_min[p]) begin
          pair_min[p] = table_value[i][(2*p + 1) % ROWS];
        end
      end

      pair_wins = '1;
      for (int a = 0; a < PAIRS; a++) begin
        for (int b = a + 1; b < PAIRS; b++) begin
          if (pair_min[b] < pair_min[a]) begin
            pair_wins[a] = 1'b0;
          end else begin
            pair_wins[b] = 1'b0;
          end
        end
      end

      entry_min[i] = '0;
      for (int p = 0; p < PAIRS; p++) begin
        if (pair_wins[p]) begin
          entry_min[i] = entry_min[i] | pair_min[p];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_min_q <= '{default: '0};
    end else begin
      entry_min_q <= entry_min;
    end
  end

  // Search stage 2: smallest of each group of 8, lowest index on a tie
  logic [15:0] group_min [4];
  logic [2:0]  group_index [4];
  logic [15:0] group_min_q [4];
  logic [2:0]  group_index_q [4];

  always_comb begin
    logic [15:0] pair_min [4];
    logic [2:0]  pair_index [4];
    logic [3:0]  pair_wins;
    for (int g = 0; g < 4; g++) begin
      for (int p = 0; p < 4; p++) begin
        if (entry_min_q[8*g + 2*p + 1] < entry_min_q[8*g + 2*p]) begin
          pair_min[p] = entry_min_q[8*g + 2*p + 1];
          pair_index[p] = 3'(2*p + 1);
        end else begin
          pair_min[p] = entry_min_q[8*g + 2*p];
          pair_index[p] = 3'(2*p);
        end
      end

      pair_wins = '1;
      for (int a = 0; a < 4; a++) begin
        for (int b = a + 1; b < 4; b++) begin
          if (pair_min[b] < pair_min[a]) begin
            pair_wins[a] = 1'b0;
          end else begin
            pair_wins[b] = 1'b0;
          end
        end
      end

      group_min[g] = '0;
      group_index[g] = '0;
      for (int p = 0; p < 4; p++) begin
        if (pair_wins[p]) begin
          group_min[g] = group_min[g] | pair_min[p];
          group_index[g] = group_index[g] | pair_index[p];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_min_q <= '{default: '0};
      group_index_q <= '{default: '0};
    end else begin
      group_min_q <= group_min;
      group_index_q <= group_index;
    end
  end

  // Search stage 3: smallest group
  logic [15:0]        final_min;
  logic [4:0]         final_index;
  logic [ENTRIES-1:0] final_onehot;

  always_comb begin
    logic [15:0] low_min;
    logic [15:0] high_min;
    logic [4:0]  low_index;
    logic [4:0]  high_index;

    if (group_min_q[1] < group_min_q[0]) begin
      low_min = group_min_q[1];
      low_index = {2'd1, group_index_q[1]};
    end else begin
      low_min = group_min_q[0];
      low_index = {2'd0, group_index_q[0]};
    end

    if (group_min_q[3] < group_min_q[2]) begin
      high_min = group_min_q[3];
      high_index = {2'd3, group_index_q[3]};
    end else begin
      high_min = group_min_q[2];
      high_index = {2'd2, group_index_q[2]};
    end

    if (high_min < low_min) begin
      final_min = high_min;
      final_index = high_index;
    end else begin
      final_min = low_min;
      final_index = low_index;
    end

    final_onehot = '0;
    final_onehot[final_index] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_min <= '0;
      victim_onehot <= '0;
    end else begin
      victim_min <= final_min;
      victim_onehot <= final_onehot;
    end
  end

  // Statistics strobes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_strobe <= 1'b0;
      replace_strobe <= 1'b0;
      lost_strobe <= 1'b0;
      table_marker <= 1'b0;
    end else begin
      capture_strobe <= into_free || replace;
      replace_strobe <= replace;
      lost_strobe <= lost;
      table_marker <= pre_marker;
    end
  end

  // Frozen copy, keys at the marker and minimums one cycle later from search
  // stage 1
  logic               frozen_key_clk;
  logic               frozen_min_clk;
  logic [ENTRIES-1:0] frozen_valid_q;
  logic [31:0]        frozen_key_q [ENTRIES];
  logic [15:0]        frozen_min_q [ENTRIES];
  logic [15:0]        report_threshold;
  logic [15:0]        frozen_report;

  hhd_clock_gate u_frozen_key_gate (
    .clk        (clk),
    .enable     (pre_marker || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (frozen_key_clk));

  always_ff @(posedge frozen_key_clk) begin
    if (!rst_n) begin
      frozen_valid_q <= '0;
      frozen_key_q <= '{default: '0};
    end else begin
      frozen_valid_q <= table_valid;
      frozen_key_q <= table_key;
    end
  end

  hhd_clock_gate u_frozen_min_gate (
    .clk        (clk),
    .enable     (table_marker || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (frozen_min_clk));

  // The active report threshold moves into the frozen copy before it takes
  // the new window's value, so each window is judged by its own threshold.
  always_ff @(posedge frozen_min_clk) begin
    if (!rst_n) begin
      frozen_min_q <= '{default: '0};
      frozen_report <= '0;
      report_threshold <= cfg_report;
    end else begin
      frozen_min_q <= entry_min_q;
      frozen_report <= report_threshold;
      report_threshold <= cfg_report;
    end
  end

  // Announce the new copy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frozen_ready <= 1'b0;
    end else begin
      frozen_ready <= table_marker;
    end
  end

  // Read the selected frozen entry
  logic        readout_heavy;
  logic [31:0] readout_key;
  logic [15:0] readout_min;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readout_heavy <= 1'b0;
      readout_key <= '0;
      readout_min <= '0;
    end else begin
      readout_heavy <= frozen_valid_q[frozen_select] && frozen_min_q[frozen_select] >= frozen_report;
      readout_key <= frozen_key_q[frozen_select];
      readout_min <= frozen_min_q[frozen_select];
    end
  end

  assign frozen_heavy = readout_heavy;
  assign frozen_key = readout_key;
  assign frozen_estimate = readout_min;

endmodule
