// ----------------------------------------------------------------------------
// sram_64_tracked.v  256x64 SRAM macro holding one tracked pair
// ----------------------------------------------------------------------------

// Only the two words of the proof's tracked pair are stored. A read of any
// other word, and the output after an idle clock edge, is free (free_word
// has no driver, and the proof script makes it a new free value in every
// step). The stored words start free.

module fakeram_256x64 (
  output reg [63:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);

  wire [7:0]  tracked_pair = r128_line_buffer_proof.tracked_pair;
  wire        even_hit     = addr_in == {tracked_pair[6:0], 1'b0};
  wire        odd_hit      = addr_in == {tracked_pair[6:0], 1'b1};
  wire [63:0] free_word;

  reg  [63:0] even_word;
  reg  [63:0] odd_word;

  always @(posedge clk) begin
    if (ce_in && we_in && even_hit)
      even_word <= wd_in;
    if (ce_in && we_in && odd_hit)
      odd_word <= wd_in;
  end

  // Read returns the old word, also in a write cycle
  always @(posedge clk) begin
    if (ce_in && even_hit)
      rd_out <= even_word;
    else if (ce_in && odd_hit)
      rd_out <= odd_word;
    else
      rd_out <= free_word;
  end

endmodule
