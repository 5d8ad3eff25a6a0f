// ====================================================================
// status_sync.sv
// Pixel-domain status bits into the fabric clock
// ====================================================================

module status_sync (
  input  logic clk_fab,
  input  logic rst_fab_n,
  input  logic pix_busy,
  input  logic pix_configured,
  input  logic pix_rst_n,
  output logic status_busy,
  output logic status_configured,
  output logic status_pixel_reset
);

  logic pixel_running;

  // Busy reads 1 until the stages have filled after a fabric reset, so
  // no configuration write slips into a run that is already active.
  sync_cell #(.RESET_VALUE(1'b1)) u_sync_busy (
    .clk   (clk_fab),
    .rst_n (rst_fab_n),
    .d     (pix_busy),
    .q     (status_busy)
  );

  sync_cell #(.RESET_VALUE(1'b0)) u_sync_configured (
    .clk   (clk_fab),
    .rst_n (rst_fab_n),
    .d     (pix_configured),
    .q     (status_configured)
  );

  // The reset is taken straight from its register and inverted after the
  // stages, so the first stage sees a single flip-flop output.
  sync_cell #(.RESET_VALUE(1'b0)) u_sync_pixel_reset (
    .clk   (clk_fab),
    .rst_n (rst_fab_n),
    .d     (pix_rst_n),
    .q     (pixel_running)
  );

  assign status_pixel_reset = !pixel_running;

endmodule
