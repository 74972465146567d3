// ============================================================================
// update_engine.sv  Counter update loop and write-back stage
// ============================================================================

module update_engine
#(
  parameter  int SB_DEPTH   = 16,
  localparam int SLOT_WIDTH = $clog2(SB_DEPTH)
)(
  input  logic                  clk,
  input  logic                  rst_n,

  // P4 registers
  input  logic                  p4_valid,
  input  logic                  p4_request,
  input  logic                  p4_update,
  input  logic                  p4_learn,
  input  logic                  p4_indirect,
  input  logic                  p4_write,
  input  logic                  p4_clear,
  input  logic [SLOT_WIDTH-1:0] p4_slot,
  input  logic [119:0]          p4_key,
  input  logic [13:0]           p4_length,
  input  logic [15:0]           p4_timestamp,
  input  logic [9:0]            p4_target,
  input  logic                  p4_writes_key,
  input  logic                  p4_writes_word,
  input  logic                  p4_valid_bit,
  input  logic [1:0]            p4_age,
  input  logic [61:0]           p4_counters,
  input  logic                  p4_fresh,
  input  logic                  p4_use_write_back,
  input  logic                  p4_hit,
  input  logic                  p4_learned,
  input  logic                  p4_failed,
  input  logic [1:0]            p4_status,

  // Indirect write data
  input  logic [61:0]           hold_counters,

  // Scoreboard counter record
  output logic                  record_counters,
  output logic [SLOT_WIDTH-1:0] record_counters_slot,
  output logic [61:0]           record_counters_value,

  // Bank writes
  output logic [3:0]            key_write,
  output logic [3:0]            word_write,
  output logic [7:0]            write_index,
  output logic                  write_valid,
  output logic [119:0]          write_key,
  output logic [63:0]           write_word,

  // Response
  output logic                  response_push,
  output logic                  response_hit,
  output logic                  response_learned,
  output logic [9:0]            response_handle,
  output logic [21:0]           response_packets,
  output logic [15:0]           response_timestamp,
  output logic [13:0]           response_length,
  output logic [SLOT_WIDTH-1:0] response_slot,

  // Learn record
  output logic                  learn_push,
  output logic                  learn_skip,
  output logic [119:0]          learn_key,
  output logic [9:0]            learn_handle,
  output logic [1:0]            learn_status,

  // Indirect result
  output logic                  indirect_done,
  output logic                  result_valid_bit,
  output logic [119:0]          result_key,
  output logic [1:0]            result_age,
  output logic [21:0]           result_packets,
  output logic [39:0]           result_bytes,

  // Statistics events
  output logic                  stat_hit,
  output logic                  stat_insert,
  output logic                  stat_learn_fail,

  // Scoreboard pick window and release
  output logic                  held_valid,
  output logic [SLOT_WIDTH-1:0] held_slot,
  output logic                  written_valid,
  output logic [SLOT_WIDTH-1:0] written_slot,
  output logic                  release_valid,
  output logic [SLOT_WIDTH-1:0] release_slot,

  // Keys two and three ahead of P4
  output logic [239:0]          stage_key
);

  // --------------------------------------------------------------------------
  // P5 operands
  // --------------------------------------------------------------------------

  logic        fresh;
  logic        use_write_back;
  logic        increment;
  logic [13:0] added_length;
  logic [61:0] side_base;
  logic [61:0] base;

  // Write-back registers
  logic                  wb_valid;
  logic                  wb_request;
  logic                  wb_learn;
  logic                  wb_indirect;
  logic                  wb_clear;
  logic [SLOT_WIDTH-1:0] wb_slot;
  logic [119:0]          wb_key;
  logic [13:0]           wb_length;
  logic [15:0]           wb_timestamp;
  logic [9:0]            wb_target;
  logic                  wb_writes_key;
  logic                  wb_writes_word;
  logic                  wb_valid_bit;
  logic [63:0]           wb_word;
  logic                  wb_hit;
  logic                  wb_learned;
  logic                  wb_failed;
  logic [1:0]            wb_status;

  // An insert and a clear start from zero, an indirect write from the
  // command. Only the plain forwarded case may take the write-back register.
  // Both selects come straight from P4 registers, because they steer all 62
  // bits at the head of the P5 loop.
  assign fresh          = p4_fresh;
  assign use_write_back = p4_use_write_back;
  assign increment      = (p4_update & p4_hit) | p4_learned;
  assign added_length   = increment ? p4_length : '0;

  always_comb begin
    if (fresh) begin
      side_base = '0;
    end else if (p4_write) begin
      side_base = hold_counters;
    end else begin
      side_base = p4_counters;
    end
  end

  // --------------------------------------------------------------------------
  // P5 loop
  // --------------------------------------------------------------------------

  logic [21:0] base_packets;
  logic [39:0] base_bytes;
  logic [22:0] packet_sum;
  logic [40:0] byte_sum;
  logic [21:0] packets_next;
  logic [39:0] bytes_next;
  logic [61:0] counters_next;

  // Forwarded-value select, saturating adds and the write-back register form
  // the single-cycle loop that lets one flow update in consecutive cycles.
  assign base = use_write_back ? wb_word[61:0] : side_base;

  assign {base_packets, base_bytes} = base;

  assign packet_sum = {1'b0, base_packets} + {22'b0, increment};
  assign byte_sum   = {1'b0, base_bytes} + {27'b0, added_length};

  assign packets_next  = packet_sum[22] ? '1 : packet_sum[21:0];
  assign bytes_next    = byte_sum[40] ? '1 : byte_sum[39:0];
  assign counters_next = {packets_next, bytes_next};

  always_ff @(posedge clk) begin
    wb_word        <= {p4_age, counters_next};
    wb_request     <= p4_request;
    wb_learn       <= p4_learn;
    wb_indirect    <= p4_indirect;
    wb_clear       <= p4_clear;
    wb_slot        <= p4_slot;
    wb_key         <= p4_key;
    wb_length      <= p4_length;
    wb_timestamp   <= p4_timestamp;
    wb_target      <= p4_target;
    wb_writes_key  <= p4_writes_key;
    wb_writes_word <= p4_writes_word;
    wb_valid_bit   <= p4_valid_bit;
    wb_hit         <= p4_hit;
    wb_learned     <= p4_learned;
    wb_failed      <= p4_failed;
    wb_status      <= p4_status;
  end

  assign record_counters       = p4_valid & p4_writes_word & !p4_clear;
  assign record_counters_slot  = p4_slot;
  assign record_counters_value = counters_next;

  // --------------------------------------------------------------------------
  // P6 bank writes
  // --------------------------------------------------------------------------

  logic [3:0] target_way;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      target_way[w] = wb_clear | (wb_target[9:8] == 2'(w));
    end
  end

  assign key_write   = {4{wb_valid & wb_writes_key}} & target_way;
  assign word_write  = {4{wb_valid & wb_writes_word}} & target_way;
  assign write_index = wb_target[7:0];
  assign write_valid = wb_valid_bit;
  assign write_key   = wb_key;
  assign write_word  = wb_word;

  // --------------------------------------------------------------------------
  // P6 response, learn record, indirect result, events
  // --------------------------------------------------------------------------

  logic found;

  assign found = wb_hit | wb_learned;

  assign response_push      = wb_valid & wb_request;
  assign response_hit       = wb_hit;
  assign response_learned   = wb_learned;
  assign response_handle    = found ? wb_target : '0;
  assign response_packets   = found ? wb_word[61:40] : '0;
  assign response_timestamp = wb_timestamp;
  assign response_length    = wb_length;
  assign response_slot      = wb_slot;

  assign learn_push   = wb_valid & wb_learn & !wb_hit;
  assign learn_skip   = wb_valid & wb_learn & wb_hit;
  assign learn_key    = wb_key;
  assign learn_handle = wb_learned ? wb_target : '0;
  assign learn_status = wb_status;

  assign indirect_done    = wb_valid & wb_indirect;
  assign result_valid_bit = wb_valid_bit;
  assign result_key       = wb_key;

  assign {result_age, result_packets, result_bytes} = wb_word;

  assign stat_hit        = wb_valid & wb_hit;
  assign stat_insert     = wb_valid & wb_learned;
  assign stat_learn_fail = wb_valid & wb_failed;

  // --------------------------------------------------------------------------
  // Release two edges after the bank write
  // --------------------------------------------------------------------------

  logic                  settled_valid;
  logic [SLOT_WIDTH-1:0] settled_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid      <= 1'b0;
      written_valid <= 1'b0;
      settled_valid <= 1'b0;
    end else begin
      wb_valid      <= p4_valid;
      written_valid <= wb_valid & !wb_clear;
      settled_valid <= written_valid;
    end
  end

  logic [119:0] written_key;

  always_ff @(posedge clk) begin
    written_slot <= wb_slot;
    settled_slot <= written_slot;
    written_key  <= wb_key;
  end

  assign stage_key = {written_key, wb_key};

  assign held_valid    = wb_valid & !wb_clear;
  assign held_slot     = wb_slot;
  assign release_valid = settled_valid;
  assign release_slot  = settled_slot;

endmodule
