// ====================================================================
// interpolator_bank.sv
// Four-lane constant-coefficient interpolation kernel
// ====================================================================

module interpolator_bank #(
  parameter int TAPS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  valid_in,
  input  logic [4*TAPS*8-1:0]   samples,
  input  logic [TAPS*10-1:0]    coef,
  output logic [4*10-1:0]       refs,
  output logic                  valid_out
);

  localparam int PAIRS       = TAPS / 2;
  localparam int PAIR_BITS   = 19;
  localparam int SUM_BITS    = PAIR_BITS + $clog2(PAIRS);
  localparam int SCALED_BITS = SUM_BITS - 6;

  // --------------------------------------------------------------------
  // Operands
  // --------------------------------------------------------------------

  logic signed [9:0] weight [TAPS];
  logic signed [8:0] sample [4][TAPS];

  always_comb begin
    for (int i = 0; i < TAPS; i++) begin
      weight[i] = coef[i*10 +: 10];
    end
    for (int j = 0; j < 4; j++) begin
      for (int i = 0; i < TAPS; i++) begin
        sample[j][i] = {1'b0, samples[(j*TAPS + i)*8 +: 8]};
      end
    end
  end

  // --------------------------------------------------------------------
  // Valid pipeline
  // --------------------------------------------------------------------

  logic valid_pair;
  logic valid_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pair <= 1'b0;
      valid_sum <= 1'b0;
      valid_out <= 1'b0;
    end else begin
      valid_pair <= valid_in;
      valid_sum <= valid_pair;
      valid_out <= valid_sum;
    end
  end

  // --------------------------------------------------------------------
  // Products summed in pairs
  // --------------------------------------------------------------------

  logic                        pair_clk;
  logic signed [PAIR_BITS-1:0] pair_sum [4][PAIRS];

  clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (valid_in),
    .test_enable (scan_en),
    .gclk        (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    for (int j = 0; j < 4; j++) begin
      for (int p = 0; p < PAIRS; p++) begin
        pair_sum[j][p] <= weight[2*p] * sample[j][2*p] + weight[2*p + 1] * sample[j][2*p + 1];
      end
    end
  end

  // --------------------------------------------------------------------
  // Total, rounded and scaled
  // --------------------------------------------------------------------

  logic                          sum_clk;
  logic signed [SUM_BITS-1:0]    total [4];
  logic signed [SCALED_BITS-1:0] scaled [4];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      total[j] = SUM_BITS'(32);
      for (int p = 0; p < PAIRS; p++) begin
        total[j] = total[j] + SUM_BITS'(pair_sum[j][p]);
      end
    end
  end

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (valid_pair),
    .test_enable (scan_en),
    .gclk        (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    for (int j = 0; j < 4; j++) begin
      scaled[j] <= SCALED_BITS'(total[j] >>> 6);
    end
  end

  // --------------------------------------------------------------------
  // Clamp to unsigned 8.2
  // --------------------------------------------------------------------

  logic out_clk;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (valid_sum),
    .test_enable (scan_en),
    .gclk        (out_clk)
  );

  always_ff @(posedge out_clk) begin
    for (int j = 0; j < 4; j++) begin
      if (scaled[j] < 0) begin
        refs[j*10 +: 10] <= 10'd0;
      end else if (scaled[j] > 1023) begin
        refs[j*10 +: 10] <= 10'd1023;
      end else begin
        refs[j*10 +: 10] <= scaled[j][9:0];
      end
    end
  end

endmodule
