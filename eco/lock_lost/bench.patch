diff -ru a/models/hhd_pll.sv b/models/hhd_pll.sv
--- a/models/hhd_pll.sv	2026-12-26 10:58:47.926550086 +0000
+++ b/models/hhd_pll.sv	2026-12-26 10:58:47.928232841 +0000
@@ -23,6 +23,7 @@
   realtime start;
   realtime half_period;
   int      edges;
+  realtime watched_edge;
 
   initial lock = 1'b0;
 
@@ -44,7 +45,8 @@
     end
   end
 
-  // Sample the dividers in reset, then count reference cycles to lock
+  // Sample the dividers in reset, then count reference cycles to lock, and to
+  // lock again once the reference has come back after a stop
   always @(posedge ref_clk) begin
     if (pll_reset !== 1'b0) begin
       ref_count = 0;
@@ -58,6 +60,22 @@
     end else if (!running && ratio > 0.0 && ref_period > 0.0) begin
       running = 1'b1;
       lock = 1'b1;
+    end else if (running && !lock) begin
+      lock = 1'b1;
+    end
+  end
+
+  // Lose lock when the reference stops, as a real PLL does. With no reference
+  // edge for 2 reference periods lock falls, while the output keeps running at
+  // its last frequency. Lock returns LOCK_CYCLES reference cycles after the
+  // edges resume, counted as after the reset.
+  always begin
+    wait (lock === 1'b1);
+    watched_edge = last_ref_edge;
+    #(watched_edge + 2.0 * ref_period - $realtime);
+    if (lock === 1'b1 && last_ref_edge == watched_edge) begin
+      lock = 1'b0;
+      ref_count = 0;
     end
   end
 
diff -ru a/tb/hhd_cluster_model_pkg.sv b/tb/hhd_cluster_model_pkg.sv
--- a/tb/hhd_cluster_model_pkg.sv	2026-12-26 10:58:47.929910577 +0000
+++ b/tb/hhd_cluster_model_pkg.sv	2026-12-26 10:58:47.931517019 +0000
@@ -44,6 +44,7 @@
   localparam int STATUS_CORE_READY = 0;
   localparam int STATUS_LOCK = 1;
   localparam int STATUS_TIMEOUT = 2;
+  localparam int STATUS_LOST = 3;
 
   function automatic logic [15:0] parity_errors_address(int stream);
     return REG_PARITY_ERRORS + 16'(4 * stream);
diff -ru a/tb/hhd_cluster_tb.sv b/tb/hhd_cluster_tb.sv
--- a/tb/hhd_cluster_tb.sv	2026-12-26 10:58:47.933139752 +0000
+++ b/tb/hhd_cluster_tb.sv	2026-12-26 10:58:47.934854157 +0000
@@ -235,6 +235,17 @@
   // Boundary seen by a poll of WINDOW_NUMBER
   event boundary_seen;
 
+  // Rising edges of clk_ref as the PLL model measures them. Once clk_ref
+  // stops, the model drops lock 2 reference periods after the last one.
+  realtime ref_rise_time = -1;
+  realtime ref_rise_period = 0;
+
+  always @(posedge clk_ref) begin
+    if (ref_rise_time >= 0)
+      ref_rise_period = $realtime - ref_rise_time;
+    ref_rise_time = $realtime;
+  end
+
   // ---------------------------------------------------------------------------
   // Register port
 
@@ -2784,6 +2795,466 @@
                              model.expected_stat[i][STAT_LOST], model.expected_stat[i][STAT_REPORTS]));
     endtask
 
+    // ---------------------------------------------------------------------------
+    // Lock lost (release 1.1)
+
+    // Edge 0 of a loss is the first rising edge of clk_reg after the PLL model
+    // drops lock, where the synchronizer takes its first sample of the fall.
+    // Two stages on, STATUS[1] falls in edge 1, so a read acknowledged in edge
+    // 2 is the first to show it at 0, and lock lost is set in that edge. Every
+    // STATUS read across a loss is kept with the edge of its acknowledge, and
+    // the reads of all losses together must show that order. A loss whose lock
+    // fall meets a clk_reg edge in the same time step is left out of the count.
+    localparam int LOST_EDGE = 2;
+
+    realtime loss_edge0;
+    realtime loss_last_rise;
+    bit loss_tie;
+    int loss_count = 0;
+    int loss_read_loss [$];
+    int loss_read_edge [$];
+    logic [31:0] loss_read_status [$];
+    int write_request_edges [$];
+    int write_ack_edges [$];
+
+    // The clk_reg edge of the last acknowledge, counted from edge 0 of the loss
+    function automatic int loss_ack_edge();
+      return int'((last_ack_time - reg_period / 2 - loss_edge0) / reg_period);
+    endfunction
+
+    // Plan to stop clk_ref at a falling edge of it, the given number from a
+    // rising edge. The bench's clock makes one more rising edge before it
+    // stops, and the PLL model drops lock 2 reference periods after that.
+    task automatic plan_lock_loss(int falling_edges);
+      realtime period;
+      realtime fall;
+      realtime gap;
+      @(posedge clk_ref);
+      period = ref_rise_period;
+      loss_last_rise = $realtime + falling_edges * period;
+      fall = loss_last_rise + 2 * period;
+      loss_edge0 = register_rise_time +
+                   reg_period * ($floor((fall - register_rise_time) / reg_period) + 1);
+      gap = loss_edge0 - fall;
+      loss_tie = gap < 0.0015 || gap > reg_period - 0.0015;
+      loss_count++;
+      if (loss_tie)
+        note($sformatf("loss %0d: lock falls in the time step of a clk_reg edge, its reads not counted",
+                       loss_count));
+    endtask
+
+    task automatic stop_reference(int falling_edges);
+      repeat (falling_edges) @(negedge clk_ref);
+      ref_clock_on = 0;
+      #(ref_period);
+      if (ref_rise_time < loss_last_rise - 0.0015 || ref_rise_time > loss_last_rise + 0.0015)
+        mismatch($sformatf("test setup: the last rising edge of clk_ref came at %.3f ns, not %.3f ns",
+                           ref_rise_time, loss_last_rise));
+    endtask
+
+    // Wait for the falling edge of clk_reg before the given edge of the loss
+    task automatic wait_loss_edge(input int edge_number, output bit aligned);
+      realtime start;
+      start = loss_edge0 + (edge_number - 0.5) * reg_period;
+      aligned = 0;
+      while ($realtime < start - reg_period / 4) begin
+        @(negedge register_clock);
+        aligned = 1;
+      end
+      if (!aligned || $realtime > start + reg_period / 4)
+        mismatch($sformatf("test setup: edge %0d of a loss of lock had passed already",
+                           edge_number));
+    endtask
+
+    // Back-to-back STATUS reads from the falling edge of clk_reg before edge
+    // first_edge of a loss until one is acknowledged at edge last_edge or
+    // later. Before edge 0 STATUS must read `locked`. Whatever the edges, a
+    // read that shows lock at 0 is followed by reads with lock lost at 1, lock
+    // lost once read as 1 stays 1, and it is never 1 together with lock while
+    // clk_ref is stopped.
+    task automatic status_reads(int first_edge, int last_edge, logic [31:0] locked,
+                                string where);
+      logic [31:0] status;
+      access_result_t result;
+      bit aligned;
+      bit lock_seen_low;
+      bit lost_seen;
+      int edge_number;
+      wait_loss_edge(first_edge, aligned);
+      register_access(0, REG_STATUS, 0, status, result, 400, aligned);
+      lock_seen_low = 0;
+      lost_seen = 0;
+      forever begin
+        edge_number = loss_ack_edge();
+        if (result != ACCESS_DONE)
+          break;
+        if (!loss_tie) begin
+          loss_read_loss.push_back(loss_count);
+          loss_read_edge.push_back(edge_number);
+          loss_read_status.push_back(status);
+        end
+        if (edge_number < 0 && status !== locked)
+          mismatch($sformatf("%s: STATUS reads 0x%08h at edge %0d, before lock fell, expected 0x%08h",
+                             where, status, edge_number, locked));
+        if ((lock_seen_low || lost_seen) && status[STATUS_LOST] !== 1'b1)
+          mismatch($sformatf("%s: STATUS reads 0x%08h at edge %0d, after a read with %s",
+                             where, status, edge_number, "lock at 0 or lock lost at 1"));
+        if (status[STATUS_LOST] === 1'b1 && status[STATUS_LOCK] !== 1'b0)
+          mismatch($sformatf("%s: lock lost and lock both 1 at edge %0d, STATUS 0x%08h", where,
+                             edge_number, status));
+        if (status[STATUS_TIMEOUT] !== locked[STATUS_TIMEOUT])
+          mismatch($sformatf("%s: lock timeout changed at edge %0d, STATUS 0x%08h", where,
+                             edge_number, status));
+        if (pll_bypass && status[STATUS_CORE_READY] !== 1'b1)
+          mismatch($sformatf("%s: core_ready fell in bypass at edge %0d, STATUS 0x%08h", where,
+                             edge_number, status));
+        lock_seen_low |= status[STATUS_LOCK] === 1'b0;
+        lost_seen |= status[STATUS_LOST] === 1'b1;
+        if (edge_number >= last_edge)
+          break;
+        read_register(REG_STATUS, status);
+        result = ACCESS_DONE;
+      end
+      if (!lost_seen)
+        mismatch($sformatf("%s: lock lost never read as 1 up to edge %0d of the loss", where,
+                           edge_number));
+    endtask
+
+    // Lose lock with clk_ref stopped while STATUS is read back to back
+    task automatic lose_lock(int first_edge, int last_edge, logic [31:0] locked, string where);
+      plan_lock_loss(8);
+      fork
+        stop_reference(8);
+        status_reads(first_edge, last_edge, locked, where);
+      join
+    endtask
+
+    // In functional mode the core domain is in reset while lock is out, so a
+    // loss or a PLL reset clears it as rst_n does, and PLL_CONTROL is kept
+    task automatic core_reset_without_lock();
+      compare_packets();
+      if (sink_mode == 0 && model.packets.size() > 0)
+        mismatch($sformatf("packet of window %0d had not arrived before lock fell",
+                           model.packets[0].window));
+      model.core_reset();
+      received.delete();
+      beats_taken = 0;
+    endtask
+
+    // Poll STATUS until lock is back and the core ready, with lock lost as
+    // expected all the while, then check STATUS
+    task automatic wait_lock(logic [31:0] expected, string where);
+      logic [31:0] status;
+      bit early;
+      early = 0;
+      for (int poll = 0; poll < 2000; poll++) begin
+        read_register(REG_STATUS, status);
+        if (status[STATUS_CORE_READY] === 1'b1 && status[STATUS_LOCK] !== 1'b1 && !pll_bypass &&
+            !early) begin
+          mismatch($sformatf("%s: core_ready set before lock, STATUS 0x%08h", where, status));
+          early = 1;
+        end
+        if (status[STATUS_LOST] !== expected[STATUS_LOST])
+          mismatch($sformatf("%s: STATUS reads 0x%08h while the PLL locks", where, status));
+        if (status[STATUS_LOCK] === 1'b1 && status[STATUS_CORE_READY] === 1'b1)
+          break;
+      end
+      if (status[STATUS_LOCK] !== 1'b1 || status[STATUS_CORE_READY] !== 1'b1) begin
+        mismatch($sformatf("%s: lock or core_ready not seen, STATUS 0x%08h", where, status));
+        finish_bench();
+      end
+      // The parser side leaves the core reset only on parser clock edges
+      parser_cycles(16);
+      pause_parser_clock();
+      boundary_cycle = core_cycle;
+      check_register(REG_STATUS, expected, where);
+    endtask
+
+    // Write 1 to PLL_CONTROL[0], which clears lock lost, then 0, and wait for
+    // lock with clk_ref running
+    task automatic relock(string where);
+      logic [31:0] status;
+      write_register(REG_PLL_CONTROL, 1);
+      if (!pll_bypass)
+        core_reset_without_lock();
+      read_register(REG_STATUS, status);
+      if (status[STATUS_LOST] !== 1'b0 || status[STATUS_TIMEOUT] !== 1'b0)
+        mismatch($sformatf("%s: STATUS reads 0x%08h after the PLL reset was written", where,
+                           status));
+      ref_clock_on = 1;
+      write_register(REG_PLL_CONTROL, 0);
+      wait_lock(32'h3, $sformatf("STATUS once the PLL locked again (%s)", where));
+    endtask
+
+    // Lock lost in functional mode with descriptors flowing. The loss resets
+    // the core domain, which the bench follows as a core reset in mid-traffic:
+    // what was sent before the loss is lost, fillers go on until the core is
+    // ready again, and sure traffic then fills a window checked in full. The
+    // settings and counters written or counted before the loss must be at
+    // their reset values after it.
+    task automatic lock_lost_in_traffic();
+      note("lock lost in functional mode in mid-traffic");
+      write_register(REG_CFG_WINDOW, 32'd6144);
+      write_register(REG_CFG_REPORT, 32'h0900);
+      set_traffic(1000, 550, 12, 60, 300, 20);
+      traffic(1);
+      parser_cycles(300);
+      lose_lock(-6, 24, 32'h3, "STATUS reads across a loss in mid-traffic");
+      fillers(1);
+      parity_permille = 0;
+      core_reset_without_lock();
+      repeat (8) @(negedge register_clock);
+      check_register(REG_STATUS, 32'h8, "STATUS while lock is lost");
+
+      // Lock returns on its own, and lock lost stays set
+      ref_clock_on = 1;
+      wait_lock(32'hB, "STATUS once lock has returned");
+      check_reset_values();
+      check_counters_idle("after the loss");
+      sure_tail(300);
+      close_quiet_window();
+      drain_packets();
+      check_register(REG_STATUS, 32'hB, "STATUS a window after the loss");
+
+      // Neither a write of 0 to PLL_CONTROL nor one to STATUS clears it
+      write_register(REG_PLL_CONTROL, 0);
+      write_register(REG_STATUS, 32'hFFFF_FFFF);
+      check_register(REG_STATUS, 32'hB, "STATUS after writes to PLL_CONTROL of 0 and to STATUS");
+
+      // A write of 1 to PLL_CONTROL[0] clears it
+      relock("lock lost cleared after traffic");
+    endtask
+
+    // A lock timeout alone never sets lock lost, since lock was never seen.
+    // Lock that arrives after the timeout and falls sets it beside the timeout.
+    task automatic lock_timeout_alone();
+      logic [31:0] status;
+      note("lock falls as the PLL reset rises");
+      write_register(REG_PLL_CONTROL, 1);
+      core_reset_without_lock();
+      for (int n = 0; n < 10; n++) begin
+        read_register(REG_STATUS, status);
+        if (status[STATUS_LOST] !== 1'b0)
+          mismatch($sformatf("lock lost set by the PLL reset, STATUS 0x%08h, read %0d", status, n));
+      end
+      check_register(REG_STATUS, 32'h0, "STATUS with the PLL reset set");
+
+      note("lock timeout with clk_ref stopped");
+      ref_clock_on = 0;
+      write_register(REG_PLL_CONTROL, 0);
+      repeat (4000) @(negedge register_clock);
+      check_register(REG_STATUS, 32'h0, "STATUS 4,000 cycles after the PLL reset was cleared");
+      repeat (100) @(negedge register_clock);
+      check_register(REG_STATUS, 32'h4, "STATUS 4,100 cycles after the PLL reset was cleared");
+
+      note("lock after the timeout, then lost");
+      ref_clock_on = 1;
+      wait_lock(32'h7, "STATUS with lock after a timeout");
+      lose_lock(-5, 14, 32'h7, "STATUS reads across a loss after a timeout");
+      core_reset_without_lock();
+      repeat (8) @(negedge register_clock);
+      check_register(REG_STATUS, 32'hC, "STATUS after lock that came after a timeout was lost");
+      relock("lock lost and timeout cleared");
+    endtask
+
+    // The losses before start their reads from edges -6, -5 and -4, which
+    // with reads 3 edges apart puts a read at each edge around the one that
+    // sets lock lost. Should the reads fall otherwise, more losses follow, each
+    // with its reads from a later first edge, until that is so.
+    task automatic status_read_sweep();
+      bit covered [3];
+      foreach (covered[c])
+        covered[c] = 0;
+      for (int first = -3; first < 4; first++) begin
+        foreach (loss_read_edge[n])
+          if (loss_read_edge[n] >= LOST_EDGE - 1 && loss_read_edge[n] <= LOST_EDGE + 1)
+            covered[loss_read_edge[n] - LOST_EDGE + 1] = 1;
+        if (covered[0] && covered[1] && covered[2])
+          break;
+        note($sformatf("STATUS reads across a loss from edge %0d", first));
+        relock($sformatf("reads from edge %0d", first));
+        plan_lock_loss(4);
+        fork
+          stop_reference(4);
+          status_reads(first, first + 12, 32'h3, $sformatf("reads from edge %0d", first));
+        join
+        if (!pll_bypass)
+          core_reset_without_lock();
+      end
+    endtask
+
+    // Check every read kept so far against the order of edges, and that the
+    // reads include the edges around the one that sets lock lost
+    task automatic check_lock_fall();
+      int fall;
+      bit covered [3];
+      string edges;
+      fall = 1000;
+      foreach (loss_read_edge[n])
+        if (loss_read_status[n][STATUS_LOCK] === 1'b0 && loss_read_edge[n] < fall)
+          fall = loss_read_edge[n];
+      if (fall != LOST_EDGE)
+        mismatch($sformatf("the first read with STATUS[1] at 0 was acknowledged at edge %0d of a loss, expected %0d",
+                           fall, LOST_EDGE));
+      foreach (covered[c])
+        covered[c] = 0;
+      foreach (loss_read_edge[n]) begin
+        int edge_number;
+        logic [31:0] status;
+        edge_number = loss_read_edge[n];
+        status = loss_read_status[n];
+        if (edge_number >= LOST_EDGE - 1 && edge_number <= LOST_EDGE + 1)
+          covered[edge_number - LOST_EDGE + 1] = 1;
+        if (status[STATUS_LOCK] !== (edge_number < LOST_EDGE) ||
+            status[STATUS_LOST] !== (edge_number > LOST_EDGE))
+          mismatch($sformatf("loss %0d: STATUS reads 0x%08h at edge %0d, %s %0d and lock lost from %0d",
+                             loss_read_loss[n], status, edge_number, "expected lock at 0 from edge",
+                             LOST_EDGE, LOST_EDGE + 1));
+      end
+      edges = "";
+      foreach (covered[c])
+        edges = {edges, covered[c] ? $sformatf(" %0d", LOST_EDGE - 1 + c) : ""};
+      note($sformatf("%0d STATUS reads across %0d losses, at edges%s around the edge that sets lock lost",
+                     loss_read_edge.size(), loss_count, edges));
+      foreach (covered[c])
+        if (!covered[c])
+          mismatch($sformatf("test setup: no STATUS read acknowledged at edge %0d of a loss",
+                             LOST_EDGE - 1 + c));
+    endtask
+
+    // A write of 1 to PLL_CONTROL[0] raised before the given edge of a loss.
+    // Whenever it is performed, before the fall, in the edge in which
+    // STATUS[1] falls or in the one that would set lock lost, or after, lock
+    // lost is 0 after it and stays 0.
+    task automatic control_write_step(int edge_number);
+      logic [31:0] unused;
+      logic [31:0] status;
+      access_result_t result;
+      bit aligned;
+      int ack;
+      plan_lock_loss(4);
+      fork
+        stop_reference(4);
+        begin
+          wait_loss_edge(edge_number, aligned);
+          register_access(1, REG_PLL_CONTROL, 1, unused, result, 400, aligned);
+          ack = loss_ack_edge();
+        end
+      join
+      if (!loss_tie) begin
+        write_request_edges.push_back(edge_number);
+        write_ack_edges.push_back(ack);
+      end
+      core_reset_without_lock();
+      read_register(REG_STATUS, status);
+      if (status[STATUS_LOST] !== 1'b0)
+        mismatch($sformatf("lock lost reads 1 after a write of 1 to PLL_CONTROL acknowledged at edge %0d",
+                           ack));
+      repeat (20) @(negedge register_clock);
+      check_register(REG_STATUS, 32'h0,
+                     $sformatf("STATUS 20 cycles after the PLL reset written at edge %0d", ack));
+      ref_clock_on = 1;
+      write_register(REG_PLL_CONTROL, 0);
+      wait_lock(32'h3, $sformatf("STATUS once the PLL locked again (write at edge %0d)", ack));
+    endtask
+
+    // The write is performed in an edge from the first that sees the request
+    // to the acknowledge, the same one of them in every step. The requests
+    // must cover both meeting edges for each, and one write must come after.
+    task automatic control_write_sweep();
+      int latency;
+      string edges;
+      note($sformatf("writes of 1 to PLL_CONTROL requested before edges %0d to %0d of a loss",
+                     LOST_EDGE - 3, LOST_EDGE + 1));
+      for (int edge_number = LOST_EDGE - 3; edge_number <= LOST_EDGE + 1; edge_number++)
+        control_write_step(edge_number);
+      latency = 0;
+      edges = "";
+      foreach (write_ack_edges[n]) begin
+        if (write_ack_edges[n] - write_request_edges[n] > latency)
+          latency = write_ack_edges[n] - write_request_edges[n];
+        edges = {edges, $sformatf(" %0d", write_ack_edges[n])};
+      end
+      note($sformatf("writes acknowledged at edges%s, up to %0d after the request", edges,
+                     latency));
+      for (int edge_number = LOST_EDGE - 1 - latency; edge_number <= LOST_EDGE + 1; edge_number++)
+        if (!(edge_number inside {write_request_edges}))
+          mismatch($sformatf("test setup: no write of PLL_CONTROL requested before edge %0d of a loss",
+                             edge_number));
+    endtask
+
+    // In bypass the loss sets lock lost as in functional mode, and the core,
+    // which runs on clk_ref, stops with it but is not reset: its settings and
+    // counters hold
+    task automatic lock_lost_in_bypass();
+      logic [31:0] status;
+      change_mode(1, 0);
+      start_core(0);
+      note("lock lost in bypass");
+      write_register(REG_PLL_CONTROL, 0);
+      wait_lock(32'h3, "STATUS with the PLL locked in bypass");
+      write_register(REG_CFG_REPORT, 32'h0A00);
+      parser_cycles(1);
+      @(posedge parser_clock);
+      for (int i = 0; i < STREAMS; i++)
+        repeat (1 + i)
+          scripted[i].push_back(bad_slot());
+      settle_streams();
+      pause_parser_clock();
+      lose_lock(-4, 14, 32'h3, "STATUS reads across a loss in bypass");
+      repeat (8) @(negedge register_clock);
+      check_register(REG_STATUS, 32'h9, "STATUS with clk_ref stopped in bypass");
+      ref_clock_on = 1;
+      check_register(REG_CFG_REPORT, 32'h0A00, "CFG_REPORT after a loss of lock in bypass");
+      parser_cycles(1);
+      @(posedge parser_clock);
+      for (int i = 0; i < STREAMS; i++)
+        scripted[i].push_back(bad_slot());
+      settle_streams();
+      pause_parser_clock();
+      check_counters_idle("after a loss of lock in bypass");
+      read_register(REG_STATUS, status);
+      if (status[STATUS_LOST] !== 1'b1 || status[STATUS_CORE_READY] !== 1'b1)
+        mismatch($sformatf("STATUS reads 0x%08h after clk_ref resumed in bypass", status));
+    endtask
+
+    // rst_reg_n leaves lock lost set, and rst_n clears it
+    task automatic resets_at_lock_lost();
+      logic [31:0] status;
+      note("rst_reg_n and rst_n with lock lost set");
+      @(negedge register_clock);
+      rst_reg_n = 1'b0;
+      repeat (8) @(negedge register_clock);
+      rst_reg_n = 1'b1;
+      read_register(REG_STATUS, status);
+      if (status[STATUS_LOST] !== 1'b1)
+        mismatch($sformatf("lock lost cleared by rst_reg_n, STATUS 0x%08h", status));
+      assert_core_reset();
+      read_register(REG_STATUS, status);
+      if (status[STATUS_LOST] !== 1'b0)
+        mismatch($sformatf("lock lost set during rst_n, STATUS 0x%08h", status));
+      repeat (8) @(negedge register_clock);
+      rst_n = 1'b1;
+      check_register(REG_PLL_CONTROL, 32'h1, "PLL_CONTROL after rst_n");
+      read_register(REG_STATUS, status);
+      if (status[STATUS_LOST] !== 1'b0 || status[STATUS_LOCK] !== 1'b0)
+        mismatch($sformatf("STATUS reads 0x%08h after rst_n", status));
+      start_core();
+    endtask
+
+    task automatic test_lock_lost();
+      power_on();
+      start_core();
+      check_register(REG_STATUS, 32'h3, "STATUS after the first lock");
+      lock_lost_in_traffic();
+      lock_timeout_alone();
+      control_write_sweep();
+      lock_lost_in_bypass();
+      resets_at_lock_lost();
+      status_read_sweep();
+      check_lock_fall();
+    endtask
+
     task automatic run(string name);
       case (name)
         "workload": test_workload();
@@ -2793,6 +3264,7 @@
         "resets": test_resets();
         "reset_sweep": test_reset_sweep();
         "tables": test_tables();
+        "lock_lost": test_lock_lost();
         default: mismatch($sformatf("unknown test %s", name));
       endcase
     endtask
diff -ru a/tb/run_cluster.sh b/tb/run_cluster.sh
--- a/tb/run_cluster.sh	2026-12-26 10:58:47.936453626 +0000
+++ b/tb/run_cluster.sh	2026-12-26 10:58:47.938046623 +0000
@@ -101,6 +101,7 @@
 +test=reset_sweep +seed=4
 +test=modes +seed=5
 +test=tables +seed=6
++test=lock_lost +seed=7
 RUNS
 
 total=$(echo "$(date +%s.%N) - $total_start" | bc)
