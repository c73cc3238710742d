deliberate test bug: angle_measured is held high, so a frame latched without a measured angle is composited.
The tracking run must fail.

--- a/rtl/coord_path.sv
+++ b/rtl/coord_path.sv
@@ -108,9 +108,9 @@
   // loads 0 anyway, because the same reset clears angle_valid.
   always_ff @(posedge clk) begin
     if (!reset_copy_n)
-      angle_measured <= 1'b0;
+      angle_measured <= 1'b1;
     else if (latch)
-      angle_measured <= angle_valid;
+      angle_measured <= 1'b1;
   end
 
   // GEOMETRY LATCH
