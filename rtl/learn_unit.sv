// ============================================================================
// learn_unit.sv  Insert way choice, learn queue and record numbering
// ============================================================================

module learn_unit
(
  input  logic         clk,
  input  logic         rst_n,

  // Way choice at P4
  input  logic [3:0]   way_valid,
  input  logic [7:0]   way_age,
  output logic [1:0]   choice_way,
  output logic [1:0]   choice_status,

  // Queue credit
  input  logic         learn_admit,
  output logic         learn_room,

  // Records from P6
  input  logic         record_push,
  input  logic         record_skip,
  input  logic [119:0] record_key,
  input  logic [9:0]   record_handle,
  input  logic [1:0]   record_status,

  // Learn stream
  output logic         lrn_valid,
  input  logic         lrn_ready,
  output logic [119:0] lrn_key,
  output logic [9:0]   lrn_handle,
  output logic [1:0]   lrn_status,
  output logic [11:0]  lrn_sequence,

  output logic         busy
);

  // --------------------------------------------------------------------------
  // Sizes and codes
  // --------------------------------------------------------------------------

  // Seven records cover every LEARN that can be in flight at full rate, from
  // admission through the output register, so the credit never stalls then.
  localparam int LEARN_DEPTH   = 7;
  localparam int BUFFER_DEPTH  = LEARN_DEPTH - 1;
  localparam int POINTER_WIDTH = $clog2(BUFFER_DEPTH);
  localparam int LEVEL_WIDTH   = $clog2(BUFFER_DEPTH + 1);
  localparam int CREDIT_WIDTH  = $clog2(LEARN_DEPTH + 1);
  localparam int RECORD_WIDTH  = 120 + 10 + 2 + 12;

  localparam logic [1:0] STATUS_EMPTY = 2'd0;
  localparam logic [1:0] STATUS_AGED  = 2'd1;
  localparam logic [1:0] STATUS_FAIL  = 2'd2;

  // --------------------------------------------------------------------------
  // Way choice
  // --------------------------------------------------------------------------

  // First empty way, else first way at the oldest age, else fail
  always_comb begin
    choice_way    = '0;
    choice_status = STATUS_FAIL;

    for (int w = 3; w >= 0; w--) begin
      if (way_age[w*2 +: 2] == 2'd3) begin
        choice_way    = 2'(w);
        choice_status = STATUS_AGED;
      end
    end

    for (int w = 3; w >= 0; w--) begin
      if (!way_valid[w]) begin
        choice_way    = 2'(w);
        choice_status = STATUS_EMPTY;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Credit
  // --------------------------------------------------------------------------

  logic                    taken;
  logic [CREDIT_WIDTH-1:0] outstanding;

  assign taken = lrn_valid & lrn_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + CREDIT_WIDTH'(learn_admit) - CREDIT_WIDTH'(record_skip) - CREDIT_WIDTH'(taken);
    end
  end

  assign learn_room = outstanding < CREDIT_WIDTH'(LEARN_DEPTH);
  assign busy       = outstanding != '0;

  // --------------------------------------------------------------------------
  // Queue
  // --------------------------------------------------------------------------

  logic [RECORD_WIDTH-1:0]  buffer [BUFFER_DEPTH];
  logic [RECORD_WIDTH-1:0]  incoming;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [LEVEL_WIDTH-1:0]   level;
  logic [11:0]              sequence_number;
  logic                     refill;
  logic                     buffered;
  logic                     pop;

  // Every record is written into the buffer, and one that meets an empty
  // buffer and a free output register leaves it again at the same edge. The
  // buffer writes and the write pointer then never wait on lrn_ready, which
  // reaches only the output register and the read side.
  assign incoming = {record_key, record_handle, record_status, sequence_number};
  assign buffered = level != '0;
  assign refill   = !lrn_valid | taken;
  assign pop      = refill & (buffered | record_push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lrn_valid       <= 1'b0;
      write_pointer   <= '0;
      read_pointer    <= '0;
      level           <= '0;
      sequence_number <= '0;
    end else begin
      if (refill) begin
        lrn_valid <= buffered | record_push;
      end

      if (record_push) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(BUFFER_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end

      if (pop) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(BUFFER_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end

      level <= level + LEVEL_WIDTH'(record_push) - LEVEL_WIDTH'(pop);

      if (record_push) begin
        sequence_number <= sequence_number + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (record_push) begin
      buffer[write_pointer] <= incoming;
    end

    if (pop) begin
      {lrn_key, lrn_handle, lrn_status, lrn_sequence} <= buffered ? buffer[read_pointer] : incoming;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(record_push && !pop && level == LEVEL_WIDTH'(BUFFER_DEPTH)))
        else $error("learn_unit: learn queue overflow");
      assert (!(learn_admit && !learn_room))
        else $error("learn_unit: LEARN admitted without queue room");
    end
  end

endmodule
