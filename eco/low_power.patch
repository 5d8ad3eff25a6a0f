Release 1.6: clock gating of the registers that hold in most cycles.

Every gate is a clock_gate with its test enable on scan_en, so it is open
in shift mode and the 16 chains shift as before. Enables are the load
conditions the registers already had, or registered supersets of them, so
ports, handshakes and latency are release 1.5's cycle for cycle.

Two group gates stop a whole unit's branch of the tree while it idles:
u_segment_gate in each line segment (open while ram_clear is asserted, on
restart or advance, while an access waits or is on the macro's pins, while
a read lands or a captured pair can move; write_turn stays on the free
clock so that the macro's turns fall on release 1.5's cycles) and
u_map_gate in region_map (open while ram_clear is asserted, while the
pixel side has a map access or an apply pending, and while any of its
delay lines, lookups or macro accesses is active). The bank gates sit
below them.

line_segment: segment gate, gates on gather, write data, capture, pair buffers and out_word
config_sync: gates on the held request, configuration copy, read data and both pixel-side banks
region_map: map gate, gates on position, write data, read capture, lookup, entry0, window, threshold, read data
candidate_fifo, candidate_packer: gates on write data, read capture, prefetch ring, output register, record
config_registers, tap_setup, run_control, pixel_input: one gate per bank that holds
ahb_target: pitch_phase and request_phase, so that no gate enable reads hwdata

Register power of release 1.5 on the workload run (typical corner, sign-off's
per-instance power, 63.13 mW in all):

  unit               flops    mW
  line segments      2,880    15.6
  config_sync          849     4.1
  candidate_fifo       512     2.9
  region_map           309     1.7
  config_registers     337     1.4
  tap_setup            148     0.8
  clock tree                  15.2

Share of cycles in which the newly gated flops are clocked, from the enables
in the RTL workload run (test=workload, seed 1, 12,696 pixel clock cycles in
both releases). This is an activity figure, not a power figure.

  unit               flops    clocked
  line segments      2,872    12.1 %
  config_sync          825     0.8 %
  candidate_fifo       456    13.5 %
  config_registers     337     0.3 %
  region_map           309    22.7 %
  tap_setup            148     0.1 %
  candidate_packer      64    19.2 %
  pixel_input           64    23.6 %
  run_control           54    23.7 %

--- a/rtl/ahb_target.sv
+++ b/rtl/ahb_target.sv
@@ -25,6 +25,7 @@
   input  logic        status_pixel_reset,
 
   output logic        pitch_write,
+  output logic        pitch_phase,
   output logic        coef_write,
   output logic [2:0]  write_tap,
   output logic [2:0]  write_sample,
@@ -35,6 +36,7 @@
   input  logic [16:0] pitch,
 
   output logic        request_valid,
+  output logic        request_phase,
   output logic        request_map,
   output logic        request_write,
   output logic [8:0]  request_address,
@@ -156,7 +158,10 @@
 
   assign pitch_in_range = (hwdata[16:0] >= PITCH_MIN) && (hwdata[16:0] <= PITCH_MAX);
 
-  assign pitch_write = (state == STATE_PITCH_CHECK) && pitch_in_range;
+  // pitch_phase and request_phase are decoded from the state alone, so
+  // that the clock gates they enable carry no bus input
+  assign pitch_phase = state == STATE_PITCH_CHECK;
+  assign pitch_write = pitch_phase && pitch_in_range;
   assign write_data = hwdata;
 
   // ------------------------------------------------------------------
@@ -165,6 +170,7 @@
 
   logic data_write;
 
+  assign request_phase = (state == STATE_MAP_START) || (state == STATE_CONTROL_CHECK);
   assign request_valid = (state == STATE_MAP_START) || ((state == STATE_CONTROL_CHECK) && hwdata[0]);
   assign request_map = state == STATE_MAP_START;
   assign request_write = data_write;
--- a/rtl/candidate_fifo.sv
+++ b/rtl/candidate_fifo.sv
@@ -6,6 +6,7 @@
 module candidate_fifo (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
   input  logic        ram_clear,
   input  logic [63:0] record,
   input  logic        record_valid,
@@ -117,27 +118,40 @@
   logic [7:0]  ram_write_addr;
   logic [63:0] ram_din;
   logic [7:0]  ram_read_addr;
+  logic        write_clk;
 
   always_ff @(posedge clk) begin
     if (ram_clear) begin
       ram_wen <= 1'b0;
-      ram_write_addr <= '0;
-      ram_din <= '0;
       ram_ren <= 1'b0;
       ram_read_addr <= '0;
     end else begin
       ram_wen <= store;
       ram_ren <= fetch;
-      if (store) begin
-        ram_write_addr <= write_pointer;
-        ram_din <= record;
-      end
       if (fetch) begin
         ram_read_addr <= read_pointer;
       end
     end
   end
 
+  // Write address and data
+  clock_gate u_write_gate (
+    .clk         (clk),
+    .enable      (ram_clear | store),
+    .test_enable (scan_en),
+    .gclk        (write_clk)
+  );
+
+  always_ff @(posedge write_clk) begin
+    if (ram_clear) begin
+      ram_write_addr <= '0;
+      ram_din <= '0;
+    end else begin
+      ram_write_addr <= write_pointer;
+      ram_din <= record;
+    end
+  end
+
   logic [31:0] low_dout;
   logic [31:0] high_dout;
 
@@ -175,10 +189,19 @@
     .b_dout (high_dout)
   );
 
-  // Read data pin capture
+  // Read data pin capture, loaded at the edge after each read. It is
+  // read only while read_captured is high, in the cycle after that edge.
   logic [63:0] read_data;
