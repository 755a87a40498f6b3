// Ingress unit testbench

`timescale 1ns / 1ps

module hhd_ingress_tb;

  localparam int ROUNDS = 24;
  localparam int DEPTH = 16;
  localparam int READ_TO_PAIR = 3;
  localparam int SEEN_EDGE = 2;

  // Clocks
  realtime parser_half = 0.357;
  realtime core_half = 0.336;
  logic    clk_parser = 1'b0;
  logic    clk_pll = 1'b0;
  logic    clk_reg = 1'b0;

  always #(parser_half) clk_parser = ~clk_parser;
  always #(core_half) clk_pll = ~clk_pll;

  // Run clk_reg, which releases the core reset
  always #2.5 clk_reg = ~clk_reg;

  // Reset pins
  logic rst_n = 1'b0;
  logic rst_parser_n = 1'b0;

  // Clock root in functional mode, with the PLL locked
  logic        clk_core;
  logic        clk_parser_root;
  logic        core_rst_async_n;
  logic [11:0] core_rst_n;
  logic        parser_rst_n;
  logic        unused_clk_reg;
  logic        unused_reg_rst_n;
  logic        unused_pll_ctrl_rst_n;
  logic        unused_core_rst_reg_n;

  hhd_clock_root #(
    .CORE_RESETS (12)
  ) u_root (
    .clk_pll          (clk_pll),
    .lock_synced      (1'b1),
    .clk_ref          (1'b0),
    .clk_parser_pin   (clk_parser),
    .clk_reg_pin      (clk_reg),
    .clk_scan         (1'b0),
    .pll_bypass       (1'b0),
    .test_mode        (1'b0),
    .rst_n            (rst_n),
    .rst_parser_n     (rst_parser_n),
    .rst_reg_n        (1'b1),
    .clk_core         (clk_core),
    .clk_parser       (clk_parser_root),
    .clk_reg          (unused_clk_reg),
    .core_rst_async_n (core_rst_async_n),
    .core_rst_n       (core_rst_n),
    .core_rst_reg_n   (unused_core_rst_reg_n),
    .parser_rst_n     (parser_rst_n),
    .reg_rst_n        (unused_reg_rst_n),
    .pll_ctrl_rst_n   (unused_pll_ctrl_rst_n)
  );

  // Unit under test
  logic        desc_valid = 1'b0;
  logic [64:0] desc_data = '0;
  logic        pair_valid;
  logic [31:0] pair_src;
  logic [31:0] pair_dst;
  logic [31:0] parity_errors;
  logic [31:0] overflows;

  hhd_ingress dut (
    .clk_parser       (clk_parser_root),
    .parser_rst_n     (parser_rst_n),
    .desc_valid       (desc_valid),
    .desc_data        (desc_data),
    .clk_core         (clk_core),
    .core_rst_n       (core_rst_n[4]),
    .core_rst_async_n (core_rst_async_n),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .pair_valid       (pair_valid),
    .pair_src         (pair_src),
    .pair_dst         (pair_dst),
    .parity_errors    (parity_errors),
    .overflows        (overflows)
  );

  // Stop a hung run
  initial begin
    #2ms;
    $display("FAIL: watchdog expired");
    $fatal(1);
  end

  // Sent descriptors, oldest first
  typedef struct {
    logic [63:0] data;
    logic        bad;
    logic        may_lose;
    logic        must_drop;
  } sent_t;

  sent_t       sent [$];
  int          errors = 0;
  int          delivered = 0;
  int          sent_good = 0;
  int          sent_bad = 0;
  int          lost = 0;
  logic [31:0] sequence_number = 0;
  int          valid_percent = 0;
  logic        loss_window = 1'b0;
  logic        drop_window = 1'b0;
  logic        checking = 1'b0;
  logic        exact = 1'b0;

  // Drive descriptors on the parser clock
  always @(posedge clk_parser) begin
    sent_t entry;
    logic  bad;

    if (!exact) begin
      if ($urandom_range(99) < valid_percent) begin
        bad = $urandom_range(9) == 0;
        entry.data = {sequence_number, $urandom()};
        entry.bad = bad;
        entry.may_lose = loss_window;
        entry.must_drop = drop_window;
        sequence_number <= sequence_number + 1;
        desc_valid <= 1'b1;
        desc_data <= {(^entry.data) ^ bad, entry.data};
        sent.push_back(entry);
        if (bad) begin
          sent_bad++;
        end else begin
          sent_good++;
        end
      end else begin
        desc_valid <= 1'b0;
        desc_data <= {$urandom(), $urandom(), 1'b0};
      end
    end
  end

  // Edges, offers and reads of the freed-entry run
  // The read is not at the ports. The pair of each read shows at pair_valid after
  // the head register and the two pair stages, so the read is the core edge
  // 3 edges before the one that first samples the pair.
  realtime     parser_edges [$];
  realtime     core_edges [$];
  int          offer_edges [$];
  int          read_edges [$];
  logic [31:0] read_sequence [$];
  logic        offering = 1'b0;

  always @(posedge clk_parser_root) begin
    if (exact) begin
      parser_edges.push_back($realtime);
    end
  end

  always @(posedge clk_core) begin
    if (exact) begin
      core_edges.push_back($realtime);
      if (pair_valid) begin
        read_edges.push_back(core_edges.size() - 1 - READ_TO_PAIR);
        read_sequence.push_back(pair_src);
      end
    end
  end

  // Offer a numbered descriptor in every cycle, away from the capture edge
  always @(negedge clk_parser_root) begin
    if (exact) begin
      logic [63:0] data;

      data = {32'(offer_edges.size()), $urandom()};
      desc_valid = offering;
      desc_data = {^data, data};
      if (offering) begin
        offer_edges.push_back(parser_edges.size());
      end
    end
  end

  // Match each pair against the oldest good descriptor that may still arrive
  always @(posedge clk_core) begin
    if (checking && pair_valid) begin
      logic found;

      found = 1'b0;
      while (sent.size() > 0 && !found) begin
        sent_t head;

        head = sent.pop_front();
        if (!head.bad && head.data == {pair_src, pair_dst}) begin
          found = 1'b1;
          delivered++;
          if (head.must_drop) begin
            $display("FAIL: descriptor %h was sent while the core was in reset and still arrived", head.data);
            errors++;
          end
        end else if (!head.bad && !head.may_lose) begin
          $display("FAIL: descriptor %h was lost at %t", head.data, $realtime);
          errors++;
        end else if (!head.bad) begin
          lost++;
        end
      end
      if (!found) begin
        $display("FAIL: pair %h%h matches no descriptor that was sent, at %t", pair_src, pair_dst, $realtime);
        errors++;
      end
    end
  end

  // Wait for the FIFO to drain and settle the books
  task automatic drain(input string phase);
    valid_percent = 0;
    repeat (100) @(posedge clk_parser);
    while (sent.size() > 0) begin
      sent_t head;

      head = sent.pop_front();
      if (!head.bad && !head.may_lose) begin
        $display("FAIL: %s: descriptor %h never arrived", phase, head.data);
        errors++;
      end
    end
  endtask

  task automatic expect_counts(input string phase, input int parity_expected, input int overflow_expected);
    if (parity_errors != 32'(parity_expected) || overflows != 32'(overflow_expected)) begin
      $display("FAIL: %s: PARITY_ERRORS %0d OVERFLOWS %0d, expected %0d and %0d", phase, parity_errors, overflows,
               parity_expected, overflow_expected);
      errors++;
    end
  endtask

  // Send a clean burst and check that every descriptor arrives
  task automatic clean_burst(input string phase, input int cycles, input int percent);
    int bad_before;
    int parity_before;

    bad_before = sent_bad;
    parity_before = int'(parity_errors);
    loss_window = 1'b0;
    valid_percent = percent;
    repeat (cycles) @(posedge clk_parser);
    drain(phase);
    expect_counts(phase, parity_before + sent_bad - bad_before, 0);
  endtask

  // Pulse one reset pin in mid-traffic
  task automatic reset_pulse(input bit core_side, input int length_ns);
    loss_window = 1'b1;
    valid_percent = 80;
    repeat ($urandom_range(40, 1)) @(posedge clk_parser);
    #($urandom_range(999) * 0.001);
    if (core_side) begin
      rst_n = 1'b0;
    end else begin
      rst_parser_n = 1'b0;
    end
    if (core_side) begin
      repeat (8) @(posedge clk_parser);
      drop_window = 1'b1;
      if (parity_errors != 0 || overflows != 0) begin
        $display("FAIL: the core reset left PARITY_ERRORS %0d OVERFLOWS %0d", parity_errors, overflows);
        errors++;
      end
    end
    #(length_ns);
    drop_window = 1'b0;
    repeat (2) @(posedge clk_parser);
    if (core_side) begin
      rst_n = 1'b1;
    end else begin
      rst_parser_n = 1'b1;
    end
    repeat (40) @(posedge clk_parser);
    loss_window = 1'b0;
  endtask

  initial begin
    int parity_before;

    // Reset both sides
    repeat (20) @(posedge clk_parser);
    rst_parser_n = 1'b1;
    repeat (10) @(posedge clk_parser);
    rst_n = 1'b1;
    repeat (30) @(posedge clk_parser);
    checking = 1'b1;
    $display("ingress: out of reset");

    clean_burst("random traffic", 3000, 60);
    $display("ingress: random traffic done, %0d delivered, PARITY_ERRORS %0d", delivered, parity_errors);

    clean_burst("full rate", 3000, 100);
    $display("ingress: full rate done, %0d delivered, OVERFLOWS %0d", delivered, overflows);

    // Resets of either side in mid-traffic
    for (int round = 0; round < ROUNDS; round++) begin
      bit core_side;

      core_side = round[0];
      parity_before = int'(parity_errors);
      reset_pulse(core_side, core_side ? 40 : 6 + $urandom_range(20));
      drain(core_side ? "core reset" : "parser reset");
      if (!core_side && int'(parity_errors) < parity_before) begin
        $display("FAIL: a parser reset cleared PARITY_ERRORS");
        errors++;
      end
      if (overflows != 0) begin
        $display("FAIL: OVERFLOWS is %0d after a reset", overflows);
        errors++;
      end
      clean_burst(core_side ? "after core reset" : "after parser reset", 400, 70);
    end
    $display("ingress: %0d resets in mid-traffic done, %0d delivered, %0d lost in resets", ROUNDS, delivered, lost);

    // Overflow with a slow core clock
    begin
      int sent_before;
      int delivered_before;
      int parity_start;

      repeat (20) @(posedge clk_parser);
      core_half = 1.5;
      repeat (20) @(posedge clk_parser);
      sent_before = sent_good + sent_bad;
      delivered_before = delivered;
      parity_start = int'(parity_errors);
      loss_window = 1'b1;
      valid_percent = 100;
      repeat (2000) @(posedge clk_parser);
      valid_percent = 0;
      repeat (400) @(posedge clk_parser);
      drain("overflow");
      if (overflows == 0) begin
        $display("FAIL: the slow core caused no overflow");
        errors++;
      end
      if (sent_good + sent_bad - sent_before
          != delivered - delivered_before + int'(parity_errors) - parity_start + int'(overflows)) begin
        $display("FAIL: overflow books do not add up: %0d sent, %0d delivered, %0d parity, %0d overflows",
                 sent_good + sent_bad - sent_before, delivered - delivered_before,
                 int'(parity_errors) - parity_start, overflows);
        errors++;
      end
      $display("ingress: overflow done, OVERFLOWS %0d", overflows);
    end

    // Bypass rate: 12 descriptors in 120 parser cycles against a 6.4 ns core
    begin
      int overflow_start;

      core_half = 3.2;
      repeat (40) @(posedge clk_parser);
      overflow_start = int'(overflows);
      loss_window = 1'b0;
      for (int block = 0; block < 30; block++) begin
        valid_percent = 100;
        repeat (12) @(posedge clk_parser);
        valid_percent = 0;
        repeat (108) @(posedge clk_parser);
      end
      repeat (200) @(posedge clk_parser);
      drain("bypass rate");
      if (int'(overflows) != overflow_start) begin
        $display("FAIL: overflow at the bypass rate");
        errors++;
      end
      $display("ingress: bypass rate done");
    end

    // Freed entry seen by the write side, a slow core against a full FIFO
    // The core period is 6.4 ns, so each read falls 26 ps earlier in the
    // clk_parser period than the read before and the phases cover the period.
    begin
      int      seen_at [$];
      int      written;
      int      seen;
      int      contested;
      int      overflow_start;
      int      differ;
      int      accepted [$];
      logic    dropped_last;
      realtime nearest;
      realtime latest;
      realtime earliest;
      realtime period;

      valid_percent = 0;
      checking = 1'b0;
      core_half = 3.2;
      repeat (200) @(posedge clk_parser);
      overflow_start = int'(overflows);
      @(posedge clk_parser_root);
      exact = 1'b1;
      offering = 1'b1;
      repeat (800) @(posedge clk_parser_root);
      offering = 1'b0;
      repeat (400) @(posedge clk_parser_root);
      exact = 1'b0;
      desc_valid = 1'b0;
      period = 2 * parser_half;

      // The write side sees each read from the second clk_parser edge after it
      nearest = period;
      foreach (read_edges[read]) begin
        realtime read_time;
        int      edge_index;

        read_time = core_edges[read_edges[read]];
        edge_index = 0;
        while (parser_edges[edge_index] <= read_time) begin
          edge_index++;
        end
        if (parser_edges[edge_index] - read_time < nearest) begin
          nearest = parser_edges[edge_index] - read_time;
        end
        if (edge_index > 0 && read_time - parser_edges[edge_index - 1] < nearest) begin
          nearest = read_time - parser_edges[edge_index - 1];
        end
        seen_at.push_back(edge_index + SEEN_EDGE - 1);
      end
      if (nearest <= 0) begin
        $display("FAIL: freed entry: a read falls on a clk_parser edge, so its order is not defined");
        errors++;
      end

      // Accept a descriptor only while the write side sees a free entry
      written = 0;
      seen = 0;
      contested = 0;
      dropped_last = 1'b0;
      latest = 0;
      earliest = 3 * period;
      foreach (offer_edges[offer]) begin
        while (seen < seen_at.size() && seen_at[seen] <= offer_edges[offer]) begin
          seen++;
        end
        if (written - seen < DEPTH) begin
          // Time the write of an entry freed at a full FIFO
          if (dropped_last && seen_at[seen - 1] == offer_edges[offer]) begin
            realtime lag;

            lag = parser_edges[offer_edges[offer] + 1] - core_edges[read_edges[seen - 1]];
            contested++;
            latest = (lag > latest) ? lag : latest;
            earliest = (lag < earliest) ? lag : earliest;
          end
          accepted.push_back(offer);
          written++;
          dropped_last = 1'b0;
        end else begin
          dropped_last = 1'b1;
        end
      end

      differ = 0;
      foreach (accepted[index]) begin
        if (index >= read_sequence.size() || read_sequence[index] != 32'(accepted[index])) begin
          differ++;
        end
      end
      if (differ != 0 || read_sequence.size() != accepted.size()) begin
        $display("FAIL: freed entry: %0d descriptors delivered, %0d expected, %0d differ", read_sequence.size(),
                 accepted.size(), differ);
        errors++;
      end
      if (int'(overflows) - overflow_start != offer_edges.size() - accepted.size()) begin
        $display("FAIL: freed entry: OVERFLOWS rose by %0d, expected %0d", int'(overflows) - overflow_start,
                 offer_edges.size() - accepted.size());
        errors++;
      end
      if (contested < 20 || latest < 2.9 * period) begin
        $display("FAIL: freed entry: only %0d entries taken at a full FIFO, latest written %.3f cycles after its read",
                 contested, latest / period);
        errors++;
      end
      $display("ingress: freed entry done, %0d offered, %0d accepted, %0d entries freed at a full FIFO",
               offer_edges.size(), accepted.size(), contested);
      $display("ingress: entries freed at a full FIFO written again %.3f to %.3f clk_parser cycles after the read",
               earliest / period, latest / period);
      checking = 1'b1;
    end

    $display("ingress: %0d good and %0d bad descriptors sent, %0d delivered", sent_good, sent_bad, delivered);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
