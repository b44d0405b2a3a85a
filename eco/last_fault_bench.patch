# ----------------------------------------------------------------------------
# last_fault_bench.patch  Release 1.6 bench, STATUS.LAST_FAULT
# ----------------------------------------------------------------------------
--- a/tb/eqf_tb.sv
+++ b/tb/eqf_tb.sv
@@ -55,7 +55,8 @@
   localparam int STATUS_OVERFLOW      = 5;
   localparam int STATUS_CLEAR_PENDING = 6;
   localparam int STATUS_SOLVED        = 8;
-  localparam logic [31:0] STATUS_USED = 32'h0000_0177;
+  localparam int STATUS_LAST_FAULT    = 9;
+  localparam logic [31:0] STATUS_USED = 32'h0000_0377;
 
   localparam logic [31:0] ID_VALUE    = 32'h4551_4602;
   localparam logic [31:0] CTRL_RESET  = 32'h0000_0030;
@@ -352,6 +353,15 @@
     return result_rows[row][31:0];
   endfunction
 
+  // fault of the solve that covers a swath
+  function automatic logic swath_fault(input int index);
+    int row;
+    row = result_row(swath_segment(index), swath_count(index));
+    if (swath_count(index) == 0 || row < 0)
+      fail($sformatf("no expected result for swath %0d", index));
+    return result_fault(row);
+  endfunction
+
   // ==========================================================================
   // Core-side state
   // ==========================================================================
@@ -369,6 +379,7 @@
   int           ready_cycles_worst  = 0;
   int           hresetn_release_cycle = 0;
   real          hresetn_release_time  = 0.0;
+  real          core_reset_time       = 0.0;
 
   // coefficients waiting for their RESULT_COUNT
   int           valid_cycle  [QUEUE_SIZE];
@@ -863,6 +874,46 @@
   end
 
   // ==========================================================================
+  // STATUS.LAST_FAULT
+  // ==========================================================================
+
+  // LAST_FAULT holds the fault of the newest confirmed solve, or of a solve
+  // still waiting for its RESULT_COUNT. Up to two hclk edges into a core
+  // reset it may still hold a value from before the reset, and it reads 0
+  // from the release of hresetn until the status is sent again.
+  logic [1:0] fault_choices_before_reset = 2'b01;
+  bit         last_fault_settled         = 1'b0;
+  int         status_reads               = 0;
+  int         last_fault_exact_reads     = 0;
+
+  function automatic logic [1:0] fault_choices();
+    logic [1:0] choices;
+    choices = 2'b00;
+    choices[shown_fault] = 1'b1;
+    for (int slot = queue_head; slot != queue_tail; slot++)
+      choices[valid_fault[slot % QUEUE_SIZE]] = 1'b1;
+    return choices;
+  endfunction
+
+  function automatic void check_last_fault(input logic [31:0] status_word, input real accepted, input string what);
+    logic [1:0] choices;
+    if ((status_word & ~STATUS_USED) != 0)
+      fail($sformatf("%s: STATUS %h has unused bits set", what, status_word));
+    choices = fault_choices();
+    if (accepted < core_reset_time + 2.0 * HCLK_PERIOD_NS)
+      choices = choices | fault_choices_before_reset | 2'b01;
+    if (accepted < hresetn_release_time + STATUS_SEND_NS)
+      choices[0] = 1'b1;
+    last_fault_settled = choices != 2'b11;
+    status_reads++;
+    if (last_fault_settled)
+      last_fault_exact_reads++;
+    if (!choices[status_word[STATUS_LAST_FAULT]])
+      fail($sformatf("%s: STATUS.LAST_FAULT is %b, expected %b", what,
+                     status_word[STATUS_LAST_FAULT], !status_word[STATUS_LAST_FAULT]));
+  endfunction
+
+  // ==========================================================================
   // Register access
   // ==========================================================================
 
@@ -933,6 +984,8 @@
         fail($sformatf("%s: OKAY after %0d wait states at edge %0d after hresetn", what, transfer_waits[index], edge_number));
       if (!transfer_write[index] && $isunknown(transfer_rdata[index]))
         fail({what, ": unknown hrdata"});
+      if (!transfer_write[index] && transfer_addr[index] == ADDR_STATUS)
+        check_last_fault(transfer_rdata[index], transfer_accepted[index], what);
     end
   endfunction
 
@@ -1187,6 +1240,8 @@
     stream_abort = 1'b1;
     core_ready_seen = 1'b0;
     expect_zero_outputs = 1'b1;
+    fault_choices_before_reset = fault_choices();
+    core_reset_time = $realtime;
     flush_results();
     segment++;
     folded_streamed = 0;
@@ -1490,6 +1545,24 @@
     fail("CLEAR_FLAGS left STATUS.FRAMING_ERROR set");
   endtask
 