+  logic        read_clk;
 
-  always_ff @(posedge clk) begin
+  clock_gate u_read_gate (
+    .clk         (clk),
+    .enable      (read_access),
+    .test_enable (scan_en),
+    .gclk        (read_clk)
+  );
+
+  always_ff @(posedge read_clk) begin
     read_data <= {high_dout, low_dout};
   end
 
@@ -198,6 +221,9 @@
   logic [1:0]  ring_write;
   logic [1:0]  ring_read;
   logic [63:0] prefetch [0:RING_SLOTS-1];
+  logic        prefetch_clk;
+  logic        head_open;
+  logic        output_clk;
 
   assign arrival = read_captured | bypass;
   assign arrival_data = read_captured ? read_data : record;
@@ -226,13 +252,32 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (arrival) begin
-      prefetch[ring_write] <= arrival_data;
-    end
+  clock_gate u_prefetch_gate (
+    .clk         (clk),
+    .enable      (arrival),
+    .test_enable (scan_en),
+    .gclk        (prefetch_clk)
+  );
+
+  always_ff @(posedge prefetch_clk) begin
+    prefetch[ring_write] <= arrival_data;
   end
 
-  always_ff @(posedge clk) begin
+  // cand_ready arrives late from the east edge, so the output gate opens
+  // whenever a record could enter the output register and the register
+  // keeps its own enables. While the gate is closed the register is
+  // either held by cand_ready or about to show cand_valid low, so only
+  // data that cand_valid does not mark can differ.
+  assign head_open = arrival || (prefetch_count != 3'd0);
+
+  clock_gate u_output_gate (
+    .clk         (clk),
+    .enable      (head_open),
+    .test_enable (scan_en),
+    .gclk        (output_clk)
+  );
+
+  always_ff @(posedge output_clk) begin
     if (pop) begin
       cand_data <= prefetch[ring_read];
     end else if (load_output) begin
--- a/rtl/candidate_packer.sv
+++ b/rtl/candidate_packer.sv
@@ -6,6 +6,7 @@
 module candidate_packer (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
   input  logic        valid_in,
   input  logic [3:0]  hit,
   input  logic [35:0] diff,
@@ -15,6 +16,7 @@
 );
 
   logic found;
+  logic record_clk;
 
   assign found = valid_in & (|hit);
 
@@ -26,11 +28,16 @@
     end
   end
 
+  clock_gate u_record_gate (
+    .clk         (clk),
+    .enable      (found),
+    .test_enable (scan_en),
+    .gclk        (record_clk)
+  );
+
   // DIFF3 to DIFF0, HIT, INDEX
-  always_ff @(posedge clk) begin
-    if (found) begin
-      record <= {diff, hit, index};
-    end
+  always_ff @(posedge record_clk) begin
+    record <= {diff, hit, index};
   end
 
 endmodule
--- a/rtl/compare_engine.sv
+++ b/rtl/compare_engine.sv
@@ -95,6 +95,7 @@
   tap_setup #(.TAPS(TAPS)) u_tap_setup (
     .clk          (clk_pix),
     .rst_n        (pix_rst_n),
+    .scan_en      (scan_en),
     .start        (apply_commit),
     .pitch        (applied_pitch),
     .delays       (delays),
@@ -122,6 +123,7 @@
   run_control u_run_control (
     .clk             (clk_pix),
     .rst_n           (pix_rst_n),
+    .scan_en         (scan_en),
     .run_enable      (run_enable),
     .configured      (configured),
     .request_pending (request_pending),
@@ -148,6 +150,7 @@
   pixel_input u_pixel_input (
     .clk          (clk_pix),
     .rst_n        (pix_rst_n),
+    .scan_en      (scan_en),
     .pix_in_data  (pix_in_data),
     .pix_in_valid (pix_in_valid),
     .pix_in_ready (pix_in_ready),
@@ -160,6 +163,7 @@
     line_segment u_segment (
       .clk       (clk_pix),
       .rst_n     (pix_rst_n),
+      .scan_en   (scan_en),
       .ram_clear (ram_clear),
       .restart   (restart),
       .advance   (advance),
@@ -279,20 +283,22 @@
   logic           record_valid;
 
   region_map u_region_map (
-    .clk         (clk_pix),
-    .rst_n       (pix_rst_n),
-    .ram_clear   (ram_clear),
-    .pitch       (applied_pitch),
-    .start_pos   (start_pos),
-    .load_entry0 (load_entry0),
-    .advance     (advance),
-    .threshold   (threshold),
-    .map_commit  (map_commit),
-    .map_write   (map_write),
-    .map_addr    (map_addr),
-    .map_wdata   (map_wdata),
-    .map_rdata   (map_rdata),
-    .map_done    (map_done)
+    .clk             (clk_pix),
+    .rst_n           (pix_rst_n),
+    .scan_en         (scan_en),
+    .ram_clear       (ram_clear),
+    .request_pending (request_pending),
+    .pitch           (applied_pitch),
+    .start_pos       (start_pos),
+    .load_entry0     (load_entry0),
+    .advance         (advance),
+    .threshold       (threshold),
+    .map_commit      (map_commit),
+    .map_write       (map_write),
+    .map_addr        (map_addr),
+    .map_wdata       (map_wdata),
+    .map_rdata       (map_rdata),
+    .map_done        (map_done)
   );
 
   defect_compare u_defect_compare (
@@ -313,6 +319,7 @@
   candidate_packer u_candidate_packer (
     .clk          (clk_pix),
     .rst_n        (pix_rst_n),
+    .scan_en      (scan_en),
     .valid_in     (compared_valid),
     .hit          (hit),
     .diff         (diff),
@@ -324,6 +331,7 @@
   candidate_fifo u_candidate_fifo (
     .clk          (clk_pix),
     .rst_n        (pix_rst_n),
+    .scan_en      (scan_en),
     .ram_clear    (ram_clear),
     .record       (record),
     .record_valid (record_valid),
@@ -342,6 +350,7 @@
   logic        status_configured;
   logic        status_pixel_reset;
   logic        pitch_write;
+  logic        pitch_phase;
   logic        coef_write;
   logic [2:0]  write_tap;
   logic [2:0]  write_sample;
@@ -352,6 +361,7 @@
   logic [16:0] pitch;
   logic [COEF_BITS-1:0] coef;
   logic        request_valid;
+  logic        request_phase;
   logic        request_map;
   logic        request_write;
   logic [8:0]  request_address;
@@ -377,6 +387,7 @@
     .status_configured  (status_configured),
     .status_pixel_reset (status_pixel_reset),
     .pitch_write        (pitch_write),
+    .pitch_phase        (pitch_phase),
     .coef_write         (coef_write),
     .write_tap          (write_tap),
     .write_sample       (write_sample),
@@ -386,6 +397,7 @@
     .coef_read          (coef_read),
     .pitch              (pitch),
     .request_valid      (request_valid),
+    .request_phase      (request_phase),
     .request_map        (request_map),
     .request_write      (request_write),
     .request_address    (request_address),
@@ -398,7 +410,9 @@
   config_registers #(.TAPS(TAPS)) u_config_registers (
     .clk_fab      (clk_fab),
     .rst_fab_n    (rst_fab_n),
+    .scan_en      (scan_en),
     .pitch_write  (pitch_write),
+    .pitch_phase  (pitch_phase),
     .coef_write   (coef_write),
     .write_tap    (write_tap),
     .write_sample (write_sample),
@@ -413,7 +427,9 @@
   config_sync #(.TAPS(TAPS)) u_config_sync (
     .clk_fab            (clk_fab),
     .rst_fab_n          (rst_fab_n),
+    .scan_en            (scan_en),
     .request_valid      (request_valid),
+    .request_phase      (request_phase),
     .request_map        (request_map),
     .request_write      (request_write),
     .request_address    (request_address),
--- a/rtl/config_registers.sv
+++ b/rtl/config_registers.sv
@@ -8,7 +8,9 @@
 ) (
   input  logic                 clk_fab,
   input  logic                 rst_fab_n,
+  input  logic                 scan_en,
   input  logic                 pitch_write,
+  input  logic                 pitch_phase,
   input  logic                 coef_write,
   input  logic [2:0]           write_tap,
   input  logic [2:0]           write_sample,
@@ -23,10 +25,26 @@
   localparam logic [16:0] PITCH_RESET = 17'h01000;
 
   // ------------------------------------------------------------------
+  // Write clock gate
+  // ------------------------------------------------------------------
+
+  // The pitch range check reads hwdata, so the gate opens for every
+  // pitch write on the target state alone, and each register keeps its
+  // own enable.
+  logic write_clk;
+
+  clock_gate u_write_gate (
+    .clk         (clk_fab),
+    .enable      (pitch_phase | coef_write),
+    .test_enable (scan_en),
+    .gclk        (write_clk)
+  );
+
+  // ------------------------------------------------------------------
   // Pitch
   // ------------------------------------------------------------------
 
-  always_ff @(posedge clk_fab or negedge rst_fab_n) begin
+  always_ff @(posedge write_clk or negedge rst_fab_n) begin
     if (!rst_fab_n) begin
       pitch <= PITCH_RESET;
     end else if (pitch_write) begin
@@ -46,7 +64,7 @@
 
       assign selected = coef_write && (write_tap == 3'(t)) && (write_sample == 3'(i));
 
-      always_ff @(posedge clk_fab or negedge rst_fab_n) begin
+      always_ff @(posedge write_clk or negedge rst_fab_n) begin
         if (!rst_fab_n) begin
           coef_table[t][i] <= '0;
         end else if (selected) begin
@@ -70,4 +88,11 @@
     end
   end
 
+  // ------------------------------------------------------------------
+  // Checks
+  // ------------------------------------------------------------------
+
+  // A pitch write always falls in an open cycle of the write gate
+  pitch_gated: assert property (@(posedge clk_fab) disable iff (!rst_fab_n) pitch_write |-> pitch_phase);
+
 endmodule
--- a/rtl/config_sync.sv
+++ b/rtl/config_sync.sv
@@ -8,7 +8,9 @@
 ) (
   input  logic                 clk_fab,
   input  logic                 rst_fab_n,
+  input  logic                 scan_en,
   input  logic                 request_valid,
+  input  logic                 request_phase,
   input  logic                 request_map,
   input  logic                 request_write,
   input  logic [8:0]           request_address,
@@ -143,8 +145,23 @@
   logic [31:0]          held_data;
   logic [16:0]          held_pitch;
   logic [COEF_BITS-1:0] held_coef;
+  logic                 hold_open;
+  logic                 hold_clk;
+  logic                 copy_clk;
+  logic                 answer_clk;
+
+  // request_valid of an apply depends on hwdata, so the gates open on
+  // the target state alone and the registers keep their own enables.
+  assign hold_open = (fabric_state == FABRIC_IDLE) && request_phase && !refuse;
+
+  clock_gate u_hold_gate (
+    .clk         (clk_fab),
+    .enable      (hold_open),
+    .test_enable (scan_en),
+    .gclk        (hold_clk)
+  );
 
-  always_ff @(posedge clk_fab) begin
+  always_ff @(posedge hold_clk) begin
     if (issue) begin
       held_map <= request_map;
       held_write <= request_write;
@@ -155,7 +172,14 @@
 
   // Configuration copy for an apply. It has no reset, so a fabric reset
   // in the handshake cannot change what the pixel side is copying.
-  always_ff @(posedge clk_fab) begin
+  clock_gate u_copy_gate (
+    .clk         (clk_fab),
+    .enable      (hold_open && !request_map),
+    .test_enable (scan_en),
+    .gclk        (copy_clk)
+  );
+
+  always_ff @(posedge copy_clk) begin
     if (issue && !request_map) begin
       held_pitch <= pitch;
       held_coef <= coef;
@@ -163,10 +187,15 @@
   end
 
   // Read data from the pixel side
-  always_ff @(posedge clk_fab) begin
-    if (answer) begin
-      request_rdata <= read_data;
-    end
+  clock_gate u_answer_gate (
+    .clk         (clk_fab),
+    .enable      (answer),
+    .test_enable (scan_en),
+    .gclk        (answer_clk)
+  );
+
+  always_ff @(posedge answer_clk) begin
+    request_rdata <= read_data;
   end
 
   // ------------------------------------------------------------------
@@ -188,6 +217,9 @@
   logic capture;
   logic commit;
   logic map_finish;
+  logic capture_clk;
+  logic applied_clk;
+  logic read_clk;
 
   sync_cell #(.RESET_VALUE(1'b0)) u_sync_request (
     .clk   (clk_pix),
@@ -205,14 +237,19 @@
   assign map_finish = (pixel_state == PIXEL_MAP_WAIT) && map_done;
 
   // Request capture and decision
-  always_ff @(posedge clk_pix) begin
-    if (capture) begin
-      accepted <= accept;
-      pixel_map <= held_map;
-      map_write <= held_write;
-      map_addr <= held_address;
-      map_wdata <= held_data;
-    end
+  clock_gate u_capture_gate (
+    .clk         (clk_pix),
+    .enable      (capture),
+    .test_enable (scan_en),
+    .gclk        (capture_clk)
+  );
+
+  always_ff @(posedge capture_clk) begin
+    accepted <= accept;
+    pixel_map <= held_map;
+    map_write <= held_write;
+    map_addr <= held_address;
+    map_wdata <= held_data;
   end
 
   // Commit two edges after the capture, so a request that a fabric reset
@@ -258,11 +295,16 @@
   end
 
   // Applied configuration, loaded on the edge that raises apply_commit
-  always_ff @(posedge clk_pix) begin
-    if (commit && !pixel_map) begin
-      applied_pitch <= held_pitch;
-      applied_coef <= held_coef;
-    end
+  clock_gate u_applied_gate (
+    .clk         (clk_pix),
+    .enable      (commit && !pixel_map),
+    .test_enable (scan_en),
+    .gclk        (applied_clk)
+  );
+
+  always_ff @(posedge applied_clk) begin
+    applied_pitch <= held_pitch;
+    applied_coef <= held_coef;
   end
 
   // The commit pulses have no reset, so a pixel reset can never cut one
@@ -272,10 +314,22 @@
     map_commit <= commit && pixel_map;
   end
 
-  always_ff @(posedge clk_pix) begin
-    if (map_finish) begin
-      read_data <= map_rdata;
-    end
+  clock_gate u_read_gate (
+    .clk         (clk_pix),
+    .enable      (map_finish),
+    .test_enable (scan_en),
+    .gclk        (read_clk)
+  );
+
+  always_ff @(posedge read_clk) begin
+    read_data <= map_rdata;
   end
 
+  // ------------------------------------------------------------------
+  // Checks
+  // ------------------------------------------------------------------
+
+  // Every issue falls in an open cycle of the hold and copy gates
+  hold_gated: assert property (@(posedge clk_fab) disable iff (!rst_fab_n) issue |-> hold_open);
+
 endmodule
--- a/rtl/line_segment.sv
+++ b/rtl/line_segment.sv
@@ -6,6 +6,7 @@
 module line_segment (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
   input  logic        ram_clear,
   input  logic        restart,
   input  logic        advance,
@@ -19,14 +20,42 @@
   // newest_word + 1, and out_word loads the word delay - 1 addresses
   // behind it, so the segment matches a chain of delay registers.
 
+  logic write_turn;
+  logic write_pending;
+  logic read_pending;
+  logic ram_men;
+  logic read_done;
+  logic capture_move;
+
+  // ------------------------------------------------------------------
+  // Segment clock gate
+  // ------------------------------------------------------------------
+
+  // The segment clock stops only when no register below would change:
+  // no advance, restart or clear, no access waiting or on the pins, no
+  // read landing and no captured pair free to move. ram_clear must keep
+  // it open because the drive registers clear only on clock edges.
+  logic segment_awake;
+  logic segment_clk;
+
+  assign segment_awake = ram_clear | restart | advance | write_pending | read_pending
+                         | ram_men | read_done | capture_move;
+
+  clock_gate u_segment_gate (
+    .clk         (clk),
+    .enable      (segment_awake),
+    .test_enable (scan_en),
+    .gclk        (segment_clk)
+  );
+
   // ------------------------------------------------------------------
   // SRAM turns
   // ------------------------------------------------------------------
 
   // Drive registers loaded while write_turn is high carry a write, the
   // others a read, so the macro never reads and writes on one edge.
-
-  logic write_turn;
+  // write_turn stays on the free-running clock, so the turns fall on the
+  // same cycles as they would without the segment gate.
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -42,8 +71,8 @@
 
   logic [8:0]  newest_word;
   logic [31:0] gather_word;
+  logic        gather_clk;
   logic        pair_complete;
-  logic        write_pending;
   logic        write_due;
   logic        write_now;
 
@@ -51,7 +80,7 @@
   assign write_due     = pair_complete | write_pending;
   assign write_now     = write_due & write_turn;
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge segment_clk or negedge rst_n) begin
     if (!rst_n) begin
       newest_word   <= '1;
       write_pending <= 1'b0;
@@ -64,10 +93,15 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (advance & newest_word[0]) begin
-      gather_word <= in_word;
-    end
+  clock_gate u_gather_gate (
+    .clk         (segment_clk),
+    .enable      (advance & newest_word[0]),
+    .test_enable (scan_en),
+    .gclk        (gather_clk)
+  );
+
+  always_ff @(posedge gather_clk) begin
+    gather_word <= in_word;
   end
 
   // ------------------------------------------------------------------
@@ -84,7 +118,6 @@
   logic [7:0] start_read;
   logic [7:0] read_pair;
   logic       pair_started;
-  logic       read_pending;
   logic       read_due;
   logic       read_now;
 
@@ -94,7 +127,7 @@
   assign start_position = 3'd1 - delay[2:0];
   assign start_read     = 8'((9'd7 - delay) >> 1);
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge segment_clk or negedge rst_n) begin
     if (!rst_n) begin
       output_position <= 3'd0;
       read_pair       <= 8'd3;
@@ -116,20 +149,19 @@
   // SRAM drive registers
   // ------------------------------------------------------------------
 
-  logic        ram_men;
   logic        ram_wen;
   logic        ram_ren;
   logic [7:0]  ram_addr;
   logic [63:0] ram_din;
+  logic        din_clk;
   logic [63:0] ram_dout;
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge segment_clk) begin
     if (ram_clear) begin
       ram_men  <= 1'b0;
       ram_wen  <= 1'b0;
       ram_ren  <= 1'b0;
       ram_addr <= '0;
-      ram_din  <= '0;
     end else begin
       ram_men <= (write_now | read_now) & ~restart;
       ram_wen <= write_now & ~restart;
@@ -139,11 +171,24 @@
       end else if (read_now) begin
         ram_addr <= read_pair;
       end
-      // The pair waits here for its turn, one cycle at most, and the
-      // next pair completes two advances later at the earliest.
-      if (pair_complete) begin
-        ram_din <= {in_word, gather_word};
-      end
+    end
+  end
+
+  // Write data
+  clock_gate u_din_gate (
+    .clk         (segment_clk),
+    .enable      (ram_clear | pair_complete),
+    .test_enable (scan_en),
+    .gclk        (din_clk)
+  );
+
+  // The pair waits here for its turn, one cycle at most, and the next
+  // pair completes two advances later at the earliest.
+  always_ff @(posedge din_clk) begin
+    if (ram_clear) begin
+      ram_din <= '0;
+    end else begin
+      ram_din <= {in_word, gather_word};
     end
   end
 
@@ -161,22 +206,30 @@
   // Read capture
   // ------------------------------------------------------------------
 
-  // The macro holds its output between reads, so the capture register
-  // loads on every edge and keeps the last pair read.
+  // The macro's output register changes only at an edge that samples
+  // A_MEN and A_REN high, which is the edge that raises read_done. The
+  // capture register therefore loads only while read_done is high and
+  // still holds every pair that is read, as the free-running copy did.
 
   logic [63:0] capture;
-  logic        read_done;
+  logic        capture_clk;
   logic [1:0]  read_slot;
   logic        capture_full;
   logic [1:0]  capture_slot;
   logic [1:0]  capture_lead;
-  logic        capture_move;
 
-  always_ff @(posedge clk) begin
+  clock_gate u_capture_gate (
+    .clk         (segment_clk),
+    .enable      (read_done),
+    .test_enable (scan_en),
+    .gclk        (capture_clk)
+  );
+
+  always_ff @(posedge capture_clk) begin
     capture <= ram_dout;
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge segment_clk or negedge rst_n) begin
     if (!rst_n) begin
       read_done    <= 1'b0;
       read_slot    <= 2'd0;
@@ -204,17 +257,32 @@
 
   logic [63:0] pair_even;
   logic [63:0] pair_odd;
+  logic        even_clk;
+  logic        odd_clk;
 
   assign capture_lead = capture_slot - output_position[2:1];
   assign capture_move = capture_full & (capture_lead != 2'd2);
 
-  always_ff @(posedge clk) begin
-    if (capture_move & ~capture_slot[0]) begin
-      pair_even <= capture;
-    end
-    if (capture_move & capture_slot[0]) begin
-      pair_odd <= capture;
-    end
+  clock_gate u_even_gate (
+    .clk         (segment_clk),
+    .enable      (capture_move & ~capture_slot[0]),
+    .test_enable (scan_en),
+    .gclk        (even_clk)
+  );
+
+  clock_gate u_odd_gate (
+    .clk         (segment_clk),
+    .enable      (capture_move & capture_slot[0]),
+    .test_enable (scan_en),
+    .gclk        (odd_clk)
+  );
+
+  always_ff @(posedge even_clk) begin
+    pair_even <= capture;
+  end
+
+  always_ff @(posedge odd_clk) begin
+    pair_odd <= capture;
   end
 
   // ------------------------------------------------------------------
@@ -222,6 +290,7 @@
   // ------------------------------------------------------------------
 
   logic [31:0] leaving_word;
+  logic        out_clk;
 
   always_comb begin
     case (output_position[1:0])
@@ -232,10 +301,15 @@
     endcase
   end
 
-  always_ff @(posedge clk) begin
-    if (advance) begin
-      out_word <= leaving_word;
-    end
+  clock_gate u_out_gate (
+    .clk         (segment_clk),
+    .enable      (advance),
+    .test_enable (scan_en),
+    .gclk        (out_clk)
+  );
+
+  always_ff @(posedge out_clk) begin
+    out_word <= leaving_word;
   end
 
   // ------------------------------------------------------------------
@@ -255,4 +329,21 @@
     @(posedge clk) disable iff (!rst_n) !(pair_started && read_pending)
   );
 
+  // Turns keep running while the segment clock is stopped, so no access
+  // may be due then
+  segment_quiet: assert property (
+    @(posedge clk) disable iff (!rst_n) !segment_awake |-> !write_due && !read_due
+  );
+
+  // The gated capture equals the macro output whenever no read lands,
+  // so it holds what a register loaded on every edge would hold
+  capture_current: assert property (
+    @(posedge clk) disable iff (!rst_n) capture_full && !read_done |-> capture === ram_dout
+  );
+
+  // The macro never writes through, so only reads change its output
+  access_single: assert property (
+    @(posedge clk) disable iff (!rst_n) !(ram_wen && ram_ren)
+  );
+
 endmodule
--- a/rtl/pixel_input.sv
+++ b/rtl/pixel_input.sv
@@ -6,6 +6,7 @@
 module pixel_input (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
   input  logic [31:0] pix_in_data,
   input  logic        pix_in_valid,
   output logic        pix_in_ready,
@@ -19,15 +20,24 @@
   // ------------------------------------------------------------------
 
   // Every input pin lands on a flop with no gate in front, because the
-  // port budget leaves only wire. The entry register therefore loads on
-  // every cycle, and advance is formed after the flops from the valid
-  // and the ready that were seen together.
+  // port budget leaves only wire. The entry register is clocked only
+  // while pix_in_ready is high, the only edges at which a word can
+  // transfer, and the gate acts on its clock alone. advance is formed
+  // after the flops from the valid and the ready that were seen together.
 
   logic [31:0] entry_word;
+  logic        entry_clk;
   logic        valid_seen;
   logic        ready_seen;
 
-  always_ff @(posedge clk) begin
+  clock_gate u_entry_gate (
+    .clk         (clk),
+    .enable      (pix_in_ready),
+    .test_enable (scan_en),
+    .gclk        (entry_clk)
+  );
+
+  always_ff @(posedge entry_clk) begin
     entry_word <= pix_in_data;
   end
 
@@ -49,10 +59,17 @@
   // Stream register S0
   // ------------------------------------------------------------------
 
-  always_ff @(posedge clk) begin
-    if (advance) begin
-      stream_word <= entry_word;
-    end
+  logic stream_clk;
+
+  clock_gate u_stream_gate (
+    .clk         (clk),
+    .enable      (advance),
+    .test_enable (scan_en),
+    .gclk        (stream_clk)
+  );
+
+  always_ff @(posedge stream_clk) begin
+    stream_word <= entry_word;
   end
 
 endmodule
--- a/rtl/region_map.sv
+++ b/rtl/region_map.sv
@@ -6,7 +6,9 @@
 module region_map (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
   input  logic        ram_clear,
+  input  logic        request_pending,
   input  logic [16:0] pitch,
   input  logic [16:0] start_pos,
   input  logic        load_entry0,
@@ -24,18 +26,46 @@
   // included, clears on ram_clear alone. Its assertion is synchronous, so
   // a pixel reset never lands between the bits of a map write.
 
+  localparam int STEP_DELAY = 6;
+
+  logic [STEP_DELAY-1:0] advance_delay;
+  logic [3:0]            load_delay;
+  logic [2:0]            access_delay;
+  logic [2:0]            read_delay;
+  logic [2:0]            lookup_valid;
+  logic                  ram_men;
+
+  // ------------------------------------------------------------------
+  // Map clock gate
+  // ------------------------------------------------------------------
+
+  // The map clock runs while ram_clear is asserted, because the access
+  // and read delays and the drive registers clear only on clock edges.
+  // It also runs while the pixel side has a request pending, so an apply
+  // or map access never waits for the map to wake.
+  logic map_awake;
+  logic map_clk;
+
+  assign map_awake = ram_clear | request_pending | map_commit | load_entry0 | advance
+                     | (|advance_delay) | (|load_delay) | (|access_delay) | (|read_delay)
+                     | (|lookup_valid) | ram_men | map_done;
+
+  clock_gate u_map_gate (
+    .clk         (clk),
+    .enable      (map_awake),
+    .test_enable (scan_en),
+    .gclk        (map_clk)
+  );
+
   // ------------------------------------------------------------------
   // Group step
   // ------------------------------------------------------------------
 
   // The lookup runs on advance delayed by six cycles, so the threshold
   // register loads at edge 10 and no 32-bit delay line is needed.
-  localparam int STEP_DELAY = 6;
-
-  logic [STEP_DELAY-1:0] advance_delay;
-  logic                  step;
+  logic step;
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge map_clk) begin
     if (ram_clear) begin
       advance_delay <= '0;
     end else begin
@@ -54,11 +84,19 @@
   // pitch in front of the lane selection.
   logic [16:0] position;
   logic [16:0] remaining;
+  logic        position_clk;
   logic        cell_end;
 
   assign cell_end = remaining <= 17'd256;
 
-  always_ff @(posedge clk) begin
+  clock_gate u_position_gate (
+    .clk         (map_clk),
+    .enable      (ram_clear | load_entry0 | step),
+    .test_enable (scan_en),
+    .gclk        (position_clk)
+  );
+
+  always_ff @(posedge position_clk) begin
     if (ram_clear) begin
       position <= '0;
       remaining <= '0;
@@ -97,10 +135,9 @@
 
   // load_entry0 reads entry 0 for the wrap register, and the next cycle
   // reads the entry of group 0 into the window.
-  logic [3:0] load_delay;
-  logic       load_window;
+  logic load_window;
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge map_clk) begin
     if (ram_clear) begin
       load_delay <= '0;
     end else begin
@@ -114,10 +151,7 @@
   // Map access from the bus
   // ------------------------------------------------------------------
 
-  logic [2:0] access_delay;
-  logic [2:0] read_delay;
-
-  always_ff @(posedge clk) begin
+  always_ff @(posedge map_clk) begin
     if (ram_clear) begin
       access_delay <= '0;
       read_delay <= '0;
@@ -127,7 +161,7 @@
     end
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge map_clk or negedge rst_n) begin
     if (!rst_n) begin
       map_done <= 1'b0;
     end else begin
@@ -139,27 +173,25 @@
   // SRAM drive registers
   // ------------------------------------------------------------------
 
-  logic        ram_men;
   logic        ram_wen;
   logic        ram_ren;
   logic [8:0]  ram_addr;
   logic [31:0] ram_din;
+  logic        din_clk;
   logic [31:0] ram_dout;
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge map_clk) begin
     if (ram_clear) begin
       ram_men <= 1'b0;
       ram_wen <= 1'b0;
       ram_ren <= 1'b0;
       ram_addr <= '0;
