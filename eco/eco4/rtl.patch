diff -ruN a/rtl/record_fifo.v b/rtl/record_fifo.v
--- a/rtl/record_fifo.v	2026-12-22 09:48:18.839202875 +0000
+++ b/rtl/record_fifo.v	2026-12-22 09:48:18.850927239 +0000
@@ -3,6 +3,7 @@
     input  wire        write_clk,
     input  wire        write_rst_n,
     input  wire        write_valid,
+    input  wire        write_run,
     input  wire [57:0] write_data,
     output wire        write_room,
     input  wire        read_clk,
@@ -65,12 +66,12 @@
         end
     end
 
-    // Flag full when the write pointer leads by 256
+    // Flag full when the write pointer leads by 256, and while the FIFO is stopped
     always @(posedge write_clk or negedge write_rst_n) begin
         if (!write_rst_n) begin
             write_full <= 1'b0;
         end else begin
-            write_full <= write_gray_after == {~read_gray_at_write[8:7], read_gray_at_write[6:0]};
+            write_full <= (write_gray_after == {~read_gray_at_write[8:7], read_gray_at_write[6:0]}) | ~write_run;
         end
     end
 
diff -ruN a/rtl/record_queue.v b/rtl/record_queue.v
--- a/rtl/record_queue.v	2026-12-22 09:48:18.844009362 +0000
+++ b/rtl/record_queue.v	2026-12-22 09:48:18.853588672 +0000
@@ -7,7 +7,10 @@
     input  wire [57:0] push_a_data,
     input  wire        push_b_valid,
     input  wire [57:0] push_b_data,
+    input  wire        run,
     input  wire        rst_fifo_wr_n,
+    output wire        fifo_run,
+    output wire        fifo_held,
     input  wire        fifo_room,
     output wire        fifo_write,
     output wire [57:0] fifo_write_data,
@@ -21,18 +24,32 @@
     wire [231:0] entry_data;
 
     // Synchronize the FIFO write-side reset.
-    // It asserts asynchronously when rst_disp_n falls, so it passes two flops before it steers the queue.
+    // It asserts asynchronously when the read side enters reset, so it passes two flops before it
+    // steers the queue and resets the write side at the same edge. The clk_smp clear leaves these
+    // flops alone, since they follow the read side, which only clk_disp edges and rst_disp_n change.
     wire fifo_write_ready;
 
     sync_bit u_fifo_write_reset_sync (
         .clk   (clk),
-        .rst_n (rst_n),
+        .rst_n (1'b1),
         .d     (rst_fifo_wr_n),
         .q     (fifo_write_ready)
     );
 
     assign fifo_wr_in_reset = ~fifo_write_ready;
 
+    // Stop the FIFO from the clk_smp stop, and let it run again once the domain runs and the write
+    // side has followed the read side into reset. While it is stopped the FIFO shows itself full, so
+    // the queue keeps its records and drops the ones that find it full.
+    reg fifo_run_q;
+
+    always @(posedge clk) begin
+        fifo_run_q <= run & (fifo_run_q | fifo_wr_in_reset);
+    end
+
+    assign fifo_run = fifo_run_q;
+    assign fifo_held = fifo_wr_in_reset | ~fifo_run_q;
+
     // Pop into the FIFO, or drop while the FIFO is in reset
     wire occupied = count != 3'd0;
     wire pop = occupied & (fifo_room | fifo_wr_in_reset);
diff -ruN a/rtl/trigger_back.v b/rtl/trigger_back.v
--- a/rtl/trigger_back.v	2026-12-22 09:48:18.840293140 +0000
+++ b/rtl/trigger_back.v	2026-12-22 09:48:18.851289008 +0000
@@ -39,7 +39,8 @@
     output wire [63:0] rec_data,
     output wire        rec_valid,
     input  wire        rec_ready,
-    output wire        fifo_wr_in_reset
+    output wire        fifo_held,
+    output wire        fifo_run
 );
 
     // Align the lane results, edges 11 and 12
