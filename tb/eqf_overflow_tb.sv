// ----------------------------------------------------------------------------
// eqf_overflow_tb.sv  Long testbench of accumulator overflow and lag store
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module eqf_overflow_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int  LANES          = 2;
  localparam int  MAX_BEATS      = 16384;
  localparam int  MAX_SWATHS     = 64;
  localparam int  MAX_RESULTS    = 64;
  localparam int  MAX_WIDTH      = 4096;
  localparam int  LATENCY_LIMIT  = 4000;
  localparam int  READY_LIMIT    = 400;
  localparam int  STATUS_WAIT    = 120;
  localparam int  STATUS_TRIES   = 60;
  localparam int  WAIT_LIMIT     = 16;
  localparam real MIN_RESET_NS   = 10.0;
  localparam real HCLK_PERIOD_NS = 2.5;
  localparam real SAMPLE_NS      = 0.02;
  localparam real DRIVE_NS       = 0.1;
  localparam real EDGE_GUARD_NS  = 0.05;

  // A discarded swath must stay without coefficients for longer than an
  // idle solver takes (1,366 cycles), so that a wrong fold would show
  localparam int  DISCARD_WAIT   = 3000;

  // register offsets
  localparam logic [11:0] ADDR_CTRL          = 12'h004;
  localparam logic [11:0] ADDR_LOAD          = 12'h008;
  localparam logic [11:0] ADDR_COMMAND       = 12'h00C;
  localparam logic [11:0] ADDR_STATUS        = 12'h010;
  localparam logic [11:0] ADDR_WIDTH         = 12'h014;
  localparam logic [11:0] ADDR_SWATH_COUNT   = 12'h018;
  localparam logic [11:0] ADDR_RESULT_COUNT  = 12'h020;
  localparam logic [11:0] ADDR_RESULT_STATUS = 12'h024;

  // STATUS bits
  localparam int STATUS_CORE_RESET    = 0;
  localparam int STATUS_CONFIG_BUSY   = 1;
  localparam int STATUS_CONFIGURED    = 2;
  localparam int STATUS_FRAMING_ERROR = 4;
  localparam int STATUS_OVERFLOW      = 5;
  localparam int STATUS_CLEAR_PENDING = 6;
  localparam int STATUS_SOLVED        = 8;
  localparam logic [31:0] STATUS_USED = 32'h0000_0177;

  localparam logic [31:0] CTRL_RESET  = 32'h0000_0030;
  localparam logic [31:0] CLEAR_LAGS  = 32'h0000_0001;
  localparam logic [31:0] CLEAR_FLAGS = 32'h0000_0002;

  // swath flags of the vector tables
  localparam int FLAG_WAIT       = 2;
  localparam int FLAG_STATUS     = 4;
  localparam int FLAG_CLEARFLAGS = 8;

  // generated swaths (must match the generator)
  localparam int          PATTERN_FULL    = 1;
  localparam int          PATTERN_TEXTURE = 2;
  localparam int          TEXTURE_ROWS    = 8;
  localparam logic [31:0] TEXTURE_DEPTH   = 32'd15;

  // AHB-Lite transfer types
  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Outputs are sampled SAMPLE_NS before a rising edge and inputs change
  // DRIVE_NS after it, clear of the registers behind the clock gates.
  real  core_period_ns = 0.941;
  real  core_high_ns   = 0.470;
  real  core_low_ns    = 0.471;
  real  hclk_start_ns  = 1.7;
  logic core_clk       = 1'b0;
  logic hclk           = 1'b0;
  event core_sample;
  event hclk_sample;
  real  core_edge_time = -1.0;
  real  core_next_edge = 0.0;
  real  hclk_edge_time = -1.0;
  real  hclk_next_edge = 0.0;
  bit   clocks_on      = 1'b0;

  initial begin : core_clock
    wait (clocks_on);
    #(0.3);
    forever begin
      core_clk = 1'b1;
      core_edge_time = $realtime;
      core_next_edge = $realtime + core_period_ns;
      #(core_high_ns);
      core_clk = 1'b0;
      #(core_low_ns - SAMPLE_NS);
      -> core_sample;
      #(SAMPLE_NS);
    end
  end

  initial begin : fabric_clock
    wait (clocks_on);
    #(hclk_start_ns);
    forever begin
      hclk = 1'b1;
      hclk_edge_time = $realtime;
      hclk_next_edge = $realtime + HCLK_PERIOD_NS;
      #(HCLK_PERIOD_NS / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD_NS / 2.0 - SAMPLE_NS);
      -> hclk_sample;
      #(SAMPLE_NS);
    end
  end

  function automatic bit at_drive_point(input real edge_time);
    real offset;
    offset = $realtime - edge_time - DRIVE_NS;
    return offset > -0.0005 && offset < 0.0005;
  endfunction

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic                core_rst_n    = 1'b0;
  logic                hresetn       = 1'b0;
  logic [16*LANES-1:0] s_axis_tdata  = '0;
  logic                s_axis_tvalid = 1'b0;
  logic                s_axis_tuser  = 1'b0;
  logic                s_axis_tlast  = 1'b0;
  logic                s_axis_tready;
  logic [143:0]        coef_data;
  logic                coef_valid;
  logic                coef_fault;
  logic                hsel          = 1'b0;
  logic [11:0]         haddr         = '0;
  logic [1:0]          htrans        = HTRANS_IDLE;
  logic                hwrite        = 1'b0;
  logic [2:0]          hsize         = 3'd2;
  logic [31:0]         hwdata        = '0;
  logic                hready;
  logic                hreadyout;
  logic                hresp;
  logic [31:0]         hrdata;
  logic                scan_en       = 1'b0;
  logic [7:0]          scan_in       = '0;
  logic [7:0]          scan_out;

  // The block is the only slave on the bus
  assign hready = hreadyout;

  eqf_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .coef_data     (coef_data),
    .coef_valid    (coef_valid),
    .coef_fault    (coef_fault),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .hrdata        (hrdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Reporting
  // ==========================================================================

  string test_name = "overflow";

  function automatic void fail(input string message);
    $display("BENCH FAIL test=%s t=%0.3f ns: %s", test_name, $realtime, message);
    $fatal(1, "testbench check failed");
  endfunction

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [35:0]  beat_rows   [MAX_BEATS];
  logic [167:0] swath_rows  [MAX_SWATHS];
  logic [203:0] result_rows [MAX_RESULTS];
  int           swath_total  = 0;
  int           result_total = 0;

  task automatic load_vectors(input string folder);
    $readmemh({folder, "/", test_name, ".beats.hex"}, beat_rows);
    $readmemh({folder, "/", test_name, ".swaths.hex"}, swath_rows);
    $readmemh({folder, "/", test_name, ".results.hex"}, result_rows);

    swath_total = 0;
    while (swath_total < MAX_SWATHS && swath_rows[swath_total][127:120] !== 8'hFF)
      swath_total++;
    result_total = 0;
    while (result_total < MAX_RESULTS && result_rows[result_total][203:196] !== 8'hFF)
      result_total++;
    if (swath_total == 0 || swath_total == MAX_SWATHS || result_total == MAX_RESULTS)
      fail({"vectors of ", test_name, " in ", folder, " are missing or lack their end row"});
  endtask

  // swath table fields
  function automatic int swath_first(input int index);
    return int'(swath_rows[index][167:148]);
  endfunction

  function automatic int swath_beats(input int index);
    return int'(swath_rows[index][147:128]);
  endfunction

  function automatic int swath_count(input int index);
    return int'(swath_rows[index][119:104]);
  endfunction

  function automatic int swath_folded_total(input int index);
    return int'(swath_rows[index][103:88]);
  endfunction

  function automatic int swath_k(input int index);
    return int'(swath_rows[index][87:84]);
  endfunction

  function automatic logic [31:0] swath_load(input int index);
    return swath_rows[index][83:52];
  endfunction

  function automatic bit swath_enable(input int index);
    return swath_rows[index][48];
  endfunction

  function automatic bit swath_clear(input int index);
    return swath_rows[index][44];
  endfunction

  function automatic int swath_width(input int index);
    return int'(swath_rows[index][43:28]);
  endfunction

  function automatic int swath_lines(input int index);
    return int'(swath_rows[index][27:12]);
  endfunction

  function automatic int swath_status(input int index);
    return int'(swath_rows[index][11:8]);
  endfunction

  function automatic int swath_flags(input int index);
    return int'(swath_rows[index][7:4]);
  endfunction

  function automatic logic [31:0] swath_ctrl(input int index);
    logic [2:0] k_minus_1;
    k_minus_1 = 3'(swath_k(index) - 1);
    return {25'd0, k_minus_1, 3'd0, swath_enable(index)};
  endfunction

  // A swath with no beats in the table is generated here
  function automatic longint swath_beat_count(input int index);
    if (swath_beats(index) > 0)
      return longint'(swath_beats(index));
    return longint'(swath_width(index) / LANES) * longint'(swath_lines(index));
  endfunction

  // result table fields
  function automatic int result_row(input int count);
    for (int row = 0; row < result_total; row++)
      if (int'(result_rows[row][203:196]) == 0 && int'(result_rows[row][195:180]) == count)
        return row;
    return -1;
  endfunction

  function automatic logic [143:0] result_coefs(input int row);
    logic [143:0] coefs;
    for (int i = 0; i < 9; i++)
      coefs[16*i +: 16] = result_rows[row][160 - 16*i +: 16];
    return coefs;
  endfunction

  // ==========================================================================
  // Core-side monitor
  // ==========================================================================

  int           core_cycle        = 0;
  bit           monitor_on        = 1'b0;
  longint       beats_accepted    = 0;
  int           last_beat_cycle   = 0;
  int           valid_total       = 0;
  int           valid_cycle       = 0;
  logic [143:0] valid_data        = '0;
  logic [143:0] valid_previous    = '0;
  logic         valid_fault       = 1'b0;
  logic [143:0] coef_data_before  = '0;
  logic         coef_fault_before = 1'b0;
  logic         coef_valid_before = 1'b0;

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  always @(core_sample) begin
    if (monitor_on) begin
      if ($isunknown({s_axis_tready, coef_valid, coef_fault, coef_data}))
        fail("unknown value on a core-side output");
      if (s_axis_tready !== 1'b1)
        fail("s_axis_tready fell");

      // every beat presented is accepted at the coming edge
      if (s_axis_tvalid) begin
        beats_accepted++;
        if (s_axis_tlast)
          last_beat_cycle = core_cycle;
      end

      // coefficients change only with coef_valid
      if (coef_valid) begin
        if (coef_valid_before)
          fail("coef_valid is high for more than one cycle");
        valid_total++;
        valid_cycle = core_cycle;
        valid_data = coef_data;
        valid_previous = coef_data_before;
        valid_fault = coef_fault;
      end else if (coef_data !== coef_data_before || coef_fault !== coef_fault_before) begin
        fail("coef_data or coef_fault changed without coef_valid");
      end
    end
    coef_data_before = coef_data;
    coef_fault_before = coef_fault;
    coef_valid_before = coef_valid;
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  // One transfer at a time. Every access here is a mapped word, so it must
  // complete with OKAY and no wait state.
  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
    if (!at_drive_point(hclk_edge_time)) begin
      @(posedge hclk);
      #(DRIVE_NS);
    end
    hsel <= 1'b1;
    htrans <= HTRANS_NONSEQ;
    hwrite <= write;
    hsize <= 3'd2;
    haddr <= address;

    // address phase
    @(hclk_sample);
    if (hready !== 1'b1)
      fail($sformatf("hready low before the transfer at 0x%03h", address));
    @(posedge hclk);
    #(DRIVE_NS);
    hsel <= 1'b0;
    htrans <= HTRANS_IDLE;
    hwdata <= write ? data : 32'h0;

    // data phase
    @(hclk_sample);
    if (hreadyout !== 1'b1 || hresp !== 1'b0)
      fail($sformatf("transfer at 0x%03h: hreadyout %b hresp %b, expected a zero-wait OKAY",
                     address, hreadyout, hresp));
    read_data = hrdata;
    if (!write && $isunknown(read_data))
      fail($sformatf("read of 0x%03h gave unknown data", address));
    @(posedge hclk);
    #(DRIVE_NS);
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    ahb_transfer(1'b1, address, data, unused);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    ahb_transfer(1'b0, address, '0, data);
  endtask

  // ==========================================================================
  // Configuration and status
  // ==========================================================================

  logic [31:0] shadow_ctrl = CTRL_RESET;
  logic [31:0] shadow_load = '0;
  bit          clear_sent  = 1'b0;
  bit          solved      = 1'b0;

  task automatic wait_core_cycles(input int cycles);
    repeat (cycles)
      @(posedge core_clk);
  endtask

  task automatic wait_config_idle();
    logic [31:0] status_word;
    for (int attempt = 0; attempt < 200; attempt++) begin
      ahb_read(ADDR_STATUS, status_word);
      if (!status_word[STATUS_CONFIG_BUSY] && status_word[STATUS_CONFIGURED] && !status_word[STATUS_CORE_RESET])
        return;
    end
    fail("STATUS.CONFIG_BUSY did not clear");
  endtask

  task automatic apply_config(input int index);
    bit changed;
    changed = 1'b0;
    if (swath_ctrl(index) != shadow_ctrl) begin
      ahb_write(ADDR_CTRL, swath_ctrl(index));
      shadow_ctrl = swath_ctrl(index);
      changed = 1'b1;
    end
    if (swath_load(index) != shadow_load) begin
      ahb_write(ADDR_LOAD, swath_load(index));
      shadow_load = swath_load(index);
      changed = 1'b1;
    end
    if (swath_clear(index) && !clear_sent) begin
      ahb_write(ADDR_COMMAND, CLEAR_LAGS);
      clear_sent = 1'b1;
      changed = 1'b1;
    end
    if (swath_clear(index) != clear_sent)
      fail($sformatf("vectors out of step: swath %0d clear %b, programmed %b", index, swath_clear(index), clear_sent));
    if (changed)
      wait_config_idle();
  endtask

  function automatic string status_difference(input int index, input logic [31:0] status_word,
                                               input logic [31:0] count_word, input logic [31:0] width_word);
    int expected;
    expected = swath_status(index);
    if ((status_word & ~STATUS_USED) != 0)
      return $sformatf("STATUS %h has unused bits set", status_word);
    if (status_word[STATUS_CORE_RESET] || status_word[STATUS_CONFIG_BUSY] || !status_word[STATUS_CONFIGURED])
      return $sformatf("STATUS %h, expected an idle configured core", status_word);
    if (status_word[STATUS_FRAMING_ERROR] != expected[0])
      return $sformatf("STATUS.FRAMING_ERROR is %b", status_word[STATUS_FRAMING_ERROR]);
    if (status_word[STATUS_CLEAR_PENDING] != expected[1])
      return $sformatf("STATUS.CLEAR_PENDING is %b", status_word[STATUS_CLEAR_PENDING]);
    if (status_word[STATUS_OVERFLOW] != expected[2])
      return $sformatf("STATUS.OVERFLOW is %b", status_word[STATUS_OVERFLOW]);
    if (status_word[STATUS_SOLVED] != solved)
      return $sformatf("STATUS.SOLVED is %b", status_word[STATUS_SOLVED]);
    if (int'(count_word) != swath_folded_total(index))
      return $sformatf("SWATH_COUNT is %0d, expected %0d", count_word, swath_folded_total(index));
    if (int'(width_word) != swath_width(index))
      return $sformatf("WIDTH is %0d, expected %0d", width_word, swath_width(index));
    return "";
  endfunction

  task automatic check_status(input int index);
    logic [31:0] status_word;
    logic [31:0] count_word;
    logic [31:0] width_word;
    string       difference;
    wait_core_cycles(STATUS_WAIT);
    for (int attempt = 0; attempt < STATUS_TRIES; attempt++) begin
      ahb_read(ADDR_STATUS, status_word);
      ahb_read(ADDR_SWATH_COUNT, count_word);
      ahb_read(ADDR_WIDTH, width_word);
      difference = status_difference(index, status_word, count_word, width_word);
      if (difference == "")
        return;
    end
    fail($sformatf("status after swath %0d: %s", index, difference));
  endtask

  task automatic clear_flags();
    logic [31:0] status_word;
    ahb_write(ADDR_COMMAND, CLEAR_FLAGS);
    wait_config_idle();
    for (int attempt = 0; attempt < STATUS_TRIES; attempt++) begin
      ahb_read(ADDR_STATUS, status_word);
      if (!status_word[STATUS_FRAMING_ERROR] && !status_word[STATUS_OVERFLOW])
        return;
    end
    fail($sformatf("CLEAR_FLAGS left STATUS at %h", status_word));
  endtask

  // ==========================================================================
  // Results
  // ==========================================================================

  logic [143:0] shown_coefs    = '0;
  logic [31:0]  shown_residual = '0;
  logic         shown_fault    = 1'b0;
  int           latency_worst  = 0;

  // The coefficients of a folded swath: the port values at coef_valid, then
  // the result set behind RESULT_COUNT
  task automatic check_result(input int index, input int mark);
    int           count;
    int           row;
    int           latency;
    logic         expected_fault;
    logic [143:0] expected_data;
    logic [31:0]  expected_residual;
    logic [31:0]  expected_words [7];
    logic [31:0]  value;

    count = swath_count(index);
    for (int cycle = 0; cycle < LATENCY_LIMIT && valid_total == mark; cycle++)
      @(posedge core_clk);
    if (valid_total == mark)
      fail($sformatf("no coef_valid within %0d cycles of swath %0d (count %0d)", LATENCY_LIMIT, index, count));
    latency = valid_cycle - last_beat_cycle;
    if (latency > LATENCY_LIMIT)
      fail($sformatf("coefficients of count %0d came %0d cycles after the last beat", count, latency));
    if (latency > latency_worst)
      latency_worst = latency;

    row = result_row(count);
    if (row < 0)
      fail($sformatf("no expected result for count %0d", count));
    expected_fault = result_rows[row][176];
    expected_data = expected_fault ? shown_coefs : result_coefs(row);
    expected_residual = expected_fault ? shown_residual : result_rows[row][31:0];

    // ports
    if (valid_previous !== shown_coefs)
      fail($sformatf("coef_data before the solve of count %0d was %h, the last result %h", count, valid_previous, shown_coefs));
    if (valid_fault !== expected_fault)
      fail($sformatf("coef_fault is %b for count %0d, expected %b", valid_fault, count, expected_fault));
    if (valid_data !== expected_data)
      fail($sformatf("coef_data for count %0d is %h, expected %h", count, valid_data, expected_data));

    // result registers
    for (int attempt = 0; attempt < STATUS_TRIES; attempt++) begin
      ahb_read(ADDR_RESULT_COUNT, value);
      if (int'(value) == count)
        break;
    end
    if (int'(value) != count)
      fail($sformatf("RESULT_COUNT reads %0d, expected %0d", value, count));
    expected_words[0] = {31'd0, expected_fault};
    for (int i = 0; i < 4; i++)
      expected_words[1 + i] = expected_data[32*i +: 32];
    expected_words[5] = {16'd0, expected_data[143:128]};
    expected_words[6] = expected_residual;
    for (int i = 0; i < 7; i++) begin
      ahb_read(ADDR_RESULT_STATUS + 12'(4 * i), value);
      if (value !== expected_words[i])
        fail($sformatf("result word 0x%03h for count %0d reads %h, expected %h",
                       ADDR_RESULT_STATUS + 12'(4 * i), count, value, expected_words[i]));
    end
    if (valid_total != mark + 1)
      fail($sformatf("%0d coef_valid pulses for count %0d", valid_total - mark, count));

    shown_coefs = expected_data;
    shown_residual = expected_residual;
    shown_fault = expected_fault;
    solved = 1'b1;
  endtask

  // ==========================================================================
  // Pixel stream
  // ==========================================================================

  logic [7:0] texture_reference [TEXTURE_ROWS][MAX_WIDTH];
  logic [7:0] texture_test      [TEXTURE_ROWS][MAX_WIDTH];

  function automatic logic [7:0] texture_pixel(input int x, input int row, input int seed);
    logic [31:0] value;
    value = 32'(x) * 32'd40503 + 32'(row) * 32'd2654435761 + 32'(seed) * 32'h632B_E5AB;
    value = value ^ (value >> 15);
    value = value * 32'h2C1B_3C6D;
    value = value ^ (value >> 12);
    return 8'd255 - 8'(value & TEXTURE_DEPTH);
  endfunction

  // The test image adds half the pixel itself and a quarter each of its
  // left and upper neighbours, with the rows repeating
  task automatic prepare_texture(input int seed, input int width);
    int above;
    int left;
    for (int row = 0; row < TEXTURE_ROWS; row++)
      for (int x = 0; x < width; x++)
        texture_reference[row][x] = texture_pixel(x, row, seed);
    for (int row = 0; row < TEXTURE_ROWS; row++) begin
      above = (row + TEXTURE_ROWS - 1) % TEXTURE_ROWS;
      for (int x = 0; x < width; x++) begin
        left = x > 0 ? x - 1 : 0;
        texture_test[row][x] = 8'((2 * int'(texture_reference[row][x]) + int'(texture_reference[row][left])
                                   + int'(texture_reference[above][x]) + 2) >> 2);
      end
    end
  endtask

  // {test, reference} of one pixel of a generated swath
  function automatic logic [15:0] generated_pair(input int pattern, input int parameter_value, input int y, input int x);
    if (pattern == PATTERN_FULL)
      return (y == 1 && x < parameter_value) ? 16'h0000 : 16'hFFFF;
    return {texture_test[y % TEXTURE_ROWS][x], texture_reference[y % TEXTURE_ROWS][x]};
  endfunction

  task automatic stream_swath(input int index);
    int     first;
    int     width;
    int     lines;
    int     pattern;
    int     parameter_value;
    longint accepted_before;
    logic [35:0] word;

    first = swath_first(index);
    width = swath_width(index);
    lines = swath_lines(index);
    accepted_before = beats_accepted;
    if (!at_drive_point(core_edge_time)) begin
      @(posedge core_clk);
      #(DRIVE_NS);
    end

    if (swath_beats(index) > 0) begin
      for (int beat = 0; beat < swath_beats(index); beat++) begin
        word = beat_rows[first + beat];
        s_axis_tvalid <= 1'b1;
        s_axis_tdata <= word[31:0];
        s_axis_tuser <= word[32];
        s_axis_tlast <= word[33];
        @(posedge core_clk);
        #(DRIVE_NS);
      end
    end else begin
      pattern = first >> 16;
      parameter_value = first & 16'hFFFF;
      if (pattern == PATTERN_TEXTURE)
        prepare_texture(parameter_value, width);
      else if (pattern != PATTERN_FULL)
        fail($sformatf("swath %0d has the unknown pattern %0d", index, pattern));
      if (width % LANES != 0 || width > MAX_WIDTH)
        fail($sformatf("swath %0d has the width %0d", index, width));
      for (int y = 0; y < lines; y++) begin
        for (int x = 0; x < width; x += LANES) begin
          s_axis_tvalid <= 1'b1;
          s_axis_tdata <= {generated_pair(pattern, parameter_value, y, x + 1), generated_pair(pattern, parameter_value, y, x)};
          s_axis_tuser <= x == 0;
          s_axis_tlast <= y == lines - 1 && x + LANES == width;
          @(posedge core_clk);
          #(DRIVE_NS);
        end
      end
    end
    s_axis_tvalid <= 1'b0;
    s_axis_tuser <= 1'b0;
    s_axis_tlast <= 1'b0;
    @(posedge core_clk);
    if (beats_accepted - accepted_before != swath_beat_count(index))
      fail($sformatf("swath %0d: %0d beats accepted, %0d sent", index, beats_accepted - accepted_before,
                     swath_beat_count(index)));
  endtask

  // ==========================================================================
  // Swaths
  // ==========================================================================

  task automatic process_swath(input int index);
    int    flags;
    int    mark;
    int    count;
    string source;
    flags = swath_flags(index);
    count = swath_count(index);
    if (count > 0 && !(flags & FLAG_WAIT))
      fail($sformatf("vectors: folded swath %0d does not wait for its coefficients", index));

    apply_config(index);
    mark = valid_total;
    source = swath_beats(index) > 0 ? "from the table" : "generated";
    $display("%0.3f ns cycle %0d: swath %0d, %0d x %0d pixels %s, k %0d, count %0d, status %0d",
             $realtime, core_cycle, index, swath_width(index), swath_lines(index), source, swath_k(index),
             count, swath_status(index));
    $fflush();
    stream_swath(index);
    if (swath_clear(index) && count > 0)
      clear_sent = 1'b0;

    // a discarded swath starts no solve
    if (count > 0) begin
      check_result(index, mark);
    end else begin
      wait_core_cycles(DISCARD_WAIT);
      if (valid_total != mark)
        fail($sformatf("coef_valid after the discarded swath %0d", index));
    end
    if (flags & FLAG_STATUS)
      check_status(index);
    if (flags & FLAG_CLEARFLAGS)
      clear_flags();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  task automatic settle_away_from_edges();
    while ($realtime == hclk_edge_time || $realtime == core_edge_time
           || hclk_next_edge - $realtime < EDGE_GUARD_NS || core_next_edge - $realtime < EDGE_GUARD_NS)
      #(EDGE_GUARD_NS + 0.011);
  endtask

  task automatic power_up();
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    #(2.0 * MIN_RESET_NS);
    settle_away_from_edges();
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    for (int cycle = 0; cycle < READY_LIMIT && s_axis_tready !== 1'b1; cycle++)
      @(posedge core_clk);
    if (s_axis_tready !== 1'b1)
      fail("s_axis_tready did not rise after reset");
    @(core_sample);
    coef_data_before = coef_data;
    coef_fault_before = coef_fault;
    monitor_on = 1'b1;
    wait_config_idle();
  endtask

  real watchdog_ns = 0.0;

  initial begin : watchdog
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    fail("watchdog: the run did not finish");
  end

  initial begin : main
    string  folder;
    longint total_beats;
    if (!$value$plusargs("cases=%s", folder))
      folder = "tests/cases";
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.941;
    core_high_ns = $floor(core_period_ns * 500.0) / 1000.0;
    core_low_ns = core_period_ns - core_high_ns;

    load_vectors(folder);
    total_beats = 0;
    for (int index = 0; index < swath_total; index++)
      total_beats += swath_beat_count(index);
    watchdog_ns = 1.5 * core_period_ns * real'(total_beats) + 20000.0 * real'(swath_total);
    $display("run %s: %0d swaths, %0d beats, core period %0.3f ns", test_name, swath_total, total_beats, core_period_ns);
    clocks_on = 1'b1;

    power_up();
    for (int index = 0; index < swath_total; index++)
      process_swath(index);

    if (beats_accepted != total_beats)
      fail($sformatf("%0d beats accepted, %0d in the run", beats_accepted, total_beats));
    $display("FIGURE beats %0d", beats_accepted);
    $display("FIGURE cycles %0d", core_cycle);
    $display("FIGURE coef_latency_cycles %0d", latency_worst);
    $display("BENCH PASS");
    $finish;
  end

endmodule
