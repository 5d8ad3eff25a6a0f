// ====================================================================
// compare_engine_tb.sv
// Self-checking top-level testbench of the compare engine
// ====================================================================

`timescale 1ns/1ps

module compare_engine_tb;

  // ==================================================================
  // Device under test
  // ==================================================================

  logic        clk_pix;
  logic        clk_fab;
  logic        rst_pix_n;
  logic        rst_fab_n;
  logic [31:0] pix_in_data;
  logic        pix_in_valid;
  logic        pix_in_ready;
  logic [63:0] cand_data;
  logic        cand_valid;
  logic        cand_ready;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;
  logic        run_enable;
  logic        run_busy;
  logic        test_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // single target on the bus
  assign hready = hreadyout;

  compare_engine dut (
    .pix_in_data  (pix_in_data),
    .pix_in_valid (pix_in_valid),
    .pix_in_ready (pix_in_ready),
    .cand_data    (cand_data),
    .cand_valid   (cand_valid),
    .cand_ready   (cand_ready),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hreadyout    (hreadyout),
    .hrdata       (hrdata),
    .hresp        (hresp),
    .run_enable   (run_enable),
    .run_busy     (run_busy),
    .clk_pix      (clk_pix),
    .clk_fab      (clk_fab),
    .rst_pix_n    (rst_pix_n),
    .rst_fab_n    (rst_fab_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==================================================================
  // Constants
  // ==================================================================

  localparam int MAX_WORDS   = 1 << 18;
  localparam int MAX_RECORDS = 1 << 16;
  localparam int SLOTS       = 3;
  localparam int LATENCY     = 14;
  localparam int PITCH_LOW   = 4096;
  localparam int PITCH_HIGH  = 130560;
  localparam int RESET_NS    = 80;
  localparam int FAB_NS      = 10;

  // Inputs change this long after the clock edge. A non-blocking drive
  // from a process woken by the edge can reach the engine at that same
  // edge in the simulator, so every drive is delayed instead.
  localparam real DRIVE_NS = 1.0;

  localparam logic [11:0] ADDR_CONTROL = 12'h000;
  localparam logic [11:0] ADDR_STATUS  = 12'h004;
  localparam logic [11:0] ADDR_PITCH   = 12'h008;
  localparam logic [11:0] ADDR_INFO    = 12'h00C;
  localparam logic [11:0] ADDR_COEF    = 12'h100;
  localparam logic [11:0] ADDR_MAP     = 12'h800;

  localparam int OKAY    = 0;
  localparam int ERROR   = 1;
  localparam int ABORTED = 2;

  localparam int STATUS_BUSY       = 1;
  localparam int STATUS_CONFIGURED = 2;
  localparam int STATUS_PIX_RESET  = 4;

  localparam int VALID_FULL   = 0;
  localparam int VALID_RANDOM = 1;
  localparam int READY_HIGH   = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALL  = 2;

  localparam int RESET_PIX  = 1;
  localparam int RESET_FAB  = 2;
  localparam int RESET_BOTH = 3;

  // ==================================================================
  // Settings and reporting
  // ==================================================================

  string test_name;
  string case_dir;
  int    seed;
  real   period_ns;
  real   watchdog_us;
  bit    monitor_on;

  // A failure is reported by one process, so that the many calls stay
  // small in the compiled model. The first reason wins.
  string fail_reason;
  bit    fail_now;

  function automatic void fail(input string why);
    if (!fail_now) fail_reason = why;
    fail_now = 1;
  endfunction

  initial begin
    fail_now = 0;
    wait (fail_now);
    $display("BENCH FAIL %s (test %s at %0.3f ns)", fail_reason, test_name, $realtime);
    $error("%s", fail_reason);
    $finish;
  end

  function automatic void pass_check(input string what, input string detail);
    $display("CHECK %-24s ok  %s", what, detail);
  endfunction

  function automatic string reset_name(input int kind);
    return kind == RESET_PIX ? "pixel" : kind == RESET_FAB ? "fabric" : "both";
  endfunction

  // ==================================================================
  // Clocks
  // ==================================================================

  int  pix_high_ps;
  int  pix_low_ps;
  bit  pix_clock_on;
  bit  clocks_go;

  initial begin
    clk_pix = 0;
    wait (clocks_go);
    forever begin
      #(pix_low_ps / 1000.0);
      clk_pix = pix_clock_on;
      #(pix_high_ps / 1000.0);
      clk_pix = 0;
    end
  end

  // clk_fab starts at a seeded offset so its phase to clk_pix differs per run
  initial begin
    clk_fab = 0;
    wait (clocks_go);
    #($urandom_range(9999, 0) / 1000.0);
    forever begin
      #(FAB_NS / 2.0);
      clk_fab = ~clk_fab;
    end
  end

  // ==================================================================
  // Case files
  // ==================================================================

  // per slot
  string       slot_name    [SLOTS];
  int          slot_word_count   [SLOTS];
  int          slot_record_count [SLOTS];
  logic [31:0] slot_config     [SLOTS][1024];
  logic [31:0] slot_input      [SLOTS][MAX_WORDS];
  logic [95:0] slot_expected     [SLOTS][MAX_RECORDS];

  logic [31:0] file_config [1024];
  logic [31:0] file_input  [MAX_WORDS];
  logic [95:0] file_expected [MAX_RECORDS];

  int dut_taps;

  // Loop bounds are variables, so that the simulator does not unroll the
  // loops into one very long compiled function.
  int reference_taps;
  int coef_slots;

  function automatic bit file_present(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 0;
    $fclose(fd);
    return 1;
  endfunction

  function automatic bit file_missing(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("case file %s is missing", path));
      return 1;
    end
    $fclose(fd);
    return 0;
  endfunction

  function automatic void load_config_file(input string name);
    string path;
    path = {case_dir, "/", name, ".cfg"};
    if (file_missing(path)) return;
    for (int i = 0; i < 1024; i++) file_config[i] = 32'hA5A5_5A5A;
    $readmemh(path, file_config);
    for (int i = 0; i < 1024; i++)
      if (file_config[i] == 32'hA5A5_5A5A) fail($sformatf("%s is short (line %0d missing)", path, i));
  endfunction

  function automatic void load_slot(input int s, input string name);
    string path;
    int    words;
    int    records;
    load_config_file(name);
    if (fail_now) return;
    words   = int'(file_config[1]);
    records = int'(file_config[2]);
    if (words < 0 || words >= MAX_WORDS)
      fail($sformatf("case %s has %0d words, the bench holds %0d", name, words, MAX_WORDS - 1));
    if (records < 0 || records >= MAX_RECORDS)
      fail($sformatf("case %s has %0d records, the bench holds %0d", name, records, MAX_RECORDS - 1));
    if (int'(file_config[3]) != dut_taps)
      fail($sformatf("case %s is built for TAPS = %0d, INFO reads %0d", name, file_config[3], dut_taps));
    if (file_config[0] < PITCH_LOW || file_config[0] > PITCH_HIGH)
      fail($sformatf("case %s has pitch code %0d out of range", name, file_config[0]));
    if (fail_now) return;

    // input words
    path = {case_dir, "/", name, ".in"};
    if (file_missing(path)) return;
    if (words > 0) file_input[words - 1] = 32'hDEAD_BEEF;
    file_input[words] = 32'hDEAD_BEEF;
    if (words > 0) $readmemh(path, file_input);
    if (words > 0 && file_input[words - 1] == 32'hDEAD_BEEF) fail($sformatf("%s has fewer than %0d words", path, words));
    if (file_input[words] != 32'hDEAD_BEEF) fail($sformatf("%s has more than %0d words", path, words));

    // expected records
    path = {case_dir, "/", name, ".rec"};
    if (file_missing(path)) return;
    if (records > 0) file_expected[records - 1] = '1;
    file_expected[records] = '1;
    if (records > 0) $readmemh(path, file_expected);
    if (records > 0 && file_expected[records - 1] == '1) fail($sformatf("%s has fewer than %0d records", path, records));
    if (file_expected[records] != '1) fail($sformatf("%s has more than %0d records", path, records));
    for (int k = 0; k < records; k++) begin
      int g;
      g = int'(file_expected[k][95:64]);
      if (g < 1 || g >= words || (k > 0 && g <= int'(file_expected[k - 1][95:64])))
        fail($sformatf("%s record %0d has group %0d out of order or range", path, k, g));
    end

    slot_name[s]    = name;
    slot_word_count[s]   = words;
    slot_record_count[s] = records;
    for (int i = 0; i < 1024; i++) slot_config[s][i] = file_config[i];
    for (int w = 0; w < words; w++) slot_input[s][w] = file_input[w];
    for (int k = 0; k < records; k++) slot_expected[s][k] = file_expected[k];
  endfunction

  function automatic bit same_config(input int a, input int b);
    if (slot_config[a][0] != slot_config[b][0]) return 0;
    for (int t = 0; t < reference_taps; t++)
      for (int i = 0; i < dut_taps; i++)
        if (slot_config[a][16 + 8 * t + i][9:0] != slot_config[b][16 + 8 * t + i][9:0]) return 0;
    return 1;
  endfunction

  function automatic bit same_map(input int a, input int b, input int from);
    for (int e = from; e < 512; e++)
      if (slot_config[a][512 + e] != slot_config[b][512 + e]) return 0;
    return 1;
  endfunction

  // ==================================================================
  // Known state of the engine
  // ==================================================================

  logic [16:0] fabric_pitch;
  logic [9:0]  fabric_coef   [8][8];
  bit          fabric_known;
  logic [16:0] applied_pitch;
  logic [9:0]  applied_coef  [8][8];
  bit          applied_known;
  logic [31:0] map_shadow    [512];
  bit          map_known     [512];

  function automatic void fabric_after_reset();
    fabric_pitch = 17'h01000;
    for (int t = 0; t < reference_taps; t++)
      for (int i = 0; i < coef_slots; i++)
        fabric_coef[t][i] = 0;
    fabric_known = 1;
  endfunction

  function automatic bit fabric_holds(input int s);
    if (!fabric_known || fabric_pitch != slot_config[s][0][16:0]) return 0;
    for (int t = 0; t < reference_taps; t++)
      for (int i = 0; i < dut_taps; i++)
        if (fabric_coef[t][i] != slot_config[s][16 + 8 * t + i][9:0]) return 0;
    return 1;
  endfunction

  function automatic bit applied_holds(input int s);
    if (!applied_known || applied_pitch != slot_config[s][0][16:0]) return 0;
    for (int t = 0; t < reference_taps; t++)
      for (int i = 0; i < dut_taps; i++)
        if (applied_coef[t][i] != slot_config[s][16 + 8 * t + i][9:0]) return 0;
    return 1;
  endfunction

  function automatic void applied_from_fabric();
    applied_pitch = fabric_pitch;
    for (int t = 0; t < reference_taps; t++)
      for (int i = 0; i < coef_slots; i++)
        applied_coef[t][i] = fabric_coef[t][i];
    applied_known = 1;
  endfunction

  function automatic void applied_from_slot(input int s);
    applied_pitch = slot_config[s][0][16:0];
    for (int t = 0; t < reference_taps; t++)
      for (int i = 0; i < coef_slots; i++)
        applied_coef[t][i] = i < dut_taps ? slot_config[s][16 + 8 * t + i][9:0] : 10'd0;
    applied_known = 1;
  endfunction

  // ==================================================================
  // AHB-Lite master
  // ==================================================================

  localparam int MAX_TRANSFERS = 64;

  int          transfer_count;
  logic        transfer_write [MAX_TRANSFERS];
  logic [11:0] transfer_addr  [MAX_TRANSFERS];
  logic [2:0]  transfer_size  [MAX_TRANSFERS];
  logic [31:0] transfer_wdata [MAX_TRANSFERS];
  logic [31:0] transfer_rdata [MAX_TRANSFERS];
  int          transfer_resp  [MAX_TRANSFERS];
  int          transfer_waits [MAX_TRANSFERS];
  realtime     transfer_start [MAX_TRANSFERS];
  bit          fab_reset_seen;
  bit          pix_reset_seen;

  always @(negedge rst_fab_n) fab_reset_seen = 1;
  always @(negedge rst_pix_n) pix_reset_seen = 1;

  function automatic void transfers_clear();
    transfer_count = 0;
  endfunction

  function automatic void transfer_add(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                                       input logic [2:0] size);
    transfer_write[transfer_count] = write;
    transfer_addr[transfer_count]  = addr;
    transfer_wdata[transfer_count] = wdata;
    transfer_size[transfer_count]  = size;
    transfer_count++;
  endfunction

  // idle cycles carry random address and control, which the target must ignore
  task automatic bus_idle();
    hsel   = 1'($urandom);
    htrans = 2'b00;
    haddr  = 12'($urandom);
    hwrite = 1'($urandom);
    hsize  = 3'($urandom);
  endtask

  task automatic bus_present(input int k);
    hsel   = 1;
    htrans = 2'b10;
    haddr  = transfer_addr[k];
    hwrite = transfer_write[k];
    hsize  = transfer_size[k];
  endtask

  // The master runs in a process of its own and takes its list from the
  // callers. This keeps one copy of it in the compiled model, and a test
  // can start a transfer and go on without a fork, which the simulator
  // mishandles once it splits a long function.
  bit      ahb_go;
  int      ahb_delay;
  realtime ahb_start_ns;

  task automatic ahb_issue();
    ahb_delay = 0;
    ahb_go    = 1;
    wait (!ahb_go);
  endtask

  // starts the list after the given number of clk_fab edges
  task automatic ahb_start(input int edges);
    ahb_delay = edges;
    ahb_go    = 1;
  endtask

  task automatic ahb_wait();
    wait (!ahb_go);
  endtask

  initial begin
    ahb_go = 0;
    forever begin
      wait (ahb_go);
      ahb_master();
      ahb_go = 0;
    end
  end

  // back-to-back transfers of the list, a fabric reset aborts the rest
  task automatic ahb_master();
    int addr_phase;
    int data_phase;
    int next;
    int stuck;
    for (int k = 0; k < transfer_count; k++) begin
      transfer_resp[k]  = ABORTED;
      transfer_waits[k] = 0;
      transfer_rdata[k] = 0;
    end
    repeat (ahb_delay) @(posedge clk_fab);
    fab_reset_seen = 0;
    if (!rst_fab_n || transfer_count == 0) return;
    #(DRIVE_NS);
    bus_present(0);
    ahb_start_ns = $realtime;
    addr_phase = 0;
    next       = 1;
    data_phase = -1;
    stuck      = 0;
    while (addr_phase >= 0 || data_phase >= 0) begin
      @(posedge clk_fab);
      if (fab_reset_seen || !rst_fab_n) begin
        #(DRIVE_NS);
        bus_idle();
        return;
      end
      if (hreadyout) begin
        if (data_phase >= 0) begin
          transfer_resp[data_phase]  = hresp ? ERROR : OKAY;
          transfer_rdata[data_phase] = hrdata;
        end
        if (addr_phase >= 0) transfer_start[addr_phase] = $realtime;
        data_phase = addr_phase;
        #(DRIVE_NS);
        hwdata = (data_phase >= 0 && transfer_write[data_phase]) ? transfer_wdata[data_phase] : $urandom;
        if (next < transfer_count) begin
          bus_present(next);
          addr_phase = next;
          next++;
        end else begin
          bus_idle();
          addr_phase = -1;
        end
        stuck = 0;
      end else begin
        if (data_phase >= 0) transfer_waits[data_phase]++;
        stuck++;
        if (stuck > 600) fail("hreadyout held low for 600 clk_fab cycles");
      end
    end
  endtask

  int          last_resp;
  logic [31:0] last_rdata;
  int          last_waits;

  task automatic ahb_single(input bit write, input logic [11:0] addr, input logic [31:0] wdata, input logic [2:0] size);
    transfers_clear();
    transfer_add(write, addr, wdata, size);
    ahb_issue();
    last_resp  = transfer_resp[0];
    last_rdata = transfer_rdata[0];
    last_waits = transfer_waits[0];
  endtask

  function automatic string resp_name(input int resp);
    return resp == OKAY ? "OKAY" : resp == ERROR ? "ERROR" : "no response";
  endfunction

  task automatic expect_write(input logic [11:0] addr, input logic [31:0] wdata, input int want, input string what);
    ahb_single(1, addr, wdata, 3'd2);
    if (last_resp != want)
      fail($sformatf("%s: write %03h = %08h gave %s, expected %s", what, addr, wdata, resp_name(last_resp), resp_name(want)));
  endtask

  task automatic expect_read(input logic [11:0] addr, input int want, input logic [31:0] value, input logic [31:0] mask,
                             input string what);
    ahb_single(0, addr, 0, 3'd2);
    if (last_resp != want)
      fail($sformatf("%s: read %03h gave %s, expected %s", what, addr, resp_name(last_resp), resp_name(want)));
    if (want == OKAY && ((last_rdata ^ value) & mask) != 0)
      fail($sformatf("%s: read %03h returned %08h, expected %08h (mask %08h)", what, addr, last_rdata, value, mask));
  endtask

  task automatic read_status(output logic [2:0] status);
    ahb_single(0, ADDR_STATUS, 0, 3'd2);
    if (last_resp != OKAY) fail($sformatf("STATUS read gave %s", resp_name(last_resp)));
    if (last_waits != 0) fail($sformatf("STATUS read took %0d wait states", last_waits));
    status = last_rdata[2:0];
  endtask

  // poll until STATUS equals the wanted value
  task automatic wait_status(input logic [2:0] want, input logic [2:0] mask, input int limit, input string what);
    logic [2:0] status;
    for (int k = 0; k < limit; k++) begin
      read_status(status);
      if (((status ^ want) & mask) == 0) return;
    end
    fail($sformatf("%s: STATUS stayed %03b, expected %03b under mask %03b", what, status, want, mask));
  endtask

  // ------------------------------------------------------------------
  // Protocol monitor
  // ------------------------------------------------------------------

  bit fab_data_phase;
  bit fab_error_first;

  always @(posedge clk_fab) begin
    if (monitor_on) begin
      if (!rst_fab_n) begin
        if (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== 32'd0)
          fail("hreadyout, hresp or hrdata not at reset value during fabric reset");
        fab_data_phase = 0;
        fab_error_first   = 0;
      end else begin
        if (fab_error_first && !(hresp && hreadyout))
          fail("ERROR response not completed in its second cycle");
        if (hresp && hreadyout && !fab_error_first)
          fail("ERROR response without its first cycle (hreadyout low)");
        if (!fab_data_phase && (!hreadyout || hresp))
          fail("hreadyout low or hresp high with no transfer in its data phase");
        fab_error_first = hresp && !hreadyout;
        if (hreadyout) fab_data_phase = hsel && htrans[1];
      end
    end
  end

  // ==================================================================
  // Register and map access
  // ==================================================================

  function automatic logic [11:0] coef_addr(input int t, input int i);
    return ADDR_COEF + 12'(32 * t + 4 * i);
  endfunction

  function automatic logic [11:0] map_addr(input int e);
    return ADDR_MAP + 12'(4 * e);
  endfunction

  // PITCH is checked against its write data, so one wait state is allowed there
  task automatic write_config(input int s);
    transfers_clear();
    transfer_add(1, ADDR_PITCH, slot_config[s][0], 3'd2);
    for (int t = 0; t < reference_taps; t++)
      for (int i = 0; i < dut_taps; i++)
        transfer_add(1, coef_addr(t, i), slot_config[s][16 + 8 * t + i], 3'd2);
    ahb_issue();
    for (int k = 0; k < transfer_count; k++) begin
      if (transfer_resp[k] != OKAY)
        fail($sformatf("configuration write %03h gave %s", transfer_addr[k], resp_name(transfer_resp[k])));
      if (transfer_waits[k] > (k == 0 ? 1 : 0))
        fail($sformatf("configuration write %03h took %0d wait states", transfer_addr[k], transfer_waits[k]));
    end
    fabric_pitch = slot_config[s][0][16:0];
    for (int t = 0; t < reference_taps; t++)
      for (int i = 0; i < dut_taps; i++)
        fabric_coef[t][i] = slot_config[s][16 + 8 * t + i][9:0];
    fabric_known = 1;
    verify_config();
  endtask

  task automatic verify_config();
    transfers_clear();
    transfer_add(0, ADDR_PITCH, 0, 3'd2);
    for (int t = 0; t < reference_taps; t++)
      for (int i = 0; i < dut_taps; i++)
        transfer_add(0, coef_addr(t, i), 0, 3'd2);
    ahb_issue();
    for (int k = 0; k < transfer_count; k++) begin
      logic [31:0] want;
      logic [31:0] mask;
      want = k == 0 ? 32'(fabric_pitch) : 32'(fabric_coef[(k - 1) / dut_taps][(k - 1) % dut_taps]);
      mask = k == 0 ? 32'h1FFFF : 32'h3FF;
      if (transfer_resp[k] != OKAY || transfer_waits[k] != 0)
        fail($sformatf("register read %03h gave %s after %0d wait states",
                       transfer_addr[k], resp_name(transfer_resp[k]), transfer_waits[k]));
      if (((transfer_rdata[k] ^ want) & mask) != 0)
        fail($sformatf("register %03h reads %08h, expected %08h", transfer_addr[k], transfer_rdata[k], want));
    end
  endtask

  task automatic apply_config();
    expect_write(ADDR_CONTROL, 32'h1, OKAY, "apply while idle");
    if (last_waits < 1 || last_waits > 64) fail($sformatf("apply took %0d wait states", last_waits));
    applied_from_fabric();
    repeat (4) @(posedge clk_fab);
    wait_status(3'(STATUS_CONFIGURED), 3'b111, 200, "configured after apply");
  endtask

  task automatic write_map_entries(input int first, input int count, input logic [31:0] values [512]);
    int e;
    e = first;
    while (e < first + count) begin
      transfers_clear();
      while (transfer_count < 32 && e < first + count) begin
        transfer_add(1, map_addr(e), values[e], 3'd2);
        e++;
      end
      ahb_issue();
      for (int k = 0; k < transfer_count; k++)
        if (transfer_resp[k] != OKAY) fail($sformatf("map write %03h gave %s", transfer_addr[k], resp_name(transfer_resp[k])));
    end
    for (int i = first; i < first + count; i++) begin
      map_shadow[i] = values[i];
      map_known[i]  = 1;
    end
  endtask

  task automatic load_map(input int s);
    logic [31:0] values [512];
    int e;
    for (int i = 0; i < 512; i++) values[i] = slot_config[s][512 + i];
    e = 0;
    while (e < 512) begin
      transfers_clear();
      while (transfer_count < 32 && e < 512) begin
        if (!map_known[e] || map_shadow[e] != values[e]) transfer_add(1, map_addr(e), values[e], 3'd2);
        e++;
      end
      ahb_issue();
      for (int k = 0; k < transfer_count; k++)
        if (transfer_resp[k] != OKAY) fail($sformatf("map write %03h gave %s", transfer_addr[k], resp_name(transfer_resp[k])));
    end
    for (int i = 0; i < 512; i++) begin
      map_shadow[i] = values[i];
      map_known[i]  = 1;
    end
  endtask

  task automatic verify_map_entries(input int entries [$], input string what);
    int k;
    k = 0;
    while (k < entries.size()) begin
      transfers_clear();
      while (transfer_count < 32 && k < entries.size()) begin
        transfer_add(0, map_addr(entries[k]), 0, 3'd2);
        k++;
      end
      ahb_issue();
      for (int j = 0; j < transfer_count; j++) begin
        int e;
        e = int'(transfer_addr[j][10:2]);
        if (transfer_resp[j] != OKAY) fail($sformatf("%s: map read of entry %0d gave %s", what, e, resp_name(transfer_resp[j])));
        if (map_known[e] && transfer_rdata[j] != map_shadow[e])
          fail($sformatf("%s: map entry %0d reads %08h, expected %08h", what, e, transfer_rdata[j], map_shadow[e]));
      end
    end
  endtask

  // configuration, apply and map of a case, each only where it differs
  bit last_setup_applied;

  task automatic setup_case(input int s);
    logic [2:0] status;
    last_setup_applied = 0;
    if (!fabric_holds(s)) write_config(s);
    read_status(status);
    if (!applied_holds(s) || status[1] == 0) begin
      apply_config();
      last_setup_applied = 1;
    end
    load_map(s);
  endtask

  // ==================================================================
  // Pixel side
  // ==================================================================

  longint      pix_cycle;
  int          in_count;
  int          got_count;
  longint      in_cycle  [MAX_WORDS];
  longint      got_cycle [MAX_RECORDS];
  logic [63:0] got_data  [MAX_RECORDS];

  int  valid_mode;
  int  ready_mode;
  bit  valid_slow;
  bit  ready_slow;
  int  stall_left;
  int  stall_length;
  bit  stall_armed;
  bit  stall_saw_ready_low;

  function automatic bit random_valid();
    if ($urandom_range(23, 0) == 0) valid_slow = !valid_slow;
    return $urandom_range(99, 0) < (valid_slow ? 30 : 85);
  endfunction

  function automatic bit random_ready();
    if ($urandom_range(31, 0) == 0) ready_slow = !ready_slow;
    return $urandom_range(99, 0) < (ready_slow ? 20 : 80);
  endfunction

  function automatic bit next_valid();
    return valid_mode == VALID_FULL ? 1'b1 : random_valid();
  endfunction

  // cand_ready driver
  initial begin
    wait (clocks_go);
    forever begin
      bit ready;
      @(posedge clk_pix);
      case (ready_mode)
        READY_HIGH: ready = 1;
        READY_RANDOM: ready = random_ready();
        default: begin
          if (stall_armed && cand_valid) begin
            stall_armed = 0;
            stall_left  = stall_length;
          end
          if (stall_left > 0) begin
            stall_left--;
            ready = 0;
            if (!pix_in_ready && run_busy && stall_left < stall_length - 300) stall_saw_ready_low = 1;
          end else begin
            ready = stall_armed ? 1'b1 : random_ready();
          end
        end
      endcase
      #(DRIVE_NS);
      cand_ready = ready;
    end
  end

  // ------------------------------------------------------------------
  // Port monitor
  // ------------------------------------------------------------------

  bit          pix_stalled;
  realtime     busy_rise_ns;
  logic [63:0] pix_stalled_data;
  bit          pix_busy_earlier;
  logic [3:0]  enable_history;
  int          enable_low_cycles;

  always @(posedge clk_pix) begin
    pix_cycle++;
    if (monitor_on) begin
      if (!rst_pix_n) begin
        if (pix_in_ready || cand_valid || run_busy) fail("pix_in_ready, cand_valid or run_busy high during pixel reset");
        pix_stalled     = 0;
        pix_busy_earlier = 0;
      end else begin
        if (pix_in_valid && pix_in_ready) begin
          if (in_count >= MAX_WORDS) fail("input log overflow");
          in_cycle[in_count] = pix_cycle;
          in_count++;
        end
        if (cand_valid && cand_ready) begin
          if (got_count >= MAX_RECORDS) fail("record log overflow");
          got_data[got_count]  = cand_data;
          got_cycle[got_count] = pix_cycle;
          got_count++;
        end
        if (pix_in_ready && !run_busy) fail("pix_in_ready high while run_busy low");
        if (cand_valid && !run_busy) fail("cand_valid high while run_busy low");
        if (pix_stalled && (!cand_valid || cand_data != pix_stalled_data))
          fail($sformatf("cand_data changed from %016h while stalled", pix_stalled_data));
        if (run_busy && !pix_busy_earlier && enable_history == 0) fail("run_busy rose without run_enable");
        if (run_busy && !pix_busy_earlier) busy_rise_ns = $realtime;
        if (!run_busy && pix_busy_earlier && enable_history[0]) fail("run_busy fell while run_enable high");
        if (pix_in_ready && enable_low_cycles > 8) fail("pix_in_ready high 8 cycles after run_enable fell");
        pix_stalled      = cand_valid && !cand_ready;
        pix_stalled_data = cand_data;
        pix_busy_earlier  = run_busy;
      end
      enable_history    = {enable_history[2:0], run_enable};
      enable_low_cycles = run_enable ? 0 : enable_low_cycles + 1;
    end
  end

  // ------------------------------------------------------------------
  // Runs
  // ------------------------------------------------------------------

  localparam int PROGRESS_LIMIT = 12000;

  task automatic run_clear();
    in_count       = 0;
    got_count      = 0;
    pix_reset_seen = 0;
    busy_rise_ns   = -1.0;
  endtask

  task automatic run_begin();
    run_clear();
    @(posedge clk_pix);
    #(DRIVE_NS);
    run_enable = 1;
  endtask

  // Feeding and draining run in processes of their own, like the master.
  bit feed_go;
  bit drain_go;
  int work_slot;
  bit work_aborted;

  task automatic run_feed(input int s, output bit aborted);
    feed_start(s);
    feed_wait(aborted);
  endtask

  task automatic feed_start(input int s);
    work_slot = s;
    feed_go   = 1;
  endtask

  task automatic feed_wait(output bit aborted);
    wait (!feed_go);
    aborted = work_aborted;
  endtask

  task automatic ahb_single_start(input bit write, input logic [11:0] addr, input logic [31:0] wdata, input int edges);
    transfers_clear();
    transfer_add(write, addr, wdata, 3'd2);
    ahb_start(edges);
  endtask

  task automatic ahb_single_wait();
    ahb_wait();
    last_resp  = transfer_resp[0];
    last_rdata = transfer_rdata[0];
    last_waits = transfer_waits[0];
  endtask

  task automatic run_end(input int s, output bit aborted);
    work_slot = s;
    drain_go = 1;
    wait (!drain_go);
    aborted = work_aborted;
  endtask

  initial begin
    feed_go  = 0;
    drain_go = 0;
    forever begin
      wait (feed_go || drain_go);
      if (feed_go) begin
        feed_words(work_slot, work_aborted);
        feed_go = 0;
      end else begin
        drain(work_slot, work_aborted);
        drain_go = 0;
      end
    end
  end

  // offers the words of slot s, ends with run_enable low or on a pixel reset
  task automatic feed_words(input int s, output bit aborted);
    int  index;
    int  idle;
    bit  offer;
    aborted = 0;
    index   = 0;
    idle    = 0;
    if (slot_word_count[s] == 0) begin
      while (!run_busy) begin
        @(posedge clk_pix);
        if (pix_reset_seen) begin
          aborted = 1;
          return;
        end
        idle++;
        if (idle > 2000) fail($sformatf("%s: run did not start", slot_name[s]));
      end
      #(DRIVE_NS);
      run_enable = 0;
      return;
    end
    @(posedge clk_pix);
    #(DRIVE_NS);
    offer = next_valid();
    pix_in_valid = offer;
    pix_in_data  = offer ? slot_input[s][0] : $urandom;
    forever begin
      bit transfer;
      bit holding;
      @(posedge clk_pix);
      transfer = pix_in_valid && pix_in_ready;
      holding  = pix_in_valid && !pix_in_ready;
      #(DRIVE_NS);
      if (pix_reset_seen) begin
        pix_in_valid = 0;
        aborted = 1;
        return;
      end
      if (transfer) begin
        index++;
        idle = 0;
      end else begin
        idle++;
        if (idle > PROGRESS_LIMIT)
          fail($sformatf("%s: no input transfer for %0d cycles at word %0d", slot_name[s], PROGRESS_LIMIT, index));
      end
      if (index == slot_word_count[s]) begin
        pix_in_valid = 0;
        pix_in_data  = $urandom;
        run_enable   = 0;
        return;
      end
      if (!holding) begin
        offer = next_valid();
        pix_in_valid = offer;
        pix_in_data  = offer ? slot_input[s][index] : $urandom;
      end
    end
  endtask

  task automatic drain(input int s, output bit aborted);
    int cycles;
    int last_got;
    aborted  = 0;
    cycles   = 0;
    last_got = got_count;
    forever begin
      @(posedge clk_pix);
      if (pix_reset_seen) begin
        aborted = 1;
        return;
      end
      if (!run_busy) break;
      if (got_count != last_got) begin
        last_got = got_count;
        cycles   = 0;
      end
      cycles++;
      if (cycles > PROGRESS_LIMIT)
        fail($sformatf("%s: run_busy still high %0d cycles after the last record", slot_name[s], PROGRESS_LIMIT));
    end
  endtask

  task automatic settle_pix(input int cycles);
    repeat (cycles) @(posedge clk_pix);
  endtask

  // latency figure over the whole test
  int  figure_latency_min;
  int  figure_latency_max;
  int  figure_latency_count;
  int  compare_latency_min;
  int  compare_latency_max;
  int  compare_latency_count;

  // Compares the logged records with slot s. Returns 0 when they agree.
  function automatic bit run_compare(input int s, input bit latency, output string why);
    int records;
    records = slot_record_count[s];
    compare_latency_min   = 1 << 30;
    compare_latency_max   = -1;
    compare_latency_count = 0;
    why = "";
    if (in_count != slot_word_count[s]) begin
      why = $sformatf("%s: %0d words accepted, %0d offered", slot_name[s], in_count, slot_word_count[s]);
      return 1;
    end
    for (int k = 0; k < got_count && k < records; k++) begin
      int     g;
      longint after_word;
      if (got_data[k] != slot_expected[s][k][63:0]) begin
        why = $sformatf("%s: record %0d of %0d is %016h, expected %016h (group %0d)", slot_name[s], k, records,
                        got_data[k], slot_expected[s][k][63:0], slot_expected[s][k][95:64]);
        return 1;
      end
      if (latency) begin
        g = int'(slot_expected[s][k][95:64]);
        after_word = got_cycle[k] - in_cycle[g];
        if (after_word != LATENCY) begin
          why = $sformatf("%s: record %0d (group %0d) left %0d cycles after word %0d, expected %0d", slot_name[s], k, g,
                          after_word, g, LATENCY);
          return 1;
        end
        if (in_cycle[g] - in_cycle[g - 1] == 1) begin
          int ahead;
          ahead = int'(got_cycle[k] - in_cycle[g - 1]);
          if (ahead < compare_latency_min) compare_latency_min = ahead;
          if (ahead > compare_latency_max) compare_latency_max = ahead;
          compare_latency_count++;
        end
      end
    end
    if (got_count < records) begin
      why = $sformatf("%s: %0d records missing of %0d", slot_name[s], records - got_count, records);
      return 1;
    end
    if (got_count > records) begin
      why = $sformatf("%s: %0d extra records after the expected %0d", slot_name[s], got_count - records, records);
      return 1;
    end
    return 0;
  endfunction

  // ------------------------------------------------------------------
  // Latency by case
  // ------------------------------------------------------------------

  localparam int MAX_CASES = 64;

  int    case_count;
  string case_name     [MAX_CASES];
  int    case_pitch    [MAX_CASES];
  int    case_finished [MAX_CASES];
  int    case_timed    [MAX_CASES];
  int    case_min      [MAX_CASES];
  int    case_max      [MAX_CASES];

  function automatic void note_case_latency(input int s);
    int index;
    index = -1;
    for (int k = 0; k < case_count; k++)
      if (case_name[k] == slot_name[s]) index = k;
    if (index < 0) begin
      if (case_count >= MAX_CASES) begin
        $display("LATENCY overflow, case %s not counted", slot_name[s]);
        return;
      end
      index = case_count;
      case_count++;
      case_name[index]     = slot_name[s];
      case_pitch[index]    = int'(slot_config[s][0]);
      case_finished[index] = 0;
      case_timed[index]    = 0;
      case_min[index]      = 1 << 30;
      case_max[index]      = -1;
    end
    case_finished[index]++;
    if (compare_latency_count == 0) return;
    if (compare_latency_min < case_min[index]) case_min[index] = compare_latency_min;
    if (compare_latency_max > case_max[index]) case_max[index] = compare_latency_max;
    case_timed[index] += compare_latency_count;
  endfunction

  // One line per case that the test finished, and a total line even where
  // it finished none, so that a log without latency lines is a fault.
  function automatic void print_case_latency();
    int finished;
    int timed;
    finished = 0;
    timed    = 0;
    for (int k = 0; k < case_count; k++) begin
      if (case_timed[k] == 0)
        $display("LATENCY case %s pitch %0.6f finished %0d timed 0", case_name[k], case_pitch[k] / 64.0,
                 case_finished[k]);
      else
        $display("LATENCY case %s pitch %0.6f finished %0d timed %0d min %0d max %0d", case_name[k],
                 case_pitch[k] / 64.0, case_finished[k], case_timed[k], case_min[k], case_max[k]);
      finished += case_finished[k];
      timed    += case_timed[k];
    end
    $display("LATENCY total cases %0d finished %0d timed %0d", case_count, finished, timed);
  endfunction

  function automatic void take_latency(input int s);
    note_case_latency(s);
    if (compare_latency_count == 0) return;
    if (compare_latency_min < figure_latency_min) figure_latency_min = compare_latency_min;
    if (compare_latency_max > figure_latency_max) figure_latency_max = compare_latency_max;
    figure_latency_count += compare_latency_count;
  endfunction

  function automatic string run_detail(input int s, input bit latency);
    if (!latency) return $sformatf("%0d words, %0d records in order", slot_word_count[s], slot_record_count[s]);
    return $sformatf("%0d words, %0d records in order, %0d cycles after word g",
                     slot_word_count[s], slot_record_count[s], LATENCY);
  endfunction

  // one complete run of a configured case
  task automatic run_case(input int s, input int valid_pattern, input int ready_pattern, input bit latency, input string what);
    bit    aborted;
    string why;
    valid_mode = valid_pattern;
    ready_mode = ready_pattern;
    run_begin();
    run_feed(s, aborted);
    if (!aborted) run_end(s, aborted);
    if (aborted) fail($sformatf("%s: unexpected pixel reset", slot_name[s]));
    settle_pix(4);
    if (run_compare(s, latency, why)) fail(why);
    take_latency(s);
    pass_check(what, {slot_name[s], ": ", run_detail(s, latency)});
  endtask

  task automatic finish_run_checked(input int s, input bit latency, input string what);
    bit    aborted;
    string why;
    run_end(s, aborted);
    if (aborted) fail($sformatf("%s: unexpected pixel reset", slot_name[s]));
    settle_pix(4);
    if (run_compare(s, latency, why)) fail({what, ": ", why});
    take_latency(s);
  endtask

  function automatic void print_latency_figure();
    if (figure_latency_count == 0) fail("no record had words g-1 and g in consecutive cycles, so latency was not measured");
    if (figure_latency_min != figure_latency_max)
      fail($sformatf("latency after word g-1 spread from %0d to %0d cycles", figure_latency_min, figure_latency_max));
    if (figure_latency_max != LATENCY + 1)
      fail($sformatf("latency after word g-1 is %0d cycles, expected %0d", figure_latency_max, LATENCY + 1));
    pass_check("latency", $sformatf("%0d records measured", figure_latency_count));
    $display("FIGURE latency_cycles %0d", figure_latency_max);
  endfunction

  // ==================================================================
  // Resets
  // ==================================================================

  // Asserts one or both resets for length_ns. The fabric release lands
  // between clk_fab edges, as the fabric's reset controller releases it.
  task automatic pulse_reset(input int kind, input real length_ns);
    if (kind & RESET_PIX) rst_pix_n = 0;
    if (kind & RESET_FAB) rst_fab_n = 0;
    #0.001;
    if ((kind & RESET_PIX) && (pix_in_ready || cand_valid || run_busy))
      fail("pixel outputs did not fall at once on pixel reset");
    if ((kind & RESET_FAB) && (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== 32'd0))
      fail("AHB outputs did not take their reset values at once on fabric reset");
    #(length_ns - 0.001);
    if (kind & RESET_PIX) begin
      rst_pix_n = 1;
      applied_known = 0;
    end
    if (kind & RESET_FAB) begin
      rst_fab_n = 1;
      fabric_after_reset();
    end
  endtask

  // A random point between clk_fab edges, so that a fabric release after
  // a whole number of clk_fab periods never meets an edge.
  task automatic between_fab_edges();
    @(posedge clk_fab);
    #(1.5 + $urandom_range(7000, 0) / 1000.0);
  endtask

  // first transfer after a fabric release: STATUS must be taken at once
  task automatic first_status_after_fabric_reset(input bit running, input string what);
    ahb_single(0, ADDR_STATUS, 0, 3'd2);
    if (last_resp != OKAY || last_waits != 0)
      fail($sformatf("%s: STATUS read in the first cycle after fabric reset gave %s after %0d waits", what,
                     resp_name(last_resp), last_waits));
    if (running && !last_rdata[0]) fail($sformatf("%s: BUSY reads 0 after fabric reset during a run", what));
  endtask

  // ------------------------------------------------------------------
  // Pixel reset release seen in STATUS
  // ------------------------------------------------------------------

  localparam int STATUS_READS = 10;

  realtime fab_edge_ns;

  always @(posedge clk_fab) fab_edge_ns = $realtime;

  // Releases a held rst_pix_n where a clk_fab edge falls 2 to 5.8 ns
  // before the second clk_pix edge after the release. A pixel domain that
  // left reset one clk_pix edge early would then clear PIX_RESET one
  // clk_fab cycle early.
  task automatic release_pixel_reset_timed(input string what);
    real     pix_ns;
    realtime edge_ns;
    realtime lead_ns;
    realtime domain_ns;
    realtime after_ns;
    int      first_clear;

    // release point
    pix_ns = (pix_low_ps + pix_high_ps) / 1000.0;
    forever begin
      @(posedge clk_pix);
      edge_ns = $realtime;
      lead_ns = edge_ns + 2.0 * pix_ns - fab_edge_ns;
      lead_ns = lead_ns - FAB_NS * $floor(lead_ns / FAB_NS);
      if (lead_ns >= 2.0 && lead_ns <= 5.8) break;
    end
    #2.0;
    rst_pix_n = 1;

    // back-to-back STATUS reads across the release
    transfers_clear();
    for (int k = 0; k < STATUS_READS; k++) transfer_add(0, ADDR_STATUS, 0, 3'd2);
    ahb_start(0);
    repeat (2) @(posedge clk_pix);
    domain_ns = $realtime;
    ahb_wait();

    first_clear = -1;
    for (int k = 0; k < transfer_count; k++) begin
      logic [2:0] status;
      status = transfer_rdata[k][2:0];
      if (transfer_resp[k] != OKAY || transfer_waits[k] != 0)
        fail($sformatf("%s: STATUS read %0d gave %s after %0d waits", what, k, resp_name(transfer_resp[k]),
                       transfer_waits[k]));
      if (first_clear < 0 && status == 3'b000) first_clear = k;
      if (first_clear < 0 && status != 3'(STATUS_PIX_RESET))
        fail($sformatf("%s: STATUS read %0d returned %03b before the release reached it", what, k, status));
      if (first_clear >= 0 && status != 3'b000)
        fail($sformatf("%s: STATUS read %0d returned %03b after PIX_RESET had cleared", what, k, status));
    end
    if (first_clear <= 0)
      fail($sformatf("%s: STATUS reads did not span the release (first clear read %0d)", what, first_clear));

    // The domain leaves reset at the second clk_pix edge after the
    // release. Two clk_fab stages and the STATUS register in the address
    // phase follow, so the first clear read has its address phase at the
    // third clk_fab edge after that, 20 to 30 ns later.
    after_ns = transfer_start[first_clear] - domain_ns;
    if (first_clear > 0 && (after_ns <= 2.0 * FAB_NS || after_ns > 3.0 * FAB_NS))
      fail($sformatf("%s: PIX_RESET cleared in the read with address phase %0.3f ns after the domain left reset",
                     what, after_ns));
    pass_check("pixel reset release", $sformatf("PIX_RESET low from the read %0.3f ns after the second clk_pix edge",
                                                after_ns));
  endtask

  // ==================================================================
  // Test: workload
  // ==================================================================

  task automatic test_workload();
    longint span;
    real    rate;
    int     words;
    load_slot(0, "workload");
    setup_case(0);
    run_case(0, VALID_FULL, READY_HIGH, 1, "workload records");
    words = slot_word_count[0];
    if (words < 2) fail("workload has fewer than two words");
    span = in_cycle[words - 1] - in_cycle[0] + 1;
    rate = 4.0 * words / span;
    if (span > words) fail($sformatf("workload took %0d cycles for %0d words (%0.4f pixels per cycle)", span, words, rate));
    pass_check("throughput", $sformatf("%0d words in %0d cycles", words, span));
    $display("FIGURE pixels_per_cycle %0.4f", rate);
    print_latency_figure();
  endtask

  // ==================================================================
  // Test: pitches at full rate
  // ==================================================================

  task automatic test_pitches();
    string names [$];
    names = '{"pitch_min", "r1_64p015625", "r1_64p25", "r1_64p5", "r1_100p015625", "r1_101p25", "r1_333p5", "pitch_max",
              "r1_64p15625", "r1_80p59375", "r1_100p84375"};
    foreach (names[k]) begin
      load_slot(0, names[k]);
      setup_case(0);
      run_case(0, VALID_FULL, READY_HIGH, 1, "pitch records");
    end
    print_latency_figure();
  endtask

  // ==================================================================
  // Test: input bubbles with cand_ready high
  // ==================================================================

  task automatic test_bubbles();
    string names [$];
    names = '{"r1_64p015625", "r1_64p5", "r1_101p25", "r1_333p5", "map_frac", "clamp"};
    foreach (names[k]) begin
      load_slot(0, names[k]);
      setup_case(0);
      run_case(0, VALID_RANDOM, READY_HIGH, 1, "bubble records");
    end
    print_latency_figure();
  endtask

  // ==================================================================
  // Test: random bubbles and random cand_ready
  // ==================================================================

  task automatic test_random();
    string names [$];
    names = '{"r1_64p25", "r1_100p015625", "map_frac", "clamp", "workload"};
    foreach (names[k]) begin
      load_slot(0, names[k]);
      setup_case(0);
      run_case(0, VALID_RANDOM, READY_RANDOM, 0, "random records");
    end
  endtask

  // ==================================================================
  // Test: back-pressure
  // ==================================================================

  // the case with the most records per word, which fills the FIFO fastest
  task automatic test_backpressure();
    string names [$];
    string best;
    real   best_density;
    names = '{"clamp", "workload", "map_frac", "back_a", "map_entry0_b", "r1_64p5"};
    best_density = -1;
    foreach (names[k]) begin
      load_config_file(names[k]);
      if (file_config[2] > 400 && real'(file_config[2]) / real'(file_config[1]) > best_density) begin
        best_density = real'(file_config[2]) / real'(file_config[1]);
        best = names[k];
      end
    end
    if (best_density < 0) fail("no case has more than 400 records, so the FIFO cannot be filled");
    load_slot(0, best);
    setup_case(0);
    for (int pass = 0; pass < 2; pass++) begin
      stall_length        = pass == 0 ? 4000 : 2500;
      stall_armed         = 1;
      stall_left          = 0;
      stall_saw_ready_low = 0;
      run_case(0, pass == 0 ? VALID_FULL : VALID_RANDOM, READY_STALL, 0, "back-pressure records");
      if (!stall_saw_ready_low)
        fail($sformatf("%s: pix_in_ready never fell while cand_ready was low for %0d cycles", best, stall_length));
      pass_check("back-pressure ready", $sformatf("pix_in_ready fell during a %0d-cycle stall", stall_length));
    end
  endtask

  // ==================================================================
  // Test: back-to-back runs and map entry 0
  // ==================================================================

  task automatic test_back2back();
    string names [$];

    // two runs on different data
    load_slot(0, "back_a");
    load_slot(1, "back_b");
    setup_case(0);
    run_case(0, VALID_FULL, READY_HIGH, 1, "back-to-back first");
    if (!same_config(0, 1) || !same_map(0, 1, 0)) setup_case(1);
    run_case(1, VALID_FULL, READY_HIGH, 1, "back-to-back second");

    // map entry 0 changed between runs, no apply
    load_slot(0, "map_entry0_a");
    load_slot(1, "map_entry0_b");
    if (!same_config(0, 1) || !same_map(0, 1, 1) || slot_config[0][512] == slot_config[1][512])
      fail("map_entry0_a and map_entry0_b must differ in map entry 0 only");
    setup_case(0);
    run_case(0, VALID_FULL, READY_HIGH, 1, "map entry 0 before");
    setup_case(1);
    if (last_setup_applied) fail("bench applied between the map entry 0 runs");
    run_case(1, VALID_FULL, READY_HIGH, 1, "map entry 0 after");

    names = '{"map_frac", "clamp", "clamp_full", "short", "warmup_edge"};
    foreach (names[k]) begin
      load_slot(0, names[k]);
      if (names[k] == "warmup_edge" && slot_record_count[0] != 1)
        fail($sformatf("warmup_edge holds %0d records, the warm-up boundary case needs one", slot_record_count[0]));
      setup_case(0);
      run_case(0, VALID_FULL, READY_HIGH, 1, "long and special runs");
    end
    print_latency_figure();
  endtask

  // ==================================================================
  // Test: register map and responses
  // ==================================================================

  // A refusal decided in the fabric must end sooner than any answer from
  // the pixel domain. A request crosses two clk_pix synchronizer stages,
  // its acknowledge two clk_fab stages, and hresp is registered, so a map
  // access that crosses takes at least four wait states and an apply,
  // which first waits for its write data, at least five. The interface
  // bounds both at three.
  localparam int REFUSE_MAP_WAITS   = 3;
  localparam int REFUSE_APPLY_WAITS = 3;

  int refuse_map_max;
  int refuse_apply_max;

  task automatic refused_at_once(input int entry, input logic [31:0] value, input string what);
    ahb_single(1, ADDR_CONTROL, 32'h1, 3'd2);
    if (last_resp != ERROR || last_waits > REFUSE_APPLY_WAITS)
      fail($sformatf("apply %s gave %s after %0d waits", what, resp_name(last_resp), last_waits));
    if (last_waits > refuse_apply_max) refuse_apply_max = last_waits;
    ahb_single(1, map_addr(entry), value, 3'd2);
    if (last_resp != ERROR || last_waits > REFUSE_MAP_WAITS)
      fail($sformatf("map write %s gave %s after %0d waits", what, resp_name(last_resp), last_waits));
    if (last_waits > refuse_map_max) refuse_map_max = last_waits;
    ahb_single(0, map_addr(entry + 1), 0, 3'd2);
    if (last_resp != ERROR || last_waits > REFUSE_MAP_WAITS)
      fail($sformatf("map read %s gave %s after %0d waits", what, resp_name(last_resp), last_waits));
    if (last_waits > refuse_map_max) refuse_map_max = last_waits;
  endtask

  task automatic test_ahb();
    logic [31:0] values [512];
    logic [31:0] saved;
    int          entries [$];
    int          unmapped [$];
    logic [2:0]  status;

    // reset values
    wait_status(3'b000, 3'b111, 20, "STATUS after reset");
    expect_read(ADDR_INFO, OKAY, dut_taps, 32'h7, "INFO");
    expect_read(ADDR_PITCH, OKAY, 32'h1000, 32'h1FFFF, "PITCH reset value");
    expect_read(ADDR_CONTROL, OKAY, 0, 32'hFFFF_FFFF, "CONTROL reads 0");
    verify_config();
    pass_check("register reset values", "STATUS, INFO, PITCH, CONTROL and every COEF");

    // back-to-back coefficient traffic, with a read right behind each write
    transfers_clear();
    for (int t = 0; t < reference_taps; t++)
      for (int i = 0; i < dut_taps; i++) begin
        logic [31:0] value;
        value = {{22{1'b0}}, 10'($urandom)};
        transfer_add(1, coef_addr(t, i), value, 3'd2);
        transfer_add(0, coef_addr(t, i), 0, 3'd2);
        fabric_coef[t][i] = value[9:0];
      end
    ahb_issue();
    for (int k = 0; k < transfer_count; k++) begin
      if (transfer_resp[k] != OKAY || transfer_waits[k] != 0)
        fail($sformatf("back-to-back COEF transfer %03h gave %s after %0d waits",
                       transfer_addr[k], resp_name(transfer_resp[k]), transfer_waits[k]));
      if (!transfer_write[k] && transfer_rdata[k][9:0] != transfer_wdata[k - 1][9:0])
        fail($sformatf("COEF %03h read right after its write returned %03h, expected %03h",
                       transfer_addr[k], transfer_rdata[k][9:0], transfer_wdata[k - 1][9:0]));
    end
    verify_config();
    pass_check("zero-wait registers", "COEF writes and reads back to back");

    // pitch range
    begin
      int codes [$];
      int want [$];
      codes = '{PITCH_LOW, PITCH_HIGH, PITCH_LOW - 1, PITCH_HIGH + 1, 0, 32'h1FFFF, 6480, 4097};
      want  = '{OKAY, OKAY, ERROR, ERROR, ERROR, ERROR, OKAY, OKAY};
      foreach (codes[k]) begin
        expect_write(ADDR_PITCH, codes[k], want[k], $sformatf("PITCH %0d", codes[k]));
        if (want[k] == OKAY) fabric_pitch = 17'(codes[k]);
        expect_read(ADDR_PITCH, OKAY, fabric_pitch, 32'h1FFFF, "PITCH after range write");
      end
    end
    pass_check("pitch range", "64.0 and 2040.0 taken, 63.984375 and 2040.015625 refused");

    // sizes and alignment
    begin
      logic [11:0] targets [$];
      targets = '{ADDR_CONTROL, ADDR_STATUS, ADDR_PITCH, ADDR_INFO, ADDR_COEF + 12'h24, ADDR_MAP + 12'h10};
      foreach (targets[k]) begin
        for (int size = 0; size < 8; size++) begin
          if (size == 2) continue;
          ahb_single(1, targets[k], 32'h0000_1001, 3'(size));
          if (last_resp != ERROR) fail($sformatf("write %03h of size %0d gave %s", targets[k], size, resp_name(last_resp)));
          ahb_single(0, targets[k], 0, 3'(size));
          if (last_resp != ERROR) fail($sformatf("read %03h of size %0d gave %s", targets[k], size, resp_name(last_resp)));
        end
        for (int offset = 1; offset < 4; offset++) begin
          ahb_single(1, targets[k] + 12'(offset), 32'h0000_1001, 3'd2);
          if (last_resp != ERROR)
            fail($sformatf("misaligned write %03h gave %s", targets[k] + 12'(offset), resp_name(last_resp)));
          ahb_single(0, targets[k] + 12'(offset), 0, 3'd2);
          if (last_resp != ERROR) fail($sformatf("misaligned read %03h gave %s", targets[k] + 12'(offset), resp_name(last_resp)));
        end
      end
    end
    verify_config();
    read_status(status);
    if (status != 0) fail($sformatf("STATUS reads %03b after refused CONTROL writes", status));
    pass_check("sizes and alignment", "byte, halfword, 64-bit and misaligned transfers refused");

    // unmapped addresses and read-only registers
    unmapped = '{12'h010, 12'h014, 12'h040, 12'h0FC, 12'h1FC, 12'h200, 12'h2A0, 12'h3FC, 12'h400, 12'h6F0, 12'h7FC};
    if (dut_taps < 8) unmapped.push_back(int'(coef_addr(3, dut_taps)));
    foreach (unmapped[k]) begin
      ahb_single(1, 12'(unmapped[k]), 32'h0000_2000, 3'd2);
      if (last_resp != ERROR) fail($sformatf("write to unmapped %03h gave %s", unmapped[k], resp_name(last_resp)));
      ahb_single(0, 12'(unmapped[k]), 0, 3'd2);
      if (last_resp != ERROR) fail($sformatf("read of unmapped %03h gave %s", unmapped[k], resp_name(last_resp)));
    end
    expect_write(ADDR_STATUS, 32'h7, ERROR, "write STATUS");
    expect_write(ADDR_INFO, 32'h2, ERROR, "write INFO");
    expect_read(ADDR_INFO, OKAY, dut_taps, 32'h7, "INFO after write");
    expect_write(ADDR_CONTROL, 32'h0, OKAY, "CONTROL with APPLY = 0");
    verify_config();
    read_status(status);
    if (status != 0) fail($sformatf("STATUS reads %03b after CONTROL with APPLY = 0", status));
    pass_check("unmapped and read-only", $sformatf("%0d addresses refused, STATUS and INFO writes refused", unmapped.size()));

    // transfers without hsel are ignored
    @(posedge clk_fab);
    #(DRIVE_NS);
    hsel   = 0;
    htrans = 2'b10;
    haddr  = ADDR_PITCH;
    hwrite = 1;
    hsize  = 3'd2;
    @(posedge clk_fab);
    #(DRIVE_NS);
    hwdata = 32'h0000_2000;
    bus_idle();
    @(posedge clk_fab);
    expect_read(ADDR_PITCH, OKAY, fabric_pitch, 32'h1FFFF, "PITCH after unselected write");
    pass_check("unselected transfer", "ignored");

    // whole map with random values
    for (int e = 0; e < 512; e++) values[e] = $urandom;
    write_map_entries(0, 512, values);
    for (int e = 0; e < 512; e++) entries.push_back(e);
    verify_map_entries(entries, "map read-back");
    pass_check("map read-back", "512 entries");

    // stopped pixel clock: requests time out and change nothing
    pix_clock_on = 0;
    repeat (4) @(posedge clk_fab);
    saved = values[77];
    ahb_single(1, ADDR_CONTROL, 32'h1, 3'd2);
    if (last_resp != ERROR || last_waits < 200 || last_waits > 320)
      fail($sformatf("apply with clk_pix stopped gave %s after %0d waits", resp_name(last_resp), last_waits));
    refused_at_once(77, ~saved, "after a time-out, clk_pix stopped");

    // The restarted clk_pix may still answer the timed-out apply, so
    // CONFIGURED is left unchecked until the pixel reset.
    pix_clock_on = 1;
    refused_at_once(77, ~saved, "after a time-out, clk_pix restarted");
    repeat (40) @(posedge clk_fab);
    wait_status(3'b000, 3'(STATUS_BUSY | STATUS_PIX_RESET), 20, "STATUS after the pixel clock restarts");
    refused_at_once(77, ~saved, "after a time-out, clk_pix running");

    // registers are served as usual meanwhile
    expect_write(ADDR_PITCH, 32'(PITCH_LOW + 7), OKAY, "PITCH after a time-out");
    if (last_waits > 1) fail($sformatf("PITCH write after a time-out took %0d wait states", last_waits));
    fabric_pitch = 17'(PITCH_LOW + 7);
    expect_write(coef_addr(5, 1), 32'h2A5, OKAY, "COEF after a time-out");
    if (last_waits != 0) fail($sformatf("COEF write after a time-out took %0d wait states", last_waits));
    fabric_coef[5][1] = 10'h2A5;
    expect_write(ADDR_CONTROL, 32'h0, OKAY, "CONTROL with APPLY = 0 after a time-out");
    if (last_waits > 1) fail($sformatf("CONTROL write after a time-out took %0d wait states", last_waits));
    verify_config();
    refused_at_once(78, ~values[78], "after a time-out and register traffic");
    pass_check("request time-out", $sformatf("ERROR after 256 cycles, then at once (map %0d, apply %0d waits), registers served",
                                             refuse_map_max, refuse_apply_max));

    // a pixel reset ends the refusal
    between_fab_edges();
    pulse_reset(RESET_PIX, RESET_NS);
    wait_status(3'b000, 3'b111, 20, "STATUS after the pixel reset that ends the time-out");
    entries = '{76, 77, 78, 79};
    verify_map_entries(entries, "map after the time-out and a pixel reset");
    load_slot(0, "r1_64p25");
    setup_case(0);
    run_case(0, VALID_FULL, READY_HIGH, 1, "run after the time-out and a pixel reset");
    pass_check("time-out cleared", "pixel reset of 80 ns, then apply, map access and a run as normal");

    // responses while a run is active
    load_slot(0, "r1_64p25");
    setup_case(0);
    run_begin();
    valid_mode = VALID_FULL;
    ready_mode = READY_HIGH;
    wait_status(3'(STATUS_BUSY | STATUS_CONFIGURED), 3'b111, 50, "STATUS during a run");
    expect_write(ADDR_PITCH, 32'h2000, ERROR, "PITCH while busy");
    expect_write(coef_addr(2, 1), 32'h55, ERROR, "COEF while busy");
    expect_write(ADDR_CONTROL, 32'h1, ERROR, "apply while busy");
    expect_write(map_addr(5), ~map_shadow[5], ERROR, "map write while busy");
    expect_read(map_addr(5), ERROR, 0, 0, "map read while busy");
    expect_read(ADDR_INFO, OKAY, dut_taps, 32'h7, "INFO while busy");
    verify_config();
    read_status(status);
    if (status != 3'(STATUS_BUSY | STATUS_CONFIGURED)) fail($sformatf("STATUS reads %03b during a run", status));
    begin
      bit aborted;
      run_feed(0, aborted);
      if (aborted) fail("unexpected pixel reset");
      finish_run_checked(0, 1, "run after refused requests");
    end
    entries = '{4, 5, 6};
    verify_map_entries(entries, "map after refused write");
    wait_status(3'(STATUS_CONFIGURED), 3'b111, 20, "STATUS after the run");
    pass_check("busy responses", "configuration, apply and map refused during a run, run unchanged");
    print_latency_figure();
  endtask

  // ==================================================================
  // Test: requests racing a run start
  // ==================================================================

  // Two cases with one map and different pitches, fewest words first.
  task automatic find_apply_pair(output string first, output string second);
    string names [$];
    int best;
    names = '{"apply_a", "apply_b", "r1_64p25", "r1_64p5", "r1_101p25", "r1_64p015625", "r1_100p015625", "pitch_min",
              "back_a", "back_b", "map_entry0_a", "clamp", "r1_333p5", "map_frac"};
    best = 1 << 30;
    for (int a = 0; a < names.size(); a++) begin
      if (!file_present({case_dir, "/", names[a], ".cfg"})) continue;
      load_slot(0, names[a]);
      for (int b = 0; b < names.size(); b++) begin
        if (a == b || !file_present({case_dir, "/", names[b], ".cfg"})) continue;
        load_config_file(names[b]);
        if (file_config[0] / 16 == slot_config[0][0] / 16 || file_config[2] == 0 || slot_record_count[0] == 0) continue;
        begin
          bit same;
          same = 1;
          for (int e = 0; e < 512; e++) if (file_config[512 + e] != slot_config[0][512 + e]) same = 0;
          if (same && int'(file_config[1]) + slot_word_count[0] < best) begin
            best   = int'(file_config[1]) + slot_word_count[0];
            first  = names[a];
            second = names[b];
          end
        end
      end
    end
    if (best == 1 << 30) fail("no two cases share a map with different pitches, needed for the apply race and reset tests");
  endtask

  localparam int RACE_SPAN = 9;

  task automatic race_apply(input int old_slot, input int new_slot);
    int okay_count;
    int error_count;
    okay_count  = 0;
    error_count = 0;
    for (int k = -RACE_SPAN; k <= RACE_SPAN; k++)
      for (int m = 0; m < 2; m++) begin
        int resp;
        int s;
        bit aborted;
        setup_case(old_slot);
        write_config(new_slot);
        run_clear();
        valid_mode = VALID_FULL;
        ready_mode = READY_HIGH;
        @(posedge clk_fab);
        ahb_single_start(1, ADDR_CONTROL, 32'h1, 16 + k);
        #(195.0 + 5.0 * m);
        @(posedge clk_pix);
        #(DRIVE_NS);
        run_enable = 1;
        ahb_single_wait();
        resp = last_resp;
        if (resp == OKAY && busy_rise_ns >= 0.0 && busy_rise_ns < ahb_start_ns)
          fail($sformatf("apply answered OKAY although the run started %0.1f ns before it", ahb_start_ns - busy_rise_ns));
        if (resp == OKAY) begin
          applied_from_fabric();
          okay_count++;
        end else begin
          error_count++;
        end
        s = resp == OKAY ? new_slot : old_slot;
        run_feed(s, aborted);
        if (aborted) fail("unexpected pixel reset");
        finish_run_checked(s, 1, $sformatf("apply %0d fab cycles from run start answered %s", k, resp_name(resp)));
      end
    if (okay_count == 0 || error_count == 0)
      fail($sformatf("apply race never crossed the run start (%0d OKAY, %0d ERROR)", okay_count, error_count));
    pass_check("apply race", $sformatf("%0d OKAY then new configuration, %0d ERROR and old configuration",
                                       okay_count, error_count));
  endtask

  task automatic race_map(input int old_slot, input int new_slot);
    int okay_count;
    int error_count;
    logic [31:0] values [512];
    int entries [$];
    okay_count  = 0;
    error_count = 0;
    setup_case(old_slot);
    for (int k = -RACE_SPAN; k <= RACE_SPAN; k++)
      for (int m = 0; m < 2; m++) begin
        int resp;
        int s;
        bit aborted;
        values[0] = slot_config[old_slot][512];
        if (map_shadow[0] != values[0]) write_map_entries(0, 1, values);
        run_clear();
        valid_mode = VALID_FULL;
        ready_mode = READY_HIGH;
        @(posedge clk_fab);
        ahb_single_start(1, map_addr(0), slot_config[new_slot][512], 16 + k);
        #(195.0 + 5.0 * m);
        @(posedge clk_pix);
        #(DRIVE_NS);
        run_enable = 1;
        ahb_single_wait();
        resp = last_resp;
        if (resp == OKAY && busy_rise_ns >= 0.0 && busy_rise_ns < ahb_start_ns)
          fail($sformatf("map write answered OKAY although the run started %0.1f ns before it", ahb_start_ns - busy_rise_ns));
        if (resp == OKAY) begin
          map_shadow[0] = slot_config[new_slot][512];
          okay_count++;
        end else begin
          error_count++;
        end
        s = resp == OKAY ? new_slot : old_slot;
        run_feed(s, aborted);
        if (aborted) fail("unexpected pixel reset");
        finish_run_checked(s, 1, $sformatf("map write %0d fab cycles from run start answered %s", k, resp_name(resp)));
        entries = '{0, 1};
        verify_map_entries(entries, "map entry 0 after the race");
      end
    if (okay_count == 0 || error_count == 0)
      fail($sformatf("map race never crossed the run start (%0d OKAY, %0d ERROR)", okay_count, error_count));
    pass_check("map write race", $sformatf("%0d OKAY then new entry 0, %0d ERROR and old entry 0", okay_count, error_count));
  endtask

  task automatic race_pitch(input int s, input int other);
    int okay_count;
    int error_count;
    okay_count  = 0;
    error_count = 0;
    for (int k = -6; k <= 6; k++) begin
      int resp;
      bit aborted;
      setup_case(s);
      run_clear();
      valid_mode = VALID_FULL;
      ready_mode = READY_HIGH;
      @(posedge clk_fab);
      ahb_single_start(1, ADDR_PITCH, slot_config[other][0], 20 + k);
      #(195.0);
      @(posedge clk_pix);
      #(DRIVE_NS);
      run_enable = 1;
      ahb_single_wait();
      resp = last_resp;
      if (resp == OKAY) begin
        fabric_pitch = slot_config[other][0][16:0];
        okay_count++;
      end else begin
        error_count++;
      end
      run_feed(s, aborted);
      if (aborted) fail("unexpected pixel reset");
      finish_run_checked(s, 1, $sformatf("PITCH write %0d fab cycles from run start answered %s", k, resp_name(resp)));
      expect_read(ADDR_PITCH, OKAY, fabric_pitch, 32'h1FFFF, "PITCH after the race");
    end
    if (okay_count == 0 || error_count == 0)
      fail($sformatf("PITCH race never crossed BUSY (%0d OKAY, %0d ERROR)", okay_count, error_count));
    pass_check("configuration race", $sformatf("%0d OKAY, %0d ERROR, running configuration unchanged", okay_count, error_count));
  endtask

  // requests in the first cycle after a fabric reset during a run
  task automatic fabric_reset_during_run(input int s);
    bit aborted;
    int entries [$];
    bit still_running;
    setup_case(s);
    valid_mode = VALID_FULL;
    ready_mode = READY_HIGH;
    run_begin();
    feed_start(s);
    wait (in_count >= 24 || !feed_go);
    between_fab_edges();
    pulse_reset(RESET_FAB, RESET_NS);
    expect_write(ADDR_PITCH, slot_config[s][0], ERROR, "PITCH write in the first cycle after fabric reset during a run");
    expect_write(ADDR_CONTROL, 32'h1, ERROR, "apply after fabric reset during a run");
    expect_write(map_addr(9), ~map_shadow[9], ERROR, "map write after fabric reset during a run");
    expect_read(ADDR_STATUS, OKAY, STATUS_BUSY, STATUS_BUSY, "BUSY after fabric reset during a run");
    still_running = run_busy;
    feed_wait(aborted);
    if (aborted) fail("unexpected pixel reset");
    if (!still_running) fail("run ended before the requests after fabric reset were answered");
    finish_run_checked(s, 1, "run across a fabric reset");
    entries = '{8, 9, 10};
    verify_map_entries(entries, "map after fabric reset during a run");
    verify_config();
    pass_check("fabric reset in a run", "PITCH, apply and map write refused from the first cycle, records unchanged");
  endtask

  task automatic test_races();
    string first;
    string second;
    find_apply_pair(first, second);
    load_slot(0, first);
    load_slot(1, second);
    pass_check("apply pair", {first, " and ", second, " share a map"});
    race_apply(0, 1);
    race_pitch(0, 1);
    fabric_reset_during_run(1);
    load_slot(0, "map_entry0_a");
    load_slot(1, "map_entry0_b");
    if (!same_config(0, 1) || !same_map(0, 1, 1) || slot_config[0][512] == slot_config[1][512])
      fail("map_entry0_a and map_entry0_b must differ in map entry 0 only");
    race_map(0, 1);
    print_latency_figure();
  endtask

  // ==================================================================
  // Test: resets in mid-traffic
  // ==================================================================

  // a run of slot s cut by a reset once the first records have left
  task automatic cut_run(input int s, input int kind, input real length_ns, output bit feed_aborted);
    bit aborted;
    valid_mode = VALID_FULL;
    ready_mode = READY_HIGH;
    run_begin();
    feed_start(s);
    wait (got_count >= 2 || in_count >= slot_word_count[s] - 4 || !feed_go);
    between_fab_edges();
    pulse_reset(kind, length_ns);
    feed_wait(aborted);
    feed_aborted = aborted;
  endtask

  task automatic test_resets();
    string      name;
    bit         aborted;
    int         resp;
    logic [2:0] status;
    int         entries [$];
    logic [31:0] values [512];

    // a case with records well before its end
    name = "r1_64p5";
    load_slot(0, name);
    if (slot_record_count[0] < 8) fail({name, " has too few records for the reset tests"});

    // pixel reset alone, long, with requests during it
    setup_case(0);
    begin
      valid_mode = VALID_FULL;
      ready_mode = READY_HIGH;
      run_begin();
      feed_start(0);
      wait (got_count >= 2 || !feed_go);
      if (got_count < 2) fail($sformatf("%s: run ended before its second record", name));
      #($urandom_range(7800, 0) / 1000.0);
      rst_pix_n = 0;
      #0.001;
      if (pix_in_ready || cand_valid || run_busy) fail("pixel outputs did not fall at once on pixel reset");
      applied_known = 0;
      feed_wait(aborted);
      if (!aborted) fail("run was not cut by the pixel reset");
      repeat (5) @(posedge clk_fab);
      read_status(status);
      if (status != 3'(STATUS_PIX_RESET)) fail($sformatf("STATUS reads %03b during pixel reset", status));
      ahb_single(1, ADDR_CONTROL, 32'h1, 3'd2);
      if (last_resp != ERROR || last_waits > 8)
        fail($sformatf("apply during pixel reset gave %s after %0d waits", resp_name(last_resp), last_waits));
      ahb_single(1, map_addr(3), ~map_shadow[3], 3'd2);
      if (last_resp != ERROR || last_waits > 8)
        fail($sformatf("map write during pixel reset gave %s after %0d waits", resp_name(last_resp), last_waits));
      ahb_single(0, map_addr(3), 0, 3'd2);
      if (last_resp != ERROR || last_waits > 8)
        fail($sformatf("map read during pixel reset gave %s after %0d waits", resp_name(last_resp), last_waits));
      release_pixel_reset_timed("long pixel reset");
      wait_status(3'b000, 3'b111, 10, "STATUS after pixel reset");
      settle_pix(200);
      if (run_busy || pix_in_ready) fail("run started after pixel reset without a new apply");
      run_enable = 0;
      entries = '{2, 3, 4};
      verify_map_entries(entries, "map after pixel reset");
      verify_config();
      pass_check("pixel reset, long", "outputs fell at once, requests refused, STATUS 100 then 000, engine unconfigured");
      setup_case(0);
      run_case(0, VALID_FULL, READY_HIGH, 1, "run after pixel reset");
    end

    // pixel reset alone at the minimum length, apply in the first cycle after
    begin
      cut_run(0, RESET_PIX, RESET_NS, aborted);
      if (!aborted) fail("run was not cut by the pixel reset");
      run_enable = 0;
      pix_in_valid = 1;
      pix_in_data = $urandom;
      ahb_single_start(1, ADDR_CONTROL, 32'h1, 0);
      repeat (2) @(posedge clk_pix);
      if (pix_in_ready) fail("pix_in_ready high right after pixel reset");
      ahb_single_wait();
      pix_in_valid = 0;
      resp = last_resp;
      if (resp == ABORTED) fail("apply after pixel reset got no response");
      repeat (40) @(posedge clk_fab);
      wait_status(resp == OKAY ? 3'(STATUS_CONFIGURED) : 3'b000, 3'b111, 40, "STATUS after apply right after pixel reset");
      if (resp == OKAY) applied_from_fabric();
      pass_check("pixel reset, minimum", $sformatf("apply in the first cycle after release answered %s and matched STATUS",
                                                    resp_name(resp)));
      setup_case(0);
      run_case(0, VALID_FULL, READY_HIGH, 1, "run after short pixel reset");
    end

    // fabric reset alone at the minimum length, the run goes on
    begin
      valid_mode = VALID_FULL;
      ready_mode = READY_HIGH;
      run_begin();
      feed_start(0);
      wait (got_count >= 2 || !feed_go);
      if (got_count < 2) fail($sformatf("%s: run ended before its second record", name));
      between_fab_edges();
      pulse_reset(RESET_FAB, RESET_NS);
      first_status_after_fabric_reset(1, "fabric reset in a run");
      expect_read(ADDR_PITCH, OKAY, 32'h1000, 32'h1FFFF, "PITCH after fabric reset");
      wait_status(3'(STATUS_BUSY | STATUS_CONFIGURED), 3'b111, 6, "STATUS after fabric reset in a run");
      feed_wait(aborted);
      if (aborted) fail("unexpected pixel reset");
      finish_run_checked(0, 1, "run across a fabric reset");
      verify_config();
      pass_check("fabric reset, minimum", "run continued with all records, target took a transfer in the first cycle");

      // the applied configuration survives the fabric reset
      run_case(0, VALID_FULL, READY_HIGH, 1, "run after fabric reset, no apply");
    end

    // both resets together at the minimum length
    begin
      cut_run(0, RESET_BOTH, RESET_NS, aborted);
      if (!aborted) fail("run was not cut by the resets");
      run_enable = 0;
      first_status_after_fabric_reset(0, "both resets");
      repeat (10) @(posedge clk_fab);
      wait_status(3'b000, 3'b111, 10, "STATUS after both resets");
      verify_config();
      entries = '{0, 1, 2, 3, 511};
      verify_map_entries(entries, "map after both resets");
      pass_check("both resets, minimum", "outputs fell, registers cleared, map kept");
      setup_case(0);
      run_case(0, VALID_FULL, READY_HIGH, 1, "run after both resets");
    end
    print_latency_figure();
  endtask

  // ==================================================================
  // Test: resets across the apply handshake
  // ==================================================================

  // wait states of an undisturbed transfer of this kind
  int handshake_cycles;

  // Checks that the engine holds the configuration of old_slot or of
  // new_slot, each complete, by running their inputs.
  task automatic check_configuration(input int old_slot, input int new_slot, input bit new_known, input string what);
    bit    aborted;
    string why;
    int    order [2];
    order[0] = new_known ? new_slot : old_slot;
    order[1] = new_slot;
    for (int k = 0; k < 2; k++) begin
      int s;
      s = order[k];
      valid_mode = VALID_FULL;
      ready_mode = READY_HIGH;
      run_begin();
      run_feed(s, aborted);
      if (!aborted) run_end(s, aborted);
      if (aborted) fail("unexpected pixel reset");
      settle_pix(4);
      if (!run_compare(s, 1, why)) begin
        take_latency(s);
        applied_from_slot(s);
        return;
      end
      if (k == 1 || new_known) fail($sformatf("%s: configuration is neither the old nor the new one (%s)", what, why));
    end
  endtask

  task automatic sweep_apply(input int old_slot, input int new_slot, input int kind);
    int taken;
    int refused;
    int aborted_count;
    taken         = 0;
    refused       = 0;
    aborted_count = 0;
    for (real offset = -7.5; offset < (handshake_cycles + 3) * FAB_NS; offset += 5.0) begin
      logic [2:0] status;
      real        at;
      int         resp;
      setup_case(old_slot);
      write_config(new_slot);
      @(posedge clk_fab);
      at = FAB_NS + offset + $urandom_range(2000, 0) / 1000.0 - 1.0;
      ahb_single_start(1, ADDR_CONTROL, 32'h1, 0);
      #(at > 0.0 ? at : 0.001);
      pulse_reset(kind, RESET_NS);
      ahb_single_wait();
      resp = last_resp;
      if (kind & RESET_FAB) first_status_after_fabric_reset(0, $sformatf("%s reset in apply", reset_name(kind)));
      // time for the taps to be derived after an apply that got through
      repeat (100) @(posedge clk_fab);
      wait_status(3'b000, 3'(STATUS_PIX_RESET | STATUS_BUSY), 20, "STATUS settles after reset");
      read_status(status);
      if (resp == OKAY) taken++;
      else if (resp == ERROR) refused++;
      else aborted_count++;
      case (kind)
        RESET_PIX: begin
          if (status[1]) begin
            if (resp != OKAY)
              fail($sformatf("apply answered %s but the engine is configured after a pixel reset", resp_name(resp)));
            check_configuration(old_slot, new_slot, 1, "apply across a pixel reset");
          end
        end
        RESET_FAB: begin
          if (!status[1]) fail("engine lost its configuration on a fabric reset");
          check_configuration(old_slot, new_slot, resp == OKAY, "apply across a fabric reset");
        end
        default: begin
          if (status[1]) fail("engine configured after both resets");
        end
      endcase
    end
    pass_check($sformatf("apply, %s reset", reset_name(kind)),
               $sformatf("%0d offsets: %0d OKAY, %0d ERROR, %0d cut, each all or nothing", taken + refused + aborted_count,
                         taken, refused, aborted_count));
  endtask

  task automatic test_reset_apply();
    string first;
    string second;
    find_apply_pair(first, second);
    load_slot(0, first);
    load_slot(1, second);
    setup_case(0);
    write_config(1);
    expect_write(ADDR_CONTROL, 32'h1, OKAY, "undisturbed apply");
    handshake_cycles = last_waits + 1;
    applied_from_fabric();
    pass_check("apply handshake", $sformatf("%0d clk_fab cycles", handshake_cycles));
    for (int kind = RESET_PIX; kind <= RESET_BOTH; kind++) sweep_apply(0, 1, kind);
    print_latency_figure();
  endtask

  // ==================================================================
  // Test: resets across the map handshakes
  // ==================================================================

  task automatic sweep_map(input int kind, input bit write);
    int taken;
    int refused;
    int aborted_count;
    taken         = 0;
    refused       = 0;
    aborted_count = 0;
    for (real offset = -7.5; offset < (handshake_cycles + 3) * FAB_NS; offset += 5.0) begin
      int          entry;
      logic [31:0] value;
      logic [31:0] old_value;
      int          entries [$];
      int          resp;
      logic [31:0] data;
      real         at;
      entry  = $urandom_range(511, 1);
      old_value = map_shadow[entry];
      value  = $urandom;
      if (value == old_value) value = ~value;
      @(posedge clk_fab);
      at = FAB_NS + offset + $urandom_range(2000, 0) / 1000.0 - 1.0;
      ahb_single_start(write, map_addr(entry), value, 0);
      #(at > 0.0 ? at : 0.001);
      pulse_reset(kind, RESET_NS);
      ahb_single_wait();
      resp = last_resp;
      data = last_rdata;
      if (kind & RESET_FAB) first_status_after_fabric_reset(0, $sformatf("%s reset in map access", reset_name(kind)));
      if (resp == OKAY) taken++;
      else if (resp == ERROR) refused++;
      else aborted_count++;
      repeat (8) @(posedge clk_fab);
      wait_status(3'b000, 3'(STATUS_PIX_RESET | STATUS_BUSY), 20, "STATUS settles after reset");

      // written entry holds the old or the new value
      if (!write && resp == OKAY && data != old_value)
        fail($sformatf("map read of entry %0d across a %s reset returned %08h with OKAY, entry holds %08h", entry,
                       reset_name(kind), data, old_value));
      ahb_single(0, map_addr(entry), 0, 3'd2);
      if (last_resp != OKAY) fail($sformatf("map read after %s reset gave %s", reset_name(kind), resp_name(last_resp)));
      if (write) begin
        if (resp == OKAY && last_rdata != value)
          fail($sformatf("map write of entry %0d answered OKAY but reads %08h, written %08h", entry, last_rdata, value));
        if (last_rdata != old_value && last_rdata != value)
          fail($sformatf("map entry %0d reads %08h after a %s reset, neither old %08h nor new %08h", entry, last_rdata,
                         reset_name(kind), old_value, value));
        map_shadow[entry] = last_rdata;
      end else if (last_rdata != old_value) begin
        fail($sformatf("map read across a %s reset changed entry %0d to %08h", reset_name(kind), entry, last_rdata));
      end

      // no other entry moved
      entries.push_back(0);
      for (int b = 0; b < 9; b++) entries.push_back(entry ^ (1 << b));
      verify_map_entries(entries, $sformatf("entries near %0d after a %s reset", entry, reset_name(kind)));
    end

    // whole map once per sweep
    begin
      int entries [$];
      for (int e = 0; e < 512; e++) entries.push_back(e);
      verify_map_entries(entries, $sformatf("whole map after the %s reset sweep", reset_name(kind)));
    end
    pass_check($sformatf("map %s, %s reset", write ? string'("write") : string'("read"), reset_name(kind)),
               $sformatf("%0d offsets: %0d OKAY, %0d ERROR, %0d cut, other entries unchanged", taken + refused + aborted_count,
                         taken, refused, aborted_count));
  endtask

  task automatic test_reset_map();
    logic [31:0] values [512];
    load_slot(0, "map_frac");
    for (int e = 0; e < 512; e++) values[e] = slot_config[0][512 + e] ^ $urandom;
    write_map_entries(0, 512, values);
    ahb_single(1, map_addr(100), 32'h1234_5678, 3'd2);
    if (last_resp != OKAY) fail("undisturbed map write refused");
    map_shadow[100] = 32'h1234_5678;
    handshake_cycles = last_waits + 1;
    pass_check("map handshake", $sformatf("%0d clk_fab cycles", handshake_cycles));
    for (int kind = RESET_PIX; kind <= RESET_BOTH; kind++) begin
      sweep_map(kind, 1);
      sweep_map(kind, 0);
    end
  endtask

  // ==================================================================
  // Test: functional operation in test mode
  // ==================================================================

  // Both resets are held across every change of test_mode, so that no
  // synchronizer hands shifted data to a domain when it is left.
  task automatic change_test_mode(input bit value, input string what);
    between_fab_edges();
    rst_pix_n = 0;
    rst_fab_n = 0;
    #0.001;
    if (pix_in_ready || cand_valid || run_busy) fail({what, ": pixel outputs did not fall at once"});
    #(RESET_NS / 4.0);
    test_mode = value;
    scan_en   = 0;
    #(RESET_NS);
    applied_known = 0;

    // away from the clk_pix edges, as a tester releases a reset that no
    // synchronizer retimes
    @(negedge clk_pix);
    rst_pix_n = 1;
    between_fab_edges();
    rst_fab_n = 1;
    fabric_after_reset();
    first_status_after_fabric_reset(0, what);
    repeat (6) @(posedge clk_fab);
    wait_status(3'b000, 3'b111, 10, {what, ": STATUS after both resets"});
  endtask

  // Pixel reset of exactly the minimum length, asserted and released a
  // quarter period after a rising clk_pix edge.
  task automatic pulse_pixel_reset_between_edges();
    real    quarter;
    int     periods;
    real    offset;
    quarter = period_ns / 4.0;
    periods = int'($ceil((RESET_NS - quarter) / period_ns));
    offset  = periods * period_ns + quarter - RESET_NS;
    @(posedge clk_pix);
    #(offset > 0.0 ? offset : quarter);
    pulse_reset(RESET_PIX, RESET_NS);
  endtask

  task automatic test_test_mode();
    int          entries [$];
    bit          aborted;
    logic [31:0] values [512];
    string       name;

    name = "apply_a";
    load_slot(0, name);
    if (slot_record_count[0] < 8) fail({name, " has too few records for the test-mode run"});

    // into test mode, capture setting
    change_test_mode(1, "entering test mode");
    pass_check("test mode entered", "both resets held across the change, STATUS 000 after release");

    // configuration and whole map
    setup_case(0);
    for (int e = 0; e < 512; e++) entries.push_back(e);
    verify_map_entries(entries, "map read-back in test mode");
    pass_check("test mode map", "apply and 512 entries written and read back");
    run_case(0, VALID_FULL, READY_HIGH, 1, "test mode records");

    // pixel reset alone in a run
    valid_mode = VALID_FULL;
    ready_mode = READY_HIGH;
    run_begin();
    feed_start(0);
    wait (got_count >= 2 || !feed_go);
    if (got_count < 2) fail($sformatf("%s: run ended before its second record", name));
    if (!run_busy) fail("run_busy low in a test-mode run");
    pulse_pixel_reset_between_edges();
    feed_wait(aborted);
    if (!aborted) fail("test-mode run was not cut by the pixel reset");
    run_enable = 0;
    repeat (6) @(posedge clk_fab);
    wait_status(3'b000, 3'b111, 10, "STATUS after a pixel reset in test mode");
    settle_pix(20);
    if (run_busy || pix_in_ready || cand_valid) fail("pixel outputs high after a pixel reset in test mode");

    // map access after the release
    values[7] = ~map_shadow[7];
    write_map_entries(7, 1, values);
    entries = '{0, 6, 7, 8, 511};
    verify_map_entries(entries, "map after a pixel reset in test mode");
    pass_check("test mode pixel reset", "outputs fell at once, map written and read back after release");

    setup_case(0);
    run_case(0, VALID_FULL, READY_HIGH, 1, "test mode after pixel reset");

    // back to functional mode
    change_test_mode(0, "leaving test mode");
    setup_case(0);
    run_case(0, VALID_FULL, READY_HIGH, 1, "functional after test mode");
    print_latency_figure();
  endtask

  // ==================================================================
  // Test processes
  // ==================================================================

  // Each test runs in a process of its own, which keeps every compiled
  // function of the model small.
  string test_names [$];
  int    test_number;
  bit    test_finished;

  initial begin
    wait (test_number == 1);
    test_workload();
    test_finished = 1;
  end

  initial begin
    wait (test_number == 2);
    test_pitches();
    test_finished = 1;
  end

  initial begin
    wait (test_number == 3);
    test_bubbles();
    test_finished = 1;
  end

  initial begin
    wait (test_number == 4);
    test_random();
    test_finished = 1;
  end

  initial begin
    wait (test_number == 5);
    test_backpressure();
    test_finished = 1;
  end

  initial begin
    wait (test_number == 6);
    test_back2back();
    test_finished = 1;
  end

  initial begin
    wait (test_number == 7);
    test_ahb();
    test_finished = 1;
  end

  initial begin
    wait (test_number == 8);
    test_races();
    test_finished = 1;
  end

  initial begin
    wait (test_number == 9);
    test_resets();
    test_finished = 1;
  end

  initial begin
    wait (test_number == 10);
    test_reset_apply();
    test_finished = 1;
  end

  initial begin
    wait (test_number == 11);
    test_reset_map();
    test_finished = 1;
  end

  initial begin
    wait (test_number == 12);
    test_test_mode();
    test_finished = 1;
  end


  // ==================================================================
  // Watchdog
  // ==================================================================

  initial begin
    wait (clocks_go);
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_us));
  end

  // ==================================================================
  // Main sequence
  // ==================================================================

  initial begin
    // inputs, resets released until the first step
    rst_pix_n    = 1;
    rst_fab_n    = 1;
    run_enable   = 0;
    pix_in_valid = 0;
    pix_in_data  = 0;
    cand_ready   = 1;
    test_mode    = 0;
    scan_en      = 0;
    scan_in      = 0;
    hsel         = 0;
    htrans       = 0;
    haddr        = 0;
    hwrite       = 0;
    hsize        = 0;
    hwdata       = 0;
    monitor_on   = 0;
    refuse_map_max   = 0;
    refuse_apply_max = 0;
    test_number  = 0;
    clocks_go    = 0;
    pix_clock_on = 1;
    pix_cycle    = 0;
    in_count     = 0;
    got_count    = 0;
    valid_mode   = VALID_FULL;
    ready_mode   = READY_HIGH;
    valid_slow   = 0;
    ready_slow   = 0;
    stall_left   = 0;
    stall_length = 0;
    stall_armed  = 0;
    stall_saw_ready_low  = 0;
    pix_stalled          = 0;
    pix_busy_earlier      = 0;
    enable_history       = 0;
    enable_low_cycles    = 0;
    fab_data_phase    = 0;
    fab_error_first      = 0;
    fab_reset_seen       = 0;
    pix_reset_seen       = 0;
    figure_latency_min   = 1 << 30;
    figure_latency_max   = -1;
    figure_latency_count = 0;
    case_count           = 0;
    applied_known        = 0;
    fabric_known         = 0;
    reference_taps = 8;
    coef_slots     = 8;
    for (int e = 0; e < 512; e++) map_known[e] = 0;

    // plusargs
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.843;
    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases";
    if (!$value$plusargs("watchdog_us=%f", watchdog_us)) watchdog_us = 10000.0;
    void'($urandom(seed));
    pix_high_ps = int'(period_ns * 500.0);
    pix_low_ps  = int'(period_ns * 1000.0 + 0.5) - pix_high_ps;
    $display("bench: test %s, seed %0d, clk_pix %0.3f ns, clk_fab %0d ns", test_name, seed, period_ns, FAB_NS);

    // Both resets fall after time 0. A reset held low from time 0 gives no
    // falling edge when the random start state already holds it low, and
    // the flip-flops would then keep random values up to the first clock.
    #0.001;
    rst_pix_n = 0;
    rst_fab_n = 0;
    clocks_go = 1;

    // both resets for longer than the minimum
    #(RESET_NS * 2);
    monitor_on = 1;
    between_fab_edges();
    rst_fab_n = 1;
    rst_pix_n = 1;
    fabric_after_reset();
    bus_idle();
    first_status_after_fabric_reset(0, "power-on reset");
    repeat (10) @(posedge clk_fab);
    expect_read(ADDR_INFO, OKAY, 0, 0, "INFO");
    dut_taps = int'(last_rdata[2:0]);
    if (dut_taps != 2 && dut_taps != 4 && dut_taps != 6) fail($sformatf("INFO reads TAPS = %0d", dut_taps));

    test_finished = 0;
    test_names    = '{"workload", "pitches", "bubbles", "random", "backpressure", "back2back", "ahb", "races", "resets",
                      "reset_apply", "reset_map", "test_mode"};
    foreach (test_names[k])
      if (test_names[k] == test_name) test_number = k + 1;
    if (test_number == 0) fail({"unknown test ", test_name});
    wait (test_finished);

    settle_pix(20);
    if (!fail_now) begin
      print_case_latency();
      $display("bench: %0d clk_pix cycles", pix_cycle);
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
