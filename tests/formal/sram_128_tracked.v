// ----------------------------------------------------------------------------
// sram_128_tracked.v  256x128 SRAM macro holding one tracked pair
// ----------------------------------------------------------------------------

// Only the word at the proof's tracked pair is stored. A read of any other
// word, and the output after an idle clock edge, is free (free_word has no
// driver, and the proof script makes it a new free value in every step).
// The stored word starts free.

module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [127:0] wd_in,
  input              clk,
  input              ce_in
);

  wire [7:0]   tracked_pair = r128_line_buffer_proof.tracked_pair;
  wire         hit          = addr_in == tracked_pair;
  wire [127:0] free_word;

  reg  [127:0] pair_word;

  always @(posedge clk) begin
    if (ce_in && we_in && hit)
      pair_word <= wd_in;
  end

  // Read returns the old word, also in a write cycle
  always @(posedge clk) begin
    if (ce_in && hit)
      rd_out <= pair_word;
    else
      rd_out <= free_word;
  end

endmodule
