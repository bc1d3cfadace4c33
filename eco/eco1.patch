diff --git a/design.json b/design.json
index 481cc97..5e57c8f 100644
--- a/design.json
+++ b/design.json
@@ -43,8 +43,8 @@
       "+test=fm_reset",
       "+test=config,chance_kept",
       "+test=epoch,occupancy",
-      "+test=selection",
-      "+test=slots"
+      "+test=selection,slots",
+      "+test=watermark"
     ]
   },
   "spec": "doc/interface.rst",
diff --git a/rtl/vsu.sv b/rtl/vsu.sv
index 453b2e6..9e4359e 100644
--- a/rtl/vsu.sv
+++ b/rtl/vsu.sv
@@ -198,6 +198,7 @@ module vsu #(
   logic [5:0]   s2_q;
   logic [1:0]   s2_chance_enable;
   logic [1:0]   s2_match_enable;
+  logic [1:0]   s2_above;
   logic [271:0] s2_key0;
   logic [271:0] s2_key1;
   logic [7:0]   s3_match0;
@@ -237,7 +238,8 @@ module vsu #(
     .cfg_weight        (cfg_weight),
     .cur_lower         (cur_lower),
     .cur_upper         (cur_upper),
-    .wq_level          (level[6:4]),
+    .wq_level          (level),
+    .cfg_wq_high       (cfg_wq_high),
     .req_valid         (req_valid),
     .req_write         (req_write),
     .req_addr          (req_addr),
@@ -277,6 +279,7 @@ module vsu #(
     .s2_q              (s2_q[2:0]),
     .s2_chance_enable  (s2_chance_enable[0]),
     .s2_match_enable   (s2_match_enable[0]),
+    .s2_above          (s2_above[0]),
     .s2_key            (s2_key0),
     .s4_valid          (s4_valid[0]),
     .s4_way            (s4_way[2:0]),
@@ -308,7 +311,8 @@ module vsu #(
     .cfg_weight        (cfg_weight),
     .cur_lower         (cur_lower),
     .cur_upper         (cur_upper),
-    .wq_level          (level[6:4]),
+    .wq_level          (level),
+    .cfg_wq_high       (cfg_wq_high),
     .req_valid         (),
     .req_write         (),
     .req_addr          (),
@@ -348,6 +352,7 @@ module vsu #(
     .s2_q              (s2_q[5:3]),
     .s2_chance_enable  (s2_chance_enable[1]),
     .s2_match_enable   (s2_match_enable[1]),
+    .s2_above          (s2_above[1]),
     .s2_key            (s2_key1),
     .s4_valid          (s4_valid[1]),
     .s4_way            (s4_way[5:3]),
@@ -404,6 +409,7 @@ module vsu #(
     .s2_q             (s2_q[2:0]),
     .s2_chance_enable (s2_chance_enable[0]),
     .s2_match_enable  (s2_match_enable[0]),
+    .s2_above         (s2_above[0]),
     .s3_match         (s3_match0),
     .s4_valid         (s4_valid[0]),
     .s4_way           (s4_way[2:0]),
@@ -431,6 +437,7 @@ module vsu #(
     .s2_q             (s2_q[5:3]),
     .s2_chance_enable (s2_chance_enable[1]),
     .s2_match_enable  (s2_match_enable[1]),
+    .s2_above         (s2_above[1]),
     .s3_match         (s3_match1),
     .s4_valid         (s4_valid[1]),
     .s4_way           (s4_way[5:3]),
diff --git a/rtl/vsu_config.sv b/rtl/vsu_config.sv
index 8d8e5e1..053662b 100644
--- a/rtl/vsu_config.sv
+++ b/rtl/vsu_config.sv
@@ -40,7 +40,7 @@ module vsu_config #(
   localparam logic [7:0] ADDR_STATUS    = 8'h0A;
   localparam logic [7:0] ADDR_REFUSED   = 8'h0B;
 
-  localparam logic [63:0] ID_VALUE = {32'h5653_5531, 16'h0000, 8'(NUM_BATCHES), 8'h01};
+  localparam logic [63:0] ID_VALUE = {32'h5653_5531, 16'h0000, 8'(NUM_BATCHES), 8'h02};
 
   logic write;
 
diff --git a/rtl/vsu_pipeline.sv b/rtl/vsu_pipeline.sv
index ddb7247..228cb3c 100644
--- a/rtl/vsu_pipeline.sv
+++ b/rtl/vsu_pipeline.sv
@@ -13,7 +13,8 @@ module vsu_pipeline #(
   input  logic [3:0]   cfg_weight,
   input  logic [3:0]   cur_lower,
   input  logic [3:0]   cur_upper,
