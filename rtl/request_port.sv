// ============================================================================
// request_port.sv  Two-entry skid register for requests
// ============================================================================

module request_port
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_ready,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [119:0] req_key,
  input  logic [13:0]  req_length,
  input  logic [15:0]  req_timestamp,
  input  logic [1:0]   req_opcode,

  input  logic         take,
  output logic         head_valid,
  output logic [119:0] head_key,
  output logic [13:0]  head_length,
  output logic [15:0]  head_timestamp,
  output logic [1:0]   head_opcode,

  output logic         stat_request,
  output logic         busy
);

  localparam int REQUEST_WIDTH = 120 + 14 + 16 + 2;

  logic                     accept;
  logic                     spare_valid;
  logic                     spare_valid_next;
  logic [REQUEST_WIDTH-1:0] incoming;
  logic [REQUEST_WIDTH-1:0] head;
  logic [REQUEST_WIDTH-1:0] spare;

  assign accept   = req_valid & req_ready;
  assign incoming = {req_key, req_length, req_timestamp, req_opcode};

  assign {head_key, head_length, head_timestamp, head_opcode} = head;

  // --------------------------------------------------------------------------
  // Occupancy and ready
  // --------------------------------------------------------------------------

  // The spare entry fills only in a cycle that accepts without a take, so
  // ready falls for one cycle per admission stall and never otherwise.
  assign spare_valid_next = !take & (spare_valid | (accept & head_valid));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid   <= 1'b0;
      spare_valid  <= 1'b0;
      req_ready    <= 1'b0;
      stat_request <= 1'b0;
    end else begin
      head_valid   <= (head_valid & !take) | spare_valid | accept;
      spare_valid  <= spare_valid_next;
      req_ready    <= core_ready & !spare_valid_next;
      stat_request <= accept;
    end
  end

  // --------------------------------------------------------------------------
  // Data
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!head_valid | take) begin
      head <= spare_valid ? spare : incoming;
    end

    if (!spare_valid) begin
      spare <= incoming;
    end
  end

  assign busy = head_valid | !req_ready;

endmodule
