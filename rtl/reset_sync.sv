// ====================================================================
// reset_sync.sv
// Reset synchronizer with test-mode bypass
// ====================================================================

module reset_sync #(
  parameter bit SYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic synchronized_n;

  if (SYNC_ASSERT) begin : g_sync_assert
    // Both edges pass through the stages, so the copy never changes
    // between clock edges
    sync_cell #(.RESET_VALUE(1'b0)) u_sync_reset (
      .clk   (clk),
      .rst_n (1'b1),
      .d     (rst_in_n),
      .q     (synchronized_n)
    );
  end else begin : g_async_assert
    sync_cell #(.RESET_VALUE(1'b0)) u_sync_reset (
      .clk   (clk),
      .rst_n (rst_in_n),
      .d     (1'b1),
      .q     (synchronized_n)
    );
  end

  // Tester drives the reset directly in test mode
  assign rst_out_n = test_mode ? rst_in_n : synchronized_n;

endmodule
