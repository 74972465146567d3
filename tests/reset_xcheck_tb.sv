// ============================================================================
// reset_xcheck_tb.sv  Known control outputs after minimum-length resets
// ============================================================================

`timescale 1ns/100fs

module reset_xcheck_tb;

  localparam real CLOCK_PERIOD = 1.0638;
  localparam int  CORE_RESET   = 4;
  localparam int  CYCLES       = 700;
  localparam int  READY_LIMIT  = 400;

  // Clocks with rising edges aligned
  logic clk     = 1'b0;
  logic axi_clk = 1'b0;
  always #(CLOCK_PERIOD / 2) clk = ~clk;
  always #(CLOCK_PERIOD) axi_clk = ~axi_clk;

  logic         rst_n;
  logic         axi_rst_n;
  logic         req_valid;
  logic         req_ready;
  logic [119:0] req_key;
  logic [13:0]  req_length;
  logic [15:0]  req_timestamp;
  logic [1:0]   req_opcode;
  logic         rsp_valid;
  logic         rsp_ready;
  logic         rsp_hit;
  logic         rsp_learned;
  logic [9:0]   rsp_handle;
  logic [21:0]  rsp_packets;
  logic [15:0]  rsp_timestamp;
  logic [13:0]  rsp_length;
  logic         lrn_valid;
  logic         lrn_ready;
  logic [119:0] lrn_key;
  logic [9:0]   lrn_handle;
  logic [1:0]   lrn_status;
  logic [11:0]  lrn_sequence;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic [15:0]  scan_out;

  sooke_ft dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_key       (req_key),
    .req_length    (req_length),
    .req_timestamp (req_timestamp),
    .req_opcode    (req_opcode),
    .rsp_valid     (rsp_valid),
    .rsp_ready     (rsp_ready),
    .rsp_hit       (rsp_hit),
    .rsp_learned   (rsp_learned),
    .rsp_handle    (rsp_handle),
    .rsp_packets   (rsp_packets),
    .rsp_timestamp (rsp_timestamp),
    .rsp_length    (rsp_length),
    .lrn_valid     (lrn_valid),
    .lrn_ready     (lrn_ready),
    .lrn_key       (lrn_key),
    .lrn_handle    (lrn_handle),
    .lrn_status    (lrn_status),
    .lrn_sequence  (lrn_sequence),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Unknown control outputs
  // ==========================================================================

  logic checking = 1'b0;
  int   cycle    = 0;
  int   samples  = 0;
  int   unknowns = 0;

  // Narrower values are zero-extended, so only their own bits can be unknown
  task automatic expect_known(string name, logic [31:0] value);
    samples++;
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= 20)
        $display("XCHECK unknown %s = %h at cycle %0d", name, value, cycle);
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      cycle++;
      expect_known("req_ready",     req_ready);
      expect_known("rsp_valid",     rsp_valid);
      expect_known("lrn_valid",     lrn_valid);
      expect_known("s_axi_awready", s_axi_awready);
      expect_known("s_axi_wready",  s_axi_wready);
      expect_known("s_axi_bvalid",  s_axi_bvalid);
      expect_known("s_axi_arready", s_axi_arready);
      expect_known("s_axi_rvalid",  s_axi_rvalid);
      if (rsp_valid === 1'b1) begin
        expect_known("rsp_hit",     rsp_hit);
        expect_known("rsp_learned", rsp_learned);
        expect_known("rsp_handle",  rsp_handle);
        expect_known("rsp_packets", rsp_packets);
      end
      if (lrn_valid === 1'b1) begin
        expect_known("lrn_handle", lrn_handle);
        expect_known("lrn_status", lrn_status);
      end
      if (s_axi_bvalid === 1'b1)
        expect_known("s_axi_bresp", s_axi_bresp);
      if (s_axi_rvalid === 1'b1)
        expect_known("s_axi_rresp", s_axi_rresp);
    end
  end

  // ==========================================================================
  // Held valids behind closed gates
  // ==========================================================================

  // Tasks that record the reset values of the valids and of every term of
  // both clk gate enables, deposit their held state, and list the open gates.
  // The script writes them for the RTL or for the netlist's cell instances.
  `include "held_state.svh"

  // ==========================================================================
  // Traffic
  // ==========================================================================

  int responses     = 0;
  int learns        = 0;
  int axi_responses = 0;

  always @(posedge clk) begin
    if (checking && rsp_valid === 1'b1 && rsp_ready)
      responses++;
    if (checking && lrn_valid === 1'b1 && lrn_ready)
      learns++;
  end

  always @(posedge axi_clk) begin
    if (checking && s_axi_bvalid === 1'b1 && s_axi_bready)
      axi_responses++;
    if (checking && s_axi_rvalid === 1'b1 && s_axi_rready)
      axi_responses++;
  end

  task automatic request(logic [1:0] opcode, logic [119:0] key, logic [13:0] length);
    @(negedge clk);
    req_valid     = 1'b1;
    req_opcode    = opcode;
    req_key       = key;
    req_length    = length;
    req_timestamp = 16'(cycle);
    do
      @(posedge clk);
    while (req_ready !== 1'b1);
    @(negedge clk);
    req_valid = 1'b0;
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    @(negedge axi_clk);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr  = address;
    s_axi_wvalid  = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hf;
    fork
      begin
        do
          @(posedge axi_clk);
        while (s_axi_awready !== 1'b1);
        @(negedge axi_clk);
        s_axi_awvalid = 1'b0;
      end
      begin
        do
          @(posedge axi_clk);
        while (s_axi_wready !== 1'b1);
        @(negedge axi_clk);
        s_axi_wvalid = 1'b0;
      end
    join
    do
      @(posedge axi_clk);
    while (s_axi_bvalid !== 1'b1);
  endtask

  task automatic axi_read(logic [11:0] address);
    @(negedge axi_clk);
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = address;
    do
      @(posedge axi_clk);
    while (s_axi_arready !== 1'b1);
    @(negedge axi_clk);
    s_axi_arvalid = 1'b0;
    do
      @(posedge axi_clk);
    while (s_axi_rvalid !== 1'b1);
  endtask

  localparam logic [1:0]   COUNT = 2'd0;
  localparam logic [1:0]   LEARN = 2'd1;
  localparam logic [1:0]   PEEK  = 2'd2;
  localparam logic [119:0] FLOW  = 120'h0123_4567_89ab_cdef_fedc_ba98_7654_32;
  localparam logic [119:0] OTHER = 120'h5a5a_0000_1111_2222_3333_4444_5555_66;

  initial begin
    rst_n         = 1'b0;
    axi_rst_n     = 1'b0;
    req_valid     = 1'b0;
    req_key       = '0;
    req_length    = '0;
    req_timestamp = '0;
    req_opcode    = '0;
    rsp_ready     = 1'b1;
    lrn_ready     = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr  = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_bready  = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = '0;
    s_axi_rready  = 1'b1;

    // Four clk edges are also the two axi_clk edges of the AXI minimum
    repeat (CORE_RESET)
      @(posedge clk);
    @(negedge clk);
    record_reset_values();
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    checking  = 1'b1;

    fork
      begin
        axi_read(12'h000);
        axi_write(12'h008, 32'h0000_0010);
        axi_read(12'h008);
        axi_read(12'h004);
      end
      begin
        while (req_ready !== 1'b1 && cycle < READY_LIMIT)
          @(negedge clk);
        request(LEARN, FLOW, 14'd64);
        request(COUNT, FLOW, 14'd1500);
        request(PEEK, FLOW, 14'd0);
        request(COUNT, OTHER, 14'd128);
        request(LEARN, OTHER, 14'd256);
        request(LEARN, FLOW, 14'd64);
      end
    join_any

    while (cycle < CYCLES)
      @(negedge clk);
    $display("XCHECK cycles %0d samples %0d unknowns %0d responses %0d learns %0d axi_responses %0d",
             cycle, samples, unknowns, responses, learns, axi_responses);

    // Both valids 1 under back-pressure with both gates closed, then the
    // first edge of a core reset
    checking  = 1'b0;
    rsp_ready = 1'b0;
    lrn_ready = 1'b0;
    @(negedge clk);
    #(CLOCK_PERIOD / 8);
    deposit_held_state();
    #(CLOCK_PERIOD / 8);
    $display("XCHECK held unknown_resets %0d open_gates %0d rsp_valid %b lrn_valid %b",
             unknown_resets(), open_gates(), rsp_valid, lrn_valid);
    rst_n = 1'b0;
    @(posedge clk);
    @(negedge clk);
    $display("XCHECK first_edge rsp_valid %b lrn_valid %b ready_cleared %b", rsp_valid, lrn_valid, ready_cleared());
    $finish;
  end

endmodule
