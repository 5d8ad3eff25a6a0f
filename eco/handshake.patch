diff -ruN a/rtl/config_sync.sv b/rtl/config_sync.sv
--- a/rtl/config_sync.sv
+++ b/rtl/config_sync.sv
@@ -44,6 +44,8 @@
   logic        request_level;
   logic        acknowledge;
   logic        acknowledge_seen;
+  logic        pixel_busy;
+  logic        pixel_busy_seen;
   logic        accepted;
   logic [31:0] read_data;
 
@@ -62,6 +64,7 @@
   logic [7:0] timer;
   logic       timeout;
   logic       stalled;
+  logic       recovering;
   logic       refuse;
   logic       issue;
   logic       answer;
@@ -75,11 +78,25 @@
     .q     (acknowledge_seen)
   );
 
+  // The pixel side's busy level reads high after a fabric reset, which
+  // drops the request level on this side alone. Until it reads low the
+  // pixel side may still hold the request that the reset cut, and a new
+  // request would take its acknowledge and could change the held words
+  // that it has yet to copy.
+  sync_cell #(.RESET_VALUE(1'b1)) u_sync_pixel_busy (
+    .clk   (clk_fab),
+    .rst_n (rst_fab_n),
+    .d     (pixel_busy),
+    .q     (pixel_busy_seen)
+  );
+
   assign timeout = timer == TIMEOUT_LAST;
 
   // A time-out leaves the pixel side in an unknown step of the handshake,
-  // so every later request is refused until the pixel domain is reset.
-  assign refuse = status_pixel_reset || stalled;
+  // so every later request is refused until PIX_RESET reads 1, after a
+  // pixel or a fabric reset. After a fabric reset requests are refused
+  // until the pixel side has been seen idle.
+  assign refuse = status_pixel_reset || stalled || recovering;
 
   assign issue = (fabric_state == FABRIC_IDLE) && request_valid && !refuse;
   assign answer = (fabric_state == FABRIC_WAIT_ACK) && acknowledge_seen;
@@ -90,6 +107,7 @@
       request_level <= 1'b0;
       timer <= '0;
       stalled <= 1'b0;
+      recovering <= 1'b1;
       request_done <= 1'b0;
       request_okay <= 1'b0;
     end else begin
@@ -99,12 +117,15 @@
       if (status_pixel_reset) begin
         stalled <= 1'b0;
       end
+      if (!pixel_busy_seen) begin
+        recovering <= 1'b0;
+      end
       case (fabric_state)
         FABRIC_IDLE: begin
           timer <= '0;
           if (request_valid && refuse) begin
             request_done <= 1'b1;
-          end else if (issue && !acknowledge_seen) begin
+          end else if (issue && !acknowledge_seen && !pixel_busy_seen) begin
             request_level <= 1'b1;
             fabric_state <= FABRIC_WAIT_ACK;
           end else if (issue) begin
@@ -116,7 +137,7 @@
             stalled <= timeout;
             request_done <= 1'b1;
             fabric_state <= FABRIC_IDLE;
-          end else if (!acknowledge_seen) begin
+          end else if (!acknowledge_seen && !pixel_busy_seen) begin
             request_level <= 1'b1;
             fabric_state <= FABRIC_WAIT_ACK;
           end
@@ -138,7 +159,8 @@
     end
   end
 
-  // Held request, stable while the handshake runs
+  // Held request, stable while the handshake runs. No request is issued
+  // while the pixel side may still copy the words of an earlier one.
   logic                 held_map;
   logic                 held_write;
   logic [8:0]           held_address;
@@ -228,11 +250,16 @@
     .q     (request_seen)
   );
 
-  // Taken straight from the synchronizer, so run_control holds IDLE on
-  // the same edge that samples accept.
+  // Taken straight from the synchronizer, so run_control holds IDLE from
+  // the first edge that sees the request, before the edge that samples
+  // accept.
   assign request_pending = request_seen || (pixel_state != PIXEL_IDLE);
 
-  assign capture = (pixel_state == PIXEL_IDLE) && request_seen;
+  // The capture waits for a second edge that sees the request, so that
+  // after a stop of clk_pix a synchronizer stage still holding a request
+  // that a fabric reset dropped can at most start a capture that the
+  // next edges drop again.
+  assign capture = (pixel_state == PIXEL_IDLE) && request_seen && pixel_busy;
   assign commit = (pixel_state == PIXEL_HOLD_SECOND) && request_seen && accepted;
   assign map_finish = (pixel_state == PIXEL_MAP_WAIT) && map_done;
 
@@ -252,8 +279,21 @@
     map_wdata <= held_data;
   end
 
-  // Commit two edges after the capture, so a request that a fabric reset
-  // drops in the meantime changes nothing
+  // Busy from the edge after the synchronized request rises until the
+  // pixel side is idle again with the request seen low. It falls on the
+  // edge that drops the acknowledge.
+  always_ff @(posedge clk_pix or negedge rst_n) begin
+    if (!rst_n) begin
+      pixel_busy <= 1'b0;
+    end else begin
+      pixel_busy <= request_seen || (pixel_state == PIXEL_MAP_WAIT);
+    end
+  end
+
+  // Commit two edges after the capture, if the synchronized request is
+  // still high: a request that the fabric drops before the edge that
+  // captures it changes nothing. One dropped later is carried out, also
+  // when clk_pix stops in between and restarts after a fabric reset.
   always_ff @(posedge clk_pix or negedge rst_n) begin
     if (!rst_n) begin
       pixel_state <= PIXEL_IDLE;
@@ -261,7 +301,7 @@
     end else begin
       case (pixel_state)
         PIXEL_IDLE: begin
-          if (request_seen) begin
+          if (capture) begin
             pixel_state <= PIXEL_HOLD_FIRST;
           end
         end
