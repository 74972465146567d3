// ============================================================================
// sooke_ft_sequences.svh  Test sequences of the flow table testbench
// ============================================================================

  // ==========================================================================
  // Common steps
  // ==========================================================================

  task automatic power_on();
    int axi_length;
    int core_length;

    core_length = $urandom_range(0, 1) ? CORE_RESET : CORE_RESET + $urandom_range(1, 9);
    axi_length  = $urandom_range(0, 1) ? AXI_RESET : AXI_RESET + $urandom_range(1, 3);
    fork
      begin
        ticks(core_length);
        rst_n = 1;
      end
      begin
        repeat (axi_length)
          axi_tick();
        axi_rst_n = 1;
      end
    join
    wait_core_ready();
    check_register(ADDRESS_STATUS, 32'h1);
  endtask

  task automatic sequence_name(string name);
    $display("SEQUENCE %s at %0.1f ns", name, $realtime);
  endtask

  function automatic logic [13:0] random_length();
    return 14'($urandom_range(40, 9600));
  endfunction

  // A key whose four indexes are given
  function automatic key_t key_at_indexes(logic [31:0] indexes);
    return key_at(indexes, '1);
  endfunction

  // Indexes that keys can reach, two bits of the way 0 index left free
  function automatic logic [31:0] reachable_indexes(logic [31:0] wanted);
    return model.indexes_of(model.key_with_indexes(wanted, 32'hFFFF_FFFC, random_key()));
  endfunction

  // Keys confined to indexes below `span` in every way, so that they meet
  // often and never touch a handle of a higher index. Bit 1 of the way 0
  // index is left free so that a key always exists, so `span` must be a
  // multiple of 4.
  function automatic key_t pool_key(int span);
    logic [31:0] indexes;

    for (int w = 0; w < 4; w++)
      indexes[w*8 +: 8] = 8'($urandom_range(0, span - 1));
    return key_at(indexes, 32'hFFFF_FFFD);
  endfunction

  function automatic bit pool_handle(logic [9:0] handle, int span);
    return handle[7:0] < 128 && handle[6:0] < span;
  endfunction

  // Handle that no pool key can reach
  function automatic logic [9:0] quiet_handle();
    return {2'($urandom_range(0, 3)), 1'b1, 7'($urandom_range(0, 127))};
  endfunction

  function automatic entry_t random_entry(bit valid);
    entry_t entry;

    entry.valid   = valid;
    entry.key     = random_key();
    entry.age     = 2'($urandom_range(0, 3));
    entry.packets = 22'($urandom);
    entry.bytes   = {$urandom, $urandom};
    return entry;
  endfunction

  function automatic void set_alternative(int number, response_t alternative);
    foreach (expected_responses[j])
      if (expected_responses[j].number == number) begin
        expected_responses[j].has_alternative = 1;
        expected_responses[j].alternative     = alternative;
        return;
      end
    fail($sformatf("response %0d is not outstanding", number));
  endfunction

  // Takes the design's entry into the model after an order that the
  // model did not follow
  task automatic resync_entry(logic [9:0] handle);
    logic [31:0] status;
    entry_t      entry;

    write_register(ADDRESS_COMMAND, {22'd0, handle});
    do
      read_register(ADDRESS_STATUS, status);
    while (status[1]);
    read_entry_registers(entry);
    model.write_entry(handle, entry);
  endtask

  // Traffic of random opcodes over a pool of keys
  task automatic send_pool_traffic(key_t pool [$], int count, int gap_percent,
                                   int learn_percent = 50);
    for (int n = 0; n < count; n++) begin
      int          choice;
      logic [1:0]  opcode;
      int          gap;

      choice = $urandom_range(0, 99);
      if (choice < learn_percent)
        opcode = OPCODE_LEARN;
      else if (choice < learn_percent + (100 - learn_percent) / 2)
        opcode = OPCODE_COUNT;
      else if (choice < 95)
        opcode = OPCODE_PEEK;
      else
        opcode = OPCODE_RESERVED;
      gap = $urandom_range(0, 99) < gap_percent ? $urandom_range(1, 4) : 0;
      send(opcode, pool[$urandom_range(0, pool.size() - 1)], gap);
    end
  endtask

  task automatic set_aging_interval(logic [23:0] interval);
    write_register(ADDRESS_AGING_INTERVAL, {8'd0, interval});
    if (interval != 0) begin
      aging_quiet = 0;
      model.set_aging(1);
    end
  endtask

  // A step already waiting for a slot may still land after the interval is 0
  task automatic stop_aging();
    write_register(ADDRESS_AGING_INTERVAL, 32'd0);
    ticks(64);
    model.set_aging(0);
    aging_quiet = 1;
  endtask

  // ==========================================================================
  // Sustained workload
  // ==========================================================================

  task automatic run_workload();
    key_t    flows [$];
    key_t    live [$];
    int      born [$];
    int      total;
    int      eligible;
    longint  ppm;
    realtime load_start;
    realtime load_end;
    realtime idle_start;
    realtime idle_end;

    sequence_name("workload");

    // Latency on an empty pipeline
    send(OPCODE_LEARN, random_key());
    drain();
    send(OPCODE_COUNT, random_key());
    drain();

    // Flows arrive over the run, and a flow is seen again only once its
    // insert has left the pipeline, so that no request waits on an insert.
    total = 6000;
    for (int n = 0; n < total; n++) begin
      int choice;

      eligible = 0;
      while (eligible < born.size() && born[eligible] <= n - 32)
        eligible++;

      choice = $urandom_range(0, 99);
      if (eligible < 16 || choice < 7) begin
        flows.push_back(random_key());
        born.push_back(n);
        send(OPCODE_LEARN, flows[$]);
      end else if (choice < 92) begin
        send(OPCODE_LEARN, flows[$urandom_range(0, eligible - 1)]);
      end else if (choice < 96) begin
        send(OPCODE_COUNT, flows[$urandom_range(0, eligible - 1)]);
      end else begin
        send(OPCODE_PEEK, flows[$urandom_range(0, eligible - 1)]);
      end
    end

    // Requests offered in every cycle until the last is accepted. Inserts
    // are counted for the requests of this phase, whose responses come later.
    measure    = 1;
    load_start = $realtime;
    wait_stimulus();
    load_end = $realtime;
    measure  = 0;
    drain();

    // Hits only, offered in every cycle: no slot may be lost
    sequence_name("hits_only");
    foreach (flows[j])
      if (model.find(flows[j]) >= 0)
        live.push_back(flows[j]);
    for (int n = 0; n < 300; n++)
      send($urandom_range(0, 1) ? OPCODE_LEARN : OPCODE_COUNT, live[$urandom_range(0, live.size() - 1)]);
    hits_only = 1;
    wait_stimulus();
    hits_only = 0;
    drain();
    if (hits_only_cycles < 200)
      fail($sformatf("stretch of hits offered in %0d cycles, expected at least 200", hits_only_cycles));

    ppm = 64'd1000000 * (measure_accepted + measure_inserts) / (measure_accepted + measure_stalls);
    $display("FIGURE slot_use_ppm %0d", ppm);
    $display("FIGURE latency_cycles %0d", latency_worst);
    $display("FIGURE cycles %0d", measure_accepted + measure_stalls);
    $display("FIGURE load_start_ns %0d", longint'(load_start));
    $display("FIGURE load_end_ns %0d", longint'(load_end));
    if (latency_worst == 0)
      fail("no request met an empty pipeline");
    if (ppm < 1000000)
      fail($sformatf("slot use %0d ppm, required 1000000", ppm));
    if (latency_worst > 8)
      fail($sformatf("latency %0d cycles, limit 8", latency_worst));

    check_statistics();

    // Idle window with every gate free to close
    idle_start = $realtime;
    ticks(1000);
    idle_end = $realtime;
    $display("FIGURE idle_start_ns %0d", longint'(idle_start));
    $display("FIGURE idle_end_ns %0d", longint'(idle_end));

    send(OPCODE_PEEK, flows[0]);
    drain();
    check_statistics();
  endtask

  // ==========================================================================
  // Ordering of operations on one entry
  // ==========================================================================

  // Four keys filling one set of indexes, plus keys that meet them there
  task automatic fill_set(logic [31:0] indexes, output key_t residents [4]);
    for (int w = 0; w < 4; w++) begin
      residents[w] = key_at_indexes(indexes);
      send(OPCODE_LEARN, residents[w]);
    end
    drain();
  endtask

  task automatic age_entry(logic [9:0] handle, logic [1:0] age);
    entry_t entry;

    entry     = model.read_entry(handle);
    entry.age = age;
    write_entry(handle, entry);
  endtask

  // Opcode of a reader, cycling through COUNT, LEARN and PEEK
  function automatic logic [1:0] reader_opcode(int number);
    return number % 3 == 0 ? OPCODE_COUNT : number % 3 == 1 ? OPCODE_LEARN : OPCODE_PEEK;
  endfunction

  // A writer and a reader `distance` slots behind it, with other flows or
  // idle cycles between. Under pressure the responses of `held` requests
  // ahead are kept, so the writer takes scoreboard entry `held`.
  task automatic forwarding_trial(key_t fillers [$], int held, bit pressure, bit idle,
                                  logic [1:0] writer_opcode, key_t writer, int distance,
                                  logic [1:0] reader_opcode, key_t reader);
    rsp_ready_percent = pressure ? 0 : 100;
    for (int j = 0; j < held; j++)
      send(OPCODE_COUNT, fillers[j % fillers.size()]);
    send(writer_opcode, writer);
    if (idle) begin
      send(reader_opcode, reader, distance - 1);
    end else begin
      for (int j = 1; j < distance; j++)
        send(OPCODE_COUNT, fillers[(held + j) % fillers.size()]);
      send(reader_opcode, reader);
    end
    wait_stimulus();
    ticks(12);
    rsp_ready_percent = 100;
    drain();
  endtask

  // Inserts, and misses beside a live flow, read back at every distance
  task automatic insert_forwarding(key_t fillers [$], key_t flows [$]);
    key_t near [$];
    int   trial;

    foreach (flows[j])
      if (model.find(flows[j]) >= 0 && model.find(flows[j]) < 256)
        near.push_back(flows[j]);
    if (near.size() == 0) begin
      fail("no flow lives in way 0");
      return;
    end

    trial = 0;
    for (int pressure = 0; pressure < 2; pressure++)
      for (int held = 0; held < (pressure ? 14 : 1); held++)
        for (int idle = 0; idle < 2; idle++)
          for (int distance = 1; distance <= (pressure ? 6 : 8); distance++) begin
            key_t flow;
            key_t missing;
            int   entries;

            entries = held + 2 + (idle ? 0 : distance - 1);
            if (entries > 15)
              continue;

            // LEARN of a new key, then the key
            flow = random_key();
            forwarding_trial(fillers, held, pressure, idle, OPCODE_LEARN, flow, distance,
                             reader_opcode(trial), flow);

            // A miss at the index of a way 0 flow writes nothing there
            flow    = near[trial % near.size()];
            missing = key_at(32'(model.indexes_of(flow)[7:0]), 32'h0000_00FF);
            forwarding_trial(fillers, held, pressure, idle, trial % 2 ? OPCODE_PEEK : OPCODE_COUNT,
                             missing, distance, reader_opcode(trial + 1), flow);
            trial++;
          end
  endtask

  // Four young flows at one set of indexes, on handles that no other flow uses
  task automatic fresh_set(output logic [31:0] indexes, output key_t residents [4]);
    bit taken;

    do begin
      indexes = reachable_indexes({$urandom, $urandom} >> 1);
      taken   = 0;
      for (int w = 0; w < 4; w++)
        if (model.read_entry({2'(w), indexes[w*8 +: 8]}).valid)
          taken = 1;
    end while (taken);
    fill_set(indexes, residents);
  endtask

  // An indirect write puts a new key of age 2 into a full set. The LEARN of
  // another key of the set must then fail, and the written key must hit.
  task automatic write_forwarding(key_t fillers [$]);
    for (int pressure = 0; pressure < 2; pressure++)
      for (int lead = 0; lead < (pressure ? 9 : 1); lead++)
        for (int distance = 1; distance <= 6; distance++) begin
          logic [31:0] indexes;
          key_t        residents [4];
          key_t        written;
          key_t        learner;
          entry_t      entry;
          logic [9:0]  handle;
          int          way;
          int          mark;

          fresh_set(indexes, residents);
          way           = $urandom_range(0, 3);
          handle        = {2'(way), indexes[way*8 +: 8]};
          written       = key_at_indexes(indexes);
          learner       = key_at_indexes(indexes);
          entry         = random_entry(1);
          entry.key     = written;
          entry.age     = 2'd2;
          entry.packets = 22'(1000 + distance);
          load_entry_registers(entry);

          // The command waits behind the stream and enters at the gap
          for (int j = 0; j < 40; j++)
            send(OPCODE_COUNT, fillers[j % fillers.size()]);
          mark = requests_accepted + 40;
          send(OPCODE_COUNT, fillers[0], 0, 0, 1);
          if (distance % 2) begin
            send(OPCODE_LEARN, learner, distance);
            send(reader_opcode(distance + lead), written);
          end else begin
            send(reader_opcode(distance + lead), written, distance);
            send(OPCODE_LEARN, learner);
          end
          for (int j = 0; j < 8; j++)
            send(OPCODE_COUNT, fillers[j]);

          // Under pressure responses stop `lead` requests before the mark
          fork
            start_command(1, handle, entry, 1, 1);
          join_none
          tick();
          if (pressure) begin
            wait_accepted(mark - lead);
            rsp_ready_percent = 0;
          end
          finish_command();
          ticks(20);
          rsp_ready_percent = 100;
          drain();
        end
  endtask

  task automatic run_ordering();
    key_t flows [$];
    key_t fillers [$];

    for (int n = 0; n < 24; n++) begin
      flows.push_back(random_key());
      send(OPCODE_LEARN, flows[$]);
    end
    for (int n = 0; n < 16; n++) begin
      fillers.push_back(random_key());
      send(OPCODE_LEARN, fillers[$]);
    end
    drain();

    // Same flow at distances 1 to 8, gaps or other flows between
    sequence_name("r2_entry_lifetime");
    for (int pressure = 0; pressure < 3; pressure++) begin
      rsp_ready_percent = pressure == 0 ? 100 : pressure == 1 ? 0 : 40;
      for (int distance = 1; distance <= 8; distance++) begin
        for (int filled = 0; filled < 2; filled++) begin
          key_t flow;

          flow = flows[$urandom_range(0, flows.size() - 1)];
          send(OPCODE_COUNT, flow, 3);
          if (filled) begin
            for (int j = 1; j < distance; j++)
              send(j % 2 ? OPCODE_LEARN : OPCODE_COUNT, fillers[$urandom_range(0, fillers.size() - 1)]);
            send($urandom_range(0, 1) ? OPCODE_LEARN : OPCODE_COUNT, flow);
          end else begin
            send($urandom_range(0, 1) ? OPCODE_LEARN : OPCODE_COUNT, flow, distance - 1);
          end
          send(OPCODE_PEEK, flow);
          if (pressure == 1) begin
            ticks(40);
            rsp_ready_percent = 100;
            drain();
            rsp_ready_percent = 0;
          end
        end
      end
      rsp_ready_percent = 100;
      drain();
    end

    // Inserts followed by the same key
    for (int distance = 1; distance <= 8; distance++) begin
      key_t flow;

      flow = random_key();
      send(OPCODE_LEARN, flow, 3);
      send(distance % 3 == 0 ? OPCODE_PEEK : distance % 3 == 1 ? OPCODE_COUNT : OPCODE_LEARN,
           flow, distance - 1);
      send(OPCODE_LEARN, flow, 0);
      flows.push_back(flow);
    end
    drain();

    sequence_name("insert_forwarding");
    insert_forwarding(fillers, flows);

    sequence_name("write_forwarding");
    write_forwarding(fillers);

    // A hit just ahead clears the age that a LEARN would take
    sequence_name("r3_next_age");
    for (int distance = 1; distance <= 8; distance++) begin
      logic [31:0] indexes;
      key_t        residents [4];
      int          way;
      logic [9:0]  handle;

      indexes = reachable_indexes({$urandom, $urandom} >> 1);
      fill_set(indexes, residents);
      way    = $urandom_range(0, 3);
      handle = {2'(way), indexes[way*8 +: 8]};

      age_entry(handle, 2'd3);
      send(OPCODE_COUNT, residents[way], 4);
      send(OPCODE_LEARN, key_at_indexes(indexes), distance - 1);
      drain();

      age_entry(handle, 2'd3);
      send(OPCODE_PEEK, residents[way], 4);
      send(OPCODE_LEARN, key_at_indexes(indexes), distance - 1);
      drain();

      age_entry({2'(3 - way), indexes[(3 - way)*8 +: 8]}, 2'd3);
      send(OPCODE_LEARN, residents[3 - way], 4);
      for (int j = 1; j < distance; j++)
        send(OPCODE_COUNT, fillers[j]);
      send(OPCODE_LEARN, key_at_indexes(indexes));
      drain();
    end

    // Indirect read one to five slots behind a LEARN that replaces
    sequence_name("r4_indirect_replace");
    for (int distance = 1; distance <= 5; distance++) begin
      logic [31:0] indexes;
      key_t        residents [4];
      int          way;
      logic [9:0]  handle;

      indexes = reachable_indexes({$urandom, $urandom} >> 1);
      fill_set(indexes, residents);
      way    = $urandom_range(0, 3);
      handle = {2'(way), indexes[way*8 +: 8]};
      age_entry(handle, 2'd3);

      // The command waits while every slot is taken, then enters at the gap
      for (int j = 0; j < 40; j++)
        send(OPCODE_COUNT, fillers[j % fillers.size()]);
      send(OPCODE_LEARN, key_at_indexes(indexes), 0, 0, 1);
      for (int j = 1; j < distance; j++)
        send(OPCODE_COUNT, fillers[j]);
      send(OPCODE_COUNT, fillers[0], 3);
      for (int j = 0; j < 12; j++)
        send(OPCODE_COUNT, fillers[j]);
      start_command(0, handle, '0, 1);
      finish_command();
      drain();
    end

    check_statistics();
  endtask

  // ==========================================================================
  // Collisions, full sets, replacement and saturation
  // ==========================================================================

  task automatic run_collisions();
    logic [31:0] indexes;
    key_t        crowd [8];
    entry_t      entry;
    logic [9:0]  handle;

    // One missing key learned several times back to back
    sequence_name("colliding_learns");
    for (int distance = 1; distance <= 6; distance++) begin
      key_t flow;

      flow = random_key();
      send(OPCODE_LEARN, flow, 4);
      send(OPCODE_LEARN, flow, distance - 1);
      send(OPCODE_LEARN, flow);
      send(OPCODE_COUNT, flow);
      send(OPCODE_LEARN, flow);
    end
    drain();

    // Eight keys of one index set: four insert, the rest fail
    sequence_name("full_set");
    indexes = reachable_indexes($urandom);
    for (int n = 0; n < 8; n++)
      crowd[n] = key_at_indexes(indexes);
    for (int n = 0; n < 8; n++)
      send(OPCODE_LEARN, crowd[n]);
    for (int n = 0; n < 8; n++)
      send(n % 2 ? OPCODE_COUNT : OPCODE_PEEK, crowd[n]);
    send(OPCODE_LEARN, crowd[5]);
    drain();

    // Aged entries are replaced, the lowest aged way first
    sequence_name("aged_replacement");
    age_entry({2'd2, indexes[23:16]}, 2'd3);
    send(OPCODE_LEARN, crowd[4]);
    send(OPCODE_COUNT, crowd[2]);
    send(OPCODE_LEARN, crowd[2]);
    drain();
    age_entry({2'd3, indexes[31:24]}, 2'd3);
    age_entry({2'd1, indexes[15:8]}, 2'd3);
    send(OPCODE_LEARN, crowd[6]);
    send(OPCODE_LEARN, crowd[7]);
    send(OPCODE_LEARN, crowd[0]);
    drain();
    age_entry({2'd0, indexes[7:0]}, 2'd2);
    send(OPCODE_LEARN, crowd[1]);
    drain();

    // Invalid entries come before aged ones
    entry = model.read_entry({2'd2, indexes[23:16]});
    entry.valid = 0;
    write_entry({2'd2, indexes[23:16]}, entry);
    age_entry({2'd1, indexes[15:8]}, 2'd3);
    send(OPCODE_LEARN, crowd[3]);
    send(OPCODE_LEARN, crowd[5]);
    drain();
    for (int n = 0; n < 8; n++)
      read_entry({2'(n % 4), indexes[(n % 4)*8 +: 8]});

    // Counts saturate, each on its own
    sequence_name("saturation");
    handle        = {2'd0, indexes[7:0]};
    entry         = model.read_entry(handle);
    entry.packets = PACKETS_MAX - 22'd2;
    entry.bytes   = BYTES_MAX - 40'd20000;
    write_entry(handle, entry);
    for (int n = 0; n < 4; n++)
      send(n == 2 ? OPCODE_PEEK : OPCODE_COUNT, entry.key, 0, 14'd9000);
    drain();
    read_entry(handle);

    entry.packets = 22'd5;
    entry.bytes   = BYTES_MAX - 40'd3;
    write_entry(handle, entry);
    send(OPCODE_COUNT, entry.key, 0, 14'd3);
    send(OPCODE_LEARN, entry.key, 0, 14'd1);
    send(OPCODE_COUNT, entry.key, 0, 14'd16383);
    drain();
    read_entry(handle);

    entry.packets = PACKETS_MAX;
    entry.bytes   = 40'd100;
    write_entry(handle, entry);
    send(OPCODE_COUNT, entry.key, 0, 14'd16383);
    send(OPCODE_COUNT, entry.key, 0, 14'd16383);
    drain();
    read_entry(handle);

    // Packets near the limit by indirect write, then up to it
    entry.packets = PACKETS_MAX - 22'd1;
    entry.bytes   = BYTES_MAX;
    write_entry(handle, entry);
    send(OPCODE_LEARN, entry.key, 0, 14'd1);
    send(OPCODE_LEARN, entry.key, 0, 14'd1);
    drain();
    read_entry(handle);

    // Learn sequence numbers wrap after 4,096 records
    sequence_name("sequence_wrap");
    for (int n = 0; n < 4200; n++)
      send(OPCODE_LEARN, crowd[n % 8]);
    drain();

    check_statistics();
  endtask

  // ==========================================================================
  // Back-pressure on both output streams
  // ==========================================================================

  // Few keys on two sets of indexes under bursts of response back-pressure,
  // so that the scoreboard fills and every entry forwards to a neighbour
  task automatic dense_mix();
    logic [31:0] indexes;
    key_t        keys [$];
    logic [9:0]  handles [$];

    for (int set = 0; set < 2; set++) begin
      indexes = reachable_indexes({$urandom, $urandom} >> 1);
      for (int n = 0; n < 6; n++)
        keys.push_back(key_at_indexes(indexes));
      for (int w = 0; w < 4; w++)
        handles.push_back({2'(w), indexes[w*8 +: 8]});
    end

    for (int round = 0; round < 8; round++) begin
      bit aging;

      // Free or age entries of the sets
      foreach (handles[j]) begin
        entry_t entry;

        entry = model.read_entry(handles[j]);
        case ($urandom_range(0, 4))
          0:       entry.valid = 0;
          1:       entry.age   = 2'd3;
          2:       entry.age   = 2'd2;
          default: ;
        endcase
        if (entry != model.read_entry(handles[j]))
          write_entry(handles[j], entry);
      end

      aging = round % 2;
      if (aging)
        set_aging_interval(24'($urandom_range(2, 6)));

      for (int n = 0; n < 240; n++) begin
        int         choice;
        logic [1:0] opcode;

        choice = $urandom_range(0, 99);
        opcode = choice < 40 ? OPCODE_LEARN : choice < 70 ? OPCODE_COUNT :
                 choice < 95 ? OPCODE_PEEK : OPCODE_RESERVED;
        send(opcode, keys[$urandom_range(0, keys.size() - 1)],
             $urandom_range(0, 9) == 0 ? $urandom_range(1, 2) : 0);
      end

      fork
        begin
          while (traffic.items.size() > 0 || current_valid) begin
            rsp_ready_percent = 0;
            ticks($urandom_range(10, 30));
            rsp_ready_percent = 100;
            ticks($urandom_range(3, 12));
          end
        end
        begin
          ticks($urandom_range(10, 60));
          read_entry(handles[$urandom_range(0, handles.size() - 1)]);
          read_entry(handles[$urandom_range(0, handles.size() - 1)]);
        end
      join
      rsp_ready_percent = 100;
      drain();
      if (aging)
        stop_aging();

      // Reads after the traffic settle the ages that the scanner left open
      foreach (handles[j])
        read_entry(handles[j]);
      check_statistics();
    end
  endtask

  // Offers requests back to back with rsp_ready low and leaves the block full
  task automatic fill_to_capacity(key_t pool [$]);
    int first;
    int limit;

    rsp_ready_percent = 0;
    ticks(2);
    first = requests_accepted;
    send_pool_traffic(pool, REQUEST_CAPACITY + 8, 0, 30);

    limit = 400;
    while (requests_accepted - first < REQUEST_CAPACITY && limit > 0) begin
      tick();
      limit--;
    end

    for (int n = 0; n < CAPACITY_HOLD; n++) begin
      if (req_ready !== 1'b0) begin
        fail($sformatf("req_ready is %b %0d cycles after %0d requests were accepted with rsp_ready low",
                       req_ready, n, requests_accepted - first));
        break;
      end
      tick();
    end

    if (requests_accepted - first != REQUEST_CAPACITY)
      fail($sformatf("%0d requests accepted with rsp_ready low, expected %0d",
                     requests_accepted - first, REQUEST_CAPACITY));
  endtask

  // Exact capacity, then every held response in order
  task automatic check_capacity(string where, key_t pool [$]);
    sequence_name({"capacity_", where});
    fill_to_capacity(pool);
    rsp_ready_percent = 100;
    drain();
  endtask

  task automatic run_backpressure();
    key_t pool [$];

    for (int n = 0; n < 96; n++)
      pool.push_back(pool_key(12));

    check_capacity("idle", pool);

    sequence_name("backpressure");
    for (int phase = 0; phase < 8; phase++) begin
      case (phase)
        0: begin rsp_ready_percent = 100; lrn_ready_percent = 100; withdraw_percent = 0;  end
        1: begin rsp_ready_percent = 50;  lrn_ready_percent = 100; withdraw_percent = 10; end
        2: begin rsp_ready_percent = 100; lrn_ready_percent = 20;  withdraw_percent = 0;  end
        3: begin rsp_ready_percent = 30;  lrn_ready_percent = 30;  withdraw_percent = 20; end
        4: begin rsp_ready_percent = 0;   lrn_ready_percent = 100; withdraw_percent = 0;  end
        5: begin rsp_ready_percent = 100; lrn_ready_percent = 0;   withdraw_percent = 0;  end
        6: begin rsp_ready_percent = 90;  lrn_ready_percent = 90;  withdraw_percent = 5;  end
        7: begin rsp_ready_percent = 10;  lrn_ready_percent = 60;  withdraw_percent = 30; end
      endcase
      send_pool_traffic(pool, 400, phase % 2 ? 20 : 0, 60);

      // Full queues for a while, then release
      if (phase == 4 || phase == 5) begin
        ticks(300);
        rsp_ready_percent = 100;
        lrn_ready_percent = 100;
      end

      // Indirect reads among the traffic
      for (int n = 0; n < 3; n++) begin
        logic [9:0] handle;

        handle = {2'($urandom_range(0, 3)), 8'($urandom_range(0, 11))};
        read_entry(handle);
      end
      withdraw_percent  = 0;
      rsp_ready_percent = 100;
      lrn_ready_percent = 100;
      drain();
      check_statistics();

      // Free some entries of the pool for later learns
      for (int n = 0; n < 4; n++) begin
        logic [9:0] handle;
        entry_t     entry;

        handle    = {2'($urandom_range(0, 3)), 8'($urandom_range(0, 11))};
        entry     = model.read_entry(handle);
        entry.age = 2'd3;
        if (n == 0)
          entry.valid = 0;
        write_entry(handle, entry);
      end

      check_capacity($sformatf("phase_%0d", phase), pool);
    end

    // Aging steps and an indirect read through the kept entry while full
    sequence_name("capacity_aging_indirect");
    set_aging_interval(24'($urandom_range(8, 16)));
    fork
      fill_to_capacity(pool);
      begin
        ticks($urandom_range(0, 30));
        read_entry({2'($urandom_range(0, 3)), 8'($urandom_range(0, 11))});
      end
    join
    rsp_ready_percent = 100;
    drain();
    stop_aging();
    check_capacity("after_aging", pool);

    sequence_name("dense_mix");
    dense_mix();
  endtask

  // ==========================================================================
  // Aging
  // ==========================================================================

  task automatic run_aging();
    key_t        resident [1024];
    int          steps;
    int          replaced;
    logic [31:0] indexes;
    key_t        learner;
    logic [9:0]  handle;

    // Every handle live, one way at a time
    sequence_name("aging_fill");
    for (int h = 0; h < 1024; h++) begin
      resident[h] = key_at_handle(10'(h));
      send(OPCODE_LEARN, resident[h]);
    end
    drain();
    for (int h = 0; h < 1024; h++)
      if (model.read_entry(10'(h)).key != resident[h])
        fail($sformatf("fill did not place a key at handle %03h", h));

    // About 1.5 sweeps at two cycles a step: the first half ages twice
    sequence_name("aging_interval");
    set_aging_interval(24'd2);
    ticks(3072);
    stop_aging();
    steps = 1536;
    for (int n = 0; n < 40; n++) begin
      logic [31:0] data;
      int          h;

      h = n < 20 ? n * 24 : 560 + (n - 20) * 23;
      read_entry(10'(h));
      read_register(ADDRESS_ENTRY_FLAGS, data);
      if (h < steps - 1024 - 32 && data[5:4] != 2'd2)
        fail($sformatf("handle %03h has age %0d after two steps", h, data[5:4]));
      if (h > steps - 1024 + 32 && data[5:4] != 2'd1)
        fail($sformatf("handle %03h has age %0d after one step", h, data[5:4]));
    end

    // A stopped scanner leaves the ages alone
    ticks(2000);
    for (int n = 0; n < 8; n++)
      read_entry(10'(n * 24));

    // Three sweeps with requests idle age every entry to 3
    sequence_name("aging_saturation");
    set_aging_interval(24'd1);
    ticks(3 * 1024 + 400);
    stop_aging();
    model.saturate_ages();
    for (int n = 0; n < 8; n++)
      read_entry(10'($urandom_range(0, 1023)));

    // A hit clears the age, so the LEARN takes the next aged way
    indexes = reachable_indexes({$urandom, $urandom} >> 1);
    learner = key_at_indexes(indexes);
    send(OPCODE_COUNT, resident[{2'd0, indexes[7:0]}]);
    send(OPCODE_LEARN, learner);
    send(OPCODE_PEEK, resident[{2'd1, indexes[15:8]}]);
    drain();
    resident[{2'd1, indexes[15:8]}] = learner;

    // Requests chase the scanner through the handles at twice its speed,
    // so every distance between a step and a hit of its entry occurs
    sequence_name("r1_aging_seethrough");
    set_aging_interval(24'd1);
    for (int g = 0; g < 1100; g++) begin
      send(g % 3 ? OPCODE_COUNT : OPCODE_LEARN, resident[(2 * g) % 1024], 1);
      send(g % 5 ? OPCODE_LEARN : OPCODE_COUNT, resident[(2 * g + 1) % 1024]);
    end
    drain();
    stop_aging();

    // An entry at age 2, stepped to 3 just ahead of a LEARN, is taken by
    // the first LEARN after the free slot that carried the step
    sequence_name("r3_next_age");
    indexes = reachable_indexes({$urandom, $urandom} >> 1);
    handle  = {2'd0, indexes[7:0]};
    for (int w = 1; w < 4; w++)
      send(OPCODE_COUNT, resident[{2'(w), indexes[w*8 +: 8]}]);
    drain();
    age_entry(handle, 2'd2);
    ticks(20);

    gap_replacement_check = 1;
    gap_replacements      = 0;
    set_aging_interval(24'd1);
    for (int g = 0; g < 1150; g++) begin
      send(OPCODE_LEARN, key_at_indexes(indexes), 1);
      send(OPCODE_LEARN, key_at_indexes(indexes));
    end
    drain();
    stop_aging();
    gap_replacement_check = 0;
    if (gap_replacements != 1)
      fail($sformatf("%0d replacements of the entry aged to 3, expected 1", gap_replacements));
    read_entry(handle);

    // The scanner stops at an AXI reset
    sequence_name("aging_axi_reset");
    set_aging_interval(24'd1);
    ticks(500);
    axi_reset();
    ticks(64);
    model.set_aging(0);
    aging_quiet = 1;
    check_register(ADDRESS_AGING_INTERVAL, 32'd0);
    for (int n = 0; n < 8; n++)
      read_entry(10'($urandom_range(0, 1023)));
    ticks(3000);
    for (int n = 0; n < 8; n++)
      read_entry(10'(n * 100));

    check_statistics();
  endtask

  // ==========================================================================
  // Registers and indirect access
  // ==========================================================================

  task automatic run_indirect();
    key_t        pool [$];
    key_t        flow;
    entry_t      entry;
    entry_t      other;
    logic [9:0]  handle;
    logic [31:0] data;
    logic [31:0] indexes;
    int          number;
    response_t   alternative;

    // Reset values, read-only and unmapped addresses
    sequence_name("registers");
    check_register(ADDRESS_VERSION,        VERSION_VALUE);
    check_register(ADDRESS_VERSION | 12'h3, 32'h0);
    check_register(ADDRESS_STATUS | 12'h1, 32'h0);
    check_register(ADDRESS_STATUS,         32'h1);
    check_register(ADDRESS_AGING_INTERVAL, 32'h0);
    check_register(ADDRESS_COMMAND,        32'h0);
    for (logic [11:0] address = ADDRESS_ENTRY_FLAGS; address <= ADDRESS_ENTRY_KEY3; address += 4)
      check_register(address, 32'h0);
    for (logic [11:0] address = ADDRESS_STAT_REQUESTS; address <= ADDRESS_STAT_FAILS; address += 4)
      check_register(address, 32'h0);
    check_register(12'h030, 32'h0);
    check_register(12'h050, 32'h0);
    check_register(12'hFFC, 32'h0);
    write_register(ADDRESS_VERSION, 32'hFFFF_FFFF);
    write_register(ADDRESS_STATUS, 32'hFFFF_FFFF);
    write_register(ADDRESS_STAT_HITS, 32'hFFFF_FFFF);
    write_register(12'h800, 32'hFFFF_FFFF);
    write_register(ADDRESS_AGING_INTERVAL | 12'h2, 32'h0000_0100);
    write_register(ADDRESS_COMMAND | 12'h1, 32'h0000_0100);
    check_register(ADDRESS_AGING_INTERVAL, 32'h0);
    check_register(ADDRESS_STATUS, 32'h1);
    check_register(ADDRESS_VERSION, VERSION_VALUE);
    check_register(ADDRESS_STATUS, 32'h1);
    check_register(ADDRESS_STAT_HITS, 32'h0);

    // Named bits and byte strobes of the read-write registers
    write_register(ADDRESS_AGING_INTERVAL, 32'hFF00_0000);
    check_register(ADDRESS_AGING_INTERVAL, 32'h0);
    write_register(ADDRESS_AGING_INTERVAL, 32'h0012_3456, OKAY, 4'b0101);
    check_register(ADDRESS_AGING_INTERVAL, 32'h0012_0056);
    write_register(ADDRESS_AGING_INTERVAL, 32'hFFFF_FFFF, OKAY, 4'b1010);
    check_register(ADDRESS_AGING_INTERVAL, 32'h0012_FF56);
    write_register(ADDRESS_AGING_INTERVAL, 32'h0);
    check_register(ADDRESS_AGING_INTERVAL, 32'h0);
    write_register(ADDRESS_ENTRY_FLAGS, 32'hFFFF_FFFF);
    check_register(ADDRESS_ENTRY_FLAGS, 32'h31);
    write_register(ADDRESS_ENTRY_PACKETS, 32'hFFFF_FFFF);
    check_register(ADDRESS_ENTRY_PACKETS, 32'h003F_FFFF);
    write_register(ADDRESS_ENTRY_BYTES_HI, 32'hFFFF_FFFF);
    check_register(ADDRESS_ENTRY_BYTES_HI, 32'hFF);
    write_register(ADDRESS_ENTRY_KEY3, 32'hFFFF_FFFF);
    check_register(ADDRESS_ENTRY_KEY3, 32'h00FF_FFFF);
    write_register(ADDRESS_ENTRY_KEY1, 32'hA5A5_A5A5, OKAY, 4'b0110);
    check_register(ADDRESS_ENTRY_KEY1, 32'h00A5_A500);
    write_register(ADDRESS_ENTRY_BYTES_LO, 32'h1234_5678, OKAY, 4'b1001);
    check_register(ADDRESS_ENTRY_BYTES_LO, 32'h1200_0078);

    // A COMMAND write with no strobe runs the command held, a read of handle 0
    write_register(ADDRESS_COMMAND, 32'h0001_0155, OKAY, 4'b0000);
    command_start_axi_cycle = axi_cycle;
    start_command_model(0, 10'h000, '0);
    finish_command();
    check_register(ADDRESS_COMMAND, 32'h0);
    check_register(ADDRESS_STATUS, 32'h5);

    // Write and read back whole entries
    sequence_name("indirect_roundtrip");
    for (int n = 0; n < 12; n++) begin
      handle = 10'($urandom);
      write_entry(handle, random_entry(n % 3 != 0));
      check_register(ADDRESS_COMMAND, {15'd0, 1'b1, 6'd0, handle});
      read_entry(handle);
      check_register(ADDRESS_COMMAND, {15'd0, 1'b0, 6'd0, handle});
      check_register(ADDRESS_STATUS, 32'h5);
    end

    // A written key is found where it hashes, and nowhere else
    flow          = random_key();
    indexes       = model.indexes_of(flow);
    entry         = random_entry(1);
    entry.key     = flow;
    entry.packets = 22'd77;
    write_entry({2'd2, indexes[23:16]}, entry);
    other         = entry;
    other.key     = random_key();
    write_entry({2'd1, indexes[15:8]}, other);
    write_entry({2'd0, model.indexes_of(other.key)[7:0] ^ 8'h01}, other);
    send(OPCODE_COUNT, flow);
    send(OPCODE_PEEK, other.key);
    send(OPCODE_LEARN, other.key);
    drain();

    // The lowest way wins when an indirect write duplicates a key
    sequence_name("s3_duplicate_key");
    flow    = random_key();
    indexes = model.indexes_of(flow);
    entry   = '0;
    send(OPCODE_LEARN, flow);
    send(OPCODE_COUNT, flow);
    drain();
    entry         = model.read_entry({2'd0, indexes[7:0]});
    entry.packets = 22'd1000;
    write_entry({2'd3, indexes[31:24]}, entry);
    send(OPCODE_COUNT, flow);
    send(OPCODE_PEEK, flow);
    drain();
    entry.packets = 22'd500;
    write_entry({2'd1, indexes[15:8]}, entry);
    entry.valid = 0;
    write_entry({2'd0, indexes[7:0]}, entry);
    send(OPCODE_COUNT, flow);
    send(OPCODE_LEARN, flow);
    send(OPCODE_RESERVED, flow);
    drain();
    read_entry({2'd3, indexes[31:24]});
    read_entry({2'd1, indexes[15:8]});
    age_entry({2'd3, indexes[31:24]}, 2'd3);
    send(OPCODE_COUNT, flow);
    drain();
    read_entry({2'd3, indexes[31:24]});

    // A count held by back-pressure must not forward over a later write
    sequence_name("s1_stale_forward");
    flow = random_key();
    for (int n = 0; n < 10; n++)
      send(OPCODE_LEARN, flow);
    drain();
    indexes = model.indexes_of(flow);
    handle  = {2'd0, indexes[7:0]};
    rsp_ready_percent = 0;
    send(OPCODE_COUNT, flow);
    wait_accepted(requests_accepted + 1);
    number = requests_accepted - 1;
    ticks(4);
    entry         = model.read_entry(handle);
    entry.packets = 22'd0;
    alternative   = expected_responses[$].response;
    start_command(1, handle, entry);
    finish_command();
    send(OPCODE_COUNT, flow);
    wait_accepted(requests_accepted + 1);
    ticks(2);

    // The write may fall before the held count, which then reads 1 and 2
    alternative.packets = 22'd1;
    set_alternative(number, alternative);
    alternative         = expected_responses[$].response;
    alternative.packets = 22'd2;
    set_alternative(number + 1, alternative);
    alternative_branch = 0;
    ticks(20);
    rsp_ready_percent = 100;
    drain();
    if (alternative_branch == 2)
      resync_entry(handle);
    read_entry(handle);

    // A COMMAND write while busy is refused, ENTRY writes are ignored
    sequence_name("busy_command");
    for (int n = 0; n < 24; n++) begin
      pool.push_back(pool_key(128));
      send(OPCODE_LEARN, pool[$]);
    end
    drain();
    handle = quiet_handle();
    entry  = random_entry(1);
    for (int n = 0; n < 600; n++)
      send(OPCODE_COUNT, pool[n % pool.size()]);
    ticks(20);
    start_command(1, handle, entry);
    write_register(ADDRESS_COMMAND, 32'h0000_0123, SLVERR);
    write_register(ADDRESS_ENTRY_PACKETS, 32'h0000_0042);
    write_register(ADDRESS_ENTRY_KEY0, 32'h0000_0042);
    check_register(ADDRESS_STATUS, 32'h7);
    check_register(ADDRESS_COMMAND, {15'd0, 1'b1, 6'd0, handle});
    finish_command();
    check_register(ADDRESS_ENTRY_PACKETS, {10'd0, entry.packets});
    check_register(ADDRESS_ENTRY_KEY0, entry.key[31:0]);
    start_command(0, handle ^ 10'h001);
    write_register(ADDRESS_COMMAND, 32'h0001_0123, SLVERR);
    finish_command();
    drain();
    read_entry(handle);

    // Commands go on while responses are held and the scoreboard is full
    sequence_name("command_backpressure");
    rsp_ready_percent = 0;
    for (int n = 0; n < 60; n++)
      send(OPCODE_LEARN, pool[n % pool.size()]);
    ticks(60);
    read_entry(quiet_handle());
    write_entry(quiet_handle(), random_entry(1));
    read_entry({2'd0, model.indexes_of(pool[0])[7:0]});
    rsp_ready_percent = 100;
    drain();

    // Reads and writes among traffic
    sequence_name("indirect_traffic");
    pool.delete();
    for (int n = 0; n < 64; n++)
      pool.push_back(pool_key(16));
    for (int round = 0; round < 6; round++) begin
      rsp_ready_percent = round % 2 ? 60 : 100;
      lrn_ready_percent = round % 3 ? 100 : 50;
      send_pool_traffic(pool, 300, 10, 60);
      for (int n = 0; n < 4; n++) begin
        read_entry({2'($urandom_range(0, 3)), 8'($urandom_range(0, 15))});
        handle = quiet_handle();
        write_entry(handle, random_entry($urandom_range(0, 1)));
        read_entry(handle);
      end
      drain();
    end
    rsp_ready_percent = 100;
    lrn_ready_percent = 100;

    // A read and a write that answer at one edge: the read sees the old value
    sequence_name("read_beside_write");
    for (int n = 0; n < 6; n++) begin
      logic [31:0] previous;
      logic [1:0]  response;
      bit          completed;

      read_register(ADDRESS_ENTRY_PACKETS, previous);
      fork
        axi_write(ADDRESS_ENTRY_PACKETS, 32'($urandom) & 32'h3F_FFFF, 4'hF, response, completed);
        read_register(ADDRESS_ENTRY_PACKETS, data);
      join
      if (data !== previous && (data & 32'h3F_FFFF) == data)
        $display("read beside write returned the new value");
    end

    check_statistics();
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic core_reset_in_traffic(key_t pool [$], int length);
    send_pool_traffic(pool, 200, 10, 60);
    ticks($urandom_range(20, 120));
    core_reset(length);
    wait_core_ready();
    drain();
  endtask

  // Each reset with the block full under response back-pressure, then the
  // whole capacity again
  task automatic capacity_across_resets(key_t pool [$]);
    string cases [4] = '{"core", "axi", "both", "axi_command"};
    int    held;

    foreach (cases[c]) begin
      sequence_name({"capacity_reset_", cases[c]});
      fill_to_capacity(pool);
      held = requests_accepted;
      case (cases[c])
        "core": core_reset();
        "axi":  axi_reset();
        "both": begin
          fork
            core_reset();
            axi_reset();
          join
        end
        // Read command in the core when the reset arrives
        default: begin
          start_command(0, {2'($urandom_range(0, 3)), 8'($urandom_range(0, 15))});
          ticks($urandom_range(0, 4));
          axi_reset();
          command_busy   = 0;
          command_window = 0;
        end
      endcase

      // An AXI reset alone leaves the core full
      if ((cases[c] == "axi" || cases[c] == "axi_command")
          && (requests_accepted != held || req_ready !== 1'b0))
        fail($sformatf("%0d requests accepted over an AXI reset alone with the block full",
                       requests_accepted - held));

      rsp_ready_percent = 100;
      wait_core_ready();
      drain();
      check_capacity({"after_", cases[c]}, pool);
    end
  endtask

  task automatic run_resets();
    key_t        pool [$];
    key_t        flow;
    logic [31:0] data;
    entry_t      entry;
    bit          completed;

    for (int n = 0; n < 48; n++)
      pool.push_back(pool_key(16));

    // Statistics, sequence and registers set, gates closed, then resets
    sequence_name("r5_reset_idle");
    send_pool_traffic(pool, 300, 0, 70);
    drain();
    write_register(ADDRESS_AGING_INTERVAL, 32'h00FF_FFFF);
    load_entry_registers(random_entry(1));
    ticks(1200);
    core_reset();
    read_register(ADDRESS_STATUS, data);
    if (data[0] !== 1'b0)
      fail("STATUS.READY is 1 during the table clear");
    check_register(ADDRESS_STAT_REQUESTS, 32'd0);
    wait_core_ready();
    check_statistics();
    check_register(ADDRESS_AGING_INTERVAL, 32'h00FF_FFFF);
    flow = random_key();
    send(OPCODE_LEARN, flow);
    send(OPCODE_PEEK, pool[0]);
    drain();
    ticks(1200);
    axi_reset();
    check_register(ADDRESS_AGING_INTERVAL, 32'h0);
    for (logic [11:0] address = ADDRESS_COMMAND; address <= ADDRESS_ENTRY_KEY3; address += 4)
      check_register(address, 32'h0);
    check_register(ADDRESS_STATUS, 32'h1);
    check_statistics();

    // Core reset alone in traffic, at the minimum and longer
    sequence_name("core_reset_traffic");
    write_register(ADDRESS_AGING_INTERVAL, 32'h00AB_CDEF);
    for (int n = 0; n < 6; n++) begin
      rsp_ready_percent = n % 2 ? 50 : 100;
      lrn_ready_percent = n % 3 ? 100 : 40;
      send_pool_traffic(pool, 200, 10, 60);
      ticks($urandom_range(10, 150));
      fork
        core_reset(n < 4 ? CORE_RESET : CORE_RESET + n);
        begin
          ticks(1);
          check_register(ADDRESS_STATUS, 32'h0);
          check_register(ADDRESS_STAT_REQUESTS, 32'h0);
        end
      join
      rsp_ready_percent = 100;
      lrn_ready_percent = 100;
      wait_core_ready();
      drain();
      check_statistics();
    end
    check_register(ADDRESS_AGING_INTERVAL, 32'h00AB_CDEF);
    write_register(ADDRESS_AGING_INTERVAL, 32'h0);
    check_capacity("core_reset_traffic", pool);
    capacity_across_resets(pool);

    // A request waiting through the reset is taken when the clear ends
    sequence_name("core_reset_first_access");
    flow = pool[1];
    send(OPCODE_LEARN, flow);
    send(OPCODE_LEARN, flow);
    drain();
    rst_n = 0;
    send(OPCODE_LEARN, flow);
    send(OPCODE_COUNT, flow);
    ticks(CORE_RESET);
    rst_n = 1;
    fork
      begin
        logic [1:0] response;

        axi_write(ADDRESS_ENTRY_PACKETS, 32'h55, 4'hF, response, completed);
        check_register(ADDRESS_STATUS, 32'h0);
      end
    join
    wait_core_ready();
    drain();
    check_statistics();

    // AXI reset alone in traffic: requests go on, AXI state clears
    sequence_name("axi_reset_traffic");
    for (int n = 0; n < 6; n++) begin
      rsp_ready_percent = n % 2 ? 60 : 100;
      send_pool_traffic(pool, 300, 5, 60);
      write_register(ADDRESS_ENTRY_KEY2, $urandom);
      fork
        begin
          ticks($urandom_range(0, 7));
          axi_reset(n < 4 ? AXI_RESET : AXI_RESET + n);
        end
        begin
          logic [1:0] response;

          if (n % 2)
            axi_write(ADDRESS_ENTRY_KEY1, 32'h1234_5678, 4'hF, response, completed);
          else
            axi_read(ADDRESS_VERSION, data, completed);
        end
      join

      // An access in the first cycle after the reset
      if (n % 2) begin
        axi_read(ADDRESS_ENTRY_KEY2, data, completed);
        if (completed && data !== 32'h0)
          fail($sformatf("ENTRY_KEY2 reads %08h after the AXI reset", data));
      end else begin
        write_register(ADDRESS_ENTRY_KEY0, 32'hCAFE_0000 | n);
        check_register(ADDRESS_ENTRY_KEY0, 32'hCAFE_0000 | n);
      end
      check_register(ADDRESS_ENTRY_KEY1, 32'h0);
      check_register(ADDRESS_STATUS, 32'h1);
      rsp_ready_percent = 100;
      drain();
      check_statistics();
    end

    // Both resets, together and overlapping
    sequence_name("both_resets");
    for (int n = 0; n < 4; n++) begin
      send_pool_traffic(pool, 200, 10, 60);
      ticks($urandom_range(10, 60));
      fork
        begin
          if (n == 1)
            ticks(3);
          core_reset(CORE_RESET + (n == 3 ? 3 : 0));
        end
        begin
          if (n == 2)
            ticks(3);
          axi_reset();
        end
      join
      check_register(ADDRESS_STATUS, 32'h0, 32'hE);
      wait_core_ready();
      check_register(ADDRESS_STATUS, 32'h1);
      drain();
      check_statistics();
      send(OPCODE_LEARN, pool[n]);
      drain();
    end

    check_statistics();
  endtask

  // ==========================================================================
  // Indirect commands across resets
  // ==========================================================================

  task automatic run_command_resets();
    key_t        pool [$];
    entry_t      entry_a;
    entry_t      entry_b;
    entry_t      pattern;
    entry_t      entry;
    logic [9:0]  handle_a;
    logic [9:0]  handle_b;
    logic [31:0] status;
    int          life;
    int          distance;
    int          last_abort;
    int          first_done;
    bit          passed;
    bit          completed;

    for (int n = 0; n < 32; n++) begin
      pool.push_back(pool_key(128));
      send(OPCODE_LEARN, pool[$]);
    end
    drain();

    // Core reset swept over every cycle of a read and of a write command
    sequence_name("r6_reset_command");
    for (int write = 0; write < 2; write++) begin
      handle_a = quiet_handle();
      entry_a  = random_entry(1);
      write_entry(handle_a, entry_a);

      // Undisturbed life of the command in clk cycles
      life = cycle;
      start_command(write, handle_a, entry_a);
      finish_command();
      life = cycle - life;

      last_abort = -1;
      first_done = -1;
      for (int offset = 0; offset <= life + 8; offset += 1) begin
        write_entry(handle_a, entry_a);
        pattern = random_entry(1);
        load_entry_registers(pattern);

        command_effect_edge = 0;
        reset_hit_edge      = 0;
        fork
          start_command(write, handle_a, pattern, 0, 1);
          begin
            ticks(offset);
            core_reset();
          end
        join

        // Whatever the result, BUSY falls and the design answers again
        do
          read_register(ADDRESS_STATUS, status);
        while (status[1] && axi_cycle - command_start_axi_cycle < 2 * COMMAND_LIMIT + 200);
        if (status[1])
          fail("STATUS.BUSY stays 1 after a core reset");
        command_busy   = 0;
        command_window = 0;

        // The command is passed at the next axi_clk edge after the one at
        // which it took effect, unless rst_n is low at either of them or the
        // table clear still runs. Distances are in clk edges.
        distance = reset_hit_edge == 0 ? -1 : reset_hit_edge - command_effect_edge;
        passed   = distance > 2;
        $display("reset %0d cycles into a %s command, %0d edges after it took effect: RESULT %0d",
                 offset, write ? "write" : "read", distance, status[3:2]);

        if (!passed) begin
          if (status[3:2] !== RESULT_DONE)
            fail($sformatf("command not passed before a core reset at %0d edges has RESULT %0d",
                           distance, status[3:2]));
          if (status[0] !== 1'b1)
            fail("a command waiting for the table clear completed before READY rose");
          if (write) begin
            model.write_entry(handle_a, pattern);
          end else begin
            read_entry_registers(entry);
            if (entry !== entry_t'('0))
              fail("read waiting for the table clear did not return a cleared entry");
          end
        end else if (status[3:2] == RESULT_ABORTED) begin
          if (distance > last_abort)
            last_abort = distance;
          if (status[0] !== 1'b1)
            fail("RESULT became 2 before READY rose");
          read_entry_registers(entry);
          if (entry !== pattern)
            fail("ENTRY_* was loaded by an aborted command");
        end else if (status[3:2] == RESULT_DONE) begin
          if (first_done < 0 || distance < first_done)
            first_done = distance;
          if (!write) begin
            read_entry_registers(entry);
            if (entry !== entry_a)
              fail("read completed before a core reset returned the wrong entry");
          end
        end else begin
          fail($sformatf("STATUS.RESULT is %0d after a command and a core reset", status[3:2]));
        end

        // A passed write is removed by the clear, whether or not it landed
        if (passed && write)
          model.write_entry(handle_a, '0);
        wait_core_ready();
        read_entry(handle_a);
      end

      // Completion falls at one edge, so every abort comes before every completion
      if (last_abort < 0)
        fail("no core reset aborted a command");
      if (first_done < 0)
        fail("no command completed before a late core reset");
      if (first_done >= 0 && last_abort >= first_done)
        fail($sformatf("a core reset at %0d edges aborted, one at %0d edges found the command done",
                       last_abort, first_done));
    end

    // AXI reset while a read of A waits, then a read of B at once
    sequence_name("s2_reset_handshake");
    for (int offset = 0; offset < 40; offset += 3) begin
      handle_a = quiet_handle();
      do
        handle_b = quiet_handle();
      while (handle_b == handle_a);
      entry_a = random_entry(1);
      entry_b = random_entry(1);
      write_entry(handle_a, entry_a);
      write_entry(handle_b, entry_b);

      for (int n = 0; n < 500; n++)
        send(OPCODE_COUNT, pool[n % pool.size()]);
      ticks(30);
      start_command(offset % 2, handle_a, random_entry(1));
      repeat (offset)
        axi_tick();
      axi_reset();
      command_busy   = 0;
      command_window = 0;

      if (offset % 4 == 3) begin
        check_register(ADDRESS_STATUS, 32'h1);
        check_register(ADDRESS_ENTRY_KEY0, 32'h0);
      end
      start_command(0, handle_b);
      finish_command(RESULT_DONE, 2 * COMMAND_LIMIT);
      drain();

      // A write caught by the reset lands whole or not at all
      if (offset % 2) begin
        start_command(0, handle_a);
        command_candidates.push_back(entry_a);
        finish_command();
        read_entry_registers(entry);
        model.write_entry(handle_a, entry);
      end
    end

    // Both resets during a command
    sequence_name("command_both_resets");
    for (int offset = 0; offset < 12; offset += 2) begin
      handle_a = quiet_handle();
      write_entry(handle_a, random_entry(1));
      start_command(offset % 4 == 2, handle_a, random_entry(1));
      ticks(offset);
      fork
        core_reset();
        axi_reset();
      join
      command_busy   = 0;
      command_window = 0;
      check_register(ADDRESS_STATUS, 32'h0);
      wait_core_ready();
      check_register(ADDRESS_STATUS, 32'h1);
      read_entry(handle_a);
    end

    // A command written during the clear waits and runs
    sequence_name("command_during_clear");
    handle_a = quiet_handle();
    core_reset();
    ticks(10);
    start_command(0, handle_a);
    finish_command(RESULT_DONE, 2 * COMMAND_LIMIT + 150);
    wait_core_ready();

    // A command written while the core reset is low waits for the clear too
    rst_n = 0;
    start_command(0, handle_a);
    ticks(2);
    rst_n = 1;
    finish_command(RESULT_DONE, 2 * COMMAND_LIMIT + 150);
    wait_core_ready();
    check_statistics();
  endtask

  // ==========================================================================
  // Random mix
  // ==========================================================================

  task automatic run_random();
    key_t pool [$];

    for (int n = 0; n < 80; n++)
      pool.push_back(pool_key(16));

    sequence_name("random");
    for (int round = 0; round < 12; round++) begin
      rsp_ready_percent = $urandom_range(0, 3) == 0 ? $urandom_range(5, 100) : 100;
      lrn_ready_percent = $urandom_range(0, 3) == 0 ? $urandom_range(5, 100) : 100;
      withdraw_percent  = $urandom_range(0, 3) == 0 ? 20 : 0;
      send_pool_traffic(pool, $urandom_range(100, 500), $urandom_range(0, 30), $urandom_range(20, 90));

      case ($urandom_range(0, 5))
        0: read_entry({2'($urandom_range(0, 3)), 8'($urandom_range(0, 15))});
        1: begin
          logic [9:0] handle;

          handle = quiet_handle();
          write_entry(handle, random_entry(1));
          read_entry(handle);
        end
        2: begin
          ticks($urandom_range(0, 200));
          core_reset(CORE_RESET + $urandom_range(0, 3));
          wait_core_ready();
        end
        3: begin
          ticks($urandom_range(0, 200));
          axi_reset(AXI_RESET + $urandom_range(0, 2));
          command_busy   = 0;
          command_window = 0;
        end
        default: ;
      endcase

      rsp_ready_percent = 100;
      lrn_ready_percent = 100;
      withdraw_percent  = 0;
      drain();
      check_statistics();

      // Free or age a few pool entries
      for (int n = 0; n < 3; n++) begin
        logic [9:0] handle;
        entry_t     entry;

        handle    = {2'($urandom_range(0, 3)), 8'($urandom_range(0, 15))};
        entry     = model.read_entry(handle);
        entry.age = 2'($urandom_range(2, 3));
        entry.valid = entry.valid && $urandom_range(0, 3) != 0;
        write_entry(handle, entry);
      end
    end
  endtask

  // ==========================================================================
  // Counterexamples of the ordering models
  // ==========================================================================

  task automatic run_findings();
    key_t        flows [$];
    key_t        others [$];
    key_t        flow;
    logic [31:0] indexes;
    key_t        residents [4];
    logic [9:0]  handle;
    entry_t      entry;

    for (int n = 0; n < 16; n++) begin
      flows.push_back(random_key());
      others.push_back(random_key());
      send(OPCODE_LEARN, flows[$]);
      send(OPCODE_LEARN, others[$]);
    end
    drain();

    // Youngest older writer: writers at distances 1 and 3
    sequence_name("oldest_writer_pick");
    for (int n = 0; n < 8; n++) begin
      flow = flows[n];
      send(OPCODE_COUNT, flow, 4);
      send(OPCODE_COUNT, flow);
      send(OPCODE_COUNT, flow, 1);
      send(OPCODE_PEEK, flow);
    end
    drain();

    // Indirect write of a flow's entry, then the flow at distances 1 to 4
    for (int distance = 1; distance <= 4; distance++) begin
      flow          = flows[distance];
      indexes       = model.indexes_of(flow);
      handle        = {2'd0, indexes[7:0]};
      entry         = model.read_entry(handle);
      entry.packets = 22'(100 * distance);
      load_entry_registers(entry);
      for (int j = 0; j < 40; j++)
        send(OPCODE_COUNT, others[j % others.size()]);
      send(OPCODE_COUNT, others[0], 0, 0, 1);
      send(OPCODE_COUNT, flow, distance);
      send(OPCODE_COUNT, flow);
      for (int j = 0; j < 12; j++)
        send(OPCODE_COUNT, others[j]);
      start_command(1, handle, entry, 1, 1);
      finish_command();
      drain();
    end

    // Forwarding must last until two edges after the bank write
    sequence_name("early_release");
    for (int pressure = 0; pressure < 2; pressure++) begin
      rsp_ready_percent = pressure ? 0 : 100;
      for (int n = 0; n < 6; n++) begin
        send(OPCODE_COUNT, flows[n], 6);
        send(OPCODE_COUNT, others[n]);
        send(OPCODE_COUNT, flows[n], 2);
      end
      ticks(60);
      rsp_ready_percent = 100;
      drain();
    end

    // F-1: an insert picked at distance 5 must come from the bank
    sequence_name("m1_p3_window");
    for (int n = 0; n < 6; n++) begin
      flow = random_key();
      send(OPCODE_LEARN, flow, 8);
      send(OPCODE_COUNT, flow);
      send(OPCODE_COUNT, others[n]);
      send(OPCODE_COUNT, others[n + 1]);
      send(OPCODE_COUNT, others[n + 2]);
      send(OPCODE_COUNT, flow);
      for (int j = 0; j < 6; j++)
        send(OPCODE_COUNT, others[j]);
    end
    rsp_ready_percent = 0;
    for (int n = 0; n < 3; n++) begin
      flow = random_key();
      send(OPCODE_LEARN, flow, 8);
      send(OPCODE_COUNT, flow);
      send(OPCODE_COUNT, flow, 3);
    end
    ticks(60);
    rsp_ready_percent = 100;
    drain();

    // The learn choice sees the age cleared by the hit just ahead
    sequence_name("next_age_learn");
    for (int n = 0; n < 4; n++) begin
      indexes = reachable_indexes({$urandom, $urandom} >> 1);
      fill_set(indexes, residents);
      age_entry({2'd0, indexes[7:0]}, 2'd3);
      send(OPCODE_COUNT, residents[0], 4);
      send(OPCODE_LEARN, key_at_indexes(indexes));
      send(OPCODE_PEEK, residents[0], 2);
      drain();
      read_entry({2'd0, indexes[7:0]});
    end

    // A PEEK two cycles behind two counts of the flow
    sequence_name("oldest_pending_pick");
    for (int n = 0; n < 6; n++) begin
      send(OPCODE_COUNT, flows[n], 5);
      send(OPCODE_COUNT, flows[n]);
      send(OPCODE_PEEK, flows[n], 1);
    end
    drain();

    check_statistics();
  endtask
