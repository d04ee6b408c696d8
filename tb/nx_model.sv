package nx_model_pkg;

  // TOKEN FORMAT

  typedef enum int {
    TOKEN_GOOD,
    TOKEN_PARITY_ERROR,
    TOKEN_PARTITION_ERROR
  } token_kind_t;

  // Class methods are not inlined by the simulator, so the bit loops stay out of every caller.
  class nx_format;

    static function logic [159:0] parity_lanes(input int bit_index);
      return {20{8'd1 << bit_index}};
    endfunction

    static function logic [7:0] token_parity(input logic [167:0] token);
      logic [7:0] parity;
      for (int i = 0; i < 8; i++)
        parity[i] = ^(token[159:0] & parity_lanes(i));
      return parity;
    endfunction

    static function logic [167:0] make_token(input logic [127:0] value, input logic [15:0] nm_addr,
                                             input logic epoch, input logic [5:0] slot,
                                             input logic [8:0] partition);
      logic [167:0] token;
      token = '0;
      token[127:0] = value;
      token[143:128] = nm_addr;
      token[144] = epoch;
      token[150:145] = slot;
      token[159:151] = partition;
      token[167:160] = token_parity(token);
      return token;
    endfunction

    // The value write keeps the token's parity and removes the slot and partition bits from it.
    static function logic [152:0] value_write(input logic [167:0] token);
      logic [152:0] write;
      logic [159:0] tag_bits;
      tag_bits = '0;
      tag_bits[159:145] = token[159:145];
      write[144:0] = token[144:0];
      for (int i = 0; i < 8; i++)
        write[145 + i] = token[160 + i] ^ (^(tag_bits & parity_lanes(i)));
      return write;
    endfunction

    static function int mask_slot(input logic [63:0] mask, input int index);
      int count;
      count = 0;
      for (int slot = 0; slot < 64; slot++) begin
        if (mask[slot]) begin
          if (count == index)
            return slot;
          count++;
        end
      end
      return -1;
    endfunction

    static function int slot_outside(input logic [63:0] mask);
      int slot;
      do
        slot = $urandom_range(63);
      while (mask[slot]);
      return slot;
    endfunction

    static function logic [63:0] random_mask(input int bits);
      logic [63:0] mask;
      mask = '0;
      while ($countones(mask) < bits)
        mask[$urandom_range(63)] = 1;
      return mask;
    endfunction

  endclass

  // DISPATCH TABLE HISTORY

  typedef struct {
    logic [63:0] value;
    longint      from_sample;
    longint      to_sample;
  } table_span_t;

  localparam longint FOREVER = 64'h7fff_ffff_ffff;

  // SLICE COUNTERS

  typedef struct {
    int unsigned parity_errors;
    int unsigned partition_errors;
    int unsigned slot_errors;
    int unsigned tokens;
    int unsigned fires;
  } slice_counters_t;

  class nx_model;

    logic [63:0]     mask [512];
    logic [63:0]     arrival [2][512];
    table_span_t     table_history [512][$];
    slice_counters_t counters [4];

    function new();
      for (int slice = 0; slice < 4; slice++)
        clear_slice(slice);
    endfunction

    // Power-up clears every SRAM word and the slice's counters.
    function void clear_slice(input int slice);
      for (int local_index = 0; local_index < 128; local_index++) begin
        mask[128 * slice + local_index] = '0;
        arrival[0][128 * slice + local_index] = '0;
        arrival[1][128 * slice + local_index] = '0;
      end
      counters[slice] = '{default: 0};
    endfunction

    function token_kind_t classify(input int port, input logic [167:0] token);
      if (nx_format::token_parity(token) != token[167:160])
        return TOKEN_PARITY_ERROR;
      if (token[159:158] != port[1:0])
        return TOKEN_PARTITION_ERROR;
      return TOKEN_GOOD;
    endfunction

    static function int unsigned saturate(input int unsigned count);
      return (count == 32'hffff_ffff) ? count : count + 1;
    endfunction

    // Scoreboard step for one accepted token, in acceptance order per slice.
    function token_kind_t accept(input int port, input logic [167:0] token, output bit fired);
      token_kind_t kind;
      int partition;
      bit epoch;
      logic [63:0] slot_bit;
      logic [63:0] word;

      fired = 0;
      kind = classify(port, token);
      if (kind == TOKEN_PARITY_ERROR) begin
        counters[port].parity_errors = saturate(counters[port].parity_errors);
        return kind;
      end
      if (kind == TOKEN_PARTITION_ERROR) begin
        counters[port].partition_errors = saturate(counters[port].partition_errors);
        return kind;
      end

      counters[port].tokens = saturate(counters[port].tokens);
      partition = int'(token[159:151]);
      epoch = token[144];
      slot_bit = 64'd1 << token[150:145];
      if ((slot_bit & mask[partition]) == 0) begin
        counters[port].slot_errors = saturate(counters[port].slot_errors);
        return kind;
      end

      // The re-evaluation at every mask write leaves no word holding its whole mask, so a token whose
      // bit is already set finds the word incomplete and is a slot error.
      word = arrival[epoch][partition] | slot_bit;
      if ((word & mask[partition]) == mask[partition]) begin
        fired = 1;
        counters[port].fires = saturate(counters[port].fires);
        arrival[epoch][partition] = '0;
        return kind;
      end

      if ((slot_bit & arrival[epoch][partition]) != 0) begin
        counters[port].slot_errors = saturate(counters[port].slot_errors);
        return kind;
      end
      arrival[epoch][partition] = word;
      return kind;
    endfunction

    // Mask write and its re-evaluation, epoch 0 then epoch 1. An epoch whose word holds every bit
    // of the non-zero new mask fires and is cleared. Bits outside the new mask stay until a fire.
    function void write_mask(input int partition, input logic [63:0] value, output bit [1:0] fired);
      int slice;
      slice = partition / 128;
      mask[partition] = value;
      fired = '0;
      if (value == 0)
        return;
      for (int epoch = 0; epoch < 2; epoch++) begin
        if ((arrival[epoch][partition] & value) == value) begin
          fired[epoch] = 1;
          counters[slice].fires = saturate(counters[slice].fires);
          arrival[epoch][partition] = '0;
        end
      end
    endfunction

    // Arrival word forced after a race whose outcome was read back from the design.
    function void set_arrival(input int partition, input bit epoch, input logic [63:0] word);
      arrival[epoch][partition] = word;
    endfunction

    // Table writes commit somewhere between the high-word request and its response.
    function void write_table(input int partition, input logic [63:0] value,
                              input longint start_sample, input longint end_sample);
      int last;
      last = table_history[partition].size() - 1;
      if (last >= 0)
        table_history[partition][last].to_sample = end_sample;
      table_history[partition].push_back('{value, start_sample, FOREVER});
      while (table_history[partition].size() > 8)
        void'(table_history[partition].pop_front());
    endfunction

    function logic [63:0] current_table(input int partition);
      int last;
      last = table_history[partition].size() - 1;
      return (last >= 0) ? table_history[partition][last].value : 'x;
    endfunction

    function bit table_known(input int partition);
      return table_history[partition].size() != 0;
    endfunction

    // A lookup between the completing token and the dispatch may see any entry in force then.
    function bit table_matches(input int partition, input logic [63:0] word,
                               input longint first_sample, input longint last_sample);
      foreach (table_history[partition][i]) begin
        if (table_history[partition][i].from_sample <= last_sample &&
            table_history[partition][i].to_sample >= first_sample &&
            table_history[partition][i].value[49:0] == word[49:0] &&
            table_history[partition][i].value[63:60] == word[63:60])
          return 1;
      end
      return 0;
    endfunction

    function logic [63:0] counter_word(input int slice, input int address);
      case (address)
        8'h80: return 64'(counters[slice].parity_errors);
        8'h81: return 64'(counters[slice].partition_errors);
        8'h82: return 64'(counters[slice].slot_errors);
        8'h83: return 64'(counters[slice].tokens);
        8'h84: return 64'(counters[slice].fires);
        default: return '0;
      endcase
    endfunction

    function void clear_counter(input int slice, input int address);
      case (address)
        8'h80: counters[slice].parity_errors = 0;
        8'h81: counters[slice].partition_errors = 0;
        8'h82: counters[slice].slot_errors = 0;
        8'h83: counters[slice].tokens = 0;
        8'h84: counters[slice].fires = 0;
        default: ;
      endcase
    endfunction

    // ERROR.QUEUE_FULL

    // The pins show a queue's count only through ENGINE_QUEUE reads, so the model keeps two bits: the
    // flag must be set, and the flag may be set. A read of ERROR is judged only where they agree.
    bit queue_full_set;
    bit queue_full_possible;
    int queue_bound [16];

    function void queue_full_seen();
      queue_full_set = 1;
      queue_full_possible = 1;
    endfunction

    function void queue_full_may();
      queue_full_possible = 1;
    endfunction

    // A set wins over the clearing write in the same cycle, so a queue that was full at every edge of
    // the write leaves the flag set, and one that may have been full at any of them may leave it set.
    function void clear_queue_full(input bit full_throughout, input bit full_at_some_edge);
      queue_full_set = full_throughout;
      queue_full_possible = full_throughout || full_at_some_edge;
    endfunction

    function void reset_queue_full();
      queue_full_set = 0;
      queue_full_possible = 0;
    endfunction

    // 1 or 0 where the flag is known, -1 where either value is allowed
    function int queue_full_expected();
      if (queue_full_set)
        return 1;
      return queue_full_possible ? -1 : 0;
    endfunction

    // Engines that a lookup of the partition can find from the given sample on. An entry that is not
    // known from that sample on may hold any engine.
    function logic [15:0] engines_from(input int partition, input longint from_sample);
      logic [15:0] engines;
      if (table_history[partition].size() == 0 || table_history[partition][0].from_sample > from_sample)
        return '1;
      engines = '0;
      foreach (table_history[partition][i])
        if (table_history[partition][i].to_sample >= from_sample)
          engines[table_history[partition][i].value[63:60]] = 1;
      return engines;
    endfunction

    // Upper bound of every queue's count: each fire that has not been dispatched counts for every
    // engine that its lookup can find.
    function void bound_start();
      queue_bound = '{default: 0};
    endfunction

    function void bound_add(input int partition, input longint accept_sample);
      logic [15:0] engines;
      engines = engines_from(partition, accept_sample);
      for (int engine = 0; engine < 16; engine++)
        if (engines[engine])
          queue_bound[engine]++;
    endfunction

    function bit bound_full();
      foreach (queue_bound[engine])
        if (queue_bound[engine] >= 16)
          return 1;
      return 0;
    endfunction

  endclass

endpackage
