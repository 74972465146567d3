// ============================================================================
// scan_shift_tb.sv  Shift test of every stitched scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS = 16;
  localparam real PERIOD = 5.0;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clock = ~clock;

  // Both clocks are driven from one signal so that they stay in phase
  sooke_ft dut (
    .clk           (clock),
    .axi_clk       (clock),
    .rst_n         (1'b0),
    .axi_rst_n     (1'b0),
    .req_valid     (1'b0),
    .req_key       (120'd0),
    .req_length    (14'd0),
    .req_timestamp (16'd0),
    .req_opcode    (2'd0),
    .rsp_ready     (1'b0),
    .lrn_ready     (1'b0),
    .s_axi_awvalid (1'b0),
    .s_axi_awaddr  (12'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bready  (1'b0),
    .s_axi_arvalid (1'b0),
    .s_axi_araddr  (12'd0),
    .s_axi_rready  (1'b0),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int longest;

  // Alternating bits first, then a single one that walks through the chain
  function automatic logic pattern(int chain, int step);
    if (step < longest)
      return logic'((step + chain) % 2);
    return logic'(step - longest == chain + 1);
  endfunction

  logic [31:0] length [CHAINS];
  int          checked [CHAINS];
  int          errors [CHAINS];
  int          first_error [CHAINS];
  string       length_file;
  int          steps;
  logic        expected;

  initial begin
    if (!$value$plusargs("lengths=%s", length_file)) begin
      $display("SCAN FAIL no +lengths file");
      $finish;
    end
    $readmemh(length_file, length);

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(length[chain]) || length[chain] == 0) begin
        $display("SCAN FAIL no length for chain %0d", chain);
        $finish;
      end
      if (length[chain] > longest)
        longest = length[chain];
      checked[chain]     = 0;
      errors[chain]      = 0;
      first_error[chain] = -1;
    end
    steps = 2 * longest;

    // Shift and compare
    for (int step = 0; step < steps + longest; step++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (step >= length[chain] && step - length[chain] < steps) begin
          expected = pattern(chain, step - length[chain]) ^ length[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (first_error[chain] < 0)
              first_error[chain] = step;
          end
        end
        scan_in[chain] = step < steps ? pattern(chain, step) : 1'b0;
      end
    end

    // Chain results
    for (int chain = 0; chain < CHAINS; chain++)
      $display("SCAN chain %0d length %0d checked %0d errors %0d first_error_cycle %0d",
               chain, length[chain], checked[chain], errors[chain], first_error[chain]);
    $display("SCAN DONE");
    $finish;
  end

endmodule
