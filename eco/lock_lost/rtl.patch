diff -ru a/rtl/hhd_cluster.sv b/rtl/hhd_cluster.sv
--- a/rtl/hhd_cluster.sv
+++ b/rtl/hhd_cluster.sv
@@ -123,6 +123,7 @@
   logic        pll_write_div_den;
   logic        pll_lock_synced;
   logic        pll_lock_timeout;
+  logic        pll_lock_lost;
 
   hhd_pll_ctrl u_pll_ctrl (
     .clk           (clk_reg_root),
@@ -138,7 +139,8 @@
     .div_num       (pll_div_num),
     .div_den       (pll_div_den),
     .lock          (pll_lock_synced),
-    .lock_timeout  (pll_lock_timeout)
+    .lock_timeout  (pll_lock_timeout),
+    .lock_lost     (pll_lock_lost)
   );
 
   // Ingress, one per stream
@@ -402,6 +404,7 @@
     .pll_div_den       (pll_div_den),
     .pll_lock          (pll_lock_synced),
     .pll_lock_timeout  (pll_lock_timeout),
+    .pll_lock_lost     (pll_lock_lost),
     .clk_core          (clk_core),
     .core_rst_n        (core_rst_n[REGPORT_RESET]),
     .core_rst_async_n  (core_rst_async_n),
diff -ru a/rtl/hhd_pll_ctrl.sv b/rtl/hhd_pll_ctrl.sv
--- a/rtl/hhd_pll_ctrl.sv
+++ b/rtl/hhd_pll_ctrl.sv
@@ -14,7 +14,8 @@
   output logic [15:0] div_num,
   output logic [15:0] div_den,
   output logic        lock,
-  output logic        lock_timeout
+  output logic        lock_timeout,
+  output logic        lock_lost
 );
 
   localparam int RESET_AGE = 8;
@@ -94,4 +95,16 @@
     end
   end
 
+  // Record a loss of lock
+  // Lock can only fall after it has been seen, so the bit needs no copy of the
+  // previous lock. A write that asserts the PLL reset clears it in the same
+  // edge, so a fall that meets that write is never reported.
+  always_ff @(posedge clk) begin
+    if (!rst_n || pll_reset || (write_control && write_data[0])) begin
+      lock_lost <= 1'b0;
+    end else if (lock_seen && !lock) begin
+      lock_lost <= 1'b1;
+    end
+  end
+
 endmodule
diff -ru a/rtl/hhd_regport.sv b/rtl/hhd_regport.sv
--- a/rtl/hhd_regport.sv
+++ b/rtl/hhd_regport.sv
@@ -25,6 +25,7 @@
   input  logic [15:0]          pll_div_den,
   input  logic                 pll_lock,
   input  logic                 pll_lock_timeout,
+  input  logic                 pll_lock_lost,
   input  logic                 clk_core,
   input  logic                 core_rst_n,
   input  logic                 core_rst_async_n,
@@ -113,7 +114,7 @@
   always_comb begin
     case (reg_addr)
       16'h0000: local_value = ID_VALUE;
-      16'h0004: local_value = {29'd0, pll_lock_timeout, pll_lock, core_ready};
+      16'h0004: local_value = {28'd0, pll_lock_lost, pll_lock_timeout, pll_lock, core_ready};
       16'h0008: local_value = {31'd0, pll_reset};
       16'h000C: local_value = {24'd0, pll_div_int};
       16'h0010: local_value = {16'd0, pll_div_num};
