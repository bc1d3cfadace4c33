// Huntite-VSU reference model

package vsu_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int NUM_BATCHES = 20;
  localparam int QUEUE_ENTRIES = 32;
  localparam int LATENCY = 7;
  localparam int MAX_STATES = 64;
  localparam int HISTORY = 64;

  localparam bit [1:0] OP_MISS = 2'd0;
  localparam bit [1:0] OP_HIT = 2'd1;
  localparam bit [1:0] OP_WRITE = 2'd2;
  localparam bit [1:0] OP_READ = 2'd3;

  localparam bit [1:0] KIND_VICTIM = 2'd0;
  localparam bit [1:0] KIND_HIT = 2'd1;
  localparam bit [1:0] KIND_CONFIG = 2'd2;
  localparam bit [1:0] KIND_ERROR = 2'd3;

  localparam bit [7:0] REG_ID = 8'h00;
  localparam bit [7:0] REG_ENABLE = 8'h01;
  localparam bit [7:0] REG_WEIGHT = 8'h02;
  localparam bit [7:0] REG_BOUNDS = 8'h03;
  localparam bit [7:0] REG_EPOCH = 8'h04;
  localparam bit [7:0] REG_THRESHOLD = 8'h05;
  localparam bit [7:0] REG_AGE_LIMIT = 8'h06;
  localparam bit [7:0] REG_WQ_HIGH = 8'h07;
  localparam bit [7:0] REG_STATUS = 8'h0A;
  localparam bit [7:0] REG_REFUSED = 8'h0B;

  localparam bit [63:0] ID_VALUE = {32'h5653_5531, 16'h0, 8'(NUM_BATCHES), 8'h01};

  // Words

  typedef struct {
    bit [1:0]       op;
    bit             miss_cxl;
    bit [2:0]       hit_way;
    bit [7:0]       chance;
    bit [20:0]      set;
    bit [7:0]       valid;
    bit [7:0]       dirty;
    bit [7:0]       cxl;
    bit [7:0][15:0] tag;
    bit [7:0][2:0]  age;
    bit [7:0]       addr;
    bit [63:0]      data;
  } lookup_t;

  typedef struct {
    bit [1:0]      kind;
    bit [3:0]      seq;
    bit            held;
    bit [2:0]      way;
    bit            victim_valid;
    bit            victim_dirty;
    bit            victim_cxl;
    bit            writeback;
    bit [4:0]      batch;
    bit [7:0][2:0] age;
    bit [7:0]      chance_used;
    bit [7:0]      chance;
    bit [20:0]     set;
  } decision_t;

  typedef struct {
    bit [2:0]      victim;
    bit [7:0]      used;
    bit [7:0]      chance;
    bit [7:0][2:0] age;
  } choice_t;

  function automatic lookup_t decode_lookup(bit [207:0] word);
    lookup_t lookup;
    lookup.op = word[207:206];
    lookup.miss_cxl = word[205];
    lookup.hit_way = word[203:201];
    lookup.chance = {word[204:201], word[179:176]};
    lookup.set = word[200:180];
    for (int w = 0; w < 8; w++) begin
      lookup.tag[w] = word[22*w +: 16];
      lookup.valid[w] = word[22*w + 16];
      lookup.dirty[w] = word[22*w + 17];
      lookup.cxl[w] = word[22*w + 18];
      lookup.age[w] = word[22*w + 19 +: 3];
    end
    lookup.addr = word[71:64];
    lookup.data = word[63:0];
    return lookup;
  endfunction

  function automatic bit [207:0] encode_lookup(lookup_t lookup);
    bit [207:0] word;
    word = '0;
    word[207:206] = lookup.op;
    word[205] = lookup.miss_cxl;
    word[204] = lookup.chance[7];
    word[203:201] = (lookup.op == OP_MISS) ? lookup.chance[6:4] : lookup.hit_way;
    word[200:180] = lookup.set;
    word[179:176] = lookup.chance[3:0];
    for (int w = 0; w < 8; w++) begin
      word[22*w +: 16] = lookup.tag[w];
      word[22*w + 16] = lookup.valid[w];
      word[22*w + 17] = lookup.dirty[w];
      word[22*w + 18] = lookup.cxl[w];
      word[22*w + 19 +: 3] = lookup.age[w];
    end
    return word;
  endfunction

  function automatic decision_t decode_decision(bit [79:0] word);
    decision_t decision;
    decision.kind = word[79:78];
    decision.seq = word[77:74];
    decision.held = word[73];
    decision.way = word[72:70];
    decision.victim_valid = word[69];
    decision.victim_dirty = word[68];
    decision.victim_cxl = word[67];
    decision.writeback = word[66];
    decision.batch = word[65:61];
    for (int w = 0; w < 8; w++) begin
      decision.age[w] = word[37 + 3*w +: 3];
    end
    decision.chance_used = word[36:29];
    decision.chance = word[28:21];
    decision.set = word[20:0];
    return decision;
  endfunction

  function automatic bit [79:0] encode_decision(decision_t decision);
    bit [79:0] word;
    word = '0;
    word[79:78] = decision.kind;
    word[77:74] = decision.seq;
    word[73] = decision.held;
    word[72:70] = decision.way;
    word[69] = decision.victim_valid;
    word[68] = decision.victim_dirty;
    word[67] = decision.victim_cxl;
    word[66] = decision.writeback;
    word[65:61] = decision.batch;
    for (int w = 0; w < 8; w++) begin
      word[37 + 3*w +: 3] = decision.age[w];
    end
    word[36:29] = decision.chance_used;
    word[28:21] = decision.chance;
    word[20:0] = decision.set;
    return word;
  endfunction

  // Set index helpers

  function automatic int state_bank(bit [20:0] set);
    return int'(set[1:0] ^ set[3:2] ^ set[5:4] ^ set[7:6] ^ set[9:8] ^ set[11:10]);
  endfunction

  function automatic int state_entry(bit [20:0] set);
    return state_bank(set) * 256 + int'(set[9:2]);
  endfunction

  function automatic int sample_group(bit [20:0] set);
    if (set[6:3] == 4'd0 && set[2:0] <= 3'd4) begin
      return int'(set[2:0]);
    end
    return -1;
  endfunction

  function automatic void group_bounds(int group, output int lower, output int upper);
    case (group)
      0: begin lower = 0; upper = 0; end
      1: begin lower = 0; upper = 2; end
      2: begin lower = 2; upper = 4; end
      3: begin lower = 4; upper = 6; end
      default: begin lower = 6; upper = 8; end
    endcase
  endfunction

  function automatic bit [32:0] way_row(bit [15:0] tag, bit [20:0] set);
    return {tag, set[20:4]};
  endfunction

  // Selection

  function automatic bit [7:0][2:0] promote(bit [7:0][2:0] age, int way);
    bit [7:0][2:0] result;
    result = age;
    for (int w = 0; w < 8; w++) begin
      if (age[w] < age[way]) begin
        result[w] = age[w] + 3'd1;
      end
    end
    result[way] = 3'd0;
    return result;
  endfunction

  function automatic bit [7:0] candidate_ways(bit [7:0] cxl, int lower, int upper);
    int cxl_ways;
    cxl_ways = $countones(cxl);
    if (cxl_ways > upper) begin
      return cxl;
    end
    if (cxl_ways < lower) begin
      return ~cxl;
    end
    return 8'hFF;
  endfunction

  function automatic choice_t select_victim(bit [7:0] valid, bit [7:0] dirty, bit [7:0] cxl,
                                            bit [7:0][2:0] age, bit [7:0] chance,
                                            int lower, int upper, int weight, bit [3:0] enable,
                                            int level_q, bit [7:0] unmatched);
    choice_t choice;
    bit [7:0] candidates;
    int key [8];
    int order [8];
    int count;
    int victim;
    bit found;

    choice.used = '0;
    victim = -1;

    // take the lowest invalid way
    for (int w = 7; w >= 0; w--) begin
      if (!valid[w]) begin
        victim = w;
      end
    end

    if (victim < 0) begin
      candidates = candidate_ways(cxl, lower, upper);

      // rank by cost, then older first, then lower way
      count = 0;
      for (int w = 0; w < 8; w++) begin
        if (candidates[w]) begin
          int cost;
          cost = 7 - int'(age[w]);
          if (cxl[w]) begin
            cost += weight;
          end
          if (dirty[w]) begin
            cost += 8;
            if (enable[3]) begin
              cost += 2 * level_q;
            end
            if (enable[2] && unmatched[w]) begin
              cost += 8;
            end
          end
          key[count] = cost * 64 + (7 - int'(age[w])) * 8 + w;
          order[count] = w;
          count++;
        end
      end
      for (int i = 1; i < count; i++) begin
        for (int j = i; j > 0 && key[j] < key[j-1]; j--) begin
          int swap_key;
          int swap_way;
          swap_key = key[j];
          key[j] = key[j-1];
          key[j-1] = swap_key;
          swap_way = order[j];
          order[j] = order[j-1];
          order[j-1] = swap_way;
        end
      end

      // pass over protected lines once
      found = 1'b0;
      for (int i = 0; i < count && !found; i++) begin
        int w;
        w = order[i];
        if (enable[1] && dirty[w] && cxl[w] && chance[w]) begin
          choice.used[w] = 1'b1;
        end else begin
          victim = w;
          found = 1'b1;
        end
      end
      if (!found) begin
        victim = order[0];
        choice.used[victim] = 1'b0;
      end
    end

    choice.victim = 3'(victim);
    choice.chance = (chance & ~choice.used) | (8'd1 << victim);
    choice.age = promote(age, victim);
    return choice;
  endfunction

  // Configuration registers

  class vsu_registers;
    bit [3:0]  enable;
    bit [3:0]  weight;
    bit [3:0]  lower;
    bit [3:0]  upper;
    bit [15:0] epoch;
    bit [5:0]  threshold;
    bit [15:0] age_limit;
    bit [6:0]  wq_high;

    function new();
      reset();
    endfunction

    function void reset();
      enable = 4'hF;
      weight = 4'd4;
      lower = 4'd0;
      upper = 4'd8;
      epoch = 16'd4096;
      threshold = 6'd16;
      age_limit = 16'd1024;
      wq_high = 7'd96;
    endfunction

    function bit [63:0] value(bit [7:0] addr);
      case (addr)
        REG_ID: return ID_VALUE;
        REG_ENABLE: return 64'(enable);
        REG_WEIGHT: return 64'(weight);
        REG_BOUNDS: return {52'd0, upper, 4'd0, lower};
        REG_EPOCH: return 64'(epoch);
        REG_THRESHOLD: return 64'(threshold);
        REG_AGE_LIMIT: return 64'(age_limit);
        REG_WQ_HIGH: return 64'(wq_high);
        default: return 64'd0;
      endcase
    endfunction

    // store the field bits of a write, clamped to their range
    function void write(bit [7:0] addr, bit [63:0] data);
      case (addr)
        REG_ENABLE: enable = data[3:0];
        REG_WEIGHT: weight = data[3:0];
        REG_BOUNDS: begin
          lower = (data[3:0] > 4'd8) ? 4'd8 : data[3:0];
          upper = (data[11:8] > 4'd8) ? 4'd8 : data[11:8];
        end
        REG_EPOCH: epoch = (data[15:0] < 16'd64) ? 16'd64 : data[15:0];
        REG_THRESHOLD: begin
          if (data[5:0] < 6'd1) begin
            threshold = 6'd1;
          end else if (data[5:0] > 6'd32) begin
            threshold = 6'd32;
          end else begin
            threshold = data[5:0];
          end
        end
        REG_AGE_LIMIT: age_limit = (data[15:0] < 16'd16) ? 16'd16 : data[15:0];
        REG_WQ_HIGH: wq_high = data[6:0];
        default: ;
      endcase
    endfunction
  endclass

  // Sampler

  class vsu_sampler;
    int count;
    int access [5];
    int cost [5];

    function new();
      reset();
    endfunction

    function void reset();
      count = 0;
      for (int g = 0; g < 5; g++) begin
        access[g] = 0;
        cost[g] = 0;
      end
    endfunction

    // count one hit or miss and return the winner at an epoch end (-1 for none, -2 mid-epoch)
    function int count_lookup(bit [20:0] set, bit miss, bit miss_cxl, int weight, int epoch_length);
      int group;
      int winner;
      group = sample_group(set);
      if (group >= 0) begin
        if (access[group] < 65535) begin
          access[group]++;
        end
        if (miss) begin
          cost[group] += miss_cxl ? weight : 1;
          if (cost[group] > 20'hFFFFF) begin
            cost[group] = 20'hFFFFF;
          end
        end
      end
      count++;
      if (count != epoch_length) begin
        return -2;
      end

      // cross-multiply, with ties to the lower group
      winner = -1;
      for (int g = 0; g < 5; g++) begin
        if (access[g] > 0) begin
          if (winner < 0) begin
            winner = g;
          end else if (longint'(cost[g]) * longint'(access[winner]) <
                       longint'(cost[winner]) * longint'(access[g])) begin
            winner = g;
          end
        end
      end
      reset();
      return winner;
    endfunction
  endclass

  // Batch table

  typedef struct {
    bit        open;
    bit [32:0] row;
    bit        cxl_home;
    int        count;
    bit [31:0] mask;
    int        open_edge;
    int        inst;
    int        newest;
  } slot_t;

  typedef struct {
    int inst;
    int newest;
    int count;
    int clock_edge;
    int order_low;
    int order_high;
  } closed_t;

  typedef struct {
    int        id;
    int        clock_edge;
    int        channel;
    bit [32:0] row;
    bit        cxl_home;
    bit [4:0]  offset;
    int        slot;
    bit [37:0] line;
  } alloc_t;

  class vsu_table;
    slot_t   slot [NUM_BATCHES];
    closed_t closed [$];
    int      delta;
    int      denied_left;
    int      denied_size;

    function new(int age_delta);
      delta = age_delta;
      denied_left = -1;
      denied_size = 0;
      for (int s = 0; s < NUM_BATCHES; s++) begin
        slot[s].open = 1'b0;
        slot[s].row = '0;
        slot[s].cxl_home = 1'b0;
        slot[s].count = 0;
        slot[s].mask = '0;
        slot[s].open_edge = 0;
        slot[s].inst = -1;
        slot[s].newest = -1;
      end
    endfunction

    function vsu_table copy();
      vsu_table other;
      other = new(delta);
      other.slot = slot;
      other.closed = closed;
      other.denied_left = denied_left;
      other.denied_size = denied_size;
      return other;
    endfunction

    // merge tables that differ only in close edges, which bound timing alone
    function void merge(vsu_table other);
      for (int i = 0; i < closed.size(); i++) begin
        if (other.closed[i].clock_edge > closed[i].clock_edge) closed[i].clock_edge = other.closed[i].clock_edge;
      end
      if (other.denied_left != denied_left) denied_left = -1;
    endfunction

    function bit same(vsu_table other);
      if (other.delta != delta || other.closed.size() != closed.size()) begin
        return 1'b0;
      end
      for (int s = 0; s < NUM_BATCHES; s++) begin
        if (slot[s].open != other.slot[s].open) begin
          return 1'b0;
        end
        if (slot[s].open && (slot[s].inst != other.slot[s].inst ||
                             slot[s].count != other.slot[s].count ||
                             slot[s].mask != other.slot[s].mask ||
                             slot[s].newest != other.slot[s].newest)) begin
          return 1'b0;
        end
      end
      for (int i = 0; i < closed.size(); i++) begin
        if (closed[i].inst != other.closed[i].inst || closed[i].count != other.closed[i].count ||
            closed[i].newest != other.closed[i].newest ||
            closed[i].order_low != other.closed[i].order_low || closed[i].order_high != other.closed[i].order_high) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    function int match(bit [32:0] row, bit cxl_home);
      for (int s = 0; s < NUM_BATCHES; s++) begin
        if (slot[s].open && slot[s].row == row && slot[s].cxl_home == cxl_home) begin
          return s;
        end
      end
      return -1;
    endfunction

    function int open_count();
      int total;
      total = 0;
      for (int s = 0; s < NUM_BATCHES; s++) begin
        if (slot[s].open) begin
          total++;
        end
      end
      return total;
    endfunction

    function int closed_descriptors();
      int total;
      total = 0;
      foreach (closed[i]) begin
        total += closed[i].count;
      end
      return total;
    endfunction

    // find the oldest open slot, optionally only those at the threshold or age limit
    function int oldest(int clock_edge, bit eligible_only, int threshold, int age_limit, bit [NUM_BATCHES-1:0] exclude);
      int best;
      best = -1;
      for (int s = 0; s < NUM_BATCHES; s++) begin
        if (slot[s].open && !exclude[s]) begin
          bit eligible;
          eligible = !eligible_only || slot[s].count >= threshold ||
                     (clock_edge - 1 - slot[s].open_edge) >= age_limit + delta;
          if (eligible && (best < 0 || saturated_age(s, clock_edge) > saturated_age(best, clock_edge))) begin
            best = s;
          end
        end
      end
      return best;
    endfunction

    // The age of a batch stops at 65535, and then equal ages go to the lower slot.
    function int saturated_age(int s, int clock_edge);
      int age;
      age = clock_edge - 1 - slot[s].open_edge - delta;
      return (age > 65535) ? 65535 : age;
    endfunction

    function void open_slot(int s, alloc_t alloc);
      slot[s].open = 1'b1;
      slot[s].row = alloc.row;
      slot[s].cxl_home = alloc.cxl_home;
      slot[s].count = 1;
      slot[s].mask = 32'd1 << alloc.offset;
      slot[s].open_edge = alloc.clock_edge;
      slot[s].inst = alloc.id;
      slot[s].newest = alloc.id;
    endfunction

    function closed_t close_record(int s, int clock_edge, int order_low, int order_high);
      closed_t record;
      record.inst = slot[s].inst;
      record.newest = slot[s].newest;
      record.count = slot[s].count;
      record.clock_edge = clock_edge;
      record.order_low = order_low;
      record.order_high = order_high;
      return record;
    endfunction

    // run one edge of allocation and closes, and return 0 when an observed slot disagrees
    function bit step(int clock_edge, int threshold, alloc_t allocs [$], int further);
      bit [NUM_BATCHES-1:0] free_before;
      bit [NUM_BATCHES-1:0] taken;
      bit [NUM_BATCHES-1:0] opened;
      int pre_match [2];
      int used_slot [2];
      int append_inst [NUM_BATCHES];
      int append_low [NUM_BATCHES];
      int append_high [NUM_BATCHES];
      int further_inst;
      closed_t edge_closes [$];

      for (int s = 0; s < NUM_BATCHES; s++) begin
        free_before[s] = !slot[s].open;
        append_inst[s] = -1;
        append_low[s] = 3;
        append_high[s] = -1;
      end
      taken = '0;
      opened = '0;
      further_inst = (further >= 0) ? slot[further].inst : -1;
      for (int k = 0; k < 2; k++) begin
        pre_match[k] = (k < allocs.size()) ? match(allocs[k].row, allocs[k].cxl_home) : -1;
        used_slot[k] = -1;
      end

      // allocate channel 0 first, then channel 1
      for (int k = 0; k < allocs.size(); k++) begin
        alloc_t alloc;
        int found;
        int target;
        alloc = allocs[k];
        found = match(alloc.row, alloc.cxl_home);
        if (found >= 0 && !slot[found].mask[alloc.offset]) begin
          target = found;
          slot[target].count++;
          slot[target].mask[alloc.offset] = 1'b1;
          slot[target].newest = alloc.id;
          if (!opened[target]) begin
            append_inst[target] = slot[target].inst;
            if (alloc.channel < append_low[target]) append_low[target] = alloc.channel;
            if (alloc.channel > append_high[target]) append_high[target] = alloc.channel;
          end
        end else if (found >= 0) begin
          target = found;
          edge_closes.push_back(close_record(target, clock_edge, alloc.channel, alloc.channel));
          open_slot(target, alloc);
          opened[target] = 1'b1;
          append_inst[target] = -1;
        end else begin
          target = -1;
          for (int s = 0; s < NUM_BATCHES && target < 0; s++) begin
            if (free_before[s] && !taken[s]) begin
              target = s;
            end
          end
          if (target >= 0) begin
            taken[target] = 1'b1;
          end else begin
            bit [NUM_BATCHES-1:0] exclude;
            exclude = '0;
            for (int j = 0; j < 2; j++) begin
              if (j != k && pre_match[j] >= 0) exclude[pre_match[j]] = 1'b1;
              if (j < k && used_slot[j] >= 0) exclude[used_slot[j]] = 1'b1;
            end
            exclude |= opened;
            target = oldest(clock_edge, 1'b0, 0, 0, exclude);
            if (target < 0) begin
              return 1'b0;
            end
            edge_closes.push_back(close_record(target, clock_edge, alloc.channel, alloc.channel));
            append_inst[target] = -1;
          end
          open_slot(target, alloc);
          opened[target] = 1'b1;
        end
        used_slot[k] = target;
        if (target != alloc.slot) begin
          return 1'b0;
        end
      end

      // count closes after both appends
      for (int s = 0; s < NUM_BATCHES; s++) begin
        if (append_inst[s] >= 0 && slot[s].open && slot[s].inst == append_inst[s] &&
            slot[s].count >= threshold) begin
          edge_closes.push_back(close_record(s, clock_edge, append_low[s], append_high[s]));
          slot[s].open = 1'b0;
        end
      end

      // apply the one further close, unless it closed for another reason
      if (further >= 0 && slot[further].open && slot[further].inst == further_inst) begin
        edge_closes.push_back(close_record(further, clock_edge, 2, 2));
        slot[further].open = 1'b0;
      end

      foreach (edge_closes[i]) begin
        closed.push_back(edge_closes[i]);
      end
      return 1'b1;
    endfunction
  endclass

  // Records kept per lookup and descriptor

  typedef struct {
    int        clock_edge;
    int        channel;
    lookup_t   lookup;
    bit [3:0]  enable;
    int        weight;
    int        lower;
    int        upper;
    bit [63:0] config_value;
    bit [79:0] expected_word;
    bit        fixed_word;
    bit        read_status;
    bit        read_refused;
    int        refused_low;
    bit [3:0]  seq;
    bit        chance_from_word;
  } accepted_t;

  typedef struct {
    int        id;
    int        clock_edge;
    int        channel;
    bit [37:0] line;
    bit        cxl_home;
    int        slot;
  } descriptor_t;

  typedef struct {
    int        clock_edge;
    bit [63:0] data;
  } drain_t;

  typedef struct {
    int clock_edge;
    int lower;
    int upper;
    bit written;
  } bounds_event_t;

  typedef struct {
    int clock_edge;
    int threshold;
    int age_limit;
  } writeback_setting_t;

  typedef struct {
    int start;
    int stop;
    int low;
    int high;
  } level_window_t;

  typedef struct {
    bit        valid;
    bit [10:0] tag;
    bit [7:0][2:0] age;
    bit [7:0]  chance;
    int        last_edge;
  } entry_t;

  // The model

  class vsu_model;
    // reporting
    int    errors;
    int    notes;
    int    edge_now;
    string test_name;
    bit    trace_descriptors;

    // configuration and sampler
    vsu_registers registers;
    vsu_sampler   sampler;
    bounds_event_t bounds_events [$];
    writeback_setting_t writeback_settings [$];
    level_window_t level_windows [$];
    int    level_steady;
    int    sampler_switches;
    int    epochs_ended;
    int    epoch_end_edge;
    int    epoch_end_channel;

    // set state, one table of entries per pseudo-channel
    entry_t entries [2][int];

    // lookups awaiting their decision, and the count of lookups accepted since the core reset
    accepted_t pending [2][$];
    bit [3:0]  seq_count [2];

    // decision counters
    int decisions [2];
    int victims;
    int hits;
    int configs;
    int error_words;
    int writebacks;
    int refused_seen;
    int refused_possible;
    int refused_total;
    int held_count;
    int loose_checks;
    int level_loose_checks;
    int latency_max;

    // descriptors
    int next_id;
    descriptor_t outstanding [int];
    // Keep the per-slot lists in an associative array. In a fixed array of NUM_BATCHES queues, the
    // simulator's bounds guard makes push_back replace the whole list when NUM_BATCHES is not a power of two.
    int slot_fifo [int][$];
    // A local line and a CXL line can share an address, so the class is part of the key.
    int line_queue [bit [38:0]][$];
    alloc_t allocs [$];
    drain_t drains [$];
    int allocated_before_edge;
    int created_total;
    int drained_total;
    int discarded_total;
    int left_count;
    int chunk_remaining [$];
    int chunk_slot;
    bit chunk_active;
    int last_chunk_end_edge;
    int last_transfer_edge;
    int chunks_checked;

    // table states
    vsu_table states [$];
    bit   lost;
    int   lost_edges;
    int   lost_entries;
    int   resyncs;
    int   max_states;
    int   branch_edges;
    bit [2:0] delta_alive;
    int   processed_edge;

    // port history, indexed by edge modulo HISTORY
    bit   ready_history [HISTORY];
    bit   wb_ready_history [HISTORY];
    bit   transfer_history [HISTORY];
    bit   sure_high [HISTORY];
    bit   sure_low [HISTORY];
    int   history_edge;
    int   ready_rise_edge;
    int   ready_checks;
    bit   ready_high_flagged = 1'b0;
    bit   ready_low_flagged = 1'b0;
    bit   overflow_flagged = 1'b0;

    // backlog snapshot for the drain figure
    int   snapshot_edge;
    int   snapshot_count;
    bit   snapshot_taken;
    bit   snapshot_agreed;

    function new(string name);
      test_name = name;
      trace_descriptors = 1'b0;
      errors = 0;
      notes = 0;
      edge_now = 0;
      registers = new();
      sampler = new();
      level_steady = 0;
      sampler_switches = 0;
      epochs_ended = 0;
      epoch_end_edge = -1;
      epoch_end_channel = -1;
      for (int c = 0; c < 2; c++) begin
        decisions[c] = 0;
      end
      victims = 0;
      hits = 0;
      configs = 0;
      error_words = 0;
      writebacks = 0;
      refused_seen = 0;
      refused_possible = 0;
      refused_total = 0;
      held_count = 0;
      loose_checks = 0;
      level_loose_checks = 0;
      latency_max = 0;
      next_id = 0;
      created_total = 0;
      drained_total = 0;
      discarded_total = 0;
      chunks_checked = 0;
      lost_edges = 0;
      lost_entries = 0;
      resyncs = 0;
      max_states = 0;
      branch_edges = 0;
      delta_alive = 3'b111;
      ready_checks = 0;
      snapshot_edge = -1;
      snapshot_count = 0;
      snapshot_taken = 1'b0;
      snapshot_agreed = 1'b1;
      clear_state(0);
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= 40) begin
        $display("ERROR [edge %0d] %s", edge_now, message);
      end
    endfunction

    function void note(string message);
      notes++;
      if (notes <= 40) begin
        $display("NOTE  [edge %0d] %s", edge_now, message);
      end
    endfunction

    // discard everything that a core reset clears
    function void clear_state(int clock_edge);
      registers.reset();
      sampler.reset();
      bounds_events.delete();
      add_bounds_event(-1000000, 0, 8, 1'b1);
      writeback_settings.delete();
      writeback_settings.push_back('{clock_edge: -1000000, threshold: 16, age_limit: 1024});
      for (int c = 0; c < 2; c++) begin
        entries[c].delete();
        pending[c].delete();
        seq_count[c] = 4'd0;
      end
      foreach (outstanding[id]) begin
        discarded_total++;
      end
      outstanding.delete();
      slot_fifo.delete();
      line_queue.delete();
      allocs.delete();
      drains.delete();
      allocated_before_edge = 0;
      left_count = 0;
      chunk_remaining.delete();
      chunk_active = 1'b0;
      chunk_slot = -1;
      last_chunk_end_edge = clock_edge - 100;
      last_transfer_edge = clock_edge - 100;
      refused_seen = 0;
      refused_possible = 0;
      lost = 1'b0;
      fresh_states();
      processed_edge = clock_edge;
      history_edge = clock_edge;
      for (int i = 0; i < HISTORY; i++) begin
        ready_history[i] = 1'b0;
        wb_ready_history[i] = 1'b0;
        transfer_history[i] = 1'b0;
        sure_high[i] = 1'b0;
        sure_low[i] = 1'b0;
      end
      ready_rise_edge = -1;
    endfunction

    function void fresh_states();
      states.delete();
      for (int d = 0; d < 3; d++) begin
        if (delta_alive[d]) begin
          vsu_table table_state;
          table_state = new(d - 1);
          states.push_back(table_state);
        end
      end
    endfunction

    // Configuration timelines

    function void bounds_in_use(int clock_edge, output int lower, output int upper);
      int best;
      best = -1;
      foreach (bounds_events[i]) begin
        if (bounds_events[i].clock_edge <= clock_edge) begin
          if (best < 0 || bounds_events[i].clock_edge > bounds_events[best].clock_edge ||
              (bounds_events[i].clock_edge == bounds_events[best].clock_edge && bounds_events[i].written)) begin
            best = i;
          end
        end
      end
      lower = (best < 0) ? 0 : bounds_events[best].lower;
      upper = (best < 0) ? 8 : bounds_events[best].upper;
    endfunction

    function void add_bounds_event(int clock_edge, int lower, int upper, bit written);
      bounds_events.push_back('{clock_edge: clock_edge, lower: lower, upper: upper, written: written});
      while (bounds_events.size() > 16) begin
        void'(bounds_events.pop_front());
      end
    endfunction

    function void writeback_setting(int clock_edge, output int threshold, output int age_limit);
      threshold = writeback_settings[0].threshold;
      age_limit = writeback_settings[0].age_limit;
      foreach (writeback_settings[i]) begin
        if (writeback_settings[i].clock_edge <= clock_edge) begin
          threshold = writeback_settings[i].threshold;
          age_limit = writeback_settings[i].age_limit;
        end
      end
      while (writeback_settings.size() > 1 && writeback_settings[1].clock_edge <= clock_edge - 16) begin
        void'(writeback_settings.pop_front());
      end
    endfunction

    // widen the level range for a while after a change of the write-queue level
    function void level_change(int clock_edge, int old_level, int new_level, int settle_edges);
      level_windows.push_back('{start: clock_edge, stop: clock_edge + settle_edges,
                                low: (old_level < new_level) ? old_level : new_level,
                                high: (old_level > new_level) ? old_level : new_level});
      level_steady = new_level;
    endfunction

    function void level_range(int clock_edge, output int low, output int high);
      bit covered;
      covered = 1'b0;
      low = 127;
      high = 0;
      foreach (level_windows[i]) begin
        if (clock_edge >= level_windows[i].start && clock_edge <= level_windows[i].stop) begin
          covered = 1'b1;
          if (level_windows[i].low < low) low = level_windows[i].low;
          if (level_windows[i].high > high) high = level_windows[i].high;
        end
      end
      if (!covered) begin
        low = level_steady;
        high = level_steady;
      end
    endfunction

    // Lookups accepted at one edge

    function accepted_t make_record(int clock_edge, int channel, bit [207:0] word);
      accepted_t record;
      lookup_t lookup;
      int group;
      lookup = decode_lookup(word);
      record.clock_edge = clock_edge;
      record.channel = channel;
      record.lookup = lookup;
      record.enable = registers.enable;
      record.weight = int'(registers.weight);
      bounds_in_use(clock_edge, record.lower, record.upper);
      group = sample_group(lookup.set);
      if (group >= 0) begin
        group_bounds(group, record.lower, record.upper);
      end
      record.config_value = '0;
      record.expected_word = '0;
      record.fixed_word = 1'b0;
      record.read_status = 1'b0;
      record.read_refused = 1'b0;
      record.refused_low = refused_seen;
      record.seq = seq_count[channel];
      record.chance_from_word = 1'b0;
      seq_count[channel]++;
      return record;
    endfunction

    function void accept_edge(int clock_edge, bit take0, bit [207:0] word0, bit take1, bit [207:0] word1);
      accepted_t record [2];
      bit take [2];
      int epoch_length;
      int weight;
      bit sampler_on;
      edge_now = clock_edge;
      take[0] = take0;
      take[1] = take1;
      epoch_length = int'(registers.epoch);
      weight = int'(registers.weight);
      sampler_on = registers.enable[0];

      // snapshot the settings of both channels before a write of this edge
      if (take0) record[0] = make_record(clock_edge, 0, word0);
      if (take1) record[1] = make_record(clock_edge, 1, word1);

      for (int c = 0; c < 2; c++) begin
        if (take[c]) begin
          lookup_t lookup;
          lookup = record[c].lookup;
          if (lookup.op == OP_MISS || lookup.op == OP_HIT) begin
            int winner;
            winner = sampler.count_lookup(lookup.set, lookup.op == OP_MISS, lookup.miss_cxl, weight, epoch_length);
            if (winner != -2) begin
              epochs_ended++;
              epoch_end_edge = clock_edge;
              epoch_end_channel = c;
              if (winner >= 0 && sampler_on) begin
                int lower;
                int upper;
                group_bounds(winner, lower, upper);
                add_bounds_event(clock_edge + 16, lower, upper, 1'b0);
                sampler_switches++;
                $display("  epoch %0d ended on channel %0d at edge %0d: group %0d wins, bounds %0d,%0d from edge %0d",
                         epochs_ended, c, clock_edge, winner, lower, upper, clock_edge + 16);
              end else begin
                $display("  epoch %0d ended on channel %0d at edge %0d: no bound switch", epochs_ended, c, clock_edge);
              end
            end
          end else if (c == 1) begin
            record[c].fixed_word = 1'b1;
            record[c].expected_word = {KIND_ERROR, record[c].seq, 66'd0, 8'd1};
          end else if (lookup.addr >= 8'h10) begin
            record[c].fixed_word = 1'b1;
            record[c].expected_word = {KIND_ERROR, record[c].seq, 66'd0, 8'd2};
          end else begin
            if (lookup.op == OP_WRITE) begin
              apply_write(clock_edge, lookup.addr, lookup.data);
            end
            record[c].config_value = registers.value(lookup.addr);
            record[c].read_status = (lookup.addr == REG_STATUS);
            record[c].read_refused = (lookup.addr == REG_REFUSED);
            record[c].fixed_word = !(record[c].read_status || record[c].read_refused);
            record[c].expected_word = {KIND_CONFIG, record[c].seq, 2'b00, lookup.addr, record[c].config_value};
          end
          pending[c].push_back(record[c]);
        end
      end
    endfunction

    function void apply_write(int clock_edge, bit [7:0] addr, bit [63:0] data);
      registers.write(addr, data);
      if (addr == REG_BOUNDS) begin
        add_bounds_event(clock_edge + 1, int'(registers.lower), int'(registers.upper), 1'b1);
      end
      if (addr == REG_THRESHOLD || addr == REG_AGE_LIMIT) begin
        writeback_settings.push_back('{clock_edge: clock_edge + 2, threshold: int'(registers.threshold),
                                       age_limit: int'(registers.age_limit)});
      end
    endfunction

    // Decisions

    function bit [7:0] unmatched_ways(vsu_table table_state, lookup_t lookup);
      bit [7:0] result;
      for (int w = 0; w < 8; w++) begin
        result[w] = (table_state.match(way_row(lookup.tag[w], lookup.set), lookup.cxl[w]) < 0);
      end
      return result;
    endfunction

    function bit same_choice(choice_t choice, decision_t seen);
      return choice.victim == seen.way && choice.used == seen.chance_used &&
             choice.chance == seen.chance && choice.age == seen.age;
    endfunction

    function string describe_choice(choice_t choice);
      return $sformatf("way %0d used %02h chance %02h ages %06h", choice.victim, choice.used, choice.chance, choice.age);
    endfunction

    // check one decision against the lookup that it answers
    function bit decide(int clock_edge, int channel, bit [79:0] word, output accepted_t record);
      decision_t seen;
      edge_now = clock_edge;
      if (pending[channel].size() == 0) begin
        fail($sformatf("channel %0d: decision %020h with no lookup in flight", channel, word));
        return 1'b0;
      end
      record = pending[channel].pop_front();
      decisions[channel]++;
      if (clock_edge - record.clock_edge > latency_max) begin
        latency_max = clock_edge - record.clock_edge;
      end
      if (clock_edge - record.clock_edge != LATENCY) begin
        fail($sformatf("channel %0d: decision for the lookup accepted at edge %0d came at edge %0d, latency %0d",
                       channel, record.clock_edge, clock_edge, clock_edge - record.clock_edge));
      end
      seen = decode_decision(word);

      if (record.lookup.op == OP_MISS || record.lookup.op == OP_HIT) begin
        check_lookup_decision(record, seen, word);
      end else begin
        check_config_decision(record, word);
      end
      return 1'b1;
    endfunction

    // report a lookup accepted LATENCY edges ago that has no decision
    function void expect_decisions(int clock_edge, bit seen0, bit seen1);
      bit seen [2];
      seen[0] = seen0;
      seen[1] = seen1;
      for (int c = 0; c < 2; c++) begin
        if (!seen[c] && pending[c].size() > 0 && pending[c][0].clock_edge <= clock_edge - LATENCY) begin
          fail($sformatf("channel %0d: no decision at edge %0d for the lookup accepted at edge %0d (seq %0d)",
                         c, clock_edge, pending[c][0].clock_edge, pending[c][0].seq));
          void'(pending[c].pop_front());
        end
      end
    endfunction

    function void check_config_decision(accepted_t record, bit [79:0] word);
      if (record.expected_word[79:78] == KIND_ERROR) begin
        error_words++;
      end else begin
        configs++;
      end
      if (record.fixed_word) begin
        if (word != record.expected_word) begin
          fail($sformatf("channel %0d: configuration answer %020h, expected %020h (op %0d address %02h data %016h)",
                         record.channel, word, record.expected_word, record.lookup.op, record.lookup.addr,
                         record.lookup.data));
        end
        return;
      end
      if (word[79:64] != record.expected_word[79:64]) begin
        fail($sformatf("channel %0d: configuration answer %020h, expected header %04h", record.channel, word,
                       record.expected_word[79:64]));
        return;
      end
      if (record.read_status) begin
        check_status(record.clock_edge, word[63:0]);
      end
      if (record.read_refused) begin
        if (word[63:32] != 0 || int'(word[31:0]) < record.refused_low || int'(word[31:0]) > refused_possible + 4) begin
          fail($sformatf("refused register reads %0d, expected %0d to %0d", word[31:0], record.refused_low,
                         refused_possible + 4));
        end
      end
    endfunction


    function void check_status(int clock_edge, bit [63:0] value);
      int low;
      int high;
      int lower [3];
      int upper [3];
      bit bounds_ok;
      level_range(clock_edge + 1, low, high);
      if (value[63:16] != 0 || value[7] != 0) begin
        fail($sformatf("status %016h has bits set outside its fields", value));
      end
      if (int'(value[6:0]) < low || int'(value[6:0]) > high) begin
        fail($sformatf("status: level in use %0d outside %0d to %0d", value[6:0], low, high));
      end
      bounds_ok = 1'b0;
      for (int i = 0; i < 3; i++) begin
        bounds_in_use(clock_edge - 1 + i, lower[i], upper[i]);
        if (int'(value[11:8]) == lower[i] && int'(value[15:12]) == upper[i]) begin
          bounds_ok = 1'b1;
        end
      end
      if (!bounds_ok) begin
        fail($sformatf("status: bounds in use %0d,%0d, expected %0d,%0d", value[11:8], value[15:12], lower[1], upper[1]));
      end
    endfunction

    function void check_lookup_decision(inout accepted_t record, input decision_t seen, input bit [79:0] word);
      lookup_t lookup;
      int channel;
      int index;
      bit held_expected;
      bit use_held;
      bit [7:0][2:0] age_in;
      bit [7:0] chance_in;
      entry_t entry;
      string where;

      lookup = record.lookup;
      channel = record.channel;
      index = state_entry(lookup.set);
      where = $sformatf("channel %0d set %06h seq %0d accepted at edge %0d", channel, lookup.set, record.seq, record.clock_edge);

      // use the held entry, or the lookup's ages
      held_expected = 1'b0;
      if (entries[channel].exists(index)) begin
        entry = entries[channel][index];
        held_expected = entry.valid && entry.tag == lookup.set[20:10] && entry.last_edge != record.clock_edge - 1;
      end
      if (!held_expected) begin
        refused_possible++;
      end
      if (seen.held && !held_expected) begin
        fail($sformatf("%s: decision says held, but the set cannot be held", where));
      end
      use_held = held_expected && seen.held;
      if (held_expected && !seen.held) begin
        refused_seen++;
        refused_possible++;
        refused_total++;
      end
      if (use_held) begin
        held_count++;
      end
      age_in = use_held ? entry.age : lookup.age;

      // take a miss's chance bits from the held entry unless it has none, else from the lookup word
      if (lookup.op == OP_HIT) begin
        chance_in = use_held ? entry.chance : 8'd0;
      end else if (use_held && entry.chance != 8'd0) begin
        chance_in = entry.chance;
      end else begin
        chance_in = lookup.chance;
        record.chance_from_word = 1'b1;
      end

      if (seen.seq != record.seq || seen.set != lookup.set) begin
        fail($sformatf("%s: decision seq %0d set %06h", where, seen.seq, seen.set));
      end

      if (lookup.op == OP_HIT) begin
        decision_t expected;
        hits++;
        expected = seen;
        expected.kind = KIND_HIT;
        expected.seq = record.seq;
        expected.way = lookup.hit_way;
        expected.victim_valid = 1'b0;
        expected.victim_dirty = 1'b0;
        expected.victim_cxl = 1'b0;
        expected.writeback = 1'b0;
        expected.batch = '0;
        expected.age = promote(age_in, lookup.hit_way);
        expected.chance_used = '0;
        expected.chance = chance_in;
        expected.set = lookup.set;
        if (encode_decision(expected) != word) begin
          fail($sformatf("%s: hit answer %020h, expected %020h (held %0b)", where, word,
                         encode_decision(expected), use_held));
        end
        entries[channel][index] = '{valid: 1'b1, tag: lookup.set[20:10], age: expected.age, chance: chance_in,
                                 last_edge: record.clock_edge};
        return;
      end

      victims++;
      if (seen.kind != KIND_VICTIM) begin
        fail($sformatf("%s: miss answered with kind %0d", where, seen.kind));
        return;
      end
      check_victim(record, seen, age_in, chance_in, where);

      // check the victim's own fields
      begin
        int w;
        bit expect_writeback;
        w = int'(seen.way);
        expect_writeback = lookup.valid[w] && lookup.dirty[w];
        if (seen.victim_valid != lookup.valid[w] || seen.victim_dirty != (lookup.valid[w] && lookup.dirty[w]) ||
            seen.victim_cxl != (lookup.valid[w] && lookup.cxl[w]) || seen.writeback != expect_writeback) begin
          fail($sformatf("%s: victim way %0d flags valid %0b dirty %0b cxl %0b writeback %0b, expected %0b %0b %0b %0b",
                         where, w, seen.victim_valid, seen.victim_dirty, seen.victim_cxl, seen.writeback,
                         lookup.valid[w], lookup.valid[w] && lookup.dirty[w], lookup.valid[w] && lookup.cxl[w],
                         expect_writeback));
        end
        if (!seen.writeback && seen.batch != 0) begin
          note($sformatf("%s: batch field %0d without a writeback", where, seen.batch));
        end
        if (seen.writeback) begin
          if (seen.batch >= NUM_BATCHES) begin
            fail($sformatf("%s: batch slot %0d out of range", where, seen.batch));
          end else begin
            add_descriptor(record, w, int'(seen.batch));
          end
        end
      end

      entries[channel][index] = '{valid: 1'b1, tag: lookup.set[20:10], age: seen.age, chance: seen.chance,
                               last_edge: record.clock_edge};
    endfunction

    // accept a victim that one possible row-match outcome and level gives
    function void check_victim(accepted_t record, decision_t seen, bit [7:0][2:0] age_in, bit [7:0] chance_in,
                               string where);
      lookup_t lookup;
      bit [7:0] relevant;
      bit [7:0] masks [$];
      bit [7:0] good [$];
      int level_low;
      int level_high;
      int q_low;
      int q_high;
      choice_t first_choice;
      bit have_first;
      bit [7:0] candidates;

      lookup = record.lookup;
      candidates = candidate_ways(lookup.cxl, record.lower, record.upper);
      relevant = (&lookup.valid && record.enable[2]) ? (candidates & lookup.dirty) : 8'd0;
      level_range(record.clock_edge + 1, level_low, level_high);
      q_low = level_low >> 4;
      q_high = level_high >> 4;
      if (!record.enable[3] || (&lookup.valid) == 1'b0 || (candidates & lookup.dirty) == 0) begin
        q_high = q_low;
      end
      if (q_high != q_low) begin
        level_loose_checks++;
      end

      // collect the row-match outcomes of the possible tables
      if (lost) begin
        int bits [$];
        for (int w = 0; w < 8; w++) begin
          if (relevant[w]) bits.push_back(w);
        end
        for (int pattern = 0; pattern < (1 << bits.size()); pattern++) begin
          bit [7:0] mask;
          mask = '0;
          foreach (bits[i]) begin
            mask[bits[i]] = pattern[i];
          end
          masks.push_back(mask);
        end
        loose_checks++;
      end else begin
        foreach (states[i]) begin
          bit [7:0] mask;
          bit known;
          mask = unmatched_ways(states[i], lookup) & relevant;
          known = 1'b0;
          foreach (masks[j]) begin
            if (masks[j] == mask) known = 1'b1;
          end
          if (!known) masks.push_back(mask);
        end
        if (masks.size() > 1) begin
          loose_checks++;
        end
      end

      have_first = 1'b0;
      foreach (masks[i]) begin
        for (int q = q_low; q <= q_high; q++) begin
          choice_t choice;
          choice = select_victim(lookup.valid, lookup.dirty, lookup.cxl, age_in, chance_in, record.lower,
                                 record.upper, record.weight, record.enable, q, masks[i]);
          if (!have_first) begin
            first_choice = choice;
            have_first = 1'b1;
          end
          if (same_choice(choice, seen)) begin
            good.push_back(masks[i]);
            break;
          end
        end
      end

      if (good.size() == 0) begin
        fail($sformatf("%s: victim way %0d used %02h chance %02h ages %06h, expected %s (valid %02h dirty %02h cxl %02h ages %06h chance %02h bounds %0d,%0d weight %0d enable %h level %0d-%0d, %0d table outcomes)",
                       where, seen.way, seen.chance_used, seen.chance, seen.age, describe_choice(first_choice),
                       lookup.valid, lookup.dirty, lookup.cxl, age_in, chance_in, record.lower, record.upper,
                       record.weight, record.enable, level_low, level_high, masks.size()));
        return;
      end

      // drop the tables that cannot give this victim
      if (!lost && good.size() < masks.size()) begin
        vsu_table kept [$];
        foreach (states[i]) begin
          bit [7:0] mask;
          bit ok;
          mask = unmatched_ways(states[i], lookup) & relevant;
          ok = 1'b0;
          foreach (good[j]) begin
            if (good[j] == mask) ok = 1'b1;
          end
          if (ok) kept.push_back(states[i]);
        end
        states = kept;
        update_delta();
      end
    endfunction

    // Descriptors

    function void add_descriptor(accepted_t record, int way, int slot);
      descriptor_t descriptor;
      alloc_t alloc;
      lookup_t lookup;
      lookup = record.lookup;
      descriptor.id = next_id;
      descriptor.clock_edge = record.clock_edge + 5;
      descriptor.channel = record.channel;
      descriptor.line = {lookup.tag[way], lookup.set, record.channel[0]};
      descriptor.cxl_home = lookup.cxl[way];
      descriptor.slot = slot;
      next_id++;
      outstanding[descriptor.id] = descriptor;
      slot_fifo[slot].push_back(descriptor.id);
      line_queue[{descriptor.cxl_home, descriptor.line}].push_back(descriptor.id);
      created_total++;
      if (trace_descriptors) begin
        $display("descriptor %0d made at edge %0d on channel %0d: line %010h class %0b batch %0d", descriptor.id,
                 descriptor.clock_edge, descriptor.channel, descriptor.line, descriptor.cxl_home, slot);
      end
      writebacks++;

      alloc.id = descriptor.id;
      alloc.clock_edge = descriptor.clock_edge;
      alloc.channel = record.channel;
      alloc.row = way_row(lookup.tag[way], lookup.set);
      alloc.cxl_home = descriptor.cxl_home;
      alloc.offset = {lookup.set[3:0], record.channel[0]};
      alloc.slot = slot;
      alloc.line = descriptor.line;
      allocs.push_back(alloc);
    endfunction

    function void drain_seen(int clock_edge, bit [63:0] data);
      drains.push_back('{clock_edge: clock_edge, data: data});
    endfunction

    function void port_sample(int clock_edge, bit ready, bit wb_ready, bit transfer);
      int i;
      i = clock_edge % HISTORY;
      ready_history[i] = ready;
      wb_ready_history[i] = wb_ready;
      transfer_history[i] = transfer;
      history_edge = clock_edge;
      if (ready && ready_rise_edge < 0) begin
        ready_rise_edge = clock_edge;
      end
    endfunction

    function string describe_data(bit [63:0] data);
      return $sformatf("line %010h class %0b batch %0d last %0b", data[37:0], data[38], data[43:39], data[44]);
    endfunction

    // one descriptor that left at the writeback port
    function void take_drain(drain_t drain, bit strict);
      bit [37:0] line;
      bit [38:0] key;
      int slot;
      int id;
      bit last;
      descriptor_t descriptor;

      line = drain.data[37:0];
      key = drain.data[38:0];
      slot = int'(drain.data[43:39]);
      last = drain.data[44];
      edge_now = drain.clock_edge;
      drained_total++;
      if (trace_descriptors) begin
        $display("descriptor left at edge %0d: %s", drain.clock_edge, describe_data(drain.data));
      end
      if (drain.data[63:45] != 0) begin
        fail($sformatf("descriptor %016h has bits 63:45 set", drain.data));
      end
      if (slot >= NUM_BATCHES) begin
        fail($sformatf("descriptor in batch slot %0d: %s", slot, describe_data(drain.data)));
        return;
      end

      if (!chunk_active) begin
        int position;
        if (!line_queue.exists(key) || line_queue[key].size() == 0) begin
          if (strict) begin
            fail($sformatf("descriptor that no decision created: %s", describe_data(drain.data)));
          end else begin
            note($sformatf("descriptor of a lookup lost to reset: %s", describe_data(drain.data)));
          end
          return;
        end
        id = line_queue[key][0];
        position = -1;
        foreach (slot_fifo[slot][i]) begin
          if (slot_fifo[slot][i] == id) position = i;
        end
        if (position < 0) begin
          fail($sformatf("descriptor %s: its oldest writeback was made in batch slot %0d", describe_data(drain.data),
                         outstanding[id].slot));
          return;
        end

        // take the slot's oldest descriptors, newest first
        chunk_remaining.delete();
        for (int i = position; i >= 0; i--) begin
          chunk_remaining.push_back(slot_fifo[slot][i]);
        end
        chunk_active = 1'b1;
        chunk_slot = slot;
        if (!lost && strict) begin
          start_batch_in_states(id, position + 1, drain.clock_edge);
        end
      end

      id = chunk_remaining.pop_front();
      descriptor = outstanding[id];
      key = {descriptor.cxl_home, descriptor.line};
      if (descriptor.line != line || descriptor.cxl_home != drain.data[38] || descriptor.slot != slot ||
          last != (chunk_remaining.size() == 0)) begin
        fail($sformatf("descriptor %s, expected line %010h class %0b batch %0d last %0b", describe_data(drain.data),
                       descriptor.line, descriptor.cxl_home, descriptor.slot, chunk_remaining.size() == 0));
      end
      if (line_queue[key].size() == 0 || line_queue[key][0] != id) begin
        fail($sformatf("descriptor %s left ahead of an older writeback of its line", describe_data(drain.data)));
      end

      // retire it
      for (int i = 0; i < line_queue[key].size(); i++) begin
        if (line_queue[key][i] == id) begin
          line_queue[key].delete(i);
          break;
        end
      end
      if (line_queue[key].size() == 0) begin
        line_queue.delete(key);
      end
      for (int i = 0; i < slot_fifo[descriptor.slot].size(); i++) begin
        if (slot_fifo[descriptor.slot][i] == id) begin
          slot_fifo[descriptor.slot].delete(i);
          break;
        end
      end
      outstanding.delete(id);
      left_count++;
      last_transfer_edge = drain.clock_edge;
      if (chunk_remaining.size() == 0 || last) begin
        chunk_active = 1'b0;
        chunk_remaining.delete();
        last_chunk_end_edge = drain.clock_edge;
        chunks_checked++;
      end
    endfunction

    // match a starting batch against the head of each table's queue
    function void start_batch_in_states(int newest, int count, int clock_edge);
      vsu_table kept [$];
      int latest_close;
      latest_close = -1000000;
      foreach (states[i]) begin
        int found;
        int group_edge;
        found = -1;
        if (states[i].closed.size() > 0) begin
          group_edge = states[i].closed[0].clock_edge;
          for (int j = 0; j < states[i].closed.size() && states[i].closed[j].clock_edge == group_edge; j++) begin
            if (states[i].closed[j].newest == newest && states[i].closed[j].count == count) begin
              found = j;
            end
          end
          if (found >= 0) begin
            for (int j = 0; j < states[i].closed.size() && states[i].closed[j].clock_edge == group_edge; j++) begin
              if (j != found && states[i].closed[j].order_high < states[i].closed[found].order_low) begin
                found = -1;
              end
            end
          end
        end
        if (found >= 0) begin
          if (states[i].closed[found].clock_edge > latest_close) latest_close = states[i].closed[found].clock_edge;
          states[i].closed.delete(found);
          kept.push_back(states[i]);
        end
      end

      // flag an idle cycle between two queued batches while wb_ready stays high
      if (kept.size() > 0 && clock_edge > last_chunk_end_edge + 1 && latest_close <= last_chunk_end_edge - 6 &&
          clock_edge - last_chunk_end_edge < HISTORY - 12) begin
        bit ready_throughout;
        ready_throughout = 1'b1;
        for (int k = last_chunk_end_edge + 1; k <= clock_edge; k++) begin
          if (!wb_ready_history[k % HISTORY]) ready_throughout = 1'b0;
        end
        if (ready_throughout) begin
          fail($sformatf("%0d idle cycles with wb_ready high between two batches, the second closed at edge %0d",
                         clock_edge - last_chunk_end_edge - 1, latest_close));
        end
      end
      if (kept.size() == 0) begin
        string expected;
        expected = "nothing queued";
        if (states.size() > 0 && states[0].closed.size() > 0) begin
          expected = $sformatf("a batch of %0d ending with descriptor %0d, closed at edge %0d",
                               states[0].closed[0].count, states[0].closed[0].newest, states[0].closed[0].clock_edge);
        end
        fail($sformatf("batch of %0d descriptors ending with descriptor %0d in slot %0d started draining at edge %0d; the table model expected %s",
                       count, newest, chunk_slot, clock_edge, expected));
        go_lost();
        return;
      end
      states = kept;
      update_delta();
    endfunction

    function void go_lost();
      if (!lost) begin
        lost = 1'b1;
        lost_entries++;
        note("table model lost certainty; victims are checked against every row-match outcome until the store empties");
      end
      states.delete();
    endfunction

    function void update_delta();
      bit [2:0] alive;
      alive = '0;
      foreach (states[i]) begin
        alive[states[i].delta + 1] = 1'b1;
      end
      if (alive != 0 && alive != delta_alive) begin
        delta_alive = alive;
      end
    endfunction

    // Edge processing

    function int outstanding_before(int clock_edge);
      int total;
      total = 0;
      foreach (outstanding[id]) begin
        if (outstanding[id].clock_edge < clock_edge) total++;
      end
      return total;
    endfunction

    function int room_state(vsu_table table_state);
      int occupied_high;
      int occupied_low;
      occupied_high = table_state.closed.size() + (chunk_active ? 1 : 0);
      occupied_low = table_state.closed.size() - 2;
      if (occupied_high <= 13) return 1;
      if (occupied_low >= 14) return 0;
      return 2;
    endfunction

    function int shortage_state(vsu_table table_state, int clock_edge, int used_high);
      int used_low;
      int waiting;
      bit idle;
      used_low = used_high - 4;
      waiting = table_state.closed_descriptors() + (chunk_active ? chunk_remaining.size() : 0);
      idle = table_state.closed.size() == 0 && !chunk_active && (clock_edge - 1 - last_chunk_end_edge) >= 4;
      if (used_high <= 221 || waiting >= 4) return 0;
      if (used_low >= 459 && idle) return 1;
      return 2;
    endfunction

    // bring the table model to the state after edge target
    function void advance(int target);
      while (processed_edge < target) begin
        process_edge(processed_edge + 1);
      end
    endfunction

    function void process_edge(int clock_edge);
      alloc_t edge_allocs [$];
      int threshold;
      int age_limit;
      int used_high;
      bit all_high;
      bit all_low;
      bit stalled;

      edge_now = clock_edge;

      // take the drains up to the edge before
      while (drains.size() > 0 && drains[0].clock_edge < clock_edge) begin
        take_drain(drains.pop_front(), 1'b1);
      end
      edge_now = clock_edge;

      while (allocs.size() > 0 && allocs[0].clock_edge < clock_edge) begin
        alloc_t stale;
        stale = allocs.pop_front();
        fail($sformatf("allocation of descriptor %0d at edge %0d reached the model late", stale.id, stale.clock_edge));
      end
      while (allocs.size() > 0 && allocs[0].clock_edge == clock_edge) begin
        edge_allocs.push_back(allocs.pop_front());
      end

      writeback_setting(clock_edge, threshold, age_limit);
      used_high = outstanding_before(clock_edge);

      // find a queued batch that never starts while wb_ready stays high
      stalled = 1'b1;
      for (int k = 1; k <= 12; k++) begin
        int i;
        i = (clock_edge - k) % HISTORY;
        if (clock_edge - k < 0 || !wb_ready_history[i] || transfer_history[i]) stalled = 1'b0;
      end

      if (!lost) begin
        vsu_table next [$];
        bit branched;
        branched = 1'b0;
        foreach (states[i]) begin
          int room;
          int shortage;
          int options [$];
          int regular;
          int any;
          if (stalled && states[i].closed.size() > 0 && states[i].closed[0].clock_edge <= clock_edge - 14) begin
            continue;
          end
          room = room_state(states[i]);

          // keep a queue found without room full until a descriptor leaves
          if (room == 2 && states[i].denied_left == left_count && states[i].closed.size() >= states[i].denied_size) begin
            room = 0;
          end
          if (room != 2) states[i].denied_left = -1;
          shortage = shortage_state(states[i], clock_edge, used_high);
          regular = states[i].oldest(clock_edge, 1'b1, threshold, age_limit, '0);
          any = states[i].oldest(clock_edge, 1'b0, 0, 0, '0);
          if (room != 0) begin
            if (shortage == 1) begin
              options.push_back(any);
            end else begin
              options.push_back(regular);
              if (shortage == 2 && any != regular) options.push_back(any);
            end
            if (room == 2 && regular >= 0) begin
              options.push_back(-1);
            end else if (room == 2 && shortage != 0 && any >= 0) begin
              options.push_back(-1);
            end
          end else begin
            options.push_back(-1);
          end
          if (options.size() > 1) begin
            bit distinct;
            distinct = 1'b0;
            foreach (options[j]) if (options[j] != options[0]) distinct = 1'b1;
            if (distinct) branched = 1'b1;
          end
          foreach (options[j]) begin
            bit repeated;
            repeated = 1'b0;
            for (int k = 0; k < j; k++) if (options[k] == options[j]) repeated = 1'b1;
            if (!repeated) begin
              vsu_table branch;
              branch = (j == options.size() - 1) ? states[i] : states[i].copy();
              branch.denied_left = -1;
              if (room == 2 && options[j] < 0 && clock_edge - last_transfer_edge >= 6) begin
                branch.denied_left = left_count;
                branch.denied_size = branch.closed.size();
              end
              if (branch.step(clock_edge, threshold, edge_allocs, options[j])) begin
                next.push_back(branch);
              end
            end
          end
        end
        if (branched) branch_edges++;

        // merge equal tables
        states.delete();
        foreach (next[i]) begin
          bit repeated;
          repeated = 1'b0;
          foreach (states[j]) begin
            if (!repeated && states[j].same(next[i])) begin
              repeated = 1'b1;
              states[j].merge(next[i]);
            end
          end
          if (!repeated) states.push_back(next[i]);
        end
        if (states.size() > max_states) max_states = states.size();

        if (states.size() > 0) begin
          bit overflow;
          overflow = 1'b1;
          foreach (states[i]) begin
            if (states[i].closed.size() + (chunk_active ? 1 : 0) <= QUEUE_ENTRIES) overflow = 1'b0;
          end
          if (overflow && !overflow_flagged) begin
            fail($sformatf("more than %0d closed batches wait from edge %0d", QUEUE_ENTRIES, clock_edge));
          end
          overflow_flagged = overflow;
        end

        if (states.size() == 0) begin
          string slots;
          slots = "";
          foreach (edge_allocs[k]) begin
            slots = {slots, $sformatf(" channel %0d descriptor %0d row %09h class %0b offset %0d in slot %0d;",
                                      edge_allocs[k].channel, edge_allocs[k].id, edge_allocs[k].row, edge_allocs[k].cxl_home,
                                      edge_allocs[k].offset, edge_allocs[k].slot)};
          end
          if (stalled) slots = {slots, " queued batches stalled with wb_ready high;"};
          fail($sformatf("no batch table explains edge %0d:%s", clock_edge, slots));
          go_lost();
        end else if (states.size() > MAX_STATES) begin
          note($sformatf("%0d possible batch tables at edge %0d", states.size(), clock_edge));
          go_lost();
        end else begin
          update_delta();
        end
      end
      if (lost) begin
        lost_edges++;
      end

      // resynchronize once every descriptor made up to this edge has left
      if (outstanding_before(clock_edge + 1) == 0 && !chunk_active) begin
        if (lost) begin
          resyncs++;
          lost = 1'b0;
          fresh_states();
          $display("  table model certain again at edge %0d", clock_edge);
        end else begin
          vsu_table kept [$];
          foreach (states[i]) begin
            if (states[i].open_count() == 0 && states[i].closed.size() == 0) kept.push_back(states[i]);
          end
          if (kept.size() == 0) begin
            fail($sformatf("every descriptor has left, yet the table keeps %0d open and %0d closed batches",
                           states[0].open_count(), states[0].closed.size()));
            fresh_states();
          end else begin
            states = kept;
            update_delta();
          end
        end
      end

      // check that ready follows the queue and the store within a few edges
      all_high = !lost;
      all_low = !lost;
      foreach (states[i]) begin
        int occupied_high;
        int occupied_low;
        occupied_high = states[i].closed.size() + (chunk_active ? 1 : 0);
        occupied_low = states[i].closed.size() - 2;
        if (!(occupied_high <= 14 && used_high + 2 <= 221)) all_high = 1'b0;
        if (!(occupied_low >= 15 || used_high - 4 >= 459)) all_low = 1'b0;
      end
      sure_high[clock_edge % HISTORY] = all_high;
      sure_low[clock_edge % HISTORY] = all_low;
      check_ready(clock_edge);

      if (clock_edge == snapshot_edge) begin
        take_snapshot();
      end

      processed_edge = clock_edge;
    endfunction


    function void check_ready(int clock_edge);
      bit high_window;
      bit low_window;
      bit ready;
      if (ready_rise_edge < 0 || clock_edge < ready_rise_edge + 8 || clock_edge > history_edge) begin
        return;
      end
      high_window = 1'b1;
      low_window = 1'b1;
      for (int k = 0; k <= 3; k++) begin
        if (!sure_high[(clock_edge - k) % HISTORY]) high_window = 1'b0;
        if (!sure_low[(clock_edge - k) % HISTORY]) low_window = 1'b0;
      end
      ready = ready_history[clock_edge % HISTORY];
      if (high_window && !ready && !ready_low_flagged) begin
        fail($sformatf("lkN_ready low from edge %0d with room in the queue and the store", clock_edge));
      end
      ready_low_flagged = high_window && !ready;
      if (low_window && ready && !ready_high_flagged) begin
        fail($sformatf("lkN_ready high from edge %0d with the queue or the store past the admission reserve",
                       clock_edge));
      end
      ready_high_flagged = low_window && ready;
      if (high_window || low_window) begin
        ready_checks++;
      end
    endfunction

    // count the descriptors in closed batches at one edge, for the drain figure
    function void request_snapshot(int clock_edge);
      snapshot_edge = clock_edge;
      snapshot_taken = 1'b0;
    endfunction

    function void take_snapshot();
      snapshot_taken = 1'b1;
      snapshot_agreed = 1'b1;
      snapshot_count = -1;
      if (lost || states.size() == 0) begin
        snapshot_agreed = 1'b0;
        return;
      end
      foreach (states[i]) begin
        int count;
        count = states[i].closed_descriptors() + (chunk_active ? chunk_remaining.size() : 0);
        if (snapshot_count >= 0 && count != snapshot_count) snapshot_agreed = 1'b0;
        if (snapshot_count < 0 || count < snapshot_count) snapshot_count = count;
      end
    endfunction

    // Reset

    function void core_reset(int clock_edge);
      edge_now = clock_edge;
      while (drains.size() > 0) begin
        take_drain(drains.pop_front(), 1'b0);
      end
      clear_state(clock_edge);
    endfunction

    function int open_batches();
      if (lost || states.size() == 0) return -1;
      return states[0].open_count();
    endfunction

    function int closed_batches();
      if (lost || states.size() == 0) return -1;
      return states[0].closed.size();
    endfunction

    function int waiting_descriptors();
      return outstanding.num();
    endfunction

    function int in_flight();
      return pending[0].size() + pending[1].size();
    endfunction
  endclass

endpackage
