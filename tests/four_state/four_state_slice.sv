// Port slice four-state run

`timescale 1ns / 1ps

module four_state_slice (
  input bit enable
);

  localparam realtime PERIOD = 0.672;
  localparam int RESETS = 2;
  localparam int RESET_CYCLES = 4;
  localparam int CHECK_DELAY = 2;
  localparam int READY_HOLD = 16;
  localparam int IDLE_CYCLES = 300;
  localparam int BURST_PAIRS = 256;
  localparam int TAIL_PAIRS = 16;
  localparam int DRAIN_LIMIT = 400;
  localparam logic [15:0] RESET_SAMPLE = 16'hFFFF;
  localparam logic [15:0] RESET_CAPTURE = 16'h0300;
  localparam logic [15:0] RESET_REPORT = 16'h0800;

  // Every input starts unknown, like the design
  logic        clk = 1'b0;
  logic        rst_n;
  logic        pair_valid;
  logic [31:0] pair_src;
  logic [31:0] pair_dst;
  logic        win_tick;
  logic [15:0] cfg_sample;
  logic [15:0] cfg_capture;
  logic [15:0] cfg_report;
  logic        rep_valid;
  logic        rep_ready;
  logic [31:0] rep_key;
  logic [15:0] rep_est;
  logic        rep_last;
  logic [2:0]  stat_sel;
  logic [31:0] stat_value;
  logic        scan_en;
  logic        test_mode;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;

  hhd_slice dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pair_valid  (pair_valid),
    .pair_src    (pair_src),
    .pair_dst    (pair_dst),
    .win_tick    (win_tick),
    .cfg_sample  (cfg_sample),
    .cfg_capture (cfg_capture),
    .cfg_report  (cfg_report),
    .rep_valid   (rep_valid),
    .rep_ready   (rep_ready),
    .rep_key     (rep_key),
    .rep_est     (rep_est),
    .rep_last    (rep_last),
    .stat_sel    (stat_sel),
    .stat_value  (stat_value),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Reporting
  function automatic void note(string text);
    $display("%10.1f ns  slice: %s", $realtime, text);
  endfunction

  function automatic void fail(string text);
    $error("%s", text);
    $display("FOUR-STATE FAIL");
    $finish;
  endfunction

  int unsigned random_state = 32'h6A09_E667;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Clock
  initial begin
    wait (enable);
    forever #(PERIOD / 2) clk = ~clk;
  end

  // Unknown check of every control output
  bit checking = 0;
  longint cycles_checked = 0;

  function automatic void check(string name, logic [63:0] value);
    if ($isunknown(value))
      fail($sformatf("%s is unknown (%0h) at %0.1f ns, cycle %0d of the checks", name, value,
                     $realtime, cycles_checked));
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      check("rep_valid", rep_valid);
      check("rep_last", rep_last);
      check("stat_value", stat_value);
      check("scan_out", scan_out);
      if (rep_valid) begin
        check("rep_key with rep_valid", rep_key);
        check("rep_est with rep_valid", rep_est);
      end
      cycles_checked++;
    end
  end

  // SRAM clock pins and enables, from the tap in the slice
  localparam int SRAMS = 11;

  wire [SRAMS-1:0] sram_ren = dut.u_srams.ren;
  wire [SRAMS-1:0] sram_wen = dut.u_srams.wen;
  wire [SRAMS-1:0] sram_rclk = dut.u_srams.rclk;
  wire [SRAMS-1:0] sram_wclk = dut.u_srams.wclk;
  longint          sram_samples = 0;

  // Unknown check of one pin of every SRAM
  function automatic void check_srams(string pin, logic [SRAMS-1:0] values);
    if ($isunknown(values)) begin
      for (int sram = 0; sram < SRAMS; sram++)
        check({"dut.", dut.u_srams.name[sram], ".", pin}, values[sram]);
    end
    sram_samples += SRAMS;
  endfunction

  // Sample the enables at each edge of clk and the clock pins a quarter period
  // later, so that each gated clock is judged in both of its phases.
  always @(clk) begin
    if (checking) begin
      check_srams("ren_in", sram_ren);
      check_srams("wen_in", sram_wen);
    end
    #(PERIOD / 4);
    if (checking) begin
      check_srams("rclk", sram_rclk);
      check_srams("wclk", sram_wclk);
    end
  end

  // Count moved beats
  int beats = 0;
  int lasts = 0;

  always @(posedge clk) begin
    if (checking && rep_valid === 1'b1 && rep_ready === 1'b1) begin
      if (rep_last)
        lasts++;
      else
        beats++;
    end
  end

  // Step the counter select and the report stalls
  bit stalls = 0;

  always @(negedge clk) begin
    if (rst_n !== 1'bx) begin
      stat_sel <= stat_sel === 3'bxxx ? 3'd0 : stat_sel + 3'd1;
      rep_ready <= stalls ? random32() % 4 != 0 : 1'b0;
    end
  end

  // Offer one pair, most of them from one heavy source
  logic [31:0] heavy_source;

  task automatic offer_pair();
    pair_valid = 1'b1;
    pair_src = random32() % 4 != 0 ? heavy_source : random32();
    pair_dst = random32();
  endtask

  task automatic idle();
    pair_valid = 1'b0;
    pair_src = '0;
    pair_dst = '0;
    win_tick = 1'b0;
  endtask

  // Reset at the minimum length, with pairs stopped
  // rep_ready stays low for the first cycles after the release, so that an
  // output register left without reset keeps its unknown value and is not
  // loaded by the first ready cycle.
  task automatic reset_slice(int number);
    stalls = 0;
    idle();
    rst_n = 1'b0;
    cfg_sample = RESET_SAMPLE;
    cfg_capture = RESET_CAPTURE;
    cfg_report = RESET_REPORT;
    note($sformatf("reset %0d asserted for %0d cycles", number, RESET_CYCLES));
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (CHECK_DELAY) @(negedge clk);
    if (!checking)
      note($sformatf("checks start %0d cycles after the release", CHECK_DELAY));
    checking = 1;
    repeat (READY_HOLD - CHECK_DELAY) @(negedge clk);
    stalls = 1;
  endtask

  // Send a burst, tick, and wait for the window's last beat
  task automatic burst_and_report(int number);
    int lasts_before;
    int beats_before;
    int waited;
    heavy_source = random32();
    lasts_before = lasts;
    beats_before = beats;
    note($sformatf("burst of %0d pairs, heavy source 0x%08h", BURST_PAIRS, heavy_source));
    repeat (BURST_PAIRS) begin
      offer_pair();
      @(negedge clk);
    end
    win_tick = 1'b1;
    offer_pair();
    @(negedge clk);
    win_tick = 1'b0;
    repeat (TAIL_PAIRS - 1) begin
      offer_pair();
      @(negedge clk);
    end
    idle();
    waited = 0;
    while (lasts == lasts_before && waited < DRAIN_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (lasts == lasts_before)
      fail($sformatf("no rep_last moved within %0d cycles of the tick after reset %0d", DRAIN_LIMIT,
                     number));
    if (beats == beats_before)
      fail($sformatf("no report beat moved after reset %0d, so the burst checked no report", number));
    note($sformatf("window after reset %0d ended, report beats %0d and rep_last", number,
                   beats - beats_before));
  endtask

  // Sequence
  initial begin
    wait (enable);
    if ($bits(dut.u_srams.ren) != SRAMS)
      fail($sformatf("the slice has %0d SRAMs, the bench watches %0d", $bits(dut.u_srams.ren), SRAMS));
    note("inputs unknown for 4 cycles");
    repeat (4) @(negedge clk);
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    for (int number = 1; number <= RESETS; number++) begin
      // Take the later resets in the middle of a burst
      if (number > 1) begin
        heavy_source = random32();
        repeat (40) begin
          offer_pair();
          @(negedge clk);
        end
      end
      reset_slice(number);

      note($sformatf("%0d cycles without pairs", IDLE_CYCLES));
      repeat (IDLE_CYCLES) @(negedge clk);
      burst_and_report(number);
      repeat (20) @(negedge clk);
    end

    note($sformatf("%0d cycles checked, %0d report beats and %0d last beats moved", cycles_checked,
                   beats, lasts));
    if (sram_samples == 0)
      fail("no SRAM pin was sampled");
    note($sformatf("%0d SRAM pins watched, %0d samples checked", 4 * SRAMS, sram_samples));
    $display("FOUR-STATE PASS");
    $finish;
  end

endmodule