-      ram_din <= '0;
     end else begin
       ram_men <= map_commit | load_entry0 | load_window | step;
       ram_wen <= map_commit & map_write;
       ram_ren <= (map_commit & !map_write) | load_entry0 | load_window | step;
       if (map_commit) begin
         ram_addr <= map_addr;
-        ram_din <= map_wdata;
       end else if (load_entry0) begin
         ram_addr <= '0;
       end else if (load_window) begin
@@ -170,6 +202,22 @@
     end
   end
 
+  // Write data
+  clock_gate u_din_gate (
+    .clk         (map_clk),
+    .enable      (ram_clear | map_commit),
+    .test_enable (scan_en),
+    .gclk        (din_clk)
+  );
+
+  always_ff @(posedge din_clk) begin
+    if (ram_clear) begin
+      ram_din <= '0;
+    end else begin
+      ram_din <= map_wdata;
+    end
+  end
+
   sram_1p_512x32 u_ram (
     .clk  (clk),
     .men  (ram_men),
@@ -180,10 +228,24 @@
     .dout (ram_dout)
   );
 
-  // Read data pin capture
+  // Read data pin capture. A read issued in cycle c lands at edge c + 2,
+  // and the delay bit of its kind is high in the cycle that follows, so
+  // the capture loads at c + 3 as the free-running copy did. Between
+  // reads the macro output holds.
   logic [31:0] read_data;
