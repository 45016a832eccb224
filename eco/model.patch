diff -ruN a/model/srt_model.sv b/model/srt_model.sv
--- a/model/srt_model.sv	2026-12-26 16:44:47.481605980 +0000
+++ b/model/srt_model.sv	2026-12-26 17:07:30.838186606 +0000
@@ -14,6 +14,7 @@
   localparam int CELLS_PER_ROW    = 26;
   localparam int TILE_COUNT_MAX   = 8;
   localparam int TILE_COUNT_RESET = 8;
+  localparam int STATUS_CLEAR     = 15;
 
   typedef bit [8*RECORD_BYTES-1:0] record_bits_t;
   typedef bit [8*BEAT_BYTES-1:0]   beat_data_t;
@@ -143,7 +144,11 @@
         drop_partial();
         close_run();
         count = int'(data[3:0]);
-        if (count >= 1 && count <= TILE_COUNT_MAX)
+        // The clear beat's own dropped bytes are cleared with the rest
+        if (count == STATUS_CLEAR) begin
+          err_partial = 1'b0;
+          err_count   = 1'b0;
+        end else if (count >= 1 && count <= TILE_COUNT_MAX)
           tile_count = count;
         else
           err_count = 1'b1;
