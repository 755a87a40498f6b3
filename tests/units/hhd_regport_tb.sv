// Register port unit testbench

`timescale 1ns / 1ps

module hhd_regport_tb;

  localparam int ROUNDS = 12;

  // Launch to sample: two synchronizer stages, the take and the access cycle
  localparam int SAMPLE_EDGE = 4;

  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0004;
  localparam logic [15:0] PLL_CONTROL = 16'h0008;
  localparam logic [15:0] PLL_DIV_INT = 16'h000C;
  localparam logic [15:0] PLL_DIV_DEN = 16'h0014;
  localparam logic [15:0] CFG_WINDOW = 16'h0100;
  localparam logic [15:0] CFG_SAMPLE = 16'h0104;
  localparam logic [15:0] CFG_CAPTURE = 16'h0108;
  localparam logic [15:0] CFG_REPORT = 16'h010C;

  // Clocks and mode pins
  logic clk_reg_pin = 1'b0;
  logic clk_ref = 1'b0;
  logic pll_bypass = 1'b0;

  always #2.5 clk_reg_pin = ~clk_reg_pin;
  always #3.2 clk_ref = ~clk_ref;

  // Reset pins
  logic rst_n = 1'b0;
  logic rst_reg_n = 1'b0;

  // PLL, clock root and PLL control
  logic        clk_pll;
  logic        pll_lock;
  logic        lock_synced;
  logic        pll_reset;
  logic [7:0]  div_int;
  logic [15:0] div_num;
  logic [15:0] div_den;
  logic        clk_core;
  logic        clk_reg;
  logic        core_rst_async_n;
  logic [11:0] core_rst_n;
  logic        reg_rst_n;
  logic        pll_ctrl_rst_n;
  logic        core_rst_reg_n;
  logic        unused_clk_parser;
  logic        unused_parser_rst_n;

  hhd_pll u_pll (
    .ref_clk   (clk_ref),
    .pll_reset (pll_reset),
    .div_int   (div_int),
    .div_num   (div_num),
    .div_den   (div_den),
    .clk_out   (clk_pll),
    .lock      (pll_lock)
  );

  hhd_clock_root #(
    .CORE_RESETS (12)
  ) u_root (
    .clk_pll          (clk_pll),
    .lock_synced      (lock_synced),
    .clk_ref          (clk_ref),
    .clk_parser_pin   (1'b0),
    .clk_reg_pin      (clk_reg_pin),
    .clk_scan         (1'b0),
    .pll_bypass       (pll_bypass),
    .test_mode        (1'b0),
    .rst_n            (rst_n),
    .rst_parser_n     (1'b1),
    .rst_reg_n        (rst_reg_n),
    .clk_core         (clk_core),
    .clk_parser       (unused_clk_parser),
    .clk_reg          (clk_reg),
    .core_rst_async_n (core_rst_async_n),
    .core_rst_n       (core_rst_n),
    .core_rst_reg_n   (core_rst_reg_n),
    .parser_rst_n     (unused_parser_rst_n),
    .reg_rst_n        (reg_rst_n),
    .pll_ctrl_rst_n   (pll_ctrl_rst_n)
  );

  logic [15:0] pll_write_data;
  logic        pll_write_control;
  logic        pll_write_div_int;
  logic        pll_write_div_num;
  logic        pll_write_div_den;
  logic        lock_timeout;

  hhd_pll_ctrl u_pll_ctrl (
    .clk           (clk_reg),
    .rst_n         (pll_ctrl_rst_n),
    .test_mode     (1'b0),
    .write_data    (pll_write_data),
    .write_control (pll_write_control),
    .write_div_int (pll_write_div_int),
    .write_div_num (pll_write_div_num),
    .write_div_den (pll_write_div_den),
    .pll_lock      (pll_lock),
    .pll_reset     (pll_reset),
    .div_int       (div_int),
    .div_num       (div_num),
    .div_den       (div_den),
    .lock          (lock_synced),
    .lock_timeout  (lock_timeout)
  );

  // Slices' statistics, 2 cycles from stat_sel
  logic [11:0]  stat_sel;
  logic [127:0] stat_value;

  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    logic [2:0]  select_pin;
    logic [31:0] value;

    always @(posedge clk_core) begin
      select_pin <= stat_sel[slice*3 +: 3];
      value <= {8'h5A, 8'(slice), 13'd0, select_pin};
    end

    assign stat_value[slice*32 +: 32] = value;
  end

  // Counters at the core end, stepped on clk_core
  logic [31:0]  window_number = 32'h1111_0001;
  logic [31:0]  packets_dropped = 32'h2222_0002;
  logic [127:0] parity_errors = {32'h3333_0003, 32'h3333_0002, 32'h3333_0001, 32'h3333_0000};
  logic [127:0] overflows = {32'h4444_0003, 32'h4444_0002, 32'h4444_0001, 32'h4444_0000};

  // Unit under test
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [31:0] cfg_window;
  logic [15:0] cfg_sample;
  logic [15:0] cfg_capture;
  logic [15:0] cfg_report;

  hhd_regport dut (
    .clk_reg           (clk_reg),
    .reg_rst_n         (reg_rst_n),
    .pll_ctrl_rst_n    (pll_ctrl_rst_n),
    .core_rst_reg_n    (core_rst_reg_n),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .pll_write_data    (pll_write_data),
    .pll_write_control (pll_write_control),
    .pll_write_div_int (pll_write_div_int),
    .pll_write_div_num (pll_write_div_num),
    .pll_write_div_den (pll_write_div_den),
    .pll_reset         (pll_reset),
    .pll_div_int       (div_int),
    .pll_div_num       (div_num),
    .pll_div_den       (div_den),
    .pll_lock          (lock_synced),
    .pll_lock_timeout  (lock_timeout),
    .clk_core          (clk_core),
    .core_rst_n        (core_rst_n[11]),
    .core_rst_async_n  (core_rst_async_n),
    .cfg_window        (cfg_window),
    .cfg_sample        (cfg_sample),
    .cfg_capture       (cfg_capture),
    .cfg_report        (cfg_report),
    .window_number     (window_number),
    .packets_dropped   (packets_dropped),
    .parity_errors     (parity_errors),
    .overflows         (overflows),
    .stat_sel          (stat_sel),
    .stat_value        (stat_value)
  );

  // Stop a hung run
  initial begin
    #3ms;
    $display("FAIL: watchdog expired");
    $fatal(1);
  end

  int errors = 0;

  // Model of the core registers
  logic [31:0] model_window;
  logic [15:0] model_sample;
  logic [15:0] model_capture;
  logic [15:0] model_report;

  function automatic logic [31:0] core_value(input logic [15:0] addr);
    case (addr)
      16'h0100: return model_window;
      16'h0104: return {16'd0, model_sample};
      16'h0108: return {16'd0, model_capture};
      16'h010C: return {16'd0, model_report};
      16'h0110: return window_number;
      16'h0114: return packets_dropped;
      16'h0120, 16'h0124, 16'h0128, 16'h012C: return parity_errors[addr[3:2]*32 +: 32];
      16'h0130, 16'h0134, 16'h0138, 16'h013C: return overflows[addr[3:2]*32 +: 32];
      default: begin
        if (addr[15:7] == 9'b0000_0010_0 && addr[1:0] == 2'd0) begin
          return {8'h5A, 6'd0, addr[6:5], 13'd0, addr[4:2]};
        end
        return '0;
      end
    endcase
  endfunction

  // Ledger of the access under way and of accesses that a reset abandoned
  typedef struct {
    logic        active;
    logic        we;
    logic [15:0] addr;
    logic [31:0] wdata;
    int          performed;
    int          performed_since_reset;
    logic [31:0] expected;
  } access_t;

  access_t current;
  access_t abandoned [$];
  int      core_resets_seen = 0;
  int      performed_total = 0;

  // Count relaunches and abandoned accesses that the core end still served
  int   relaunches = 0;
  int   served_after_abandon = 0;
  logic relaunch_seen = 1'b0;

  always @(posedge clk_reg) begin
    relaunch_seen <= dut.reg_state == 2'd2;
    if (dut.reg_state == 2'd2 && !relaunch_seen) begin
      relaunches++;
    end
  end

  // Watch the core end act and reset
  always @(posedge clk_core) begin
    if (!dut.core_rst_n) begin
      model_window <= 32'd4096;
      model_sample <= 16'hFFFF;
      model_capture <= 16'h0300;
      model_report <= 16'h0800;
      current.performed_since_reset = 0;
      abandoned.delete();
    end else if (dut.core_state == 2'd1) begin
      logic        matched;
      logic [15:0] addr;

      addr = {6'd0, dut.access_addr};
      matched = 1'b0;
      performed_total++;
      if (current.active && current.we == dut.access_we && current.addr == addr
          && (!current.we || current.wdata == dut.access_wdata)) begin
        matched = 1'b1;
        current.performed++;
        current.performed_since_reset++;
        current.expected = core_value(addr);
        if (current.performed_since_reset > 1) begin
          $display("FAIL: access to %h repeated at %t", addr, $realtime);
          errors++;
        end
      end else begin
        for (int index = 0; index < abandoned.size(); index++) begin
          if (!matched && abandoned[index].we == dut.access_we && abandoned[index].addr == addr) begin
            matched = 1'b1;
            served_after_abandon++;
            abandoned.delete(index);
          end
        end
      end
      if (!matched) begin
        $display("FAIL: invented access, we %b address %h data %h at %t", dut.access_we, addr, dut.access_wdata,
                 $realtime);
        errors++;
      end
      if (dut.access_we) begin
        case (addr)
          16'h0100: model_window <= (dut.access_wdata < 32'd4096) ? 32'd4096 : dut.access_wdata;
          16'h0104: model_sample <= dut.access_wdata[15:0];
          16'h0108: model_capture <= dut.access_wdata[15:0];
          16'h010C: model_report <= dut.access_wdata[15:0];
          default: begin
          end
        endcase
      end
    end
  end

  always @(negedge core_rst_async_n) begin
    core_resets_seen++;
  end

  // Check the settings outputs against the model
  always @(posedge clk_core) begin
    if (dut.core_rst_n && dut.core_state == 2'd0
        && (cfg_window != model_window || cfg_sample != model_sample
            || cfg_capture != model_capture || cfg_report != model_report)) begin
      $display("FAIL: settings outputs differ from the model at %t", $realtime);
      errors++;
    end
  end

  // Core edges by number, and the edge at which the core end samples a read
  // The sample is not at the ports. It is the edge that ends the cycle in
  // which the core end holds the access.
  int          core_edge = 0;
  int          sample_edge = -1;
  int          step_edge = -1;
  logic [15:0] step_addr;
  logic [31:0] step_value;

  always @(posedge clk_core) begin
    core_edge <= core_edge + 1;
    if (dut.core_state == 2'd1 && !dut.access_we) begin
      sample_edge = core_edge;
    end
    if (core_edge == step_edge) begin
      set_counter(step_addr, step_value);
    end
  end

  // Step the register clock and move away from its edge
  // The clock root's selects delay the internal clocks by a delta cycle, so
  // inputs change well after the edge.
  task automatic step(input int cycles);
    repeat (cycles) begin
      @(posedge clk_reg);
      #0.2;
    end
  endtask

  // Start an access and wait for its acknowledge
  task automatic begin_access(input logic we, input logic [15:0] addr, input logic [31:0] wdata);
    reg_req <= 1'b1;
    reg_we <= we;
    reg_addr <= addr;
    reg_wdata <= wdata;
    current.active = 1'b1;
    current.we = we;
    current.addr = addr;
    current.wdata = wdata;
    current.performed = 0;
    current.performed_since_reset = 0;
    current.expected = 'x;
  endtask

  task automatic finish(input string what, output logic [31:0] rdata, input int limit, output int cycles);
    int          performed;
    logic [31:0] expected;

    cycles = 0;
    do begin
      step(1);
      cycles++;
    end while (!reg_ack && cycles < limit);
    if (!reg_ack) begin
      $display("FAIL: %s: no acknowledge in %0d cycles", what, limit);
      errors++;
    end
    rdata = reg_rdata;
    performed = current.performed_since_reset;
    expected = current.expected;
    reg_req <= 1'b0;
    step(2);
    if (reg_ack) begin
      $display("FAIL: %s: reg_ack did not fall", what);
      errors++;
    end
    if (current.addr[15:8] != 8'd0 && current.addr[15:10] == 6'd0) begin
      if (performed != 1) begin
        $display("FAIL: %s: performed %0d times since the last core reset", what, performed);
        errors++;
      end
      if (!current.we && rdata !== expected) begin
        $display("FAIL: %s: read %h, expected %h", what, rdata, expected);
        errors++;
      end
    end
    current.active = 1'b0;
  endtask

  task automatic access(input logic we, input logic [15:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    int cycles;
    string what;

    what = $sformatf("%s %h", we ? "write" : "read", addr);
    step(1);
    begin_access(we, addr, wdata);
    finish(what, rdata, 20000, cycles);
    if (addr[15:8] == 8'd0 && cycles > 3) begin
      $display("FAIL: %s took %0d cycles", what, cycles);
      errors++;
    end
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] rdata;

    access(1'b0, addr, '0, rdata);
    if ((rdata & mask) !== value) begin
      $display("FAIL: read %h gave %h, expected %h under mask %h", addr, rdata, value, mask);
      errors++;
    end
  endtask

  task automatic write(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;

    access(1'b1, addr, wdata, rdata);
  endtask

  // Set one counter at the core end
  task automatic set_counter(input logic [15:0] addr, input logic [31:0] value);
    case (addr)
      16'h0110: window_number <= value;
      16'h0114: packets_dropped <= value;
      16'h0120, 16'h0124, 16'h0128, 16'h012C: parity_errors[addr[3:2]*32 +: 32] <= value;
      default:  overflows[addr[3:2]*32 +: 32] <= value;
    endcase
  endtask

  // Read a counter that steps at the given core edge after the launch, counting
  // the launch at the clk_reg edge after the request
  task automatic counter_read(input logic [15:0] addr, input logic [31:0] old_value, input int step_at,
                              output int offset);
    logic [31:0] new_value;
    logic [31:0] rdata;
    logic [31:0] expected;
    int          cycles;

    new_value = old_value + 32'd1;
    step(1);
    set_counter(addr, old_value);
    sample_edge = -1;
    begin_access(1'b0, addr, '0);
    step_addr = addr;
    step_value = new_value;
    @(posedge clk_reg);
    step_edge = core_edge + step_at - 1;
    finish($sformatf("counter read %h", addr), rdata, 2000, cycles);
    offset = step_edge - sample_edge;
    expected = (offset < 0) ? new_value : old_value;
    if (rdata != old_value && rdata != new_value) begin
      $display("FAIL: counter %h stepping from %h to %h %0d core edges from the sample read as %h, a mix", addr,
               old_value, new_value, offset, rdata);
      errors++;
    end else if (rdata != expected) begin
      $display("FAIL: counter %h stepping from %h to %h %0d core edges from the sample read as %h, expected %h",
               addr, old_value, new_value, offset, rdata, expected);
      errors++;
    end
  endtask

  // Bring the core up: clear the PLL reset unless bypassed, wait for core_ready
  task automatic core_up();
    logic [31:0] status;

    if (!pll_bypass) begin
      write(PLL_CONTROL, 32'd0);
    end
    status = '0;
    for (int poll = 0; poll < 2000 && !status[0]; poll++) begin
      access(1'b0, STATUS, '0, status);
    end
    if (!status[0]) begin
      $display("FAIL: core_ready did not rise");
      errors++;
    end
  endtask

  // One core access with a reset of one pin at a random point inside it
  // An abandoned access stays in the ledger, because the core end may still serve it once.
  task automatic access_with_reset(input bit core_side, input logic we, input logic [15:0] addr,
                                   input logic [31:0] wdata);
    logic [31:0] rdata;
    int          cycles;
    int          resets_before;

    step(1);
    begin_access(we, addr, wdata);
    resets_before = core_resets_seen;
    step($urandom_range(14));
    #($urandom_range(4999) * 0.001);
    if (core_side) begin
      fork
        begin
          rst_n = 1'b0;
          #($urandom_range(80, 41));
          rst_n = 1'b1;
        end
        finish("access across rst_n", rdata, 20000, cycles);
      join
    end else begin
      rst_reg_n = 1'b0;
      reg_req <= 1'b0;
      abandoned.push_back(current);
      current.active = 1'b0;
      #($urandom_range(80, 41));
      step(1);
      rst_reg_n <= 1'b1;
      if (reg_ack) begin
        $display("FAIL: acknowledge during rst_reg_n");
        errors++;
      end
    end
  endtask

  // Check that no access happens while the port is left alone
  task automatic quiet(input int cycles);
    int count_before;

    count_before = performed_total;
    step(cycles);
    if (performed_total != count_before) begin
      $display("FAIL: %0d accesses performed while the port was idle", performed_total - count_before);
      errors++;
    end
  endtask

  // Random core access
  task automatic random_core_access(output logic we, output logic [15:0] addr, output logic [31:0] wdata);
    logic [15:0] choices [12];

    choices = '{CFG_WINDOW, CFG_SAMPLE, CFG_CAPTURE, CFG_REPORT, 16'h0110, 16'h0114, 16'h0124, 16'h0138,
                16'h0200, 16'h0254, 16'h027C, 16'h0300};
    we = $urandom_range(1);
    addr = choices[$urandom_range(11)];
    wdata = $urandom();
    if (addr == CFG_WINDOW && $urandom_range(1) == 1) begin
      wdata = $urandom_range(8191);
    end
  endtask

  initial begin
    int          cycles;
    logic [31:0] rdata;
    logic        we;
    logic [15:0] addr;
    logic [31:0] wdata;

    current.active = 1'b0;

    // Functional mode from reset
    step(10);
    rst_reg_n = 1'b1;
    rst_n = 1'b1;
    step(4);
    expect_read(ID, '1, 32'h4848_0001);
    expect_read(STATUS, 32'h7, 32'h0);
    expect_read(PLL_CONTROL, '1, 32'h1);
    expect_read(PLL_DIV_INT, '1, 32'd9);
    expect_read(16'h0010, '1, 32'd327);
    expect_read(PLL_DIV_DEN, '1, 32'd625);
    expect_read(16'h0018, '1, 32'h0);
    core_up();
    expect_read(STATUS, 32'h7, 32'h3);
    $display("regport: PLL locked and core ready at %t", $realtime);

    // Core registers and statistics
    expect_read(CFG_WINDOW, '1, 32'd4096);
    write(CFG_WINDOW, 32'd100);
    expect_read(CFG_WINDOW, '1, 32'd4096);
    write(CFG_WINDOW, 32'd70000);
    expect_read(CFG_WINDOW, '1, 32'd70000);
    write(16'h0110, 32'd5);
    expect_read(16'h0110, '1, window_number);
    for (int slice = 0; slice < 4; slice++) begin
      for (int counter = 0; counter < 8; counter++) begin
        expect_read(16'h0200 + 16'(32 * slice + 4 * counter), '1, {8'h5A, 8'(slice), 13'd0, 3'(counter)});
      end
    end
    for (int index = 0; index < 200; index++) begin
      random_core_access(we, addr, wdata);
      access(we, addr, wdata, rdata);
    end
    $display("regport: core registers and statistics done");

    // Counters stepping around the core edge that samples the read
    begin
      logic [15:0] counters [4];
      logic [31:0] carries [3];
      int          offset;
      int          at_sample;
      int          before_sample;

      counters = '{16'h0110, 16'h0114, 16'h0124, 16'h013C};
      carries = '{32'h0000_FFFF, 32'hFFFF_FFFF, 32'h7FFF_FFFF};
      foreach (counters[counter]) begin
        foreach (carries[carry]) begin
          at_sample = 0;
          before_sample = 0;
          for (int step_at = SAMPLE_EDGE - 2; step_at <= SAMPLE_EDGE + 1; step_at++) begin
            counter_read(counters[counter], carries[carry], step_at, offset);
            at_sample += int'(offset == 0);
            before_sample += int'(offset == -1);
          end
          if (at_sample == 0 || before_sample == 0) begin
            $display("FAIL: counter %h from %h never stepped at the sample edge or one edge before it",
                     counters[counter], carries[carry]);
            errors++;
          end
        end
      end
      $display("regport: counter reads done, 4 counters stepped at the sample edge and one edge before, from 3 values");
    end

    // Divider writes count only after 8 cycles of PLL reset
    write(PLL_CONTROL, 32'd1);
    write(PLL_DIV_INT, 32'd3);
    expect_read(PLL_DIV_INT, '1, 32'd9);
    step(8);
    write(PLL_DIV_INT, 32'd0);
    write(16'h0010, 32'd0);
    expect_read(PLL_DIV_INT, '1, 32'd0);
    write(PLL_CONTROL, 32'd0);
    step(4096);
    expect_read(STATUS, 32'h7, 32'h4);
    write(PLL_CONTROL, 32'd1);
    expect_read(STATUS, 32'h7, 32'h0);
    step(8);
    write(PLL_DIV_INT, 32'd9);
    write(16'h0010, 32'd327);
    core_up();
    $display("regport: divider guard and lock timeout done");

    // rst_reg_n alone, idle and in mid-access, then an access at once
    for (int round = 0; round < ROUNDS; round++) begin
      step(1);
      rst_reg_n <= 1'b0;
      step(8 + $urandom_range(4));
      random_core_access(we, addr, wdata);
      rst_reg_n <= 1'b1;
      begin_access(we, addr, wdata);
      finish("core access in the first cycle after rst_reg_n", rdata, 20000, cycles);
      quiet(20);

      // A clk_reg register in the first cycle after rst_reg_n
      step(1);
      rst_reg_n <= 1'b0;
      step(8);
      rst_reg_n <= 1'b1;
      begin_access(1'b0, ID, '0);
      finish("ID in the first cycle after rst_reg_n", rdata, 20000, cycles);
      if (rdata != 32'h4848_0001 || cycles > 3) begin
        $display("FAIL: ID after rst_reg_n read %h in %0d cycles", rdata, cycles);
        errors++;
      end

      random_core_access(we, addr, wdata);
      access_with_reset(1'b0, we, addr, wdata);
      random_core_access(we, addr, wdata);
      access(we, addr, wdata, rdata);
      quiet(20);
      expect_read(STATUS, 32'h1, 32'h1);
    end
    $display("regport: rst_reg_n alone done");

    // rst_n alone while idle: ID and STATUS keep answering, PLL control and core accesses wait
    for (int round = 0; round < ROUNDS / 2; round++) begin
      step(1);
      rst_n <= 1'b0;
      step(2);
      expect_read(ID, '1, 32'h4848_0001);
      expect_read(STATUS, 32'h1, 32'h0);
      if (round[0]) begin
        // Read PLL_CONTROL across the end of rst_n
        begin_access(1'b0, PLL_CONTROL, '0);
        step(8);
        if (reg_ack) begin
          $display("FAIL: PLL_CONTROL answered during rst_n");
          errors++;
        end
        rst_n <= 1'b1;
        finish("PLL_CONTROL read across the end of rst_n", rdata, 20000, cycles);
        if (rdata != 32'h1 || cycles > 4) begin
          $display("FAIL: PLL_CONTROL read across the end of rst_n gave %h after %0d cycles", rdata, cycles);
          errors++;
        end
      end else begin
        // Clear PLL_CONTROL in the first cycle after rst_n
        step(8);
        rst_n <= 1'b1;
        begin_access(1'b1, PLL_CONTROL, '0);
        finish("PLL_CONTROL write in the first cycle after rst_n", rdata, 20000, cycles);
        if (cycles > 4) begin
          $display("FAIL: PLL_CONTROL write in the first cycle after rst_n took %0d cycles", cycles);
          errors++;
        end
        expect_read(PLL_CONTROL, '1, 32'h0);
      end
      core_up();
      expect_read(CFG_SAMPLE, '1, 32'hFFFF);
      random_core_access(we, addr, wdata);
      access(we, addr, wdata, rdata);
      quiet(20);
    end
    $display("regport: rst_n alone while idle done");

    // PLL bypass: rst_n alone in mid-access, both resets together
    step(1);
    rst_n <= 1'b0;
    rst_reg_n <= 1'b0;
    step(8);
    pll_bypass = 1'b1;
    step(8);
    rst_reg_n <= 1'b1;
    rst_n <= 1'b1;
    core_up();
    for (int round = 0; round < ROUNDS; round++) begin
      random_core_access(we, addr, wdata);
      access_with_reset(1'b1, we, addr, wdata);
      quiet(20);
      if (we) begin
        expect_read(addr, '1, core_value(addr));
      end
      random_core_access(we, addr, wdata);
      access(we, addr, wdata, rdata);

      // A core access in the first cycle after rst_n
      step(1);
      rst_n <= 1'b0;
      step(8);
      random_core_access(we, addr, wdata);
      rst_n <= 1'b1;
      begin_access(we, addr, wdata);
      finish("core access in the first cycle after rst_n", rdata, 20000, cycles);
      quiet(20);

      // Both resets at once, with an access under way
      random_core_access(we, addr, wdata);
      step(1);
      begin_access(we, addr, wdata);
      step($urandom_range(10));
      rst_n <= 1'b0;
      rst_reg_n <= 1'b0;
      reg_req <= 1'b0;
      abandoned.push_back(current);
      current.active = 1'b0;
      step(8 + $urandom_range(4));
      rst_n <= 1'b1;
      rst_reg_n <= 1'b1;
      random_core_access(we, addr, wdata);
      access(we, addr, wdata, rdata);
      quiet(20);
    end
    $display("regport: rst_n in mid-access and both resets in PLL bypass done");

    $display("regport: %0d core accesses performed, %0d core resets, %0d relaunched, %0d served after rst_reg_n",
             performed_total, core_resets_seen, relaunches, served_after_abandon);
    if (relaunches == 0) begin
      $display("FAIL: no access was launched again after a core reset");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
