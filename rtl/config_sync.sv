// ====================================================================
// config_sync.sv
// Apply and map-access handshakes between the clocks
// ====================================================================

module config_sync #(
  parameter int TAPS = 4
) (
  input  logic                 clk_fab,
  input  logic                 rst_fab_n,
  input  logic                 request_valid,
  input  logic                 request_map,
  input  logic                 request_write,
  input  logic [8:0]           request_address,
  input  logic [31:0]          request_data,
  input  logic [16:0]          pitch,
  input  logic [8*TAPS*10-1:0] coef,
  input  logic                 status_pixel_reset,
  output logic                 request_done,
  output logic                 request_okay,
  output logic [31:0]          request_rdata,

  input  logic                 clk_pix,
  input  logic                 rst_n,
  input  logic                 accept,
  output logic                 request_pending,
  output logic [16:0]          applied_pitch,
  output logic [8*TAPS*10-1:0] applied_coef,
  output logic                 apply_commit,
  output logic                 map_commit,
  output logic                 map_write,
  output logic [8:0]           map_addr,
  output logic [31:0]          map_wdata,
  input  logic [31:0]          map_rdata,
  input  logic                 map_done
);

  localparam int COEF_BITS = 8 * TAPS * 10;

  localparam logic [7:0] TIMEOUT_LAST = 8'd255;

  logic        request_level;
  logic        acknowledge;
  logic        acknowledge_seen;
  logic        accepted;
  logic [31:0] read_data;

  // ------------------------------------------------------------------
  // Fabric side
  // ------------------------------------------------------------------

  typedef enum logic [1:0] {
    FABRIC_IDLE,
    FABRIC_WAIT_LOW,
    FABRIC_WAIT_ACK
  } fabric_state_t;

  fabric_state_t fabric_state;

  logic [7:0] timer;
  logic       timeout;
  logic       stalled;
  logic       refuse;
  logic       issue;
  logic       answer;

  // Acknowledge reads high after a fabric reset, so the first request
  // waits until the pixel side has dropped any acknowledge it still holds.
  sync_cell #(.RESET_VALUE(1'b1)) u_sync_acknowledge (
    .clk   (clk_fab),
    .rst_n (rst_fab_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  assign timeout = timer == TIMEOUT_LAST;

  // A time-out leaves the pixel side in an unknown step of the handshake,
  // so every later request is refused until the pixel domain is reset.
  assign refuse = status_pixel_reset || stalled;

  assign issue = (fabric_state == FABRIC_IDLE) && request_valid && !refuse;
  assign answer = (fabric_state == FABRIC_WAIT_ACK) && acknowledge_seen;

  always_ff @(posedge clk_fab or negedge rst_fab_n) begin
    if (!rst_fab_n) begin
      fabric_state <= FABRIC_IDLE;
      request_level <= 1'b0;
      timer <= '0;
      stalled <= 1'b0;
      request_done <= 1'b0;
      request_okay <= 1'b0;
    end else begin
      request_done <= 1'b0;
      request_okay <= 1'b0;
      timer <= timer + 8'd1;
      if (status_pixel_reset) begin
        stalled <= 1'b0;
      end
      case (fabric_state)
        FABRIC_IDLE: begin
          timer <= '0;
          if (request_valid && refuse) begin
            request_done <= 1'b1;
          end else if (issue && !acknowledge_seen) begin
            request_level <= 1'b1;
            fabric_state <= FABRIC_WAIT_ACK;
          end else if (issue) begin
            fabric_state <= FABRIC_WAIT_LOW;
          end
        end
        FABRIC_WAIT_LOW: begin
          if (status_pixel_reset || timeout) begin
            stalled <= timeout;
            request_done <= 1'b1;
            fabric_state <= FABRIC_IDLE;
          end else if (!acknowledge_seen) begin
            request_level <= 1'b1;
            fabric_state <= FABRIC_WAIT_ACK;
          end
        end
        default: begin
          if (answer) begin
            request_done <= 1'b1;
            request_okay <= accepted;
            request_level <= 1'b0;
            fabric_state <= FABRIC_IDLE;
          end else if (status_pixel_reset || timeout) begin
            stalled <= timeout;
            request_done <= 1'b1;
            request_level <= 1'b0;
            fabric_state <= FABRIC_IDLE;
          end
        end
      endcase
    end
  end

  // Held request, stable while the handshake runs
  logic                 held_map;
  logic                 held_write;
  logic [8:0]           held_address;
  logic [31:0]          held_data;
  logic [16:0]          held_pitch;
  logic [COEF_BITS-1:0] held_coef;

  always_ff @(posedge clk_fab) begin
    if (issue) begin
      held_map <= request_map;
      held_write <= request_write;
      held_address <= request_address;
      held_data <= request_data;
    end
  end

  // Configuration copy for an apply. It has no reset, so a fabric reset
  // in the handshake cannot change what the pixel side is copying.
  always_ff @(posedge clk_fab) begin
    if (issue && !request_map) begin
      held_pitch <= pitch;
      held_coef <= coef;
    end
  end

  // Read data from the pixel side
  always_ff @(posedge clk_fab) begin
    if (answer) begin
      request_rdata <= read_data;
    end
  end

  // ------------------------------------------------------------------
  // Pixel side
  // ------------------------------------------------------------------

  typedef enum logic [2:0] {
    PIXEL_IDLE,
    PIXEL_HOLD_FIRST,
    PIXEL_HOLD_SECOND,
    PIXEL_MAP_WAIT,
    PIXEL_ACKNOWLEDGE
  } pixel_state_t;

  pixel_state_t pixel_state;

  logic request_seen;
  logic pixel_map;
  logic capture;
  logic commit;
  logic map_finish;

  sync_cell #(.RESET_VALUE(1'b0)) u_sync_request (
    .clk   (clk_pix),
    .rst_n (rst_n),
    .d     (request_level),
    .q     (request_seen)
  );

  // Taken straight from the synchronizer, so run_control holds IDLE on
  // the same edge that samples accept.
  assign request_pending = request_seen || (pixel_state != PIXEL_IDLE);

  assign capture = (pixel_state == PIXEL_IDLE) && request_seen;
  assign commit = (pixel_state == PIXEL_HOLD_SECOND) && request_seen && accepted;
  assign map_finish = (pixel_state == PIXEL_MAP_WAIT) && map_done;

  // Request capture and decision
  always_ff @(posedge clk_pix) begin
    if (capture) begin
      accepted <= accept;
      pixel_map <= held_map;
      map_write <= held_write;
      map_addr <= held_address;
      map_wdata <= held_data;
    end
  end

  // Commit two edges after the capture, so a request that a fabric reset
  // drops in the meantime changes nothing
  always_ff @(posedge clk_pix or negedge rst_n) begin
    if (!rst_n) begin
      pixel_state <= PIXEL_IDLE;
      acknowledge <= 1'b0;
    end else begin
      case (pixel_state)
        PIXEL_IDLE: begin
          if (request_seen) begin
            pixel_state <= PIXEL_HOLD_FIRST;
          end
        end
        PIXEL_HOLD_FIRST: begin
          pixel_state <= request_seen ? PIXEL_HOLD_SECOND : PIXEL_IDLE;
        end
        PIXEL_HOLD_SECOND: begin
          if (!request_seen) begin
            pixel_state <= PIXEL_IDLE;
          end else if (commit && pixel_map) begin
            pixel_state <= PIXEL_MAP_WAIT;
          end else begin
            pixel_state <= PIXEL_ACKNOWLEDGE;
            acknowledge <= 1'b1;
          end
        end
        PIXEL_MAP_WAIT: begin
          if (map_done) begin
            pixel_state <= PIXEL_ACKNOWLEDGE;
            acknowledge <= 1'b1;
          end
        end
        default: begin
          if (!request_seen) begin
            pixel_state <= PIXEL_IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // Applied configuration, loaded on the edge that raises apply_commit
  always_ff @(posedge clk_pix) begin
    if (commit && !pixel_map) begin
      applied_pitch <= held_pitch;
      applied_coef <= held_coef;
    end
  end

  // The commit pulses have no reset, so a pixel reset can never cut one
  // short while the region map or the applied registers sample it.
  always_ff @(posedge clk_pix) begin
    apply_commit <= commit && !pixel_map;
    map_commit <= commit && pixel_map;
  end

  always_ff @(posedge clk_pix) begin
    if (map_finish) begin
      read_data <= map_rdata;
    end
  end

endmodule
