# Huntite-VSU 1.0 GHz grade: the specification's limits for the level vsu1g

kind = "block"
kit = "asap7"

# Ceiling: twice the planned 50,000 placed cells
cells = 100000

[limits]
ir_drop_pct = 2

[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_128x64 = 3.0

[routing]
top_layer = "M7"

[timing]
# Gray-coded write-queue level, and the reset inputs
max_delay_ns = 1.0

# Functional clocks, SS 0.63 V 100 C with 5% derate
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "fm_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.033]

# Scan shift at 100 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# Tag pipeline side: lookups and decisions
[[timing.port]]
name = ["lk*", "dec*"]
modes = ["func"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.445]

# Writeback drain channel to the distant consumer
[[timing.port]]
name = ["wb_*"]
modes = ["func"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]

# Write-queue status on fm_clk, scan ports, and every port in shift
[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Stated throughput and latency, from the testbench's workload run
[[goal]]
figure = "bench_decisions_per_kcycle"
min = 2000

[[goal]]
figure = "bench_drains_per_kcycle"
min = 1000

[[goal]]
figure = "bench_decision_latency_max"
max = 8

# Outline at RTL freeze: 46% starting utilization at 1.6:1, long side west, from the frozen netlist
# (core 115.02 x 184.14 um, die 119.34 x 188.46 um)
[[goal]]
figure = "die_area_um2"
max = 22491
