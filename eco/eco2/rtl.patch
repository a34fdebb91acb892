diff -ruN a/rtl/control_regs.v b/rtl/control_regs.v
--- a/rtl/control_regs.v	2026-12-21 05:51:16.025049127 +0000
+++ b/rtl/control_regs.v	2026-12-21 05:51:32.664493575 +0000
@@ -25,6 +25,7 @@
     input  wire        s_axi_rready,
 
     input  wire        smp_rst_n,
+    input  wire        smp_run,
     input  wire        fifo_wr_in_reset,
     input  wire        stopped,
     input  wire        active,
@@ -182,6 +183,17 @@
         .q     (fifo_in_reset)
     );
 
+    // Read the clk_smp side's outputs as their reset values from the clk_smp stop, before its clear
+    // lands on them in mid-cycle
+    wire smp_held = smp_in_reset | ~smp_run;
+    wire smp_acknowledge = control_acknowledge & smp_run;
+    wire smp_refused = control_refused | ~smp_run;
+    wire smp_commit_busy = commit_busy | ~smp_run;
+    wire smp_stopped = stopped & smp_run;
+    wire smp_active = active & smp_run;
+    wire smp_zone_acknowledge = zone_acknowledge & smp_run;
+    wire smp_zone_failed = zone_failed & smp_run;
+
     // Schedule one transaction, writes ahead of reads
     reg  [1:0] state;
 
@@ -200,13 +212,13 @@
     wire ctrl_abort = w_data[1] & ~w_data[0];
     wire ctrl_action = ctrl_commit | ctrl_abort;
 
-    wire write_zone_open = start_write & write_zone & stopped;
-    wire write_zone_closed = start_write & write_zone & ~stopped;
+    wire write_zone_open = start_write & write_zone & smp_stopped;
+    wire write_zone_closed = start_write & write_zone & ~smp_stopped;
     wire write_control = start_write & write_ctrl & ctrl_action;
     wire write_direct = start_write & ~write_zone & ~(write_ctrl & ctrl_action);
 
-    wire read_zone_open = start_read & read_zone & stopped;
-    wire read_zone_closed = start_read & read_zone & ~stopped;
+    wire read_zone_open = start_read & read_zone & smp_stopped;
+    wire read_zone_closed = start_read & read_zone & ~smp_stopped;
     wire read_direct = start_read & ~read_zone;
 
     assign control_commit = ctrl_commit;
@@ -217,11 +229,11 @@
     assign zone_wstrb = w_strobe;
 
     // End a wait on the clk_smp side
-    wire control_done = (state == STATE_CONTROL) & (control_acknowledge | smp_in_reset);
-    wire control_taken = ctrl_commit & control_acknowledge & ~control_refused & ~smp_in_reset;
+    wire control_done = (state == STATE_CONTROL) & (smp_acknowledge | smp_held);
+    wire control_taken = ctrl_commit & smp_acknowledge & ~smp_refused & ~smp_held;
     wire control_error = ctrl_commit & ~control_taken;
-    wire zone_done = (state == STATE_ZONE) & (zone_acknowledge | smp_in_reset);
-    wire zone_error = zone_failed | smp_in_reset;
+    wire zone_done = (state == STATE_ZONE) & (smp_zone_acknowledge | smp_held);
+    wire zone_error = smp_zone_failed | smp_held;
 
     wire write_finish = (s_axi_bvalid & s_axi_bready);
     wire read_finish = (s_axi_rvalid & s_axi_rready);