@@ -120,6 +121,7 @@
     zone_rule u_zone_rule (
         .clk             (clk),
         .rst_n           (rst_n),
+        .run             (run),
         .scan_en         (scan_en),
         .align_valid     (align_valid),
         .align_start     (align_start),
@@ -167,6 +169,7 @@
     wire        fifo_write;
     wire [57:0] fifo_write_data;
     wire [2:0]  dropped_count;
+    wire        fifo_wr_in_reset;
 
     record_queue u_record_queue (
         .clk              (clk),
@@ -176,7 +179,10 @@
         .push_a_data      ({record_a_data[56:24], 1'b0, record_a_data[23:0]}),
         .push_b_valid     (record_b_valid),
         .push_b_data      ({record_b_data[56:24], 1'b1, record_b_data[23:0]}),
+        .run              (run),
         .rst_fifo_wr_n    (rst_fifo_wr_n),
+        .fifo_run         (fifo_run),
+        .fifo_held        (fifo_held),
         .fifo_room        (fifo_room),
         .fifo_write       (fifo_write),
         .fifo_write_data  (fifo_write_data),
@@ -186,10 +192,11 @@
 
     assign record_dropped_count = dropped_count;
 
-    // Reset the FIFO's write side from the queue's synchronized copy of the display reset.
-    // A display reset then clears it just after the clk_smp edge at which the queue starts to drop,
-    // and never in mid-cycle under the queue's registers. rst_smp_n still clears it at once.
-    wire rst_fifo_write_n = rst_n & (~fifo_wr_in_reset | scan_mode);
+    // Reset the FIFO's write side from the queue's synchronized copy of the read side's reset, just
+    // after the clk_smp edge at which the queue starts to drop. The clk_smp clear leaves it alone,
+    // since a write pointer cleared while the read side still runs would reach the read side as a
+    // jump of several Gray bits.
+    wire rst_fifo_write_n = ~fifo_wr_in_reset | scan_mode;
 
     // Pass the records to clk_disp, writing none from the clk_smp stop
     wire [57:0] fifo_read_data;
@@ -198,6 +205,7 @@
         .write_clk   (clk),
         .write_rst_n (rst_fifo_write_n),
         .write_valid (fifo_write & run),
+        .write_run   (fifo_run),
         .write_data  (fifo_write_data),
         .write_room  (fifo_room),
         .read_clk    (clk_disp),
diff -ruN a/rtl/zone_rule.v b/rtl/zone_rule.v
--- a/rtl/zone_rule.v	2026-12-22 09:48:18.842987054 +0000
+++ b/rtl/zone_rule.v	2026-12-22 09:48:18.853074638 +0000
@@ -2,6 +2,7 @@
 module zone_rule (
     input  wire        clk,
     input  wire        rst_n,
+    input  wire        run,
     input  wire        scan_en,
     input  wire        align_valid,
     input  wire        align_start,
@@ -151,7 +152,8 @@
         end
     end
 
-    // Register the rule stage at edge 13 and zone_event at edge 14
+    // Register the rule stage at edge 13 and zone_event at edge 14. From the clk_smp stop zone_event
+    // raises nothing, so that the port falls just after a clk_smp edge.
     reg rule_stage_valid;
     reg event_stage_valid;
 
@@ -178,7 +180,7 @@
             wave_ended <= align_last;
             wave_cut <= align_cut;
             rule_stage_valid <= align_valid | late_valid;
-            zone_event <= event_raised;
+            zone_event <= event_raised & run;
             event_stage_valid <= rule_stage_valid;
         end
     end
diff -ruN a/rtl/zone_trigger.v b/rtl/zone_trigger.v
--- a/rtl/zone_trigger.v	2026-12-22 09:48:18.841162732 +0000
+++ b/rtl/zone_trigger.v	2026-12-22 09:48:18.852034837 +0000
@@ -76,19 +76,14 @@
     wire rst_fifo_rd_n;
     wire smp_run;
     wire cfg_run;
-    wire smp_ports_open;
     wire cfg_ports_open;
 
-    // Reset the record FIFO from the clk_smp domain's stop, so that a pulse that its sequencer misses
-    // leaves the FIFO alone
-    wire rst_fifo_n = smp_run & rst_disp_n;
-
     reset_sequencer u_rst_smp (
         .clk         (clk_smp_tree),
         .rst_n_in    (rst_smp_n),
         .scan_mode   (scan_mode),
         .stop_n      (smp_run),
-        .port_enable (smp_ports_open),
+        .port_enable (),
         .rst_n_out   (rst_smp_sync_n)
     );
 
@@ -101,20 +96,28 @@
         .rst_n_out   (rst_cfg_sync_n)
     );
 
+    // Reset the record FIFO's read side on clk_disp edges when the record queue stops the FIFO, so
+    // that rec_valid falls just after a clk_disp edge. The write side follows the read side into
+    // reset and out of it. rst_disp_n still resets the read side at once.
+    wire fifo_run;
+    wire fifo_read_run;
+
+    sync_bit u_rst_fifo_rd (
+        .clk   (clk_disp_tree),
+        .rst_n (rst_disp_n),
+        .d     (fifo_run),
+        .q     (fifo_read_run)
+    );
+
+    assign rst_fifo_rd_n = fifo_read_run | scan_mode;
+
     reset_sync u_rst_fifo_wr (
         .clk       (clk_smp_tree),
-        .rst_n_in  (rst_fifo_n),
+        .rst_n_in  (rst_fifo_rd_n),
         .scan_mode (scan_mode),
         .rst_n_out (rst_fifo_wr_n)
     );
 
-    reset_sync u_rst_fifo_rd (
-        .clk       (clk_disp_tree),
-        .rst_n_in  (rst_fifo_n),
-        .scan_mode (scan_mode),
-        .rst_n_out (rst_fifo_rd_n)
-    );
-
     // Top chains are stitched after placement
     assign scan_out[11:8] = 4'b0000;
 
@@ -213,7 +216,7 @@
     wire        event_raised;
     wire [2:0]  record_dropped_count;
     wire        back_busy;
-    wire        fifo_wr_in_reset;
+    wire        fifo_held;
 
     // Hold the clk_smp readers of clk_cfg registers from the clk_cfg stop, and start no commit or zone
     // access from either stop
@@ -222,8 +225,8 @@
     wire control_request_held = control_request & cfg_run & smp_run;
     wire zone_request_held = zone_request & cfg_run & smp_run;
 
-    // Gate the readies and valids at the ports with the raw reset pins, and keep them low from the
-    // first stage's sample until the release, so that a pulse that ends before the clear closes them
+    // Gate the AXI readies and valids at the ports with rst_cfg_n, and keep them low from the first
+    // stage's sample until the release, so that a pulse that ends before the clear closes them
     wire s_axi_awready_internal;
     wire s_axi_wready_internal;
     wire s_axi_arready_internal;
@@ -236,7 +239,7 @@
     assign s_axi_arready = s_axi_arready_internal & rst_cfg_n & cfg_ports_open;
     assign s_axi_bvalid = s_axi_bvalid_internal & rst_cfg_n & cfg_ports_open;
     assign s_axi_rvalid = s_axi_rvalid_internal & rst_cfg_n & cfg_ports_open;
-    assign zone_event = zone_event_internal & rst_smp_n & smp_ports_open;
+    assign zone_event = zone_event_internal;
 
     // Control on clk_cfg
     control_regs #(
@@ -264,7 +267,7 @@
         .s_axi_rready        (s_axi_rready),
         .smp_rst_n           (rst_smp_sync_n),
         .smp_run             (smp_run),
-        .fifo_wr_in_reset    (fifo_wr_in_reset),
+        .fifo_wr_in_reset    (fifo_held),
         .stopped             (stopped),
         .active              (active),
         .commit_busy         (commit_busy),
@@ -574,7 +577,8 @@
         .rec_data             (rec_data),
         .rec_valid            (rec_valid),
         .rec_ready            (rec_ready),
-        .fifo_wr_in_reset     (fifo_wr_in_reset)
+        .fifo_held            (fifo_held),
+        .fifo_run             (fifo_run)
     );
 
 endmodule
