package tka_ref_pkg;

  localparam int SLOTS = 64;
  localparam int LEAVES = 32;
  localparam int RESULTS = 16;
  localparam int ELEMENTS = 128;
  localparam bit [15:0] DIST_EMPTY = 16'hFFFF;

  localparam bit [1:0] KIND_EMPTY = 2'd0;
  localparam bit [1:0] KIND_CAND = 2'd1;
  localparam bit [1:0] KIND_DONE = 2'd2;
  localparam bit [1:0] KIND_BOTH = 2'd3;

  localparam int ERR_DONE = 0;
  localparam int ERR_READ = 1;
  localparam int ERR_INACTIVE = 2;
  localparam int ERR_LOAD = 3;

  localparam int STAT_RECORDS = 0;
  localparam int STAT_FILTERED = 1;
  localparam int STAT_INACTIVE = 2;
  localparam int STAT_LATE = 3;
  localparam int STAT_INSERTED = 4;
  localparam int STAT_DONE_ERRORS = 5;
  localparam int STAT_BOUNDS = 6;
  localparam int STAT_QUERIES = 7;
  localparam int STAT_READ_ERRORS = 8;
  localparam int STAT_ACTIVE_LO = 9;
  localparam int STAT_ACTIVE_HI = 10;
  localparam int STAT_WORDS = 11;

  // a record sent this many cycles after its slot went idle is certainly
  // judged inactive by the filter. Closer to the end of a query it may
  // still pass the filter and be dropped by the engine as late.
  localparam int IDLE_SETTLE_CYCLES = 16;

  // engine timing, Interface, section Bound messages
  localparam int TAKE_CYCLES = 2;
  localparam int COMPLETION_CYCLES = 5;

  // The last beat of a load leaves the holding register, and its slot's
  // initialization enters the candidate queue, at most this many cycles
  // after the beat is accepted (Interface, section Query load).
  localparam int INIT_BOUND_CYCLES = 10;

  // run state shared by the bench and its models
  longint unsigned cycle;
  int failures;
  int unsigned random_state;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL: cycle %0d: %s", cycle, message);
  endfunction

  // xorshift, so that a seed gives the same traffic in every simulator
  function automatic void seed_random(int unsigned seed);
    random_state = seed * 32'h9E3779B9 + 32'h2545F491;
    if (random_state == 0) begin
      random_state = 1;
    end
    repeat (8) begin
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
    end
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    if (limit == 0) begin
      return 0;
    end
    return next_random() % limit;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_below(int'(high - low + 1)));
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [255:0] random_wide();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32*i +: 32] = next_random();
    end
    return value;
  endfunction

  // formats
  function automatic bit [63:0] make_record(bit [1:0] kind, int slot, int shard, bit [15:0] distance,
                                            bit [31:0] id);
    bit [63:0] value;
    value = '0;
    value[31:0] = id;
    value[47:32] = distance;
    value[53:48] = slot[5:0];
    value[59:54] = shard[5:0];
    value[61:60] = kind;
    return value;
  endfunction

  function automatic bit [63:0] make_result(int slot, bit [31:0] id, int score, bit empty, bit last);
    bit [63:0] value;
    value = '0;
    value[31:0] = id;
    value[54:32] = score[22:0];
    value[60:55] = slot[5:0];
    value[61] = empty;
    value[62] = last;
    return value;
  endfunction

  function automatic string result_text(bit [63:0] value);
    return $sformatf("slot %0d id %08h score %0d empty %0b last %0b", value[60:55], value[31:0],
                     $signed(value[54:32]), value[61], value[62]);
  endfunction

  typedef struct {
    int        shards;
    bit [15:0] step;
    bit [39:0] vec_base;
  } config_t;

  function automatic bit [39:0] vector_address(config_t settings, bit [31:0] id);
    return settings.vec_base + {1'b0, id, 7'b0};
  endfunction

  // vector memory behind the read master. Every vector has pseudo-random
  // elements unless a fill value is set for its address; a fill gives equal
  // scores for different vectors and the extreme score.
  class tka_memory;
    byte fill [bit [39:0]];
    bit [3:0] error_beats [bit [39:0]];
    bit [1:0] error_code [bit [39:0]];

    function automatic byte element(bit [39:0] address, int index);
      bit [31:0] mixed;
      if (fill.exists(address)) begin
        return fill[address];
      end
      mixed = address[38:7] ^ {address[39], 31'b0};
      mixed = mixed * 32'h9E3779B1 + index * 32'h85EBCA6B;
      mixed ^= mixed >> 15;
      mixed = mixed * 32'h2C1B3C6D;
      mixed ^= mixed >> 12;
      mixed = mixed * 32'h297A2D39;
      mixed ^= mixed >> 15;
      return byte'(mixed[7:0]);
    endfunction

    function automatic logic [255:0] beat(bit [39:0] address, int number);
      logic [255:0] value;
      for (int i = 0; i < 32; i++) begin
        value[8*i +: 8] = element(address, 32 * number + i);
      end
      return value;
    endfunction

    function automatic bit [1:0] response(bit [39:0] address, int number);
      if (error_beats.exists(address) && error_beats[address][number]) begin
        return error_code[address];
      end
      return 2'b00;
    endfunction

    function automatic bit read_fails(bit [39:0] address);
      return error_beats.exists(address) && error_beats[address] != 0;
    endfunction

    function automatic void set_error(bit [39:0] address, bit [3:0] beats, bit [1:0] code);
      error_beats[address] = beats;
      error_code[address] = code;
    endfunction
  endclass

  // tournament tree of one query. Empty leaves hold 0xFFFF, the worst leaf
  // is the one of largest distance and the lowest index among equals, so
  // candidates fill the lowest empty leaf first.
  class tka_tree;
    bit [15:0] distance [LEAVES];
    bit [31:0] id [LEAVES];
    int fill;

    function new();
      clear();
    endfunction

    function automatic void clear();
      for (int i = 0; i < LEAVES; i++) begin
        distance[i] = DIST_EMPTY;
        id[i] = '0;
      end
      fill = 0;
    endfunction

    function automatic int worst();
      int leaf;
      leaf = 0;
      for (int i = 1; i < LEAVES; i++) begin
        if (distance[i] > distance[leaf]) begin
          leaf = i;
        end
      end
      return leaf;
    endfunction

    function automatic bit insert(bit [15:0] new_distance, bit [31:0] new_id);
      int leaf;
      leaf = worst();
      if (new_distance >= distance[leaf]) begin
        return 0;
      end
      if (distance[leaf] == DIST_EMPTY) begin
        fill++;
      end
      distance[leaf] = new_distance;
      id[leaf] = new_id;
      return 1;
    endfunction

    function automatic bit [15:0] bound();
      return (fill == LEAVES) ? distance[worst()] : DIST_EMPTY;
    endfunction
  endclass

  class tka_query;
    int slot;
    int serial;
    byte vector [ELEMENTS];
    config_t settings;
    tka_tree tree;
    bit [63:0] done_mask;
    int done_count;
    bit complete;
    bit [15:0] bounds [$];
    bit [15:0] last_message;
    int messages;
    longint unsigned last_change;
    longint unsigned complete_by;

    function new(int slot_number, int serial_number, config_t query_settings);
      slot = slot_number;
      serial = serial_number;
      settings = query_settings;
      tree = new();
      done_mask = '0;
      done_count = 0;
      complete = 0;
      last_message = DIST_EMPTY;
      messages = 0;
      last_change = 0;
      complete_by = 0;
      for (int i = 0; i < ELEMENTS; i++) begin
        vector[i] = 0;
      end
    endfunction

    function automatic void random_vector();
      for (int i = 0; i < ELEMENTS; i++) begin
        vector[i] = byte'(next_random());
      end
    endfunction

    function automatic logic [255:0] load_beat(int number);
      logic [255:0] value;
      for (int i = 0; i < 32; i++) begin
        value[8*i +: 8] = vector[32 * number + i];
      end
      return value;
    endfunction
  endclass

  // expected outcome of one completed query, in completion order
  class tka_outcome;
    tka_query query;
    int slot;
    int serial;
    bit [63:0] records [$];
    bit [39:0] reads [$];
    int reads_total;
    int records_seen;
    longint unsigned last_cycle;
  endclass

  typedef enum int {SLOT_IDLE, SLOT_ACTIVE, SLOT_COMPLETE} slot_state_t;

  // reference of the whole block, advanced by what the bench sees at the
  // ports: accepted candidate beats and query beats, bound messages, reads
  // and result records.
  class tka_reference;
    tka_memory memory;
    slot_state_t state [SLOTS];
    tka_query current [SLOTS];
    tka_query loading [SLOTS];
    longint unsigned idle_since [SLOTS];
    tka_outcome outcomes [$];
    tka_outcome pending_reads [$];
    int serials;

    // counts since the core reset
    longint unsigned records;
    longint unsigned inserted;
    longint unsigned rejected;
    longint unsigned done_errors;
    longint unsigned certain_inactive;
    longint unsigned unsure_records;
    longint unsigned unsure_candidates;
    longint unsigned bounds_sent;
    longint unsigned queries;
    longint unsigned read_errors;
    longint unsigned completions;
    longint unsigned results_seen;

    // latest cycle in which the engine may take the last record seen
    longint unsigned engine_take;
    longint unsigned init_due [$];

    // error flags: set, or possibly set by a record near a completion
    bit [3:0] flags;
    bit [3:0] flags_unsure;

    function new(tka_memory vector_memory);
      memory = vector_memory;
      serials = 0;
      core_reset();
    endfunction

    function automatic void core_reset();
      for (int i = 0; i < SLOTS; i++) begin
        state[i] = SLOT_IDLE;
        current[i] = null;
        loading[i] = null;
        idle_since[i] = 0;
      end
      outcomes.delete();
      pending_reads.delete();
      records = 0;
      inserted = 0;
      rejected = 0;
      done_errors = 0;
      certain_inactive = 0;
      unsure_records = 0;
      unsure_candidates = 0;
      bounds_sent = 0;
      queries = 0;
      read_errors = 0;
      completions = 0;
      results_seen = 0;
      engine_take = 0;
      init_due.delete();
      flags = '0;
      flags_unsure = '0;
    endfunction

    function automatic tka_query new_query(int slot, config_t settings);
      tka_query query;
      query = new(slot, serials, settings);
      serials++;
      return query;
    endfunction

    // a load has been queued on the query port
    function automatic void load_queued(tka_query query);
      if (state[query.slot] == SLOT_ACTIVE || loading[query.slot] != null) begin
        fail($sformatf("bench: load queued to slot %0d while it is active or loading", query.slot));
      end
      loading[query.slot] = query;
    endfunction

    // the beat with qry_last has been accepted
    function automatic void load_finished(int slot, bit bad_load);
      if (loading[slot] == null) begin
        fail($sformatf("query load finished on slot %0d with no load queued", slot));
        return;
      end
      current[slot] = loading[slot];
      loading[slot] = null;
      state[slot] = SLOT_ACTIVE;
      init_due.push_back(cycle + INIT_BOUND_CYCLES);
      if (bad_load) begin
        flags[ERR_LOAD] = 1;
      end
    endfunction

    function automatic void set_flag(int flag, bit unsure);
      if (unsure) begin
        if (!flags[flag]) begin
          flags_unsure[flag] = 1;
        end
      end else begin
        flags[flag] = 1;
        flags_unsure[flag] = 0;
      end
    endfunction

    function automatic void beat(logic [255:0] data);
      for (int lane = 0; lane < 4; lane++) begin
        record(data[64*lane +: 64]);
      end
    endfunction

    function automatic void record(bit [63:0] value);
      bit [1:0] kind;
      int slot;
      int shard;
      bit [15:0] distance;
      tka_query query;
      kind = value[61:60];
      slot = value[53:48];
      shard = value[59:54];
      distance = value[47:32];
      if (kind == KIND_EMPTY) begin
        return;
      end
      take_record();
      if (kind[0]) begin
        records++;
      end
      case (state[slot])
        SLOT_IDLE: begin
          if (current[slot] != null && cycle < idle_since[slot] + IDLE_SETTLE_CYCLES) begin
            unsure_records++;
            if (kind[0]) begin
              unsure_candidates++;
            end
            set_flag(ERR_INACTIVE, 1);
          end else begin
            certain_inactive++;
            set_flag(ERR_INACTIVE, 0);
          end
          return;
        end
        SLOT_COMPLETE: begin
          unsure_records++;
          if (kind[0]) begin
            unsure_candidates++;
          end
          set_flag(ERR_INACTIVE, 1);
          return;
        end
        default: begin
        end
      endcase
      query = current[slot];
      if (kind[0]) begin
        if (query.tree.insert(distance, value[31:0])) begin
          inserted++;
          query.last_change = cycle;
          if (query.tree.fill == LEAVES) begin
            query.bounds.push_back(query.tree.bound());
          end
        end else begin
          rejected++;
        end
      end
      if (kind[1]) begin
        if (shard >= query.settings.shards || query.done_mask[shard]) begin
          done_errors++;
          set_flag(ERR_DONE, 0);
        end else begin
          query.done_mask[shard] = 1;
          query.done_count++;
          if (query.done_count == query.settings.shards) begin
            query.complete_by = engine_take + COMPLETION_CYCLES;
            complete(query);
          end
        end
      end
    endfunction

    // Latest cycle in which the engine takes a record of the beat accepted
    // in this cycle. Every record counts, since the bench cannot tell which
    // pass the filter, and so does every initialization ahead of it. After a
    // take in cycle T the next one comes in T + 2 or from T + 4, so a record
    // that arrives in T + 3 waits a cycle. A survivor ID read can hold a busy
    // engine for two cycles once in eleven, and only while some query waits
    // for its reads.
    function automatic longint unsigned next_take(longint unsigned earliest);
      longint unsigned take;
      if (engine_take + 2 * TAKE_CYCLES <= earliest) begin
        return earliest;
      end
      take = engine_take + TAKE_CYCLES;
      if (take < earliest + 1) begin
        take = earliest + 1;
      end
      if (pending_reads.size() > 0) begin
        take++;
      end
      return take;
    endfunction

    // An initialization enters the queue by its due cycle, so it is ahead of
    // the records that enter from then on and is taken from the cycle after.
    // Before that it may enter on either side of a record, which then counts
    // it as well.
    function automatic void take_record();
      longint unsigned take;
      while (init_due.size() > 0 && init_due[0] <= cycle + 1) begin
        engine_take = next_take(init_due.pop_front() + 1);
      end
      take = next_take(cycle + TAKE_CYCLES);
      if (init_due.size() > 0) begin
        take += TAKE_CYCLES;
      end
      engine_take = take;
    endfunction

    function automatic int score(tka_query query, bit [39:0] address);
      int sum;
      sum = 0;
      for (int i = 0; i < ELEMENTS; i++) begin
        sum += int'(query.vector[i]) * int'(memory.element(address, i));
      end
      return sum;
    endfunction

    function automatic void complete(tka_query query);
      tka_outcome outcome;
      int scores [$];
      bit [31:0] ids [$];
      int count;
      query.complete = 1;
      state[query.slot] = SLOT_COMPLETE;
      completions++;
      outcome = new();
      outcome.query = query;
      outcome.slot = query.slot;
      outcome.serial = query.serial;
      outcome.records_seen = 0;
      for (int leaf = 0; leaf < LEAVES; leaf++) begin
        bit [39:0] address;
        if (query.tree.distance[leaf] == DIST_EMPTY) begin
          continue;
        end
        address = vector_address(query.settings, query.tree.id[leaf]);
        outcome.reads.push_back(address);
        if (memory.read_fails(address)) begin
          read_errors++;
          set_flag(ERR_READ, 0);
          continue;
        end
        // insertion sort: higher score first, then the smaller id
        begin
          int value;
          int position;
          value = score(query, address);
          position = scores.size();
          for (int i = 0; i < scores.size(); i++) begin
            if (value > scores[i] || (value == scores[i] && query.tree.id[leaf] < ids[i])) begin
              position = i;
              break;
            end
          end
          scores.insert(position, value);
          ids.insert(position, query.tree.id[leaf]);
        end
      end
      outcome.reads_total = outcome.reads.size();
      count = (scores.size() < RESULTS) ? scores.size() : RESULTS;
      for (int i = 0; i < count; i++) begin
        outcome.records.push_back(make_result(query.slot, ids[i], scores[i], 0, i == count - 1));
      end
      if (count == 0) begin
        outcome.records.push_back(make_result(query.slot, 0, 0, 1, 1));
      end
      outcomes.push_back(outcome);
      if (outcome.reads.size() > 0) begin
        pending_reads.push_back(outcome);
      end
    endfunction

    function automatic void read_issued(bit [39:0] address);
      tka_outcome outcome;
      int found;
      if (pending_reads.size() == 0) begin
        fail($sformatf("read of %010h with no survivor waiting", address));
        return;
      end
      outcome = pending_reads[0];
      found = -1;
      for (int i = 0; i < outcome.reads.size(); i++) begin
        if (outcome.reads[i] == address) begin
          found = i;
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("read of %010h is not a survivor of slot %0d (query %0d)", address, outcome.slot,
                       outcome.serial));
        return;
      end
      outcome.reads.delete(found);
      if (outcome.reads.size() == 0) begin
        void'(pending_reads.pop_front());
      end
    endfunction

    function automatic void result(bit [63:0] value);
      tka_outcome outcome;
      bit [63:0] expected;
      if (outcomes.size() == 0) begin
        fail($sformatf("result with no query complete: %s", result_text(value)));
        return;
      end
      outcome = outcomes[0];
      expected = outcome.records[outcome.records_seen];
      if (value !== expected) begin
        fail($sformatf("result %0d of slot %0d (query %0d): got %s, expected %s", outcome.records_seen,
                       outcome.slot, outcome.serial, result_text(value), result_text(expected)));
      end
      outcome.records_seen++;
      results_seen++;
      if (outcome.records_seen == outcome.records.size() || value[62]) begin
        if (outcome.records_seen != outcome.records.size()) begin
          fail($sformatf("slot %0d (query %0d) ended after %0d results, expected %0d", outcome.slot,
                         outcome.serial, outcome.records_seen, outcome.records.size()));
        end
        void'(outcomes.pop_front());
        queries++;
        outcome.last_cycle = cycle;
        if (state[outcome.slot] == SLOT_COMPLETE) begin
          state[outcome.slot] = SLOT_IDLE;
          idle_since[outcome.slot] = cycle;
        end
      end
    endfunction

    // presented is the cycle in which the message first stood on the port
    function automatic void bound_message(bit [63:0] value, longint unsigned presented);
      int slot;
      bit [15:0] bound;
      tka_query query;
      bit seen;
      slot = value[21:16];
      bound = value[15:0];
      bounds_sent++;
      if (value[63:22] != 0) begin
        fail($sformatf("bound message %016h has bits 63:22 set", value));
      end
      query = current[slot];
      if (query == null) begin
        fail($sformatf("bound message %04h for slot %0d, which has no query", bound, slot));
        return;
      end
      seen = 0;
      foreach (query.bounds[i]) begin
        if (query.bounds[i] == bound) begin
          seen = 1;
        end
      end
      if (!seen) begin
        fail($sformatf("bound message %04h for slot %0d is no bound of its query %0d", bound, slot,
                       query.serial));
      end
      if (bound >= query.last_message || query.last_message - bound < query.settings.step) begin
        fail($sformatf("bound message %04h for slot %0d after %04h with step %0d", bound, slot,
                       query.last_message, query.settings.step));
      end
      if (query.complete && presented > query.complete_by) begin
        fail($sformatf("bound message %04h for slot %0d first presented %0d cycles after its completion",
                       bound, slot, presented - query.complete_by));
      end
      query.last_message = bound;
      query.messages++;
      query.last_change = cycle;
    endfunction

    // a bound at least STEP below the last one sent must go out while the
    // query is active
    function automatic void check_bounds_sent(longint unsigned patience);
      for (int i = 0; i < SLOTS; i++) begin
        tka_query query;
        bit [15:0] bound;
        query = current[i];
        if (state[i] != SLOT_ACTIVE || query == null || cycle < query.last_change + patience) begin
          continue;
        end
        bound = query.tree.bound();
        if (bound < query.last_message && query.last_message - bound >= query.settings.step) begin
          fail($sformatf("slot %0d bound %04h not sent %0d cycles after it fell, last message %04h, step %0d",
                         i, bound, cycle - query.last_change, query.last_message, query.settings.step));
          query.last_change = cycle;
        end
      end
    endfunction

    function automatic int live_queries();
      int count;
      count = 0;
      for (int i = 0; i < SLOTS; i++) begin
        if (state[i] != SLOT_IDLE || loading[i] != null) begin
          count++;
        end
      end
      return count;
    endfunction

    function automatic bit [63:0] active_slots();
      bit [63:0] mask;
      mask = '0;
      for (int i = 0; i < SLOTS; i++) begin
        mask[i] = state[i] == SLOT_ACTIVE;
      end
      return mask;
    endfunction

    // status words read at a quiet moment against the counts
    function automatic void check_status_words(bit [31:0] words [STAT_WORDS], string where);
      longint unsigned drops;
      bit [63:0] active;
      active = {words[STAT_ACTIVE_HI], words[STAT_ACTIVE_LO]};
      if (words[STAT_RECORDS] != 32'(records)) begin
        fail($sformatf("%s: STAT_RECORDS %0d, expected %0d", where, words[STAT_RECORDS], records));
      end
      if (words[STAT_INSERTED] != 32'(inserted)) begin
        fail($sformatf("%s: STAT_INSERTED %0d, expected %0d", where, words[STAT_INSERTED], inserted));
      end
      if (words[STAT_DONE_ERRORS] != 32'(done_errors)) begin
        fail($sformatf("%s: STAT_DONE_ERRORS %0d, expected %0d", where, words[STAT_DONE_ERRORS],
                       done_errors));
      end
      if (words[STAT_BOUNDS] != 32'(bounds_sent)) begin
        fail($sformatf("%s: STAT_BOUNDS %0d, expected %0d", where, words[STAT_BOUNDS], bounds_sent));
      end
      if (words[STAT_QUERIES] != 32'(queries)) begin
        fail($sformatf("%s: STAT_QUERIES %0d, expected %0d", where, words[STAT_QUERIES], queries));
      end
      if (words[STAT_READ_ERRORS] != 32'(read_errors)) begin
        fail($sformatf("%s: STAT_READ_ERRORS %0d, expected %0d", where, words[STAT_READ_ERRORS],
                       read_errors));
      end
      if (active != active_slots()) begin
        fail($sformatf("%s: active slots %016h, expected %016h", where, active, active_slots()));
      end

      // records near a completion may be counted as inactive, late or
      // filtered, so only the sums are bounded.
      if (words[STAT_INACTIVE] < certain_inactive) begin
        fail($sformatf("%s: STAT_INACTIVE %0d, expected at least %0d", where, words[STAT_INACTIVE],
                       certain_inactive));
      end
      if (longint'(words[STAT_INACTIVE]) + words[STAT_LATE] > certain_inactive + unsure_records) begin
        fail($sformatf("%s: STAT_INACTIVE %0d + STAT_LATE %0d, expected at most %0d", where,
                       words[STAT_INACTIVE], words[STAT_LATE], certain_inactive + unsure_records));
      end
      drops = longint'(words[STAT_INACTIVE]) + words[STAT_LATE] + words[STAT_FILTERED];
      if (drops < certain_inactive + unsure_records) begin
        fail($sformatf("%s: %0d records dropped, expected at least %0d", where, drops,
                       certain_inactive + unsure_records));
      end
      if (words[STAT_FILTERED] > rejected + unsure_candidates) begin
        fail($sformatf("%s: STAT_FILTERED %0d, expected at most %0d", where, words[STAT_FILTERED],
                       rejected + unsure_candidates));
      end
    endfunction

    function automatic void check_flags(bit [3:0] seen, string where);
      for (int i = 0; i < 4; i++) begin
        if (flags_unsure[i]) begin
          continue;
        end
        if (seen[i] != flags[i]) begin
          fail($sformatf("%s: error flags %04b, expected %04b (bit %0d)", where, seen, flags, i));
        end
      end
    endfunction

    function automatic void flags_cleared(bit [3:0] mask);
      flags &= ~mask;
      flags_unsure &= ~mask;
    endfunction
  endclass

  // the models that the bench and the fabric share
  tka_memory memory;
  tka_reference model;

endpackage
