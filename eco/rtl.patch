diff -ruN a/rtl/mersin_srt.v b/rtl/mersin_srt.v
--- a/rtl/mersin_srt.v	2026-12-26 16:44:47.470820587 +0000
+++ b/rtl/mersin_srt.v	2026-12-26 16:45:06.219165462 +0000
@@ -195,6 +195,7 @@
     wire [7:0]   run_length;
     wire [3:0]   cfg_count;
     wire         err_count;
+    wire         status_clear;
     wire [7:0]   key_ready;
     wire [639:0] key_data;
     wire [71:0]  key_slot;
@@ -203,13 +204,14 @@
     wire [7:0]   mask;
 
     srt_cfg u_cfg (
-        .clk        (clk),
-        .rst_n      (core_rst_n),
-        .cfg_valid  (cfg_valid),
-        .cfg_count  (cfg_count),
-        .tile_count (tile_count),
-        .run_length (run_length),
-        .err_count  (err_count)
+        .clk          (clk),
+        .rst_n        (core_rst_n),
+        .cfg_valid    (cfg_valid),
+        .cfg_count    (cfg_count),
+        .tile_count   (tile_count),
+        .run_length   (run_length),
+        .err_count    (err_count),
+        .status_clear (status_clear)
     );
 
     srt_key_deal u_key_deal (
@@ -763,12 +765,20 @@
             stat_busy <= ~unit_idle;
             if (err_partial)
                 stat_err_partial <= 1'b1;
+            else if (status_clear)
+                stat_err_partial <= 1'b0;
             if (err_count)
                 stat_err_count <= 1'b1;
+            else if (status_clear)
+                stat_err_count <= 1'b0;
             if (bist_refused)
                 stat_err_bist <= 1'b1;
+            else if (status_clear)
+                stat_err_bist <= 1'b0;
             if (write_wait)
                 stat_err_wait <= 1'b1;
+            else if (status_clear)
+                stat_err_wait <= 1'b0;
         end
     end
 
diff -ruN a/rtl/srt_cfg.v b/rtl/srt_cfg.v
--- a/rtl/srt_cfg.v	2026-12-26 16:44:47.470934129 +0000
+++ b/rtl/srt_cfg.v	2026-12-26 16:44:57.059412354 +0000
@@ -12,13 +12,17 @@
 
     output reg  [3:0] tile_count,
     output reg  [7:0] run_length,
-    output reg        err_count
+    output reg        err_count,
+    output wire       status_clear
 );
 
     localparam [7:0] ROW_CELLS = CELLS_PER_ROW;
 
     wire legal = (cfg_count != 4'd0) & (cfg_count <= 4'd8);
 
+    // Count 15 is no tile count but a clear of the sticky error flags
+    assign status_clear = cfg_valid & (cfg_count == 4'd15);
+
     always @(posedge clk) begin
         if (!rst_n) begin
             tile_count <= 4'd8;
@@ -30,7 +34,7 @@
                 tile_count <= cfg_count;
                 run_length <= {4'd0, cfg_count} * ROW_CELLS;
             end
-            err_count <= cfg_valid & ~legal;
+            err_count <= cfg_valid & ~legal & ~status_clear;
         end
     end
 
