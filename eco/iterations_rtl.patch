--- a/rtl/schio_packet_parser.sv
+++ b/rtl/schio_packet_parser.sv
@@ -85,8 +85,10 @@
   assign config_beat    = beat_valid & ~first & (state == CONFIG);
   assign frame_complete = symbol & last & (symbol_count == LAST_SYMBOL);
 
+  // Eight iterations are held as 0 in the 3-bit iterations register, which the
+  // scheduler's 3-bit iteration count matches after its seventh iteration.
   assign config_legal = (data[3:0] >= 4'd1) & (data[3:0] <= 4'd4)
-                      & (data[7:4] >= 4'd1) & (data[7:4] <= 4'd4)
+                      & (data[7:4] >= 4'd1) & (data[7:4] <= 4'd8)
                       & (data[15:8] != 8'd0);
 
   // --------------------------------------------------------------------
