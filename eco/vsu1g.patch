diff --git a/design.json b/design.json
index 5317b84..72e2c36 100644
--- a/design.json
+++ b/design.json
@@ -19,7 +19,7 @@
   ],
   "inc": [],
   "clocks": [
-    {"port": "core_clk", "period_ns": 1.111, "target_ns": 1.111},
+    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
     {"port": "fm_clk", "period_ns": 1.25, "target_ns": 1.25}
   ],
   "reset": {"port": "core_rst_n", "active": "low", "sync": false},
@@ -51,7 +51,7 @@
   "model": "tb/vsu_model.sv",
   "macros": ["fakeram_256x64", "fakeram7_128x64"],
   "platform": "asap7",
-  "flow": {"config": null, "sdc": ["constraints/func.sdc"]},
+  "flow": {"config": null, "sdc": ["constraints/vsu1g/func.sdc"]},
   "goal": null,
   "lineage": {"kind": "own", "documents": ["HAP: Hybrid-Memory-Aware Partition in Shared Last-Level Cache"]}
 }
diff --git a/rtl/vsu.sv b/rtl/vsu.sv
index 46c78db..3b06a59 100644
--- a/rtl/vsu.sv
+++ b/rtl/vsu.sv
@@ -66,7 +66,7 @@ module vsu #(
   logic [15:0] cfg_epoch;
   logic [5:0]  cfg_threshold_local;
   logic [5:0]  cfg_threshold_cxl;
-  logic [15:0] cfg_age_limit;
+  logic [15:0] cfg_age_limit_next;
   logic [6:0]  cfg_wq_high;
   logic        bounds_write;
   logic [3:0]  bounds_lower;
@@ -93,7 +93,7 @@ module vsu #(
     .cfg_epoch     (cfg_epoch),
     .cfg_threshold_local (cfg_threshold_local),
     .cfg_threshold_cxl   (cfg_threshold_cxl),
-    .cfg_age_limit (cfg_age_limit),
+    .cfg_age_limit_next (cfg_age_limit_next),
     .cfg_wq_high   (cfg_wq_high),
     .bounds_write  (bounds_write),
     .bounds_lower  (bounds_lower),
@@ -213,6 +213,7 @@ module vsu #(
   logic [47:0]  s4_age;
   logic [15:0]  s4_chance;
   logic [15:0]  s4_chance_used;
+  logic [15:0]  s3_victim;
 
   logic         alloc_valid0;
   logic [37:0]  alloc_line0;
@@ -291,6 +292,7 @@ module vsu #(
     .s4_age            (s4_age[23:0]),
     .s4_chance         (s4_chance[7:0]),
     .s4_chance_used    (s4_chance_used[7:0]),
+    .s3_victim         (s3_victim[7:0]),
     .alloc_valid       (alloc_valid0),
     .alloc_line        (alloc_line0),
     .alloc_class       (alloc_class0),
@@ -364,6 +366,7 @@ module vsu #(
     .s4_age            (s4_age[47:24]),
     .s4_chance         (s4_chance[15:8]),
     .s4_chance_used    (s4_chance_used[15:8]),
+    .s3_victim         (s3_victim[15:8]),
     .alloc_valid       (alloc_valid1),
     .alloc_line        (alloc_line1),
     .alloc_class       (alloc_class1),
@@ -420,7 +423,8 @@ module vsu #(
     .s4_victim_cxl    (s4_victim_cxl[0]),
     .s4_age           (s4_age[23:0]),
     .s4_chance        (s4_chance[7:0]),
-    .s4_chance_used   (s4_chance_used[7:0])
+    .s4_chance_used   (s4_chance_used[7:0]),
+    .s3_victim        (s3_victim[7:0])
   );
 
   vsu_selector u_selector1 (
@@ -448,7 +452,8 @@ module vsu #(
     .s4_victim_cxl    (s4_victim_cxl[1]),
     .s4_age           (s4_age[47:24]),
     .s4_chance        (s4_chance[15:8]),
-    .s4_chance_used   (s4_chance_used[15:8])
+    .s4_chance_used   (s4_chance_used[15:8]),
+    .s3_victim        (s3_victim[15:8])
   );
 
   // match rows and schedule writebacks
