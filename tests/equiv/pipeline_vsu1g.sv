// Lookup unit of vsu1g

module vsu_lookup_unit #(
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
  input  logic [6:0]   wq_level,
  input  logic [6:0]   cfg_wq_high,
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
  output logic [271:0] s2_key,
  input  logic [7:0]   s3_match,
  output logic         alloc_valid,
  output logic [37:0]  alloc_line_masked,
  output logic         alloc_class,
  input  logic [4:0]   alloc_batch,
  output logic         dec_valid,
  output logic [79:0]  dec_data
);

  logic         s2_valid;
  logic         s2_hit;
  logic [2:0]   s2_hit_way;
  logic [7:0]   s2_way_valid;
  logic [7:0]   s2_way_dirty;
  logic [7:0]   s2_way_cxl;
  logic [23:0]  s2_age;
  logic [7:0]   s2_chance;
  logic [3:0]   s2_lower;
  logic [3:0]   s2_upper;
  logic [3:0]   s2_weight;
  logic [2:0]   s2_q;
  logic         s2_chance_enable;
  logic         s2_match_enable;
  logic         s2_above;
  logic         s4_valid;
  logic [2:0]   s4_way;
  logic         s4_victim_valid;
  logic         s4_victim_dirty;
  logic         s4_victim_cxl;
  logic [23:0]  s4_age;
  logic [7:0]   s4_chance;
  logic [7:0]   s4_chance_used;
  logic [7:0]   s3_victim;
  logic [37:0]  alloc_line;

  vsu_pipeline #(
    .CHANNEL (CHANNEL)
  ) u_pipeline (
    .clk               (clk),
    .rst_n             (rst_n),
    .s0_valid          (s0_valid),
    .s0_data           (s0_data),
    .cfg_chance_enable (cfg_chance_enable),
    .cfg_match_enable  (cfg_match_enable),
    .cfg_queue_enable  (cfg_queue_enable),
    .cfg_weight        (cfg_weight),
    .cur_lower         (cur_lower),
    .cur_upper         (cur_upper),
    .wq_level          (wq_level),
    .cfg_wq_high       (cfg_wq_high),
    .req_valid         (req_valid),
    .req_write         (req_write),
    .req_addr          (req_addr),
    .req_wdata         (req_wdata),
    .rsp_data          (rsp_data),
    .rsp_error         (rsp_error),
    .look_valid        (look_valid),
    .look_miss         (look_miss),
    .look_cxl          (look_cxl),
    .look_set          (look_set),
    .rd1_valid         (rd1_valid),
    .rd1_bank          (rd1_bank),
    .rd1_row           (rd1_row),
    .rd1_grant         (rd1_grant),
    .rd2_valid         (rd2_valid),
    .rd2_bank          (rd2_bank),
    .rd2_row           (rd2_row),
    .rd2_grant         (rd2_grant),
    .rd1_entry         (rd1_entry),
    .rd2_entry         (rd2_entry),
    .upd_valid         (upd_valid),
    .upd_bank          (upd_bank),
    .upd_row           (upd_row),
    .upd_entry         (upd_entry),
    .refused           (refused),
    .s2_valid          (s2_valid),
    .s2_hit            (s2_hit),
    .s2_hit_way        (s2_hit_way),
    .s2_way_valid      (s2_way_valid),
    .s2_way_dirty      (s2_way_dirty),
    .s2_way_cxl        (s2_way_cxl),
    .s2_age            (s2_age),
    .s2_chance         (s2_chance),
    .s2_lower          (s2_lower),
    .s2_upper          (s2_upper),
    .s2_weight         (s2_weight),
    .s2_q              (s2_q),
    .s2_chance_enable  (s2_chance_enable),
    .s2_match_enable   (s2_match_enable),
    .s2_above          (s2_above),
    .s2_key            (s2_key),
    .s4_valid          (s4_valid),
    .s4_way            (s4_way),
    .s4_victim_valid   (s4_victim_valid),
    .s4_victim_dirty   (s4_victim_dirty),
    .s4_victim_cxl     (s4_victim_cxl),
    .s4_age            (s4_age),
    .s4_chance         (s4_chance),
    .s4_chance_used    (s4_chance_used),
    .s3_victim         (s3_victim),
    .alloc_valid       (alloc_valid),
    .alloc_line        (alloc_line),
    .alloc_class       (alloc_class),
    .alloc_batch       (alloc_batch),
    .dec_valid         (dec_valid),
    .dec_data          (dec_data)
  );

  vsu_selector u_selector (
    .clk              (clk),
    .s2_valid         (s2_valid),
    .s2_hit           (s2_hit),
    .s2_hit_way       (s2_hit_way),
    .s2_way_valid     (s2_way_valid),
    .s2_way_dirty     (s2_way_dirty),
    .s2_way_cxl       (s2_way_cxl),
    .s2_age           (s2_age),
    .s2_chance        (s2_chance),
    .s2_lower         (s2_lower),
    .s2_upper         (s2_upper),
    .s2_weight        (s2_weight),
    .s2_q             (s2_q),
    .s2_chance_enable (s2_chance_enable),
    .s2_match_enable  (s2_match_enable),
    .s2_above         (s2_above),
    .s3_match         (s3_match),
    .s4_valid         (s4_valid),
    .s4_way           (s4_way),
    .s4_victim_valid  (s4_victim_valid),
    .s4_victim_dirty  (s4_victim_dirty),
    .s4_victim_cxl    (s4_victim_cxl),
    .s4_age           (s4_age),
    .s4_chance        (s4_chance),
    .s4_chance_used   (s4_chance_used),
    .s3_victim        (s3_victim)
  );

  // compare the line only where a descriptor is requested
  assign alloc_line_masked = alloc_valid ? alloc_line : 38'd0;

endmodule
