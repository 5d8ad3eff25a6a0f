deliberate test bug: code 254 sets the bad-pixel flag in place of 255

--- a/build/bad_pixel/src/rtl/defect_compare.sv
+++ b/build/bad_pixel/src/rtl/defect_compare.sv
@@ -75,7 +75,7 @@
       bad_pixel <= 4'b0000;
     end else begin
       for (int j = 0; j < 4; j++) begin
-        bad_pixel[j] <= (pixel[j*8 +: 8] == 8'hFF);
+        bad_pixel[j] <= (pixel[j*8 +: 8] == 8'hFE);
       end
     end
   end
