// ====================================================================
// ahb_target.sv
// AHB-Lite target for the configuration registers
// ====================================================================

module ahb_target #(
  parameter int TAPS = 4
) (
  input  logic        clk_fab,
  input  logic        rst_fab_n,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  input  logic        status_busy,
  input  logic        status_configured,
  input  logic        status_pixel_reset,

  output logic        pitch_write,
  output logic        coef_write,
  output logic [2:0]  write_tap,
  output logic [2:0]  write_sample,
  output logic [31:0] write_data,
  output logic [2:0]  read_tap,
  output logic [2:0]  read_sample,
  input  logic [9:0]  coef_read,
  input  logic [16:0] pitch,

  output logic        request_valid,
  output logic        request_map,
  output logic        request_write,
  output logic [8:0]  request_address,
  output logic [31:0] request_data,
  input  logic        request_done,
  input  logic        request_okay,
  input  logic [31:0] request_rdata
);

  localparam logic [9:0]  WORD_CONTROL = 10'h000;
  localparam logic [9:0]  WORD_STATUS  = 10'h001;
  localparam logic [9:0]  WORD_PITCH   = 10'h002;
  localparam logic [9:0]  WORD_INFO    = 10'h003;
  localparam logic [16:0] PITCH_MIN    = 17'd4096;
  localparam logic [16:0] PITCH_MAX    = 17'd130560;

  typedef enum logic [2:0] {
    STATE_READY,
    STATE_ERROR_FIRST,
    STATE_ERROR_LAST,
    STATE_PITCH_CHECK,
    STATE_CONTROL_CHECK,
    STATE_MAP_START,
    STATE_REQUEST_WAIT
  } target_state_t;

  target_state_t state;
  target_state_t state_next;

  // ------------------------------------------------------------------
  // Address phase decode
  // ------------------------------------------------------------------

  logic        address_phase;
  logic        word_access;
  logic        select_map;
  logic        select_control;
  logic        select_status;
  logic        select_pitch;
  logic        select_info;
  logic        select_coef;
  logic        forward_coef;
  logic [9:0]  coef_value;
  logic [31:0] status_word;

  assign address_phase = hsel && htrans[1] && hready;
  assign word_access = (hsize == 3'b010) && (haddr[1:0] == 2'b00);
  assign select_map = haddr[11];
  assign select_control = haddr[11:2] == WORD_CONTROL;
  assign select_status = haddr[11:2] == WORD_STATUS;
  assign select_pitch = haddr[11:2] == WORD_PITCH;
  assign select_info = haddr[11:2] == WORD_INFO;
  assign select_coef = (haddr[11:8] == 4'h1) && (haddr[4:2] < 3'(TAPS));

  assign read_tap = haddr[7:5];
  assign read_sample = haddr[4:2];

  // A coefficient write completes at the edge that ends this address
  // phase, so a read of the same register takes the bus data instead.
  assign forward_coef = coef_write && (write_tap == read_tap) && (write_sample == read_sample);
  assign coef_value = forward_coef ? hwdata[9:0] : coef_read;

  assign status_word = {29'd0, status_pixel_reset, status_configured, status_busy};

  target_state_t decode_state;
  logic          decode_read;
  logic [31:0]   decode_data;
  logic          decode_coef_write;

  always_comb begin
    decode_state = STATE_ERROR_FIRST;
    decode_read = 1'b0;
    decode_data = '0;
    decode_coef_write = 1'b0;
    if (word_access) begin
      if (select_map) begin
        decode_state = STATE_MAP_START;
      end else if (select_control) begin
        if (hwrite) begin
          decode_state = STATE_CONTROL_CHECK;
        end else begin
          decode_state = STATE_READY;
          decode_read = 1'b1;
        end
      end else if (select_status && !hwrite) begin
        decode_state = STATE_READY;
        decode_read = 1'b1;
        decode_data = status_word;
      end else if (select_info && !hwrite) begin
        decode_state = STATE_READY;
        decode_read = 1'b1;
        decode_data = 32'(TAPS);
      end else if (select_pitch) begin
        if (!hwrite) begin
          decode_state = STATE_READY;
          decode_read = 1'b1;
          decode_data = {15'd0, pitch};
        end else if (!status_busy) begin
          decode_state = STATE_PITCH_CHECK;
        end
      end else if (select_coef) begin
        if (!hwrite) begin
          decode_state = STATE_READY;
          decode_read = 1'b1;
          decode_data = {22'd0, coef_value};
        end else if (!status_busy) begin
          decode_state = STATE_READY;
          decode_coef_write = 1'b1;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Data phase checks
  // ------------------------------------------------------------------

  logic pitch_in_range;

  assign pitch_in_range = (hwdata[16:0] >= PITCH_MIN) && (hwdata[16:0] <= PITCH_MAX);

  assign pitch_write = (state == STATE_PITCH_CHECK) && pitch_in_range;
  assign write_data = hwdata;

  // ------------------------------------------------------------------
  // Requests to the pixel domain
  // ------------------------------------------------------------------

  logic data_write;

  assign request_valid = (state == STATE_MAP_START) || ((state == STATE_CONTROL_CHECK) && hwdata[0]);
  assign request_map = state == STATE_MAP_START;
  assign request_write = data_write;
  assign request_data = hwdata;

  // ------------------------------------------------------------------
  // Response sequence
  // ------------------------------------------------------------------

  always_comb begin
    state_next = state;
    case (state)
      STATE_READY, STATE_ERROR_LAST: begin
        state_next = address_phase ? decode_state : STATE_READY;
      end
      STATE_PITCH_CHECK: begin
        state_next = pitch_in_range ? STATE_READY : STATE_ERROR_FIRST;
      end
      STATE_CONTROL_CHECK: begin
        state_next = hwdata[0] ? STATE_REQUEST_WAIT : STATE_READY;
      end
      STATE_MAP_START: begin
        state_next = STATE_REQUEST_WAIT;
      end
      STATE_REQUEST_WAIT: begin
        if (request_done) begin
          state_next = request_okay ? STATE_READY : STATE_ERROR_FIRST;
        end
      end
      default: begin
        state_next = STATE_ERROR_LAST;
      end
    endcase
  end

  always_ff @(posedge clk_fab or negedge rst_fab_n) begin
    if (!rst_fab_n) begin
      state <= STATE_READY;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      coef_write <= 1'b0;
    end else begin
      state <= state_next;
      hreadyout <= (state_next == STATE_READY) || (state_next == STATE_ERROR_LAST);
      hresp <= (state_next == STATE_ERROR_FIRST) || (state_next == STATE_ERROR_LAST);
      coef_write <= address_phase && decode_coef_write;
    end
  end

  // Data phase address and direction
  always_ff @(posedge clk_fab or negedge rst_fab_n) begin
    if (!rst_fab_n) begin
      write_tap <= '0;
      write_sample <= '0;
      request_address <= '0;
      data_write <= 1'b0;
    end else if (address_phase) begin
      write_tap <= haddr[7:5];
      write_sample <= haddr[4:2];
      request_address <= haddr[10:2];
      data_write <= hwrite;
    end
  end

  // ------------------------------------------------------------------
  // Read data
  // ------------------------------------------------------------------

  logic map_read_done;

  assign map_read_done = (state == STATE_REQUEST_WAIT) && request_done && request_okay && !data_write;

  always_ff @(posedge clk_fab or negedge rst_fab_n) begin
    if (!rst_fab_n) begin
      hrdata <= '0;
    end else if (address_phase && decode_read) begin
      hrdata <= decode_data;
    end else if (map_read_done) begin
      hrdata <= request_rdata;
    end
  end

endmodule
