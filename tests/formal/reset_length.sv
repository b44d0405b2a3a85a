// ----------------------------------------------------------------------------
// reset_length.sv  Minimum reset length and settled flag for proofs
// ----------------------------------------------------------------------------

// The synchronized core reset is high for more than 10 cycles (the
// specification's minimum reset length), so a shorter pulse is assumed
// away. The miter compares outputs only once a pulse has lasted
// SETTLE_CYCLES cycles, or outside reset.

module reset_length #(
  parameter int MIN_CYCLES    = 10,
  parameter int SETTLE_CYCLES = 3
) (
  input  logic clk,
  input  logic rst,
  output logic settled
);

  // Reset cycles before this one, saturating
  logic [4:0] length = 5'd0;

  always_ff @(posedge clk) begin
    if (!rst)
      length <= 5'd0;
    else if (length != 5'd31)
      length <= length + 5'd1;
  end

  always_comb begin
    if (!rst && length != 5'd0)
      assume (length >= 5'(MIN_CYCLES));
  end

  assign settled = !rst || length >= 5'(SETTLE_CYCLES);

endmodule