+  logic        read_clk;
+  logic        read_landed;
 
-  always_ff @(posedge clk) begin
+  assign read_landed = ram_clear | read_delay[1] | load_delay[1] | load_delay[2] | lookup_valid[1];
+
+  clock_gate u_read_gate (
+    .clk         (map_clk),
+    .enable      (read_landed),
+    .test_enable (scan_en),
+    .gclk        (read_clk)
+  );
+
+  always_ff @(posedge read_clk) begin
     read_data <= ram_dout;
   end
 
@@ -193,12 +255,14 @@
 
   // Stage 1 drives the SRAM, stage 2 is the SRAM access, stage 3 holds
   // the captured entry.
-  logic [2:0]  lookup_valid;
+  // The lookup stages shift together whenever a group is in any of them,
+  // so a group's fields move exactly as on a free-running clock.
   logic [11:0] lookup_byte [1:3];
   logic [3:0]  lookup_wraps [1:3];
   logic        lookup_first [1:3];
+  logic        lookup_clk;
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge map_clk) begin
     if (ram_clear) begin
       lookup_valid <= '0;
     end else begin
@@ -206,7 +270,14 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  clock_gate u_lookup_gate (
+    .clk         (map_clk),
+    .enable      (step | lookup_valid[0] | lookup_valid[1]),
+    .test_enable (scan_en),
+    .gclk        (lookup_clk)
+  );
+
+  always_ff @(posedge lookup_clk) begin
     lookup_byte[1] <= lane_byte;
     lookup_wraps[1] <= lane_wraps;
     lookup_first[1] <= position[16:8] == 9'd0;
