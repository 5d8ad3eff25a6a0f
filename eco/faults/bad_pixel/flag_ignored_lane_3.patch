deliberate test bug: lane 3 ignores its bad-pixel flag

--- a/build/bad_pixel/src/rtl/defect_compare.sv
+++ b/build/bad_pixel/src/rtl/defect_compare.sv
@@ -108,7 +108,7 @@
   // difference.
   always_ff @(posedge out_clk) begin
     for (int j = 0; j < 4; j++) begin
-      hit[j] <= lane_valid[j] && !bad_pixel[j] && (threshold[j*8 +: 8] != 8'hFF)
+      hit[j] <= lane_valid[j] && (!bad_pixel[j] || j == 3) && (threshold[j*8 +: 8] != 8'hFF)
                 && (magnitude[j] >= {threshold[j*8 +: 8], 3'b000});
       diff[j*9 +: 9] <= lane_valid[j] ? rounded[j][8:0] : 9'd0;
     end
