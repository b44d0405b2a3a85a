// ----------------------------------------------------------------------------
// eqf_coef_out.sv  Coefficient output and result status registers
// ----------------------------------------------------------------------------

module eqf_coef_out (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  input  logic         result_valid,
  input  logic         result_fault,
  input  logic [143:0] result_coefs,
  input  logic [31:0]  result_residual,
  input  logic [31:0]  result_count,

  output logic [143:0] coef_data,
  output logic         coef_valid,
  output logic         coef_fault,

  output logic [31:0]  st_result_count,
  output logic         st_result_fault,
  output logic [143:0] st_coefs,
  output logic [31:0]  st_residual,
  output logic         st_solved,
  output logic         st_result_changed
);

  logic        hold_clk;
  logic [31:0] residual;

  // ==========================================================================
  // Result registers, clocked only for a result or reset
  // ==========================================================================

  eqf_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (result_valid | rst),
    .test_enable (test_enable),
    .gated_clk   (hold_clk)
  );

  // A faulted solve keeps the previous coefficients and residual
  always_ff @(posedge hold_clk) begin
    if (rst) begin
      coef_data       <= 144'd0;
      residual        <= 32'd0;
      coef_fault      <= 1'b0;
      st_result_count <= 32'd0;
      st_solved       <= 1'b0;
    end else begin
      if (!result_fault) begin
        coef_data <= result_coefs;
        residual  <= result_residual;
      end
      coef_fault      <= result_fault;
      st_result_count <= result_count;
      st_solved       <= 1'b1;
    end
  end

  // ==========================================================================
  // Valid pulse
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst)
      coef_valid <= 1'b0;
    else
      coef_valid <= result_valid;
  end

  // ==========================================================================
  // Status copies
  // ==========================================================================

  assign st_result_fault   = coef_fault;
  assign st_coefs          = coef_data;
  assign st_residual       = residual;
  assign st_result_changed = coef_valid;

endmodule
