// ----------------------------------------------------------------------------
// solver_reset_scope.sv  Solver with its store write data cut, for mutant 5
// ----------------------------------------------------------------------------

// The store words load a free value in place of write_data. The cut data is
// an output while a word is written outside reset, and 0 otherwise.

module solver_reset_scope (
  input  logic         clk,
  input  logic         rst,

  input  logic         solve_grant,
  input  logic [47:0]  lag_value,
  input  logic [31:0]  store_count,
  input  logic [31:0]  store_lambda,
  input  logic         store_fresh,
  output logic         solve_request,
  output logic         solver_reading,
  output logic [4:0]   lag_index,

  output logic [143:0] coef_data,
  output logic         coef_valid,
  output logic         coef_fault,
  output logic [31:0]  st_result_count,
  output logic         st_result_fault,
  output logic [143:0] st_coefs,
  output logic [31:0]  st_residual,
  output logic         st_solved,
  output logic         st_result_changed,

  output logic [31:0]  store_write_used
);

  logic [31:0] store_write_data;
  logic        write_convert;
  logic        write_result;

  solver_scope u_scope (
    .clk               (clk),
    .rst               (rst),
    .solve_grant       (solve_grant),
    .lag_value         (lag_value),
    .store_count       (store_count),
    .store_lambda      (store_lambda),
    .store_fresh       (store_fresh),
    .solve_request     (solve_request),
    .solver_reading    (solver_reading),
    .lag_index         (lag_index),
    .coef_data         (coef_data),
    .coef_valid        (coef_valid),
    .coef_fault        (coef_fault),
    .st_result_count   (st_result_count),
    .st_result_fault   (st_result_fault),
    .st_coefs          (st_coefs),
    .st_residual       (st_residual),
    .st_solved         (st_solved),
    .st_result_changed (st_result_changed),
    .store_write_data  (store_write_data),
    .write_convert     (write_convert),
    .write_result      (write_result)
  );

  assign store_write_used = ((write_convert | write_result) & ~rst) ? store_write_data : 32'd0;

endmodule
