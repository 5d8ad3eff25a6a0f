// ====================================================================
// defect_compare.sv
// Difference from the median and threshold compare
// ====================================================================

module defect_compare (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            valid_in,
  input  logic [4*10-1:0] low_mid,
  input  logic [4*10-1:0] high_mid,
  input  logic [4*8-1:0]  pixel,
  input  logic [4*8-1:0]  threshold,
  input  logic [3:0]      lane_valid,
  output logic [3:0]      hit,
  output logic [4*9-1:0]  diff,
  output logic            valid_out
);

  // --------------------------------------------------------------------
  // Valid pipeline
  // --------------------------------------------------------------------

  logic valid_difference;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_difference <= 1'b0;
      valid_out <= 1'b0;
    end else begin
      valid_difference <= valid_in;
      valid_out <= valid_difference;
    end
  end

  // --------------------------------------------------------------------
  // Difference in 1/8 grey level
  // --------------------------------------------------------------------

  logic [10:0]        median8 [4];
  logic               difference_clk;
  logic signed [11:0] difference8 [4];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      median8[j] = 11'(low_mid[j*10 +: 10]) + 11'(high_mid[j*10 +: 10]);
    end
  end

  clock_gate u_difference_gate (
    .clk         (clk),
    .enable      (valid_in),
    .test_enable (scan_en),
    .gclk        (difference_clk)
  );

  always_ff @(posedge difference_clk) begin
    for (int j = 0; j < 4; j++) begin
      difference8[j] <= signed'({1'b0, pixel[j*8 +: 8], 3'b000}) - signed'({1'b0, median8[j]});
    end
  end

  // --------------------------------------------------------------------
  // Magnitude, threshold compare, rounded difference
  // --------------------------------------------------------------------

  logic [10:0]        magnitude [4];
  logic signed [11:0] rounded [4];
  logic               out_clk;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      magnitude[j] = (difference8[j] < 0) ? 11'(-difference8[j]) : 11'(difference8[j]);
      rounded[j] = (difference8[j] + 12'sd4) >>> 3;
    end
  end

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (valid_difference),
    .test_enable (scan_en),
    .gclk        (out_clk)
  );

  // The threshold and lane_valid of a group arrive a cycle after it, so
  // they are read at this stage alone.
  always_ff @(posedge out_clk) begin
    for (int j = 0; j < 4; j++) begin
      hit[j] <= lane_valid[j] && (magnitude[j] >= {threshold[j*8 +: 8], 3'b000});
      diff[j*9 +: 9] <= lane_valid[j] ? rounded[j][8:0] : 9'd0;
    end
  end

endmodule
