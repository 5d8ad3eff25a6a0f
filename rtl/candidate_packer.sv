// ====================================================================
// candidate_packer.sv
// Candidate record assembly
// ====================================================================

module candidate_packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid_in,
  input  logic [3:0]  hit,
  input  logic [35:0] diff,
  input  logic [23:0] index,
  output logic [63:0] record,
  output logic        record_valid
);

  logic found;

  assign found = valid_in & (|hit);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= found;
    end
  end

  // DIFF3 to DIFF0, HIT, INDEX
  always_ff @(posedge clk) begin
    if (found) begin
      record <= {diff, hit, index};
    end
  end

endmodule
