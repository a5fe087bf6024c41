--- a/rtl/c2d_bilinear.sv
+++ b/rtl/c2d_bilinear.sv
@@ -183,14 +183,19 @@
       .gated_clk  (vertical_clk)
   );
 
-  // A pixel without color carries zero in all three components.
+  // An occluded pixel lands where a nearer pixel is seen, so it gets no
+  // color either. A pixel without color carries zero in all three components.
+  logic blank;
+
+  assign blank = horizontal_no_color || horizontal_occluded;
+
   always_ff @(posedge vertical_clk) begin
     out_data[41:26] <= horizontal_depth;
-    out_data[25:18] <= horizontal_no_color ? 8'd0 : luma;
-    out_data[17:10] <= horizontal_no_color ? 8'd0 : blue;
-    out_data[9:2]   <= horizontal_no_color ? 8'd0 : red;
+    out_data[25:18] <= blank ? 8'd0 : luma;
+    out_data[17:10] <= blank ? 8'd0 : blue;
+    out_data[9:2]   <= blank ? 8'd0 : red;
     out_data[1]     <= horizontal_occluded;
-    out_data[0]     <= horizontal_no_color;
+    out_data[0]     <= blank;
     out_sof         <= horizontal_sof;
   end
 
