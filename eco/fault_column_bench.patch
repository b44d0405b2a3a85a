# ----------------------------------------------------------------------------
# fault_column_bench.patch  Release 1.1 bench and vectors, the fault column
# ----------------------------------------------------------------------------
--- a/tb/eqf_tb.sv
+++ b/tb/eqf_tb.sv
@@ -22,6 +22,7 @@
   localparam int  READY_LIMIT    = 16;
   localparam int  AHB_RESET_WAITS = 1;
   localparam int  STATUS_TIMEOUT = 1500;
+  localparam real STATUS_SEND_NS = 16.3;
   localparam real MIN_RESET_NS   = 10.0;
   localparam real HCLK_PERIOD_NS = 2.5;
   localparam real SAMPLE_NS      = 0.02;
@@ -87,6 +88,7 @@
   // ==========================================================================
 
   string test_name      = "";
+  string cases_dir      = "tests/cases/";
   int    seed           = 1;
   bit    verbose        = 1'b0;
   real   core_period_ns = 0.941;
@@ -245,23 +247,23 @@
 
   logic [35:0]  beat_rows   [MAX_BEATS];
   logic [167:0] swath_rows  [MAX_SWATHS];
-  logic [203:0] result_rows [MAX_RESULTS];
+  logic [207:0] result_rows [MAX_RESULTS];
   int           swath_total  = 0;
   int           result_total = 0;
 
   task automatic load_vectors(input string name);
