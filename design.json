{
  "top": "vsu",
  "files": [
    "rtl/vsu_clock_gate.sv",
    "rtl/vsu_sync.sv",
    "rtl/vsu_reset_sync.sv",
    "rtl/vsu_state_bank.sv",
    "rtl/vsu_descriptor_bank.sv",
    "rtl/vsu_queue_status.sv",
    "rtl/vsu_config.sv",
    "rtl/vsu_sampler.sv",
    "rtl/vsu_lookup_port.sv",
    "rtl/vsu_selector.sv",
    "rtl/vsu_row_match.sv",
    "rtl/vsu_state_buffer.sv",
    "rtl/vsu_writeback.sv",
    "rtl/vsu_pipeline.sv",
    "rtl/vsu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "fm_clk", "period_ns": 1.25, "target_ns": 1.25}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "fm_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "vsu_tb",
    "files": ["tb/vsu_model.sv", "tb/vsu_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=stride",
      "+test=close_append,line_order",
      "+test=bank_port",
      "+test=store_full",
      "+test=core_reset",
      "+test=fm_reset",
      "+test=config,chance_kept",
      "+test=epoch,occupancy",
      "+test=selection",
      "+test=slots"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/vsu_model.sv",
  "macros": ["fakeram_256x64", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": ["HAP: Hybrid-Memory-Aware Partition in Shared Last-Level Cache"]}
}
