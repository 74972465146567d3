// ============================================================================
// table_access.sv  Indirect table commands and statistics, core side
// ============================================================================

module table_access (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reset_registered,
  input  logic         axi_rst_n,
  input  logic         test_enable,
  input  logic         core_ready,

  // Command from the register block
  input  logic         command_request,
  output logic         command_acknowledge,
  output logic         command_idle,
  input  logic         command_write,
  input  logic [9:0]   command_handle,
  input  logic         entry_valid_bit,
  input  logic [119:0] entry_key,
  input  logic [1:0]   entry_age,
  input  logic [21:0]  entry_packets,
  input  logic [39:0]  entry_bytes,

  // Reply to the register block
  output logic         reply_valid_bit,
  output logic [119:0] reply_key,
  output logic [1:0]   reply_age,
  output logic [21:0]  reply_packets,
  output logic [39:0]  reply_bytes,

  // Admission
  output logic         indirect_valid,
  output logic         indirect_urgent,
  output logic         indirect_write,
  output logic [9:0]   indirect_handle,
  output logic         indirect_valid_bit,
  output logic [119:0] indirect_key,
  output logic [1:0]   indirect_age,
  output logic [21:0]  indirect_packets,
  output logic [39:0]  indirect_bytes,
  input  logic         indirect_accept,

  // Pipeline result
  input  logic         indirect_done,
  input  logic         result_valid_bit,
  input  logic [119:0] result_key,
  input  logic [1:0]   result_age,
  input  logic [21:0]  result_packets,
  input  logic [39:0]  result_bytes,

  // Statistics
  input  logic         stat_request,
  input  logic         stat_hit,
  input  logic         stat_insert,
  input  logic         stat_learn_fail,
  output logic [31:0]  count_requests,
  output logic [31:0]  count_hits,
  output logic [31:0]  count_inserts,
  output logic [31:0]  count_learn_fails
);

  // --------------------------------------------------------------------------
  // Command fields
  // --------------------------------------------------------------------------

  // The register block holds these stable while a command is outstanding and
  // changes them only on an edge after this side has seen axi_rst_n low.
  assign indirect_write     = command_write;
  assign indirect_handle    = command_handle;
  assign indirect_valid_bit = entry_valid_bit;
  assign indirect_key       = entry_key;
  assign indirect_age       = entry_age;
  assign indirect_packets   = entry_packets;
  assign indirect_bytes     = entry_bytes;

  // --------------------------------------------------------------------------
  // Command sequence
  // --------------------------------------------------------------------------

  logic in_flight;
  logic discard;
  logic idle;
  logic take;
  logic admitted;
  logic finished;

  assign idle     = ~indirect_valid & ~in_flight & ~command_acknowledge;
  assign take     = idle & command_request & axi_rst_n & core_ready;
  assign admitted = indirect_valid & indirect_accept;
  assign finished = in_flight & indirect_done;

  assign command_idle = idle;

  // An AXI reset withdraws a command that admission has not taken yet.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      indirect_valid <= 1'b0;
    end else if (take) begin
      indirect_valid <= 1'b1;
    end else if (admitted || !axi_rst_n) begin
      indirect_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= 1'b0;
    end else if (admitted) begin
      in_flight <= 1'b1;
    end else if (finished) begin
      in_flight <= 1'b0;
    end
  end

  // A command admitted before an AXI reset still runs to the end of the
  // pipeline, and its result is dropped so that a later command cannot take it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard <= 1'b0;
    end else if (finished) begin
      discard <= 1'b0;
    end else if (in_flight && !axi_rst_n) begin
      discard <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_acknowledge <= 1'b0;
    end else if (finished && !discard) begin
      command_acknowledge <= 1'b1;
    end else if (!command_request) begin
      command_acknowledge <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Urgency
  // --------------------------------------------------------------------------

  logic [7:0] wait_cycles;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_cycles <= 8'd0;
    end else if (take) begin
      wait_cycles <= 8'd0;
    end else if (indirect_valid && !indirect_urgent) begin
      wait_cycles <= wait_cycles + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      indirect_urgent <= 1'b0;
    end else if (!indirect_valid || admitted) begin
      indirect_urgent <= 1'b0;
    end else if (wait_cycles == 8'd255) begin
      indirect_urgent <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Reply register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (finished) begin
      reply_valid_bit <= result_valid_bit;
      reply_key       <= result_key;
      reply_age       <= result_age;
      reply_packets   <= result_packets;
      reply_bytes     <= result_bytes;
    end
  end

  // --------------------------------------------------------------------------
  // Statistics
  // --------------------------------------------------------------------------

  logic statistics_clk;
  logic statistics_enable;

  assign statistics_enable = stat_request | stat_hit | stat_insert | stat_learn_fail | reset_registered;

  clock_gate statistics_gate (
    .clk         (clk),
    .enable      (statistics_enable),
    .test_enable (test_enable),
    .gated_clk   (statistics_clk)
  );

  always_ff @(posedge statistics_clk) begin
    if (!rst_n) begin
      count_requests <= 32'd0;
    end else if (stat_request) begin
      count_requests <= count_requests + 32'd1;
    end
  end

  always_ff @(posedge statistics_clk) begin
    if (!rst_n) begin
      count_hits <= 32'd0;
    end else if (stat_hit) begin
      count_hits <= count_hits + 32'd1;
    end
  end

  always_ff @(posedge statistics_clk) begin
    if (!rst_n) begin
      count_inserts <= 32'd0;
    end else if (stat_insert) begin
      count_inserts <= count_inserts + 32'd1;
    end
  end

  always_ff @(posedge statistics_clk) begin
    if (!rst_n) begin
      count_learn_fails <= 32'd0;
    end else if (stat_learn_fail) begin
      count_learn_fails <= count_learn_fails + 32'd1;
    end
  end

endmodule
