// ----------------------------------------------------------------------------
// solver_usage_proof.sv  When the unmutated solver reads the divider
// ----------------------------------------------------------------------------

// Outside reset the solver must start the divider only when it is idle, load
// result_next into an operand register only in the rounding cycle, and take
// result only after a rounding cycle. Loads in a reset cycle are not covered.

module solver_usage_proof (
  input  logic        clk,
  input  logic        rst,
  input  logic        solve_grant,
  input  logic [47:0] lag_value,
  input  logic [31:0] store_count,
  input  logic [31:0] store_lambda,
  input  logic        store_fresh
);

  localparam logic [2:0] OP_FMA = 3'd1;

  logic       read_a;
  logic       read_b;
  logic       read_c;
  logic       forward_a;
  logic       forward_b;
  logic       forward_c;
  logic [2:0] exec_kind;
  logic       exec_result;
  logic       divsqrt_start;
  logic       iterating;
  logic       rounding;

  solver_scope u_scope (
    .clk               (clk),
    .rst               (rst),
    .solve_grant       (solve_grant),
    .lag_value         (lag_value),
    .store_count       (store_count),
    .store_lambda      (store_lambda),
    .store_fresh       (store_fresh),
    .solve_request     (),
    .solver_reading    (),
    .lag_index         (),
    .coef_data         (),
    .coef_valid        (),
    .coef_fault        (),
    .st_result_count   (),
    .st_result_fault   (),
    .st_coefs          (),
    .st_residual       (),
    .st_solved         (),
    .st_result_changed (),
    .read_a            (read_a),
    .read_b            (read_b),
    .read_c            (read_c),
    .forward_a         (forward_a),
    .forward_b         (forward_b),
    .forward_c         (forward_c),
    .exec_kind         (exec_kind),
    .exec_result       (exec_result),
    .divsqrt_start     (divsqrt_start),
    .iterating         (iterating),
    .rounding          (rounding)
  );

  // Reset in the first cycle
  initial assume (rst);

  // Operand loads from the unit result, as the operand registers take them
  logic load_next;

  assign load_next = read_c & ((forward_a & ~read_a) | (forward_b & ~read_b) | forward_c) & (exec_kind != OP_FMA);

  // Set by a rounding cycle, so result holds a new value
  logic result_fresh = 1'b0;

  always_ff @(posedge clk) begin
    if (rst)
      result_fresh <= 1'b0;
    else if (rounding)
      result_fresh <= 1'b1;
  end

  always_comb begin
    if (!rst) begin
      assert (!divsqrt_start || (!iterating && !rounding));
      assert (!load_next || rounding);
      assert (!(exec_result && exec_kind != OP_FMA) || result_fresh);
    end
  end

endmodule
