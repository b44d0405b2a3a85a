// ----------------------------------------------------------------------------
// solver_datapath_proof.sv  When the release 1.1 solver's datapath gate opens
// ----------------------------------------------------------------------------

// The registers behind the datapath clock gate are the conversion registers,
// which load at every open edge, and lambda, result_count and
// result_residual, which load under their own conditions. The gate is open
// in a cycle where busy, accept or rst is high. The proof shows that it is
// open wherever a conversion starts or finishes its first stage, and wherever
// the residual is loaded, in reset cycles too. Lambda and result_count load
// only with accept, which opens the gate itself.

module solver_datapath_proof (
  input  logic        clk,
  input  logic        rst,
  input  logic        solve_grant,
  input  logic [47:0] lag_value,
  input  logic [31:0] store_count,
  input  logic [31:0] store_lambda,
  input  logic        store_fresh
);

  logic busy;
  logic accept;
  logic value_valid;
  logic convert_valid;
  logic exec_result;
  logic exec_residual;

  solver_eco_scope u_scope (
    .clk                    (clk),
    .rst                    (rst),
    .solve_grant            (solve_grant),
    .lag_value              (lag_value),
    .store_count            (store_count),
    .store_lambda           (store_lambda),
    .store_fresh            (store_fresh),
    .solve_request          (),
    .solver_reading         (),
    .lag_index              (),
    .coef_data              (),
    .coef_valid             (),
    .coef_fault             (),
    .st_result_count        (),
    .st_result_fault        (),
    .st_result_fault_column (),
    .st_coefs               (),
    .st_residual            (),
    .st_solved              (),
    .st_result_changed      (),
    .busy                   (busy),
    .accept                 (accept),
    .value_valid            (value_valid),
    .convert_valid          (convert_valid),
    .exec_result            (exec_result),
    .exec_residual          (exec_residual)
  );

  // Reset in the first cycle
  initial assume (rst);

  logic gate_open;

  assign gate_open = busy | accept | rst;

  always_comb begin
    assert (!value_valid || gate_open);
    assert (!convert_valid || gate_open);
    assert (!(exec_result && exec_residual) || gate_open);
  end

endmodule
