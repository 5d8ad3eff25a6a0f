// ====================================================================
// scan_shift_tb.sv
// Shift test of every scan chain in the netlist
// ====================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  // ==================================================================
  // Device under test
  // ==================================================================

  logic        clk_pix;
  logic        clk_fab;
  logic        rst_pix_n;
  logic        rst_fab_n;
  logic        test_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  wire  [15:0] scan_out;

  wire         pix_in_ready;
  wire  [63:0] cand_data;
  wire         cand_valid;
  wire         hreadyout;
  wire  [31:0] hrdata;
  wire         hresp;
  wire         run_busy;

  compare_engine dut (
    .clk_pix      (clk_pix),
    .clk_fab      (clk_fab),
    .rst_pix_n    (rst_pix_n),
    .rst_fab_n    (rst_fab_n),
    .pix_in_data  (32'h0),
    .pix_in_valid (1'b0),
    .pix_in_ready (pix_in_ready),
    .cand_data    (cand_data),
    .cand_valid   (cand_valid),
    .cand_ready   (1'b0),
    .hsel         (1'b0),
    .haddr        (12'h0),
    .htrans       (2'b00),
    .hwrite       (1'b0),
    .hsize        (3'd2),
    .hwdata       (32'h0),
    .hready       (1'b1),
    .hreadyout    (hreadyout),
    .hrdata       (hrdata),
    .hresp        (hresp),
    .run_enable   (1'b0),
    .run_busy     (run_busy),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==================================================================
  // Constants
  // ==================================================================

  localparam real PERIOD_NS     = 40.0;
  localparam real SAMPLE_NS     = 2.0;
  localparam int  RESET_CYCLES  = 4;
  localparam int  PATTERN_EXTRA = 64;
  localparam int  MIN_WINDOW    = 64;

  localparam string CLOCK_NAMES [2] = '{"clk_pix", "clk_fab"};

  function automatic int longest(input int clock);
    int length = 0;
    for (int i = 0; i < CHAIN_COUNT; i++) begin
      if (CHAIN_CLOCK[i] == clock && CHAIN_TRACED[i] > length) begin
        length = CHAIN_TRACED[i];
      end
    end
    return length;
  endfunction

  // The pattern is longer than the chain by PATTERN_EXTRA bits, and the
  // shift runs until all of it has come out.
  function automatic int shift_cycles(input int clock);
    return 2 * longest(clock) + PATTERN_EXTRA;
  endfunction

  localparam int MAX_CYCLES = shift_cycles(0) > shift_cycles(1) ? shift_cycles(0) : shift_cycles(1);

  // ==================================================================
  // Shift
  // ==================================================================

  logic in_bits  [CHAIN_COUNT][MAX_CYCLES];
  logic out_bits [CHAIN_COUNT][MAX_CYCLES];
  int   cycles   [CHAIN_COUNT];

  // Every chain takes the same maximal 16-bit sequence, started 4096
  // bits after the previous chain's. That offset is longer than any
  // shift, so an output that shows another chain's data never matches.
  localparam int CHAIN_OFFSET = 4096;

  logic [15:0] lfsr [CHAIN_COUNT];

  function automatic logic next_bit(input int chain);
    logic out = lfsr[chain][0];
    lfsr[chain] = lfsr[chain] >> 1;
    if (out) begin
      lfsr[chain] ^= 16'hB400;
    end
    return out;
  endfunction

  task automatic pulse(input int clock);
    if (clock == 0) begin
      clk_pix = 1'b1;
    end else begin
      clk_fab = 1'b1;
    end
    #(PERIOD_NS / 2);
    clk_pix = 1'b0;
    clk_fab = 1'b0;
  endtask

  // Inputs change at the start of the low phase and outputs are
  // sampled just before the rising edge. Only the chains of the given
  // clock move, so a chain that holds a flop of the other clock fails.
  task automatic shift_domain(input int clock);
    int total = shift_cycles(clock);
    for (int t = 0; t < total; t++) begin
      for (int i = 0; i < CHAIN_COUNT; i++) begin
        if (CHAIN_CLOCK[i] == clock) begin
          in_bits[i][t] = next_bit(i);
          scan_in[i]    = in_bits[i][t];
        end
      end
      #(PERIOD_NS / 2 - SAMPLE_NS);
      for (int i = 0; i < CHAIN_COUNT; i++) begin
        if (CHAIN_CLOCK[i] == clock) begin
          out_bits[i][t] = scan_out[i];
        end
      end
      #(SAMPLE_NS);
      pulse(clock);
    end
    for (int i = 0; i < CHAIN_COUNT; i++) begin
      if (CHAIN_CLOCK[i] == clock) begin
        cycles[i] = total;
      end
    end
  endtask

  // ==================================================================
  // Judgement
  // ==================================================================

  function automatic bit expected(input int chain, input int t, input int length);
    return in_bits[chain][t - length] ^ CHAIN_INVERTED[chain];
  endfunction

  // Smallest delay at which the whole output after it repeats the input
  function automatic int observed_length(input int chain);
    for (int delay = 1; delay <= cycles[chain] - MIN_WINDOW; delay++) begin
      bit match = 1;
      for (int t = delay; t < cycles[chain] && match; t++) begin
        match = out_bits[chain][t] === expected(chain, t, delay);
      end
      if (match) begin
        return delay;
      end
    end
    return -1;
  endfunction

  int failures;

  task automatic judge(input int chain);
    int    length   = CHAIN_LENGTH[chain];
    int    observed = -1;
    int    unknown  = 0;
    int    differ   = 0;
    string clock    = CHAIN_CLOCK[chain] >= 0 ? CLOCK_NAMES[CHAIN_CLOCK[chain]] : "unknown";
    string reason   = "";

    if (CHAIN_CLOCK[chain] >= 0) begin
      observed = observed_length(chain);
    end
    if (length > 0 && CHAIN_CLOCK[chain] >= 0) begin
      for (int t = length; t < cycles[chain]; t++) begin
        if ($isunknown(out_bits[chain][t])) begin
          unknown++;
        end else if (out_bits[chain][t] !== expected(chain, t, length)) begin
          differ++;
        end
      end
    end

    if (CHAIN_CLOCK[chain] < 0) begin
      reason = "no single clock in the netlist";
    end else if (length <= 0) begin
      reason = $sformatf("broken in the netlist after %0d flops from scan_out", CHAIN_TRACED[chain]);
    end else if (observed != length || unknown > 0 || differ > 0) begin
      reason = $sformatf("%0d bits unknown, %0d differ", unknown, differ);
    end

    $display("%5d  %s  %6s  %8s  %s", chain, clock,
             length > 0 ? $sformatf("%0d", length) : "-",
             observed > 0 ? $sformatf("%0d", observed) : "none",
             reason == "" ? "PASS" : {"FAIL ", reason});
    if (reason != "") begin
      failures++;
    end
  endtask

  // ==================================================================
  // Sequence
  // ==================================================================

  initial begin
    clk_pix   = 1'b0;
    clk_fab   = 1'b0;
    test_mode = 1'b1;
    scan_en   = 1'b1;
    scan_in   = '0;
    rst_pix_n = 1'b0;
    rst_fab_n = 1'b0;
    failures  = 0;
    for (int i = 0; i < CHAIN_COUNT; i++) begin
      lfsr[i]   = i == 0 ? 16'hACE1 : lfsr[i - 1];
      cycles[i] = 0;
      if (i > 0) begin
        repeat (CHAIN_OFFSET) void'(next_bit(i));
      end
    end

    // Both resets are asserted on entry to test mode, with the clocks
    // running for longer than the minimum reset length.
    repeat (RESET_CYCLES) begin
      #(PERIOD_NS / 2);
      clk_pix = 1'b1;
      clk_fab = 1'b1;
      #(PERIOD_NS / 2);
      clk_pix = 1'b0;
      clk_fab = 1'b0;
    end
    rst_pix_n = 1'b1;
    rst_fab_n = 1'b1;

    shift_domain(0);
    shift_domain(1);

    $display("%5s  %s    %6s  %8s  %s", "chain", "clock", "length", "observed", "result");
    for (int i = 0; i < CHAIN_COUNT; i++) begin
      judge(i);
    end
    $display("%0d scan flops, %0d in no chain, %0d flops without scan", SCAN_FLOPS, UNCHAINED_FLOPS,
             OTHER_FLOPS);
    if (UNCHAINED_FLOPS > 0 || OTHER_FLOPS > 0 || SCAN_FLOPS == 0) begin
      failures++;
    end

    if (failures > 0) begin
      $error("%0d scan checks failed", failures);
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
