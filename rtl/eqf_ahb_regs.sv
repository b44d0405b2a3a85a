// ----------------------------------------------------------------------------
// eqf_ahb_regs.sv  AHB-Lite slave and control registers
// ----------------------------------------------------------------------------

module eqf_ahb_regs #(
  parameter int LANES = 2
) (
  input  logic         hclk,
  input  logic         fabric_rst,
  input  logic         test_enable,

  // AHB-Lite slave
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,

  // Configuration registers
  output logic         ctrl_enable,
  output logic [2:0]   ctrl_k_minus_1,
  output logic [31:0]  ctrl_load,
  output logic         config_write,
  output logic         command_clear_lags_set,
  output logic         command_clear_flags_set,
  input  logic         command_clear_lags,
  input  logic         command_clear_flags,
  input  logic         config_busy,

  // Status copies
  input  logic         core_in_reset,
  input  logic         status_configured,
  input  logic         status_framing_error,
  input  logic         status_overflow,
  input  logic         status_clear_pending,
  input  logic         status_solved,
  input  logic [12:0]  status_width,
  input  logic [31:0]  status_swath_count,
  input  logic [31:0]  status_config_count,
  input  logic [31:0]  status_result_count,
  input  logic         status_result_fault,
  input  logic [143:0] status_coefs,
  input  logic [31:0]  status_residual
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [3:0]  ID_INDEX            = 4'h0;
  localparam logic [3:0]  CTRL_INDEX          = 4'h1;
  localparam logic [3:0]  LOAD_INDEX          = 4'h2;
  localparam logic [3:0]  COMMAND_INDEX       = 4'h3;
  localparam logic [3:0]  STATUS_INDEX        = 4'h4;
  localparam logic [3:0]  WIDTH_INDEX         = 4'h5;
  localparam logic [3:0]  SWATH_COUNT_INDEX   = 4'h6;
  localparam logic [3:0]  CONFIG_COUNT_INDEX  = 4'h7;
  localparam logic [3:0]  RESULT_COUNT_INDEX  = 4'h8;
  localparam logic [3:0]  RESULT_STATUS_INDEX = 4'h9;
  localparam logic [3:0]  COEF_0_1_INDEX      = 4'hA;
  localparam logic [3:0]  COEF_2_3_INDEX      = 4'hB;
  localparam logic [3:0]  COEF_4_5_INDEX      = 4'hC;
  localparam logic [3:0]  COEF_6_7_INDEX      = 4'hD;
  localparam logic [3:0]  COEF_8_INDEX        = 4'hE;
  localparam logic [3:0]  RESIDUAL_INDEX      = 4'hF;

  localparam logic [31:0] ID_VALUE            = 32'h4551_4600 + LANES;

  // --------------------------------------------------------------------------
  // Address phase
  // --------------------------------------------------------------------------

  logic       transfer_request;
  logic       word_access;
  logic       writable;
  logic       address_error;

  assign transfer_request = hsel & htrans[1];

  assign word_access = (hsize == 3'd2) & (haddr[1:0] == 2'd0) & (haddr[11:6] == 6'd0);

  assign writable = (haddr[5:2] == CTRL_INDEX) | (haddr[5:2] == LOAD_INDEX) | (haddr[5:2] == COMMAND_INDEX);

  assign address_error = ~word_access | (hwrite & ~writable);

  // These registers follow the bus in every cycle with hready high and take
  // no reset. An address phase seen in the first cycles after hresetn must
  // survive the end of the internal reset.
  logic       data_valid;
  logic       data_write;
  logic       data_error;
  logic [3:0] data_index;

  always_ff @(posedge hclk) begin
    if (hready) begin
      data_valid <= transfer_request;
      data_write <= hwrite;
      data_error <= address_error;
      data_index <= haddr[5:2];
    end
  end

  // --------------------------------------------------------------------------
  // Response
  // --------------------------------------------------------------------------

  // A transfer taken while the internal reset is still asserted gets one wait
  // state. The reset synchronizer ends the reset two edges after hresetn is
  // first seen high, so the data phase completes after the reset has ended.
  logic reset_hold;

  always_ff @(posedge hclk) begin
    reset_hold <= fabric_rst & hready & transfer_request;
  end

  // Ready and error form the response state: OKAY 1/0, wait 0/0, first ERROR
  // cycle 0/1, second ERROR cycle 1/1
  logic response_ready;
  logic response_error;

  always_ff @(posedge hclk) begin
    if (reset_hold) begin
      response_ready <= ~data_error;
      response_error <= data_error;
    end else if (fabric_rst) begin
      response_ready <= 1'b1;
      response_error <= 1'b0;
    end else if (hready) begin
      response_ready <= ~(transfer_request & address_error);
      response_error <= transfer_request & address_error;
    end else if (~response_ready) begin
      response_ready <= 1'b1;
    end
  end

  // fabric_rst rises as soon as hresetn falls, so hreadyout is high from that
  // moment rather than from the next edge
  assign hreadyout = (response_ready | fabric_rst) & ~reset_hold;
  assign hresp     = response_error;

  // --------------------------------------------------------------------------
  // Data phase
  // --------------------------------------------------------------------------

  logic write_accept;
  logic read_accept;
  logic ctrl_write;
  logic load_write;
  logic command_write;
  logic shadow_copy;

  assign write_accept = data_valid & data_write & ~data_error & hready;
  assign read_accept  = data_valid & ~data_write & ~data_error & hready;

  assign ctrl_write    = write_accept & (data_index == CTRL_INDEX);
  assign load_write    = write_accept & (data_index == LOAD_INDEX);
  assign command_write = write_accept & (data_index == COMMAND_INDEX);
  assign shadow_copy   = read_accept & (data_index == RESULT_COUNT_INDEX);

  assign config_write            = ctrl_write | load_write | command_write;
  assign command_clear_lags_set  = command_write & hwdata[0];
  assign command_clear_flags_set = command_write & hwdata[1];

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  always_ff @(posedge hclk) begin
    if (fabric_rst) begin
      ctrl_enable    <= 1'b0;
      ctrl_k_minus_1 <= 3'd3;
    end else if (ctrl_write) begin
      ctrl_enable    <= hwdata[0];
      ctrl_k_minus_1 <= hwdata[6:4];
    end
  end

  logic load_clk;

  eqf_clock_gate u_load_gate (
    .clk         (hclk),
    .enable      (load_write | fabric_rst),
    .test_enable (test_enable),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    if (fabric_rst) begin
      ctrl_load <= 32'd0;
    end else begin
      ctrl_load <= hwdata;
    end
  end

  // --------------------------------------------------------------------------
  // Result shadow
  // --------------------------------------------------------------------------

  // A read of RESULT_COUNT returns the live count and copies the rest of the
  // same result set here, so that later reads see one solve
  logic         shadow_clk;
  logic         shadow_fault;
  logic [143:0] shadow_coefs;
  logic [31:0]  shadow_residual;

  eqf_clock_gate u_shadow_gate (
    .clk         (hclk),
    .enable      (shadow_copy | fabric_rst),
    .test_enable (test_enable),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (fabric_rst) begin
      shadow_fault    <= 1'b0;
      shadow_coefs    <= 144'd0;
      shadow_residual <= 32'd0;
    end else begin
      shadow_fault    <= status_result_fault;
      shadow_coefs    <= status_coefs;
      shadow_residual <= status_residual;
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [31:0] status_word;
  logic [31:0] read_data;

  assign status_word = {23'd0,
                        status_solved,
                        1'b0,
                        status_clear_pending,
                        status_overflow,
                        status_framing_error,
                        1'b0,
                        status_configured,
                        config_busy,
                        core_in_reset};

  always_comb begin
    case (data_index)
      ID_INDEX:            read_data = ID_VALUE;
      CTRL_INDEX:          read_data = {25'd0, ctrl_k_minus_1, 3'd0, ctrl_enable};
      LOAD_INDEX:          read_data = ctrl_load;
      COMMAND_INDEX:       read_data = {30'd0, command_clear_flags, command_clear_lags};
      STATUS_INDEX:        read_data = status_word;
      WIDTH_INDEX:         read_data = {19'd0, status_width};
      SWATH_COUNT_INDEX:   read_data = status_swath_count;
      CONFIG_COUNT_INDEX:  read_data = status_config_count;
      RESULT_COUNT_INDEX:  read_data = status_result_count;
      RESULT_STATUS_INDEX: read_data = {31'd0, shadow_fault};
      COEF_0_1_INDEX:      read_data = shadow_coefs[31:0];
      COEF_2_3_INDEX:      read_data = shadow_coefs[63:32];
      COEF_4_5_INDEX:      read_data = shadow_coefs[95:64];
      COEF_6_7_INDEX:      read_data = shadow_coefs[127:96];
      COEF_8_INDEX:        read_data = {16'd0, shadow_coefs[143:128]};
      RESIDUAL_INDEX:      read_data = shadow_residual;
    endcase
  end

  // Driven only in a read data phase
  assign hrdata = (data_valid & ~data_write) ? read_data : 32'd0;

endmodule
