// ----------------------------------------------------------------------------
// eqf_accumulators.sv  Swath accumulators and snapshot
// ----------------------------------------------------------------------------

module eqf_accumulators #(
  parameter int LANES = 2,
  parameter int SUM_WIDTH = 16 + $clog2(LANES)
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    test_enable,

  // Lane sums
  input  logic                    sum_valid,
  input  logic                    sum_last,
  input  logic                    sum_swath_ok,
  input  logic [23*SUM_WIDTH-1:0] lane_sum,

  // Snapshot, lag i in bits 40*i +: 40
  input  logic                    snapshot_free,
  output logic [23*40-1:0]        snapshot,
  output logic                    snapshot_loaded,
  output logic                    snapshot_ok,

  // Status
  input  logic                    cfg_clear_flags,
  output logic                    st_overflow,
  output logic                    status_changed
);

  localparam int LAGS = 23;

  // ==========================================================================
  // Add and clear
  // ==========================================================================

  logic            accumulator_clk;
  logic [39:0]     accumulator [LAGS];
  logic [39:0]     total [LAGS];
  logic [LAGS-1:0] carry;
  logic            carry_any;

  for (genvar lag = 0; lag < LAGS; lag++) begin : g_add
    assign {carry[lag], total[lag]} = {1'b0, accumulator[lag]} + 41'(lane_sum[SUM_WIDTH*lag +: SUM_WIDTH]);
  end

  assign carry_any = |carry;

  eqf_clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (sum_valid | rst),
    .test_enable (test_enable),
    .gated_clk   (accumulator_clk)
  );

  // The last beat's sum goes to the snapshot while the accumulator clears
  always_ff @(posedge accumulator_clk) begin
    for (int lag = 0; lag < LAGS; lag++) begin
      if (rst || sum_last)
        accumulator[lag] <= 40'd0;
      else
        accumulator[lag] <= total[lag];
    end
  end

  // ==========================================================================
  // Overflow
  // ==========================================================================

  logic swath_overflow;
  logic overflow_next;

  always_ff @(posedge accumulator_clk) begin
    if (rst || sum_last)
      swath_overflow <= 1'b0;
    else
      swath_overflow <= swath_overflow | carry_any;
  end

  assign overflow_next = (sum_valid & carry_any) | (st_overflow & ~cfg_clear_flags);

  always_ff @(posedge clk) begin
    if (rst) begin
      st_overflow    <= 1'b0;
      status_changed <= 1'b0;
    end else begin
      st_overflow    <= overflow_next;
      status_changed <= overflow_next != st_overflow;
    end
  end

  // ==========================================================================
  // Snapshot
  // ==========================================================================

  // Only a swath that passed framing loads the snapshot, and only while no
  // earlier snapshot waits for its update. A carry in the last add itself is
  // reported through snapshot_ok, so that it stays off the gate enable path.
  logic snapshot_clk;
  logic snapshot_load;

  assign snapshot_load = sum_valid & sum_last & sum_swath_ok & ~swath_overflow & snapshot_free;

  eqf_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot_load | rst),
    .test_enable (test_enable),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    for (int lag = 0; lag < LAGS; lag++)
      snapshot[40*lag +: 40] <= total[lag];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      snapshot_loaded <= 1'b0;
      snapshot_ok     <= 1'b0;
    end else begin
      snapshot_loaded <= snapshot_load;
      snapshot_ok     <= snapshot_load & ~carry_any;
    end
  end

endmodule
