// ====================================================================
// candidate_fifo.sv
// 256-record candidate FIFO with output register
// ====================================================================

module candidate_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ram_clear,
  input  logic [63:0] record,
  input  logic        record_valid,
  output logic [63:0] cand_data,
  output logic        cand_valid,
  input  logic        cand_ready,
  output logic [8:0]  free_entries,
  output logic        empty
);

  // Records pass through the SRAM only while older records are waiting.
  // The head holds the output register and four prefetch registers. Three
  // reads can be on their way, and one more slot lets a read be issued
  // without looking at cand_ready, which arrives late from the east edge.
  // CAPACITY counts records held anywhere, head included, so the SRAM
  // always has a free entry for an arriving record.
  localparam int CAPACITY   = 256;
  localparam int HEAD_SLOTS = 5;
  localparam int RING_SLOTS = HEAD_SLOTS - 1;

  // ------------------------------------------------------------------
  // Occupancy
  // ------------------------------------------------------------------

  logic       take;
  logic [2:0] prefetch_count;
  logic [2:0] head_count;
  logic       ram_ren;
  logic       read_access;
  logic       read_captured;
  logic [1:0] reads_in_flight;
  logic [3:0] head_committed;
  logic [8:0] stored;

  assign take = cand_valid & cand_ready;
  assign head_count = 3'(cand_valid) + prefetch_count;
  assign reads_in_flight = 2'(ram_ren) + 2'(read_access) + 2'(read_captured);
  assign head_committed = 4'(head_count) + 4'(reads_in_flight);

  // ------------------------------------------------------------------
  // Routing of a new record
  // ------------------------------------------------------------------

  logic ram_empty;
  logic bypass;
  logic store;
  logic fetch;

  assign ram_empty = stored == 9'd0;
  assign bypass = record_valid && ram_empty && (reads_in_flight == 2'd0) && (head_count != 3'(HEAD_SLOTS));
  assign store = record_valid && !bypass;

  // A read is issued only when its head slot is free on arrival
  assign fetch = !ram_empty && (head_committed < 4'(HEAD_SLOTS));

  // ------------------------------------------------------------------
  // Pointers and counts
  // ------------------------------------------------------------------

  // A record taken at an edge is counted free one edge later, which keeps
  // cand_ready off the counters. free_entries is never more than the
  // space left, and empty rises one cycle after the last record leaves.
  logic [7:0] write_pointer;
  logic [7:0] read_pointer;
  logic       taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      read_access <= 1'b0;
      read_captured <= 1'b0;
      taken <= 1'b0;
      free_entries <= 9'(CAPACITY);
      empty <= 1'b1;
    end else begin
      if (store) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (fetch) begin
        read_pointer <= read_pointer + 8'd1;
      end
      if (store && !fetch) begin
        stored <= stored + 9'd1;
      end else if (fetch && !store) begin
        stored <= stored - 9'd1;
      end
      read_access <= ram_ren;
      read_captured <= read_access;
      taken <= take;
      if (record_valid && !taken) begin
        free_entries <= free_entries - 9'd1;
        empty <= 1'b0;
      end else if (taken && !record_valid) begin
        free_entries <= free_entries + 9'd1;
        empty <= free_entries == 9'(CAPACITY - 1);
      end
    end
  end

  // ------------------------------------------------------------------
  // SRAM drive registers
  // ------------------------------------------------------------------

  // Entries are counted free from the edge that issues their read, so a
  // write to the same entry reaches the macro one cycle after the read.
  logic        ram_wen;
  logic [7:0]  ram_write_addr;
  logic [63:0] ram_din;
  logic [7:0]  ram_read_addr;

  always_ff @(posedge clk) begin
    if (ram_clear) begin
      ram_wen <= 1'b0;
      ram_write_addr <= '0;
      ram_din <= '0;
      ram_ren <= 1'b0;
      ram_read_addr <= '0;
    end else begin
      ram_wen <= store;
      ram_ren <= fetch;
      if (store) begin
        ram_write_addr <= write_pointer;
        ram_din <= record;
      end
      if (fetch) begin
        ram_read_addr <= read_pointer;
      end
    end
  end

  logic [31:0] low_dout;
  logic [31:0] high_dout;

  sram_2p_256x32 u_ram_low (
    .a_clk  (clk),
    .a_men  (ram_wen),
    .a_wen  (ram_wen),
    .a_ren  (1'b0),
    .a_addr (ram_write_addr),
    .a_din  (ram_din[31:0]),
    .a_dout (),
    .b_clk  (clk),
    .b_men  (ram_ren),
    .b_wen  (1'b0),
    .b_ren  (ram_ren),
    .b_addr (ram_read_addr),
    .b_din  (32'd0),
    .b_dout (low_dout)
  );

  sram_2p_256x32 u_ram_high (
    .a_clk  (clk),
    .a_men  (ram_wen),
    .a_wen  (ram_wen),
    .a_ren  (1'b0),
    .a_addr (ram_write_addr),
    .a_din  (ram_din[63:32]),
    .a_dout (),
    .b_clk  (clk),
    .b_men  (ram_ren),
    .b_wen  (1'b0),
    .b_ren  (ram_ren),
    .b_addr (ram_read_addr),
    .b_din  (32'd0),
    .b_dout (high_dout)
  );

  // Read data pin capture
  logic [63:0] read_data;

  always_ff @(posedge clk) begin
    read_data <= {high_dout, low_dout};
  end

  // ------------------------------------------------------------------
  // Head: output register and prefetch ring
  // ------------------------------------------------------------------

  // An arriving record is always written at the ring's write slot and
  // kept there only when it does not go straight to the output register,
  // so the ring data never waits for cand_ready.
  logic        arrival;
  logic [63:0] arrival_data;
  logic        load_output;
  logic        pop;
  logic        direct;
  logic        push;
  logic [1:0]  ring_write;
  logic [1:0]  ring_read;
  logic [63:0] prefetch [0:RING_SLOTS-1];

  assign arrival = read_captured | bypass;
  assign arrival_data = read_captured ? read_data : record;
  assign load_output = !cand_valid | cand_ready;
  assign pop = load_output && (prefetch_count != 3'd0);
  assign direct = load_output && (prefetch_count == 3'd0) && arrival;
  assign push = arrival && !direct;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
      prefetch_count <= '0;
      ring_write <= '0;
      ring_read <= '0;
    end else begin
      if (load_output) begin
        cand_valid <= pop | arrival;
      end
      prefetch_count <= prefetch_count - 3'(pop) + 3'(push);
      if (push) begin
        ring_write <= ring_write + 2'd1;
      end
      if (pop) begin
        ring_read <= ring_read + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (arrival) begin
      prefetch[ring_write] <= arrival_data;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      cand_data <= prefetch[ring_read];
    end else if (load_output) begin
      cand_data <= arrival_data;
    end
  end

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------

  record_space: assert property (@(posedge clk) disable iff (ram_clear || !rst_n) !(record_valid && (free_entries == 9'd0)));
  ram_space: assert property (@(posedge clk) disable iff (ram_clear || !rst_n) !(store && (stored == 9'(CAPACITY))));
  head_space: assert property (@(posedge clk) disable iff (ram_clear || !rst_n) head_committed <= 4'(HEAD_SLOTS));
  entry_conflict: assert property (@(posedge clk) disable iff (ram_clear || !rst_n) !(ram_wen && ram_ren && (ram_write_addr == ram_read_addr)));

endmodule
