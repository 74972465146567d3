// ============================================================================
// key_bank.sv  Key bank of one way, 256 x 128
// ============================================================================

module key_bank (
  input  logic         clk,
  input  logic         access,
  input  logic         write,
  input  logic [7:0]   index,
  input  logic [127:0] write_word,
  output logic [127:0] read_word
);

  fakeram_256x128 memory (
    .clk     (clk),
    .ce_in   (access),
    .we_in   (write),
    .addr_in (index),
    .wd_in   (write_word),
    .rd_out  (read_word)
  );

endmodule
