deliberate test bug: angle_measured is held low, so every frame is passed through. The backpressure run must
fail.

--- a/rtl/coord_path.sv
+++ b/rtl/coord_path.sv
@@ -110,7 +110,7 @@
     if (!reset_copy_n)
       angle_measured <= 1'b0;
     else if (latch)
-      angle_measured <= angle_valid;
+      angle_measured <= 1'b0;
   end
 
   // GEOMETRY LATCH
