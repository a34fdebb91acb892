diff -ruN a/tb/reset_assertions.sv b/tb/reset_assertions.sv
--- a/tb/reset_assertions.sv	2026-12-21 14:34:27.750024706 +0000
+++ b/tb/reset_assertions.sv	2026-12-21 14:39:54.880285701 +0000
@@ -68,6 +68,38 @@
     end
   end
 
+  // Since ECO 3, bank 0 and the start registers of the setting banks reload from the clk_cfg committed
+  // set only at the clk_smp edge at which the clk_cfg stop is high again, with loaded low. Take their
+  // reload enables at each clk_smp edge, before the edge acts: bank 0's clock gate, and the start
+  // registers' clock gate while loaded is low, where they take the committed set.
+  bit bank0_reload = 1'b0;
+  bit start_reload = 1'b0;
+
+  always @(posedge dut.clk_smp_tree) begin
+    bank0_reload = dut.u_setting_banks.u_gate_bank0.enable;
+    start_reload = dut.u_setting_banks.u_gate_start.enable && !dut.u_setting_banks.loaded;
+  end
+
+  // Mark the clk_smp edge after which the clk_cfg clear falls, a clk_cfg edge, and the two clk_smp
+  // edges after it, up to the next clk_cfg edge: the edges at which the clear can land on the
+  // committed set. Neither may reload there, or bank 0 can take a mixed value (design review E13, E14).
+  // The marks start once the power-up clear has acted and been released, since the committed set and
+  // the clear's own register hold no known value before; the bench judges power-up by behaviour.
+  bit cfg_clear_before = 1'b0;
+  bit cfg_clear_acted = 1'b0;
+  bit cfg_clear_armed = 1'b0;
+  bit [2:0] cfg_clear_edges = '0;
+
+  always @(negedge dut.clk_smp_tree) begin
+    if (cfg_clear_acted && dut.rst_cfg_sync_n === 1'b1) cfg_clear_armed = 1'b1;
+    if (dut.rst_cfg_sync_n === 1'b0) cfg_clear_acted = 1'b1;
+    cfg_clear_edges = {cfg_clear_edges[1:0], cfg_clear_armed && cfg_clear_before && !dut.rst_cfg_sync_n};
+    cfg_clear_before = dut.rst_cfg_sync_n;
+    bank0_idle_at_cfg_clear: assert (cfg_clear_edges == '0 || !bank0_reload && !start_reload)
+      else $error("bank 0 or the start registers reload at a clk_smp edge at which the clk_cfg clear can land (edges %b, bank 0 %b, start %b)",
+                  cfg_clear_edges, bank0_reload, start_reload);
+  end
+
   // Follow each record word from the SRAM read to the record port. A word read, or held in the
   // SRAM output, while u_rst_fifo_rd is asserted must never be delivered.
   bit fetched_in_reset = 1'b0;
diff -ruN a/tb/zone_trigger_tb.sv b/tb/zone_trigger_tb.sv
--- a/tb/zone_trigger_tb.sv	2026-12-21 14:34:27.750309237 +0000
+++ b/tb/zone_trigger_tb.sv	2026-12-21 14:47:11.184558040 +0000
@@ -27,11 +27,9 @@
   localparam int RESET_STEPS = 16;
   localparam int RESET_DELAY_LIMIT = 4;
   localparam int PULSE_LIMIT = 64;
-  // Hold the power-up resets over 5 clk_cfg edges, so that each domain's clear has acted
+  // Hold the power-up resets over 5 clk_cfg edges, so that each domain's clear has acted: the
+  // sequencers' registers have no reset, and the interface's power-up needs five edges of each clock
   localparam longint POWER_UP_RELEASE = 16;
-  // Hold the resets of reset_all until the clk_cfg clear has acted. The clk_smp domain reloads its
-  // banks from the committed set as it leaves reset, so it must see the reset set.
-  localparam int RESET_HOLD = 12;
 
   localparam int OP_WRITE = 1;
   localparam int OP_READ = 2;
@@ -223,8 +221,8 @@
     int seed;
     if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.272;
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
-    if ($value$plusargs("seed=%d", seed)) folder = $sformatf("build/zone_trigger_eco2/src/tests/cases/%s_%0d", test_name, seed);
-    else folder = {"build/zone_trigger_eco2/src/tests/cases/", test_name};
+    if ($value$plusargs("seed=%d", seed)) folder = $sformatf("build/zone_trigger_eco3/src/tests/cases/%s_%0d", test_name, seed);
+    else folder = {"build/zone_trigger_eco3/src/tests/cases/", test_name};
     for (int i = 0; i < 8; i++) meta[i] = '0;
     $readmemh({folder, "/meta.hex"}, meta);
     $readmemh({folder, "/ops.hex"}, ops);
@@ -547,7 +545,7 @@
     if (scan_check) begin
       while (cycle < 24) @(negedge clk_smp);
       check_scan_clock();
-      reset_all(RESET_HOLD);
+      reset_all(4);
       startup_cycles = cycle + STARTUP_CYCLES;
     end
     if (flag_check) begin
@@ -559,7 +557,7 @@
     if (commit_check) begin
       while (cycle < 24) @(negedge clk_smp);
       check_commit_edge();
-      reset_all(RESET_HOLD);
+      reset_all(4);
       startup_cycles = cycle + STARTUP_CYCLES;
     end
     startup_done = 1'b1;
