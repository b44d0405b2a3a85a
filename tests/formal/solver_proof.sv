// ----------------------------------------------------------------------------
// solver_proof.sv  Solver miter check from a reset
// ----------------------------------------------------------------------------

module solver_proof #(
  parameter int MIN_CYCLES = 10
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        solve_grant,
  input  logic [47:0] lag_value,
  input  logic [31:0] store_count,
  input  logic [31:0] store_lambda,
  input  logic        store_fresh
);

  logic trigger;
  logic settled;

  miter u_miter (
    .in_clk          (clk),
    .in_rst          (rst),
    .in_solve_grant  (solve_grant),
    .in_lag_value    (lag_value),
    .in_store_count  (store_count),
    .in_store_lambda (store_lambda),
    .in_store_fresh  (store_fresh),
    .trigger         (trigger)
  );

  // Both copies start in reset
  initial assume (rst);

  reset_length #(
    .MIN_CYCLES    (MIN_CYCLES),
    .SETTLE_CYCLES (0)
  ) u_reset_length (
    .clk     (clk),
    .rst     (rst),
    .settled (settled)
  );

  always_comb begin
    if (settled)
      assert (!trigger);
  end

endmodule
