// ----------------------------------------------------------------------------
// fma_proof.sv  FMA miter check from any common state
// ----------------------------------------------------------------------------

module fma_proof (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c
);

  logic trigger;

  miter u_miter (
    .in_clk      (clk),
    .in_rst      (rst),
    .in_in_valid (in_valid),
    .in_a        (a),
    .in_b        (b),
    .in_c        (c),
    .trigger     (trigger)
  );

  always_comb begin
    assert (!trigger);
  end

endmodule
