// ----------------------------------------------------------------------------
// r128_line_buffer_proof.sv  Release 1.1 and ram128 line buffers compared
// ----------------------------------------------------------------------------

// One input stage drives both line buffers. A lookahead value is compared
// only where its word lies in tracked_pair, which is free and never changes,
// so every used value is compared in some run. The tracked SRAM models read
// tracked_pair by name and keep that pair alone. LINKED adds the ghost flags
// and the invariants that link the two buffers, for the unbounded proof.

module r128_line_buffer_proof (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        cfg_enable,
  input  logic [3:0]  cfg_k,
  input  logic [31:0] cfg_lambda,
  input  logic        cfg_generation,
  input  logic        cfg_clear_lags,
  input  logic        cfg_clear_flags,
  input  logic        cfg_configured,
  input  logic        clear_pending
);

  localparam int LANES = 2;

  // Free start value, then held
  logic [7:0] tracked_pair;

  always_ff @(posedge clk)
    tracked_pair <= tracked_pair;

  // ==========================================================================
  // Input stage
  // ==========================================================================

  logic               beat_valid;
  logic               beat_last;
  logic               beat_swath_ok;
  logic               beat_line_start;
  logic               beat_word_switch;
  logic [2:0]         beat_position;
  logic [8:0]         beat_word;
  logic               beat_buffer_select;
  logic               beat_read;
  logic [8:0]         beat_read_word;
  logic               beat_middle_valid;
  logic               beat_top_valid;
  logic               beat_ahead_valid;
  logic [8*LANES-1:0] beat_reference;
  logic [8*LANES-1:0] beat_test;

  eqf_pixel_in #(
    .LANES (LANES)
  ) u_pixel_in (
    .clk                  (clk),
    .rst                  (rst),
    .test_enable          (test_enable),
    .s_axis_tdata         (s_axis_tdata),
    .s_axis_tvalid        (s_axis_tvalid),
    .s_axis_tuser         (s_axis_tuser),
    .s_axis_tlast         (s_axis_tlast),
    .s_axis_tready        (),
    .cfg_enable           (cfg_enable),
    .cfg_k                (cfg_k),
    .cfg_lambda           (cfg_lambda),
    .cfg_generation       (cfg_generation),
    .cfg_clear_lags       (cfg_clear_lags),
    .cfg_clear_flags      (cfg_clear_flags),
    .cfg_configured       (cfg_configured),
    .clear_pending        (clear_pending),
    .config_captured      (),
    .st_framing_error     (),
    .st_width             (),
    .status_changed       (),
    .beat_valid           (beat_valid),
    .beat_last            (beat_last),
    .beat_swath_ok        (beat_swath_ok),
    .beat_line_start      (beat_line_start),
    .beat_word_switch     (beat_word_switch),
    .beat_position        (beat_position),
    .beat_word            (beat_word),
    .beat_buffer_select   (beat_buffer_select),
    .beat_read            (beat_read),
    .beat_read_word       (beat_read_word),
    .beat_middle_valid    (beat_middle_valid),
    .beat_top_valid       (beat_top_valid),
    .beat_ahead_valid     (beat_ahead_valid),
    .beat_reference       (beat_reference),
    .beat_test            (beat_test),
    .closed_shift         (),
    .closed_lambda        (),
    .closed_clear         (),
    .closed_clear_latest  (),
    .closed_config_latest ()
  );

  // ==========================================================================
  // Line buffers
  // ==========================================================================

  logic [8*LANES+15:0] start_top [2];
  logic [8*LANES+15:0] start_middle [2];
  logic [8*LANES+15:0] start_test [2];
  logic [8*LANES-1:0]  ahead_top [2];
  logic [8*LANES-1:0]  ahead_middle [2];
  logic [8*LANES-1:0]  ahead_test [2];

  eqf_line_buffer #(
    .LANES (LANES)
  ) u_line_buffer (
    .clk                (clk),
    .rst                (rst),
    .test_enable        (test_enable),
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
    .start_top          (start_top[0]),
    .start_middle       (start_middle[0]),
    .start_test         (start_test[0]),
    .ahead_top          (ahead_top[0]),
    .ahead_middle       (ahead_middle[0]),
    .ahead_test         (ahead_test[0])
  );

  eqf_r128_line_buffer #(
    .LANES (LANES)
  ) u_r128_line_buffer (
    .clk                (clk),
    .rst                (rst),
    .test_enable        (test_enable),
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
    .start_top          (start_top[1]),
    .start_middle       (start_middle[1]),
    .start_test         (start_test[1]),
    .ahead_top          (ahead_top[1]),
    .ahead_middle       (ahead_middle[1]),
    .ahead_test         (ahead_test[1])
  );

  // ==========================================================================
  // Comparison window
  // ==========================================================================

  // Scan shift leaves every register and SRAM output undefined, so values
  // are compared only after a reset that ends with test_enable low
  logic clean = 1'b0;

  always_ff @(posedge clk) begin
    if (test_enable)
      clean <= 1'b0;
    else if (rst)
      clean <= 1'b1;
  end

  // The window also loads in reset cycles, but the first beat after a reset
  // starts a line and replaces all of it
  logic compare;
  logic use_start_top;
  logic use_start_middle;
  logic use_ahead_top;
  logic use_ahead_middle;

  assign compare = clean & ~rst & beat_valid;

  // Word that holds lookahead columns x+2 and x+3
  logic [9:0] ahead_word;
  logic       ahead_tracked;
  logic       ahead_used;

  assign ahead_word    = {1'b0, beat_word} + 10'(beat_position == 3'd6);
  assign ahead_tracked = ahead_word[9:1] == {1'b0, tracked_pair};
  assign ahead_used    = compare & ~beat_line_start & beat_ahead_valid & ahead_tracked;

  assign use_start_top    = compare & beat_line_start & beat_top_valid;
  assign use_start_middle = compare & beat_line_start & beat_middle_valid;
  assign use_ahead_top    = ahead_used & beat_top_valid;
  assign use_ahead_middle = ahead_used & beat_middle_valid;

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_comb begin
    if (use_start_top)
      check_start_top: assert (start_top[1] == start_top[0]);
    if (use_start_middle) begin
      check_start_middle: assert (start_middle[1] == start_middle[0]);
      check_start_test: assert (start_test[1] == start_test[0]);
    end
    if (use_ahead_top)
      check_ahead_top: assert (ahead_top[1] == ahead_top[0]);
    if (use_ahead_middle) begin
      check_ahead_middle: assert (ahead_middle[1] == ahead_middle[0]);
      check_ahead_test: assert (ahead_test[1] == ahead_test[0]);
    end
  end

`ifdef REACH
  // ==========================================================================
  // Reach
  // ==========================================================================

  // A dense stream of 64-pixel lines after one reset. The assertion fails
  // once every kind of used value has been compared on a tracked pair other
  // than pair 0, so its counterexample shows that the checks are not vacuous.
  logic       first_cycle = 1'b1;
  logic [4:0] beat_count;
  logic [5:0] seen = '0;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
    if (rst)
      beat_count <= '0;
    else
      beat_count <= beat_count + 5'd1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      seen <= '0;
    else
      seen <= seen | {use_start_top, use_start_middle,
                      use_ahead_top & beat_word_switch, use_ahead_top & ~beat_word_switch,
                      use_ahead_middle & beat_word_switch, use_ahead_middle & ~beat_word_switch};
  end

  always_comb begin
    assume (rst == first_cycle);
    assume (!test_enable && cfg_configured && cfg_enable && s_axis_tvalid && !s_axis_tlast);
    assume (s_axis_tuser == (beat_count == 5'd0));
    assume (tracked_pair != 8'd0);
    reach_all: assert (seen != 6'h3f);
  end
`endif

`ifdef LINKED
  // ==========================================================================
  // Internal state of both line buffers
  // ==========================================================================

  // Release 1.1 buffer
  logic         old_pack_pending;
  logic [8:0]   old_pack_word;
  logic         old_pack_select;
  logic         old_store_first;
  logic         old_store_queue;
  logic [8:0]   old_store_word;
  logic         old_store_select;
  logic         old_flush;
  logic         old_queue_valid;
  logic [8:0]   old_queue_word;
  logic         old_queue_select;
  logic         old_read_pending;
  logic         old_read_half;

  assign old_pack_pending = u_line_buffer.pack_pending;
  assign old_pack_word    = u_line_buffer.pack_word;
  assign old_pack_select  = u_line_buffer.pack_select;
  assign old_store_first  = u_line_buffer.store_first;
  assign old_store_queue  = u_line_buffer.store_queue;
  assign old_store_word   = u_line_buffer.store_word;
  assign old_store_select = u_line_buffer.store_select;
  assign old_flush        = u_line_buffer.flush;
  assign old_queue_valid  = u_line_buffer.queue_valid;
  assign old_queue_word   = u_line_buffer.queue_word;
  assign old_queue_select = u_line_buffer.queue_select;
  assign old_read_pending = u_line_buffer.read_pending;
  assign old_read_half    = u_line_buffer.read_half;

  // ram128 buffer
  logic         new_pack_pending;
  logic [8:0]   new_pack_word;
  logic         new_pack_select;
  logic         new_even_pending;
  logic         new_even_complete;
  logic         new_odd_complete;
  logic         new_pair_flush;
  logic         new_pair_store;
  logic         new_flush_even;
  logic         new_queue_valid;
  logic [7:0]   new_queue_word;
  logic         new_queue_select;
  logic         new_ram_read;
  logic         new_ram_pending;
  logic         new_read_half;

  assign new_pack_pending  = u_r128_line_buffer.pack_pending;
  assign new_pack_word     = u_r128_line_buffer.pack_word;
  assign new_pack_select   = u_r128_line_buffer.pack_select;
  assign new_even_pending  = u_r128_line_buffer.even_pending;
  assign new_even_complete = u_r128_line_buffer.even_complete;
  assign new_odd_complete  = u_r128_line_buffer.odd_complete;
  assign new_pair_flush    = u_r128_line_buffer.pair_flush;
  assign new_pair_store    = u_r128_line_buffer.pair_store;
  assign new_flush_even    = u_r128_line_buffer.flush_even;
  assign new_queue_valid   = u_r128_line_buffer.queue_valid;
  assign new_queue_word    = u_r128_line_buffer.queue_word;
  assign new_queue_select  = u_r128_line_buffer.queue_select;
  assign new_ram_read      = u_r128_line_buffer.ram_read;
  assign new_ram_pending   = u_r128_line_buffer.ram_pending;
  assign new_read_half     = u_r128_line_buffer.read_half;

  // ==========================================================================
  // Ghost flags
  // ==========================================================================

  // Buffer b takes a word stored with select s: reference buffers by select,
  // the test buffer always
  function automatic logic takes(input int buffer, input logic select);
    return buffer == 2 || select == 1'(buffer);
  endfunction

  // Beat seen since the last reset, and the position of the last one
  logic       beat_seen;
  logic [2:0] last_position;

  always_ff @(posedge clk) begin
    if (rst)
      beat_seen <= 1'b0;
    else if (beat_valid)
      beat_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (beat_valid)
      last_position <= beat_position;
  end

  // Whole word seen since the last reset
  logic word_seen;

  always_ff @(posedge clk) begin
    if (rst)
      word_seen <= 1'b0;
    else if (beat_valid && beat_position == 3'd6)
      word_seen <= 1'b1;
  end

  // Word of the last read and word in the release 1.1 read registers
  logic [8:0] read_issued;
  logic [8:0] view_word;

  always_ff @(posedge clk) begin
    if (beat_read)
      read_issued <= beat_read_word;
    if (old_read_pending)
      view_word <= read_issued;
  end

  // Pack slots written since the last reset, so equal in both buffers
  logic [3:0] pack_fresh;
  logic [3:0] merged_fresh;
  logic       store_fresh;

  always_ff @(posedge clk) begin
    if (rst)
      pack_fresh <= '0;
    else if (beat_valid)
      pack_fresh <= merged_fresh;
  end

  always_comb begin
    merged_fresh = pack_fresh;
    if (!beat_position[0])
      merged_fresh[beat_position[2:1]] = 1'b1;
  end

  assign store_fresh = old_flush ? &pack_fresh : &merged_fresh;

  // Word 0 registers loaded with fresh data
  logic first_middle_fresh;
  logic first_top_fresh;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_middle_fresh <= 1'b0;
      first_top_fresh    <= 1'b0;
    end else if (old_store_first) begin
      first_middle_fresh <= store_fresh;
      first_top_fresh    <= first_middle_fresh;
    end
  end

  // Even word that the ram128 buffer holds for its pair
  logic [7:0] even_pair;
  logic       even_select;

  always_ff @(posedge clk) begin
    if (new_even_complete) begin
      even_pair   <= beat_word[8:1];
      even_select <= beat_buffer_select;
    end
  end

  // Stores of a tracked word (k = 0 even, 1 odd) into buffer b. The ram128
  // buffer also writes the unused half of a line's last pair.
  logic [1:0] old_store [3];
  logic [1:0] new_junk [3];
  logic [1:0] new_touch [3];
  logic [1:0] live [3];
  logic       junk_half;

  assign junk_half = new_pair_flush & (new_flush_even | ~new_pack_pending);

  for (genvar buffer = 0; buffer < 3; buffer++) begin : g_store
    for (genvar half = 0; half < 2; half++) begin : g_half
      assign old_store[buffer][half] = old_store_queue & (old_store_word == {tracked_pair, 1'(half)}) & takes(buffer, old_store_select);
    end

    assign new_junk[buffer][0] = 1'b0;
    assign new_junk[buffer][1] = junk_half & (new_pack_word[8:1] == tracked_pair) & takes(buffer, new_pack_select);

    // Any event that may change the pair in the ram128 buffer
    assign new_touch[buffer][0] = ((new_even_complete | new_odd_complete) & (beat_word[8:1] == tracked_pair) & takes(buffer, beat_buffer_select))
                                | (new_pair_flush & (new_pack_word[8:1] == tracked_pair) & takes(buffer, new_pack_select))
                                | (beat_valid & beat_line_start & new_even_pending & (even_pair == tracked_pair) & takes(buffer, even_select));
    assign new_touch[buffer][1] = new_touch[buffer][0];
  end

  // Word stored alike in both buffers since the last reset
  always_ff @(posedge clk) begin
    for (int buffer = 0; buffer < 3; buffer++) begin
      for (int half = 0; half < 2; half++) begin
        if (rst || new_junk[buffer][half])
          live[buffer][half] <= 1'b0;
        else if (old_store[buffer][half])
          live[buffer][half] <= store_fresh;
      end
    end
  end

  // Reads of the tracked pair, one and two cycles on
  logic [2:0] old_read_fresh [2];
  logic       old_read_odd [2];
  logic [1:0] new_read_fresh [3][2];
  logic [1:0] old_queue_hit [3];
  logic       new_queue_hit [3];
  logic       new_even_hit [3];

  for (genvar buffer = 0; buffer < 3; buffer++) begin : g_hit
    for (genvar half = 0; half < 2; half++) begin : g_half
      assign old_queue_hit[buffer][half] = old_queue_valid & (old_queue_word == {tracked_pair, 1'(half)}) & takes(buffer, old_queue_select);
    end
    assign new_queue_hit[buffer] = new_queue_valid & (new_queue_word == tracked_pair) & takes(buffer, new_queue_select);
    assign new_even_hit[buffer]  = new_even_pending & (even_pair == tracked_pair) & takes(buffer, even_select);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      old_read_fresh[0] <= '0;
      old_read_fresh[1] <= '0;
    end else begin
      for (int buffer = 0; buffer < 3; buffer++) begin
        old_read_fresh[0][buffer] <= beat_read & (beat_read_word[8:1] == tracked_pair)
                                   & ~old_queue_hit[buffer][beat_read_word[0]] & ~old_store[buffer][beat_read_word[0]];
        if (old_read_pending)
          old_read_fresh[1][buffer] <= old_read_fresh[0][buffer] & ~old_store[buffer][old_read_odd[0]];
        else
          old_read_fresh[1][buffer] <= old_read_fresh[1][buffer] & ~old_store[buffer][old_read_odd[1]];
      end
    end
  end

  always_ff @(posedge clk) begin
    old_read_odd[0] <= beat_read_word[0];
    if (old_read_pending)
      old_read_odd[1] <= old_read_odd[0];
  end

  always_ff @(posedge clk) begin
    for (int buffer = 0; buffer < 3; buffer++) begin
      for (int half = 0; half < 2; half++) begin
        if (rst) begin
          new_read_fresh[buffer][0][half] <= 1'b0;
          new_read_fresh[buffer][1][half] <= 1'b0;
        end else begin
          new_read_fresh[buffer][0][half] <= new_ram_read & (beat_read_word[8:1] == tracked_pair) & ~new_touch[buffer][half]
                                           & ~new_queue_hit[buffer] & ~(half == 0 && new_even_hit[buffer]);
          if (new_ram_pending)
            new_read_fresh[buffer][1][half] <= new_read_fresh[buffer][0][half] & ~new_touch[buffer][half];
          else
            new_read_fresh[buffer][1][half] <= new_read_fresh[buffer][1][half] & ~new_touch[buffer][half];
        end
      end
    end
  end

  // Read registers of both buffers hold the same live word
  logic [2:0] view_same;

  for (genvar buffer = 0; buffer < 3; buffer++) begin : g_view
    assign view_same[buffer] = old_read_fresh[1][buffer] & new_read_fresh[buffer][1][old_read_odd[1]]
                             & live[buffer][old_read_odd[1]] & (new_read_half == old_read_odd[1]);
  end

  // Unpack registers loaded with the same data: top, middle, test
  logic [2:0] current_same;

  always_ff @(posedge clk) begin
    if (rst)
      current_same <= '0;
    else if (beat_valid && beat_line_start)
      current_same <= {first_middle_fresh, first_middle_fresh, first_top_fresh};
    else if (beat_valid && beat_word_switch)
      current_same <= {view_same[2], view_same[~beat_buffer_select], view_same[beat_buffer_select]};
  end

  // ==========================================================================
  // Control invariants
  // ==========================================================================

  always_comb begin
    if (clean) begin
      fact_pack_pending: assert (old_pack_pending == new_pack_pending);
      fact_pack_word: assert (old_pack_word == new_pack_word);
      fact_pack_select: assert (old_pack_select == new_pack_select);

      // Beats run in column order from column 0 of a line
      if (beat_valid) begin
        fact_even_position: assert (!beat_position[0]);
        fact_first_beat: assert (beat_seen || beat_line_start);
      end
      if (beat_valid && beat_line_start)
        fact_line_start: assert (beat_position == 3'd0 && beat_word == 9'd0);
      if (beat_valid && !beat_line_start)
        fact_next_column: assert ({beat_word, beat_position} == {old_pack_word, last_position} + 12'd2);
      if (beat_seen)
        fact_pack_pending_position: assert (old_pack_pending == (last_position != 3'd6));
      if (beat_read) begin
        fact_read_beat: assert (beat_valid);
        fact_read_position: assert (beat_line_start || beat_position == 3'd6);
        fact_read_word: assert (beat_read_word == (beat_line_start ? 9'd1 : beat_word + 9'd2));
      end

      // No queued write is lost
      fact_old_queue_kept: assert (!(old_store_queue && old_queue_valid && beat_read));
      fact_new_queue_kept: assert (!(new_pair_store && new_queue_valid && new_ram_read));

      // An odd word or a flush pairs with the even word held for it
      fact_even_single: assert (!(new_even_complete && new_even_pending));
      if (new_even_pending)
        fact_even_pair: assert (new_pack_word[8:1] == even_pair && new_pack_select == even_select);
      if (new_odd_complete)
        fact_odd_pair: assert (new_even_pending && beat_word[8:1] == even_pair && beat_buffer_select == even_select);
      if (new_pair_flush && new_even_pending)
        fact_flush_pair: assert (new_pack_word[8:1] == even_pair && new_pack_select == even_select);
      if (new_pair_flush && new_pack_pending && new_pack_word[0])
        fact_flush_odd: assert (new_even_pending);
      if (new_pair_flush && new_flush_even)
        fact_flush_even: assert (!new_even_pending);

      // Word 0 never goes to the release 1.1 SRAMs
      if (tracked_pair == 8'd0)
        fact_word_zero: assert (!live[0][0] && !live[1][0] && !live[2][0]);

      if (old_read_fresh[0] != 3'd0)
        fact_read_half: assert (old_read_half == tracked_pair[7]);

      // Every used value comes from registers loaded alike
      if (use_start_top)
        fact_start_top: assert (first_top_fresh);
      if (use_start_middle)
        fact_start_middle: assert (first_middle_fresh);
      if (use_ahead_top && beat_word_switch)
        fact_switch_top: assert (view_same[beat_buffer_select]);
      if (use_ahead_middle && beat_word_switch)
        fact_switch_middle: assert (view_same[~beat_buffer_select] && view_same[2]);
      if (use_ahead_top && !beat_word_switch)
        fact_current_top: assert (current_same[0]);
      if (use_ahead_middle && !beat_word_switch)
        fact_current_middle: assert (current_same[1] && current_same[2]);
    end
  end

  // ==========================================================================
  // Supporting invariants
  // ==========================================================================

  logic [12:0] input_column;
  logic [1:0]  input_row;
  logic        input_parity;
  logic        input_open;
  logic        input_error;
  logic        input_enable;
  logic [12:0] width;
  logic [9:0]  width_words;
  logic        accepted;
  logic        past_first_word;
  logic [9:0]  next_read;
  logic [8:0]  last_read;
  logic [8:0]  tracked_word [2];
  logic        in_row;
  logic        line_opening;
  logic        view_tracked;
  logic [9:0]  current_word;

  assign input_column = u_pixel_in.column;
  assign input_row    = u_pixel_in.row;
  assign input_parity = u_pixel_in.row_parity;
  assign input_open   = u_pixel_in.swath_open;
  assign input_error  = u_pixel_in.swath_error;
  assign input_enable = u_pixel_in.swath_enable;
  assign width        = u_pixel_in.st_width;
  assign width_words  = u_pixel_in.width_words;

  assign accepted        = (beat_seen | beat_valid) & input_open & input_enable;
  assign past_first_word = (beat_word != 9'd0) | (beat_position == 3'd6 & ~beat_valid);
  assign next_read       = {1'b0, beat_word} + 10'd1 + 10'(beat_position == 3'd6 & ~beat_valid);
  assign last_read       = next_read < width_words ? next_read[8:0] : 9'(width_words - 10'd1);
  assign line_opening    = beat_word == 9'd0 & (beat_position == 3'd0 | (beat_position == 3'd2 & beat_valid));
  assign in_row          = beat_seen & beat_middle_valid & ~(beat_valid & beat_line_start);
  assign view_tracked    = next_read < width_words & next_read[8:1] == tracked_pair;
  assign current_word    = next_read - 10'd1;
  assign tracked_word[0] = {tracked_pair, 1'b0};
  assign tracked_word[1] = {tracked_pair, 1'b1};

  always_comb begin
    if (clean) begin
      // Input stage
      lemma_width_words: assert (width_words == 10'((width + 13'd7) >> 3));
      lemma_rows: assert (!beat_top_valid || beat_middle_valid);
      lemma_switch: assert (beat_word_switch == (!beat_line_start && beat_position == 3'd6));
      lemma_column_even: assert (!input_column[0]);
      if (input_open && !input_error)
        lemma_column_range: assert (input_column <= 13'd4096);
      if (beat_valid)
        lemma_beat_enable: assert (input_enable);
      if (!beat_seen && beat_valid)
        lemma_first_row: assert (!beat_middle_valid && !beat_top_valid && input_row == 2'd0);
      if (!beat_seen && !beat_valid)
        lemma_no_beat: assert (!(input_open && input_enable));
      if (beat_seen && !beat_valid)
        lemma_pack_beat: assert ({old_pack_word, last_position, old_pack_select} == {beat_word, beat_position, beat_buffer_select});
      if (beat_valid && !beat_line_start)
        lemma_line_select_same: assert (old_pack_select == beat_buffer_select);
      if (accepted) begin
        lemma_column: assert (input_column[11:0] == {beat_word, beat_position} + 12'd2);
        if (!input_error)
          lemma_column_valid: assert (input_column == {1'b0, beat_word, beat_position} + 13'd2);
        lemma_parity: assert (beat_buffer_select == input_parity);
        lemma_middle: assert (beat_middle_valid == (input_row != 2'd0 && !input_error));
        lemma_top: assert (beat_top_valid == (input_row[1] && !input_error));
      end
      if (beat_seen && beat_middle_valid) begin
        lemma_width: assert (width >= 13'd64 && width <= 13'd4096 && !width[0]);
        lemma_word_seen: assert (word_seen);
      end
      if (beat_valid && beat_line_start && beat_middle_valid) begin
        lemma_line_width: assert ({1'b0, old_pack_word, last_position} + 13'd2 == width);
        lemma_line_select: assert (old_pack_select == !beat_buffer_select);
      end
      lemma_read: assert (beat_read == (beat_valid && beat_middle_valid
                          && (beat_line_start || (beat_word_switch && {1'b0, beat_word} + 10'd2 < width_words))));

      // Pack and word 0 registers
      if (beat_seen && past_first_word)
        lemma_past_first_word: assert (word_seen);
      if (beat_seen)
        lemma_even_pending: assert (new_even_pending == (old_pack_word[0] ? last_position != 3'd6 : last_position == 3'd6));
      if (word_seen)
        lemma_pack_fresh: assert (pack_fresh == 4'hf);
      if (!beat_seen)
        lemma_reset_state: assert (pack_fresh == 4'd0 && !word_seen && !first_middle_fresh && !first_top_fresh
                                   && live[0] == 2'd0 && live[1] == 2'd0 && live[2] == 2'd0 && current_same == 3'd0
                                   && !old_pack_pending && !new_even_pending && !old_queue_valid && !new_queue_valid
                                   && !old_read_pending && !new_ram_pending);
      if (beat_seen)
        lemma_last_even: assert (!last_position[0]);
      if (beat_seen && !word_seen)
        lemma_first_word: assert (last_position != 3'd6 && old_pack_word == 9'd0);
      if (beat_seen && !word_seen)
        lemma_pack_first: assert ((pack_fresh | ~{last_position[2:1] >= 2'd3, last_position[2:1] >= 2'd2, last_position[2:1] >= 2'd1, 1'b1}) == 4'hf);
      if (beat_seen && past_first_word)
        lemma_first_middle: assert (first_middle_fresh);
      if (beat_seen && beat_middle_valid)
        lemma_first_valid: assert (first_middle_fresh);
      if (beat_seen && beat_top_valid)
        lemma_first_top: assert (first_top_fresh);
      if (beat_seen && beat_middle_valid && past_first_word)
        lemma_first_next: assert (first_top_fresh);

      // Queues hold words of this line below the next read, or the last
      // words of the line before
      if (in_row && old_queue_valid)
        lemma_old_queue: assert ((old_queue_word < next_read && old_queue_select == beat_buffer_select)
                                 || (line_opening && old_queue_select != beat_buffer_select && old_queue_word >= 9'd6));
      if (in_row && new_queue_valid)
        lemma_new_queue: assert (({2'b00, new_queue_word} < next_read[9:1] && new_queue_select == beat_buffer_select)
                                 || (line_opening && new_queue_select != beat_buffer_select && new_queue_word >= 8'd3));
      if (beat_valid && beat_line_start && beat_middle_valid && old_queue_valid)
        lemma_old_queue_start: assert (old_queue_word == old_pack_word && old_queue_select == old_pack_select && !old_pack_pending);
      if (beat_valid && beat_line_start && beat_middle_valid && new_queue_valid)
        lemma_new_queue_start: assert (new_queue_word == old_pack_word[8:1] && new_queue_select == old_pack_select
                                       && !old_pack_pending && old_pack_word[0]);

      // Read schedule of a valid row
      if (old_read_pending) begin
        lemma_read_gap: assert (!beat_read);
        if (beat_valid)
          lemma_read_land: assert (beat_position != 3'd6);
      end
      lemma_read_pending: assert (u_r128_line_buffer.read_pending == old_read_pending);
      if (new_ram_pending)
        lemma_ram_pending: assert (old_read_pending);
      if (old_read_pending)
        lemma_read_upper: assert (u_r128_line_buffer.read_upper == read_issued[0]);
      if (in_row) begin
        lemma_read_issued: assert (read_issued == last_read);
        if (!old_read_pending) begin
          lemma_view_word: assert (view_word == read_issued);
          lemma_new_half: assert (new_read_half == read_issued[0]);
        end
      end

      // Tracked reads of a valid row are fresh in every buffer in use
      if (in_row && view_tracked) begin
        if (old_read_pending)
          lemma_old_issue: assert (old_read_fresh[0][!beat_buffer_select] && old_read_fresh[0][2]
                                   && (!beat_top_valid || old_read_fresh[0][beat_buffer_select])
                                   && old_read_odd[0] == next_read[0]);
        else
          lemma_old_view: assert (old_read_fresh[1][!beat_buffer_select] && old_read_fresh[1][2]
                                  && (!beat_top_valid || old_read_fresh[1][beat_buffer_select])
                                  && old_read_odd[1] == next_read[0]);
        if (new_ram_pending)
          lemma_new_issue: assert (new_read_fresh[!beat_buffer_select][0] == 2'b11 && new_read_fresh[2][0] == 2'b11
                                   && (!beat_top_valid || new_read_fresh[beat_buffer_select][0] == 2'b11));
        else
          lemma_new_view: assert (new_read_fresh[!beat_buffer_select][1] == 2'b11 && new_read_fresh[2][1] == 2'b11
                                  && (!beat_top_valid || new_read_fresh[beat_buffer_select][1] == 2'b11));
      end

      // Unpack registers of a valid row
      if (in_row && (current_word[9:1] == {1'b0, tracked_pair} || current_word == 10'd0) && current_word < width_words) begin
        lemma_current_middle: assert (current_same[1] && current_same[2]);
        if (beat_top_valid)
          lemma_current_top: assert (current_same[0]);
      end
    end
  end

  // Words stored alike: this line, the last line at a line start, and the
  // two lines before a valid row
  for (genvar half = 0; half < 2; half++) begin : g_live
    logic [8:0] word;

    assign word = tracked_word[half];

    always_comb begin
      if (clean && word != 9'd0) begin
        if (beat_seen && (word < beat_word || (word == beat_word && beat_position == 3'd6 && !beat_valid)))
          lemma_live_line: assert (live[beat_buffer_select][half] && live[2][half]);
        if (beat_seen && beat_valid && beat_line_start && (word < old_pack_word || (word == old_pack_word && !old_pack_pending)))
          lemma_live_last: assert (live[old_pack_select][half] && live[2][half]);
        if (beat_seen && beat_middle_valid && {1'b0, word} < width_words
            && !(beat_valid && beat_line_start && old_pack_pending && word == old_pack_word))
          lemma_live_middle: assert (live[!beat_buffer_select][half] && live[2][half]);
        if (beat_seen && beat_top_valid && {1'b0, word} < width_words)
          lemma_live_top: assert (live[beat_buffer_select][half]);
      end
    end
  end

  // ==========================================================================
  // Data invariants
  // ==========================================================================

  // Stored words of the tracked pair, queue and held even word included
  logic [63:0] old_word [3][2];
  logic [63:0] new_word [3][2];
  logic [63:0] old_memory [3][2];
  logic [127:0] new_memory [3];

  assign old_memory[0][0] = tracked_pair[7] ? u_line_buffer.g_buffer[0].g_half[1].u_sram.u_ram.even_word : u_line_buffer.g_buffer[0].g_half[0].u_sram.u_ram.even_word;
  assign old_memory[0][1] = tracked_pair[7] ? u_line_buffer.g_buffer[0].g_half[1].u_sram.u_ram.odd_word  : u_line_buffer.g_buffer[0].g_half[0].u_sram.u_ram.odd_word;
  assign old_memory[1][0] = tracked_pair[7] ? u_line_buffer.g_buffer[1].g_half[1].u_sram.u_ram.even_word : u_line_buffer.g_buffer[1].g_half[0].u_sram.u_ram.even_word;
  assign old_memory[1][1] = tracked_pair[7] ? u_line_buffer.g_buffer[1].g_half[1].u_sram.u_ram.odd_word  : u_line_buffer.g_buffer[1].g_half[0].u_sram.u_ram.odd_word;
  assign old_memory[2][0] = tracked_pair[7] ? u_line_buffer.g_buffer[2].g_half[1].u_sram.u_ram.even_word : u_line_buffer.g_buffer[2].g_half[0].u_sram.u_ram.even_word;
  assign old_memory[2][1] = tracked_pair[7] ? u_line_buffer.g_buffer[2].g_half[1].u_sram.u_ram.odd_word  : u_line_buffer.g_buffer[2].g_half[0].u_sram.u_ram.odd_word;

  assign new_memory[0] = u_r128_line_buffer.g_buffer[0].u_sram.u_ram.pair_word;
  assign new_memory[1] = u_r128_line_buffer.g_buffer[1].u_sram.u_ram.pair_word;
  assign new_memory[2] = u_r128_line_buffer.g_buffer[2].u_sram.u_ram.pair_word;

  for (genvar buffer = 0; buffer < 3; buffer++) begin : g_word
    logic [63:0]  old_queue_data;
    logic [127:0] new_queue_data;
    logic [63:0]  new_even_data;

    if (buffer == 2) begin : g_test
      assign old_queue_data = u_line_buffer.queue_test;
      assign new_queue_data = u_r128_line_buffer.queue_test;
      assign new_even_data  = u_r128_line_buffer.even_test;
    end else begin : g_reference
      assign old_queue_data = u_line_buffer.queue_reference;
      assign new_queue_data = u_r128_line_buffer.queue_reference;
      assign new_even_data  = u_r128_line_buffer.even_reference;
    end

    for (genvar half = 0; half < 2; half++) begin : g_half
      assign old_word[buffer][half] = old_queue_hit[buffer][half] ? old_queue_data : old_memory[buffer][half];
    end

    assign new_word[buffer][0] = new_even_hit[buffer] ? new_even_data
                               : new_queue_hit[buffer] ? new_queue_data[63:0] : new_memory[buffer][63:0];
    assign new_word[buffer][1] = new_queue_hit[buffer] ? new_queue_data[127:64] : new_memory[buffer][127:64];
  end

  // SRAM outputs and read registers
  logic [63:0]  old_ram_out [3];
  logic [127:0] new_ram_out [3];
  logic [63:0]  old_read [3];
  logic [127:0] new_read [3];

  assign old_ram_out[0] = tracked_pair[7] ? u_line_buffer.g_buffer[0].g_half[1].u_sram.u_ram.rd_out : u_line_buffer.g_buffer[0].g_half[0].u_sram.u_ram.rd_out;
  assign old_ram_out[1] = tracked_pair[7] ? u_line_buffer.g_buffer[1].g_half[1].u_sram.u_ram.rd_out : u_line_buffer.g_buffer[1].g_half[0].u_sram.u_ram.rd_out;
  assign old_ram_out[2] = tracked_pair[7] ? u_line_buffer.g_buffer[2].g_half[1].u_sram.u_ram.rd_out : u_line_buffer.g_buffer[2].g_half[0].u_sram.u_ram.rd_out;
  assign new_ram_out[0] = u_r128_line_buffer.g_buffer[0].u_sram.u_ram.rd_out;
  assign new_ram_out[1] = u_r128_line_buffer.g_buffer[1].u_sram.u_ram.rd_out;
  assign new_ram_out[2] = u_r128_line_buffer.g_buffer[2].u_sram.u_ram.rd_out;

  for (genvar buffer = 0; buffer < 3; buffer++) begin : g_read
    assign old_read[buffer] = u_line_buffer.read_data[buffer];
    assign new_read[buffer] = u_r128_line_buffer.read_data[buffer];
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_same_pack
    always_comb begin
      if (clean && pack_fresh[slot]) begin
        same_pack_reference: assert (u_line_buffer.pack_reference[16*slot +: 16] == u_r128_line_buffer.pack_reference[16*slot +: 16]);
        same_pack_test: assert (u_line_buffer.pack_test[16*slot +: 16] == u_r128_line_buffer.pack_test[16*slot +: 16]);
      end
    end
  end

  for (genvar buffer = 0; buffer < 3; buffer++) begin : g_same
    for (genvar half = 0; half < 2; half++) begin : g_half
      always_comb begin
        if (clean && live[buffer][half])
          same_word: assert (old_word[buffer][half] == new_word[buffer][half]);
        if (clean && new_read_fresh[buffer][0][half])
          new_ram_out_word: assert (new_ram_out[buffer][64*half +: 64] == new_word[buffer][half]);
        if (clean && new_read_fresh[buffer][1][half])
          new_read_word: assert (new_read[buffer][64*half +: 64] == new_word[buffer][half]);
      end
    end

    always_comb begin
      if (clean && old_read_fresh[0][buffer])
        old_ram_out_word: assert (old_ram_out[buffer] == old_word[buffer][old_read_odd[0]]);
      if (clean && old_read_fresh[1][buffer])
        old_read_word: assert (old_read[buffer] == old_word[buffer][old_read_odd[1]]);
    end
  end

  always_comb begin
    if (clean) begin
      if (first_middle_fresh) begin
        same_first_middle: assert (u_line_buffer.first_middle == u_r128_line_buffer.first_middle);
        same_first_test: assert (u_line_buffer.first_test == u_r128_line_buffer.first_test);
      end
      if (first_top_fresh)
        same_first_top: assert (u_line_buffer.first_top == u_r128_line_buffer.first_top);
      if (current_same[0])
        same_current_top: assert (u_line_buffer.current_top == u_r128_line_buffer.current_top);
      if (current_same[1])
        same_current_middle: assert (u_line_buffer.current_middle == u_r128_line_buffer.current_middle);
      if (current_same[2])
        same_current_test: assert (u_line_buffer.current_test == u_r128_line_buffer.current_test);
    end
  end
`endif

endmodule
