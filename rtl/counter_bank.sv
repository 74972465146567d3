// ============================================================================
// counter_bank.sv  Counter bank of one way half, 128 x 64
// ============================================================================

module counter_bank (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_index,
  output logic [63:0] read_word,
  input  logic        write_enable,
  input  logic [6:0]  write_index,
  input  logic [63:0] write_word
);

  fakeregfile_128x64 memory (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_index),
    .rdata_out (read_word),
    .wen_in    (write_enable),
    .waddr_in  (write_index),
    .wdata_in  (write_word),
    .wmask_in  ({64{1'b1}})
  );

endmodule
