// ====================================================================
// tap_setup.sv
// Segment delays and lane shifts from the pitch
// ====================================================================

module tap_setup #(
  parameter int TAPS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [16:0] pitch,
  output logic [71:0] delays,
  output logic [17:0] shifts,
  output logic [14:0] ahead,
  output logic [14:0] warmup_bound,
  output logic [16:0] start_pos,
  output logic        done
);

  localparam logic [1:0]  OFFSET       = 2'(4 - TAPS / 2);
  localparam logic [14:0] BOUND_OFFSET = 15'(TAPS / 2 - 1);

  // ------------------------------------------------------------------
  // Lag step
  // ------------------------------------------------------------------

  // Tap k's product (4 - k)Pq drops by the pitch at each step. Its
  // fraction is kept in 1/64 pixel, and the borrow out of it adds one to
  // the lag. Only the shifted lag modulo 4 is kept, so the sum of the
  // last shift, the whole pixels of the pitch and the borrow holds the
  // segment delay above its two lowest bits and the next shift in them.
  // The pitch must hold still until done, as the applied configuration
  // does.

  logic [2:0]  step;
  logic        busy;
  logic [5:0]  phase;
  logic        borrow;
  logic [10:0] lag_sum;

  assign borrow  = phase < pitch[5:0];
  assign lag_sum = {9'd0, shifts[17:16]} + pitch[16:6] + 11'(borrow);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step   <= '0;
      busy   <= 1'b0;
      done   <= 1'b0;
      phase  <= '0;
      delays <= '0;
      shifts <= '0;
    end else if (start) begin
      step   <= '0;
      busy   <= 1'b1;
      done   <= 1'b0;
      phase  <= {pitch[3:0], 2'b00};
      shifts <= {OFFSET, 16'd0};
    end else if (busy) begin
      step   <= step + 3'd1;
      busy   <= step != 3'd7;
      done   <= step == 3'd7;
      phase  <= phase - pitch[5:0];
      delays <= {lag_sum[10:2], delays[71:9]};
      shifts <= {lag_sum[1:0], shifts[17:2]};
    end
  end

  // ------------------------------------------------------------------
  // Run constants
  // ------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead        <= '0;
      warmup_bound <= '0;
      start_pos    <= '0;
    end else if (start) begin
      ahead        <= {2'd0, pitch[16:4]};
      warmup_bound <= {1'b0, pitch[16:4], 1'b0} + 15'(|pitch[3:0]) + BOUND_OFFSET;
      start_pos    <= pitch + {11'd0, pitch[3:0], 2'b00} - 17'd256;
    end
  end

endmodule