@@ -225,17 +296,29 @@
   logic [31:0] window_next;
   logic [31:0] window_current;
   logic [63:0] window;
+  logic        entry0_clk;
+  logic        window_clk;
 
-  always_ff @(posedge clk) begin
-    if (load_delay[2]) begin
-      entry0 <= read_data;
-    end
+  clock_gate u_entry0_gate (
+    .clk         (map_clk),
+    .enable      (load_delay[2]),
+    .test_enable (scan_en),
+    .gclk        (entry0_clk)
+  );
+
+  always_ff @(posedge entry0_clk) begin
+    entry0 <= read_data;
   end
 
-  always_ff @(posedge clk) begin
-    if (load_delay[3] || lookup_valid[2]) begin
-      window_next <= read_data;
-    end
+  clock_gate u_window_gate (
+    .clk         (map_clk),
+    .enable      (load_delay[3] | lookup_valid[2]),
+    .test_enable (scan_en),
+    .gclk        (window_clk)
+  );
+
+  always_ff @(posedge window_clk) begin
+    window_next <= read_data;
   end
 
   // A group whose current entry is 0 takes it from the register, so a
@@ -248,6 +331,8 @@
   // ------------------------------------------------------------------
 
   logic [31:0] selected;
+  logic        threshold_clk;
+  logic        rdata_clk;
 
   always_comb begin
     for (int j = 0; j < 4; j++) begin
