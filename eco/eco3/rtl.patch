diff -ruN a/rtl/setting_banks.v b/rtl/setting_banks.v
--- a/rtl/setting_banks.v	2026-12-21 15:38:00.312960145 +0000
+++ b/rtl/setting_banks.v	2026-12-21 15:38:00.320281747 +0000
@@ -3,6 +3,7 @@
     input  wire        clk,
     input  wire        rst_n,
     input  wire        scan_en,
+    input  wire        cfg_run,
 
     input  wire [15:0] holding_gain,
     input  wire [15:0] holding_offset,
@@ -57,14 +58,19 @@
     wire take = decide & control_commit & ~refused;
     wire abort_now = decide & control_abort & loaded & ~(control_commit & refused);
 
+    // Follow the clk_cfg domain's stop, so that bank 0 and the start registers reload from the
+    // committed set at the first edge at which clk_cfg runs again after a reset of either domain,
+    // and never at an edge at which the clk_cfg clear can land on the committed set
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             loaded <= 1'b0;
         end else begin
-            loaded <= 1'b1;
+            loaded <= cfg_run;
         end
     end
 
+    wire reload = ~loaded & cfg_run;
+
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             active <= 1'b0;
@@ -155,19 +161,22 @@
 
     clock_gate u_gate_bank0 (
         .clk         (clk),
-        .enable      (~loaded | (take & active)),
+        .enable      (reload | (take & active)),
         .test_enable (scan_en),
         .gclk        (bank0_clk)
     );
 
+    // Reload bank 1 at the same edge from the holding set. After a clk_cfg reset that set holds the
+    // reset values, as the committed set does, so the engine runs on them whichever bank is active;
+    // after a clk_smp reset alone bank 1 is inactive until a commit writes it again.
     clock_gate u_gate_bank1 (
         .clk         (clk),
-        .enable      (take & ~active),
+        .enable      (reload | (take & ~active)),
         .test_enable (scan_en),
         .gclk        (bank1_clk)
     );
 
-    // Reload bank 0 from the committed set after reset
+    // Reload bank 0 from the committed set at the edge at which clk_cfg runs again
     wire [118:0] load_set = loaded ? holding_set : committed_set;
 
     // Keep three times the step in each bank, a whole column when STEP_INT is set, so that no
@@ -201,7 +210,7 @@
 
     clock_gate u_gate_start (
         .clk         (clk),
-        .enable      (~loaded | take | flip),
+        .enable      (reload | take | flip),
         .test_enable (scan_en),
         .gclk        (start_clk)
     );
diff -ruN a/rtl/zone_trigger.v b/rtl/zone_trigger.v
--- a/rtl/zone_trigger.v	2026-12-21 15:38:00.314284778 +0000
+++ b/rtl/zone_trigger.v	2026-12-21 15:38:00.320742586 +0000
@@ -308,6 +308,7 @@
         .clk                 (clk_smp_tree),
         .rst_n               (rst_smp_sync_n),
         .scan_en             (scan_en),
+        .cfg_run             (cfg_run),
         .holding_gain        (holding_gain),
         .holding_offset      (holding_offset),
         .holding_step        (holding_step),
