deliberate test bug: a magnitude equal to 8 times the threshold no longer hits

--- a/build/care_mask/src/rtl/defect_compare.sv
+++ b/build/care_mask/src/rtl/defect_compare.sv
@@ -89,7 +89,7 @@
   always_ff @(posedge out_clk) begin
     for (int j = 0; j < 4; j++) begin
       hit[j] <= lane_valid[j] && (threshold[j*8 +: 8] != 8'hFF)
-                && (magnitude[j] >= {threshold[j*8 +: 8], 3'b000});
+                && (magnitude[j] > {threshold[j*8 +: 8], 3'b000});
       diff[j*9 +: 9] <= lane_valid[j] ? rounded[j][8:0] : 9'd0;
     end
   end
