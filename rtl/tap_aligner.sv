// ====================================================================
// tap_aligner.sv
// Three-word tap window and lane shift
// ====================================================================

module tap_aligner #(
  parameter int TAPS    = 4,
  parameter int SAMPLES = 4,
  parameter int LAG     = 0,
  parameter int EXTRA   = 0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   advance,
  input  logic                   valid_in,
  input  logic [31:0]            stream_word,
  input  logic [1:0]             shift,
  output logic [4*SAMPLES*8-1:0] samples,
  output logic                   valid_out
);

  // Lane j, sample i is pixel j + i of a span of SAMPLES + 3 pixels, so
  // only the span is registered and the lanes share it.
  localparam int SPAN  = SAMPLES + 3;
  localparam int WIDTH = SPAN * 8;

  // Window position of the first span pixel at shift 0
  localparam int FIRST = 8 - LAG - (SAMPLES - 1);

  // ------------------------------------------------------------------
  // Window
  // ------------------------------------------------------------------

  logic        window_clk;
  logic [31:0] history_near;
  logic [31:0] history_far;
  logic [95:0] window;

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gclk        (window_clk)
  );

  always_ff @(posedge window_clk) begin
    history_near <= stream_word;
    history_far  <= history_near;
  end

  assign window = {stream_word, history_near, history_far};

  // ------------------------------------------------------------------
  // Lane shift
  // ------------------------------------------------------------------

  logic [WIDTH-1:0] shifted;

  for (genvar u = 0; u < SPAN; u++) begin : g_pixel
    localparam int PIXEL = FIRST + u;
    always_comb begin
      case (shift)
        2'd0:    shifted[u*8 +: 8] = window[PIXEL*8 +: 8];
        2'd1:    shifted[u*8 +: 8] = window[(PIXEL-1)*8 +: 8];
        2'd2:    shifted[u*8 +: 8] = window[(PIXEL-2)*8 +: 8];
        default: shifted[u*8 +: 8] = window[(PIXEL-3)*8 +: 8];
      endcase
    end
  end

  // ------------------------------------------------------------------
  // Valid bits
  // ------------------------------------------------------------------

  // valid_stage[s] marks a group held in the stage-(s + 1) registers
  logic [EXTRA+1:0] valid_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[EXTRA:0], valid_in};
    end
  end

  assign valid_out = valid_stage[EXTRA+1];

  // ------------------------------------------------------------------
  // Output and delay stages
  // ------------------------------------------------------------------

  logic [EXTRA+1:0][WIDTH-1:0] chain;

  assign chain[0] = shifted;

  for (genvar s = 0; s <= EXTRA; s++) begin : g_stage
    logic             stage_clk;
    logic [WIDTH-1:0] held;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (valid_stage[s]),
      .test_enable (scan_en),
      .gclk        (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      held <= chain[s];
    end

    assign chain[s+1] = held;
  end

  for (genvar j = 0; j < 4; j++) begin : g_lane
    for (genvar i = 0; i < SAMPLES; i++) begin : g_sample
      assign samples[(j*SAMPLES+i)*8 +: 8] = chain[EXTRA+1][(j+i)*8 +: 8];
    end
  end

endmodule
