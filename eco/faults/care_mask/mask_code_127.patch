deliberate test bug: threshold 127 masks its position in place of 255

--- a/build/care_mask/src/rtl/defect_compare.sv
+++ b/build/care_mask/src/rtl/defect_compare.sv
@@ -88,7 +88,7 @@
   // such a lane never hits, but still carries its difference.
   always_ff @(posedge out_clk) begin
     for (int j = 0; j < 4; j++) begin
-      hit[j] <= lane_valid[j] && (threshold[j*8 +: 8] != 8'hFF)
+      hit[j] <= lane_valid[j] && (threshold[j*8 +: 8] != 8'h7F)
                 && (magnitude[j] >= {threshold[j*8 +: 8], 3'b000});
       diff[j*9 +: 9] <= lane_valid[j] ? rounded[j][8:0] : 9'd0;
     end