@@ -261,16 +346,26 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (lookup_valid[2]) begin
-      threshold <= selected;
-    end
+  clock_gate u_threshold_gate (
+    .clk         (map_clk),
+    .enable      (lookup_valid[2]),
+    .test_enable (scan_en),
+    .gclk        (threshold_clk)
+  );
+
+  always_ff @(posedge threshold_clk) begin
+    threshold <= selected;
   end
 
-  always_ff @(posedge clk) begin
-    if (read_delay[2]) begin
-      map_rdata <= read_data;
-    end
+  clock_gate u_rdata_gate (
+    .clk         (map_clk),
+    .enable      (read_delay[2]),
+    .test_enable (scan_en),
+    .gclk        (rdata_clk)
+  );
+
+  always_ff @(posedge rdata_clk) begin
+    map_rdata <= read_data;
   end
 
   // ------------------------------------------------------------------
@@ -285,4 +380,11 @@
   start_in_cell: assert property (@(posedge clk) disable iff (ram_clear || !rst_n) load_entry0 |-> (start_pos < pitch));
   entry_load_idle: assert property (@(posedge clk) disable iff (ram_clear || !rst_n) !(load_entry0 && ((|advance_delay) || (|lookup_valid))));
 
+  // The gated capture equals the macro output in every cycle in which no
+  // read lands, which is what a register loaded on every edge holds
+  read_current: assert property (@(posedge clk) disable iff (!rst_n) !read_landed |-> read_data === ram_dout);
+
+  // A lookup's fields reach stage 3 unchanged from the step that made them
+  lookup_fields: assert property (@(posedge clk) disable iff (ram_clear || !rst_n) lookup_valid[2] |-> (lookup_byte[3] == $past(lane_byte, 3)) && (lookup_wraps[3] == $past(lane_wraps, 3)));
+
 endmodule
