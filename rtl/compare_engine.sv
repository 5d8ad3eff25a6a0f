// ====================================================================
// compare_engine.sv
// Cell-to-cell compare engine, one channel
// ====================================================================

module compare_engine #(
  parameter int TAPS = 4
) (
  input  logic        clk_pix,
  input  logic        clk_fab,
  input  logic        rst_pix_n,
  input  logic        rst_fab_n,

  input  logic [31:0] pix_in_data,
  input  logic        pix_in_valid,
  output logic        pix_in_ready,

  output logic [63:0] cand_data,
  output logic        cand_valid,
  input  logic        cand_ready,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  input  logic        run_enable,
  output logic        run_busy,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  logic pix_rst_n;
  logic pix_clear_n;
  logic ram_clear;

  reset_sync #(.SYNC_ASSERT(0)) u_reset_pix (
    .clk       (clk_pix),
    .rst_in_n  (rst_pix_n),
    .test_mode (test_mode),
    .rst_out_n (pix_rst_n)
  );

  // Map SRAM drive logic takes a reset whose assertion is synchronous
  // too, so an access is never cut part-way through its address bits.
  reset_sync #(.SYNC_ASSERT(1)) u_clear_pix (
    .clk       (clk_pix),
    .rst_in_n  (rst_pix_n),
    .test_mode (test_mode),
    .rst_out_n (pix_clear_n)
  );

  assign ram_clear = !pix_clear_n;

  // Chains are stitched by the layout flow
  assign scan_out = '0;

  // ------------------------------------------------------------------
  // Configuration
  // ------------------------------------------------------------------

  localparam int COEF_BITS = 8 * TAPS * 10;

  logic [16:0]          applied_pitch;
  logic [COEF_BITS-1:0] applied_coef;
  logic                 apply_commit;
  logic                 request_pending;
  logic                 map_commit;
  logic                 map_write;
  logic [8:0]           map_addr;
  logic [31:0]          map_wdata;
  logic [31:0]          map_rdata;
  logic                 map_done;

  logic [8*9-1:0]       delays;
  logic [9*2-1:0]       shifts;
  logic [14:0]          ahead;
  logic [14:0]          warmup_bound;
  logic [16:0]          start_pos;
  logic                 configured;

  tap_setup #(.TAPS(TAPS)) u_tap_setup (
    .clk          (clk_pix),
    .rst_n        (pix_rst_n),
    .start        (apply_commit),
    .pitch        (applied_pitch),
    .delays       (delays),
    .shifts       (shifts),
    .ahead        (ahead),
    .warmup_bound (warmup_bound),
    .start_pos    (start_pos),
    .done         (configured)
  );

  // ------------------------------------------------------------------
  // Run control
  // ------------------------------------------------------------------

  logic        ready_next;
  logic        advance;
  logic        idle;
  logic        restart;
  logic        load_entry0;
  logic [3:0]  lane_valid;
  logic [23:0] index;
  logic [8:0]  free_entries;
  logic        fifo_empty;

  run_control u_run_control (
    .clk             (clk_pix),
    .rst_n           (pix_rst_n),
    .run_enable      (run_enable),
    .configured      (configured),
    .request_pending (request_pending),
    .free_entries    (free_entries),
    .fifo_empty      (fifo_empty),
    .advance         (advance),
    .ahead           (ahead),
    .warmup_bound    (warmup_bound),
    .ready_next      (ready_next),
    .run_busy        (run_busy),
    .idle            (idle),
    .restart         (restart),
    .load_entry0     (load_entry0),
    .lane_valid      (lane_valid),
    .index           (index)
  );

  // ------------------------------------------------------------------
  // Entry and line segments
  // ------------------------------------------------------------------

  logic [31:0] stream [0:8];

  pixel_input u_pixel_input (
    .clk          (clk_pix),
    .rst_n        (pix_rst_n),
    .pix_in_data  (pix_in_data),
    .pix_in_valid (pix_in_valid),
    .pix_in_ready (pix_in_ready),
    .ready_next   (ready_next),
    .advance      (advance),
    .stream_word  (stream[0])
  );

  for (genvar k = 1; k <= 8; k++) begin : g_segment
    line_segment u_segment (
      .clk       (clk_pix),
      .rst_n     (pix_rst_n),
      .ram_clear (ram_clear),
      .restart   (restart),
      .advance   (advance),
      .delay     (delays[(k-1)*9 +: 9]),
      .in_word   (stream[k-1]),
      .out_word  (stream[k])
    );
  end

  // ------------------------------------------------------------------
  // Aligners and interpolator banks
  // ------------------------------------------------------------------

  localparam int SAMPLE_BITS = 4 * TAPS * 8;

  logic [SAMPLE_BITS-1:0] samples [0:8];
  logic [8:0]             aligned_valid;
  logic [31:0]            pixel_under_test;
  logic                   pixel_valid;
  logic [39:0]            refs [0:7];
  logic [7:0]             refs_valid;

  for (genvar k = 0; k <= 8; k++) begin : g_aligner
    if (k == 4) begin : g_pixel
      tap_aligner #(
        .TAPS    (TAPS),
        .SAMPLES (1),
        .LAG     (TAPS / 2),
        .EXTRA   (3)
      ) u_aligner (
        .clk         (clk_pix),
        .rst_n       (pix_rst_n),
        .scan_en     (scan_en),
        .advance     (advance),
        .valid_in    (advance),
        .stream_word (stream[k]),
        .shift       (shifts[k*2 +: 2]),
        .samples     (pixel_under_test),
        .valid_out   (pixel_valid)
      );
      assign samples[k] = '0;
      assign aligned_valid[k] = 1'b0;
    end else begin : g_reference
      tap_aligner #(
        .TAPS    (TAPS),
        .SAMPLES (TAPS),
        .LAG     (0),
        .EXTRA   (0)
      ) u_aligner (
        .clk         (clk_pix),
        .rst_n       (pix_rst_n),
        .scan_en     (scan_en),
        .advance     (advance),
        .valid_in    (advance),
        .stream_word (stream[k]),
        .shift       (shifts[k*2 +: 2]),
        .samples     (samples[k]),
        .valid_out   (aligned_valid[k])
      );
    end
  end

  for (genvar t = 0; t < 8; t++) begin : g_bank
    localparam int K = (t < 4) ? t : t + 1;

    interpolator_bank #(.TAPS(TAPS)) u_bank (
      .clk       (clk_pix),
      .rst_n     (pix_rst_n),
      .scan_en   (scan_en),
      .valid_in  (aligned_valid[K]),
      .samples   (samples[K]),
      .coef      (applied_coef[t*TAPS*10 +: TAPS*10]),
      .refs      (refs[t]),
      .valid_out (refs_valid[t])
    );
  end

  // ------------------------------------------------------------------
  // Lane sorters
  // ------------------------------------------------------------------

  logic [4*10-1:0] low_mid;
  logic [4*10-1:0] high_mid;
  logic [4*8-1:0]  sorted_pixel;
  logic [3:0]      sorted_valid;

  for (genvar j = 0; j < 4; j++) begin : g_sorter
    logic [8*10-1:0] lane_refs;

    for (genvar t = 0; t < 8; t++) begin : g_gather
      assign lane_refs[t*10 +: 10] = refs[t][j*10 +: 10];
    end

    median_sorter u_sorter (
      .clk       (clk_pix),
      .rst_n     (pix_rst_n),
      .scan_en   (scan_en),
      .valid_in  (refs_valid[0]),
      .refs      (lane_refs),
      .pixel     (pixel_under_test[j*8 +: 8]),
      .low_mid   (low_mid[j*10 +: 10]),
      .high_mid  (high_mid[j*10 +: 10]),
      .pixel_out (sorted_pixel[j*8 +: 8]),
      .valid_out (sorted_valid[j])
    );
  end

  // ------------------------------------------------------------------
  // Compare, region map and records
  // ------------------------------------------------------------------

  logic [4*8-1:0] threshold;
  logic [3:0]     hit;
  logic [4*9-1:0] diff;
  logic           compared_valid;
  logic [63:0]    record;
  logic           record_valid;

  region_map u_region_map (
    .clk         (clk_pix),
    .rst_n       (pix_rst_n),
    .ram_clear   (ram_clear),
    .pitch       (applied_pitch),
    .start_pos   (start_pos),
    .load_entry0 (load_entry0),
    .advance     (advance),
    .threshold   (threshold),
    .map_commit  (map_commit),
    .map_write   (map_write),
    .map_addr    (map_addr),
    .map_wdata   (map_wdata),
    .map_rdata   (map_rdata),
    .map_done    (map_done)
  );

  defect_compare u_defect_compare (
    .clk        (clk_pix),
    .rst_n      (pix_rst_n),
    .scan_en    (scan_en),
    .valid_in   (sorted_valid[0]),
    .low_mid    (low_mid),
    .high_mid   (high_mid),
    .pixel      (sorted_pixel),
    .threshold  (threshold),
    .lane_valid (lane_valid),
    .hit        (hit),
    .diff       (diff),
    .valid_out  (compared_valid)
  );

  candidate_packer u_candidate_packer (
    .clk          (clk_pix),
    .rst_n        (pix_rst_n),
    .valid_in     (compared_valid),
    .hit          (hit),
    .diff         (diff),
    .index        (index),
    .record       (record),
    .record_valid (record_valid)
  );

  candidate_fifo u_candidate_fifo (
    .clk          (clk_pix),
    .rst_n        (pix_rst_n),
    .ram_clear    (ram_clear),
    .record       (record),
    .record_valid (record_valid),
    .cand_data    (cand_data),
    .cand_valid   (cand_valid),
    .cand_ready   (cand_ready),
    .free_entries (free_entries),
    .empty        (fifo_empty)
  );

  // ------------------------------------------------------------------
  // Fabric side and crossings
  // ------------------------------------------------------------------

  logic        status_busy;
  logic        status_configured;
  logic        status_pixel_reset;
  logic        pitch_write;
  logic        coef_write;
  logic [2:0]  write_tap;
  logic [2:0]  write_sample;
  logic [31:0] write_data;
  logic [2:0]  read_tap;
  logic [2:0]  read_sample;
  logic [9:0]  coef_read;
  logic [16:0] pitch;
  logic [COEF_BITS-1:0] coef;
  logic        request_valid;
  logic        request_map;
  logic        request_write;
  logic [8:0]  request_address;
  logic [31:0] request_data;
  logic        request_done;
  logic        request_okay;
  logic [31:0] request_rdata;

  ahb_target #(.TAPS(TAPS)) u_ahb_target (
    .clk_fab            (clk_fab),
    .rst_fab_n          (rst_fab_n),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hsize              (hsize),
    .hwdata             (hwdata),
    .hready             (hready),
    .hreadyout          (hreadyout),
    .hresp              (hresp),
    .hrdata             (hrdata),
    .status_busy        (status_busy),
    .status_configured  (status_configured),
    .status_pixel_reset (status_pixel_reset),
    .pitch_write        (pitch_write),
    .coef_write         (coef_write),
    .write_tap          (write_tap),
    .write_sample       (write_sample),
    .write_data         (write_data),
    .read_tap           (read_tap),
    .read_sample        (read_sample),
    .coef_read          (coef_read),
    .pitch              (pitch),
    .request_valid      (request_valid),
    .request_map        (request_map),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .request_done       (request_done),
    .request_okay       (request_okay),
    .request_rdata      (request_rdata)
  );

  config_registers #(.TAPS(TAPS)) u_config_registers (
    .clk_fab      (clk_fab),
    .rst_fab_n    (rst_fab_n),
    .pitch_write  (pitch_write),
    .coef_write   (coef_write),
    .write_tap    (write_tap),
    .write_sample (write_sample),
    .write_data   (write_data),
    .read_tap     (read_tap),
    .read_sample  (read_sample),
    .coef_read    (coef_read),
    .pitch        (pitch),
    .coef         (coef)
  );

  config_sync #(.TAPS(TAPS)) u_config_sync (
    .clk_fab            (clk_fab),
    .rst_fab_n          (rst_fab_n),
    .request_valid      (request_valid),
    .request_map        (request_map),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .pitch              (pitch),
    .coef               (coef),
    .status_pixel_reset (status_pixel_reset),
    .request_done       (request_done),
    .request_okay       (request_okay),
    .request_rdata      (request_rdata),
    .clk_pix            (clk_pix),
    .rst_n              (pix_rst_n),
    .accept             (idle),
    .request_pending    (request_pending),
    .applied_pitch      (applied_pitch),
    .applied_coef       (applied_coef),
    .apply_commit       (apply_commit),
    .map_commit         (map_commit),
    .map_write          (map_write),
    .map_addr           (map_addr),
    .map_wdata          (map_wdata),
    .map_rdata          (map_rdata),
    .map_done           (map_done)
  );

  status_sync u_status_sync (
    .clk_fab            (clk_fab),
    .rst_fab_n          (rst_fab_n),
    .pix_busy           (run_busy),
    .pix_configured     (configured),
    .pix_rst_n          (pix_rst_n),
    .status_busy        (status_busy),
    .status_configured  (status_configured),
    .status_pixel_reset (status_pixel_reset)
  );

endmodule