+  // STATUS read whose LAST_FAULT is known exactly
+  task automatic expect_last_fault(input logic expected, input string what, output logic [31:0] status_word);
+    bit aborted;
+    bus_acquire();
+    transfer_clear();
+    transfer_add_read(ADDR_STATUS);
+    ahb_execute(1'b0, aborted);
+    bus_release();
+    if (aborted)
+      fail($sformatf("STATUS read %s was cut by hresetn", what));
+    check_transfer(0, 1'b0, $sformatf("STATUS read %s", what));
+    status_word = transfer_rdata[0];
+    if (!last_fault_settled)
+      fail($sformatf("STATUS read %s while a solve or a reset leaves LAST_FAULT open", what));
+    if (status_word[STATUS_LAST_FAULT] !== expected)
+      fail($sformatf("STATUS read %s: LAST_FAULT is %b, expected %b", what, status_word[STATUS_LAST_FAULT], expected));
+  endtask
+
   // ==========================================================================
   // Swath actions
   // ==========================================================================
@@ -1568,6 +1641,7 @@
     wait_coef_valid(mark);
     wait_core_cycles(200);
     expect_register(ADDR_SWATH_COUNT, swath_count(index));
+    ahb_read(ADDR_STATUS, value);
 
     expected_words[1] = result_status_word(shown_fault, shown_column);
     expected_words[2] = shown_coefs[31:0];
@@ -1691,6 +1765,80 @@
       process_swath(index);
   endtask
 
+  // Core reset alone, with STATUS and the shadow set read in the reset, then
+  // the run's swaths again up to last_index. The core starts as from power-up,
+  // so they give the results of the tables' first segment again.
+  task automatic fault_core_reset(input int last_index);
+    real         start;
+    bit          aborted;
+    logic [31:0] value;
+    logic [31:0] kept [8];
+    string       previous;
+
+    previous = shown_fault ? "after a faulted solve" : "after a good solve";
+    kept[1] = result_status_word(shown_fault, shown_column);
+    kept[2] = shown_coefs[31:0];
+    kept[3] = shown_coefs[63:32];
+    kept[4] = shown_coefs[95:64];
+    kept[5] = shown_coefs[127:96];
+    kept[6] = {16'd0, shown_coefs[143:128]};
+    kept[7] = shown_residual;
+
+    bus_acquire();
+    settle_away_from_edges();
+    start = $realtime;
+    core_reset_assert();
+    segment = swath_segment(0);
+    bus_release();
+
+    // in the reset
+    wait_hclk_cycles(2);
+    expect_last_fault(1'b0, {"in a core reset ", previous}, value);
+    if (!value[STATUS_CORE_RESET])
+      fail("STATUS.CORE_RESET is clear during a core reset");
+    bus_acquire();
+    transfer_clear();
+    for (int i = 1; i < 8; i++)
+      transfer_add_read(ADDR_RESULT_COUNT + 12'(4 * i));
+    ahb_execute(1'b0, aborted);
+    bus_release();
+    if (aborted)
+      fail("shadow reads in a core reset were cut");
+    check_list("shadow reads in a core reset");
+    for (int i = 1; i < 8; i++)
+      if (transfer_rdata[i - 1] !== kept[i])
+        fail($sformatf("shadow word %0d reads %h in a core reset %s, expected %h",
+                       i, transfer_rdata[i - 1], previous, kept[i]));
+
+    hold_until(start + MIN_RESET_NS);
+    core_reset_release();
+    wait_core_ready(1'b1);
+    expect_last_fault(1'b0, {"after a core reset ", previous}, value);
+    for (int index = 0; index <= last_index; index++) begin
+      process_swath(index);
+      expect_last_fault(swath_fault(index), $sformatf("after swath %0d following a core reset", index), value);
+    end
+  endtask
+
+  // LAST_FAULT read after every solve, then core resets alone after a good
+  // and after a faulted solve
+  task automatic run_fault();
+    int          first_fault;
+    logic [31:0] value;
+    power_up();
+    first_fault = -1;
+    for (int index = 0; index < swath_total; index++) begin
+      process_swath(index);
+      expect_last_fault(swath_fault(index), $sformatf("after swath %0d", index), value);
+      if (first_fault < 0 && swath_fault(index))
+        first_fault = index;
+    end
+    if (first_fault < 0 || swath_fault(swath_total - 1))
+      fail("the fault tables must hold a faulted solve and end on a good one");
+    fault_core_reset(first_fault);
+    fault_core_reset(first_fault);
+  endtask
+
   // Register file and AHB-Lite responses
   task automatic run_ahb();
     logic [31:0] value;
@@ -1969,10 +2117,12 @@
   // solve, which the core kept.
   task automatic result_set_after_fabric_reset();
     bit          aborted;
+    logic [31:0] value;
     logic [31:0] words [8];
 
     while ($realtime < hresetn_release_time + STATUS_SEND_NS)
       @(posedge hclk);
+    expect_last_fault(shown_fault, "once the status is sent again after hresetn", value);
     expect_register(ADDR_RESULT_STATUS, '0);
 
     bus_acquire();
@@ -2076,6 +2226,9 @@
 
     // faulted solve kept across a fabric reset alone
     process_swath(8);
+    if (!swath_fault(8))
+      fail("swath 8 of the tables must fault");
+    expect_last_fault(1'b1, "after the faulted solve of swath 8", value);
     fabric_reset_pulse(value);
     result_set_after_fabric_reset();
     wait_config_idle();
@@ -2176,6 +2329,7 @@
       fail("STATUS.OVERFLOW is set");
     if (latency_one > 0)
       $display("FIGURE latency_one_cycles %0d", latency_one);
+    $display("LAST_FAULT known exactly at %0d of %0d STATUS reads", last_fault_exact_reads, status_reads);
     $display("FIGURE cycles %0d", core_cycle);
     $display("BENCH PASS");
     $finish;
@@ -2225,7 +2379,8 @@
       "reset_core":   run_reset_core();
       "reset_fabric": run_reset_fabric();
       "reset_sweep":  run_reset_sweep();
-      "gaps", "fault", "framing", "config", "cdc": run_swaths();
+      "fault":        run_fault();
+      "gaps", "framing", "config", "cdc": run_swaths();
       default:        fail({"unknown test ", test_name});
     endcase
     finish_run();
