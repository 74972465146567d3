// ============================================================================
// h3_hash.sv  Four H3 way indexes of the flow key
// ============================================================================

module h3_hash (
  input  logic [119:0] key,
  output logic [31:0]  index
);

  // --------------------------------------------------------------------------
  // Row generator
  // --------------------------------------------------------------------------

  localparam logic [127:0] SEEDS = {32'hCC9E2D51, 32'h85EBCA6B, 32'h7F4A7C15, 32'h9E3779B9};

  // Key bits whose row has the given index bit set
  function automatic logic [119:0] tap_mask(input logic [31:0] seed, input logic [4:0] position);
    logic [31:0] state;

    state = seed;
    for (int k = 0; k < 120; k++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      tap_mask[k] = state[position];
    end
  endfunction

  // --------------------------------------------------------------------------
  // XOR trees
  // --------------------------------------------------------------------------

  for (genvar way = 0; way < 4; way++) begin : way_index
    for (genvar b = 0; b < 8; b++) begin : index_bit
      localparam logic [119:0] TAPS = tap_mask(SEEDS[way*32 +: 32], b);

      assign index[way*8 + b] = ^(key & TAPS);
    end
  end

endmodule
