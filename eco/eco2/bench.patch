diff -ruN a/tb/reset_assertions.sv b/tb/reset_assertions.sv
--- a/tb/reset_assertions.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/reset_assertions.sv	2026-12-21 06:36:49.633404647 +0000
@@ -0,0 +1,87 @@
+// Reset entry assertions
+`timescale 1ns/1ps
+
+module reset_assertions;
+
+  // Lane and record SRAM enables, as each macro sees them
+  wire [15:0] lane_enables = {
+    dut.u_lane3.u_sram_b1.u_macro.A_MEN, dut.u_lane3.u_sram_b0.u_macro.A_MEN,
+    dut.u_lane3.u_sram_a1.u_macro.A_MEN, dut.u_lane3.u_sram_a0.u_macro.A_MEN,
+    dut.u_lane2.u_sram_b1.u_macro.A_MEN, dut.u_lane2.u_sram_b0.u_macro.A_MEN,
+    dut.u_lane2.u_sram_a1.u_macro.A_MEN, dut.u_lane2.u_sram_a0.u_macro.A_MEN,
+    dut.u_lane1.u_sram_b1.u_macro.A_MEN, dut.u_lane1.u_sram_b0.u_macro.A_MEN,
+    dut.u_lane1.u_sram_a1.u_macro.A_MEN, dut.u_lane1.u_sram_a0.u_macro.A_MEN,
+    dut.u_lane0.u_sram_b1.u_macro.A_MEN, dut.u_lane0.u_sram_b0.u_macro.A_MEN,
+    dut.u_lane0.u_sram_a1.u_macro.A_MEN, dut.u_lane0.u_sram_a0.u_macro.A_MEN
+  };
+  wire [1:0] record_write_enables = {
+    dut.u_trigger_back.u_record_fifo.u_sram_high.u_macro.A_MEN,
+    dut.u_trigger_back.u_record_fifo.u_sram_low.u_macro.A_MEN
+  };
+
+  // Take the SRAM enables at each clk_smp edge, before the edge acts
+  bit lane_enabled = 1'b0;
+  bit record_enabled = 1'b0;
+
+  always @(posedge dut.clk_smp_tree) begin
+    lane_enabled = |lane_enables;
+    record_enabled = |record_write_enables;
+  end
+
+  // Mark the edge after which the clear falls, and the two after it
+  bit clear_before = 1'b1;
+  bit [2:0] clear_edges = '0;
+
+  always @(negedge dut.clk_smp_tree) begin
+    clear_edges = {clear_edges[1:0], clear_before && !dut.rst_smp_sync_n};
+    clear_before = dut.rst_smp_sync_n;
+    lane_sram_idle_at_smp_clear: assert (clear_edges == '0 || !lane_enabled)
+      else $error("a lane SRAM is enabled at a clk_smp edge at which the clear can land (edges %b)", clear_edges);
+    record_sram_write_idle_at_smp_clear: assert (clear_edges == '0 || !record_enabled)
+      else $error("a record SRAM write port is enabled at a clk_smp edge at which the clear can land (edges %b)",
+                  clear_edges);
+  end
+
+  // control_regs reads the reset value of every clk_smp source while the clk_smp stop is low
+  wire counter_word = dut.u_control_regs.read_word >= 14'h0010 && dut.u_control_regs.read_word <= 14'h0015;
+
+  always @(negedge dut.clk_smp_tree) begin
+    if (!dut.smp_run) begin
+      smp_stop_masks_cfg_readers: assert (
+        dut.u_control_regs.smp_acknowledge === 1'b0 && dut.u_control_regs.smp_refused === 1'b1
+        && dut.u_control_regs.smp_commit_busy === 1'b1 && dut.u_control_regs.smp_stopped === 1'b0
+        && dut.u_control_regs.smp_active === 1'b0 && dut.u_control_regs.smp_zone_acknowledge === 1'b0
+        && dut.u_control_regs.smp_zone_failed === 1'b0 && dut.u_control_regs.zone_error === 1'b1
+        && (!counter_word || dut.u_control_regs.register_data === 32'd0))
+        else $error("control_regs reads a clk_smp source during the clk_smp stop");
+    end
+  end
+
+  // The clk_smp readers of clk_cfg registers see no request or enable while the clk_cfg stop is low
+  always @(negedge dut.clk_smp_tree) begin
+    if (!dut.cfg_run) begin
+      cfg_stop_holds_smp_readers: assert (
+        dut.u_sample_front.enable === 1'b0 && dut.u_zone_access.enable === 1'b0
+        && dut.u_zone_access.zone_request === 1'b0 && dut.u_event_counters.clear_request === 1'b0
+        && dut.u_setting_banks.control_request === 1'b0)
+        else $error("a clk_smp reader sees a clk_cfg request or enable during the clk_cfg stop");
+    end
+  end
+
+  // Follow each record word from the SRAM read to the record port. A word read, or held in the
+  // SRAM output, while u_rst_fifo_rd is asserted must never be delivered.
+  bit fetched_in_reset = 1'b0;
+  bit loaded_in_reset = 1'b0;
+
+  always @(posedge dut.clk_disp_tree) begin
+    if (dut.rec_valid && dut.rec_ready) begin
+      record_read_in_reset_not_delivered: assert (!loaded_in_reset)
+        else $error("a record read while the FIFO's read side was in reset reached the record port");
+    end
+    if (dut.u_trigger_back.u_record_fifo.move) loaded_in_reset = fetched_in_reset || !dut.rst_fifo_rd_n;
+    if (dut.u_trigger_back.u_record_fifo.read_enable || !dut.rst_fifo_rd_n) fetched_in_reset = !dut.rst_fifo_rd_n;
+  end
+
+endmodule
+
+bind zone_trigger_tb reset_assertions u_reset_assertions ();
diff -ruN a/tb/zone_trigger_tb.sv b/tb/zone_trigger_tb.sv
--- a/tb/zone_trigger_tb.sv	2026-12-21 05:59:29.616340121 +0000
+++ b/tb/zone_trigger_tb.sv	2026-12-21 06:52:20.718154223 +0000
@@ -24,6 +24,14 @@
   localparam int COMMIT_EVENT_WAIT = 30;
   localparam int DISP_DELAY_STEPS = 16;
   localparam int DISP_DELAY_LIMIT = 4;
+  localparam int RESET_STEPS = 16;
+  localparam int RESET_DELAY_LIMIT = 4;
+  localparam int PULSE_LIMIT = 64;
+  // Hold the power-up resets over 5 clk_cfg edges, so that each domain's clear has acted
+  localparam longint POWER_UP_RELEASE = 16;
+  // Hold the resets of reset_all until the clk_cfg clear has acted. The clk_smp domain reloads its
+  // banks from the committed set as it leaves reset, so it must see the reset set.
+  localparam int RESET_HOLD = 12;
 
   localparam int OP_WRITE = 1;
   localparam int OP_READ = 2;
@@ -44,6 +52,8 @@
   localparam int CTL_DRAIN_OFF = 9;
   localparam int CTL_DRAIN_COUNT = 10;
   localparam int CTL_EXPECT_REC_VALID = 11;
+  localparam int CTL_SMP_PULSE = 12;
+  localparam int CTL_CFG_PULSE = 13;
   localparam int CTL_END = 15;
 
   localparam int STREAM_SEG = 1;
@@ -187,6 +197,9 @@
   bit poke_pending = 1'b0;
   int disp_edges = 0;
   int cfg_edges = 0;
+  int smp_edges = 0;
+  realtime cfg_fall_ns = 0.0;
+  realtime smp_fall_ns = 0.0;
 
   function automatic void fail(string message);
     errors++;
@@ -203,14 +216,15 @@
   // Fields of the op being run
   logic [31:0] opw [8];
   int op_index = 0;
+  bit hold_response = 1'b0;
 
   // Load the case files
   initial begin
     int seed;
     if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.272;
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
-    if ($value$plusargs("seed=%d", seed)) folder = $sformatf("build/zone_trigger_eco1/src/tests/cases/%s_%0d", test_name, seed);
-    else folder = {"build/zone_trigger_eco1/src/tests/cases/", test_name};
+    if ($value$plusargs("seed=%d", seed)) folder = $sformatf("build/zone_trigger_eco2/src/tests/cases/%s_%0d", test_name, seed);
+    else folder = {"build/zone_trigger_eco2/src/tests/cases/", test_name};
     for (int i = 0; i < 8; i++) meta[i] = '0;
     $readmemh({folder, "/meta.hex"}, meta);
     $readmemh({folder, "/ops.hex"}, ops);
@@ -523,7 +537,7 @@
     rst_disp_n = 1'b0;
     @(negedge clk_smp);
     reset_seen = 1'b1;
-    while (cycle < 10) @(negedge clk_smp);
+    while (cycle < POWER_UP_RELEASE) @(negedge clk_smp);
     rst_cfg_n = 1'b1;
     @(negedge clk_smp);
     rst_smp_n = 1'b1;
@@ -533,7 +547,7 @@
     if (scan_check) begin
       while (cycle < 24) @(negedge clk_smp);
       check_scan_clock();
-      reset_all(4);
+      reset_all(RESET_HOLD);
       startup_cycles = cycle + STARTUP_CYCLES;
     end
     if (flag_check) begin
@@ -545,7 +559,7 @@
     if (commit_check) begin
       while (cycle < 24) @(negedge clk_smp);
       check_commit_edge();
-      reset_all(4);
+      reset_all(RESET_HOLD);
       startup_cycles = cycle + STARTUP_CYCLES;
     end
     startup_done = 1'b1;
@@ -563,12 +577,18 @@
   end
   /* verilator lint_on ZERODLY */
 
-  // Count edges since each reset was released
-  always @(posedge clk_cfg or negedge rst_cfg_n) begin
+  // Count edges since each reset was released. A reset pulse that no edge of the domain's clock
+  // takes leaves the domain running, so only an edge that takes the low pin restarts the count.
+  always @(posedge clk_cfg) begin
     if (!rst_cfg_n) cfg_edges <= 0;
     else if (cfg_edges < 3) cfg_edges <= cfg_edges + 1;
   end
 
+  always @(posedge clk_smp) begin
+    if (!rst_smp_n) smp_edges <= 0;
+    else if (smp_edges < 3) smp_edges <= smp_edges + 1;
+  end
+
   always @(posedge clk_disp or negedge rst_disp_n) begin
     if (!rst_disp_n) disp_edges <= 0;
     else if (disp_edges < 3) disp_edges <= disp_edges + 1;
@@ -623,8 +643,8 @@
       s_axi_awvalid = !aw_done && waited >= aw_delay;
       s_axi_wvalid = !w_done && waited >= w_delay;
       s_axi_arvalid = !ar_done;
-      s_axi_bready = random_ready ? next_random() % 4 != 0 : 1'b1;
-      s_axi_rready = random_ready ? next_random() % 4 != 0 : 1'b1;
+      s_axi_bready = !hold_response && (random_ready ? next_random() % 4 != 0 : 1'b1);
+      s_axi_rready = !hold_response && (random_ready ? next_random() % 4 != 0 : 1'b1);
       to_sample();
       if (!rst_cfg_n) begin
         aborted = 1'b1;
@@ -687,6 +707,40 @@
     end
   end
 
+  // Sample the outputs that each reset pin gates, 1 ps after the pin falls and then every 16th of a
+  // clk_smp period, until edge R1+1 of a reset that an edge of the domain's clock has taken, or
+  // until the pin rises after a pulse that no edge has taken
+  /* verilator lint_off ZERODLY */
+  initial begin
+    wait (loaded);
+    forever begin
+      @(negedge rst_cfg_n);
+      cfg_fall_ns = $realtime;
+      #0.001;
+      while (!rst_cfg_n || cfg_edges < 2) begin
+        if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 || s_axi_bvalid !== 1'b0
+            || s_axi_rvalid !== 1'b0)
+          fail($sformatf("AXI ready or valid high %0.3f ns after rst_cfg_n fell", $realtime - cfg_fall_ns));
+        #(period_ns / real'(RESET_STEPS));
+      end
+    end
+  end
+
+  initial begin
+    wait (loaded);
+    forever begin
+      @(negedge rst_smp_n);
+      smp_fall_ns = $realtime;
+      #0.001;
+      while (!rst_smp_n || smp_edges < 2) begin
+        if (zone_event !== 1'b0)
+          fail($sformatf("zone_event high %0.3f ns after rst_smp_n fell", $realtime - smp_fall_ns));
+        #(period_ns / real'(RESET_STEPS));
+      end
+    end
+  end
+  /* verilator lint_on ZERODLY */
+
   // Sleep until shortly before a clk_smp cycle, clear of every edge
   /* verilator lint_off ZERODLY */
   task automatic sleep_until(input longint target);
@@ -770,6 +824,7 @@
         break;
       end
       latency = int'(opw[4][31:16]);
+      hold_response = opw[0][10];
       if (opw[1] != ASAP) begin
         target = seg_base[seg_index] + longint'(opw[1]);
         sleep_until(target - 2);
@@ -787,6 +842,9 @@
                    deadline, bresp, rresp, rdata, b_edge, r_edge, aborted, accept_edge);
           if (aborted != opw[0][8])
             fail($sformatf("%s: cut by clk_cfg reset %0d, expected %0d", op_text(), aborted, opw[0][8]));
+          else if (!aborted && opw[0][9] && accept_edge != first_edge)
+            fail($sformatf("%s: address and data taken at edge %0d, expected at the first edge %0d", op_text(),
+                           accept_edge, first_edge));
           else if (!aborted && bresp !== opw[4][5:4])
             fail($sformatf("%s: BRESP %0d, expected %0d", op_text(), bresp, opw[4][5:4]));
         end
@@ -835,6 +893,7 @@
         end
         default: ;
       endcase
+      hold_response = 1'b0;
       ops_checked++;
       index++;
     end
@@ -937,10 +996,12 @@
       for (int i = 0; i < ctl_pending && i < 8; i++) begin
         kind = int'(ctl_due[i][7:0]);
         case (kind)
-          CTL_SMP_RESET: rst_smp_n = 1'b0;
+          CTL_SMP_RESET: drive_reset(1'b1, int'(ctl_due[i][95:64]), 0);
           CTL_SMP_RELEASE: rst_smp_n = 1'b1;
-          CTL_CFG_RESET: rst_cfg_n = 1'b0;
+          CTL_SMP_PULSE: drive_reset(1'b1, 0, int'(ctl_due[i][95:64]));
+          CTL_CFG_RESET: drive_reset(1'b0, int'(ctl_due[i][95:64]), 0);
           CTL_CFG_RELEASE: rst_cfg_n = 1'b1;
+          CTL_CFG_PULSE: drive_reset(1'b0, 0, int'(ctl_due[i][95:64]));
           CTL_DISP_RESET: begin
             disp_delay = int'(ctl_due[i][95:64]);
             if (disp_delay >= DISP_DELAY_LIMIT) fail($sformatf("clk_disp reset delayed by %0d steps", disp_delay));
@@ -968,6 +1029,32 @@
   end
   /* verilator lint_on ZERODLY */
 
+  // Assert rst_smp_n or rst_cfg_n after a delay within the same clk_smp cycle, so that it still comes
+  // before the next rising edge, and release a pulse after its width. Both count 16ths of a period.
+  /* verilator lint_off ZERODLY */
+  task automatic drive_reset(input bit smp, input int delay, input int width);
+    if (delay >= RESET_DELAY_LIMIT || width >= PULSE_LIMIT) begin
+      fail($sformatf("reset control with delay %0d and width %0d", delay, width));
+    end else if (delay == 0 && width == 0) begin
+      if (smp) rst_smp_n = 1'b0;
+      else rst_cfg_n = 1'b0;
+    end else begin
+      fork
+        begin
+          #(real'(delay) * period_ns / real'(RESET_STEPS));
+          if (smp) rst_smp_n = 1'b0;
+          else rst_cfg_n = 1'b0;
+          if (width != 0) begin
+            #(real'(width) * period_ns / real'(RESET_STEPS));
+            if (smp) rst_smp_n = 1'b1;
+            else rst_cfg_n = 1'b1;
+          end
+        end
+      join_none
+    end
+  endtask
+  /* verilator lint_on ZERODLY */
+
   // Assert a delayed clk_disp reset within the same clk_smp cycle, so that it still comes before the
   // next rising edge
   /* verilator lint_off ZERODLY */
