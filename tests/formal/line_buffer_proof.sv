// ----------------------------------------------------------------------------
// line_buffer_proof.sv  Line buffer miter check from any common state
// ----------------------------------------------------------------------------

module line_buffer_proof (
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
  input  logic [15:0] beat_test
);

  logic trigger;
  logic settled;

  miter u_miter (
    .in_clk                (clk),
    .in_rst                (rst),
    .in_beat_valid         (beat_valid),
    .in_beat_line_start    (beat_line_start),
    .in_beat_word_switch   (beat_word_switch),
    .in_beat_position      (beat_position),
    .in_beat_word          (beat_word),
    .in_beat_buffer_select (beat_buffer_select),
    .in_beat_read          (beat_read),
    .in_beat_read_word     (beat_read_word),
    .in_beat_reference     (beat_reference),
    .in_beat_test          (beat_test),
    .trigger               (trigger)
  );

  reset_length u_reset_length (
    .clk     (clk),
    .rst     (rst),
    .settled (settled)
  );

  always_comb begin
    if (settled)
      assert (!trigger);
  end

endmodule
