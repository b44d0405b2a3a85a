// ----------------------------------------------------------------------------
// eqf_fp_fma.sv  Pipelined FP32 fused multiply-add
// ----------------------------------------------------------------------------

module eqf_fp_fma (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic        in_valid,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  output logic        out_valid,
  output logic [31:0] result,
  output logic [31:0] result_next
);

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  // ==========================================================================
  // Leading zero count, tree of pairs
  // ==========================================================================

  // Returns {all_zero, count}. The count is meaningless when all_zero is set.
  function automatic logic [7:0] leading_zeros_128(input logic [127:0] value);
    logic       zero  [8][128];
    logic [6:0] count [8][128];
    for (int n = 0; n < 128; n++) begin
      zero[0][n]  = ~value[127-n];
      count[0][n] = 7'd0;
    end
    for (int level = 1; level < 8; level++) begin
      for (int n = 0; n < (128 >> level); n++) begin
        zero[level][n]             = zero[level-1][2*n] & zero[level-1][2*n+1];
        count[level][n]            = zero[level-1][2*n] ? count[level-1][2*n+1] : count[level-1][2*n];
        count[level][n][level-1]   = zero[level-1][2*n];
      end
    end
    return {zero[7][0], count[7][0]};
  endfunction

  // ==========================================================================
  // Stage valid bits and clock gate
  // ==========================================================================

  logic valid_1;
  logic valid_2;
  logic valid_3;
  logic pipe_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1   <= 1'b0;
      valid_2   <= 1'b0;
      valid_3   <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_1   <= in_valid;
      valid_2   <= valid_1;
      valid_3   <= valid_2;
      out_valid <= valid_3;
    end
  end

  eqf_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (in_valid | valid_1 | valid_2 | valid_3 | rst),
    .test_enable (test_enable),
    .gated_clk   (pipe_clk)
  );

  // ==========================================================================
  // Stage 1: unpack, partial products, addend alignment
  // ==========================================================================

  // Operand fields
  logic        zero_a;
  logic        zero_b;
  logic        zero_c;
  logic        nan_a;
  logic        nan_b;
  logic        nan_c;
  logic        inf_a;
  logic        inf_b;
  logic        inf_c;
  logic [23:0] mant_c;

  assign zero_a = (a[30:23] == 8'd0);
  assign zero_b = (b[30:23] == 8'd0);
  assign zero_c = (c[30:23] == 8'd0);
  assign nan_a  = (&a[30:23]) & (|a[22:0]);
  assign nan_b  = (&b[30:23]) & (|b[22:0]);
  assign nan_c  = (&c[30:23]) & (|c[22:0]);
  assign inf_a  = (&a[30:23]) & ~(|a[22:0]);
  assign inf_b  = (&b[30:23]) & ~(|b[22:0]);
  assign inf_c  = (&c[30:23]) & ~(|c[22:0]);

  // Denormal inputs read as zero. The multiplier always takes the hidden
  // bit and its products are cleared at the register, which keeps the
  // zero test off the head of the multiplier path.
  assign mant_c = zero_c ? 24'd0 : {1'b1, c[22:0]};

  // Three partial products by bytes of b, summed with the addend in stage 2
  logic [31:0] product_low;
  logic [31:0] product_middle;
  logic [31:0] product_high;

  assign product_low    = {1'b1, a[22:0]} * b[7:0];
  assign product_middle = {1'b1, a[22:0]} * b[15:8];
  assign product_high   = {1'b1, a[22:0]} * {1'b1, b[22:16]};

  // Signs
  logic sign_product;
  logic subtract;

  assign sign_product = a[31] ^ b[31];
  assign subtract     = sign_product ^ c[31];

  // Addend alignment. The product occupies window bits 47..0 and the addend
  // starts at bits 73..50, then moves right by ea + eb - ec - 100.
  logic signed [10:0] shift_raw;
  logic               product_zero;
  logic               clamp;
  logic               shift_out;
  logic [6:0]         shift_amount;
  logic [73:0]        c_window;
  logic [4:0]         low_count;
  logic [23:0]        sticky_mask;
  logic               c_sticky;
  logic signed [10:0] window_exponent;

  assign shift_raw    = $signed({3'b000, a[30:23]}) + $signed({3'b000, b[30:23]}) - $signed({3'b000, c[30:23]}) - 11'sd100;
  assign product_zero = zero_a | zero_b;

  // The addend stays at the top when it dominates or when the product is
  // zero, and the window exponent then follows the addend.
  assign clamp           = product_zero | (~zero_c & (shift_raw <= 11'sd0));
  assign shift_out       = ~clamp & (shift_raw >= 11'sd74);
  assign shift_amount    = clamp ? 7'd0 : shift_raw[6:0];
  assign c_window        = shift_out ? 74'd0 : ({mant_c, 50'd0} >> shift_amount);
  assign window_exponent = clamp ? ($signed({3'b000, c[30:23]}) - 11'sd200) : ($signed({3'b000, a[30:23]}) + $signed({3'b000, b[30:23]}) - 11'sd300);

  // Addend bits shifted below the window
  always_comb begin
    if (clamp || shift_raw <= 11'sd50)
      low_count = 5'd0;
    else if (shift_raw >= 11'sd74)
      low_count = 5'd24;
    else
      low_count = 5'(shift_raw - 11'sd50);
  end

  assign sticky_mask = ~(24'hFF_FFFF << low_count);
  assign c_sticky    = |(mant_c & sticky_mask);

  // Special operands
  logic product_inf;
  logic special_nan;
  logic special_inf;
  logic special_sign;

  assign product_inf  = inf_a | inf_b;
  assign special_nan  = nan_a | nan_b | nan_c | (inf_a & zero_b) | (zero_a & inf_b) | (product_inf & inf_c & subtract);
  assign special_inf  = product_inf | inf_c;
  assign special_sign = product_inf ? sign_product : c[31];

  // Stage 1 registers
  logic [31:0]        s1_product_low;
  logic [31:0]        s1_product_middle;
  logic [31:0]        s1_product_high;
  logic [73:0]        s1_addend;
  logic               s1_c_sticky;
  logic               s1_subtract;
  logic               s1_sign_product;
  logic               s1_sign_c;
  logic signed [10:0] s1_exponent;
  logic               s1_nan;
  logic               s1_inf;
  logic               s1_inf_sign;

  always_ff @(posedge pipe_clk) begin
    s1_product_low    <= product_zero ? 32'd0 : product_low;
    s1_product_middle <= product_zero ? 32'd0 : product_middle;
    s1_product_high   <= product_zero ? 32'd0 : product_high;
    s1_addend         <= c_window ^ {74{subtract}};
    s1_c_sticky       <= c_sticky;
    s1_subtract       <= subtract;
    s1_sign_product   <= sign_product;
    s1_sign_c         <= c[31];
    s1_exponent       <= window_exponent;
    s1_nan            <= special_nan;
    s1_inf            <= special_inf;
    s1_inf_sign       <= special_sign;
  end

  // ==========================================================================
  // Stage 2: four-input add, magnitude and sign
  // ==========================================================================

  logic [47:0] product_high_window;
  logic [47:0] product_middle_window;
  logic [47:0] product_low_window;
  logic [47:0] product_sum;
  logic [47:0] product_carry;
  logic [75:0] product_sum_window;
  logic [75:0] product_carry_window;
  logic [75:0] addend_window;
  logic [75:0] csa_sum;
  logic [75:0] csa_carry;
  logic        carry_in;
  logic [75:0] sum_with_carry;
  logic [74:0] sum_without_carry;
  logic [74:0] magnitude;
  logic        sum_sign;

  assign product_high_window   = {s1_product_high, 16'd0};
  assign product_middle_window = {8'd0, s1_product_middle, 8'd0};
  assign product_low_window    = {16'd0, s1_product_low};

  // Carry-save reduction of the partial products, then of the addend. The
  // products add up to less than 2^48, so no carry leaves bit 47.
  assign product_sum   = product_high_window ^ product_middle_window ^ product_low_window;
  assign product_carry = {(product_high_window[46:0] & product_middle_window[46:0]) | (product_high_window[46:0] & product_low_window[46:0]) | (product_middle_window[46:0] & product_low_window[46:0]), 1'b0};

  assign product_sum_window   = {28'd0, product_sum};
  assign product_carry_window = {28'd0, product_carry};
  assign addend_window        = {{2{s1_subtract}}, s1_addend};

  assign csa_sum   = product_sum_window ^ product_carry_window ^ addend_window;
  assign csa_carry = {(product_sum_window[74:0] & product_carry_window[74:0]) | (product_sum_window[74:0] & addend_window[74:0]) | (product_carry_window[74:0] & addend_window[74:0]), 1'b0};

  // When addend bits were shifted out, the subtraction borrows from them, so
  // the window takes P + ~C without the +1 and the sticky bit stays set.
  assign carry_in          = s1_subtract & ~s1_c_sticky;
  assign sum_with_carry    = csa_sum + {csa_carry[75:1], carry_in};
  assign sum_without_carry = csa_sum[74:0] + csa_carry[74:0];

  // A negative difference is C - P, which is the complement of P + ~C
  assign sum_sign  = s1_subtract & sum_with_carry[75];
  assign magnitude = sum_sign ? ~sum_without_carry : sum_with_carry[74:0];

  // Stage 2 registers
  logic [74:0]        s2_magnitude;
  logic               s2_sticky;
  logic               s2_sign;
  logic signed [10:0] s2_exponent;
  logic               s2_nan;
  logic               s2_inf;
  logic               s2_inf_sign;

  always_ff @(posedge pipe_clk) begin
    s2_magnitude <= magnitude;
    s2_sticky    <= s1_c_sticky;
    s2_sign      <= sum_sign ? s1_sign_c : s1_sign_product;
    s2_exponent  <= s1_exponent;
    s2_nan       <= s1_nan;
    s2_inf       <= s1_inf;
    s2_inf_sign  <= s1_inf_sign;
  end

  // ==========================================================================
  // Stage 3: normalize
  // ==========================================================================

  logic [7:0]         leading;
  logic [74:0]        normalized;
  logic signed [10:0] normal_exponent;

  assign leading         = leading_zeros_128({s2_magnitude, 53'd0});
  assign normalized      = s2_magnitude << leading[6:0];
  assign normal_exponent = s2_exponent + 11'sd201 - $signed({4'd0, leading[6:0]});

  // Stage 3 registers
  logic [74:0]        s3_normalized;
  logic               s3_zero;
  logic               s3_sticky;
  logic               s3_sign;
  logic signed [10:0] s3_exponent;
  logic               s3_nan;
  logic               s3_inf;
  logic               s3_inf_sign;

  always_ff @(posedge pipe_clk) begin
    s3_normalized <= normalized;
    s3_zero       <= leading[7];
    s3_sticky     <= s2_sticky;
    s3_sign       <= s2_sign;
    s3_exponent   <= normal_exponent;
    s3_nan        <= s2_nan;
    s3_inf        <= s2_inf;
    s3_inf_sign   <= s2_inf_sign;
  end

  // ==========================================================================
  // Stage 4: round to nearest even, range, special values
  // ==========================================================================

  logic [23:0]        mantissa;
  logic               guard;
  logic               sticky;
  logic               round_up;
  logic [24:0]        mantissa_rounded;
  logic               mantissa_carry;
  logic signed [10:0] exponent_plus_one;
  logic               overflow;
  logic               underflow;
  logic [7:0]         exponent_field;
  logic [22:0]        fraction_field;
  logic [31:0]        packed_result;

  assign mantissa         = s3_normalized[74:51];
  assign guard            = s3_normalized[50];
  assign sticky           = (|s3_normalized[49:0]) | s3_sticky;
  assign round_up         = guard & (sticky | mantissa[0]);
  assign mantissa_rounded = {1'b0, mantissa} + {24'd0, round_up};
  assign mantissa_carry   = mantissa_rounded[24];

  // Both exponent candidates are ranged ahead of the rounding carry
  assign exponent_plus_one = s3_exponent + 11'sd1;
  assign overflow          = mantissa_carry ? (exponent_plus_one >= 11'sd255) : (s3_exponent >= 11'sd255);
  assign underflow         = mantissa_carry ? (exponent_plus_one <= 11'sd0) : (s3_exponent <= 11'sd0);
  assign exponent_field    = mantissa_carry ? exponent_plus_one[7:0] : s3_exponent[7:0];
  assign fraction_field    = mantissa_carry ? 23'd0 : mantissa_rounded[22:0];

  always_comb begin
    if (s3_nan)
      packed_result = CANONICAL_NAN;
    else if (s3_inf)
      packed_result = {s3_inf_sign, 8'hFF, 23'd0};
    else if (s3_zero || underflow)
      packed_result = 32'd0;
    else if (overflow)
      packed_result = {s3_sign, 8'hFF, 23'd0};
    else
      packed_result = {s3_sign, exponent_field, fraction_field};
  end

  assign result_next = packed_result;

  always_ff @(posedge pipe_clk) begin
    result <= packed_result;
  end

endmodule
