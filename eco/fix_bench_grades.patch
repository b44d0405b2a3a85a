# ----------------------------------------------------------------------------
# fix_bench_grades.patch  Release 1.8 bench on release 1.1's, for 1.3 and 1.4
# ----------------------------------------------------------------------------
--- a/tb/eqf_tb.sv
+++ b/tb/eqf_tb.sv
@@ -24,6 +24,7 @@
   localparam int  STATUS_TIMEOUT = 1500;
   localparam real STATUS_SEND_NS = 16.3;
   localparam real MIN_RESET_NS   = 10.0;
+  localparam real WAIT_RESET_NS  = 12.0;
   localparam real HCLK_PERIOD_NS = 2.5;
   localparam real SAMPLE_NS      = 0.02;
   localparam real DRIVE_NS       = 0.1;
@@ -385,6 +386,8 @@
   int           folded_streamed  = 0;
   int           covered          = 0;
   int           end_cycle [MAX_COUNT];
+  int           swath_start_cycle [MAX_SWATHS];
+  int           swath_end_cycle   [MAX_SWATHS];
   bit           isolated  [MAX_COUNT];
   int           latency_worst    = 0;
   int           latency_one      = 0;
@@ -637,10 +640,12 @@
     hsel_sampled = hsel;
     htrans_sampled = htrans;
 
+    // from the first hclk edge of every reset, power-up included
+    if (!hresetn && !hresetn_before && (hreadyout !== 1'b1 || hresp !== 1'b0))
+      fail($sformatf("hreadyout is %b and hresp %b while hresetn is low", hreadyout, hresp));
+
     if (ahb_checks) begin
       if (!hresetn) begin
-        if (!hresetn_before && (hreadyout !== 1'b1 || hresp !== 1'b0))
-          fail($sformatf("hreadyout is %b and hresp %b while hresetn is low", hreadyout, hresp));
         error_first_before = 1'b0;
       end else begin
         if ($isunknown({hreadyout, hresp}))
@@ -1142,10 +1147,14 @@
         first_accept_cycle = cycle;
       last_accept_cycle = cycle;
       stream_beat_index = beat + 1;
-      if (beat == 0)
+      if (beat == 0) begin
+        swath_start_cycle[index] = cycle;
         swath_started(index);
-      if (word[33])
+      end
+      if (word[33]) begin
+        swath_end_cycle[index] = cycle;
         swath_ended(index, cycle);
+      end
     end
     stream_junk();
     stream_swath_index = -1;
@@ -1691,7 +1700,72 @@
       process_swath(index);
   endtask
 
