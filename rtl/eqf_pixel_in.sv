// ----------------------------------------------------------------------------
// eqf_pixel_in.sv  Pixel stream input, framing and swath settings
// ----------------------------------------------------------------------------

module eqf_pixel_in #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                test_enable,

  // Pixel stream
  input  logic [16*LANES-1:0] s_axis_tdata,
  input  logic                s_axis_tvalid,
  input  logic                s_axis_tuser,
  input  logic                s_axis_tlast,
  output logic                s_axis_tready,

  // Configuration
  input  logic                cfg_enable,
  input  logic [3:0]          cfg_k,
  input  logic [31:0]         cfg_lambda,
  input  logic                cfg_generation,
  input  logic                cfg_clear_lags,
  input  logic                cfg_clear_flags,
  input  logic                cfg_configured,
  input  logic                clear_pending,
  output logic                config_captured,

  // Status
  output logic                st_framing_error,
  output logic [12:0]         st_width,
  output logic                status_changed,

  // Beat to the line buffer and window
  output logic                beat_valid,
  output logic                beat_last,
  output logic                beat_swath_ok,
  output logic                beat_line_start,
  output logic                beat_word_switch,
  output logic [2:0]          beat_position,
  output logic [8:0]          beat_word,
  output logic                beat_buffer_select,
  output logic                beat_read,
  output logic [8:0]          beat_read_word,
  output logic                beat_middle_valid,
  output logic                beat_top_valid,
  output logic                beat_ahead_valid,
  output logic [8*LANES-1:0]  beat_reference,
  output logic [8*LANES-1:0]  beat_test,

  // Settings of the last swath that passed framing
  output logic [2:0]          closed_shift,
  output logic [31:0]         closed_lambda,
  output logic                closed_clear,
  output logic                closed_clear_latest,
  output logic                closed_config_latest
);

  localparam logic [12:0] STEP      = 13'(LANES);
  localparam logic [12:0] MIN_WIDTH = 13'd64;

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic                input_clk;
  logic                input_valid;
  logic                input_user;
  logic                input_last;
  logic [16*LANES-1:0] input_data;

  assign s_axis_tready = cfg_configured & ~rst;

  eqf_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (s_axis_tvalid | rst),
    .test_enable (test_enable),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge clk) begin
    if (rst)
      input_valid <= 1'b0;
    else
      input_valid <= s_axis_tvalid & s_axis_tready;
  end

  always_ff @(posedge input_clk) begin
    input_user <= s_axis_tuser;
    input_last <= s_axis_tlast;
    input_data <= s_axis_tdata;
  end

  // Lane split
  logic [8*LANES-1:0] input_reference;
  logic [8*LANES-1:0] input_test;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign input_reference[8*lane +: 8] = input_data[16*lane +: 8];
    assign input_test[8*lane +: 8]      = input_data[16*lane+8 +: 8];
  end

  // ==========================================================================
  // Column, row and swath position
  // ==========================================================================

  logic        swath_open;
  logic [12:0] column;
  logic [1:0]  row;
  logic        row_parity;
  logic        swath_enable;
  logic        swath_error;
  logic [9:0]  width_words;

  logic        swath_first;
  logic        line_start;
  logic [12:0] beat_column;
  logic [12:0] next_column;
  logic [1:0]  beat_row;
  logic        beat_enable;
  logic        accept;

  assign swath_first = ~swath_open;
  assign line_start  = input_user | swath_first;
  assign beat_column = line_start ? 13'd0 : column;
  assign next_column = beat_column + STEP;
  assign beat_enable = swath_first ? cfg_enable : swath_enable;
  assign accept      = input_valid & beat_enable;

  // Row count saturates at 3, which is all that framing and padding need
  always_comb begin
    if (swath_first)
      beat_row = 2'd0;
    else if (line_start && row != 2'd3)
      beat_row = row + 2'd1;
    else
      beat_row = row;
  end

  // ==========================================================================
  // Framing checks
  // ==========================================================================

  logic first_line_end;
  logic later_line_end;
  logic error_user;
  logic error_long;
  logic error_short;
  logic error_width;
  logic error_end;
  logic beat_error;
  logic error_before;
  logic swath_failed;

  assign first_line_end = input_user & ~swath_first & (row == 2'd0);
  assign later_line_end = input_user & ~swath_first & (row != 2'd0);

  assign error_user    = swath_first & ~input_user;
  assign error_long    = ~line_start & beat_column[12];
  assign error_short   = first_line_end & (column < MIN_WIDTH);
  assign error_width   = later_line_end & (column != st_width);
  assign error_end     = input_last & ((beat_row < 2'd2) | (next_column != st_width));

  assign beat_error   = error_user | error_long | error_short | error_width | error_end;
  assign error_before = swath_error & ~swath_first;
  assign swath_failed = error_before | beat_error;

  // ==========================================================================
  // Position state
  // ==========================================================================

  logic state_clk;

  eqf_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (input_valid | rst),
    .test_enable (test_enable),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (rst) begin
      swath_open  <= 1'b0;
      column      <= 13'd0;
      row         <= 2'd0;
      row_parity  <= 1'b0;
      swath_error <= 1'b0;
    end else begin
      swath_open  <= ~input_last;
      column      <= next_column;
      row         <= beat_row;
      row_parity  <= row_parity ^ line_start;
      swath_error <= swath_failed;
    end
  end

  // ==========================================================================
  // Width and framing flag
  // ==========================================================================

  logic width_load;
  logic framing_set;
  logic framing_next;

  assign width_load   = accept & first_line_end;
  assign framing_set  = accept & beat_error & ~error_before;
  assign framing_next = framing_set | (st_framing_error & ~cfg_clear_flags);

  always_ff @(posedge clk) begin
    if (rst) begin
      st_width    <= 13'd0;
      width_words <= 10'd0;
    end else if (width_load) begin
      st_width    <= column;
      width_words <= 10'((column + 13'd7) >> 3);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      st_framing_error <= 1'b0;
      status_changed   <= 1'b0;
    end else begin
      st_framing_error <= framing_next;
      status_changed   <= (framing_next != st_framing_error) | (width_load & (column != st_width));
    end
  end

  // ==========================================================================
  // Line buffer read schedule
  // ==========================================================================

  // Previous lines are read one word ahead: word 1 at the line start, and
  // word m+1 when the lookahead columns enter word m (beat column 8m-2).
  // A swath that has failed framing reads no previous line, because its
  // lines may reach SRAM words that were never written since reset.
  logic       word_switch;
  logic [9:0] switch_read_word;
  logic       read_request;

  assign word_switch      = ~line_start & (beat_column[2:0] == 3'd6);
  assign switch_read_word = {1'b0, beat_column[11:3]} + 10'd2;
  assign read_request     = accept & ~swath_failed & (beat_row != 2'd0) & (line_start | (word_switch & (switch_read_word < width_words)));

  // ==========================================================================
  // Beat registers
  // ==========================================================================

  logic beat_clk;

  eqf_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (accept | rst),
    .test_enable (test_enable),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      beat_read  <= 1'b0;
    end else begin
      beat_valid <= accept;
      beat_read  <= read_request;
    end
  end

  always_ff @(posedge beat_clk) begin
    beat_last          <= input_last;
    beat_swath_ok      <= input_last & ~swath_failed;
    beat_line_start    <= line_start;
    beat_word_switch   <= word_switch;
    beat_position      <= beat_column[2:0];
    beat_word          <= beat_column[11:3];
    beat_buffer_select <= row_parity ^ line_start;
    beat_read_word     <= line_start ? 9'd1 : switch_read_word[8:0];
    beat_middle_valid  <= (beat_row != 2'd0) & ~swath_failed;
    beat_top_valid     <= beat_row[1] & ~swath_failed;
    beat_ahead_valid   <= line_start | (beat_column + 13'd2 < st_width);
    beat_reference     <= input_reference;
    beat_test          <= input_test;
  end

  // ==========================================================================
  // Swath settings
  // ==========================================================================

  logic        generation_seen;
  logic        swath_start;
  logic        swath_close;
  logic        settings_clk;
  logic        closed_clk;
  logic [2:0]  swath_shift;
  logic [31:0] swath_lambda;
  logic        swath_clear;
  logic        swath_clear_latest;
  logic        swath_config_latest;

  assign config_captured = cfg_generation ^ generation_seen;
  assign swath_start     = input_valid & swath_first;
  assign swath_close     = accept & input_last & ~swath_failed;

  always_ff @(posedge clk) begin
    if (rst)
      generation_seen <= 1'b0;
    else
      generation_seen <= cfg_generation;
  end

  eqf_clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (swath_start | rst),
    .test_enable (test_enable),
    .gated_clk   (settings_clk)
  );

  // A swath keeps the settings that were in force at its first beat
  always_ff @(posedge settings_clk) begin
    if (rst)
      swath_enable <= 1'b0;
    else
      swath_enable <= cfg_enable;
  end

  always_ff @(posedge settings_clk) begin
    swath_shift  <= 3'(cfg_k - 4'd1);
    swath_lambda <= cfg_lambda;
    swath_clear  <= clear_pending | cfg_clear_lags;
  end

  // Cleared by any later command or capture while the swath is in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      swath_clear_latest  <= 1'b0;
      swath_config_latest <= 1'b0;
    end else if (swath_start) begin
      swath_clear_latest  <= clear_pending | cfg_clear_lags;
      swath_config_latest <= 1'b1;
    end else begin
      swath_clear_latest  <= swath_clear_latest & ~cfg_clear_lags;
      swath_config_latest <= swath_config_latest & ~config_captured;
    end
  end

  // Copy taken at the last beat, because the next swath may start at once
  eqf_clock_gate u_closed_gate (
    .clk         (clk),
    .enable      (swath_close | rst),
    .test_enable (test_enable),
    .gated_clk   (closed_clk)
  );

  always_ff @(posedge closed_clk) begin
    closed_shift  <= swath_shift;
    closed_lambda <= swath_lambda;
    closed_clear  <= swath_clear;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      closed_clear_latest  <= 1'b0;
      closed_config_latest <= 1'b0;
    end else if (swath_close) begin
      closed_clear_latest  <= swath_clear_latest & ~cfg_clear_lags;
      closed_config_latest <= swath_config_latest & ~config_captured;
    end else begin
      closed_clear_latest  <= closed_clear_latest & ~cfg_clear_lags;
      closed_config_latest <= closed_config_latest & ~config_captured;
    end
  end

endmodule
