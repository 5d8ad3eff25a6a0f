// ====================================================================
// sram_pin_monitor.sv
// Unknown values at one SRAM port
// ====================================================================

// The kit's behavioural SRAM cores take an unknown enable as inactive
// and skip a write to an unknown address, so an X at these pins would
// never reach the outputs. It is counted here instead.
module sram_pin_monitor (
  input logic        clk,
  input logic        enable,
  input logic        write,
  input logic        read,
  input logic [15:0] address,
  input logic [63:0] data
);

  always @(posedge clk) begin
    if (reset_x_tb.judging) begin
      reset_x_tb.sram_edges++;
      if ($isunknown(enable) || (enable && $isunknown({write, read, address}))) begin
        reset_x_tb.sram_unknown(
          $sformatf("%m: enable %b write %b read %b address %h", enable, write, read, address));
      end else if (enable && write && $isunknown(data)) begin
        reset_x_tb.sram_unknown_writes++;
      end
    end
  end

endmodule
