# Huntite-VSU sign-off configuration, revision eco2

include = ["signoff/vsu.limits.toml", "signoff/vsu_common.toml"]
name = "vsu-eco2"
design = "build/eco2/design.json"
patience = 3

[files]
synth = "build/eco2/flow/synth/vsu.v"
def = "build/eco2/flow/final/vsu.def"
gds = "build/eco2/flow/final/vsu.gds"

# The change is a script on the routed eco1 layout, which keeps its pins, outline and clock tree
[frozen]
start = "build/eco1/flow/final/vsu.def"
keep = ["pins", "pin_order", "outline", "clock_tree"]
except = ["u_config.threshold_cxl_q[0]$_SDFFE_PP0P_", "u_config.threshold_cxl_q[1]$_SDFFE_PP0P_", "u_config.threshold_cxl_q[2]$_SDFFE_PP0P_", "u_config.threshold_cxl_q[3]$_SDFFE_PP0P_", "u_config.threshold_cxl_q[4]$_SDFFE_PP1P_", "u_config.threshold_cxl_q[5]$_SDFFE_PP0P_"]
reason = "the new flip-flops of the change join existing leaves of the clock tree"

[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_moved"
max = 300
