// ====================================================================
// median_sorter.sv
// Middle pair of eight references, one lane
// ====================================================================

module median_sorter (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            valid_in,
  input  logic [8*10-1:0] refs,
  input  logic [7:0]      pixel,
  output logic [9:0]      low_mid,
  output logic [9:0]      high_mid,
  output logic [7:0]      pixel_out,
  output logic            valid_out
);

  // --------------------------------------------------------------------
  // Valid pipeline
  // --------------------------------------------------------------------

  logic valid_transport;
  logic valid_partial;
  logic valid_middle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_transport <= 1'b0;
      valid_partial <= 1'b0;
      valid_middle <= 1'b0;
      valid_out <= 1'b0;
    end else begin
      valid_transport <= valid_in;
      valid_partial <= valid_transport;
      valid_middle <= valid_partial;
      valid_out <= valid_middle;
    end
  end

  // --------------------------------------------------------------------
  // Transport register
  // --------------------------------------------------------------------

  logic       transport_clk;
  logic [9:0] reference [8];
  logic [7:0] pixel_transport;

  clock_gate u_transport_gate (
    .clk         (clk),
    .enable      (valid_in),
    .test_enable (scan_en),
    .gclk        (transport_clk)
  );

  always_ff @(posedge transport_clk) begin
    for (int t = 0; t < 8; t++) begin
      reference[t] <= refs[t*10 +: 10];
    end
    pixel_transport <= pixel;
  end

  // --------------------------------------------------------------------
  // Sorted pairs, first merge level
  // --------------------------------------------------------------------

  logic [9:0] pair [8];
  logic [9:0] crossed [8];

  always_comb begin
    for (int p = 0; p < 8; p += 2) begin
      if (reference[p + 1] < reference[p]) begin
        pair[p] = reference[p + 1];
        pair[p + 1] = reference[p];
      end else begin
        pair[p] = reference[p];
        pair[p + 1] = reference[p + 1];
      end
    end
    for (int q = 0; q < 8; q += 4) begin
      for (int r = 0; r < 2; r++) begin
        if (pair[q + r + 2] < pair[q + r]) begin
          crossed[q + r] = pair[q + r + 2];
          crossed[q + r + 2] = pair[q + r];
        end else begin
          crossed[q + r] = pair[q + r];
          crossed[q + r + 2] = pair[q + r + 2];
        end
      end
    end
  end

  logic       partial_clk;
  logic [9:0] partial [8];
  logic [7:0] pixel_partial;

  clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (valid_transport),
    .test_enable (scan_en),
    .gclk        (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial <= crossed;
    pixel_partial <= pixel_transport;
  end

  // --------------------------------------------------------------------
  // Sorted fours, middle of the last merge
  // --------------------------------------------------------------------

  logic [9:0] four [8];
  logic [9:0] middle_next [2:5];

  always_comb begin
    four = partial;
    for (int q = 1; q < 8; q += 4) begin
      if (partial[q + 1] < partial[q]) begin
        four[q] = partial[q + 1];
        four[q + 1] = partial[q];
      end
    end
    middle_next[2] = (four[6] < four[2]) ? four[6] : four[2];
    middle_next[3] = (four[7] < four[3]) ? four[7] : four[3];
    middle_next[4] = (four[4] < four[0]) ? four[0] : four[4];
    middle_next[5] = (four[5] < four[1]) ? four[1] : four[5];
  end

  logic       middle_clk;
  logic [9:0] middle_rank [2:5];
  logic [7:0] pixel_middle;

  clock_gate u_middle_gate (
    .clk         (clk),
    .enable      (valid_partial),
    .test_enable (scan_en),
    .gclk        (middle_clk)
  );

  always_ff @(posedge middle_clk) begin
    middle_rank <= middle_next;
    pixel_middle <= pixel_partial;
  end

  // --------------------------------------------------------------------
  // Ranks 3 and 4
  // --------------------------------------------------------------------

  logic [9:0] upper;
  logic [9:0] lower;

  always_comb begin
    upper = (middle_rank[4] < middle_rank[2]) ? middle_rank[2] : middle_rank[4];
    lower = (middle_rank[5] < middle_rank[3]) ? middle_rank[5] : middle_rank[3];
  end

  logic out_clk;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (valid_middle),
    .test_enable (scan_en),
    .gclk        (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (upper < lower) begin
      low_mid <= upper;
      high_mid <= lower;
    end else begin
      low_mid <= lower;
      high_mid <= upper;
    end
    pixel_out <= pixel_middle;
  end

endmodule
