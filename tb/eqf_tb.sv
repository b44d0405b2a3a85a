// ----------------------------------------------------------------------------
// eqf_tb.sv  Self-checking top-level testbench
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module eqf_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int  LANES          = 2;
  localparam int  MAX_BEATS      = 32768;
  localparam int  MAX_SWATHS     = 128;
  localparam int  MAX_RESULTS    = 256;
  localparam int  MAX_COUNT      = 128;
  localparam int  MAX_TRANSFERS  = 24;
  localparam int  QUEUE_SIZE     = 16;
  localparam int  LATENCY_LIMIT  = 4000;
  localparam int  LATENCY_ONE    = 1366;
  localparam int  READY_LIMIT    = 16;
  localparam int  AHB_RESET_WAITS = 1;
  localparam int  STATUS_TIMEOUT = 1500;
  localparam real MIN_RESET_NS   = 10.0;
  localparam real HCLK_PERIOD_NS = 2.5;
  localparam real SAMPLE_NS      = 0.02;
  localparam real DRIVE_NS       = 0.1;
  localparam real EDGE_GUARD_NS  = 0.05;

  // register offsets
  localparam logic [11:0] ADDR_ID            = 12'h000;
  localparam logic [11:0] ADDR_CTRL          = 12'h004;
  localparam logic [11:0] ADDR_LOAD          = 12'h008;
  localparam logic [11:0] ADDR_COMMAND       = 12'h00C;
  localparam logic [11:0] ADDR_STATUS        = 12'h010;
  localparam logic [11:0] ADDR_WIDTH         = 12'h014;
  localparam logic [11:0] ADDR_SWATH_COUNT   = 12'h018;
  localparam logic [11:0] ADDR_CONFIG_COUNT  = 12'h01C;
  localparam logic [11:0] ADDR_RESULT_COUNT  = 12'h020;
  localparam logic [11:0] ADDR_RESULT_STATUS = 12'h024;
  localparam logic [11:0] ADDR_COEF_0_1      = 12'h028;
  localparam logic [11:0] ADDR_COEF_2_3      = 12'h02C;
  localparam logic [11:0] ADDR_COEF_4_5      = 12'h030;
  localparam logic [11:0] ADDR_COEF_6_7      = 12'h034;
  localparam logic [11:0] ADDR_COEF_8        = 12'h038;
  localparam logic [11:0] ADDR_RESIDUAL      = 12'h03C;

  // STATUS bits
  localparam int STATUS_CORE_RESET    = 0;
  localparam int STATUS_CONFIG_BUSY   = 1;
  localparam int STATUS_CONFIGURED    = 2;
  localparam int STATUS_FRAMING_ERROR = 4;
  localparam int STATUS_OVERFLOW      = 5;
  localparam int STATUS_CLEAR_PENDING = 6;
  localparam int STATUS_SOLVED        = 8;
  localparam logic [31:0] STATUS_USED = 32'h0000_0177;

  localparam logic [31:0] ID_VALUE    = 32'h4551_4602;
  localparam logic [31:0] CTRL_RESET  = 32'h0000_0030;
  localparam logic [31:0] CTRL_USED   = 32'h0000_0071;
  localparam logic [31:0] CLEAR_LAGS  = 32'h0000_0001;
  localparam logic [31:0] CLEAR_FLAGS = 32'h0000_0002;

  localparam logic [11:0] UNMAPPED [6] = '{12'h040, 12'h044, 12'h0FC, 12'h100, 12'h800, 12'hFFC};

  // swath flags and actions of the vector tables
  localparam int FLAG_GAPS          = 1;
  localparam int FLAG_WAIT          = 2;
  localparam int FLAG_STATUS        = 4;
  localparam int FLAG_CLEARFLAGS    = 8;
  localparam int ACTION_MIDCLEAR    = 1;
  localparam int ACTION_UPDATECLEAR = 2;
  localparam int ACTION_SOLVELOAD   = 3;
  localparam int ACTION_MIDLOAD     = 4;
  localparam int ACTION_PAIRWRITE   = 5;
  localparam int ACTION_SHADOW      = 6;

  // AHB-Lite transfer types
  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_BUSY   = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;

  // ==========================================================================
  // Run selection
  // ==========================================================================

  string test_name      = "";
  int    seed           = 1;
  bit    verbose        = 1'b0;
  real   core_period_ns = 0.941;
  real   core_high_ns   = 0.470;
  real   core_low_ns    = 0.471;
  real   core_start_ns  = 0.3;
  real   hclk_start_ns  = 0.9;
  real   watchdog_ns    = 0.0;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Every output is sampled SAMPLE_NS before the rising edge, and inputs
  // change DRIVE_NS after it. Inputs driven at the edge itself would race
  // the registers behind the design's clock gates, whose clock rises a few
  // delta cycles later.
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
    core_next_edge = core_start_ns;
    #(core_start_ns);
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
    hclk_next_edge = hclk_start_ns;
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

  function automatic bit at_core_drive_point();
    real offset;
    offset = $realtime - core_edge_time - DRIVE_NS;
    return offset > -0.0005 && offset < 0.0005;
  endfunction

  function automatic bit at_hclk_drive_point();
    real offset;
    offset = $realtime - hclk_edge_time - DRIVE_NS;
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
  // Reporting and random numbers
  // ==========================================================================

  function automatic void fail(input string message);
    $display("BENCH FAIL test=%s t=%0.3f ns: %s", test_name, $realtime, message);
    $fatal(1, "testbench check failed");
  endfunction

  // Own generator, so that every simulator draws the same stimulus
  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    logic [31:0] value;
    value = next_random();
    return int'(value % 32'(limit));
  endfunction

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [35:0]  beat_rows   [MAX_BEATS];
  logic [167:0] swath_rows  [MAX_SWATHS];
  logic [203:0] result_rows [MAX_RESULTS];
  int           swath_total  = 0;
  int           result_total = 0;

  task automatic load_vectors(input string name);
    $readmemh({"tests/cases/", name, ".beats.hex"}, beat_rows);
    $readmemh({"tests/cases/", name, ".swaths.hex"}, swath_rows);
    $readmemh({"tests/cases/", name, ".results.hex"}, result_rows);

    swath_total = 0;
    while (swath_total < MAX_SWATHS && swath_rows[swath_total][127:120] !== 8'hFF)
      swath_total++;
    result_total = 0;
    while (result_total < MAX_RESULTS && result_rows[result_total][203:196] !== 8'hFF)
      result_total++;
    if (swath_total == 0 || swath_total == MAX_SWATHS || result_total == MAX_RESULTS)
      fail({"vectors of ", name, " are missing or lack their end row"});
  endtask

  // swath table fields
  function automatic int swath_first(input int index);
    return int'(swath_rows[index][167:148]);
  endfunction

  function automatic int swath_beats(input int index);
    return int'(swath_rows[index][147:128]);
  endfunction

  function automatic int swath_segment(input int index);
    return int'(swath_rows[index][127:120]);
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

  function automatic int swath_status(input int index);
    return int'(swath_rows[index][11:8]);
  endfunction

  function automatic int swath_flags(input int index);
    return int'(swath_rows[index][7:4]);
  endfunction

  function automatic int swath_action(input int index);
    return int'(swath_rows[index][3:0]);
  endfunction

  function automatic logic [31:0] swath_ctrl(input int index);
    logic [2:0] k_minus_1;
    k_minus_1 = 3'(swath_k(index) - 1);
    return {25'd0, k_minus_1, 3'd0, swath_enable(index)};
  endfunction

  // result table fields
  function automatic int result_row(input int segment_number, input int count);
    for (int row = 0; row < result_total; row++)
      if (int'(result_rows[row][203:196]) == segment_number && int'(result_rows[row][195:180]) == count)
        return row;
    return -1;
  endfunction

  function automatic bit result_fault(input int row);
    return result_rows[row][176];
  endfunction

  function automatic logic [143:0] result_coefs(input int row);
    logic [143:0] coefs;
    for (int i = 0; i < 9; i++)
      coefs[16*i +: 16] = result_rows[row][160 - 16*i +: 16];
    return coefs;
  endfunction

  function automatic logic [31:0] result_residual(input int row);
    return result_rows[row][31:0];
  endfunction

  // ==========================================================================
  // Core-side state
  // ==========================================================================

  int           core_cycle          = 0;
  bit           core_checks         = 1'b0;
  bit           core_ready_seen     = 1'b0;
  bit           expect_zero_outputs = 1'b0;
  logic         core_rst_n_before   = 1'b0;
  logic [143:0] coef_data_before    = '0;
  logic         coef_fault_before   = 1'b0;
  logic         coef_valid_before   = 1'b0;
  int           core_release_cycle  = 0;
  int           ready_cycles_last   = 0;
  int           ready_cycles_worst  = 0;
  int           hresetn_release_cycle = 0;
  real          hresetn_release_time  = 0.0;

  // coefficients waiting for their RESULT_COUNT
  int           valid_cycle  [QUEUE_SIZE];
  logic [143:0] valid_data   [QUEUE_SIZE];
  logic [143:0] valid_before [QUEUE_SIZE];
  logic         valid_fault  [QUEUE_SIZE];
  int           queue_head        = 0;
  int           queue_tail        = 0;
  int           coef_valid_total  = 0;
  bit           solved_in_segment = 1'b0;

  // swaths of the current segment (since the last core reset)
  int           segment          = 0;
  int           folded_streamed  = 0;
  int           covered          = 0;
  int           end_cycle [MAX_COUNT];
  bit           isolated  [MAX_COUNT];
  int           latency_worst    = 0;
  int           latency_one      = 0;

  // results confirmed over AHB-Lite
  int           last_count       = 0;
  logic [143:0] shown_coefs      = '0;
  logic [31:0]  shown_residual   = '0;
  logic         shown_fault      = 1'b0;

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  // ==========================================================================
  // Result checking
  // ==========================================================================

  function automatic void cover_counts(input int count, input int cycle);
    int latency;
    for (int m = covered + 1; m <= count; m++) begin
      latency = cycle - end_cycle[m];
      if (latency > LATENCY_LIMIT)
        fail($sformatf("coefficients for swath count %0d came %0d cycles after its last beat", m, latency));
      if (latency > latency_worst)
        latency_worst = latency;

      // a swath that finds the solver idle takes the fixed latency
      if (isolated[m] && m == count) begin
        if (latency != LATENCY_ONE)
          fail($sformatf("swath count %0d found the solver idle and took %0d cycles, not %0d", m, latency, LATENCY_ONE));
        latency_one = latency;
      end
    end
    if (count > covered)
      covered = count;
  endfunction

  // A coef_valid whose status was overtaken by a later solve, or cut by a
  // core reset, must still match the model at some count after the last one.
  function automatic void check_unconfirmed(input int slot, input int upper);
    int  row;
    bit  match;
    for (int n = last_count + 1; n < upper; n++) begin
      row = result_row(segment, n);
      if (row < 0)
        continue;
      if (result_fault(row))
        match = valid_fault[slot] && valid_data[slot] === valid_before[slot];
      else
        match = !valid_fault[slot] && valid_data[slot] === result_coefs(row);
      if (match) begin
        if (!result_fault(row)) begin
          shown_coefs = result_coefs(row);
          shown_residual = result_residual(row);
        end
        shown_fault = result_fault(row);
        last_count = n;
        cover_counts(n, valid_cycle[slot]);
        return;
      end
    end
    fail($sformatf("coef_valid at cycle %0d (data %h, fault %b) matches no result of counts %0d to %0d",
                   valid_cycle[slot], valid_data[slot], valid_fault[slot], last_count + 1, upper - 1));
  endfunction

  function automatic void flush_results();
    while (queue_head != queue_tail) begin
      check_unconfirmed(queue_head % QUEUE_SIZE, folded_streamed + 1);
      queue_head++;
    end
  endfunction

  // words: RESULT_COUNT, RESULT_STATUS, COEF_0_1 .. COEF_8, RESIDUAL
  function automatic void check_result_set(input logic [31:0] words [8]);
    int           count;
    int           slot;
    int           row;
    logic         expected_fault;
    logic [143:0] expected_data;
    logic [31:0]  expected_residual;
    logic [31:0]  expected_words [8];

    count = int'(words[0]);
    if (verbose)
      $display("%0.3f ns: result set count %0d status %h coefficients %h %h %h %h %h residual %h",
               $realtime, count, words[1], words[2], words[3], words[4], words[5], words[6], words[7]);
    if (count == 0)
      return;

    // unchanged count: the shadow set must still be the one confirmed
    if (count == last_count) begin
      expected_words[1] = {31'd0, shown_fault};
      expected_words[2] = shown_coefs[31:0];
      expected_words[3] = shown_coefs[63:32];
      expected_words[4] = shown_coefs[95:64];
      expected_words[5] = shown_coefs[127:96];
      expected_words[6] = {16'd0, shown_coefs[143:128]};
      expected_words[7] = shown_residual;
      for (int i = 1; i < 8; i++)
        if (words[i] !== expected_words[i])
          fail($sformatf("result word %0d reads %h with RESULT_COUNT %0d unchanged, expected %h",
                         i, words[i], count, expected_words[i]));
      return;
    end

    if (queue_head == queue_tail)
      fail($sformatf("RESULT_COUNT changed to %0d without a coef_valid", count));
    if (count < last_count || count > folded_streamed)
      fail($sformatf("RESULT_COUNT %0d outside %0d to %0d", count, last_count + 1, folded_streamed));

    // solves whose status was overtaken
    while (queue_tail - queue_head > 1) begin
      check_unconfirmed(queue_head % QUEUE_SIZE, count);
      queue_head++;
    end
    slot = queue_head % QUEUE_SIZE;
    queue_head++;

    row = result_row(segment, count);
    if (row < 0)
      fail($sformatf("no expected result for segment %0d count %0d", segment, count));
    expected_fault = result_fault(row);
    expected_data = expected_fault ? shown_coefs : result_coefs(row);
    expected_residual = expected_fault ? shown_residual : result_residual(row);

    // ports
    if (valid_before[slot] !== shown_coefs)
      fail($sformatf("coef_data before the solve of count %0d was %h, the last result %h",
                     count, valid_before[slot], shown_coefs));
    if (valid_fault[slot] !== expected_fault)
      fail($sformatf("coef_fault is %b for count %0d, expected %b", valid_fault[slot], count, expected_fault));
    if (valid_data[slot] !== expected_data)
      fail($sformatf("coef_data for count %0d is %h, expected %h", count, valid_data[slot], expected_data));

    // result registers
    expected_words[1] = {31'd0, expected_fault};
    expected_words[2] = expected_data[31:0];
    expected_words[3] = expected_data[63:32];
    expected_words[4] = expected_data[95:64];
    expected_words[5] = expected_data[127:96];
    expected_words[6] = {16'd0, expected_data[143:128]};
    expected_words[7] = expected_residual;
    for (int i = 1; i < 8; i++)
      if (words[i] !== expected_words[i])
        fail($sformatf("result word %0d for count %0d reads %h, expected %h", i, count, words[i], expected_words[i]));

    shown_coefs = expected_data;
    shown_residual = expected_residual;
    shown_fault = expected_fault;
    last_count = count;
    cover_counts(count, valid_cycle[slot]);
  endfunction

  // ==========================================================================
  // Core-side monitor
  // ==========================================================================

  always @(core_sample) begin
    if (core_checks) begin

      // nothing is accepted or produced in reset
      if (!core_rst_n && !core_rst_n_before && s_axis_tready !== 1'b0)
        fail("s_axis_tready is high while core_rst_n is low");
      if (!core_rst_n && !core_rst_n_before && coef_valid !== 1'b0)
        fail("coef_valid is high while core_rst_n is low");

      if (core_ready_seen) begin
        if ($isunknown({s_axis_tready, coef_valid, coef_fault, coef_data}))
          fail("unknown value on a core-side output");
        if (s_axis_tready !== 1'b1)
          fail("s_axis_tready fell outside a core reset");

        // coefficients change only with coef_valid
        if (coef_valid) begin
          if (coef_valid_before)
            fail("coef_valid is high for more than one cycle");
          if (queue_tail - queue_head >= QUEUE_SIZE)
            fail("too many results without a RESULT_COUNT");
          valid_cycle[queue_tail % QUEUE_SIZE] = core_cycle;
          valid_data[queue_tail % QUEUE_SIZE] = coef_data;
          valid_before[queue_tail % QUEUE_SIZE] = coef_data_before;
          valid_fault[queue_tail % QUEUE_SIZE] = coef_fault;
          queue_tail++;
          coef_valid_total++;
          solved_in_segment = 1'b1;
          if (verbose)
            $display("%0.3f ns cycle %0d: coef_valid fault %b data %h", $realtime, core_cycle, coef_fault, coef_data);
        end else if (coef_data !== coef_data_before || coef_fault !== coef_fault_before) begin
          fail("coef_data or coef_fault changed without coef_valid");
        end
      end else if (core_rst_n && s_axis_tready === 1'b1) begin

        // first ready cycle after a core reset
        core_ready_seen = 1'b1;
        ready_cycles_last = core_cycle - core_release_cycle;
        if (expect_zero_outputs) begin
          if (coef_data !== '0 || coef_fault !== 1'b0 || coef_valid !== 1'b0)
            fail("coefficient outputs are not at their reset values after a core reset");
          expect_zero_outputs = 1'b0;
        end
      end

      // results must reach the registers, and every swath its coefficients
      if (queue_head != queue_tail
          && core_cycle - valid_cycle[queue_head % QUEUE_SIZE] > STATUS_TIMEOUT
          && core_cycle - hresetn_release_cycle > STATUS_TIMEOUT)
        fail($sformatf("RESULT_COUNT did not follow the coef_valid of cycle %0d", valid_cycle[queue_head % QUEUE_SIZE]));
      if (covered < folded_streamed && core_cycle - end_cycle[covered + 1] > LATENCY_LIMIT + STATUS_TIMEOUT)
        fail($sformatf("swath count %0d has no coefficients %0d cycles after its last beat",
                       covered + 1, core_cycle - end_cycle[covered + 1]));
    end

    core_rst_n_before = core_rst_n;
    coef_data_before = coef_data;
    coef_fault_before = coef_fault;
    coef_valid_before = coef_valid;
  end

  // ==========================================================================
  // AHB-Lite interconnect model and protocol checks
  // ==========================================================================

  // hready is the data-phase slave's ready, as a decoder would give it
  logic       dut_data_phase    = 1'b0;
  int         other_wait_cycles = 0;
  int         other_wait_left   = 0;
  logic       hready_sampled    = 1'b1;
  logic       hsel_sampled      = 1'b0;
  logic [1:0] htrans_sampled    = HTRANS_IDLE;
  bit         ahb_checks        = 1'b0;
  logic       hresetn_before    = 1'b0;
  logic       error_first_before = 1'b0;

  assign hready = dut_data_phase ? hreadyout : (other_wait_left == 0);

  always @(hclk_sample) begin
    hready_sampled = hready;
    hsel_sampled = hsel;
    htrans_sampled = htrans;

    if (ahb_checks) begin
      if (!hresetn) begin
        if (!hresetn_before && (hreadyout !== 1'b1 || hresp !== 1'b0))
          fail($sformatf("hreadyout is %b and hresp %b while hresetn is low", hreadyout, hresp));
        error_first_before = 1'b0;
      end else begin
        if ($isunknown({hreadyout, hresp}))
          fail("unknown value on hreadyout or hresp");
        if (!dut_data_phase && (hreadyout !== 1'b1 || hresp !== 1'b0))
          fail("hreadyout low or hresp high without a data phase");

        // ERROR takes exactly two cycles
        if (hresp && !hreadyout && error_first_before)
          fail("first cycle of an ERROR response repeated");
        if (hresp && hreadyout && !error_first_before)
          fail("ERROR response in a single cycle");
        if (error_first_before && !(hresp && hreadyout))
          fail("ERROR response not completed in its second cycle");
        error_first_before = hresp && !hreadyout;
      end
    end
    hresetn_before = hresetn;
  end

  always @(posedge hclk) begin
    #(DRIVE_NS);
    if (!hresetn) begin
      dut_data_phase = 1'b0;
      other_wait_left = 0;
    end else if (hready_sampled) begin
      dut_data_phase = hsel_sampled;
      other_wait_left = (!hsel_sampled && htrans_sampled[1]) ? other_wait_cycles : 0;
    end else if (other_wait_left > 0) begin
      other_wait_left = other_wait_left - 1;
    end
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  logic        transfer_sel       [MAX_TRANSFERS];
  logic [1:0]  transfer_trans     [MAX_TRANSFERS];
  logic        transfer_write     [MAX_TRANSFERS];
  logic [2:0]  transfer_size      [MAX_TRANSFERS];
  logic [11:0] transfer_addr      [MAX_TRANSFERS];
  logic [31:0] transfer_wdata     [MAX_TRANSFERS];
  logic        transfer_cancel    [MAX_TRANSFERS];
  logic [31:0] transfer_rdata     [MAX_TRANSFERS];
  logic        transfer_error     [MAX_TRANSFERS];
  logic        transfer_done      [MAX_TRANSFERS];
  logic        transfer_cancelled [MAX_TRANSFERS];
  int          transfer_waits     [MAX_TRANSFERS];
  real         transfer_accepted  [MAX_TRANSFERS];
  int          transfer_count     = 0;
  bit          bus_busy           = 1'b0;

  function automatic void transfer_clear();
    transfer_count = 0;
  endfunction

  function automatic void transfer_add(input logic select, input logic [1:0] trans, input logic write,
                                   input logic [2:0] size, input logic [11:0] address,
                                   input logic [31:0] data, input logic cancel_on_error);
    if (transfer_count >= MAX_TRANSFERS)
      fail("too many transfers in one sequence");
    transfer_sel[transfer_count] = select;
    transfer_trans[transfer_count] = trans;
    transfer_write[transfer_count] = write;
    transfer_size[transfer_count] = size;
    transfer_addr[transfer_count] = address;
    transfer_wdata[transfer_count] = data;
    transfer_cancel[transfer_count] = cancel_on_error;
    transfer_count++;
  endfunction

  function automatic void transfer_add_read(input logic [11:0] address);
    transfer_add(1'b1, HTRANS_NONSEQ, 1'b0, 3'd2, address, '0, 1'b0);
  endfunction

  function automatic void transfer_add_write(input logic [11:0] address, input logic [31:0] data);
    transfer_add(1'b1, HTRANS_NONSEQ, 1'b1, 3'd2, address, data, 1'b0);
  endfunction

  function automatic void transfer_add_idle();
    transfer_add(1'b0, HTRANS_IDLE, 1'b0, 3'd2, '0, '0, 1'b0);
  endfunction

  function automatic void drive_address(input int index);
    hsel <= transfer_sel[index];
    htrans <= transfer_trans[index];
    hwrite <= transfer_write[index];
    hsize <= transfer_size[index];
    haddr <= transfer_addr[index];
  endfunction

  function automatic void drive_idle();
    logic [31:0] junk;
    junk = next_random();
    hsel <= 1'b0;
    htrans <= HTRANS_IDLE;
    hwrite <= junk[31];
    hsize <= 3'd2;
    haddr <= junk[11:0];
  endfunction

  task automatic bus_acquire();
    while (bus_busy)
      @(posedge hclk);
    bus_busy = 1'b1;
  endtask

  function automatic void bus_release();
    bus_busy = 1'b0;
  endfunction

  // Runs the transfer list, pipelined. With present_now the first address
  // phase is driven at once (a first-cycle access after a reset), else at
  // the next rising edge.
  task automatic ahb_execute_body(input bit present_now, output bit aborted);
    int          address_index;
    int          data_index;
    int          stall;
    logic        ready;
    logic        response;
    logic [31:0] read_data;

    aborted = 1'b0;
    for (int i = 0; i < transfer_count; i++) begin
      transfer_rdata[i] = '0;
      transfer_error[i] = 1'b0;
      transfer_done[i] = 1'b0;
      transfer_cancelled[i] = 1'b0;
      transfer_waits[i] = 0;
      transfer_accepted[i] = 0.0;
    end

    if (!at_hclk_drive_point() && (!present_now || hclk_next_edge - $realtime < EDGE_GUARD_NS)) begin
      @(posedge hclk);
      #(DRIVE_NS);
    end
    if (!hresetn) begin
      aborted = 1'b1;
      return;
    end
    address_index = 0;
    data_index = -1;
    stall = 0;
    drive_address(0);

    forever begin
      @(hclk_sample);
      ready = hready;
      response = dut_data_phase ? hresp : 1'b0;
      read_data = hrdata;
      @(posedge hclk);
      #(DRIVE_NS);
      if (!hresetn) begin
        drive_idle();
        aborted = 1'b1;
        return;
      end

      // wait state, or the first cycle of an ERROR response
      if (ready !== 1'b1) begin
        stall++;
        if (stall > 64)
          fail("hready low for 64 cycles");
        if (data_index >= 0) begin
          transfer_waits[data_index]++;
          if (response === 1'b1 && address_index < transfer_count && transfer_cancel[address_index]
              && !transfer_cancelled[address_index]) begin
            transfer_cancelled[address_index] = 1'b1;
            drive_idle();
          end
        end
        continue;
      end
      stall = 0;

      // data phase ends
      if (data_index >= 0) begin
        transfer_done[data_index] = !transfer_cancelled[data_index];
        transfer_error[data_index] = response;
        transfer_rdata[data_index] = read_data;
      end
      if (address_index >= transfer_count)
        break;

      // address phase becomes the data phase
      data_index = address_index;
      transfer_accepted[data_index] = hclk_edge_time;
      if (transfer_write[data_index] && !transfer_cancelled[data_index])
        hwdata <= transfer_wdata[data_index];
      else
        hwdata <= next_random();
      address_index++;
      if (address_index < transfer_count)
        drive_address(address_index);
      else
        drive_idle();
    end
    drive_idle();
  endtask

  // One process runs every transfer list, so that callers stay small
  bit ahb_request     = 1'b0;
  bit ahb_present_now = 1'b0;
  bit ahb_aborted     = 1'b0;

  task automatic ahb_execute(input bit present_now, output bit aborted);
    ahb_present_now = present_now;
    ahb_request = 1'b1;
    wait (!ahb_request);
    aborted = ahb_aborted;
  endtask

  initial begin : ahb_server
    forever begin
      wait (ahb_request);
      ahb_execute_body(ahb_present_now, ahb_aborted);
      ahb_request = 1'b0;
    end
  end

  // ==========================================================================
  // Register access
  // ==========================================================================

  logic [31:0] shadow_ctrl           = CTRL_RESET;
  logic [31:0] shadow_load           = '0;
  bit          clear_sent            = 1'b0;
  bit          config_awaiting       = 1'b0;
  bit          config_user_pending   = 1'b0;
  bit          config_known          = 1'b1;
  int          expected_config_count = 0;
  int          config_count_before   = -1;
  int          stream_swath_index    = -1;

  // Every configuration write is a capture. CONFIG_COUNT is judged only
  // once the first swath that started after the newest capture has folded.
  function automatic void note_config_capture();
    config_awaiting = 1'b1;
    config_user_pending = 1'b0;
    config_known = 1'b0;
  endfunction

  function automatic void note_write(input logic [11:0] address, input logic [31:0] data);
    case (address)
      ADDR_CTRL: shadow_ctrl = data & CTRL_USED;
      ADDR_LOAD: shadow_load = data;
      ADDR_COMMAND: begin
        if (data[0])
          clear_sent = 1'b1;
      end
      default: ;
    endcase
    if (address == ADDR_CTRL || address == ADDR_LOAD || address == ADDR_COMMAND)
      note_config_capture();
  endfunction

  // Edge after the last hresetn release at which an address phase was
  // sampled, counting from 1; 0 where the edge lies too close to call
  function automatic int edge_after_reset(input real accepted);
    real since;
    real phase;
    since = accepted - hresetn_release_time;
    if (since <= 0.0)
      return 0;
    phase = since - HCLK_PERIOD_NS * $floor(since / HCLK_PERIOD_NS);
    if (phase < 0.05 || phase > HCLK_PERIOD_NS - 0.05)
      return 0;
    return 1 + int'($floor(since / HCLK_PERIOD_NS));
  endfunction

  // OKAY with no wait state; one more in a transfer sampled at the first or
  // second hclk edge after hresetn rises
  function automatic void check_transfer(input int index, input bit expect_error, input string what);
    int edge_number;
    int extra;
    edge_number = edge_after_reset(transfer_accepted[index]);
    extra = (edge_number == 1 || edge_number == 2) ? AHB_RESET_WAITS : 0;
    if (!transfer_done[index])
      fail({what, ": transfer did not complete"});
    if (expect_error) begin
      if (!transfer_error[index])
        fail({what, ": OKAY where ERROR was expected"});
      if (edge_number != 0 && transfer_waits[index] != 1 + extra)
        fail($sformatf("%s: ERROR response with %0d wait cycles at edge %0d after hresetn", what, transfer_waits[index], edge_number));
    end else begin
      if (transfer_error[index])
        fail({what, ": ERROR response"});
      if (edge_number != 0 && transfer_waits[index] != extra)
        fail($sformatf("%s: OKAY after %0d wait states at edge %0d after hresetn", what, transfer_waits[index], edge_number));
      if (!transfer_write[index] && $isunknown(transfer_rdata[index]))
        fail({what, ": unknown hrdata"});
    end
  endfunction

  function automatic void check_list(input string what);
    for (int i = 0; i < transfer_count; i++) begin
      if (transfer_sel[i] && transfer_trans[i][1] && !transfer_cancelled[i]) begin
        check_transfer(i, 1'b0, $sformatf("%s, transfer %0d at 0x%03h", what, i, transfer_addr[i]));
        if (transfer_write[i])
          note_write(transfer_addr[i], transfer_wdata[i]);
      end
    end
  endfunction

  task automatic ahb_single(input logic write, input logic [11:0] address, input logic [2:0] size,
                            input logic [31:0] data, input bit expect_error, output logic [31:0] read_data);
    bit aborted;
    bus_acquire();
    transfer_clear();
    transfer_add(1'b1, HTRANS_NONSEQ, write, size, address, data, 1'b0);
    ahb_execute(1'b0, aborted);
    bus_release();
    if (aborted)
      fail($sformatf("transfer at 0x%03h cut by hresetn", address));
    check_transfer(0, expect_error, $sformatf("%s of 0x%03h size %0d", write ? "write" : "read", address, size));
    if (write && !expect_error)
      note_write(address, data);
    read_data = transfer_rdata[0];
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    ahb_single(1'b1, address, 3'd2, data, 1'b0, unused);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    ahb_single(1'b0, address, 3'd2, '0, 1'b0, data);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    ahb_read(address, value);
    if (value !== expected)
      fail($sformatf("register 0x%03h reads %h, expected %h", address, value, expected));
  endtask

  // ==========================================================================
  // Result poller
  // ==========================================================================

  bit poll_enable = 1'b0;

  task automatic poll_results();
    bit          aborted;
    int          segment_before;
    logic [31:0] words [8];

    segment_before = segment;
    bus_busy = 1'b1;
    transfer_clear();
    transfer_add_read(ADDR_RESULT_COUNT);
    transfer_add_read(ADDR_RESULT_STATUS);
    transfer_add_read(ADDR_COEF_0_1);
    transfer_add_read(ADDR_COEF_2_3);
    transfer_add_read(ADDR_COEF_4_5);
    transfer_add_read(ADDR_COEF_6_7);
    transfer_add_read(ADDR_COEF_8);
    transfer_add_read(ADDR_RESIDUAL);
    ahb_execute(1'b0, aborted);
    bus_busy = 1'b0;
    if (aborted || segment != segment_before)
      return;
    check_list("result poll");
    for (int i = 0; i < 8; i++)
      words[i] = transfer_rdata[i];
    check_result_set(words);
  endtask

  initial begin : result_poller
    forever begin
      @(posedge hclk);
      if (poll_enable && hresetn && !bus_busy && queue_head != queue_tail
          && $realtime - hresetn_release_time > 4.0 * HCLK_PERIOD_NS)
        poll_results();
    end
  end

  // ==========================================================================
  // Pixel stream
  // ==========================================================================

  bit stream_abort       = 1'b0;
  int stream_beat_index  = 0;
  int beats_accepted     = 0;
  int first_accept_cycle = -1;
  int last_accept_cycle  = -1;

  function automatic void stream_junk();
    logic [31:0] junk;
    junk = next_random();
    s_axis_tvalid <= 1'b0;
    s_axis_tdata <= next_random();
    s_axis_tuser <= junk[0];
    s_axis_tlast <= junk[1];
  endfunction

  function automatic int gap_length();
    int choice;
    choice = random_below(100);
    if (choice < 70)
      return 1;
    if (choice < 90)
      return 2 + random_below(3);
    return 5 + random_below(36);
  endfunction

  function automatic void swath_started(input int index);
    if (swath_segment(index) != segment)
      fail($sformatf("vectors out of step: swath %0d belongs to segment %0d, the bench is in %0d",
                     index, swath_segment(index), segment));
    if (swath_ctrl(index) != shadow_ctrl || swath_load(index) != shadow_load || swath_clear(index) != clear_sent)
      fail($sformatf("vectors out of step: swath %0d starts with CTRL %h LOAD %h clear %b, programmed %h %h %b",
                     index, swath_ctrl(index), swath_load(index), swath_clear(index), shadow_ctrl, shadow_load, clear_sent));
    if (swath_clear(index) && swath_count(index) > 0)
      clear_sent = 1'b0;
    if (config_awaiting) begin
      config_user_pending = 1'b1;
      config_awaiting = 1'b0;
    end
  endfunction

  function automatic void swath_ended(input int index, input int cycle);
    int count;
    count = swath_count(index);
    if (count > 0) begin
      if (count != folded_streamed + 1 || count >= MAX_COUNT)
        fail($sformatf("vectors out of step: swath %0d has count %0d after %0d", index, count, folded_streamed));
      end_cycle[count] = cycle;
      isolated[count] = covered == count - 1 && queue_head == queue_tail;
      folded_streamed = count;
      if (verbose)
        $display("%0.3f ns cycle %0d: swath %0d ends, count %0d", $realtime, cycle, index, count);
      if (config_user_pending) begin
        expected_config_count = count;
        config_user_pending = 1'b0;
        config_known = 1'b1;
      end
    end
  endfunction

  // Streams one swath. Consecutive calls continue without an idle cycle.
  task automatic stream_swath_body(input int index, output bit aborted);
    int          first;
    int          beats;
    bit          gaps;
    logic [35:0] word;
    logic        ready;
    int          cycle;

    first = swath_first(index);
    beats = swath_beats(index);
    gaps = (swath_flags(index) & FLAG_GAPS) != 0;
    aborted = 1'b0;
    stream_abort = 1'b0;
    stream_swath_index = index;
    stream_beat_index = 0;
    if (!at_core_drive_point()) begin
      @(posedge core_clk);
      #(DRIVE_NS);
    end

    for (int beat = 0; beat < beats; beat++) begin

      // random pause before the beat
      if (gaps && random_below(4) == 0) begin
        repeat (gap_length()) begin
          stream_junk();
          @(posedge core_clk);
          #(DRIVE_NS);
        end
      end

      // present the beat until it is taken
      word = beat_rows[first + beat];
      s_axis_tvalid <= 1'b1;
      s_axis_tdata <= word[31:0];
      s_axis_tuser <= word[32];
      s_axis_tlast <= word[33];
      forever begin
        @(core_sample);
        ready = s_axis_tready;
        cycle = core_cycle;
        @(posedge core_clk);
        #(DRIVE_NS);
        if (stream_abort) begin
          stream_junk();
          aborted = 1'b1;
          stream_swath_index = -1;
          return;
        end
        if (ready === 1'b1)
          break;
      end

      // accepted
      beats_accepted++;
      if (first_accept_cycle < 0)
        first_accept_cycle = cycle;
      last_accept_cycle = cycle;
      stream_beat_index = beat + 1;
      if (beat == 0)
        swath_started(index);
      if (word[33])
        swath_ended(index, cycle);
    end
    stream_junk();
    stream_swath_index = -1;
  endtask

  bit stream_request       = 1'b0;
  int stream_request_index = 0;
  bit stream_aborted       = 1'b0;

  task automatic stream_swath(input int index, output bit aborted);
    stream_request_index = index;
    stream_request = 1'b1;
    wait (!stream_request);
    aborted = stream_aborted;
  endtask

  initial begin : stream_server
    forever begin
      wait (stream_request);
      stream_swath_body(stream_request_index, stream_aborted);
      stream_request = 1'b0;
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Reset edges are kept off the clock edges, so that the first cycle after
  // a release is the same cycle in every simulator.
  task automatic settle_away_from_edges();
    while ($realtime == hclk_edge_time || $realtime == core_edge_time
           || hclk_next_edge - $realtime < EDGE_GUARD_NS || core_next_edge - $realtime < EDGE_GUARD_NS)
      #(EDGE_GUARD_NS + 0.011);
  endtask

  function automatic void core_reset_assert();
    core_rst_n = 1'b0;
    stream_abort = 1'b1;
    core_ready_seen = 1'b0;
    expect_zero_outputs = 1'b1;
    flush_results();
    segment++;
    folded_streamed = 0;
    covered = 0;
    last_count = 0;
    shown_coefs = '0;
    shown_residual = '0;
    shown_fault = 1'b0;
    solved_in_segment = 1'b0;
    clear_sent = 1'b0;
    expected_config_count = 0;
    note_config_capture();
  endfunction

  function automatic void core_reset_release();
    core_rst_n = 1'b1;
    core_release_cycle = core_cycle;
  endfunction

  // The master and the decoder are reset with the fabric, so the bus goes
  // IDLE at once
  function automatic void fabric_reset_assert();
    if (config_known)
      config_count_before = expected_config_count;
    else
      config_count_before = core_rst_n ? -1 : 0;
    hresetn = 1'b0;
    drive_idle();
    dut_data_phase = 1'b0;
    other_wait_left = 0;
    shadow_ctrl = CTRL_RESET;
    shadow_load = '0;
    note_config_capture();
  endfunction

  function automatic void fabric_reset_release();
    hresetn = 1'b1;
    hresetn_release_time = $realtime;
    hresetn_release_cycle = core_cycle;
  endfunction

  task automatic wait_core_ready(input bit limited);
    for (int cycle = 0; cycle < 400; cycle++) begin
      if (core_ready_seen) begin
        if (limited && ready_cycles_last > READY_LIMIT)
          fail($sformatf("s_axis_tready rose %0d cycles after core_rst_n, limit %0d", ready_cycles_last, READY_LIMIT));
        if (limited && ready_cycles_last > ready_cycles_worst)
          ready_cycles_worst = ready_cycles_last;

        return;
      end
      @(posedge core_clk);
    end
    fail("s_axis_tready did not rise after the reset");
  endtask

  task automatic hold_until(input real release_time);
    if (release_time > $realtime)
      #(release_time - $realtime);
    settle_away_from_edges();
  endtask

  // Both resets from time zero. The outputs are judged once two edges of
  // each clock have let every synchronous reset act, still within the reset.
  task automatic power_up();
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    fork
      repeat (2)
        @(posedge core_clk);
      repeat (2)
        @(posedge hclk);
    join
    core_checks = 1'b1;
    ahb_checks = 1'b1;
    hold_until(MIN_RESET_NS);
    core_reset_release();
    fabric_reset_release();
    expect_zero_outputs = 1'b1;
    note_config_capture();
    wait_core_ready(1'b1);
    poll_enable = 1'b1;
  endtask

  // First-cycle reads after a fabric reset. The status copies read 0 until
  // the core sends them again, and the shadow set reads 0 until RESULT_COUNT
  // is read.
  bit first_reads_late = 1'b0;

  task automatic fabric_first_reads(output logic [31:0] ctrl_value);
    bit          aborted;
    logic [31:0] value;

    // Every other pulse starts at the second edge, still inside the reset
    first_reads_late = !first_reads_late;
    if (first_reads_late) begin
      @(posedge hclk);
      #(DRIVE_NS);
    end

    transfer_clear();
    transfer_add_read(ADDR_CTRL);
    transfer_add_read(ADDR_CONFIG_COUNT);
    transfer_add_read(ADDR_SWATH_COUNT);
    for (logic [11:0] address = ADDR_RESULT_STATUS; address <= ADDR_RESIDUAL; address += 12'h4)
      transfer_add_read(address);
    ahb_execute(1'b1, aborted);
    bus_release();
    if (aborted)
      fail("first-cycle reads after hresetn were cut");
    check_list("first-cycle reads after hresetn");
    if (transfer_waits[0] != AHB_RESET_WAITS)
      fail($sformatf("read at edge %0d after hresetn took %0d wait states, not %0d",
                     first_reads_late ? 2 : 1, transfer_waits[0], AHB_RESET_WAITS));
    ctrl_value = transfer_rdata[0];
    value = transfer_rdata[1];
    if (value != 0 && config_count_before >= 0 && int'(value) != config_count_before)
      fail($sformatf("CONFIG_COUNT reads %0d after hresetn, expected 0 or %0d", value, config_count_before));
    value = transfer_rdata[2];
    if (value != 0 && int'(value) != folded_streamed)
      fail($sformatf("SWATH_COUNT reads %0d after hresetn, expected 0 or %0d", value, folded_streamed));
    for (int i = 3; i < transfer_count; i++)
      if (transfer_rdata[i] !== '0)
        fail($sformatf("shadow register 0x%03h reads %h after hresetn", transfer_addr[i], transfer_rdata[i]));
  endtask

  // Reset pulses that end with first-cycle register reads
  task automatic fabric_reset_pulse(output logic [31:0] ctrl_value);
    real start;
    settle_away_from_edges();
    start = $realtime;
    fabric_reset_assert();
    bus_acquire();
    hold_until(start + MIN_RESET_NS);
    fabric_reset_release();
    fabric_first_reads(ctrl_value);
  endtask

  task automatic both_reset_pulse(output logic [31:0] ctrl_value);
    real start;
    settle_away_from_edges();
    start = $realtime;
    core_reset_assert();
    fabric_reset_assert();
    bus_acquire();
    hold_until(start + MIN_RESET_NS);
    core_reset_release();
    fabric_reset_release();
    fabric_first_reads(ctrl_value);
  endtask

  // Core reset whose next swath is presented from the first ready cycle
  task automatic core_reset_first_ready(input int index, input real length);
    real start;
    bit  aborted;
    settle_away_from_edges();
    start = $realtime;
    core_reset_assert();
    fork
      begin
        check_config(index);
        stream_swath(index, aborted);
        if (aborted)
          fail("swath after a core reset was cut");
      end
      begin
        hold_until(start + length);
        core_reset_release();
        wait_core_ready(1'b1);
      end
    join
  endtask

  // ==========================================================================
  // Configuration and status
  // ==========================================================================

  task automatic wait_core_cycles(input int cycles);
    repeat (cycles)
      @(posedge core_clk);
  endtask

  task automatic wait_hclk_cycles(input int cycles);
    repeat (cycles)
      @(posedge hclk);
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

  function automatic void check_config(input int index);
    if (swath_ctrl(index) != shadow_ctrl || swath_load(index) != shadow_load)
      fail($sformatf("vectors out of step: swath %0d wants CTRL %h LOAD %h, programmed %h %h",
                     index, swath_ctrl(index), swath_load(index), shadow_ctrl, shadow_load));
  endfunction

  // Writes what the swath's configuration needs and waits until it is in the core
  task automatic apply_config(input int index);
    bit changed;
    changed = 1'b0;
    if (swath_ctrl(index) != shadow_ctrl) begin
      ahb_write(ADDR_CTRL, swath_ctrl(index));
      changed = 1'b1;
    end
    if (swath_load(index) != shadow_load) begin
      ahb_write(ADDR_LOAD, swath_load(index));
      changed = 1'b1;
    end
    if (swath_clear(index) && !clear_sent) begin
      ahb_write(ADDR_COMMAND, CLEAR_LAGS);
      changed = 1'b1;
    end
    if (changed)
      wait_config_idle();
  endtask

  task automatic wait_covered();
    int waited;
    waited = 0;
    while (covered < folded_streamed) begin
      @(posedge core_clk);
      waited++;
      if (waited > LATENCY_LIMIT + 2 * STATUS_TIMEOUT)
        fail($sformatf("no coefficients for swath count %0d", covered + 1));
    end
  endtask

  task automatic wait_coef_valid(input int mark);
    for (int cycle = 0; cycle < LATENCY_LIMIT; cycle++) begin
      if (coef_valid_total > mark)
        return;
      @(posedge core_clk);
    end
    fail("no coef_valid within 4000 cycles");
  endtask

  function automatic string status_difference(input int index, input logic [31:0] status_word,
                                               input logic [31:0] count_word, input logic [31:0] width_word,
                                               input logic [31:0] config_word);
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
    if (status_word[STATUS_OVERFLOW])
      return "STATUS.OVERFLOW is set";
    if (solved_in_segment && !status_word[STATUS_SOLVED])
      return "STATUS.SOLVED is clear after a solve";
    if (int'(count_word) != swath_folded_total(index))
      return $sformatf("SWATH_COUNT is %0d, expected %0d", count_word, swath_folded_total(index));
    if (swath_count(index) > 0 && int'(width_word) != swath_width(index))
      return $sformatf("WIDTH is %0d, expected %0d", width_word, swath_width(index));
    if (config_known && int'(config_word) != expected_config_count)
      return $sformatf("CONFIG_COUNT is %0d, expected %0d", config_word, expected_config_count);
    return "";
  endfunction

  task automatic check_status(input int index);
    logic [31:0] status_word;
    logic [31:0] count_word;
    logic [31:0] width_word;
    logic [31:0] config_word;
    string       difference;
    wait_core_cycles(120);
    for (int attempt = 0; attempt < 60; attempt++) begin
      ahb_read(ADDR_STATUS, status_word);
      ahb_read(ADDR_SWATH_COUNT, count_word);
      ahb_read(ADDR_WIDTH, width_word);
      ahb_read(ADDR_CONFIG_COUNT, config_word);
      difference = status_difference(index, status_word, count_word, width_word, config_word);
      if (difference == "")
        return;
      wait_hclk_cycles(4);
    end
    fail($sformatf("status after swath %0d: %s", index, difference));
  endtask

  task automatic clear_flags();
    logic [31:0] status_word;
    ahb_write(ADDR_COMMAND, CLEAR_FLAGS);
    wait_config_idle();
    for (int attempt = 0; attempt < 60; attempt++) begin
      ahb_read(ADDR_STATUS, status_word);
      if (!status_word[STATUS_FRAMING_ERROR])
        return;
      wait_hclk_cycles(4);
    end
    fail("CLEAR_FLAGS left STATUS.FRAMING_ERROR set");
  endtask

  // ==========================================================================
  // Swath actions
  // ==========================================================================

  // Configuration written in consecutive cycles at a chosen phase of
  // core_clk, with the last write landing in a later cycle of the transfer
  int pair_steps = 0;

  function automatic int core_phase_bin(input int bin_count);
    real phase;
    phase = hclk_edge_time - core_start_ns;
    phase = phase - core_period_ns * $floor(phase / core_period_ns);
    return int'($floor(phase / core_period_ns * bin_count)) % bin_count;
  endfunction

  task automatic pair_write(input int index);
    int          step;
    int          wanted_bin;
    int          spacing;
    bit          found;
    bit          aborted;
    logic [31:0] load;

    step = pair_steps;
    pair_steps++;
    wanted_bin = step % 12;
    spacing = step % 8;
    load = swath_load(index);

    bus_acquire();
    found = 1'b0;
    for (int attempt = 0; attempt < 64 && !found; attempt++) begin
      @(posedge hclk);
      #(DRIVE_NS);
      found = core_phase_bin(12) == wanted_bin;
    end
    // a period with few phases against hclk cannot offer every bin
    if (!found)
      $display("note: no hclk edge in phase bin %0d of core_clk at %0.3f ns", wanted_bin, core_period_ns);
    transfer_clear();
    transfer_add_write(ADDR_CTRL, swath_ctrl(index));
    transfer_add_write(ADDR_LOAD, load ^ 32'h0040_0000);
    if (step % 2 == 1)
      transfer_add_write(ADDR_COMMAND, CLEAR_FLAGS);
    repeat (spacing)
      transfer_add_idle();
    transfer_add_write(ADDR_LOAD, load);
    ahb_execute(1'b0, aborted);
    bus_release();
    if (aborted)
      fail("configuration writes cut");
    check_list("back-to-back configuration writes");
    wait_config_idle();
    expect_register(ADDR_CTRL, swath_ctrl(index));
    expect_register(ADDR_LOAD, load);
  endtask

  // The result set stays as RESULT_COUNT found it while a newer one arrives
  task automatic shadow_test(input int index);
    bit          aborted;
    int          mark;
    logic [31:0] value;
    logic [31:0] expected_words [8];

    wait_covered();
    poll_enable = 1'b0;
    while (bus_busy)
      @(posedge hclk);
    mark = coef_valid_total;
    stream_swath(index, aborted);
    wait_core_cycles(100);
    ahb_read(ADDR_RESULT_COUNT, value);
    if (int'(value) != last_count)
      fail($sformatf("RESULT_COUNT is %0d before the solve ended, expected %0d", value, last_count));

    wait_coef_valid(mark);
    wait_core_cycles(200);
    expect_register(ADDR_SWATH_COUNT, swath_count(index));

    expected_words[1] = {31'd0, shown_fault};
    expected_words[2] = shown_coefs[31:0];
    expected_words[3] = shown_coefs[63:32];
    expected_words[4] = shown_coefs[95:64];
    expected_words[5] = shown_coefs[127:96];
    expected_words[6] = {16'd0, shown_coefs[143:128]};
    expected_words[7] = shown_residual;
    bus_acquire();
    transfer_clear();
    for (int i = 1; i < 8; i++)
      transfer_add_read(ADDR_RESULT_COUNT + 12'(4 * i));
    ahb_execute(1'b0, aborted);
    bus_release();
    check_list("shadow reads");
    for (int i = 1; i < 8; i++)
      if (transfer_rdata[i - 1] !== expected_words[i])
        fail($sformatf("shadow word %0d changed to %h under a new result, expected %h",
                       i, transfer_rdata[i - 1], expected_words[i]));
    poll_enable = 1'b1;
  endtask

  task automatic process_swath_body(input int index);
    bit aborted;
    int action;
    int flags;
    aborted = 1'b0;
    action = swath_action(index);
    flags = swath_flags(index);

    if (action == ACTION_PAIRWRITE)
      pair_write(index);
    else
      apply_config(index);

    case (action)
      ACTION_MIDCLEAR: begin
        fork
          stream_swath(index, aborted);
          begin
            wait (stream_swath_index == index && stream_beat_index >= swath_beats(index) / 4);
            ahb_write(ADDR_COMMAND, CLEAR_LAGS);
          end
        join
      end
      ACTION_MIDLOAD: begin
        fork
          stream_swath(index, aborted);
          begin
            wait (stream_swath_index == index && stream_beat_index >= swath_beats(index) / 4);
            ahb_write(ADDR_LOAD, swath_load(index + 1));
          end
        join
      end
      ACTION_UPDATECLEAR: begin
        stream_swath(index, aborted);
        wait_core_cycles(8);
        ahb_write(ADDR_COMMAND, CLEAR_LAGS);
      end
      ACTION_SOLVELOAD: begin
        stream_swath(index, aborted);
        wait_core_cycles(300);
        ahb_write(ADDR_LOAD, swath_load(index + 1));
      end
      ACTION_SHADOW: shadow_test(index);
      default: stream_swath(index, aborted);
    endcase

    if (aborted)
      fail($sformatf("swath %0d was cut", index));
    if (flags & FLAG_WAIT)
      wait_covered();
    if (flags & FLAG_STATUS)
      check_status(index);
    if (flags & FLAG_CLEARFLAGS)
      clear_flags();
  endtask

  bit process_request       = 1'b0;
  int process_request_index = 0;

  task automatic process_swath(input int index);
    process_request_index = index;
    process_request = 1'b1;
    wait (!process_request);
  endtask

  initial begin : swath_server
    forever begin
      wait (process_request);
      process_swath_body(process_request_index);
      process_request = 1'b0;
    end
  end

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Sustained rate: every cycle valid, full-width and minimum swaths
  task automatic run_workload();
    real pairs_per_cycle;
    power_up();
    apply_config(0);
    beats_accepted = 0;
    first_accept_cycle = -1;
    for (int index = 0; index < swath_total; index++)
      process_swath(index);
    pairs_per_cycle = real'(beats_accepted * LANES) / real'(last_accept_cycle - first_accept_cycle + 1);
    wait_covered();
    $display("FIGURE pixel_pairs_per_cycle %0.4f", pairs_per_cycle);
    $display("FIGURE coef_latency_cycles %0d", latency_worst);
    if (pairs_per_cycle < 2.0)
      fail($sformatf("%0.4f pixel pairs per cycle while streaming", pairs_per_cycle));
  endtask

  // Swaths taken one by one from the tables
  task automatic run_swaths();
    power_up();
    for (int index = 0; index < swath_total; index++)
      process_swath(index);
  endtask

  // Register file and AHB-Lite responses
  task automatic run_ahb();
    logic [31:0] value;
    logic [11:0] address;
    bit          aborted;
    power_up();
    wait_config_idle();

    // reset values
    expect_register(ADDR_ID, ID_VALUE);
    expect_register(ADDR_CTRL, CTRL_RESET);
    expect_register(ADDR_LOAD, '0);
    expect_register(ADDR_COMMAND, '0);
    expect_register(ADDR_STATUS, 32'h1 << STATUS_CONFIGURED);
    for (address = ADDR_WIDTH; address <= ADDR_RESIDUAL; address += 12'h4)
      expect_register(address, '0);

    // writable bits
    ahb_write(ADDR_CTRL, 32'hFFFF_FFFF);
    expect_register(ADDR_CTRL, CTRL_USED);
    ahb_write(ADDR_CTRL, 32'h0000_0000);
    expect_register(ADDR_CTRL, 32'h0000_0000);
    ahb_write(ADDR_LOAD, 32'hA5A5_A5A5);
    expect_register(ADDR_LOAD, 32'hA5A5_A5A5);
    ahb_write(ADDR_LOAD, 32'h5A5A_5A5A);
    expect_register(ADDR_LOAD, 32'h5A5A_5A5A);

    // write then read of one register in consecutive cycles
    bus_acquire();
    transfer_clear();
    transfer_add_write(ADDR_CTRL, 32'h0000_0021);
    transfer_add_read(ADDR_CTRL);
    transfer_add_write(ADDR_LOAD, 32'h3F80_0000);
    transfer_add_read(ADDR_LOAD);
    transfer_add_read(ADDR_CTRL);
    ahb_execute(1'b0, aborted);
    bus_release();
    check_list("write and read back to back");
    if (transfer_rdata[1] !== 32'h21 || transfer_rdata[3] !== 32'h3F80_0000 || transfer_rdata[4] !== 32'h21)
      fail($sformatf("back-to-back reads gave %h %h %h", transfer_rdata[1], transfer_rdata[3], transfer_rdata[4]));

    // every size but a word is refused
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      ahb_single(1'b1, ADDR_CTRL, 3'(size), 32'h0000_0051, 1'b1, value);
      ahb_single(1'b0, ADDR_CTRL, 3'(size), '0, 1'b1, value);
      ahb_single(1'b1, ADDR_LOAD, 3'(size), 32'h1234_5678, 1'b1, value);
    end
    expect_register(ADDR_CTRL, 32'h0000_0021);
    expect_register(ADDR_LOAD, 32'h3F80_0000);

    // unaligned, unmapped and read-only addresses
    for (int offset = 1; offset < 4; offset++) begin
      ahb_single(1'b1, ADDR_CTRL + 12'(offset), 3'd2, 32'h0000_0051, 1'b1, value);
      ahb_single(1'b0, ADDR_LOAD + 12'(offset), 3'd2, '0, 1'b1, value);
    end
    for (int i = 0; i < 6; i++) begin
      ahb_single(1'b1, UNMAPPED[i], 3'd2, 32'hFFFF_FFFF, 1'b1, value);
      ahb_single(1'b0, UNMAPPED[i], 3'd2, '0, 1'b1, value);
    end
    ahb_single(1'b1, ADDR_ID, 3'd2, 32'h0, 1'b1, value);
    for (address = ADDR_STATUS; address <= ADDR_RESIDUAL; address += 12'h4)
      ahb_single(1'b1, address, 3'd2, 32'hFFFF_FFFF, 1'b1, value);
    expect_register(ADDR_ID, ID_VALUE);
    expect_register(ADDR_CTRL, 32'h0000_0021);
    expect_register(ADDR_LOAD, 32'h3F80_0000);
    expect_register(ADDR_SWATH_COUNT, '0);

    // IDLE and BUSY with hsel high change nothing
    bus_acquire();
    transfer_clear();
    transfer_add(1'b1, HTRANS_IDLE, 1'b1, 3'd2, ADDR_CTRL, 32'h0000_0011, 1'b0);
    transfer_add(1'b1, HTRANS_BUSY, 1'b1, 3'd2, ADDR_CTRL, 32'h0000_0011, 1'b0);
    transfer_add(1'b1, HTRANS_IDLE, 1'b0, 3'd1, 12'h041, '0, 1'b0);
    transfer_add_read(ADDR_CTRL);
    ahb_execute(1'b0, aborted);
    bus_release();
    for (int i = 0; i < 3; i++)
      if (transfer_error[i] || transfer_waits[i] != 0)
        fail("IDLE or BUSY transfer got ERROR or wait states");
    check_list("read after IDLE and BUSY");
    if (transfer_rdata[3] !== 32'h21)
      fail("an IDLE or BUSY transfer wrote CTRL");

    // another slave's wait states hold the next address phase
    other_wait_cycles = 3;
    bus_acquire();
    transfer_clear();
    transfer_add(1'b0, HTRANS_NONSEQ, 1'b1, 3'd2, ADDR_CTRL, 32'h0000_0071, 1'b0);
    transfer_add_write(ADDR_LOAD, 32'h4049_0FDB);
    transfer_add(1'b0, HTRANS_NONSEQ, 1'b0, 3'd2, ADDR_LOAD, '0, 1'b0);
    transfer_add_read(ADDR_LOAD);
    transfer_add_read(ADDR_CTRL);
    ahb_execute(1'b0, aborted);
    bus_release();
    other_wait_cycles = 0;
    if (transfer_waits[0] != 3 || transfer_waits[2] != 3)
      fail("the other slave's wait states were not seen");
    check_list("transfers behind another slave's wait states");
    if (transfer_rdata[3] !== 32'h4049_0FDB || transfer_rdata[4] !== 32'h21)
      fail($sformatf("after another slave's wait states LOAD %h CTRL %h", transfer_rdata[3], transfer_rdata[4]));

    // ERROR followed by a pipelined transfer, kept or cancelled
    bus_acquire();
    transfer_clear();
    transfer_add_read(12'h040);
    transfer_add_write(ADDR_LOAD, 32'h1111_1111);
    transfer_add(1'b1, HTRANS_NONSEQ, 1'b1, 3'd0, ADDR_CTRL, 32'h0000_0061, 1'b0);
    transfer_add(1'b1, HTRANS_NONSEQ, 1'b1, 3'd2, ADDR_LOAD, 32'h2222_2222, 1'b1);
    transfer_add(1'b1, HTRANS_NONSEQ, 1'b1, 3'd2, ADDR_RESULT_COUNT, 32'h1, 1'b0);
    transfer_add(1'b1, HTRANS_NONSEQ, 1'b0, 3'd2, ADDR_ID, '0, 1'b1);
    transfer_add(1'b1, HTRANS_NONSEQ, 1'b0, 3'd1, ADDR_ID, '0, 1'b0);
    transfer_add_read(ADDR_LOAD);
    transfer_add_read(ADDR_CTRL);
    ahb_execute(1'b0, aborted);
    bus_release();
    check_transfer(0, 1'b1, "read of an unmapped address");
    check_transfer(1, 1'b0, "write behind an ERROR");
    note_write(ADDR_LOAD, 32'h1111_1111);
    check_transfer(2, 1'b1, "byte write of CTRL");
    if (!transfer_cancelled[3] || transfer_done[3])
      fail("the write behind an ERROR was not cancelled");
    check_transfer(4, 1'b1, "write of RESULT_COUNT");
    if (!transfer_cancelled[5])
      fail("the read behind an ERROR was not cancelled");
    check_transfer(6, 1'b1, "halfword read of ID");
    check_transfer(7, 1'b0, "read of LOAD");
    check_transfer(8, 1'b0, "read of CTRL");
    if (transfer_rdata[7] !== 32'h1111_1111 || transfer_rdata[8] !== 32'h21)
      fail($sformatf("after ERROR responses LOAD %h CTRL %h", transfer_rdata[7], transfer_rdata[8]));

    // incrementing burst of reads
    bus_acquire();
    transfer_clear();
    transfer_add(1'b1, HTRANS_NONSEQ, 1'b0, 3'd2, ADDR_ID, '0, 1'b0);
    transfer_add(1'b1, HTRANS_SEQ, 1'b0, 3'd2, ADDR_CTRL, '0, 1'b0);
    transfer_add(1'b1, HTRANS_BUSY, 1'b0, 3'd2, ADDR_LOAD, '0, 1'b0);
    transfer_add(1'b1, HTRANS_SEQ, 1'b0, 3'd2, ADDR_LOAD, '0, 1'b0);
    transfer_add(1'b1, HTRANS_SEQ, 1'b0, 3'd2, ADDR_COMMAND, '0, 1'b0);
    ahb_execute(1'b0, aborted);
    bus_release();
    check_list("burst of reads");
    if (transfer_rdata[0] !== ID_VALUE || transfer_rdata[1] !== 32'h21 || transfer_rdata[3] !== 32'h1111_1111)
      fail("burst of reads returned wrong data");

    // commands: both are sent, and the clear waits for the next swath
    ahb_write(ADDR_COMMAND, CLEAR_LAGS | CLEAR_FLAGS);
    wait_config_idle();
    expect_register(ADDR_COMMAND, '0);
    wait_core_cycles(60);
    expect_register(ADDR_STATUS, (32'h1 << STATUS_CONFIGURED) | (32'h1 << STATUS_CLEAR_PENDING));

    for (int index = 0; index < swath_total; index++)
      process_swath(index);
  endtask

  // Core resets in mid-swath, after a swath, and with the fabric reset
  task automatic run_reset_core();
    bit          aborted;
    bit          read_aborted;
    bit          writes_done;
    real         start;
    logic [31:0] value;
    power_up();
    process_swath(0);

    // mid-swath; LOAD written and STATUS read while the core is in reset
    apply_config(1);
    writes_done = 1'b0;
    fork
      begin
        stream_swath(1, aborted);
        if (!aborted)
          fail("the swath under the core reset was not cut");
        wait (writes_done);
        check_config(2);
        stream_swath(2, aborted);
      end
      begin
        wait (stream_swath_index == 1 && stream_beat_index >= 1000);
        settle_away_from_edges();
        start = $realtime;
        core_reset_assert();
        ahb_write(ADDR_LOAD, swath_load(2));
        ahb_read(ADDR_STATUS, value);
        if (!value[STATUS_CORE_RESET])
          fail("STATUS.CORE_RESET is clear during a core reset");
        writes_done = 1'b1;
        hold_until(start + 2.0 * MIN_RESET_NS);
        core_reset_release();
        wait_core_ready(1'b1);
      end
    join
    wait_covered();

    // reset during the update of the next swath, first-cycle read after it
    process_swath(3);
    wait_core_cycles(30);
    bus_acquire();
    settle_away_from_edges();
    start = $realtime;
    core_reset_assert();
    fork
      begin
        check_config(4);
        stream_swath(4, aborted);
        if (aborted)
          fail("swath after a core reset was cut");
      end
      begin
        hold_until(start + MIN_RESET_NS);
        core_reset_release();
        transfer_clear();
        transfer_add_read(ADDR_STATUS);
        ahb_execute(1'b1, read_aborted);
        bus_release();
        if (read_aborted)
          fail("first-cycle read after core_rst_n was cut");
        check_transfer(0, 1'b0, "first-cycle read after core_rst_n");

        // the release has not yet passed the fabric's reset synchronizer
        if (!transfer_rdata[0][STATUS_CORE_RESET])
          fail("STATUS.CORE_RESET cleared in the first cycle after core_rst_n rose");
        wait_core_ready(1'b1);
      end
    join
    wait_covered();
    process_swath(5);

    // both resets, core released first: no ready until the fabric sends its defaults
    settle_away_from_edges();
    start = $realtime;
    core_reset_assert();
    fabric_reset_assert();
    bus_acquire();
    hold_until(start + MIN_RESET_NS);
    core_reset_release();
    while ($realtime < start + 4.0 * MIN_RESET_NS) begin
      @(core_sample);
      if (s_axis_tready !== 1'b0)
        fail("s_axis_tready rose while hresetn was low");
    end
    hold_until(start + 4.0 * MIN_RESET_NS);
    fabric_reset_release();
    fabric_first_reads(value);
    if (value !== CTRL_RESET)
      fail("CTRL is not at its reset value after hresetn");
    wait_core_ready(1'b0);
    expect_register(ADDR_LOAD, '0);
    process_swath(6);
    process_swath(7);
    process_swath(8);

    // both resets, fabric released first
    settle_away_from_edges();
    start = $realtime;
    core_reset_assert();
    fabric_reset_assert();
    bus_acquire();
    hold_until(start + MIN_RESET_NS);
    fabric_reset_release();
    fabric_first_reads(value);
    if (value !== CTRL_RESET)
      fail("CTRL is not at its reset value after hresetn");
    hold_until(start + 4.0 * MIN_RESET_NS);
    core_reset_release();
    wait_core_ready(1'b1);
    process_swath(9);
    process_swath(10);
    $display("FIGURE ready_after_core_reset_cycles %0d", ready_cycles_worst);
  endtask

  // Fabric resets in mid-swath, during a solve and during a status transfer
  task automatic run_reset_fabric();
    bit          aborted;
    bit          burst_aborted;
    real         start;
    int          mark;
    logic [31:0] value;
    power_up();
    process_swath(0);

    // mid-swath and mid-burst, registers written again in the first cycle
    apply_config(1);
    fork
      begin
        stream_swath(1, aborted);
        if (aborted)
          fail("hresetn cut the pixel stream");
      end
      begin
        wait (stream_swath_index == 1 && stream_beat_index >= 2000);
        bus_acquire();
        transfer_clear();
        for (int i = 0; i < 12; i++)
          transfer_add_read(ADDR_ID);
        fork
          ahb_execute(1'b0, burst_aborted);
          begin
            wait_hclk_cycles(3);
            #(0.1 + real'(random_below(2000)) / 1000.0);
            settle_away_from_edges();
            start = $realtime;
            fabric_reset_assert();
          end
        join
        if (!burst_aborted)
          fail("hresetn did not cut the burst");
        hold_until(start + MIN_RESET_NS);
        fabric_reset_release();
        transfer_clear();
        transfer_add_write(ADDR_CTRL, swath_ctrl(1));
        transfer_add_write(ADDR_LOAD, swath_load(1));
        transfer_add_read(ADDR_CTRL);
        transfer_add_read(ADDR_LOAD);
        ahb_execute(1'b1, burst_aborted);
        bus_release();
        if (burst_aborted)
          fail("first-cycle writes after hresetn were cut");
        check_list("first-cycle writes after hresetn");
        if (transfer_waits[0] != AHB_RESET_WAITS)
          fail($sformatf("first-cycle write after hresetn took %0d wait states, not %0d", transfer_waits[0], AHB_RESET_WAITS));
        if (transfer_rdata[2] !== swath_ctrl(1) || transfer_rdata[3] !== swath_load(1))
          fail("first-cycle writes after hresetn did not take");
        wait_config_idle();
      end
    join
    wait_covered();
    check_status(1);

    // during a solve, then no writes: the defaults are in use
    apply_config(2);
    stream_swath(2, aborted);
    wait_core_cycles(400);
    fabric_reset_pulse(value);
    if (value !== CTRL_RESET)
      fail("CTRL is not at its reset value after hresetn");
    expect_register(ADDR_LOAD, '0);
    wait_covered();
    wait_config_idle();
    process_swath(3);
    process_swath(4);
    process_swath(5);

    // during the status transfer of a result
    apply_config(6);
    mark = coef_valid_total;
    stream_swath(6, aborted);
    wait_coef_valid(mark);
    wait_core_cycles(2);
    fabric_reset_pulse(value);
    wait_covered();
    wait_config_idle();
    process_swath(7);
  endtask

  // Resets of each kind at every cycle of a configuration or status transfer
  task automatic run_reset_sweep();
    int          steps;
    int          kind;
    bit          status_anchor;
    int          offset;
    int          index;
    int          mark;
    bit          aborted;
    logic [31:0] value;
    power_up();
    process_swath(0);
    mark = coef_valid_total;
    steps = swath_total - 1;

    for (int step = 0; step < steps; step++) begin
      index = step + 1;
      kind = step % 3;
      status_anchor = step % 2;
      offset = (step / 6) % 16;

      // the transfer that the reset lands in
      if (status_anchor) begin
        if (kind == 0 && shadow_load != swath_load(index)) begin
          ahb_write(ADDR_LOAD, swath_load(index));
          wait_config_idle();
        end
        wait_coef_valid(mark);
      end else begin
        ahb_write(ADDR_LOAD, kind == 0 ? swath_load(index) : swath_load(index) ^ 32'h0040_0000);
      end
      wait_core_cycles(offset);
      #(real'(random_below(900)) / 1000.0);

      case (kind)
        0: core_reset_first_ready(index, MIN_RESET_NS);
        1: begin
          fabric_reset_pulse(value);
          if (value !== CTRL_RESET)
            fail("CTRL is not at its reset value after hresetn");
          expect_register(ADDR_LOAD, '0);
          apply_config(index);
          stream_swath(index, aborted);
        end
        default: begin
          both_reset_pulse(value);
          if (value !== CTRL_RESET)
            fail("CTRL is not at its reset value after both resets");
          wait_core_ready(1'b1);
          apply_config(index);
          stream_swath(index, aborted);
        end
      endcase
      mark = coef_valid_total;

      // the next step's status anchor is this swath's result
      if (step % 2 == 1 || step == steps - 1)
        wait_covered();
    end
    $display("FIGURE ready_after_core_reset_cycles %0d", ready_cycles_worst);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  function automatic real watchdog_for(input string name);
    case (name)
      "workload":     return 60000.0;
      "reset_sweep":  return 200000.0;
      "config":       return 100000.0;
      default:        return 80000.0;
    endcase
  endfunction

  task automatic finish_run();
    logic [31:0] status_word;
    wait_covered();
    wait_core_cycles(300);
    for (int cycle = 0; cycle < STATUS_TIMEOUT && queue_head != queue_tail; cycle++)
      @(posedge core_clk);
    if (queue_head != queue_tail)
      fail("a coef_valid was never matched by RESULT_COUNT");
    ahb_read(ADDR_STATUS, status_word);
    if (status_word[STATUS_OVERFLOW])
      fail("STATUS.OVERFLOW is set");
    if (latency_one > 0)
      $display("FIGURE latency_one_cycles %0d", latency_one);
    $display("FIGURE cycles %0d", core_cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin : watchdog
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    fail("watchdog: the run did not finish");
  end

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.941;

    // clocks from the period and the seed
    random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    void'(next_random());
    core_high_ns = $floor(core_period_ns * 500.0) / 1000.0;
    core_low_ns = core_period_ns - core_high_ns;
    core_start_ns = 0.3;
    hclk_start_ns = 0.5 + real'(random_below(2500)) / 1000.0;
    for (int i = 0; i < MAX_COUNT; i++) begin
      end_cycle[i] = 0;
      isolated[i] = 1'b0;
    end

    load_vectors(test_name);
    watchdog_ns = watchdog_for(test_name);
    clocks_on = 1'b1;
    $display("run %s seed %0d core period %0.3f ns, %0d swaths", test_name, seed, core_period_ns, swath_total);

    case (test_name)
      "workload":     run_workload();
      "ahb":          run_ahb();
      "reset_core":   run_reset_core();
      "reset_fabric": run_reset_fabric();
      "reset_sweep":  run_reset_sweep();
      "gaps", "fault", "framing", "config", "cdc": run_swaths();
      default:        fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
