// ----------------------------------------------------------------------------
// solver_eco_scope.sv  Release 1.1 solver and output stage, functional mode
// ----------------------------------------------------------------------------

module solver_eco_scope (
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
  output logic [3:0]   st_result_fault_column,
  output logic [143:0] st_coefs,
  output logic [31:0]  st_residual,
  output logic         st_solved,
  output logic         st_result_changed
);

  logic         result_valid;
  logic         result_fault;
  logic [3:0]   result_fault_column;
  logic [143:0] result_coefs;
  logic [31:0]  result_residual;
  logic [31:0]  result_count;

  eqf_solver u_solver (
    .clk                 (clk),
    .rst                 (rst),
    .test_enable         (1'b0),
    .solve_request       (solve_request),
    .solve_grant         (solve_grant),
    .solver_reading      (solver_reading),
    .lag_index           (lag_index),
    .lag_value           (lag_value),
    .store_count         (store_count),
    .store_lambda        (store_lambda),
    .store_fresh         (store_fresh),
    .result_valid        (result_valid),
    .result_fault        (result_fault),
    .result_fault_column (result_fault_column),
    .result_coefs        (result_coefs),
    .result_residual     (result_residual),
    .result_count        (result_count)
  );

  eqf_coef_out u_coef_out (
    .clk                    (clk),
    .rst                    (rst),
    .test_enable            (1'b0),
    .result_valid           (result_valid),
    .result_fault           (result_fault),
    .result_fault_column    (result_fault_column),
    .result_coefs           (result_coefs),
    .result_residual        (result_residual),
    .result_count           (result_count),
    .coef_data              (coef_data),
    .coef_valid             (coef_valid),
    .coef_fault             (coef_fault),
    .st_result_count        (st_result_count),
    .st_result_fault        (st_result_fault),
    .st_result_fault_column (st_result_fault_column),
    .st_coefs               (st_coefs),
    .st_residual            (st_residual),
    .st_solved              (st_solved),
    .st_result_changed      (st_result_changed)
  );

endmodule
