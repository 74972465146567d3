// ============================================================================
// fakeram_256x128.v  Simulation model of the single-port key RAM
// ============================================================================

// A cycle with ce_in and we_in both high writes the word and leaves rd_out
// unchanged. Contents are unknown at power-up.
module fakeram_256x128 (
  clk,
  ce_in,
  we_in,
  addr_in,
  wd_in,
  rd_out
);

  input          clk;
  input          ce_in;
  input          we_in;
  input  [7:0]   addr_in;
  input  [127:0] wd_in;
  output [127:0] rd_out;

  reg    [127:0] rd_out;
  reg    [127:0] words [0:255];

  always @(posedge clk) begin
    if (ce_in && we_in) begin
      words[addr_in] <= wd_in;
    end

    if (ce_in && !we_in) begin
      rd_out <= words[addr_in];
    end
  end

endmodule
