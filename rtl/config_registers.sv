// ====================================================================
// config_registers.sv
// Fabric-side pitch and coefficient registers
// ====================================================================

module config_registers #(
  parameter int TAPS = 4
) (
  input  logic                 clk_fab,
  input  logic                 rst_fab_n,
  input  logic                 pitch_write,
  input  logic                 coef_write,
  input  logic [2:0]           write_tap,
  input  logic [2:0]           write_sample,
  input  logic [31:0]          write_data,
  input  logic [2:0]           read_tap,
  input  logic [2:0]           read_sample,
  output logic [9:0]           coef_read,
  output logic [16:0]          pitch,
  output logic [8*TAPS*10-1:0] coef
);

  localparam logic [16:0] PITCH_RESET = 17'h01000;

  // ------------------------------------------------------------------
  // Pitch
  // ------------------------------------------------------------------

  always_ff @(posedge clk_fab or negedge rst_fab_n) begin
    if (!rst_fab_n) begin
      pitch <= PITCH_RESET;
    end else if (pitch_write) begin
      pitch <= write_data[16:0];
    end
  end

  // ------------------------------------------------------------------
  // Coefficients
  // ------------------------------------------------------------------

  logic [9:0] coef_table [8][TAPS];

  for (genvar t = 0; t < 8; t++) begin : g_tap
    for (genvar i = 0; i < TAPS; i++) begin : g_sample
      logic selected;

      assign selected = coef_write && (write_tap == 3'(t)) && (write_sample == 3'(i));

      always_ff @(posedge clk_fab or negedge rst_fab_n) begin
        if (!rst_fab_n) begin
          coef_table[t][i] <= '0;
        end else if (selected) begin
          coef_table[t][i] <= write_data[9:0];
        end
      end

      assign coef[(t*TAPS + i)*10 +: 10] = coef_table[t][i];
    end
  end

  // Read selection
  always_comb begin
    coef_read = '0;
    for (int t = 0; t < 8; t++) begin
      for (int i = 0; i < TAPS; i++) begin
        if ((read_tap == 3'(t)) && (read_sample == 3'(i))) begin
          coef_read = coef_table[t][i];
        end
      end
    end
  end

endmodule
