// ----------------------------------------------------------------------------
// sram_free_model.v  256x64 SRAM macro with free read data
// ----------------------------------------------------------------------------

// The proof compares two copies of a design whose SRAMs see the same
// accesses, so it needs no stored words. The word read in an access is free,
// and so is the word after an idle clock edge, which the macro leaves
// undefined. The miter gives both copies the same free words and checks that
// the SRAM inputs agree, so that this stands for any contents.

module fakeram_256x64 (
  output reg [63:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);

  wire [63:0] access_word = $anyseq;
  wire [63:0] idle_word   = $anyseq;

  always @(posedge clk) begin
    if (ce_in)
      rd_out <= access_word;
    else
      rd_out <= idle_word;
  end

endmodule