--- a/rtl/run_control.sv
+++ b/rtl/run_control.sv
@@ -6,6 +6,7 @@
 module run_control (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
   input  logic        run_enable,
   input  logic        configured,
   input  logic        request_pending,
@@ -36,13 +37,27 @@
   logic [TRACK_STAGES-1:0] advance_delay;
   logic                    ready_sent;
   logic                    in_flight;
+  logic                    track_clk;
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  clock_gate u_track_gate (
+    .clk         (clk),
+    .enable      (advance | (|advance_delay)),
+    .test_enable (scan_en),
+    .gclk        (track_clk)
+  );
+
+  always_ff @(posedge track_clk or negedge rst_n) begin
     if (!rst_n) begin
       advance_delay <= '0;
-      ready_sent <= 1'b0;
     end else begin
       advance_delay <= {advance_delay[TRACK_STAGES-2:0], advance};
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      ready_sent <= 1'b0;
+    end else begin
       ready_sent <= ready_next;
     end
   end
@@ -142,10 +157,18 @@
   // The group count saturates where every lane is valid at any bound.
   logic [13:0] group_count;
   logic [15:0] valid_bound;
+  logic        group_clk;
 
   assign valid_bound = 16'(warmup_bound) + 16'd4;
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  clock_gate u_group_gate (
+    .clk         (clk),
+    .enable      ((state == STATE_START) | advance_delay[VALID_STAGE]),
+    .test_enable (scan_en),
+    .gclk        (group_clk)
+  );
+
+  always_ff @(posedge group_clk or negedge rst_n) begin
     if (!rst_n) begin
       group_count <= '0;
       lane_valid <= '0;
@@ -167,7 +190,16 @@
 
   // index moves on after its group has passed edge 12, so it always
   // shows the group being packed.
-  always_ff @(posedge clk or negedge rst_n) begin
+  logic index_clk;
+
+  clock_gate u_index_gate (
+    .clk         (clk),
+    .enable      ((state == STATE_START) | advance_delay[INDEX_STAGE]),
+    .test_enable (scan_en),
+    .gclk        (index_clk)
+  );
+
+  always_ff @(posedge index_clk or negedge rst_n) begin
     if (!rst_n) begin
       index <= '0;
     end else if (state == STATE_START) begin
--- a/rtl/tap_setup.sv
+++ b/rtl/tap_setup.sv
@@ -8,6 +8,7 @@
 ) (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
   input  logic        start,
   input  logic [16:0] pitch,
   output logic [71:0] delays,
@@ -38,11 +39,20 @@
   logic [5:0]  phase;
   logic        borrow;
   logic [10:0] lag_sum;
+  logic        setup_clk;
 
   assign borrow  = phase < pitch[5:0];
   assign lag_sum = {9'd0, shifts[17:16]} + pitch[16:6] + 11'(borrow);
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  // Every register here changes only on start or while busy
+  clock_gate u_setup_gate (
+    .clk         (clk),
+    .enable      (start | busy),
+    .test_enable (scan_en),
+    .gclk        (setup_clk)
+  );
+
+  always_ff @(posedge setup_clk or negedge rst_n) begin
     if (!rst_n) begin
       step   <= '0;
       busy   <= 1'b0;
@@ -70,7 +80,7 @@
   // Run constants
   // ------------------------------------------------------------------
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge setup_clk or negedge rst_n) begin
     if (!rst_n) begin
       ahead        <= '0;
       warmup_bound <= '0;
