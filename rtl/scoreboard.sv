// ============================================================================
// scoreboard.sv  In-flight operation table with field forwarding
// ============================================================================

module scoreboard
#(
  parameter  int SB_DEPTH   = 16,
  localparam int SLOT_WIDTH = $clog2(SB_DEPTH)
)(
  input  logic                    clk,
  input  logic                    rst_n,

  // Allocation at P1
  output logic [SLOT_WIDTH-1:0]   alloc_slot,
  output logic                    room_one,
  output logic                    room_two,
  input  logic                    alloc_admit,
  input  logic                    alloc_request,
  input  logic [119:0]            alloc_key,
  input  logic [119:0]            compare_key,

  // P3 picks
  input  logic [31:0]             p2_index,
  input  logic [1:0]              p2_way,
  input  logic [SLOT_WIDTH-1:0]   p3_slot,
  input  logic [2:0]              window_valid,
  input  logic [3*SLOT_WIDTH-1:0] window_slot,
  output logic [3:0]              key_found,
  output logic [3:0]              key_valid,
  output logic [3:0]              key_equal,
  output logic [3:0]              word_found,
  output logic [7:0]              word_age,
  output logic [4*SB_DEPTH-1:0]   word_select,
  output logic                    equal_ahead,

  // P4 reads
  input  logic [SB_DEPTH-1:0]     counters_pick,
  output logic [61:0]             counters_value,
  output logic [1:0]              key_stage,

  // P4 record
  input  logic                    record_target,
  input  logic [SLOT_WIDTH-1:0]   record_slot,
  input  logic [9:0]              record_handle,
  input  logic                    record_writes_key,
  input  logic                    record_writes_word,
  input  logic                    record_valid_bit,
  input  logic [1:0]              record_age,

  // P5 record
  input  logic                    record_counters,
  input  logic [SLOT_WIDTH-1:0]   record_counters_slot,
  input  logic [61:0]             record_counters_value,

  // Release
  input  logic                    release_valid,
  input  logic [SLOT_WIDTH-1:0]   release_slot,
  input  logic                    taken,
  input  logic [SLOT_WIDTH-1:0]   taken_slot,

  output logic                    busy
);

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  logic [SB_DEPTH-1:0] forwarding;
  logic [SB_DEPTH-1:0] pending;
  logic [SB_DEPTH-1:0] writes_key;
  logic [SB_DEPTH-1:0] writes_word;
  logic [SB_DEPTH-1:0] valid_bit;
  logic [119:0]        key [SB_DEPTH];
  logic [9:0]          target [SB_DEPTH];
  logic [SB_DEPTH-1:0][1:0]  age;
  logic [SB_DEPTH-1:0][61:0] counters;

  logic [SB_DEPTH-1:0] live;
  logic [SB_DEPTH-1:0] free;
  logic [SB_DEPTH-1:0] first_free;

  assign live = forwarding | pending;
  assign free = ~live;
  assign busy = |live;

  // --------------------------------------------------------------------------
  // Allocation
  // --------------------------------------------------------------------------

  // Any free entry may be taken, because picks are ordered by pipeline stage
  // and never by entry number.
  function automatic logic [SLOT_WIDTH-1:0] encode(input logic [SB_DEPTH-1:0] one_hot);
    encode = '0;
    for (int j = 0; j < SB_DEPTH; j++) begin
      encode = encode | ({SLOT_WIDTH{one_hot[j]}} & SLOT_WIDTH'(j));
    end
  endfunction

  assign first_free = free & (~free + 1'b1);
  assign alloc_slot = encode(first_free);

  assign room_one = |free;
  assign room_two = |(free & ~first_free);

  // --------------------------------------------------------------------------
  // Entry state
  // --------------------------------------------------------------------------

  // The free entry is written on every edge, admitted or not. Only its live
  // bits depend on the admission decision.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forwarding <= '0;
      pending    <= '0;
    end else begin
      for (int j = 0; j < SB_DEPTH; j++) begin
        if (first_free[j] && alloc_admit) begin
          forwarding[j] <= 1'b1;
        end else if (release_valid && release_slot == SLOT_WIDTH'(j)) begin
          forwarding[j] <= 1'b0;
        end

        if (first_free[j] && alloc_request) begin
          pending[j] <= 1'b1;
        end else if (taken && taken_slot == SLOT_WIDTH'(j)) begin
          pending[j] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < SB_DEPTH; j++) begin
      if (first_free[j]) begin
        key[j]         <= alloc_key;
        writes_key[j]  <= 1'b0;
        writes_word[j] <= 1'b0;
      end else if (record_target && record_slot == SLOT_WIDTH'(j)) begin
        writes_key[j]  <= record_writes_key;
        writes_word[j] <= record_writes_word;
      end

      if (record_target && record_slot == SLOT_WIDTH'(j)) begin
        target[j]    <= record_handle;
        valid_bit[j] <= record_valid_bit;
        age[j]       <= record_age;
      end

      if (record_counters && record_counters_slot == SLOT_WIDTH'(j)) begin
        counters[j] <= record_counters_value;
      end
    end
  end

  // --------------------------------------------------------------------------
  // P1 key compare
  // --------------------------------------------------------------------------

  logic [SB_DEPTH-1:0] compare_now;
  logic [SB_DEPTH-1:0] p1_equal;
  logic [SB_DEPTH-1:0] p2_equal;

  always_comb begin
    for (int j = 0; j < SB_DEPTH; j++) begin
      compare_now[j] = key[j] == compare_key;
    end
  end

  always_ff @(posedge clk) begin
    p1_equal <= compare_now;
    p2_equal <= p1_equal;
  end

  // --------------------------------------------------------------------------
  // P3 picks
  // --------------------------------------------------------------------------

  // Only the operations two, three and four ahead are candidates. They write
  // their banks on or after this operation's read edge. An operation five or
  // more ahead wrote before the read, so the read data already holds its
  // fields, and its entry may be released before this operation's P4.
  logic [SB_DEPTH-1:0] window    [3];
  logic [SB_DEPTH-1:0] at_index  [4];
  logic [SB_DEPTH-1:0] key_pick  [4];
  logic [SB_DEPTH-1:0] word_pick [4];

  always_comb begin
    for (int d = 0; d < 3; d++) begin
      for (int j = 0; j < SB_DEPTH; j++) begin
        window[d][j] = window_valid[d] & (window_slot[d*SLOT_WIDTH +: SLOT_WIDTH] == SLOT_WIDTH'(j));
      end
    end

    for (int w = 0; w < 4; w++) begin
      for (int j = 0; j < SB_DEPTH; j++) begin
        at_index[w][j] = target[j] == {2'(w), p2_index[w*8 +: 8]};
      end
    end
  end

  logic [SB_DEPTH-1:0] key_candidate  [4];
  logic [SB_DEPTH-1:0] word_candidate [4];
  logic [1:0]          pick_age       [4];
  logic [SB_DEPTH-1:0] handle_pick;

  // Youngest first: two ahead, then three, then four. A key writer always
  // leaves the slot four behind it empty for its key-bank write, so valid
  // and key are never taken from four ahead.
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      key_candidate[w]  = at_index[w] & writes_key;
      word_candidate[w] = at_index[w] & writes_word;

      if (|(key_candidate[w] & window[0])) begin
        key_pick[w] = key_candidate[w] & window[0];
      end else begin
        key_pick[w] = key_candidate[w] & window[1];
      end

      if (|(word_candidate[w] & window[0])) begin
        word_pick[w] = word_candidate[w] & window[0];
      end else if (|(word_candidate[w] & window[1])) begin
        word_pick[w] = word_candidate[w] & window[1];
      end else begin
        word_pick[w] = word_candidate[w] & window[2];
      end
    end
  end

  function automatic logic [1:0] select_age(input logic [SB_DEPTH-1:0] pick, input logic [SB_DEPTH-1:0][1:0] ages);
    select_age = '0;
    for (int j = 0; j < SB_DEPTH; j++) begin
      select_age = select_age | ({2{pick[j]}} & ages[j]);
    end
  endfunction

  for (genvar w = 0; w < 4; w++) begin : way_age
    assign pick_age[w] = select_age(word_pick[w], age);
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < 4; w++) begin
      key_found[w]  <= |key_pick[w];
      key_valid[w]  <= |(key_pick[w] & valid_bit);
      key_equal[w]  <= |(key_pick[w] & p2_equal);
      word_found[w] <= |word_pick[w];

      word_age[w*2 +: 2]                  <= pick_age[w];
      word_select[w*SB_DEPTH +: SB_DEPTH] <= word_pick[w];
    end

    for (int d = 0; d < 2; d++) begin
      key_stage[d] <= |(handle_pick & window[d]);
    end

    equal_ahead <= p2_equal[p3_slot];
  end

  // An indirect read takes a forwarded key from the stage registers behind
  // P4 rather than from an entry, which saves a wide read port.
  assign handle_pick = key_pick[p2_way];

  // --------------------------------------------------------------------------
  // P4 reads
  // --------------------------------------------------------------------------

  function automatic logic [61:0] select_counters(input logic [SB_DEPTH-1:0] pick, input logic [SB_DEPTH-1:0][61:0] words);
    select_counters = '0;
    for (int j = 0; j < SB_DEPTH; j++) begin
      select_counters = select_counters | ({62{pick[j]}} & words[j]);
    end
  endfunction

  assign counters_value = select_counters(counters_pick, counters);

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(alloc_admit && !room_one))
        else $error("scoreboard: allocation without a free entry");
      assert (!(alloc_request && !room_two))
        else $error("scoreboard: request admitted into the kept entry");
      assert (!(record_target && !forwarding[record_slot]))
        else $error("scoreboard: P4 record into a released entry");
      assert (!(taken && !pending[taken_slot]))
        else $error("scoreboard: response taken for an entry without one");
      assert ((counters_pick & (counters_pick - 1'b1)) == '0)
        else $error("scoreboard: counter pick is not one-hot");
      assert ((key_stage & (key_stage - 1'b1)) == '0)
        else $error("scoreboard: key stage pick is not one-hot");
    end
  end

endmodule
