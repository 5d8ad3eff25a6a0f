// ====================================================================
// run_control.sv
// Run states, input credit and group counters
// ====================================================================

module run_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run_enable,
  input  logic        configured,
  input  logic        request_pending,
  input  logic [8:0]  free_entries,
  input  logic        fifo_empty,
  input  logic        advance,
  input  logic [14:0] ahead,
  input  logic [14:0] warmup_bound,
  output logic        ready_next,
  output logic        run_busy,
  output logic        idle,
  output logic        restart,
  output logic        load_entry0,
  output logic [3:0]  lane_valid,
  output logic [23:0] index
);

  // ------------------------------------------------------------------
  // Group pipeline tracking
  // ------------------------------------------------------------------

  // Bit k is high in the cycle after edge k + 1 of a group. The group's
  // record reaches the FIFO count at edge 13.
  localparam int TRACK_STAGES   = 12;
  localparam int VALID_STAGE    = 8;
  localparam int INDEX_STAGE    = 10;

  logic [TRACK_STAGES-1:0] advance_delay;
  logic                    ready_sent;
  logic                    in_flight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance_delay <= '0;
      ready_sent <= 1'b0;
    end else begin
      advance_delay <= {advance_delay[TRACK_STAGES-2:0], advance};
      ready_sent <= ready_next;
    end
  end

  // ready_sent mirrors pix_in_ready, so a transfer still allowed by it
  // counts as in flight before its advance appears.
  assign in_flight = ready_sent | advance | (|advance_delay);

  // ------------------------------------------------------------------
  // Input credit
  // ------------------------------------------------------------------

  // A record reaches free_entries 13 edges after its word's transfer.
  // ready_next, formed from free_entries of edge t, sets pix_in_ready at
  // t + 1 and admits a transfer at t + 2. The words of edges t - 12 to
  // t + 2 are then not yet counted, and each gives at most one record, so
  // 15 free entries are required. The FIFO counts a taken record free one
  // edge late, which only lowers free_entries.
  localparam int CREDIT_GROUPS = 15;

  // ------------------------------------------------------------------
  // Run states
  // ------------------------------------------------------------------

  // START holds for five cycles, which covers the two map reads that
  // load_entry0 issues (entry 0 and the window of group 0).
  localparam int START_CYCLES = 5;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_START,
    STATE_RUN,
    STATE_DRAIN
  } run_state_t;

  run_state_t state;
  run_state_t state_next;
  logic [2:0] start_count;
  logic       start_done;

  assign start_done = start_count == 3'(START_CYCLES - 1);

  always_comb begin
    state_next = state;
    case (state)
      STATE_IDLE: begin
        if (run_enable && configured && !request_pending) begin
          state_next = STATE_START;
        end
      end
      STATE_START: begin
        if (start_done) begin
          state_next = STATE_RUN;
        end
      end
      STATE_RUN: begin
        if (!run_enable) begin
          state_next = STATE_DRAIN;
        end
      end
      default: begin
        if (!in_flight && fifo_empty) begin
          state_next = STATE_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      start_count <= '0;
      run_busy <= 1'b0;
      restart <= 1'b0;
      load_entry0 <= 1'b0;
    end else begin
      state <= state_next;
      if (state == STATE_START) begin
        start_count <= start_count + 3'd1;
      end else begin
        start_count <= '0;
      end
      run_busy <= state_next != STATE_IDLE;
      restart <= (state == STATE_IDLE) && (state_next == STATE_START);
      load_entry0 <= (state == STATE_IDLE) && (state_next == STATE_START);
    end
  end

  assign idle = state == STATE_IDLE;
  assign ready_next = (state == STATE_RUN) && (free_entries >= 9'(CREDIT_GROUPS));

  // ------------------------------------------------------------------
  // Lane validity
  // ------------------------------------------------------------------

  // Lane j of group g is valid once 4(g - 1) + j reaches warmup_bound.
  // The group count saturates where every lane is valid at any bound.
  logic [13:0] group_count;
  logic [15:0] valid_bound;

  assign valid_bound = 16'(warmup_bound) + 16'd4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_count <= '0;
      lane_valid <= '0;
    end else if (state == STATE_START) begin
      group_count <= '0;
    end else if (advance_delay[VALID_STAGE]) begin
      for (int j = 0; j < 4; j++) begin
        lane_valid[j] <= {group_count, 2'(j)} >= valid_bound;
      end
      if (group_count != '1) begin
        group_count <= group_count + 14'd1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Pixel index of lane 0
  // ------------------------------------------------------------------

  // index moves on after its group has passed edge 12, so it always
  // shows the group being packed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index <= '0;
    end else if (state == STATE_START) begin
      index <= 24'd0 - 24'd4 - 24'(ahead);
    end else if (advance_delay[INDEX_STAGE]) begin
      index <= index + 24'd4;
    end
  end

endmodule