@@ -524,7 +536,7 @@
     always @(*) begin
         case (read_word)
             WORD_CTRL:        register_data = {31'd0, enable};
-            WORD_STATUS:      register_data = {27'd0, fifo_in_reset, smp_in_reset, commit_busy, active, stopped};
+            WORD_STATUS:      register_data = {27'd0, fifo_in_reset, smp_in_reset, smp_commit_busy, smp_active, smp_stopped};
             WORD_INFO:        register_data = {16'd0, VERSION, ROWS_FIELD};
             WORD_GAIN:        register_data = {16'd0, holding_gain_q};
             WORD_OFFSET:      register_data = {16'd0, holding_offset_q};
@@ -533,12 +545,12 @@
             WORD_RULE:        register_data = {26'd0, holding_rule_q[3:2], 2'b00, holding_rule_q[1:0]};
             WORD_HOLDOFF_A:   register_data = {8'd0, holding_holdoff_a_q};
             WORD_HOLDOFF_B:   register_data = {8'd0, holding_holdoff_b_q};
-            WORD_CNT_SAMPLES: register_data = count_samples;
-            WORD_CNT_COLUMNS: register_data = count_columns;
-            WORD_CNT_WAVES:   register_data = count_waves;
-            WORD_CNT_CUTS:    register_data = count_cuts;
-            WORD_CNT_EVENTS:  register_data = count_events;
-            WORD_CNT_DROPPED: register_data = count_dropped;
+            WORD_CNT_SAMPLES: register_data = smp_run ? count_samples : 32'd0;
+            WORD_CNT_COLUMNS: register_data = smp_run ? count_columns : 32'd0;
+            WORD_CNT_WAVES:   register_data = smp_run ? count_waves : 32'd0;
+            WORD_CNT_CUTS:    register_data = smp_run ? count_cuts : 32'd0;
+            WORD_CNT_EVENTS:  register_data = smp_run ? count_events : 32'd0;
+            WORD_CNT_DROPPED: register_data = smp_run ? count_dropped : 32'd0;
             default:          register_data = 32'd0;
         endcase
     end
diff -ruN a/rtl/request_crossbar.v b/rtl/request_crossbar.v
--- a/rtl/request_crossbar.v	2026-12-21 05:51:16.025689990 +0000
+++ b/rtl/request_crossbar.v	2026-12-21 05:51:36.492969369 +0000
@@ -3,6 +3,7 @@
     input  wire        clk,
     input  wire        rst_n,
     input  wire        scan_en,
+    input  wire        run,
     input  wire        column_block,
     input  wire        column_start,
     input  wire        column_cut,
@@ -71,6 +72,7 @@
         end
     endgenerate
 
+    // Send the lanes no request from the clk_smp stop, so that their macros are idle when the clear lands
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             lane_req_valid <= 4'd0;
@@ -81,7 +83,7 @@
             blk_last <= 1'b0;
             blk_cut <= 1'b0;
         end else begin
-            lane_req_valid <= lane_valid;
+            lane_req_valid <= lane_valid & {4{run}};
             late_q <= blk_last;
             blk_valid <= column_block | column_cut;
             blk_start <= column_start;
diff -ruN a/rtl/reset_sequencer.v b/rtl/reset_sequencer.v
--- a/rtl/reset_sequencer.v	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/reset_sequencer.v	2026-12-21 08:00:02.606933474 +0000
@@ -0,0 +1,47 @@
+// Reset stop and clear sequencer
+module reset_sequencer (
+    input  wire clk,
+    input  wire rst_n_in,
+    input  wire scan_mode,
+    output wire stop_n,
+    output wire port_enable,
+    output wire rst_n_out
+);
+
+    reg       stage1_q;
+    reg       stop_q;
+    reg [1:0] delay_q;
+    reg       stage2_q;
+    reg       open_q;
+
+    // Keep the domain stopped until its clear has acted, so that every pulse that the first stage
+    // takes gives a full clear before the release
+    wire next_run = stage1_q & (stop_q | ~stage2_q);
+
+    // Sample the pin, stop the domain, then clear it three edges later. The clear keeps the second
+    // stage's register and its release edge, and the stop rises with it. The flops have no reset of
+    // their own: the clock must run while the pin is low.
+    always @(posedge clk) begin
+        stage1_q <= rst_n_in;
+        stop_q <= next_run;
+        delay_q[0] <= next_run | stop_q;
+        delay_q[1] <= next_run | delay_q[0];
+        stage2_q <= next_run | delay_q[1];
+    end
+
+    // Open the domain's ports only while the first stage and the stop both would be high. The pin is
+    // taken here directly, so that the flop can sit beside the ports: a late sample of a falling pin
+    // is masked by the pin itself at the port gate, and at a release the stop holds the flop low.
+    always @(posedge clk) begin
+        open_q <= rst_n_in & next_run;
+    end
+
+    // Hold the stop and the clear inactive in scan so that shift reaches every flop
+    assign stop_n = stop_q | scan_mode;
+    assign rst_n_out = stage2_q | scan_mode;
+
+    // Close the domain's ports from the first stage's sample, since a pulse that ends before the stop
+    // falls would otherwise leave them open until then
+    assign port_enable = open_q | scan_mode;
+
+endmodule
diff -ruN a/rtl/sample_front.v b/rtl/sample_front.v
--- a/rtl/sample_front.v	2026-12-21 05:51:16.026023550 +0000
+++ b/rtl/sample_front.v	2026-12-21 05:51:32.664877114 +0000
@@ -5,6 +5,7 @@
     input  wire        clk,
     input  wire        rst_n,
     input  wire        scan_en,
+    input  wire        run,
     input  wire [31:0] smp_data,
     input  wire        smp_valid,
     input  wire        smp_start,
@@ -212,6 +213,7 @@
         .clk              (clk),
         .rst_n            (rst_n),
         .scan_en          (scan_en),
+        .run              (run),
         .column_block     (column_block),
         .column_start     (column_start),
         .column_cut       (column_cut),
diff -ruN a/rtl/trigger_back.v b/rtl/trigger_back.v
--- a/rtl/trigger_back.v	2026-12-21 05:51:16.025625748 +0000
+++ b/rtl/trigger_back.v	2026-12-21 05:51:36.493519308 +0000
@@ -4,6 +4,7 @@
     input  wire        rst_n,
     input  wire        scan_mode,
     input  wire        scan_en,
+    input  wire        run,
     input  wire [3:0]  lane_req_valid,
     input  wire [31:0] lane_req_addr,
     input  wire [3:0]  lane_req_late,
@@ -190,13 +191,13 @@
     // and never in mid-cycle under the queue's registers. rst_smp_n still clears it at once.
     wire rst_fifo_write_n = rst_n & (~fifo_wr_in_reset | scan_mode);
 
-    // Pass the records to clk_disp
+    // Pass the records to clk_disp, writing none from the clk_smp stop
     wire [57:0] fifo_read_data;
 
     record_fifo u_record_fifo (
         .write_clk   (clk),
         .write_rst_n (rst_fifo_write_n),
-        .write_valid (fifo_write),
+        .write_valid (fifo_write & run),
         .write_data  (fifo_write_data),
         .write_room  (fifo_room),
         .read_clk    (clk_disp),
diff -ruN a/rtl/zone_trigger.v b/rtl/zone_trigger.v
--- a/rtl/zone_trigger.v	2026-12-21 05:51:16.027240993 +0000
+++ b/rtl/zone_trigger.v	2026-12-21 07:06:21.052500403 +0000
@@ -69,25 +69,36 @@
         .clk_out  (clk_disp_tree)
     );
 
-    // Reset synchronizers
+    // Reset sequencers and synchronizers
     wire rst_smp_sync_n;
     wire rst_cfg_sync_n;
     wire rst_fifo_wr_n;
     wire rst_fifo_rd_n;
-    wire rst_fifo_n = rst_smp_n & rst_disp_n;
-
-    reset_sync u_rst_smp (
-        .clk       (clk_smp_tree),
-        .rst_n_in  (rst_smp_n),
-        .scan_mode (scan_mode),
-        .rst_n_out (rst_smp_sync_n)
-    );
-
-    reset_sync u_rst_cfg (
-        .clk       (clk_cfg_tree),
-        .rst_n_in  (rst_cfg_n),
-        .scan_mode (scan_mode),
-        .rst_n_out (rst_cfg_sync_n)
+    wire smp_run;
+    wire cfg_run;
+    wire smp_ports_open;
+    wire cfg_ports_open;
+
+    // Reset the record FIFO from the clk_smp domain's stop, so that a pulse that its sequencer misses
+    // leaves the FIFO alone
+    wire rst_fifo_n = smp_run & rst_disp_n;
+
+    reset_sequencer u_rst_smp (
+        .clk         (clk_smp_tree),
+        .rst_n_in    (rst_smp_n),
+        .scan_mode   (scan_mode),
+        .stop_n      (smp_run),
+        .port_enable (smp_ports_open),
+        .rst_n_out   (rst_smp_sync_n)
+    );
+
+    reset_sequencer u_rst_cfg (
+        .clk         (clk_cfg_tree),
+        .rst_n_in    (rst_cfg_n),
+        .scan_mode   (scan_mode),
+        .stop_n      (cfg_run),
+        .port_enable (cfg_ports_open),
+        .rst_n_out   (rst_cfg_sync_n)
     );
 
     reset_sync u_rst_fifo_wr (
@@ -204,6 +215,29 @@
     wire        back_busy;
     wire        fifo_wr_in_reset;
 
+    // Hold the clk_smp readers of clk_cfg registers from the clk_cfg stop, and start no commit or zone
+    // access from either stop
+    wire enable_held = enable & cfg_run;
+    wire clear_request_held = clear_request & cfg_run;
+    wire control_request_held = control_request & cfg_run & smp_run;
+    wire zone_request_held = zone_request & cfg_run & smp_run;
+
+    // Gate the readies and valids at the ports with the raw reset pins, and keep them low from the
+    // first stage's sample until the release, so that a pulse that ends before the clear closes them
+    wire s_axi_awready_internal;
+    wire s_axi_wready_internal;
+    wire s_axi_arready_internal;
+    wire s_axi_bvalid_internal;
+    wire s_axi_rvalid_internal;
+    wire zone_event_internal;
+
+    assign s_axi_awready = s_axi_awready_internal & rst_cfg_n & cfg_ports_open;
+    assign s_axi_wready = s_axi_wready_internal & rst_cfg_n & cfg_ports_open;
+    assign s_axi_arready = s_axi_arready_internal & rst_cfg_n & cfg_ports_open;
+    assign s_axi_bvalid = s_axi_bvalid_internal & rst_cfg_n & cfg_ports_open;
+    assign s_axi_rvalid = s_axi_rvalid_internal & rst_cfg_n & cfg_ports_open;
+    assign zone_event = zone_event_internal & rst_smp_n & smp_ports_open;
+
     // Control on clk_cfg
     control_regs #(
         .ROWS (ROWS)
@@ -213,22 +247,23 @@
         .scan_en             (scan_en),
         .s_axi_awaddr        (s_axi_awaddr),
         .s_axi_awvalid       (s_axi_awvalid),
-        .s_axi_awready       (s_axi_awready),
+        .s_axi_awready       (s_axi_awready_internal),
         .s_axi_wdata         (s_axi_wdata),
         .s_axi_wstrb         (s_axi_wstrb),
         .s_axi_wvalid        (s_axi_wvalid),
-        .s_axi_wready        (s_axi_wready),
+        .s_axi_wready        (s_axi_wready_internal),
         .s_axi_bresp         (s_axi_bresp),
-        .s_axi_bvalid        (s_axi_bvalid),
+        .s_axi_bvalid        (s_axi_bvalid_internal),
         .s_axi_bready        (s_axi_bready),
         .s_axi_araddr        (s_axi_araddr),
         .s_axi_arvalid       (s_axi_arvalid),
-        .s_axi_arready       (s_axi_arready),
+        .s_axi_arready       (s_axi_arready_internal),
         .s_axi_rdata         (s_axi_rdata),
         .s_axi_rresp         (s_axi_rresp),
-        .s_axi_rvalid        (s_axi_rvalid),
+        .s_axi_rvalid        (s_axi_rvalid_internal),
         .s_axi_rready        (s_axi_rready),
         .smp_rst_n           (rst_smp_sync_n),
+        .smp_run             (smp_run),
         .fifo_wr_in_reset    (fifo_wr_in_reset),
         .stopped             (stopped),
         .active              (active),
@@ -285,7 +320,7 @@
         .committed_rule      (committed_rule),
         .committed_holdoff_a (committed_holdoff_a),
         .committed_holdoff_b (committed_holdoff_b),
-        .control_request     (control_request),
+        .control_request     (control_request_held),
         .control_commit      (control_commit),
         .control_abort       (control_abort),
         .control_acknowledge (control_acknowledge),
@@ -313,7 +348,7 @@
         .clk              (clk_smp_tree),
         .rst_n            (rst_smp_sync_n),
         .scan_en          (scan_en),
-        .zone_request     (zone_request),
+        .zone_request     (zone_request_held),
         .zone_write       (zone_write),
         .zone_offset      (zone_offset),
         .zone_wdata       (zone_wdata),
@@ -321,7 +356,7 @@
         .zone_acknowledge (zone_acknowledge),
         .zone_failed      (zone_failed),
         .zone_rdata       (zone_rdata),
-        .enable           (enable),
+        .enable           (enable_held),
         .front_busy       (front_busy),
         .back_busy        (back_busy),
         .wave_open        (wave_open),
@@ -341,7 +376,7 @@
         .clk                  (clk_smp_tree),
         .rst_n                (rst_smp_sync_n),
         .scan_en              (scan_en),
-        .clear_request        (clear_request),
+        .clear_request        (clear_request_held),
         .samples_added        (samples_added),
         .columns_added        (columns_added),
         .wave_ended           (wave_ended),
@@ -363,10 +398,11 @@
         .clk              (clk_smp_tree),
         .rst_n            (rst_smp_sync_n),
         .scan_en          (scan_en),
+        .run              (smp_run),
         .smp_data         (smp_data),
         .smp_valid        (smp_valid),
         .smp_start        (smp_start),
-        .enable           (enable),
+        .enable           (enable_held),
         .abort            (abort),
         .bank_next        (bank_next),
         .start_gain       (start_gain),
@@ -502,6 +538,7 @@
         .rst_n                (rst_smp_sync_n),
         .scan_mode            (scan_mode),
         .scan_en              (scan_en),
+        .run                  (smp_run),
         .lane_req_valid       (lane_req_valid),
         .lane_req_addr        (lane_req_addr),
         .lane_req_late        (lane_req_late),
@@ -523,7 +560,7 @@
         .bank0_holdoff_b      (bank0_holdoff_b),
         .bank1_holdoff_a      (bank1_holdoff_a),
         .bank1_holdoff_b      (bank1_holdoff_b),
-        .zone_event           (zone_event),
+        .zone_event           (zone_event_internal),
         .columns_added        (columns_added),
         .wave_ended           (wave_ended),
         .wave_cut             (wave_cut),
