// ----------------------------------------------------------------------------
// scan_shift_tb.sv  Shift test through every scan chain
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int  CHAINS    = 8;
  localparam int  LANES     = 2;
  localparam int  MARGIN    = 256;
  localparam real PERIOD_NS = 10.0;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic                   core_clk = 1'b0;
  logic                   hclk     = 1'b0;
  logic                   scan_en  = 1'b1;
  logic [CHAINS-1:0]      scan_in  = '0;
  logic [CHAINS-1:0]      scan_out;
  logic                   s_axis_tready;
  logic [143:0]           coef_data;
  logic                   coef_valid;
  logic                   coef_fault;
  logic                   hreadyout;
  logic                   hresp;
  logic [31:0]            hrdata;

  // Functional inputs rest and both resets stay released, so only the
  // shift path moves
  eqf_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .hclk          (hclk),
    .hresetn       (1'b1),
    .s_axis_tdata  ({16*LANES{1'b0}}),
    .s_axis_tvalid (1'b0),
    .s_axis_tuser  (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tready (s_axis_tready),
    .coef_data     (coef_data),
    .coef_valid    (coef_valid),
    .coef_fault    (coef_fault),
    .hsel          (1'b0),
    .haddr         (12'h000),
    .htrans        (2'b00),
    .hwrite        (1'b0),
    .hsize         (3'b010),
    .hwdata        (32'h0),
    .hready        (1'b1),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .hrdata        (hrdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Both shift clocks run in phase at 10 ns
  always #(PERIOD_NS / 2) core_clk = ~core_clk;
  always #(PERIOD_NS / 2) hclk     = ~hclk;

  // ==========================================================================
  // Chain lengths
  // ==========================================================================

  int lengths [CHAINS];
  int longest;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), lengths[chain]))
        $fatal(1, "scan-sim: no +chain_length_%0d given", chain);
      if (lengths[chain] < 1)
        $fatal(1, "scan-sim: chain %0d has length %0d", chain, lengths[chain]);
      if (lengths[chain] > longest)
        longest = lengths[chain];
    end
  end

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Each chain gets its own xorshift sequence. Bit t enters at the rising
  // edge after falling edge t, and scan_out is sampled at each falling edge
  // before the new bit is driven, so a chain of L flops returns bit t at
  // sample t + L. Every SDFH stores the complement of SI, so the bit comes
  // out inverted when L is odd. The lockup latch adds no cycle.
  bit        sent     [CHAINS][$];
  logic      received [CHAINS][$];
  int        cycles;
  bit [31:0] state    [CHAINS];

  function automatic bit next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][0];
  endfunction

  initial begin
    #1;
    cycles = longest + MARGIN;
    for (int chain = 0; chain < CHAINS; chain++)
      state[chain] = 32'h9E37_79B9 * (chain + 1);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit value;
        received[chain].push_back(scan_out[chain]);
        value = next_bit(chain);
        sent[chain].push_back(value);
        scan_in[chain] = value;
      end
    end
    check_chains();
  end

  initial begin
    #1;
    #((longest + MARGIN + 16) * PERIOD_NS);
    $fatal(1, "scan-sim: time-out");
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Cycles after which the output follows the input, with its polarity, or
  // -1 where no delay fits
  function automatic int observed_delay(int chain, output bit inverted);
    for (int delay = 1; delay + 64 <= cycles; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit fits = 1'b1;
        for (int cycle = delay; cycle < cycles && fits; cycle++)
          if (received[chain][cycle] !== (sent[chain][cycle - delay] ^ polarity[0]))
            fits = 1'b0;
        if (fits) begin
          inverted = polarity[0];
          return delay;
        end
      end
    end
    inverted = 1'b0;
    return -1;
  endfunction

  task automatic check_chains();
    int failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length     = lengths[chain];
      bit inverted   = length[0];
      int mismatches = 0;
      int unknown    = 0;
      int first      = -1;
      for (int cycle = length; cycle < cycles; cycle++) begin
        if ($isunknown(received[chain][cycle]))
          unknown++;
        if (received[chain][cycle] !== (sent[chain][cycle - length] ^ inverted)) begin
          mismatches++;
          if (first < 0)
            first = cycle;
        end
      end
      if (mismatches == 0) begin
        $display("scan-sim: chain %0d  %5d flops  %4d bits out, %s  ok", chain, length,
                 cycles - length, inverted ? "inverted" : "true");
      end else begin
        bit found_inverted;
        int found = observed_delay(chain, found_inverted);
        failures++;
        $display("scan-sim: chain %0d  %5d flops  %0d of %0d bits wrong (%0d unknown), first at cycle %0d",
                 chain, length, mismatches, cycles - length, unknown, first);
        if (found > 0)
          $display("scan-sim: chain %0d  output follows scan_in[%0d] after %0d cycles%s, expected %0d",
                   chain, chain, found, found_inverted ? " inverted" : "", length);
        else
          $display("scan-sim: chain %0d  output follows scan_in[%0d] after no delay up to %0d cycles",
                   chain, chain, cycles - 64);
      end
    end
    if (failures > 0)
      $fatal(1, "scan-sim: FAIL, %0d of %0d chains broken", failures, CHAINS);
    $display("scan-sim: PASS, %0d chains, %0d cycles", CHAINS, cycles);
    $finish;
  endtask

endmodule
