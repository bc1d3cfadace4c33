// Huntite-VSU testbench

// The simulator copies a module function into every call site, and the directed runs offer lookups
// from many places. Random numbers and tag-store contents sit in a class to keep the build small.
package vsu_stimulus_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import vsu_model_pkg::*;

  typedef struct {
    bit [7:0]       valid;
    bit [7:0]       dirty;
    bit [7:0]       cxl;
    bit [7:0][15:0] tag;
    bit [7:0][2:0]  age;
  } lines_t;

  class vsu_stimulus;
    bit [31:0] random_state;
    int        filler_next;

    function new();
      random_state = 32'h2545_F491;
      filler_next = 16'h8000;
    endfunction

    function void seed(int value);
      random_state = 32'(value) ^ 32'h2545_F491;
      if (random_state == 0) random_state = 32'h1;
    endfunction

    function bit [31:0] random32();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state;
    endfunction

    function int random_below(int limit);
      return int'(random32() % 32'(limit));
    endfunction

    function bit percent(int value);
      return random_below(100) < value;
    endfunction

    function bit [7:0][2:0] random_ages();
      bit [7:0][2:0] ages;
      for (int w = 0; w < 8; w++) begin
        ages[w] = 3'(w);
      end
      for (int w = 7; w > 0; w--) begin
        int other;
        bit [2:0] swap;
        other = random_below(w + 1);
        swap = ages[w];
        ages[w] = ages[other];
        ages[other] = swap;
      end
      return ages;
    endfunction

    function bit [207:0] random_word();
      bit [207:0] word;
      for (int i = 0; i < 7; i++) begin
        word[32*i +: 32] = random32();
      end
      return word;
    endfunction

    function lines_t mixed_lines(int tag_base, int tag_span, int dirty_pct, int cxl_pct);
      lines_t content;
      content.age = random_ages();
      for (int w = 0; w < 8; w++) begin
        content.valid[w] = 1'b1;
        content.dirty[w] = percent(dirty_pct);
        content.cxl[w] = percent(cxl_pct);
        content.tag[w] = 16'(tag_base + random_below(tag_span));
        for (int v = 0; v < w; v++) begin
          if (content.tag[v] == content.tag[w]) begin
            content.tag[w] = 16'(filler_next);
            filler_next++;
          end
        end
      end
      return content;
    endfunction

    // fill a set with dirty lines, way 0 oldest with the target tag
    function lines_t forced_lines(bit [15:0] target_tag, bit target_cxl);
      lines_t content;
      for (int w = 0; w < 8; w++) begin
        content.valid[w] = 1'b1;
        content.dirty[w] = 1'b1;
        content.cxl[w] = target_cxl;
        content.age[w] = 3'(7 - w);
        content.tag[w] = (w == 0) ? target_tag : 16'(filler_next);
        if (w != 0) filler_next++;
      end
      return content;
    endfunction

    function lines_t class_lines(bit [7:0] cxl, bit [7:0] dirty);
      lines_t content;
      content.age = random_ages();
      for (int w = 0; w < 8; w++) begin
        content.valid[w] = 1'b1;
        content.dirty[w] = dirty[w];
        content.cxl[w] = cxl[w];
        content.tag[w] = 16'(filler_next);
        filler_next++;
      end
      return content;
    endfunction

    function bit [15:0] fresh_tag();
      filler_next++;
      return 16'(filler_next - 1);
    endfunction

    function bit [207:0] lookup_word(lookup_t lookup);
      return encode_lookup(lookup);
    endfunction
  endclass

endpackage

