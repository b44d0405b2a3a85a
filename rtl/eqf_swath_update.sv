// ----------------------------------------------------------------------------
// eqf_swath_update.sv  Leaky lag store, swath counts and solver interlock
// ----------------------------------------------------------------------------

module eqf_swath_update (
  input  logic               clk,
  input  logic               rst,
  input  logic               test_enable,

  // Snapshot
  input  logic [23*40-1:0]   snapshot,
  input  logic               snapshot_loaded,
  input  logic               snapshot_ok,
  output logic               snapshot_free,

  // Settings of the swath in the snapshot
  input  logic [2:0]         closed_shift,
  input  logic [31:0]        closed_lambda,
  input  logic               closed_clear,
  input  logic               closed_clear_latest,
  input  logic               closed_config_latest,

  // Commands and captures
  input  logic               cfg_clear_lags,
  input  logic               config_captured,

  // Status
  input  logic               framing_changed,
  input  logic               overflow_changed,
  output logic               st_clear_pending,
  output logic [31:0]        st_swath_count,
  output logic [31:0]        st_config_count,
  output logic               st_changed,

  // Solver
  input  logic               solve_request,
  output logic               solve_grant,
  input  logic               solver_reading,
  input  logic [4:0]         lag_index,
  output logic [47:0]        lag_value,
  output logic [31:0]        store_count,
  output logic [31:0]        store_lambda,
  output logic               store_fresh
);

  localparam int         LAGS      = 23;
  localparam logic [4:0] LAST_STEP = 5'(LAGS - 1);

  // ==========================================================================
  // Waiting snapshot
  // ==========================================================================

  logic        pending;
  logic        pending_clk;
  logic [2:0]  pending_shift;
  logic [31:0] pending_lambda;
  logic        pending_clear;
  logic        pending_clear_latest;
  logic        pending_config_latest;
  logic        accept;
  logic        complete;

  assign accept        = snapshot_loaded & snapshot_ok;
  assign snapshot_free = ~pending & ~snapshot_loaded;

  always_ff @(posedge clk) begin
    if (rst)
      pending <= 1'b0;
    else if (accept)
      pending <= 1'b1;
    else if (complete)
      pending <= 1'b0;
  end

  eqf_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (accept | rst),
    .test_enable (test_enable),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_shift  <= closed_shift;
    pending_lambda <= closed_lambda;
    pending_clear  <= closed_clear;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_clear_latest  <= 1'b0;
      pending_config_latest <= 1'b0;
    end else if (accept) begin
      pending_clear_latest  <= closed_clear_latest & ~cfg_clear_lags;
      pending_config_latest <= closed_config_latest & ~config_captured;
    end else begin
      pending_clear_latest  <= pending_clear_latest & ~cfg_clear_lags;
      pending_config_latest <= pending_config_latest & ~config_captured;
    end
  end

  // ==========================================================================
  // Solver interlock
  // ==========================================================================

  // The lock covers the cycles from a grant until the solver raises
  // solver_reading, so no update can slip in between
  logic reading;
  logic writing;
  logic grant_lock;
  logic blocked;
  logic start;
  logic grant_next;

  assign blocked    = grant_lock | solver_reading;
  assign start      = pending & ~reading & ~writing & ~blocked;
  assign grant_next = solve_request & ~pending & ~snapshot_loaded & ~reading & ~writing & ~blocked;

  always_ff @(posedge clk) begin
    if (rst) begin
      solve_grant <= 1'b0;
      grant_lock  <= 1'b0;
    end else begin
      solve_grant <= grant_next;
      grant_lock  <= grant_next | (grant_lock & ~solver_reading);
    end
  end

  // ==========================================================================
  // Update sequence
  // ==========================================================================

  // One lag per cycle: read lag i and its snapshot sum, then write lag i in
  // the next cycle while lag i+1 is read
  logic [4:0] read_step;
  logic [4:0] write_step;

  always_ff @(posedge clk) begin
    if (rst)
      reading <= 1'b0;
    else if (start)
      reading <= 1'b1;
    else if (read_step == LAST_STEP)
      reading <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst)
      read_step <= 5'd0;
    else if (start)
      read_step <= 5'd0;
    else if (reading)
      read_step <= read_step + 5'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      writing    <= 1'b0;
      write_step <= 5'd0;
    end else begin
      writing    <= reading;
      write_step <= read_step;
    end
  end

  assign complete = writing & (write_step == LAST_STEP);

  // ==========================================================================
  // Read port
  // ==========================================================================

  logic        read_clk;
  logic        sum_clk;
  logic [4:0]  read_index;
  logic [47:0] store [LAGS];
  logic [39:0] snapshot_value;

  assign read_index = reading ? read_step : lag_index;

  eqf_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (reading | blocked | rst),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    lag_value <= store[read_index];
  end

  // Read index check
  // The store has 23 entries behind a 5-bit index. Neither the fold's step
  // nor the solver's lag counter may pass the last entry, because a read
  // beyond it returns an undefined word. The check is armed by the first
  // reset, since the state before it is unknown.
