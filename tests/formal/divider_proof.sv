// ----------------------------------------------------------------------------
// divider_proof.sv  Divider miter check where the solver reads it
// ----------------------------------------------------------------------------

// The solver starts the divider only when it is idle, reads result_next only
// in the rounding cycle and reads result only after a rounding cycle, outside
// reset (solver_usage_proof.sv proves this of the solver). The check compares
// the two copies exactly there.

module divider_proof (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic        square_root,
  input  logic [31:0] operand
);

  logic        gold_done;
  logic        gate_done;
  logic [31:0] gold_result;
  logic [31:0] gate_result;
  logic [31:0] gold_result_next;
  logic [31:0] gate_result_next;
  logic        gold_iterating;
  logic        gate_iterating;
  logic        gold_rounding;
  logic        gate_rounding;
  logic        trigger;

  miter u_miter (
    .in_clk           (clk),
    .in_rst           (rst),
    .in_start         (start),
    .in_square_root   (square_root),
    .in_operand       (operand),
    .gold_done        (gold_done),
    .gate_done        (gate_done),
    .gold_result      (gold_result),
    .gate_result      (gate_result),
    .gold_result_next (gold_result_next),
    .gate_result_next (gate_result_next),
    .gold_iterating   (gold_iterating),
    .gate_iterating   (gate_iterating),
    .gold_rounding    (gold_rounding),
    .gate_rounding    (gate_rounding),
    .trigger          (trigger)
  );

  // Both copies start in reset
  initial assume (rst);

  always_comb begin
    if (start && !rst)
      assume (!gold_iterating && !gold_rounding);
  end

  // Set by a rounding cycle, so result holds a new value
  logic result_fresh = 1'b0;

  always_ff @(posedge clk) begin
    if (rst)
      result_fresh <= 1'b0;
    else if (gold_rounding)
      result_fresh <= 1'b1;
  end

  always_comb begin
    assert (gold_done == gate_done);
    assert (gold_iterating == gate_iterating);
    assert (gold_rounding == gate_rounding);
    if (gold_rounding && !rst)
      assert (gold_result_next == gate_result_next);
    if (result_fresh)
      assert (gold_result == gate_result);
  end

endmodule
