// ============================================================================
// admission.sv  Slot arbitration, stalls, clear engine and hashing
// ============================================================================

module admission
#(
  parameter  int SB_DEPTH   = 16,
  localparam int SLOT_WIDTH = $clog2(SB_DEPTH)
)(
  input  logic                  clk,
  input  logic                  rst_n,

  // Request head
  input  logic                  head_valid,
  input  logic [119:0]          head_key,
  input  logic [13:0]           head_length,
  input  logic [15:0]           head_timestamp,
  input  logic [1:0]            head_opcode,
  output logic                  take,

  // Aging steps
  input  logic                  aging_valid,
  input  logic [9:0]            aging_handle,
  output logic                  aging_accept,

  // Indirect commands
  input  logic                  indirect_valid,
  input  logic                  indirect_urgent,
  input  logic                  indirect_write,
  input  logic [9:0]            indirect_handle,
  input  logic                  indirect_valid_bit,
  input  logic [119:0]          indirect_key,
  input  logic [1:0]            indirect_age,
  input  logic [21:0]           indirect_packets,
  input  logic [39:0]           indirect_bytes,
  output logic                  indirect_accept,
  input  logic                  indirect_done,

  // Conditions
  input  logic                  room_one,
  input  logic                  room_two,
  input  logic                  learn_room,
  input  logic                  insert_stall,
  input  logic [SLOT_WIDTH-1:0] alloc_slot,

  // Scoreboard and learn credit
  output logic                  alloc_admit,
  output logic                  alloc_request,
  output logic [119:0]          alloc_key,
  output logic                  learn_admit,

  // P1 registers
  output logic                  p1_valid,
  output logic [6:0]            p1_kind,
  output logic [SLOT_WIDTH-1:0] p1_slot,
  output logic [119:0]          p1_key,
  output logic [31:0]           p1_index,
  output logic [1:0]            p1_way,
  output logic [13:0]           p1_length,
  output logic [15:0]           p1_timestamp,
  output logic [3:0]            p1_read,

  // Indirect write data
  output logic                  hold_valid_bit,
  output logic [1:0]            hold_age,
  output logic [61:0]           hold_counters,

  output logic                  core_ready
);

  // --------------------------------------------------------------------------
  // Codes
  // --------------------------------------------------------------------------

  // Operation kind bits
  localparam int KIND_REQUEST = 0;
  localparam int KIND_UPDATE  = 1;
  localparam int KIND_LEARN   = 2;
  localparam int KIND_AGING   = 3;
  localparam int KIND_READ    = 4;
  localparam int KIND_WRITE   = 5;
  localparam int KIND_CLEAR   = 6;

  localparam logic [1:0] OPCODE_COUNT = 2'd0;
  localparam logic [1:0] OPCODE_LEARN = 2'd1;

  // --------------------------------------------------------------------------
  // Clear engine
  // --------------------------------------------------------------------------

  // Steps 0 to 255 admit one clear each. The count then runs on until the
  // last clear has written its banks, and only then is the core ready.
  localparam logic [8:0] CLEAR_END = 9'd261;

  logic [8:0] clear_step;
  logic       clearing;

  assign clearing = !clear_step[8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_step <= '0;
      core_ready <= 1'b0;
    end else begin
      if (clear_step != CLEAR_END) begin
        clear_step <= clear_step + 1'b1;
      end

      core_ready <= clear_step == CLEAR_END;
    end
  end

  // --------------------------------------------------------------------------
  // Slot arbitration
  // --------------------------------------------------------------------------

  logic indirect_busy;
  logic head_learn;
  logic request_ready;
  logic indirect_ready;
  logic choose_indirect;
  logic choose_request;
  logic choose_aging;
  logic open;
  logic admit;

  // The source is chosen from registered state without the stall. The stall
  // and core_ready only gate the valid bits, the take and the accepts.
  assign head_learn      = head_opcode == OPCODE_LEARN;
  assign request_ready   = head_valid & room_two & (!head_learn | learn_room);
  assign indirect_ready  = indirect_valid & !indirect_busy & room_one;
  assign choose_indirect = indirect_ready & (indirect_urgent | !request_ready);
  assign choose_request  = request_ready & !choose_indirect;
  assign choose_aging    = aging_valid & room_one & !request_ready & !indirect_ready;
  assign open            = core_ready & !insert_stall;

  assign take            = open & choose_request;
  assign indirect_accept = open & choose_indirect;
  assign aging_accept    = open & choose_aging;
  assign admit           = clearing | take | indirect_accept | aging_accept;

  assign alloc_admit   = admit & !clearing;
  assign alloc_request = take;
  assign alloc_key     = choose_indirect ? indirect_key : head_key;
  assign learn_admit   = take & head_learn;

  // --------------------------------------------------------------------------
  // P1 registers
  // --------------------------------------------------------------------------

  logic [31:0] hash_index;
  logic [9:0]  handle;
  logic [6:0]  kind;
  logic [3:0]  handle_way;

  h3_hash hash (
    .key   (head_key),
    .index (hash_index)
  );

  assign handle = choose_indirect ? indirect_handle : aging_handle;

  assign kind[KIND_REQUEST] = choose_request & !clearing;
  assign kind[KIND_UPDATE]  = choose_request & !clearing & (head_opcode == OPCODE_COUNT | head_opcode == OPCODE_LEARN);
  assign kind[KIND_LEARN]   = choose_request & !clearing & head_learn;
  assign kind[KIND_AGING]   = choose_aging & !clearing;
  assign kind[KIND_READ]    = choose_indirect & !indirect_write & !clearing;
  assign kind[KIND_WRITE]   = choose_indirect & indirect_write & !clearing;
  assign kind[KIND_CLEAR]   = clearing;

  for (genvar w = 0; w < 4; w++) begin : way_decode
    assign handle_way[w] = handle[9:8] == 2'(w);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
      p1_read  <= '0;
    end else begin
      p1_valid <= admit;
      p1_read  <= {4{admit & !clearing}} & ({4{choose_request}} | handle_way);
    end
  end

  always_ff @(posedge clk) begin
    p1_kind      <= kind;
    p1_slot      <= alloc_slot;
    p1_way       <= handle[9:8];
    p1_length    <= head_length;
    p1_timestamp <= head_timestamp;

    if (clearing) begin
      p1_key   <= '0;
      p1_index <= {4{clear_step[7:0]}};
    end else if (choose_request) begin
      p1_key   <= head_key;
      p1_index <= hash_index;
    end else begin
      p1_key   <= alloc_key;
      p1_index <= {4{handle[7:0]}};
    end
  end

  // --------------------------------------------------------------------------
  // Indirect command in flight
  // --------------------------------------------------------------------------

  // One command at a time. Its write data is held here until its P5, so that
  // a reset of the AXI side cannot change a write already admitted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      indirect_busy <= 1'b0;
    end else if (indirect_accept) begin
      indirect_busy <= 1'b1;
    end else if (indirect_done) begin
      indirect_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (indirect_accept) begin
      hold_valid_bit <= indirect_valid_bit;
      hold_age       <= indirect_age;
      hold_counters  <= {indirect_packets, indirect_bytes};
    end
  end

endmodule
