// ----------------------------------------------------------------------------
// line_buffer_scope.sv  Line buffer in functional mode, two lanes
// ----------------------------------------------------------------------------

module line_buffer_scope (
  input  logic        clk,
  input  logic        rst,
  input  logic        beat_valid,
  input  logic        beat_line_start,
  input  logic        beat_word_switch,
  input  logic [2:0]  beat_position,
  input  logic [8:0]  beat_word,
  input  logic        beat_buffer_select,
  input  logic        beat_read,
  input  logic [8:0]  beat_read_word,
  input  logic [15:0] beat_reference,
  input  logic [15:0] beat_test,
  output logic [31:0] start_top,
  output logic [31:0] start_middle,
  output logic [31:0] start_test,
  output logic [15:0] ahead_top,
  output logic [15:0] ahead_middle,
  output logic [15:0] ahead_test
);

  eqf_line_buffer #(
    .LANES (2)
  ) u_line_buffer (
    .clk                (clk),
    .rst                (rst),
    .test_enable        (1'b0),
    .beat_valid         (beat_valid),
    .beat_line_start    (beat_line_start),
    .beat_word_switch   (beat_word_switch),
    .beat_position      (beat_position),
    .beat_word          (beat_word),
    .beat_buffer_select (beat_buffer_select),
    .beat_read          (beat_read),
    .beat_read_word     (beat_read_word),
    .beat_reference     (beat_reference),
    .beat_test          (beat_test),
    .start_top          (start_top),
    .start_middle       (start_middle),
    .start_test         (start_test),
    .ahead_top          (ahead_top),
    .ahead_middle       (ahead_middle),
    .ahead_test         (ahead_test)
  );

endmodule
