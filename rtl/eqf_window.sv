// ----------------------------------------------------------------------------
// eqf_window.sv  Reference and test neighbourhood registers
// ----------------------------------------------------------------------------

module eqf_window #(
  parameter int LANES = 2
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    test_enable,

  // Beat from the input stage
  input  logic                    beat_valid,
  input  logic                    beat_last,
  input  logic                    beat_swath_ok,
  input  logic                    beat_line_start,
  input  logic                    beat_middle_valid,
  input  logic                    beat_top_valid,
  input  logic                    beat_ahead_valid,
  input  logic [8*LANES-1:0]      beat_reference,
  input  logic [8*LANES-1:0]      beat_test,

  // Previous lines from the line buffer
  input  logic [8*LANES+15:0]     start_top,
  input  logic [8*LANES+15:0]     start_middle,
  input  logic [8*LANES+15:0]     start_test,
  input  logic [8*LANES-1:0]      ahead_top,
  input  logic [8*LANES-1:0]      ahead_middle,
  input  logic [8*LANES-1:0]      ahead_test,

  // Neighbourhood of the beat at column x, pixel j of a row in bits 8j+7:8j
  output logic                    window_valid,
  output logic                    window_last,
  output logic                    window_swath_ok,
  output logic [8*(LANES+4)-1:0]  window_top,
  output logic [8*(LANES+4)-1:0]  window_middle,
  output logic [8*(LANES+2)-1:0]  window_bottom,
  output logic [8*(LANES+3)-1:0]  window_test_middle,
  output logic [8*(LANES+1)-1:0]  window_test_bottom
);

  // Columns held:
  //   window_top          r(y-2, x-2 .. x+LANES+1)
  //   window_middle       r(y-1, x-2 .. x+LANES+1)
  //   window_bottom       r(y,   x-2 .. x+LANES-1)
  //   window_test_middle  t(y-1, x-1 .. x+LANES+1)
  //   window_test_bottom  t(y,   x-1 .. x+LANES-1)

  localparam int HEAD = 8 * (LANES + 2);

  // ==========================================================================
  // Zero padding
  // ==========================================================================

  // Lines before the swath and columns from W on read as zero
  logic [8*LANES-1:0] fresh_top;
  logic [8*LANES-1:0] fresh_middle;
  logic [8*LANES-1:0] fresh_test;
  logic [HEAD-1:0]    head_top;
  logic [HEAD-1:0]    head_middle;
  logic [HEAD-1:0]    head_test;

  assign fresh_top    = (beat_top_valid & beat_ahead_valid) ? ahead_top : '0;
  assign fresh_middle = (beat_middle_valid & beat_ahead_valid) ? ahead_middle : '0;
  assign fresh_test   = (beat_middle_valid & beat_ahead_valid) ? ahead_test : '0;

  assign head_top    = beat_top_valid ? start_top : '0;
  assign head_middle = beat_middle_valid ? start_middle : '0;
  assign head_test   = beat_middle_valid ? start_test : '0;

  // ==========================================================================
  // Neighbourhood registers
  // ==========================================================================

  logic window_clk;

  eqf_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (beat_valid | rst),
    .test_enable (test_enable),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge clk) begin
    if (rst)
      window_valid <= 1'b0;
    else
      window_valid <= beat_valid;
  end

  // A line start loads columns 0 .. LANES+1 with zeros to the left, any other
  // beat shifts by LANES columns
  always_ff @(posedge window_clk) begin
    window_last     <= beat_last;
    window_swath_ok <= beat_swath_ok;
    if (beat_line_start) begin
      window_top         <= {head_top, 16'd0};
      window_middle      <= {head_middle, 16'd0};
      window_bottom      <= {beat_reference, 16'd0};
      window_test_middle <= {head_test, 8'd0};
      window_test_bottom <= {beat_test, 8'd0};
    end else begin
      window_top         <= {fresh_top, window_top[8*(LANES+4)-1:8*LANES]};
      window_middle      <= {fresh_middle, window_middle[8*(LANES+4)-1:8*LANES]};
      window_bottom      <= {beat_reference, window_bottom[8*(LANES+2)-1:8*LANES]};
      window_test_middle <= {fresh_test, window_test_middle[8*(LANES+3)-1:8*LANES]};
      window_test_bottom <= {beat_test, window_test_bottom[8*(LANES+1)-1:8*LANES]};
    end
  end

endmodule
