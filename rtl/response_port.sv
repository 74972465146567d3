// ============================================================================
// response_port.sv  Response queue and response port registers
// ============================================================================

module response_port
#(
  parameter  int SB_DEPTH   = 16,
  localparam int SLOT_WIDTH = $clog2(SB_DEPTH)
)(
  input  logic                  clk,
  input  logic                  rst_n,

  // Responses from P6
  input  logic                  push,
  input  logic                  hit,
  input  logic                  learned,
  input  logic [9:0]            handle,
  input  logic [21:0]           packets,
  input  logic [15:0]           timestamp,
  input  logic [13:0]           length,
  input  logic [SLOT_WIDTH-1:0] slot,

  // Response port
  output logic                  rsp_valid,
  input  logic                  rsp_ready,
  output logic                  rsp_hit,
  output logic                  rsp_learned,
  output logic [9:0]            rsp_handle,
  output logic [21:0]           rsp_packets,
  output logic [15:0]           rsp_timestamp,
  output logic [13:0]           rsp_length,

  // Scoreboard release of response space
  output logic                  taken,
  output logic [SLOT_WIDTH-1:0] taken_slot
);

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  // Requests hold at most SB_DEPTH - 1 scoreboard entries until their
  // responses are taken, so that many places, with the output register,
  // never overflow.
  localparam int BUFFER_DEPTH   = SB_DEPTH - 2;
  localparam int POINTER_WIDTH  = $clog2(BUFFER_DEPTH);
  localparam int LEVEL_WIDTH    = $clog2(BUFFER_DEPTH + 1);
  localparam int RESPONSE_WIDTH = 2 + 10 + 22 + 16 + 14 + SLOT_WIDTH;

  // --------------------------------------------------------------------------
  // Queue
  // --------------------------------------------------------------------------

  logic [RESPONSE_WIDTH-1:0] buffer [BUFFER_DEPTH];
  logic [RESPONSE_WIDTH-1:0] incoming;
  logic [POINTER_WIDTH-1:0]  write_pointer;
  logic [POINTER_WIDTH-1:0]  read_pointer;
  logic [LEVEL_WIDTH-1:0]    level;
  logic                      refill;
  logic                      from_buffer;
  logic                      bypass;
  logic                      to_buffer;

  assign incoming    = {hit, learned, handle, packets, timestamp, length, slot};
  assign taken       = rsp_valid & rsp_ready;
  assign refill      = !rsp_valid | taken;
  assign from_buffer = refill & (level != '0);
  assign bypass      = refill & (level == '0) & push;
  assign to_buffer   = push & !bypass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid     <= 1'b0;
      write_pointer <= '0;
      read_pointer  <= '0;
      level         <= '0;
    end else begin
      if (refill) begin
        rsp_valid <= from_buffer | push;
      end

      if (to_buffer) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(BUFFER_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end

      if (from_buffer) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(BUFFER_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end

      level <= level + LEVEL_WIDTH'(to_buffer) - LEVEL_WIDTH'(from_buffer);
    end
  end

  always_ff @(posedge clk) begin
    if (to_buffer) begin
      buffer[write_pointer] <= incoming;
    end

    if (from_buffer) begin
      {rsp_hit, rsp_learned, rsp_handle, rsp_packets, rsp_timestamp, rsp_length, taken_slot} <= buffer[read_pointer];
    end else if (bypass) begin
      {rsp_hit, rsp_learned, rsp_handle, rsp_packets, rsp_timestamp, rsp_length, taken_slot} <= incoming;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(to_buffer && !from_buffer && level == LEVEL_WIDTH'(BUFFER_DEPTH)))
        else $error("response_port: response queue overflow");
    end
  end

endmodule
