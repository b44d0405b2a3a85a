// ----------------------------------------------------------------------------
// eqf_solver.sv  Cholesky solve of the normal equations
// ----------------------------------------------------------------------------

module eqf_solver (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  output logic         solve_request,
  input  logic         solve_grant,
  output logic         solver_reading,
  output logic [4:0]   lag_index,
  input  logic [47:0]  lag_value,
  input  logic [31:0]  store_count,
  input  logic [31:0]  store_lambda,
  input  logic         store_fresh,

  output logic         result_valid,
  output logic         result_fault,
  output logic [143:0] result_coefs,
  output logic [31:0]  result_residual,
  output logic [31:0]  result_count
);

  // ==========================================================================
  // Operand addresses
  // ==========================================================================

  // Store words first (lags, L below the diagonal, reciprocals, y then h),
  // then constants. ADDR_ACC names the previous result, which is never stored.
  localparam int         WORDS          = 77;
  localparam logic [6:0] ADDR_LAG       = 7'd0;
  localparam logic [6:0] ADDR_RIGHT     = 7'd13;
  localparam logic [6:0] ADDR_ENERGY    = 7'd22;
  localparam logic [6:0] ADDR_LOWER     = 7'd23;
  localparam logic [6:0] ADDR_RECIP     = 7'd59;
  localparam logic [6:0] ADDR_VECTOR    = 7'd68;
  localparam logic [6:0] ADDR_LAMBDA    = 7'd77;
  localparam logic [6:0] ADDR_ONE       = 7'd78;
  localparam logic [6:0] ADDR_ZERO      = 7'd79;
  localparam logic [6:0] ADDR_ACC       = 7'd127;

  localparam logic [4:0] LAST_LAG       = 5'd22;
  localparam logic [3:0] FMA_SLOT       = 4'd3;
  localparam logic [3:0] DIVSQRT_SLOT   = 4'd14;

  typedef enum logic [2:0] {
    OP_NONE,
    OP_FMA,
    OP_SQRT,
    OP_RECIP,
    OP_END
  } op_kind_t;

  typedef enum logic [3:0] {
    PHASE_DIAG_LOAD,
    PHASE_DIAG_TERM,
    PHASE_SQRT,
    PHASE_RECIP,
    PHASE_COLUMN_TERM,
    PHASE_COLUMN_FINAL,
    PHASE_FORWARD_TERM,
    PHASE_FORWARD_FINAL,
    PHASE_BACK_TERM,
    PHASE_BACK_FINAL,
    PHASE_RESIDUAL,
    PHASE_END
  } phase_t;

  // L(i, k) for i > k, packed by rows
  function automatic logic [6:0] lower_address(input logic [3:0] row, input logic [3:0] column);
    logic [6:0] row_base;
    case (row)
      4'd2:    row_base = 7'd1;
      4'd3:    row_base = 7'd3;
      4'd4:    row_base = 7'd6;
      4'd5:    row_base = 7'd10;
      4'd6:    row_base = 7'd15;
      4'd7:    row_base = 7'd21;
      4'd8:    row_base = 7'd28;
      default: row_base = 7'd0;
    endcase
    return ADDR_LOWER + row_base + {3'd0, column};
  endfunction

  // Lag of A(i, j), i > j: R(row(i) - row(j), col(i) - col(j))
  function automatic logic [6:0] matrix_address(input logic [3:0] row, input logic [3:0] column);
    logic [1:0] row_y;
    logic [1:0] row_x;
    logic [1:0] column_y;
    logic [1:0] column_x;
    logic [6:0] lag;
    row_y    = (row >= 4'd6) ? 2'd2 : (row >= 4'd3) ? 2'd1 : 2'd0;
    row_x    = 2'(row - 4'(row_y) * 4'd3);
    column_y = (column >= 4'd6) ? 2'd2 : (column >= 4'd3) ? 2'd1 : 2'd0;
    column_x = 2'(column - 4'(column_y) * 4'd3);
    lag      = 7'd5 * 7'(row_y - column_y) + 7'(row_x) - 7'(column_x);
    return ADDR_LAG + lag;
  endfunction

  // ==========================================================================
  // Request, grant and lag reads
  // ==========================================================================

  logic       busy;
  logic       accept;
  logic       index_valid;
  logic       value_valid;
  logic [4:0] value_index;

  assign accept         = solve_grant & ~busy;
  assign solve_request  = ~busy & store_fresh & ~solve_grant;
  assign solver_reading = accept | index_valid | value_valid;

  // The store answers one cycle after the index, and the index rests at
  // zero, so the first read is already under way in the grant cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      index_valid <= 1'b0;
      lag_index   <= 5'd0;
      value_valid <= 1'b0;
      value_index <= 5'd0;
    end else begin
      value_valid <= accept | index_valid;
      value_index <= lag_index;
      if (accept || index_valid) begin
        index_valid <= (lag_index != LAST_LAG);
        lag_index   <= (lag_index == LAST_LAG) ? 5'd0 : lag_index + 5'd1;
      end
    end
  end

  // ==========================================================================
  // INT48 to FP32 conversion
  // ==========================================================================

  // Returns {all_zero, count}
  function automatic logic [6:0] leading_zeros_64(input logic [63:0] value);
    logic       zero  [7][64];
    logic [5:0] count [7][64];
    for (int n = 0; n < 64; n++) begin
      zero[0][n]  = ~value[63-n];
      count[0][n] = 6'd0;
    end
    for (int level = 1; level < 7; level++) begin
      for (int n = 0; n < (64 >> level); n++) begin
        zero[level][n]           = zero[level-1][2*n] & zero[level-1][2*n+1];
        count[level][n]          = zero[level-1][2*n] ? count[level-1][2*n+1] : count[level-1][2*n];
        count[level][n][level-1] = zero[level-1][2*n];
      end
    end
    return {zero[6][0], count[6][0]};
  endfunction

  logic        datapath_clk;
  logic [6:0]  lag_leading;
  logic [47:0] convert_value;
  logic [5:0]  convert_leading;
  logic        convert_zero;
  logic [4:0]  convert_index;
  logic        convert_valid;

  // Count in the first cycle, shift and round in the second
  assign lag_leading = leading_zeros_64({lag_value, 16'd0});

  always_ff @(posedge datapath_clk) begin
    convert_value   <= lag_value;
    convert_leading <= lag_leading[5:0];
    convert_zero    <= lag_leading[6];
    convert_index   <= value_index;
  end

  logic [47:0] convert_shifted;
  logic [7:0]  convert_exponent;
  logic        convert_guard;
  logic        convert_sticky;
  logic        convert_round;
  logic [24:0] convert_mantissa;
  logic [31:0] convert_bits;
  logic [31:0] convert_result;
  logic [4:0]  write_index;
  logic        write_convert;

  assign convert_shifted  = convert_value << convert_leading;
  assign convert_exponent = 8'd174 - {2'b00, convert_leading};
  assign convert_guard    = convert_shifted[23];
  assign convert_sticky   = |convert_shifted[22:0];
  assign convert_round    = convert_guard & (convert_sticky | convert_shifted[24]);
  assign convert_mantissa = {1'b0, convert_shifted[47:24]} + {24'd0, convert_round};

  always_comb begin
    if (convert_zero)
      convert_bits = 32'd0;
    else if (convert_mantissa[24])
      convert_bits = {1'b0, convert_exponent + 8'd1, 23'd0};
    else
      convert_bits = {1'b0, convert_exponent, convert_mantissa[22:0]};
  end

  always_ff @(posedge datapath_clk) begin
    convert_result <= convert_bits;
    write_index    <= convert_index;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      convert_valid <= 1'b0;
      write_convert <= 1'b0;
    end else begin
      convert_valid <= value_valid;
      write_convert <= convert_valid;
    end
  end

  // ==========================================================================
  // Operation sequence
  // ==========================================================================

  phase_t     phase;
  logic [3:0] column;
  logic [3:0] row;
  logic [3:0] term;

  op_kind_t   generate_kind;
  logic [6:0] generate_a;
  logic       generate_negate;
  logic [6:0] generate_b;
  logic [6:0] generate_c;
  logic [6:0] generate_dest;
  logic       generate_pivot;
  logic       generate_coef;
  logic       generate_residual;
  phase_t     next_phase;
  logic [3:0] next_column;
  logic [3:0] next_row;
  logic [3:0] next_term;

  // Every sum runs over k in ascending order, one FMA per term
  always_comb begin
    generate_kind     = OP_FMA;
    generate_a        = ADDR_ZERO;
    generate_negate   = 1'b0;
    generate_b        = ADDR_ZERO;
    generate_c        = ADDR_ZERO;
    generate_dest     = ADDR_ACC;
    generate_pivot    = 1'b0;
    generate_coef     = 1'b0;
    generate_residual = 1'b0;
    next_phase        = phase;
    next_column       = column;
    next_row          = row;
    next_term         = term;

    case (phase)

      // Diagonal: lambda + A(j,j), then minus L(j,k)^2
      PHASE_DIAG_LOAD: begin
        generate_a     = ADDR_LAMBDA;
        generate_b     = ADDR_ONE;
        generate_c     = ADDR_LAG;
        generate_pivot = (column == 4'd0);
        next_term      = 4'd0;
        next_phase     = (column == 4'd0) ? PHASE_SQRT : PHASE_DIAG_TERM;
      end

      PHASE_DIAG_TERM: begin
        generate_a      = lower_address(column, term);
        generate_negate = 1'b1;
        generate_b      = lower_address(column, term);
        generate_c      = ADDR_ACC;
        generate_pivot  = (term == column - 4'd1);
        next_term       = term + 4'd1;
        next_phase      = (term == column - 4'd1) ? PHASE_SQRT : PHASE_DIAG_TERM;
      end

      // Pivot root and its reciprocal
      PHASE_SQRT: begin
        generate_kind = OP_SQRT;
        generate_a    = ADDR_ACC;
        next_phase    = PHASE_RECIP;
      end

      PHASE_RECIP: begin
        generate_kind = OP_RECIP;
        generate_a    = ADDR_ACC;
        generate_dest = ADDR_RECIP + {3'd0, column};
        next_term     = 4'd0;
        if (column == 4'd8) begin
          next_row   = 4'd0;
          next_phase = PHASE_FORWARD_FINAL;
        end else begin
          next_row   = column + 4'd1;
          next_phase = (column == 4'd0) ? PHASE_COLUMN_FINAL : PHASE_COLUMN_TERM;
        end
      end

      // Column below the diagonal: A(i,j) minus L(i,k) L(j,k), times r(j)
      PHASE_COLUMN_TERM: begin
        generate_a      = lower_address(row, term);
        generate_negate = 1'b1;
        generate_b      = lower_address(column, term);
        generate_c      = (term == 4'd0) ? matrix_address(row, column) : ADDR_ACC;
        next_term       = term + 4'd1;
        next_phase      = (term == column - 4'd1) ? PHASE_COLUMN_FINAL : PHASE_COLUMN_TERM;
      end

      PHASE_COLUMN_FINAL: begin
        generate_a    = (column == 4'd0) ? matrix_address(row, column) : ADDR_ACC;
        generate_b    = ADDR_RECIP + {3'd0, column};
        generate_c    = ADDR_ZERO;
        generate_dest = lower_address(row, column);
        next_term     = 4'd0;
        if (row == 4'd8) begin
          next_column = column + 4'd1;
          next_phase  = PHASE_DIAG_LOAD;
        end else begin
          next_row    = row + 4'd1;
          next_phase  = (column == 4'd0) ? PHASE_COLUMN_FINAL : PHASE_COLUMN_TERM;
        end
      end

      // Forward substitution into y
      PHASE_FORWARD_TERM: begin
        generate_a      = lower_address(row, term);
        generate_negate = 1'b1;
        generate_b      = ADDR_VECTOR + {3'd0, term};
        generate_c      = (term == 4'd0) ? (ADDR_RIGHT + {3'd0, row}) : ADDR_ACC;
        next_term       = term + 4'd1;
        next_phase      = (term == row - 4'd1) ? PHASE_FORWARD_FINAL : PHASE_FORWARD_TERM;
      end

      PHASE_FORWARD_FINAL: begin
        generate_a    = (row == 4'd0) ? ADDR_RIGHT : ADDR_ACC;
        generate_b    = ADDR_RECIP + {3'd0, row};
        generate_c    = ADDR_ZERO;
        generate_dest = ADDR_VECTOR + {3'd0, row};
        next_term     = 4'd0;
        if (row == 4'd8) begin
          next_phase = PHASE_BACK_FINAL;
        end else begin
          next_row   = row + 4'd1;
          next_phase = PHASE_FORWARD_TERM;
        end
      end

      // Back substitution, h overwrites y
      PHASE_BACK_TERM: begin
        generate_a      = lower_address(term, row);
        generate_negate = 1'b1;
        generate_b      = ADDR_VECTOR + {3'd0, term};
        generate_c      = (term == row + 4'd1) ? (ADDR_VECTOR + {3'd0, row}) : ADDR_ACC;
        next_term       = term + 4'd1;
        next_phase      = (term == 4'd8) ? PHASE_BACK_FINAL : PHASE_BACK_TERM;
      end

      PHASE_BACK_FINAL: begin
        generate_a    = (row == 4'd8) ? (ADDR_VECTOR + 7'd8) : ADDR_ACC;
        generate_b    = ADDR_RECIP + {3'd0, row};
        generate_c    = ADDR_ZERO;
        generate_dest = ADDR_VECTOR + {3'd0, row};
        generate_coef = 1'b1;
        next_term     = row;
        if (row == 4'd0) begin
          next_term  = 4'd0;
          next_phase = PHASE_RESIDUAL;
        end else begin
          next_row   = row - 4'd1;
          next_phase = PHASE_BACK_TERM;
        end
      end

      // Residual energy E(tt) - h.b
      PHASE_RESIDUAL: begin
        generate_a        = ADDR_VECTOR + {3'd0, term};
        generate_negate   = 1'b1;
        generate_b        = ADDR_RIGHT + {3'd0, term};
        generate_c        = (term == 4'd0) ? ADDR_ENERGY : ADDR_ACC;
        generate_residual = (term == 4'd8);
        next_term         = term + 4'd1;
        next_phase        = (term == 4'd8) ? PHASE_END : PHASE_RESIDUAL;
      end

      default: begin
        generate_kind = OP_END;
      end

    endcase
  end

  // ==========================================================================
  // Issue engine
  // ==========================================================================

  // One operation is prepared while the one before it executes. Its three
  // operands are read in the last three cycles of the slot, and it issues in
  // the cycle that the executing operation's result appears.
  logic       engine_active;
  logic [3:0] slot_timer;
  logic       issue;
  logic       finish;

  op_kind_t   prepared_kind;
  logic [6:0] prepared_a;
  logic       prepared_negate;
  logic [6:0] prepared_b;
  logic [6:0] prepared_c;
  logic [6:0] prepared_dest;
  logic       prepared_pivot;
  logic       prepared_coef;
  logic       prepared_residual;

  op_kind_t   exec_kind;
  logic [6:0] exec_dest;
  logic       exec_pivot;
  logic       exec_coef;
  logic       exec_residual;

  assign issue  = engine_active & (slot_timer == 4'd0);
  assign finish = issue & (prepared_kind == OP_END);

  always_ff @(posedge clk) begin
    if (rst) begin
      busy              <= 1'b0;
      engine_active     <= 1'b0;
      slot_timer        <= 4'd0;
      phase             <= PHASE_DIAG_LOAD;
      column            <= 4'd0;
      row               <= 4'd0;
      term              <= 4'd0;
      prepared_kind     <= OP_NONE;
      prepared_a        <= ADDR_ZERO;
      prepared_negate   <= 1'b0;
      prepared_b        <= ADDR_ZERO;
      prepared_c        <= ADDR_ZERO;
      prepared_dest     <= ADDR_ACC;
      prepared_pivot    <= 1'b0;
      prepared_coef     <= 1'b0;
      prepared_residual <= 1'b0;
      exec_kind         <= OP_NONE;
      exec_dest         <= ADDR_ACC;
      exec_pivot        <= 1'b0;
      exec_coef         <= 1'b0;
      exec_residual     <= 1'b0;
    end else if (accept) begin
      busy              <= 1'b1;
      engine_active     <= 1'b1;
      slot_timer        <= 4'd0;
      phase             <= PHASE_DIAG_LOAD;
      column            <= 4'd0;
      row               <= 4'd0;
      term              <= 4'd0;
      prepared_kind     <= OP_NONE;
      prepared_dest     <= ADDR_ACC;
      prepared_pivot    <= 1'b0;
      prepared_coef     <= 1'b0;
      prepared_residual <= 1'b0;
      exec_kind         <= OP_NONE;
      exec_dest         <= ADDR_ACC;
    end else if (finish) begin
      busy          <= 1'b0;
      engine_active <= 1'b0;
      exec_kind     <= OP_NONE;
      exec_dest     <= ADDR_ACC;
      exec_pivot    <= 1'b0;
      exec_coef     <= 1'b0;
      exec_residual <= 1'b0;
    end else if (issue) begin
      exec_kind         <= prepared_kind;
      exec_dest         <= prepared_dest;
      exec_pivot        <= prepared_pivot;
      exec_coef         <= prepared_coef;
      exec_residual     <= prepared_residual;
      prepared_kind     <= generate_kind;
      prepared_a        <= generate_a;
      prepared_negate   <= generate_negate;
      prepared_b        <= generate_b;
      prepared_c        <= generate_c;
      prepared_dest     <= generate_dest;
      prepared_pivot    <= generate_pivot;
      prepared_coef     <= generate_coef;
      prepared_residual <= generate_residual;
      phase             <= next_phase;
      column            <= next_column;
      row               <= next_row;
      term              <= next_term;
      slot_timer        <= (prepared_kind == OP_SQRT || prepared_kind == OP_RECIP) ? DIVSQRT_SLOT : FMA_SLOT;
    end else if (slot_timer != 4'd0) begin
      slot_timer <= slot_timer - 4'd1;
    end
  end

  // ==========================================================================
  // Matrix and vector store
  // ==========================================================================

  logic [31:0] store_word [WORDS];
  logic [31:0] lambda;
  logic [31:0] last_result;
  logic [31:0] write_data;
  logic        write_result;
  logic [6:0]  read_address;
  logic [31:0] read_value;

  // Results go back in the issue cycle. The conversions finish (cycle 25
  // after the grant) long before the first stored result (the reciprocal of
  // column 0), so the two writers never meet.
  assign write_result = issue & (exec_kind == OP_FMA || exec_kind == OP_SQRT || exec_kind == OP_RECIP) & (exec_dest < 7'(WORDS));
  assign write_data   = write_convert ? convert_result : last_result;

  for (genvar word = 0; word < WORDS; word++) begin : g_store
    logic        word_clk;
    logic        word_write;
    logic [31:0] word_value;

    assign word_write = (write_convert & ({2'b00, write_index} == 7'(word))) | (write_result & (exec_dest == 7'(word)));

    eqf_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (word_write | rst),
      .test_enable (test_enable),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_value <= write_data;
    end

    assign store_word[word] = word_value;
  end

  // Read port
  always_comb begin
    case (slot_timer)
      4'd3:    read_address = prepared_a;
      4'd2:    read_address = prepared_b;
      default: read_address = prepared_c;
    endcase
  end

  always_comb begin
    if (read_address == ADDR_LAMBDA)
      read_value = lambda;
    else if (read_address == ADDR_ONE)
      read_value = 32'h3F80_0000;
    else if (read_address < 7'(WORDS))
      read_value = store_word[read_address];
    else
      read_value = 32'd0;
  end

  // ==========================================================================
  // Operand registers
  // ==========================================================================

  logic        read_a;
  logic        read_b;
  logic        read_c;
  logic        forward_a;
  logic        forward_b;
  logic        forward_c;
  logic        operand_a_clk;
  logic        operand_b_clk;
  logic        operand_c_clk;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] operand_c;
  logic [31:0] fma_result;
  logic [31:0] fma_result_next;
  logic [31:0] divsqrt_result;
  logic [31:0] divsqrt_result_next;
  logic [31:0] result_next;

  assign read_a      = engine_active & (slot_timer == 4'd3);
  assign read_b      = engine_active & (slot_timer == 4'd2);
  assign read_c      = engine_active & (slot_timer == 4'd1);
  assign forward_c   = (prepared_c == exec_dest);
  assign result_next = (exec_kind == OP_FMA) ? fma_result_next : divsqrt_result_next;

  eqf_clock_gate u_operand_a_gate (
    .clk         (clk),
    .enable      (read_a | (read_c & forward_a) | rst),
    .test_enable (test_enable),
    .gated_clk   (operand_a_clk)
  );

  eqf_clock_gate u_operand_b_gate (
    .clk         (clk),
    .enable      (read_b | (read_c & forward_b) | rst),
    .test_enable (test_enable),
    .gated_clk   (operand_b_clk)
  );

  eqf_clock_gate u_operand_c_gate (
    .clk         (clk),
    .enable      (read_c | rst),
    .test_enable (test_enable),
    .gated_clk   (operand_c_clk)
  );

  // An operand that the executing operation writes is not in the store yet.
  // It is loaded from the unit's next result in the last cycle of the slot,
  // so that the unit inputs come straight from these registers at issue.
  always_ff @(posedge operand_a_clk) begin
    if (read_a) begin
      operand_a <= read_value;
      forward_a <= (prepared_a == exec_dest);
    end else begin
      operand_a <= result_next;
    end
  end

  always_ff @(posedge operand_b_clk) begin
    if (read_b) begin
      operand_b <= read_value;
      forward_b <= (prepared_b == exec_dest);
    end else begin
      operand_b <= result_next;
    end
  end

  always_ff @(posedge operand_c_clk) begin
    operand_c <= forward_c ? result_next : read_value;
  end

  // ==========================================================================
  // Arithmetic units
  // ==========================================================================

  logic fma_valid;
  logic divsqrt_start;

  assign last_result = (exec_kind == OP_FMA) ? fma_result : divsqrt_result;

  assign fma_valid     = issue & (prepared_kind == OP_FMA);
  assign divsqrt_start = issue & (prepared_kind == OP_SQRT || prepared_kind == OP_RECIP);

  eqf_fp_fma u_fma (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .in_valid    (fma_valid),
    .a           ({operand_a[31] ^ prepared_negate, operand_a[30:0]}),
    .b           (operand_b),
    .c           (operand_c),
    .out_valid   (),
    .result      (fma_result),
    .result_next (fma_result_next)
  );

  eqf_fp_divsqrt u_divsqrt (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .start       (divsqrt_start),
    .square_root (prepared_kind == OP_SQRT),
    .operand     (operand_a),
    .done        (),
    .result      (divsqrt_result),
    .result_next (divsqrt_result_next)
  );

  // ==========================================================================
  // Fault
  // ==========================================================================

  logic exec_result;
  logic result_special;
  logic pivot_bad;

  assign exec_result    = issue & (exec_kind == OP_FMA || exec_kind == OP_SQRT || exec_kind == OP_RECIP);
  assign result_special = &last_result[30:23];
  assign pivot_bad      = exec_pivot & (last_result[31] | ~(|last_result[30:0]));

  always_ff @(posedge clk) begin
    if (rst)
      result_fault <= 1'b0;
    else if (accept)
      result_fault <= 1'b0;
    else if (exec_result && (result_special || pivot_bad))
      result_fault <= 1'b1;
  end

  // ==========================================================================
  // Q2.14 coefficients
  // ==========================================================================

  // v = h * 2^14 is the mantissa moved right by 127 - exponent plus nine
  logic [7:0]  coef_exponent;
  logic [39:0] coef_shifted;
  logic        coef_guard;
  logic        coef_sticky;
  logic [15:0] coef_magnitude;
  logic [15:0] coef_value;

  assign coef_exponent  = fma_result[30:23];
  assign coef_shifted   = {1'b1, fma_result[22:0], 16'd0} >> (4'd15 - coef_exponent[3:0]);
  assign coef_guard     = coef_shifted[24];
  assign coef_sticky    = |coef_shifted[23:0];
  assign coef_magnitude = {1'b0, coef_shifted[39:25]} + {15'd0, coef_guard & (coef_sticky | coef_shifted[25])};

  // A NaN gives 0, though a solve that makes one faults and is never shown
  always_comb begin
    if (coef_exponent == 8'hFF && fma_result[22:0] != 23'd0)
      coef_value = 16'd0;
    else if (coef_exponent >= 8'd128)
      coef_value = fma_result[31] ? 16'h8000 : 16'h7FFF;
    else if (coef_exponent < 8'd112)
      coef_value = 16'd0;
    else if (fma_result[31])
      coef_value = 16'(-coef_magnitude);
    else if (coef_magnitude[15])
      coef_value = 16'h7FFF;
    else
      coef_value = coef_magnitude;
  end

  for (genvar index = 0; index < 9; index++) begin : g_coef
    logic        coef_clk;
    logic        coef_write;
    logic [15:0] coef_word;

    assign coef_write = exec_result & exec_coef & (exec_dest == ADDR_VECTOR + 7'(index));

    eqf_clock_gate u_coef_gate (
      .clk         (clk),
      .enable      (coef_write | rst),
      .test_enable (test_enable),
      .gated_clk   (coef_clk)
    );

    always_ff @(posedge coef_clk) begin
      coef_word <= coef_value;
    end

    assign result_coefs[16*index +: 16] = coef_word;
  end

  // ==========================================================================
  // Solve inputs and results
  // ==========================================================================

  eqf_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (busy | accept | rst),
    .test_enable (test_enable),
    .gated_clk   (datapath_clk)
  );

  always_ff @(posedge datapath_clk) begin
    if (accept) begin
      lambda       <= store_lambda;
      result_count <= store_count;
    end
    if (exec_result && exec_residual)
      result_residual <= last_result;
  end

  always_ff @(posedge clk) begin
    if (rst)
      result_valid <= 1'b0;
    else
      result_valid <= finish;
  end

endmodule