module vsu_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import vsu_model_pkg::*;
  import vsu_stimulus_pkg::*;

  localparam real FM_PERIOD = 1.25;
  localparam real DRIVE_DELAY = 0.2;
  localparam real SAMPLE_LEAD = 0.05;

  // id as the interface guide gives it for this revision
  localparam bit [63:0] ID_EXPECTED = 64'h5653_5531_0000_1401;

  // Ports

  logic         core_clk = 1'b0;
  logic         fm_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fm_rst_n = 1'b0;
  logic         lk0_valid = 1'b0;
  logic         lk1_valid = 1'b0;
  logic [207:0] lk0_data = '0;
  logic [207:0] lk1_data = '0;
  logic         wb_ready = 1'b0;
  logic [6:0]   wq_level = '0;
  logic         scan_en = 1'b0;
  logic [16:0]  scan_in = '0;
  logic         lk0_ready;
  logic         lk1_ready;
  logic         dec0_valid;
  logic         dec1_valid;
  logic [79:0]  dec0_data;
  logic [79:0]  dec1_data;
  logic         wb_valid;
  logic [63:0]  wb_data;
  logic [16:0]  scan_out;

  vsu dut (
    .core_clk   (core_clk),
    .fm_clk     (fm_clk),
    .core_rst_n (core_rst_n),
    .fm_rst_n   (fm_rst_n),
    .lk0_valid  (lk0_valid),
    .lk0_ready  (lk0_ready),
    .lk0_data   (lk0_data),
    .lk1_valid  (lk1_valid),
    .lk1_ready  (lk1_ready),
    .lk1_data   (lk1_data),
    .dec0_valid (dec0_valid),
    .dec0_data  (dec0_data),
    .dec1_valid (dec1_valid),
    .dec1_data  (dec1_data),
    .wb_valid   (wb_valid),
    .wb_ready   (wb_ready),
    .wb_data    (wb_data),
    .wq_level   (wq_level),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Run settings and counters

  string    test_name = "workload";
  real      core_period = 1.111;
  vsu_model model;
  vsu_stimulus stimulus = new();
  int       edge_count = 0;
  int       watchdog_edges = 20000;
  int       test_start_edge = 0;
  bit       checks_on = 1'b0;
  bit       in_reset = 1'b1;
  int       release_edge = 0;
  int       bench_errors = 0;
  int       trace_from = -1;
  int       trace_to = -1;
  event     drive_event;

  typedef struct {
    bit [1:0]  op;
    bit [20:0] set;
    bit [2:0]  hit_way;
    bit        miss_cxl;
    bit        write;
    bit [15:0] miss_tag;
    bit [7:0]  addr;
    bit [63:0] data;
    bit        scramble;
    bit        ignore_lock;
    bit        stale;
    int        token;
  } request_t;

  // tag store of the tag pipeline, one per pseudo-channel
  // The chance bits of a set are those of its last victim decision, and a line
  // that no decision has seen has its chance.
  lines_t   lines [2][bit [20:0]];
  bit [7:0] chance_bits [2][bit [20:0]];
  int       chance_uses [2][bit [23:0]];
  int       busy [2][bit [20:0]];

  // offers and lookups in flight
  bit         offer_valid [2] = '{1'b0, 1'b0};
  bit [207:0] offer_word [2] = '{208'd0, 208'd0};
  request_t   offer_request [2];
  int         offer_wait [2] = '{0, 0};
  request_t   flight [2][$];
  bit         wb_ready_next = 1'b1;
  bit         traffic_stop = 1'b0;
  int         next_token = 1;
  bit [63:0]  replies [int];
  bit [79:0]  decision_words [int];
  int         status_levels [$];

  // port history
  bit         wb_waiting = 1'b0;
  bit [63:0]  wb_waiting_data = '0;
  bit         wb_in_batch = 1'b0;
  int         accepted [2] = '{0, 0};
  int         transfer_edges [$];
  int         ready_low_edges = 0;
  int         ready_fall_edge = -1;
  int         ready_rise_edge = -1;
  int         ready_falls = 0;
  bit         ready_seen = 1'b0;
  int         chance_checks = 0;
  int         stale_chance_uses = 0;
  int         protected_checks = 0;
  int         protected_done = 0;
  int         status_edges [$];
  bit         batch_lines [bit [37:0]];
  int         batch_slot = -1;

  // workload figures
  int         window_start = -1;
  int         window_stop = -1;
  int         window_decisions = 0;
  int         window_writebacks = 0;
  int         backlog_rise = -1;

  // Reporting

  function automatic void fail(string message);
    bench_errors++;
    if (bench_errors <= 40) begin
      $display("ERROR [edge %0d] %s", edge_count, message);
    end
  endfunction

  function automatic int total_errors();
    return bench_errors + model.errors;
  endfunction

  // Random numbers

  function automatic bit [31:0] random32();
    return stimulus.random32();
  endfunction

  function automatic int random_below(int limit);
    return stimulus.random_below(limit);
  endfunction

  function automatic bit percent(int value);
    return stimulus.percent(value);
  endfunction

  function automatic bit [7:0][2:0] random_ages();
    return stimulus.random_ages();
  endfunction

  function automatic bit [207:0] random_word();
    return stimulus.random_word();
  endfunction

  // Tag store

  function automatic void define_lines(int channel, bit [20:0] set, lines_t content);
    lines[channel][set] = content;
    chance_bits[channel][set] = 8'hFF;
    for (int w = 0; w < 8; w++) begin
      chance_uses[channel][{set, 3'(w)}] = 0;
    end
  endfunction



  // give way w tag base + w and age 7 - w, all dirty and local
  function automatic lines_t mixed_lines(int tag_base, int tag_span, int dirty_pct, int cxl_pct);
    return stimulus.mixed_lines(tag_base, tag_span, dirty_pct, cxl_pct);
  endfunction

  function automatic lines_t forced_lines(bit [15:0] target_tag, bit target_cxl);
    return stimulus.forced_lines(target_tag, target_cxl);
  endfunction

  function automatic lines_t class_lines(bit [7:0] cxl, bit [7:0] dirty);
    return stimulus.class_lines(cxl, dirty);
  endfunction

  function automatic bit [15:0] fresh_tag();
    return stimulus.fresh_tag();
  endfunction

  function automatic lines_t rotation_lines(int tag_base);
    lines_t content;
    for (int w = 0; w < 8; w++) begin
      content.valid[w] = 1'b1;
      content.dirty[w] = 1'b1;
      content.cxl[w] = 1'b0;
      content.age[w] = 3'(7 - w);
      content.tag[w] = 16'(tag_base + w);
    end
    return content;
  endfunction



  function automatic bit [15:0] absent_tag(int channel, bit [20:0] set, int tag_base, int tag_span);
    bit [15:0] tag;
    for (int attempt = 0; attempt < 8; attempt++) begin
      bit present;
      tag = 16'(tag_base + random_below(tag_span));
      present = 1'b0;
      if (lines[channel].exists(set)) begin
        for (int w = 0; w < 8; w++) begin
          if (lines[channel][set].valid[w] && lines[channel][set].tag[w] == tag) present = 1'b1;
        end
      end
      if (!present) return tag;
    end
    return fresh_tag();
  endfunction

  // Requests

  function automatic request_t miss(bit [20:0] set, bit [15:0] tag, bit cxl, bit write);
    request_t request;
    request = '{op: OP_MISS, set: set, hit_way: 3'd0, miss_cxl: cxl, write: write, miss_tag: tag,
                addr: 8'd0, data: 64'd0, scramble: 1'b0, ignore_lock: 1'b0, stale: 1'b0,
                token: 0};
    return request;
  endfunction

  function automatic request_t hit(bit [20:0] set, int way, bit write);
    request_t request;
    request = '{op: OP_HIT, set: set, hit_way: 3'(way), miss_cxl: 1'b0, write: write, miss_tag: 16'd0,
                addr: 8'd0, data: 64'd0, scramble: 1'b0, ignore_lock: 1'b0, stale: 1'b0,
                token: 0};
    return request;
  endfunction

  function automatic request_t config_op(bit [1:0] op, bit [7:0] addr, bit [63:0] data);
    request_t request;
    request = '{op: op, set: 21'd0, hit_way: 3'd0, miss_cxl: 1'b0, write: 1'b0, miss_tag: 16'd0,
                addr: addr, data: data, scramble: 1'b0, ignore_lock: 1'b0, stale: 1'b0,
                token: 0};
    return request;
  endfunction

  function automatic bit is_lookup(request_t request);
    return request.op == OP_MISS || request.op == OP_HIT;
  endfunction

  function automatic bit set_free(int channel, bit [20:0] set);
    return !busy[channel].exists(set);
  endfunction

  function automatic bit can_post(int channel, request_t request);
    return !offer_valid[channel] && (!is_lookup(request) || request.ignore_lock || set_free(channel, request.set));
  endfunction

  // build the lookup word from the tag store
  function automatic void post(int channel, request_t request);
    lookup_t lookup;
    bit [207:0] word;
    lookup.op = request.op;
    lookup.miss_cxl = request.miss_cxl;
    lookup.hit_way = request.hit_way;
    lookup.set = request.set;
    if (is_lookup(request)) begin
      lines_t content;
      if (!lines[channel].exists(request.set)) begin
        define_lines(channel, request.set, mixed_lines(16'h0100, 64, 30, 40));
      end
      content = lines[channel][request.set];
      lookup.chance = chance_bits[channel][request.set];

      // mark a miss sent while a victim decision of its set is still in flight
      request.stale = 1'b0;
      foreach (flight[channel][i]) begin
        if (request.op == OP_MISS && flight[channel][i].op == OP_MISS && flight[channel][i].set == request.set) begin
          request.stale = 1'b1;
        end
      end

      lookup.valid = content.valid;
      lookup.dirty = content.dirty & content.valid;
      lookup.cxl = content.cxl & content.valid;
      lookup.tag = content.tag;
      lookup.age = request.scramble ? random_ages() : content.age;
      word = stimulus.lookup_word(lookup);
      if (busy[channel].exists(request.set)) begin
        busy[channel][request.set]++;
      end else begin
        busy[channel][request.set] = 1;
      end
    end else begin
      lookup.valid = '0;
      lookup.dirty = '0;
      lookup.cxl = '0;
      lookup.tag = '0;
      lookup.age = '0;
      lookup.set = '0;
      lookup.miss_cxl = 1'b0;
      lookup.hit_way = 3'd0;
      lookup.chance = 8'd0;
      word = stimulus.lookup_word(lookup);
      word[175:72] = random_word();
      word[71:64] = request.addr;
      word[63:0] = request.data;
    end
    if (request.token == 0) begin
      request.token = next_token;
      next_token++;
    end
    offer_request[channel] = request;
    offer_word[channel] = word;
    offer_valid[channel] = 1'b1;
    offer_wait[channel] = 0;
  endfunction

  task automatic send(int channel, request_t request);
    forever begin
      @(drive_event);
      if (can_post(channel, request)) break;
    end
    post(channel, request);
  endtask

  // offer a lookup so that it is accepted at the given edge
  task automatic send_at(int channel, request_t request, int accept_edge);
    while (edge_count < accept_edge - 1) begin
      @(drive_event);
    end
    if (edge_count != accept_edge - 1 || !can_post(channel, request)) begin
      fail($sformatf("directed lookup on channel %0d could not be offered for edge %0d", channel, accept_edge));
    end
    post(channel, request);
  endtask

  task automatic send_pair(request_t request0, request_t request1);
    forever begin
      @(drive_event);
      if (can_post(0, request0) && can_post(1, request1)) break;
    end
    post(0, request0);
    post(1, request1);
  endtask

  task automatic wait_edges(int count);
    repeat (count) @(drive_event);
  endtask

  task automatic wait_quiet();
    int start;
    start = edge_count;
    forever begin
      @(drive_event);
      if (!offer_valid[0] && !offer_valid[1] && flight[0].size() == 0 && flight[1].size() == 0) break;
      if (edge_count - start == 3000) fail("lookups still wait after 3000 cycles");
    end
  endtask

  task automatic config_write(bit [7:0] addr, bit [63:0] data);
    send(0, config_op(OP_WRITE, addr, data));
  endtask

  task automatic config_read(bit [7:0] addr, output bit [63:0] value);
    request_t request;
    request = config_op(OP_READ, addr, random32());
    request.token = next_token;
    next_token++;
    send(0, request);
    forever begin
      @(drive_event);
      if (replies.exists(request.token)) break;
    end
    value = replies[request.token];
  endtask

  // Decisions back into the tag store

  function automatic void apply_decision(int channel, accepted_t record, bit [79:0] word);
    request_t request;
    decision_t decision;
    lines_t content;

    if (flight[channel].size() == 0) begin
      fail($sformatf("channel %0d: decision with no request in flight", channel));
      return;
    end
    request = flight[channel].pop_front();
    decision = decode_decision(word);
    decision_words[request.token] = word;
    if (is_lookup(request)) begin
      if (busy[channel].exists(request.set)) begin
        busy[channel][request.set]--;
        if (busy[channel][request.set] <= 0) busy[channel].delete(request.set);
      end
    end else begin
      replies[request.token] = word[63:0];
      if (word[79:78] == KIND_CONFIG && word[71:64] == REG_STATUS) begin
        status_levels.push_back(int'(word[6:0]));
        status_edges.push_back(edge_count);
      end
      return;
    end

    if (window_start >= 0 && edge_count + 1 >= window_start + LATENCY && edge_count + 1 < window_stop + LATENCY &&
        decision.writeback && decision.kind == KIND_VICTIM) begin
      window_writebacks++;
    end

    content = lines[channel][request.set];
    if (request.op == OP_HIT) begin
      content.age = decision.age;
      if (request.write) content.dirty[request.hit_way] = 1'b1;
      lines[channel][request.set] = content;
      return;
    end

    // allow each line one second chance at most
    for (int w = 0; w < 8; w++) begin
      if (decision.chance_used[w]) begin
        bit [23:0] key;
        key = {request.set, 3'(w)};
        chance_checks++;
        if (!chance_uses[channel].exists(key)) chance_uses[channel][key] = 0;
        chance_uses[channel][key]++;
        if (chance_uses[channel][key] > 1 && request.stale && record.chance_from_word) begin
          stale_chance_uses++;
          $display("[edge %0d] channel %0d set %06h way %0d: line %04h passed over again on chance bits sent before the decision ahead of it",
                   edge_count, channel, request.set, w, content.tag[w]);
        end else if (chance_uses[channel][key] > 1) begin
          fail($sformatf("channel %0d set %06h way %0d: line %04h passed over a second time", channel, request.set, w,
                         content.tag[w]));
        end
        if (!(content.valid[w] && content.dirty[w] && content.cxl[w])) begin
          fail($sformatf("channel %0d set %06h way %0d: chance used on a line that is not dirty CXL", channel,
                         request.set, w));
        end
      end
    end

    // install the missing line in the victim way
    content.valid[decision.way] = 1'b1;
    content.dirty[decision.way] = request.write;
    content.cxl[decision.way] = request.miss_cxl;
    content.tag[decision.way] = request.miss_tag;
    content.age = decision.age;
    lines[channel][request.set] = content;
    chance_bits[channel][request.set] = decision.chance;
    chance_uses[channel][{request.set, decision.way}] = 0;

    // A decision on stale chance bits can give a line its chance again.
    if (request.stale && record.chance_from_word) begin
      for (int w = 0; w < 8; w++) begin
        if (decision.chance[w]) chance_uses[channel][{request.set, 3'(w)}] = 0;
      end
    end
  endfunction

  // Clocks

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.111;
    end
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // start fm_clk at an odd phase against core_clk
  initial begin
    #0.37;
    forever begin
      fm_clk = ~fm_clk;
      #(FM_PERIOD / 2.0);
    end
  end

  // Drive and sample once per cycle

  task automatic cycle_loop();
    forever begin
      @(posedge core_clk);
      edge_count++;
      #(DRIVE_DELAY);
      -> drive_event;
      #0.001;
      lk0_valid = offer_valid[0];
      lk1_valid = offer_valid[1];
      lk0_data = offer_valid[0] ? offer_word[0] : random_word();
      lk1_data = offer_valid[1] ? offer_word[1] : random_word();
      wb_ready = wb_ready_next;
      #(core_period - DRIVE_DELAY - 0.001 - SAMPLE_LEAD);
      sample_ports(edge_count + 1);
    end
  endtask

  // check that a batch holds each line once and keeps one slot number
  function automatic void check_batch_line(bit [63:0] data);
    if (batch_lines.num() > 0 && int'(data[43:39]) != batch_slot) begin
      fail($sformatf("descriptor of batch slot %0d in the middle of a batch of slot %0d", data[43:39], batch_slot));
    end
    if (batch_lines.exists(data[37:0])) begin
      fail($sformatf("line %010h left twice in one batch of slot %0d", data[37:0], data[43:39]));
    end
    batch_lines[data[37:0]] = 1'b1;
    batch_slot = int'(data[43:39]);
    if (data[44]) begin
      batch_lines.delete();
      drained_batches.push_back(batch_slot);
    end
  endfunction

  function automatic void sample_ports(int clock_edge);
    bit take0;
    bit take1;
    bit transfer;
    accepted_t record;

    if (!checks_on) begin
      return;
    end

    if (!core_rst_n || in_reset) begin
      if (lk0_ready !== 1'b0 || lk1_ready !== 1'b0 || dec0_valid !== 1'b0 || dec1_valid !== 1'b0 ||
          wb_valid !== 1'b0) begin
        fail($sformatf("port active in reset: lk_ready %b%b dec_valid %b%b wb_valid %b", lk1_ready, lk0_ready,
                       dec1_valid, dec0_valid, wb_valid));
      end
      model.port_sample(clock_edge, 1'b0, wb_ready, 1'b0);
      return;
    end

    // check that control outputs are never unknown
    if ($isunknown({lk0_ready, lk1_ready, dec0_valid, dec1_valid, wb_valid})) begin
      fail($sformatf("unknown control output: lk_ready %b%b dec_valid %b%b wb_valid %b", lk1_ready, lk0_ready,
                     dec1_valid, dec0_valid, wb_valid));
    end
    if (lk0_ready !== lk1_ready) begin
      fail($sformatf("lk0_ready %b and lk1_ready %b differ", lk0_ready, lk1_ready));
    end

    // track lkN_ready after reset and across the run
    if (lk0_ready && !ready_seen) begin
      ready_seen = 1'b1;
      $display("[edge %0d] lkN_ready rose %0d edges after the reset release", clock_edge, clock_edge - release_edge);
      if (clock_edge - release_edge < 256 || clock_edge - release_edge > 400) begin
        fail($sformatf("lkN_ready rose %0d edges after the release, expected about 260", clock_edge - release_edge));
      end
    end
    if (ready_seen) begin
      if (!lk0_ready) begin
        ready_low_edges++;
        if (ready_fall_edge < 0 || ready_rise_edge > ready_fall_edge) begin
          ready_fall_edge = clock_edge;
          ready_falls++;
        end
      end else if (ready_fall_edge > ready_rise_edge) begin
        ready_rise_edge = clock_edge;
      end
    end

    // take the lookups accepted at this edge
    take0 = lk0_valid && lk0_ready;
    take1 = lk1_valid && lk1_ready;
    model.accept_edge(clock_edge, take0, lk0_data, take1, lk1_data);
    if (take0) begin
      flight[0].push_back(offer_request[0]);
      offer_valid[0] = 1'b0;
      accepted[0]++;
    end
    if (take1) begin
      flight[1].push_back(offer_request[1]);
      offer_valid[1] = 1'b0;
      accepted[1]++;
    end
    for (int c = 0; c < 2; c++) begin
      if (offer_valid[c]) begin
        offer_wait[c]++;
        if (offer_wait[c] == 3000) begin
          fail($sformatf("channel %0d: lookup waited 3000 cycles for lkN_ready", c));
        end
      end
    end

    // check the decisions sampled at this edge
    model.advance(clock_edge - 5);
    if ($isunknown(dec0_data) && dec0_valid) fail("dec0_data unknown while valid");
    if ($isunknown(dec1_data) && dec1_valid) fail("dec1_data unknown while valid");
    if (dec0_valid) begin
      if (model.decide(clock_edge, 0, dec0_data, record)) apply_decision(0, record, dec0_data);
    end
    if (dec1_valid) begin
      if (model.decide(clock_edge, 1, dec1_data, record)) apply_decision(1, record, dec1_data);
    end
    model.expect_decisions(clock_edge, dec0_valid, dec1_valid);
    if (window_start >= 0 && clock_edge >= window_start + LATENCY && clock_edge < window_stop + LATENCY) begin
      window_decisions += int'(dec0_valid) + int'(dec1_valid);
    end

    // hold each descriptor until taken, one per cycle inside a batch
    transfer = wb_valid && wb_ready;
    if (wb_waiting && (!wb_valid || wb_data !== wb_waiting_data)) begin
      fail($sformatf("wb_valid or wb_data changed before the transfer: %016h then %b %016h", wb_waiting_data,
                     wb_valid, wb_data));
    end
    if (wb_in_batch && wb_ready && !transfer) begin
      fail("no descriptor in a cycle with wb_ready high in the middle of a batch");
    end
    if (wb_valid && $isunknown(wb_data)) begin
      fail("wb_data unknown while valid");
    end
    wb_waiting = wb_valid && !wb_ready;
    wb_waiting_data = wb_data;
    if (transfer) begin
      model.drain_seen(clock_edge, wb_data);
      transfer_edges.push_back(clock_edge);
      wb_in_batch = !wb_data[44];
      check_batch_line(wb_data);
    end else if (!wb_ready) begin
      wb_in_batch = 1'b0;
    end
    model.port_sample(clock_edge, lk0_ready, wb_ready, transfer);
    if (clock_edge >= trace_from && clock_edge <= trace_to) begin
      $display("trace %0d: ready %b take %b%b dec %b%b wb_ready %b wb %b %s | model at %0d: %0d tables, open %0d closed %0d, stored %0d",
               clock_edge, lk0_ready, take1, take0, dec1_valid, dec0_valid, wb_ready, transfer,
               transfer ? model.describe_data(wb_data) : "", model.processed_edge, model.states.size(),
               model.open_batches(), model.closed_batches(), model.waiting_descriptors());
    end
  endfunction

  // Resets

  task automatic start_reset();
    core_rst_n = 1'b0;
    fm_rst_n = 1'b0;
    wq_level = '0;
    wb_ready_next = 1'b1;
    repeat (4) @(posedge core_clk);
    checks_on = 1'b1;
    repeat (6) @(posedge core_clk);
    #0.6;
    fm_rst_n = 1'b1;
    core_rst_n = 1'b1;
    in_reset = 1'b0;
    release_edge = edge_count;
    model.core_reset(edge_count);
    wait_ready();
  endtask

  task automatic wait_ready();
    int start;
    start = edge_count;
    forever begin
      @(drive_event);
      if (ready_seen && lk0_ready) break;
      if (edge_count - start > 1000) begin
        fail("lkN_ready never rose after the reset");
        $display("BENCH FAIL");
        $finish;
      end
    end
  endtask

  // assert core_rst_n between two edges with valid high
  task automatic pulse_core_reset(int hold_edges);
    int level_now;
    @(posedge core_clk);
    #0.5;
    core_rst_n = 1'b0;
    in_reset = 1'b1;
    #0.01;
    if (lk0_ready !== 1'b0 || lk1_ready !== 1'b0 || dec0_valid !== 1'b0 || dec1_valid !== 1'b0 ||
        wb_valid !== 1'b0) begin
      fail($sformatf("ports not gated at once by core_rst_n: lk_ready %b%b dec_valid %b%b wb_valid %b",
                     lk1_ready, lk0_ready, dec1_valid, dec0_valid, wb_valid));
    end else begin
      $display("[edge %0d] core_rst_n asserted between edges with lk0_valid %b lk1_valid %b: ports low at once",
               edge_count, lk0_valid, lk1_valid);
    end
    model.core_reset(edge_count);
    for (int c = 0; c < 2; c++) begin
      while (flight[c].size() > 0) begin
        request_t request;
        request = flight[c].pop_front();
        if (is_lookup(request) && busy[c].exists(request.set)) begin
          busy[c][request.set]--;
          if (busy[c][request.set] <= 0) busy[c].delete(request.set);
        end
      end
    end
    repeat (hold_edges) @(posedge core_clk);
    #0.6;
    core_rst_n = 1'b1;
    in_reset = 1'b0;
    release_edge = edge_count;
    ready_seen = 1'b0;
    wb_waiting = 1'b0;
    wb_in_batch = 1'b0;
    batch_lines.delete();
    level_now = int'(wq_level);
    model.level_change(edge_count - hold_edges, 0, level_now, hold_edges + 40);
    $display("[edge %0d] core_rst_n released with lk0_valid %b lk1_valid %b", edge_count, lk0_valid, lk1_valid);
  endtask

  // Write-queue level on fm_clk

  task automatic set_wq_level(int value);
    int old_value;
    int settle;
    old_value = int'(wq_level);
    @(posedge fm_clk);
    #0.3;
    wq_level = 7'(value);
    settle = ((value > old_value ? value - old_value : old_value - value) * 9) / 8 + 24;
    model.level_change(edge_count, old_value, value, settle);
  endtask

  task automatic pulse_fm_reset(int hold_cycles);
    int start;
    int level_now;
    level_now = int'(wq_level);
    @(posedge fm_clk);
    #0.4;
    fm_rst_n = 1'b0;
    start = edge_count;
    repeat (hold_cycles) @(posedge fm_clk);
    #0.4;
    fm_rst_n = 1'b1;
    model.level_change(start, 0, level_now, edge_count - start + (level_now * 9) / 8 + 24);
    $display("[edge %0d] fm_rst_n held for %0d fm_clk cycles from edge %0d", edge_count, hold_cycles, start);
  endtask

  // Flush and finish

  task automatic drain_all();
    int saved;
    int start;
    wb_ready_next = 1'b1;
    wait_quiet();
    saved = int'(model.registers.age_limit);
    config_write(REG_AGE_LIMIT, 16);
    start = edge_count;
    forever begin
      @(drive_event);
      if (model.waiting_descriptors() == 0 && model.in_flight() == 0 && flight[0].size() == 0) break;
      if (edge_count - start > 4000) begin
        fail($sformatf("%0d descriptors never drained", model.waiting_descriptors()));
        break;
      end
    end
    config_write(REG_AGE_LIMIT, saved);
    wait_quiet();
    wait_edges(8);
  endtask

  task automatic finish_run();
    bit [63:0] refused;
    drain_all();
    config_read(REG_REFUSED, refused);
    wait_edges(12);
    $display("checked: %0d decisions (%0d channel 0, %0d channel 1): %0d victims, %0d hits, %0d configuration, %0d errors",
             model.decisions[0] + model.decisions[1], model.decisions[0], model.decisions[1], model.victims,
             model.hits, model.configs, model.error_words);
    $display("checked: %0d descriptors made, %0d drained in %0d batches, %0d discarded by reset",
             model.created_total, model.drained_total, model.chunks_checked, model.discarded_total);
    $display("checked: %0d held lookups, %0d refused reads seen (%0d since the last reset), refused register %0d, %0d chance uses (%0d again on stale chance bits)",
             model.held_count, model.refused_total, model.refused_seen, refused[31:0], chance_checks, stale_chance_uses);
    $display("table model: %0d edges with a branch, at most %0d tables, %0d victims checked against several row-match outcomes",
             model.branch_edges, model.max_states, model.loose_checks);
    $display("table model: %0d victims checked against a range of levels, %0d ready checks, %0d losses of certainty over %0d edges, %0d resynchronizations",
             model.level_loose_checks, model.ready_checks, model.lost_entries, model.lost_edges, model.resyncs);
    $display("table model: age-limit closes consistent with an offset of%s%s%s cycles",
             model.delta_alive[0] ? " -1" : "", model.delta_alive[1] ? " 0" : "", model.delta_alive[2] ? " +1" : "");
    if (model.waiting_descriptors() != 0) begin
      fail($sformatf("%0d descriptors still outstanding at the end", model.waiting_descriptors()));
    end
    $display("FIGURE cycles %0d", edge_count);
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", total_errors());
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Progress and watchdog

  initial begin
    forever begin
      wait_edges(1000);
      if (model != null) begin
        $display("[edge %0d] decisions %0d/%0d, descriptors %0d made %0d drained, %0d batch tables%s",
                 edge_count, model.decisions[0], model.decisions[1], model.created_total, model.drained_total,
                 model.states.size(), model.lost ? " (uncertain)" : "");
      end
      if (total_errors() > 200) begin
        $display("too many errors");
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  initial begin
    forever begin
      @(drive_event);
      if (edge_count - test_start_edge >= watchdog_edges) begin
        fail($sformatf("watchdog: the run passed %0d cycles", watchdog_edges));
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // Traffic helpers

  typedef struct {
    int miss_pct;
    int miss_write_pct;
    int hit_write_pct;
    int cxl_pct;
    int scramble_pct;
    int tag_base;
    int tag_span;
  } mix_t;

  // offer one random lookup on a free set of the pool
  task automatic send_random(int channel, bit [20:0] pool [$], mix_t mix);
    bit [20:0] set;
    request_t request;
    int tries;
    forever begin
      @(drive_event);
      if (traffic_stop) return;
      if (!offer_valid[channel]) begin
        tries = 0;
        set = pool[random_below(pool.size())];
        while (!set_free(channel, set) && tries < 16) begin
          set = pool[random_below(pool.size())];
          tries++;
        end
        if (set_free(channel, set)) break;
      end
    end
    if (!lines[channel].exists(set)) begin
      define_lines(channel, set, mixed_lines(mix.tag_base, mix.tag_span, 30, mix.cxl_pct));
    end
    if (percent(mix.miss_pct)) begin
      request = miss(set, absent_tag(channel, set, mix.tag_base, mix.tag_span), percent(mix.cxl_pct),
                     percent(mix.miss_write_pct));
    end else begin
      int way;
      way = random_below(8);
      request = hit(set, way, percent(mix.hit_write_pct));
    end
    request.scramble = percent(mix.scramble_pct);
    post(channel, request);
  endtask

  function automatic bit [20:0] group_set(int group, int low);
    return {17'(group), 4'(low)};
  endfunction

  // pick sets whose state lives in bank 0 of their channel
  function automatic bit [20:0] bank_zero_set(int index);
    bit [20:0] set;
    set = 21'(index) << 2;
    set[20:12] = 9'h0A5;
    set[1:0] = set[3:2] ^ set[5:4] ^ set[7:6] ^ set[9:8] ^ set[11:10];
    return set;
  endfunction

  // Workload

  task automatic test_workload();
    bit [20:0] pool [$];
    mix_t mix;
    int window;
    int backlog_start;
    int last_transfer;
    int first_index;
    int falls_before;

    watchdog_edges = 9000;
    for (int g = 0; g < 4; g++) begin
      for (int low = 0; low < 16; low++) begin
        pool.push_back(group_set((g == 0) ? 0 : 17'h0123 * g, low));
      end
    end
    mix = '{miss_pct: 55, miss_write_pct: 25, hit_write_pct: 15, cxl_pct: 40, scramble_pct: 0,
            tag_base: 16'h0200, tag_span: 20};

    config_write(REG_AGE_LIMIT, 300);
    config_write(REG_THRESHOLD, 12);
    set_wq_level(40);
    wait_edges(80);

    // offer on both channels in every cycle of the main window
    window = 2500;
    window_start = edge_count + 2;
    window_stop = window_start + window;
    $display("[edge %0d] main window of %0d cycles", edge_count, window);
    fork
      begin
        int configs;
        configs = 0;
        while (edge_count < window_stop) begin
          if (percent(2)) begin
            case (configs % 8)
              0: send(0, config_op(OP_WRITE, REG_ENABLE, 64'hB));
              1: send(0, config_op(OP_WRITE, REG_BOUNDS, 64'h0601));
              2: send(0, config_op(OP_READ, REG_STATUS, 64'd0));
              3: send(0, config_op(OP_WRITE, REG_ENABLE, 64'hF));
              4: send(0, config_op(OP_WRITE, REG_BOUNDS, 64'h0800));
              5: send(0, config_op(OP_WRITE, REG_WQ_HIGH, 64'd80));
              6: send(0, config_op(OP_WRITE, REG_ENABLE, 64'hD));
              default: send(0, config_op(OP_READ, REG_ID, 64'd0));
            endcase
            configs++;
          end else begin
            send_random(0, pool, mix);
          end
        end
      end
      begin
        while (edge_count < window_stop) begin
          send_random(1, pool, mix);
        end
      end
      begin
        wait_edges(800);
        set_wq_level(90);
        wait_edges(800);
        set_wq_level(20);
      end
    join
    $display("[edge %0d] main window done: %0d decisions, %0d with a writeback, %0d ready-low cycles",
             edge_count, window_decisions, window_writebacks, ready_low_edges);
    if (window_writebacks * 2 >= window_decisions) begin
      fail("the main window made a writeback for half of the decisions or more");
    end
    config_write(REG_ENABLE, 64'hF);
    config_write(REG_AGE_LIMIT, 65535);
    wait_quiet();

    // hold wb_ready low until closed batches fill the queue to its reserve
    falls_before = ready_falls;
    wb_ready_next = 1'b0;
    backlog_start = edge_count;
    traffic_stop = 1'b0;
    fork
      begin
        while (!traffic_stop) send_random(0, pool, mix);
      end
      begin
        while (!traffic_stop) send_random(1, pool, mix);
      end
      begin
        forever begin
          @(drive_event);
          if (ready_falls > falls_before || edge_count - backlog_start > 600) break;
        end
        wait_edges(30);
        traffic_stop = 1'b1;
      end
    join
    traffic_stop = 1'b0;
    wait_edges(20);
    $display("[edge %0d] backlog of %0d closed batches with wb_ready low since edge %0d", edge_count,
             (model.states.size() > 0) ? model.states[0].closed.size() : -1, backlog_start);

    // drain the backlog with wb_ready high
    backlog_rise = edge_count + 1;
    model.request_snapshot(backlog_rise);
    first_index = transfer_edges.size();
    wb_ready_next = 1'b1;
    last_transfer = edge_count;
    forever begin
      @(drive_event);
      if (transfer_edges.size() > first_index && transfer_edges[$] > last_transfer) last_transfer = transfer_edges[$];
      if (edge_count - last_transfer > 20 && edge_count > backlog_rise + 20) break;
    end

    begin
      int drained;
      int first;
      int last;
      drained = model.snapshot_count;
      if (!model.snapshot_taken || !model.snapshot_agreed || drained <= 0) begin
        fail("the backlog at the rise of wb_ready is not known exactly");
      end else if (transfer_edges.size() - first_index < drained) begin
        fail($sformatf("only %0d of %0d backlog descriptors left", transfer_edges.size() - first_index, drained));
      end else begin
        first = transfer_edges[first_index];
        last = transfer_edges[first_index + drained - 1];
        $display("[edge %0d] backlog of %0d descriptors drained from edge %0d to edge %0d", edge_count, drained,
                 first, last);
        print_figure("drains_per_kcycle", real'(drained) * 1000.0 / real'(last - first + 1));
      end
    end
    print_figure("decisions_per_kcycle", real'(window_decisions) * 1000.0 / real'(window));
    print_figure("decision_latency_max", real'(model.latency_max));
  endtask

  function automatic void print_figure(string name, real value);
    if (value == real'(longint'(value))) begin
      $display("FIGURE %s %0d", name, longint'(value));
    end else begin
      $display("FIGURE %s %0.1f", name, value);
    end
  endfunction

  // Directed helpers

  task automatic send_wait(int channel, request_t request, output bit [79:0] word);
    request.token = next_token;
    next_token++;
    send(channel, request);
    forever begin
      @(drive_event);
      if (decision_words.exists(request.token) || replies.exists(request.token)) break;
    end
    word = decision_words.exists(request.token) ? decision_words[request.token] : 80'd0;
  endtask

  // make a miss whose victim is way 0 of a fresh set, in row {tag, group}
  function automatic request_t row_victim(int channel, bit [16:0] group, int low, bit [15:0] tag, bit cxl_home);
    bit [20:0] set;
    set = {group, 4'(low)};
    define_lines(channel, set, forced_lines(tag, cxl_home));
    return miss(set, fresh_tag(), 1'b0, 1'b1);
  endfunction

  function automatic int batch_of(bit [79:0] word);
    return word[66] ? int'(word[65:61]) : -1;
  endfunction

  task automatic expect_equal(string what, int seen, int expected);
    if (seen != expected) begin
      fail($sformatf("%s: %0d, expected %0d", what, seen, expected));
    end else begin
      $display("[edge %0d] %s: %0d as expected", edge_count, what, seen);
    end
  endtask

  // Backpressure

  task automatic distinct_row_misses(int channel, bit [20:0] sets [$], int count);
    for (int i = 0; i < count; i++) begin
      send(channel, miss(sets[i % sets.size()], fresh_tag(), 1'b0, 1'b1));
    end
  endtask

  task automatic test_backpressure();
    bit [20:0] sets [2][$];
    int falls_before;
    int phase_start;
    int victims;

    watchdog_edges = 9000;
    for (int c = 0; c < 2; c++) begin
      for (int i = 0; i < 12; i++) begin
        bit [20:0] set;
        set = {17'h00A00 + 17'(i), 4'(i)};
        define_lines(c, set, forced_lines(fresh_tag(), 1'b0));
        sets[c].push_back(set);
      end
    end

    // open every slot, queue 14 closed batches and keep 18 more lookups in flight, all on distinct rows
    victims = NUM_BATCHES + QUEUE_ENTRIES;
    $display("[edge %0d] %0d dirty victims on distinct rows with wb_ready low", edge_count, victims);
    falls_before = ready_falls;
    phase_start = edge_count;
    wb_ready_next = 1'b0;
    fork
      distinct_row_misses(0, sets[0], victims / 2);
      distinct_row_misses(1, sets[1], victims - victims / 2);
      begin
        forever begin
          @(drive_event);
          if (ready_falls > falls_before || edge_count > phase_start + 400) break;
        end
        $display("[edge %0d] lkN_ready fell with %0d closed and %0d open batches in the model", edge_count,
                 model.closed_batches(), model.open_batches());
        expect_equal("open batches when lkN_ready fell", model.open_batches(), NUM_BATCHES);
        wait_edges(120);
        $display("[edge %0d] %0d closed batches wait, releasing wb_ready", edge_count, model.closed_batches());
        wb_ready_next = 1'b1;
      end
    join
    if (ready_falls == falls_before) begin
      fail($sformatf("lkN_ready never fell with wb_ready low and %0d new rows", victims));
    end
    drain_all();

    // close new rows faster than one descriptor per cycle drains
    $display("[edge %0d] 300 dirty victims on distinct rows with wb_ready high", edge_count);
    falls_before = ready_falls;
    fork
      distinct_row_misses(0, sets[0], 150);
      distinct_row_misses(1, sets[1], 150);
    join
    $display("[edge %0d] lkN_ready fell %0d times", edge_count, ready_falls - falls_before);
    if (ready_falls == falls_before) begin
      fail("lkN_ready never fell while new rows closed two batches per cycle");
    end
    drain_all();

    // fill the queue, age every open batch past its limit, then release
    $display("[edge %0d] queue full with wb_ready low while every open batch passes its age limit", edge_count);
    config_write(REG_AGE_LIMIT, 150);
    wait_quiet();
    falls_before = ready_falls;
    phase_start = edge_count;
    wb_ready_next = 1'b0;
    fork
      distinct_row_misses(0, sets[0], 40);
      distinct_row_misses(1, sets[1], 40);
      begin
        forever begin
          @(drive_event);
          if (ready_falls > falls_before || edge_count > phase_start + 400) break;
        end
        if (ready_falls == falls_before) fail("lkN_ready never fell with wb_ready low and 80 new rows");
        $display("[edge %0d] lkN_ready fell with %0d closed and %0d open batches", edge_count, model.closed_batches(),
                 model.open_batches());
        wait_edges(300);
        $display("[edge %0d] after the age limit: %0d closed and %0d open batches, releasing wb_ready", edge_count,
                 model.closed_batches(), model.open_batches());
        if (model.open_batches() >= 0 && model.open_batches() != NUM_BATCHES) begin
          fail($sformatf("%0d open batches remain; the age-limit closes needed queue room", model.open_batches()));
        end
        wb_ready_next = 1'b1;
      end
    join
    config_write(REG_AGE_LIMIT, 1024);
    wait_quiet();
  endtask

  // Stride into one state bank

  task automatic test_stride();
    bit [20:0] pools [2][$];
    mix_t mix;
    int stop_edge;
    bit [79:0] word;
    bit [20:0] set;
    bit [20:0] other;
    int start;

    watchdog_edges = 7000;
    for (int c = 0; c < 2; c++) begin
      for (int i = 0; i < 10; i++) begin
        set = bank_zero_set(i * 7 + 3);
        if (state_bank(set) != 0) fail($sformatf("set %06h is not in bank 0", set));
        define_lines(c, set, mixed_lines(16'h0300, 24, 60, 70));
        pools[c].push_back(set);
      end
    end
    mix = '{miss_pct: 45, miss_write_pct: 80, hit_write_pct: 50, cxl_pct: 75, scramble_pct: 15,
            tag_base: 16'h0300, tag_span: 24};

    $display("[edge %0d] both channels into state bank 0 on every cycle", edge_count);
    stop_edge = edge_count + 600;
    fork
      while (edge_count < stop_edge) send_random(0, pools[0], mix);
      while (edge_count < stop_edge) send_random(1, pools[1], mix);
    join
    wait_quiet();
    $display("[edge %0d] %0d held lookups, %0d refused reads seen, %0d chance uses checked", edge_count,
             model.held_count, model.refused_total, chance_checks);

    // use two cycles of three, so the write buffer of bank 0 drains now and then
    $display("[edge %0d] both channels into state bank 0 on two cycles of three", edge_count);
    stop_edge = edge_count + 1200;
    fork
      while (edge_count < stop_edge) begin
        send_random(0, pools[0], mix);
        send_random(0, pools[0], mix);
        wait_edges(1);
      end
      while (edge_count < stop_edge) begin
        send_random(1, pools[1], mix);
        wait_edges(1);
        send_random(1, pools[1], mix);
      end
    join
    wait_quiet();
    $display("[edge %0d] %0d held lookups, %0d refused reads seen, %0d chance uses checked", edge_count,
             model.held_count, model.refused_total, chance_checks);

    // use every other cycle with dirty CXL lines, so chance bits are kept and used
    $display("[edge %0d] dirty CXL lines into state bank 0 on every other cycle", edge_count);
    for (int c = 0; c < 2; c++) begin
      foreach (pools[c][i]) begin
        lines_t content;
        content = lines[c][pools[c][i]];
        content.dirty = 8'hFF;
        content.cxl = 8'hFF;
        lines[c][pools[c][i]] = content;
      end
    end
    mix = '{miss_pct: 70, miss_write_pct: 100, hit_write_pct: 50, cxl_pct: 100, scramble_pct: 0,
            tag_base: 16'h0300, tag_span: 24};
    stop_edge = edge_count + 800;
    fork
      while (edge_count < stop_edge) begin
        send_random(0, pools[0], mix);
        wait_edges(1);
      end
      while (edge_count < stop_edge) begin
        send_random(1, pools[1], mix);
        wait_edges(1);
      end
    join
    wait_quiet();
    $display("[edge %0d] stride done: %0d held lookups, %0d refused reads seen, %0d chance uses checked",
             edge_count, model.held_count, model.refused_total, chance_checks);

    // look up one entry twice, one edge apart
    set = bank_zero_set(200);
    define_lines(0, set, mixed_lines(16'h0400, 16, 50, 50));
    send_wait(0, hit(set, 2, 1'b0), word);
    wait_edges(10);
    start = edge_count + 4;
    fork
      begin
        request_t first;
        first = hit(set, 3, 1'b0);
        send_at(0, first, start);
      end
      begin
        request_t second;
        second = hit(set, 5, 1'b0);
        second.ignore_lock = 1'b1;
        send_at(0, second, start + 1);
      end
    join
    wait_quiet();

    // look up one set twice, two edges apart
    set = bank_zero_set(201);
    define_lines(0, set, mixed_lines(16'h0400, 16, 50, 50));
    send_wait(0, hit(set, 1, 1'b0), word);
    wait_edges(10);
    start = edge_count + 4;
    fork
      send_at(0, hit(set, 4, 1'b0), start);
      begin
        request_t second;
        second = miss(set, fresh_tag(), 1'b1, 1'b1);
        second.ignore_lock = 1'b1;
        send_at(0, second, start + 2);
      end
    join
    wait_quiet();

    // alternate two sets on one state entry
    set = bank_zero_set(202);
    other = set ^ 21'h001000;
    define_lines(1, set, mixed_lines(16'h0400, 16, 50, 50));
    define_lines(1, other, mixed_lines(16'h0400, 16, 50, 50));
    send_wait(1, hit(set, 0, 1'b0), word);
    send_wait(1, hit(set, 1, 1'b0), word);
    if (!word[73]) fail("second lookup of a set ten cycles later was not held");
    send_wait(1, hit(other, 2, 1'b0), word);
    send_wait(1, hit(set, 3, 1'b0), word);
    send_wait(1, hit(set, 4, 1'b0), word);
    wait_quiet();
  endtask

  // Closes against appends

  task automatic test_close_append();
    bit [15:0] tag;
    bit [79:0] word;
    bit [79:0] first_words [3];
    int slot_of_row [NUM_BATCHES];
    bit [15:0] row_tag [NUM_BATCHES];
    int base_slot;
    int start;
    int open_edge;
    int close_edge;

    watchdog_edges = 6000;

    // append from both channels to a batch at threshold minus one
    $display("[edge %0d] case 1: both channels append at threshold minus one", edge_count);
    config_write(REG_THRESHOLD, 4);
    tag = fresh_tag();
    send_wait(0, row_victim(0, 17'h01111, 0, tag, 1'b0), first_words[0]);
    send_wait(1, row_victim(1, 17'h01111, 1, tag, 1'b0), first_words[1]);
    send_wait(0, row_victim(0, 17'h01111, 2, tag, 1'b0), first_words[2]);
    base_slot = batch_of(first_words[0]);
    expect_equal("second descriptor of the row, batch slot", batch_of(first_words[1]), base_slot);
    begin
      request_t request0;
      request_t request1;
      request0 = row_victim(0, 17'h01111, 3, tag, 1'b0);
      request1 = row_victim(1, 17'h01111, 4, tag, 1'b0);
      request0.token = next_token;
      request1.token = next_token + 1;
      next_token += 2;
      send_pair(request0, request1);
      wait_quiet();
      expect_equal("channel 0 append at threshold minus one, batch slot", batch_of(decision_words[request0.token]),
                   base_slot);
      expect_equal("channel 1 append at the same edge, batch slot", batch_of(decision_words[request1.token]),
                   base_slot);
    end
    send_wait(0, row_victim(0, 17'h01111, 5, tag, 1'b0), word);
    $display("[edge %0d] the next descriptor of the row went to batch slot %0d", edge_count, batch_of(word));
    drain_all();
    config_write(REG_THRESHOLD, 16);

    // evict for new rows against batches that the other channel matches
    $display("[edge %0d] case 2: evictions against batches that the other victim matches", edge_count);
    for (int i = 0; i < NUM_BATCHES; i++) begin
      row_tag[i] = fresh_tag();
      send_wait(0, row_victim(0, 17'h02000 + 17'(i), 0, row_tag[i], 1'b0), word);
      slot_of_row[i] = batch_of(word);
      wait_edges(2);
    end
    wait_edges(4);
    expect_equal("open batches before the evictions", model.open_batches(), NUM_BATCHES);
    begin
      request_t request0;
      request_t request1;
      request0 = row_victim(0, 17'h02100, 0, fresh_tag(), 1'b0);
      request1 = row_victim(1, 17'h02000, 1, row_tag[0], 1'b0);
      request0.token = next_token;
      request1.token = next_token + 1;
      next_token += 2;
      send_pair(request0, request1);
      wait_quiet();
      expect_equal("new row on channel 0 against the oldest matched by channel 1, slot",
                   batch_of(decision_words[request0.token]), slot_of_row[1]);
      expect_equal("channel 1 append to the oldest batch, slot", batch_of(decision_words[request1.token]),
                   slot_of_row[0]);

      request0 = row_victim(0, 17'h02000, 2, row_tag[0], 1'b0);
      request1 = row_victim(1, 17'h02101, 0, fresh_tag(), 1'b0);
      request0.token = next_token;
      request1.token = next_token + 1;
      next_token += 2;
      send_pair(request0, request1);
      wait_quiet();
      expect_equal("channel 0 append to the oldest batch, slot", batch_of(decision_words[request0.token]),
                   slot_of_row[0]);
      expect_equal("new row on channel 1 against the oldest matched by channel 0, slot",
                   batch_of(decision_words[request1.token]), slot_of_row[2]);

      request0 = row_victim(0, 17'h02102, 0, fresh_tag(), 1'b0);
      request1 = row_victim(1, 17'h02103, 0, fresh_tag(), 1'b0);
      request0.token = next_token;
      request1.token = next_token + 1;
      next_token += 2;
      send_pair(request0, request1);
      wait_quiet();
      expect_equal("two new rows, channel 0 takes the oldest slot", batch_of(decision_words[request0.token]),
                   slot_of_row[0]);
      expect_equal("two new rows, channel 1 takes the next oldest slot", batch_of(decision_words[request1.token]),
                   slot_of_row[3]);
    end
    drain_all();

    // reach the age limit at the edge of an append, with either channel appending at that edge
    config_write(REG_AGE_LIMIT, 40);
    wait_quiet();
    for (int first = 0; first < 2; first++) begin
      bit [16:0] group;
      $display("[edge %0d] case 3: age-limit close at an append, channel %0d first", edge_count, first);
      group = 17'h03000 + 17'(first);
      tag = fresh_tag();
      start = edge_count + 4;
      send_at(first, row_victim(first, group, 0, tag, 1'b0), start);
      open_edge = start + 5;
      close_edge = open_edge + 41;
      for (int k = -2; k <= 2; k++) begin
        int channel;
        channel = (k + 2 + first) % 2;
        send_at(channel, row_victim(channel, group, k + 3, tag, 1'b0), close_edge + k - 5);
      end
      send_at(1 - first, row_victim(1 - first, group, 8, tag, 1'b0), close_edge + 4);
      wait_quiet();
      drain_all();
    end
    config_write(REG_AGE_LIMIT, 1024);
    wait_quiet();

    // bring back rows whose batches have closed, each into the lowest free slot
    $display("[edge %0d] case 4: rows that come back after their batches closed", edge_count);
    for (int i = 0; i < NUM_BATCHES; i++) begin
      row_tag[i] = fresh_tag();
      send_wait(1, row_victim(1, 17'h03100 + 17'(i), 0, row_tag[i], 1'b0), word);
      expect_equal("first batch of the row, slot", batch_of(word), i);
    end
    drain_all();
    for (int i = NUM_BATCHES - 1; i >= 0; i--) begin
      send_wait(0, row_victim(0, 17'h03100 + 17'(i), 1, row_tag[i], 1'b0), word);
      expect_equal("channel 0 row back after its close, slot", batch_of(word), NUM_BATCHES - 1 - i);
    end
    drain_all();
    for (int i = 0; i < NUM_BATCHES; i++) begin
      send_wait(1, row_victim(1, 17'h03100 + 17'(i), 2, row_tag[i], 1'b0), word);
      expect_equal("channel 1 row back after its close, slot", batch_of(word), i);
    end
    drain_all();
  endtask

  // Rows in lock step, with one victim of every set for row k in round k

  localparam int ROTATION_TAG = 16'h0500;
  localparam bit [16:0] ROTATION_GROUP = 17'h04400;

  task automatic rotation_rounds(int channel, int first_round, int last_round, int lows);
    for (int round = first_round; round <= last_round; round++) begin
      for (int low = 0; low < lows; low++) begin
        send(channel, miss({ROTATION_GROUP, 4'(low)}, 16'(ROTATION_TAG + round + 8), 1'b0, 1'b1));
      end
    end
  endtask

  task automatic define_rotation(int lows);
    for (int c = 0; c < 2; c++) begin
      for (int low = 0; low < lows; low++) begin
        define_lines(c, {ROTATION_GROUP, 4'(low)}, rotation_lines(ROTATION_TAG));
      end
    end
  endtask

  // Drain against allocation on a nearly full store

  task automatic test_bank_port();
    int rows;
    int lows;
    watchdog_edges = 8000;
    config_write(REG_THRESHOLD, 32);
    config_write(REG_AGE_LIMIT, 65535);

    // fill every slot but one with about 390 descriptors
    rows = NUM_BATCHES - 1;
    lows = 390 / (2 * rows);
    if (lows > 13) lows = 13;
    define_rotation(lows);
    $display("[edge %0d] %0d rows of %0d descriptors each", edge_count, rows, 2 * lows);
    fork
      rotation_rounds(0, 0, rows - 1, lows);
      rotation_rounds(1, 0, rows - 1, lows);
    join
    wait_quiet();
    wait_edges(8);
    $display("[edge %0d] %0d open batches, %0d descriptors in the store", edge_count, model.open_batches(),
             model.waiting_descriptors());
    expect_equal("open batches before the full row", model.open_batches(), rows);

    // close a 32-descriptor row by count and drain it while both channels allocate
    for (int c = 0; c < 2; c++) begin
      for (int low = lows; low < 16; low++) begin
        define_lines(c, {ROTATION_GROUP, 4'(low)}, forced_lines(16'(ROTATION_TAG + rows), 1'b0));
      end
    end
    $display("[edge %0d] a row of 32 descriptors, then more rows while it drains", edge_count);
    fork
      begin
        rotation_rounds(0, rows, rows, 16);
        rotation_rounds(0, rows + 1, rows + 5, lows);
      end
      begin
        rotation_rounds(1, rows, rows, 16);
        rotation_rounds(1, rows + 1, rows + 5, lows);
      end
    join
    wait_quiet();
    $display("[edge %0d] lkN_ready fell %0d times, %0d cycles low", edge_count, ready_falls, ready_low_edges);
  endtask

  // Store filled by open batches below the threshold

  // Fill the store from empty with one allocation per edge. Each allocation takes the bank with most free
  // entries, so the banks stay level and every fourth descriptor goes to one bank. Descriptors at the given
  // phase go to rows that stay open, and the rest to rows that close at 32 and drain.
  task automatic one_bank_short(int phase, bit [16:0] group_base);
    bit [15:0] tag;
    int kept_rows;
    int kept_count;
    int passing_rows;
    int passing_count;
    int position;
    int falls_before;
    bit filled;
    int start;
    int transfers;
    int open_before;

    $display("[edge %0d] store filled from empty, every fourth descriptor from phase %0d kept open", edge_count,
             phase);
    tag = fresh_tag();
    kept_rows = 0;
    kept_count = 0;
    passing_rows = 0;
    passing_count = 0;
    position = 0;
    filled = 1'b0;
    falls_before = ready_falls;
    wb_ready_next = 1'b0;
    fork
      begin
        while (ready_falls == falls_before && position < 480) begin
          bit [16:0] group;
          int index;
          int channel;
          if (position % 4 == phase) begin
            if (kept_count == 28) begin
              kept_rows++;
              kept_count = 0;
            end
            group = group_base + 17'(kept_rows);
            index = kept_count;
            kept_count++;
          end else begin
            if (passing_count == 32) begin
              passing_rows++;
              passing_count = 0;
            end
            group = group_base + 17'h40 + 17'(passing_rows);
            index = passing_count;
            passing_count++;
          end
          channel = index % 2;
          post(channel, row_victim(channel, group, index / 2, tag, 1'b0));
          forever begin
            @(drive_event);
            if (!offer_valid[channel]) break;
          end
          position++;
        end
        filled = 1'b1;
      end
      begin
        forever begin
          @(drive_event);
          if (ready_falls > falls_before || filled) break;
        end
        $display("[edge %0d] lkN_ready fell after %0d descriptors with %0d closed batches waiting", edge_count,
                 position, model.closed_batches());
        wait_edges(20);
        wb_ready_next = 1'b1;
      end
    join
    wait_quiet();

    // drain the closed rows, then hold with one bank short and the other three free
    start = edge_count;
    forever begin
      @(drive_event);
      if (model.closed_batches() <= 0 || edge_count - start > 2000) break;
    end
    wait_edges(40);
    transfers = transfer_edges.size();
    open_before = model.open_batches();
    $display("[edge %0d] %0d open batches hold %0d descriptors, about %0d of them in one bank", edge_count,
             open_before, model.waiting_descriptors(), kept_rows * 28 + kept_count);
    wait_edges(100);
    expect_equal("descriptors drained while three banks had room", transfer_edges.size() - transfers, 0);
    expect_equal("open batches after the hold", model.open_batches(), open_before);
    drain_all();
  endtask

  // Fill the store from empty with one allocation per edge and wb_ready low, with the descriptors of the given
  // phase, which share one bank, in rows that close at 32 and the rest in rows that stay open. Both channels then
  // allocate while the closed rows drain. A drain that freed an entry of another bank would let that entry be taken
  // again while its descriptor still waits. Start from a core reset, so that no entry has drained before.
  task automatic drain_one_bank(int phase, bit [16:0] group_base);
    bit [15:0] tag;
    int kept_rows;
    int kept_count;
    int passing_rows;
    int passing_count;
    pulse_core_reset(12);
    wait_ready();
    config_write(REG_THRESHOLD, 32);
    config_write(REG_AGE_LIMIT, 65535);
    wait_quiet();
    $display("[edge %0d] every fourth descriptor from phase %0d drains while both channels allocate", edge_count,
             phase);
    tag = fresh_tag();
    kept_rows = 0;
    kept_count = 0;
    passing_rows = 0;
    passing_count = 0;
    wb_ready_next = 1'b0;
    for (int position = 0; position < 256; position++) begin
      bit [16:0] group;
      int index;
      int channel;
      if (position % 4 == phase) begin
        if (passing_count == 32) begin
          passing_rows++;
          passing_count = 0;
        end
        group = group_base + 17'h40 + 17'(passing_rows);
        index = passing_count;
        passing_count++;
      end else begin
        if (kept_count == 28) begin
          kept_rows++;
          kept_count = 0;
        end
        group = group_base + 17'(kept_rows);
        index = kept_count;
        kept_count++;
      end
      channel = index % 2;
      post(channel, row_victim(channel, group, index / 2, tag, 1'b0));
      forever begin
        @(drive_event);
        if (!offer_valid[channel]) break;
      end
    end
    wait_quiet();
    wb_ready_next = 1'b1;
    fork
      for (int index = 0; index < 64; index++) begin
        send(0, row_victim(0, group_base + 17'h80 + 17'(index / 14), index % 14, tag, 1'b0));
      end
      for (int index = 0; index < 64; index++) begin
        send(1, row_victim(1, group_base + 17'h90 + 17'(index / 14), index % 14, tag, 1'b0));
      end
    join
    wait_quiet();
    drain_all();
  endtask

  task automatic test_store_full();
    int first_fall;
    int resume;
    bit rounds_done;
    int per_row;
    int last_round;
    bit [79:0] word;
    int open_edge;
    int transfers;
    watchdog_edges = 90000;
    config_write(REG_THRESHOLD, 32);

    // size the rows so that the store runs short only once every slot is open
    per_row = (460 + NUM_BATCHES - 1) / NUM_BATCHES;
    last_round = NUM_BATCHES + 5;
    define_rotation((per_row + 1) / 2);
    $display("[edge %0d] %0d rows of %0d descriptors with threshold 32", edge_count, NUM_BATCHES, per_row);
    rounds_done = 1'b0;
    fork
      begin
        fork
          rotation_rounds(0, 0, last_round, (per_row + 1) / 2);
          rotation_rounds(1, 0, last_round, per_row / 2);
        join
        rounds_done = 1'b1;
      end
      begin
        forever begin
          @(drive_event);
          if (ready_falls > 0 || rounds_done) break;
        end
        if (ready_falls == 0) begin
          fail("lkN_ready never fell while open batches filled the store");
        end
        first_fall = edge_count;
        $display("[edge %0d] lkN_ready fell with %0d open and %0d closed batches, %0d descriptors stored",
                 edge_count, model.open_batches(), model.closed_batches(), model.waiting_descriptors());
        expect_equal("open batches when the store ran short", model.open_batches(), NUM_BATCHES);
        forever begin
          @(drive_event);
          if (lk0_ready) break;
        end
        resume = edge_count - first_fall;
        $display("[edge %0d] lookups resumed %0d cycles after lkN_ready fell", edge_count, resume);
        if (resume > 200) begin
          fail($sformatf("lookups resumed only %0d cycles after the store filled", resume));
        end
      end
    join
    wait_quiet();
    $display("[edge %0d] lkN_ready fell %0d times, %0d cycles low", edge_count, ready_falls, ready_low_edges);

    // leave one bank short of room in turn, while the other three have plenty
    config_write(REG_AGE_LIMIT, 65535);
    drain_all();
    for (int phase = 0; phase < 4; phase++) begin
      one_bank_short(phase, 17'h0C000 + 17'(phase) * 17'h100);
    end
    for (int phase = 0; phase < 4; phase++) begin
      drain_one_bank(phase, 17'h0E800 + 17'(phase) * 17'h100);
    end

    // reset with the store full, then fill it again
    reset_full_store();

    // keep one batch open past the largest age limit, and nineteen more until their ages saturate
    saturated_batches();
    config_write(REG_AGE_LIMIT, 1024);
  endtask

  // Core reset in mid-traffic

  task automatic test_core_reset();
    bit [20:0] pool [$];
    mix_t mix;
    int stop_edge;
    bit [63:0] value;

    watchdog_edges = 6000;
    for (int low = 0; low < 16; low++) begin
      pool.push_back(group_set(17'h05500, low));
      pool.push_back(group_set(17'h05501, low));
    end
    mix = '{miss_pct: 60, miss_write_pct: 40, hit_write_pct: 20, cxl_pct: 40, scramble_pct: 5,
            tag_base: 16'h0600, tag_span: 16};
    config_write(REG_WEIGHT, 9);
    config_write(REG_THRESHOLD, 5);
    config_write(REG_AGE_LIMIT, 200);

    // keep traffic and valid offers across the reset
    stop_edge = edge_count + 1400;
    fork
      while (edge_count < stop_edge) send_random(0, pool, mix);
      while (edge_count < stop_edge) send_random(1, pool, mix);
      begin
        wait_edges(400);
        $display("[edge %0d] %0d descriptors waiting and %0d lookups in flight before the reset", edge_count,
                 model.waiting_descriptors(), model.in_flight());
        pulse_core_reset(12);
        wait_ready();
        $display("[edge %0d] traffic resumes after the reset", edge_count);
      end
    join
    wait_quiet();

    // read the registers back at their reset values
    config_read(REG_WEIGHT, value);
    expect_equal("weight after the reset", int'(value), 4);
    config_read(REG_THRESHOLD, value);
    expect_equal("threshold after the reset", int'(value), 16);
    config_read(REG_AGE_LIMIT, value);
    expect_equal("age limit after the reset", int'(value), 1024);
  endtask

  // Far-memory reset in mid-traffic

  int held_levels [$] = '{37, 38, 1, 127, 64, 63, 85, 42, 0, 101};

  task automatic test_fm_reset();
    bit [20:0] pool [$];
    mix_t mix;
    int stop_edge;
    int low_before;
    int lowest;
    bit climbing;
    int previous;

    watchdog_edges = 5000;
    for (int low = 0; low < 16; low++) begin
      pool.push_back(group_set(17'h06600, low));
      pool.push_back(group_set(17'h06601, low));
    end
    mix = '{miss_pct: 50, miss_write_pct: 40, hit_write_pct: 20, cxl_pct: 40, scramble_pct: 0,
            tag_base: 16'h0700, tag_span: 16};
    set_wq_level(100);
    wait_edges(150);
    low_before = ready_low_edges;

    stop_edge = edge_count + 700;
    fork
      while (edge_count < stop_edge) send_random(1, pool, mix);
      while (edge_count < stop_edge) begin
        send(0, config_op(OP_READ, REG_STATUS, 64'd0));
        send_random(0, pool, mix);
      end
      begin
        wait_edges(200);
        pulse_fm_reset(8);
      end
    join
    wait_quiet();
    wait_edges(10);

    // check that the level drops to 0 and climbs back within 0 to 100
    lowest = 127;
    climbing = 1'b0;
    previous = -1;
    foreach (status_levels[i]) begin
      int level;
      level = status_levels[i];
      if (level > 100) fail($sformatf("level in use %0d above the old and new values", level));
      if (climbing && level < previous) fail($sformatf("level in use fell from %0d to %0d while climbing", previous, level));
      if (previous >= 0 && level > previous) climbing = 1'b1;
      if (level < lowest) lowest = level;
      previous = level;
    end
    $display("[edge %0d] %0d status reads: lowest level %0d, last %0d", edge_count, status_levels.size(), lowest,
             previous);
    if (lowest > 0) fail("the level in use never returned to 0 after fm_rst_n");
    if (previous != 100) fail($sformatf("the level in use ended at %0d, not 100", previous));
    if (ready_low_edges != low_before) begin
      fail($sformatf("lkN_ready fell for %0d cycles around fm_rst_n", ready_low_edges - low_before));
    end

    // Allow a read a jump of 12 beyond one step per fm_clk cycle, because the level in use takes a new value only
    // when two synchronized codes agree and then catches up.
    for (int i = 1; i < status_levels.size(); i++) begin
      real allowed;
      allowed = real'(status_edges[i] - status_edges[i - 1]) * core_period / FM_PERIOD + 12.0;
      if (real'(status_levels[i] - status_levels[i - 1]) > allowed) begin
        fail($sformatf("level in use rose from %0d to %0d in %0d cycles", status_levels[i - 1], status_levels[i],
                       status_edges[i] - status_edges[i - 1]));
      end
    end

    // hold levels of every bit pattern and read each back
    foreach (held_levels[i]) begin
      int settle;
      bit [63:0] value;
      settle = ((held_levels[i] > int'(wq_level)) ? held_levels[i] - int'(wq_level) : int'(wq_level) - held_levels[i]);
      set_wq_level(held_levels[i]);
      wait_edges((settle * 9) / 8 + 30);
      for (int k = 0; k < 3; k++) begin
        config_read(REG_STATUS, value);
        if (int'(value[6:0]) != held_levels[i]) begin
          fail($sformatf("level in use %0d with wq_level held at %0d", value[6:0], held_levels[i]));
        end
      end
    end
    $display("[edge %0d] %0d held levels read back", edge_count, held_levels.size());
  endtask

  // Epoch boundaries

  function automatic bit [20:0] sample_set(int group, int index);
    return {11'(16'h0100 + index / 8), 3'(index % 8), 4'd0, 3'(group)};
  endfunction

  function automatic bit [20:0] probe_set(int index);
    return {11'(16'h0200 + index / 8), 3'(index % 8), 4'hF, 3'(index % 5)};
  endfunction

  task automatic test_epoch();
    int probes;
    int samples;
    int epoch;
    int write_edge;
    request_t queue [$];
    request_t request [2];
    bit only_channel0;

    watchdog_edges = 8000;
    config_write(REG_EPOCH, 64);
    wait_quiet();
    probes = 0;
    samples = 0;
    write_edge = -1;

    for (epoch = 1; epoch <= 8; epoch++) begin
      int ended;
      ended = model.epochs_ended;
      queue.delete();

      // queue the sample-set accesses that pick this epoch's winner
      case (epoch)
        1: begin
          for (int i = 0; i < 8; i++) queue.push_back(hit(sample_set(1, samples + i), i, 1'b0));
          for (int i = 0; i < 2; i++) queue.push_back(miss(sample_set(0, samples + 8 + i), fresh_tag(), 1'b1, 1'b0));
          for (int i = 0; i < 2; i++) queue.push_back(miss(sample_set(3, samples + 10 + i), fresh_tag(), 1'b0, 1'b0));
        end
        2, 6: begin
          for (int i = 0; i < 4; i++) queue.push_back(hit(sample_set(4, samples + i), i, 1'b0));
          for (int i = 0; i < 4; i++) queue.push_back(miss(sample_set(1, samples + 4 + i), fresh_tag(), 1'b1, 1'b0));
        end
        4: begin
          for (int i = 0; i < 2; i++) queue.push_back(hit(sample_set(2, samples + i), i, 1'b0));
          for (int i = 0; i < 2; i++) queue.push_back(miss(sample_set(2, samples + 2 + i), fresh_tag(), 1'b0, 1'b0));
          queue.push_back(hit(sample_set(3, samples + 4), 0, 1'b0));
          queue.push_back(miss(sample_set(3, samples + 5), fresh_tag(), 1'b0, 1'b0));
        end
        5: begin
          for (int i = 0; i < 4; i++) queue.push_back(hit(sample_set(1, samples + i), i, 1'b0));
        end
        7, 8: begin
          for (int i = 0; i < 4; i++) queue.push_back(hit(sample_set(epoch == 7 ? 3 : 1, samples + i), i, 1'b0));
          queue.push_back(miss(sample_set(2, samples + 4), fresh_tag(), 1'b1, 1'b0));
        end
        default: ;
      endcase
      samples += 16;
      if (epoch == 5) config_write(REG_ENABLE, 64'hE);
      if (epoch == 6) config_write(REG_ENABLE, 64'hF);

      // offer on both channels in every cycle until the epoch ends
      while (model.epochs_ended == ended) begin
        for (int c = 0; c < 2; c++) begin
          if (queue.size() > 0) begin
            request[c] = queue.pop_front();
          end else begin
            bit [20:0] set;
            set = probe_set(probes);
            probes++;
            define_lines(c, set, class_lines(8'b0011_1111, 8'h00));
            request[c] = miss(set, fresh_tag(), probes % 3 == 0, 1'b0);
          end
          if (!lines[c].exists(request[c].set)) begin
            define_lines(c, request[c].set, class_lines(8'b0000_1111, 8'h00));
          end
        end

        // end epochs 7 and 8 on channel 0 with channel 1 at the same edge
        only_channel0 = (epoch >= 7) && (model.sampler.count == int'(model.registers.epoch) - 2);
        forever begin
          @(drive_event);
          if (!offer_valid[0] && !offer_valid[1]) break;
        end
        if (edge_count + 1 == write_edge) begin
          post(0, config_op(OP_WRITE, REG_BOUNDS, 64'h0100));
          write_edge = -1;
        end else begin
          post(0, request[0]);
        end
        if (!only_channel0) post(1, request[1]);
      end
      $display("[edge %0d] epoch %0d ended on channel %0d at edge %0d", edge_count, epoch, model.epoch_end_channel,
               model.epoch_end_edge);
      if (epoch == 6) begin
        write_edge = model.epoch_end_edge + 15;
        $display("[edge %0d] bounds write placed at edge %0d against the switch at edge %0d", edge_count, write_edge,
                 model.epoch_end_edge + 16);
      end
    end

    // probe past the last switch
    for (int i = 0; i < 40; i++) begin
      for (int c = 0; c < 2; c++) begin
        bit [20:0] set;
        set = probe_set(probes);
        probes++;
        define_lines(c, set, class_lines(8'b0011_1111, 8'h00));
        send(c, miss(set, fresh_tag(), 1'b1, 1'b0));
      end
    end
    wait_quiet();
    $display("[edge %0d] %0d epochs ended, %0d bound switches, %0d probes", edge_count, model.epochs_ended,
             model.sampler_switches, probes);

    // random accesses per group, with the bounds in use read back after each switch
    for (int round = 0; round < 30; round++) begin
      int ended;
      request_t group_queue [2][$];
      bit [63:0] status;
      config_write(REG_WEIGHT, 64'(random_below(16)));
      for (int g = 0; g < 5; g++) begin
        int accesses;
        accesses = random_below(7);
        for (int k = 0; k < accesses; k++) begin
          int c;
          c = random_below(2);
          if (percent(40)) begin
            group_queue[c].push_back(hit(sample_set(g, samples), random_below(8), 1'b0));
          end else begin
            group_queue[c].push_back(miss(sample_set(g, samples), fresh_tag(), percent(50), 1'b0));
          end
          samples++;
        end
      end
      ended = model.epochs_ended;
      while (model.epochs_ended == ended) begin
        forever begin
          @(drive_event);
          if (!offer_valid[0] && !offer_valid[1]) break;
        end

        // start the next epoch with a sample access of channel 1 at the edge that ends this one
        if (model.sampler.count == int'(model.registers.epoch) - 1 && percent(50)) begin
          group_queue[1].push_front(miss(sample_set(random_below(5), samples), fresh_tag(), percent(50), 1'b0));
          samples++;
        end
        for (int c = 0; c < 2; c++) begin
          if (group_queue[c].size() > 0 && percent(60)) begin
            request[c] = group_queue[c].pop_front();
          end else begin
            bit [20:0] set;
            set = probe_set(probes);
            probes++;
            define_lines(c, set, class_lines(8'b0011_1111, 8'h00));
            request[c] = miss(set, fresh_tag(), probes % 3 == 0, 1'b0);
          end
          if (!lines[c].exists(request[c].set)) begin
            define_lines(c, request[c].set, class_lines(8'b0000_1111, 8'h00));
          end
          post(c, request[c]);
        end
      end
      while (edge_count < model.epoch_end_edge + 18) @(drive_event);
      config_read(REG_STATUS, status);
    end
    wait_quiet();
    $display("[edge %0d] %0d epochs ended, %0d bound switches after the random epochs", edge_count,
             model.epochs_ended, model.sampler_switches);
  endtask

  // Configuration registers

  task automatic test_config();
    bit [63:0] value;
    bit [79:0] word;
    bit [20:0] pools [2][$];
    mix_t mix;
    int stop_edge;
    bit [15:0] tag;
    int start;
    bit [71:0] writes [$];

    watchdog_edges = 6000;

    // read reset values, reserved addresses and code 2
    $display("[edge %0d] reset values of every address", edge_count);
    for (int addr = 0; addr < 16; addr++) begin
      config_read(8'(addr), value);
    end
    config_read(8'h10, value);
    config_read(8'hFF, value);

    // check id against the value of this revision
    config_read(REG_ID, value);
    if (value != ID_EXPECTED) begin
      fail($sformatf("id reads %016h, expected %016h", value, ID_EXPECTED));
    end else begin
      $display("[edge %0d] id %016h as expected", edge_count, value);
    end

    // write values to clamp, with the field bits taken first
    $display("[edge %0d] writes, clamping and read-only addresses", edge_count);
    writes.push_back({8'h01, 64'h1F});
    writes.push_back({8'h01, 64'h0});
    writes.push_back({8'h01, 64'hF});
    writes.push_back({8'h02, 64'hF});
    writes.push_back({8'h02, 64'hFFFF_FFFF_FFFF_FFF3});
    writes.push_back({8'h02, 64'h4});
    writes.push_back({8'h03, 64'h0F0F});
    writes.push_back({8'h03, 64'h0509});
    writes.push_back({8'h03, 64'h0203});
    writes.push_back({8'h03, 64'h0800});
    writes.push_back({8'h04, 64'h0});
    writes.push_back({8'h04, 64'd63});
    writes.push_back({8'h04, 64'd64});
    writes.push_back({8'h04, 64'hFFFF});
    writes.push_back({8'h04, 64'h1_0005});
    writes.push_back({8'h04, 64'd4096});
    writes.push_back({8'h05, 64'h0});
    writes.push_back({8'h05, 64'd33});
    writes.push_back({8'h05, 64'd63});
    writes.push_back({8'h05, 64'h41});
    writes.push_back({8'h05, 64'd17});
    writes.push_back({8'h05, 64'd16});
    writes.push_back({8'h06, 64'h0});
    writes.push_back({8'h06, 64'd15});
    writes.push_back({8'h06, 64'd16});
    writes.push_back({8'h06, 64'hFFFF});
    writes.push_back({8'h06, 64'hFFFF_0000});
    writes.push_back({8'h06, 64'd1024});
    writes.push_back({8'h07, 64'h80});
    writes.push_back({8'h07, 64'd127});
    writes.push_back({8'h07, 64'd96});
    writes.push_back({8'h00, 64'h1234});
    writes.push_back({8'h08, 64'hFFFF});
    writes.push_back({8'h09, 64'h3F3F});
    writes.push_back({8'h0A, 64'hFFFF});
    writes.push_back({8'h0B, 64'h55});
    writes.push_back({8'h0C, 64'h1});
    writes.push_back({8'h0F, 64'hFFFF_FFFF_FFFF_FFFF});
    foreach (writes[i]) begin
      config_write(writes[i][71:64], writes[i][63:0]);
      config_read(writes[i][71:64], value);
    end
    for (int addr = 0; addr < 16; addr++) begin
      config_read(8'(addr), value);
    end

    // check that codes 1 and 2 change nothing
    $display("[edge %0d] configuration packets on channel 1 and unknown addresses", edge_count);
    send_wait(1, config_op(OP_WRITE, REG_WEIGHT, 64'd9), word);
    send_wait(1, config_op(OP_READ, REG_WEIGHT, 64'd0), word);
    send_wait(1, config_op(OP_WRITE, 8'h40, 64'd9), word);
    config_write(8'h10, 64'd12);
    config_write(8'h85, 64'd3);
    config_read(REG_WEIGHT, value);
    expect_equal("weight after refused writes", int'(value), 4);
    config_read(REG_THRESHOLD, value);
    expect_equal("threshold after refused writes", int'(value), 16);

    // change settings under lookups in flight on both channels
    $display("[edge %0d] settings written under lookups in flight", edge_count);
    for (int c = 0; c < 2; c++) begin
      for (int i = 0; i < 24; i++) begin
        bit [20:0] set;
        set = group_set(17'h07700 + 17'(i / 16), i % 16);
        define_lines(c, set, mixed_lines(16'h0800, 12, 50, 50));
        pools[c].push_back(set);
      end
    end
    mix = '{miss_pct: 70, miss_write_pct: 50, hit_write_pct: 30, cxl_pct: 50, scramble_pct: 10,
            tag_base: 16'h0800, tag_span: 12};
    stop_edge = edge_count + 900;
    fork
      while (edge_count < stop_edge) send_random(1, pools[1], mix);
      begin
        int step;
        step = 0;
        while (edge_count < stop_edge) begin
          case (step % 10)
            0: config_write(REG_WEIGHT, 64'd0);
            1: config_write(REG_ENABLE, 64'hD);
            2: config_write(REG_WEIGHT, 64'd15);
            3: config_write(REG_BOUNDS, 64'h0602);
            4: config_write(REG_ENABLE, 64'hB);
            5: config_write(REG_WEIGHT, 64'd7);
            6: config_write(REG_BOUNDS, 64'h0800);
            7: config_write(REG_ENABLE, 64'h9);
            8: send(0, config_op(OP_READ, REG_STATUS, 64'd0));
            default: config_write(REG_ENABLE, 64'hF);
          endcase
          step++;
          repeat (1 + random_below(3)) send_random(0, pools[0], mix);
        end
      end
    join
    config_write(REG_WEIGHT, 64'd4);
    config_write(REG_ENABLE, 64'hF);
    config_write(REG_BOUNDS, 64'h0800);
    drain_all();

    // lower the threshold between two appends
    $display("[edge %0d] threshold written between two appends", edge_count);
    tag = fresh_tag();
    for (int i = 0; i < 4; i++) begin
      send_wait(0, row_victim(0, 17'h07800, i, tag, 1'b0), word);
    end
    wait_quiet();
    start = edge_count + 10;
    fork
      send_at(1, row_victim(1, 17'h07800, 4, tag, 1'b0), start - 4);
      send_at(1, row_victim(1, 17'h07800, 5, tag, 1'b0), start - 3);
      send_at(1, row_victim(1, 17'h07800, 6, tag, 1'b0), start - 2);
      send_at(0, config_op(OP_WRITE, REG_THRESHOLD, 64'd5), start);
    join
    wait_quiet();
    send_wait(0, row_victim(0, 17'h07800, 7, tag, 1'b0), word);
    config_write(REG_THRESHOLD, 64'd16);
    wait_quiet();
  endtask

  // Two writebacks of one line

  task automatic evict_line_twice(int channel, bit [16:0] group, int low, bit [15:0] tag, bit paired);
    bit [20:0] set;
    bit [79:0] word;
    int first_slot;
    set = {group, 4'(low)};

    // write the line back once, with two more in its row
    define_lines(channel, set, forced_lines(tag, 1'b0));
    send_wait(channel, miss(set, fresh_tag(), 1'b0, 1'b1), word);
    first_slot = batch_of(word);
    send_wait(1 - channel, row_victim(1 - channel, group, low + 1, tag, 1'b0), word);
    send_wait(channel, row_victim(channel, group, low + 2, tag, 1'b0), word);

    // bring the line back dirty, then evict it again
    send_wait(channel, miss(set, tag, 1'b0, 1'b1), word);
    if (paired) begin
      request_t again;
      request_t other;
      again = miss(set, fresh_tag(), 1'b0, 1'b1);
      other = row_victim(1 - channel, group, low + 3, tag, 1'b0);
      again.token = next_token;
      other.token = next_token + 1;
      next_token += 2;
      if (channel == 0) begin
        send_pair(again, other);
      end else begin
        send_pair(other, again);
      end
      wait_quiet();
      word = decision_words[again.token];
      expect_equal("append of the other channel at the same edge, batch slot", batch_of(decision_words[other.token]),
                   first_slot);
    end else begin
      send_wait(channel, miss(set, fresh_tag(), 1'b0, 1'b1), word);
    end
    if (word[72:70] != 3'd1 || !word[66]) begin
      fail($sformatf("the line came back to way 1 but the next victim was way %0d", word[72:70]));
    end
    expect_equal("second writeback of the line, batch slot", batch_of(word), first_slot);
  endtask

  task automatic test_line_order();
    watchdog_edges = 5000;
    config_write(REG_THRESHOLD, 32);
    config_write(REG_AGE_LIMIT, 65535);

    $display("[edge %0d] a line evicted twice with wb_ready high", edge_count);
    evict_line_twice(0, 17'h08800, 5, fresh_tag(), 1'b0);
    evict_line_twice(1, 17'h08801, 2, fresh_tag(), 1'b0);
    wait_edges(40);
    drain_all();

    $display("[edge %0d] a line evicted twice while the other channel appends to its row at the same edge", edge_count);
    evict_line_twice(1, 17'h08803, 4, fresh_tag(), 1'b1);
    evict_line_twice(0, 17'h08804, 7, fresh_tag(), 1'b1);
    wait_edges(40);
    drain_all();

    $display("[edge %0d] a line evicted twice with wb_ready low", edge_count);
    wb_ready_next = 1'b0;
    evict_line_twice(0, 17'h08802, 9, fresh_tag(), 1'b0);
    config_write(REG_AGE_LIMIT, 16);
    wait_edges(60);
    $display("[edge %0d] %0d closed batches wait, releasing wb_ready", edge_count, model.closed_batches());
    wb_ready_next = 1'b1;
    wait_edges(40);
  endtask

  // Lookups with invalid ways, all candidates protected, and the state bypass

  // pick a set of the group whose state lives in the given bank
  function automatic bit [20:0] banked_set(bit [16:0] group, int low, int bank);
    bit [20:0] set;
    set = {group, 4'(low)};
    set[1:0] = 2'd0;
    set[1:0] = 2'(state_bank(set) ^ bank);
    return set;
  endfunction

  // take mixed lines and leave some ways empty
  function automatic lines_t sparse_lines(int tag_base, int tag_span);
    lines_t content;
    int empty_pct;
    content = mixed_lines(tag_base, tag_span, 50, 50);
    empty_pct = (random_below(4) == 0) ? 90 : 30;
    for (int w = 0; w < 8; w++) begin
      if (percent(empty_pct)) content.valid[w] = 1'b0;
    end
    return content;
  endfunction

  // offer random misses and hits on sets that are refilled with empty ways now and then
  task automatic sparse_traffic(int channel, bit [20:0] pool [$], int stop_edge);
    while (edge_count < stop_edge) begin
      bit [20:0] set;
      request_t request;
      lines_t content;
      forever begin
        @(drive_event);
        set = pool[random_below(pool.size())];
        if (!offer_valid[channel] && set_free(channel, set)) break;
      end
      if (!lines[channel].exists(set) || percent(25)) begin
        content = sparse_lines(16'h0900, 40);
        if (lines[channel].exists(set)) content.age = lines[channel][set].age;
        define_lines(channel, set, content);
      end
      content = lines[channel][set];
      if (content.valid != 0 && percent(25)) begin
        int way;
        way = random_below(8);
        while (!content.valid[way]) way = (way + 1) % 8;
        request = hit(set, way, percent(30));
      end else begin
        request = miss(set, absent_tag(channel, set, 16'h0900, 40), percent(50), percent(50));
      end
      request.scramble = percent(10);
      post(channel, request);
    end
  endtask

  // Fill the ways of a set in the given order through misses that each find one empty way, so that every way ends
  // with its chance bit set and the first one filled is the oldest. The next miss finds every candidate protected.
  task automatic fill_in_order(int channel, bit [20:0] set, int order [8], output bit held);
    bit [79:0] word;
    held = 1'b1;
    foreach (order[k]) begin
      lines_t content;
      content = lines[channel][set];
      for (int w = 0; w < 8; w++) begin
        content.valid[w] = (w != order[k]);
        content.dirty[w] = 1'b1;
        content.cxl[w] = 1'b1;
      end
      lines[channel][set] = content;
      send_wait(channel, miss(set, fresh_tag(), 1'b1, 1'b1), word);
      if (int'(word[72:70]) != order[k] || word[69]) begin
        fail($sformatf("channel %0d set %06h: miss with only way %0d empty took way %0d (valid %0b)", channel, set,
                       order[k], word[72:70], word[69]));
      end
      if (k > 0 && !word[73]) held = 1'b0;
    end
  endtask

  // miss on a set whose candidates are all protected, with the oldest way first and the next oldest second
  task automatic protected_pairs(int channel, int first_way, int set_index);
    bit [20:0] set;
    set = banked_set(17'h0D000 + 17'(channel * 64 + set_index), set_index, set_index % 4);
    define_lines(channel, set, class_lines(8'hFF, 8'hFF));
    for (int second_way = 0; second_way < 8; second_way++) begin
      int order [8];
      int position;
      bit held;
      bit [79:0] word;
      if (second_way == first_way) continue;
      order[0] = first_way;
      order[1] = second_way;
      position = 2;
      for (int w = 0; w < 8; w++) begin
        if (w != first_way && w != second_way) begin
          order[position] = w;
          position++;
        end
      end
      fill_in_order(channel, set, order, held);
      send_wait(channel, miss(set, fresh_tag(), 1'b1, 1'b1), word);
      if (!held || !word[73]) begin
        $display("[edge %0d] channel %0d set %06h was not held throughout, protected case %0d %0d left to the model",
                 edge_count, channel, set, first_way, second_way);
      end else if (int'(word[72:70]) != first_way || word[36:29] != ~(8'd1 << first_way) ||
                   word[28:21] != (8'd1 << first_way)) begin
        fail($sformatf("channel %0d set %06h, every way protected, way %0d oldest and way %0d next: victim %0d, chance used %02h, chance %02h",
                       channel, set, first_way, second_way, word[72:70], word[36:29], word[28:21]));
      end else begin
        protected_checks++;
      end
    end
  endtask

  // look up one set, then the same set or another set of its state entry some edges later
  task automatic bypass_case(int channel, int distance, bit other_set, int index);
    bit [20:0] set;
    bit [20:0] leader;
    bit [79:0] word;
    request_t first;
    request_t second;
    int start;
    bit expect_held;
    set = banked_set(17'h0E000 + 17'(channel * 128 + index), index % 16, index % 4);
    leader = other_set ? set ^ 21'h001000 : set;
    define_lines(channel, set, mixed_lines(16'h0A00, 32, 40, 40));
    if (other_set) define_lines(channel, leader, mixed_lines(16'h0A00, 32, 40, 40));
    send_wait(channel, hit(set, index % 8, 1'b0), word);
    wait_edges(10);
    first = percent(50) ? hit(leader, random_below(8), 1'b0) : miss(leader, fresh_tag(), percent(50), 1'b1);
    second = percent(50) ? hit(set, random_below(8), 1'b0) : miss(set, fresh_tag(), percent(50), 1'b1);
    second.ignore_lock = 1'b1;
    first.token = next_token;
    second.token = next_token + 1;
    next_token += 2;
    start = edge_count + 4;
    fork
      send_at(channel, first, start);
      send_at(channel, second, start + distance);
    join
    wait_quiet();
    expect_held = !other_set && distance >= 2;
    if (decision_words[second.token][73] != expect_held) begin
      fail($sformatf("channel %0d: lookup %0d edges after %s of its state entry has held %0b", channel, distance,
                     other_set ? "another set" : "the same set", decision_words[second.token][73]));
    end
  endtask

  task automatic test_selection();
    bit [20:0] pools [2][$];
    int stop_edge;
    watchdog_edges = 12000;

    // random traffic on sets with empty ways
    for (int c = 0; c < 2; c++) begin
      for (int i = 0; i < 24; i++) begin
        pools[c].push_back(banked_set(17'h0C000 + 17'(i), i % 16, i % 4));
      end
    end
    $display("[edge %0d] misses and hits on sets with empty ways", edge_count);
    stop_edge = edge_count + 1500;
    fork
      sparse_traffic(0, pools[0], stop_edge);
      sparse_traffic(1, pools[1], stop_edge);
    join
    wait_quiet();

    // every pair of oldest and next oldest way, with every candidate protected
    $display("[edge %0d] every candidate protected, each pair of oldest ways", edge_count);
    config_write(REG_WEIGHT, 64'd15);
    protected_done = 0;
    for (int first_way = 0; first_way < 8; first_way++) begin
      for (int c = 0; c < 2; c++) begin
        fork
          automatic int way = first_way;
          automatic int channel = c;
          begin
            protected_pairs(channel, way, way);
            protected_done++;
          end
        join_none
      end
    end
    wait (protected_done == 16);
    wait_quiet();
    config_write(REG_WEIGHT, 64'd4);
    $display("[edge %0d] %0d protected cases checked", edge_count, protected_checks);
    expect_equal("protected cases checked", protected_checks, 112);

    // a second lookup of one state entry 1 to 8 edges after the first
    $display("[edge %0d] lookups of one state entry 1 to 8 edges apart", edge_count);
    for (int c = 0; c < 2; c++) begin
      for (int distance = 1; distance <= 8; distance++) begin
        bypass_case(c, distance, 1'b0, 2 * distance);
        bypass_case(c, distance, 1'b1, 2 * distance + 1);
      end
    end
    drain_all();
  endtask

  // Every slot of the batch table

  bit [15:0] slot_row_tag [NUM_BATCHES];
  bit [16:0] slot_row_group [NUM_BATCHES];
  int        slot_order [$];
  int        next_row_group = 0;
  int        conflicts_checked = 0;
  int        slot_tasks_done = 0;
  int        drained_batches [$];

  function automatic bit [16:0] new_row_group();
    next_row_group++;
    return 17'h0F000 + 17'(next_row_group);
  endfunction

  // open a fresh row on channel 0 and check the slot that it takes
  task automatic open_slot_row(int expected_slot);
    bit [79:0] word;
    bit [16:0] group;
    bit [15:0] tag;
    group = new_row_group();
    tag = fresh_tag();
    send_wait(0, row_victim(0, group, 0, tag, 1'b0), word);
    expect_equal("new row, batch slot", batch_of(word), expected_slot);
    if (batch_of(word) >= 0) begin
      slot_row_tag[batch_of(word)] = tag;
      slot_row_group[batch_of(word)] = group;
    end
  endtask

  task automatic open_every_slot();
    wait_quiet();
    for (int s = 0; s < NUM_BATCHES; s++) begin
      open_slot_row(s);
    end
  endtask

  // Evict one line of the slot's row twice on one channel. The second eviction finds the line in the batch, which
  // closes and opens again in the same slot with that line alone.
  task automatic conflict_case(int slot, int channel, int low);
    bit [20:0] set;
    bit [79:0] word;
    lines_t content;
    int oldest;
    set = {slot_row_group[slot], 4'(low)};
    define_lines(channel, set, forced_lines(slot_row_tag[slot], 1'b0));
    send_wait(channel, miss(set, fresh_tag(), 1'b0, 1'b1), word);
    expect_equal("first eviction of the line, batch slot", batch_of(word), slot);

    // bring the line back into the oldest way
    content = lines[channel][set];
    oldest = 0;
    for (int w = 0; w < 8; w++) begin
      content.dirty[w] = 1'b1;
      if (content.age[w] == 3'd7) oldest = w;
    end
    content.tag[oldest] = slot_row_tag[slot];
    content.cxl[oldest] = 1'b0;
    lines[channel][set] = content;
    send_wait(channel, miss(set, fresh_tag(), 1'b0, 1'b1), word);
    if (int'(word[72:70]) != oldest || batch_of(word) != slot) begin
      fail($sformatf("slot %0d offset %0d: second eviction of the line took way %0d and batch slot %0d", slot,
                     2 * low + channel, word[72:70], batch_of(word)));
    end else begin
      conflicts_checked++;
    end
  endtask

  task automatic conflict_sweep(int slot);
    for (int low = 0; low < 16; low++) begin
      for (int c = 0; c < 2; c++) begin
        conflict_case(slot, (c + slot) % 2, low);
      end
    end
    slot_tasks_done++;
  endtask

  // Walecki's construction: path k visits k, k+1, k-1, k+2, k-2 and so on, and ten paths cover every pair of slots
  function automatic int path_slot(int path, int position);
    int k;
    int j;
    k = path % 10;
    j = (path < 10) ? position : NUM_BATCHES - 1 - position;
    if (j == 0) return k;
    if (j % 2 == 1) return (k + (j + 1) / 2) % NUM_BATCHES;
    return (k - j / 2 + NUM_BATCHES) % NUM_BATCHES;
  endfunction

  // close the slot by an append at threshold 2 and open a new row in it, the only free slot
  task automatic refresh_slot(int slot);
    send(0, row_victim(0, slot_row_group[slot], 1, slot_row_tag[slot], 1'b0));
    slot_row_group[slot] = new_row_group();
    slot_row_tag[slot] = fresh_tag();
    send(0, row_victim(0, slot_row_group[slot], 0, slot_row_tag[slot], 1'b0));
    foreach (slot_order[i]) begin
      if (slot_order[i] == slot) begin
        slot_order.delete(i);
        break;
      end
    end
    slot_order.push_back(slot);
  endtask

  // give both channels a new row at one edge, which evict the oldest and the next oldest batch
  task automatic evict_pair(output request_t requests [2], output int expected [2]);
    for (int c = 0; c < 2; c++) begin
      expected[c] = slot_order.pop_front();
      slot_row_group[expected[c]] = new_row_group();
      slot_row_tag[expected[c]] = fresh_tag();
      requests[c] = row_victim(c, slot_row_group[expected[c]], 0, slot_row_tag[expected[c]], 1'b0);
      requests[c].token = next_token;
      next_token++;
    end
    send_pair(requests[0], requests[1]);

    // batches opened at one edge count the lower slot as older
    slot_order.push_back(expected[0] < expected[1] ? expected[0] : expected[1]);
    slot_order.push_back(expected[0] < expected[1] ? expected[1] : expected[0]);
  endtask

  // lower the threshold so that a batch becomes due at the edge where both channels close a batch by count
  task automatic three_closes();
    bit [79:0] word;
    bit [16:0] groups [3];
    bit [15:0] tags [3];
    int slots [3];
    int start;
    request_t request0;
    request_t request1;
    config_write(REG_THRESHOLD, 4);
    wait_quiet();
    for (int i = 0; i < 3; i++) begin
      groups[i] = new_row_group();
      tags[i] = fresh_tag();
    end
    for (int low = 0; low < 2; low++) begin
      send_wait(0, row_victim(0, groups[0], low, tags[0], 1'b0), word);
    end
    slots[0] = batch_of(word);
    send_wait(0, row_victim(0, groups[1], 0, tags[1], 1'b0), word);
    slots[1] = batch_of(word);
    send_wait(1, row_victim(1, groups[2], 0, tags[2], 1'b0), word);
    slots[2] = batch_of(word);
    wait_quiet();
    request0 = row_victim(0, groups[1], 1, tags[1], 1'b0);
    request1 = row_victim(1, groups[2], 1, tags[2], 1'b0);
    request0.token = next_token;
    request1.token = next_token + 1;
    next_token += 2;
    start = edge_count + 10;
    fork
      send_at(0, request0, start);
      send_at(1, request1, start);
      send_at(0, config_op(OP_WRITE, REG_THRESHOLD, 64'd2), start + 3);
    join
    wait_quiet();
    if (batch_of(decision_words[request0.token]) != slots[1] || batch_of(decision_words[request1.token]) != slots[2]) begin
      fail($sformatf("closing appends went to slots %0d and %0d, expected %0d and %0d",
                     batch_of(decision_words[request0.token]), batch_of(decision_words[request1.token]), slots[1],
                     slots[2]));
    end
    wait_edges(20);
    if (model.open_batches() != 0) begin
      fail($sformatf("%0d open batches after three closes at one edge", model.open_batches()));
    end
  endtask

  // fill the store with wb_ready low, reset the core, and fill it again from the reset
  task automatic reset_full_store();
    int falls;
    int start;
    bit rounds_done;
    $display("[edge %0d] store filled with wb_ready low, then a core reset", edge_count);
    config_write(REG_THRESHOLD, 32);
    config_write(REG_AGE_LIMIT, 65535);
    wait_quiet();
    define_rotation(12);
    falls = ready_falls;
    rounds_done = 1'b0;
    wb_ready_next = 1'b0;
    fork
      begin
        fork
          rotation_rounds(0, 0, 44, 12);
          rotation_rounds(1, 0, 44, 12);
        join
        rounds_done = 1'b1;
      end
      begin
        forever begin
          @(drive_event);
          if (ready_falls > falls || rounds_done) break;
        end
        wait_edges(20);
        $display("[edge %0d] lkN_ready fell with %0d descriptors stored, resetting the core", edge_count,
                 model.waiting_descriptors());
        pulse_core_reset(12);
        wait_ready();
        falls = ready_falls;
        start = edge_count;
        forever begin
          @(drive_event);
          if (ready_falls > falls || rounds_done || edge_count > start + 1500) break;
        end
        wait_edges(20);
        $display("[edge %0d] lkN_ready fell again with %0d descriptors stored, releasing wb_ready", edge_count,
                 model.waiting_descriptors());
        wb_ready_next = 1'b1;
      end
    join
    wait_quiet();
    drain_all();
  endtask

  // Open slot 0 first and slots 1 to 19 later, in falling order. Slot 0 closes by its age, then fourteen short
  // batches through slot 0 fill the queue with wb_ready low, so that no further close can take the others until all
  // ages have stopped at 65535. They must then close from the lowest slot up.
  task automatic saturated_batches();
    bit [79:0] word;
    int open_edge;
    int left_edge;
    int last_open;
    int first_batch;
    config_write(REG_THRESHOLD, 2);
    config_write(REG_AGE_LIMIT, 65535);
    drain_all();
    $display("[edge %0d] one batch open with age limit 65535", edge_count);
    open_slot_row(0);
    open_edge = edge_count - 2;
    wait_edges(200);
    for (int s = 1; s < NUM_BATCHES; s++) open_slot_row(s);
    for (int s = NUM_BATCHES - 1; s >= 1; s--) refresh_slot(s);
    wait_quiet();
    wait_edges(40);
    last_open = edge_count;
    first_batch = drained_batches.size();
    left_edge = -1;
    while (left_edge < 0 && edge_count <= open_edge + 66000) begin
      @(drive_event);
      for (int i = first_batch; i < drained_batches.size(); i++) begin
        if (drained_batches[i] == 0) left_edge = edge_count;
      end
      first_batch = drained_batches.size();
    end
    if (left_edge < 0) begin
      fail("the batch never closed with age limit 65535");
    end else begin
      $display("[edge %0d] the batch left %0d cycles after it opened", edge_count, left_edge - open_edge);
      if (left_edge - open_edge < 65535) fail("the batch closed before its age reached 65535");
    end

    // hold fourteen closed batches so that the queue takes no further close
    wb_ready_next = 1'b0;
    for (int i = 0; i < 14; i++) begin
      slot_row_group[0] = new_row_group();
      slot_row_tag[0] = fresh_tag();
      send(0, row_victim(0, slot_row_group[0], 0, slot_row_tag[0], 1'b0));
      send(0, row_victim(0, slot_row_group[0], 1, slot_row_tag[0], 1'b0));
    end
    while (edge_count < last_open + 65535 + 40) @(drive_event);
    $display("[edge %0d] %0d closed and %0d open batches, releasing wb_ready", edge_count, model.closed_batches(),
             model.open_batches());
    first_batch = drained_batches.size();
    wb_ready_next = 1'b1;
    forever begin
      @(drive_event);
      if (drained_batches.size() >= first_batch + 14 + NUM_BATCHES - 1 || edge_count > last_open + 65535 + 400) break;
    end
    if (drained_batches.size() < first_batch + 14 + NUM_BATCHES - 1) begin
      fail($sformatf("only %0d batches left after wb_ready rose", drained_batches.size() - first_batch));
    end else begin
      for (int s = 1; s < NUM_BATCHES; s++) begin
        if (drained_batches[first_batch + 13 + s] != s) begin
          fail($sformatf("batch %0d of the saturated ones came from slot %0d, expected slot %0d", s,
                         drained_batches[first_batch + 13 + s], s));
        end
      end
      $display("[edge %0d] the saturated batches closed from slot 1 to slot %0d", edge_count, NUM_BATCHES - 1);
    end
    drain_all();
  endtask

  task automatic test_slots();
    bit [79:0] word;
    watchdog_edges = 16000;
    config_write(REG_AGE_LIMIT, 65535);

    // both channels append at the threshold less one, in every slot
    $display("[edge %0d] both channels append at threshold 3 in every slot", edge_count);
    config_write(REG_THRESHOLD, 3);
    open_every_slot();
    for (int s = 0; s < NUM_BATCHES; s++) begin
      request_t request0;
      request_t request1;
      request0 = row_victim(0, slot_row_group[s], 1, slot_row_tag[s], 1'b0);
      request1 = row_victim(1, slot_row_group[s], 2, slot_row_tag[s], 1'b0);
      request0.token = next_token;
      request1.token = next_token + 1;
      next_token += 2;
      send_pair(request0, request1);
      wait_quiet();
      if (batch_of(decision_words[request0.token]) != s || batch_of(decision_words[request1.token]) != s) begin
        fail($sformatf("appends of both channels to slot %0d went to slots %0d and %0d", s,
                       batch_of(decision_words[request0.token]), batch_of(decision_words[request1.token])));
      end
    end
    wait_edges(8);
    expect_equal("open batches after the paired appends", model.open_batches(), 0);

    // one channel appends at the threshold less one, in every slot
    $display("[edge %0d] one channel appends at threshold 2 in every slot", edge_count);
    config_write(REG_THRESHOLD, 2);
    for (int round = 0; round < 2; round++) begin
      open_every_slot();
      for (int s = 0; s < NUM_BATCHES; s++) begin
        int channel;
        channel = (s + round) % 2;
        send_wait(channel, row_victim(channel, slot_row_group[s], 1, slot_row_tag[s], 1'b0), word);
        expect_equal("closing append, batch slot", batch_of(word), s);
      end
      wait_edges(8);
      expect_equal("open batches after the closing appends", model.open_batches(), 0);
    end

    // evict a line that its batch holds, at every offset of every slot
    $display("[edge %0d] a line evicted twice at every offset of every slot", edge_count);
    config_write(REG_THRESHOLD, 32);
    open_every_slot();
    slot_tasks_done = 0;
    for (int s = 0; s < NUM_BATCHES; s++) begin
      fork
        automatic int slot = s;
        conflict_sweep(slot);
      join_none
    end
    wait (slot_tasks_done == NUM_BATCHES);
    wait_quiet();
    expect_equal("second evictions checked", conflicts_checked, 32 * NUM_BATCHES);
    drain_all();

    // evict in orders that put every pair of slots oldest and next oldest
    $display("[edge %0d] evictions with every pair of slots oldest and next oldest", edge_count);
    config_write(REG_THRESHOLD, 2);
    open_every_slot();
    slot_order.delete();
    for (int s = 0; s < NUM_BATCHES; s++) slot_order.push_back(s);
    for (int path = 0; path < 20; path++) begin
      request_t requests [10][2];
      int expected [10][2];
      for (int j = 0; j < NUM_BATCHES; j++) begin
        refresh_slot(path_slot(path, j));
      end
      for (int j = 0; j < 10; j++) begin
        evict_pair(requests[j], expected[j]);
      end
      wait_quiet();
      for (int j = 0; j < 10; j++) begin
        for (int c = 0; c < 2; c++) begin
          if (batch_of(decision_words[requests[j][c].token]) != expected[j][c]) begin
            fail($sformatf("order %0d, eviction %0d on channel %0d took slot %0d, expected %0d", path, j, c,
                           batch_of(decision_words[requests[j][c].token]), expected[j][c]));
          end
        end
      end
    end
    drain_all();

    // close three batches at one edge, 32 times, so that the third close meets every queue entry
    $display("[edge %0d] three closes at one edge", edge_count);
    for (int round = 0; round < 32; round++) begin
      three_closes();
    end
    config_write(REG_THRESHOLD, 16);
    config_write(REG_AGE_LIMIT, 1024);
    drain_all();
  endtask

  // CXL occupancy bounds

  task automatic occupancy_misses(int channel, bit [20:0] set, int count, int lower, int upper);
    bit [79:0] word;
    for (int i = 0; i < count; i++) begin
      lines_t prior;
      int cxl_ways;
      bit cxl_home;
      prior = lines[channel][set];
      cxl_ways = $countones(prior.cxl);
      cxl_home = (i % 2 == 0);
      send_wait(channel, miss(set, fresh_tag(), cxl_home, 1'b0), word);
      if (cxl_ways > upper && !prior.cxl[word[72:70]]) begin
        fail($sformatf("set %06h with %0d CXL ways over bound %0d replaced a local way", set, cxl_ways, upper));
      end
      if (cxl_ways < lower && prior.cxl[word[72:70]]) begin
        fail($sformatf("set %06h with %0d CXL ways under bound %0d replaced a CXL way", set, cxl_ways, lower));
      end
    end
    $display("[edge %0d] set %06h now holds %0d CXL ways (bounds %0d,%0d)", edge_count, set,
             $countones(lines[channel][set].cxl), lower, upper);
  endtask

  // give one way the oldest age by swapping ages
  function automatic lines_t oldest_way(lines_t content, int way);
    for (int w = 0; w < 8; w++) begin
      if (content.age[w] == 3'd7) begin
        content.age[w] = content.age[way];
      end
    end
    content.age[way] = 3'd7;
    return content;
  endfunction

  task automatic test_occupancy();
    bit [20:0] set;
    bit [79:0] word;
    watchdog_edges = 4000;

    // replace CXL ways above the upper bound, whatever the miss
    config_write(REG_BOUNDS, 64'h0200);
    set = group_set(17'h09900, 6);
    define_lines(0, set, class_lines(8'b1111_1100, 8'h00));
    occupancy_misses(0, set, 8, 0, 2);
    if ($countones(lines[0][set].cxl) > 2) fail("the set did not come down to its upper bound");
    set = group_set(17'h09900, 7);
    define_lines(1, set, class_lines(8'b1011_1101, 8'h00));
    occupancy_misses(1, set, 8, 0, 2);

    // replace local ways below the lower bound
    config_write(REG_BOUNDS, 64'h0806);
    set = group_set(17'h09901, 3);
    define_lines(0, set, class_lines(8'b0000_0011, 8'h00));
    occupancy_misses(0, set, 10, 6, 8);
    set = group_set(17'h09901, 4);
    define_lines(1, set, class_lines(8'b1000_0001, 8'h00));
    occupancy_misses(1, set, 10, 6, 8);
    config_write(REG_BOUNDS, 64'h0800);

    // compare sample sets of groups 1 and 3 with four CXL lines each
    for (int i = 0; i < 4; i++) begin
      bit [20:0] group1;
      bit [20:0] group3;
      bit [79:0] word1;
      bit [79:0] word3;
      group1 = {11'(16'h0300 + i), 3'(i), 4'd0, 3'd1};
      group3 = {11'(16'h0300 + i), 3'(i), 4'd0, 3'd3};
      define_lines(0, group1, oldest_way(class_lines(8'b0101_0101, 8'h00), 2 * i + 1));
      define_lines(0, group3, oldest_way(class_lines(8'b0101_0101, 8'h00), 2 * i + 1));
      send_wait(0, miss(group1, fresh_tag(), 1'b0, 1'b0), word1);
      send_wait(0, miss(group3, fresh_tag(), 1'b0, 1'b0), word3);
      if (!word1[67]) fail($sformatf("group 1 sample set %06h with four CXL ways replaced a local way", group1));
      if (word3[67]) fail($sformatf("group 3 sample set %06h with four CXL ways and an old local way replaced a CXL way",
                                    group3));
      $display("[edge %0d] group 1 set replaced a %s way, group 3 set a %s way", edge_count,
               word1[67] ? "CXL" : "local", word3[67] ? "CXL" : "local");
    end
    wait_quiet();
  endtask

  // Chance bits kept by the tag pipeline

  function automatic bit [2:0] decision_age(bit [79:0] word, int way);
    return word[37 + 3*way +: 3];
  endfunction

  // Fill way 3 of a set through a CXL miss, dirty it with a hit and age it to LRU with hits on the other ways.
  // The other lines have had their chance, so the fill's decision carries chance bits 08.
  task automatic fill_chance_line(bit [20:0] set, string label);
    lines_t content;
    bit [79:0] word;
    int ways [7] = '{0, 1, 2, 4, 5, 6, 7};

    content = class_lines(8'h00, 8'h00);
    content.valid[3] = 1'b0;
    define_lines(0, set, content);
    chance_bits[0][set] = 8'h00;
    foreach (ways[i]) chance_uses[0][{set, 3'(ways[i])}] = 1;

    // take way 3 with a CXL miss
    send_wait(0, miss(set, fresh_tag(), 1'b1, 1'b0), word);
    if (word[79:78] != KIND_VICTIM || word[72:70] != 3'd3 || word[69] || word[28:21] != 8'h08) begin
      fail($sformatf("%s: miss on set %06h with way 3 empty gave kind %0d way %0d valid %0b chance %02h, expected way 3 and chance 08",
                     label, set, word[79:78], word[72:70], word[69], word[28:21]));
    end
    $display("[edge %0d] %s: miss on set %06h filled way 3 with chance bits %02h", edge_count, label, set,
             word[28:21]);

    // dirty way 3, then age it to LRU
    send_wait(0, hit(set, 3, 1'b1), word);
    foreach (ways[i]) send_wait(0, hit(set, ways[i], 1'b0), word);
    if (decision_age(word, 3) != 3'd7) begin
      fail($sformatf("%s: way 3 of set %06h at age %0d after hits on every other way, expected 7", label, set,
                     decision_age(word, 3)));
    end

    // make every line dirty and CXL, with way 3 oldest
    content = lines[0][set];
    content.dirty = 8'hFF;
    content.cxl = 8'hFF;
    lines[0][set] = content;
    if (chance_bits[0][set] != 8'h08) begin
      fail($sformatf("%s: tag store holds chance bits %02h for set %06h, expected 08", label, set,
                     chance_bits[0][set]));
    end
  endtask

  // miss on the set and check that way 3 is passed over once
  task automatic expect_chance_pass(bit [20:0] set, bit expect_held, string label);
    bit [79:0] word;
    send_wait(0, miss(set, fresh_tag(), 1'b1, 1'b0), word);
    $display("[edge %0d] %s: miss on set %06h took way %0d, held %0b, chance used %02h, chance %02h", edge_count,
             label, set, word[72:70], word[73], word[36:29], word[28:21]);
    if (word[79:78] != KIND_VICTIM || word[73] != expect_held || word[36:29] != 8'h08 || word[72:70] == 3'd3) begin
      fail($sformatf("%s: miss on set %06h gave held %0b, way %0d, chance used %02h, expected held %0b, a way other than 3 and chance used 08",
                     label, set, word[73], word[72:70], word[36:29], expect_held));
    end
  endtask

  task automatic test_chance_kept();
    bit [20:0] set;
    bit [20:0] other;
    bit [79:0] word;
    int start;
    int hit_tokens [$];
    int refused_hits;
    watchdog_edges = 3000;
    config_write(REG_BOUNDS, 64'h0800);

    // case A: another set of the channel takes the state entry
    set = 21'h0B5A7;
    other = set ^ (21'd3 << 12);
    $display("[edge %0d] case A: set %06h, then set %06h on its state entry", edge_count, set, other);
    fill_chance_line(set, "case A");
    define_lines(0, other, class_lines(8'h00, 8'h00));
    send_wait(0, miss(other, fresh_tag(), 1'b0, 1'b0), word);
    expect_chance_pass(set, 1'b0, "case A");

    // case B: reads of the set itself refused in both slots
    set = 21'h1C3D6;
    $display("[edge %0d] case B: set %06h with lookups into its state bank at every edge", edge_count, set);
    fill_chance_line(set, "case B");
    start = edge_count + 4;
    for (int i = 0; i < 80; i++) begin
      request_t request;
      if (i % 5 == 0) begin
        request = hit(set, 0, 1'b0);
        request.ignore_lock = 1'b1;
        request.token = next_token;
        next_token++;
        hit_tokens.push_back(request.token);
      end else begin
        bit [20:0] row_set;
        row_set = {set[20:10], 8'(set[9:2] + 8'(i)), 2'b00};
        row_set[1:0] = 2'(state_bank(row_set) ^ state_bank(set));
        define_lines(0, row_set, class_lines(8'h00, 8'h00));
        request = miss(row_set, fresh_tag(), 1'b0, 1'b0);
      end
      send_at(0, request, start + i);
    end
    wait_quiet();
    refused_hits = 0;
    foreach (hit_tokens[i]) begin
      if (!decision_words.exists(hit_tokens[i])) begin
        fail($sformatf("case B: hit %0d on set %06h has no decision", i, set));
      end else if (!decision_words[hit_tokens[i]][73]) begin
        refused_hits++;
      end
    end
    $display("[edge %0d] case B: %0d of %0d hits on set %06h refused", edge_count, refused_hits, hit_tokens.size(),
             set);
    if (refused_hits == 0) begin
      fail($sformatf("case B: no hit on set %06h was refused, so the case shows nothing", set));
    end
    wait_edges(20);
    expect_chance_pass(set, 1'b1, "case B");
    wait_quiet();
  endtask

  // Dispatch

  initial begin
    int seed;
    if ($value$plusargs("test=%s", test_name)) begin
    end
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    if ($value$plusargs("seed=%d", seed)) begin
      stimulus.seed(seed);
    end
    model = new(test_name);
    model.trace_descriptors = $test$plusargs("trace_descriptors");
    $display("vsu_tb: test %s, core_clk period %0.3f ns", test_name, core_period);
    fork
      cycle_loop();
    join_none
    start_reset();

    // run a list of tests, each from a core reset
    begin
      string names [$];
      int from;
      from = 0;
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name[i] == ",") begin
          names.push_back(test_name.substr(from, i - 1));
          from = i + 1;
        end
      end
      foreach (names[i]) begin
        if (i > 0) begin
          drain_all();
          $display("[edge %0d] core reset before test %s", edge_count, names[i]);
          pulse_core_reset(12);
          wait_ready();
          status_levels.delete();
          status_edges.delete();
        end
        test_start_edge = edge_count;
        run_test(names[i]);
      end
    end
    finish_run();
  end

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "stride": test_stride();
      "close_append": test_close_append();
      "bank_port": test_bank_port();
      "store_full": test_store_full();
      "core_reset": test_core_reset();
      "fm_reset": test_fm_reset();
      "epoch": test_epoch();
      "chance_kept": test_chance_kept();
      "config": test_config();
      "line_order": test_line_order();
      "occupancy": test_occupancy();
      "selection": test_selection();
      "slots": test_slots();
      default: begin
        fail($sformatf("unknown test %s", name));
      end
    endcase
  endtask

endmodule
