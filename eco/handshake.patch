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
diff -ruN a/tb/compare_engine_tb.sv b/tb/compare_engine_tb.sv
--- a/tb/compare_engine_tb.sv
+++ b/tb/compare_engine_tb.sv
@@ -137,6 +137,7 @@
   initial begin
     fail_now = 0;
     wait (fail_now);
+    print_waits();
     $display("BENCH FAIL %s (test %s at %0.3f ns)", fail_reason, test_name, $realtime);
     $error("%s", fail_reason);
     $finish;
@@ -564,6 +565,46 @@
     end
   end
 
+  // ------------------------------------------------------------------
+  // Wait states of undisturbed transfers
+  // ------------------------------------------------------------------
+
+  // wait states ahead of the last ERROR response, its first cycle not counted
+  int plain_waits;
+  int waits_before_error;
+
+  always @(posedge clk_fab) begin
+    if (!hreadyout && !hresp) begin
+      plain_waits++;
+    end else begin
+      if (!hreadyout && hresp) waits_before_error = plain_waits;
+      plain_waits = 0;
+    end
+  end
+
+  localparam int WAITS_MAP_READ  = 0;
+  localparam int WAITS_MAP_WRITE = 1;
+  localparam int WAITS_APPLY     = 2;
+  localparam int WAITS_TIME_OUT  = 3;
+
+  int waits_count [4];
+  int waits_min   [4];
+  int waits_max   [4];
+
+  function automatic void note_waits(input int kind, input int waits);
+    if (waits_count[kind] == 0 || waits < waits_min[kind]) waits_min[kind] = waits;
+    if (waits_count[kind] == 0 || waits > waits_max[kind]) waits_max[kind] = waits;
+    waits_count[kind]++;
+  endfunction
+
+  function automatic void print_waits();
+    string names [4];
+    names = '{"map_read", "map_write", "apply", "time_out"};
+    for (int k = 0; k < 4; k++)
+      if (waits_count[k] > 0)
+        $display("WAITS %s min %0d max %0d over %0d transfers", names[k], waits_min[k], waits_max[k], waits_count[k]);
+  endfunction
+
   // ==================================================================
   // Register and map access
   // ==================================================================
@@ -621,6 +662,7 @@
   task automatic apply_config();
     expect_write(ADDR_CONTROL, 32'h1, OKAY, "apply while idle");
     if (last_waits < 1 || last_waits > 64) fail($sformatf("apply took %0d wait states", last_waits));
+    note_waits(WAITS_APPLY, last_waits);
     applied_from_fabric();
     repeat (4) @(posedge clk_fab);
     wait_status(3'(STATUS_CONFIGURED), 3'b111, 200, "configured after apply");
@@ -636,8 +678,10 @@
         e++;
       end
       ahb_issue();
-      for (int k = 0; k < transfer_count; k++)
+      for (int k = 0; k < transfer_count; k++) begin
         if (transfer_resp[k] != OKAY) fail($sformatf("map write %03h gave %s", transfer_addr[k], resp_name(transfer_resp[k])));
+        note_waits(WAITS_MAP_WRITE, transfer_waits[k]);
+      end
     end
     for (int i = first; i < first + count; i++) begin
       map_shadow[i] = values[i];
@@ -657,8 +701,10 @@
         e++;
       end
       ahb_issue();
-      for (int k = 0; k < transfer_count; k++)
+      for (int k = 0; k < transfer_count; k++) begin
         if (transfer_resp[k] != OKAY) fail($sformatf("map write %03h gave %s", transfer_addr[k], resp_name(transfer_resp[k])));
+        note_waits(WAITS_MAP_WRITE, transfer_waits[k]);
+      end
     end
     for (int i = 0; i < 512; i++) begin
       map_shadow[i] = values[i];
@@ -680,6 +726,7 @@
         int e;
         e = int'(transfer_addr[j][10:2]);
         if (transfer_resp[j] != OKAY) fail($sformatf("%s: map read of entry %0d gave %s", what, e, resp_name(transfer_resp[j])));
+        note_waits(WAITS_MAP_READ, transfer_waits[j]);
         if (map_known[e] && transfer_rdata[j] != map_shadow[e])
           fail($sformatf("%s: map entry %0d reads %08h, expected %08h", what, e, transfer_rdata[j], map_shadow[e]));
       end
@@ -1545,6 +1592,7 @@
     ahb_single(1, ADDR_CONTROL, 32'h1, 3'd2);
     if (last_resp != ERROR || last_waits < 200 || last_waits > 320)
       fail($sformatf("apply with clk_pix stopped gave %s after %0d waits", resp_name(last_resp), last_waits));
+    note_waits(WAITS_TIME_OUT, waits_before_error);
     refused_at_once(77, ~saved, "after a time-out, clk_pix stopped");
 
     // The restarted clk_pix may still answer the timed-out apply, so
@@ -2129,8 +2177,372 @@
                          taken, refused, aborted_count));
   endtask
 