@@ -476,7 +481,7 @@ module vsu #(
     .scan_en       (scan_en),
     .cfg_threshold_local (cfg_threshold_local),
     .cfg_threshold_cxl   (cfg_threshold_cxl),
-    .cfg_age_limit (cfg_age_limit),
+    .cfg_age_limit_next (cfg_age_limit_next),
     .alloc_valid0  (alloc_valid0),
     .alloc_line0   (alloc_line0),
     .alloc_class0  (alloc_class0),
diff --git a/rtl/vsu_config.sv b/rtl/vsu_config.sv
index 7043c89..780c9da 100644
--- a/rtl/vsu_config.sv
+++ b/rtl/vsu_config.sv
@@ -17,7 +17,7 @@ module vsu_config #(
   output logic [15:0] cfg_epoch,
   output logic [5:0]  cfg_threshold_local,
   output logic [5:0]  cfg_threshold_cxl,
-  output logic [15:0] cfg_age_limit,
+  output logic [15:0] cfg_age_limit_next,
   output logic [6:0]  cfg_wq_high,
   output logic        bounds_write,
   output logic [3:0]  bounds_lower,
@@ -153,9 +153,11 @@ module vsu_config #(
   assign cfg_epoch = epoch_q;
   assign cfg_threshold_local = threshold_q;
   assign cfg_threshold_cxl = threshold_cxl_q;
-  assign cfg_age_limit = age_limit_q;
   assign cfg_wq_high = wq_high_q;
 
+  // pass on the age limit of the next edge, which the writeback compares a cycle ahead
+  assign cfg_age_limit_next = !rst_n ? 16'd1024 : ((write && req_addr == ADDR_AGE_LIMIT) ? age_limit_written : age_limit_q);
+
   // count refused state reads
   logic [31:0] refused_q;
   logic [32:0] refused_plus1;
diff --git a/rtl/vsu_pipeline.sv b/rtl/vsu_pipeline.sv
index 228cb3c..ad3bf0c 100644
--- a/rtl/vsu_pipeline.sv
+++ b/rtl/vsu_pipeline.sv
@@ -64,6 +64,7 @@ module vsu_pipeline #(
   input  logic [23:0]  s4_age,
   input  logic [7:0]   s4_chance,
   input  logic [7:0]   s4_chance_used,
+  input  logic [7:0]   s3_victim,
   output logic         alloc_valid,
   output logic [37:0]  alloc_line,
   output logic         alloc_class,
@@ -136,7 +137,8 @@ module vsu_pipeline #(
   logic [20:0]  s4_set_q;
   logic [1:0]   s4_bank_q;
   logic [7:0]   s4_row_q;
-  logic [127:0] s4_tags_q;
+  logic [71:0]  s4_tags_q;
+  logic [15:0]  s4_victim_tag_q;
   logic         s4_held_q;
 
   logic         s5_valid_q;
@@ -419,10 +421,26 @@ module vsu_pipeline #(
     s4_set_q <= s3_set_q;
     s4_bank_q <= s3_bank_q;
     s4_row_q <= s3_row_q;
-    s4_tags_q <= s3_tags_q;
+    s4_tags_q <= s3_tags_q[71:0];
     s4_held_q <= s3_held_q;
   end
 
