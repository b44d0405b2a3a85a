// ----------------------------------------------------------------------------
// sram_128_formal.v  256x128 SRAM macro as a memory array
// ----------------------------------------------------------------------------

// The array is written on the proof's ungated clock, with ce_in as enable,
// because formalff -declockgate moves registers but not memories off a gated
// clock. The wrapper's gate is open whenever ce_in is high, so the writes are
// the same. idle_word has no driver, and the proof script makes it a new free
// value in every step. The words start free.

module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [127:0] wd_in,
  input              clk,
  input              ce_in
);

  (* ram_style = "block" *) reg [127:0] mem [0:255];

  wire [127:0] idle_word;

  always @(posedge r128_line_buffer_proof.clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
  end

  // Read returns the old word, also in a write cycle
  always @(posedge clk) begin
    if (ce_in)
      rd_out <= mem[addr_in];
    else
      rd_out <= idle_word;
  end

endmodule
