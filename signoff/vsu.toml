# Huntite-VSU sign-off configuration

include = ["signoff/vsu.limits.toml", "signoff/vsu_common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/vsu.v"
def = "build/flow/final/vsu.def"
gds = "build/flow/final/vsu.gds"

[[fault]]
name = "swapped_west_pins"
build = "make -s -f Makefile -f tests/cases/faults/faults.mk plant FAULT=swap_west_pins DB=build/flow/detail_place.odb"
command = "make check-placed"
says = "lk1_valid is not south of the pin before it"

[[fault]]
name = "cell_in_halo"
build = "make -s -f Makefile -f tests/cases/faults/faults.mk plant FAULT=move_into_halo DB=build/flow/detail_place.odb"
command = "make check-placed"
says = "FAIL halos: 1 cells or rows within 2.0 um of a macro"

[[fault]]
name = "broken_chain_placed"
build = "make -s -f Makefile -f tests/cases/faults/faults.mk plant FAULT=break_scan_chain DB=build/flow/detail_place.odb"
command = "make check-placed"
says = "FAIL scan_chains"

[[fault]]
name = "broken_chain_shift"
build = "make -s -f Makefile -f tests/cases/faults/faults.mk plant FAULT=break_scan_chain DB=build/flow/detail_place.odb"
command = "make scan-shift"
says = "scan shift: 1 of 17 chains failed"

[[fault]]
name = "turned_state_bank"
build = "make -s -f Makefile -f tests/cases/faults/faults.mk plant FAULT=rotate_state_bank DB=build/flow/final/vsu.odb"
command = "make check-routed"
says = "u_state_buffer.u_bank0.u_ram is R0, not one of R180 MY"

[[fault]]
name = "slow_clock_branch"
build = "make -s -f Makefile -f tests/cases/faults/faults.mk plant FAULT=slow_clock_branch DB=build/flow/final/vsu.odb"
command = "make check-clock"
says = "FAIL skew"

[[fault]]
name = "unmatched_query"
patch = "tests/cases/faults/misspelled_sync_pins.patch"
command = "make check-flow"
says = "FAIL unmatched/shift: 1 queries match nothing"

[[fault]]
name = "unconstrained_outputs"
patch = "tests/cases/faults/unconstrained_outputs.patch"
command = "make check-flow"
says = "FAIL endpoints/shift: 80 unconstrained endpoints"

[[fault]]
name = "unknown_scan_enable"
patch = "tests/cases/faults/unknown_scan_enable.patch"
command = "make xprop"
says = "xprop: unknown gated clock"

[[fault]]
name = "unreset_closed_count"
patch = "tests/cases/faults/unreset_closed_count.patch"
command = "make xprop"
says = "unknown control output"

[[fault]]
name = "abstract_missing_port"
build = "make handoff-base && python3 tests/cases/faults/drop_port.py build/flow/handoff/vsu.lef wb_ready"
command = "make handoff-base"
says = "FAIL ports: 693 signal pins for 694 ports, 1 missing (wb_ready)"

[[fault]]
name = "model_missing_port"
build = "make handoff-base && python3 tests/cases/faults/drop_port.py build/flow/handoff/vsu_SS.lib wb_ready"
command = "make handoff-base"
says = "FAIL vsu_SS/ports: 693 pins for 694 ports, 1 missing (wb_ready)"
