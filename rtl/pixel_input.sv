// ====================================================================
// pixel_input.sv
// Pixel stream entry registers and input ready
// ====================================================================

module pixel_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] pix_in_data,
  input  logic        pix_in_valid,
  output logic        pix_in_ready,
  input  logic        ready_next,
  output logic        advance,
  output logic [31:0] stream_word
);

  // ------------------------------------------------------------------
  // West edge
  // ------------------------------------------------------------------

  // Every input pin lands on a flop with no gate in front, because the
  // port budget leaves only wire. The entry register therefore loads on
  // every cycle, and advance is formed after the flops from the valid
  // and the ready that were seen together.

  logic [31:0] entry_word;
  logic        valid_seen;
  logic        ready_seen;

  always_ff @(posedge clk) begin
    entry_word <= pix_in_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_seen   <= 1'b0;
      ready_seen   <= 1'b0;
      pix_in_ready <= 1'b0;
    end else begin
      valid_seen   <= pix_in_valid;
      ready_seen   <= pix_in_ready;
      pix_in_ready <= ready_next;
    end
  end

  assign advance = valid_seen & ready_seen;

  // ------------------------------------------------------------------
  // Stream register S0
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (advance) begin
      stream_word <= entry_word;
    end
  end

endmodule
