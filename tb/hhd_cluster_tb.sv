// Cluster testbench

`timescale 1ns/1ps

module hhd_cluster_tb;

  import hhd_model_pkg::*;
  import hhd_cluster_model_pkg::*;

  localparam int STREAMS = 4;
  localparam int ERROR_LIMIT = 20;
  localparam int STAT_BOUND = 20;

  // The PLL model places its edges at exact times, so 200 cycles measure the
  // period to about 10 ppm. A tolerance of 50 ppm shows a change of the lowest
  // bit of PLL_DIV_NUM at its reset value (170 ppm) or of PLL_DIV_DEN (90 ppm).
  localparam real PERIOD_TOLERANCE = 50.0e-6;
  localparam realtime CORE_PERIOD = 1.0 / 1.488;

  // Dividers for the resets run. The two top bits of DIV_NUM and DIV_DEN are
  // set, and losing any of them changes the core period by about 3% or more.
  localparam logic [31:0] TEST_DIV_INT = 32'd8;
  localparam logic [31:0] TEST_DIV_NUM = 32'h0000_C000;
  localparam logic [31:0] TEST_DIV_DEN = 32'h0000_FFFF;

  // Clock periods in ns, from plusargs
  realtime parser_period = 0.714;
  realtime ref_period = 6.4;
  realtime reg_period = 5.0;
  realtime scan_period = 10.0;
  bit periods_known = 0;

  // The parser clock pauses while the bench waits with every stream idle, and
  // the scan clock runs only around scan, because every clock edge costs a
  // full evaluation of the design
  bit parser_clock_on = 1;
  bit scan_clock_on = 0;
  bit reg_clock_on = 1;
  bit ref_clock_on = 1;

  logic clk_parser = 1'b0;
  logic clk_ref = 1'b0;
  logic clk_reg = 1'b0;
  logic clk_scan = 1'b0;

  logic rst_n = 1'b0;
  logic rst_parser_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic pll_bypass = 1'b0;
  logic test_mode = 1'b0;
  logic test_mode_request = 1'b0;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  wire [19:0] scan_out;

  logic desc_valid [STREAMS];
  logic [64:0] desc_data [STREAMS];

  wire [63:0] m_axis_tdata;
  wire m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  wire m_axis_tlast;
  wire clk_core_out;

  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire [31:0] reg_rdata;
  wire reg_ack;

  hhd_cluster dut (
    .clk_parser(clk_parser),
    .rst_parser_n(rst_parser_n),
    .desc0_valid(desc_valid[0]),
    .desc1_valid(desc_valid[1]),
    .desc2_valid(desc_valid[2]),
    .desc3_valid(desc_valid[3]),
    .desc0_data(desc_data[0]),
    .desc1_data(desc_data[1]),
    .desc2_data(desc_data[2]),
    .desc3_data(desc_data[3]),
    .clk_ref(clk_ref),
    .rst_n(rst_n),
    .pll_bypass(pll_bypass),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .clk_scan(clk_scan),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .clk_core_out(clk_core_out),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_ack(reg_ack)
  );

  // Drive test_mode from a process of the module. Written straight from a
  // class method, it left the SRAM read data mask stale in Verilator, which
  // evaluated the mask only at the macro's read clock.
  always @(test_mode_request)
    test_mode <= test_mode_request;

  // In scan every domain runs on clk_scan, and the bench follows it
  wire parser_clock = test_mode ? clk_scan : clk_parser;
  wire register_clock = test_mode ? clk_scan : clk_reg;

  hhd_cluster_model model;
  string test_name = "workload";
  int errors = 0;

  // ---------------------------------------------------------------------------
  // Reporting

  function automatic void note(string text);
    $display("%10.1f ns  %s", $realtime, text);
  endfunction

  task automatic finish_bench();
    if (errors == 0) begin
      note($sformatf("%s: no mismatches", test_name));
      $display("BENCH PASS");
    end else begin
      note($sformatf("%s: %0d mismatches", test_name, errors));
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic mismatch(string text);
    errors++;
    $error("%s", text);
    if (errors >= ERROR_LIMIT) begin
      note("too many mismatches, stopping");
      finish_bench();
    end
  endtask

  // ---------------------------------------------------------------------------
  // Random numbers, the same sequence in every simulator

  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return random32() % limit;
  endfunction

  function automatic int unsigned random_range(int unsigned low, int unsigned high);
    return low + random_below(high - low + 1);
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks

  initial begin
    int seed;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("ref_ns=%f", ref_period));
    void'($value$plusargs("reg_ns=%f", reg_period));
    void'($value$plusargs("scan_ns=%f", scan_period));
    void'($value$plusargs("period_ns=%f", parser_period));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state ^= 32'(seed) * 32'h9E37_79B9;
    repeat (4)
      void'(random32());
    periods_known = 1;
  end

  initial begin
    wait (periods_known);
    #(parser_period * random_below(1000) / 1000.0);
    forever begin
      wait (parser_clock_on);
      #(parser_period / 2) clk_parser = 1'b1;
      #(parser_period / 2) clk_parser = 1'b0;
    end
  end

  initial begin
    wait (periods_known);
    #(ref_period * random_below(1000) / 1000.0);
    forever begin
      wait (ref_clock_on);
      #(ref_period / 2) clk_ref = ~clk_ref;
    end
  end

  initial begin
    wait (periods_known);
    #(reg_period * random_below(1000) / 1000.0);
    forever begin
      wait (reg_clock_on);
      #(reg_period / 2) clk_reg = 1'b1;
      #(reg_period / 2) clk_reg = 1'b0;
    end
  end

  initial begin
    wait (periods_known);
    #(scan_period * random_below(1000) / 1000.0);
    forever begin
      wait (scan_clock_on);
      #(scan_period / 2) clk_scan = 1'b1;
      #(scan_period / 2) clk_scan = 1'b0;
    end
  end

  // Count core cycles as the report receiver sees them
  longint core_cycle = 0;
  longint boundary_cycle = 0;
  longint window_cycles [$];

  always @(posedge clk_core_out)
    core_cycle <= core_cycle + 1;

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core_out);
  endtask

  // Core cycle of the last rise of reg_ack
  longint ack_rise_cycle = 0;

  always @(posedge reg_ack)
    ack_rise_cycle = core_cycle;

  // Boundary seen by a poll of WINDOW_NUMBER
  event boundary_seen;

  // Rising edges of clk_ref as the PLL model measures them. Once clk_ref
  // stops, the model drops lock 2 reference periods after the last one.
  realtime ref_rise_time = -1;
  realtime ref_rise_period = 0;

  always @(posedge clk_ref) begin
    if (ref_rise_time >= 0)
      ref_rise_period = $realtime - ref_rise_time;
    ref_rise_time = $realtime;
  end

  // Count clk_reg edges since rst_n ended
  int core_reset_edges = 0;

  always @(posedge register_clock)
    if (!rst_n)
      core_reset_edges = 0;
    else if (core_reset_edges < 1000)
      core_reset_edges++;

  // ---------------------------------------------------------------------------
  // Register port

  typedef enum {ACCESS_DONE, ACCESS_ENDED, ACCESS_TIMEOUT} access_result_t;

  bit access_open = 0;
  int reset_quiet_cycles = 0;
  realtime last_ack_time = 0;

  class register_request;
    bit write;
    logic [15:0] address;
    logic [31:0] data;
    int limit;
    bit start_now;
    int hold;
    logic [31:0] read_data;
    access_result_t result;
    bit done;
  endclass

  // Hand requests over with named events. When the mailbox itself woke the
  // process that drives the request pins, the simulator left a netlist's
  // address decode stale until the next clock edge, and a write was lost.
  mailbox #(register_request) register_requests = new();
  event request_posted;
  event request_finished;

  // Four-phase handshake on the register clock
  initial begin
    register_request request;
    int latency;
    bit reset_seen;
    bit pll_waited;
    int edges_after_reset;
    forever begin
      while (register_requests.num() == 0)
        @(request_posted);
      void'(register_requests.try_get(request));
      if (!request.start_now)
        @(negedge register_clock);
      if (reg_ack === 1'b1) begin
        repeat (4) begin
          if (reg_ack !== 1'b1)
            break;
          @(negedge register_clock);
        end
        if (reg_ack === 1'b1)
          mismatch($sformatf("reg_ack still high before an access to 0x%04h", request.address));
      end

      // Raise the request
      reg_req = 1'b1;
      reg_we = request.write;
      reg_addr = request.address;
      reg_wdata = request.write ? request.data : random32();
      access_open = 1;
      latency = 0;
      reset_seen = !rst_reg_n;
      pll_waited = is_pll_control(request.address) && !rst_n;
      request.read_data = 'x;
      request.result = ACCESS_TIMEOUT;

      // Hold it until the acknowledge, a reset or the limit
      forever begin
        @(negedge register_clock);
        latency++;
        if (!rst_reg_n) begin
          request.result = ACCESS_ENDED;
          break;
        end
        if (reg_ack === 1'b1) begin
          request.read_data = reg_rdata;
          last_ack_time = $realtime;
          edges_after_reset = core_reset_edges;
          request.result = ACCESS_DONE;
          break;
        end
        if (is_pll_control(request.address) && !rst_n)
          pll_waited = 1;
        if (latency >= request.limit)
          break;
      end

      // Keep the request up after the acknowledge, which must hold with the read data
      if (request.result == ACCESS_DONE)
        repeat (request.hold) begin
          @(negedge register_clock);
          if (reg_ack !== 1'b1 || (!request.write && reg_rdata !== request.read_data))
            mismatch($sformatf("%s of 0x%04h: reg_ack %b reg_rdata 0x%08h with the request held",
                               request.write ? "write" : "read", request.address, reg_ack,
                               reg_rdata));
        end
      reg_req = 1'b0;
      reg_we = 1'b0;
      if (request.result == ACCESS_TIMEOUT)
        mismatch($sformatf("no acknowledge for the %s of 0x%04h in %0d cycles",
                           request.write ? "write" : "read", request.address, request.limit));
      if (request.result == ACCESS_DONE && is_reg_domain(request.address) && !test_mode &&
          !reset_seen && !pll_waited && latency > 3)
        mismatch($sformatf("clk_reg register 0x%04h answered after %0d cycles", request.address,
                           latency));

      // A PLL control access that met rst_n waits for it and is answered at
      // most 4 cycles after it ends
      if (request.result == ACCESS_DONE && pll_waited && !test_mode && !reset_seen &&
          edges_after_reset > 4)
        mismatch($sformatf("PLL control register 0x%04h answered %0d cycles after rst_n ended",
                           request.address, edges_after_reset));

      // Lower the request and see the acknowledge fall in the next cycle
      if (request.result == ACCESS_DONE) begin
        @(negedge register_clock);
        if (reg_ack === 1'b1 && rst_reg_n)
          mismatch($sformatf("reg_ack still high a cycle after the request for 0x%04h fell",
                             request.address));
      end
      access_open = 0;
      request.done = 1;
      -> request_finished;
    end
  end

  // A shift moves every chained register, those behind reg_ack and the report
  // port included, so neither port follows its protocol from the first shift
  // until all three resets have been asserted together
  bit shifted_state = 0;

  always @(posedge scan_en)
    shifted_state = 1;

  // Watch for an acknowledge that no request asked for
  int reset_cycles = 0;
  always @(negedge register_clock) begin
    if (!rst_reg_n) begin
      reset_quiet_cycles = 0;
      reset_cycles++;
    end else begin
      reset_cycles = 0;
      if (reset_quiet_cycles < 1000)
        reset_quiet_cycles++;
    end
    if (!access_open && reg_ack === 1'b1 && reset_quiet_cycles > 2 && periods_known &&
        !shifted_state)
      mismatch("reg_ack raised with no access under way");
    if (reset_cycles > 2 && reg_ack === 1'b1)
      mismatch("reg_ack high while rst_reg_n is asserted");
  end

  // reg_ack comes from a flop of the register domain, which runs on clk_scan
  // in scan mode, so it may move only at a rising edge of that clock
  realtime register_rise_time = -1;

  always @(posedge register_clock)
    register_rise_time = $realtime;

  always @(reg_ack)
    if (periods_known && rst_reg_n && $realtime != register_rise_time)
      mismatch($sformatf("reg_ack moved to %b away from a rising edge of %s", reg_ack,
                         test_mode ? "clk_scan" : "clk_reg"));

  // ---------------------------------------------------------------------------
  // Descriptor streams

  typedef struct {
    bit valid;
    logic [64:0] data;
    bit droppable;
    bit spaced;
    bit consecutive;
  } slot_t;

  // Generated traffic
  bit generator_on [STREAMS];
  bit filler_on [STREAMS];
  int send_permille = 1000;
  int parity_permille = 0;
  int heavy_permille = 550;
  int heavy_slots = 12;
  int budget_low = 60;
  int budget_high = 300;
  int limit_count = 1;
  int limit_span = 1;

  logic [31:0] heavy_key [STREAMS][16];
  int heavy_left [STREAMS][16];
  slot_t scripted [STREAMS][$];
  int recent_sends [STREAMS][$];
  longint parser_cycle = 0;

  longint good_sent = 0;
  realtime first_send_time = -1;
  realtime last_send_time = 0;

  function automatic logic [31:0] filler_key(int stream);
    return 32'hF111_0000 + 32'(stream);
  endfunction

  function automatic slot_t good_slot(logic [31:0] src, logic [31:0] dst, bit droppable);
    slot_t slot;
    slot.valid = 1;
    slot.data = descriptor(src, dst);
    slot.droppable = droppable;
    slot.spaced = 0;
    slot.consecutive = 0;
    return slot;
  endfunction

  function automatic slot_t bad_slot();
    slot_t slot;
    int position;
    slot.valid = 1;
    slot.data = descriptor(random32(), random32());
    position = random_below(65);
    slot.data[position] = ~slot.data[position];
    slot.droppable = 0;
    slot.spaced = 0;
    slot.consecutive = 0;
    return slot;
  endfunction

  // Descriptor of odd parity that takes no random numbers
  function automatic slot_t odd_slot(int stream, int count);
    slot_t slot;
    slot = good_slot(32'hBAD0_0000 + 32'(stream), 32'h0DD0_0000 + 32'(count), 0);
    slot.data[64] = ~slot.data[64];
    return slot;
  endfunction

  function automatic slot_t edge_slot(logic [31:0] src, logic [31:0] mixed);
    return good_slot(src, mixed ^ key_mix(src), 0);
  endfunction

  function automatic slot_t idle_slot();
    slot_t slot;
    slot.valid = 0;
    slot.data = '0;
    slot.droppable = 0;
    slot.spaced = 0;
    slot.consecutive = 0;
    return slot;
  endfunction

  // Generated sources never share a filler's bitmap, so the number of fillers
  // that got in cannot change another source's weights
  function automatic logic [31:0] traffic_key(int stream);
    logic [31:0] key;
    do
      key = random32();
    while (bitmap_of(key) == bitmap_of(filler_key(stream)));
    return key;
  endfunction

  function automatic slot_t generated_slot(int stream);
    int slot_index;
    logic [31:0] src;
    if (filler_on[stream])
      return good_slot(filler_key(stream), 32'h0D0D_0000, 1);
    if (parity_permille > 0 && random_below(1000) < parity_permille)
      return bad_slot();
    if (random_below(1000) < heavy_permille) begin
      slot_index = random_below(heavy_slots);
      if (heavy_left[stream][slot_index] <= 0) begin
        heavy_key[stream][slot_index] = traffic_key(stream);
        heavy_left[stream][slot_index] = random_range(budget_low, budget_high);
      end
      heavy_left[stream][slot_index]--;
      src = heavy_key[stream][slot_index];
    end else begin
      src = traffic_key(stream);
    end
    return good_slot(src, random32(), 0);
  endfunction

  function automatic bit rate_allows(int stream);
    while (recent_sends[stream].size() > 0 &&
           recent_sends[stream][0] <= parser_cycle - limit_span)
      void'(recent_sends[stream].pop_front());
    return recent_sends[stream].size() < limit_count;
  endfunction

  function automatic void account(int stream, slot_t slot);
    recent_sends[stream].push_back(int'(parser_cycle));
    if (^slot.data) begin
      model.parity_error(stream);
      return;
    end
    model.offer(stream, slot.data[63:32], slot.data[31:0], slot.droppable, slot.spaced,
                slot.consecutive);
    good_sent++;
    if (first_send_time < 0)
      first_send_time = $realtime;
    last_send_time = $realtime;
  endfunction

  initial begin
    for (int i = 0; i < STREAMS; i++) begin
      desc_valid[i] = 1'b0;
      desc_data[i] = '0;
      generator_on[i] = 0;
      filler_on[i] = 0;
      for (int h = 0; h < 16; h++)
        heavy_left[i][h] = 0;
    end
    wait (periods_known);
    forever begin
      @(negedge parser_clock);
      parser_cycle++;
      for (int i = 0; i < STREAMS; i++) begin
        slot_t slot;
        slot = idle_slot();
        if (scripted[i].size() > 0)
          slot = scripted[i].pop_front();
        else if (generator_on[i] && rate_allows(i) && random_below(1000) < send_permille)
          slot = generated_slot(i);
        desc_valid[i] = slot.valid;
        desc_data[i] = slot.valid ? slot.data : {random32(), random32(), 1'b1};
        if (slot.valid)
          account(i, slot);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Report stream

  int sink_mode = 0;             // 0 always ready, 1 random, 2 held low
  int ready_permille = 500;
  bit sink_armed = 0;
  longint beats_taken = 0;
  longint header_cycle [int];     // core cycle of each packet's header, by window
  hhd_packet arriving;
  hhd_packet received [$];

  initial begin
    bit holding;
    bit ready;
    logic [64:0] held_beat;
    holding = 0;
    arriving = null;
    wait (periods_known);
    forever begin
      @(negedge clk_core_out);
      if (!rst_n || !sink_armed || shifted_state) begin
        holding = 0;
        arriving = null;
        m_axis_tready = sink_mode == 0;
        continue;
      end
      if ($isunknown(m_axis_tvalid))
        mismatch("m_axis_tvalid is unknown");

      // Check that a waiting beat holds
      if (holding && (m_axis_tvalid !== 1'b1 || {m_axis_tlast, m_axis_tdata} !== held_beat))
        mismatch($sformatf("report beat 0x%017h changed before it was taken, to valid %b 0x%017h",
                           held_beat, m_axis_tvalid, {m_axis_tlast, m_axis_tdata}));

      // Decide tready for the next edge
      case (sink_mode)
        0: ready = 1;
        1: ready = random_below(1000) < ready_permille;
        default: ready = 0;
      endcase
      m_axis_tready = ready;
      holding = m_axis_tvalid === 1'b1 && !ready;
      held_beat = {m_axis_tlast, m_axis_tdata};
      if (m_axis_tvalid === 1'b1 && ready) begin
        if (arriving == null) begin
          arriving = new();
          arriving.window = m_axis_tdata[63:48];
          header_cycle[int'(m_axis_tdata[63:48])] = core_cycle;
        end
        arriving.beat.push_back(m_axis_tdata);
        beats_taken++;
        if (m_axis_tlast === 1'b1) begin
          received.push_back(arriving);
          arriving = null;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sequences

  class cluster_bench;

    // Every access goes through one process, which keeps the simulator from
    // copying the handshake into each caller. With start_now the request is
    // raised at once, which lets a caller place it in the first cycle after a
    // reset that it releases on the same edge.
    task automatic register_access(input bit write, input logic [15:0] address,
                                   input logic [31:0] data, output logic [31:0] read_data,
                                   output access_result_t result, input int limit = 400,
                                   input bit start_now = 0, input int hold = 0);
      register_request request;
      request = new();
      request.hold = hold;
      request.write = write;
      request.address = address;
      request.data = data;
      request.limit = limit;
      request.start_now = start_now;
      request.done = 0;
      register_requests.put(request);
      -> request_posted;
      while (!request.done)
        @(request_finished);
      read_data = request.read_data;
      result = request.result;
    endtask

    task automatic read_register(input logic [15:0] address, output logic [31:0] data,
                                 input int limit = 400, input int hold = 0);
      access_result_t result;
      register_access(0, address, 0, data, result, limit, 0, hold);
    endtask

    task automatic write_register(input logic [15:0] address, input logic [31:0] data,
                                  input int limit = 400);
      access_result_t result;
      logic [31:0] unused;
      register_access(1, address, data, unused, result, limit);
      if (result == ACCESS_DONE)
        model.write(address, data);
    endtask

    task automatic check_register(input logic [15:0] address, input logic [31:0] expected,
                                  input string name, input int hold = 0);
      logic [31:0] data;
      read_register(address, data, 400, hold);
      if (data !== expected)
        mismatch($sformatf("%s (0x%04h) reads 0x%08h, expected 0x%08h", name, address, data,
                           expected));
    endtask

    // Stop the parser clock while nothing is to be sent, once the last
    // descriptor has left the capture registers
    task automatic pause_parser_clock();
      if (!parser_clock_on)
        return;
      for (int i = 0; i < STREAMS; i++)
        if (generator_on[i] || filler_on[i] || scripted[i].size() > 0)
          return;
      parser_cycles(8);
      parser_clock_on = 0;
    endtask

    task automatic traffic(bit on);
      for (int i = 0; i < STREAMS; i++)
        generator_on[i] = on;
    endtask

    task automatic fillers(bit on);
      for (int i = 0; i < STREAMS; i++)
        filler_on[i] = on;
    endtask

    task automatic wait_scripts_done();
      for (int i = 0; i < STREAMS; i++)
        while (scripted[i].size() > 0)
          @(negedge parser_clock);
      @(negedge parser_clock);
    endtask

    // A pair whose bitmap no other pair of this window uses, so it flips and
    // adds 1.0 wherever it lands
    bit bitmap_used [STREAMS][BITMAPS];

    task automatic clear_bitmap_use();
      for (int i = 0; i < STREAMS; i++)
        for (int m = 0; m < BITMAPS; m++)
          bitmap_used[i][m] = 0;
      for (int i = 0; i < STREAMS; i++)
        bitmap_used[i][bitmap_of(filler_key(i))] = 1;
    endtask

    function automatic slot_t lone_slot(int stream, bit droppable);
      logic [31:0] src;
      do
        src = random32();
      while (bitmap_used[stream][bitmap_of(src)]);
      bitmap_used[stream][bitmap_of(src)] = 1;
      return good_slot(src, random32(), droppable);
    endfunction

    function automatic string beat_text(logic [63:0] beat, bit header);
      if (header)
        return $sformatf("window %0d count %0d dropped %0d (0x%016h)", beat[63:48], beat[47:40],
                         beat[31:0], beat);
      return $sformatf("key 0x%08h estimate 0x%04h slice %0d (0x%016h)", beat[63:32],
                       beat[31:16], beat[1:0], beat);
    endfunction

    int packets_checked = 0;

    task automatic compare_packets();
      hhd_packet expected;
      hhd_packet actual;
      while (model.packets.size() > 0 && received.size() > 0) begin
        expected = model.packets.pop_front();
        actual = received.pop_front();
        packets_checked++;
        if (actual.beat.size() != expected.beat.size())
          mismatch($sformatf("packet of window %0d has %0d beats, expected %0d (%s, expected %s)",
                             expected.window, actual.beat.size(), expected.beat.size(),
                             beat_text(actual.beat[0], 1), beat_text(expected.beat[0], 1)));
        for (int n = 0; n < expected.beat.size() && n < actual.beat.size(); n++)
          if (actual.beat[n] !== expected.beat[n]) begin
            mismatch($sformatf("packet of window %0d, beat %0d: got %s, expected %s",
                               expected.window, n, beat_text(actual.beat[n], n == 0),
                               beat_text(expected.beat[n], n == 0)));
            break;
          end
      end
    endtask

    // Wait until every expected packet has arrived
    task automatic drain_packets(int limit_cycles = 4000);
      int waited;
      waited = 0;
      while (model.packets.size() > received.size() && waited < limit_cycles) begin
        core_cycles(10);
        waited += 10;
      end
      compare_packets();
      if (model.packets.size() > 0)
        mismatch($sformatf("%0d expected packets never arrived, the first of window %0d",
                           model.packets.size(), model.packets[0].window));
      foreach (received[n])
        if (received[n].window < model.windows_ended)
          mismatch($sformatf("unexpected packet: %s", beat_text(received[n].beat[0], 1)));
      while (received.size() > 0 && received[0].window < model.windows_ended)
        void'(received.pop_front());
    endtask

    // ---------------------------------------------------------------------------
    // Resets and modes

    // Minimum reset lengths, in cycles of the clock that the bench counts
    function automatic int parser_reset_cycles();
      realtime core_part;
      int cycles;
      core_part = 4 * (test_mode ? scan_period : pll_bypass ? ref_period : CORE_PERIOD);
      cycles = $ceil(core_part / (test_mode ? scan_period : parser_period));
      return cycles > 8 ? cycles : 8;
    endfunction

    // Assert rst_n, which empties the core, its FIFOs and its queue
    task automatic assert_core_reset();
      compare_packets();
      if (sink_mode == 0 && model.packets.size() > 0)
        mismatch($sformatf("packet of window %0d had not arrived before the core reset",
                           model.packets[0].window));

      // A beat left waiting at the port must be the next one of the stream
      if (m_axis_tvalid === 1'b1 && arriving == null && model.packets.size() > 0 &&
          {m_axis_tlast, m_axis_tdata} !== {model.packets[0].beat.size() == 1,
                                            model.packets[0].beat[0]})
        mismatch($sformatf("beat waiting at the port before the core reset: last %b %s, expected last %b %s",
                           m_axis_tlast, beat_text(m_axis_tdata, 1),
                           model.packets[0].beat.size() == 1, beat_text(model.packets[0].beat[0], 1)));
      rst_n = 1'b0;
      model.core_reset();
      received.delete();
      beats_taken = 0;

      // Give the valid gate one clk_reg cycle, with tready still as it was.
      // The run script's simulator evaluates the path from rst_n through the
      // core reset request only at the next event of another clock, up to 2 ns
      // late.
      #(reg_period);
      if (m_axis_tvalid !== 1'b0)
        mismatch("m_axis_tvalid is not 0 one clk_reg cycle into rst_n");
    endtask

    task automatic power_on();
      note($sformatf("power on, all resets at minimum length, bypass %0b test %0b", pll_bypass,
                     test_mode));
      rst_n = 1'b0;
      rst_parser_n = 1'b0;
      rst_reg_n = 1'b0;
      model.core_reset();
      wait (periods_known);
      fork
        begin
          repeat (parser_reset_cycles()) @(negedge parser_clock);
          rst_parser_n = 1'b1;
        end
        begin
          repeat (8) @(negedge register_clock);
          rst_reg_n = 1'b1;
        end
      join
      sink_armed = 1;
      rst_n = 1'b1;
    endtask

    // Clear the PLL reset in the first cycle after rst_n, then wait for the core
    task automatic start_core(bit clear_pll = 1, int limit_cycles = 8000);
      logic [31:0] status;
      bit early;
      access_result_t result;
      logic [31:0] unused;
      if (clear_pll) begin
        register_access(1, REG_PLL_CONTROL, 0, unused, result, 400, 1);
        read_register(REG_PLL_CONTROL, status);
        if (status !== 0) begin
          mismatch($sformatf("%s, PLL_CONTROL reads 0x%08h",
                             "write in the first cycle after rst_n acknowledged and lost", status));
          write_register(REG_PLL_CONTROL, 0);
        end
      end
      parser_cycles(16);
      pause_parser_clock();
      // In functional mode the core leaves reset only once the PLL is locked
      early = 0;
      for (int poll = 0; poll < limit_cycles / 4; poll++) begin
        read_register(REG_STATUS, status);
        if (status[STATUS_CORE_READY] === 1'b1 && !pll_bypass && !test_mode &&
            status[STATUS_LOCK] !== 1'b1 && !early) begin
          mismatch($sformatf("core_ready set before the PLL locked, STATUS 0x%08h", status));
          early = 1;
        end
        if (status[STATUS_CORE_READY] === 1'b1 &&
            (pll_bypass || test_mode || status[STATUS_LOCK] === 1'b1))
          break;
      end
      // The parser side leaves the core reset only on parser clock edges
      parser_cycles(16);
      if (status[STATUS_CORE_READY] !== 1'b1) begin
        mismatch($sformatf("core_ready not seen, STATUS 0x%08h", status));
        finish_bench();
      end
      if (status[STATUS_TIMEOUT] !== 1'b0)
        mismatch($sformatf("lock timeout set, STATUS 0x%08h", status));
      note($sformatf("core ready, STATUS 0x%08h", status));
      boundary_cycle = core_cycle;
    endtask

    // Change pll_bypass and test_mode with all three resets asserted
    task automatic change_mode(bit bypass, bit test);
      realtime slowest;
      note($sformatf("mode change to bypass %0b test %0b", bypass, test));
      scan_clock_on = 1;
      parser_clock_on = 1;
      traffic(0);
      fillers(0);
      rst_reg_n = 1'b0;
      rst_parser_n = 1'b0;
      assert_core_reset();
      slowest = parser_period;
      if (ref_period > slowest)
        slowest = ref_period;
      if (reg_period > slowest)
        slowest = reg_period;
      if (scan_period > slowest)
        slowest = scan_period;
      #(8 * slowest);
      shifted_state = 0;
      pll_bypass = bypass;
      test_mode_request = test;
      #(8 * slowest);
      @(negedge register_clock);
      rst_reg_n = 1'b1;
      rst_parser_n = 1'b1;
      @(negedge register_clock);
      rst_n = 1'b1;
      scan_clock_on = test;
    endtask

    // ---------------------------------------------------------------------------
    // Windows

    // Poll WINDOW_NUMBER until the running window ends
    task automatic wait_boundary();
      logic [31:0] number;
      realtime limit;
      longint remaining;

      // Sleep through most of the window with the idle clocks stopped. The
      // clk_reg end of the register port has nothing to do meanwhile.
      remaining = longint'(model.window_length) - (core_cycle - boundary_cycle) - 400;
      if (remaining > 0) begin
        pause_parser_clock();
        reg_clock_on = 0;
        core_cycles(int'(remaining));
        reg_clock_on = 1;
        repeat (2) @(negedge clk_reg);
      end

      limit = $realtime + 2000 + 3.0 * model.window_length *
              (test_mode ? scan_period : pll_bypass ? ref_period : CORE_PERIOD);
      pause_parser_clock();
      forever begin
        read_register(REG_WINDOW_NUMBER, number);
        if (number !== model.windows_ended)
          break;
        if ($realtime > limit) begin
          mismatch($sformatf("window %0d never ended", model.windows_ended));
          finish_bench();
        end
      end
      parser_clock_on = 1;
      if (number !== model.windows_ended + 1)
        mismatch($sformatf("WINDOW_NUMBER went from %0d to %0d", model.windows_ended, number));
      window_cycles.push_back(core_cycle - boundary_cycle);
      boundary_cycle = core_cycle;
      -> boundary_seen;
    endtask

    // Read the slices' counters for the window that ended and check the model
    task automatic close_window(bit all_counters = 1, bit late_write = 0);
      int unsigned received_pairs [SLICES];
      logic [31:0] stat_value [SLICES][8];
      logic [31:0] number;
      logic [31:0] late_sample;
      logic [31:0] unused;
      access_result_t result;
      string problem;
      int window;
      bit first;
      string timing;

      wait_boundary();
      window = model.windows_ended;

      // Write CFG_SAMPLE in the first access after WINDOW_NUMBER counted the
      // boundary. The settings of the window just started were taken before,
      // so the model takes the write only once that window is closed.
      late_sample = model.cfg_sample == 32'h0000_7FFF ? 32'h0000_FFFF : 32'h0000_7FFF;
      if (late_write)
        register_access(1, REG_CFG_SAMPLE, late_sample, unused, result);

      // Raise the request for the first counter as soon as 20 core cycles have
      // passed since the acknowledge of the read that returned the new window
      // number, between two edges of clk_reg. Counter 6 waits for the merge, so
      // it is read last.
      first = !late_write;
      if (first)
        while (core_cycle < ack_rise_cycle + STAT_BOUND)
          @(posedge clk_core_out);
      timing = first ? $sformatf("counters requested %0d core cycles after the boundary read",
                                 core_cycle - ack_rise_cycle) : "counters read after the write";
      for (int i = 0; i < SLICES; i++)
        for (int s = 0; s < 8; s++)
          if (s != STAT_REPORTS && (all_counters || s <= STAT_FLIPS || s == STAT_WINDOWS)) begin
            register_access(0, slice_stat_address(i, s), 0, stat_value[i][s], result, 400, first);
            first = 0;
          end
      if (all_counters)
        for (int i = 0; i < SLICES; i++)
          read_register(slice_stat_address(i, STAT_REPORTS), stat_value[i][STAT_REPORTS]);
      read_register(REG_WINDOW_NUMBER, number);
      if (number !== window + 1)
        mismatch($sformatf("window %0d ended before the counters of window %0d were read",
                           number - 1, window));

      for (int i = 0; i < SLICES; i++)
        received_pairs[i] = stat_value[i][STAT_PAIRS];
      if (!model.end_window(received_pairs, beats_taken, problem))
        mismatch($sformatf("window %0d: %s", window, problem));
      if (late_write && result == ACCESS_DONE)
        model.write(REG_CFG_SAMPLE, late_sample);
      for (int i = 0; i < SLICES; i++) begin
        for (int s = 1; s < 8; s++)
          if ((all_counters || s <= STAT_FLIPS || s == STAT_WINDOWS) &&
              stat_value[i][s] !== model.expected_stat[i][s])
            mismatch($sformatf("window %0d: SLICE_STAT[%0d][%0d] reads %0d, expected %0d", window,
                               i, s, stat_value[i][s], model.expected_stat[i][s]));
      end
      note($sformatf("window %0d closed: pairs %0d %0d %0d %0d, flips %0d %0d %0d %0d, %0d packets, %s",
                     window, received_pairs[0], received_pairs[1], received_pairs[2],
                     received_pairs[3], model.expected_stat[0][STAT_FLIPS],
                     model.expected_stat[1][STAT_FLIPS], model.expected_stat[2][STAT_FLIPS],
                     model.expected_stat[3][STAT_FLIPS], packets_checked, timing));
      compare_packets();
      clear_bitmap_use();
    endtask

    // Account for windows that ended with nothing sent, without reading counters
    task automatic account_idle_windows();
      logic [31:0] number;
      int unsigned none [SLICES];
      string problem;
      read_register(REG_WINDOW_NUMBER, number);
      for (int i = 0; i < SLICES; i++)
        none[i] = 0;
      while (model.windows_ended < number) begin
        for (int i = 0; i < SLICES; i++)
          if (model.offered[i].size() > 0)
            mismatch($sformatf("window %0d had descriptors but was taken as idle",
                               model.windows_ended));
        if (!model.end_window(none, beats_taken, problem))
          mismatch($sformatf("window %0d: %s", model.windows_ended - 1, problem));
        note($sformatf("window %0d ended idle", model.windows_ended - 1));
      end
      compare_packets();
    endtask

    // Stop the streams and let the running window end with nothing more sent
    task automatic close_quiet_window(bit all_counters = 1);
      logic [31:0] number;
      traffic(0);
      fillers(0);
      wait_scripts_done();
      read_register(REG_WINDOW_NUMBER, number);
      if (number !== model.windows_ended)
        mismatch($sformatf("window %0d ended while its descriptors were still being sent",
                           model.windows_ended));
      model.closed_by_quiet = 1;
      close_window(all_counters);
    endtask

    // Window length as seen between boundaries, within the polling jitter
    task automatic check_window_length();
      longint measured;
      longint expected;
      measured = window_cycles[$];
      expected = model.last_window_length;
      if (measured < expected - 120 || measured > expected + 120)
        mismatch($sformatf("window %0d lasted about %0d core cycles, expected %0d",
                           model.windows_ended - 1, measured, expected));
    endtask

    task automatic check_counters_idle(string where);
      for (int i = 0; i < STREAMS; i++) begin
        check_register(parity_errors_address(i), model.parity_errors[i],
                       $sformatf("PARITY_ERRORS[%0d] %s", i, where));
        check_register(overflows_address(i), 0, $sformatf("OVERFLOWS[%0d] %s", i, where));
      end
    endtask

    // ---------------------------------------------------------------------------
    // Tests

    task automatic set_traffic(int send, int heavy, int slots, int low, int high, int parity);
      send_permille = send;
      heavy_permille = heavy;
      heavy_slots = slots;
      budget_low = low;
      budget_high = high;
      parity_permille = parity;
    endtask

    task automatic parser_cycles(int count);
      parser_clock_on = 1;
      repeat (count) @(negedge parser_clock);
    endtask

    // Let every descriptor sent so far reach the core counters
    task automatic settle_streams();
      wait_scripts_done();
      parser_cycles(32);
      core_cycles(16);
    endtask

    task automatic check_core_period(realtime expected);
      realtime start;
      realtime period;
      core_cycles(20);
      start = $realtime;
      core_cycles(200);
      period = ($realtime - start) / 200;
      note($sformatf("core clock period %.4f ns", period));
      if (period < expected * (1.0 - PERIOD_TOLERANCE) || period > expected * (1.0 + PERIOD_TOLERANCE))
        mismatch($sformatf("core clock period %.4f ns, expected %.4f ns", period, expected));
    endtask

    // A few heavy sources that live in one window only, sent back to back
    task automatic heavy_burst(int sources, int low, int high);
      logic [31:0] key [16];
      int left [16];
      int total;
      int pick;
      @(posedge parser_clock);
      for (int i = 0; i < STREAMS; i++) begin
        total = 0;
        for (int n = 0; n < sources; n++) begin
          key[n] = traffic_key(i);
          left[n] = random_range(low, high);
          total += left[n];
        end
        while (total > 0) begin
          pick = random_below(sources);
          while (left[pick] == 0)
            pick = (pick + 1) % sources;
          left[pick]--;
          total--;
          scripted[i].push_back(good_slot(key[pick], random32(), 0));
        end
      end
    endtask

    // ---------------------------------------------------------------------------
    // Sustained load

    task automatic pair_rate_figure();
      realtime span;
      real rate;
      span = last_send_time - first_send_time;
      rate = span > 0 ? model.pairs_processed / (span / 1000.0) : 0;
      note($sformatf("%0d pairs offered, %0d processed over %.1f ns", good_sent,
                     model.pairs_processed, span));
      $display("FIGURE pair_rate_mpps %0d", int'($floor(rate)));
      if (model.pairs_processed != good_sent)
        mismatch($sformatf("%0d pairs processed, %0d offered", model.pairs_processed, good_sent));
      if (rate < 4760)
        mismatch($sformatf("pair rate %.1f per us is below 4760", rate));
    endtask

    task automatic test_workload();
      power_on();
      start_core();
      check_register(REG_ID, ID_VALUE, "ID");
      set_traffic(1000, 550, 12, 60, 300, 0);
      note("four streams at one descriptor per clk_parser cycle");
      traffic(1);
      close_window();
      close_quiet_window();
      drain_packets();
      check_counters_idle("after the workload");
      pair_rate_figure();
    endtask

    // ---------------------------------------------------------------------------
    // Settings in every window, with the report queue filling

    // Sampling thresholds of the settings run. Change n clears bits n, n + 5
    // and n + 10 (mod 14), so that bits 0 to 13 are each 0 in some window and
    // 1 in others, and about 87% of the pairs are sampled.
    int settings_changes = 0;
    logic [15:0] settings_sample = 16'hFFFF;

    function automatic logic [15:0] settings_sample_of(int n);
      logic [15:0] sample;
      sample = 16'hFFFF;
      for (int k = 0; k < 3; k++)
        sample[(n + 5 * k) % 14] = 1'b0;
      return sample;
    endfunction

    // Two pairs on each stream at the edge of the sampling threshold in force:
    // one whose sample hash equals it and is taken, and one whose hash is one
    // above it and is not. A threshold bit stuck at 1 where it should be 0
    // takes the second, and one stuck at 0 where it should be 1 drops the
    // first, which changes the slice's count of sampled pairs.
    task automatic push_sample_edges(logic [15:0] threshold, int window);
      logic [31:0] taken;
      logic [31:0] dropped;
      taken = mixed_of_sample_hash(threshold);
      dropped = mixed_of_sample_hash(threshold + 16'd1);
      if (sample_hash(32'h0, taken ^ key_mix(32'h0)) != threshold ||
          sample_hash(32'h0, dropped ^ key_mix(32'h0)) != threshold + 16'd1)
        mismatch("test setup: a pair at the sampling threshold has another sample hash");
      @(posedge parser_clock);
      for (int i = 0; i < STREAMS; i++) begin
        scripted[i].push_back(edge_slot(32'h5E1E_0000 + 32'(256 * window + i), taken));
        if (threshold != 16'hFFFF)
          scripted[i].push_back(edge_slot(32'h5E1F_0000 + 32'(256 * window + i), dropped));
      end
    endtask

    // New settings, written well inside the running window
    task automatic change_settings();
      logic [31:0] window_value;
      logic [31:0] number;
      logic [15:0] sample;
      case (random_below(3))
        0: window_value = 4096;
        1: window_value = random_range(4400, 4800);
        default: window_value = random_range(1, 4095);
      endcase
      // The draw is kept so that the random numbers after it stay as they were
      void'(random_below(3));
      sample = settings_sample_of(settings_changes);
      settings_changes++;
      settings_sample = sample;
      write_register(REG_CFG_WINDOW, window_value);
      write_register(REG_CFG_SAMPLE, 32'(sample));
      write_register(REG_CFG_CAPTURE, random_range(16'h0100, 16'h0200));
      write_register(REG_CFG_REPORT, random_range(16'h0200, 16'h0300));
      check_register(REG_CFG_WINDOW, model.cfg_window, "CFG_WINDOW");
      check_register(REG_CFG_SAMPLE, model.cfg_sample, "CFG_SAMPLE");
      check_register(REG_CFG_CAPTURE, model.cfg_capture, "CFG_CAPTURE");
      check_register(REG_CFG_REPORT, model.cfg_report, "CFG_REPORT");
      read_register(REG_WINDOW_NUMBER, number);
      if (number !== model.windows_ended)
        mismatch($sformatf("settings for window %0d were written too late to be sure of them",
                           model.windows_ended + 1));
      note($sformatf("settings for window %0d: length %0d sample 0x%04h capture 0x%04h %s 0x%04h",
                     model.windows_ended + 1, model.cfg_window, model.cfg_sample,
                     model.cfg_capture, "report", model.cfg_report));
    endtask

    // Every window gets 40 reports above its threshold, so its packet has 33
    // beats and the eighth packet finds no room while tready is held low.
    task automatic test_settings();
      power_on();
      start_core();
      sink_mode = 2;
      note("m_axis_tready held low");
      heavy_burst(8, 140, 180);
      change_settings();
      for (int window = 0; window < 8; window++) begin
        close_window(0, 1);
        if (window > 0)
          check_window_length();
        push_sample_edges(settings_sample, window);
        heavy_burst(10, 60, 80);
        change_settings();
      end
      check_register(REG_PACKETS_DROPPED, model.packets_dropped, "PACKETS_DROPPED");
      if (model.packets_dropped == 0)
        mismatch("the queue never filled, no packet was dropped");
      note($sformatf("%0d packets dropped, m_axis_tready now random", model.packets_dropped));
      sink_mode = 1;
      ready_permille = 400;
      drain_packets();
      close_quiet_window(0);
      check_window_length();
      drain_packets();
      check_register(REG_PACKETS_DROPPED, model.packets_dropped, "PACKETS_DROPPED");
      check_counters_idle("after the settings run");
    endtask

    // ---------------------------------------------------------------------------
    // Parity

    task automatic test_parity();
      power_on();
      start_core();
      sink_mode = 1;
      ready_permille = 300;
      set_traffic(1000, 550, 12, 60, 300, 40);
      note("4% of descriptors with odd parity on every stream");
      traffic(1);
      parser_cycles(1500);
      traffic(0);

      note("bursts of odd parity");
      @(posedge parser_clock);
      for (int i = 0; i < STREAMS; i++) begin
        for (int n = 0; n < 6 + 3 * i; n++)
          scripted[i].push_back(bad_slot());
        scripted[i].push_back(good_slot(traffic_key(i), random32(), 0));
        scripted[i].push_back(bad_slot());
      end
      settle_streams();
      check_counters_idle("after the bursts");

      // A byte address inside a counter is not mapped
      for (int i = 0; i < STREAMS; i++)
        check_register(parity_errors_address(i) + 16'(1 + i % 3), 0,
                       $sformatf("byte %0d of PARITY_ERRORS[%0d]", 1 + i % 3, i));
      close_quiet_window();
      drain_packets();
      check_exact_window_lengths();
    endtask

    // Exact window lengths. With tready at 1 the header of an empty window's
    // packet leaves the port a fixed number of core cycles after the window
    // ends, so the cycles between the headers of two empty windows in a row
    // are the second window's length. The window running now is empty, and
    // the one after it runs with a CFG_WINDOW other than the reset value.
    localparam logic [31:0] EXACT_WINDOW = 32'd5329;

    task automatic check_exact_window_lengths();
      logic [31:0] number;
      int first;
      note("exact window lengths between the headers of empty windows");
      sink_mode = 0;
      write_register(REG_CFG_WINDOW, EXACT_WINDOW);
      read_register(REG_WINDOW_NUMBER, number);
      if (number !== model.windows_ended)
        mismatch("test setup: CFG_WINDOW was written too late to be sure of its window");
      first = model.windows_ended;
      repeat (2) begin
        wait_boundary();
        account_idle_windows();
      end
      drain_packets();
      if (!header_cycle.exists(first) || !header_cycle.exists(first + 1))
        mismatch($sformatf("no packet header of window %0d or %0d was seen", first, first + 1));
      else if (header_cycle[first + 1] - header_cycle[first] != longint'(EXACT_WINDOW))
        mismatch($sformatf("window %0d lasted %0d core cycles from header to header, expected %0d",
                           first + 1, header_cycle[first + 1] - header_cycle[first], EXACT_WINDOW));
    endtask

    // ---------------------------------------------------------------------------
    // Resets of one domain

    // A window may end meanwhile, so values that move with windows are
    // checked against what they read before the write
    task automatic check_register_map();
      logic [15:0] unmapped [15] = '{16'h0018, 16'h00FC, 16'h0118, 16'h011C, 16'h0140, 16'h01FC,
                                      16'h0280, 16'h0400, 16'h8000, 16'hFFFC, 16'h000A, 16'h0102,
                                      16'h0121, 16'h0133, 16'h0206};
      logic [31:0] data;
      logic [31:0] earlier;
      note("register map");
      foreach (unmapped[n]) begin
        check_register(unmapped[n], 0, "unmapped address", n % 3);
        write_register(unmapped[n], random32());
        check_register(unmapped[n], 0, "unmapped address after a write");
      end
      write_register(REG_ID, ~ID_VALUE);
      check_register(REG_ID, ID_VALUE, "ID after a write", 3);
      read_register(REG_STATUS, data);
      write_register(REG_STATUS, ~data);
      check_register(REG_STATUS, data, "STATUS after a write");
      read_register(REG_WINDOW_NUMBER, earlier);
      write_register(REG_WINDOW_NUMBER, 32'h55);
      read_register(REG_WINDOW_NUMBER, data);
      if (data !== earlier && data !== earlier + 1)
        mismatch($sformatf("WINDOW_NUMBER reads %0d after a write, %0d before", data, earlier));
      write_register(REG_PACKETS_DROPPED, 32'h77);
      check_register(REG_PACKETS_DROPPED, 0, "PACKETS_DROPPED after a write");
      write_register(parity_errors_address(2), 32'h99);
      check_register(parity_errors_address(2), model.parity_errors[2],
                     "PARITY_ERRORS[2] after a write", 2);
      write_register(overflows_address(1), 32'h33);
      check_register(overflows_address(1), 0, "OVERFLOWS[1] after a write");
      write_register(slice_stat_address(3, STAT_REPLACEMENTS), 32'h44);
      check_register(slice_stat_address(3, STAT_REPLACEMENTS), 0,
                     "SLICE_STAT[3][4] after a write");
      read_register(REG_PLL_DIV_INT, earlier);
      write_register(REG_PLL_DIV_INT, 32'd11);
      check_register(REG_PLL_DIV_INT, earlier, "PLL_DIV_INT written with the PLL running");
      write_register(REG_CFG_WINDOW, 32'd100);
      check_register(REG_CFG_WINDOW, WINDOW_MINIMUM, "CFG_WINDOW written below the minimum");
    endtask

    // Read every slice counter before the first window after a core reset ends
    task automatic check_stats_cleared(string where);
      note($sformatf("slice counters %s", where));
      pause_parser_clock();
      check_register(REG_WINDOW_NUMBER, 0, $sformatf("WINDOW_NUMBER %s", where));
      for (int i = 0; i < SLICES; i++)
        for (int s = 0; s < 8; s++)
          check_register(slice_stat_address(i, s), 0,
                         $sformatf("SLICE_STAT[%0d][%0d] %s", i, s, where));
      check_register(REG_WINDOW_NUMBER, 0, $sformatf("WINDOW_NUMBER after the counters %s", where));
    endtask

    task automatic check_reset_values(bit dividers = 1);
      check_register(REG_ID, ID_VALUE, "ID");
      if (dividers) begin
        check_register(REG_PLL_DIV_INT, RESET_DIV_INT, "PLL_DIV_INT");
        check_register(REG_PLL_DIV_NUM, RESET_DIV_NUM, "PLL_DIV_NUM");
        check_register(REG_PLL_DIV_DEN, RESET_DIV_DEN, "PLL_DIV_DEN");
      end
      check_register(REG_CFG_WINDOW, RESET_WINDOW, "CFG_WINDOW");
      check_register(REG_CFG_SAMPLE, RESET_SAMPLE, "CFG_SAMPLE");
      check_register(REG_CFG_CAPTURE, RESET_CAPTURE, "CFG_CAPTURE");
      check_register(REG_CFG_REPORT, RESET_REPORT, "CFG_REPORT");
      check_register(REG_PACKETS_DROPPED, 0, "PACKETS_DROPPED");
    endtask

    // Sure traffic for a while, then the streams stay quiet until the boundary
    task automatic sure_tail(int cycles);
      fillers(0);
      traffic(1);
      parser_cycles(cycles);
      traffic(0);
    endtask

    // The PLL samples its dividers only after 8 cycles in reset
    task automatic check_dividers();
      note("PLL dividers");
      write_register(REG_PLL_CONTROL, 0);
      write_register(REG_PLL_CONTROL, 1);
      write_register(REG_PLL_DIV_INT, TEST_DIV_INT);
      check_register(REG_PLL_DIV_INT, RESET_DIV_INT,
                     "PLL_DIV_INT written less than 8 cycles into the PLL reset");
      repeat (10) @(negedge register_clock);
      write_register(REG_PLL_DIV_INT, TEST_DIV_INT);
      write_register(REG_PLL_DIV_NUM, TEST_DIV_NUM);
      write_register(REG_PLL_DIV_DEN, TEST_DIV_DEN);
      check_register(REG_PLL_DIV_INT, TEST_DIV_INT, "PLL_DIV_INT");
      check_register(REG_PLL_DIV_NUM, TEST_DIV_NUM, "PLL_DIV_NUM");
      check_register(REG_PLL_DIV_DEN, TEST_DIV_DEN, "PLL_DIV_DEN");
    endtask

    // A divider write during rst_n, and one in each of the 10 cycles after it.
    // rst_n holds the PLL reset for at least 8 cycles, so every one of them is
    // performed. Each case writes a value of its own, so that a lost write
    // never reads back a value left by an earlier case.
    localparam int DIVIDER_OFFSETS = 10;

    task automatic divider_writes_after_reset();
      logic [15:0] address [3] = '{REG_PLL_DIV_INT, REG_PLL_DIV_NUM, REG_PLL_DIV_DEN};
      string name [3] = '{"PLL_DIV_INT", "PLL_DIV_NUM", "PLL_DIV_DEN"};
      logic [31:0] base [3] = '{32'd8, 32'd100, 32'd600};
      logic [31:0] value;
      logic [31:0] unused;
      access_result_t result;
      realtime release_time;
      int length;
      int r;
      string when;
      note($sformatf("divider writes during rst_n and in the %0d cycles after it", DIVIDER_OFFSETS));
      parser_clock_on = 1;
      for (int offset = 0; offset <= DIVIDER_OFFSETS; offset++) begin
        r = offset % 3;
        value = base[r] + 32'(offset);
        length = 8 + offset % 3;
        when = offset == 0 ? "during rst_n" :
               $sformatf("in cycle %0d after rst_n", offset);
        @(negedge register_clock);
        assert_core_reset();

        // Request the write while rst_n is asserted, or release rst_n first
        if (offset == 0) begin
          fork
            register_access(1, address[r], value, unused, result);
            begin
              repeat (length) @(negedge register_clock);
              release_time = $realtime;
              rst_n = 1'b1;
            end
          join
          if (result == ACCESS_DONE && last_ack_time < release_time)
            mismatch($sformatf("%s write acknowledged during rst_n", name[r]));
        end else begin
          repeat (length) @(negedge register_clock);
          rst_n = 1'b1;
          repeat (offset - 1) @(negedge register_clock);
          register_access(1, address[r], value, unused, result, 400, 1);
        end
        if (result != ACCESS_DONE)
          mismatch($sformatf("%s write %s not acknowledged", name[r], when));
        check_register(address[r], value, $sformatf("%s written %s", name[r], when));
      end

      // Leave the reset values for the checks that follow
      @(negedge register_clock);
      assert_core_reset();
      repeat (8) @(negedge register_clock);
      rst_n = 1'b1;
      check_register(REG_PLL_CONTROL, 1, "PLL_CONTROL after the divider writes");
      check_register(REG_PLL_DIV_INT, RESET_DIV_INT, "PLL_DIV_INT after rst_n");
      check_register(REG_PLL_DIV_NUM, RESET_DIV_NUM, "PLL_DIV_NUM after rst_n");
      check_register(REG_PLL_DIV_DEN, RESET_DIV_DEN, "PLL_DIV_DEN after rst_n");
    endtask

    // Every divider bit is written as 0 and as 1 and read back, with the PLL
    // held in reset long enough for the writes to be taken
    task automatic check_divider_bits();
      logic [31:0] pattern;
      note("PLL divider bits read back");
      write_register(REG_PLL_CONTROL, 1);
      repeat (10) @(negedge register_clock);
      for (int n = 0; n < 2; n++) begin
        pattern = n == 0 ? 32'h0000_5555 : 32'h0000_AAAA;
        write_register(REG_PLL_DIV_INT, pattern & 32'hFF);
        write_register(REG_PLL_DIV_NUM, pattern);
        write_register(REG_PLL_DIV_DEN, pattern);
        check_register(REG_PLL_DIV_INT, pattern & 32'hFF, "PLL_DIV_INT read back");
        check_register(REG_PLL_DIV_NUM, pattern, "PLL_DIV_NUM read back");
        check_register(REG_PLL_DIV_DEN, pattern, "PLL_DIV_DEN read back");
      end
    endtask

    // Without a reference clock the PLL cannot lock. Lock timeout rises 4,096
    // clk_reg cycles after the PLL reset is cleared, and the PLL reset clears it.
    task automatic check_lock_timeout();
      logic [31:0] status;
      note("lock timeout with clk_ref stopped");
      ref_clock_on = 0;
      pause_parser_clock();
      write_register(REG_PLL_CONTROL, 0);
      repeat (4000) @(negedge register_clock);
      check_register(REG_STATUS, 32'h0, "STATUS 4,000 cycles after the PLL reset was cleared");
      repeat (100) @(negedge register_clock);
      check_register(REG_STATUS, 32'h4, "STATUS 4,100 cycles after the PLL reset was cleared");
      write_register(REG_PLL_CONTROL, 1);
      check_register(REG_STATUS, 32'h0, "STATUS with the PLL reset set again");
      ref_clock_on = 1;
    endtask

    // rst_reg_n alone while a core write is under way and descriptors flow
    task automatic register_reset_mid_traffic();
      logic [31:0] data;
      logic [31:0] unused;
      logic [31:0] old_value;
      access_result_t result;
      note("rst_reg_n alone in mid-traffic and mid-access");
      old_value = model.cfg_report;
      fork
        register_access(1, REG_CFG_REPORT, 32'h0A00, unused, result);
        begin
          wait (reg_req);
          @(negedge register_clock);
          rst_reg_n = 1'b0;
        end
      join
      repeat (8) @(negedge register_clock);
      rst_reg_n = 1'b1;
      register_access(0, REG_CFG_REPORT, 0, data, result, 400, 1);
      if (result != ACCESS_DONE)
        mismatch("read in the first cycle after rst_reg_n was not served");
      else if (data !== old_value && data !== 32'h0A00)
        mismatch($sformatf("CFG_REPORT reads 0x%08h after an ended write", data));
      write_register(REG_CFG_REPORT, 32'h0900);
      check_register(REG_CFG_REPORT, 32'h0900, "CFG_REPORT after rst_reg_n");
      read_register(REG_STATUS, data);
      if (data[STATUS_CORE_READY] !== 1'b1)
        mismatch($sformatf("core_ready cleared by rst_reg_n, STATUS 0x%08h", data));
    endtask

    // rst_parser_n alone, with fillers where descriptors may be lost
    task automatic parser_reset_mid_traffic();
      logic [31:0] data;
      access_result_t result;
      note("rst_parser_n alone in mid-traffic");
      fillers(1);
      parser_cycles(40);
      rst_parser_n = 1'b0;
      fork
        check_register(REG_CFG_REPORT, model.cfg_report, "CFG_REPORT read during rst_parser_n");
        begin
          parser_cycles(parser_reset_cycles());
          rst_parser_n = 1'b1;
        end
      join
      parser_cycles(8);

      // Read a core register in the first clk_reg cycle after a second pulse ends
      @(negedge parser_clock);
      rst_parser_n = 1'b0;
      parser_cycles(parser_reset_cycles());
      @(negedge register_clock);
      rst_parser_n = 1'b1;
      register_access(0, REG_CFG_REPORT, 0, data, result, 400, 1);
      if (result != ACCESS_DONE || data !== model.cfg_report)
        mismatch($sformatf("CFG_REPORT read in the first cycle after rst_parser_n gave 0x%08h, expected 0x%08h",
                           data, model.cfg_report));
      parser_cycles(8);
    endtask

    // Every bitmap word of each slice is set before rst_n and again in the
    // first window after it, where each word must read as zero until it is
    // written. The second pass then repeats each of its pairs, which must not
    // flip. One new flip in each group of 16 words comes first, so that every
    // group's valid flops have been clocked by a write since each word was set.
    // The keys come from the map mix and take no random numbers. An idle cycle
    // after every 16 pairs keeps the FIFOs from filling while the core runs at
    // 0.7314 ns.
    function automatic logic [31:0] sweep_key(int stream, int map);
      return key_of_map_mix({23'h2D_4A61 ^ 23'(stream), 9'(map)});
    endfunction

    function automatic logic [31:0] sweep_dst(int stream, int map);
      return {16'hB17A, 7'(stream), 9'(map)};
    endfunction

    task automatic bitmap_sweep_scripts(bit repeats);
      logic [31:0] key;
      logic [31:0] dst;
      logic [31:0] other;
      note(repeats ? "every bitmap word set, then read again" : "every bitmap word set");
      @(posedge parser_clock);
      for (int i = 0; i < STREAMS; i++) begin
        for (int map = 0; map < BITMAPS; map++) begin
          scripted[i].push_back(good_slot(sweep_key(i, map), sweep_dst(i, map), 0));
          if (map % 16 == 15)
            scripted[i].push_back(idle_slot());
        end
        if (repeats) begin
          for (int group = 0; group < BITMAPS / 16; group++) begin
            key = sweep_key(i, 16 * group);
            dst = sweep_dst(i, 16 * group);
            other = dst;
            do
              other = other + 32'h0001_0000;
            while (bit_of(key, other) == bit_of(key, dst));
            scripted[i].push_back(good_slot(key, other, 0));
          end
          for (int map = 0; map < BITMAPS; map++)
            scripted[i].push_back(good_slot(sweep_key(i, map), sweep_dst(i, map), 0));
        end
      end
      wait_scripts_done();
    endtask

    // CFG_SAMPLE one below its reset value, written early in the window after
    // the boundary run, so that it is in force from the next window on. Only
    // pairs whose sample hash is 0xFFFF are dropped by it.
    task automatic sample_before_reset();
      logic [31:0] number;
      write_register(REG_CFG_SAMPLE, 32'h0000_FFFE);
      read_register(REG_WINDOW_NUMBER, number);
      if (number !== model.windows_ended)
        mismatch("test setup: CFG_SAMPLE was written too late to be sure of its window");
    endtask

    // rst_n alone with descriptors flowing and a clk_reg read under way, then
    // the PLL reset cleared in the first cycle after rst_n ends
    task automatic core_reset_mid_traffic();
      logic [63:0] bits;
      logic [31:0] data;
      access_result_t result;
      note("rst_n alone in mid-traffic");
      bitmap_sweep_scripts(0);
      traffic(1);
      fillers(1);
      parser_cycles(40);
      fork
        register_access(0, REG_ID, 0, data, result);
        begin
          wait (reg_req);
          @(negedge register_clock);
          assert_core_reset();
          sink_mode = 0;
        end
      join
      if (result != ACCESS_DONE || data !== ID_VALUE)
        mismatch($sformatf("ID read across rst_n gave 0x%08h", data));
      repeat (4) @(negedge register_clock);
      read_register(REG_STATUS, data);
      if (data[STATUS_CORE_READY] !== 1'b0)
        mismatch($sformatf("core_ready set during rst_n, STATUS 0x%08h", data));
      @(negedge register_clock);
      rst_n = 1'b1;
      start_core();
      check_reset_values();
      parser_cycles(16);
      push_sample_edges(16'hFFFF, 100);
      bitmap_sweep_scripts(1);

      // Give each slice a report, so that counter 6 is not 0 at the next rst_n
      @(posedge parser_clock);
      for (int i = 0; i < STREAMS; i++) begin
        bits = '0;
        push_flips(i, traffic_key(i), 60, bits);
      end
      sure_tail(300);
      close_quiet_window();
    endtask

    // rst_n alone while a core write waits, in functional mode. The write
    // cannot complete until rst_reg_n ends it, and it is never performed.
    task automatic core_reset_kept_access();
      logic [31:0] unused;
      access_result_t result;
      note("rst_n alone in mid-access, ended by rst_reg_n");
      fork
        register_access(1, REG_CFG_REPORT, 32'h0700, unused, result);
        begin
          wait (reg_req);
          @(negedge register_clock);
          assert_core_reset();
          repeat (8) @(negedge register_clock);
          rst_n = 1'b1;
          repeat (40) @(negedge register_clock);
          rst_reg_n = 1'b0;
          repeat (8) @(negedge register_clock);
          rst_reg_n = 1'b1;
        end
      join
      if (result != ACCESS_ENDED)
        mismatch("core write kept across rst_n completed while PLL_CONTROL was set");
      start_core();
      check_stats_cleared("after rst_n");
      check_register(REG_CFG_REPORT, RESET_REPORT, "CFG_REPORT after the ended write");
      write_register(REG_CFG_REPORT, 32'h0700);
      check_register(REG_CFG_REPORT, 32'h0700, "CFG_REPORT written again");
    endtask

    task automatic test_resets();
      power_on();
      divider_writes_after_reset();
      check_dividers();
      check_lock_timeout();
      start_core();
      check_core_period(ref_period / (TEST_DIV_INT + real'(TEST_DIV_NUM) / real'(TEST_DIV_DEN)));
      check_register(REG_STATUS, 32'h3, "STATUS");
      check_register(REG_WINDOW_NUMBER, 0, "WINDOW_NUMBER");
      check_register(slice_stat_address(0, STAT_PAIRS), 0, "SLICE_STAT[0][0]");

      // Keep the streams slower than the 1.37 GHz core
      set_traffic(700, 550, 12, 60, 300, 10);
      traffic(1);
      register_reset_mid_traffic();
      parser_reset_mid_traffic();
      parity_permille = 0;
      sure_tail(300);
      settle_streams();
      check_counters_idle("after rst_parser_n");
      close_quiet_window();
      boundary_on_row();

      // A sampling threshold other than the reset value, in force when rst_n
      // comes. The slices must load the reset value during rst_n.
      sample_before_reset();

      // Hold the next, empty, packet at the port so rst_n meets a valid beat
      sink_mode = 2;
      check_register_map();
      wait_boundary();
      account_idle_windows();
      for (int wait_cycles = 0; wait_cycles < 400 && m_axis_tvalid !== 1'b1; wait_cycles++)
        core_cycles(1);
      if (m_axis_tvalid !== 1'b1)
        mismatch("no packet waits at the report port before rst_n");
      core_reset_mid_traffic();
      core_reset_kept_access();
      drain_packets();
      check_divider_bits();
    endtask

    // ---------------------------------------------------------------------------
    // Reset sweeps over the cycles of a transfer

    // rst_reg_n at a given cycle of an access, then an access in the first
    // cycle after it ends
    task automatic register_reset_step(int offset, int kind);
      logic [15:0] address;
      logic [31:0] value;
      logic [31:0] old_value;
      logic [31:0] data;
      logic [31:0] next_data;
      access_result_t result;
      access_result_t next_result;
      logic [15:0] next_address;
      logic [31:0] next_expected;
      string name;

      case (kind)
        0: begin
          address = REG_CFG_SAMPLE;
          name = "core write";
        end
        1: begin
          address = REG_CFG_WINDOW;
          name = "core read";
        end
        default: begin
          address = REG_ID;
          name = "clk_reg read";
        end
      endcase
      note($sformatf("rst_reg_n %0d cycles into a %s", offset, name));
      pause_parser_clock();
      value = 32'h1000 + 32'(offset);
      old_value = model.cfg_sample;
      fork
        register_access(kind == 0, address, value, data, result);
        begin
          wait (reg_req);
          repeat (offset) @(negedge register_clock);
          rst_reg_n = 1'b0;
        end
      join
      repeat (8) @(negedge register_clock);

      // Another register in the first cycle after the release
      next_address = kind == 2 ? REG_PLL_DIV_NUM : REG_CFG_CAPTURE;
      next_expected = kind == 2 ? RESET_DIV_NUM : model.cfg_capture;
      rst_reg_n = 1'b1;
      register_access(0, next_address, 0, next_data, next_result, 400, 1);
      if (next_result != ACCESS_DONE || next_data !== next_expected)
        mismatch($sformatf("%s of 0x%04h gave 0x%08h, expected 0x%08h",
                           "read in the first cycle after rst_reg_n", next_address, next_data,
                           next_expected));
      if (kind == 2 && result == ACCESS_DONE && data !== ID_VALUE)
        mismatch($sformatf("ID read before rst_reg_n gave 0x%08h", data));
      if (kind != 0)
        return;

      // The ended write landed at most once, and never later
      read_register(REG_CFG_SAMPLE, data);
      if (result == ACCESS_DONE && data !== value)
        mismatch($sformatf("acknowledged write of CFG_SAMPLE lost, reads 0x%08h", data));
      if (data !== value && data !== old_value)
        mismatch($sformatf("CFG_SAMPLE reads 0x%08h after an ended write of 0x%08h", data, value));
      repeat (30) @(negedge register_clock);
      check_register(REG_CFG_SAMPLE, data, "CFG_SAMPLE some cycles after rst_reg_n");

      // A repeat of the ended write would now overwrite a newer value
      write_register(REG_CFG_SAMPLE, 32'h2000 + 32'(offset));
      repeat (30) @(negedge register_clock);
      check_register(REG_CFG_SAMPLE, 32'h2000 + 32'(offset), "CFG_SAMPLE written after rst_reg_n");
    endtask

    // rst_parser_n at a given cycle after a burst. Probes of odd parity count
    // on the core side, so each step sees its own losses. Pairs of good parity
    // go to bitmaps of their own, so any subset of them gives the same counts.
    task automatic parser_reset_step(int offset);
      int length;
      int release_slot;
      logic [31:0] count;
      int delta;
      int lowest;
      note($sformatf("rst_parser_n %0d cycles into a burst", offset));
      length = parser_reset_cycles();
      release_slot = offset + length;
      @(posedge parser_clock);
      for (int i = 0; i < STREAMS; i++) begin
        scripted[i].push_back(bad_slot());
        scripted[i].push_back(lone_slot(i, 1));
        for (int n = 2; n < release_slot; n++)
          scripted[i].push_back(idle_slot());
        for (int n = 0; n < 4; n++)
          scripted[i].push_back(lone_slot(i, 1));
        for (int n = 0; n < 4; n++)
          scripted[i].push_back(idle_slot());
        scripted[i].push_back(bad_slot());
        scripted[i].push_back(lone_slot(i, 0));
      end
      parser_cycles(offset + 1);
      rst_parser_n = 1'b0;
      parser_cycles(length);
      rst_parser_n = 1'b1;
      settle_streams();
      lowest = offset >= 40 ? 2 : 1;
      for (int i = 0; i < STREAMS; i++) begin
        read_register(parity_errors_address(i), count);
        delta = int'(count) - int'(model.parity_errors[i]) + 2;
        if (delta < lowest || delta > 2)
          mismatch($sformatf("rst_parser_n %0d cycles into a burst, stream %0d counted %0d of 2 %s",
                             offset, i, delta, "bad descriptors"));
        model.parity_errors[i] = count;
      end
    endtask

    // rst_n at a given cycle of a core write, in bypass, where the core
    // leaves reset without the PLL
    task automatic core_reset_register_step(int offset, bit with_register_reset);
      logic [31:0] value;
      logic [31:0] unused;
      access_result_t result;
      realtime reset_time;
      realtime release_time;
      realtime ack_time;
      logic [31:0] expected;

      note($sformatf("rst_n%s %0d cycles into a core write",
                     with_register_reset ? " and rst_reg_n" : "", offset));
      pause_parser_clock();
      value = 32'h0400 + 32'(16 * offset);
      reset_time = 0;
      release_time = 0;
      ack_time = 0;
      fork
        begin
          register_access(1, REG_CFG_CAPTURE, value, unused, result, 4000);
          ack_time = last_ack_time;
        end
        begin
          wait (reg_req);
          repeat (offset) @(negedge register_clock);
          reset_time = $realtime;
          if (with_register_reset)
            rst_reg_n = 1'b0;
          assert_core_reset();
          repeat (8) @(negedge register_clock);
          rst_reg_n = 1'b1;
          rst_n = 1'b1;
          release_time = $realtime;
        end
      join
      if (with_register_reset) begin
        expected = RESET_CAPTURE;
      end else if (result != ACCESS_DONE) begin
        mismatch($sformatf("write pending across rst_n (%0d cycles in) was never acknowledged",
                           offset));
        return;
      end else begin
        if (ack_time > reset_time + 2.5 * reg_period && ack_time < release_time)
          mismatch($sformatf("write acknowledged %.1f ns into rst_n", ack_time - reset_time));
        expected = ack_time <= reset_time + 2.5 * reg_period ? RESET_CAPTURE : value;
      end
      start_core(0);
      check_register(REG_CFG_CAPTURE, expected,
                     $sformatf("CFG_CAPTURE after rst_n %0d cycles into its write", offset));
      model.write(REG_CFG_CAPTURE, expected);
    endtask

    // rst_n at a given cycle after a burst, in bypass. Nothing sent before the
    // reset may be counted after it.
    task automatic core_reset_burst_step(int offset);
      logic [31:0] count;
      note($sformatf("rst_n %0d cycles into a burst", offset));
      @(posedge parser_clock);
      for (int i = 0; i < STREAMS; i++) begin
        scripted[i].push_back(bad_slot());
        scripted[i].push_back(good_slot(random32(), random32(), 1));
        scripted[i].push_back(bad_slot());
      end
      parser_cycles(offset + 1);
      assert_core_reset();
      repeat (8) @(negedge register_clock);
      rst_n = 1'b1;
      start_core(0);
      settle_streams();
      for (int i = 0; i < STREAMS; i++) begin
        read_register(parity_errors_address(i), count);
        if (count !== 0)
          mismatch($sformatf("rst_n %0d cycles into a burst, stream %0d counts %0d %s",
                             offset, i, count, "bad descriptors after the reset"));
        model.parity_errors[i] = 0;
      end

      // A bad descriptor after the reset is counted
      @(posedge parser_clock);
      for (int i = 0; i < STREAMS; i++)
        scripted[i].push_back(bad_slot());
      settle_streams();
      check_counters_idle($sformatf("after rst_n %0d cycles into a burst", offset));
    endtask

    // A core read requested while rst_n holds core_ready at 0 waits for the
    // reset to end, and so does one raised in the first clk_reg cycle after it
    task automatic core_access_not_ready();
      logic [31:0] data;
      logic [31:0] unused;
      access_result_t result;
      realtime release_time;
      realtime ack_time;
      note("core reads requested during rst_n and in the first cycle after it");
      write_register(REG_CFG_WINDOW, 8192);
      assert_core_reset();
      repeat (4) @(negedge register_clock);
      release_time = 0;
      ack_time = 0;
      fork
        begin
          register_access(0, REG_CFG_WINDOW, 0, data, result, 4000);
          ack_time = last_ack_time;
        end
        begin
          repeat (12) @(negedge register_clock);
          if (access_open && reg_ack === 1'b1)
            mismatch("core read acknowledged while rst_n was asserted");
          rst_n = 1'b1;
          release_time = $realtime;
        end
      join
      if (result != ACCESS_DONE || data !== RESET_WINDOW || ack_time < release_time)
        mismatch($sformatf("core read during rst_n gave 0x%08h at %.1f ns, rst_n ended at %.1f ns",
                           data, ack_time, release_time));
      write_register(REG_CFG_WINDOW, 8192);
      assert_core_reset();
      repeat (8) @(negedge register_clock);
      rst_n = 1'b1;
      register_access(0, REG_CFG_WINDOW, 0, data, result, 4000, 1);
      if (result != ACCESS_DONE || data !== RESET_WINDOW)
        mismatch($sformatf("core read in the first cycle after rst_n gave 0x%08h, expected 0x%08h",
                           data, RESET_WINDOW));
      start_core(0);
    endtask

    task automatic test_reset_sweep();
      power_on();
      start_core();
      write_register(REG_CFG_WINDOW, 6144);
      for (int offset = 0; offset < 8; offset++)
        parser_reset_step(offset);
      close_quiet_window(0);
      for (int offset = 8; offset < 13; offset++)
        parser_reset_step(offset);
      parser_reset_step(40);
      check_counters_idle("after the rst_parser_n sweep");
      close_quiet_window(0);

      change_mode(1, 0);
      start_core(0);
      for (int offset = 0; offset < 12; offset++)
        register_reset_step(offset, 0);
      for (int offset = 0; offset < 6; offset++) begin
        register_reset_step(offset, 1);
        register_reset_step(offset, 2);
      end
      for (int offset = 0; offset < 10; offset++)
        core_reset_register_step(offset, 0);
      core_reset_register_step(2, 1);
      core_access_not_ready();
      for (int offset = 0; offset < 48; offset += 8)
        core_reset_burst_step(offset);
    endtask

    // ---------------------------------------------------------------------------
    // Full candidate table and a saturated bucket

    // Key with a bitmap and a bucket in every row that no key given uses
    function automatic logic [31:0] key_apart(int stream, logic [31:0] keys [$]);
      logic [31:0] key;
      bit clear;
      clear = 0;
      while (!clear) begin
        key = random32();
        clear = bitmap_of(key) != bitmap_of(filler_key(stream));
        foreach (keys[k]) begin
          clear &= bitmap_of(key) != bitmap_of(keys[k]);
          for (int r = 0; r < ROWS; r++)
            clear &= row_index(r, key) != row_index(r, keys[k]);
        end
      end
      return key;
    endfunction

    // Key on the bucket of another in one row, with a bitmap that no key given uses
    function automatic logic [31:0] key_on_bucket(int stream, logic [31:0] source,
                                                  logic [31:0] keys [$], input int row = 0);
      logic [31:0] key;
      bit found;
      found = 0;
      while (!found) begin
        key = random32();
        found = row_index(row, key) == row_index(row, source) &&
                bitmap_of(key) != bitmap_of(filler_key(stream));
        foreach (keys[k])
          found &= bitmap_of(key) != bitmap_of(keys[k]);
      end
      return key;
    endfunction

    // Flips of one key on bits still clear. A spaced flip follows 7 idle
    // clk_parser cycles, so in functional mode it reaches the slice at least
    // 7 core cycles after the pair before it.
    function automatic void push_flips(int stream, logic [31:0] key, int count,
                                       inout logic [63:0] bits, input bit spaced = 0,
                                       input bit consecutive = 0);
      logic [31:0] dst;
      logic [5:0] j;
      bit found;
      slot_t slot;
      for (int n = 0; n < count; n++) begin
        found = 0;
        while (!found) begin
          dst = random32();
          j = bit_of(key, dst);
          found = !bits[j];
        end
        bits[j] = 1'b1;
        slot = good_slot(key, dst, 0);
        slot.spaced = spaced;
        slot.consecutive = consecutive;
        if (spaced)
          repeat (7)
            scripted[stream].push_back(idle_slot());
        scripted[stream].push_back(slot);
      end
    endfunction

    // At the reset thresholds a key with its own bitmap and buckets becomes a
    // candidate at its 35th flip (49.06). Stream 0 fills slice 0's table with
    // 32 such keys, entries 0 to 23 growing to 37 flips so that the victims are
    // in the last eight. Four rivals then reach 35 flips (lost, not above the
    // victim) and 36 (replacing it), each spaced. Stream 1 puts 14 full
    // bitmaps on one bucket of row 0 of slice 1, which saturates it (14 times
    // 301.81).
    logic [31:0] rival_key [4];

    task automatic table_scripts();
      logic [31:0] keys [$];
      logic [31:0] filler [32];
      logic [63:0] rival_bits [4];
      logic [63:0] bits;
      logic [31:0] source;
      @(posedge parser_clock);
      for (int n = 0; n < 4; n++) begin
        rival_key[n] = key_apart(0, keys);
        keys.push_back(rival_key[n]);
        rival_bits[n] = '0;
        push_flips(0, rival_key[n], 34, rival_bits[n]);
      end
      for (int n = 0; n < 32; n++) begin
        filler[n] = key_apart(0, keys);
        keys.push_back(filler[n]);
        bits = '0;
        push_flips(0, filler[n], n < 24 ? 37 : 35, bits);
      end
      for (int n = 0; n < 4; n++)
        push_flips(0, rival_key[n], 2, rival_bits[n], 1);

      keys.delete();
      source = key_apart(1, keys);
      keys.push_back(source);
      for (int n = 1; n < 14; n++)
        keys.push_back(key_on_bucket(1, source, keys));
      foreach (keys[k]) begin
        bits = '0;
        push_flips(1, keys[k], 64, bits);
      end
      note($sformatf("slice 0 gets 32 keys and 4 rivals, slice 1 14 full bitmaps on bucket %0d of row 0",
                     row_index(0, source)));
    endtask

    // ---------------------------------------------------------------------------
    // Window boundary on one row

    function automatic bit bitmap_free(int stream, logic [31:0] key, logic [31:0] keys [$]);
      if (bitmap_of(key) == bitmap_of(filler_key(stream)))
        return 0;
      foreach (keys[k])
        if (bitmap_of(key) == bitmap_of(keys[k]))
          return 0;
      return 1;
    endfunction

    // Key on another bucket of the same SRAM word of one row
    function automatic logic [31:0] key_beside(int stream, int row, logic [31:0] source,
                                               logic [31:0] keys [$]);
      logic [31:0] key;
      logic [8:0] index;
      logic [8:0] source_index;
      bit found;
      source_index = row_index(row, source);
      found = 0;
      while (!found) begin
        key = random32();
        index = row_index(row, key);
        found = index != source_index && index[8:2] == source_index[8:2];
        if (found)
          found = bitmap_free(stream, key, keys);
      end
      return key;
    endfunction

    // Key on the bucket of another in one row, and off its bucket in the run row
    function automatic logic [31:0] key_on_row(int stream, int row, logic [31:0] source,
                                               logic [31:0] keys [$], input int run_row = 3);
      logic [31:0] key;
      logic [8:0] index;
      logic [8:0] source_index;
      bit found;
      source_index = row_index(row, source);
      found = 0;
      while (!found) begin
        key = random32();
        index = row_index(row, key);
        found = index == source_index && row_index(run_row, key) != row_index(run_row, source);
        if (found)
          found = bitmap_free(stream, key, keys);
      end
      return key;
    endfunction

    // Streams 1 to 3 each send flips of three keys on one SRAM word of a row
    // across a boundary with no gap, so the first pair of the new window meets
    // an old write of that word one to three cycles ahead, wherever the boundary
    // falls. The core runs slower than clk_parser here, which keeps the FIFOs
    // from running dry. A fourth key on that word flips before the run and again
    // in the new window, and keys on its buckets in the other rows make its
    // bucket in the run row its minimum, so its estimate shows any old weight
    // carried into the word. Each slice takes another row.
    localparam int RUN_KEYS = 3;
    localparam int RUN_LEAD = 162;
    localparam int RUN_ROW [STREAMS] = '{0, 1, 5, 3};

    task automatic boundary_on_row();
      logic [31:0] keys [STREAMS][$];
      logic [31:0] reporter [STREAMS];
      logic [31:0] run_key [STREAMS][RUN_KEYS];
      logic [63:0] run_bits [STREAMS][RUN_KEYS];
      logic [63:0] bits;
      logic [31:0] found_keys [$];
      int run_length;
      int run_before;
      int unsigned pairs;
      logic [15:0] own;
      logic [15:0] estimate;

      note("boundary in a run of flips on one SRAM word of slices 1 to 3, rows 1, 5 and 3");
      write_register(REG_CFG_CAPTURE, 32'h0048);
      write_register(REG_CFG_REPORT, 32'h0100);
      @(posedge parser_clock);
      for (int i = 1; i < STREAMS; i++) begin
        found_keys.delete();
        reporter[i] = key_apart(i, found_keys);
        found_keys.push_back(reporter[i]);
        for (int n = 0; n < RUN_KEYS; n++) begin
          run_key[i][n] = key_beside(i, RUN_ROW[i], reporter[i], found_keys);
          found_keys.push_back(run_key[i][n]);
          run_bits[i][n] = '0;
        end
        keys[i] = found_keys;
        bits = '0;
        push_flips(i, reporter[i], 24, bits);
      end

      // Start the runs so that the boundary falls near their middle
      run_length = 64 * RUN_KEYS;
      wait_scripts_done();
      pause_parser_clock();
      reg_clock_on = 0;
      core_cycles(int'(longint'(model.window_length) - (core_cycle - boundary_cycle)) - RUN_LEAD);
      reg_clock_on = 1;
      parser_clock_on = 1;
      @(posedge parser_clock);

      // Pass each key's bits through a plain variable. Verilator was seen to
      // write an array element given as an inout argument back to another element.
      for (int n = 0; n < 64; n++)
        for (int k = 0; k < RUN_KEYS; k++)
          for (int i = 1; i < STREAMS; i++) begin
            bits = run_bits[i][k];
            push_flips(i, run_key[i][k], 1, bits);
            run_bits[i][k] = bits;
          end
      repeat (2) @(negedge clk_reg);
      close_window();
      for (int i = 1; i < STREAMS; i++) begin
        pairs = model.expected_stat[i][STAT_PAIRS];
        run_before = int'(pairs) - 24;
        note($sformatf("slice %0d: %0d of the %0d pairs of the run fell in the old window", i,
                       run_before, run_length));
        if (run_before < 8 || run_before > run_length - 8)
          mismatch($sformatf("test setup: the boundary fell %0d pairs into a run of %0d in slice %0d",
                             run_before, run_length, i));
      end

      // Fill slice 0's table in the new window
      wait_scripts_done();
      victim_update_scripts();

      // Raise each reporter's other rows above its bucket in the run row
      for (int i = 1; i < STREAMS; i++) begin
        for (int row = 0; row < ROWS; row++)
          if (row != RUN_ROW[i]) begin
            logic [31:0] helper;
            found_keys = keys[i];
            helper = key_on_row(i, row, reporter[i], found_keys, RUN_ROW[i]);
            keys[i].push_back(helper);
            bits = '0;
            push_flips(i, helper, 24, bits);
          end
        bits = '0;
        push_flips(i, reporter[i], 24, bits);
      end
      close_quiet_window();
      drain_packets();

      // Check that the model reported each reporter at its own weight
      own = 0;
      for (int zeros = 64; zeros > 40; zeros--)
        own += weight(zeros);
      for (int i = 1; i < STREAMS; i++) begin
        estimate = 0;
        foreach (model.slice[i].history[n])
          if (!model.slice[i].history[n].last && model.slice[i].history[n].key == reporter[i])
            estimate = model.slice[i].history[n].estimate;
        if (estimate != own)
          mismatch($sformatf("test setup: key 0x%08h of slice %0d reported at 0x%04h, not at its own weight 0x%04h",
                             reporter[i], i, estimate, own));
      end
      if (model.expected_stat[0][STAT_REPLACEMENTS] != 1 || model.expected_stat[0][STAT_LOST] != 0)
        mismatch($sformatf("test setup: slice 0 made %0d replacements and lost %0d candidates, not 1 and 0",
                           model.expected_stat[0][STAT_REPLACEMENTS], model.expected_stat[0][STAT_LOST]));
    endtask

    // Stream 0 fills slice 0's table at a capture threshold of 4.5 (0x48).
    // Entry 8 holds the only key whose row 3 bucket is its minimum (5.0), and
    // every other entry reaches 6.125. A flip of the entry 8 key raises that
    // bucket to 6.06 exactly 3 cycles before a new key's flip with a minimum of
    // 5.06. Rule 5 takes the victim from the table before the raise, so the new
    // key replaces entry 8. Copies of one pair that no longer flips fill the two
    // cycles between, and the core runs slower than clk_parser, so those four
    // pairs reach the slice in consecutive cycles.
    task automatic victim_update_scripts();
      logic [31:0] keys [$];
      logic [31:0] table_key [32];
      logic [31:0] row3_helper;
      logic [31:0] row_helper [$];
      logic [31:0] candidate;
      logic [31:0] quiet;
      logic [63:0] victim_bits;
      logic [63:0] candidate_bits;
      logic [63:0] bits;

      for (int n = 0; n < 32; n++) begin
        table_key[n] = key_apart(0, keys);
        keys.push_back(table_key[n]);
      end
      row3_helper = key_on_bucket(0, table_key[8], keys, 3);
      keys.push_back(row3_helper);
      for (int row = 0; row < ROWS; row++)
        if (row != 3) begin
          row_helper.push_back(key_on_row(0, row, table_key[8], keys));
          keys.push_back(row_helper[$]);
        end
      candidate = key_apart(0, keys);
      keys.push_back(candidate);
      quiet = key_apart(0, keys);

      // Fill the table in entry order
      for (int n = 0; n < 8; n++) begin
        bits = '0;
        push_flips(0, table_key[n], 6, bits);
      end
      bits = '0;
      push_flips(0, row3_helper, 1, bits);
      foreach (row_helper[h]) begin
        bits = '0;
        push_flips(0, row_helper[h], 3, bits);
      end
      victim_bits = '0;
      push_flips(0, table_key[8], 4, victim_bits);
      for (int n = 9; n < 32; n++) begin
        bits = '0;
        push_flips(0, table_key[n], 6, bits);
      end
      candidate_bits = '0;
      push_flips(0, candidate, 4, candidate_bits);

      // Raise entry 8's row 3 bucket three cycles before the candidate
      repeat (8)
        scripted[0].push_back(good_slot(quiet, 32'h0D0D_0000, 0));
      push_flips(0, table_key[8], 1, victim_bits);
      repeat (2)
        scripted[0].push_back(good_slot(quiet, 32'h0D0D_0000, 0));
      push_flips(0, candidate, 1, candidate_bits, 0, 1);
      note($sformatf("slice 0 fills its table, key 0x%08h replaces entry 8", candidate));
    endtask

    // ---------------------------------------------------------------------------
    // PLL bypass and scan

    task automatic test_modes();
      logic [31:0] data;
      int burst;

      power_on();
      start_core();

      // Bypass: the core runs on clk_ref without the PLL
      change_mode(1, 0);
      start_core(0);
      read_register(REG_STATUS, data);
      if (data[STATUS_LOCK] !== 1'b0)
        mismatch($sformatf("PLL lock set while the PLL is held in reset, STATUS 0x%08h", data));
      check_core_period(ref_period);
      limit_count = 12;
      limit_span = 120;
      set_traffic(1000, 550, 12, 60, 300, 0);
      note("bypass traffic, 12 descriptors in any 120 clk_parser cycles");
      traffic(1);
      parser_cycles(3000);
      traffic(0);
      parser_cycles(240);

      // Overflow the FIFOs on purpose with a burst above the bypass limit
      burst = 40;
      note($sformatf("burst of %0d descriptors per stream to overflow the FIFOs", burst));
      @(posedge parser_clock);
      for (int i = 0; i < STREAMS; i++)
        for (int n = 0; n < burst; n++)
          scripted[i].push_back(good_slot(filler_key(i), 32'h0D0D_0000, 1));
      close_quiet_window();
      for (int i = 0; i < STREAMS; i++) begin
        check_register(overflows_address(i), burst - model.droppable_taken[i],
                       $sformatf("OVERFLOWS[%0d] after the burst", i));
        if (model.droppable_taken[i] >= burst)
          mismatch($sformatf("stream %0d took the whole burst in bypass", i));
        check_register(overflows_address(i) + 16'(1 + i % 3), 0,
                       $sformatf("byte %0d of OVERFLOWS[%0d]", 1 + i % 3, i));
      end
      drain_packets();

      note("rst_parser_n clears the overflow counts");
      @(negedge parser_clock);
      rst_parser_n = 1'b0;
      parser_cycles(parser_reset_cycles());
      rst_parser_n = 1'b1;
      parser_cycles(8);
      check_counters_idle("after rst_parser_n in bypass");

      // Stop clk_ref, and with it the core, so that each FIFO takes 16 fillers
      // and finds itself full for the rest. The two descriptors of odd parity
      // at the end count as overflows and never as parity errors.
      note($sformatf("burst of %0d descriptors per stream with the core clock stopped", burst / 2 + 2));
      ref_clock_on = 0;
      parser_cycles(16);
      @(posedge parser_clock);
      for (int i = 0; i < STREAMS; i++) begin
        for (int n = 0; n < burst / 2; n++)
          scripted[i].push_back(good_slot(filler_key(i), 32'h0D0D_0000, 1));
        repeat (2)
          scripted[i].push_back(bad_slot());
      end
      wait_scripts_done();
      parser_cycles(8);
      ref_clock_on = 1;
      close_quiet_window();
      for (int i = 0; i < STREAMS; i++) begin
        model.parity_errors[i] -= 2;
        if (model.droppable_taken[i] != 16)
          mismatch($sformatf("stream %0d passed %0d of its fillers with the core clock stopped, not 16",
                             i, model.droppable_taken[i]));
        check_register(overflows_address(i), burst / 2 + 2 - 16,
                       $sformatf("OVERFLOWS[%0d] after the burst into a full FIFO", i));
        check_register(parity_errors_address(i), model.parity_errors[i],
                       $sformatf("PARITY_ERRORS[%0d] after the burst into a full FIFO", i));
      end
      drain_packets();
      limit_count = 1;
      limit_span = 1;

      // Back to the PLL
      change_mode(0, 0);
      start_core();
      check_core_period(CORE_PERIOD);

      // Scan: every domain on clk_scan
      change_mode(0, 1);
      start_core(0);
      check_core_period(scan_period);
      check_register(REG_ID, ID_VALUE, "ID in scan");
      write_register(REG_CFG_REPORT, 32'h0555);
      check_register(REG_CFG_REPORT, 32'h0555, "CFG_REPORT in scan");
      note("scan shift");
      @(negedge clk_scan);
      scan_en = 1'b1;
      repeat (64) begin
        scan_in = 20'(random32());
        @(negedge clk_scan);
      end
      scan_en = 1'b0;
      scan_in = '0;

      // Leave scan; nothing of the shifted state may remain. Slices 0 and 1
      // get the full table and the saturated bucket.
      change_mode(0, 0);
      start_core();
      check_reset_values();
      set_traffic(1000, 550, 12, 60, 300, 0);
      table_scripts();
      generator_on[2] = 1;
      generator_on[3] = 1;
      parser_cycles(1400);
      close_quiet_window();
      drain_packets();
      check_counters_idle("after scan");
      if (model.expected_stat[0][STAT_REPLACEMENTS] != 4 || model.expected_stat[0][STAT_LOST] != 4)
        mismatch($sformatf("test setup: slice 0 made %0d replacements and lost %0d candidates, not 4 and 4",
                           model.expected_stat[0][STAT_REPLACEMENTS], model.expected_stat[0][STAT_LOST]));

      // Scan again, without a shift. The parser domain runs on clk_scan, so
      // descriptors still reach the FIFOs while clk_parser is stopped.
      change_mode(0, 1);
      start_core(0);
      parser_clock_on = 0;
      note("descriptors of odd parity in scan");
      @(posedge parser_clock);
      for (int i = 0; i < STREAMS; i++)
        for (int n = 0; n <= i; n++)
          scripted[i].push_back(odd_slot(i, n));
      wait_scripts_done();
      repeat (32) @(negedge parser_clock);
      for (int i = 0; i < STREAMS; i++)
        check_register(parity_errors_address(i), model.parity_errors[i],
                       $sformatf("PARITY_ERRORS[%0d] in scan", i));
    endtask

    // ---------------------------------------------------------------------------
    // Probe keys and the table sweep

    // Bitmaps and buckets that the keys of one window of the tables run take
    bit bitmap_taken [STREAMS][BITMAPS];
    bit bucket_taken [STREAMS][ROWS][BUCKETS];

    function automatic void clear_taken();
      for (int i = 0; i < STREAMS; i++) begin
        for (int m = 0; m < BITMAPS; m++)
          bitmap_taken[i][m] = 0;
        for (int r = 0; r < ROWS; r++)
          for (int b = 0; b < BUCKETS; b++)
            bucket_taken[i][r][b] = 0;
        bitmap_taken[i][bitmap_of(filler_key(i))] = 1;
      end
    endfunction

    // A key is clear when its bitmap and its buckets are free, except the one
    // bitmap or row that it shares on purpose
    function automatic bit key_clear(int stream, logic [31:0] key, int shared_row = -1,
                                     bit shared_bitmap = 0);
      logic [31:0] mixed;
      if (!shared_bitmap && bitmap_taken[stream][bitmap_of(key)])
        return 0;
      mixed = key_mix(key);
      for (int r = 0; r < ROWS; r++)
        if (r != shared_row && bucket_taken[stream][r][row_index_of_mix(r, mixed)])
          return 0;
      return 1;
    endfunction

    function automatic void take_key(int stream, logic [31:0] key);
      logic [31:0] mixed;
      bitmap_taken[stream][bitmap_of(key)] = 1;
      mixed = key_mix(key);
      for (int r = 0; r < ROWS; r++)
        bucket_taken[stream][r][row_index_of_mix(r, mixed)] = 1;
    endfunction

    // Clear key with the given high half
    function automatic logic [31:0] fresh_key(int stream, logic [15:0] high);
      logic [31:0] key;
      do
        key = {high, 16'(random32())};
      while (!key_clear(stream, key));
      take_key(stream, key);
      return key;
    endfunction

    // Key on the bucket of another in one row, clear elsewhere. The key is
    // built from a mixed value whose bytes give that bucket. Partners take
    // no bucket, so every key that they must miss is chosen before them.
    function automatic logic [31:0] row_partner(int stream, int row, logic [31:0] source);
      logic [31:0] mixed;
      logic [31:0] key;
      logic [8:0] index;
      bit found;
      index = row_index(row, source);
      found = 0;
      while (!found) begin
        mixed = random32();
        for (int top = 0; top < 256 && !found; top++) begin
          mixed[31:24] = 8'(top);
          if (row_index_of_mix(row, mixed) == index) begin
            key = key_of_key_mix(mixed);
            found = key_clear(stream, key, row);
          end
        end
      end
      bitmap_taken[stream][bitmap_of(key)] = 1;
      return key;
    endfunction

    // Key on the bitmap of another, with buckets of its own
    function automatic logic [31:0] bitmap_partner(int stream, logic [31:0] source);
      logic [31:0] mixed;
      logic [31:0] key;
      do begin
        mixed = random32();
        mixed[8:0] = bitmap_of(source);
        key = key_of_map_mix(mixed);
      end while (!key_clear(stream, key, -1, 1));
      return key;
    endfunction

    function automatic bit word_free(int stream, int row, logic [31:0] key);
      logic [8:0] index;
      index = row_index(row, key);
      for (int lane = 0; lane < 4; lane++)
        if (bucket_taken[stream][row][{index[8:2], 2'(lane)}])
          return 0;
      return 1;
    endfunction

    // Row of the only minimum of the key in entry e of slice i
    function automatic int probe_row(int entry, int stream);
      return (entry + 2 * stream) % ROWS;
    endfunction

    // Partners raise every row of a key but one by 1.0
    function automatic void push_partners(int stream, logic [31:0] key, int row);
      logic [31:0] partner;
      logic [63:0] bits;
      for (int other = 0; other < ROWS; other++)
        if (other != row) begin
          partner = row_partner(stream, other, key);
          bits = '0;
          push_flips(stream, partner, 1, bits);
        end
    endfunction

    // Probe on a word of its own in one group of a row, after a setter
    function automatic logic [31:0] probe_key(int stream, int row, int group,
                                              output logic [31:0] setter);
      logic [31:0] key;
      logic [8:0] index;
      logic [8:0] setter_index;
      do
        key = random32();
      while (row_index(row, key) >> 6 != group || !word_free(stream, row, key) ||
             !key_clear(stream, key));
      take_key(stream, key);
      index = row_index(row, key);
      for (int lane = 0; lane < 4; lane++)
        bucket_taken[stream][row][{index[8:2], 2'(lane)}] = 1;
      do begin
        setter = random32();
        setter_index = row_index(row, setter);
      end while (setter_index[5:2] != index[5:2] || setter_index[8:6] == index[8:6] ||
                 !key_clear(stream, setter));
      take_key(stream, setter);
      return key;
    endfunction

    // In the first window after power on, each slice takes seven probe keys
    // into entries 0 to 6, each with a single minimum row. A probe's minimum
    // bucket lies in group 6i + 3 (mod 8) of the row's valid flops in slice i,
    // in a word that no other key writes, and a setter key first writes the
    // word at the same place of another group, so the probe's word holds only
    // what the SRAM held at power on. The probes flip in turn, 7 cycles apart,
    // so that each reads its word from the SRAM and not from the forwarding.
    localparam int PROBE_FLIPS = 60;

    task automatic probe_scripts();
      logic [31:0] probe [7];
      logic [63:0] probe_bits [7];
      logic [63:0] bits;
      logic [31:0] setter;
      clear_taken();
      @(posedge parser_clock);
      for (int i = 0; i < STREAMS; i++) begin
        for (int e = 0; e < 7; e++) begin
          probe[e] = probe_key(i, probe_row(e, i), (6 * i + 3) % 8, setter);
          bits = '0;
          push_flips(i, setter, 1, bits);
          probe_bits[e] = '0;
        end
        for (int e = 0; e < 7; e++)
          push_partners(i, probe[e], probe_row(e, i));
        for (int n = 0; n < PROBE_FLIPS; n++)
          for (int e = 0; e < 7; e++) begin
            bits = probe_bits[e];
            push_flips(i, probe[e], 1, bits);
            probe_bits[e] = bits;
          end
      end
      note($sformatf("each slice gets 7 probe keys of %0d flips with one minimum row each", PROBE_FLIPS));
    endtask

    // A sweep fills each table with 32 keys at the capture threshold and then
    // sends 31 pairs of candidates: one at exactly the victim's minimum, which
    // is lost, and one just above it, which replaces the victim. The victims
    // are entries 0 to 30 in turn. A candidate just above is a key whose bitmap
    // already holds the bit of a partner key, so its flips weigh more. Right
    // after each replacement the victim's old key flips again, and is lost
    // because the table has just changed. Each other candidate flip is spaced.
    //
    // In the first sweep the table keys are probes with one minimum row each,
    // in group e mod 8 of that row's valid flops, after a setter as in the
    // probe window. Each is captured at its fourth flip and flips for the last
    // time in the next cycle, so an update missed then stays in the table, and
    // 5 flips give 0x51 against 0x52. In the second, each table key flips once
    // more after the fill, and 11 flips give 0xBB against 0xBD. At the report
    // threshold, one above the table keys, entries 0 to 30 are reported and
    // entry 31 is not.
    //
    // The replacing keys of slice i share a high half, which the second sweep
    // inverts. Their low halves count up from 0 in entry order in the first
    // sweep and down from 31 to 1 in the second. The merge thus meets each of
    // them with every earlier one, below it in the first sweep and above it in
    // the second, at every place of its array.
    localparam int SWEEP_ENTRIES = 31;

    function automatic logic [15:0] sweep_low(int entry, bit second);
      return second ? 16'(SWEEP_ENTRIES - entry) : 16'(entry);
    endfunction

    logic [15:0] sweep_high [STREAMS];

    // In the second sweep each replacement is followed by the first flip of
    // a key clear of the table's keys, whose buckets stand at 1.0, ahead of
    // the old key's flip. It reaches the table in the cycle after the
    // replacement in most cases, where the entry just written must not take
    // the values of a flip on other buckets, and the replacing key never
    // flips again to mend them. The old key's flip then comes 2 or 3 cycles
    // after the replacement and is still lost. These keys take neither random
    // numbers nor buckets, so the keys drawn after them stay as they were.

    function automatic logic [31:0] low_key(int stream, int entry);
      logic [31:0] key;
      int count;
      count = 32 * entry;
      do begin
        key = {16'hC0DE ^ 16'(stream), 16'(count)};
        count++;
      end while (!key_clear(stream, key));
      return key;
    endfunction

    // High half whose replacing keys, and those of its inverse, have bitmaps
    // of their own
    function automatic logic [15:0] find_sweep_high(int stream);
      logic [15:0] high;
      logic [BITMAPS-1:0] seen;
      logic [8:0] map;
      bit good;
      do begin
        high = 16'(random32());
        good = 1;
        for (int second = 0; second < 2; second++) begin
          seen = '0;
          seen[bitmap_of(filler_key(stream))] = 1'b1;
          for (int e = 0; e < SWEEP_ENTRIES; e++) begin
            map = bitmap_of({second ? ~high : high, sweep_low(e, second)});
            good &= !seen[map];
            seen[map] = 1'b1;
          end
        end
      end while (!good);
      return high;
    endfunction

    task automatic sweep_scripts(bit second, int fill_flips, int plain_flips, int spaced_flips);
      logic [31:0] table_key [32];
      logic [31:0] setter [32];
      logic [31:0] lost_key [SWEEP_ENTRIES];
      logic [31:0] replacing_key [SWEEP_ENTRIES];
      logic [63:0] table_bits [32];
      logic [31:0] partner;
      logic [15:0] high;
      logic [63:0] bits;
      int size;
      clear_taken();
      @(posedge parser_clock);
      for (int i = 0; i < STREAMS; i++) begin
        high = second ? ~sweep_high[i] : sweep_high[i];
        for (int e = 0; e < SWEEP_ENTRIES; e++) begin
          replacing_key[e] = {high, sweep_low(e, second)};
          take_key(i, replacing_key[e]);
        end
        for (int e = 0; e < 32; e++)
          if (second)
            table_key[e] = fresh_key(i, high);
          else
            table_key[e] = probe_key(i, probe_row(e, i), e % 8, setter[e]);
        for (int e = 0; e < SWEEP_ENTRIES; e++)
          lost_key[e] = fresh_key(i, high);

        // Fill entries 0 to 31. The keys flip in turn, by threes in entries 0
        // to 17 and by twos after them, so that each meets its own writes two
        // or three cycles ahead. In the first sweep each key's last two flips,
        // the capture and one more, come back to back.
        for (int start = 0; start < 32; start += size) begin
          size = start < 18 ? 3 : 2;
          for (int e = start; e < start + size; e++) begin
            table_bits[e] = '0;
            if (!second) begin
              bits = '0;
              push_flips(i, setter[e], 1, bits);
              push_partners(i, table_key[e], probe_row(e, i));
            end
          end
          for (int n = 0; n < fill_flips - (second ? 0 : 2); n++)
            for (int e = start; e < start + size; e++) begin
              bits = table_bits[e];
              push_flips(i, table_key[e], 1, bits);
              table_bits[e] = bits;
            end
          if (!second)
            for (int e = start; e < start + size; e++) begin
              bits = table_bits[e];
              push_flips(i, table_key[e], 2, bits);
              table_bits[e] = bits;
            end
        end
        if (second)
          for (int e = 0; e < 32; e++) begin
            bits = table_bits[e];
            push_flips(i, table_key[e], 1, bits);
            table_bits[e] = bits;
          end

        // Lost at the victim's minimum, then replacing just above it
        for (int e = 0; e < SWEEP_ENTRIES; e++) begin
          bits = '0;
          push_flips(i, lost_key[e], plain_flips, bits);
          push_flips(i, lost_key[e], spaced_flips, bits, 1);
          partner = bitmap_partner(i, replacing_key[e]);
          bits = '0;
          push_flips(i, partner, 1, bits);
          push_flips(i, replacing_key[e], plain_flips, bits);
          push_flips(i, replacing_key[e], spaced_flips, bits, 1);
          if (second)
            scripted[i].push_back(good_slot(low_key(i, e), 32'h0F0F_0000, 0));
          bits = table_bits[e];
          push_flips(i, table_key[e], 1, bits, 0, 1);
        end
      end
      note($sformatf("each slice fills its table with keys of %0d flips and replaces entries 0 to 30",
                     fill_flips + second));
    endtask

    // The flip of the old key after a replacement is marked consecutive. It
    // reaches the table one or two cycles after the replacement, and is lost
    // in either case.
    task automatic test_tables();
      power_on();
      start_core();
      write_register(REG_CFG_CAPTURE, 32'h0040);
      write_register(REG_CFG_REPORT, 32'h0052);
      for (int i = 0; i < STREAMS; i++)
        sweep_high[i] = find_sweep_high(i);
      probe_scripts();

      // Start each sweep as soon as its window has started
      fork
        close_window();
        begin
          @(boundary_seen);
          sweep_scripts(0, 5, 3, 2);
        end
      join
      write_register(REG_CFG_CAPTURE, 32'h0096);
      write_register(REG_CFG_REPORT, 32'h00BC);
      fork
        close_window();
        begin
          @(boundary_seen);
          sweep_scripts(1, 10, 8, 3);
        end
      join
      check_sweep(4 * SWEEP_ENTRIES);
      close_quiet_window();
      drain_packets();
      check_sweep(6 * SWEEP_ENTRIES);
    endtask

    task automatic check_sweep(int lost);
      for (int i = 0; i < SLICES; i++)
        if (model.expected_stat[i][STAT_REPLACEMENTS] != SWEEP_ENTRIES ||
            model.expected_stat[i][STAT_LOST] != lost ||
            model.expected_stat[i][STAT_REPORTS] != SWEEP_ENTRIES)
          mismatch($sformatf("test setup: slice %0d made %0d replacements, lost %0d and reported %0d",
                             i, model.expected_stat[i][STAT_REPLACEMENTS],
                             model.expected_stat[i][STAT_LOST], model.expected_stat[i][STAT_REPORTS]));
    endtask

    // ---------------------------------------------------------------------------
    // Lock lost (release 1.1)

    // Edge 0 of a loss is the first rising edge of clk_reg after the PLL model
    // drops lock, where the synchronizer takes its first sample of the fall.
    // Two stages on, STATUS[1] falls in edge 1, so a read acknowledged in edge
    // 2 is the first to show it at 0, and lock lost is set in that edge. Every
    // STATUS read across a loss is kept with the edge of its acknowledge, and
    // the reads of all losses together must show that order. A loss whose lock
    // fall meets a clk_reg edge in the same time step is left out of the count.
    localparam int LOST_EDGE = 2;

    realtime loss_edge0;
    realtime loss_last_rise;
    bit loss_tie;
    int loss_count = 0;
    int loss_read_loss [$];
    int loss_read_edge [$];
    logic [31:0] loss_read_status [$];
    int write_request_edges [$];
    int write_ack_edges [$];

    // The clk_reg edge of the last acknowledge, counted from edge 0 of the loss
    function automatic int loss_ack_edge();
      return int'((last_ack_time - reg_period / 2 - loss_edge0) / reg_period);
    endfunction

    // Plan to stop clk_ref at a falling edge of it, the given number from a
    // rising edge. The bench's clock makes one more rising edge before it
    // stops, and the PLL model drops lock 2 reference periods after that.
    task automatic plan_lock_loss(int falling_edges);
      realtime period;
      realtime fall;
      realtime gap;
      @(posedge clk_ref);
      period = ref_rise_period;
      loss_last_rise = $realtime + falling_edges * period;
      fall = loss_last_rise + 2 * period;
      loss_edge0 = register_rise_time +
                   reg_period * ($floor((fall - register_rise_time) / reg_period) + 1);
      gap = loss_edge0 - fall;
      loss_tie = gap < 0.0015 || gap > reg_period - 0.0015;
      loss_count++;
      if (loss_tie)
        note($sformatf("loss %0d: lock falls in the time step of a clk_reg edge, its reads not counted",
                       loss_count));
    endtask

    task automatic stop_reference(int falling_edges);
      repeat (falling_edges) @(negedge clk_ref);
      ref_clock_on = 0;
      #(ref_period);
      if (ref_rise_time < loss_last_rise - 0.0015 || ref_rise_time > loss_last_rise + 0.0015)
        mismatch($sformatf("test setup: the last rising edge of clk_ref came at %.3f ns, not %.3f ns",
                           ref_rise_time, loss_last_rise));
    endtask

    // Wait for the falling edge of clk_reg before the given edge of the loss
    task automatic wait_loss_edge(input int edge_number, output bit aligned);
      realtime start;
      start = loss_edge0 + (edge_number - 0.5) * reg_period;
      aligned = 0;
      while ($realtime < start - reg_period / 4) begin
        @(negedge register_clock);
        aligned = 1;
      end
      if (!aligned || $realtime > start + reg_period / 4)
        mismatch($sformatf("test setup: edge %0d of a loss of lock had passed already",
                           edge_number));
    endtask

    // Back-to-back STATUS reads from the falling edge of clk_reg before edge
    // first_edge of a loss until one is acknowledged at edge last_edge or
    // later. Before edge 0 STATUS must read `locked`. Whatever the edges, a
    // read that shows lock at 0 is followed by reads with lock lost at 1, lock
    // lost once read as 1 stays 1, and it is never 1 together with lock while
    // clk_ref is stopped.
    task automatic status_reads(int first_edge, int last_edge, logic [31:0] locked,
                                string where);
      logic [31:0] status;
      access_result_t result;
      bit aligned;
      bit lock_seen_low;
      bit lost_seen;
      int edge_number;
      wait_loss_edge(first_edge, aligned);
      register_access(0, REG_STATUS, 0, status, result, 400, aligned);
      lock_seen_low = 0;
      lost_seen = 0;
      forever begin
        edge_number = loss_ack_edge();
        if (result != ACCESS_DONE)
          break;
        if (!loss_tie) begin
          loss_read_loss.push_back(loss_count);
          loss_read_edge.push_back(edge_number);
          loss_read_status.push_back(status);
        end
        if (edge_number < 0 && status !== locked)
          mismatch($sformatf("%s: STATUS reads 0x%08h at edge %0d, before lock fell, expected 0x%08h",
                             where, status, edge_number, locked));
        if ((lock_seen_low || lost_seen) && status[STATUS_LOST] !== 1'b1)
          mismatch($sformatf("%s: STATUS reads 0x%08h at edge %0d, after a read with %s",
                             where, status, edge_number, "lock at 0 or lock lost at 1"));
        if (status[STATUS_LOST] === 1'b1 && status[STATUS_LOCK] !== 1'b0)
          mismatch($sformatf("%s: lock lost and lock both 1 at edge %0d, STATUS 0x%08h", where,
                             edge_number, status));
        if (status[STATUS_TIMEOUT] !== locked[STATUS_TIMEOUT])
          mismatch($sformatf("%s: lock timeout changed at edge %0d, STATUS 0x%08h", where,
                             edge_number, status));
        if (pll_bypass && status[STATUS_CORE_READY] !== 1'b1)
          mismatch($sformatf("%s: core_ready fell in bypass at edge %0d, STATUS 0x%08h", where,
                             edge_number, status));
        lock_seen_low |= status[STATUS_LOCK] === 1'b0;
        lost_seen |= status[STATUS_LOST] === 1'b1;
        if (edge_number >= last_edge)
          break;
        read_register(REG_STATUS, status);
        result = ACCESS_DONE;
      end
      if (!lost_seen)
        mismatch($sformatf("%s: lock lost never read as 1 up to edge %0d of the loss", where,
                           edge_number));
    endtask

    // Lose lock with clk_ref stopped while STATUS is read back to back
    task automatic lose_lock(int first_edge, int last_edge, logic [31:0] locked, string where);
      plan_lock_loss(8);
      fork
        stop_reference(8);
        status_reads(first_edge, last_edge, locked, where);
      join
    endtask

    // In functional mode the core domain is in reset while lock is out, so a
    // loss or a PLL reset clears it as rst_n does, and PLL_CONTROL is kept
    task automatic core_reset_without_lock();
      compare_packets();
      if (sink_mode == 0 && model.packets.size() > 0)
        mismatch($sformatf("packet of window %0d had not arrived before lock fell",
                           model.packets[0].window));
      model.core_reset();
      received.delete();
      beats_taken = 0;
    endtask

    // Poll STATUS until lock is back and the core ready, with lock lost as
    // expected all the while, then check STATUS
    task automatic wait_lock(logic [31:0] expected, string where);
      logic [31:0] status;
      bit early;
      early = 0;
      for (int poll = 0; poll < 2000; poll++) begin
        read_register(REG_STATUS, status);
        if (status[STATUS_CORE_READY] === 1'b1 && status[STATUS_LOCK] !== 1'b1 && !pll_bypass &&
            !early) begin
          mismatch($sformatf("%s: core_ready set before lock, STATUS 0x%08h", where, status));
          early = 1;
        end
        if (status[STATUS_LOST] !== expected[STATUS_LOST])
          mismatch($sformatf("%s: STATUS reads 0x%08h while the PLL locks", where, status));
        if (status[STATUS_LOCK] === 1'b1 && status[STATUS_CORE_READY] === 1'b1)
          break;
      end
      if (status[STATUS_LOCK] !== 1'b1 || status[STATUS_CORE_READY] !== 1'b1) begin
        mismatch($sformatf("%s: lock or core_ready not seen, STATUS 0x%08h", where, status));
        finish_bench();
      end
      // The parser side leaves the core reset only on parser clock edges
      parser_cycles(16);
      pause_parser_clock();
      boundary_cycle = core_cycle;
      check_register(REG_STATUS, expected, where);
    endtask

    // Write 1 to PLL_CONTROL[0], which clears lock lost, then 0, and wait for
    // lock with clk_ref running
    task automatic relock(string where);
      logic [31:0] status;
      write_register(REG_PLL_CONTROL, 1);
      if (!pll_bypass)
        core_reset_without_lock();
      read_register(REG_STATUS, status);
      if (status[STATUS_LOST] !== 1'b0 || status[STATUS_TIMEOUT] !== 1'b0)
        mismatch($sformatf("%s: STATUS reads 0x%08h after the PLL reset was written", where,
                           status));
      ref_clock_on = 1;
      write_register(REG_PLL_CONTROL, 0);
      wait_lock(32'h3, $sformatf("STATUS once the PLL locked again (%s)", where));
    endtask

    // Drop lock with the PLL output running, starting a fixed time after a
    // rising edge of clk_reg at the pin. The delay keeps 1 ns or more to the
    // edges on either side of a short drop in the routed netlist too, where
    // the clock reaches the flops a few hundred ps after the pin.
    localparam realtime DROP_DELAY = 1.5;
    localparam realtime SHORT_DROP = 2.0;
    localparam realtime LONG_DROP = 20.0;

    task automatic drop_pll_lock(realtime length);
      realtime edge_time;
      @(posedge clk_reg);
      edge_time = $realtime;
      #(DROP_DELAY);
      hhd_pll_model_pkg::drop_length = length;
      hhd_pll_model_pkg::drop_requests++;
      #(length);
      if (DROP_DELAY + length < reg_period && register_rise_time != edge_time)
        mismatch($sformatf("test setup: a clk_reg edge came during the %.1f ns drop of lock",
                           length));
    endtask

    // A drop shorter than a clk_reg cycle that falls between two samples of
    // the lock synchronizer. Either lock lost records it, or the core domain
    // runs on with its settings, window count and packets. The drop comes
    // early in the first window of 0x5000 cycles, because every microsecond
    // of running core clock adds about 0.27 s to the run. A core reset still
    // shows there, as WINDOW_NUMBER then reads 0 instead of 1.
    task automatic short_lock_drop();
      logic [31:0] status;
      logic [31:0] sample;
      logic [31:0] window;
      logic [31:0] number;
      logic [31:0] earlier;
      bit was_reset;
      write_register(REG_CFG_SAMPLE, 32'h0000_1234);
      write_register(REG_CFG_WINDOW, 32'h0000_5000);
      wait_boundary();
      account_idle_windows();
      check_register(REG_STATUS, 32'h3, "STATUS before the short drop of lock");
      read_register(REG_WINDOW_NUMBER, earlier);
      if (earlier !== model.windows_ended || earlier < 1)
        mismatch($sformatf("test setup: WINDOW_NUMBER reads %0d before the short drop", earlier));
      note($sformatf("lock dropped for 2 ns between two samples in window %0d, %s", earlier,
                     "with the PLL output running"));
      drop_pll_lock(SHORT_DROP);

      // Read STATUS back to back through the cycles after the drop
      for (int n = 0; n < 10; n++) begin
        read_register(REG_STATUS, status);
        if (status[STATUS_LOST] !== 1'b1 && status !== 32'h3)
          mismatch($sformatf("STATUS reads 0x%08h in read %0d after a 2 ns drop of lock", status,
                             n));
      end

      // Read the core registers about 2 us after the drop
      repeat (400) @(negedge register_clock);
      read_register(REG_STATUS, status);
      read_register(REG_CFG_SAMPLE, sample);
      read_register(REG_CFG_WINDOW, window);
      read_register(REG_WINDOW_NUMBER, number);
      note($sformatf("2 us after the drop: STATUS 0x%08h CFG_SAMPLE 0x%08h CFG_WINDOW 0x%08h %s %0d",
                     status, sample, window, "WINDOW_NUMBER", number));
      was_reset = sample !== 32'h0000_1234 || window !== 32'h0000_5000 || number < earlier;
      if (status[STATUS_LOST] !== 1'b1) begin
        if (status !== 32'h3)
          mismatch($sformatf("STATUS reads 0x%08h after a 2 ns drop of lock, expected 0x3", status));
        if (sample !== 32'h0000_1234)
          mismatch($sformatf("CFG_SAMPLE reads 0x%08h after a 2 ns drop of lock %s", sample,
                             "that lock lost did not record, expected 0x1234"));
        if (window !== 32'h0000_5000)
          mismatch($sformatf("CFG_WINDOW reads 0x%08h after a 2 ns drop of lock %s", window,
                             "that lock lost did not record, expected 0x5000"));
        if (number !== earlier)
          mismatch($sformatf("WINDOW_NUMBER went from %0d to %0d across a 2 ns drop of lock %s",
                             earlier, number, "that lock lost did not record"));
      end

      // Follow the core into reset where it was reset, and see every packet
      if (was_reset)
        core_reset_without_lock();
      drain_packets();
      if (status[STATUS_LOST] === 1'b1)
        relock("lock lost set by a 2 ns drop");
    endtask

    // A drop of 20 ns, which the synchronizer samples, resets the core and
    // sets lock lost. Lock returns at the end of it.
    task automatic sampled_lock_drop();
      note("lock dropped for 20 ns, with the PLL output running");
      drop_pll_lock(LONG_DROP);
      core_reset_without_lock();
      repeat (8) @(negedge register_clock);
      wait_lock(32'hB, "STATUS once lock has returned after a 20 ns drop");
      check_reset_values();
      check_register(REG_WINDOW_NUMBER, 0, "WINDOW_NUMBER after a 20 ns drop of lock");
      relock("lock lost set by a 20 ns drop");
    endtask

    // Lock lost in functional mode with descriptors flowing. The loss resets
    // the core domain, which the bench follows as a core reset in mid-traffic:
    // what was sent before the loss is lost, fillers go on until the core is
    // ready again, and sure traffic then fills a window checked in full. The
    // settings and counters written or counted before the loss must be at
    // their reset values after it.
    task automatic lock_lost_in_traffic();
      note("lock lost in functional mode in mid-traffic");
      write_register(REG_CFG_WINDOW, 32'd6144);
      write_register(REG_CFG_REPORT, 32'h0900);
      set_traffic(1000, 550, 12, 60, 300, 20);
      traffic(1);
      parser_cycles(300);
      lose_lock(-6, 24, 32'h3, "STATUS reads across a loss in mid-traffic");
      fillers(1);
      parity_permille = 0;
      core_reset_without_lock();
      repeat (8) @(negedge register_clock);
      check_register(REG_STATUS, 32'h8, "STATUS while lock is lost");

      // Lock returns on its own, and lock lost stays set
      ref_clock_on = 1;
      wait_lock(32'hB, "STATUS once lock has returned");
      check_reset_values();
      check_counters_idle("after the loss");
      sure_tail(300);
      close_quiet_window();
      drain_packets();
      check_register(REG_STATUS, 32'hB, "STATUS a window after the loss");

      // Neither a write of 0 to PLL_CONTROL nor one to STATUS clears it
      write_register(REG_PLL_CONTROL, 0);
      write_register(REG_STATUS, 32'hFFFF_FFFF);
      check_register(REG_STATUS, 32'hB, "STATUS after writes to PLL_CONTROL of 0 and to STATUS");

      // A write of 1 to PLL_CONTROL[0] clears it
      relock("lock lost cleared after traffic");
    endtask

    // A lock timeout alone never sets lock lost, since lock was never seen.
    // Lock that arrives after the timeout and falls sets it beside the timeout.
    task automatic lock_timeout_alone();
      logic [31:0] status;
      note("lock falls as the PLL reset rises");
      write_register(REG_PLL_CONTROL, 1);
      core_reset_without_lock();
      for (int n = 0; n < 10; n++) begin
        read_register(REG_STATUS, status);
        if (status[STATUS_LOST] !== 1'b0)
          mismatch($sformatf("lock lost set by the PLL reset, STATUS 0x%08h, read %0d", status, n));
      end
      check_register(REG_STATUS, 32'h0, "STATUS with the PLL reset set");

      note("lock timeout with clk_ref stopped");
      ref_clock_on = 0;
      write_register(REG_PLL_CONTROL, 0);
      repeat (4000) @(negedge register_clock);
      check_register(REG_STATUS, 32'h0, "STATUS 4,000 cycles after the PLL reset was cleared");
      repeat (100) @(negedge register_clock);
      check_register(REG_STATUS, 32'h4, "STATUS 4,100 cycles after the PLL reset was cleared");

      note("lock after the timeout, then lost");
      ref_clock_on = 1;
      wait_lock(32'h7, "STATUS with lock after a timeout");
      lose_lock(-5, 14, 32'h7, "STATUS reads across a loss after a timeout");
      core_reset_without_lock();
      repeat (8) @(negedge register_clock);
      check_register(REG_STATUS, 32'hC, "STATUS after lock that came after a timeout was lost");
      relock("lock lost and timeout cleared");
    endtask

    // The losses before start their reads from edges -6, -5 and -4, which
    // with reads 3 edges apart puts a read at each edge around the one that
    // sets lock lost. Should the reads fall otherwise, more losses follow, each
    // with its reads from a later first edge, until that is so.
    task automatic status_read_sweep();
      bit covered [3];
      foreach (covered[c])
        covered[c] = 0;
      for (int first = -3; first < 4; first++) begin
        foreach (loss_read_edge[n])
          if (loss_read_edge[n] >= LOST_EDGE - 1 && loss_read_edge[n] <= LOST_EDGE + 1)
            covered[loss_read_edge[n] - LOST_EDGE + 1] = 1;
        if (covered[0] && covered[1] && covered[2])
          break;
        note($sformatf("STATUS reads across a loss from edge %0d", first));
        relock($sformatf("reads from edge %0d", first));
        plan_lock_loss(4);
        fork
          stop_reference(4);
          status_reads(first, first + 12, 32'h3, $sformatf("reads from edge %0d", first));
        join
        if (!pll_bypass)
          core_reset_without_lock();
      end
    endtask

    // Check every read kept so far against the order of edges, and that the
    // reads include the edges around the one that sets lock lost
    task automatic check_lock_fall();
      int fall;
      bit covered [3];
      string edges;
      fall = 1000;
      foreach (loss_read_edge[n])
        if (loss_read_status[n][STATUS_LOCK] === 1'b0 && loss_read_edge[n] < fall)
          fall = loss_read_edge[n];
      if (fall != LOST_EDGE)
        mismatch($sformatf("the first read with STATUS[1] at 0 was acknowledged at edge %0d of a loss, expected %0d",
                           fall, LOST_EDGE));
      foreach (covered[c])
        covered[c] = 0;
      foreach (loss_read_edge[n]) begin
        int edge_number;
        logic [31:0] status;
        edge_number = loss_read_edge[n];
        status = loss_read_status[n];
        if (edge_number >= LOST_EDGE - 1 && edge_number <= LOST_EDGE + 1)
          covered[edge_number - LOST_EDGE + 1] = 1;
        if (status[STATUS_LOCK] !== (edge_number < LOST_EDGE) ||
            status[STATUS_LOST] !== (edge_number > LOST_EDGE))
          mismatch($sformatf("loss %0d: STATUS reads 0x%08h at edge %0d, %s %0d and lock lost from %0d",
                             loss_read_loss[n], status, edge_number, "expected lock at 0 from edge",
                             LOST_EDGE, LOST_EDGE + 1));
      end
      edges = "";
      foreach (covered[c])
        edges = {edges, covered[c] ? $sformatf(" %0d", LOST_EDGE - 1 + c) : ""};
      note($sformatf("%0d STATUS reads across %0d losses, at edges%s around the edge that sets lock lost",
                     loss_read_edge.size(), loss_count, edges));
      foreach (covered[c])
        if (!covered[c])
          mismatch($sformatf("test setup: no STATUS read acknowledged at edge %0d of a loss",
                             LOST_EDGE - 1 + c));
    endtask

    // A write of 1 to PLL_CONTROL[0] raised before the given edge of a loss.
    // Whenever it is performed, before the fall, in the edge in which
    // STATUS[1] falls or in the one that would set lock lost, or after, lock
    // lost is 0 after it and stays 0.
    task automatic control_write_step(int edge_number);
      logic [31:0] unused;
      logic [31:0] status;
      access_result_t result;
      bit aligned;
      int ack;
      plan_lock_loss(4);
      fork
        stop_reference(4);
        begin
          wait_loss_edge(edge_number, aligned);
          register_access(1, REG_PLL_CONTROL, 1, unused, result, 400, aligned);
          ack = loss_ack_edge();
        end
      join
      if (!loss_tie) begin
        write_request_edges.push_back(edge_number);
        write_ack_edges.push_back(ack);
      end
      core_reset_without_lock();
      read_register(REG_STATUS, status);
      if (status[STATUS_LOST] !== 1'b0)
        mismatch($sformatf("lock lost reads 1 after a write of 1 to PLL_CONTROL acknowledged at edge %0d",
                           ack));
      repeat (20) @(negedge register_clock);
      check_register(REG_STATUS, 32'h0,
                     $sformatf("STATUS 20 cycles after the PLL reset written at edge %0d", ack));
      ref_clock_on = 1;
      write_register(REG_PLL_CONTROL, 0);
      wait_lock(32'h3, $sformatf("STATUS once the PLL locked again (write at edge %0d)", ack));
    endtask

    // The write is performed in an edge from the first that sees the request
    // to the acknowledge, the same one of them in every step. The requests
    // must cover both meeting edges for each, and one write must come after.
    task automatic control_write_sweep();
      int latency;
      string edges;
      note($sformatf("writes of 1 to PLL_CONTROL requested before edges %0d to %0d of a loss",
                     LOST_EDGE - 3, LOST_EDGE + 1));
      for (int edge_number = LOST_EDGE - 3; edge_number <= LOST_EDGE + 1; edge_number++)
        control_write_step(edge_number);
      latency = 0;
      edges = "";
      foreach (write_ack_edges[n]) begin
        if (write_ack_edges[n] - write_request_edges[n] > latency)
          latency = write_ack_edges[n] - write_request_edges[n];
        edges = {edges, $sformatf(" %0d", write_ack_edges[n])};
      end
      note($sformatf("writes acknowledged at edges%s, up to %0d after the request", edges,
                     latency));
      for (int edge_number = LOST_EDGE - 1 - latency; edge_number <= LOST_EDGE + 1; edge_number++)
        if (!(edge_number inside {write_request_edges}))
          mismatch($sformatf("test setup: no write of PLL_CONTROL requested before edge %0d of a loss",
                             edge_number));
    endtask

    // In bypass the loss sets lock lost as in functional mode, and the core,
    // which runs on clk_ref, stops with it but is not reset: its settings and
    // counters hold
    task automatic lock_lost_in_bypass();
      logic [31:0] status;
      change_mode(1, 0);
      start_core(0);
      note("lock lost in bypass");
      write_register(REG_PLL_CONTROL, 0);
      wait_lock(32'h3, "STATUS with the PLL locked in bypass");
      write_register(REG_CFG_REPORT, 32'h0A00);
      parser_cycles(1);
      @(posedge parser_clock);
      for (int i = 0; i < STREAMS; i++)
        repeat (1 + i)
          scripted[i].push_back(bad_slot());
      settle_streams();
      pause_parser_clock();
      lose_lock(-4, 14, 32'h3, "STATUS reads across a loss in bypass");
      repeat (8) @(negedge register_clock);
      check_register(REG_STATUS, 32'h9, "STATUS with clk_ref stopped in bypass");
      ref_clock_on = 1;
      check_register(REG_CFG_REPORT, 32'h0A00, "CFG_REPORT after a loss of lock in bypass");
      parser_cycles(1);
      @(posedge parser_clock);
      for (int i = 0; i < STREAMS; i++)
        scripted[i].push_back(bad_slot());
      settle_streams();
      pause_parser_clock();
      check_counters_idle("after a loss of lock in bypass");
      read_register(REG_STATUS, status);
      if (status[STATUS_LOST] !== 1'b1 || status[STATUS_CORE_READY] !== 1'b1)
        mismatch($sformatf("STATUS reads 0x%08h after clk_ref resumed in bypass", status));
    endtask

    // rst_reg_n leaves lock lost set, and rst_n clears it
    task automatic resets_at_lock_lost();
      logic [31:0] status;
      note("rst_reg_n and rst_n with lock lost set");
      @(negedge register_clock);
      rst_reg_n = 1'b0;
      repeat (8) @(negedge register_clock);
      rst_reg_n = 1'b1;
      read_register(REG_STATUS, status);
      if (status[STATUS_LOST] !== 1'b1)
        mismatch($sformatf("lock lost cleared by rst_reg_n, STATUS 0x%08h", status));
      assert_core_reset();
      read_register(REG_STATUS, status);
      if (status[STATUS_LOST] !== 1'b0)
        mismatch($sformatf("lock lost set during rst_n, STATUS 0x%08h", status));
      repeat (8) @(negedge register_clock);
      rst_n = 1'b1;
      check_register(REG_PLL_CONTROL, 32'h1, "PLL_CONTROL after rst_n");
      read_register(REG_STATUS, status);
      if (status[STATUS_LOST] !== 1'b0 || status[STATUS_LOCK] !== 1'b0)
        mismatch($sformatf("STATUS reads 0x%08h after rst_n", status));
      start_core();
    endtask

    task automatic test_lock_lost();
      power_on();
      start_core();
      check_register(REG_STATUS, 32'h3, "STATUS after the first lock");
      short_lock_drop();
      sampled_lock_drop();
      lock_lost_in_traffic();
      lock_timeout_alone();
      control_write_sweep();
      lock_lost_in_bypass();
      resets_at_lock_lost();
      status_read_sweep();
      check_lock_fall();
    endtask

    // ---------------------------------------------------------------------------
    // Functional traffic in scan mode (release 2.1)

    // In scan mode every SRAM reads 0 and takes no write, so a spaced flip
    // adds exactly 1.0 to each of its buckets. Before the mode changes, four
    // keys per slice set 12 bits each in a bitmap of their own, one key in
    // each bank, and flip once more spaced, so that the read port of every
    // macro is left holding one of their words. Probe r of a slice sits on
    // the row r bucket of the last of them. In scan mode each probe flips
    // twice back to back, which captures it at 2.0, and once more spaced on
    // a bit that its bank still holds, which takes its entry back to 1.0.
    // Two partner keys back to back on each of its other buckets then raise
    // those rows of the entry to 2.0, so row r is its only minimum. A macro
    // whose old read data leaks through shows as a lost flip or a reported
    // probe, since no entry may reach the report threshold of 1.0625.
    localparam int PRELUDE_FLIPS = 12;
    localparam int SCAN_GAP = 16;
    localparam logic [31:0] SCAN_CAPTURE = 32'h0020;
    localparam logic [31:0] SCAN_REPORT = 32'h0011;

    logic [31:0] prelude_key [STREAMS][4];
    logic [63:0] prelude_bits [STREAMS][4];
    int scan_pairs [STREAMS];

    // Key on the bucket of another in one row, clear elsewhere, with its
    // bitmap in one bank of the bit array
    function automatic logic [31:0] bank_partner(int stream, int row, logic [31:0] source,
                                                 int bank);
      logic [31:0] mixed;
      logic [31:0] key;
      logic [8:0] index;
      logic [8:0] map;
      bit found;
      index = row_index(row, source);
      found = 0;
      while (!found) begin
        mixed = random32();
        for (int top = 0; top < 256 && !found; top++) begin
          mixed[31:24] = 8'(top);
          if (row_index_of_mix(row, mixed) == index) begin
            key = key_of_key_mix(mixed);
            map = bitmap_of(key);
            found = map[8:7] == 2'(bank) && key_clear(stream, key, row);
          end
        end
      end
      take_key(stream, key);
      return key;
    endfunction

    task automatic scan_gap(int stream);
      repeat (SCAN_GAP)
        scripted[stream].push_back(idle_slot());
    endtask

    // Leave each macro's read port holding a word of a prelude key
    task automatic scan_prelude();
      logic [31:0] key;
      logic [63:0] bits;
      logic [8:0] map;
      clear_taken();
      @(posedge parser_clock);
      for (int i = 0; i < STREAMS; i++) begin
        for (int bank = 0; bank < 4; bank++) begin
          do begin
            key = random32();
            map = bitmap_of(key);
          end while (map[8:7] != 2'(bank) || !key_clear(i, key));
          take_key(i, key);
          prelude_key[i][bank] = key;
          bits = '0;
          push_flips(i, key, PRELUDE_FLIPS, bits);
          prelude_bits[i][bank] = bits;
        end
        for (int bank = 0; bank < 4; bank++) begin
          bits = prelude_bits[i][bank];
          push_flips(i, prelude_key[i][bank], 1, bits, 1);
        end
      end
      note($sformatf("each slice gets 4 keys of %0d flips, one in each bank, before scan",
                     PRELUDE_FLIPS + 1));
    endtask

    task automatic scan_probe_scripts();
      logic [31:0] probe [ROWS];
      logic [63:0] probe_bits [ROWS];
      logic [63:0] held;
      logic [63:0] bits;
      logic [31:0] partner;
      logic [31:0] dst;
      logic [8:0] map;
      logic [5:0] j;
      @(posedge parser_clock);
      for (int i = 0; i < STREAMS; i++) begin
        for (int r = 0; r < ROWS; r++) begin
          probe[r] = bank_partner(i, r, prelude_key[i][3], r % 4);
          probe_bits[r] = '0;
        end

        // Capture each probe
        for (int r = 0; r < ROWS; r++) begin
          bits = probe_bits[r];
          push_flips(i, probe[r], 2, bits);
          probe_bits[r] = bits;
          scan_gap(i);
        end

        // Flip each again on a bit that its bank's read port holds
        for (int r = 0; r < ROWS; r++) begin
          map = bitmap_of(probe[r]);
          held = prelude_bits[i][map[8:7]] & ~probe_bits[r];
          do begin
            dst = random32();
            j = bit_of(probe[r], dst);
          end while (!held[j]);
          probe_bits[r][j] = 1'b1;
          scripted[i].push_back(good_slot(probe[r], dst, 0));
          scan_gap(i);
        end

        // Raise every row of each probe but its own
        for (int r = 0; r < ROWS; r++)
          for (int row = 0; row < ROWS; row++)
            if (row != r) begin
              repeat (2) begin
                partner = row_partner(i, row, probe[r]);
                take_key(i, partner);
                bits = '0;
                push_flips(i, partner, 1, bits);
              end
              scan_gap(i);
            end
        scan_pairs[i] = 3 * ROWS + 2 * ROWS * (ROWS - 1);
      end
      note($sformatf("each slice gets %0d probes and %0d partners in scan", ROWS,
                     2 * ROWS * (ROWS - 1)));
    endtask

    // Sleep through most of a window, then poll WINDOW_NUMBER
    task automatic wait_window_number(logic [31:0] target);
      logic [31:0] number;
      longint remaining;
      realtime limit;
      remaining = longint'(WINDOW_MINIMUM) - (core_cycle - boundary_cycle) - 200;
      if (remaining > 0)
        core_cycles(int'(remaining));
      limit = $realtime + 2000 + 3.0 * WINDOW_MINIMUM * scan_period;
      forever begin
        read_register(REG_WINDOW_NUMBER, number);
        if (number === target)
          break;
        if ($realtime > limit) begin
          mismatch($sformatf("WINDOW_NUMBER reads %0d in scan, never %0d", number, target));
          finish_bench();
        end
      end
      boundary_cycle = core_cycle;
    endtask

    task automatic check_scan_counters();
      logic [31:0] value;
      logic [31:0] expected [8];
      core_cycles(STAT_BOUND);
      for (int i = 0; i < SLICES; i++) begin
        expected[STAT_PAIRS] = scan_pairs[i];
        expected[STAT_SAMPLED] = scan_pairs[i];
        expected[STAT_FLIPS] = scan_pairs[i];
        expected[STAT_REPLACEMENTS] = 0;
        expected[STAT_LOST] = 0;
        expected[STAT_WINDOWS] = 2;
        for (int s = 0; s < 8; s++)
          if (s != STAT_CAPTURES && s != STAT_REPORTS)
            check_register(slice_stat_address(i, s), expected[s],
                           $sformatf("SLICE_STAT[%0d][%0d] in scan", i, s));
        read_register(slice_stat_address(i, STAT_CAPTURES), value);
        if (value !== ROWS)
          mismatch($sformatf("test setup: slice %0d captured %0d probes in scan, not %0d", i,
                             value, ROWS));
      end

      // Counter 6 follows the merge, so it is read last
      for (int i = 0; i < SLICES; i++) begin
        read_register(slice_stat_address(i, STAT_REPORTS), value);
        if (value !== 0)
          mismatch($sformatf("slice %0d reported %0d probes in scan, none reach the threshold", i,
                             value));
      end
      note($sformatf("scan window closed: %0d pairs and flips per slice, no report", scan_pairs[0]));
    endtask

    // Every beat of the queue comes from its SRAMs, so in scan mode each beat
    // reads 0, a header with no reports
    task automatic check_scan_packets(int windows);
      if (received.size() != windows)
        mismatch($sformatf("%0d packets in scan, expected %0d empty headers", received.size(),
                           windows));
      foreach (received[n])
        if (received[n].beat.size() != 1 || received[n].beat[0] !== '0)
          mismatch($sformatf("scan packet %0d has %0d beats, the first 0x%016h, not one beat of 0",
                             n, received[n].beat.size(), received[n].beat[0]));
      note($sformatf("%0d packets taken in scan", received.size()));
    endtask

    task automatic test_scan_traffic();
      logic [31:0] status;

      power_on();
      start_core();
      scan_prelude();
      settle_streams();

      // Scan mode, with the PLL reset cleared in the register
      change_mode(0, 1);
      start_core(0);
      write_register(REG_PLL_CONTROL, 0);
      write_register(REG_CFG_CAPTURE, SCAN_CAPTURE);
      write_register(REG_CFG_REPORT, SCAN_REPORT);

      // 300 clk_scan cycles give the PLL over 400 reference cycles
      core_cycles(300);
      read_register(REG_STATUS, status);
      if (status[STATUS_CORE_READY] !== 1'b1 || status[STATUS_LOCK] !== 1'b0)
        mismatch($sformatf("STATUS reads 0x%08h in scan with PLL_CONTROL at 0", status));

      // Read back the PLL reset that test mode holds
      check_register(REG_PLL_CONTROL, 1, "PLL_CONTROL in scan after a write of 0");

      // clk_scan clocks every domain, so the other clocks stop
      ref_clock_on = 0;
      reg_clock_on = 0;
      parser_clock_on = 0;
      wait_window_number(1);
      scan_probe_scripts();
      wait_scripts_done();
      wait_window_number(2);
      check_scan_counters();
      check_scan_packets(2);

      // Back to functional mode, where rst_n has set the PLL reset again
      ref_clock_on = 1;
      reg_clock_on = 1;
      change_mode(0, 0);
      check_register(REG_PLL_CONTROL, 1, "PLL_CONTROL after scan");
      read_register(REG_STATUS, status);
      if (status[STATUS_CORE_READY] !== 1'b0 || status[STATUS_LOCK] !== 1'b0)
        mismatch($sformatf("STATUS reads 0x%08h after scan, before PLL_CONTROL is cleared", status));
      start_core();
      check_core_period(CORE_PERIOD);
      check_reset_values();
    endtask

    task automatic run(string name);
      case (name)
        "workload": test_workload();
        "settings": test_settings();
        "parity": test_parity();
        "modes": test_modes();
        "resets": test_resets();
        "reset_sweep": test_reset_sweep();
        "tables": test_tables();
        "lock_lost": test_lock_lost();
        "scan_traffic": test_scan_traffic();
        default: mismatch($sformatf("unknown test %s", name));
      endcase
    endtask

  endclass

  cluster_bench bench;

  initial begin
    model = new();
    bench = new();
    wait (periods_known);
    note($sformatf("test %s, clk_parser %.3f ns, clk_ref %.3f ns, clk_reg %.3f ns, %s %.3f ns",
                   test_name, parser_period, ref_period, reg_period, "clk_scan", scan_period));
    bench.clear_bitmap_use();
    bench.run(test_name);
    finish_bench();
  end

  // Watchdog
  initial begin
    realtime limit;
    limit = 400000;
    void'($value$plusargs("watchdog_ns=%f", limit));
    #(limit);
    mismatch($sformatf("watchdog: %s still running after %.0f ns", test_name, limit));
    finish_bench();
  end

endmodule
