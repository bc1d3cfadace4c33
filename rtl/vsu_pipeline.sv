// Lookup pipeline

module vsu_pipeline #(
  parameter int CHANNEL = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         s0_valid,
  input  logic [207:0] s0_data,
  input  logic         cfg_chance_enable,
  input  logic         cfg_match_enable,
  input  logic         cfg_queue_enable,
  input  logic [3:0]   cfg_weight,
  input  logic [3:0]   cur_lower,
  input  logic [3:0]   cur_upper,
  input  logic [6:4]   wq_level,
  output logic         req_valid,
  output logic         req_write,
  output logic [7:0]   req_addr,
  output logic [63:0]  req_wdata,
  input  logic [63:0]  rsp_data,
  input  logic         rsp_error,
  output logic         look_valid,
  output logic         look_miss,
  output logic         look_cxl,
  output logic [9:0]   look_set,
  output logic         rd1_valid,
  output logic [1:0]   rd1_bank,
  output logic [7:0]   rd1_row,
  input  logic         rd1_grant,
  output logic         rd2_valid,
  output logic [1:0]   rd2_bank,
  output logic [7:0]   rd2_row,
  input  logic         rd2_grant,
  input  logic [43:0]  rd1_entry,
  input  logic [43:0]  rd2_entry,
  output logic         upd_valid,
  output logic [1:0]   upd_bank,
  output logic [7:0]   upd_row,
  output logic [42:0]  upd_entry,
  output logic         refused,
  output logic         s2_valid,
  output logic         s2_hit,
  output logic [2:0]   s2_hit_way,
  output logic [7:0]   s2_way_valid,
  output logic [7:0]   s2_way_dirty,
  output logic [7:0]   s2_way_cxl,
  output logic [23:0]  s2_age,
  output logic [7:0]   s2_chance,
  output logic [3:0]   s2_lower,
  output logic [3:0]   s2_upper,
  output logic [3:0]   s2_weight,
  output logic [2:0]   s2_q,
  output logic         s2_chance_enable,
  output logic         s2_match_enable,
  output logic [271:0] s2_key,
  input  logic         s4_valid,
  input  logic [2:0]   s4_way,
  input  logic         s4_victim_valid,
  input  logic         s4_victim_dirty,
  input  logic         s4_victim_cxl,
  input  logic [23:0]  s4_age,
  input  logic [7:0]   s4_chance,
  input  logic [7:0]   s4_chance_used,
  output logic         alloc_valid,
  output logic [37:0]  alloc_line,
  output logic         alloc_class,
  input  logic [4:0]   alloc_batch,
  output logic         dec_valid,
  output logic [79:0]  dec_data
);

  // declare the stage registers
  logic         s1_valid_q;
  logic [1:0]   s1_kind_q;
  logic [20:0]  s1_set_q;
  logic [2:0]   s1_hit_way_q;
  logic [1:0]   s1_bank_q;
  logic [7:0]   s1_row_q;
  logic [7:0]   s1_way_valid_q;
  logic [7:0]   s1_way_dirty_q;
  logic [7:0]   s1_way_cxl_q;
  logic [23:0]  s1_way_age_q;
  logic [127:0] s1_tags_q;
  logic         s1_follows_q;
  logic [4:0]   s1_chance_q;
  logic         s1_grant_q;
  logic         s1_bypass_entry_q;
  logic         s1_bypass_set_q;
  logic [3:0]   s1_lower_q;
  logic [3:0]   s1_upper_q;
  logic [3:0]   s1_weight_q;
  logic [2:0]   s1_queue_q;
  logic         s1_chance_enable_q;
  logic         s1_match_enable_q;

  logic         s2_valid_q;
  logic [1:0]   s2_kind_q;
  logic [20:0]  s2_set_q;
  logic [2:0]   s2_hit_way_q;
  logic [1:0]   s2_bank_q;
  logic [7:0]   s2_row_q;
  logic [7:0]   s2_way_valid_q;
  logic [7:0]   s2_way_dirty_q;
  logic [7:0]   s2_way_cxl_q;
  logic [23:0]  s2_way_age_q;
  logic [127:0] s2_tags_q;
  logic         s2_read_q;
  logic [4:0]   s2_chance_q;
  logic         s2_retry_q;
  logic         s2_held_q;
  logic [31:0]  s2_state_q;
  logic         s2_bypass_entry_q;
  logic         s2_bypass_set_q;
  logic [3:0]   s2_lower_q;
  logic [3:0]   s2_upper_q;
  logic [3:0]   s2_weight_q;
  logic [2:0]   s2_queue_q;
  logic         s2_chance_enable_q;
  logic         s2_match_enable_q;

  logic         s3_valid_q;
  logic [1:0]   s3_kind_q;
  logic [20:0]  s3_set_q;
  logic [1:0]   s3_bank_q;
  logic [7:0]   s3_row_q;
  logic [127:0] s3_tags_q;
  logic         s3_held_q;

  logic         s4_valid_q;
  logic [1:0]   s4_kind_q;
  logic [20:0]  s4_set_q;
  logic [1:0]   s4_bank_q;
  logic [7:0]   s4_row_q;
  logic [127:0] s4_tags_q;
  logic         s4_held_q;

  logic         s5_valid_q;
  logic [79:0]  s5_word_q;
  logic         s5_writeback_q;

  logic         dec_valid_q;
  logic [79:0]  dec_data_q;

  logic s1_update;
  logic s3_update;
  logic s4_update;

  assign s1_update = s1_valid_q && !s1_kind_q[1];
  assign s3_update = s3_valid_q && !s3_kind_q[1];
  assign s4_update = s4_valid_q && !s4_kind_q[1];

  // S0: decode the lookup
  logic [1:0]  s0_op;
  logic        s0_lookup;
  logic [20:0] s0_set;
  logic [1:0]  s0_bank;
  logic [7:0]  s0_row;
  logic        s0_follows;

  assign s0_op = s0_data[207:206];
  assign s0_lookup = s0_valid && !s0_op[1];
  assign s0_set = s0_data[200:180];
  assign s0_bank = s0_set[1:0] ^ s0_set[3:2] ^ s0_set[5:4] ^ s0_set[7:6] ^ s0_set[9:8] ^ s0_set[11:10];
  assign s0_row = s0_set[9:2];

  // S0: an update of the edge before is not computed yet, so skip the read
  assign s0_follows = s1_update && s1_bank_q == s0_bank && s1_row_q == s0_row;

  assign rd1_valid = s0_lookup && !s0_follows;
  assign rd1_bank = s0_bank;
  assign rd1_row = s0_row;

  // S0: report lookups to the sampler
  assign look_valid = s0_lookup;
  assign look_miss = !s0_op[0];
  assign look_cxl = s0_data[205];
  assign look_set = s0_set[9:0];

  // S0: send configuration packets to the registers
  logic        s0_config_error;
  logic [71:0] s0_payload;

  if (CHANNEL == 0) begin : g_config
    assign req_valid = s0_valid && s0_op[1];
    assign req_write = !s0_op[0];
    assign req_addr = s0_data[71:64];
    assign req_wdata = s0_data[63:0];
    assign s0_config_error = rsp_error;
    assign s0_payload = rsp_error ? {64'd0, 8'd2} : {s0_data[71:64], rsp_data};
  end else begin : g_no_config
    assign req_valid = 1'b0;
    assign req_write = 1'b0;
    assign req_addr = 8'd0;
    assign req_wdata = 64'd0;
    assign s0_config_error = 1'b1;
    assign s0_payload = {64'd0, 8'd1};
  end

  // S0: apply the bounds of a sample set
  logic       s0_sample;
  logic [2:0] s0_group;
  logic [3:0] s0_lower;
  logic [3:0] s0_upper;

  assign s0_group = s0_set[2:0];
  assign s0_sample = s0_set[6:3] == 4'd0 && s0_group <= 3'd4;

  always_comb begin
    if (!s0_sample) begin
      s0_lower = cur_lower;
      s0_upper = cur_upper;
    end else if (s0_group == 3'd0) begin
      s0_lower = 4'd0;
      s0_upper = 4'd0;
    end else begin
      s0_lower = {s0_group - 3'd1, 1'b0};
      s0_upper = {s0_group, 1'b0};
    end
  end

  // S0: unpack ways and tags
  logic [7:0]   s0_way_valid;
  logic [7:0]   s0_way_dirty;
  logic [7:0]   s0_way_cxl;
  logic [23:0]  s0_way_age;
  logic [127:0] s0_tags;

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      s0_tags[16*w +: 16] = s0_data[22*w +: 16];
      s0_way_valid[w] = s0_data[22*w + 16];
      s0_way_dirty[w] = s0_data[22*w + 17];
      s0_way_cxl[w] = s0_data[22*w + 18];
      s0_way_age[3*w +: 3] = s0_data[22*w + 19 +: 3];
    end
  end

  // S1: register the lookup
  // A miss carries the chance bits of ways 6 to 4 in the hit-way field, and a
  // configuration packet its decision payload in the tag field, which neither
  // uses otherwise. The bypass flags compare with the lookups that will sit in
  // S4 when this one resolves its state, one edge ahead of time.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid_q <= 1'b0;
    end else begin
      s1_valid_q <= s0_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_kind_q <= {s0_op[1], s0_op[1] ? s0_config_error : s0_op[0]};
    s1_set_q <= s0_set;
    s1_chance_q <= {s0_data[204], s0_data[179:176]};
    s1_hit_way_q <= s0_data[203:201];
    s1_bank_q <= s0_bank;
    s1_row_q <= s0_row;
    s1_way_valid_q <= s0_way_valid;
    s1_way_dirty_q <= s0_way_dirty;
    s1_way_cxl_q <= s0_way_cxl;
    s1_way_age_q <= s0_way_age;
    s1_tags_q <= {s0_tags[127:72], s0_op[1] ? s0_payload : s0_tags[71:0]};
    s1_follows_q <= s0_follows;
    s1_grant_q <= rd1_grant;
    s1_bypass_entry_q <= s3_update && s3_bank_q == s0_bank && s3_row_q == s0_row;
    s1_bypass_set_q <= s3_set_q == s0_set;
    s1_lower_q <= s0_lower;
    s1_upper_q <= s0_upper;
    s1_weight_q <= cfg_weight;
    s1_queue_q <= cfg_queue_enable ? wq_level : 3'd0;
    s1_chance_enable_q <= cfg_chance_enable;
    s1_match_enable_q <= cfg_match_enable;
  end

  // S1: retry a refused read in slot 2
  assign rd2_valid = s1_update && !s1_follows_q && !s1_grant_q;
  assign rd2_bank = s1_bank_q;
  assign rd2_row = s1_row_q;
  assign refused = rd2_valid && !rd2_grant;

  // S1: resolve the slot 1 word behind the update three edges ahead
  logic        s1_held;
  logic [31:0] s1_state;

  always_comb begin
    if (s1_bypass_entry_q) begin
      s1_held = s1_grant_q && s1_bypass_set_q;
      s1_state = {s4_chance, s4_age};
    end else begin
      s1_held = s1_grant_q && rd1_entry[0] && rd1_entry[11:1] == s1_set_q[20:10];
      s1_state = rd1_entry[43:12];
    end
  end

  // S2: register the lookup
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid_q <= 1'b0;
    end else begin
      s2_valid_q <= s1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    s2_kind_q <= s1_kind_q;
    s2_set_q <= s1_set_q;
    s2_chance_q <= s1_chance_q;
    s2_hit_way_q <= s1_hit_way_q;
    s2_bank_q <= s1_bank_q;
    s2_row_q <= s1_row_q;
    s2_way_valid_q <= s1_way_valid_q;
    s2_way_dirty_q <= s1_way_dirty_q;
    s2_way_cxl_q <= s1_way_cxl_q;
    s2_way_age_q <= s1_way_age_q;
    s2_tags_q <= s1_tags_q;
    s2_read_q <= s1_grant_q || rd2_grant;
    s2_retry_q <= rd2_grant;
    s2_held_q <= s1_held;
    s2_state_q <= s1_state;
    s2_bypass_entry_q <= s3_update && s3_bank_q == s1_bank_q && s3_row_q == s1_row_q;
    s2_bypass_set_q <= s3_set_q == s1_set_q;
    s2_lower_q <= s1_lower_q;
    s2_upper_q <= s1_upper_q;
    s2_weight_q <= s1_weight_q;
    s2_queue_q <= s1_queue_q;
    s2_chance_enable_q <= s1_chance_enable_q;
    s2_match_enable_q <= s1_match_enable_q;
  end

  // S2: resolve the set state behind the update two edges ahead
  logic        s2_held;
  logic [31:0] s2_state;

  always_comb begin
    if (s2_bypass_entry_q) begin
      s2_held = s2_read_q && s2_bypass_set_q;
      s2_state = {s4_chance, s4_age};
    end else if (s2_retry_q) begin
      s2_held = rd2_entry[0] && rd2_entry[11:1] == s2_set_q[20:10];
      s2_state = rd2_entry[43:12];
    end else begin
      s2_held = s2_held_q;
      s2_state = s2_state_q;
    end
  end

  // S2: feed the selector and the row match
  assign s2_valid = s2_valid_q && !s2_kind_q[1];
  assign s2_hit = s2_kind_q[0];
  assign s2_hit_way = s2_hit_way_q;
  assign s2_way_valid = s2_way_valid_q;
  assign s2_way_dirty = s2_way_dirty_q;
  assign s2_way_cxl = s2_way_cxl_q;
  assign s2_age = s2_held ? s2_state[23:0] : s2_way_age_q;
  assign s2_lower = s2_lower_q;
  assign s2_upper = s2_upper_q;
  assign s2_weight = s2_weight_q;
  assign s2_q = s2_queue_q;
  assign s2_chance_enable = s2_chance_enable_q;
  assign s2_match_enable = s2_match_enable_q;

  // S2: take the chance bits from the entry, else from the lookup
  // A miss always leaves the victim's bit set, so an entry without chance bits
  // was last written by a hit that was not held, and a miss then takes the bits
  // of its own lookup. A hit carries none.
  always_comb begin
    if (s2_held && (s2_kind_q[0] || s2_state[31:24] != 8'd0)) begin
      s2_chance = s2_state[31:24];
    end else if (s2_kind_q[0]) begin
      s2_chance = 8'd0;
    end else begin
      s2_chance = {s2_chance_q[4], s2_hit_way_q, s2_chance_q[3:0]};
    end
  end

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      s2_key[34*w +: 34] = {s2_way_cxl_q[w], s2_tags_q[16*w +: 16], s2_set_q[20:4]};
    end
  end

  // S3: register the lookup
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid_q <= 1'b0;
    end else begin
      s3_valid_q <= s2_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    s3_kind_q <= s2_kind_q;
    s3_set_q <= s2_set_q;
    s3_bank_q <= s2_bank_q;
    s3_row_q <= s2_row_q;
    s3_tags_q <= s2_tags_q;
    s3_held_q <= s2_held;
  end

  // S4: register the lookup
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid_q <= 1'b0;
    end else begin
      s4_valid_q <= s3_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    s4_kind_q <= s3_kind_q;
    s4_set_q <= s3_set_q;
    s4_bank_q <= s3_bank_q;
    s4_row_q <= s3_row_q;
    s4_tags_q <= s3_tags_q;
    s4_held_q <= s3_held_q;
  end

  // S4: send the state update
  assign upd_valid = s4_update;
  assign upd_bank = s4_bank_q;
  assign upd_row = s4_row_q;
  assign upd_entry = {s4_chance, s4_age, s4_set_q[20:10]};

  // S4: request a writeback descriptor
  assign alloc_valid = s4_update && s4_victim_valid && s4_victim_dirty;
  assign alloc_line = {s4_tags_q[16*s4_way +: 16], s4_set_q, 1'(CHANNEL)};
  assign alloc_class = s4_victim_cxl;

  // S4: number the decisions of the channel
  // Every accepted lookup gets one decision, in order, so this count is also
  // the number of lookups accepted before it since the core reset.
  logic [3:0] seq_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_q <= 4'd0;
    end else if (s4_valid_q) begin
      seq_q <= seq_q + 4'd1;
    end
  end

  // S4: assemble the decision word, batch added at S5
  logic [79:0] s4_word;

  always_comb begin
    if (s4_kind_q[1]) begin
      s4_word = {s4_kind_q, seq_q, 2'd0, s4_tags_q[71:0]};
    end else begin
      s4_word = {s4_kind_q, seq_q, s4_held_q, s4_way, s4_victim_valid, s4_victim_dirty, s4_victim_cxl,
                 alloc_valid, 5'd0, s4_age, s4_chance_used, s4_chance, s4_set_q};
    end
  end

  // S5: hold the decision word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_valid_q <= 1'b0;
    end else begin
      s5_valid_q <= s4_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    s5_word_q <= s4_word;
    s5_writeback_q <= alloc_valid;
  end

  // S6: register the decision
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid_q <= 1'b0;
    end else begin
      dec_valid_q <= s5_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    dec_data_q <= {s5_word_q[79:66], s5_writeback_q ? alloc_batch : s5_word_q[65:61], s5_word_q[60:0]};
  end

  assign dec_valid = dec_valid_q;
  assign dec_data = dec_data_q;

  // check that the selector runs in step with the stages
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!s4_update || s4_valid);
    end
  end

endmodule
