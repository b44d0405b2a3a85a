// ----------------------------------------------------------------------------
// eqf_corr_array.sv  Correlation products and lane sums
// ----------------------------------------------------------------------------

module eqf_corr_array #(
  parameter int LANES = 2,
  parameter int SUM_WIDTH = 16 + $clog2(LANES)
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    test_enable,

  // Neighbourhood
  input  logic                    window_valid,
  input  logic                    window_last,
  input  logic                    window_swath_ok,
  input  logic [8*(LANES+4)-1:0]  window_top,
  input  logic [8*(LANES+4)-1:0]  window_middle,
  input  logic [8*(LANES+2)-1:0]  window_bottom,
  input  logic [8*(LANES+3)-1:0]  window_test_middle,
  input  logic [8*(LANES+1)-1:0]  window_test_bottom,

  // Lane sums, lag i in bits SUM_WIDTH*i +: SUM_WIDTH
  output logic                    sum_valid,
  output logic                    sum_last,
  output logic                    sum_swath_ok,
  output logic [23*SUM_WIDTH-1:0] lane_sum
);

  localparam int LAGS = 23;

  // ==========================================================================
  // Factor selection
  // ==========================================================================

  logic [7:0] left  [LAGS][LANES];
  logic [7:0] right [LAGS][LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [7:0] top         [LANES+4];
    logic [7:0] middle      [LANES+4];
    logic [7:0] bottom      [LANES+2];
    logic [7:0] test_middle [LANES+3];
    logic [7:0] test_bottom [LANES+1];

    for (genvar j = 0; j < LANES + 4; j++) begin : g_upper
      assign top[j]    = window_top[8*j +: 8];
      assign middle[j] = window_middle[8*j +: 8];
    end

    for (genvar j = 0; j < LANES + 3; j++) begin : g_test_upper
      assign test_middle[j] = window_test_middle[8*j +: 8];
    end

    for (genvar j = 0; j < LANES + 2; j++) begin : g_lower
      assign bottom[j] = window_bottom[8*j +: 8];
    end

    for (genvar j = 0; j < LANES + 1; j++) begin : g_test_lower
      assign test_bottom[j] = window_test_bottom[8*j +: 8];
    end

    // Pixel at column x+lane: r(y) is bottom[lane+2], t(y) is test_bottom[lane+1]

    // R(0,dx), dx = 0..2
    assign left[0][lane]  = bottom[lane+2];
    assign right[0][lane] = bottom[lane+2];
    assign left[1][lane]  = bottom[lane+2];
    assign right[1][lane] = bottom[lane+1];
    assign left[2][lane]  = bottom[lane+2];
    assign right[2][lane] = bottom[lane];

    // R(1,dx) and R(2,dx), dx = -2..2
    for (genvar step = 0; step < 5; step++) begin : g_shift
      assign left[3+step][lane]  = bottom[lane+2];
      assign right[3+step][lane] = middle[lane+4-step];
      assign left[8+step][lane]  = bottom[lane+2];
      assign right[8+step][lane] = top[lane+4-step];
    end

    // C(-1,dx), dx = -1..1
    for (genvar step = 0; step < 3; step++) begin : g_cross_above
      assign left[13+step][lane]  = test_bottom[lane+1];
      assign right[13+step][lane] = middle[lane+1+step];
    end

    // C(0,-1), C(0,0), C(0,+1)
    assign left[16][lane]  = test_bottom[lane+1];
    assign right[16][lane] = bottom[lane+1];
    assign left[17][lane]  = test_bottom[lane+1];
    assign right[17][lane] = bottom[lane+2];
    assign left[18][lane]  = test_bottom[lane];
    assign right[18][lane] = bottom[lane+2];

    // C(+1,dx), dx = -1..1, paired with the earlier test line
    for (genvar step = 0; step < 3; step++) begin : g_cross_below
      assign left[19+step][lane]  = bottom[lane+2];
      assign right[19+step][lane] = test_middle[lane+2-step];
    end

    // Test energy
    assign left[22][lane]  = test_bottom[lane+1];
    assign right[22][lane] = test_bottom[lane+1];
  end

  // ==========================================================================
  // Product registers
  // ==========================================================================

  logic        product_clk;
  logic        product_valid;
  logic        product_last;
  logic        product_swath_ok;
  logic [15:0] product [LAGS][LANES];

  eqf_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (window_valid | rst),
    .test_enable (test_enable),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge clk) begin
    if (rst)
      product_valid <= 1'b0;
    else
      product_valid <= window_valid;
  end

  always_ff @(posedge product_clk) begin
    product_last     <= window_last;
    product_swath_ok <= window_swath_ok;
    for (int lag = 0; lag < LAGS; lag++)
      for (int lane = 0; lane < LANES; lane++)
        product[lag][lane] <= left[lag][lane] * right[lag][lane];
  end

  // ==========================================================================
  // Lane sum registers
  // ==========================================================================

  logic                 sum_clk;
  logic [SUM_WIDTH-1:0] total [LAGS];

  always_comb begin
    for (int lag = 0; lag < LAGS; lag++) begin
      total[lag] = '0;
      for (int lane = 0; lane < LANES; lane++)
        total[lag] = total[lag] + SUM_WIDTH'(product[lag][lane]);
    end
  end

  eqf_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (product_valid | rst),
    .test_enable (test_enable),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge clk) begin
    if (rst)
      sum_valid <= 1'b0;
    else
      sum_valid <= product_valid;
  end

  always_ff @(posedge sum_clk) begin
    sum_last     <= product_last;
    sum_swath_ok <= product_swath_ok;
    for (int lag = 0; lag < LAGS; lag++)
      lane_sum[SUM_WIDTH*lag +: SUM_WIDTH] <= total[lag];
  end

endmodule
