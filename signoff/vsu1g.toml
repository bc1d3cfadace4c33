# Huntite-VSU sign-off configuration, 1.0 GHz grade vsu1g

include = ["signoff/vsu1g.limits.toml"]
name = "vsu1g"
design = "build/vsu1g/design.json"
patience = 3

[files]
synth = "build/vsu1g/flow/synth/vsu.v"
def = "build/vsu1g/flow/final/vsu.def"
gds = "build/vsu1g/flow/final/vsu.gds"

# The grade is laid out afresh on the released floorplan, so only the pins and the outline are held to the released
# base's layout
[frozen]
start = "build/flow/final/vsu.def"
keep = ["pins", "pin_order", "outline"]
reason = "the grade drops in where eco2 stands, on the released floorplan with its pins in their places and order"

# Modes from the grade's own constraints. The macros, inserted scan ports, crossings and constant outputs below are
# the revisions', since the grade has eco2's function at every port.
[[mode]]
name = "func"
sdc = ["constraints/vsu1g/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vsu1g/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_queue_status.level_gray_q"]
reason = "Gray-coded write-queue level, one bit changes per fm_clk cycle"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fm_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own synchronizer"

[[allow]]
what = "constant_output"
names = ["wb_data[45]", "wb_data[46]", "wb_data[47]", "wb_data[48]", "wb_data[49]", "wb_data[50]", "wb_data[51]", "wb_data[52]", "wb_data[53]", "wb_data[54]", "wb_data[55]", "wb_data[56]", "wb_data[57]", "wb_data[58]", "wb_data[59]", "wb_data[60]", "wb_data[61]", "wb_data[62]", "wb_data[63]"]
reason = "bits 63:45 of a writeback descriptor are zero by the interface"

# Faults of the grade's own inputs, each planted in a copy and seen to fail the project's own check that reads it

# The abstract must equal eco2's, supply pins included
[[fault]]
name = "moved_strap_in_abstract"
build = "python3 tests/cases/faults/damage_view.py build/vsu1g/flow/handoff/vsu.lef strap VDD"
command = "make check-abstract-vsu1g"
says = "FAIL supply_pins: 2 pins with 32 shapes; 0 missing, 0 extra, 1 differ; VDD:"

# The grade's own constraints are read by the flow check
[[fault]]
name = "unconstrained_outputs_in_grade"
patch = "tests/cases/faults/vsu1g_unconstrained_outputs.patch"
command = "make check-flow-vsu1g"
says = "FAIL endpoints/shift: 80 unconstrained endpoints"
needs = ["build/vsu1g/flow/global_place.odb"]

# The grade's Gray-bit bound is held to its own core_clk period by the flow check
[[fault]]
name = "late_gray_bound_in_grade"
patch = "tests/cases/faults/vsu1g_late_gray_bound.patch"
command = "make check-flow-vsu1g"
says = "FAIL gray_bound/func: 7 Gray bits bounded to 800 ps, at most 778.6"
needs = ["build/vsu1g/flow/global_place.odb"]

# The grade's pins stand in the released order
[[fault]]
name = "swapped_west_pins_in_grade"
build = "make -s -f Makefile -f tests/cases/faults/faults.mk plant FAULT=swap_west_pins DB=build/vsu1g/flow/detail_place.odb"
command = "make check-placed-vsu1g"
says = "lk1_valid is not south of the pin before it"
needs = ["build/vsu1g/flow/detail_place.odb", "build/vsu1g/flow/power_grid.odb", "build/vsu1g/flow/scan_chains.tsv"]

# The grade's macros and supply shapes stand where the released base has them
[[fault]]
name = "turned_bank_in_grade"
build = "make -s -f Makefile -f tests/cases/faults/faults.mk plant FAULT=rotate_state_bank DB=build/vsu1g/flow/final/vsu.odb"
command = "make check-vsu1g"
says = "FAIL check eco: macros or supply shapes differ from the start"
needs = ["build/vsu1g/flow/final/vsu.odb", "build/flow/final/vsu.odb"]

# The grade's lookup units equal eco2's
[[fault]]
name = "victim_tag_from_s2"
patch = "tests/cases/faults/vsu1g_victim_tag_stage.patch"
command = "make equiv-vsu1g-pipeline"
says = "equivalence: lookup units failed: channel0 channel1"

# The grade's sampler equals eco2's
[[fault]]
name = "sampler_products_swapped"
patch = "tests/cases/faults/vsu1g_sampler_products_swapped.patch"
command = "make equiv-vsu1g-sampler"
says = "Verdict: NOT-EQUIVALENT"

# The grade's configuration and writeback equal eco2's
[[fault]]
name = "drain_reads_stale_queue_entry"
patch = "tests/cases/faults/vsu1g_stage_bypass.patch"
command = "make equiv-vsu1g-writeback"
says = "equiv-wb: pair_free FAIL"
