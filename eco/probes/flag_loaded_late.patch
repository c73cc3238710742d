deliberate test bug: angle_measured is loaded at begin_frame, one cycle after the latch, so a frame latched one
cycle before a pass ends is composited. The tracking run must fail.

--- a/rtl/coord_path.sv
+++ b/rtl/coord_path.sv
@@ -109,7 +109,7 @@
   always_ff @(posedge clk) begin
     if (!reset_copy_n)
       angle_measured <= 1'b0;
-    else if (latch)
+    else if (begin_frame)
       angle_measured <= angle_valid;
   end
 
