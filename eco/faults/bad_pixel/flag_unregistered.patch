deliberate test bug: the hit stage decodes code 255 from the sorter output, which by then
holds the next group, in place of the flag register

--- a/build/bad_pixel/src/rtl/defect_compare.sv
+++ b/build/bad_pixel/src/rtl/defect_compare.sv
@@ -108,7 +108,7 @@
   // difference.
   always_ff @(posedge out_clk) begin
     for (int j = 0; j < 4; j++) begin
-      hit[j] <= lane_valid[j] && !bad_pixel[j] && (threshold[j*8 +: 8] != 8'hFF)
+      hit[j] <= lane_valid[j] && (pixel[j*8 +: 8] != 8'hFF) && (threshold[j*8 +: 8] != 8'hFF)
                 && (magnitude[j] >= {threshold[j*8 +: 8], 3'b000});
       diff[j*9 +: 9] <= lane_valid[j] ? rounded[j][8:0] : 9'd0;
     end
