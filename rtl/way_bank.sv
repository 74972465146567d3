// ============================================================================
// way_bank.sv  One way: key bank, counter banks, read registers
// ============================================================================

module way_bank
(
  input  logic         clk,
  input  logic         rst_n,

  // P2 read
  input  logic         read_access,
  input  logic [7:0]   read_index,

  // P6 write
  input  logic         key_write,
  input  logic         word_write,
  input  logic [7:0]   write_index,
  input  logic         write_valid,
  input  logic [119:0] write_key,
  input  logic [63:0]  write_word,

  // P3 compare
  input  logic [119:0] compare_key,
  output logic         entry_valid,
  output logic         entry_equal,
  output logic [119:0] entry_key,
  output logic [63:0]  entry_word
);

  logic         key_read_valid;
  logic [6:0]   unused_reserved;
  logic [119:0] key_read_key;
  logic [63:0]  counter_read_word [2];
  logic [7:0]   key_index;
  logic         half_select;

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  // The key bank takes the write of an insert only in the slot that admission
  // left empty, so the write index wins the address without a read conflict.
  assign key_index = key_write ? write_index : read_index;

  key_bank key_memory (
    .clk        (clk),
    .access     (read_access | key_write),
    .write      (key_write),
    .index      (key_index),
    .write_word ({write_valid, 7'b0, write_key}),
    .read_word  ({key_read_valid, unused_reserved, key_read_key})
  );

  for (genvar half = 0; half < 2; half++) begin : counter_half
    counter_bank counter_memory (
      .clk          (clk),
      .read_enable  (read_access & (read_index[0] == 1'(half))),
      .read_index   (read_index[7:1]),
      .read_word    (counter_read_word[half]),
      .write_enable (word_write & (write_index[0] == 1'(half))),
      .write_index  (write_index[7:1]),
      .write_word   (write_word)
    );
  end

  // --------------------------------------------------------------------------
  // Read registers
  // --------------------------------------------------------------------------

  // The key compare is registered with the read data, which takes it off the
  // P4 select path. compare_key is the P2 key, which reaches P3 with this read.
  always_ff @(posedge clk) begin
    half_select <= read_index[0];
    entry_valid <= key_read_valid;
    entry_equal <= key_read_key == compare_key;
    entry_key   <= key_read_key;
    entry_word  <= counter_read_word[half_select];
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(read_access && key_write))
        else $error("way_bank: key bank read and write in one cycle");
    end
  end

endmodule
