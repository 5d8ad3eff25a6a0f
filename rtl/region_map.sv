// ====================================================================
// region_map.sv
// Threshold map SRAM and repeat-cell position counter
// ====================================================================

module region_map (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ram_clear,
  input  logic [16:0] pitch,
  input  logic [16:0] start_pos,
  input  logic        load_entry0,
  input  logic        advance,
  output logic [31:0] threshold,
  input  logic        map_commit,
  input  logic        map_write,
  input  logic [8:0]  map_addr,
  input  logic [31:0] map_wdata,
  output logic [31:0] map_rdata,
  output logic        map_done
);

  // Every register that can reach the SRAM pins, the access sequencing
  // included, clears on ram_clear alone. Its assertion is synchronous, so
  // a pixel reset never lands between the bits of a map write.

  // ------------------------------------------------------------------
  // Group step
  // ------------------------------------------------------------------

  // The lookup runs on advance delayed by six cycles, so the threshold
  // register loads at edge 10 and no 32-bit delay line is needed.
  localparam int STEP_DELAY = 6;

  logic [STEP_DELAY-1:0] advance_delay;
  logic                  step;

  always_ff @(posedge clk) begin
    if (ram_clear) begin
      advance_delay <= '0;
    end else begin
      advance_delay <= {advance_delay[STEP_DELAY-2:0], advance};
    end
  end

  assign step = advance_delay[STEP_DELAY-1];

  // ------------------------------------------------------------------
  // Position counter in 1/64 pixel
  // ------------------------------------------------------------------

  // remaining is the distance to the end of the cell, so position plus
  // remaining always equals pitch. Keeping both avoids a subtraction of
  // pitch in front of the lane selection.
  logic [16:0] position;
  logic [16:0] remaining;
  logic        cell_end;

  assign cell_end = remaining <= 17'd256;

  always_ff @(posedge clk) begin
    if (ram_clear) begin
      position <= '0;
      remaining <= '0;
    end else if (load_entry0) begin
      position <= start_pos;
      remaining <= pitch - start_pos;
    end else if (step && cell_end) begin
      position <= position + 17'd256 - pitch;
      remaining <= remaining - 17'd256 + pitch;
    end else if (step) begin
      position <= position + 17'd256;
      remaining <= remaining - 17'd256;
    end
  end

  // ------------------------------------------------------------------
  // Lane byte selection
  // ------------------------------------------------------------------

  // Lane j takes byte (position[7:6] + j) of the window {next, current}.
  // A lane past the end of the cell takes byte ((64j - remaining) >> 6)
  // of entry 0, which is at most 2.
  logic [3:0]  lane_wraps;
  logic [11:0] lane_byte;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      lane_wraps[j] = (j != 0) && (remaining <= 17'(64 * j));
      lane_byte[3*j +: 3] = lane_wraps[j] ? 3'((8'(64 * j) - remaining[7:0]) >> 6) : {1'b0, position[7:6]} + 3'(j);
    end
  end

  // ------------------------------------------------------------------
  // Load sequence at run start
  // ------------------------------------------------------------------

  // load_entry0 reads entry 0 for the wrap register, and the next cycle
  // reads the entry of group 0 into the window.
  logic [3:0] load_delay;
  logic       load_window;

  always_ff @(posedge clk) begin
    if (ram_clear) begin
      load_delay <= '0;
    end else begin
      load_delay <= {load_delay[2:0], load_entry0};
    end
  end

  assign load_window = load_delay[0];

  // ------------------------------------------------------------------
  // Map access from the bus
  // ------------------------------------------------------------------

  logic [2:0] access_delay;
  logic [2:0] read_delay;

  always_ff @(posedge clk) begin
    if (ram_clear) begin
      access_delay <= '0;
      read_delay <= '0;
    end else begin
      access_delay <= {access_delay[1:0], map_commit};
      read_delay <= {read_delay[1:0], map_commit & !map_write};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_done <= 1'b0;
    end else begin
      map_done <= access_delay[2];
    end
  end

  // ------------------------------------------------------------------
  // SRAM drive registers
  // ------------------------------------------------------------------

  logic        ram_men;
  logic        ram_wen;
  logic        ram_ren;
  logic [8:0]  ram_addr;
  logic [31:0] ram_din;
  logic [31:0] ram_dout;

  always_ff @(posedge clk) begin
    if (ram_clear) begin
      ram_men <= 1'b0;
      ram_wen <= 1'b0;
      ram_ren <= 1'b0;
      ram_addr <= '0;
      ram_din <= '0;
    end else begin
      ram_men <= map_commit | load_entry0 | load_window | step;
      ram_wen <= map_commit & map_write;
      ram_ren <= (map_commit & !map_write) | load_entry0 | load_window | step;
      if (map_commit) begin
        ram_addr <= map_addr;
        ram_din <= map_wdata;
      end else if (load_entry0) begin
        ram_addr <= '0;
      end else if (load_window) begin
        ram_addr <= position[16:8];
      end else if (step) begin
        ram_addr <= position[16:8] + 9'd1;
      end
    end
  end

  sram_1p_512x32 u_ram (
    .clk  (clk),
    .men  (ram_men),
    .wen  (ram_wen),
    .ren  (ram_ren),
    .addr (ram_addr),
    .din  (ram_din),
    .dout (ram_dout)
  );

  // Read data pin capture
  logic [31:0] read_data;

  always_ff @(posedge clk) begin
    read_data <= ram_dout;
  end

  // ------------------------------------------------------------------
  // Lookup pipeline
  // ------------------------------------------------------------------

  // Stage 1 drives the SRAM, stage 2 is the SRAM access, stage 3 holds
  // the captured entry.
  logic [2:0]  lookup_valid;
  logic [11:0] lookup_byte [1:3];
  logic [3:0]  lookup_wraps [1:3];
  logic        lookup_first [1:3];

  always_ff @(posedge clk) begin
    if (ram_clear) begin
      lookup_valid <= '0;
    end else begin
      lookup_valid <= {lookup_valid[1:0], step};
    end
  end

  always_ff @(posedge clk) begin
    lookup_byte[1] <= lane_byte;
    lookup_wraps[1] <= lane_wraps;
    lookup_first[1] <= position[16:8] == 9'd0;
    for (int s = 2; s <= 3; s++) begin
      lookup_byte[s] <= lookup_byte[s-1];
      lookup_wraps[s] <= lookup_wraps[s-1];
      lookup_first[s] <= lookup_first[s-1];
    end
  end

  // ------------------------------------------------------------------
  // Entry 0 and window
  // ------------------------------------------------------------------

  logic [31:0] entry0;
  logic [31:0] window_next;
  logic [31:0] window_current;
  logic [63:0] window;

  always_ff @(posedge clk) begin
    if (load_delay[2]) begin
      entry0 <= read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (load_delay[3] || lookup_valid[2]) begin
      window_next <= read_data;
    end
  end

  // A group whose current entry is 0 takes it from the register, so a
  // wrap to the start of the cell needs only the one read of entry 1.
  assign window_current = lookup_first[3] ? entry0 : window_next;
  assign window = {read_data, window_current};

  // ------------------------------------------------------------------
  // Threshold and read data registers
  // ------------------------------------------------------------------

  logic [31:0] selected;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [2:0] byte_index;
      byte_index = lookup_byte[3][3*j +: 3];
      if (lookup_wraps[3][j]) begin
        selected[8*j +: 8] = entry0[8*byte_index[1:0] +: 8];
      end else begin
        selected[8*j +: 8] = window[8*byte_index +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid[2]) begin
      threshold <= selected;
    end
  end

  always_ff @(posedge clk) begin
    if (read_delay[2]) begin
      map_rdata <= read_data;
    end
  end

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------

  logic stream_busy;

  assign stream_busy = (|advance_delay) || (|lookup_valid) || (|load_delay) || advance;

  map_access_idle: assert property (@(posedge clk) disable iff (ram_clear || !rst_n) !(map_commit && stream_busy));
  start_in_cell: assert property (@(posedge clk) disable iff (ram_clear || !rst_n) load_entry0 |-> (start_pos < pitch));
  entry_load_idle: assert property (@(posedge clk) disable iff (ram_clear || !rst_n) !(load_entry0 && ((|advance_delay) || (|lookup_valid))));

endmodule
