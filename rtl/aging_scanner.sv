// ============================================================================
// aging_scanner.sv  Background aging step generator over all handles
// ============================================================================

module aging_scanner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [23:0] aging_interval,
  output logic        aging_valid,
  output logic [9:0]  aging_handle,
  input  logic        aging_accept
);

  // --------------------------------------------------------------------------
  // Interval timer
  // --------------------------------------------------------------------------

  logic [23:0] elapsed;
  logic [24:0] elapsed_next;
  logic        interval_end;
  logic        step_taken;
  logic        step_free;

  assign elapsed_next = {1'b0, elapsed} + 25'd1;
  assign step_taken   = aging_valid & aging_accept;
  assign step_free    = ~aging_valid | aging_accept;

  // The compare is greater-or-equal so that a step still waiting for a slot
  // keeps the interval ended, and so that a smaller interval written while the
  // timer is past it takes effect at once.
  assign interval_end = (aging_interval != 24'd0) & (elapsed_next >= {1'b0, aging_interval});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      elapsed <= 24'd0;
    end else if (aging_interval == 24'd0) begin
      elapsed <= 24'd0;
    end else if (interval_end && step_free) begin
      elapsed <= 24'd0;
    end else begin
      elapsed <= elapsed_next[23:0];
    end
  end

  // --------------------------------------------------------------------------
  // Step request
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aging_valid <= 1'b0;
    end else if (interval_end && step_free) begin
      aging_valid <= 1'b1;
    end else if (step_taken) begin
      aging_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aging_handle <= 10'd0;
    end else if (step_taken) begin
      aging_handle <= aging_handle + 10'd1;
    end
  end

endmodule