+  // ------------------------------------------------------------------
+  // Fabric reset while clk_pix is stopped in a map read
+  // ------------------------------------------------------------------
+
+  localparam int SECOND_READ  = 0;
+  localparam int SECOND_WRITE = 1;
+  localparam int SECOND_APPLY = 2;
+
+  // clk_pix stops this many clk_fab cycles and picoseconds after the
+  // address phase of the first map read. The picosecond steps are a
+  // quarter of the clk_pix period, so the pixel side is caught in each
+  // step of the handshake.
+  localparam int STOP_CYCLE_FIRST = 3;
+  localparam int STOP_CYCLE_LAST  = 5;
+  localparam int STOP_OFFSETS     = 4;
+  localparam int STOP_STEP_PS     = 1960;
+  localparam int FAB_RESET_CYCLE  = 25;
+  localparam int RESTART_CYCLES   = 10;
+  localparam int TIME_OUT_CYCLES  = 256;
+
+  int    stopped_cases;
+  int    stopped_caught;
+  int    stopped_failures;
+  string stopped_first_failure;
+  int    stopped_edges_min;
+  int    stopped_edges_max;
+  int    stopped_okay  [3];
+  int    stopped_error [3];
+  int    stopped_refused;
+  real   stopped_refused_ns;
+  string case_problem;
+
+  function automatic void case_check(input bit ok, input string why);
+    if (!ok && case_problem == "") case_problem = why;
+  endfunction
+
+  function automatic logic [31:0] pattern_value(input int e);
+    return 32'hA000_0000 + 32'(e) * 32'h0001_0101;
+  endfunction
+
+  // entries 0 to 63 distinct, written only where they differ
+  task automatic map_pattern();
+    transfers_clear();
+    for (int e = 0; e < 64; e++)
+      if (!map_known[e] || map_shadow[e] != pattern_value(e)) transfer_add(1, map_addr(e), pattern_value(e), 3'd2);
+    if (transfer_count == 0) return;
+    ahb_issue();
+    for (int k = 0; k < transfer_count; k++) begin
+      if (transfer_resp[k] != OKAY) fail($sformatf("map write %03h gave %s", transfer_addr[k], resp_name(transfer_resp[k])));
+      note_waits(WAITS_MAP_WRITE, transfer_waits[k]);
+    end
+    for (int e = 0; e < 64; e++) begin
+      map_shadow[e] = pattern_value(e);
+      map_known[e]  = 1;
+    end
+  endtask
+
+  task automatic case_read_entry(input int e, input string what);
+    ahb_single(0, map_addr(e), 0, 3'd2);
+    case_check(last_resp == OKAY, $sformatf("%s: map read of entry %0d gave %s", what, e, resp_name(last_resp)));
+    case_check(last_resp != OKAY || last_rdata == map_shadow[e],
+               $sformatf("%s: map entry %0d reads %08h, expected %08h", what, e, last_rdata, map_shadow[e]));
+    if (last_resp == OKAY && last_rdata == map_shadow[e]) note_waits(WAITS_MAP_READ, last_waits);
+  endtask
+
+  // A read that meets the leftover handshake of the first read may be
+  // refused at once. Reads are repeated until one is served, which must
+  // happen within one undisturbed handshake after clk_pix restarts.
+  task automatic case_probe_entry(input int e, input realtime restart_ns, input string what, output int refused);
+    refused = 0;
+    forever begin
+      ahb_single(0, map_addr(e), 0, 3'd2);
+      if (last_resp == OKAY) break;
+      refused++;
+      case_check(last_resp == ERROR && last_waits <= REFUSE_MAP_WAITS,
+                 $sformatf("%s: map read of entry %0d gave %s after %0d waits", what, e, resp_name(last_resp), last_waits));
+      case_check(transfer_start[0] - restart_ns <= handshake_cycles * FAB_NS,
+                 $sformatf("%s: map read of entry %0d refused %0.1f ns after clk_pix restarted", what, e,
+                           transfer_start[0] - restart_ns));
+      if (transfer_start[0] - restart_ns > stopped_refused_ns) stopped_refused_ns = transfer_start[0] - restart_ns;
+      if (case_problem != "") return;
+    end
+    case_check(last_rdata == map_shadow[e],
+               $sformatf("%s: map entry %0d reads %08h, expected %08h", what, e, last_rdata, map_shadow[e]));
+    if (last_rdata == map_shadow[e]) note_waits(WAITS_MAP_READ, last_waits);
+  endtask
+
+  task automatic case_status(input logic [2:0] want, input string what, output bit reached);
+    logic [2:0] status;
+    reached = 0;
+    for (int k = 0; k < 200; k++) begin
+      read_status(status);
+      if (status == want) begin
+        reached = 1;
+        return;
+      end
+    end
+    case_check(0, $sformatf("%s: STATUS stayed %03b, expected %03b", what, status, want));
+  endtask
+
+  task automatic case_run(input int s, input string what);
+    bit    aborted;
+    string why;
+    valid_mode = VALID_FULL;
+    ready_mode = READY_HIGH;
+    run_begin();
+    run_feed(s, aborted);
+    if (!aborted) run_end(s, aborted);
+    if (aborted) fail($sformatf("%s: unexpected pixel reset", slot_name[s]));
+    settle_pix(4);
+    if (run_compare(s, 1, why)) begin
+      case_check(0, {what, ": ", why});
+      applied_known = 0;
+    end else begin
+      take_latency(s);
+      applied_from_slot(s);
+    end
+  endtask
+
+  task automatic case_apply(input string what);
+    bit configured;
+    ahb_single(1, ADDR_CONTROL, 32'h1, 3'd2);
+    case_check(last_resp == OKAY && last_waits >= 1 && last_waits <= 64,
+               $sformatf("%s: apply gave %s after %0d waits", what, resp_name(last_resp), last_waits));
+    if (last_resp != OKAY) return;
+    note_waits(WAITS_APPLY, last_waits);
+    applied_from_fabric();
+    case_status(3'(STATUS_CONFIGURED), what, configured);
+  endtask
+
+  task automatic wait_address_phase(input logic [11:0] addr, input bit write, input string what);
+    for (int k = 0; k < 200; k++) begin
+      @(posedge clk_fab);
+      if (hsel && htrans[1] && hready && haddr == addr && hwrite == write) return;
+    end
+    fail($sformatf("%s: no address phase at %03h", what, addr));
+  endtask
+
+  // Both resets clear whatever handshake a failed case left, so that the
+  // next case starts clean and one run shows every stop moment.
+  task automatic case_recover();
+    run_enable   = 0;
+    pix_clock_on = 1;
+    between_fab_edges();
+    pulse_reset(RESET_BOTH, RESET_NS);
+    first_status_after_fabric_reset(0, "both resets after a failed case");
+    repeat (10) @(posedge clk_fab);
+    wait_status(3'b000, 3'b111, 20, "STATUS after the resets that follow a failed case");
+    for (int e = 0; e < 64; e++) map_known[e] = 0;
+    apply_config();
+  endtask
+
+  task automatic stopped_map_read(input int kind, input bit time_out, input int stop_cycle, input int stop_ps,
+                                  input int first_entry, input int second_entry, input int old_slot, input int new_slot);
+    string       what;
+    string       outcome;
+    longint      edges_at_address;
+    int          edges;
+    bit          caught;
+    int          first_resp;
+    logic [31:0] first_data;
+    int          first_waits;
+    logic [11:0] second_addr;
+    logic [31:0] second_value;
+    int          second_resp;
+    logic [31:0] second_data;
+    int          third_entry;
+    int          further_slot;
+    bit          configured;
+    realtime     restart_ns;
+    int          refused;
+
+    what = $sformatf("%s after map read %0d%s, clk_pix stopped at cycle %0d + %0d ps",
+                     kind == SECOND_READ ? $sformatf("map read %0d", second_entry) :
+                     kind == SECOND_WRITE ? $sformatf("map write %0d", second_entry) : string'("apply"),
+                     first_entry, time_out ? string'(" timed out") : string'(""), stop_cycle, stop_ps);
+    case_problem = "";
+    third_entry  = (second_entry + 21) % 64;
+    if (third_entry == first_entry) third_entry = (third_entry + 1) % 64;
+
+    // configured and idle
+    if (kind == SECOND_APPLY) setup_case(old_slot);
+    else map_pattern();
+
+    // first map read, clk_pix stopped in its handshake
+    @(posedge clk_fab);
+    ahb_single_start(0, map_addr(first_entry), 0, 0);
+    @(posedge clk_fab);
+    edges_at_address = pix_cycle;
+    repeat (stop_cycle) @(posedge clk_fab);
+    #(stop_ps / 1000.0);
+    pix_clock_on = 0;
+    edges  = int'(pix_cycle - edges_at_address);
+    caught = ahb_go && !hreadyout;
+
+    // the first read times out or the fabric reset cuts it
+    if (time_out) begin
+      ahb_single_wait();
+      first_resp  = last_resp;
+      first_data  = last_rdata;
+      first_waits = last_waits;
+      case_check(first_resp == ERROR && waits_before_error >= TIME_OUT_CYCLES &&
+                 waits_before_error <= TIME_OUT_CYCLES + 4,
+                 $sformatf("%s: map read with clk_pix stopped gave %s after %0d waits", what, resp_name(first_resp),
+                           first_resp == ERROR ? waits_before_error : first_waits));
+      if (first_resp == ERROR) note_waits(WAITS_TIME_OUT, waits_before_error);
+      repeat (5) @(posedge clk_fab);
+    end else begin
+      repeat (FAB_RESET_CYCLE - stop_cycle) @(posedge clk_fab);
+    end
+    #(1.5 + $urandom_range(7000, 0) / 1000.0);
+    pulse_reset(RESET_FAB, RESET_NS);
+    if (!time_out) begin
+      ahb_single_wait();
+      first_resp  = last_resp;
+      first_data  = last_rdata;
+      first_waits = last_waits;
+      if (first_resp != ABORTED) caught = 0;
+      case_check(first_resp != OKAY || first_data == map_shadow[first_entry],
+                 $sformatf("%s: first map read returned %08h, entry %0d holds %08h", what, first_data, first_entry,
+                           map_shadow[first_entry]));
+    end
+    first_status_after_fabric_reset(0, what);
+    wait_status(3'b000, 3'(STATUS_PIX_RESET), 10, {what, ": PIX_RESET after the fabric reset"});
+
+    // second request, clk_pix restarts 10 cycles into it
+    transfers_clear();
+    second_addr  = map_addr(second_entry);
+    second_value = ~pattern_value(second_entry) ^ 32'h0000_5A00;
+    case (kind)
+      SECOND_READ: transfer_add(0, second_addr, 0, 3'd2);
+      SECOND_WRITE: transfer_add(1, second_addr, second_value, 3'd2);
+      default: begin
+        second_addr = ADDR_CONTROL;
+        transfer_add(1, ADDR_PITCH, slot_config[new_slot][0], 3'd2);
+        for (int t = 0; t < reference_taps; t++)
+          for (int i = 0; i < dut_taps; i++)
+            transfer_add(1, coef_addr(t, i), slot_config[new_slot][16 + 8 * t + i], 3'd2);
+        transfer_add(1, ADDR_CONTROL, 32'h1, 3'd2);
+      end
+    endcase
+    ahb_start(0);
+    wait_address_phase(second_addr, kind != SECOND_READ, what);
+    repeat (RESTART_CYCLES) @(posedge clk_fab);
+    #(DRIVE_NS);
+    pix_clock_on = 1;
+    restart_ns   = $realtime;
+    ahb_wait();
+    for (int k = 0; k < transfer_count - 1; k++)
+      if (transfer_resp[k] != OKAY)
+        fail($sformatf("%s: configuration write %03h gave %s", what, transfer_addr[k], resp_name(transfer_resp[k])));
+    second_resp = transfer_resp[transfer_count - 1];
+    second_data = transfer_rdata[transfer_count - 1];
+    case_check(second_resp != ABORTED, $sformatf("%s: second request got no response", what));
+    if (second_resp == OKAY) stopped_okay[kind]++;
+    if (second_resp == ERROR) stopped_error[kind]++;
+
+    // first entry unchanged
+    case_probe_entry(first_entry, restart_ns, {what, ", first entry afterwards"}, refused);
+    if (refused > 0) stopped_refused++;
+
+    // second request carried out, or refused with nothing changed
+    case (kind)
+      SECOND_READ: begin
+        case_check(second_resp != OKAY || second_data == map_shadow[second_entry],
+                   $sformatf("%s: OKAY with %08h, entry %0d holds %08h (entry %0d holds %08h)", what, second_data,
+                             second_entry, map_shadow[second_entry], first_entry, map_shadow[first_entry]));
+        case_status(3'(STATUS_CONFIGURED), what, configured);
+      end
+      SECOND_WRITE: begin
+        logic [31:0] want;
+        want = second_resp == OKAY ? second_value : map_shadow[second_entry];
+        ahb_single(0, second_addr, 0, 3'd2);
+        case_check(last_resp == OKAY && last_rdata == want,
+                   $sformatf("%s: write of %08h answered %s, then entry %0d reads %08h (%s), expected %08h", what,
+                             second_value, resp_name(second_resp), second_entry, last_rdata, resp_name(last_resp),
+                             want));
+        map_shadow[second_entry] = want;
+        case_status(3'(STATUS_CONFIGURED), what, configured);
+      end
+      default: begin
+        fabric_pitch = slot_config[new_slot][0][16:0];
+        for (int t = 0; t < reference_taps; t++)
+          for (int i = 0; i < dut_taps; i++)
+            fabric_coef[t][i] = slot_config[new_slot][16 + 8 * t + i][9:0];
+        case_status(3'(STATUS_CONFIGURED), what, configured);
+        if (configured)
+          case_run(second_resp == OKAY ? new_slot : old_slot,
+                   $sformatf("%s: apply answered %s, run on the %s configuration", what, resp_name(second_resp),
+                             second_resp == OKAY ? string'("new") : string'("old")));
+      end
+    endcase
+
+    // further map read and apply
+    case_read_entry(third_entry, {what, ", further map read"});
+    if (kind == SECOND_APPLY) begin
+      further_slot = applied_known && applied_holds(new_slot) ? old_slot : new_slot;
+      write_config(further_slot);
+      case_apply({what, ", further apply"});
+      if (case_problem == "") case_run(further_slot, {what, ", run after the further apply"});
+    end else begin
+      case_apply({what, ", further apply"});
+    end
+
+    // tally
+    stopped_cases++;
+    if (caught) stopped_caught++;
+    if (edges < stopped_edges_min) stopped_edges_min = edges;
+    if (edges > stopped_edges_max) stopped_edges_max = edges;
+    outcome = $sformatf("%0d clk_pix edges before the stop, first %s, second %s, %0d refused after", edges,
+                        resp_name(first_resp), resp_name(second_resp), refused);
+    if (case_problem == "") begin
+      $display("STOPPED ok   %s: %s", what, outcome);
+    end else begin
+      $display("STOPPED FAIL %s: %s", what, outcome);
+      $display("  %s", case_problem);
+      if (stopped_failures == 0) stopped_first_failure = case_problem;
+      stopped_failures++;
+      case_recover();
+    end
+  endtask
+
+  task automatic stopped_sweep(input int old_slot, input int new_slot);
+    int number;
+    stopped_cases     = 0;
+    stopped_caught    = 0;
+    stopped_failures  = 0;
+    stopped_edges_min = 1 << 30;
+    stopped_edges_max = -1;
+    stopped_refused    = 0;
+    stopped_refused_ns = -1.0e9;
+    for (int kind = 0; kind < 3; kind++) begin
+      stopped_okay[kind]  = 0;
+      stopped_error[kind] = 0;
+    end
+    number = 0;
+    for (int kind = SECOND_READ; kind <= SECOND_APPLY; kind++)
+      for (int time_out = 0; time_out < 2; time_out++)
+        for (int cycle = STOP_CYCLE_FIRST; cycle <= STOP_CYCLE_LAST; cycle++)
+          for (int step = 0; step < STOP_OFFSETS; step++) begin
+            int first_entry;
+            first_entry = (8 + 7 * number) % 64;
+            stopped_map_read(kind, time_out != 0, cycle, step * STOP_STEP_PS, first_entry, (first_entry + 53) % 64,
+                             old_slot, new_slot);
+            number++;
+          end
+    $display("STOPPED %0d cases, %0d caught in the handshake after %0d to %0d clk_pix edges", stopped_cases,
+             stopped_caught, stopped_edges_min, stopped_edges_max);
+    $display("STOPPED second request: read %0d OKAY %0d ERROR, write %0d OKAY %0d ERROR, apply %0d OKAY %0d ERROR",
+             stopped_okay[SECOND_READ], stopped_error[SECOND_READ], stopped_okay[SECOND_WRITE],
+             stopped_error[SECOND_WRITE], stopped_okay[SECOND_APPLY], stopped_error[SECOND_APPLY]);
+    if (stopped_refused > 0)
+      $display("STOPPED %0d cases refused a later read, the last %0.1f ns after clk_pix restarted", stopped_refused,
+               stopped_refused_ns);
+    if (stopped_caught == 0) fail("no stop moment caught the first map read in its handshake");
+    if (stopped_failures > 0)
+      fail($sformatf("%0d of %0d cases with clk_pix stopped across a fabric reset failed, first: %s", stopped_failures,
+                     stopped_cases, stopped_first_failure));
+    else
+      pass_check("stopped map read", $sformatf("%0d cases, own result or ERROR, later requests served", stopped_cases));
+  endtask
+
   task automatic test_reset_map();
     logic [31:0] values [512];
+    string       first;
+    string       second;
     load_slot(0, "map_frac");
     for (int e = 0; e < 512; e++) values[e] = slot_config[0][512 + e] ^ $urandom;
     write_map_entries(0, 512, values);
@@ -2143,6 +2555,16 @@
       sweep_map(kind, 1);
       sweep_map(kind, 0);
     end
+
+    // clk_pix stopped in a map read across a fabric reset
+    find_apply_pair(first, second);
+    load_slot(0, first);
+    load_slot(1, second);
+    setup_case(0);
+    stopped_sweep(0, 1);
+    setup_case(0);
+    run_case(0, VALID_FULL, READY_HIGH, 1, "run after the stopped map reads");
+    print_latency_figure();
   endtask
 
   // ==================================================================
@@ -2392,6 +2814,9 @@
     reference_taps = 8;
     coef_slots     = 8;
     for (int e = 0; e < 512; e++) map_known[e] = 0;
+    for (int k = 0; k < 4; k++) waits_count[k] = 0;
+    plain_waits        = 0;
+    waits_before_error = 0;
 
     // plusargs
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
@@ -2437,6 +2862,7 @@
     settle_pix(20);
     if (!fail_now) begin
       print_case_latency();
+      print_waits();
       $display("bench: %0d clk_pix cycles", pix_cycle);
       $display("BENCH PASS");
       $finish;
