// ============================================================================
// sooke_ft.sv  Flow-state exact-match table, top level
// ============================================================================

module sooke_ft
#(
  parameter int SB_DEPTH = 16
)(
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,

  // Requests
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [119:0] req_key,
  input  logic [13:0]  req_length,
  input  logic [15:0]  req_timestamp,
  input  logic [1:0]   req_opcode,

  // Responses
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic         rsp_hit,
  output logic         rsp_learned,
  output logic [9:0]   rsp_handle,
  output logic [21:0]  rsp_packets,
  output logic [15:0]  rsp_timestamp,
  output logic [13:0]  rsp_length,

  // Learn stream
  output logic         lrn_valid,
  input  logic         lrn_ready,
  output logic [119:0] lrn_key,
  output logic [9:0]   lrn_handle,
  output logic [1:0]   lrn_status,
  output logic [11:0]  lrn_sequence,

  // AXI4-Lite
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  // Scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int SLOT_WIDTH = $clog2(SB_DEPTH);

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------

  logic       pipeline_clk;
  logic       learn_clk;
  logic       pipeline_enable;
  logic       learn_enable;
  logic       core_ready;
  logic       port_busy;
  logic       board_busy;
  logic       learn_busy;
  logic       head_valid;
  logic [1:0] head_opcode;
  logic       aging_valid;
  logic       indirect_valid;

  // Each enable holds its domain reset, so that a synchronous reset reaches
  // registers behind a closed gate. The gates are clocked about 300 ps ahead
  // of the registers, so the reset is registered once before it enters an
  // enable, and the request port runs on the free clock so that req_valid
  // needs no path into one.
  logic reset_registered;

  always_ff @(posedge clk) begin
    reset_registered <= !rst_n;
  end

  assign pipeline_enable = reset_registered | !core_ready | port_busy | board_busy | aging_valid | indirect_valid;
  assign learn_enable    = reset_registered | learn_busy | (head_valid & head_opcode == 2'd1);

  clock_gate pipeline_gate (
    .clk         (clk),
    .enable      (pipeline_enable),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  clock_gate learn_gate (
    .clk         (clk),
    .enable      (learn_enable),
    .test_enable (scan_en),
    .gated_clk   (learn_clk)
  );

  // --------------------------------------------------------------------------
  // P0 request port
  // --------------------------------------------------------------------------

  logic         take;
  logic [119:0] head_key;
  logic [13:0]  head_length;
  logic [15:0]  head_timestamp;
  logic         stat_request;

  request_port request (
    .clk            (clk),
    .rst_n          (rst_n),
    .core_ready     (core_ready),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_key        (req_key),
    .req_length     (req_length),
    .req_timestamp  (req_timestamp),
    .req_opcode     (req_opcode),
    .take           (take),
    .head_valid     (head_valid),
    .head_key       (head_key),
    .head_length    (head_length),
    .head_timestamp (head_timestamp),
    .head_opcode    (head_opcode),
    .stat_request   (stat_request),
    .busy           (port_busy)
  );

  // --------------------------------------------------------------------------
  // P1 admission
  // --------------------------------------------------------------------------

  logic [9:0]            aging_handle;
  logic                  aging_accept;
  logic                  indirect_urgent;
  logic                  indirect_write;
  logic [9:0]            indirect_handle;
  logic                  indirect_valid_bit;
  logic [119:0]          indirect_key;
  logic [1:0]            indirect_age;
  logic [21:0]           indirect_packets;
  logic [39:0]           indirect_bytes;
  logic                  indirect_accept;
  logic                  indirect_done;
  logic                  room_one;
  logic                  room_two;
  logic                  learn_room;
  logic                  insert_stall;
  logic [SLOT_WIDTH-1:0] alloc_slot;
  logic                  alloc_admit;
  logic                  alloc_request;
  logic [119:0]          alloc_key;
  logic                  learn_admit;
  logic                  p1_valid;
  logic [6:0]            p1_kind;
  logic [SLOT_WIDTH-1:0] p1_slot;
  logic [119:0]          p1_key;
  logic [31:0]           p1_index;
  logic [1:0]            p1_way;
  logic [13:0]           p1_length;
  logic [15:0]           p1_timestamp;
  logic [3:0]            p1_read;
  logic                  hold_valid_bit;
  logic [1:0]            hold_age;
  logic [61:0]           hold_counters;

  admission #(
    .SB_DEPTH (SB_DEPTH)
  ) arbiter (
    .clk                (pipeline_clk),
    .rst_n              (rst_n),
    .head_valid         (head_valid),
    .head_key           (head_key),
    .head_length        (head_length),
    .head_timestamp     (head_timestamp),
    .head_opcode        (head_opcode),
    .take               (take),
    .aging_valid        (aging_valid),
    .aging_handle       (aging_handle),
    .aging_accept       (aging_accept),
    .indirect_valid     (indirect_valid),
    .indirect_urgent    (indirect_urgent),
    .indirect_write     (indirect_write),
    .indirect_handle    (indirect_handle),
    .indirect_valid_bit (indirect_valid_bit),
    .indirect_key       (indirect_key),
    .indirect_age       (indirect_age),
    .indirect_packets   (indirect_packets),
    .indirect_bytes     (indirect_bytes),
    .indirect_accept    (indirect_accept),
    .indirect_done      (indirect_done),
    .room_one           (room_one),
    .room_two           (room_two),
    .learn_room         (learn_room),
    .insert_stall       (insert_stall),
    .alloc_slot         (alloc_slot),
    .alloc_admit        (alloc_admit),
    .alloc_request      (alloc_request),
    .alloc_key          (alloc_key),
    .learn_admit        (learn_admit),
    .p1_valid           (p1_valid),
    .p1_kind            (p1_kind),
    .p1_slot            (p1_slot),
    .p1_key             (p1_key),
    .p1_index           (p1_index),
    .p1_way             (p1_way),
    .p1_length          (p1_length),
    .p1_timestamp       (p1_timestamp),
    .p1_read            (p1_read),
    .hold_valid_bit     (hold_valid_bit),
    .hold_age           (hold_age),
    .hold_counters      (hold_counters),
    .core_ready         (core_ready)
  );

  // --------------------------------------------------------------------------
  // Scoreboard
  // --------------------------------------------------------------------------

  logic [31:0]           p2_index;
  logic [1:0]            p2_way;
  logic [SLOT_WIDTH-1:0] p3_slot;
  logic [3:0]            key_found;
  logic [3:0]            key_valid;
  logic [3:0]            key_equal;
  logic [3:0]            word_found;
  logic [7:0]            word_age;
  logic [4*SB_DEPTH-1:0] word_select;
  logic                  equal_ahead;
  logic [SB_DEPTH-1:0]   counters_pick;
  logic [61:0]           counters_value;
  logic [1:0]            key_stage;
  logic [239:0]          stage_key;
  logic                  record_target;
  logic [SLOT_WIDTH-1:0] record_slot;
  logic [9:0]            record_handle;
  logic                  record_writes_key;
  logic                  record_writes_word;
  logic                  record_valid_bit;
  logic [1:0]            record_age;
  logic                  record_counters;
  logic [SLOT_WIDTH-1:0] record_counters_slot;
  logic [61:0]           record_counters_value;
  logic                  held_valid;
  logic [SLOT_WIDTH-1:0] held_slot;
  logic                  written_valid;
  logic [SLOT_WIDTH-1:0] written_slot;
  logic                  release_valid;
  logic [SLOT_WIDTH-1:0] release_slot;
  logic                  taken;
  logic [SLOT_WIDTH-1:0] taken_slot;

  // P4 registers
  logic                  p4_valid;
  logic                  p4_request;
  logic                  p4_update;
  logic                  p4_learn;
  logic                  p4_indirect;
  logic                  p4_write;
  logic                  p4_clear;
  logic [SLOT_WIDTH-1:0] p4_slot;
  logic [119:0]          p4_key;
  logic [13:0]           p4_length;
  logic [15:0]           p4_timestamp;
  logic [9:0]            p4_target;
  logic                  p4_writes_key;
  logic                  p4_writes_word;
  logic                  p4_valid_bit;
  logic [1:0]            p4_age;
  logic [61:0]           p4_counters;
  logic                  p4_fresh;
  logic                  p4_use_write_back;
  logic                  p4_hit;
  logic                  p4_learned;
  logic                  p4_failed;
  logic [1:0]            p4_status;

  scoreboard #(
    .SB_DEPTH (SB_DEPTH)
  ) board (
    .clk                   (pipeline_clk),
    .rst_n                 (rst_n),
    .alloc_slot            (alloc_slot),
    .room_one              (room_one),
    .room_two              (room_two),
    .alloc_admit           (alloc_admit),
    .alloc_request         (alloc_request),
    .alloc_key             (alloc_key),
    .compare_key           (head_key),
    .p2_index              (p2_index),
    .p2_way                (p2_way),
    .p3_slot               (p3_slot),
    .window_valid          ({written_valid, held_valid, p4_valid & !p4_clear}),
    .window_slot           ({written_slot, held_slot, p4_slot}),
    .key_found             (key_found),
    .key_valid             (key_valid),
    .key_equal             (key_equal),
    .word_found            (word_found),
    .word_age              (word_age),
    .word_select           (word_select),
    .equal_ahead           (equal_ahead),
    .counters_pick         (counters_pick),
    .counters_value        (counters_value),
    .key_stage             (key_stage),
    .record_target         (record_target),
    .record_slot           (record_slot),
    .record_handle         (record_handle),
    .record_writes_key     (record_writes_key),
    .record_writes_word    (record_writes_word),
    .record_valid_bit      (record_valid_bit),
    .record_age            (record_age),
    .record_counters       (record_counters),
    .record_counters_slot  (record_counters_slot),
    .record_counters_value (record_counters_value),
    .release_valid         (release_valid),
    .release_slot          (release_slot),
    .taken                 (taken),
    .taken_slot            (taken_slot),
    .busy                  (board_busy)
  );

  // --------------------------------------------------------------------------
  // P2 and P3 ways
  // --------------------------------------------------------------------------

  logic [3:0]   key_write;
  logic [3:0]   word_write;
  logic [7:0]   write_index;
  logic         write_valid;
  logic [119:0] write_key;
  logic [63:0]  write_word;
  logic [119:0] p2_key;
  logic [119:0] p3_key;
  logic [3:0]   bank_valid;
  logic [3:0]   bank_equal;
  logic [479:0] bank_key;
  logic [255:0] bank_word;

  for (genvar w = 0; w < 4; w++) begin : way
    way_bank bank (
      .clk         (pipeline_clk),
      .rst_n       (rst_n),
      .read_access (p1_read[w]),
      .read_index  (p1_index[w*8 +: 8]),
      .key_write   (key_write[w]),
      .word_write  (word_write[w]),
      .write_index (write_index),
      .write_valid (write_valid),
      .write_key   (write_key),
      .write_word  (write_word),
      .compare_key (p2_key),
      .entry_valid (bank_valid[w]),
      .entry_equal (bank_equal[w]),
      .entry_key   (bank_key[w*120 +: 120]),
      .entry_word  (bank_word[w*64 +: 64])
    );
  end

  // --------------------------------------------------------------------------
  // P4 match and select
  // --------------------------------------------------------------------------

  logic [3:0] way_valid;
  logic [7:0] way_age;
  logic [1:0] choice_way;
  logic [1:0] choice_status;

  match_select #(
    .SB_DEPTH (SB_DEPTH)
  ) match (
    .clk                (pipeline_clk),
    .rst_n              (rst_n),
    .p1_valid           (p1_valid),
    .p1_kind            (p1_kind),
    .p1_slot            (p1_slot),
    .p1_key             (p1_key),
    .p1_index           (p1_index),
    .p1_way             (p1_way),
    .p1_length          (p1_length),
    .p1_timestamp       (p1_timestamp),
    .p2_index           (p2_index),
    .p2_way             (p2_way),
    .p2_key             (p2_key),
    .p3_slot            (p3_slot),
    .p3_key             (p3_key),
    .bank_valid         (bank_valid),
    .bank_equal         (bank_equal),
    .bank_key           (bank_key),
    .bank_word          (bank_word),
    .key_found          (key_found),
    .key_valid          (key_valid),
    .key_equal          (key_equal),
    .word_found         (word_found),
    .word_age           (word_age),
    .word_select        (word_select),
    .equal_ahead        (equal_ahead),
    .counters_pick      (counters_pick),
    .counters_value     (counters_value),
    .key_stage          (key_stage),
    .stage_key          (stage_key),
    .way_valid          (way_valid),
    .way_age            (way_age),
    .choice_way         (choice_way),
    .choice_status      (choice_status),
    .hold_valid_bit     (hold_valid_bit),
    .hold_age           (hold_age),
    .record_target      (record_target),
    .record_slot        (record_slot),
    .record_handle      (record_handle),
    .record_writes_key  (record_writes_key),
    .record_writes_word (record_writes_word),
    .record_valid_bit   (record_valid_bit),
    .record_age         (record_age),
    .p4_valid           (p4_valid),
    .p4_request         (p4_request),
    .p4_update          (p4_update),
    .p4_learn           (p4_learn),
    .p4_indirect        (p4_indirect),
    .p4_write           (p4_write),
    .p4_clear           (p4_clear),
    .p4_slot            (p4_slot),
    .p4_key             (p4_key),
    .p4_length          (p4_length),
    .p4_timestamp       (p4_timestamp),
    .p4_target          (p4_target),
    .p4_writes_key      (p4_writes_key),
    .p4_writes_word     (p4_writes_word),
    .p4_valid_bit       (p4_valid_bit),
    .p4_age             (p4_age),
    .p4_counters        (p4_counters),
    .p4_fresh           (p4_fresh),
    .p4_use_write_back  (p4_use_write_back),
    .p4_hit             (p4_hit),
    .p4_learned         (p4_learned),
    .p4_failed          (p4_failed),
    .p4_status          (p4_status),
    .insert_stall       (insert_stall)
  );

  // --------------------------------------------------------------------------
  // P5 update and P6 write
  // --------------------------------------------------------------------------

  logic                  response_push;
  logic                  response_hit;
  logic                  response_learned;
  logic [9:0]            response_handle;
  logic [21:0]           response_packets;
  logic [15:0]           response_timestamp;
  logic [13:0]           response_length;
  logic [SLOT_WIDTH-1:0] response_slot;
  logic                  learn_push;
  logic                  learn_skip;
  logic [119:0]          learn_key;
  logic [9:0]            learn_handle;
  logic [1:0]            learn_status;
  logic                  result_valid_bit;
  logic [119:0]          result_key;
  logic [1:0]            result_age;
  logic [21:0]           result_packets;
  logic [39:0]           result_bytes;
  logic                  stat_hit;
  logic                  stat_insert;
  logic                  stat_learn_fail;

  update_engine #(
    .SB_DEPTH (SB_DEPTH)
  ) update (
    .clk                   (pipeline_clk),
    .rst_n                 (rst_n),
    .p4_valid              (p4_valid),
    .p4_request            (p4_request),
    .p4_update             (p4_update),
    .p4_learn              (p4_learn),
    .p4_indirect           (p4_indirect),
    .p4_write              (p4_write),
    .p4_clear              (p4_clear),
    .p4_slot               (p4_slot),
    .p4_key                (p4_key),
    .p4_length             (p4_length),
    .p4_timestamp          (p4_timestamp),
    .p4_target             (p4_target),
    .p4_writes_key         (p4_writes_key),
    .p4_writes_word        (p4_writes_word),
    .p4_valid_bit          (p4_valid_bit),
    .p4_age                (p4_age),
    .p4_counters           (p4_counters),
    .p4_fresh              (p4_fresh),
    .p4_use_write_back     (p4_use_write_back),
    .p4_hit                (p4_hit),
    .p4_learned            (p4_learned),
    .p4_failed             (p4_failed),
    .p4_status             (p4_status),
    .hold_counters         (hold_counters),
    .record_counters       (record_counters),
    .record_counters_slot  (record_counters_slot),
    .record_counters_value (record_counters_value),
    .key_write             (key_write),
    .word_write            (word_write),
    .write_index           (write_index),
    .write_valid           (write_valid),
    .write_key             (write_key),
    .write_word            (write_word),
    .response_push         (response_push),
    .response_hit          (response_hit),
    .response_learned      (response_learned),
    .response_handle       (response_handle),
    .response_packets      (response_packets),
    .response_timestamp    (response_timestamp),
    .response_length       (response_length),
    .response_slot         (response_slot),
    .learn_push            (learn_push),
    .learn_skip            (learn_skip),
    .learn_key             (learn_key),
    .learn_handle          (learn_handle),
    .learn_status          (learn_status),
    .indirect_done         (indirect_done),
    .result_valid_bit      (result_valid_bit),
    .result_key            (result_key),
    .result_age            (result_age),
    .result_packets        (result_packets),
    .result_bytes          (result_bytes),
    .stat_hit              (stat_hit),
    .stat_insert           (stat_insert),
    .stat_learn_fail       (stat_learn_fail),
    .held_valid            (held_valid),
    .held_slot             (held_slot),
    .written_valid         (written_valid),
    .written_slot          (written_slot),
    .release_valid         (release_valid),
    .release_slot          (release_slot),
    .stage_key             (stage_key)
  );

  // --------------------------------------------------------------------------
  // Response port
  // --------------------------------------------------------------------------

  response_port #(
    .SB_DEPTH (SB_DEPTH)
  ) response (
    .clk           (pipeline_clk),
    .rst_n         (rst_n),
    .push          (response_push),
    .hit           (response_hit),
    .learned       (response_learned),
    .handle        (response_handle),
    .packets       (response_packets),
    .timestamp     (response_timestamp),
    .length        (response_length),
    .slot          (response_slot),
    .rsp_valid     (rsp_valid),
    .rsp_ready     (rsp_ready),
    .rsp_hit       (rsp_hit),
    .rsp_learned   (rsp_learned),
    .rsp_handle    (rsp_handle),
    .rsp_packets   (rsp_packets),
    .rsp_timestamp (rsp_timestamp),
    .rsp_length    (rsp_length),
    .taken         (taken),
    .taken_slot    (taken_slot)
  );

  // --------------------------------------------------------------------------
  // Learn unit
  // --------------------------------------------------------------------------

  learn_unit learn (
    .clk           (learn_clk),
    .rst_n         (rst_n),
    .way_valid     (way_valid),
    .way_age       (way_age),
    .choice_way    (choice_way),
    .choice_status (choice_status),
    .learn_admit   (learn_admit),
    .learn_room    (learn_room),
    .record_push   (learn_push),
    .record_skip   (learn_skip),
    .record_key    (learn_key),
    .record_handle (learn_handle),
    .record_status (learn_status),
    .lrn_valid     (lrn_valid),
    .lrn_ready     (lrn_ready),
    .lrn_key       (lrn_key),
    .lrn_handle    (lrn_handle),
    .lrn_status    (lrn_status),
    .lrn_sequence  (lrn_sequence),
    .busy          (learn_busy)
  );

  // --------------------------------------------------------------------------
  // Aging scanner, table access, AXI4-Lite registers
  // --------------------------------------------------------------------------

  logic [23:0]  aging_interval;
  logic         command_request;
  logic         command_acknowledge;
  logic         command_idle;
  logic         command_write;
  logic [9:0]   command_handle;
  logic         entry_valid_bit;
  logic [119:0] entry_key;
  logic [1:0]   entry_age;
  logic [21:0]  entry_packets;
  logic [39:0]  entry_bytes;
  logic         reply_valid_bit;
  logic [119:0] reply_key;
  logic [1:0]   reply_age;
  logic [21:0]  reply_packets;
  logic [39:0]  reply_bytes;
  logic [31:0]  count_requests;
  logic [31:0]  count_hits;
  logic [31:0]  count_inserts;
  logic [31:0]  count_learn_fails;

  aging_scanner scanner (
    .clk            (clk),
    .rst_n          (rst_n),
    .aging_interval (aging_interval),
    .aging_valid    (aging_valid),
    .aging_handle   (aging_handle),
    .aging_accept   (aging_accept)
  );

  table_access access (
    .clk                 (clk),
    .rst_n               (rst_n),
    .reset_registered    (reset_registered),
    .axi_rst_n           (axi_rst_n),
    .test_enable         (scan_en),
    .core_ready          (core_ready),
    .command_request     (command_request),
    .command_acknowledge (command_acknowledge),
    .command_idle        (command_idle),
    .command_write       (command_write),
    .command_handle      (command_handle),
    .entry_valid_bit     (entry_valid_bit),
    .entry_key           (entry_key),
    .entry_age           (entry_age),
    .entry_packets       (entry_packets),
    .entry_bytes         (entry_bytes),
    .reply_valid_bit     (reply_valid_bit),
    .reply_key           (reply_key),
    .reply_age           (reply_age),
    .reply_packets       (reply_packets),
    .reply_bytes         (reply_bytes),
    .indirect_valid      (indirect_valid),
    .indirect_urgent     (indirect_urgent),
    .indirect_write      (indirect_write),
    .indirect_handle     (indirect_handle),
    .indirect_valid_bit  (indirect_valid_bit),
    .indirect_key        (indirect_key),
    .indirect_age        (indirect_age),
    .indirect_packets    (indirect_packets),
    .indirect_bytes      (indirect_bytes),
    .indirect_accept     (indirect_accept),
    .indirect_done       (indirect_done),
    .result_valid_bit    (result_valid_bit),
    .result_key          (result_key),
    .result_age          (result_age),
    .result_packets      (result_packets),
    .result_bytes        (result_bytes),
    .stat_request        (stat_request),
    .stat_hit            (stat_hit),
    .stat_insert         (stat_insert),
    .stat_learn_fail     (stat_learn_fail),
    .count_requests      (count_requests),
    .count_hits          (count_hits),
    .count_inserts       (count_inserts),
    .count_learn_fails   (count_learn_fails)
  );

  axi_lite_regs registers (
    .axi_clk             (axi_clk),
    .axi_rst_n           (axi_rst_n),
    .rst_n               (rst_n),
    .test_enable         (scan_en),
    .core_ready          (core_ready),
    .s_axi_awvalid       (s_axi_awvalid),
    .s_axi_awready       (s_axi_awready),
    .s_axi_awaddr        (s_axi_awaddr),
    .s_axi_wvalid        (s_axi_wvalid),
    .s_axi_wready        (s_axi_wready),
    .s_axi_wdata         (s_axi_wdata),
    .s_axi_wstrb         (s_axi_wstrb),
    .s_axi_bvalid        (s_axi_bvalid),
    .s_axi_bready        (s_axi_bready),
    .s_axi_bresp         (s_axi_bresp),
    .s_axi_arvalid       (s_axi_arvalid),
    .s_axi_arready       (s_axi_arready),
    .s_axi_araddr        (s_axi_araddr),
    .s_axi_rvalid        (s_axi_rvalid),
    .s_axi_rready        (s_axi_rready),
    .s_axi_rdata         (s_axi_rdata),
    .s_axi_rresp         (s_axi_rresp),
    .aging_interval      (aging_interval),
    .command_request     (command_request),
    .command_acknowledge (command_acknowledge),
    .command_idle        (command_idle),
    .command_write       (command_write),
    .command_handle      (command_handle),
    .entry_valid_bit     (entry_valid_bit),
    .entry_key           (entry_key),
    .entry_age           (entry_age),
    .entry_packets       (entry_packets),
    .entry_bytes         (entry_bytes),
    .reply_valid_bit     (reply_valid_bit),
    .reply_key           (reply_key),
    .reply_age           (reply_age),
    .reply_packets       (reply_packets),
    .reply_bytes         (reply_bytes),
    .count_requests      (count_requests),
    .count_hits          (count_hits),
    .count_inserts       (count_inserts),
    .count_learn_fails   (count_learn_fails)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // Chains are stitched by the flow after synthesis
  logic unused_scan;

  assign unused_scan = ^scan_in;
  assign scan_out    = '0;

endmodule
