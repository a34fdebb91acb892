diff -ruN a/tb/reset_assertions.sv b/tb/reset_assertions.sv
--- a/tb/reset_assertions.sv	2026-12-22 07:08:00.244083144 +0000
+++ b/tb/reset_assertions.sv	2026-12-22 07:08:00.248167696 +0000
@@ -100,6 +100,42 @@
                   cfg_clear_edges, bank0_reload, start_reload);
   end
 
+  // Since ECO 4, rec_valid changes only at a clk_disp rising edge and zone_event only at a clk_smp
+  // rising edge, so that the display processor and the trigger block never sample them in mid-change.
+  // rst_disp_n, which resets the display processor too, may clear rec_valid at once, and scan mode
+  // changes the clocks. Changes from and to an unknown value at power-up are left to the bench.
+  realtime disp_edge_ns = -1.0;
+  realtime smp_edge_ns = -1.0;
+  realtime scan_change_ns = -1.0;
+  logic rec_valid_before = 1'bx;
+  logic zone_event_before = 1'bx;
+
+  always @(posedge dut.clk_disp) disp_edge_ns = $realtime;
+  always @(posedge dut.clk_smp) smp_edge_ns = $realtime;
+  always @(dut.scan_mode) scan_change_ns = $realtime;
+
+  function automatic bit scan_near();
+    return dut.scan_mode !== 1'b0 || $realtime == scan_change_ns;
+  endfunction
+
+  always @(dut.rec_valid) begin
+    if (!$isunknown(rec_valid_before) && !$isunknown(dut.rec_valid) && dut.rst_disp_n === 1'b1 && !scan_near()) begin
+      rec_valid_at_disp_edge: assert ($realtime == disp_edge_ns)
+        else $error("rec_valid changed to %b %0.3f ns after the last clk_disp edge", dut.rec_valid,
+                    $realtime - disp_edge_ns);
+    end
+    rec_valid_before = dut.rec_valid;
+  end
+
+  always @(dut.zone_event) begin
+    if (!$isunknown(zone_event_before) && !$isunknown(dut.zone_event) && !scan_near()) begin
+      zone_event_at_smp_edge: assert ($realtime == smp_edge_ns)
+        else $error("zone_event changed to %b %0.3f ns after the last clk_smp edge", dut.zone_event,
+                    $realtime - smp_edge_ns);
+    end
+    zone_event_before = dut.zone_event;
+  end
+
   // Follow each record word from the SRAM read to the record port. A word read, or held in the
   // SRAM output, while u_rst_fifo_rd is asserted must never be delivered.
   bit fetched_in_reset = 1'b0;
diff -ruN a/tb/zone_trigger_tb.sv b/tb/zone_trigger_tb.sv
--- a/tb/zone_trigger_tb.sv	2026-12-22 07:08:00.244368549 +0000
+++ b/tb/zone_trigger_tb.sv	2026-12-22 07:08:00.254570127 +0000
@@ -221,8 +221,8 @@
     int seed;
     if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.272;
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
-    if ($value$plusargs("seed=%d", seed)) folder = $sformatf("build/zone_trigger_eco3/src/tests/cases/%s_%0d", test_name, seed);
-    else folder = {"build/zone_trigger_eco3/src/tests/cases/", test_name};
+    if ($value$plusargs("seed=%d", seed)) folder = $sformatf("build/zone_trigger_eco4/src/tests/cases/%s_%0d", test_name, seed);
+    else folder = {"build/zone_trigger_eco4/src/tests/cases/", test_name};
     for (int i = 0; i < 8; i++) meta[i] = '0;
     $readmemh({folder, "/meta.hex"}, meta);
     $readmemh({folder, "/ops.hex"}, ops);
@@ -705,9 +705,11 @@
     end
   end
 
-  // Sample the outputs that each reset pin gates, 1 ps after the pin falls and then every 16th of a
-  // clk_smp period, until edge R1+1 of a reset that an edge of the domain's clock has taken, or
-  // until the pin rises after a pulse that no edge has taken
+  // Sample the outputs that each reset pin gates, every 16th of a clk_smp period until edge R1+1 of a
+  // reset that an edge of the domain's clock has taken, or until the pin rises after a pulse that no
+  // edge has taken. The AXI readies and valids are sampled from 1 ps after rst_cfg_n falls, and
+  // zone_event from 1 ps after the third clk_smp edge after rst_smp_n falls, the first that sees the
+  // stop.
   /* verilator lint_off ZERODLY */
   initial begin
     wait (loaded);
@@ -729,6 +731,7 @@
     forever begin
       @(negedge rst_smp_n);
       smp_fall_ns = $realtime;
+      repeat (3) @(posedge clk_smp);
       #0.001;
       while (!rst_smp_n || smp_edges < 2) begin
         if (zone_event !== 1'b0)
