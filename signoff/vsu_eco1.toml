# Huntite-VSU sign-off configuration, revision eco1

include = ["signoff/vsu.limits.toml", "signoff/vsu_common.toml"]
name = "vsu-eco1"
design = "build/eco1/design.json"
patience = 3

[files]
synth = "build/eco1/flow/synth/vsu.v"
def = "build/eco1/flow/final/vsu.def"
gds = "build/eco1/flow/final/vsu.gds"

# The change is a script on the routed base layout, which keeps its pins, outline and clock tree
[frozen]
start = "build/flow/final/vsu.def"
keep = ["pins", "pin_order", "outline", "clock_tree"]
except = ["u_pipeline0.s1_above_q$_DFF_P_", "u_pipeline0.s2_above_q$_DFF_P_", "u_pipeline1.s1_above_q$_DFF_P_", "u_pipeline1.s2_above_q$_DFF_P_", "u_selector0.s3_above_q$_DFF_P_", "u_selector1.s3_above_q$_DFF_P_"]
reason = "the new flip-flops of the change join existing leaves of the clock tree"

[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_moved"
max = 300

# The project's own check of what [frozen] does not name, seen to fail on a bank turned in the revision
[[fault]]
name = "turned_bank_in_revision"
build = "make -s -f Makefile -f tests/cases/faults/faults.mk plant FAULT=rotate_state_bank DB=build/eco1/flow/final/vsu.odb"
command = "make check-eco1"
says = "FAIL check eco: macros or supply shapes differ from the start"
needs = ["build/flow/*.odb", "build/flow/*.def", "build/flow/*.spef", "build/flow/*.tsv", "build/flow/final/*", "build/flow/synth/*", "build/flow/handoff/*", "build/eco1/flow/final/*", "build/eco1/flow/*.tsv", "build/eco1/flow/*.spef", "build/eco1/flow/synth/*"]
