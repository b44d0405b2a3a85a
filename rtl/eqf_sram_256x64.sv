// ----------------------------------------------------------------------------
// eqf_sram_256x64.sv  Single-port 256x64 SRAM wrapper
// ----------------------------------------------------------------------------

module eqf_sram_256x64 (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic macro_clk;

  // Macro clock runs only in access cycles
  eqf_clock_gate u_gate (
    .clk         (clk),
    .enable      (chip_enable | rst),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  logic macro_enable;

  // No access while scan shifts the surrounding registers
  assign macro_enable = chip_enable & ~test_enable;

  fakeram_256x64 u_ram (
    .clk     (macro_clk),
    .ce_in   (macro_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
