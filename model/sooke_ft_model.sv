// ============================================================================
// sooke_ft_model.sv  Transaction-level reference model of the flow table
// ============================================================================

package sooke_ft_model;

  // ==========================================================================
  // Types
  // ==========================================================================

  localparam int WAYS    = 4;
  localparam int ENTRIES = 256;

  localparam logic [1:0] OPCODE_COUNT    = 2'd0;
  localparam logic [1:0] OPCODE_LEARN    = 2'd1;
  localparam logic [1:0] OPCODE_PEEK     = 2'd2;
  localparam logic [1:0] OPCODE_RESERVED = 2'd3;

  localparam logic [1:0] LEARN_EMPTY  = 2'd0;
  localparam logic [1:0] LEARN_AGED   = 2'd1;
  localparam logic [1:0] LEARN_FAILED = 2'd2;

  localparam logic [21:0] PACKETS_MAX = '1;
  localparam logic [39:0] BYTES_MAX   = '1;

  typedef logic [119:0] key_t;

  typedef struct packed {
    logic         valid;
    logic [119:0] key;
    logic [1:0]   age;
    logic [21:0]  packets;
    logic [39:0]  bytes;
  } entry_t;

  typedef struct packed {
    logic [1:0]   opcode;
    logic [119:0] key;
    logic [13:0]  length;
    logic [15:0]  timestamp;
  } request_t;

  typedef struct packed {
    logic        hit;
    logic        learned;
    logic [9:0]  handle;
    logic [21:0] packets;
    logic [15:0] timestamp;
    logic [13:0] length;
  } response_t;

  typedef struct packed {
    logic [119:0] key;
    logic [9:0]   handle;
    logic [1:0]   status;
    logic [11:0]  sequence_number;
  } learn_record_t;

  // ==========================================================================
  // Flow table
  // ==========================================================================

  class flow_table;

    entry_t      entries       [WAYS][ENTRIES];
    bit          age_uncertain [WAYS][ENTRIES];
    bit          aging;
    logic [11:0] sequence_number;

    int unsigned requests;
    int unsigned hits;
    int unsigned inserts;
    int unsigned learn_fails;

    logic [7:0]  rows          [WAYS][120];
    logic [31:0] basis_vector  [32];
    key_t        basis_key     [32];
    bit          basis_used    [32];

    function new();
      build_rows();
      build_basis();
      reset();
    endfunction

    // ------------------------------------------------------------------------
    // H3 hash
    // ------------------------------------------------------------------------

    function void build_rows();
      logic [31:0] seeds [WAYS];
      logic [31:0] x;

      seeds[0] = 32'h9E3779B9;
      seeds[1] = 32'h7F4A7C15;
      seeds[2] = 32'h85EBCA6B;
      seeds[3] = 32'hCC9E2D51;

      for (int w = 0; w < WAYS; w++) begin
        x = seeds[w];
        for (int k = 0; k < 120; k++) begin
          x = x ^ (x << 13);
          x = x ^ (x >> 17);
          x = x ^ (x << 5);
          rows[w][k] = x[7:0];
        end
      end
    endfunction

    function logic [7:0] index_of(int way, key_t key);
      logic [7:0] index;

      index = '0;
      for (int k = 0; k < 120; k++)
        if (key[k])
          index = index ^ rows[way][k];
      return index;
    endfunction

    // {index3, index2, index1, index0}
    function logic [31:0] indexes_of(key_t key);
      logic [31:0] indexes;

      for (int w = 0; w < WAYS; w++)
        indexes[w*8 +: 8] = index_of(w, key);
      return indexes;
    endfunction

    // ------------------------------------------------------------------------
    // Keys with chosen indexes
    // ------------------------------------------------------------------------

    // The hash is linear over GF(2), so a basis of key deltas that each flip
    // one index bit lets a test place a key at any four indexes.
    function void build_basis();
      logic [31:0] vector;
      key_t        delta;

      for (int b = 0; b < 32; b++)
        basis_used[b] = 0;

      for (int k = 0; k < 120; k++) begin
        for (int w = 0; w < WAYS; w++)
          vector[w*8 +: 8] = rows[w][k];
        delta = '0;
        delta[k] = 1'b1;

        for (int b = 31; b >= 0; b--) begin
          if (vector[b]) begin
            if (basis_used[b]) begin
              vector = vector ^ basis_vector[b];
              delta  = delta ^ basis_key[b];
            end else begin
              basis_used[b]   = 1;
              basis_vector[b] = vector;
              basis_key[b]    = delta;
              break;
            end
          end
        end
      end
    endfunction

    function key_t solve_key(logic [31:0] target, key_t seed_key, output bit solved);
      logic [31:0] difference;
      key_t        key;

      key        = seed_key;
      difference = target ^ indexes_of(seed_key);
      for (int b = 31; b >= 0; b--) begin
        if (difference[b] && basis_used[b]) begin
          difference = difference ^ basis_vector[b];
          key        = key ^ basis_key[b];
        end
      end
      solved = difference == '0;
      return key;
    endfunction

    // Index bits outside the care mask keep the seed key's values
    function key_t key_with_indexes(logic [31:0] target, logic [31:0] care, key_t seed_key);
      logic [31:0] goal;
      key_t        key;
      bit          solved;

      goal = (target & care) | (indexes_of(seed_key) & ~care);
      key  = solve_key(goal, seed_key, solved);
      if (!solved)
        $fatal(1, "no key reaches indexes %h", target);
      return key;
    endfunction

    // ------------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------------

    function void reset();
      for (int w = 0; w < WAYS; w++)
        for (int i = 0; i < ENTRIES; i++) begin
          entries[w][i]       = '0;
          age_uncertain[w][i] = 0;
        end
      sequence_number = '0;
      requests        = 0;
      hits            = 0;
      inserts         = 0;
      learn_fails     = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Aging state
    // ------------------------------------------------------------------------

    // While the scanner runs, the age of a live entry is only known to lie
    // between the stored age and 3.
    function void set_aging(bit enable);
      aging = enable;
      if (enable)
        for (int w = 0; w < WAYS; w++)
          for (int i = 0; i < ENTRIES; i++)
            if (entries[w][i].valid && entries[w][i].age != 2'd3)
              age_uncertain[w][i] = 1;
    endfunction

    function void saturate_ages();
      for (int w = 0; w < WAYS; w++)
        for (int i = 0; i < ENTRIES; i++)
          if (entries[w][i].valid) begin
            entries[w][i].age   = 2'd3;
            age_uncertain[w][i] = 0;
          end
    endfunction

    function void settle_age(logic [9:0] handle, logic [1:0] age);
      entries[handle[9:8]][handle[7:0]].age = age;
      age_uncertain[handle[9:8]][handle[7:0]] = aging && age != 2'd3;
    endfunction

    function bit age_known(logic [9:0] handle);
      return !age_uncertain[handle[9:8]][handle[7:0]];
    endfunction

    // ------------------------------------------------------------------------
    // Requests
    // ------------------------------------------------------------------------

    // Returns 0, and changes nothing, when the learn choice depends on an age
    // that is not known. Given resolve, the observed response picks the
    // outcome among those that some aging step times allow.
    function bit execute(input  request_t      request,
                         input  bit            resolve,
                         input  response_t     observed,
                         output response_t     response,
                         output bit            has_record,
                         output learn_record_t record);
      logic [7:0] index [WAYS];
      int         hit_way;
      int         empty_way;
      int         certain_way;
      bit         possible [WAYS];
      int         chosen_way;
      entry_t     entry;
      bit         updates;

      for (int w = 0; w < WAYS; w++)
        index[w] = index_of(w, request.key);

      // Lookup, lowest way first
      hit_way = -1;
      for (int w = WAYS - 1; w >= 0; w--)
        if (entries[w][index[w]].valid && entries[w][index[w]].key == request.key)
          hit_way = w;

      // Learn choice
      empty_way   = -1;
      certain_way = -1;
      for (int w = WAYS - 1; w >= 0; w--) begin
        possible[w] = 0;
        if (!entries[w][index[w]].valid)
          empty_way = w;
      end
      for (int w = 0; w < WAYS; w++) begin
        if (certain_way < 0 && entries[w][index[w]].valid) begin
          if (entries[w][index[w]].age == 2'd3 && !age_uncertain[w][index[w]])
            certain_way = w;
          else if (age_uncertain[w][index[w]])
            possible[w] = 1;
        end
      end

      chosen_way = -1;
      if (hit_way < 0 && request.opcode == OPCODE_LEARN) begin
        if (empty_way >= 0) begin
          chosen_way = empty_way;
        end else begin
          bit ambiguous;

          ambiguous = 0;
          for (int w = 0; w < WAYS; w++)
            if (possible[w])
              ambiguous = 1;

          chosen_way = certain_way;
          if (ambiguous) begin
            if (!resolve)
              return 0;
            if (observed.learned) begin
              if (possible[observed.handle[9:8]] && observed.handle[7:0] == index[observed.handle[9:8]])
                chosen_way = int'(observed.handle[9:8]);
            end else if (certain_way < 0) begin
              chosen_way = -1;
            end
          end
        end
      end

      response           = '0;
      response.timestamp = request.timestamp;
      response.length    = request.length;
      has_record         = 0;
      record             = '0;
      requests++;

      // Hit
      if (hit_way >= 0) begin
        entry   = entries[hit_way][index[hit_way]];
        updates = request.opcode == OPCODE_COUNT || request.opcode == OPCODE_LEARN;

        if (updates) begin
          if (entry.packets != PACKETS_MAX)
            entry.packets = entry.packets + 22'd1;
          if ({1'b0, entry.bytes} + {27'd0, request.length} > {1'b0, BYTES_MAX})
            entry.bytes = BYTES_MAX;
          else
            entry.bytes = entry.bytes + {26'd0, request.length};
          entry.age = 2'd0;
          entries[hit_way][index[hit_way]]       = entry;
          age_uncertain[hit_way][index[hit_way]] = aging;
        end

        response.hit     = 1'b1;
        response.handle  = {2'(hit_way), index[hit_way]};
        response.packets = entry.packets;
        hits++;
        return 1;
      end

      if (request.opcode != OPCODE_LEARN)
        return 1;

      // Learn miss
      has_record             = 1;
      record.key             = request.key;
      record.sequence_number = sequence_number;
      sequence_number        = sequence_number + 12'd1;

      if (chosen_way < 0) begin
        record.status = LEARN_FAILED;
        learn_fails++;
        return 1;
      end

      record.status = chosen_way == empty_way ? LEARN_EMPTY : LEARN_AGED;
      record.handle = {2'(chosen_way), index[chosen_way]};

      entry.valid   = 1'b1;
      entry.key     = request.key;
      entry.age     = 2'd0;
      entry.packets = 22'd1;
      entry.bytes   = {26'd0, request.length};
      entries[chosen_way][index[chosen_way]]       = entry;
      age_uncertain[chosen_way][index[chosen_way]] = aging;

      response.learned = 1'b1;
      response.handle  = record.handle;
      response.packets = 22'd1;
      inserts++;
      return 1;
    endfunction

    // ------------------------------------------------------------------------
    // Aging step and indirect access
    // ------------------------------------------------------------------------

    function void aging_step(logic [9:0] handle);
      entry_t entry;

      entry = entries[handle[9:8]][handle[7:0]];
      if (entry.valid && entry.age != 2'd3)
        entries[handle[9:8]][handle[7:0]].age = entry.age + 2'd1;
    endfunction

    // Handle of the way that a lookup of the key would hit, or -1
    function int find(key_t key);
      logic [7:0] index;

      for (int w = 0; w < WAYS; w++) begin
        index = index_of(w, key);
        if (entries[w][index].valid && entries[w][index].key == key)
          return w * ENTRIES + int'(index);
      end
      return -1;
    endfunction

    function entry_t read_entry(logic [9:0] handle);
      return entries[handle[9:8]][handle[7:0]];
    endfunction

    function void write_entry(logic [9:0] handle, entry_t entry);
      entries[handle[9:8]][handle[7:0]]       = entry;
      age_uncertain[handle[9:8]][handle[7:0]] = aging && entry.valid && entry.age != 2'd3;
    endfunction

  endclass

endpackage
