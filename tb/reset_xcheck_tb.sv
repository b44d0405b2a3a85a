// ----------------------------------------------------------------------------
// reset_xcheck_tb.sv  Known control outputs after reset, from X
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam int  LANES          = 2;
  localparam real CORE_PERIOD_NS = 0.941;
  localparam real HCLK_PERIOD_NS = 2.5;
  localparam real HCLK_OFFSET_NS = 0.37;
  localparam real START_NS       = 20.0;
  localparam real SAMPLE_NS      = 0.1;
  localparam real SETTLE_NS      = 400.0;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         core_clk   = 1'b0;
  logic         hclk       = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         hresetn    = 1'b1;
  logic         s_axis_tready;
  logic [143:0] coef_data;
  logic         coef_valid;
  logic         coef_fault;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic [7:0]   scan_out;

  // Inputs idle and known, so that every unknown comes from the state
  eqf_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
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
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // Asynchronous clocks at their functional periods
  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;

  initial begin
    #(HCLK_OFFSET_NS);
    forever #(HCLK_PERIOD_NS / 2) hclk = ~hclk;
  end

  // ==========================================================================
  // Scenario
  // ==========================================================================

  // +reset=core, fabric or both, and +reset_ns=length (the specification's
  // minimum unless given). A reset alone leaves the other domain unknown, so
  // only the outputs of its own domain are checked, from the end of the
  // reset until its synchronizer has released the domain. With both resets
  // the check runs on for SETTLE_NS after the release, through the first
  // configuration transfer.
  string scenario;
  real   reset_ns;
  bit    check_core;
  bit    check_fabric;
  real   check_from_ns;
  real   check_to_ns;
  int    samples;
  int    failures;
  int    unknown_count [string];
  real   first_unknown [string];

  initial begin
    if (!$value$plusargs("reset=%s", scenario))
      $fatal(1, "reset-sim: no +reset=core|fabric|both given");
    if (!$value$plusargs("reset_ns=%f", reset_ns))
      reset_ns = 10.0;
    case (scenario)
      "core": begin
        check_core  = 1'b1;
        check_to_ns = START_NS + reset_ns + 3 * CORE_PERIOD_NS;
      end
      "fabric": begin
        check_fabric = 1'b1;
        check_to_ns  = START_NS + reset_ns + 3 * HCLK_PERIOD_NS;
      end
      "both": begin
        check_core   = 1'b1;
        check_fabric = 1'b1;
        check_to_ns  = START_NS + reset_ns + SETTLE_NS;
      end
      default:
        $fatal(1, "reset-sim: unknown scenario %s", scenario);
    endcase
    check_from_ns = START_NS + reset_ns - SAMPLE_NS;

    #(START_NS);
    if (check_core)
      core_rst_n = 1'b0;
    if (check_fabric)
      hresetn = 1'b0;
    #(reset_ns);
    core_rst_n = 1'b1;
    hresetn    = 1'b1;

    #(check_to_ns - $realtime + SAMPLE_NS);
    if (samples == 0)
      $fatal(1, "reset-sim: no sample was checked");
    if (failures > 0) begin
      foreach (unknown_count[name])
        $display("reset-sim: %s unknown in %0d of %0d samples, first at %0.1f ns", name,
                 unknown_count[name], samples, first_unknown[name]);
      $fatal(1, "reset-sim: FAIL, unknown outputs after the %s reset", scenario);
    end
    $display("reset-sim: s_axis_tready=%b coef_valid=%b coef_fault=%b hreadyout=%b hresp=%b at %0.1f ns",
             s_axis_tready, coef_valid, coef_fault, hreadyout, hresp, $realtime);
    $display("reset-sim: PASS, %s reset of %0.1f ns, %0d samples from %0.1f to %0.1f ns",
             scenario, reset_ns, samples, check_from_ns, check_to_ns);
    $finish;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  task automatic check_output(string name, logic value);
    if ($isunknown(value)) begin
      failures++;
      if (!unknown_count.exists(name)) begin
        unknown_count[name] = 0;
        first_unknown[name] = $realtime;
      end
      unknown_count[name]++;
    end
  endtask

  initial begin
    forever begin
      #(SAMPLE_NS);
      if ($realtime >= check_from_ns && $realtime <= check_to_ns) begin
        samples++;
        if (check_core) begin
          check_output("s_axis_tready", s_axis_tready);
          check_output("coef_valid",    coef_valid);
          check_output("coef_fault",    coef_fault);
        end
        if (check_fabric) begin
          check_output("hreadyout", hreadyout);
          check_output("hresp",     hresp);
        end
      end
    end
  end

endmodule
