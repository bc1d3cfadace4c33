// Writeback pair of vsu1g

module vsu_wb_pair #(
  parameter int NUM_BATCHES = 20
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      req_valid,
  input  logic                      req_write,
  input  logic [7:0]                req_addr,
  input  logic [63:0]               req_wdata,
  output logic [63:0]               rsp_data,
  output logic                      rsp_error,
  output logic [3:0]                cfg_enable,
  output logic [3:0]                cfg_weight,
  output logic [15:0]               cfg_epoch,
  output logic [5:0]                cfg_threshold_local,
  output logic [5:0]                cfg_threshold_cxl,
  output logic [6:0]                cfg_wq_high,
  output logic                      bounds_write,
  output logic [3:0]                bounds_lower,
  output logic [3:0]                bounds_upper,
  input  logic [3:0]                cur_lower,
  input  logic [3:0]                cur_upper,
  input  logic [6:0]                wq_level_core,
  input  logic                      refused0,
  input  logic                      refused1,
  input  logic                      alloc_valid0,
  input  logic [37:0]               alloc_line0,
  input  logic                      alloc_class0,
  input  logic                      alloc_valid1,
  input  logic [37:0]               alloc_line1,
  input  logic                      alloc_class1,
  output logic [4:0]                alloc_batch0,
  output logic [4:0]                alloc_batch1,
  output logic [NUM_BATCHES-1:0]    table_open,
  output logic [NUM_BATCHES*34-1:0] table_key,
  output logic                      admit,
  output logic                      wb_valid,
  input  logic                      wb_ready,
  output logic [63:0]               wb_data
);

  logic [15:0] cfg_age_limit_next;

  vsu_config #(
    .NUM_BATCHES (NUM_BATCHES)
  ) u_config (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .req_valid           (req_valid),
    .req_write           (req_write),
    .req_addr            (req_addr),
    .req_wdata           (req_wdata),
    .rsp_data            (rsp_data),
    .rsp_error           (rsp_error),
    .cfg_enable          (cfg_enable),
    .cfg_weight          (cfg_weight),
    .cfg_epoch           (cfg_epoch),
    .cfg_threshold_local (cfg_threshold_local),
    .cfg_threshold_cxl   (cfg_threshold_cxl),
    .cfg_age_limit_next  (cfg_age_limit_next),
    .cfg_wq_high         (cfg_wq_high),
    .bounds_write        (bounds_write),
    .bounds_lower        (bounds_lower),
    .bounds_upper        (bounds_upper),
    .cur_lower           (cur_lower),
    .cur_upper           (cur_upper),
    .wq_level_core       (wq_level_core),
    .refused0            (refused0),
    .refused1            (refused1)
  );

  vsu_writeback #(
    .NUM_BATCHES (NUM_BATCHES)
  ) u_writeback (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .cfg_threshold_local (cfg_threshold_local),
    .cfg_threshold_cxl   (cfg_threshold_cxl),
    .cfg_age_limit_next  (cfg_age_limit_next),
    .alloc_valid0        (alloc_valid0),
    .alloc_line0         (alloc_line0),
    .alloc_class0        (alloc_class0),
    .alloc_valid1        (alloc_valid1),
    .alloc_line1         (alloc_line1),
    .alloc_class1        (alloc_class1),
    .alloc_batch0        (alloc_batch0),
    .alloc_batch1        (alloc_batch1),
    .table_open          (table_open),
    .table_key           (table_key),
    .admit               (admit),
    .wb_valid            (wb_valid),
    .wb_ready            (wb_ready),
    .wb_data             (wb_data)
  );

endmodule
