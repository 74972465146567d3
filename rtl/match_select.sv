// ============================================================================
// match_select.sv  Way match, field forwarding and counter select
// ============================================================================

module match_select
#(
  parameter  int SB_DEPTH   = 16,
  localparam int SLOT_WIDTH = $clog2(SB_DEPTH)
)(
  input  logic                  clk,
  input  logic                  rst_n,

  // P1 registers
  input  logic                  p1_valid,
  input  logic [6:0]            p1_kind,
  input  logic [SLOT_WIDTH-1:0] p1_slot,
  input  logic [119:0]          p1_key,
  input  logic [31:0]           p1_index,
  input  logic [1:0]            p1_way,
  input  logic [13:0]           p1_length,
  input  logic [15:0]           p1_timestamp,

  // P2 and P3 registers
  output logic [31:0]           p2_index,
  output logic [1:0]            p2_way,
  output logic [119:0]          p2_key,
  output logic [SLOT_WIDTH-1:0] p3_slot,
  output logic [119:0]          p3_key,

  // Bank read data
  input  logic [3:0]            bank_valid,
  input  logic [3:0]            bank_equal,
  input  logic [479:0]          bank_key,
  input  logic [255:0]          bank_word,

  // Scoreboard picks and reads
  input  logic [3:0]            key_found,
  input  logic [3:0]            key_valid,
  input  logic [3:0]            key_equal,
  input  logic [3:0]            word_found,
  input  logic [7:0]            word_age,
  input  logic [4*SB_DEPTH-1:0] word_select,
  input  logic                  equal_ahead,
  output logic [SB_DEPTH-1:0]   counters_pick,
  input  logic [61:0]           counters_value,
  input  logic [1:0]            key_stage,
  input  logic [239:0]          stage_key,

  // Learn choice
  output logic [3:0]            way_valid,
  output logic [7:0]            way_age,
  input  logic [1:0]            choice_way,
  input  logic [1:0]            choice_status,

  // Indirect write data
  input  logic                  hold_valid_bit,
  input  logic [1:0]            hold_age,

  // Scoreboard record
  output logic                  record_target,
  output logic [SLOT_WIDTH-1:0] record_slot,
  output logic [9:0]            record_handle,
  output logic                  record_writes_key,
  output logic                  record_writes_word,
  output logic                  record_valid_bit,
  output logic [1:0]            record_age,

  // P4 registers
  output logic                  p4_valid,
  output logic                  p4_request,
  output logic                  p4_update,
  output logic                  p4_learn,
  output logic                  p4_indirect,
  output logic                  p4_write,
  output logic                  p4_clear,
  output logic [SLOT_WIDTH-1:0] p4_slot,
  output logic [119:0]          p4_key,
  output logic [13:0]           p4_length,
  output logic [15:0]           p4_timestamp,
  output logic [9:0]            p4_target,
  output logic                  p4_writes_key,
  output logic                  p4_writes_word,
  output logic                  p4_valid_bit,
  output logic [1:0]            p4_age,
  output logic [61:0]           p4_counters,
  output logic                  p4_fresh,
  output logic                  p4_use_write_back,
  output logic                  p4_hit,
  output logic                  p4_learned,
  output logic                  p4_failed,
  output logic [1:0]            p4_status,

  output logic                  insert_stall
);

  // --------------------------------------------------------------------------
  // Codes
  // --------------------------------------------------------------------------

  localparam int KIND_REQUEST = 0;
  localparam int KIND_UPDATE  = 1;
  localparam int KIND_LEARN   = 2;
  localparam int KIND_AGING   = 3;
  localparam int KIND_READ    = 4;
  localparam int KIND_WRITE   = 5;
  localparam int KIND_CLEAR   = 6;

  localparam logic [1:0] STATUS_FAIL = 2'd2;

  // --------------------------------------------------------------------------
  // P2 and P3 registers
  // --------------------------------------------------------------------------

  logic                  p2_valid;
  logic [6:0]            p2_kind;
  logic [SLOT_WIDTH-1:0] p2_slot;
  logic [13:0]           p2_length;
  logic [15:0]           p2_timestamp;
  logic                  p3_valid;
  logic [6:0]            p3_kind;
  logic [31:0]           p3_index;
  logic [1:0]            p3_way;
  logic [13:0]           p3_length;
  logic [15:0]           p3_timestamp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
      p3_valid <= 1'b0;
    end else begin
      p2_valid <= p1_valid;
      p3_valid <= p2_valid;
    end
  end

  always_ff @(posedge clk) begin
    p2_kind      <= p1_kind;
    p2_slot      <= p1_slot;
    p2_key       <= p1_key;
    p2_index     <= p1_index;
    p2_way       <= p1_way;
    p2_length    <= p1_length;
    p2_timestamp <= p1_timestamp;

    p3_kind      <= p2_kind;
    p3_slot      <= p2_slot;
    p3_key       <= p2_key;
    p3_index     <= p2_index;
    p3_way       <= p2_way;
    p3_length    <= p2_length;
    p3_timestamp <= p2_timestamp;
  end

  // --------------------------------------------------------------------------
  // Field select per way
  // --------------------------------------------------------------------------

  // Each field comes from the operation just ahead when it writes that field
  // here, else from the pick registered at P3, else from the bank.
  logic [7:0]   index         [4];
  logic [1:0]   bank_age      [4];
  logic [61:0] bank_counters [4];
  logic [1:0]   age_now       [4];
  logic [3:0] ahead_here;
  logic [3:0] ahead_key;
  logic [3:0] ahead_word;
  logic [3:0] valid_now;
  logic [3:0] equal_now;
  logic [3:0] hit;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      index[w] = p3_index[w*8 +: 8];

      {bank_age[w], bank_counters[w]} = bank_word[w*64 +: 64];

      ahead_here[w] = p4_valid & (p4_target == {2'(w), index[w]});
      ahead_key[w]  = ahead_here[w] & p4_writes_key;
      ahead_word[w] = ahead_here[w] & p4_writes_word;

      if (ahead_key[w]) begin
        valid_now[w] = p4_valid_bit;
        equal_now[w] = equal_ahead;
      end else if (key_found[w]) begin
        valid_now[w] = key_valid[w];
        equal_now[w] = key_equal[w];
      end else begin
        valid_now[w] = bank_valid[w];
        equal_now[w] = bank_equal[w];
      end

      if (ahead_word[w]) begin
        age_now[w] = p4_age;
      end else if (word_found[w]) begin
        age_now[w] = word_age[w*2 +: 2];
      end else begin
        age_now[w] = bank_age[w];
      end

      hit[w] = valid_now[w] & equal_now[w];
    end
  end

  assign way_valid = valid_now;
  assign way_age   = {age_now[3], age_now[2], age_now[1], age_now[0]};

  // --------------------------------------------------------------------------
  // Hit way and learn choice
  // --------------------------------------------------------------------------

  logic       request;
  logic       found;
  logic       missed_learn;
  logic       insert;
  logic       failed;
  logic       by_handle;
  logic [3:0] first_hit;
  logic [1:0] hit_way;
  logic [1:0] target_way;
  logic [3:0] selected;

  // The lowest-numbered matching way wins, so a duplicate key made by an
  // indirect write is never counted twice.
  assign first_hit[0] = hit[0];
  assign first_hit[1] = hit[1] & !hit[0];
  assign first_hit[2] = hit[2] & !(|hit[1:0]);
  assign first_hit[3] = hit[3] & !(|hit[2:0]);

  assign hit_way = {first_hit[3] | first_hit[2], first_hit[3] | first_hit[1]};

  assign request      = p3_kind[KIND_REQUEST];
  assign found        = request & (|hit);
  assign missed_learn = request & p3_kind[KIND_LEARN] & !(|hit);
  assign insert       = missed_learn & (choice_status != STATUS_FAIL);
  assign failed       = missed_learn & (choice_status == STATUS_FAIL);
  assign by_handle    = p3_kind[KIND_AGING] | p3_kind[KIND_READ] | p3_kind[KIND_WRITE];

  always_comb begin
    if (found) begin
      target_way = hit_way;
    end else if (insert) begin
      target_way = choice_way;
    end else begin
      target_way = p3_way;
    end

    for (int w = 0; w < 4; w++) begin
      selected[w] = (found & first_hit[w]) | ((insert | by_handle) & (target_way == 2'(w)));
    end
  end

  // --------------------------------------------------------------------------
  // Counter word select
  // --------------------------------------------------------------------------

  logic [3:0]  entry_pick;
  logic [3:0]  bank_pick;
  logic [61:0] counters;
  logic        from_write_back;
  logic        valid_selected;
  logic [1:0]  age_selected;

  // A counter word written by the operation just ahead is not ready until its
  // P5, so only a flag goes forward and P5 takes the write-back register.
  assign from_write_back = |(selected & ahead_word);
  assign entry_pick      = selected & ~ahead_word & word_found;
  assign bank_pick       = selected & ~ahead_word & ~word_found;
  assign valid_selected  = |(selected & valid_now);

  assign counters_pick = ({SB_DEPTH{entry_pick[0]}} & word_select[0*SB_DEPTH +: SB_DEPTH])
                       | ({SB_DEPTH{entry_pick[1]}} & word_select[1*SB_DEPTH +: SB_DEPTH])
                       | ({SB_DEPTH{entry_pick[2]}} & word_select[2*SB_DEPTH +: SB_DEPTH])
                       | ({SB_DEPTH{entry_pick[3]}} & word_select[3*SB_DEPTH +: SB_DEPTH]);

  assign counters = counters_value
                  | ({62{bank_pick[0]}} & bank_counters[0])
                  | ({62{bank_pick[1]}} & bank_counters[1])
                  | ({62{bank_pick[2]}} & bank_counters[2])
                  | ({62{bank_pick[3]}} & bank_counters[3]);

  assign age_selected = ({2{selected[0]}} & age_now[0])
                      | ({2{selected[1]}} & age_now[1])
                      | ({2{selected[2]}} & age_now[2])
                      | ({2{selected[3]}} & age_now[3]);

  // --------------------------------------------------------------------------
  // Next entry fields
  // --------------------------------------------------------------------------

  logic         counted;
  logic         writes_key;
  logic         writes_word;
  logic         valid_next;
  logic [1:0]   age_next;
  logic [119:0] key_next;

  assign counted     = found & p3_kind[KIND_UPDATE];
  assign writes_key  = insert | p3_kind[KIND_WRITE] | p3_kind[KIND_CLEAR];
  assign writes_word = counted | writes_key | (p3_kind[KIND_AGING] & valid_selected);

  always_comb begin
    if (insert) begin
      valid_next = 1'b1;
    end else if (p3_kind[KIND_WRITE]) begin
      valid_next = hold_valid_bit;
    end else if (p3_kind[KIND_CLEAR]) begin
      valid_next = 1'b0;
    end else begin
      valid_next = valid_selected;
    end

    if (counted | insert | p3_kind[KIND_CLEAR]) begin
      age_next = '0;
    end else if (p3_kind[KIND_WRITE]) begin
      age_next = hold_age;
    end else if (p3_kind[KIND_AGING] && age_selected != 2'd3) begin
      age_next = age_selected + 1'b1;
    end else begin
      age_next = age_selected;
    end

    // An indirect read returns the key as forwarded
    if (!p3_kind[KIND_READ]) begin
      key_next = p3_key;
    end else if (ahead_key[p3_way]) begin
      key_next = p4_key;
    end else if (key_found[p3_way]) begin
      key_next = ({120{key_stage[0]}} & stage_key[0 +: 120]) | ({120{key_stage[1]}} & stage_key[120 +: 120]);
    end else begin
      key_next = bank_key[p3_way*120 +: 120];
    end
  end

  assign record_target      = p3_valid & !p3_kind[KIND_CLEAR];
  assign record_slot        = p3_slot;
  assign record_handle      = {target_way, index[target_way]};
  assign record_writes_key  = writes_key;
  assign record_writes_word = writes_word;
  assign record_valid_bit   = valid_next;
  assign record_age         = age_next;

  // --------------------------------------------------------------------------
  // P4 registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p4_valid <= 1'b0;
    end else begin
      p4_valid <= p3_valid;
    end
  end

  always_ff @(posedge clk) begin
    p4_request         <= request;
    p4_update          <= p3_kind[KIND_UPDATE];
    p4_learn           <= p3_kind[KIND_LEARN];
    p4_indirect        <= p3_kind[KIND_READ] | p3_kind[KIND_WRITE];
    p4_write           <= p3_kind[KIND_WRITE];
    p4_clear           <= p3_kind[KIND_CLEAR];
    p4_slot            <= p3_slot;
    p4_key             <= key_next;
    p4_length          <= p3_length;
    p4_timestamp       <= p3_timestamp;
    p4_target          <= record_handle;
    p4_writes_key      <= writes_key;
    p4_writes_word     <= writes_word;
    p4_valid_bit       <= valid_next;
    p4_age             <= age_next;
    p4_counters        <= counters;
    p4_fresh           <= insert | p3_kind[KIND_CLEAR];
    p4_use_write_back  <= from_write_back & !insert & !p3_kind[KIND_CLEAR] & !p3_kind[KIND_WRITE];
    p4_hit             <= found;
    p4_learned         <= insert;
    p4_failed          <= failed;
    p4_status          <= choice_status;
  end

  assign insert_stall = p4_valid & p4_writes_key & !p4_clear;

endmodule
