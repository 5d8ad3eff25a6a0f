// ====================================================================
// reset_x_tb.sv
// Unknown values at the ports after reset
// ====================================================================

`timescale 1ns/1ps

module reset_x_tb;

  // ==================================================================
  // Device under test
  // ==================================================================

  logic        clk_pix;
  logic        clk_fab;
  logic        rst_pix_n;
  logic        rst_fab_n;
  logic [31:0] pix_in_data;
  logic        pix_in_valid;
  wire         pix_in_ready;
  wire  [63:0] cand_data;
  wire         cand_valid;
  logic        cand_ready;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  wire         hready;
  wire         hreadyout;
  wire  [31:0] hrdata;
  wire         hresp;
  logic        run_enable;
  wire         run_busy;
  logic        test_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  wire  [15:0] scan_out;

  // single target on the bus
  assign hready = hreadyout;

  compare_engine dut (
    .clk_pix      (clk_pix),
    .clk_fab      (clk_fab),
    .rst_pix_n    (rst_pix_n),
    .rst_fab_n    (rst_fab_n),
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
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==================================================================
  // Constants
  // ==================================================================

  localparam real PIX_NS       = 7.843;
  localparam real FAB_NS       = 10.0;
  localparam real RESET_NS     = 80.0;
  localparam real DRIVE_NS     = 1.0;
  localparam real PRE_RESET_NS = 200.0;

  localparam int RUN_WORDS    = 400;
  localparam int MAP_ENTRIES  = 16;
  localparam int PITCH_CODE   = 4096;
  localparam int TIMEOUT      = 2000;
  localparam int AFTER_CYCLES = 200;

  localparam logic [11:0] ADDR_CONTROL = 12'h000;
  localparam logic [11:0] ADDR_STATUS  = 12'h004;
  localparam logic [11:0] ADDR_PITCH   = 12'h008;
  localparam logic [11:0] ADDR_INFO    = 12'h00C;
  localparam logic [11:0] ADDR_COEF    = 12'h100;
  localparam logic [11:0] ADDR_MAP     = 12'h800;

  // ==================================================================
  // Clocks
  // ==================================================================

  initial begin
    clk_pix = 1'b0;
    forever #(PIX_NS / 2) clk_pix = !clk_pix;
  end

  initial begin
    clk_fab = 1'b0;
    #(FAB_NS / 4);
    forever #(FAB_NS / 2) clk_fab = !clk_fab;
  end

  // ==================================================================
  // Output checks
  // ==================================================================

  bit    judging;
  int    pix_samples;
  int    fab_samples;
  int    unknown_controls;
  string first_unknown;

  task automatic control_unknown(input string port, input logic value);
    unknown_controls++;
    if (first_unknown == "") begin
      first_unknown = $sformatf("%s = %b at %0.3f ns", port, value, $realtime);
    end
  endtask

  // Control outputs at both edges of their own clock
  always @(clk_pix) begin
    if (judging) begin
      pix_samples++;
      if ($isunknown(pix_in_ready)) control_unknown("pix_in_ready", pix_in_ready);
      if ($isunknown(cand_valid))   control_unknown("cand_valid", cand_valid);
      if ($isunknown(run_busy))     control_unknown("run_busy", run_busy);
    end
  end

  always @(clk_fab) begin
    if (judging) begin
      fab_samples++;
      if ($isunknown(hreadyout)) control_unknown("hreadyout", hreadyout);
      if ($isunknown(hresp))     control_unknown("hresp", hresp);
    end
  end

  // Data outputs are counted where they carry data
  int records;
  int unknown_records;
  int reads;
  int unknown_reads;

  always @(negedge clk_pix) begin
    if (judging && cand_valid === 1'b1 && cand_ready === 1'b1) begin
      records++;
      if ($isunknown(cand_data)) unknown_records++;
    end
  end

  // SRAM pins, counted at every macro clock edge
  int    sram_edges;
  int    sram_unknown_pins;
  int    sram_unknown_writes;
  string first_sram_unknown;

  function automatic void sram_unknown(input string what);
    sram_unknown_pins++;
    if (first_sram_unknown == "") begin
      first_sram_unknown = $sformatf("%s at %0.3f ns", what, $realtime);
    end
  endfunction

  bind RM_IHPSG13_1P_256x64_c2_bm_bist sram_pin_monitor u_monitor (
    .clk (A_CLK), .enable (A_MEN), .write (A_WEN), .read (A_REN),
    .address (16'(A_ADDR)), .data (64'(A_DIN)));
  bind RM_IHPSG13_1P_512x32_c2_bm_bist sram_pin_monitor u_monitor (
    .clk (A_CLK), .enable (A_MEN), .write (A_WEN), .read (A_REN),
    .address (16'(A_ADDR)), .data (64'(A_DIN)));
  bind RM_IHPSG13_2P_256x32_c2_bm_bist sram_pin_monitor u_monitor_a (
    .clk (A_CLK), .enable (A_MEN), .write (A_WEN), .read (A_REN),
    .address (16'(A_ADDR)), .data (64'(A_DIN)));
  bind RM_IHPSG13_2P_256x32_c2_bm_bist sram_pin_monitor u_monitor_b (
    .clk (B_CLK), .enable (B_MEN), .write (B_WEN), .read (B_REN),
    .address (16'(B_ADDR)), .data (64'(B_DIN)));

  // ==================================================================
  // AHB-Lite master
  // ==================================================================

  int  bus_errors;
  bit  bus_stuck;

  task automatic bus_idle();
    hsel   = 1'b0;
    htrans = 2'b00;
    haddr  = 12'h0;
    hwrite = 1'b0;
    hsize  = 3'd2;
  endtask

  // Registered outputs are sampled at the falling edge, before the
  // rising edge that ends the phase.
  task automatic wait_ready();
    int waited = 0;
    @(negedge clk_fab);
    while (hreadyout !== 1'b1 && waited < TIMEOUT) begin
      @(negedge clk_fab);
      waited++;
    end
    if (waited >= TIMEOUT) begin
      bus_stuck = 1;
    end
  endtask

  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output bit error);
    read_data = 'x;
    error     = 1'b1;
    if (bus_stuck) return;
    @(posedge clk_fab);
    #(DRIVE_NS);
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = address;
    hwrite = write;
    hsize  = 3'd2;
    wait_ready();
    @(posedge clk_fab);
    #(DRIVE_NS);
    bus_idle();
    hwdata = write ? data : 32'h0;
    wait_ready();
    error     = hresp !== 1'b0;
    read_data = hrdata;
    if (!write) begin
      reads++;
      if ($isunknown(hrdata)) unknown_reads++;
    end
    if (error) begin
      bus_errors++;
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, output bit error);
    logic [31:0] ignored;
    transfer(1'b1, address, data, ignored, error);
  endtask

  // ==================================================================
  // Pixel stream
  // ==================================================================

  bit streaming;
  int words_sent;

  initial begin
    bit taken;
    pix_in_valid = 1'b0;
    pix_in_data  = 32'h0;
    cand_ready   = 1'b1;
    words_sent   = 0;
    forever begin
      @(negedge clk_pix);
      taken = pix_in_valid && pix_in_ready === 1'b1;
      @(posedge clk_pix);
      #(DRIVE_NS);
      if (taken) begin
        words_sent++;
      end
      if (streaming && words_sent < RUN_WORDS) begin
        if (taken || !pix_in_valid) begin
          pix_in_data = $urandom;
        end
        pix_in_valid = 1'b1;
      end else begin
        pix_in_valid = 1'b0;
      end
      cand_ready = ($urandom % 4) != 0;
    end
  end

  // ==================================================================
  // Sequence
  // ==================================================================

  string incomplete;

  task automatic step_failed(input string what);
    if (incomplete == "") begin
      incomplete = what;
    end
  endtask

  initial begin
    logic [31:0] value;
    bit          error;
    int          waited;
    int          taps;

    test_mode  = 1'b0;
    scan_en    = 1'b0;
    scan_in    = '0;
    run_enable = 1'b0;
    hwdata     = 32'h0;
    rst_pix_n  = 1'b1;
    rst_fab_n  = 1'b1;
    bus_idle();

    // Clocks run on the unknown state before the resets
    #(PRE_RESET_NS);
    rst_pix_n = 1'b0;
    rst_fab_n = 1'b0;

    // Both resets are held for exactly the minimum length. The
    // judgement starts at its end.
    #(RESET_NS);
    judging = 1;
    rst_pix_n = 1'b1;
    @(posedge clk_fab);
    #(DRIVE_NS);
    rst_fab_n = 1'b1;
    $display("resets released at %0.3f ns (pixel) and %0.3f ns (fabric)",
             PRE_RESET_NS + RESET_NS, $realtime);

    // Configuration
    repeat (4) @(posedge clk_fab);
    transfer(1'b0, ADDR_STATUS, 32'h0, value, error);
    transfer(1'b0, ADDR_INFO, 32'h0, value, error);
    taps = value[2:0];
    if ($isunknown(value[2:0]) || taps < 2) step_failed("INFO gave no kernel length");
    write_register(ADDR_PITCH, PITCH_CODE, error);
    if (error) step_failed("PITCH write refused");

    // A weight of 1.0 on the sample just before the interpolation point
    for (int tap = 0; tap < 8; tap++) begin
      write_register(ADDR_COEF + 12'(32 * tap + 4 * (taps / 2 - 1)), 32'd256, error);
      if (error) step_failed("COEF write refused");
    end
    for (int entry = 0; entry < MAP_ENTRIES; entry++) begin
      write_register(ADDR_MAP + 12'(4 * entry), 32'h0C183040 + entry, error);
      if (error) step_failed("MAP write refused");
    end
    write_register(ADDR_CONTROL, 32'h1, error);
    if (error) step_failed("APPLY refused");

    waited = 0;
    do begin
      transfer(1'b0, ADDR_STATUS, 32'h0, value, error);
      waited++;
    end while (value[1] !== 1'b1 && waited < 64 && !bus_stuck);
    if (value[1] !== 1'b1) step_failed("CONFIGURED never read 1");

    // Run
    @(posedge clk_pix);
    #(DRIVE_NS);
    run_enable = 1'b1;
    streaming  = 1;
    waited = 0;
    while (words_sent < RUN_WORDS && waited < 4 * TIMEOUT) begin
      @(posedge clk_pix);
      waited++;
    end
    if (words_sent < RUN_WORDS) step_failed($sformatf("only %0d input words taken", words_sent));
    #(DRIVE_NS);
    run_enable = 1'b0;
    streaming  = 0;

    waited = 0;
    do begin
      @(negedge clk_pix);
      waited++;
    end while (run_busy !== 1'b0 && waited < TIMEOUT);
    if (run_busy !== 1'b0) step_failed("run_busy never fell");

    transfer(1'b0, ADDR_MAP + 12'h4, 32'h0, value, error);
    transfer(1'b0, ADDR_PITCH, 32'h0, value, error);
    if (bus_stuck) step_failed("hreadyout stayed low");
    if (bus_errors > 0) step_failed($sformatf("%0d transfers ended with ERROR", bus_errors));
    repeat (AFTER_CYCLES) @(posedge clk_fab);
    judging = 0;

    // Report
    $display("judged %0d clk_pix and %0d clk_fab edges from the end of the minimum reset",
             pix_samples, fab_samples);
    $display("sequence: %0d input words, %0d records, %0d bus errors", words_sent, records, bus_errors);
    $display("data (not judged): cand_data unknown in %0d of %0d records, hrdata unknown in %0d of %0d reads",
             unknown_records, records, unknown_reads, reads);
    $display("data (not judged): SRAM write data unknown at %0d of %0d macro clock edges",
             sram_unknown_writes, sram_edges);
    $display("SRAM enable, read, write or address unknown at %0d edges%s", sram_unknown_pins,
             first_sram_unknown == "" ? "" : {", first ", first_sram_unknown});
    $display("control outputs unknown at %0d samples%s", unknown_controls,
             first_unknown == "" ? "" : {", first ", first_unknown});
    if (incomplete != "") begin
      $display("sequence incomplete: %s", incomplete);
    end
    if (unknown_controls > 0 || sram_unknown_pins > 0 || incomplete != "" || pix_samples == 0 ||
        fab_samples == 0 || sram_edges == 0) begin
      $error("unknown control output or SRAM pin, or incomplete sequence");
      $display("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
