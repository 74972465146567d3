// ============================================================================
// axi_lite_regs.sv  AXI4-Lite register block and indirect command control
// ============================================================================

module axi_lite_regs (
  input  logic         axi_clk,
  input  logic         axi_rst_n,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         core_ready,

  // AXI4-Lite slave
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

  // Aging control
  output logic [23:0]  aging_interval,

  // Command to the core side
  output logic         command_request,
  input  logic         command_acknowledge,
  input  logic         command_idle,
  output logic         command_write,
  output logic [9:0]   command_handle,
  output logic         entry_valid_bit,
  output logic [119:0] entry_key,
  output logic [1:0]   entry_age,
  output logic [21:0]  entry_packets,
  output logic [39:0]  entry_bytes,

  // Reply and statistics from the core side
  input  logic         reply_valid_bit,
  input  logic [119:0] reply_key,
  input  logic [1:0]   reply_age,
  input  logic [21:0]  reply_packets,
  input  logic [39:0]  reply_bytes,
  input  logic [31:0]  count_requests,
  input  logic [31:0]  count_hits,
  input  logic [31:0]  count_inserts,
  input  logic [31:0]  count_learn_fails
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [11:0] OFFSET_VERSION           = 12'h000;
  localparam logic [11:0] OFFSET_STATUS            = 12'h004;
  localparam logic [11:0] OFFSET_AGING_INTERVAL    = 12'h008;
  localparam logic [11:0] OFFSET_COMMAND           = 12'h00C;
  localparam logic [11:0] OFFSET_ENTRY_FLAGS       = 12'h010;
  localparam logic [11:0] OFFSET_ENTRY_PACKETS     = 12'h014;
  localparam logic [11:0] OFFSET_ENTRY_BYTES_LO    = 12'h018;
  localparam logic [11:0] OFFSET_ENTRY_BYTES_HI    = 12'h01C;
  localparam logic [11:0] OFFSET_ENTRY_KEY0        = 12'h020;
  localparam logic [11:0] OFFSET_ENTRY_KEY1        = 12'h024;
  localparam logic [11:0] OFFSET_ENTRY_KEY2        = 12'h028;
  localparam logic [11:0] OFFSET_ENTRY_KEY3        = 12'h02C;
  localparam logic [11:0] OFFSET_STAT_REQUESTS     = 12'h040;
  localparam logic [11:0] OFFSET_STAT_HITS         = 12'h044;
  localparam logic [11:0] OFFSET_STAT_INSERTS      = 12'h048;
  localparam logic [11:0] OFFSET_STAT_LEARN_FAILS  = 12'h04C;

  localparam logic [31:0] VERSION                  = 32'h0001_0000;

  localparam logic [1:0]  RESPONSE_OKAY            = 2'b00;
  localparam logic [1:0]  RESPONSE_SLVERR          = 2'b10;

  localparam logic [1:0]  RESULT_NONE              = 2'd0;
  localparam logic [1:0]  RESULT_DONE              = 2'd1;
  localparam logic [1:0]  RESULT_ABORTED           = 2'd2;

  // --------------------------------------------------------------------------
  // Valid inputs and clock gate
  // --------------------------------------------------------------------------

  logic awvalid_sampled;
  logic wvalid_sampled;
  logic arvalid_sampled;

  // These three run on the free clock so that they can open the gate.
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      awvalid_sampled <= 1'b0;
      wvalid_sampled  <= 1'b0;
      arvalid_sampled <= 1'b0;
    end else begin
      awvalid_sampled <= s_axi_awvalid;
      wvalid_sampled  <= s_axi_wvalid;
      arvalid_sampled <= s_axi_arvalid;
    end
  end

  logic gated_clk;
  logic gate_enable;
  logic address_held;
  logic data_held;
  logic read_held;
  logic busy;

  assign gate_enable = ~axi_rst_n
                     | awvalid_sampled
                     | wvalid_sampled
                     | arvalid_sampled
                     | (address_held & data_held)
                     | read_held
                     | busy;

  clock_gate register_gate (
    .clk         (axi_clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Address and data channels
  // --------------------------------------------------------------------------

  // Ready is raised for one cycle only after the sampled valid was seen, so
  // the master still holds valid in that cycle and the transfer takes place
  // without any logic between an input and its first flop.
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobes;
  logic [11:0] read_address;
  logic        write_taken;
  logic        read_taken;

  assign write_taken = s_axi_bvalid & s_axi_bready;
  assign read_taken  = s_axi_rvalid & s_axi_rready;

  always_ff @(posedge gated_clk) begin
    if (!axi_rst_n) begin
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      s_axi_awready <= awvalid_sampled & ~address_held & ~s_axi_awready;
      s_axi_wready  <= wvalid_sampled & ~data_held & ~s_axi_wready;
      s_axi_arready <= arvalid_sampled & ~read_held & ~s_axi_arready;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!axi_rst_n) begin
      address_held <= 1'b0;
    end else if (write_taken) begin
      address_held <= 1'b0;
    end else if (s_axi_awready) begin
      address_held <= 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!axi_rst_n) begin
      data_held <= 1'b0;
    end else if (write_taken) begin
      data_held <= 1'b0;
    end else if (s_axi_wready) begin
      data_held <= 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!axi_rst_n) begin
      read_held <= 1'b0;
    end else if (read_taken) begin
      read_held <= 1'b0;
    end else if (s_axi_arready) begin
      read_held <= 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (s_axi_awready) begin
      write_address <= s_axi_awaddr;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (s_axi_wready) begin
      write_data    <= s_axi_wdata;
      write_strobes <= s_axi_wstrb;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (s_axi_arready) begin
      read_address <= s_axi_araddr;
    end
  end

  // --------------------------------------------------------------------------
  // Register writes
  // --------------------------------------------------------------------------

  logic        write_fire;
  logic [31:0] write_mask;
  logic        command_hit;
  logic        entry_hit;
  logic        command_start;
  logic        command_refused;

  assign write_fire      = address_held & data_held & ~s_axi_bvalid;
  assign write_mask      = {{8{write_strobes[3]}}, {8{write_strobes[2]}}, {8{write_strobes[1]}}, {8{write_strobes[0]}}};
  assign command_hit     = write_fire & (write_address == OFFSET_COMMAND);
  assign entry_hit       = write_fire & ~busy;
  assign command_start   = command_hit & ~busy;
  assign command_refused = command_hit & busy;

  // Ready goes into the response valid flop through one gate, so a response
  // is never taken twice.
  always_ff @(posedge gated_clk) begin
    if (!axi_rst_n) begin
      s_axi_bvalid <= 1'b0;
    end else if (write_fire) begin
      s_axi_bvalid <= 1'b1;
    end else if (s_axi_bready) begin
      s_axi_bvalid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!axi_rst_n) begin
      s_axi_bresp <= RESPONSE_OKAY;
    end else if (write_fire) begin
      s_axi_bresp <= command_refused ? RESPONSE_SLVERR : RESPONSE_OKAY;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!axi_rst_n) begin
      aging_interval <= 24'd0;
    end else if (write_fire && write_address == OFFSET_AGING_INTERVAL) begin
      aging_interval <= (aging_interval & ~write_mask[23:0]) | (write_data[23:0] & write_mask[23:0]);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!axi_rst_n) begin
      command_handle <= 10'd0;
      command_write  <= 1'b0;
    end else if (command_start) begin
      command_handle <= (command_handle & ~write_mask[9:0]) | (write_data[9:0] & write_mask[9:0]);
      command_write  <= write_mask[16] ? write_data[16] : command_write;
    end
  end

  // --------------------------------------------------------------------------
  // Entry registers
  // --------------------------------------------------------------------------

  logic reply_load;

  assign reply_load = command_request & command_acknowledge & rst_n & ~command_write;

  always_ff @(posedge gated_clk) begin
    if (!axi_rst_n) begin
      entry_valid_bit <= 1'b0;
      entry_age       <= 2'd0;
    end else if (reply_load) begin
      entry_valid_bit <= reply_valid_bit;
      entry_age       <= reply_age;
    end else if (entry_hit && write_address == OFFSET_ENTRY_FLAGS) begin
      entry_valid_bit <= write_mask[0] ? write_data[0] : entry_valid_bit;
      entry_age       <= write_mask[0] ? write_data[5:4] : entry_age;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!axi_rst_n) begin
      entry_packets <= 22'd0;
    end else if (reply_load) begin
      entry_packets <= reply_packets;
    end else if (entry_hit && write_address == OFFSET_ENTRY_PACKETS) begin
      entry_packets <= (entry_packets & ~write_mask[21:0]) | (write_data[21:0] & write_mask[21:0]);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!axi_rst_n) begin
      entry_bytes <= 40'd0;
    end else if (reply_load) begin
      entry_bytes <= reply_bytes;
    end else if (entry_hit && write_address == OFFSET_ENTRY_BYTES_LO) begin
      entry_bytes[31:0] <= (entry_bytes[31:0] & ~write_mask) | (write_data & write_mask);
    end else if (entry_hit && write_address == OFFSET_ENTRY_BYTES_HI) begin
      entry_bytes[39:32] <= (entry_bytes[39:32] & ~write_mask[7:0]) | (write_data[7:0] & write_mask[7:0]);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!axi_rst_n) begin
      entry_key <= 120'd0;
    end else if (reply_load) begin
      entry_key <= reply_key;
    end else if (entry_hit && write_address == OFFSET_ENTRY_KEY0) begin
      entry_key[31:0] <= (entry_key[31:0] & ~write_mask) | (write_data & write_mask);
    end else if (entry_hit && write_address == OFFSET_ENTRY_KEY1) begin
      entry_key[63:32] <= (entry_key[63:32] & ~write_mask) | (write_data & write_mask);
    end else if (entry_hit && write_address == OFFSET_ENTRY_KEY2) begin
      entry_key[95:64] <= (entry_key[95:64] & ~write_mask) | (write_data & write_mask);
    end else if (entry_hit && write_address == OFFSET_ENTRY_KEY3) begin
      entry_key[119:96] <= (entry_key[119:96] & ~write_mask[23:0]) | (write_data[23:0] & write_mask[23:0]);
    end
  end

  // --------------------------------------------------------------------------
  // Command control
  // --------------------------------------------------------------------------

  // rst_n is sampled directly because the clocks are synchronous. A request
  // is raised only while the core side is idle, so one that is up when a core
  // reset is seen has been taken and lost. It is reported as aborted once the
  // core is ready again.
  logic       abort_pending;
  logic       launch;
  logic       complete;
  logic       lost;
  logic       abort_reported;
  logic [1:0] result;

  assign launch         = busy & ~command_request & ~abort_pending & command_idle & core_ready & rst_n;
  assign complete       = command_request & command_acknowledge & rst_n;
  assign lost           = command_request & ~rst_n;
  assign abort_reported = abort_pending & core_ready;

  always_ff @(posedge gated_clk) begin
    if (!axi_rst_n) begin
      busy <= 1'b0;
    end else if (command_start) begin
      busy <= 1'b1;
    end else if (complete || abort_reported) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!axi_rst_n) begin
      command_request <= 1'b0;
    end else if (launch) begin
      command_request <= 1'b1;
    end else if (complete || lost) begin
      command_request <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!axi_rst_n) begin
      abort_pending <= 1'b0;
    end else if (lost) begin
      abort_pending <= 1'b1;
    end else if (abort_reported) begin
      abort_pending <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!axi_rst_n) begin
      result <= RESULT_NONE;
    end else if (complete) begin
      result <= RESULT_DONE;
    end else if (abort_reported) begin
      result <= RESULT_ABORTED;
    end
  end

  // --------------------------------------------------------------------------
  // Register reads
  // --------------------------------------------------------------------------

  logic        read_fire;
  logic [31:0] read_value;

  assign read_fire = read_held & ~s_axi_rvalid;

  always_comb begin
    case (read_address)
      OFFSET_VERSION:          read_value = VERSION;
      OFFSET_STATUS:           read_value = {28'd0, result, busy, core_ready};
      OFFSET_AGING_INTERVAL:   read_value = {8'd0, aging_interval};
      OFFSET_COMMAND:          read_value = {15'd0, command_write, 6'd0, command_handle};
      OFFSET_ENTRY_FLAGS:      read_value = {26'd0, entry_age, 3'd0, entry_valid_bit};
      OFFSET_ENTRY_PACKETS:    read_value = {10'd0, entry_packets};
      OFFSET_ENTRY_BYTES_LO:   read_value = entry_bytes[31:0];
      OFFSET_ENTRY_BYTES_HI:   read_value = {24'd0, entry_bytes[39:32]};
      OFFSET_ENTRY_KEY0:       read_value = entry_key[31:0];
      OFFSET_ENTRY_KEY1:       read_value = entry_key[63:32];
      OFFSET_ENTRY_KEY2:       read_value = entry_key[95:64];
      OFFSET_ENTRY_KEY3:       read_value = {8'd0, entry_key[119:96]};
      OFFSET_STAT_REQUESTS:    read_value = count_requests;
      OFFSET_STAT_HITS:        read_value = count_hits;
      OFFSET_STAT_INSERTS:     read_value = count_inserts;
      OFFSET_STAT_LEARN_FAILS: read_value = count_learn_fails;
      default:                 read_value = 32'd0;
    endcase
  end

  always_ff @(posedge gated_clk) begin
    if (!axi_rst_n) begin
      s_axi_rvalid <= 1'b0;
    end else if (read_fire) begin
      s_axi_rvalid <= 1'b1;
    end else if (s_axi_rready) begin
      s_axi_rvalid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!axi_rst_n) begin
      s_axi_rdata <= 32'd0;
    end else if (read_fire) begin
      s_axi_rdata <= read_value;
    end
  end

  assign s_axi_rresp = RESPONSE_OKAY;

endmodule
