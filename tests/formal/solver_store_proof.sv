// ----------------------------------------------------------------------------
// solver_store_proof.sv  Store words read only after a write, for mutant 5
// ----------------------------------------------------------------------------

// Outside reset, a store word that the solver reads into an operand register
// must have been written since the last reset. A read whose address the
// executing operation writes is replaced by the unit result before issue, so
// it does not count.

module solver_store_proof (
  input  logic        clk,
  input  logic        rst,
  input  logic        solve_grant,
  input  logic [47:0] lag_value,
  input  logic [31:0] store_count,
  input  logic [31:0] store_lambda,
  input  logic        store_fresh
);

  localparam int WORDS = 77;

  logic       read_a;
  logic       read_b;
  logic       read_c;
  logic [6:0] prepared_a;
  logic [6:0] prepared_b;
  logic [6:0] prepared_c;
  logic [6:0] exec_dest;
  logic [4:0] write_index;
  logic       write_convert;
  logic       write_result;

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
    .prepared_a        (prepared_a),
    .prepared_b        (prepared_b),
    .prepared_c        (prepared_c),
    .exec_dest         (exec_dest),
    .write_index       (write_index),
    .write_convert     (write_convert),
    .write_result      (write_result)
  );

  // Reset in the first cycle
  initial assume (rst);

  // Words written since the last reset
  logic [WORDS-1:0] written = '0;

  for (genvar word = 0; word < WORDS; word++) begin : g_written
    always_ff @(posedge clk) begin
      if (rst)
        written[word] <= 1'b0;
      else if ((write_convert && 7'(write_index) == 7'(word)) || (write_result && exec_dest == 7'(word)))
        written[word] <= 1'b1;
    end
  end

  // Store reads that an operand register keeps
  logic read_word_a;
  logic read_word_b;
  logic read_word_c;

  assign read_word_a = read_a && prepared_a < 7'(WORDS) && prepared_a != exec_dest;
  assign read_word_b = read_b && prepared_b < 7'(WORDS) && prepared_b != exec_dest;
  assign read_word_c = read_c && prepared_c < 7'(WORDS) && prepared_c != exec_dest;

  always_comb begin
    if (!rst) begin
      assert (!read_word_a || |(written & (WORDS'(1) << prepared_a)));
      assert (!read_word_b || |(written & (WORDS'(1) << prepared_b)));
      assert (!read_word_c || |(written & (WORDS'(1) << prepared_c)));
    end
  end

endmodule
