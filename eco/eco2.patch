diff --git a/design.json b/design.json
index 5e57c8f..5317b84 100644
--- a/design.json
+++ b/design.json
@@ -39,12 +39,12 @@
       "+test=close_append,line_order",
       "+test=bank_port",
       "+test=store_full",
-      "+test=core_reset",
-      "+test=fm_reset",
+      "+test=core_reset,fm_reset",
       "+test=config,chance_kept",
       "+test=epoch,occupancy",
       "+test=selection,slots",
-      "+test=watermark"
+      "+test=watermark",
+      "+test=thresholds"
     ]
   },
   "spec": "doc/interface.rst",
diff --git a/rtl/vsu.sv b/rtl/vsu.sv
index 9e4359e..46c78db 100644
--- a/rtl/vsu.sv
+++ b/rtl/vsu.sv
@@ -64,7 +64,8 @@ module vsu #(
   logic [3:0]  cfg_enable;
   logic [3:0]  cfg_weight;
   logic [15:0] cfg_epoch;
-  logic [5:0]  cfg_threshold;
+  logic [5:0]  cfg_threshold_local;
+  logic [5:0]  cfg_threshold_cxl;
   logic [15:0] cfg_age_limit;
   logic [6:0]  cfg_wq_high;
   logic        bounds_write;
@@ -90,7 +91,8 @@ module vsu #(
     .cfg_enable    (cfg_enable),
     .cfg_weight    (cfg_weight),
     .cfg_epoch     (cfg_epoch),
-    .cfg_threshold (cfg_threshold),
+    .cfg_threshold_local (cfg_threshold_local),
+    .cfg_threshold_cxl   (cfg_threshold_cxl),
     .cfg_age_limit (cfg_age_limit),
     .cfg_wq_high   (cfg_wq_high),
     .bounds_write  (bounds_write),
@@ -472,7 +474,8 @@ module vsu #(
     .clk           (core_clk),
     .rst_n         (rst_n),
     .scan_en       (scan_en),
-    .cfg_threshold (cfg_threshold),
+    .cfg_threshold_local (cfg_threshold_local),
+    .cfg_threshold_cxl   (cfg_threshold_cxl),
     .cfg_age_limit (cfg_age_limit),
     .alloc_valid0  (alloc_valid0),
     .alloc_line0   (alloc_line0),
diff --git a/rtl/vsu_config.sv b/rtl/vsu_config.sv
index 053662b..7043c89 100644
--- a/rtl/vsu_config.sv
+++ b/rtl/vsu_config.sv
@@ -15,7 +15,8 @@ module vsu_config #(
   output logic [3:0]  cfg_enable,
   output logic [3:0]  cfg_weight,
   output logic [15:0] cfg_epoch,
-  output logic [5:0]  cfg_threshold,
+  output logic [5:0]  cfg_threshold_local,
+  output logic [5:0]  cfg_threshold_cxl,
   output logic [15:0] cfg_age_limit,
   output logic [6:0]  cfg_wq_high,
   output logic        bounds_write,
@@ -37,10 +38,12 @@ module vsu_config #(
   localparam logic [7:0] ADDR_THRESHOLD = 8'h05;
   localparam logic [7:0] ADDR_AGE_LIMIT = 8'h06;
   localparam logic [7:0] ADDR_WQ_HIGH   = 8'h07;
+  localparam logic [7:0] ADDR_THRESHOLD_LOCAL = 8'h08;
+  localparam logic [7:0] ADDR_THRESHOLD_CXL   = 8'h09;
   localparam logic [7:0] ADDR_STATUS    = 8'h0A;
   localparam logic [7:0] ADDR_REFUSED   = 8'h0B;
 
-  localparam logic [63:0] ID_VALUE = {32'h5653_5531, 16'h0000, 8'(NUM_BATCHES), 8'h02};
+  localparam logic [63:0] ID_VALUE = {32'h5653_5531, 16'h0000, 8'(NUM_BATCHES), 8'h03};
 
   logic write;
 
@@ -77,13 +80,14 @@ module vsu_config #(
   logic [15:0] epoch_q;
   logic [6:0]  wq_high_q;
   logic [5:0]  threshold_q;
+  logic [5:0]  threshold_cxl_q;
   logic [15:0] age_limit_q;
   logic        policy_clk;
   logic        drain_clk;
 
   // The gates open only for a write or a reset, so the address alone picks
