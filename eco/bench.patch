diff -ruN a/tb/zone_trigger_tb.sv b/tb/zone_trigger_tb.sv
--- a/tb/zone_trigger_tb.sv	2026-12-21 00:33:50.946469420 +0000
+++ b/tb/zone_trigger_tb.sv	2026-12-21 00:35:37.238905546 +0000
@@ -6,7 +6,7 @@
   localparam int MAX_OPS = 32768;
   localparam int MAX_STREAM = 65536;
   localparam int MAX_CTL = 1024;
-  localparam int MAX_EVENTS = 8192;
+  localparam int MAX_EVENTS = 16384;
   localparam int MAX_RECORDS = 8192;
   localparam int MAX_SEGMENTS = 64;
   localparam int REPORT_LIMIT = 40;
@@ -22,6 +22,8 @@
   localparam int COMMIT_OFFSETS = 24;
   localparam int COMMIT_SETTLE = 40;
   localparam int COMMIT_EVENT_WAIT = 30;
+  localparam int DISP_DELAY_STEPS = 16;
+  localparam int DISP_DELAY_LIMIT = 4;
 
   localparam int OP_WRITE = 1;
   localparam int OP_READ = 2;
@@ -207,8 +209,8 @@
     int seed;
     if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.272;
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
-    if ($value$plusargs("seed=%d", seed)) folder = $sformatf("tests/cases/%s_%0d", test_name, seed);
-    else folder = {"tests/cases/", test_name};
+    if ($value$plusargs("seed=%d", seed)) folder = $sformatf("build/zone_trigger_eco1/src/tests/cases/%s_%0d", test_name, seed);
+    else folder = {"build/zone_trigger_eco1/src/tests/cases/", test_name};
     for (int i = 0; i < 8; i++) meta[i] = '0;
     $readmemh({folder, "/meta.hex"}, meta);
     $readmemh({folder, "/ops.hex"}, ops);
@@ -893,6 +895,8 @@
   int ctl_pending = 0;
   logic [127:0] ctl_due [8];
   event ctl_kick;
+  int disp_delay = 0;
+  event disp_kick;
 
   always @(negedge clk_smp) begin
     if (loaded) begin
@@ -937,7 +941,12 @@
           CTL_SMP_RELEASE: rst_smp_n = 1'b1;
           CTL_CFG_RESET: rst_cfg_n = 1'b0;
           CTL_CFG_RELEASE: rst_cfg_n = 1'b1;
-          CTL_DISP_RESET: rst_disp_n = 1'b0;
+          CTL_DISP_RESET: begin
+            disp_delay = int'(ctl_due[i][95:64]);
+            if (disp_delay >= DISP_DELAY_LIMIT) fail($sformatf("clk_disp reset delayed by %0d steps", disp_delay));
+            else if (disp_delay == 0) rst_disp_n = 1'b0;
+            else -> disp_kick;
+          end
           CTL_DISP_RELEASE: begin
             rst_disp_n = 1'b1;
             poke_pending = 1'b1;
@@ -958,6 +967,18 @@
     end
   end
   /* verilator lint_on ZERODLY */
+
+  // Assert a delayed clk_disp reset within the same clk_smp cycle, so that it still comes before the
+  // next rising edge
+  /* verilator lint_off ZERODLY */
+  initial begin
+    forever begin
+      @(disp_kick);
+      #(real'(disp_delay) * period_ns / real'(DISP_DELAY_STEPS));
+      rst_disp_n = 1'b0;
+    end
+  end
+  /* verilator lint_on ZERODLY */
 
   // Read and compare records on clk_disp
   bit record_valid_now;
