// ----------------------------------------------------------------------------
// eqf_cdc.sv  Resets and handshakes between fabric and core
// ----------------------------------------------------------------------------

module eqf_cdc (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         test_enable,

  // Domain resets
  output logic         core_rst,
  output logic         fabric_rst,

  // Fabric side, configuration
  input  logic         ctrl_enable,
  input  logic [2:0]   ctrl_k_minus_1,
  input  logic [31:0]  ctrl_load,
  input  logic         config_write,
  input  logic         command_clear_lags_set,
  input  logic         command_clear_flags_set,
  output logic         command_clear_lags,
  output logic         command_clear_flags,
  output logic         config_busy,

  // Fabric side, status
  output logic         core_in_reset,
  output logic         status_configured,
  output logic         status_framing_error,
  output logic         status_overflow,
  output logic         status_clear_pending,
  output logic         status_solved,
  output logic [12:0]  status_width,
  output logic [31:0]  status_swath_count,
  output logic [31:0]  status_config_count,
  output logic [31:0]  status_result_count,
  output logic         status_result_fault,
  output logic [143:0] status_coefs,
  output logic [31:0]  status_residual,

  // Core side, configuration
  output logic         cfg_enable,
  output logic [3:0]   cfg_k,
  output logic [31:0]  cfg_lambda,
  output logic         cfg_generation,
  output logic         cfg_clear_lags,
  output logic         cfg_clear_flags,
  output logic         cfg_configured,

  // Core side, status
  input  logic         st_framing_error,
  input  logic         st_overflow,
  input  logic         st_clear_pending,
  input  logic [12:0]  st_width,
  input  logic [31:0]  st_swath_count,
  input  logic [31:0]  st_config_count,
  input  logic         st_changed,
  input  logic [31:0]  st_result_count,
  input  logic         st_result_fault,
  input  logic [143:0] st_coefs,
  input  logic [31:0]  st_residual,
  input  logic         st_solved,
  input  logic         st_result_changed
);

  // --------------------------------------------------------------------------
  // Reset synchronizers
  // --------------------------------------------------------------------------

  logic fabric_reset_n;
  logic core_reset_n;
  logic core_reset_fabric_n;
  logic fabric_reset_core_n;

  eqf_reset_sync u_fabric_reset_sync (
    .clk       (hclk),
    .rst_in_n  (hresetn),
    .rst_out_n (fabric_reset_n)
  );

  eqf_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_reset_n)
  );

  // Each raw reset also reaches the other domain's half of both handshakes
  eqf_reset_sync u_core_reset_fabric_sync (
    .clk       (hclk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_reset_fabric_n)
  );

  eqf_reset_sync u_fabric_reset_core_sync (
    .clk       (core_clk),
    .rst_in_n  (hresetn),
    .rst_out_n (fabric_reset_core_n)
  );

  logic fabric_handshake_rst;
  logic core_handshake_rst;

  assign fabric_rst = ~fabric_reset_n;
  assign core_rst   = ~core_reset_n;

  // The handshake halves are held by either reset. Both copies of a reset
  // assert at once from its pin, so neither side captures while the other
  // side's transfer register is being reset.
  assign fabric_handshake_rst = ~fabric_reset_n | ~core_reset_fabric_n;
  assign core_handshake_rst   = ~core_reset_n | ~fabric_reset_core_n;

  assign core_in_reset = ~core_reset_fabric_n;

  // ==========================================================================
  // Configuration, fabric to core
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Fabric request
  // --------------------------------------------------------------------------

  logic config_request;
  logic config_acknowledge;
  logic config_acknowledge_fabric;
  logic config_pending;
  logic config_idle;
  logic config_start;

  eqf_sync u_config_acknowledge_sync (
    .clk      (hclk),
    .rst      (fabric_handshake_rst),
    .data_in  (config_acknowledge),
    .data_out (config_acknowledge_fabric)
  );

  assign config_idle  = (config_request == config_acknowledge_fabric);
  assign config_start = config_pending & config_idle & ~fabric_handshake_rst;
  assign config_busy  = config_pending | ~config_idle;

  // Leaving reset with a transfer pending sends the registers again after
  // either reset
  always_ff @(posedge hclk) begin
    if (fabric_handshake_rst) begin
      config_request <= 1'b0;
      config_pending <= 1'b1;
    end else begin
      config_request <= config_request ^ config_start;
      config_pending <= config_write | (config_pending & ~config_start);
    end
  end

  // Commands waiting for a transfer
  always_ff @(posedge hclk) begin
    if (fabric_rst) begin
      command_clear_lags  <= 1'b0;
      command_clear_flags <= 1'b0;
    end else begin
      command_clear_lags  <= command_clear_lags_set | (command_clear_lags & ~config_start);
      command_clear_flags <= command_clear_flags_set | (command_clear_flags & ~config_start);
    end
  end

  // --------------------------------------------------------------------------
  // Fabric transfer register
  // --------------------------------------------------------------------------

  logic        config_transfer_clk;
  logic        config_transfer_enable;
  logic [3:0]  config_transfer_k;
  logic [31:0] config_transfer_lambda;
  logic        config_transfer_clear_lags;
  logic        config_transfer_clear_flags;

  eqf_clock_gate u_config_transfer_gate (
    .clk         (hclk),
    .enable      (config_start | fabric_rst),
    .test_enable (test_enable),
    .gated_clk   (config_transfer_clk)
  );

  // Held from the request until the acknowledge returns
  always_ff @(posedge config_transfer_clk) begin
    if (fabric_rst) begin
      config_transfer_enable      <= 1'b0;
      config_transfer_k           <= 4'd4;
      config_transfer_lambda      <= 32'd0;
      config_transfer_clear_lags  <= 1'b0;
      config_transfer_clear_flags <= 1'b0;
    end else begin
      config_transfer_enable      <= ctrl_enable;
      config_transfer_k           <= {1'b0, ctrl_k_minus_1} + 4'd1;
      config_transfer_lambda      <= ctrl_load;
      config_transfer_clear_lags  <= command_clear_lags;
      config_transfer_clear_flags <= command_clear_flags;
    end
  end

  // --------------------------------------------------------------------------
  // Core capture
  // --------------------------------------------------------------------------

  logic config_request_core;
  logic config_capture;

  eqf_sync u_config_request_sync (
    .clk      (core_clk),
    .rst      (core_handshake_rst),
    .data_in  (config_request),
    .data_out (config_request_core)
  );

  assign config_capture = (config_request_core ^ config_acknowledge) & ~core_handshake_rst;

  always_ff @(posedge core_clk) begin
    if (core_handshake_rst) begin
      config_acknowledge <= 1'b0;
    end else begin
      config_acknowledge <= config_acknowledge ^ config_capture;
    end
  end

  logic config_core_clk;

  eqf_clock_gate u_config_core_gate (
    .clk         (core_clk),
    .enable      (config_capture | core_rst),
    .test_enable (test_enable),
    .gated_clk   (config_core_clk)
  );

  always_ff @(posedge config_core_clk) begin
    if (core_rst) begin
      cfg_enable <= 1'b0;
      cfg_k      <= 4'd4;
      cfg_lambda <= 32'd0;
    end else begin
      cfg_enable <= config_transfer_enable;
      cfg_k      <= config_transfer_k;
      cfg_lambda <= config_transfer_lambda;
    end
  end

  // Command pulses leave with the new configuration
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      cfg_configured  <= 1'b0;
      cfg_generation  <= 1'b0;
      cfg_clear_lags  <= 1'b0;
      cfg_clear_flags <= 1'b0;
    end else begin
      cfg_configured  <= cfg_configured | config_capture;
      cfg_generation  <= cfg_generation ^ config_capture;
      cfg_clear_lags  <= config_capture & config_transfer_clear_lags;
      cfg_clear_flags <= config_capture & config_transfer_clear_flags;
    end
  end

  // ==========================================================================
  // Status, core to fabric
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Core request
  // --------------------------------------------------------------------------

  logic status_request;
  logic status_acknowledge;
  logic status_acknowledge_core;
  logic status_pending;
  logic status_idle;
  logic status_start;

  eqf_sync u_status_acknowledge_sync (
    .clk      (core_clk),
    .rst      (core_handshake_rst),
    .data_in  (status_acknowledge),
    .data_out (status_acknowledge_core)
  );

  assign status_idle  = (status_request == status_acknowledge_core);
  assign status_start = status_pending & status_idle & ~core_handshake_rst;

  // A capture changes the configured bit, so it also asks for a transfer
  always_ff @(posedge core_clk) begin
    if (core_handshake_rst) begin
      status_request <= 1'b0;
      status_pending <= 1'b1;
    end else begin
      status_request <= status_request ^ status_start;
      status_pending <= st_changed | st_result_changed | config_capture | (status_pending & ~status_start);
    end
  end

  // --------------------------------------------------------------------------
  // Core transfer register
  // --------------------------------------------------------------------------

  logic         status_transfer_clk;
  logic         status_transfer_configured;
  logic         status_transfer_framing_error;
  logic         status_transfer_overflow;
  logic         status_transfer_clear_pending;
  logic         status_transfer_solved;
  logic [12:0]  status_transfer_width;
  logic [31:0]  status_transfer_swath_count;
  logic [31:0]  status_transfer_config_count;
  logic [31:0]  status_transfer_result_count;
  logic         status_transfer_result_fault;
  logic [143:0] status_transfer_coefs;
  logic [31:0]  status_transfer_residual;

  eqf_clock_gate u_status_transfer_gate (
    .clk         (core_clk),
    .enable      (status_start | core_rst),
    .test_enable (test_enable),
    .gated_clk   (status_transfer_clk)
  );

  always_ff @(posedge status_transfer_clk) begin
    if (core_rst) begin
      status_transfer_configured    <= 1'b0;
      status_transfer_framing_error <= 1'b0;
      status_transfer_overflow      <= 1'b0;
      status_transfer_clear_pending <= 1'b0;
      status_transfer_solved        <= 1'b0;
      status_transfer_width         <= 13'd0;
      status_transfer_swath_count   <= 32'd0;
      status_transfer_config_count  <= 32'd0;
      status_transfer_result_count  <= 32'd0;
      status_transfer_result_fault  <= 1'b0;
      status_transfer_coefs         <= 144'd0;
      status_transfer_residual      <= 32'd0;
    end else begin
      status_transfer_configured    <= cfg_configured;
      status_transfer_framing_error <= st_framing_error;
      status_transfer_overflow      <= st_overflow;
      status_transfer_clear_pending <= st_clear_pending;
      status_transfer_solved        <= st_solved;
      status_transfer_width         <= st_width;
      status_transfer_swath_count   <= st_swath_count;
      status_transfer_config_count  <= st_config_count;
      status_transfer_result_count  <= st_result_count;
      status_transfer_result_fault  <= st_result_fault;
      status_transfer_coefs         <= st_coefs;
      status_transfer_residual      <= st_residual;
    end
  end

  // --------------------------------------------------------------------------
  // Fabric capture
  // --------------------------------------------------------------------------

  logic status_request_fabric;
  logic status_capture;

  eqf_sync u_status_request_sync (
    .clk      (hclk),
    .rst      (fabric_handshake_rst),
    .data_in  (status_request),
    .data_out (status_request_fabric)
  );

  assign status_capture = status_request_fabric ^ status_acknowledge;

  always_ff @(posedge hclk) begin
    if (fabric_handshake_rst) begin
      status_acknowledge <= 1'b0;
    end else begin
      status_acknowledge <= status_acknowledge ^ status_capture;
    end
  end

  // Status copies read as zero from either reset until the core sends again.
  // Their reset is the asynchronous copy of core_rst_n, so it also blocks a
  // capture while the core transfer register is being reset.
  logic status_fabric_clk;

  eqf_clock_gate u_status_fabric_gate (
    .clk         (hclk),
    .enable      (status_capture | fabric_handshake_rst),
    .test_enable (test_enable),
    .gated_clk   (status_fabric_clk)
  );

  always_ff @(posedge status_fabric_clk) begin
    if (fabric_handshake_rst) begin
      status_configured    <= 1'b0;
      status_framing_error <= 1'b0;
      status_overflow      <= 1'b0;
      status_clear_pending <= 1'b0;
      status_solved        <= 1'b0;
      status_width         <= 13'd0;
      status_swath_count   <= 32'd0;
      status_config_count  <= 32'd0;
      status_result_count  <= 32'd0;
      status_result_fault  <= 1'b0;
      status_coefs         <= 144'd0;
      status_residual      <= 32'd0;
    end else begin
      status_configured    <= status_transfer_configured;
      status_framing_error <= status_transfer_framing_error;
      status_overflow      <= status_transfer_overflow;
      status_clear_pending <= status_transfer_clear_pending;
      status_solved        <= status_transfer_solved;
      status_width         <= status_transfer_width;
      status_swath_count   <= status_transfer_swath_count;
      status_config_count  <= status_transfer_config_count;
      status_result_count  <= status_transfer_result_count;
      status_result_fault  <= status_transfer_result_fault;
      status_coefs         <= status_transfer_coefs;
      status_residual      <= status_transfer_residual;
    end
  end

endmodule
