// ----------------------------------------------------------------------------
// fakeram_256x128_model.v  Behavioural 256x128 single-port SRAM
// ----------------------------------------------------------------------------

module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [127:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [127:0] mem [0:255];

  // A write replaces the whole word, since the macro has no write mask. A
  // read returns the old word, also in a write cycle, and an idle edge loses
  // it.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {128{1'bx}};
    end
  end

endmodule
