// ----------------------------------------------------------------------------
// lockstep_tb.sv  Release 1.1 and release 1.4 blocks in lockstep
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module lockstep_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int  LANES          = 2;
  localparam int  MAX_WIDTH      = 4096;
  localparam real CORE_HIGH_NS   = 0.470;
  localparam real CORE_LOW_NS    = 0.471;
  localparam real HCLK_PERIOD_NS = 2.5;
  localparam real SAMPLE_NS      = 0.02;
  localparam real DRIVE_NS       = 0.1;
  localparam real RESET_NS       = 12.0;
  localparam int  READY_TIMEOUT  = 200;
  localparam int  CAPTURE_CYCLES = 16;
  localparam int  SOLVE_WAIT     = 4500;

  // register offsets
  localparam logic [11:0] ADDR_CTRL         = 12'h004;
  localparam logic [11:0] ADDR_LOAD         = 12'h008;
  localparam logic [11:0] ADDR_COMMAND      = 12'h00C;
  localparam logic [11:0] ADDR_RESULT_COUNT = 12'h020;
  localparam logic [11:0] ADDR_LAST         = 12'h03C;

  localparam logic [31:0] CTRL_ENABLE_K4 = 32'h0000_0031;
  localparam logic [31:0] LOAD_VALUE     = 32'h4120_0000;
  localparam logic [31:0] CLEAR_FLAGS    = 32'h0000_0002;

  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  // swath events
  typedef enum int {
    EVENT_NONE,
    EVENT_SHORT_LINE,
    EVENT_LONG_LINE,
    EVENT_EARLY_LAST,
    EVENT_RESET,
    EVENT_SCAN_RESET,
    EVENT_AFTER_SCAN
  } swath_event_t;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  int    seed        = 1;
  string plan        = "all";
  bit    verbose     = 1'b0;
  bit    line_checks = 1'b1;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Outputs are sampled SAMPLE_NS before each rising edge, and inputs change
  // DRIVE_NS after it, clear of the registers behind the clock gates
  logic core_clk  = 1'b0;
  logic hclk      = 1'b0;
  bit   clocks_on = 1'b0;
  event core_sample;
  event hclk_sample;

  initial begin : core_clock
    wait (clocks_on);
    #(0.3);
    forever begin
      core_clk = 1'b1;
      #(CORE_HIGH_NS);
      core_clk = 1'b0;
      #(CORE_LOW_NS - SAMPLE_NS);
      -> core_sample;
      #(SAMPLE_NS);
    end
  end

  initial begin : fabric_clock
    wait (clocks_on);
    #(0.9);
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD_NS / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD_NS / 2.0 - SAMPLE_NS);
      -> hclk_sample;
      #(SAMPLE_NS);
    end
  end

  // ==========================================================================
  // Shared inputs
  // ==========================================================================

  logic                core_rst_n    = 1'b0;
  logic                hresetn       = 1'b0;
  logic [16*LANES-1:0] s_axis_tdata  = '0;
  logic                s_axis_tvalid = 1'b0;
  logic                s_axis_tuser  = 1'b0;
  logic                s_axis_tlast  = 1'b0;
  logic                hsel          = 1'b0;
  logic [11:0]         haddr         = '0;
  logic [1:0]          htrans        = HTRANS_IDLE;
  logic                hwrite        = 1'b0;
  logic [2:0]          hsize         = 3'd2;
  logic [31:0]         hwdata        = '0;
  logic                hready;
  logic                scan_en       = 1'b0;
  logic [7:0]          scan_in       = 8'h5A;

  // ==========================================================================
  // Release 1.1 (ref) and release 1.4 (dut)
  // ==========================================================================

  logic         ref_tready,    dut_tready;
  logic [143:0] ref_coef_data, dut_coef_data;
  logic         ref_coef_valid, dut_coef_valid;
  logic         ref_coef_fault, dut_coef_fault;
  logic         ref_hreadyout, dut_hreadyout;
  logic         ref_hresp,     dut_hresp;
  logic [31:0]  ref_hrdata,    dut_hrdata;
  logic [7:0]   ref_scan_out,  dut_scan_out;

  // One slave on the bus, so its own ready is the bus ready
  assign hready = ref_hreadyout;

  ref_eqf_top #(
    .LANES (LANES)
  ) ref_block (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (ref_tready),
    .coef_data     (ref_coef_data),
    .coef_valid    (ref_coef_valid),
    .coef_fault    (ref_coef_fault),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (ref_hreadyout),
    .hresp         (ref_hresp),
    .hrdata        (ref_hrdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (ref_scan_out)
  );

  eqf_top #(
    .LANES (LANES)
  ) dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (dut_tready),
    .coef_data     (dut_coef_data),
    .coef_valid    (dut_coef_valid),
    .coef_fault    (dut_coef_fault),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (dut_hreadyout),
    .hresp         (dut_hresp),
    .hrdata        (dut_hrdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (dut_scan_out)
  );

  // ==========================================================================
  // Reporting and random numbers
  // ==========================================================================

  longint core_cycles = 0;
  longint hclk_cycles = 0;

  function automatic void mismatch(input string signal, input string ref_value, input string dut_value);
    $display("LOCKSTEP MISMATCH %s at core cycle %0d (%0.3f ns): release 1.1 %s, release 1.4 %s",
             signal, core_cycles, $realtime, ref_value, dut_value);
    $fatal(1, "lockstep mismatch");
  endfunction

  function automatic void fail(input string message);
    $display("LOCKSTEP FAIL at core cycle %0d (%0.3f ns): %s", core_cycles, $realtime, message);
    $fatal(1, "lockstep bench failure");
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
  // Port comparison
  // ==========================================================================

  // Comparison starts once both resets have acted, because a two-state
  // simulator gives the registers of the two blocks different start values
  bit checking       = 1'b0;
  bit ready_sampled  = 1'b0;
  bit hready_sampled = 1'b1;
  int coef_pulses    = 0;

  always @(core_sample) begin
    core_cycles++;
    ready_sampled = ref_tready;

    if (checking) begin
      if (ref_tready !== dut_tready)
        mismatch("s_axis_tready", $sformatf("%b", ref_tready), $sformatf("%b", dut_tready));
      if (ref_coef_valid !== dut_coef_valid)
        mismatch("coef_valid", $sformatf("%b", ref_coef_valid), $sformatf("%b", dut_coef_valid));
      if (ref_coef_fault !== dut_coef_fault)
        mismatch("coef_fault", $sformatf("%b", ref_coef_fault), $sformatf("%b", dut_coef_fault));
      if (ref_coef_data !== dut_coef_data)
        mismatch("coef_data", $sformatf("%h", ref_coef_data), $sformatf("%h", dut_coef_data));
      if (ref_scan_out !== dut_scan_out)
        mismatch("scan_out", $sformatf("%h", ref_scan_out), $sformatf("%h", dut_scan_out));
    end

    if (checking && ref_coef_valid === 1'b1) begin
      coef_pulses++;
      if (verbose)
        $display("cycle %0d: coef_valid, fault %b, data %h", core_cycles, ref_coef_fault, ref_coef_data);
    end
  end

  always @(hclk_sample) begin
    hclk_cycles++;
    hready_sampled = hready;

    if (checking) begin
      if (ref_hreadyout !== dut_hreadyout)
        mismatch("hreadyout", $sformatf("%b", ref_hreadyout), $sformatf("%b", dut_hreadyout));
      if (ref_hresp !== dut_hresp)
        mismatch("hresp", $sformatf("%b", ref_hresp), $sformatf("%b", dut_hresp));
      if (ref_hrdata !== dut_hrdata)
        mismatch("hrdata", $sformatf("%h", ref_hrdata), $sformatf("%h", dut_hrdata));
    end
  end

  // ==========================================================================
  // Line buffer outputs where the window takes them
  // ==========================================================================

  // Both input stages are the same RTL, so their beats must agree first.
  // Fields other than the valid and read bits have no reset and are held
  // only at a valid beat. Lookahead columns are loaded at a beat that is not
  // a line start, the start columns at one that is, each only for a row
  // that is valid.
  longint beats_compared   = 0;
  longint ahead_top_uses   = 0;
  longint ahead_other_uses = 0;
  longint start_top_uses   = 0;
  longint start_other_uses = 0;

  // A scan episode with the stream running leaves the line buffers' words
  // undefined until the reset after it, so their outputs are not compared
  // from its start to that reset
  bit line_hold = 1'b0;

  always @(core_sample) begin
    if (checking && line_checks && !line_hold)
      compare_line_buffers();
  end

  function automatic void compare_line_buffers();
    logic [63:0] ref_beat;
    logic [63:0] dut_beat;
    bit          used;

    ref_beat = {ref_block.beat_valid, ref_block.beat_line_start, ref_block.beat_word_switch,
                ref_block.beat_position, ref_block.beat_word, ref_block.beat_buffer_select,
                ref_block.beat_read, ref_block.beat_read_word, ref_block.beat_middle_valid,
                ref_block.beat_top_valid, ref_block.beat_ahead_valid, ref_block.beat_reference,
                ref_block.beat_test};
    dut_beat = {dut.beat_valid, dut.beat_line_start, dut.beat_word_switch,
                dut.beat_position, dut.beat_word, dut.beat_buffer_select,
                dut.beat_read, dut.beat_read_word, dut.beat_middle_valid,
                dut.beat_top_valid, dut.beat_ahead_valid, dut.beat_reference,
                dut.beat_test};
    if (ref_block.beat_valid !== dut.beat_valid || ref_block.beat_read !== dut.beat_read
        || (ref_block.beat_valid === 1'b1 && ref_beat !== dut_beat))
      mismatch("beat to the line buffer", $sformatf("%h", ref_beat), $sformatf("%h", dut_beat));

    used = 1'b0;
    if (ref_block.beat_valid === 1'b1) begin
      if (ref_block.beat_line_start === 1'b1) begin
        if (ref_block.beat_top_valid === 1'b1) begin
          compare_lines("start_top", ref_block.start_top, dut.start_top);
          start_top_uses++;
          used = 1'b1;
        end
        if (ref_block.beat_middle_valid === 1'b1) begin
          compare_lines("start_middle", ref_block.start_middle, dut.start_middle);
          compare_lines("start_test", ref_block.start_test, dut.start_test);
          start_other_uses++;
          used = 1'b1;
        end
      end else if (ref_block.beat_ahead_valid === 1'b1) begin
        if (ref_block.beat_top_valid === 1'b1) begin
          compare_lines("ahead_top", 32'(ref_block.ahead_top), 32'(dut.ahead_top));
          ahead_top_uses++;
          used = 1'b1;
        end
        if (ref_block.beat_middle_valid === 1'b1) begin
          compare_lines("ahead_middle", 32'(ref_block.ahead_middle), 32'(dut.ahead_middle));
          compare_lines("ahead_test", 32'(ref_block.ahead_test), 32'(dut.ahead_test));
          ahead_other_uses++;
          used = 1'b1;
        end
      end
    end
    if (used)
      beats_compared++;
  endfunction

  // Cases of the word pairs, each of which the whole plan must reach. A
  // pair stored while the queue holds a write back would overwrite it.
  longint pair_flushes      = 0;
  longint pair_flushes_even = 0;
  longint reads_skipped     = 0;
  longint writes_delayed    = 0;
  longint last_store        = -1;
  longint store_spacing     = 0;

  always @(core_sample) begin
    if (checking && dut.u_line_buffer.pair_store === 1'b1) begin
      if (dut.u_line_buffer.queue_valid === 1'b1 && dut.u_line_buffer.ram_read === 1'b1)
        fail("a word pair was stored over a write that a read held back");
      if (last_store >= 0 && (store_spacing == 0 || core_cycles - last_store < store_spacing))
        store_spacing = core_cycles - last_store;
      last_store = core_cycles;
    end
    if (checking && dut.u_line_buffer.pair_flush === 1'b1) begin
      pair_flushes++;
      if (dut.u_line_buffer.flush_even === 1'b1)
        pair_flushes_even++;
    end
    if (checking && dut.u_line_buffer.beat_read === 1'b1 && dut.u_line_buffer.ram_read === 1'b0)
      reads_skipped++;
    if (checking && dut.u_line_buffer.queue_valid === 1'b1 && dut.u_line_buffer.ram_read === 1'b1)
      writes_delayed++;
  end

  // No SRAM of release 1.4 is enabled while scan shifts, whatever the
  // shifted registers hold, since its clock gate then opens at every edge.
  // Scan cycles in which the line buffer requests an access are counted, so
  // that the check is seen to meet a request.
  longint scan_cycles_checked = 0;
  longint scan_requests       = 0;

  always @(core_sample) begin
    if (scan_en === 1'b1) begin
      scan_cycles_checked++;
      if (dut.u_line_buffer.g_buffer[0].ram_enable === 1'b1 ||
          dut.u_line_buffer.g_buffer[1].ram_enable === 1'b1 ||
          dut.u_line_buffer.g_buffer[2].ram_enable === 1'b1)
        scan_requests++;
      if (dut.u_line_buffer.g_buffer[0].u_sram.u_ram.ce_in !== 1'b0 ||
          dut.u_line_buffer.g_buffer[1].u_sram.u_ram.ce_in !== 1'b0 ||
          dut.u_line_buffer.g_buffer[2].u_sram.u_ram.ce_in !== 1'b0)
        fail("an SRAM of release 1.4 is enabled while scan_en is high");
    end
  end

  // An unknown value that the window takes is an error in either block
  function automatic void compare_lines(input string name, input logic [31:0] ref_value, input logic [31:0] dut_value);
    if (ref_value !== dut_value)
      mismatch({"line buffer ", name}, $sformatf("%h", ref_value), $sformatf("%h", dut_value));
    if ($isunknown(ref_value))
      mismatch({"line buffer ", name, " unknown"}, $sformatf("%h", ref_value), $sformatf("%h", dut_value));
  endfunction

  // ==========================================================================
  // Swath verdicts
  // ==========================================================================

  // The input stage's own verdict at each beat with s_axis_tlast, held
  // against the plan's at the end
  bit verdicts [$];

  always @(core_sample) begin
    if (checking && ref_block.beat_valid === 1'b1 && ref_block.beat_last === 1'b1) begin
      verdicts.push_back(ref_block.beat_swath_ok === 1'b1);
      if (verbose)
        $display("cycle %0d: swath closed, %s", core_cycles, ref_block.beat_swath_ok ? "folded" : "discarded");
    end
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  // Single transfers, started and ended at drive points. Between requested
  // writes the master reads the register map in turn, so that hrdata
  // carries the status and the result set of both blocks.
  bit          write_request = 1'b0;
  logic [11:0] write_address;
  logic [31:0] write_data;
  bit          reads_on      = 1'b0;
  int          ahb_reads     = 0;

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data);
    hsel   = 1'b1;
    htrans = HTRANS_NONSEQ;
    hwrite = write;
    hsize  = 3'd2;
    haddr  = address;
    do @(posedge hclk); while (!hready_sampled);
    #(DRIVE_NS);

    hsel   = 1'b0;
    htrans = HTRANS_IDLE;
    hwdata = write ? data : {20'hA5A5A, address};
    do @(posedge hclk); while (!hready_sampled);
    #(DRIVE_NS);
  endtask

  initial begin : ahb_master
    logic [11:0] read_address;

    read_address = ADDR_RESULT_COUNT;
    wait (clocks_on);
    @(posedge hclk);
    #(DRIVE_NS);
    forever begin
      if (write_request) begin
        ahb_transfer(1'b1, write_address, write_data);
        write_request = 1'b0;
      end else if (reads_on && hresetn) begin
        ahb_transfer(1'b0, read_address, '0);
        ahb_reads++;
        read_address = (read_address == ADDR_LAST) ? 12'h000 : read_address + 12'd4;
      end else begin
        @(posedge hclk);
        #(DRIVE_NS);
      end
    end
  end

  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    write_address = address;
    write_data    = data;
    write_request = 1'b1;
    wait (!write_request);
  endtask

  // ==========================================================================
  // Pixel stream
  // ==========================================================================

  // Test pixels follow the reference through a small kernel with noise, so
  // that the fitted coefficients depend on every column of the window
  logic [7:0] line_above [MAX_WIDTH];
  logic [7:0] left_pixel;
  longint     beats_sent    = 0;
  int         swaths_sent   = 0;
  int         core_resets   = 0;
  int         scan_episodes = 0;
  int         closed_width  [$];
  bit         closed_framed [$];
  string      closed_event  [$];

  function automatic logic [15:0] pixel_pair(input int column);
    logic [7:0]  reference;
    logic [9:0]  test;
    logic [31:0] draw;

    draw      = next_random();
    reference = draw[7:0];
    test      = (10'(reference) * 2 + 10'(left_pixel) + 10'(line_above[column]) + 10'(draw[9:8]) + 10'd2) >> 2;
    left_pixel         = reference;
    line_above[column] = reference;
    return {test[7:0], reference};
  endfunction

  task automatic core_idle(input int cycles);
    s_axis_tvalid = 1'b0;
    s_axis_tuser  = next_random() % 2;
    s_axis_tlast  = 1'b0;
    s_axis_tdata  = next_random();
    repeat (cycles) @(posedge core_clk);
    #(DRIVE_NS);
  endtask

  // One beat from one drive point to the next; accepted tells whether the
  // edge took it
  task automatic send_beat(input logic [31:0] data, input bit user, input bit last, output bit accepted);
    s_axis_tdata  = data;
    s_axis_tuser  = user;
    s_axis_tlast  = last;
    s_axis_tvalid = 1'b1;
    @(posedge core_clk);
    accepted = ready_sampled;
    #(DRIVE_NS);
    s_axis_tvalid = 1'b0;
    if (accepted)
      beats_sent++;
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (!ready_sampled) begin
      @(posedge core_clk);
      #(DRIVE_NS);
      waited++;
      if (waited > READY_TIMEOUT)
        fail("s_axis_tready stays low");
    end
  endtask

  // Core reset held RESET_NS from a point between the edges
  task automatic core_reset_pulse(input real offset_ns);
    #(offset_ns);
    core_rst_n = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    core_resets++;
  endtask

  task automatic scan_episode(input int cycles);
    scan_in = next_random();
    scan_en = 1'b1;
    repeat (cycles) @(posedge core_clk);
    #(DRIVE_NS);
    scan_en = 1'b0;
    scan_episodes++;
  endtask

  // Scan shift while the stream goes on: a beat in every cycle, never the
  // last of a line, so that the line buffer requests SRAM accesses
  longint scan_beats = 0;

  task automatic scan_episode_streaming(input int cycles);
    scan_in = next_random();
    scan_en = 1'b1;
    repeat (cycles) begin
      s_axis_tdata  = next_random();
      s_axis_tuser  = 1'b0;
      s_axis_tlast  = 1'b0;
      s_axis_tvalid = 1'b1;
      @(posedge core_clk);
      if (ready_sampled)
        scan_beats++;
      #(DRIVE_NS);
    end
    s_axis_tvalid = 1'b0;
    scan_en = 1'b0;
    scan_episodes++;
  endtask

  // A swath of lines of width pixels. gaps sets the chance of an idle cycle
  // before a beat, in sixteenths. The event acts on line event_line at beat
  // event_beat (beats counted from 0 in the line).
  task automatic send_swath(input int width, input int lines, input int gaps,
                            input swath_event_t swath_event, input int event_line, input int event_beat);
    int  beats;
    int  line_beats;
    bit  accepted;
    bit  user;
    bit  last;
    bit  stop;
    real offset_ns;

    beats    = width / LANES;
    accepted = 1'b1;
    stop     = 1'b0;
    for (int column = 0; column < MAX_WIDTH; column++)
      line_above[column] = 8'd0;

    for (int line = 0; line < lines && !stop; line++) begin
      line_beats = beats;
      if (line == event_line && swath_event == EVENT_SHORT_LINE)
        line_beats = beats - 1;
      if (line == event_line && swath_event == EVENT_LONG_LINE)
        line_beats = beats + 1;
      left_pixel = 8'd0;

      for (int beat = 0; beat < line_beats && !stop; beat++) begin
        logic [31:0] data;

        // events in mid-line
        if (line == event_line && beat == event_beat) begin
          if (swath_event == EVENT_RESET) begin
            offset_ns = 0.05 + 0.001 * real'(random_below(700));
            fork
              core_reset_pulse(offset_ns);
            join_none
          end else if (swath_event == EVENT_SCAN_RESET) begin
            core_idle(3);
            line_hold = 1'b1;
            scan_episode_streaming(16 + random_below(16));
            core_idle(3);
            core_reset_pulse(0.05 + 0.001 * real'(random_below(700)));
            @(posedge core_clk);
            #(DRIVE_NS);
            line_hold = 1'b0;
            accepted = 1'b0;
            stop     = 1'b1;
          end
        end
        if (stop)
          break;

        while (random_below(16) < gaps)
          core_idle(1 + random_below(3));

        data = {pixel_pair(LANES * beat + 1), pixel_pair(LANES * beat)};
        user = beat == 0;
        last = line == lines - 1 && beat == line_beats - 1;
        if (swath_event == EVENT_EARLY_LAST && line == event_line && beat == event_beat)
          last = 1'b1;
        send_beat(data, user, last, accepted);
        if (!accepted || last)
          stop = 1'b1;
        if (accepted && last) begin
          closed_width.push_back(width);
          closed_framed.push_back(swath_event == EVENT_NONE);
          closed_event.push_back(swath_event.name());
        end
      end
    end

    swaths_sent++;
    if (verbose)
      $display("cycle %0d: swath of width %0d, %0d lines, event %s", core_cycles, width, lines, swath_event.name());

    if (!accepted)
      wait_ready();
  endtask

  // ==========================================================================
  // Plan
  // ==========================================================================

  task automatic run_short_widths();
    for (int width = 66; width <= 78; width += 2)
      for (int gaps = 0; gaps <= 4; gaps += 4) begin
        send_swath(width, 4, gaps, EVENT_NONE, 0, 0);
        core_idle(random_below(3));
      end
  endtask

  // Lines that end on a whole pair, whose write waits for the read at the
  // next line start when no gap comes between them
  task automatic run_whole_pairs();
    send_swath(64, 4, 0, EVENT_NONE, 0, 0);
    send_swath(80, 4, 0, EVENT_NONE, 0, 0);
    send_swath(4096, 3, 0, EVENT_NONE, 0, 0);
  endtask

  task automatic run_long_widths();
    for (int width = 4082; width <= 4094; width += 2) begin
      send_swath(width, 4, (width % 4 == 0) ? 2 : 0, EVENT_NONE, 0, 0);
      core_idle(random_below(3));
    end
  endtask

  // Framing errors on a line whose last word is partial, each followed at
  // once by a good swath
  task automatic run_framing_errors();
    send_swath(70, 4, 2, EVENT_SHORT_LINE, 2, 0);
    send_swath(70, 3, 0, EVENT_NONE, 0, 0);
    send_swath(76, 3, 0, EVENT_EARLY_LAST, 2, 36);
    send_swath(66, 3, 2, EVENT_NONE, 0, 0);
    send_swath(78, 4, 0, EVENT_LONG_LINE, 1, 0);
    send_swath(78, 4, 0, EVENT_NONE, 0, 0);
    send_swath(4090, 3, 0, EVENT_SHORT_LINE, 1, 0);
    send_swath(74, 3, 0, EVENT_NONE, 0, 0);
    core_idle(8);
    register_write(ADDR_COMMAND, CLEAR_FLAGS);
  endtask

  task automatic run_resets();
    send_swath(72, 4, 2, EVENT_RESET, 2, 17);
    send_swath(68, 4, 0, EVENT_NONE, 0, 0);
    send_swath(4086, 3, 0, EVENT_RESET, 1, 1500);
    send_swath(4086, 3, 0, EVENT_NONE, 0, 0);
  endtask

  task automatic run_scan();
    core_idle(10);
    scan_episode(24 + random_below(16));
    core_idle(10);
    send_swath(74, 4, 0, EVENT_AFTER_SCAN, 0, 0);
    send_swath(72, 4, 0, EVENT_NONE, 0, 0);
    send_swath(76, 4, 4, EVENT_SCAN_RESET, 2, 20);
    send_swath(66, 4, 0, EVENT_NONE, 0, 0);
  endtask

  // Every swath that reached its s_axis_tlast is folded if, and only if, the
  // plan framed it well
  function automatic void check_verdicts();
    string folded;
    string discarded;

    if (verdicts.size() != closed_width.size())
      fail($sformatf("%0d swaths ended but the input stage closed %0d", closed_width.size(), verdicts.size()));
    folded    = "";
    discarded = "";
    for (int index = 0; index < verdicts.size(); index++) begin
      if (verdicts[index] != closed_framed[index] && closed_event[index] != "EVENT_AFTER_SCAN")
        fail($sformatf("swath %0d of width %0d (%s) was %s", index, closed_width[index], closed_event[index],
                       verdicts[index] ? "folded" : "discarded"));
      if (verdicts[index])
        folded = {folded, $sformatf(" %0d", closed_width[index])};
      else
        discarded = {discarded, $sformatf(" %0d (%s)", closed_width[index], closed_event[index])};
    end
    $display("lockstep: folded swaths of width%s", folded);
    $display("lockstep: discarded swaths of width%s", discarded);
  endfunction

  initial begin : main
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 32'h2545_F491;
    void'($value$plusargs("plan=%s", plan));
    verbose = $test$plusargs("verbose");
    line_checks = !$test$plusargs("ports_only");
    $display("lockstep: seed %0d, plan %s%s", seed, plan, line_checks ? "" : ", ports only");

    // Both resets, then the configuration
    clocks_on = 1'b1;
    #(20.0);
    checking = 1'b1;
    hresetn = 1'b1;
    #(3.3);
    core_rst_n = 1'b1;
    @(posedge core_clk);
    #(DRIVE_NS);
    // s_axis_tready rises at the first capture, so the stream waits for the
    // last one to be sure that its first swath is enabled
    register_write(ADDR_LOAD, LOAD_VALUE);
    register_write(ADDR_CTRL, CTRL_ENABLE_K4);
    reads_on = 1'b1;
    core_idle(CAPTURE_CYCLES);
    wait_ready();

    if (plan == "all" || plan == "short")
      run_short_widths();
    if (plan == "all" || plan == "events") begin
      run_framing_errors();
      run_resets();
      run_scan();
    end
    if (plan == "all" || plan == "long")
      run_long_widths();
    if (plan == "all" || plan == "pairs")
      run_whole_pairs();
    if (swaths_sent == 0)
      fail($sformatf("plan %s names no swaths", plan));

    // Last coefficients
    core_idle(SOLVE_WAIT);
    if (coef_pulses == 0)
      fail("no coefficients were compared");
    if (line_checks && beats_compared == 0)
      fail("no line buffer output was compared");
    if (plan == "all" && (pair_flushes_even == 0 || pair_flushes == pair_flushes_even || reads_skipped == 0
                          || writes_delayed == 0))
      fail("a case of the word pairs was not reached");

    check_verdicts();
    $display("lockstep: %0d core cycles, %0d hclk cycles, %0d beats, %0d swaths, %0d core resets, %0d scan episodes",
             core_cycles, hclk_cycles, beats_sent, swaths_sent, core_resets, scan_episodes);
    $display("lockstep: %0d beats with line buffer outputs compared (lookahead top %0d, middle and test %0d, start top %0d, middle and test %0d)",
             beats_compared, ahead_top_uses, ahead_other_uses, start_top_uses, start_other_uses);
    $display("lockstep: %0d pair flushes at a line start (%0d of a partial even word), %0d odd words without a read, %0d writes held by a read",
             pair_flushes, pair_flushes_even, reads_skipped, writes_delayed);
    if (plan == "all" && (scan_cycles_checked == 0 || scan_requests == 0))
      fail("no scan shift cycle with an SRAM access requested was checked for idle SRAMs");
    $display("lockstep: %0d cycles at the least between two stored pairs", store_spacing);
    $display("lockstep: %0d scan shift cycles with every 1.4 SRAM disabled, %0d of them with an access requested, %0d beats taken in scan",
             scan_cycles_checked, scan_requests, scan_beats);
    $display("lockstep: %0d coefficient pulses and %0d register reads compared", coef_pulses, ahb_reads);
    $display("LOCKSTEP PASS");
    $finish;
  end

endmodule
