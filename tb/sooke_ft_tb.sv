`timescale 1ns/1ps
// ============================================================================
// sooke_ft_tb.sv  Self-checking top-level testbench of the flow table
// ============================================================================

module sooke_ft_tb;

  import sooke_ft_model::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [11:0] ADDRESS_VERSION        = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS         = 12'h004;
  localparam logic [11:0] ADDRESS_AGING_INTERVAL = 12'h008;
  localparam logic [11:0] ADDRESS_COMMAND        = 12'h00C;
  localparam logic [11:0] ADDRESS_ENTRY_FLAGS    = 12'h010;
  localparam logic [11:0] ADDRESS_ENTRY_PACKETS  = 12'h014;
  localparam logic [11:0] ADDRESS_ENTRY_BYTES_LO = 12'h018;
  localparam logic [11:0] ADDRESS_ENTRY_BYTES_HI = 12'h01C;
  localparam logic [11:0] ADDRESS_ENTRY_KEY0     = 12'h020;
  localparam logic [11:0] ADDRESS_ENTRY_KEY1     = 12'h024;
  localparam logic [11:0] ADDRESS_ENTRY_KEY2     = 12'h028;
  localparam logic [11:0] ADDRESS_ENTRY_KEY3     = 12'h02C;
  localparam logic [11:0] ADDRESS_STAT_REQUESTS  = 12'h040;
  localparam logic [11:0] ADDRESS_STAT_HITS      = 12'h044;
  localparam logic [11:0] ADDRESS_STAT_INSERTS   = 12'h048;
  localparam logic [11:0] ADDRESS_STAT_FAILS     = 12'h04C;

  localparam logic [31:0] VERSION_VALUE = 32'h0001_0000;

  localparam logic [1:0] OKAY   = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  localparam logic [1:0] RESULT_NONE    = 2'd0;
  localparam logic [1:0] RESULT_DONE    = 2'd1;
  localparam logic [1:0] RESULT_ABORTED = 2'd2;

  localparam int LATENCY       = 6;
  localparam int CLEAR_MIN     = 256;
  localparam int CLEAR_MAX     = 264;
  localparam int COMMAND_LIMIT = 150;
  localparam int CORE_RESET    = 4;
  localparam int AXI_RESET     = 2;

  // Scoreboard depth of this build, which the bench may not read from dut
  localparam int SB_DEPTH         = 16;
  localparam int REQUEST_CAPACITY = SB_DEPTH + 1;
  localparam int CAPACITY_HOLD    = 50;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         clk;
  logic         axi_clk;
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

  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  sooke_ft dut (.*);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real period_ns;
  real settle_ns;

  // Both clocks change in one statement so that flops of the two domains
  // sample the same values at a shared edge.
  initial begin
    period_ns = 1.064;
    if ($value$plusargs("period_ns=%f", period_ns) == 0)
      period_ns = 1.064;
    settle_ns = period_ns / 8.0;

    clk     = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk     = 1'b1;
      axi_clk = !axi_clk;
      #(period_ns / 2.0);
      clk     = 1'b0;
    end
  end

  // Stimulus changes a little after each edge, checks run at the falling edge
  task automatic tick();
    @(posedge clk);
    #(settle_ns);
  endtask

  task automatic ticks(int count);
    repeat (count)
      tick();
  endtask

  task automatic axi_tick();
    do
      tick();
    while (axi_clk != 1'b1);
  endtask

  // ==========================================================================
  // Bench state
  // ==========================================================================

  typedef struct {
    request_t request;
    int       gap;
    bit       mark;
  } stimulus_t;

  typedef struct {
    request_t request;
    int       number;
    int       accept_cycle;
    bit       empty_pipeline;
    bit       follows_gap;
    bit       measured;
  } pending_t;

  typedef struct {
    response_t response;
    int        number;
    int        accept_cycle;
    bit        empty_pipeline;
    bit        measured;
    bit        seen;
    bit        has_alternative;
    response_t alternative;
  } expected_response_t;

  typedef struct {
    int          number;
    logic [9:0]  handle;
    entry_t      old_entry;
    entry_t      new_entry;
  } journal_t;

  flow_table           model;
  bit                  trace;
  bit                  keep_going;
  int                  errors;
  int                  cycle;
  string               test_name;

  pending_t            pending [$];
  expected_response_t  expected_responses [$];
  learn_record_t       expected_records [$];
  journal_t            journal [$];

  int                  requests_accepted;
  int                  responses_taken;
  int                  records_taken;
  int                  last_accept_cycle;
  bit                  previous_accepted;
  int                  alternative_branch;

  // Request driver
  stimulus_t           current;
  bit                  current_valid;
  bit                  request_taken;
  int                  gap_count;
  int                  withdraw_percent;
  int                  rsp_ready_percent;
  int                  lrn_ready_percent;

  // Reset tracking, counted in edges of each clock
  int                  core_low_edges;
  int                  core_high_edges;
  bit                  core_reset_seen;
  bit                  ready_risen;
  int                  axi_low_edges;
  int                  axi_high_edges;
  bit                  axi_reset_seen;
  int                  axi_generation;

  // AXI slave state expected from the handshakes
  bit                  aw_held;
  bit                  w_held;
  bit                  b_expected;
  bit                  ar_held;
  bit                  r_expected;
  bit                  aw_taken;
  bit                  w_taken;
  bit                  b_taken;
  bit                  ar_taken;
  bit                  r_taken;
  logic [1:0]          b_response;
  logic [31:0]         r_data;
  logic [1:0]          r_response;
  int                  axi_cycle;

  // Indirect command tracking
  bit                  command_busy;
  bit                  command_is_read;
  logic [9:0]          command_handle;
  int                  command_start_axi_cycle;
  bit                  command_window;
  entry_t              command_candidates [$];
  bit                  command_deferred;
  bit                  deferred_armed;
  bit                  deferred_write;
  logic [9:0]          deferred_handle;
  entry_t              deferred_entry;
  bit                  command_aborted;
  logic [11:0]         aw_address;
  bit                  aw_valid_previous;
  bit                  w_valid_previous;
  bit                  ar_valid_previous;
  bit                  aw_ready_due;
  bit                  w_ready_due;
  bit                  ar_ready_due;
  bit                  aw_first;
  bit                  w_first;
  bit                  ar_first;
  int                  command_effect_edge;
  int                  reset_hit_edge;

  // Workload figures
  bit                  measure;
  int                  measure_accepted;
  int                  measure_stalls;
  int                  measure_inserts;
  int                  latency_worst;
  bit                  aging_quiet;
  bit                  gap_replacement_check;
  int                  gap_replacements;
  bit                  hits_only;
  int                  hits_only_cycles;

  // ==========================================================================
  // Failure reporting
  // ==========================================================================

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s at %0.1f ns (cycle %0d)", message, $realtime, cycle);
    if (!keep_going || errors > 20)
      $error("%s", message);
  endfunction

  function automatic string response_text(response_t response);
    return $sformatf("hit %0d learned %0d handle %03h packets %0d timestamp %04h length %0d",
                     response.hit, response.learned, response.handle, response.packets,
                     response.timestamp, response.length);
  endfunction

  function automatic string record_text(learn_record_t record);
    return $sformatf("key %030h handle %03h status %0d sequence %0d",
                     record.key, record.handle, record.status, record.sequence_number);
  endfunction

  // ==========================================================================
  // Reset edge counters
  // ==========================================================================

  always @(posedge clk) begin
    if (!rst_n) begin
      core_low_edges  = core_low_edges + 1;
      core_high_edges = 0;
      ready_risen     = 0;
    end else begin
      if (core_low_edges >= CORE_RESET)
        core_reset_seen = 1;
      core_low_edges  = 0;
      core_high_edges = core_high_edges + 1;
    end
  end

  always @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      axi_low_edges  = axi_low_edges + 1;
      axi_high_edges = 0;
    end else begin
      if (axi_low_edges >= AXI_RESET)
        axi_reset_seen = 1;
      axi_low_edges  = 0;
      axi_high_edges = axi_high_edges + 1;
    end
  end

  // ==========================================================================
  // Model execution in admission order
  // ==========================================================================

  function automatic void record_change(int number, logic [9:0] handle, entry_t old_entry);
    journal_t change;

    change.number = number;
    change.handle = handle;
    change.old_entry = old_entry;
    change.new_entry = model.read_entry(handle);
    if (change.old_entry == change.new_entry)
      return;
    journal.push_back(change);
    if (journal.size() > 512)
      void'(journal.pop_front());
    if (command_window && command_is_read && handle == command_handle)
      command_candidates.push_back(change.new_entry);
  endfunction

  function automatic void push_expectations(pending_t operation, response_t response,
                                            bit has_record, learn_record_t record);
    expected_response_t expected;

    expected.response        = response;
    expected.number          = operation.number;
    expected.accept_cycle    = operation.accept_cycle;
    expected.empty_pipeline  = operation.empty_pipeline;
    expected.measured        = operation.measured;
    expected.seen            = 0;
    expected.has_alternative = 0;
    expected.alternative     = '0;
    expected_responses.push_back(expected);
    if (has_record)
      expected_records.push_back(record);
  endfunction

  // Runs every waiting operation that the model can decide without seeing
  // the design's answer. Given an observed response, the first waiting
  // operation is decided by it.
  function automatic void execute_pending(bit resolve, response_t observed);
    response_t     response;
    learn_record_t record;
    bit            has_record;
    logic [9:0]    touched [4];
    entry_t        old_entry [4];
    logic [31:0]   indexes;
    bit            done;

    while (pending.size() > 0) begin
      indexes = model.indexes_of(pending[0].request.key);
      for (int w = 0; w < 4; w++) begin
        touched[w] = {2'(w), indexes[w*8 +: 8]};
        old_entry[w]  = model.read_entry(touched[w]);
      end

      done = model.execute(pending[0].request, resolve, observed, response, has_record, record);
      if (!done)
        return;

      if (resolve && gap_replacement_check && response.learned && record.status == LEARN_AGED) begin
        gap_replacements++;
        if (!pending[0].follows_gap)
          fail($sformatf("LEARN %030h replaced an aged entry without a free slot just ahead",
                         pending[0].request.key));
      end
      resolve = 0;

      for (int w = 0; w < 4; w++)
        record_change(pending[0].number, touched[w], old_entry[w]);
      push_expectations(pending[0], response, has_record, record);
      void'(pending.pop_front());
    end
  endfunction

  function automatic void accept_request(request_t request, bit follows_gap);
    pending_t operation;

    operation.request        = request;
    operation.number         = requests_accepted;
    operation.accept_cycle   = cycle;
    operation.follows_gap    = follows_gap;
    operation.measured       = measure;
    operation.empty_pipeline = expected_responses.size() == 0 && pending.size() == 0
                               && cycle - last_accept_cycle > 8 && aging_quiet
                               && !command_busy && core_high_edges > CLEAR_MAX;
    requests_accepted++;
    last_accept_cycle = cycle;
    pending.push_back(operation);
    execute_pending(0, '0);
  endfunction

  // Value of an entry after the first `number` requests, from the journal
  function automatic entry_t entry_after(logic [9:0] handle, int number);
    entry_t entry;

    entry = model.read_entry(handle);
    for (int j = journal.size() - 1; j >= 0; j--)
      if (journal[j].number >= number && journal[j].handle == handle)
        entry = journal[j].old_entry;
    return entry;
  endfunction

  function automatic void start_command_model(bit write, logic [9:0] handle, entry_t entry);
    command_busy    = 1;
    command_is_read = !write;
    command_handle  = handle;
    command_aborted = 0;
    command_candidates.delete();

    if (write) begin
      model.write_entry(handle, entry);
      command_window = 0;
      return;
    end

    // A read may fall after any request whose response had not been taken
    command_window = 1;
    command_candidates.push_back(entry_after(handle, responses_taken));
    for (int j = 0; j < journal.size(); j++)
      if (journal[j].number >= responses_taken && journal[j].handle == handle)
        command_candidates.push_back(journal[j].new_entry);
  endfunction

  // ==========================================================================
  // Core side monitor
  // ==========================================================================

  function automatic void flush_core();
    model.reset();
    pending.delete();
    expected_responses.delete();
    expected_records.delete();
    journal.delete();
    responses_taken   = requests_accepted;
    deferred_armed    = 0;
    command_deferred  = 0;
    if (command_busy)
      command_aborted = 1;
  endfunction

  function automatic void check_response();
    response_t actual;
    bit        agrees;

    actual.hit       = rsp_hit;
    actual.learned   = rsp_learned;
    actual.handle    = rsp_handle;
    actual.packets   = rsp_packets;
    actual.timestamp = rsp_timestamp;
    actual.length    = rsp_length;

    if (expected_responses.size() == 0 && pending.size() > 0)
      execute_pending(1, actual);
    if (expected_responses.size() == 0) begin
      fail($sformatf("response with none outstanding: %s", response_text(actual)));
      return;
    end

    if (!expected_responses[0].seen) begin
      int latency;

      expected_responses[0].seen = 1;
      latency = cycle - (expected_responses[0].accept_cycle + 1);
      if (expected_responses[0].empty_pipeline) begin
        if (latency != LATENCY)
          fail($sformatf("latency %0d cycles on an empty pipeline, expected %0d", latency, LATENCY));
        if (latency > latency_worst)
          latency_worst = latency;
      end
    end

    agrees = actual === expected_responses[0].response;
    if (expected_responses[0].has_alternative) begin
      if (agrees && alternative_branch != 2)
        alternative_branch = 1;
      else if (actual === expected_responses[0].alternative && alternative_branch != 1) begin
        alternative_branch = 2;
        agrees = 1;
      end else
        agrees = 0;
    end
    if (!agrees)
      fail($sformatf("response %0d: got %s, expected %s", expected_responses[0].number,
                     response_text(actual), response_text(expected_responses[0].response)));

    if (rsp_ready) begin
      if (expected_responses[0].measured && actual.learned)
        measure_inserts++;
      void'(expected_responses.pop_front());
      responses_taken++;
    end
  endfunction

  function automatic void check_record();
    learn_record_t actual;

    actual.key             = lrn_key;
    actual.handle          = lrn_handle;
    actual.status          = lrn_status;
    actual.sequence_number = lrn_sequence;

    if (expected_records.size() == 0 && pending.size() > 0) begin
      response_t observed;

      observed         = '0;
      observed.learned = actual.status != LEARN_FAILED;
      observed.handle  = actual.handle;
      execute_pending(1, observed);
    end
    if (expected_records.size() == 0) begin
      fail($sformatf("learn record with none outstanding: %s", record_text(actual)));
      return;
    end

    if (actual !== expected_records[0])
      fail($sformatf("learn record: got %s, expected %s", record_text(actual),
                     record_text(expected_records[0])));

    if (lrn_ready) begin
      void'(expected_records.pop_front());
      records_taken++;
    end
  endfunction

  task automatic monitor_core();
    bit accepted;

    cycle++;
    if (!core_reset_seen && core_low_edges == 0)
      return;

    // Outputs while the reset or the clear holds the core. The response and
    // learn registers sit behind clock gates, which take the reset from its
    // second edge.
    if (core_low_edges > 0) begin
      if (req_ready !== 1'b0)
        fail("req_ready is not 0 during the core reset");
      if (core_low_edges > 1 && rsp_valid !== 1'b0)
        fail("rsp_valid is not 0 from the second edge of the core reset");
      if (core_low_edges > 1 && lrn_valid !== 1'b0)
        fail("lrn_valid is not 0 from the second edge of the core reset");
    end else begin
      if (req_ready === 1'b1)
        ready_risen = 1;
      if (core_high_edges <= CLEAR_MIN && req_ready !== 1'b0)
        fail($sformatf("req_ready is not 0 %0d cycles into the table clear", core_high_edges));
      if (core_high_edges == CLEAR_MAX + 1 && !ready_risen)
        fail("req_ready did not rise after the table clear");
      if (req_ready !== 1'b0 && req_ready !== 1'b1)
        fail("req_ready is unknown");
    end

    // Transfers at the coming edge
    accepted = 0;
    if (rst_n) begin
      if (core_low_edges == 0) begin
        if (rsp_valid === 1'b1)
          check_response();
        else if (rsp_valid !== 1'b0)
          fail("rsp_valid is unknown");
        if (lrn_valid === 1'b1)
          check_record();
        else if (lrn_valid !== 1'b0)
          fail("lrn_valid is unknown");
      end

      if (req_valid && req_ready === 1'b1) begin
        request_t request;

        request.opcode    = req_opcode;
        request.key       = req_key;
        request.length    = req_length;
        request.timestamp = req_timestamp;
        accept_request(request, !previous_accepted);
        if (current.mark) begin
          deferred_armed = command_deferred;
          command_deferred = 0;
        end
        request_taken = 1;
        accepted      = 1;
      end else if (deferred_armed) begin
        deferred_armed = 0;
        start_command_model(deferred_write, deferred_handle, deferred_entry);
      end

      // A stretch of hits must never see req_ready fall
      if (hits_only && req_valid) begin
        hits_only_cycles++;
        if (!accepted)
          fail("req_ready fell during a stretch of hits");
      end

      // Slot use of the sustained phase
      if (measure && req_valid) begin
        if (accepted)
          measure_accepted++;
        else
          measure_stalls++;
      end

    end else begin
      flush_core();
    end
    previous_accepted = accepted;
  endtask

  // ==========================================================================
  // AXI side monitor
  // ==========================================================================

  task automatic monitor_axi();
    bit both_held;

    axi_cycle++;

    // Edges, in clk edge numbers, at which a COMMAND write takes effect and
    // at which rst_n is first low after that
    if (aw_held && w_held && !b_expected && axi_rst_n && aw_address == ADDRESS_COMMAND
        && command_effect_edge == 0)
      command_effect_edge = cycle + 1;
    if (!rst_n && command_effect_edge > 0 && reset_hit_edge == 0)
      reset_hit_edge = cycle + 1;

    if (!axi_reset_seen && axi_low_edges == 0)
      return;

    if (axi_low_edges > 0) begin
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)
        fail("an AXI ready is not 0 during the AXI reset");
      if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)
        fail("an AXI valid is not 0 during the AXI reset");
    end else begin
      if (s_axi_awready !== aw_ready_due)
        fail($sformatf("s_axi_awready is %b, expected %b", s_axi_awready, aw_ready_due));
      if (s_axi_wready !== w_ready_due)
        fail($sformatf("s_axi_wready is %b, expected %b", s_axi_wready, w_ready_due));
      if (s_axi_bvalid !== b_expected)
        fail($sformatf("s_axi_bvalid is %b, expected %b", s_axi_bvalid, b_expected));
      if (s_axi_arready !== ar_ready_due)
        fail($sformatf("s_axi_arready is %b, expected %b", s_axi_arready, ar_ready_due));
      if (s_axi_rvalid !== r_expected)
        fail($sformatf("s_axi_rvalid is %b, expected %b", s_axi_rvalid, r_expected));
    end
    if (axi_low_edges == 0 && s_axi_rvalid === 1'b1 && s_axi_rresp !== OKAY)
      fail($sformatf("s_axi_rresp is %0d", s_axi_rresp));

    if (!axi_rst_n) begin
      aw_held           = 0;
      w_held            = 0;
      b_expected        = 0;
      ar_held           = 0;
      r_expected        = 0;
      aw_taken          = 0;
      w_taken           = 0;
      b_taken           = 0;
      ar_taken          = 0;
      r_taken           = 0;
      aw_valid_previous = 0;
      w_valid_previous  = 0;
      ar_valid_previous = 0;
      aw_ready_due      = 0;
      w_ready_due       = 0;
      ar_ready_due      = 0;
      aw_first          = 0;
      w_first           = 0;
      ar_first          = 0;
      axi_generation++;
      return;
    end
    if (axi_low_edges > 0)
      return;

    // A ready rises one edge after the edge that first samples its valid
    aw_ready_due      = aw_first;
    w_ready_due       = w_first;
    ar_ready_due      = ar_first;
    aw_first          = s_axi_awvalid && !aw_valid_previous && !aw_held && !b_expected;
    w_first           = s_axi_wvalid && !w_valid_previous && !w_held && !b_expected;
    ar_first          = s_axi_arvalid && !ar_valid_previous && !ar_held && !r_expected;
    aw_valid_previous = s_axi_awvalid && !(s_axi_awready === 1'b1);
    w_valid_previous  = s_axi_wvalid && !(s_axi_wready === 1'b1);
    ar_valid_previous = s_axi_arvalid && !(s_axi_arready === 1'b1);

    // Write channel
    both_held = aw_held && w_held && !b_expected;
    if (s_axi_awvalid && s_axi_awready === 1'b1) begin
      aw_address = s_axi_awaddr;
      aw_held  = 1;
      aw_taken = 1;
    end
    if (s_axi_wvalid && s_axi_wready === 1'b1) begin
      w_held  = 1;
      w_taken = 1;
    end
    if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
      b_expected = 0;
      aw_held    = 0;
      w_held     = 0;
      b_taken    = 1;
      b_response = s_axi_bresp;
    end else if (both_held) begin
      b_expected = 1;
    end

    // Read channel
    if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
      r_expected = 0;
      ar_held    = 0;
      r_taken    = 1;
      r_data     = s_axi_rdata;
      r_response = s_axi_rresp;
    end else if (ar_held && !r_expected) begin
      r_expected = 1;
    end
    if (s_axi_arvalid && s_axi_arready === 1'b1) begin
      ar_held  = 1;
      ar_taken = 1;
    end
  endtask

  always @(negedge clk) begin
    if (trace)
      $display("TRACE %0d rst %b%b axi %b req %b%b rsp %b%b lrn %b%b aw %b%b w %b%b b %b%b ar %b%b r %b%b",
               cycle, rst_n, axi_rst_n, axi_clk, req_valid, req_ready, rsp_valid, rsp_ready,
               lrn_valid, lrn_ready, s_axi_awvalid, s_axi_awready, s_axi_wvalid, s_axi_wready,
               s_axi_bvalid, s_axi_bready, s_axi_arvalid, s_axi_arready, s_axi_rvalid, s_axi_rready);
    monitor_core();
    if (axi_clk == 1'b0)
      monitor_axi();
  end

  // ==========================================================================
  // Handshake assertions
  // ==========================================================================

  rsp_held: assert property (@(posedge clk) disable iff (!rst_n)
    rsp_valid && !rsp_ready |=> rsp_valid && $stable({rsp_hit, rsp_learned, rsp_handle, rsp_packets,
                                                     rsp_timestamp, rsp_length}))
    else fail("response withdrawn or changed before its transfer");

  lrn_held: assert property (@(posedge clk) disable iff (!rst_n)
    lrn_valid && !lrn_ready |=> lrn_valid && $stable({lrn_key, lrn_handle, lrn_status, lrn_sequence}))
    else fail("learn record withdrawn or changed before its transfer");

  b_held: assert property (@(posedge axi_clk) disable iff (!axi_rst_n)
    s_axi_bvalid && !s_axi_bready |=> s_axi_bvalid && $stable(s_axi_bresp))
    else fail("write response withdrawn or changed before its transfer");

  r_held: assert property (@(posedge axi_clk) disable iff (!axi_rst_n)
    s_axi_rvalid && !s_axi_rready |=> s_axi_rvalid && $stable({s_axi_rdata, s_axi_rresp}))
    else fail("read data withdrawn or changed before its transfer");

  // ==========================================================================
  // Request, response and learn drivers
  // ==========================================================================

  initial begin
    forever begin
      tick();

      if (request_taken) begin
        request_taken = 0;
        current_valid = 0;
      end else if (current_valid && withdraw_percent > 0 && !req_ready
                   && $urandom_range(0, 99) < withdraw_percent) begin
        traffic.items.push_front(current);
        traffic.items[0].gap = 0;
        current_valid = 0;
      end

      if (!current_valid && traffic.items.size() > 0) begin
        if (gap_count < traffic.items[0].gap) begin
          gap_count++;
        end else begin
          current       = traffic.items.pop_front();
          current_valid = 1;
          gap_count     = 0;
        end
      end

      req_valid     = current_valid;
      req_key       = current.request.key;
      req_length    = current.request.length;
      req_timestamp = current.request.timestamp;
      req_opcode    = current.request.opcode;

      rsp_ready = $urandom_range(0, 99) < rsp_ready_percent;
      lrn_ready = $urandom_range(0, 99) < lrn_ready_percent;
    end
  end

  // ==========================================================================
  // Stimulus tasks
  // ==========================================================================

  // Kept in a class so that its many call sites stay small after inlining
  class traffic_source;
    stimulus_t   items [$];
    logic [15:0] timestamp;
    flow_table   table_model;

    function new(flow_table model);
      timestamp   = '0;
      table_model = model;
    endfunction

    function key_t random_key();
      return {$urandom, $urandom, $urandom, $urandom};
    endfunction

    function void add(logic [1:0] opcode, key_t key, int gap, logic [13:0] length, bit mark);
      stimulus_t item;

      item.request.opcode    = opcode;
      item.request.key       = key;
      item.request.length    = length != 0 ? length : 14'($urandom_range(40, 9600));
      item.request.timestamp = timestamp;
      item.gap               = gap;
      item.mark              = mark;
      timestamp++;
      items.push_back(item);
    endfunction

    // A key whose index in each way of the care mask is given
    function key_t key_at(logic [31:0] indexes, logic [31:0] care);
      return table_model.key_with_indexes(indexes, care, random_key());
    endfunction

    function key_t key_at_handle(logic [9:0] handle);
      return key_at(32'(handle[7:0]) << (8 * handle[9:8]), 32'hFF << (8 * handle[9:8]));
    endfunction
  endclass

  traffic_source traffic;

  function automatic key_t random_key();
    return traffic.random_key();
  endfunction

  function automatic void send(logic [1:0] opcode, key_t key, int gap = 0,
                               logic [13:0] length = 14'd0, bit mark = 0);
    traffic.add(opcode, key, gap, length, mark);
  endfunction

  function automatic key_t key_at(logic [31:0] indexes, logic [31:0] care);
    return traffic.key_at(indexes, care);
  endfunction

  function automatic key_t key_at_handle(logic [9:0] handle);
    return traffic.key_at_handle(handle);
  endfunction

  task automatic wait_stimulus();
    int limit;

    limit = 200000;
    while ((traffic.items.size() > 0 || current_valid) && limit > 0) begin
      tick();
      limit--;
    end
    if (limit == 0)
      fail("requests were not accepted");
  endtask

  // Waits until every accepted request has been answered
  task automatic drain(int limit = 20000);
    wait_stimulus();
    while ((expected_responses.size() > 0 || expected_records.size() > 0 || pending.size() > 0)
           && limit > 0) begin
      tick();
      limit--;
    end
    if (limit == 0)
      fail($sformatf("%0d responses and %0d learn records never came",
                     expected_responses.size() + pending.size(), expected_records.size()));
    ticks(10);
  endtask

  task automatic wait_accepted(int count);
    int limit;

    limit = 100000;
    while (requests_accepted < count && limit > 0) begin
      tick();
      limit--;
    end
    if (limit == 0)
      fail("request was not accepted");
  endtask

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  // One engine per direction runs every handshake. Callers queue a job and
  // wait for its number, which keeps the inlined call sites small.
  typedef struct {
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
  } axi_job_t;

  axi_job_t    write_jobs [$];
  int          write_jobs_issued;
  int          write_jobs_done;
  logic [1:0]  write_result;
  bit          write_completed;
  axi_job_t    read_jobs [$];
  int          read_jobs_issued;
  int          read_jobs_done;
  logic [31:0] read_result;
  bit          read_completed;

  initial begin
    axi_job_t job;
    int       generation;
    int       order;
    bit       aw_done;
    bit       w_done;
    int       limit;

    forever begin
      axi_tick();
      if (write_jobs.size() == 0)
        continue;

      job             = write_jobs[0];
      generation      = axi_generation;
      order           = $urandom_range(0, 2);
      aw_done         = 0;
      w_done          = 0;
      write_completed = 0;
      write_result    = 2'bxx;
      limit           = 4000;
      aw_taken        = 0;
      w_taken         = 0;
      b_taken         = 0;

      while (limit > 0) begin
        s_axi_awaddr  = job.address;
        s_axi_wdata   = job.data;
        s_axi_wstrb   = job.strobe;
        s_axi_awvalid = !aw_done && (order != 2 || w_done);
        s_axi_wvalid  = !w_done && (order != 1 || aw_done);
        s_axi_bready  = $urandom_range(0, 3) != 0;
        axi_tick();
        limit--;

        if (axi_generation != generation)
          break;
        if (aw_taken) begin
          aw_taken = 0;
          aw_done  = 1;
        end
        if (w_taken) begin
          w_taken = 0;
          w_done  = 1;
        end
        if (b_taken) begin
          b_taken         = 0;
          write_result    = b_response;
          write_completed = 1;
          break;
        end
      end

      s_axi_awvalid = 0;
      s_axi_wvalid  = 0;
      s_axi_bready  = 0;
      if (limit == 0)
        fail($sformatf("AXI write of %03h never completed", job.address));
      void'(write_jobs.pop_front());
      write_jobs_done++;
    end
  end

  initial begin
    axi_job_t job;
    int       generation;
    bit       ar_done;
    int       limit;

    forever begin
      axi_tick();
      if (read_jobs.size() == 0)
        continue;

      job            = read_jobs[0];
      generation     = axi_generation;
      ar_done        = 0;
      read_completed = 0;
      read_result    = 'x;
      limit          = 4000;
      ar_taken       = 0;
      r_taken        = 0;

      while (limit > 0) begin
        s_axi_araddr  = job.address;
        s_axi_arvalid = !ar_done;
        s_axi_rready  = $urandom_range(0, 3) != 0;
        axi_tick();
        limit--;

        if (axi_generation != generation)
          break;
        if (ar_taken) begin
          ar_taken = 0;
          ar_done  = 1;
        end
        if (r_taken) begin
          r_taken        = 0;
          read_result    = r_data;
          read_completed = 1;
          break;
        end
      end

      s_axi_arvalid = 0;
      s_axi_rready  = 0;
      if (limit == 0)
        fail($sformatf("AXI read of %03h never completed", job.address));
      void'(read_jobs.pop_front());
      read_jobs_done++;
    end
  end

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, output logic [1:0] response,
                           output bit completed);
    axi_job_t job;
    int       number;

    job.address = address;
    job.data    = data;
    job.strobe  = strobe;
    number      = write_jobs_issued;
    write_jobs_issued++;
    write_jobs.push_back(job);
    while (write_jobs_done <= number)
      tick();
    response  = write_result;
    completed = write_completed;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data,
                          output bit completed);
    axi_job_t job;
    int       number;

    job.address = address;
    job.data    = '0;
    job.strobe  = '0;
    number      = read_jobs_issued;
    read_jobs_issued++;
    read_jobs.push_back(job);
    while (read_jobs_done <= number)
      tick();
    data      = read_result;
    completed = read_completed;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data,
                                logic [1:0] expected = OKAY, logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    bit         completed;

    axi_write(address, data, strobe, response, completed);
    if (completed && response !== expected)
      fail($sformatf("write of %03h answered %0d, expected %0d", address, response, expected));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    bit completed;

    axi_read(address, data, completed);
  endtask

  task automatic check_register(logic [11:0] address, logic [31:0] expected,
                                logic [31:0] mask = '1);
    logic [31:0] data;

    read_register(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %03h reads %08h, expected %08h", address, data, expected));
  endtask

  // ==========================================================================
  // Indirect commands
  // ==========================================================================

  // ENTRY_FLAGS to ENTRY_KEY3 as one image, lowest register first
  function automatic logic [255:0] entry_image(entry_t entry);
    return {8'd0, entry.key[119:96], entry.key[95:64], entry.key[63:32], entry.key[31:0],
            24'd0, entry.bytes[39:32], entry.bytes[31:0], 10'd0, entry.packets,
            26'd0, entry.age, 3'd0, entry.valid};
  endfunction

  localparam logic [255:0] ENTRY_IMAGE_MASK = {32'h00FF_FFFF, {3{32'hFFFF_FFFF}}, 32'h0000_00FF,
                                               32'hFFFF_FFFF, 32'h003F_FFFF, 32'h0000_0031};

  task automatic load_entry_registers(entry_t entry);
    logic [255:0] image;

    image = entry_image(entry);
    for (int r = 0; r < 8; r++)
      write_register(ADDRESS_ENTRY_FLAGS + 12'(4 * r), image[32*r +: 32]);
  endtask

  task automatic read_entry_registers(output entry_t entry);
    logic [255:0] image;

    for (int r = 0; r < 8; r++)
      read_register(ADDRESS_ENTRY_FLAGS + 12'(4 * r), image[32*r +: 32]);
    if ((image & ~ENTRY_IMAGE_MASK) != '0)
      fail($sformatf("ENTRY_* read with unnamed bits set: %064h", image));

    entry.valid   = image[0];
    entry.age     = image[5:4];
    entry.packets = image[53:32];
    entry.bytes   = {image[103:96], image[95:64]};
    entry.key     = {image[247:224], image[223:128]};
  endtask

  // Starts a command. A deferred command enters the model order at the
  // first free slot after the marked request, which is where the design
  // admits it while requests fill every other slot.
  task automatic command_start(bit write, logic [9:0] handle, entry_t entry, bit deferred,
                               bit preloaded);
    logic [1:0] response;
    bit         completed;

    if (write && !preloaded)
      load_entry_registers(entry);
    axi_write(ADDRESS_COMMAND, {15'd0, write, 6'd0, handle}, 4'hF, response, completed);
    if (!completed)
      return;
    if (response !== OKAY)
      fail($sformatf("COMMAND write answered %0d", response));
    command_start_axi_cycle = axi_cycle;

    if (deferred) begin
      command_busy     = 1;
      command_is_read  = !write;
      command_handle   = handle;
      deferred_write   = write;
      deferred_handle  = handle;
      deferred_entry   = entry;
      command_deferred = 1;
    end else begin
      start_command_model(write, handle, entry);
    end
  endtask

  // Polls STATUS until BUSY falls, then checks the result
  task automatic command_finish(logic [1:0] expected_result, int limit);
    logic [31:0] status;
    entry_t      entry;
    bit          found;
    int          done_number;
    bit          changed;

    do begin
      read_register(ADDRESS_STATUS, status);
      if (axi_cycle - command_start_axi_cycle > limit + 8) begin
        fail($sformatf("indirect command busy for more than %0d axi_clk cycles", limit));
        break;
      end
    end while (status[1]);
    command_window = 0;
    command_busy   = 0;
    done_number    = requests_accepted;
    if (command_deferred || deferred_armed) begin
      fail("a deferred command was never ordered against the requests");
      command_deferred = 0;
      deferred_armed   = 0;
    end

    if (status[3:2] !== expected_result)
      fail($sformatf("STATUS.RESULT is %0d, expected %0d", status[3:2], expected_result));
    if (expected_result != RESULT_DONE || !command_is_read)
      return;

    read_entry_registers(entry);
    if (command_candidates.size() == 0) begin
      fail($sformatf("indirect read of %03h was never ordered", command_handle));
      return;
    end
    found = 0;
    foreach (command_candidates[j]) begin
      entry_t candidate;

      candidate = command_candidates[j];
      if (!model.age_known(command_handle) && entry.age >= candidate.age)
        candidate.age = entry.age;
      if (entry === candidate)
        found = 1;
    end
    if (!found)
      fail($sformatf("indirect read of %03h: got valid %0d key %030h age %0d packets %0d bytes %0d, expected valid %0d key %030h age %0d packets %0d bytes %0d",
                     command_handle, entry.valid, entry.key, entry.age, entry.packets, entry.bytes,
                     command_candidates[$].valid, command_candidates[$].key, command_candidates[$].age,
                     command_candidates[$].packets, command_candidates[$].bytes));
    else if (!model.age_known(command_handle) && command_candidates.size() == 1) begin
      // Requests keep running while ENTRY_* is read, so an age read before
      // a later hit must not overwrite the model's newer one
      changed = 0;
      foreach (journal[j])
        if (journal[j].number >= done_number && journal[j].handle == command_handle)
          changed = 1;
      if (!changed)
        model.settle_age(command_handle, entry.age);
    end
  endtask

  // One engine runs every command, for the same reason as the AXI engines
  typedef struct {
    bit          start;
    bit          finish;
    bit          write;
    logic [9:0]  handle;
    entry_t      entry;
    bit          deferred;
    bit          preloaded;
    logic [1:0]  expected_result;
    int          limit;
  } command_job_t;

  command_job_t command_jobs [$];
  int           command_jobs_issued;
  int           command_jobs_done;

  initial begin
    command_job_t job;

    forever begin
      tick();
      if (command_jobs.size() == 0)
        continue;

      job = command_jobs[0];
      if (job.start)
        command_start(job.write, job.handle, job.entry, job.deferred, job.preloaded);
      if (job.finish)
        command_finish(job.expected_result, job.limit);
      void'(command_jobs.pop_front());
      command_jobs_done++;
    end
  end

  task automatic run_command_job(command_job_t job);
    int number;

    number = command_jobs_issued;
    command_jobs_issued++;
    command_jobs.push_back(job);
    while (command_jobs_done <= number)
      tick();
  endtask

  task automatic start_command(bit write, logic [9:0] handle, entry_t entry = '0, bit deferred = 0,
                               bit preloaded = 0);
    command_job_t job;

    job           = '{default: '0};
    job.preloaded = preloaded;
    job.start    = 1;
    job.write    = write;
    job.handle   = handle;
    job.entry    = entry;
    job.deferred = deferred;
    run_command_job(job);
  endtask

  task automatic finish_command(logic [1:0] expected_result = RESULT_DONE, int limit = COMMAND_LIMIT);
    command_job_t job;

    job                 = '{default: '0};
    job.finish          = 1;
    job.expected_result = expected_result;
    job.limit           = limit;
    run_command_job(job);
  endtask

  task automatic read_entry(logic [9:0] handle);
    command_job_t job;

    job                 = '{default: '0};
    job.start           = 1;
    job.finish          = 1;
    job.handle          = handle;
    job.expected_result = RESULT_DONE;
    job.limit           = COMMAND_LIMIT;
    run_command_job(job);
  endtask

  task automatic write_entry(logic [9:0] handle, entry_t entry);
    command_job_t job;

    job                 = '{default: '0};
    job.start           = 1;
    job.finish          = 1;
    job.write           = 1;
    job.handle          = handle;
    job.entry           = entry;
    job.expected_result = RESULT_DONE;
    job.limit           = COMMAND_LIMIT;
    run_command_job(job);
  endtask

  task automatic check_statistics();
    int unsigned expected [4];

    expected[0] = model.requests;
    expected[1] = model.hits;
    expected[2] = model.inserts;
    expected[3] = model.learn_fails;
    for (int r = 0; r < 4; r++)
      check_register(ADDRESS_STAT_REQUESTS + 12'(4 * r), expected[r]);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Drives the core reset low for `length` edges of clk
  task automatic core_reset(int length = CORE_RESET);
    rst_n = 0;
    ticks(length);
    rst_n = 1;
  endtask

  // Drives the AXI reset low for `length` edges of axi_clk
  task automatic axi_reset(int length = AXI_RESET);
    axi_tick();
    axi_rst_n = 0;
    repeat (length)
      axi_tick();
    axi_rst_n = 1;
  endtask

  task automatic wait_core_ready();
    int limit;

    limit = 2000;
    while (!(rst_n && core_high_edges > CLEAR_MAX) && limit > 0) begin
      tick();
      limit--;
    end
  endtask

  // ==========================================================================
  // Test sequences
  // ==========================================================================

  `include "sooke_ft_sequences.svh"

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    int seed;
    real limit_ns;

    // Start values
    rst_n         = 0;
    axi_rst_n     = 0;
    req_valid     = 0;
    req_key       = '0;
    req_length    = '0;
    req_timestamp = '0;
    req_opcode    = '0;
    rsp_ready     = 0;
    lrn_ready     = 0;
    s_axi_awvalid = 0;
    s_axi_awaddr  = '0;
    s_axi_wvalid  = 0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_bready  = 0;
    s_axi_arvalid = 0;
    s_axi_araddr  = '0;
    s_axi_rready  = 0;
    scan_en       = 0;
    scan_in       = '0;

    errors               = 0;
    cycle                = 0;
    axi_cycle            = 0;
    requests_accepted    = 0;
    responses_taken      = 0;
    records_taken        = 0;
    last_accept_cycle    = -100;
    previous_accepted    = 0;
    alternative_branch   = 0;
    current              = '{default: '0};
    current_valid        = 0;
    request_taken        = 0;
    gap_count            = 0;
    withdraw_percent     = 0;
    rsp_ready_percent    = 100;
    lrn_ready_percent    = 100;
    core_low_edges       = 0;
    core_high_edges      = 0;
    core_reset_seen      = 0;
    ready_risen          = 0;
    axi_low_edges        = 0;
    axi_high_edges       = 0;
    axi_reset_seen       = 0;
    axi_generation       = 0;
    aw_held              = 0;
    w_held               = 0;
    b_expected           = 0;
    ar_held              = 0;
    r_expected           = 0;
    aw_taken             = 0;
    w_taken              = 0;
    b_taken              = 0;
    ar_taken             = 0;
    r_taken              = 0;
    b_response           = '0;
    r_data               = '0;
    r_response           = '0;
    command_busy         = 0;
    command_is_read      = 0;
    command_handle       = '0;
    command_window       = 0;
    command_deferred     = 0;
    deferred_armed       = 0;
    deferred_write       = 0;
    deferred_handle      = '0;
    deferred_entry       = '0;
    command_aborted      = 0;
    aw_address           = '0;
    aw_valid_previous    = 0;
    w_valid_previous     = 0;
    ar_valid_previous    = 0;
    aw_ready_due         = 0;
    w_ready_due          = 0;
    ar_ready_due         = 0;
    aw_first             = 0;
    w_first              = 0;
    ar_first             = 0;
    command_effect_edge  = 0;
    reset_hit_edge       = 0;
    command_start_axi_cycle = 0;
    measure              = 0;
    measure_accepted     = 0;
    measure_stalls       = 0;
    measure_inserts      = 0;
    latency_worst        = 0;
    aging_quiet          = 1;
    gap_replacement_check = 0;
    gap_replacements     = 0;
    hits_only            = 0;
    hits_only_cycles     = 0;
    write_jobs_issued    = 0;
    write_jobs_done      = 0;
    write_result         = '0;
    write_completed      = 0;
    read_jobs_issued     = 0;
    read_jobs_done       = 0;
    read_result          = '0;
    read_completed       = 0;
    command_jobs_issued  = 0;
    command_jobs_done    = 0;
    model                = new();
    traffic              = new(model);

    seed  = 1;
    trace = $test$plusargs("trace");
    keep_going = $test$plusargs("keep_going");
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if ($value$plusargs("test=%s", test_name) == 0)
      test_name = "workload";

    // Watchdog
    limit_ns = 1000000.0 * period_ns;
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog expired in run %s", test_name));
        $finish;
      end
    join_none

    power_on();
    case (test_name)
      "workload":     run_workload();
      "ordering":     run_ordering();
      "collisions":   run_collisions();
      "backpressure": run_backpressure();
      "aging":        run_aging();
      "indirect":     run_indirect();
      "resets":       run_resets();
      "commands":     run_command_resets();
      "random":       run_random();
      "findings":     run_findings();
      default:        fail($sformatf("unknown run %s", test_name));
    endcase
    drain();
    $display("CHECKED %0d responses, %0d learn records", responses_taken, records_taken);

    if (errors == 0)
      $display("BENCH PASS");
    else
      $error("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
