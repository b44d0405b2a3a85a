// ----------------------------------------------------------------------------
// eqf_fp_divsqrt.sv  Radix-4 FP32 reciprocal and square root
// ----------------------------------------------------------------------------

module eqf_fp_divsqrt (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic        start,
  input  logic        square_root,
  input  logic [31:0] operand,
  output logic        done,
  output logic [31:0] result,
  output logic [31:0] result_next
);

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;
  localparam logic [3:0]  LAST_DIGIT    = 4'd12;

  // ==========================================================================
  // Sequence control
  // ==========================================================================

  logic       iterating;
  logic       rounding;
  logic [3:0] digit_count;
  logic       unit_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      iterating   <= 1'b0;
      rounding    <= 1'b0;
      digit_count <= 4'd0;
      done        <= 1'b0;
    end else begin
      done     <= rounding;
      rounding <= iterating && (digit_count == LAST_DIGIT);
      if (start) begin
        iterating   <= 1'b1;
        digit_count <= 4'd0;
      end else if (iterating) begin
        iterating   <= (digit_count != LAST_DIGIT);
        digit_count <= digit_count + 4'd1;
      end
    end
  end

  eqf_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (start | iterating | rounding | rst),
    .test_enable (test_enable),
    .gated_clk   (unit_clk)
  );

  // ==========================================================================
  // Operand unpack and special results
  // ==========================================================================

  logic        operand_zero;
  logic        operand_nan;
  logic        operand_inf;
  logic [23:0] operand_mantissa;
  logic        special_nan;
  logic        special_inf;
  logic        special_zero;

  assign operand_zero     = (operand[30:23] == 8'd0);
  assign operand_nan      = (&operand[30:23]) & (|operand[22:0]);
  assign operand_inf      = (&operand[30:23]) & ~(|operand[22:0]);
  assign operand_mantissa = {1'b1, operand[22:0]};

  // Square root: a NaN or a negative non-zero gives NaN, a zero +0, +Inf +Inf.
  // Reciprocal: a zero gives Inf of its sign, an Inf gives +0.
  assign special_nan  = operand_nan | (square_root & operand[31] & ~operand_zero);
  assign special_inf  = ~special_nan & (square_root ? operand_inf : operand_zero);
  assign special_zero = ~special_nan & (square_root ? operand_zero : operand_inf);

  // ==========================================================================
  // Digit recurrence
  // ==========================================================================

  // Reciprocal: Q = floor(2^48 / M), R = 4R - qM, starting from R = 2^22.
  // Square root: P = floor(sqrt(N)), R = 16R + n - q(8P + q), where N is the
  // mantissa moved up by 25 or 26 bits so that the exponent becomes even.
  // Each digit q takes the largest of 0..3 that leaves R non-negative.
  logic        mode_sqrt;
  logic        result_sign;
  logic [7:0]  exponent;
  logic        hold_nan;
  logic        hold_inf;
  logic        hold_zero;
  logic [22:0] divisor;
  logic [25:0] triple;
  logic [25:0] remainder;
  logic [25:0] root;
  logic [26:0] numerator;

  logic [29:0] partial;
  logic [29:0] trial_1;
  logic [29:0] trial_2;
  logic [29:0] trial_3;
  logic [30:0] difference_1;
  logic [30:0] difference_2;
  logic [30:0] difference_3;
  logic [1:0]  digit;
  logic [25:0] remainder_next;
  logic [27:0] triple_shifted;
  logic [25:0] triple_next;

  // Partial remainder and the three trial subtrahends
  assign partial = mode_sqrt ? {remainder, numerator[26:23]} : {2'b00, remainder, 2'b00};
  assign trial_1 = mode_sqrt ? {1'b0, root, 3'b001} : {6'd0, 1'b1, divisor};
  assign trial_2 = mode_sqrt ? {root, 4'b0100} : {5'd0, 1'b1, divisor, 1'b0};
  assign trial_3 = mode_sqrt ? {1'b0, triple, 3'b001} : {4'd0, triple};

  assign difference_1 = {1'b0, partial} - {1'b0, trial_1};
  assign difference_2 = {1'b0, partial} - {1'b0, trial_2};
  assign difference_3 = {1'b0, partial} - {1'b0, trial_3};

  // Digit selection
  always_comb begin
    if (!difference_3[30]) begin
      digit          = 2'd3;
      remainder_next = difference_3[25:0];
    end else if (!difference_2[30]) begin
      digit          = 2'd2;
      remainder_next = difference_2[25:0];
    end else if (!difference_1[30]) begin
      digit          = 2'd1;
      remainder_next = difference_1[25:0];
    end else begin
      digit          = 2'd0;
      remainder_next = partial[25:0];
    end
  end

  // The square root keeps 3P + 1, so that 24P + 9 is a plain shift of it.
  // The reciprocal keeps 3M there instead, which never changes.
  assign triple_shifted = {triple, 2'b00};

  always_comb begin
    case (digit)
      2'd0:    triple_next = 26'(triple_shifted - 28'd3);
      2'd1:    triple_next = triple_shifted[25:0];
      2'd2:    triple_next = 26'(triple_shifted + 28'd3);
      default: triple_next = 26'(triple_shifted + 28'd6);
    endcase
  end

  always_ff @(posedge unit_clk) begin
    if (start) begin
      mode_sqrt          <= square_root;
      result_sign        <= ~square_root & operand[31];
      exponent           <= operand[30:23];
      hold_nan           <= special_nan;
      hold_inf           <= special_inf;
      hold_zero          <= special_zero;
      divisor            <= operand[22:0];
      root               <= 26'd0;
      if (square_root) begin
        triple    <= 26'd1;
        remainder <= 26'd0;
        numerator <= operand[23] ? {3'b000, operand_mantissa} : {2'b00, operand_mantissa, 1'b0};
      end else begin
        triple    <= {2'b00, operand_mantissa} + {1'b0, operand_mantissa, 1'b0};
        remainder <= 26'h040_0000;
        numerator <= 27'd0;
      end
    end else if (iterating) begin
      remainder <= remainder_next;
      root      <= {root[23:0], digit};
      numerator <= {numerator[22:0], 4'd0};
      if (mode_sqrt)
        triple <= triple_next;
    end
  end

  // ==========================================================================
  // Round to nearest even and pack
  // ==========================================================================

  logic [23:0]       mantissa;
  logic              guard;
  logic              sticky;
  logic              round_up;
  logic [24:0]       mantissa_rounded;
  logic signed [9:0] result_exponent;
  logic signed [9:0] exponent_final;
  logic [22:0]       fraction_final;
  logic [31:0]       packed_result;

  always_comb begin
    if (mode_sqrt) begin
      mantissa        = root[24:1];
      guard           = root[0];
      sticky          = |remainder;
      result_exponent = $signed(({2'b00, exponent} + 10'd127) >> 1);
    end else if (root[25]) begin
      mantissa        = root[25:2];
      guard           = root[1];
      sticky          = root[0] | (|remainder);
      result_exponent = 10'sd254 - $signed({2'b00, exponent});
    end else begin
      mantissa        = root[24:1];
      guard           = root[0];
      sticky          = |remainder;
      result_exponent = 10'sd253 - $signed({2'b00, exponent});
    end
  end

  assign round_up         = guard & (sticky | mantissa[0]);
  assign mantissa_rounded = {1'b0, mantissa} + {24'd0, round_up};
  assign exponent_final   = mantissa_rounded[24] ? (result_exponent + 10'sd1) : result_exponent;
  assign fraction_final   = mantissa_rounded[24] ? 23'd0 : mantissa_rounded[22:0];

  // Only the reciprocal of a number near the top of the range underflows
  always_comb begin
    if (hold_nan)
      packed_result = CANONICAL_NAN;
    else if (hold_inf)
      packed_result = {result_sign, 8'hFF, 23'd0};
    else if (hold_zero || exponent_final <= 10'sd0)
      packed_result = 32'd0;
    else
      packed_result = {result_sign, exponent_final[7:0], fraction_final};
  end

  assign result_next = packed_result;

  always_ff @(posedge unit_clk) begin
    if (rounding)
      result <= packed_result;
  end

endmodule
