// ====================================================================
// line_segment.sv
// Word delay line on one single-port SRAM
// ====================================================================

module line_segment (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ram_clear,
  input  logic        restart,
  input  logic        advance,
  input  logic [8:0]  delay,
  input  logic [31:0] in_word,
  output logic [31:0] out_word
);

  // Words are addressed modulo 512, two to an SRAM entry (even word in
  // the low half). The word taken on an advance goes to address
  // newest_word + 1, and out_word loads the word delay - 1 addresses
  // behind it, so the segment matches a chain of delay registers.

  // ------------------------------------------------------------------
  // SRAM turns
  // ------------------------------------------------------------------

  // Drive registers loaded while write_turn is high carry a write, the
  // others a read, so the macro never reads and writes on one edge.

  logic write_turn;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_turn <= 1'b0;
    end else begin
      write_turn <= ~write_turn;
    end
  end

  // ------------------------------------------------------------------
  // Gather and write request
  // ------------------------------------------------------------------

  logic [8:0]  newest_word;
  logic [31:0] gather_word;
  logic        pair_complete;
  logic        write_pending;
  logic        write_due;
  logic        write_now;

  assign pair_complete = advance & ~newest_word[0];
  assign write_due     = pair_complete | write_pending;
  assign write_now     = write_due & write_turn;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newest_word   <= '1;
      write_pending <= 1'b0;
    end else if (restart) begin
      newest_word   <= '1;
      write_pending <= 1'b0;
    end else begin
      newest_word   <= newest_word + 9'(advance);
      write_pending <= write_due & ~write_turn;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & newest_word[0]) begin
      gather_word <= in_word;
    end
  end

  // ------------------------------------------------------------------
  // Read request
  // ------------------------------------------------------------------

  // When the output steps onto pair m, pair m + 2 is requested. At full
  // rate it reaches its buffer by the fourth edge and is first needed on
  // the fifth advance. The restart values keep read_pair three pairs
  // above the output address.

  logic [2:0] output_position;
  logic [2:0] start_position;
  logic [7:0] start_read;
  logic [7:0] read_pair;
  logic       pair_started;
  logic       read_pending;
  logic       read_due;
  logic       read_now;

  assign pair_started   = advance & output_position[0];
  assign read_due       = pair_started | read_pending;
  assign read_now       = read_due & ~write_turn;
  assign start_position = 3'd1 - delay[2:0];
  assign start_read     = 8'((9'd7 - delay) >> 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_position <= 3'd0;
      read_pair       <= 8'd3;
      read_pending    <= 1'b0;
    end else if (restart) begin
      output_position <= start_position;
      read_pair       <= start_read;
      read_pending    <= 1'b0;
    end else begin
      output_position <= output_position + 3'(advance);
      read_pending    <= read_due & write_turn;
      if (read_now) begin
        read_pair <= read_pair + 8'd1;
      end
    end
  end

  // ------------------------------------------------------------------
  // SRAM drive registers
  // ------------------------------------------------------------------

  logic        ram_men;
  logic        ram_wen;
  logic        ram_ren;
  logic [7:0]  ram_addr;
  logic [63:0] ram_din;
  logic [63:0] ram_dout;

  always_ff @(posedge clk) begin
    if (ram_clear) begin
      ram_men  <= 1'b0;
      ram_wen  <= 1'b0;
      ram_ren  <= 1'b0;
      ram_addr <= '0;
      ram_din  <= '0;
    end else begin
      ram_men <= (write_now | read_now) & ~restart;
      ram_wen <= write_now & ~restart;
      ram_ren <= read_now & ~restart;
      if (write_now) begin
        ram_addr <= newest_word[8:1];
      end else if (read_now) begin
        ram_addr <= read_pair;
      end
      // The pair waits here for its turn, one cycle at most, and the
      // next pair completes two advances later at the earliest.
      if (pair_complete) begin
        ram_din <= {in_word, gather_word};
      end
    end
  end

  sram_1p_256x64 u_ram (
    .clk  (clk),
    .men  (ram_men),
    .wen  (ram_wen),
    .ren  (ram_ren),
    .addr (ram_addr),
    .din  (ram_din),
    .dout (ram_dout)
  );

  // ------------------------------------------------------------------
  // Read capture
  // ------------------------------------------------------------------

  // The macro holds its output between reads, so the capture register
  // loads on every edge and keeps the last pair read.

  logic [63:0] capture;
  logic        read_done;
  logic [1:0]  read_slot;
  logic        capture_full;
  logic [1:0]  capture_slot;
  logic [1:0]  capture_lead;
  logic        capture_move;

  always_ff @(posedge clk) begin
    capture <= ram_dout;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done    <= 1'b0;
      read_slot    <= 2'd0;
      capture_full <= 1'b0;
      capture_slot <= 2'd0;
    end else if (restart) begin
      read_done    <= 1'b0;
      capture_full <= 1'b0;
    end else begin
      read_done    <= ram_ren;
      read_slot    <= ram_ren ? ram_addr[1:0] : read_slot;
      capture_full <= read_done | (capture_full & ~capture_move);
      capture_slot <= read_done ? read_slot : capture_slot;
    end
  end

  // ------------------------------------------------------------------
  // Pair buffers
  // ------------------------------------------------------------------

  // A captured pair two ahead of the output waits, because its buffer
  // still holds the pair being scattered. Under input bubbles that pair
  // can outlast the next read, which is why the buffers are not loaded
  // straight from the capture register on a fixed cycle.

  logic [63:0] pair_even;
  logic [63:0] pair_odd;

  assign capture_lead = capture_slot - output_position[2:1];
  assign capture_move = capture_full & (capture_lead != 2'd2);

  always_ff @(posedge clk) begin
    if (capture_move & ~capture_slot[0]) begin
      pair_even <= capture;
    end
    if (capture_move & capture_slot[0]) begin
      pair_odd <= capture;
    end
  end

  // ------------------------------------------------------------------
  // Scatter
  // ------------------------------------------------------------------

  logic [31:0] leaving_word;

  always_comb begin
    case (output_position[1:0])
      2'd0:    leaving_word = pair_even[31:0];
      2'd1:    leaving_word = pair_even[63:32];
      2'd2:    leaving_word = pair_odd[31:0];
      default: leaving_word = pair_odd[63:32];
    endcase
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_word <= leaving_word;
    end
  end

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------

  // A landing pair never replaces one still waiting for its buffer
  capture_kept: assert property (
    @(posedge clk) disable iff (!rst_n) read_done |-> !capture_full || capture_move
  );

  write_single: assert property (
    @(posedge clk) disable iff (!rst_n) !(pair_complete && write_pending)
  );

  read_single: assert property (
    @(posedge clk) disable iff (!rst_n) !(pair_started && read_pending)
  );

endmodule
