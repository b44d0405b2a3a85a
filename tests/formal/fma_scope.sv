// ----------------------------------------------------------------------------
// fma_scope.sv  FMA in functional mode, for the mutant proofs
// ----------------------------------------------------------------------------

module fma_scope (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  output logic        out_valid,
  output logic [31:0] result,
  output logic [31:0] result_next
);

  eqf_fp_fma u_fma (
    .clk         (clk),
    .rst         (rst),
    .test_enable (1'b0),
    .in_valid    (in_valid),
    .a           (a),
    .b           (b),
    .c           (c),
    .out_valid   (out_valid),
    .result      (result),
    .result_next (result_next)
  );

endmodule
