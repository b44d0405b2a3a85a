// ----------------------------------------------------------------------------
// eqf_line_buffer.sv  Line delay for two reference lines, one test line
// ----------------------------------------------------------------------------

module eqf_line_buffer #(
  parameter int LANES = 2
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               test_enable,

  // Beat from the input stage
  input  logic               beat_valid,
  input  logic               beat_line_start,
  input  logic               beat_word_switch,
  input  logic [2:0]         beat_position,
  input  logic [8:0]         beat_word,
  input  logic               beat_buffer_select,
  input  logic               beat_read,
  input  logic [8:0]         beat_read_word,
  input  logic [8*LANES-1:0] beat_reference,
  input  logic [8*LANES-1:0] beat_test,

  // Columns 0 .. LANES+1 of the previous lines, for a line start
  output logic [8*LANES+15:0] start_top,
  output logic [8*LANES+15:0] start_middle,
  output logic [8*LANES+15:0] start_test,

  // Lookahead columns x+2 .. x+LANES+1 of the previous lines
  output logic [8*LANES-1:0] ahead_top,
  output logic [8*LANES-1:0] ahead_middle,
  output logic [8*LANES-1:0] ahead_test
);

  localparam logic [2:0] LAST_POSITION = 3'(8 - LANES);

  // ==========================================================================
  // Word packing
  // ==========================================================================

  logic        pack_clk;
  logic [63:0] pack_reference;
  logic [63:0] pack_test;
  logic        pack_pending;
  logic [8:0]  pack_word;
  logic        pack_select;
  logic [63:0] merged_reference;
  logic [63:0] merged_test;

  always_comb begin
    merged_reference = pack_reference;
    merged_test      = pack_test;
    for (int slot = 0; slot < 8; slot++) begin
      if (beat_position == 3'(slot - slot % LANES)) begin
        merged_reference[8*slot +: 8] = beat_reference[8*(slot % LANES) +: 8];
        merged_test[8*slot +: 8]      = beat_test[8*(slot % LANES) +: 8];
      end
    end
  end

  eqf_clock_gate u_pack_gate (
    .clk         (clk),
    .enable      (beat_valid | rst),
    .test_enable (test_enable),
    .gated_clk   (pack_clk)
  );

  always_ff @(posedge pack_clk) begin
    if (rst)
      pack_pending <= 1'b0;
    else
      pack_pending <= beat_position != LAST_POSITION;
  end

  always_ff @(posedge pack_clk) begin
    pack_reference <= merged_reference;
    pack_test      <= merged_test;
    pack_word      <= beat_word;
    pack_select    <= beat_buffer_select;
  end

  // ==========================================================================
  // Word store
  // ==========================================================================

  // A full word is stored at its last beat. A partial last word is stored at
  // the next line start, because the end of a swath's first line is known
  // only from the next tuser. Its unused pixels are never read as pixels.
  logic        word_complete;
  logic        flush;
  logic        store;
  logic [63:0] store_reference;
  logic [63:0] store_test;
  logic [8:0]  store_word;
  logic        store_select;
  logic        store_first;
  logic        store_queue;

  assign word_complete   = beat_valid & (beat_position == LAST_POSITION);
  assign flush           = beat_valid & beat_line_start & pack_pending;
  assign store           = word_complete | flush;
  assign store_reference = flush ? pack_reference : merged_reference;
  assign store_test      = flush ? pack_test : merged_test;
  assign store_word      = flush ? pack_word : beat_word;
  assign store_select    = flush ? pack_select : beat_buffer_select;
  assign store_first     = store & (store_word == 9'd0);
  assign store_queue     = store & (store_word != 9'd0);

  // ==========================================================================
  // Word 0 registers
  // ==========================================================================

  // Word 0 of each line stays in registers and never goes to the SRAM, so a
  // line start needs no read and the last words of a line can still queue
  logic        first_clk;
  logic [63:0] first_top;
  logic [63:0] first_middle;
  logic [63:0] first_test;

  eqf_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (store_first | rst),
    .test_enable (test_enable),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_top    <= first_middle;
    first_middle <= store_reference;
    first_test   <= store_test;
  end

  assign start_top    = first_top[8*LANES+15:0];
  assign start_middle = first_middle[8*LANES+15:0];
  assign start_test   = first_test[8*LANES+15:0];

  // ==========================================================================
  // Write queue
  // ==========================================================================

  // One entry is enough: stores are at least two beats apart, and reads take
  // at most one cycle of any three
  logic        queue_clk;
  logic        queue_valid;
  logic [8:0]  queue_word;
  logic        queue_select;
  logic [63:0] queue_reference;
  logic [63:0] queue_test;
  logic        write_now;

  assign write_now = queue_valid & ~beat_read;

  always_ff @(posedge clk) begin
    if (rst)
      queue_valid <= 1'b0;
    else
      queue_valid <= store_queue | (queue_valid & beat_read);
  end

  eqf_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (store_queue | rst),
    .test_enable (test_enable),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    queue_word      <= store_word;
    queue_select    <= store_select;
    queue_reference <= store_reference;
    queue_test      <= store_test;
  end

  // ==========================================================================
  // SRAMs
  // ==========================================================================

  // Buffers 0 and 1 hold reference lines and swap roles at every line,
  // buffer 2 holds the test line. Word w of a line is in half w[8].
  logic [63:0] ram_data [3][2];
  logic [7:0]  ram_address;

  assign ram_address = beat_read ? beat_read_word[7:0] : queue_word[7:0];

  for (genvar buffer = 0; buffer < 3; buffer++) begin : g_buffer
    for (genvar half = 0; half < 2; half++) begin : g_half
      logic        ram_write;
      logic        ram_enable;
      logic [63:0] ram_write_data;
      logic [63:0] ram_read;

      if (buffer == 2) begin : g_test
        assign ram_write      = write_now & (queue_word[8] == 1'(half));
        assign ram_write_data = queue_test;
      end else begin : g_reference
        assign ram_write      = write_now & (queue_select == 1'(buffer)) & (queue_word[8] == 1'(half));
        assign ram_write_data = queue_reference;
      end

      assign ram_enable = (beat_read & (beat_read_word[8] == 1'(half))) | ram_write;

      eqf_sram_256x64 u_sram (
        .clk          (clk),
        .rst          (rst),
        .test_enable  (test_enable),
        .chip_enable  (ram_enable),
        .write_enable (ram_write),
        .address      (ram_address),
        .write_data   (ram_write_data),
        .read_data    (ram_read)
      );

      assign ram_data[buffer][half] = ram_read;
    end
  end

  // ==========================================================================
  // Read registers
  // ==========================================================================

  logic        read_clk;
  logic        read_pending;
  logic        read_half;
  logic [63:0] read_data [3];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      read_half    <= 1'b0;
    end else begin
      read_pending <= beat_read;
      read_half    <= beat_read_word[8];
    end
  end

  eqf_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending | rst),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    for (int source = 0; source < 3; source++)
      read_data[source] <= read_half ? ram_data[source][1] : ram_data[source][0];
  end

  // ==========================================================================
  // Unpack
  // ==========================================================================

  logic        current_clk;
  logic [63:0] current_top;
  logic [63:0] current_middle;
  logic [63:0] current_test;
  logic [63:0] read_top;
  logic [63:0] read_middle;

  // The line being written goes to buffer select, which holds line y-2
  assign read_top    = beat_buffer_select ? read_data[1] : read_data[0];
  assign read_middle = beat_buffer_select ? read_data[0] : read_data[1];

  eqf_clock_gate u_current_gate (
    .clk         (clk),
    .enable      ((beat_valid & (beat_line_start | beat_word_switch)) | rst),
    .test_enable (test_enable),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    if (beat_line_start) begin
      current_top    <= first_top;
      current_middle <= first_middle;
      current_test   <= first_test;
    end else begin
      current_top    <= read_top;
      current_middle <= read_middle;
      current_test   <= read_data[2];
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_ahead
    logic [2:0] slot;

    assign slot = beat_position + 3'(lane + 2);

    assign ahead_top[8*lane +: 8]    = beat_word_switch ? read_top[8*lane +: 8] : current_top[8*slot +: 8];
    assign ahead_middle[8*lane +: 8] = beat_word_switch ? read_middle[8*lane +: 8] : current_middle[8*slot +: 8];
    assign ahead_test[8*lane +: 8]   = beat_word_switch ? read_data[2][8*lane +: 8] : current_test[8*slot +: 8];
  end

endmodule