-  // the register below. The drain settings have a gate of their own to leave
-  // room on its leaf for the per-class thresholds of 0x08 and 0x09.
+  // the register below. The local drain threshold keeps the name of the
+  // shared threshold that it replaces, and 0x05 still writes both classes.
   vsu_clock_gate u_cg_policy (
     .clk         (clk),
     .enable      (write || !rst_n),
@@ -129,11 +133,15 @@ module vsu_config #(
   always_ff @(posedge drain_clk) begin
     if (!rst_n) begin
       threshold_q <= 6'd16;
+      threshold_cxl_q <= 6'd16;
       age_limit_q <= 16'd1024;
     end else begin
-      if (req_addr == ADDR_THRESHOLD) begin
+      if (req_addr == ADDR_THRESHOLD || req_addr == ADDR_THRESHOLD_LOCAL) begin
         threshold_q <= threshold_written;
       end
+      if (req_addr == ADDR_THRESHOLD || req_addr == ADDR_THRESHOLD_CXL) begin
+        threshold_cxl_q <= threshold_written;
+      end
       if (req_addr == ADDR_AGE_LIMIT) begin
         age_limit_q <= age_limit_written;
       end
@@ -143,7 +151,8 @@ module vsu_config #(
   assign cfg_enable = enable_q;
   assign cfg_weight = weight_q;
   assign cfg_epoch = epoch_q;
-  assign cfg_threshold = threshold_q;
+  assign cfg_threshold_local = threshold_q;
+  assign cfg_threshold_cxl = threshold_cxl_q;
   assign cfg_age_limit = age_limit_q;
   assign cfg_wq_high = wq_high_q;
 
@@ -187,6 +196,8 @@ module vsu_config #(
       ADDR_BOUNDS: rsp_data[11:0] = req_write ? {bounds_upper, 4'd0, bounds_lower} : {bounds_upper_q, 4'd0, bounds_lower_q};
       ADDR_EPOCH: rsp_data[15:0] = req_write ? epoch_written : epoch_q;
       ADDR_THRESHOLD: rsp_data[5:0] = req_write ? threshold_written : threshold_q;
+      ADDR_THRESHOLD_LOCAL: rsp_data[5:0] = req_write ? threshold_written : threshold_q;
+      ADDR_THRESHOLD_CXL: rsp_data[5:0] = req_write ? threshold_written : threshold_cxl_q;
       ADDR_AGE_LIMIT: rsp_data[15:0] = req_write ? age_limit_written : age_limit_q;
       ADDR_WQ_HIGH: rsp_data[6:0] = req_write ? req_wdata[6:0] : wq_high_q;
       ADDR_STATUS: rsp_data[15:0] = {cur_upper, cur_lower, 1'b0, wq_level_core};
diff --git a/rtl/vsu_writeback.sv b/rtl/vsu_writeback.sv
index ce13e96..f1e6c92 100644
--- a/rtl/vsu_writeback.sv
+++ b/rtl/vsu_writeback.sv
@@ -6,7 +6,8 @@ module vsu_writeback #(
   input  logic                          clk,
   input  logic                          rst_n,
   input  logic                          scan_en,
-  input  logic [5:0]                    cfg_threshold,
+  input  logic [5:0]                    cfg_threshold_local,
+  input  logic [5:0]                    cfg_threshold_cxl,
   input  logic [15:0]                   cfg_age_limit,
   input  logic                          alloc_valid0,
   input  logic [37:0]                   alloc_line0,
@@ -175,6 +176,14 @@ module vsu_writeback #(
   logic [NB-1:0] further_pick;
   logic [NB-1:0] reach1;
   logic [NB-1:0] reach2;
+  logic [5:0]    threshold [NB];
+
+  // select each slot's threshold by the class bit of its key
+  always_comb begin
+    for (int slot = 0; slot < NB; slot++) begin
+      threshold[slot] = key_q[slot][33] ? cfg_threshold_cxl : cfg_threshold_local;
+    end
+  end
 
   always_comb begin
     for (int bank = 0; bank < 4; bank++) begin
@@ -186,9 +195,9 @@ module vsu_writeback #(
                 | (bank_ready[1] & bank_ready[2] & bank_ready[3]);
     force_close = ~banks_ready & (closed_count_q == '0);
     for (int slot = 0; slot < NB; slot++) begin
-      due[slot] = open_q[slot] & ((count_q[slot] >= cfg_threshold) | (age_q[slot] >= cfg_age_limit) | force_close);
-      reach1[slot] = 7'(count_q[slot]) + 7'd1 >= 7'(cfg_threshold);
-      reach2[slot] = 7'(count_q[slot]) + 7'd2 >= 7'(cfg_threshold);
+      due[slot] = open_q[slot] & ((count_q[slot] >= threshold[slot]) | (age_q[slot] >= cfg_age_limit) | force_close);
+      reach1[slot] = 7'(count_q[slot]) + 7'd1 >= 7'(threshold[slot]);
+      reach2[slot] = 7'(count_q[slot]) + 7'd2 >= 7'(threshold[slot]);
     end
     further_pick = (closed_count_q <= 6'(QUEUE_DEPTH - RESERVE - 1)) ? oldest_slot(due, older) : '0;
   end
diff --git a/tb/vsu_model.sv b/tb/vsu_model.sv
index e0382a8..74d9754 100644
--- a/tb/vsu_model.sv
+++ b/tb/vsu_model.sv
@@ -29,10 +29,12 @@ package vsu_model_pkg;
   localparam bit [7:0] REG_THRESHOLD = 8'h05;
   localparam bit [7:0] REG_AGE_LIMIT = 8'h06;
   localparam bit [7:0] REG_WQ_HIGH = 8'h07;
+  localparam bit [7:0] REG_THRESHOLD_LOCAL = 8'h08;
+  localparam bit [7:0] REG_THRESHOLD_CXL = 8'h09;
   localparam bit [7:0] REG_STATUS = 8'h0A;
   localparam bit [7:0] REG_REFUSED = 8'h0B;
 
-  localparam bit [63:0] ID_VALUE = {32'h5653_5531, 16'h0, 8'(NUM_BATCHES), 8'h02};
+  localparam bit [63:0] ID_VALUE = {32'h5653_5531, 16'h0, 8'(NUM_BATCHES), 8'h03};
 
   // Words
 
@@ -308,7 +310,8 @@ package vsu_model_pkg;
     bit [3:0]  lower;
     bit [3:0]  upper;
     bit [15:0] epoch;
-    bit [5:0]  threshold;
+    bit [5:0]  threshold_local;
+    bit [5:0]  threshold_cxl;
     bit [15:0] age_limit;
     bit [6:0]  wq_high;
 
@@ -322,7 +325,8 @@ package vsu_model_pkg;
       lower = 4'd0;
       upper = 4'd8;
       epoch = 16'd4096;
-      threshold = 6'd16;
+      threshold_local = 6'd16;
+      threshold_cxl = 6'd16;
       age_limit = 16'd1024;
       wq_high = 7'd96;
     endfunction
@@ -334,13 +338,21 @@ package vsu_model_pkg;
         REG_WEIGHT: return 64'(weight);
         REG_BOUNDS: return {52'd0, upper, 4'd0, lower};
         REG_EPOCH: return 64'(epoch);
-        REG_THRESHOLD: return 64'(threshold);
+        REG_THRESHOLD: return 64'(threshold_local);
+        REG_THRESHOLD_LOCAL: return 64'(threshold_local);
+        REG_THRESHOLD_CXL: return 64'(threshold_cxl);
         REG_AGE_LIMIT: return 64'(age_limit);
         REG_WQ_HIGH: return 64'(wq_high);
         default: return 64'd0;
       endcase
     endfunction
 
+    function bit [5:0] clamp_threshold(bit [5:0] value);
+      if (value < 6'd1) return 6'd1;
+      if (value > 6'd32) return 6'd32;
+      return value;
+    endfunction
+
     // store the field bits of a write, clamped to their range
     function void write(bit [7:0] addr, bit [63:0] data);
       case (addr)
@@ -352,14 +364,11 @@ package vsu_model_pkg;
         end
         REG_EPOCH: epoch = (data[15:0] < 16'd64) ? 16'd64 : data[15:0];
         REG_THRESHOLD: begin
-          if (data[5:0] < 6'd1) begin
-            threshold = 6'd1;
-          end else if (data[5:0] > 6'd32) begin
-            threshold = 6'd32;
-          end else begin
-            threshold = data[5:0];
-          end
+          threshold_local = clamp_threshold(data[5:0]);
+          threshold_cxl = threshold_local;
         end
+        REG_THRESHOLD_LOCAL: threshold_local = clamp_threshold(data[5:0]);
+        REG_THRESHOLD_CXL: threshold_cxl = clamp_threshold(data[5:0]);
         REG_AGE_LIMIT: age_limit = (data[15:0] < 16'd16) ? 16'd16 : data[15:0];
         REG_WQ_HIGH: wq_high = data[6:0];
         default: ;
@@ -552,14 +561,15 @@ package vsu_model_pkg;
       return total;
     endfunction
 
-    // find the oldest open slot, optionally only those at the threshold or age limit
-    function int oldest(int clock_edge, bit eligible_only, int threshold, int age_limit, bit [NUM_BATCHES-1:0] exclude);
+    // find the oldest open slot, optionally only those at their class's threshold or the age limit
+    function int oldest(int clock_edge, bit eligible_only, int threshold [2], int age_limit,
+                        bit [NUM_BATCHES-1:0] exclude);
       int best;
       best = -1;
       for (int s = 0; s < NUM_BATCHES; s++) begin
         if (slot[s].open && !exclude[s]) begin
           bit eligible;
-          eligible = !eligible_only || slot[s].count >= threshold ||
+          eligible = !eligible_only || slot[s].count >= threshold[slot[s].cxl_home] ||
                      (clock_edge - 1 - slot[s].open_edge) >= age_limit + delta;
           if (eligible && (best < 0 || saturated_age(s, clock_edge) > saturated_age(best, clock_edge))) begin
             best = s;
@@ -599,7 +609,7 @@ package vsu_model_pkg;
     endfunction
 
     // run one edge of allocation and closes, and return 0 when an observed slot disagrees
-    function bit step(int clock_edge, int threshold, alloc_t allocs [$], int further);
+    function bit step(int clock_edge, int threshold [2], alloc_t allocs [$], int further);
       bit [NUM_BATCHES-1:0] free_before;
       bit [NUM_BATCHES-1:0] taken;
       bit [NUM_BATCHES-1:0] opened;
@@ -665,7 +675,7 @@ package vsu_model_pkg;
               if (j < k && used_slot[j] >= 0) exclude[used_slot[j]] = 1'b1;
             end
             exclude |= opened;
-            target = oldest(clock_edge, 1'b0, 0, 0, exclude);
+            target = oldest(clock_edge, 1'b0, '{0, 0}, 0, exclude);
             if (target < 0) begin
               return 1'b0;
             end
@@ -684,7 +694,7 @@ package vsu_model_pkg;
       // count closes after both appends
       for (int s = 0; s < NUM_BATCHES; s++) begin
         if (append_inst[s] >= 0 && slot[s].open && slot[s].inst == append_inst[s] &&
-            slot[s].count >= threshold) begin
+            slot[s].count >= threshold[slot[s].cxl_home]) begin
           edge_closes.push_back(close_record(s, clock_edge, append_low[s], append_high[s]));
           slot[s].open = 1'b0;
         end
@@ -747,7 +757,8 @@ package vsu_model_pkg;
 
   typedef struct {
     int clock_edge;
-    int threshold;
+    int threshold_local;
+    int threshold_cxl;
     int age_limit;
   } writeback_setting_t;
 
@@ -929,7 +940,7 @@ package vsu_model_pkg;
       bounds_events.delete();
       add_bounds_event(-1000000, 0, 8, 1'b1);
       writeback_settings.delete();
-      writeback_settings.push_back('{clock_edge: -1000000, threshold: 16, age_limit: 1024});
+      writeback_settings.push_back('{clock_edge: -1000000, threshold_local: 16, threshold_cxl: 16, age_limit: 1024});
       for (int c = 0; c < 2; c++) begin
         entries[c].delete();
         pending[c].delete();
@@ -1001,12 +1012,15 @@ package vsu_model_pkg;
       end
     endfunction
 
-    function void writeback_setting(int clock_edge, output int threshold, output int age_limit);
-      threshold = writeback_settings[0].threshold;
+    // give the thresholds of local and CXL batches, and the age limit, in use at one edge
+    function void writeback_setting(int clock_edge, output int threshold [2], output int age_limit);
+      threshold[0] = writeback_settings[0].threshold_local;
+      threshold[1] = writeback_settings[0].threshold_cxl;
       age_limit = writeback_settings[0].age_limit;
       foreach (writeback_settings[i]) begin
         if (writeback_settings[i].clock_edge <= clock_edge) begin
-          threshold = writeback_settings[i].threshold;
+          threshold[0] = writeback_settings[i].threshold_local;
+          threshold[1] = writeback_settings[i].threshold_cxl;
           age_limit = writeback_settings[i].age_limit;
         end
       end
@@ -1141,8 +1155,10 @@ package vsu_model_pkg;
       if (addr == REG_BOUNDS) begin
         add_bounds_event(clock_edge + 1, int'(registers.lower), int'(registers.upper), 1'b1);
       end
-      if (addr == REG_THRESHOLD || addr == REG_AGE_LIMIT) begin
-        writeback_settings.push_back('{clock_edge: clock_edge + 2, threshold: int'(registers.threshold),
+      if (addr == REG_THRESHOLD || addr == REG_THRESHOLD_LOCAL || addr == REG_THRESHOLD_CXL ||
+          addr == REG_AGE_LIMIT) begin
+        writeback_settings.push_back('{clock_edge: clock_edge + 2, threshold_local: int'(registers.threshold_local),
+                                       threshold_cxl: int'(registers.threshold_cxl),
                                        age_limit: int'(registers.age_limit)});
       end
     endfunction
@@ -1774,7 +1790,7 @@ package vsu_model_pkg;
 
     function void process_edge(int clock_edge);
       alloc_t edge_allocs [$];
-      int threshold;
+      int threshold [2];
       int age_limit;
       int used_high;
       bit all_high;
@@ -1831,7 +1847,7 @@ package vsu_model_pkg;
           if (room != 2) states[i].denied_left = -1;
           shortage = shortage_state(states[i], clock_edge, used_high);
           regular = states[i].oldest(clock_edge, 1'b1, threshold, age_limit, '0);
-          any = states[i].oldest(clock_edge, 1'b0, 0, 0, '0);
+          any = states[i].oldest(clock_edge, 1'b0, '{0, 0}, 0, '0);
           if (room != 0) begin
             if (shortage == 1) begin
               options.push_back(any);
diff --git a/tb/vsu_tb.sv b/tb/vsu_tb.sv
index 39ef8f8..b81b5f5 100644
--- a/tb/vsu_tb.sv
+++ b/tb/vsu_tb.sv
@@ -140,7 +140,7 @@ module vsu_tb;
   localparam real SAMPLE_LEAD = 0.05;
 
   // id as the interface guide gives it for this revision
-  localparam bit [63:0] ID_EXPECTED = 64'h5653_5531_0000_1402;
+  localparam bit [63:0] ID_EXPECTED = 64'h5653_5531_0000_1403;
 
   // Ports
 
@@ -250,6 +250,7 @@ module vsu_tb;
   bit         wb_in_batch = 1'b0;
   int         accepted [2] = '{0, 0};
   int         transfer_edges [$];
+  bit [63:0]  transfer_words [$];
   int         ready_low_edges = 0;
   int         ready_fall_edge = -1;
   int         ready_rise_edge = -1;
@@ -765,6 +766,7 @@ module vsu_tb;
     if (transfer) begin
       model.drain_seen(clock_edge, wb_data);
       transfer_edges.push_back(clock_edge);
+      transfer_words.push_back(wb_data);
       wb_in_batch = !wb_data[44];
       check_batch_line(wb_data);
     end else if (!wb_ready) begin
@@ -2248,8 +2250,9 @@ module vsu_tb;
     config_write(8'h85, 64'd3);
     config_read(REG_WEIGHT, value);
     expect_equal("weight after refused writes", int'(value), 4);
+    // The writes to 0x08 and 0x09 above set the class thresholds, so the threshold is the model's and not 16.
     config_read(REG_THRESHOLD, value);
-    expect_equal("threshold after refused writes", int'(value), 16);
+    expect_equal("threshold after refused writes", int'(value), int'(model.registers.value(REG_THRESHOLD)));
 
     // change settings under lookups in flight on both channels
     $display("[edge %0d] settings written under lookups in flight", edge_count);
@@ -3513,6 +3516,340 @@ module vsu_tb;
     wait_edges(100);
   endtask
 
+  // Per-class drain thresholds
+
+  // write a register and return the value that the response carries
+  task automatic config_write_value(bit [7:0] addr, bit [63:0] data, output bit [63:0] value, output int accept_edge);
+    request_t request;
+    request = config_op(OP_WRITE, addr, data);
+    request.token = next_token;
+    next_token++;
+    send(0, request);
+    forever begin
+      @(drive_event);
+      if (replies.exists(request.token)) break;
+    end
+    value = replies[request.token];
+    accept_edge = accept_edges[request.token];
+  endtask
+
+  // read back all three threshold addresses
+  task automatic expect_thresholds(string what, int local_value, int cxl_value);
+    bit [63:0] value;
+    config_read(REG_THRESHOLD, value);
+    expect_equal({what, ": 0x05 reads"}, int'(value), local_value);
+    config_read(REG_THRESHOLD_LOCAL, value);
+    expect_equal({what, ": 0x08 reads"}, int'(value), local_value);
+    config_read(REG_THRESHOLD_CXL, value);
+    expect_equal({what, ": 0x09 reads"}, int'(value), cxl_value);
+  endtask
+
+  function automatic bit [37:0] row_line(bit [16:0] group, int index, bit [15:0] tag);
+    return {tag, group, 4'(index / 2), 1'(index % 2)};
+  endfunction
+
+  // Add descriptors first to first + count - 1 of the row {tag, group}, each from its own set, alternating the
+  // channels, and return the edge at which the last one was allocated.
+  task automatic append_row(bit [16:0] group, bit [15:0] tag, bit cxl_home, int first, int count, output int alloc_edge);
+    bit [79:0] word;
+    for (int i = first; i < first + count; i++) begin
+      request_t request;
+      request = row_victim(i % 2, group, i / 2, tag, cxl_home);
+      request.token = next_token;
+      next_token++;
+      send(i % 2, request);
+      forever begin
+        @(drive_event);
+        if (decision_words.exists(request.token)) break;
+      end
+      if (!decision_words[request.token][66]) fail($sformatf("descriptor %0d of row %04h made no writeback", i, tag));
+      alloc_edge = accept_edges[request.token] + 5;
+    end
+  endtask
+
+  // append descriptors 2 * low and 2 * low + 1 of a row from both channels at one edge
+  task automatic append_pair(bit [16:0] group, bit [15:0] tag, bit cxl_home, int low, output int alloc_edge);
+    request_t requests [2];
+    for (int c = 0; c < 2; c++) begin
+      requests[c] = row_victim(c, group, low, tag, cxl_home);
+      requests[c].token = next_token;
+      next_token++;
+    end
+    send_pair(requests[0], requests[1]);
+    forever begin
+      @(drive_event);
+      if (decision_words.exists(requests[0].token) && decision_words.exists(requests[1].token)) break;
+    end
+    if (accept_edges[requests[0].token] != accept_edges[requests[1].token]) begin
+      fail($sformatf("the appends of row %04h were accepted at edges %0d and %0d", tag, accept_edges[requests[0].token],
+                     accept_edges[requests[1].token]));
+    end
+    alloc_edge = accept_edges[requests[0].token] + 5;
+  endtask
+
+  // check that a batch closed at the given edge left as soon as a batch can
+  task automatic expect_close_edge(string what, bit [16:0] group, bit [15:0] tag, bit cxl_home, int close_edge,
+                                   int drain_delay);
+    int first_edge;
+    if (drained_batch(row_line(group, 0, tag), cxl_home, first_edge) == 0) begin
+      fail($sformatf("%s: the batch has not left", what));
+    end else begin
+      expect_equal({what, ", cycles from the closing edge to the first descriptor"}, first_edge - close_edge,
+                   drain_delay);
+    end
+  endtask
+
+  // Size of the drained batch that held a line, with the edge at which its first descriptor left. 0 while the
+  // batch has not left completely.
+  function automatic int drained_batch(bit [37:0] line, bit cxl_home, output int first_edge);
+    int found;
+    int first;
+    int last;
+    found = -1;
+    foreach (transfer_words[i]) begin
+      if (transfer_words[i][38:0] == {cxl_home, line}) found = i;
+    end
+    if (found < 0) return 0;
+    first = found;
+    while (first > 0 && !transfer_words[first - 1][44]) first--;
+    last = found;
+    while (last < transfer_words.size() - 1 && !transfer_words[last][44]) last++;
+    if (!transfer_words[last][44]) return 0;
+    first_edge = transfer_edges[first];
+    return last - first + 1;
+  endfunction
+
+  task automatic expect_batch(string what, bit [16:0] group, bit [15:0] tag, bit cxl_home, int index, int size);
+    int first_edge;
+    expect_equal({what, ", descriptors in the batch"}, drained_batch(row_line(group, index, tag), cxl_home, first_edge),
+                 size);
+  endtask
+
+  // each class has its own sets, so that their state entries stay apart
+  function automatic bit [16:0] class_group(int index, int class_bit);
+    return 17'h0D000 + 17'(4 * index + class_bit);
+  endfunction
+
+  function automatic bit [16:0] slot_group(int round, int slot);
+    return 17'h0D100 + 17'(32 * round + slot);
+  endfunction
+
+  task automatic test_thresholds();
+    bit [63:0] value;
+    int accept_edge;
+    int alloc_edge;
+    int close_edge;
+    int cxl_close_edge;
+    int pair_edge [2];
+    int first_edge;
+    int drain_delay;
+    int fields [5] = '{0, 1, 32, 33, 63};
+    int clamped [5] = '{1, 1, 32, 32, 32};
+    bit [7:0] addresses [3] = '{REG_THRESHOLD, REG_THRESHOLD_LOCAL, REG_THRESHOLD_CXL};
+    int local_value;
+    int cxl_value;
+    bit [15:0] tags [2];
+
+    watchdog_edges = 8000;
+
+    $display("[edge %0d] case 1: reset values", edge_count);
+    expect_thresholds("after reset", 16, 16);
+
+    $display("[edge %0d] case 2: field values 0, 1, 32, 33 and 63 at each address", edge_count);
+    local_value = 16;
+    cxl_value = 16;
+    foreach (addresses[a]) begin
+      foreach (fields[f]) begin
+        config_write_value(addresses[a], 64'hA5A5_A5A5_A5A5_A5C0 | 64'(fields[f]), value, accept_edge);
+        expect_equal($sformatf("write of %0d to 0x%02h, response", fields[f], addresses[a]), int'(value), clamped[f]);
+        if (addresses[a] != REG_THRESHOLD_CXL) local_value = clamped[f];
+        if (addresses[a] != REG_THRESHOLD_LOCAL) cxl_value = clamped[f];
+        expect_thresholds($sformatf("after %0d to 0x%02h", fields[f], addresses[a]), local_value, cxl_value);
+      end
+    end
+
+    // a CXL threshold of 1 closes its batch at once, while a local batch stays open at 32
+    config_write(REG_THRESHOLD_LOCAL, 63);
+    config_write(REG_THRESHOLD_CXL, 0);
+    for (int c = 0; c < 2; c++) begin
+      tags[c] = fresh_tag();
+      append_row(class_group(0, c), tags[c], c[0], 0, 1, alloc_edge);
+    end
+    wait_edges(40);
+    expect_batch("CXL threshold 1", class_group(0, 1), tags[1], 1'b1, 0, 1);
+    expect_batch("local threshold 32 after 40 cycles", class_group(0, 0), tags[0], 1'b0, 0, 0);
+    drain_all();
+
+    $display("[edge %0d] case 3: each class closes at its own threshold", edge_count);
+    config_write(REG_THRESHOLD_LOCAL, 3);
+    config_write(REG_THRESHOLD_CXL, 5);
+    expect_thresholds("local 3, CXL 5", 3, 5);
+    for (int c = 0; c < 2; c++) begin
+      tags[c] = fresh_tag();
+    end
+    for (int i = 0; i < 6; i++) begin
+      for (int c = 0; c < 2; c++) begin
+        append_row(class_group(1, c), tags[c], c[0], i, 1, alloc_edge);
+        if (c == 0 && i == 2) close_edge = alloc_edge;
+        if (c == 1 && i == 4) cxl_close_edge = alloc_edge;
+      end
+      if (i == 2) begin
+
+        // keep the close of the local batch by its third append as the drain reference
+        wait_edges(20);
+        void'(drained_batch(row_line(class_group(1, 0), 0, tags[0]), 1'b0, first_edge));
+        drain_delay = first_edge - close_edge;
+        $display("[edge %0d] a batch closed by an append at edge %0d left from edge %0d", edge_count, close_edge,
+                 first_edge);
+        expect_batch("local 3, CXL 5, CXL row after 3 descriptors", class_group(1, 1), tags[1], 1'b1, 0, 0);
+      end
+    end
+    wait_edges(20);
+    expect_batch("local 3, CXL 5, first local batch", class_group(1, 0), tags[0], 1'b0, 0, 3);
+    expect_batch("local 3, CXL 5, second local batch", class_group(1, 0), tags[0], 1'b0, 3, 3);
+    expect_batch("local 3, CXL 5, first CXL batch", class_group(1, 1), tags[1], 1'b1, 0, 5);
+    expect_close_edge("local 3, CXL 5, CXL batch closed by its fifth append", class_group(1, 1), tags[1], 1'b1,
+                      cxl_close_edge, drain_delay);
+    drain_all();
+
+    // both channels append at one edge, reaching the threshold of one class only
+    config_write(REG_THRESHOLD_LOCAL, 5);
+    config_write(REG_THRESHOLD_CXL, 4);
+    for (int c = 0; c < 2; c++) begin
+      tags[c] = fresh_tag();
+      append_row(class_group(2, c), tags[c], c[0], 0, 2, alloc_edge);
+      append_pair(class_group(2, c), tags[c], c[0], 1, pair_edge[c]);
+    end
+    wait_edges(20);
+    expect_batch("local 5, CXL 4, CXL row after two appends at one edge", class_group(2, 1), tags[1], 1'b1, 0, 4);
+    expect_close_edge("local 5, CXL 4, CXL batch closed by two appends", class_group(2, 1), tags[1], 1'b1,
+                      pair_edge[1], drain_delay);
+    expect_batch("local 5, CXL 4, local row after two appends at one edge", class_group(2, 0), tags[0], 1'b0, 0, 0);
+    drain_all();
+
+    // the same from an odd count
+    config_write(REG_THRESHOLD_LOCAL, 6);
+    config_write(REG_THRESHOLD_CXL, 5);
+    for (int c = 0; c < 2; c++) begin
+      tags[c] = fresh_tag();
+      append_row(class_group(5, c), tags[c], c[0], 0, 3, alloc_edge);
+      append_pair(class_group(5, c), tags[c], c[0], 2, pair_edge[c]);
+    end
+    wait_edges(20);
+    expect_batch("local 6, CXL 5, CXL batch of 3 after two appends at one edge", class_group(5, 1), tags[1], 1'b1, 0, 5);
+    expect_close_edge("local 6, CXL 5, CXL batch closed by two appends", class_group(5, 1), tags[1], 1'b1,
+                      pair_edge[1], drain_delay);
+    expect_batch("local 6, CXL 5, local batch of 3 after two appends at one edge", class_group(5, 0), tags[0], 1'b0, 0,
+                 0);
+    drain_all();
+
+    // Open a batch in every slot with the classes alternating, then append once to each. Only the class whose
+    // threshold is 2 closes. Over four rounds every slot holds each class with the lower threshold.
+    $display("[edge %0d] case 4: every slot compares with the threshold of its own class", edge_count);
+    for (int round = 0; round < 4; round++) begin
+      bit [15:0] slot_tags [NUM_BATCHES];
+      int low_class;
+      low_class = (round < 2) ? 1 : 0;
+      config_write(REG_THRESHOLD_LOCAL, (low_class == 0) ? 2 : 3);
+      config_write(REG_THRESHOLD_CXL, (low_class == 1) ? 2 : 3);
+      for (int slot = 0; slot < NUM_BATCHES; slot++) begin
+        bit [79:0] word;
+        slot_tags[slot] = fresh_tag();
+        send_wait(0, row_victim(0, slot_group(round, slot), 0, slot_tags[slot], 1'((slot + round) % 2)), word);
+        if (batch_of(word) != slot) fail($sformatf("round %0d: batch opened in slot %0d, expected %0d", round,
+                                                   batch_of(word), slot));
+      end
+      for (int slot = 0; slot < NUM_BATCHES; slot++) begin
+        append_row(slot_group(round, slot), slot_tags[slot], 1'((slot + round) % 2), 1, 1, alloc_edge);
+      end
+      wait_edges(30);
+      for (int slot = 0; slot < NUM_BATCHES; slot++) begin
+        int first;
+        bit cxl_home;
+        cxl_home = 1'((slot + round) % 2);
+        if (drained_batch(row_line(slot_group(round, slot), 0, slot_tags[slot]), cxl_home, first) !=
+            ((cxl_home == low_class[0]) ? 2 : 0)) begin
+          fail($sformatf("round %0d: %s batch of 2 in slot %0d %s", round, cxl_home ? "CXL" : "local", slot,
+                         (cxl_home == low_class[0]) ? "did not close at threshold 2" : "closed at threshold 3"));
+        end
+      end
+      $display("[edge %0d] round %0d: the %s batches closed at 2 and the others stayed open at 3", edge_count, round,
+               low_class ? "CXL" : "local");
+      drain_all();
+    end
+
+    // Bring a batch of 3 in every slot to the threshold of 5 by two appends at one edge, one slot at a time, so
+    // that each batch leaves as soon as it closes.
+    $display("[edge %0d] two appends at one edge in every slot", edge_count);
+    begin
+      bit [15:0] slot_tags [NUM_BATCHES];
+      config_write(REG_THRESHOLD, 5);
+      for (int slot = 0; slot < NUM_BATCHES; slot++) begin
+        slot_tags[slot] = fresh_tag();
+        append_row(slot_group(4, slot), slot_tags[slot], 1'(slot % 2), 0, 3, alloc_edge);
+      end
+      for (int slot = 0; slot < NUM_BATCHES; slot++) begin
+        append_pair(slot_group(4, slot), slot_tags[slot], 1'(slot % 2), 2, pair_edge[0]);
+        wait_edges(12);
+        if (drained_batch(row_line(slot_group(4, slot), 0, slot_tags[slot]), 1'(slot % 2), first_edge) != 5) begin
+          fail($sformatf("batch of 3 in slot %0d did not close with 5 after two appends at one edge", slot));
+        end else if (first_edge - pair_edge[0] != drain_delay) begin
+          fail($sformatf("batch in slot %0d closed by two appends at edge %0d left from edge %0d, expected %0d",
+                         slot, pair_edge[0], first_edge, pair_edge[0] + drain_delay));
+        end
+      end
+      $display("[edge %0d] every slot closed at once when two appends reached the threshold", edge_count);
+      drain_all();
+    end
+
+    $display("[edge %0d] case 5: thresholds written while batches of both classes are open", edge_count);
+    config_write(REG_THRESHOLD, 16);
+    for (int c = 0; c < 2; c++) begin
+      tags[c] = fresh_tag();
+      append_row(class_group(3, c), tags[c], c[0], 0, 4, alloc_edge);
+    end
+    wait_quiet();
+    wait_edges(10);
+    config_write_value(REG_THRESHOLD_CXL, 3, value, accept_edge);
+    wait_edges(30);
+    expect_batch("CXL threshold lowered to 3 under a CXL batch of 4", class_group(3, 1), tags[1], 1'b1, 0, 4);
+    void'(drained_batch(row_line(class_group(3, 1), 0, tags[1]), 1'b1, first_edge));
+    expect_equal("CXL batch due by the write at edge a, cycles from a+2 to its first descriptor",
+                 first_edge - (accept_edge + 2), drain_delay);
+    expect_batch("CXL threshold lowered to 3, local batch of 4", class_group(3, 0), tags[0], 1'b0, 0, 0);
+    config_write(REG_THRESHOLD_LOCAL, 5);
+    wait_edges(30);
+    expect_batch("local threshold lowered to 5 above the local batch of 4", class_group(3, 0), tags[0], 1'b0, 0, 0);
+    append_row(class_group(3, 0), tags[0], 1'b0, 4, 1, alloc_edge);
+    wait_edges(20);
+    expect_batch("next local append after the threshold of 5", class_group(3, 0), tags[0], 1'b0, 0, 5);
+    drain_all();
+
+    $display("[edge %0d] case 6: 0x05 written after 0x08 and 0x09 differ", edge_count);
+    config_write(REG_THRESHOLD_LOCAL, 3);
+    config_write(REG_THRESHOLD_CXL, 7);
+    expect_thresholds("local 3, CXL 7", 3, 7);
+    config_write_value(REG_THRESHOLD, 10, value, accept_edge);
+    expect_equal("write of 10 to 0x05, response", int'(value), 10);
+    expect_thresholds("after 10 to 0x05", 10, 10);
+    for (int c = 0; c < 2; c++) begin
+      tags[c] = fresh_tag();
+      append_row(class_group(4, c), tags[c], c[0], 0, 10, alloc_edge);
+    end
+    wait_edges(20);
+    expect_batch("threshold 10 from 0x05, local batch", class_group(4, 0), tags[0], 1'b0, 0, 10);
+    expect_batch("threshold 10 from 0x05, CXL batch", class_group(4, 1), tags[1], 1'b1, 0, 10);
+    drain_all();
+
+    $display("[edge %0d] case 7: reset values after a core reset", edge_count);
+    config_write(REG_THRESHOLD_LOCAL, 9);
+    config_write(REG_THRESHOLD_CXL, 21);
+    expect_thresholds("before the reset", 9, 21);
+    pulse_core_reset(12);
+    wait_ready();
+    expect_thresholds("after the core reset", 16, 16);
+  endtask
+
   // Dispatch
 
   initial begin
@@ -3577,6 +3914,7 @@ module vsu_tb;
       "selection": test_selection();
       "slots": test_slots();
       "watermark": test_watermark();
+      "thresholds": test_thresholds();
       default: begin
         fail($sformatf("unknown test %s", name));
       end
