diff -ru a/rtl/record_queue.v b/rtl/record_queue.v
--- a/rtl/record_queue.v	2026-12-21 00:28:26.975347086 +0000
+++ b/rtl/record_queue.v	2026-12-21 01:17:37.639835061 +0000
@@ -12,7 +12,7 @@
     output wire        fifo_write,
     output wire [57:0] fifo_write_data,
     output wire        fifo_wr_in_reset,
-    output reg  [1:0]  dropped_count
+    output reg  [2:0]  dropped_count
 );
 
     reg  [1:0]   write_pointer;
@@ -71,6 +71,25 @@
         end
     endgenerate
 
+    // Keep the last three FIFO writes.
+    // The FIFO's write side enters reset just after the second or third clk_smp edge that follows
+    // the display reset's assertion, so the writes of those edges are lost. They are counted as drops
+    // in the first cycle of the reset. At an ordinary phase the oldest of them was written before the
+    // assertion and is counted too.
+    reg  [2:0] write_history;
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            write_history <= 3'd0;
+        end else if (fifo_wr_in_reset) begin
+            write_history <= 3'd0;
+        end else begin
+            write_history <= {write_history[1:0], fifo_write};
+        end
+    end
+
+    wire [2:0] lost_writes = fifo_wr_in_reset ? {2'd0, write_history[0]} + {2'd0, write_history[1]} + {2'd0, write_history[2]} : 3'd0;
+
     // Update pointers, count and drops
     wire [2:0] accepted = {2'd0, accept_a} + {2'd0, accept_b};
 
@@ -79,12 +98,12 @@
             write_pointer <= 2'd0;
             read_pointer <= 2'd0;
             count <= 3'd0;
-            dropped_count <= 2'd0;
+            dropped_count <= 3'd0;
         end else begin
             write_pointer <= write_pointer + accepted[1:0];
             read_pointer <= read_pointer + {1'b0, pop};
             count <= count + accepted - {2'd0, pop};
-            dropped_count <= {1'b0, push_a_valid & ~accept_a} + {1'b0, push_b_valid & ~accept_b} + {1'b0, pop & fifo_wr_in_reset};
+            dropped_count <= {2'd0, push_a_valid & ~accept_a} + {2'd0, push_b_valid & ~accept_b} + {2'd0, pop & fifo_wr_in_reset} + lost_writes;
         end
     end
 
diff -ru a/rtl/trigger_back.v b/rtl/trigger_back.v
--- a/rtl/trigger_back.v	2026-12-21 00:28:26.976241940 +0000
+++ b/rtl/trigger_back.v	2026-12-21 01:17:11.744066074 +0000
@@ -2,6 +2,7 @@
 module trigger_back (
     input  wire        clk,
     input  wire        rst_n,
+    input  wire        scan_mode,
     input  wire        scan_en,
     input  wire [3:0]  lane_req_valid,
     input  wire [31:0] lane_req_addr,
@@ -164,7 +165,7 @@
     wire        fifo_room;
     wire        fifo_write;
     wire [57:0] fifo_write_data;
-    wire [1:0]  dropped_count;
+    wire [2:0]  dropped_count;
 
     record_queue u_record_queue (
         .clk              (clk),
@@ -182,14 +183,19 @@
         .dropped_count    (dropped_count)
     );
 
-    assign record_dropped_count = {1'b0, dropped_count};
+    assign record_dropped_count = dropped_count;
+
+    // Reset the FIFO's write side from the queue's synchronized copy of the display reset.
+    // A display reset then clears it just after the clk_smp edge at which the queue starts to drop,
+    // and never in mid-cycle under the queue's registers. rst_smp_n still clears it at once.
+    wire rst_fifo_write_n = rst_n & (~fifo_wr_in_reset | scan_mode);
 
     // Pass the records to clk_disp
     wire [57:0] fifo_read_data;
 
     record_fifo u_record_fifo (
         .write_clk   (clk),
-        .write_rst_n (rst_fifo_wr_n),
+        .write_rst_n (rst_fifo_write_n),
         .write_valid (fifo_write),
         .write_data  (fifo_write_data),
         .write_room  (fifo_room),
diff -ru a/rtl/zone_trigger.v b/rtl/zone_trigger.v
--- a/rtl/zone_trigger.v	2026-12-21 00:28:26.976510727 +0000
+++ b/rtl/zone_trigger.v	2026-12-21 01:17:11.744786278 +0000
@@ -72,7 +72,6 @@
     // Reset synchronizers
     wire rst_smp_sync_n;
     wire rst_cfg_sync_n;
-    wire rst_disp_sync_n;
     wire rst_fifo_wr_n;
     wire rst_fifo_rd_n;
     wire rst_fifo_n = rst_smp_n & rst_disp_n;
@@ -91,13 +90,6 @@
         .rst_n_out (rst_cfg_sync_n)
     );
 
-    reset_sync u_rst_disp (
-        .clk       (clk_disp_tree),
-        .rst_n_in  (rst_disp_n),
-        .scan_mode (scan_mode),
-        .rst_n_out (rst_disp_sync_n)
-    );
-
     reset_sync u_rst_fifo_wr (
         .clk       (clk_smp_tree),
         .rst_n_in  (rst_fifo_n),
@@ -508,6 +500,7 @@
     trigger_back u_trigger_back (
         .clk                  (clk_smp_tree),
         .rst_n                (rst_smp_sync_n),
+        .scan_mode            (scan_mode),
         .scan_en              (scan_en),
         .lane_req_valid       (lane_req_valid),
         .lane_req_addr        (lane_req_addr),