-  input  logic [6:4]   wq_level,
+  input  logic [6:0]   wq_level,
+  input  logic [6:0]   cfg_wq_high,
   output logic         req_valid,
   output logic         req_write,
   output logic [7:0]   req_addr,
@@ -53,6 +54,7 @@ module vsu_pipeline #(
   output logic [2:0]   s2_q,
   output logic         s2_chance_enable,
   output logic         s2_match_enable,
+  output logic         s2_above,
   output logic [271:0] s2_key,
   input  logic         s4_valid,
   input  logic [2:0]   s4_way,
@@ -93,6 +95,7 @@ module vsu_pipeline #(
   logic [2:0]   s1_queue_q;
   logic         s1_chance_enable_q;
   logic         s1_match_enable_q;
+  logic         s1_above_q;
 
   logic         s2_valid_q;
   logic [1:0]   s2_kind_q;
@@ -118,6 +121,7 @@ module vsu_pipeline #(
   logic [2:0]   s2_queue_q;
   logic         s2_chance_enable_q;
   logic         s2_match_enable_q;
+  logic         s2_above_q;
 
   logic         s3_valid_q;
   logic [1:0]   s3_kind_q;
@@ -268,7 +272,8 @@ module vsu_pipeline #(
     s1_lower_q <= s0_lower;
     s1_upper_q <= s0_upper;
     s1_weight_q <= cfg_weight;
-    s1_queue_q <= cfg_queue_enable ? wq_level : 3'd0;
+    s1_queue_q <= cfg_queue_enable ? wq_level[6:4] : 3'd0;
+    s1_above_q <= cfg_queue_enable && wq_level > cfg_wq_high;
     s1_chance_enable_q <= cfg_chance_enable;
     s1_match_enable_q <= cfg_match_enable;
   end
@@ -326,6 +331,7 @@ module vsu_pipeline #(
     s2_queue_q <= s1_queue_q;
     s2_chance_enable_q <= s1_chance_enable_q;
     s2_match_enable_q <= s1_match_enable_q;
+    s2_above_q <= s1_above_q;
   end
 
   // S2: resolve the set state behind the update two edges ahead
@@ -359,6 +365,7 @@ module vsu_pipeline #(
   assign s2_q = s2_queue_q;
   assign s2_chance_enable = s2_chance_enable_q;
   assign s2_match_enable = s2_match_enable_q;
+  assign s2_above = s2_above_q;
 
   // S2: take the chance bits from the entry, else from the lookup
   // A miss always leaves the victim's bit set, so an entry without chance bits