`ifndef SYNTHESIS
  logic read_check_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst)
      read_check_armed <= 1'b1;
  end

  always_ff @(posedge read_clk) begin
    if (read_check_armed && !rst)
      assert (read_index < 5'(LAGS))
        else $error("lag store read at index %0d, past its %0d entries", read_index, LAGS);
  end
`endif

  eqf_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (reading | rst),
    .test_enable (test_enable),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    snapshot_value <= snapshot[40*read_step +: 40];
  end

  // ==========================================================================
  // Lag store
  // ==========================================================================

  logic [47:0] decay;
  logic [47:0] addend;
  logic [47:0] partial_sum;
  logic [46:0] partial_carry;
  logic [47:0] updated;

  assign decay  = (lag_value >> 1) >> pending_shift;
  assign addend = 48'(snapshot_value);

  // R - decay + A is formed as R + ~decay + A + 1 in carry-save form, so
  // that a single 48-bit adder sits between the read and write registers
  assign partial_sum   = lag_value ^ ~decay ^ addend;
  assign partial_carry = (lag_value[46:0] & ~decay[46:0]) | (lag_value[46:0] & addend[46:0]) | (~decay[46:0] & addend[46:0]);
  assign updated       = pending_clear ? addend : partial_sum + {partial_carry, 1'b1};

  for (genvar lag = 0; lag < LAGS; lag++) begin : g_store
    logic        store_clk;
    logic [47:0] value;

    eqf_clock_gate u_store_gate (
      .clk         (clk),
      .enable      ((writing & (write_step == 5'(lag))) | rst),
      .test_enable (test_enable),
      .gated_clk   (store_clk)
    );

    always_ff @(posedge store_clk) begin
      if (rst)
        value <= 48'd0;
      else
        value <= updated;
    end

    assign store[lag] = value;
  end

  // ==========================================================================
  // Counts and fold results
  // ==========================================================================

  logic        count_clk;
  logic [31:0] swath_count;
  logic        config_reported;
  logic        clear_next;
  logic [31:0] config_next;
  logic        report_config;

  eqf_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (complete | rst),
    .test_enable (test_enable),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst) begin
      swath_count  <= 32'd0;
      store_lambda <= 32'd0;
    end else begin
      swath_count  <= swath_count + 32'd1;
      store_lambda <= pending_lambda;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      store_fresh <= 1'b0;
    else if (complete)
      store_fresh <= 1'b1;
    else if (grant_next)
      store_fresh <= 1'b0;
  end

  // A clearing swath ends the pending clear, unless a newer command came
  // after that swath started
  assign clear_next = cfg_clear_lags | (st_clear_pending & ~(complete & pending_clear & pending_clear_latest));

  // The configuration count names the first folded swath that started after
  // the newest capture, and reads 0 until that swath is folded
  assign report_config = complete & pending_config_latest & ~config_reported;

  always_comb begin
    if (config_captured)
      config_next = 32'd0;
    else if (report_config)
      config_next = swath_count + 32'd1;
    else
      config_next = st_config_count;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      st_clear_pending <= 1'b0;
      st_config_count  <= 32'd0;
      config_reported  <= 1'b0;
    end else begin
      st_clear_pending <= clear_next;
      st_config_count  <= config_next;
      config_reported  <= ~config_captured & (config_reported | report_config);
    end
  end

  // ==========================================================================
  // Status change
  // ==========================================================================

  logic changed;

  always_ff @(posedge clk) begin
    if (rst)
      changed <= 1'b0;
    else
      changed <= complete | (clear_next != st_clear_pending) | (config_next != st_config_count);
  end

  assign st_changed     = changed | framing_changed | overflow_changed;
  assign st_swath_count = swath_count;
  assign store_count    = swath_count;

endmodule