-    $readmemh({"tests/cases/", name, ".beats.hex"}, beat_rows);
-    $readmemh({"tests/cases/", name, ".swaths.hex"}, swath_rows);
-    $readmemh({"tests/cases/", name, ".results.hex"}, result_rows);
+    $readmemh({cases_dir, name, ".beats.hex"}, beat_rows);
+    $readmemh({cases_dir, name, ".swaths.hex"}, swath_rows);
+    $readmemh({cases_dir, name, ".results.hex"}, result_rows);
 
     swath_total = 0;
     while (swath_total < MAX_SWATHS && swath_rows[swath_total][127:120] !== 8'hFF)
       swath_total++;
     result_total = 0;
-    while (result_total < MAX_RESULTS && result_rows[result_total][203:196] !== 8'hFF)
+    while (result_total < MAX_RESULTS && result_rows[result_total][207:200] !== 8'hFF)
       result_total++;
     if (swath_total == 0 || swath_total == MAX_SWATHS || result_total == MAX_RESULTS)
-      fail({"vectors of ", name, " are missing or lack their end row"});
+      fail({"vectors of ", name, " in ", cases_dir, " are missing or lack their end row"});
   endtask
 
   // swath table fields
@@ -326,13 +328,17 @@
   // result table fields
   function automatic int result_row(input int segment_number, input int count);
     for (int row = 0; row < result_total; row++)
-      if (int'(result_rows[row][203:196]) == segment_number && int'(result_rows[row][195:180]) == count)
+      if (int'(result_rows[row][207:200]) == segment_number && int'(result_rows[row][199:184]) == count)
         return row;
     return -1;
   endfunction
 
   function automatic bit result_fault(input int row);
-    return result_rows[row][176];
+    return result_rows[row][180];
+  endfunction
+
+  function automatic logic [3:0] result_column(input int row);
+    return result_rows[row][179:176];
   endfunction
 
   function automatic logic [143:0] result_coefs(input int row);
@@ -388,6 +394,8 @@
   logic [143:0] shown_coefs      = '0;
   logic [31:0]  shown_residual   = '0;
   logic         shown_fault      = 1'b0;
+  logic [3:0]   shown_column     = '0;
+  bit           column_read [16];
 
   always @(posedge core_clk)
     core_cycle <= core_cycle + 1;
@@ -396,6 +404,10 @@
   // Result checking
   // ==========================================================================
 
+  function automatic logic [31:0] result_status_word(input logic fault, input logic [3:0] column);
+    return {24'd0, column, 3'd0, fault};
+  endfunction
+
   function automatic void cover_counts(input int count, input int cycle);
     int latency;
     for (int m = covered + 1; m <= count; m++) begin
@@ -435,6 +447,7 @@
           shown_residual = result_residual(row);
         end
         shown_fault = result_fault(row);
+        shown_column = result_column(row);
         last_count = n;
         cover_counts(n, valid_cycle[slot]);
         return;
@@ -457,6 +470,7 @@
     int           slot;
     int           row;
     logic         expected_fault;
+    logic [3:0]   expected_column;
     logic [143:0] expected_data;
     logic [31:0]  expected_residual;
     logic [31:0]  expected_words [8];
@@ -470,7 +484,7 @@
 
     // unchanged count: the shadow set must still be the one confirmed
     if (count == last_count) begin
-      expected_words[1] = {31'd0, shown_fault};
+      expected_words[1] = result_status_word(shown_fault, shown_column);
       expected_words[2] = shown_coefs[31:0];
       expected_words[3] = shown_coefs[63:32];
       expected_words[4] = shown_coefs[95:64];
@@ -501,6 +515,7 @@
     if (row < 0)
       fail($sformatf("no expected result for segment %0d count %0d", segment, count));
     expected_fault = result_fault(row);
+    expected_column = result_column(row);
     expected_data = expected_fault ? shown_coefs : result_coefs(row);
     expected_residual = expected_fault ? shown_residual : result_residual(row);
 
@@ -514,7 +529,7 @@
       fail($sformatf("coef_data for count %0d is %h, expected %h", count, valid_data[slot], expected_data));
 
     // result registers
-    expected_words[1] = {31'd0, expected_fault};
+    expected_words[1] = result_status_word(expected_fault, expected_column);
     expected_words[2] = expected_data[31:0];
     expected_words[3] = expected_data[63:32];
     expected_words[4] = expected_data[95:64];
@@ -528,6 +543,9 @@
     shown_coefs = expected_data;
     shown_residual = expected_residual;
     shown_fault = expected_fault;
+    shown_column = expected_column;
+    if (expected_fault)
+      column_read[expected_column] = 1'b1;
     last_count = count;
     cover_counts(count, valid_cycle[slot]);
   endfunction
@@ -1177,6 +1195,7 @@
     shown_coefs = '0;
     shown_residual = '0;
     shown_fault = 1'b0;
+    shown_column = '0;
     solved_in_segment = 1'b0;
     clear_sent = 1'b0;
     expected_config_count = 0;
@@ -1550,7 +1569,7 @@
     wait_core_cycles(200);
     expect_register(ADDR_SWATH_COUNT, swath_count(index));
 
-    expected_words[1] = {31'd0, shown_fault};
+    expected_words[1] = result_status_word(shown_fault, shown_column);
     expected_words[2] = shown_coefs[31:0];
     expected_words[3] = shown_coefs[63:32];
     expected_words[4] = shown_coefs[95:64];
@@ -1945,6 +1964,33 @@
     $display("FIGURE ready_after_core_reset_cycles %0d", ready_cycles_worst);
   endtask
 
+  // After a fabric reset alone the shadow set reads 0, even once the status
+  // is back, until RESULT_COUNT is read. That read brings back the last
+  // solve, which the core kept.
+  task automatic result_set_after_fabric_reset();
+    bit          aborted;
+    logic [31:0] words [8];
+
+    while ($realtime < hresetn_release_time + STATUS_SEND_NS)
+      @(posedge hclk);
+    expect_register(ADDR_RESULT_STATUS, '0);
+
+    bus_acquire();
+    transfer_clear();
+    for (int i = 0; i < 8; i++)
+      transfer_add_read(ADDR_RESULT_COUNT + 12'(4 * i));
+    ahb_execute(1'b0, aborted);
+    bus_release();
+    if (aborted)
+      fail("result set reads after hresetn were cut");
+    check_list("result set reads after hresetn");
+    if (int'(transfer_rdata[0]) != last_count)
+      fail($sformatf("RESULT_COUNT reads %0d after hresetn, expected %0d", transfer_rdata[0], last_count));
+    for (int i = 0; i < 8; i++)
+      words[i] = transfer_rdata[i];
+    check_result_set(words);
+  endtask
+
   // Fabric resets in mid-swath, during a solve and during a status transfer
   task automatic run_reset_fabric();
     bit          aborted;
@@ -2027,6 +2073,13 @@
     wait_covered();
     wait_config_idle();
     process_swath(7);
+
+    // faulted solve kept across a fabric reset alone
+    process_swath(8);
+    fabric_reset_pulse(value);
+    result_set_after_fabric_reset();
+    wait_config_idle();
+    process_swath(9);
   endtask
 
   // Resets of each kind at every cycle of a configuration or status transfer
@@ -2112,6 +2165,12 @@
       @(posedge core_clk);
     if (queue_head != queue_tail)
       fail("a coef_valid was never matched by RESULT_COUNT");
+
+    // each fault column read
+    if (test_name == "fault")
+      for (int column = 0; column < 16; column++)
+        if ((column <= 8 || column == 15) && !column_read[column])
+          fail($sformatf("no RESULT_STATUS read with fault column %0d", column));
     ahb_read(ADDR_STATUS, status_word);
     if (status_word[STATUS_OVERFLOW])
       fail("STATUS.OVERFLOW is set");
@@ -2136,6 +2195,10 @@
     verbose = $test$plusargs("verbose");
     if (!$value$plusargs("period_ns=%f", core_period_ns))
       core_period_ns = 0.941;
+    if (!$value$plusargs("cases=%s", cases_dir))
+      cases_dir = "tests/cases/";
+    if (cases_dir.len() > 0 && cases_dir.getc(cases_dir.len() - 1) != "/")
+      cases_dir = {cases_dir, "/"};
 
     // clocks from the period and the seed
     random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
@@ -2148,6 +2211,8 @@
       end_cycle[i] = 0;
       isolated[i] = 1'b0;
     end
+    for (int column = 0; column < 16; column++)
+      column_read[column] = 1'b0;
 
     load_vectors(test_name);
     watchdog_ns = watchdog_for(test_name);
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -5,6 +5,7 @@
 """Pixel streams, swath tables and expected results of the testbench runs."""
 
 import argparse
+import math
 import pathlib
 import random
 import sys
@@ -41,6 +42,10 @@
 
 K_DEFAULT = 4
 
+STRIPE_WIDTH = 64
+STRIPE_LINES = 16
+PIVOT_MARGIN = 1.0e-3
+
 
 def bits(value):
     """FP32 pattern of a Python float."""
@@ -97,6 +102,40 @@
     return reference, test
 
 
+# Stripes r(y, x) = level(a x + b y), with a x + b y taken modulo the period
+# where one is given, listed as (a, b, period) by column. On them window
+# position j, counted row by row, repeats an earlier position, while the
+# positions before it all differ.
+STRIPES = {
+    1: (0, 1, None),
+    2: (1, 0, 2),
+    3: (1, 0, None),
+    4: (1, -1, None),
+    5: (1, -2, None),
+    6: (2, 1, None),
+    7: (-2, 1, None),
+    8: (3, 1, 8),
+}
+
+
+def stripe_image(rng, column, width, lines):
+    """Stripes with a random level each, on which the pivot of column fails first."""
+    slope_x, slope_y, period = STRIPES[column]
+    levels = {}
+    rows = []
+    for y in range(lines):
+        row = []
+        for x in range(width):
+            key = slope_x * x + slope_y * y
+            if period:
+                key %= period
+            if key not in levels:
+                levels[key] = rng.getrandbits(8)
+            row.append(levels[key])
+        rows.append(row)
+    return rows
+
+
 def random_lines(rng, widths):
     """Rows of random pixels, one per entry of widths."""
     return [[rng.getrandbits(8) for _ in range(width)] for width in widths]
@@ -122,6 +161,49 @@
 
 
 # ----------------------------------------------------------------------------
+# Pivot faults
+# ----------------------------------------------------------------------------
+
+
+def positive_definite(matrix, size, shift):
+    """Cholesky of the leading block of matrix + shift I, in double precision."""
+    lower = [[0.0] * size for _ in range(size)]
+    for j in range(size):
+        pivot = matrix[j][j] + shift - sum(lower[j][k] ** 2 for k in range(j))
+        if pivot <= 0.0:
+            return False
+        lower[j][j] = math.sqrt(pivot)
+        for i in range(j + 1, size):
+            lower[i][j] = (matrix[i][j] - sum(lower[i][k] * lower[j][k] for k in range(j))) / lower[j][j]
+    return True
+
+
+def smallest_eigenvalue(matrix, size):
+    """Smallest eigenvalue of the leading size x size block, by bisection."""
+    low, high = 0.0, matrix[0][0]
+    for _ in range(100):
+        middle = (low + high) / 2.0
+        if positive_definite(matrix, size, -middle):
+            low = middle
+        else:
+            high = middle
+    return low
+
+
+# A load between minus the smallest eigenvalues of the leading blocks up to
+# columns j - 1 and j keeps the first block positive definite and not the
+# second, which makes pivot j the first below zero. Halfway between, every
+# pivot up to j is at least half the gap away from zero.
+def pivot_fault_load(lags, column):
+    """Diagonal load whose first pivot not above +0 is at column, and its margin."""
+    converted = [fp.to_float(fp.from_u48(value)) for value in lags]
+    matrix = model.normal_matrix(converted)
+    above = smallest_eigenvalue(matrix, column)
+    below = smallest_eigenvalue(matrix, column + 1)
+    return -(above + below) / 2.0, (above - below) / 2.0
+
+
+# ----------------------------------------------------------------------------
 # One run's vectors
 # ----------------------------------------------------------------------------
 
@@ -247,6 +329,25 @@
         rows = [[0] * width for _ in range(lines)]
         return self.swath(line_beats(rows, rows), expect_valid=True, **options)
 
+    def stripes(self, column, **options):
+        """Stripes and a negative load that fail the pivot of column first."""
+        reference = stripe_image(self.rng, column, STRIPE_WIDTH, STRIPE_LINES)
+        fitter = self.fitters[self.segment]
+        store = model.LagStore()
+        store.values = fitter.store(fitter.count)
+        store.fold(model.swath_lags(reference, reference), self.k, self.clear_pending)
+        load, margin = pivot_fault_load(store.values, column)
+        self.configure(load=load)
+        row = self.swath(line_beats(reference, reference), expect_valid=True, **options)
+
+        # margin against FP32 rounding
+        pivots = [fp.to_float(step.result) for step in self.result(row).trace if step.pivot is not None]
+        signs = [1.0] * column + [-1.0]
+        if margin < PIVOT_MARGIN * store.values[0] or any(sign * pivot < margin / 2 for sign, pivot in zip(signs, pivots)):
+            raise AssertionError(f"{self.name}: pivots {pivots[:column + 1]} of column {column}, margin {margin:.4g}")
+        self.expect(row, fault=True, column=column)
+        return row
+
     def malformed(self, widths, first_tuser=True, **options):
         reference = random_lines(self.rng, widths)
         test = random_lines(self.rng, widths)
@@ -256,10 +357,12 @@
     def result(self, row):
         return self.fitters[row["segment"]].result(row["count"])
 
-    def expect(self, row, fault=None, coefs=None):
+    def expect(self, row, fault=None, coefs=None, column=None):
         result = self.result(row)
         if fault is not None and result.fault != fault:
             raise AssertionError(f"{self.name}: count {row['count']} fault is {result.fault}")
+        if column is not None and result.fault_column != column:
+            raise AssertionError(f"{self.name}: count {row['count']} fault column is {result.fault_column}")
         if coefs is not None and result.coefs != coefs:
             raise AssertionError(f"{self.name}: count {row['count']} gives {result.coefs}")
 
@@ -270,11 +373,13 @@
                     raise AssertionError(f"{self.name}: segment {segment} count {count} faults")
 
     # output
-    def write(self, folder, check):
+    # Results carry the fault column only when asked, because the overflow
+    # run's bench reads them in the format of release 1.0.
+    def write(self, folder, check, fault_column=False):
         texts = {
             f"{self.name}.beats.hex": self._beat_text(),
             f"{self.name}.swaths.hex": self._swath_text(),
-            f"{self.name}.results.hex": self._result_text(),
+            f"{self.name}.results.hex": self._result_text(fault_column),
         }
         stale = []
         for file_name, text in texts.items():
@@ -306,14 +411,16 @@
         lines.append("F" * 42)
         return "\n".join(lines) + "\n"
 
-    def _result_text(self):
-        lines = [self.header, f"// {self.name}: segment count fault c0 .. c8 residual"]
+    def _result_text(self, fault_column):
+        column_name = " column" if fault_column else ""
+        lines = [self.header, f"// {self.name}: segment count fault{column_name} c0 .. c8 residual"]
         for segment, fitter in enumerate(self.fitters):
             for count in range(1, fitter.count + 1):
                 result = fitter.result(count)
+                column = f"{result.fault_column:01X}_" if fault_column else ""
                 coefs = "_".join(f"{value & 0xFFFF:04X}" for value in result.coefs)
-                lines.append(f"{segment:02X}_{count:04X}_{int(result.fault):01X}_{coefs}_{result.residual_bits:08X}")
-        lines.append("F" * 51)
+                lines.append(f"{segment:02X}_{count:04X}_{int(result.fault):01X}_{column}{coefs}_{result.residual_bits:08X}")
+        lines.append("F" * (52 if fault_column else 51))
         return "\n".join(lines) + "\n"
 
 
@@ -372,20 +479,25 @@
 
     # zero image, zero load: the first pivot is zero
     case.clear_lags()
-    case.expect(case.zero(64, 3, flags=WAIT), fault=True)
-    case.expect(case.textured(64, 3, flags=WAIT), fault=False)
+    case.expect(case.zero(64, 3, flags=WAIT), fault=True, column=0)
+    case.expect(case.textured(64, 3, flags=WAIT), fault=False, column=0)
 
     # negative, infinite and NaN loads
     case.configure(load=-1.0e9)
-    case.expect(case.textured(64, 3, flags=WAIT), fault=True)
+    case.expect(case.textured(64, 3, flags=WAIT), fault=True, column=0)
+    case.configure(load=fp.NEGATIVE_INF)
+    case.expect(case.textured(64, 3, flags=WAIT), fault=True, column=0)
+
+    # The +Inf load makes the first pivot +Inf, which is above +0, so the
+    # special value comes before any bad pivot and the column reads 15.
     case.configure(load=fp.POSITIVE_INF)
-    case.expect(case.textured(64, 3, flags=WAIT), fault=True)
+    case.expect(case.textured(64, 3, flags=WAIT), fault=True, column=15)
     case.configure(load=0xFFC00005)
-    case.expect(case.textured(64, 3, flags=WAIT), fault=True)
+    case.expect(case.textured(64, 3, flags=WAIT), fault=True, column=0)
 
     # a denormal load reads as zero
     case.configure(load=0x00000001)
-    case.expect(case.textured(64, 3, flags=WAIT), fault=False)
+    case.expect(case.textured(64, 3, flags=WAIT), fault=False, column=0)
 
     # load alone on a zero image gives zero coefficients
     case.configure(load=2.0e5)
@@ -393,6 +505,16 @@
     case.expect(case.zero(64, 3, flags=WAIT), fault=False, coefs=[0] * 9)
     case.configure(load=0.0)
     case.expect(case.textured(64, 3, flags=WAIT), fault=False)
+
+    # first bad pivot in each column from 1 to 8
+    for column in range(1, 9):
+        case.clear_lags()
+        case.stripes(column, flags=WAIT)
+
+    # good solve after a fault
+    case.configure(load=0.0)
+    case.clear_lags()
+    case.expect(case.textured(64, 3, flags=WAIT), fault=False, column=0)
     return case
 
 
@@ -556,6 +678,14 @@
     case.fabric_reset()
     case.configure(enable=True, k=2, load=90.0)
     case.textured(64, 3, flags=WAIT | STATUS)
+
+    # faulted solve kept across a fabric reset, then a good solve
+    case.clear_lags()
+    case.stripes(5, flags=WAIT)
+    case.fabric_reset()
+    case.configure(enable=True, k=2, load=90.0)
+    case.clear_lags()
+    case.expect(case.textured(64, 3, flags=WAIT | STATUS), fault=False, column=0)
     return case
 
 
@@ -601,7 +731,7 @@
     stale = []
     for build in RUNS:
         case = build()
-        stale += case.write(CASES, arguments.check)
+        stale += case.write(CASES, arguments.check, fault_column=True)
         folded = sum(fitter.count for fitter in case.fitters)
         print(f"{case.name:14s} {len(case.rows):4d} swaths {len(case.beats):7d} beats {folded:4d} folds")
     if stale:
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -18,7 +18,8 @@
 Each testbench run (``+test=NAME``) and the overflow run read three files,
 all in the form that ``$readmemh`` takes. Fields are hexadecimal and separated
 by underscores, and every file starts with a comment line that names the
-generator.
+generator. Both testbenches read them from the folder given by
+``+cases=DIR/``, which is ``tests/cases/`` unless given.
 
 1 Beats
 =======
@@ -89,7 +90,9 @@
 =========
 
 ``NAME.results.hex`` has one line for each segment and count, with the segment
-(2 digits), the count (4), the fault (1), the coefficients c0 to c8 (4 each,
-two's complement) and the residual (8, FP32), and ends with a line of F
-digits. The coefficients are those of the solve itself. The testbench applies
-the rule that a faulted solve keeps the previous outputs.
+(2 digits), the count (4), the fault (1), the fault column (1), the
+coefficients c0 to c8 (4 each, two's complement) and the residual (8, FP32),
+and ends with a line of F digits. The fault column is the value of
+RESULT_STATUS.FAULT_COLUMN, and the overflow run's file has no such field.
+The coefficients are those of the solve itself. The testbench applies the rule
+that a faulted solve keeps the previous outputs.