diff --git a/rtl/vsu_selector.sv b/rtl/vsu_selector.sv
index 511f66a..20a8a19 100644
--- a/rtl/vsu_selector.sv
+++ b/rtl/vsu_selector.sv
@@ -16,6 +16,7 @@ module vsu_selector (
   input  logic [2:0]  s2_q,
   input  logic        s2_chance_enable,
   input  logic        s2_match_enable,
+  input  logic        s2_above,
   input  logic [7:0]  s3_match,
   output logic        s4_valid,
   output logic [2:0]  s4_way,
@@ -79,7 +80,8 @@ module vsu_selector (
   logic [7:0]      protect;
   logic [7:0][7:0] younger;
 
-  assign protect = s2_way_dirty & s2_way_cxl & s2_chance & {8{s2_chance_enable}};
+  // Above the watermark no dirty CXL line keeps its second chance.
+  assign protect = s2_way_dirty & s2_way_cxl & s2_chance & {8{s2_chance_enable & ~s2_above}};
 
   always_comb begin
     for (int w = 0; w < 8; w++) begin
@@ -102,6 +104,7 @@ module vsu_selector (
   logic [7:0]      s3_way_cxl_q;
   logic [7:0]      s3_chance_q;
   logic            s3_match_enable_q;
+  logic            s3_above_q;
   logic [7:0][5:0] s3_partial_cost_q;
   logic [7:0][2:0] s3_recency_q;
   logic [7:0][2:0] s3_age_q;
@@ -120,6 +123,7 @@ module vsu_selector (
     s3_way_cxl_q <= s2_way_cxl;
     s3_chance_q <= s2_chance;
     s3_match_enable_q <= s2_match_enable;
+    s3_above_q <= s2_above;
     s3_partial_cost_q <= partial_cost;
     s3_recency_q <= recency;
     s3_age_q <= way_age;
@@ -130,12 +134,20 @@ module vsu_selector (
   logic [7:0][6:0] cost;
   logic [7:0][9:0] rank_key;
   logic [7:0]      no_batch;
+  logic [7:0]      batched;
+  logic [7:0][5:0] ranked_cost;
 
   assign no_batch = s3_way_dirty_q & ~s3_match & {8{s3_match_enable_q}};
 
+  // Above the watermark a dirty way that joins an open batch costs nothing.
+  // The gate sits on the registered partial cost so that the ranking logic
+  // behind it is unchanged.
+  assign batched = s3_way_dirty_q & s3_match & {8{s3_match_enable_q & s3_above_q}};
+
   always_comb begin
     for (int w = 0; w < 8; w++) begin
-      cost[w] = {1'b0, s3_partial_cost_q[w]} + {3'd0, no_batch[w], 3'd0};
+      ranked_cost[w] = batched[w] ? 6'd0 : s3_partial_cost_q[w];
+      cost[w] = {1'b0, ranked_cost[w]} + {3'd0, no_batch[w], 3'd0};
       rank_key[w] = {cost[w], s3_recency_q[w]};
     end
   end
diff --git a/tb/vsu_model.sv b/tb/vsu_model.sv
index fbdb252..e0382a8 100644
--- a/tb/vsu_model.sv
+++ b/tb/vsu_model.sv
@@ -32,7 +32,7 @@ package vsu_model_pkg;
   localparam bit [7:0] REG_STATUS = 8'h0A;
   localparam bit [7:0] REG_REFUSED = 8'h0B;
 
-  localparam bit [63:0] ID_VALUE = {32'h5653_5531, 16'h0, 8'(NUM_BATCHES), 8'h01};
+  localparam bit [63:0] ID_VALUE = {32'h5653_5531, 16'h0, 8'(NUM_BATCHES), 8'h02};
 
   // Words
 
@@ -213,7 +213,7 @@ package vsu_model_pkg;
   function automatic choice_t select_victim(bit [7:0] valid, bit [7:0] dirty, bit [7:0] cxl,
                                             bit [7:0][2:0] age, bit [7:0] chance,
                                             int lower, int upper, int weight, bit [3:0] enable,
-                                            int level_q, bit [7:0] unmatched);
+                                            int level_q, bit above, bit [7:0] unmatched);
     choice_t choice;
     bit [7:0] candidates;
     int key [8];
@@ -253,6 +253,11 @@ package vsu_model_pkg;
               cost += 8;
             end
           end
+
+          // above the watermark a dirty way that joins an open batch costs nothing
+          if (above && dirty[w] && enable[2] && !unmatched[w]) begin
+            cost = 0;
+          end
           key[count] = cost * 64 + (7 - int'(age[w])) * 8 + w;
           order[count] = w;
           count++;
@@ -276,7 +281,7 @@ package vsu_model_pkg;
       for (int i = 0; i < count && !found; i++) begin
         int w;
         w = order[i];
-        if (enable[1] && dirty[w] && cxl[w] && chance[w]) begin
+        if (enable[1] && !above && dirty[w] && cxl[w] && chance[w]) begin
           choice.used[w] = 1'b1;
         end else begin
           victim = w;
@@ -706,6 +711,7 @@ package vsu_model_pkg;
     lookup_t   lookup;
     bit [3:0]  enable;
     int        weight;
+    int        wq_high;
     int        lower;
     int        upper;
     bit [63:0] config_value;
@@ -750,6 +756,7 @@ package vsu_model_pkg;
     int stop;
     int low;
     int high;
+    int level;
   } level_window_t;
 
   typedef struct {
@@ -776,7 +783,6 @@ package vsu_model_pkg;
     bounds_event_t bounds_events [$];
     writeback_setting_t writeback_settings [$];
     level_window_t level_windows [$];
-    int    level_steady;
     int    sampler_switches;
     int    epochs_ended;
     int    epoch_end_edge;
@@ -864,7 +870,6 @@ package vsu_model_pkg;
       edge_now = 0;
       registers = new();
       sampler = new();
-      level_steady = 0;
       sampler_switches = 0;
       epochs_ended = 0;
       epoch_end_edge = -1;
@@ -1014,8 +1019,7 @@ package vsu_model_pkg;
     function void level_change(int clock_edge, int old_level, int new_level, int settle_edges);
       level_windows.push_back('{start: clock_edge, stop: clock_edge + settle_edges,
                                 low: (old_level < new_level) ? old_level : new_level,
-                                high: (old_level > new_level) ? old_level : new_level});
-      level_steady = new_level;
+                                high: (old_level > new_level) ? old_level : new_level, level: new_level});
     endfunction
 
     function void level_range(int clock_edge, output int low, output int high);
@@ -1030,9 +1034,14 @@ package vsu_model_pkg;
           if (level_windows[i].high > high) high = level_windows[i].high;
         end
       end
+      // Outside every window take the level of the last change before the edge. A lookup accepted just
+      // before a change is decided after it, so the newest level does not apply to it.
       if (!covered) begin
-        low = level_steady;
-        high = level_steady;
+        low = 0;
+        foreach (level_windows[i]) begin
+          if (level_windows[i].start <= clock_edge) low = level_windows[i].level;
+        end
+        high = low;
       end
     endfunction
 
@@ -1048,6 +1057,7 @@ package vsu_model_pkg;
       record.lookup = lookup;
       record.enable = registers.enable;
       record.weight = int'(registers.weight);
+      record.wq_high = int'(registers.wq_high);
       bounds_in_use(clock_edge, record.lower, record.upper);
       group = sample_group(lookup.set);
       if (group >= 0) begin
@@ -1378,6 +1388,8 @@ package vsu_model_pkg;
       int level_high;
       int q_low;
       int q_high;
+      int level_q [$];
+      bit level_above [$];
       choice_t first_choice;
       bit have_first;
       bit [7:0] candidates;
@@ -1389,9 +1401,27 @@ package vsu_model_pkg;
       q_low = level_low >> 4;
       q_high = level_high >> 4;
       if (!record.enable[3] || (&lookup.valid) == 1'b0 || (candidates & lookup.dirty) == 0) begin
-        q_high = q_low;
+        level_q.push_back(q_low);
+        level_above.push_back(1'b0);
+      end else begin
+
+        // pair each cost band with the watermark outcomes that its levels allow
+        for (int q = q_low; q <= q_high; q++) begin
+          int band_low;
+          int band_high;
+          band_low = (level_low > 16 * q) ? level_low : 16 * q;
+          band_high = (level_high < 16 * q + 15) ? level_high : 16 * q + 15;
+          if (band_low <= record.wq_high) begin
+            level_q.push_back(q);
+            level_above.push_back(1'b0);
+          end
+          if (band_high > record.wq_high) begin
+            level_q.push_back(q);
+            level_above.push_back(1'b1);
+          end
+        end
       end
-      if (q_high != q_low) begin
+      if (level_q.size() > 1) begin
         level_loose_checks++;
       end
 
@@ -1428,10 +1458,10 @@ package vsu_model_pkg;
 
       have_first = 1'b0;
       foreach (masks[i]) begin
-        for (int q = q_low; q <= q_high; q++) begin
+        foreach (level_q[k]) begin
           choice_t choice;
           choice = select_victim(lookup.valid, lookup.dirty, lookup.cxl, age_in, chance_in, record.lower,
-                                 record.upper, record.weight, record.enable, q, masks[i]);
+                                 record.upper, record.weight, record.enable, level_q[k], level_above[k], masks[i]);
           if (!have_first) begin
             first_choice = choice;
             have_first = 1'b1;
@@ -1444,10 +1474,10 @@ package vsu_model_pkg;
       end
 
       if (good.size() == 0) begin
-        fail($sformatf("%s: victim way %0d used %02h chance %02h ages %06h, expected %s (valid %02h dirty %02h cxl %02h ages %06h chance %02h bounds %0d,%0d weight %0d enable %h level %0d-%0d, %0d table outcomes)",
+        fail($sformatf("%s: victim way %0d used %02h chance %02h ages %06h, expected %s (valid %02h dirty %02h cxl %02h ages %06h chance %02h bounds %0d,%0d weight %0d enable %h level %0d-%0d wq_high %0d, %0d table outcomes)",
                        where, seen.way, seen.chance_used, seen.chance, seen.age, describe_choice(first_choice),
                        lookup.valid, lookup.dirty, lookup.cxl, age_in, chance_in, record.lower, record.upper,
-                       record.weight, record.enable, level_low, level_high, masks.size()));
+                       record.weight, record.enable, level_low, level_high, record.wq_high, masks.size()));
         return;
       end
 
diff --git a/tb/vsu_tb.sv b/tb/vsu_tb.sv
index 1960d95..39ef8f8 100644
--- a/tb/vsu_tb.sv
+++ b/tb/vsu_tb.sv
@@ -140,7 +140,7 @@ module vsu_tb;
   localparam real SAMPLE_LEAD = 0.05;
 
   // id as the interface guide gives it for this revision
-  localparam bit [63:0] ID_EXPECTED = 64'h5653_5531_0000_1401;
+  localparam bit [63:0] ID_EXPECTED = 64'h5653_5531_0000_1402;
 
   // Ports
 
@@ -241,6 +241,7 @@ module vsu_tb;
   int         next_token = 1;
   bit [63:0]  replies [int];
   bit [79:0]  decision_words [int];
+  int         accept_edges [int];
   int         status_levels [$];
 
   // port history
@@ -712,11 +713,13 @@ module vsu_tb;
     take1 = lk1_valid && lk1_ready;
     model.accept_edge(clock_edge, take0, lk0_data, take1, lk1_data);
     if (take0) begin
+      accept_edges[offer_request[0].token] = clock_edge;
       flight[0].push_back(offer_request[0]);
       offer_valid[0] = 1'b0;
       accepted[0]++;
     end
     if (take1) begin
+      accept_edges[offer_request[1].token] = clock_edge;
       flight[1].push_back(offer_request[1]);
       offer_valid[1] = 1'b0;
       accepted[1]++;
@@ -871,10 +874,13 @@ module vsu_tb;
     #0.4;
     fm_rst_n = 1'b0;
     start = edge_count;
+
+    // Widen the level range from the assertion on, since lookups accepted during the hold are decided before
+    // the release.
+    model.level_change(start, 0, level_now, (hold_cycles * 9) / 8 + 2 + (level_now * 9) / 8 + 24);
     repeat (hold_cycles) @(posedge fm_clk);
     #0.4;
     fm_rst_n = 1'b1;
-    model.level_change(start, 0, level_now, edge_count - start + (level_now * 9) / 8 + 24);
     $display("[edge %0d] fm_rst_n held for %0d fm_clk cycles from edge %0d", edge_count, hold_cycles, start);
   endtask
 
@@ -3149,6 +3155,364 @@ module vsu_tb;
     wait_quiet();
   endtask
 
+  // Write-queue watermark
+
+  bit [20:0] chance_pool [2][$];
+  int        chance_sets_made [2] = '{0, 0};
+
+  // move the level and wait until the status register shows it
+  task automatic settle_level(int value);
+    bit [63:0] status;
+    int old_value;
+    old_value = int'(wq_level);
+    set_wq_level(value);
+    wait_edges(((value > old_value ? value - old_value : old_value - value) * 9) / 8 + 30);
+    config_read(REG_STATUS, status);
+    expect_equal("level in use", int'(status[6:0]), value);
+  endtask
+
+  function automatic bit [20:0] chance_set(int index);
+    return {17'h0B0C0 + 17'(index / 4), 4'((index % 4) * 4)};
+  endfunction
+
+  // Make sets of dirty CXL lines whose way 0 is the oldest and the only one with its chance bit set. Below the
+  // watermark a miss there passes over way 0 and takes way 1; above it takes way 0.
+  task automatic prepare_chance_sets(int channel, int count);
+    bit [20:0] sets [$];
+    for (int i = 0; i < count; i++) begin
+      bit [20:0] set;
+      set = chance_set(chance_sets_made[channel]);
+      chance_sets_made[channel]++;
+      define_lines(channel, set, forced_lines(fresh_tag(), 1'b1));
+      sets.push_back(set);
+    end
+    $display("[edge %0d] preparing %0d sets with a chance bit on way 0 on channel %0d", edge_count, count, channel);
+
+    // install way 0 by a miss, then age it past the others by hits
+    for (int step = 0; step < 8; step++) begin
+      foreach (sets[i]) begin
+        if (step == 0) begin
+          send(channel, miss(sets[i], fresh_tag(), 1'b1, 1'b1));
+        end else begin
+          send(channel, hit(sets[i], step, 1'b0));
+        end
+      end
+    end
+    wait_quiet();
+    foreach (sets[i]) begin
+      chance_pool[channel].push_back(sets[i]);
+    end
+  endtask
+
+  function automatic bit chance_set_ready(int channel, bit [20:0] set);
+    entry_t entry;
+    int index;
+    index = state_entry(set);
+    if (!model.entries[channel].exists(index)) return 1'b0;
+    entry = model.entries[channel][index];
+    return entry.valid && entry.tag == set[20:10] && entry.chance == 8'h01 && entry.age[0] == 3'd7 &&
+           entry.age[1] == 3'd6;
+  endfunction
+
+  function automatic bit [20:0] take_chance_set(int channel);
+    bit [20:0] set;
+    set = chance_pool[channel].pop_front();
+    if (!chance_set_ready(channel, set)) begin
+      fail($sformatf("channel %0d set %06h lost its prepared state", channel, set));
+    end
+    return set;
+  endfunction
+
+  // check the victim of a miss on a prepared set
+  function automatic bit chance_outcome_ok(bit [79:0] word, bit above);
+    if (!word[73]) return 1'b0;
+    if (above) return word[72:70] == 3'd0 && word[36:29] == 8'h00 && word[28:21] == 8'h01;
+    return word[72:70] == 3'd1 && word[36:29] == 8'h01 && word[28:21] == 8'h02;
+  endfunction
+
+  function automatic string chance_outcome(bit [79:0] word);
+    return $sformatf("held %0b, way %0d, chance used %02h, chance %02h", word[73], word[72:70], word[36:29],
+                     word[28:21]);
+  endfunction
+
+  task automatic chance_probe(int channel, string what, bit above);
+    bit [79:0] word;
+    if (chance_pool[channel].size() == 0) prepare_chance_sets(channel, 4);
+    send_wait(channel, miss(take_chance_set(channel), fresh_tag(), 1'b0, 1'b0), word);
+    if (!chance_outcome_ok(word, above)) begin
+      fail($sformatf("%s: %s, expected the outcome %s the watermark", what, chance_outcome(word),
+                     above ? "above" : "below"));
+    end else begin
+      $display("[edge %0d] %s: %s, %s the watermark as expected", edge_count, what, chance_outcome(word),
+               above ? "above" : "below");
+    end
+  endtask
+
+  // Offer a status read on channel 0 and a miss on a prepared set of channel 1 at one edge, once per edge, and
+  // check each miss against the level that the read returned.
+  task automatic paired_probes(string what, int count, int wq_high, output bit above_list [$],
+                               output int level_list [$]);
+    request_t reads [$];
+    request_t probes [$];
+    bit previous;
+    above_list.delete();
+    level_list.delete();
+    for (int i = 0; i < count; i++) begin
+      request_t read;
+      request_t probe;
+      read = config_op(OP_READ, REG_STATUS, 64'd0);
+      probe = miss(take_chance_set(1), fresh_tag(), 1'b0, 1'b0);
+      read.token = next_token;
+      probe.token = next_token + 1;
+      next_token += 2;
+      send_pair(read, probe);
+      reads.push_back(read);
+      probes.push_back(probe);
+    end
+    wait_quiet();
+    foreach (probes[i]) begin
+      int level;
+      bit above;
+      bit [79:0] word;
+      level = int'(replies[reads[i].token][6:0]);
+      above = level > wq_high;
+      word = decision_words[probes[i].token];
+      if (accept_edges[reads[i].token] != accept_edges[probes[i].token]) begin
+        fail($sformatf("%s: the status read and the miss were accepted at edges %0d and %0d", what,
+                       accept_edges[reads[i].token], accept_edges[probes[i].token]));
+      end else if (!chance_outcome_ok(word, above)) begin
+        fail($sformatf("%s: miss accepted at edge %0d with level %0d: %s, expected the outcome %s watermark %0d",
+                       what, accept_edges[probes[i].token], level, chance_outcome(word), above ? "above" : "below",
+                       wq_high));
+      end else if (i == 0 || above != previous) begin
+        $display("[edge %0d] %s: from the miss accepted at edge %0d (level %0d) on, %s watermark %0d as expected",
+                 edge_count, what, accept_edges[probes[i].token], level, above ? "above" : "below", wq_high);
+      end
+      previous = above;
+      above_list.push_back(above);
+      level_list.push_back(level);
+    end
+  endtask
+
+  // all clean and local with the given ages
+  function automatic lines_t clean_lines(bit [2:0] ages [8]);
+    lines_t content;
+    for (int w = 0; w < 8; w++) begin
+      content.valid[w] = 1'b1;
+      content.dirty[w] = 1'b0;
+      content.cxl[w] = 1'b0;
+      content.age[w] = ages[w];
+      content.tag[w] = fresh_tag();
+    end
+    return content;
+  endfunction
+
+  // open a batch of one descriptor for the row {tag, group} on channel 0
+  task automatic open_row(bit [16:0] group, int low, bit [15:0] tag, output int slot);
+    bit [79:0] word;
+    send_wait(0, row_victim(0, group, low, tag, 1'b0), word);
+    slot = batch_of(word);
+    if (slot < 0) fail($sformatf("the miss on set %06h made no writeback", {group, 4'(low)}));
+  endtask
+
+  // miss on a set of channel 1 with the given lines, and check the victim way
+  task automatic victim_probe(string what, bit [20:0] set, lines_t content, int expected_way);
+    bit [79:0] word;
+    define_lines(1, set, content);
+    send_wait(1, miss(set, fresh_tag(), 1'b0, 1'b0), word);
+    expect_equal({what, ", victim way"}, int'(word[72:70]), expected_way);
+  endtask
+
+  // Way 0 clean at age 6 and way 1 dirty in an open batch at age 3. Way 2 is the oldest, dirty without a batch
+  // unless the case makes it clean.
+  task automatic batch_probe(string what, int group_index, bit old_dirty, bit old_cxl, int expected_way);
+    bit [16:0] group;
+    bit [15:0] tag;
+    int slot;
+    lines_t content;
+    group = 17'h0B000 + 17'(group_index);
+    tag = fresh_tag();
+    open_row(group, 0, tag, slot);
+    content = clean_lines('{3'd6, 3'd3, 3'd7, 3'd0, 3'd1, 3'd2, 3'd4, 3'd5});
+    content.dirty[1] = 1'b1;
+    content.tag[1] = tag;
+    content.dirty[2] = old_dirty;
+    content.cxl[2] = old_cxl;
+    victim_probe(what, {group, 4'd1}, content, expected_way);
+  endtask
+
+  // Close the batch of way 1's row at edge a+2 or a+3 of a miss accepted at edge a, by an append or by an
+  // eviction of a line that the batch already holds, with the threshold at 2.
+  task automatic close_timing_probe(string what, int group_index, int close_offset, bit conflict, int expected_way);
+    bit [16:0] group;
+    bit [15:0] tag;
+    bit [79:0] word;
+    int slot;
+    int start;
+    lines_t content;
+    request_t closer;
+    request_t probe;
+    group = 17'h0B000 + 17'(group_index);
+    tag = fresh_tag();
+    open_row(group, 0, tag, slot);
+    if (conflict) begin
+      send_wait(0, miss({group, 4'd0}, tag, 1'b0, 1'b1), word);
+      expect_equal("line brought back into the set, way", int'(word[72:70]), 1);
+      closer = miss({group, 4'd0}, fresh_tag(), 1'b0, 1'b1);
+    end else begin
+      closer = row_victim(0, group, 2, tag, 1'b0);
+    end
+    content = clean_lines('{3'd6, 3'd3, 3'd7, 3'd0, 3'd1, 3'd2, 3'd4, 3'd5});
+    content.dirty[1] = 1'b1;
+    content.tag[1] = tag;
+    content.dirty[2] = 1'b1;
+    define_lines(1, {group, 4'd1}, content);
+    probe = miss({group, 4'd1}, fresh_tag(), 1'b0, 1'b0);
+    closer.token = next_token;
+    probe.token = next_token + 1;
+    next_token += 2;
+    start = edge_count + 10;
+    fork
+      send_at(0, closer, start + close_offset - 5);
+      send_at(1, probe, start);
+    join
+    wait_quiet();
+    expect_equal({what, ", batch slot of the closing miss"}, batch_of(decision_words[closer.token]), slot);
+    expect_equal({what, ", victim way"}, int'(decision_words[probe.token][72:70]), expected_way);
+  endtask
+
+  task automatic test_watermark();
+    bit above_list [$];
+    int level_list [$];
+    int lowest;
+    int falls;
+    int rises;
+    lines_t content;
+    bit [15:0] tags [2];
+    int slot;
+
+    watchdog_edges = 12000;
+    prepare_chance_sets(0, 12);
+    prepare_chance_sets(1, 120);
+
+    $display("[edge %0d] case 1: level at the reset watermark of 96 and one above", edge_count);
+    settle_level(96);
+    chance_probe(0, "level 96, watermark 96", 1'b0);
+    settle_level(97);
+    chance_probe(0, "level 97, watermark 96", 1'b1);
+
+    $display("[edge %0d] case 2: watermarks 127 and 0", edge_count);
+    settle_level(127);
+    config_write(REG_WQ_HIGH, 127);
+    chance_probe(0, "level 127, watermark 127", 1'b0);
+    config_write(REG_WQ_HIGH, 126);
+    chance_probe(0, "level 127, watermark 126", 1'b1);
+    config_write(REG_WQ_HIGH, 0);
+    settle_level(0);
+    chance_probe(0, "level 0, watermark 0", 1'b0);
+    settle_level(1);
+    chance_probe(0, "level 1, watermark 0", 1'b1);
+
+    $display("[edge %0d] case 3: a dirty way in an open batch against a clean way at age 6", edge_count);
+    config_write(REG_WQ_HIGH, 60);
+    settle_level(61);
+    batch_probe("above, oldest way dirty", 0, 1'b1, 1'b0, 1);
+    batch_probe("above, oldest way clean and local", 1, 1'b0, 1'b0, 2);
+    batch_probe("above, oldest way clean CXL with weight 4", 2, 1'b0, 1'b1, 1);
+    config_write(REG_WEIGHT, 0);
+    batch_probe("above, oldest way clean CXL with weight 0", 3, 1'b0, 1'b1, 2);
+    config_write(REG_WEIGHT, 4);
+    config_write(REG_WQ_HIGH, 61);
+    batch_probe("level at the watermark, oldest way dirty", 4, 1'b1, 1'b0, 0);
+    config_write(REG_WQ_HIGH, 60);
+
+    // two ways in open batches, the older one first
+    $display("[edge %0d] case 4: ties between ways of cost 0", edge_count);
+    for (int i = 0; i < 2; i++) begin
+      tags[i] = fresh_tag();
+      open_row(17'h0B010, 2 * i, tags[i], slot);
+    end
+    content = clean_lines('{3'd6, 3'd3, 3'd0, 3'd1, 3'd2, 3'd7, 3'd4, 3'd5});
+    content.dirty[1] = 1'b1;
+    content.tag[1] = tags[0];
+    content.dirty[6] = 1'b1;
+    content.tag[6] = tags[1];
+    content.dirty[5] = 1'b1;
+    victim_probe("two ways in open batches at ages 3 and 4", {17'h0B010, 4'd5}, content, 6);
+
+    // two ways of cost 0 at age 7 go by way number
+    for (int i = 0; i < 2; i++) begin
+      tags[i] = fresh_tag();
+      open_row(17'h0B011 + 17'(i), 0, tags[i], slot);
+    end
+    content = clean_lines('{3'd6, 3'd3, 3'd7, 3'd0, 3'd1, 3'd7, 3'd4, 3'd5});
+    content.dirty[2] = 1'b1;
+    content.tag[2] = tags[0];
+    victim_probe("age 7 in an open batch on way 2, clean on way 5", {17'h0B011, 4'd1}, content, 2);
+    content = clean_lines('{3'd6, 3'd3, 3'd7, 3'd0, 3'd1, 3'd7, 3'd4, 3'd5});
+    content.dirty[5] = 1'b1;
+    content.tag[5] = tags[1];
+    victim_probe("age 7 clean on way 2, in an open batch on way 5", {17'h0B012, 4'd1}, content, 2);
+
+    $display("[edge %0d] case 5: the batch closes at edge a+2 or a+3 of the miss", edge_count);
+    config_write(REG_THRESHOLD, 2);
+    close_timing_probe("append closes the batch at edge a+2", 5, 2, 1'b0, 0);
+    close_timing_probe("append closes the batch at edge a+3", 6, 3, 1'b0, 1);
+    close_timing_probe("line conflict reopens the row at edge a+2", 7, 2, 1'b1, 1);
+    config_write(REG_THRESHOLD, 16);
+
+    $display("[edge %0d] case 6: enable bits 3 and 2 clear", edge_count);
+    config_write(REG_ENABLE, 64'h7);
+    chance_probe(0, "level 61, watermark 60, enable 7", 1'b0);
+    batch_probe("level 61, watermark 60, enable 7", 8, 1'b1, 1'b0, 0);
+    config_write(REG_ENABLE, 64'hB);
+    chance_probe(0, "level 61, watermark 60, enable B", 1'b1);
+    batch_probe("level 61, watermark 60, enable B", 9, 1'b1, 1'b0, 0);
+    config_write(REG_ENABLE, 64'hF);
+
+    $display("[edge %0d] case 7: level crossing watermark 50 under traffic", edge_count);
+    config_write(REG_WQ_HIGH, 50);
+    settle_level(40);
+    fork
+      paired_probes("rising level", 40, 50, above_list, level_list);
+      set_wq_level(60);
+    join
+    rises = 0;
+    foreach (above_list[i]) begin
+      if (i > 0 && above_list[i] && !above_list[i - 1]) rises++;
+    end
+    if (above_list[0] || !above_list[above_list.size() - 1] || rises != 1) begin
+      fail($sformatf("rising level: %0d rises, first %0b last %0b, expected one rise from below to above", rises,
+                     above_list[0], above_list[above_list.size() - 1]));
+    end
+    wait_edges(40);
+
+    $display("[edge %0d] case 8: fm_rst_n with the level above watermark 50", edge_count);
+    fork
+      paired_probes("fm_rst_n", 80, 50, above_list, level_list);
+      begin
+        wait_edges(4);
+        pulse_fm_reset(8);
+      end
+    join
+    lowest = 127;
+    falls = 0;
+    rises = 0;
+    foreach (above_list[i]) begin
+      if (level_list[i] < lowest) lowest = level_list[i];
+      if (i > 0 && above_list[i] && !above_list[i - 1]) rises++;
+      if (i > 0 && !above_list[i] && above_list[i - 1]) falls++;
+    end
+    expect_equal("fm_rst_n: lowest level in use", lowest, 0);
+    if (!above_list[0] || !above_list[above_list.size() - 1] || falls != 1 || rises != 1) begin
+      fail($sformatf("fm_rst_n: %0d falls and %0d rises, first %0b last %0b, expected above, below, above", falls,
+                     rises, above_list[0], above_list[above_list.size() - 1]));
+    end
+    set_wq_level(0);
+    config_write(REG_WQ_HIGH, 96);
+    wait_edges(100);
+  endtask
+
   // Dispatch
 
   initial begin
@@ -3212,6 +3576,7 @@ module vsu_tb;
       "occupancy": test_occupancy();
       "selection": test_selection();
       "slots": test_slots();
+      "watermark": test_watermark();
       default: begin
         fail($sformatf("unknown test %s", name));
       end
