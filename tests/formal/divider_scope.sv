// ----------------------------------------------------------------------------
// divider_scope.sv  Divider in functional mode, for the mutant proofs
// ----------------------------------------------------------------------------

module divider_scope (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic        square_root,
  input  logic [31:0] operand,
  output logic        done,
  output logic [31:0] result,
  output logic [31:0] result_next
);

  eqf_fp_divsqrt u_divsqrt (
    .clk         (clk),
    .rst         (rst),
    .test_enable (1'b0),
    .start       (start),
    .square_root (square_root),
    .operand     (operand),
    .done        (done),
    .result      (result),
    .result_next (result_next)
  );

endmodule
