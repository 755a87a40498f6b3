// SRAM port clock gating testbench

`timescale 1ns / 1ps

// Clock edges at the two ports of one SRAM macro
module hhd_sram_clock_monitor #(
  parameter string NAME = "sram"
) (
  input logic clk,
  input logic checking,
  input logic test_mode,
  input logic read_clk,
  input logic read_enable,
  input logic read_request,
  input logic write_clk,
  input logic write_enable,
  input logic write_request
);

  localparam int REPORTED = 5;

  // Count rising edges at the macro pins
  int read_edges = 0;
  int write_edges = 0;

  always @(posedge read_clk) begin
    read_edges++;
  end

  always @(posedge write_clk) begin
    write_edges++;
  end

  // Sample the port enables at the core edge
  int         cycle = 0;
  logic       checked = 1'b0;
  logic       in_test = 1'b0;
  logic [1:0] enabled = '0;
  logic [1:0] requested = '0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    checked <= checking;
    in_test <= test_mode;
    enabled <= {write_enable, read_enable};
    requested <= {write_request, read_request};
  end

  // Compare the edges of each cycle with its enable
  // A cycle runs from one falling core edge to the next, so the gated edge
  // that belongs to a rising core edge never races the count.
  int edges_seen [2] = '{0, 0};
  int enabled_cycles [2] = '{0, 0};
  int disabled_cycles [2] = '{0, 0};
  int test_cycles [2] = '{0, 0};
  int errors = 0;

  function automatic string port_name(input int port);
    return port == 0 ? "read" : "write";
  endfunction

  task automatic fail(input int port, input string message);
    errors++;
    if (errors <= REPORTED) begin
      $display("FAIL: %s %s port in cycle %0d: %s", NAME, port_name(port), cycle, message);
    end
  endtask

  always @(negedge clk) begin
    int edges [2];

    edges[0] = read_edges - edges_seen[0];
    edges[1] = write_edges - edges_seen[1];
    edges_seen[0] = read_edges;
    edges_seen[1] = write_edges;
    if (checked) begin
      for (int port = 0; port < 2; port++) begin
        if (enabled[port]) begin
          enabled_cycles[port]++;
        end else begin
          disabled_cycles[port]++;
        end
        if (in_test && requested[port]) begin
          test_cycles[port]++;
        end
        if (enabled[port] && edges[port] == 0) begin
          fail(port, "enabled cycle without a clock edge");
        end
        if (!enabled[port] && edges[port] > 0) begin
          fail(port, "clock edge in a disabled cycle");
        end
        if (edges[port] > 1) begin
          fail(port, $sformatf("%0d clock edges in one cycle", edges[port]));
        end
        if (in_test && edges[port] > 0) begin
          fail(port, "clock edge in test mode");
        end
      end
    end
  end

  // Print the cycles seen and flag a port that missed a kind of cycle
  task automatic report(output bit complete);
    complete = 1'b1;
    for (int port = 0; port < 2; port++) begin
      $display("  %s %s port: %0d enabled, %0d disabled, %0d requested in test mode", NAME,
               port_name(port), enabled_cycles[port], disabled_cycles[port], test_cycles[port]);
      if (enabled_cycles[port] == 0 || disabled_cycles[port] == 0 || test_cycles[port] == 0) begin
        $display("FAIL: %s %s port missed a kind of cycle", NAME, port_name(port));
        complete = 1'b0;
      end
    end
    if (errors > REPORTED) begin
      $display("FAIL: %s, %0d errors in all", NAME, errors);
    end
  endtask

endmodule

module hhd_sram_clocks_tb;

  localparam int RANDOM_CYCLES = 60000;
  localparam int REPORT_EVERY = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rst_async_n = 1'b0;
  logic test_mode = 1'b0;
  logic checking = 1'b0;

  always #0.5 clk = ~clk;

  // Stop a hung run
  initial begin
    #1ms;
    $display("FAIL: watchdog expired");
    $fatal(1);
  end

  // Bit array
  logic       bits_valid = 1'b0;
  logic       bits_marker = 1'b0;
  logic       bits_window = 1'b0;
  logic [8:0] bits_map = '0;
  logic [5:0] bits_bit = '0;
  logic       bits_flip;
  logic [6:0] bits_zeros;
  logic       bits_marker_out;
  logic       bits_window_out;

  hhd_bitarray dut_bits (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (1'b0),
    .in_valid  (bits_valid),
    .in_marker (bits_marker),
    .in_window (bits_window),
    .in_map    (bits_map),
    .in_bit    (bits_bit),
    .flip      (bits_flip),
    .zeros     (bits_zeros),
    .marker    (bits_marker_out),
    .window    (bits_window_out)
  );

  // Sketch row
  logic        row_valid = 1'b0;
  logic        row_marker = 1'b0;
  logic        row_window = 1'b0;
  logic [8:0]  row_index = '0;
  logic [15:0] row_weight = '0;
  logic [8:0]  row_index_out;
  logic [15:0] row_value;

  hhd_row dut_row (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (1'b0),
    .in_valid      (row_valid),
    .in_marker     (row_marker),
    .in_window     (row_window),
    .in_index      (row_index),
    .modify_weight (row_weight),
    .index         (row_index_out),
    .value         (row_value)
  );

  // Report queue
  logic        packet_valid = 1'b0;
  logic        packet_header = 1'b0;
  logic [63:0] packet_data = '0;
  logic [31:0] packets_dropped;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic        m_axis_tlast;

  hhd_report_queue dut_queue (
    .clk             (clk),
    .rst_n           (rst_n),
    .rst_async_n     (rst_async_n),
    .test_mode       (test_mode),
    .packet_valid    (packet_valid),
    .packet_header   (packet_header),
    .packet_data     (packet_data),
    .packets_dropped (packets_dropped),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready),
    .m_axis_tlast    (m_axis_tlast)
  );

  // Watch every SRAM at its macro pins
  `define WATCH(watcher, label, sram) \
    hhd_sram_clock_monitor #(.NAME(label)) watcher ( \
      .clk           (clk), \
      .checking      (checking), \
      .test_mode     (sram.test_mode), \
      .read_clk      (sram.u_macro.rclk), \
      .read_enable   (sram.u_macro.ren_in), \
      .read_request  (sram.rd_en), \
      .write_clk     (sram.u_macro.wclk), \
      .write_enable  (sram.u_macro.wen_in), \
      .write_request (sram.wr_en) \
    );

  `WATCH(u_watch_bank0, "bits bank 0", dut_bits.g_bank[0].u_sram)
  `WATCH(u_watch_bank1, "bits bank 1", dut_bits.g_bank[1].u_sram)
  `WATCH(u_watch_bank2, "bits bank 2", dut_bits.g_bank[2].u_sram)
  `WATCH(u_watch_bank3, "bits bank 3", dut_bits.g_bank[3].u_sram)
  `WATCH(u_watch_row, "row", dut_row.u_sram)
  `WATCH(u_watch_queue0, "queue bank 0", dut_queue.g_bank[0].u_sram)
  `WATCH(u_watch_queue1, "queue bank 1", dut_queue.g_bank[1].u_sram)

  `undef WATCH

  // Draw one cycle of traffic for every unit
  // Markers stay 8 or more cycles apart, as in the units' own benches. In test
  // mode the pipelines are kept full, so both ports of every SRAM are requested.
  int cycle = 0;
  int bits_last_marker = 0;
  int row_last_marker = 0;
  int beats_left = 0;
  int packets = 0;

  task automatic draw(input bit testing);
    bits_valid = testing || $urandom_range(99) < 85;
    bits_marker = cycle - bits_last_marker >= 8 && $urandom_range(59) == 0;
    if (bits_marker) begin
      bits_last_marker = cycle;
      bits_window = ~bits_window;
    end
    bits_map = 9'($urandom);
    bits_bit = 6'($urandom);

    row_valid = testing || $urandom_range(99) < 70;
    row_marker = cycle - row_last_marker >= 8 && $urandom_range(59) == 0;
    if (row_marker) begin
      row_last_marker = cycle;
      row_window = ~row_window;
    end
    row_index = 9'($urandom);
    row_weight = 16'(1024 / (1 + $urandom_range(63)));

    if (beats_left > 0) begin
      packet_valid = testing || $urandom_range(3) != 0;
      packet_header = 1'b0;
      if (packet_valid) begin
        packet_data = {$urandom, $urandom};
        beats_left--;
      end
    end else if (testing || $urandom_range(5) == 0) begin
      beats_left = $urandom_range(32);
      packet_valid = 1'b1;
      packet_header = 1'b1;
      packet_data = {16'(packets), 8'(beats_left), 40'd0};
      packets++;
    end else begin
      packet_valid = 1'b0;
      packet_header = 1'b0;
    end
    m_axis_tready = testing || $urandom_range(99) < 70;
  endtask

  task automatic step();
    @(posedge clk);
    #0.1;
    cycle++;
  endtask

  initial begin
    int test_left;
    int test_windows;
    int errors;
    bit complete;
    bit port_complete;

    // Reset, checked from its second cycle on
    step();
    checking = 1'b1;
    repeat (4) begin
      step();
    end
    rst_async_n = 1'b1;
    step();
    rst_n = 1'b1;
    $display("sram_clocks: out of reset, %0d cycles of random traffic", RANDOM_CYCLES);

    // Random traffic with short stretches of test mode
    test_left = 0;
    test_windows = 0;
    for (int count = 0; count < RANDOM_CYCLES; count++) begin
      if (test_left == 0 && $urandom_range(299) == 0) begin
        test_left = $urandom_range(48, 16);
        test_windows++;
      end
      test_mode = test_left > 0;
      draw(test_mode);
      if (test_left > 0) begin
        test_left--;
      end
      step();
      if ((count + 1) % REPORT_EVERY == 0) begin
        $display("sram_clocks: cycle %0d, %0d test mode stretches, %0d packets", count + 1,
                 test_windows, packets);
      end
    end

    // Drain the pipelines and stop checking
    test_mode = 1'b0;
    bits_valid = 1'b0;
    row_valid = 1'b0;
    packet_valid = 1'b0;
    m_axis_tready = 1'b1;
    repeat (8) begin
      step();
    end
    checking = 1'b0;
    step();
    step();

    // Summary per port
    $display("sram_clocks: cycles seen per port");
    complete = 1'b1;
    u_watch_bank0.report(port_complete);
    complete &= port_complete;
    u_watch_bank1.report(port_complete);
    complete &= port_complete;
    u_watch_bank2.report(port_complete);
    complete &= port_complete;
    u_watch_bank3.report(port_complete);
    complete &= port_complete;
    u_watch_row.report(port_complete);
    complete &= port_complete;
    u_watch_queue0.report(port_complete);
    complete &= port_complete;
    u_watch_queue1.report(port_complete);
    complete &= port_complete;
    errors = u_watch_bank0.errors + u_watch_bank1.errors + u_watch_bank2.errors + u_watch_bank3.errors
             + u_watch_row.errors + u_watch_queue0.errors + u_watch_queue1.errors;

    if (errors == 0 && complete) begin
      $display("PASS: hhd_sram_clocks_tb, 14 ports over %0d cycles, %0d test mode stretches", cycle,
               test_windows);
    end else begin
      $display("FAIL: hhd_sram_clocks_tb, %0d clock errors, %s", errors,
               complete ? "every kind of cycle seen" : "some port missed a kind of cycle");
      $fatal(1);
    end
    $finish;
  end

endmodule
