# ----------------------------------------------------------------------------
# fix_bench.patch  Release 1.8 bench, clear chain, reset response, transfers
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
@@ -396,6 +397,8 @@
   int           folded_streamed  = 0;
   int           covered          = 0;
   int           end_cycle [MAX_COUNT];
+  int           swath_start_cycle [MAX_SWATHS];
+  int           swath_end_cycle   [MAX_SWATHS];
   bit           isolated  [MAX_COUNT];
   int           latency_worst    = 0;
   int           latency_one      = 0;
@@ -648,10 +651,12 @@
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
@@ -1195,10 +1200,14 @@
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
@@ -1839,7 +1848,72 @@
     fault_core_reset(first_fault);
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
@@ -1992,7 +2066,24 @@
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
 
@@ -2297,6 +2388,70 @@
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
@@ -2380,6 +2535,7 @@
       "reset_fabric": run_reset_fabric();
       "reset_sweep":  run_reset_sweep();
       "fault":        run_fault();
+      "clear_chain":  run_clear_chain();
       "gaps", "framing", "config", "cdc": run_swaths();
       default:        fail({"unknown test ", test_name});
     endcase
--- /dev/null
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
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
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