-  // Register file and AHB-Lite responses
+  // Swaths at the end of the ahb tables, streamed after the resets
+  localparam int AHB_RESET_SWATHS = 2;
+
+  // hresetn falls in the wait state of a transfer taken at the first or
+  // second hclk edge after hresetn rose. hreadyout is high and hresp low
+  // after every hclk edge of the new reset.
+  task automatic reset_in_wait_state(input int edge_number, input logic write, input logic [11:0] address,
+                                     input real fall_ns);
+    real         start;
+    int          edges;
+    bit          aborted;
+    logic [31:0] value;
+    string       kind;
+    string       what;
+
+    kind = "read";
+    if (write)
+      kind = "write";
+    what = $sformatf("hresetn in the wait state of a %s of 0x%03h at edge %0d", kind, address, edge_number);
+    bus_acquire();
+    settle_away_from_edges();
+    start = $realtime;
+    fabric_reset_assert();
+    hold_until(start + WAIT_RESET_NS);
+    fabric_reset_release();
+    if (edge_number == 2) begin
+      @(posedge hclk);
+      #(DRIVE_NS);
+    end
+    transfer_clear();
+    transfer_add(1'b1, HTRANS_NONSEQ, write, 3'd2, address, 32'hFFFF_FFFF, 1'b0);
+    fork
+      ahb_execute(1'b1, aborted);
+      begin
+        @(posedge hclk);
+        #(fall_ns);
+        settle_away_from_edges();
+        if (hreadyout !== 1'b0 || hresp !== 1'b0)
+          fail($sformatf("%s: hreadyout %b and hresp %b in the data phase, expected one wait state",
+                         what, hreadyout, hresp));
+        start = $realtime;
+        fabric_reset_assert();
+
+        edges = 0;
+        while (hclk_next_edge < start + WAIT_RESET_NS) begin
+          @(posedge hclk);
+          edges++;
+          @(hclk_sample);
+          if (hreadyout !== 1'b1 || hresp !== 1'b0)
+            fail($sformatf("%s: hreadyout %b and hresp %b after hclk edge %0d of the reset",
+                           what, hreadyout, hresp, edges));
+        end
+      end
+    join
+    if (!aborted)
+      fail({what, ": the transfer was not abandoned"});
+    if (edges < 4)
+      fail($sformatf("%s: %0d hclk edges in the reset", what, edges));
+    hold_until(start + WAIT_RESET_NS);
+    fabric_reset_release();
+    fabric_first_reads(value);
+    if (value !== CTRL_RESET)
+      fail($sformatf("%s: CTRL reads %h after the reset", what, value));
+  endtask
+
+  // Register file and AHB-Lite responses, then hresetn in the wait state
   task automatic run_ahb();
     logic [31:0] value;
     logic [11:0] address;
@@ -1844,7 +1918,24 @@
     wait_core_cycles(60);
     expect_register(ADDR_STATUS, (32'h1 << STATUS_CONFIGURED) | (32'h1 << STATUS_CLEAR_PENDING));
 
-    for (int index = 0; index < swath_total; index++)
+    for (int index = 0; index < swath_total - AHB_RESET_SWATHS; index++)
+      process_swath(index);
+
+    // hresetn in the wait state. CTRL and LOAD go back to their reset values
+    // first, so that these resets leave the configuration transfer register
+    // as it is and a fault shows in the reset response itself.
+    ahb_write(ADDR_CTRL, CTRL_RESET);
+    ahb_write(ADDR_LOAD, '0);
+    wait_config_idle();
+    reset_in_wait_state(1, 1'b0, 12'h300, 0.6);
+    reset_in_wait_state(1, 1'b0, 12'h300, 1.9);
+    reset_in_wait_state(2, 1'b0, 12'h300, 1.2);
+    reset_in_wait_state(1, 1'b1, 12'h300, 1.2);
+    reset_in_wait_state(1, 1'b1, ADDR_ID, 0.3);
+    reset_in_wait_state(2, 1'b0, ADDR_CTRL, 1.2);
+    reset_in_wait_state(1, 1'b1, ADDR_CTRL, 2.2);
+    wait_config_idle();
+    for (int index = swath_total - AHB_RESET_SWATHS; index < swath_total; index++)
       process_swath(index);
   endtask
 
@@ -2144,6 +2235,70 @@
     $display("FIGURE ready_after_core_reset_cycles %0d", ready_cycles_worst);
   endtask
 
+  // CLEAR_LAGS captured before a swath, then swaths with no pause after it.
+  // Only the first valid swath that starts after the capture folds as R = A.
+  localparam int CLEAR_GAPS [2] = '{0, 29};
+
+  task automatic clear_lags_captured();
+    logic [31:0] status_word;
+    ahb_write(ADDR_COMMAND, CLEAR_LAGS);
+    for (int attempt = 0; attempt < 200; attempt++) begin
+      ahb_read(ADDR_STATUS, status_word);
+      if (!status_word[STATUS_CONFIG_BUSY] && status_word[STATUS_CLEAR_PENDING])
+        return;
+    end
+    fail("CLEAR_LAGS did not reach STATUS.CLEAR_PENDING");
+  endtask
+
+  task automatic idle_core_cycles(input int cycles);
+    repeat (cycles) begin
+      @(posedge core_clk);
+      #(DRIVE_NS);
+    end
+  endtask
+
+  function automatic void check_follow(input int index, input int gap);
+    int idle;
+    idle = swath_start_cycle[index] - swath_end_cycle[index - 1] - 1;
+    if (idle != gap)
+      fail($sformatf("swath %0d started %0d idle cycles after the last beat of swath %0d, not %0d",
+                     index, idle, index - 1, gap));
+  endfunction
+
+  task automatic run_clear_chain();
+    int index;
+    power_up();
+    process_swath(0);
+    index = 1;
+
+    // clearing swath, then the next one after each gap
+    for (int pair = 0; pair < $size(CLEAR_GAPS); pair++) begin
+      clear_lags_captured();
+      process_swath(index);
+      idle_core_cycles(CLEAR_GAPS[pair]);
+      process_swath(index + 1);
+      check_follow(index + 1, CLEAR_GAPS[pair]);
+      index += 2;
+    end
+
+    // clear captured in the second of two swaths back to back
+    clear_lags_captured();
+    for (int step = 0; step < 4; step++) begin
+      process_swath(index + step);
+      if (step > 0)
+        check_follow(index + step, 0);
+    end
+    index += 4;
+
+    // a discarded clearing swath passes the clear to the next one
+    clear_lags_captured();
+    for (int step = 0; step < 3; step++) begin
+      process_swath(index + step);
+      if (step > 0)
+        check_follow(index + step, 0);
+    end
+  endtask
+
   // ==========================================================================
   // Main
   // ==========================================================================
@@ -2225,6 +2380,7 @@
       "reset_core":   run_reset_core();
       "reset_fabric": run_reset_fabric();
       "reset_sweep":  run_reset_sweep();
+      "clear_chain":  run_clear_chain();
       "gaps", "fault", "framing", "config", "cdc": run_swaths();
       default:        fail({"unknown test ", test_name});
     endcase
--- a/tb/eqf_transfer_check.sv
+++ b/tb/eqf_transfer_check.sv
@@ -0,0 +1,82 @@
+// ----------------------------------------------------------------------------
+// eqf_transfer_check.sv  Crossing transfer registers held through resets
+// ----------------------------------------------------------------------------
+
+`timescale 1ns / 1ps
+
+// Bound into eqf_cdc by the simulation rules, beside the bench. Each
+// transfer register may change only at an edge at which its transfer starts,
+// never in a reset. Values are compared at the falling edges, with one
+// rising edge between two of them. A start that a reset ends before the
+// rising edge does not count.
+module eqf_transfer_check (
+  input logic         hclk,
+  input logic         core_clk,
+  input logic         config_start,
+  input logic         status_start,
+  input logic [38:0]  config_transfer,
+  input logic [294:0] status_transfer
+);
+
+  string test_name = "";
+
+  initial
+    if (!$value$plusargs("test=%s", test_name))
+      test_name = "workload";
+
+  function automatic void fail(input string message);
+    $display("BENCH FAIL test=%s t=%0.3f ns: %s", test_name, $realtime, message);
+    $fatal(1, "testbench check failed");
+  endfunction
+
+  // fabric domain
+  logic [38:0] config_before;
+  bit          config_started = 1'b0;
+  bit          config_armed   = 1'b0;
+
+  always @(negedge config_start)
+    if (!hclk)
+      config_started = 1'b0;
+
+  always @(negedge hclk) begin
+    if (config_armed && config_transfer !== config_before && !config_started)
+      fail($sformatf("config_transfer changed from %h to %h without a transfer start", config_before, config_transfer));
+    if (config_started)
+      config_armed = 1'b1;
+    config_before = config_transfer;
+    config_started = config_start === 1'b1;
+  end
+
+  // core domain
+  logic [294:0] status_before;
+  bit           status_started = 1'b0;
+  bit           status_armed   = 1'b0;
+
+  always @(negedge status_start)
+    if (!core_clk)
+      status_started = 1'b0;
+
+  always @(negedge core_clk) begin
+    if (status_armed && status_transfer !== status_before && !status_started)
+      fail($sformatf("status_transfer changed from %h to %h without a transfer start", status_before, status_transfer));
+    if (status_started)
+      status_armed = 1'b1;
+    status_before = status_transfer;
+    status_started = status_start === 1'b1;
+  end
+
+endmodule
+
+bind eqf_cdc eqf_transfer_check u_transfer_check (
+  .hclk            (hclk),
+  .core_clk        (core_clk),
+  .config_start    (config_start),
+  .status_start    (status_start),
+  .config_transfer ({config_transfer_enable, config_transfer_k, config_transfer_lambda,
+                     config_transfer_clear_lags, config_transfer_clear_flags}),
+  .status_transfer ({status_transfer_configured, status_transfer_framing_error, status_transfer_overflow,
+                     status_transfer_clear_pending, status_transfer_solved, status_transfer_width,
+                     status_transfer_swath_count, status_transfer_config_count, status_transfer_result_count,
+                     status_transfer_result_fault, status_transfer_result_fault_column, status_transfer_coefs,
+                     status_transfer_residual})
+);
--- a/tb/eqf_overflow_tb.sv
+++ b/tb/eqf_overflow_tb.sv
@@ -30,6 +30,10 @@
   // idle solver takes (1,366 cycles), so that a wrong fold would show
   localparam int  DISCARD_WAIT   = 3000;
 
+  // Writes for a swath that follows at once start after the swath before
+  // it has taken its own settings
+  localparam int  CONFIG_DELAY   = 64;
+
   // register offsets
   localparam logic [11:0] ADDR_CTRL          = 12'h004;
   localparam logic [11:0] ADDR_LOAD          = 12'h008;
@@ -58,6 +62,8 @@
   localparam int FLAG_WAIT       = 2;
   localparam int FLAG_STATUS     = 4;
   localparam int FLAG_CLEARFLAGS = 8;
+  localparam int ACTION_NONE     = 0;
+  localparam int ACTION_AT_ONCE  = 7;
 
   // generated swaths (must match the generator)
   localparam int          PATTERN_FULL    = 1;
@@ -189,6 +195,7 @@
   // ==========================================================================
 
   string test_name = "overflow";
+  string case_names [$];
 
   function automatic void fail(input string message);
     $display("BENCH FAIL test=%s t=%0.3f ns: %s", test_name, $realtime, message);
@@ -269,6 +276,10 @@
     return int'(swath_rows[index][7:4]);
   endfunction
 
+  function automatic int swath_action(input int index);
+    return int'(swath_rows[index][3:0]);
+  endfunction
+
   function automatic logic [31:0] swath_ctrl(input int index);
     logic [2:0] k_minus_1;
     k_minus_1 = 3'(swath_k(index) - 1);
@@ -304,6 +315,8 @@
   int           core_cycle        = 0;
   bit           monitor_on        = 1'b0;
   longint       beats_accepted    = 0;
+  bit           between_swaths    = 1'b1;
+  int           first_beat_cycle  = 0;
   int           last_beat_cycle   = 0;
   int           valid_total       = 0;
   int           valid_cycle       = 0;
@@ -327,6 +340,9 @@
       // every beat presented is accepted at the coming edge
       if (s_axis_tvalid) begin
         beats_accepted++;
+        if (between_swaths)
+          first_beat_cycle = core_cycle;
+        between_swaths = s_axis_tlast;
         if (s_axis_tlast)
           last_beat_cycle = core_cycle;
       end
@@ -614,7 +630,7 @@
     return {texture_test[y % TEXTURE_ROWS][x], texture_reference[y % TEXTURE_ROWS][x]};
   endfunction
 
-  task automatic stream_swath(input int index);
+  task automatic stream_swath(input int index, input bit at_once);
     int     first;
     int     width;
     int     lines;
@@ -662,10 +678,12 @@
         end
       end
     end
-    s_axis_tvalid <= 1'b0;
-    s_axis_tuser <= 1'b0;
-    s_axis_tlast <= 1'b0;
-    @(posedge core_clk);
+    if (!at_once) begin
+      s_axis_tvalid <= 1'b0;
+      s_axis_tuser <= 1'b0;
+      s_axis_tlast <= 1'b0;
+      @(posedge core_clk);
+    end
     if (beats_accepted - accepted_before != swath_beat_count(index))
       fail($sformatf("swath %0d: %0d beats accepted, %0d sent", index, beats_accepted - accepted_before,
                      swath_beat_count(index)));
@@ -675,15 +693,24 @@
   // Swaths
   // ==========================================================================
 
+  int follow_cycle = -1;
+  int config_cycle = 0;
+
   task automatic process_swath(input int index);
     int    flags;
     int    mark;
     int    count;
+    bit    at_once;
     string source;
     flags = swath_flags(index);
     count = swath_count(index);
+    at_once = swath_action(index) == ACTION_AT_ONCE;
     if (count > 0 && !(flags & FLAG_WAIT))
       fail($sformatf("vectors: folded swath %0d does not wait for its coefficients", index));
+    if (!at_once && swath_action(index) != ACTION_NONE)
+      fail($sformatf("vectors: swath %0d has the action %0d", index, swath_action(index)));
+    if (at_once && (count > 0 || flags != 0 || index + 1 >= swath_total))
+      fail($sformatf("vectors: swath %0d is followed at once but is folded, waits or is the last", index));
 
     apply_config(index);
     mark = valid_total;
@@ -692,7 +719,28 @@
              $realtime, core_cycle, index, swath_width(index), swath_lines(index), source, swath_k(index),
              count, swath_status(index));
     $fflush();
-    stream_swath(index);
+
+    // The next swath's result shows whether this discarded one was folded
+    if (at_once) begin
+      fork
+        stream_swath(index, 1'b1);
+        begin
+          wait_core_cycles(CONFIG_DELAY);
+          apply_config(index + 1);
+          config_cycle = core_cycle;
+        end
+      join
+      if (config_cycle >= last_beat_cycle)
+        fail($sformatf("configuration of swath %0d was not taken before the last beat of swath %0d", index + 1, index));
+      follow_cycle = last_beat_cycle;
+      return;
+    end
+
+    stream_swath(index, 1'b0);
+    if (follow_cycle >= 0 && first_beat_cycle != follow_cycle + 1)
+      fail($sformatf("swath %0d started %0d cycles after the last beat of swath %0d, not 1",
+                     index, first_beat_cycle - follow_cycle, index - 1));
+    follow_cycle = -1;
     if (swath_clear(index) && count > 0)
       clear_sent = 1'b0;
 
@@ -720,9 +768,22 @@
       #(EDGE_GUARD_NS + 0.011);
   endtask
 
+  // Both resets, so that every case starts as from power-up
   task automatic power_up();
+    monitor_on = 1'b0;
+    if ($realtime > 0.0)
+      settle_away_from_edges();
     core_rst_n = 1'b0;
     hresetn = 1'b0;
+    shadow_ctrl = CTRL_RESET;
+    shadow_load = '0;
+    clear_sent = 1'b0;
+    solved = 1'b0;
+    shown_coefs = '0;
+    shown_residual = '0;
+    shown_fault = 1'b0;
+    between_swaths = 1'b1;
+    follow_cycle = -1;
     #(2.0 * MIN_RESET_NS);
     settle_away_from_edges();
     core_rst_n = 1'b1;
@@ -748,7 +809,10 @@
 
   initial begin : main
     string  folder;
+    string  name;
+    longint case_beats;
     longint total_beats;
+    int     total_swaths;
     if (!$value$plusargs("cases=%s", folder))
       folder = "tests/cases";
     if (!$value$plusargs("period_ns=%f", core_period_ns))
@@ -756,17 +820,35 @@
     core_high_ns = $floor(core_period_ns * 500.0) / 1000.0;
     core_low_ns = core_period_ns - core_high_ns;
 
-    load_vectors(folder);
+    // the short takeover cases first, so that they fail early
+    if ($value$plusargs("test=%s", name))
+      case_names.push_back(name);
+    else
+      case_names = '{"overflow_takeover", "overflow_disabled", "overflow"};
+
     total_beats = 0;
-    for (int index = 0; index < swath_total; index++)
-      total_beats += swath_beat_count(index);
-    watchdog_ns = 1.5 * core_period_ns * real'(total_beats) + 20000.0 * real'(swath_total);
-    $display("run %s: %0d swaths, %0d beats, core period %0.3f ns", test_name, swath_total, total_beats, core_period_ns);
+    total_swaths = 0;
+    foreach (case_names[number]) begin
+      test_name = case_names[number];
+      load_vectors(folder);
+      case_beats = 0;
+      for (int index = 0; index < swath_total; index++)
+        case_beats += swath_beat_count(index);
+      $display("run %s: %0d swaths, %0d beats, core period %0.3f ns", test_name, swath_total, case_beats, core_period_ns);
+      total_beats += case_beats;
+      total_swaths += swath_total;
+    end
+    watchdog_ns = 1.5 * core_period_ns * real'(total_beats) + 20000.0 * real'(total_swaths);
     clocks_on = 1'b1;
 
-    power_up();
-    for (int index = 0; index < swath_total; index++)
-      process_swath(index);
+    foreach (case_names[number]) begin
+      test_name = case_names[number];
+      load_vectors(folder);
+      power_up();
+      for (int index = 0; index < swath_total; index++)
+        process_swath(index);
+      $display("%0.3f ns cycle %0d: run %s passed", $realtime, core_cycle, test_name);
+    end
 
     if (beats_accepted != total_beats)
       fail($sformatf("%0d beats accepted, %0d in the run", beats_accepted, total_beats));
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -288,8 +288,6 @@
                 self.framing_flag = True
             if self.enable and framed.overflow:
                 self.overflow_flag = True
-        if count and carries_clear and not flags & WAIT:
-            raise ValueError(f"{self.name}: a swath that carries a clear must be followed by a pause")
 
         status = 0
         if self.framing_flag:
@@ -618,6 +616,12 @@
         case.textured(64, 3, flags=WAIT, action=ACTION_SHADOW)
     for _ in range(3):
         case.textured(64, 3, flags=WAIT)
+
+    # after the resets in the wait state (AHB_RESET_SWATHS in the testbench)
+    case.fabric_reset()
+    case.configure(enable=True, k=4, load=200.0)
+    case.textured(64, 3, flags=WAIT | STATUS)
+    case.textured(64, 4, flags=WAIT | STATUS)
     return case
 
 
@@ -714,7 +718,40 @@
     return case
 
 
-RUNS = [workload, gaps, fault, framing, config, cdc, ahb, reset_core, reset_fabric, reset_sweep]
+# Idle cycles between the two swaths of each pair after a clear (must match
+# the testbench)
+CLEAR_GAPS = (0, 29)
+
+
+def clear_chain():
+    case = Case("clear_chain", 1111)
+    case.configure(enable=True, k=4, load=0.0)
+    case.textured(64, 3, flags=WAIT)
+
+    # clearing swath, then the next one after each gap
+    for _ in CLEAR_GAPS:
+        case.clear_lags()
+        case.textured(64, 3)
+        case.textured(64, 3, flags=WAIT | STATUS)
+
+    # clear captured in the second of two swaths back to back
+    case.clear_lags()
+    case.textured(64, 3)
+    case.textured(64, 3, action=ACTION_MIDCLEAR)
+    case.clear_lags()
+    case.textured(64, 3)
+    case.textured(64, 3, flags=WAIT | STATUS)
+
+    # a discarded clearing swath passes the clear to the next one
+    case.clear_lags()
+    case.malformed([64, 64])
+    case.textured(64, 3)
+    case.textured(64, 3, flags=WAIT | STATUS | CLEARFLAGS)
+    return case
+
+
+RUNS = [workload, gaps, fault, framing, config, cdc, ahb, reset_core, reset_fabric, reset_sweep,
+        clear_chain]
 
 
 # ----------------------------------------------------------------------------
--- a/tests/gen_overflow_cases.py
+++ b/tests/gen_overflow_cases.py
@@ -23,6 +23,10 @@
 PATTERN_FULL    = 1
 PATTERN_TEXTURE = 2
 
+# The next swath starts in the cycle after the last beat, with its
+# configuration written while this swath streams
+ACTION_AT_ONCE = 7
+
 WIDTH         = 4096
 TEXTURE_ROWS  = 8
 TEXTURE_DEPTH = 15
@@ -84,11 +88,10 @@
 
     GENERATOR = "tests/gen_overflow_cases.py"
 
-    def __init__(self, name, seed):
-        super().__init__(name, seed)
-        self.framed = {}
+    # one framed copy per pattern for all cases
+    framed = {}
 
-    def generated(self, pattern, parameter, lines, flags=0, expect_valid=None):
+    def generated(self, pattern, parameter, lines, flags=0, action=cases.ACTION_NONE, expect_valid=None):
         if not 0 <= parameter <= 0xFFFF or lines < model.MIN_LINES:
             raise ValueError(f"{self.name}: pattern {pattern} parameter {parameter} lines {lines}")
 
@@ -102,7 +105,7 @@
             framed.ref_rows = reference
             framed.test_rows = test
             self.framed[key] = framed
-        return self.close(self.framed[key], (pattern << 16) | parameter, 0, flags,
+        return self.close(self.framed[key], (pattern << 16) | parameter, 0, flags, action,
                           expect_valid=expect_valid)
 
     def largest_store(self):
@@ -162,6 +165,44 @@
     return case
 
 
+def takeover_start(name, seed):
+    """A folded swath, then a clearing swath that overflows."""
+    case = LongCase(name, seed)
+    case.configure(enable=True, k=K_EARLY, load=LOAD)
+    case.textured(64, 3, flags=cases.WAIT | cases.STATUS)
+    case.clear_lags()
+    case.generated(PATTERN_FULL, 0, FULL_LINES, action=ACTION_AT_ONCE, expect_valid=False)
+    return case
+
+
+def overflow_takeover():
+    W, S, C = cases.WAIT, cases.STATUS, cases.CLEARFLAGS
+    case = takeover_start("overflow_takeover", 2222)
+
+    # the swath in progress at the drop takes the clear over
+    case.textured(64, 3, flags=W | S | C)
+    case.textured(64, 3, flags=W | S)
+    case.expect_no_fault()
+    return case
+
+
+def overflow_disabled():
+    W, S, C = cases.WAIT, cases.STATUS, cases.CLEARFLAGS
+    case = takeover_start("overflow_disabled", 3333)
+
+    # a disabled swath in progress leaves the clear to the next valid one
+    case.configure(enable=False)
+    case.textured(64, 3)
+    case.configure(enable=True)
+    case.textured(64, 3, flags=W | S | C)
+    case.textured(64, 3, flags=W | S)
+    case.expect_no_fault()
+    return case
+
+
+LONG_CASES = [overflow, overflow_takeover, overflow_disabled]
+
+
 # ----------------------------------------------------------------------------
 # Main
 # ----------------------------------------------------------------------------
@@ -172,12 +213,14 @@
     parser.add_argument("--check", action="store_true", help="compare with the files in tests/cases")
     arguments = parser.parse_args()
 
-    case = overflow()
-    stale = case.write(cases.CASES, arguments.check)
-    generated = sum(row["width"] * row["lines"] // cases.LANES for row in case.rows if row["beats"] == 0)
-    print(f"{case.name}: {len(case.rows)} swaths, {len(case.beats)} table beats, "
-          f"{generated} generated beats, {case.fitters[-1].count} folds")
-    print(f"{case.name}: largest lag-store value {case.largest_store():.4f} of 2^48")
+    stale = []
+    for build in LONG_CASES:
+        case = build()
+        stale += case.write(cases.CASES, arguments.check)
+        generated = sum(row["width"] * row["lines"] // cases.LANES for row in case.rows if row["beats"] == 0)
+        print(f"{case.name}: {len(case.rows)} swaths, {len(case.beats)} table beats, "
+              f"{generated} generated beats, {case.fitters[-1].count} folds")
+        print(f"{case.name}: largest lag-store value {case.largest_store():.4f} of 2^48")
     if stale:
         print("differs from the model: " + ", ".join(stale), file=sys.stderr)
         return 1
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -9,16 +9,16 @@
 Every file in this folder is generated from the reference model in
 ``model/`` and must not be edited by hand. ``tests/gen_cases.py`` writes the
 files of the testbench runs, and ``tests/gen_overflow_cases.py`` those of the
-long overflow run (``overflow.*.hex``). After a change of the model or of a
+long overflow run (``overflow*.hex``). After a change of the model or of a
 run, the files are written again with ``make cases`` and ``make
 overflow-cases``. ``make cases-check`` fails when a file of the testbench runs
 differs from what the model gives, and ``make overflow-sim`` makes the same
 check on its own files before it runs.
 
-Each testbench run (``+test=NAME``) and the overflow run read three files,
-all in the form that ``$readmemh`` takes. Fields are hexadecimal and separated
-by underscores, and every file starts with a comment line that names the
-generator. Both testbenches read them from the folder given by
+Each testbench run and each case of the overflow run (``+test=NAME``) reads
+three files, all in the form that ``$readmemh`` takes. Fields are hexadecimal
+and separated by underscores, and every file starts with a comment line that
+names the generator. Both testbenches read them from the folder given by
 ``+cases=DIR/``, which is ``tests/cases/`` unless given.
 
 1 Beats
@@ -61,6 +61,11 @@
 mid-swath, 5 configuration written back to back at a chosen clock phase, and
 6 a result set read across a status transfer.
 
+Where the table asks for nothing after a swath, the next swath is sent as
+soon as the last beat is accepted, so it starts in the following cycle. This
+holds after a swath that carries a clear as well. The clear_chain run sets its
+own idle cycles between the two swaths of each pair.
+
 2.1 Generated swaths
 --------------------
 
@@ -86,6 +91,19 @@
 The generator and the testbench compute the pixels in the same way, so any
 change must be made in both.
 
+2.2 Overflow run
+----------------
+
+The overflow testbench leaves an idle cycle after every swath, and 3,000
+cycles after a discarded one, so that a solve that must not come would show.
+Action 7 leaves neither. The next swath starts in the cycle after the last
+beat, and its configuration is written while this swath streams. In
+overflow_takeover and overflow_disabled a clearing swath overflows and is
+followed in this way by a small swath, which starts with ENABLE 1 in the first
+case and with ENABLE 0 in the second. The testbench runs overflow_takeover,
+overflow_disabled and overflow in that order, each after both resets, and
+``+test=NAME`` runs one case alone.
+
 3 Results
 =========
 
--- a/tests/cases/overflow_takeover.beats.hex
+++ b/tests/cases/overflow_takeover.beats.hex
@@ -0,0 +1,290 @@
+// Generated by tests/gen_overflow_cases.py from the reference model; do not edit
+// overflow_takeover: {tlast, tuser, s_axis_tdata} of every beat
+1697782A4
+047554E58
+063763336
+05F705962
+06D815861
+056666B7A
+0515B3D42
+0697C3E40
+0595F6979
+093AB879B
+04F4F626E
+076847D91
+090AC8192
+040467B95
+049515A6B
+072884D5A
+063704F58
+098B07C8E
+042448EA9
+0596B4955
+07A915460
+06F7F8195
+0667A6D79
+053613E41
+0545D687B
+06B7F6674
+05D695C6A
+091A990AC
+088A17787
+0393A5357
+0565F393A
+06A83626F
+1808C88A1
+037374D4E
+05457261F
+07683686F
+06C737985
+0616A6869
+04D514C51
+06C6D5A5D
+07E846565
+0969E8590
+08E9D9DB0
+08A978A97
+06D726664
+02A21747D
+045493638
+079875F62
+05E5E4E46
+096A0828B
+05F639EB2
+049483F3F
+07D834740
+08B97A5B9
+06D795957
+044404443
+077828394
+05C5F5E61
+057506069
+08E9C93A3
+08998645D
+07E8F828D
+08897828A
+04C4E6263
+167796679
+03E446373
+056672A2D
+05961494F
+04B506876
+059696C7F
+03E423536
+07A8C6D82
+0859D8AA5
+06E767685
+06A737F92
+082996066
+05C6A748A
+040496779
+0515C3E4A
+07C926E84
+072845B67
+08899879D
+0545C8296
+05E703F49
+08BA2778A
+0727D96B3
+052604D53
+049553F46
+05963758B
+0515C6275
+066766678
+058626677
+087A06873
+07C8C6C79
+0809390A5
+2596C6678
+1AFC38E9E
+05D6096A6
+06F788E9D
+07C886065
+074757982
+0BBCDAABA
+06A6E868C
+0626B5C68
+0666B5F64
+08F9F7C87
+09CAF94A3
+06A738392
+06E7B889B
+0AEC47E88
+0BFD39CA8
+0808794A3
+0889199A8
+0A9B9B6CA
+0929DB3C2
+0A2B0ACBE
+0888F797E
+098A87E82
+08790747A
+0AEBB8D95
+06F78A9B9
+09EAE8997
+0A0B37075
+06367646A
+07984A9BF
+078846F7C
+0B3CA8A95
+0545DAABA
+1B1B4AAB8
+05048736C
+08B93878D
+0939A767A
+0B3B9A5AD
+0BFC7CCD5
+09197B6C1
+058566C6B
+08F974F4B
+0716B8687
+068616964
+07A77706D
+078766D6B
+0A9AE7F7F
+0999D756C
+07D7AA3A8
+0A09FA8B5
+08F88BFC7
+09E9DA9AC
+0A1A7B4BB
+0C7CDA5A6
+0B9C3B8BC
+0A6AC7670
+0C9D6B8BE
+07E7EA0A1
+0A3AF7979
+0A7B07B7A
+0878C7D7A
+0706D9CA1
+06B696B68
+08C8C8B8A
+076818885
+1AEC09CB2
+09CAE9CB1
+07F8C97A7
+0575D5E64
+088926C71
+08287929B
+07076666C
+0ABC295A7
+0A4B75E61
+0909BACBE
+091A29FB5
+0A2BA7C89
+09DAC95A8
+08B98757A
+0909E858F
+082907980
+067696D75
+09FAB9BA9
+0949DC6DD
+08A93777E
+0BACEA6B1
+0B4C5BFCE
+07D856466
+08F979BA8
+095A5767B
+05C5D6E75
+0A5BA6468
+0727E6F75
+079867783
+07D8D6A73
+0919D909F
+28CA199AD
+17F967692
+0798C6F7F
+0849E6B76
+060726970
+04D512B28
+0697089A1
+0717B6471
+0A4BF94AE
+049467681
+04B57525A
+0403D3737
+098A792AC
+0535E8096
+04B4E515D
+0636F575B
+04A4E5157
+075875B62
+05865545A
+0302A6F85
+0443E3330
+079897688
+06E7B7788
+0535A6C7E
+0484B545A
+063754443
+04C4F6678
+07289575E
+04A4C5557
+07E8E7A89
+05D618193
+090AC636A
+030316675
+14E3D8197
+08287554A
+06561726F
+0626F5E5C
+040342717
+077728C9A
+06A69625B
+08A8E7D7D
+08A9A8F97
+0433E5045
+06465423A
+0ABB8ABBE
+041367170
+07485423F
+091A26F70
+048407277
+09AAC8089
+03C305950
+03D315C65
+0676C6A7B
+065597F81
+084899094
+05954605B
+079837177
+04B43676E
+061686061
+079826063
+0615C6D70
+076767D87
+0808495A6
+08B95605A
+039327C86
+139307BA0
+08BA57085
+0484C6C77
+056654749
+054603A3E
+081917283
+0585D7185
+05D5E6C7D
+077886F79
+07189595C
+053545259
+0656A7580
+0596C4D4D
+042462D2A
+06C764A4A
+042407288
+0849B5457
+04F575D65
+03E3A6276
+0636D4851
+07F907B8E
+06B738EA6
+050544649
+05150798F
+047495B68
+041424549
+050553535
+06C7C5156
+03731575D
+05659545B
+050535259
+25B706777
--- a/tests/cases/overflow_takeover.swaths.hex
+++ b/tests/cases/overflow_takeover.swaths.hex
@@ -0,0 +1,7 @@
+// Generated by tests/gen_overflow_cases.py from the reference model; do not edit
+// overflow_takeover: first_beat beats segment count total k load enable clear width lines status flags action
+00000_00060_00_0001_0001_4_00000000_1_0_0040_0003_0_6_0
+10000_00000_00_0000_0001_4_00000000_1_1_1000_1021_6_0_7
+00060_00060_00_0002_0002_4_00000000_1_1_0040_0003_4_E_0
+000C0_00060_00_0003_0003_4_00000000_1_0_0040_0003_0_6_0
+FFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFF
--- a/tests/cases/overflow_takeover.results.hex
+++ b/tests/cases/overflow_takeover.results.hex
@@ -0,0 +1,6 @@
+// Generated by tests/gen_overflow_cases.py from the reference model; do not edit
+// overflow_takeover: segment count fault c0 .. c8 residual
+00_0001_0_FFF7_0196_FFB9_036A_30ED_032C_0053_010A_FFFE_454EB31C
+00_0002_0_0001_0123_0016_02CF_35B7_01FB_FFB0_013A_0054_458434B3
+00_0003_0_FFF5_0191_FFF3_046A_3229_0380_FFD7_0184_FFE7_46188869
+FFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFF
--- a/tests/cases/overflow_disabled.beats.hex
+++ b/tests/cases/overflow_disabled.beats.hex
@@ -0,0 +1,386 @@
+// Generated by tests/gen_overflow_cases.py from the reference model; do not edit
+// overflow_disabled: {tlast, tuser, s_axis_tdata} of every beat
+168767394
+06D817690
+0748F6579
+079955665
+096B07E97
+09FBC9DBA
+09BB87F92
+0616E6C80
+086A08499
+07B9A7185
+04E555D6F
+0697F6576
+05261525D
+06F82768D
+0434A5B6C
+075865865
+0AACE98B3
+0849997B2
+0809391AE
+098BB88A2
+08BAC788B
+0839D9ABF
+08AA88199
+08EAA95B3
+041496F7F
+05A663338
+06E836F83
+07E9696BC
+06F83819A
+083A0494F
+092AF859E
+051657A8C
+193A87185
+076867E8C
+04D4E5155
+06B6F656A
+0A6BE91A4
+098A8A5B6
+0A8BFA1B0
+08493696B
+07885A1B9
+050525353
+07E8E6C74
+04E547780
+078854C4F
+089998A9A
+060667F8D
+09EAE7680
+0ABBAA3B5
+095A0A4B4
+08C999DB1
+095AA909D
+06E775958
+066687179
+082906163
+0B6CC93A1
+0717CA4BD
+081985E65
+04A456776
+07F925C63
+07C8D96AD
+08FA36D72
+098A9787B
+0697D90A3
+18BAA7189
+0505E6D7D
+046504A57
+07F987B99
+05D62778E
+090AC6F7C
+094AEA5C4
+06370616F
+065756F85
+048535768
+08FB36678
+0535F84A3
+0677A5261
+070827187
+063756373
+0859C697C
+0A5C4A2C0
+07E94A7CA
+08DA8656E
+05461819A
+0677D3A3D
+07E9D6172
+064757C9C
+099B16972
+072869ABA
+04C594B54
+053614E59
+0525E3D43
+04A53464E
+08CAC6375
+0697A6473
+255667E97
+161666A7F
+05E66626E
+060677081
+069785454
+0707E5A5C
+05F66605F
+0656D5F63
+07F8A717C
+0909B8C9D
+076807F8A
+0585E646C
+0565F535B
+081955D61
+0494A717B
+0646F4C4B
+0717E656F
+06268696A
+04E4F5654
+066736878
+054576471
+0838E5E5F
+063678694
+06069555B
+0585E626A
+039354346
+061734040
+0717B5B5B
+070865250
+05C67545B
+04B4C6876
+061694645
+07085707B
+16B637C93
+04B3E5350
+082896866
+07779726E
+08288665C
+080837B79
+06D6C736C
+06F667475
+0A3AC8986
+08B8D989D
+05F5A7472
+05E5B5E5F
+07D7F594C
+076757D78
+06C696968
+0898B5F52
+0969D9BA1
+0655E7B78
+0584A5F54
+065605145
+08C8B7F83
+07F7B989C
+05D4D665C
+079817D7D
+059525D58
+0524B514C
+0848F6663
+06261625A
+053494133
+059527174
+07B814F43
+06F7E7676
+1575F525D
+049485158
+080925A62
+07D92676A
+0676E696E
+0899B6366
+04D4A7989
+069764D4F
+0717A7179
+0737D615D
+04D506873
+04E534244
+06C755458
+06C767C87
+069737B88
+07B8B5455
+07C868896
+075877D88
+06C805E62
+05D605258
+072787989
+091A8808D
+05C5A8295
+054527585
+07A924D4F
+042445C67
+071844D4E
+0545D5657
+059604343
+06D7C7585
+07686636A
+25B6A5C5B
+1312B364C
+0607B596D
+04861444A
+04661373F
+0535E3F49
+05B717498
+03231424A
+07F9F5F77
+0524F6977
+050546C85
+049524042
+071984D55
+058655660
+06C7A6374
+065766473
+08CA97EA1
+0677E8DB1
+0596C5363
+085A081AA
+07AA283A0
+08AB0575F
+0708589A0
+03F49566F
+0627C5D81
+07AA1769C
+0444A535D
+06B7A719B
+0474D759B
+068854851
+06B776981
+054557A9F
+054776385
+1615D5D7B
+06A7683A0
+041474440
+03F373526
+0757E4332
+05E547779
+050456577
+088916F74
+08F9293A6
+08B959FB3
+0677D696F
+085995E52
+080945C4C
+09DAF8186
+0614E8F9F
+09A9F8182
+0675C96A0
+052405048
+09CA98792
+051458A96
+08DA24A3B
+07F8D99A7
+033234945
+054523B2E
+06B755B57
+04F475F64
+071696360
+06D6E8288
+0635C5A5D
+07B7B869B
+05D558BA5
+04D5B5954
+15B6B455C
+0464D6880
+039463033
+0648E5774
+06E8B5565
+053616F8C
+053654F5D
+0616F637E
+08FB37281
+0789499BD
+047554947
+077A45D6D
+065824C48
+0809B6268
+05A6387AA
+08CB3708B
+06C81798B
+055637099
+0758D687B
+033336174
+05C6A3C43
+0515A7186
+04C6E2C2A
+0485F3F4D
+03A3C393F
+0414B5875
+0728D576C
+0729283A6
+05362474F
+052507596
+04D58596D
+234425775
+189AD80B3
+051555C64
+0778A595D
+05553768D
+06B7D5B65
+06C7A6B78
+06A6F8298
+07FA37388
+08FB2686A
+087A18291
+079898FAD
+08BB36466
+0839A84A3
+09BBA90AE
+07E8294AA
+0778B889F
+07B966D7C
+0869E7D92
+0585A6E84
+07B8B6A7A
+098B78298
+07F8FA0C9
+067706E7B
+078877B94
+0809B7A90
+07A967488
+0575E779C
+08DAE676F
+096B88293
+09CC89BBA
+083A37278
+058757687
+1817C747D
+07A727A76
+08C868D92
+07E7E9EAE
+095A0909A
+08E868070
+0A9B5ABB7
+080748C83
+0AABE7B6D
+0938AA3A4
+09CAB8980
+07C728E99
+08674877F
+0B1B99A97
+0B8C3BBCA
+07A77A9BC
+07C757571
+09BB19194
+06B5B7E78
+0B0C294A2
+08B7D918E
+09A9FA0A7
+0838D8E92
+08D8B9BAD
+09FA89D9F
+0685A7464
+06A616D5F
+0B1C28E8C
+09FA1998C
+0A5B39A8F
+0AABC8876
+063678D87
+1727D7FB9
+093B86A78
+08BA4A0CB
+06A7587A3
+08AA96972
+095B58AA5
+097B092A8
+08EB296B7
+097B97889
+0899F99B6
+0798989A7
+06C7C6870
+086A288AF
+08296717C
+093AF8993
+04B46737C
+07B9B5B67
+06261646A
+06B78809F
+097B97F93
+06A727E90
+07B937B8F
+0585C5C60
+0676E666F
+094BB8EAA
+0637E6167
+068796C8A
+0A2CE7C8B
+07F98818B
+0829E7D8D
+083986C71
+283BB91B0
--- a/tests/cases/overflow_disabled.swaths.hex
+++ b/tests/cases/overflow_disabled.swaths.hex
@@ -0,0 +1,8 @@
+// Generated by tests/gen_overflow_cases.py from the reference model; do not edit
+// overflow_disabled: first_beat beats segment count total k load enable clear width lines status flags action
+00000_00060_00_0001_0001_4_00000000_1_0_0040_0003_0_6_0
+10000_00000_00_0000_0001_4_00000000_1_1_1000_1021_6_0_7
+00060_00060_00_0000_0001_4_00000000_0_1_0040_0003_6_0_0
+000C0_00060_00_0002_0002_4_00000000_1_1_0040_0003_4_E_0
+00120_00060_00_0003_0003_4_00000000_1_0_0040_0003_0_6_0
+FFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFF
--- a/tests/cases/overflow_disabled.results.hex
+++ b/tests/cases/overflow_disabled.results.hex
@@ -0,0 +1,6 @@
+// Generated by tests/gen_overflow_cases.py from the reference model; do not edit
+// overflow_disabled: segment count fault c0 .. c8 residual
+00_0001_0_0020_0120_0016_02ED_2FD7_033B_FFE1_01A0_FF6E_456070E6
+00_0002_0_001D_0277_003E_066D_27B1_0625_003A_0282_FFD9_462AFFA1
+00_0003_0_000D_02B1_FFE2_06DF_2823_0675_FFFE_02CC_FFD2_46E194C4
+FFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFF
--- a/design.json
+++ b/design.json
@@ -45,7 +45,8 @@
       "+test=ahb",
       "+test=reset_core",
       "+test=reset_fabric",
-      "+test=reset_sweep +verilator+rand+reset+2"
+      "+test=reset_sweep +verilator+rand+reset+2",
+      "+test=clear_chain"
     ]
   },
   "spec": "doc/spec.rst",
