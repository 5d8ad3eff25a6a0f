// ====================================================================
// clock_gate_model.sv
// Clock gate cell model for RTL runs
// ====================================================================

`timescale 1ns/1ps

module sg13g2_slgcp_1 (input wire GATE, input wire SCE, input wire CLK, output wire GCLK);
  reg enable_latched;
  always_latch if (!CLK) enable_latched = GATE | SCE;
  assign GCLK = CLK & enable_latched;
endmodule