+  // S4: register the victim's tag beside the selector's way
+  // The one-hot victim picks the tag so that the batch match starts from a register. A lookup without a victim
+  // gets tag 0 instead of way 0's tag, which no one reads because it requests no descriptor.
+  logic [15:0] s3_victim_tag;
+
+  always_comb begin
+    s3_victim_tag = '0;
+    for (int w = 0; w < 8; w++) begin
+      s3_victim_tag = s3_victim_tag | (s3_victim[w] ? s3_tags_q[16*w +: 16] : 16'd0);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    s4_victim_tag_q <= s3_victim_tag;
+  end
+
   // S4: send the state update
   assign upd_valid = s4_update;
   assign upd_bank = s4_bank_q;
@@ -431,7 +449,7 @@ module vsu_pipeline #(
 
   // S4: request a writeback descriptor
   assign alloc_valid = s4_update && s4_victim_valid && s4_victim_dirty;
-  assign alloc_line = {s4_tags_q[16*s4_way +: 16], s4_set_q, 1'(CHANNEL)};
+  assign alloc_line = {s4_victim_tag_q, s4_set_q, 1'(CHANNEL)};
   assign alloc_class = s4_victim_cxl;
 
   // S4: number the decisions of the channel
diff --git a/rtl/vsu_sampler.sv b/rtl/vsu_sampler.sv
index f398206..dbfc2fc 100644
--- a/rtl/vsu_sampler.sv
+++ b/rtl/vsu_sampler.sv
@@ -199,19 +199,62 @@ module vsu_sampler (
     end
   end
 
+  // Synthesis builds a plain + or < as a ripple chain, which does not fit the cycle at 1.0 GHz. The products and the
+  // comparison therefore use carry-save trees and a parallel prefix carry.
+  function automatic logic [35:0] prefix_carry(input logic [35:0] a, input logic [35:0] b);
+    logic [35:0] carry;
+    logic [35:0] propagate;
+    carry = a & b;
+    propagate = a ^ b;
+    for (int distance = 1; distance < 36; distance *= 2) begin
+      for (int i = 35; i >= distance; i--) begin
+        carry[i] = carry[i] | (propagate[i] & carry[i - distance]);
+        propagate[i] = propagate[i] & propagate[i - distance];
+      end
+    end
+    return carry;
+  endfunction
+
+  // multiply a cost by one byte of an access count
+  function automatic logic [27:0] multiply_byte(input logic [19:0] cost, input logic [7:0] factor);
+    logic [27:0] terms [20];
+    logic [35:0] carry;
+    for (int j = 0; j < 8; j++) begin
+      terms[j] = factor[j] ? 28'(cost) << j : 28'd0;
+    end
+
+    // Each step adds three terms into two, oldest first, so the eight rows take four levels. The product of 20 and
+    // 8 bits fits 28 bits, so the carry out of bit 27 is always 0.
+    for (int step = 0; step < 6; step++) begin
+      terms[8 + 2 * step] = terms[3 * step] ^ terms[3 * step + 1] ^ terms[3 * step + 2];
+      terms[9 + 2 * step] = ((terms[3 * step] & terms[3 * step + 1]) | (terms[3 * step] & terms[3 * step + 2])
+                             | (terms[3 * step + 1] & terms[3 * step + 2])) << 1;
+    end
+
+    carry = prefix_carry(36'(terms[18]), 36'(terms[19]));
+    return terms[18] ^ terms[19] ^ {carry[26:0], 1'b0};
+  endfunction
+
   // multiply in two halves, add the halves in the next cycle
   logic [19:0] best_cost_q;
   logic [15:0] best_access_q;
-  logic [19:0] cost_operand;
-  logic [15:0] access_operand;
+  logic [27:0] first_low;
+  logic [27:0] first_high;
+  logic [27:0] second_low;
+  logic [27:0] second_high;
   logic [27:0] partial_low_q;
   logic [27:0] partial_high_q;
   logic [35:0] product;
   logic [35:0] product_first_q;
   logic        product_clk;
 
-  assign cost_operand = second_q ? best_cost_q : waiting_cost_q[0];
-  assign access_operand = second_q ? waiting_access_q[0] : best_access_q;
+  // Both products are formed in every cycle and second_q selects between them at the registers. Selecting the
+  // operands instead would put the select's fan-out of 36 ahead of the multiply.
+  assign first_low = multiply_byte(waiting_cost_q[0], best_access_q[7:0]);
+  assign first_high = multiply_byte(waiting_cost_q[0], best_access_q[15:8]);
+  assign second_low = multiply_byte(best_cost_q, waiting_access_q[0][7:0]);
+  assign second_high = multiply_byte(best_cost_q, waiting_access_q[0][15:8]);
+
   assign product = 36'(partial_low_q) + {partial_high_q, 8'd0};
 
   vsu_clock_gate u_cg_product (
@@ -222,11 +265,36 @@ module vsu_sampler (
   );
 
   always_ff @(posedge product_clk) begin
-    partial_low_q <= 28'(cost_operand) * 28'(access_operand[7:0]);
-    partial_high_q <= 28'(cost_operand) * 28'(access_operand[15:8]);
+    partial_low_q <= second_q ? second_low : first_low;
+    partial_high_q <= second_q ? second_high : first_high;
     product_first_q <= product;
   end
 
+  // Compare product_first_q with product as the carry of one carry-save level, without adding the halves first. The
+  // top two bits of the sum decide, because product wraps at 36 bits like the register that holds it.
+  logic [37:0] compare_low;
+  logic [37:0] compare_high;
+  logic [37:0] compare_first;
+  logic [37:0] compare_sum;
+  logic [37:0] compare_carry;
+  logic [35:0] compare_prefix;
+  logic [35:0] halves_prefix;
+  logic [1:0]  compare_top;
+  logic        product_wraps;
+  logic        product_greater;
+
+  assign compare_low = 38'(partial_low_q);
+  assign compare_high = {2'd0, partial_high_q, 8'd0};
+  assign compare_first = {2'd0, ~product_first_q};
+  assign compare_sum = compare_low ^ compare_high ^ compare_first;
+  assign compare_carry = {(compare_low[36:0] & compare_high[36:0]) | (compare_low[36:0] & compare_first[36:0])
+                          | (compare_high[36:0] & compare_first[36:0]), 1'b0};
+  assign compare_prefix = prefix_carry(compare_sum[35:0], compare_carry[35:0]);
+  assign compare_top = compare_sum[37:36] + compare_carry[37:36] + 2'(compare_prefix[35]);
+  assign halves_prefix = prefix_carry(compare_low[35:0], compare_high[35:0]);
+  assign product_wraps = halves_prefix[35];
+  assign product_greater = product_wraps ? compare_top[1] : compare_top[0];
+
   // Scan upward, so a tie keeps the lower group. Best stays at group 0 with
   // no access until some group has one.
   logic candidate_wins;
@@ -234,7 +302,7 @@ module vsu_sampler (
   logic best_clk;
 
   assign best_accessed = (best_access_q != 16'd0);
-  assign candidate_wins = (waiting_access_q[0] != 16'd0) && (!best_accessed || (product_first_q < product));
+  assign candidate_wins = (waiting_access_q[0] != 16'd0) && (!best_accessed || product_greater);
 
   always_ff @(posedge clk) begin
     if (epoch_end) begin
diff --git a/rtl/vsu_selector.sv b/rtl/vsu_selector.sv
index 20a8a19..7ff0138 100644
--- a/rtl/vsu_selector.sv
+++ b/rtl/vsu_selector.sv
@@ -25,7 +25,8 @@ module vsu_selector (
   output logic        s4_victim_cxl,
   output logic [23:0] s4_age,
   output logic [7:0]  s4_chance,
-  output logic [7:0]  s4_chance_used
+  output logic [7:0]  s4_chance_used,
+  output logic [7:0]  s3_victim
 );
 
   // S3: find the candidates
@@ -233,6 +234,8 @@ module vsu_selector (
     end
   end
 
+  assign s3_victim = victim;
+
   assign new_chance = s3_hit_q ? s3_chance_q : ((s3_chance_q & ~used) | victim);
 
   always_comb begin
diff --git a/rtl/vsu_writeback.sv b/rtl/vsu_writeback.sv
index f1e6c92..762c707 100644
--- a/rtl/vsu_writeback.sv
+++ b/rtl/vsu_writeback.sv
@@ -8,7 +8,7 @@ module vsu_writeback #(
   input  logic                          scan_en,
   input  logic [5:0]                    cfg_threshold_local,
   input  logic [5:0]                    cfg_threshold_cxl,
-  input  logic [15:0]                   cfg_age_limit,
+  input  logic [15:0]                   cfg_age_limit_next,
   input  logic                          alloc_valid0,
   input  logic [37:0]                   alloc_line0,
   input  logic                          alloc_class0,
@@ -37,7 +37,8 @@ module vsu_writeback #(
   logic [31:0]      mask_q [NB];
   logic [5:0]       count_q [NB];
   logic [8:0]       head_q [NB];
-  logic [15:0]      age_q [NB];
+  logic [15:0]      next_age_q [NB];
+  logic [NB-1:0]    expired_q;
   logic [PAIRS-1:0] before_q;
 
   // descriptor store
@@ -53,7 +54,13 @@ module vsu_writeback #(
   logic [8:0] queue_q [QUEUE_DEPTH];
   logic [4:0] queue_rd_q;
   logic [4:0] queue_wr_q;
-  logic [5:0] closed_count_q;
+  logic [8:0] stage_head_q [3];
+  logic [1:0] stage_count_q;
+  logic [4:0] stage_base_q;
+  logic [8:0] queue_head;
+  logic [5:0] closed_total_q;
+  logic       last_taken_q;
+  logic [5:0] closed_count;
 
   // drain engine
   logic       read_pending_q;
@@ -193,13 +200,13 @@ module vsu_writeback #(
                 | (bank_ready[0] & bank_ready[1] & bank_ready[3])
                 | (bank_ready[0] & bank_ready[2] & bank_ready[3])
                 | (bank_ready[1] & bank_ready[2] & bank_ready[3]);
-    force_close = ~banks_ready & (closed_count_q == '0);
+    force_close = ~banks_ready & (closed_count == '0);
     for (int slot = 0; slot < NB; slot++) begin
-      due[slot] = open_q[slot] & ((count_q[slot] >= threshold[slot]) | (age_q[slot] >= cfg_age_limit) | force_close);
+      due[slot] = open_q[slot] & ((count_q[slot] >= threshold[slot]) | expired_q[slot] | force_close);
       reach1[slot] = 7'(count_q[slot]) + 7'd1 >= 7'(threshold[slot]);
       reach2[slot] = 7'(count_q[slot]) + 7'd2 >= 7'(threshold[slot]);
     end
-    further_pick = (closed_count_q <= 6'(QUEUE_DEPTH - RESERVE - 1)) ? oldest_slot(due, older) : '0;
+    further_pick = (closed_count <= 6'(QUEUE_DEPTH - RESERVE - 1)) ? oldest_slot(due, older) : '0;
   end
 
   // match the victims against the table before the edge
@@ -297,7 +304,7 @@ module vsu_writeback #(
     read_word = bank_rdata[read_bank_q][53:0];
     follow_valid = read_pending_q ? read_word[48] : saved_valid_q;
     follow_addr = read_pending_q ? read_word[47:39] : saved_addr_q;
-    read_addr = follow_valid ? follow_addr : queue_q[queue_rd_q];
+    read_addr = follow_valid ? follow_addr : queue_head;
     fifo_pop = (fifo_count_q != 2'd0) & ~skid_valid_q;
     fifo_room = 3'(fifo_count_q) + 3'(read_pending_q) - 3'(fifo_pop) <= 3'd1;
     read_issue = fifo_room & (follow_valid | (queue_rd_q != queue_wr_q));
@@ -511,6 +518,15 @@ module vsu_writeback #(
   end
 
   // table state
+  // Each slot counts the age that it will have at the next edge, and compares it with the limit of that edge, so
+  // that a batch's expiry is a register. A slot that opens starts at age 0, below every limit (16 or more), and a
+  // saturated age stays above every limit.
+  always_ff @(posedge clk) begin
+    for (int slot = 0; slot < NB; slot++) begin
+      expired_q[slot] <= ~(opened0[slot] | opened1[slot]) & (saturated_q[slot] | (next_age_q[slot] >= cfg_age_limit_next));
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       open_q <= '0;
@@ -522,11 +538,11 @@ module vsu_writeback #(
   always_ff @(posedge clk) begin
     for (int slot = 0; slot < NB; slot++) begin
       if (opened0[slot] | opened1[slot]) begin
-        age_q[slot] <= '0;
+        next_age_q[slot] <= 16'd1;
         saturated_q[slot] <= 1'b0;
       end else if (!saturated_q[slot]) begin
-        age_q[slot] <= age_q[slot] + 16'd1;
-        saturated_q[slot] <= age_q[slot] == 16'hFFFE;
+        next_age_q[slot] <= next_age_q[slot] + 16'd1;
+        saturated_q[slot] <= next_age_q[slot] == 16'hFFFF;
       end
     end
     for (int row = 0; row < NB; row++) begin
@@ -618,22 +634,48 @@ module vsu_writeback #(
   end
 
   // closed-batch queue
-  logic [QUEUE_DEPTH-1:0] queue_write;
-  logic [8:0]             queue_data [QUEUE_DEPTH];
+  // The heads pushed at an edge wait one cycle in the stage registers and are written into the queue at the next
+  // edge. The drain reads a staged head from the stage, so no head reaches the drain later than it did before.
+  logic [QUEUE_DEPTH-1:0]  queue_write;
+  logic [8:0]              queue_data [QUEUE_DEPTH];
   logic [QUEUE_GROUPS-1:0] queue_group_enable;
+  logic [4:0]              read_offset;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      stage_count_q <= '0;
+    end else begin
+      stage_count_q <= push_count;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    stage_head_q <= push_head;
+    stage_base_q <= queue_wr_q;
+  end
 
   always_comb begin
     for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
       logic [4:0] position;
-      position = 5'(entry) - queue_wr_q;
-      queue_write[entry] = 2'(position) < push_count && position < 5'd3;
-      queue_data[entry] = position == 5'd0 ? push_head[0] : (position == 5'd1 ? push_head[1] : push_head[2]);
+      position = 5'(entry) - stage_base_q;
+      queue_write[entry] = 2'(position) < stage_count_q && position < 5'd3;
+      queue_data[entry] = position == 5'd0 ? stage_head_q[0] : (position == 5'd1 ? stage_head_q[1] : stage_head_q[2]);
     end
     for (int group = 0; group < QUEUE_GROUPS; group++) begin
       queue_group_enable[group] = |queue_write[4*group +: 4];
     end
   end
 
+  // read the queue head, from the stage while it waits there
+  always_comb begin
+    read_offset = queue_rd_q - stage_base_q;
+    if (2'(read_offset) < stage_count_q && read_offset < 5'd3) begin
+      queue_head = read_offset == 5'd0 ? stage_head_q[0] : (read_offset == 5'd1 ? stage_head_q[1] : stage_head_q[2]);
+    end else begin
+      queue_head = queue_q[queue_rd_q];
+    end
+  end
+
   for (genvar group = 0; group < QUEUE_GROUPS; group++) begin : g_queue
     logic       queue_clk;
     logic [8:0] entry_r [4];
@@ -659,20 +701,24 @@ module vsu_writeback #(
   end
 
   // count closed batches until their last descriptor is taken
-  // The reserve bounds this count to 30, so the 32-entry store behind the pointers never wraps onto itself.
-  logic last_taken;
+  // The reserve bounds this count to 30, so the 32-entry store behind the pointers never wraps onto itself. A take
+  // is registered and subtracted one edge later, so that wb_ready reaches a single flip-flop here.
+  logic       last_taken;
 
   assign last_taken = out_valid_q & wb_ready & out_data_q[44];
+  assign closed_count = closed_total_q - 6'(last_taken_q);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       queue_rd_q <= '0;
       queue_wr_q <= '0;
-      closed_count_q <= '0;
+      closed_total_q <= '0;
+      last_taken_q <= 1'b0;
     end else begin
       queue_rd_q <= queue_rd_q + 5'(queue_pop);
       queue_wr_q <= queue_wr_q + 5'(push_count);
-      closed_count_q <= closed_count_q + 6'(push_count) - 6'(last_taken);
+      closed_total_q <= closed_count + 6'(push_count);
+      last_taken_q <= last_taken;
     end
   end
 
@@ -717,7 +763,7 @@ module vsu_writeback #(
   end
 
   // port pair
-  // wb_ready reaches only these registers and the closed-batch count, because a taken descriptor must be replaced at the same edge.
+  // wb_ready reaches only these registers and last_taken_q, because a taken descriptor must be replaced at the same edge.
   logic out_load;
 
   assign out_load = ~out_valid_q | wb_ready;
@@ -751,7 +797,7 @@ module vsu_writeback #(
     if (!rst_n) begin
       admit_q <= 1'b0;
     end else begin
-      admit_q <= banks_ready & (closed_count_q <= 6'(QUEUE_DEPTH - RESERVE));
+      admit_q <= banks_ready & (closed_count <= 6'(QUEUE_DEPTH - RESERVE));
     end
   end
 
