// Cluster four-state run

`timescale 1ns / 1ps

module four_state_cluster (
  input bit enable
);

  localparam int STREAMS = 4;
  localparam realtime PARSER_PERIOD = 0.714;
  localparam realtime REF_PERIOD = 6.4;
  localparam realtime REG_PERIOD = 5.0;
  localparam realtime SCAN_PERIOD = 10.0;
  localparam realtime CORE_PERIOD = 0.672;
  localparam int REG_RESET_CYCLES = 8;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int CHECK_DELAY = 1;
  localparam int IDLE_CYCLES = 300;
  localparam int LONG_BURST = 256;
  localparam int SHORT_BURST = 64;
  localparam int READY_POLLS = 1000;
  localparam int PACKET_LIMIT = 6000;
  localparam int ACCESS_LIMIT = 400;
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0004;
  localparam logic [15:0] REG_PLL_CONTROL = 16'h0008;
  localparam logic [15:0] REG_CFG_WINDOW = 16'h0100;
  localparam logic [15:0] REG_WINDOW_NUMBER = 16'h0110;

  // Every input starts unknown, like the design
  logic        clk_parser = 1'b0;
  logic        clk_ref = 1'b0;
  logic        clk_reg = 1'b0;
  logic        clk_scan = 1'b0;
  logic        rst_parser_n;
  logic        rst_n;
  logic        rst_reg_n;
  logic        pll_bypass;
  logic        test_mode;
  logic        scan_en;
  logic [19:0] scan_in;
  logic [19:0] scan_out;
  logic        desc_valid [STREAMS];
  logic [64:0] desc_data [STREAMS];
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic        m_axis_tlast;
  logic        clk_core_out;
  logic        reg_req;
  logic        reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_ack;

  hhd_cluster dut (
    .clk_parser    (clk_parser),
    .rst_parser_n  (rst_parser_n),
    .desc0_valid   (desc_valid[0]),
    .desc0_data    (desc_data[0]),
    .desc1_valid   (desc_valid[1]),
    .desc1_data    (desc_data[1]),
    .desc2_valid   (desc_valid[2]),
    .desc2_data    (desc_data[2]),
    .desc3_valid   (desc_valid[3]),
    .desc3_data    (desc_data[3]),
    .clk_ref       (clk_ref),
    .rst_n         (rst_n),
    .pll_bypass    (pll_bypass),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .clk_scan      (clk_scan),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .clk_core_out  (clk_core_out),
    .clk_reg       (clk_reg),
    .rst_reg_n     (rst_reg_n),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .reg_ack       (reg_ack)
  );

  // Status bits and the slices' report handshake, read inside the top
  wire       core_ready = dut.u_regport.core_ready;
  wire       pll_lock = dut.pll_lock_synced;
  wire       lock_timeout = dut.pll_lock_timeout;
  wire [3:0] slice_rep_valid = dut.rep_valid;
  wire [3:0] slice_rep_ready = dut.rep_ready;
  wire [3:0] slice_rep_last = dut.rep_last;

  // Reporting
  string mode = "functional";

  function automatic void note(string text);
    $display("%10.1f ns  cluster %s: %s", $realtime, mode, text);
  endfunction

  function automatic void fail(string text);
    $error("%s", text);
    $display("FOUR-STATE FAIL");
    $finish;
  endfunction

  int unsigned random_state = 32'hBB67_AE85;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Clocks, each from its own phase
  initial begin
    wait (enable);
    fork
      forever #(PARSER_PERIOD / 2) clk_parser = ~clk_parser;
      #0.31 forever #(REF_PERIOD / 2) clk_ref = ~clk_ref;
      #0.77 forever #(REG_PERIOD / 2) clk_reg = ~clk_reg;
      #1.13 forever #(SCAN_PERIOD / 2) clk_scan = ~clk_scan;
    join
  end

  // Unknown checks of every control output
  bit checking = 0;
  longint reg_cycles_checked = 0;
  longint core_cycles_checked = 0;

  function automatic void check(string name, logic [63:0] value);
    if ($isunknown(value))
      fail($sformatf("%s is unknown (%0h) at %0.1f ns", name, value, $realtime));
  endfunction

  function automatic void check_ports();
    check("m_axis_tvalid", m_axis_tvalid);
    check("m_axis_tlast", m_axis_tlast);
    check("clk_core_out", clk_core_out);
    check("scan_out", scan_out);
    if (m_axis_tvalid)
      check("m_axis_tdata with m_axis_tvalid", m_axis_tdata);
  endfunction

  always @(negedge clk_reg) begin
    if (checking) begin
      check("reg_ack", reg_ack);
      check("STATUS core_ready", core_ready);
      check("STATUS PLL lock", pll_lock);
      check("STATUS lock timeout", lock_timeout);
      if (reg_ack)
        check("reg_rdata with reg_ack", reg_rdata);
      check_ports();
      reg_cycles_checked++;
    end
  end

  always @(negedge clk_core_out) begin
    if (checking) begin
      check_ports();
      if (core_ready) begin
        check("rep_valid of the slices", slice_rep_valid);
        check("rep_ready of the slices", slice_rep_ready);
        check("rep_last of the slices", slice_rep_last);
      end
      core_cycles_checked++;
    end
  end

  always @(clk_core_out or scan_out) begin
    if (checking) begin
      check("clk_core_out", clk_core_out);
      check("scan_out", scan_out);
    end
  end

  // SRAM clock pins and enables, the report queue's two first, then those
  // of each slice from the tap in the slice
  localparam int QUEUE_SRAMS = 2;
  localparam int SLICES = 4;
  localparam int SLICE_SRAMS = 11;
  localparam int SRAMS = QUEUE_SRAMS + SLICES * SLICE_SRAMS;

  wire              clk_core = dut.clk_core;
  logic [SRAMS-1:0] sram_ren;
  logic [SRAMS-1:0] sram_wen;
  logic [SRAMS-1:0] sram_rclk;
  logic [SRAMS-1:0] sram_wclk;

  for (genvar bank = 0; bank < QUEUE_SRAMS; bank++) begin : g_queue_sram
    assign sram_ren[bank] = dut.u_queue.g_bank[bank].u_sram.u_macro.ren_in;
    assign sram_wen[bank] = dut.u_queue.g_bank[bank].u_sram.u_macro.wen_in;
    assign sram_rclk[bank] = dut.u_queue.g_bank[bank].u_sram.u_macro.rclk;
    assign sram_wclk[bank] = dut.u_queue.g_bank[bank].u_sram.u_macro.wclk;
  end

  assign sram_ren[SRAMS-1:QUEUE_SRAMS] = {dut.u_slice3.u_srams.ren, dut.u_slice2.u_srams.ren,
                                          dut.u_slice1.u_srams.ren, dut.u_slice0.u_srams.ren};
  assign sram_wen[SRAMS-1:QUEUE_SRAMS] = {dut.u_slice3.u_srams.wen, dut.u_slice2.u_srams.wen,
                                          dut.u_slice1.u_srams.wen, dut.u_slice0.u_srams.wen};
  assign sram_rclk[SRAMS-1:QUEUE_SRAMS] = {dut.u_slice3.u_srams.rclk, dut.u_slice2.u_srams.rclk,
                                           dut.u_slice1.u_srams.rclk, dut.u_slice0.u_srams.rclk};
  assign sram_wclk[SRAMS-1:QUEUE_SRAMS] = {dut.u_slice3.u_srams.wclk, dut.u_slice2.u_srams.wclk,
                                           dut.u_slice1.u_srams.wclk, dut.u_slice0.u_srams.wclk};

  // Path of one macro for a failure
  function automatic string sram_name(int sram);
    int slice;
    if (sram < QUEUE_SRAMS)
      return $sformatf("dut.u_queue.g_bank[%0d].u_sram.u_macro", sram);
    slice = (sram - QUEUE_SRAMS) / SLICE_SRAMS;
    return $sformatf("dut.u_slice%0d.%s", slice,
                     dut.u_slice0.u_srams.name[sram - QUEUE_SRAMS - slice * SLICE_SRAMS]);
  endfunction

  // Unknown check of one pin of every SRAM
  longint sram_samples = 0;

  function automatic void check_srams(string pin, logic [SRAMS-1:0] values);
    if ($isunknown(values)) begin
      for (int sram = 0; sram < SRAMS; sram++)
        check({sram_name(sram), ".", pin}, values[sram]);
    end
    sram_samples += SRAMS;
  endfunction

  // Sample the enables at each core edge and the clock pins a quarter period
  // later. The watch starts at the first edge with the core reset released,
  // because the core flops hold random values until the PLL clock has run that
  // reset through, and it stays on through every later reset.
  bit sram_checking = 0;

  always @(clk_core) begin
    if (checking && !sram_checking && dut.core_rst_n === '1) begin
      sram_checking = 1;
      note($sformatf("core reset released, %0d SRAM pins watched from here", 4 * SRAMS));
    end
    if (sram_checking) begin
      check_srams("ren_in", sram_ren);
      check_srams("wen_in", sram_wen);
    end
    #((pll_bypass ? REF_PERIOD : CORE_PERIOD) / 4);
    if (sram_checking) begin
      check_srams("rclk", sram_rclk);
      check_srams("wclk", sram_wclk);
    end
  end

  // Count the beats that move
  longint core_cycle = 0;
  int beats = 0;
  int packets = 0;
  int reports = 0;
  bit header_next = 1;

  always @(posedge clk_core_out) begin
    core_cycle++;
    if (checking && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      beats++;
      if (header_next)
        reports += m_axis_tdata[47:40];
      header_next = m_axis_tlast;
      if (m_axis_tlast)
        packets++;
    end
  end

  // Stall the report stream at random
  always @(negedge clk_core_out)
    m_axis_tready <= random32() % 4 != 0;

  task automatic core_cycles(int count);
    repeat (count) @(negedge clk_core_out);
  endtask

  // Register handshake; a reset of the register end closes the access
  int accesses = 0;

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit acknowledged);
    int waited;
    @(negedge clk_reg);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    acknowledged = 0;
    read_data = 'x;
    waited = 0;
    while (waited < ACCESS_LIMIT) begin
      @(negedge clk_reg);
      waited++;
      if (rst_reg_n !== 1'b1)
        break;
      if (reg_ack === 1'b1) begin
        acknowledged = 1;
        read_data = reg_rdata;
        break;
      end
    end
    reg_req = 1'b0;
    reg_we = 1'b0;
    if (acknowledged) begin
      accesses++;
      @(negedge clk_reg);
    end else if (rst_reg_n === 1'b1) begin
      fail($sformatf("no acknowledge for 0x%04h within %0d clk_reg cycles", address, ACCESS_LIMIT));
    end
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data);
    bit acknowledged;
    access(0, address, '0, data, acknowledged);
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    bit acknowledged;
    logic [31:0] unused;
    access(1, address, data, unused, acknowledged);
  endtask

  // Descriptors, most of them from one heavy source per stream
  int send_left [STREAMS];
  int send_spacing = 1;
  logic [31:0] heavy_source [STREAMS];

  function automatic logic [64:0] descriptor(logic [31:0] source, logic [31:0] destination);
    return {^{source, destination}, source, destination};
  endfunction

  always @(negedge clk_parser) begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (send_left[stream] > 0 && random32() % send_spacing == 0) begin
        desc_valid[stream] <= 1'b1;
        desc_data[stream] <= descriptor(random32() % 4 != 0 ? heavy_source[stream] : random32(),
                                        random32());
        send_left[stream]--;
      end else if (rst_parser_n !== 1'bx) begin
        desc_valid[stream] <= 1'b0;
        desc_data[stream] <= '0;
      end
    end
  end

  task automatic start_burst(int count);
    for (int stream = 0; stream < STREAMS; stream++) begin
      heavy_source[stream] = random32();
      send_left[stream] = count;
    end
    note($sformatf("burst of %0d descriptors per stream", count));
  endtask

  task automatic wait_burst();
    for (int stream = 0; stream < STREAMS; stream++)
      while (send_left[stream] > 0)
        @(negedge clk_parser);
  endtask

  // Minimum parser reset: 8 of its cycles and 4 core cycles
  function automatic int parser_reset_cycles();
    int cycles;
    cycles = $ceil(4 * (pll_bypass ? REF_PERIOD : CORE_PERIOD) / PARSER_PERIOD);
    return cycles > 8 ? cycles : 8;
  endfunction

  // Each reset at its minimum length
  task automatic parser_reset();
    int cycles;
    cycles = parser_reset_cycles();
    @(negedge clk_parser);
    rst_parser_n = 1'b0;
    note($sformatf("rst_parser_n asserted for %0d clk_parser cycles", cycles));
    repeat (cycles) @(negedge clk_parser);
    rst_parser_n = 1'b1;
  endtask

  task automatic register_reset();
    @(negedge clk_reg);
    rst_reg_n = 1'b0;
    note($sformatf("rst_reg_n asserted for %0d clk_reg cycles", REG_RESET_CYCLES));
    repeat (REG_RESET_CYCLES) @(negedge clk_reg);
    rst_reg_n = 1'b1;
  endtask

  task automatic core_reset();
    @(negedge clk_reg);
    rst_n = 1'b0;
    note($sformatf("rst_n asserted for %0d clk_reg cycles", CORE_RESET_CYCLES));
    repeat (CORE_RESET_CYCLES) @(negedge clk_reg);
    rst_n = 1'b1;
  endtask

  // Power on with all three resets together
  task automatic power_on();
    note("inputs unknown for 2 clk_reg cycles");
    repeat (2) @(negedge clk_reg);
    rst_n = 1'b0;
    rst_parser_n = 1'b0;
    rst_reg_n = 1'b0;
    pll_bypass = mode == "bypass";
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    note("all three resets asserted");
    fork
      begin
        repeat (parser_reset_cycles()) @(negedge clk_parser);
        rst_parser_n = 1'b1;
      end
      begin
        repeat (REG_RESET_CYCLES) @(negedge clk_reg);
        rst_reg_n = 1'b1;
      end
    join
    repeat (CHECK_DELAY) @(negedge clk_reg);
    rst_n = 1'b1;
    checking = 1;
    note($sformatf("rst_n released, checks start %0d clk_reg cycle after rst_reg_n", CHECK_DELAY));
  endtask

  // Clear the PLL reset in the first cycle after rst_n and wait for core_ready
  task automatic start_core();
    logic [31:0] status;
    write(REG_PLL_CONTROL, 0);
    for (int poll = 0; poll < READY_POLLS; poll++) begin
      read(REG_STATUS, status);
      if (status[0] === 1'b1)
        break;
    end
    if (status[0] !== 1'b1)
      fail($sformatf("core_ready not seen in %0d reads of STATUS (0x%08h)", READY_POLLS, status));
    note($sformatf("core ready, STATUS 0x%08h", status));
  endtask

  // Idle cycles with a core register read and the clk_reg registers
  task automatic idle();
    logic [31:0] data;
    note($sformatf("%0d core cycles without descriptors", IDLE_CYCLES));
    fork
      core_cycles(IDLE_CYCLES);
      begin
        read(REG_CFG_WINDOW, data);
        read(REG_ID, data);
        read(REG_STATUS, data);
      end
    join
  endtask

  // Wait for the packet of the current window with its reports
  task automatic wait_packet();
    int packets_before;
    int reports_before;
    longint start;
    packets_before = packets;
    reports_before = reports;
    start = core_cycle;
    while (packets == packets_before && core_cycle - start < PACKET_LIMIT)
      core_cycles(10);
    if (packets == packets_before)
      fail($sformatf("no packet moved within %0d core cycles", PACKET_LIMIT));
    if (reports == reports_before)
      fail("the packet holds no report, so the burst checked no report beat");
    note($sformatf("packet moved, reports %0d", reports - reports_before));
  endtask

  // Sequence
  initial begin
    logic [31:0] data;
    bit acknowledged;
    wait (enable);
    void'($value$plusargs("mode=%s", mode));
    if (mode != "functional" && mode != "bypass")
      fail($sformatf("+mode=functional or +mode=bypass is needed, not '%s'", mode));
    if (mode == "bypass")
      send_spacing = 10;
    if ($bits(dut.u_slice0.u_srams.ren) != SLICE_SRAMS)
      fail($sformatf("a slice has %0d SRAMs, the bench watches %0d", $bits(dut.u_slice0.u_srams.ren),
                     SLICE_SRAMS));

    power_on();
    start_core();
    idle();
    start_burst(LONG_BURST);
    wait_burst();
    wait_packet();

    // rst_reg_n alone, with a core register read under way
    fork
      access(0, REG_WINDOW_NUMBER, '0, data, acknowledged);
      begin
        repeat (2) @(negedge clk_reg);
        register_reset();
      end
    join
    note(acknowledged ? "the read was acknowledged before rst_reg_n" : "the read was ended by rst_reg_n");
    idle();
    start_burst(SHORT_BURST);
    wait_burst();

    // rst_parser_n alone, in the middle of a burst
    start_burst(SHORT_BURST);
    repeat (SHORT_BURST / 2 * send_spacing) @(negedge clk_parser);
    parser_reset();
    wait_burst();
    idle();
    start_burst(SHORT_BURST);
    wait_burst();

    // rst_n alone, in the middle of a burst
    start_burst(SHORT_BURST);
    repeat (SHORT_BURST / 2 * send_spacing) @(negedge clk_parser);
    core_reset();
    wait_burst();
    start_core();
    idle();
    start_burst(LONG_BURST);
    wait_burst();
    wait_packet();

    note($sformatf("%0d clk_reg and %0d core cycles checked, %0d accesses, %0d beats in %0d packets",
                   reg_cycles_checked, core_cycles_checked, accesses, beats, packets));
    if (sram_samples == 0)
      fail("no SRAM pin was sampled");
    note($sformatf("%0d SRAM pins watched, %0d samples checked", 4 * SRAMS, sram_samples));
    $display("FOUR-STATE PASS");
    $finish;
  end

endmodule
