# Huntite-VSU sign-off configuration

include = ["signoff/vsu.limits.toml", "signoff/vsu_common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/vsu.v"
def = "build/flow/final/vsu.def"
gds = "build/flow/final/vsu.gds"

[[fault]]
name = "grown_scan_flops"
build = "make -s -f Makefile -f tests/cases/faults/faults.mk plant FAULT=widen_scan_flops DB=build/flow/power_grid.odb"
command = "make check-placed -o build/flow/detail_place.odb -o build/flow/scan_chains.tsv"
says = "FAIL floorplan_utilization"
needs = ["build/flow/*.odb", "build/flow/*.def", "build/flow/*.spef", "build/flow/*.tsv", "build/flow/final/*", "build/flow/synth/*", "build/flow/handoff/*"]

[[fault]]
name = "stretched_die"
build = "make -s -f Makefile -f tests/cases/faults/faults.mk plant FAULT=stretch_die DB=build/flow/power_grid.odb"
command = "make check-placed -o build/flow/detail_place.odb -o build/flow/scan_chains.tsv"
says = "FAIL outline: core 115.02 x 184.14 um, die 119.34 x 188.73 um"
needs = ["build/flow/*.odb", "build/flow/*.def", "build/flow/*.spef", "build/flow/*.tsv", "build/flow/final/*", "build/flow/synth/*", "build/flow/handoff/*"]

[[fault]]
name = "swapped_west_pins"
build = "make -s -f Makefile -f tests/cases/faults/faults.mk plant FAULT=swap_west_pins DB=build/flow/detail_place.odb"
command = "make check-placed"
says = "lk1_valid is not south of the pin before it"
needs = ["build/flow/*.odb", "build/flow/*.def", "build/flow/*.spef", "build/flow/*.tsv", "build/flow/final/*", "build/flow/synth/*", "build/flow/handoff/*"]

[[fault]]
name = "cell_in_halo"
build = "make -s -f Makefile -f tests/cases/faults/faults.mk plant FAULT=move_into_halo DB=build/flow/detail_place.odb"
command = "make check-placed"
says = "FAIL halos: 1 cells or rows within 2.0 um of a macro"
needs = ["build/flow/*.odb", "build/flow/*.def", "build/flow/*.spef", "build/flow/*.tsv", "build/flow/final/*", "build/flow/synth/*", "build/flow/handoff/*"]

[[fault]]
name = "broken_chain_placed"
build = "make -s -f Makefile -f tests/cases/faults/faults.mk plant FAULT=break_scan_chain DB=build/flow/detail_place.odb"
command = "make check-placed"
says = "FAIL scan_chains"
needs = ["build/flow/*.odb", "build/flow/*.def", "build/flow/*.spef", "build/flow/*.tsv", "build/flow/final/*", "build/flow/synth/*", "build/flow/handoff/*"]

[[fault]]
name = "fm_flop_on_core_clk"
build = "make -s -f Makefile -f tests/cases/faults/faults.mk plant FAULT=clock_fm_flop_from_core DB=build/flow/detail_place.odb"
command = "make check-placed"
says = "in chain 16 is not on fm_clk"
needs = ["build/flow/*.odb", "build/flow/*.def", "build/flow/*.spef", "build/flow/*.tsv", "build/flow/final/*", "build/flow/synth/*", "build/flow/handoff/*"]

[[fault]]
name = "broken_chain_shift"
build = "make -s -f Makefile -f tests/cases/faults/faults.mk plant FAULT=break_scan_chain DB=build/flow/detail_place.odb"
command = "make scan-shift"
says = "scan shift: 1 of 17 chains failed"
needs = ["build/flow/*.odb", "build/flow/*.def", "build/flow/*.spef", "build/flow/*.tsv", "build/flow/final/*", "build/flow/synth/*", "build/flow/handoff/*"]

[[fault]]
name = "broken_fm_chain_routed"
build = "python3 tests/cases/faults/break_netlist_chain.py build/flow/final/vsu.v build/flow/scan_chains.tsv 16 9"
command = "make scan-shift NETLIST=build/flow/final/vsu.v"
says = "scan shift: chain 16 length 21 matched"
needs = ["build/flow/*.odb", "build/flow/*.def", "build/flow/*.spef", "build/flow/*.tsv", "build/flow/final/*", "build/flow/synth/*", "build/flow/handoff/*"]

[[fault]]
name = "turned_state_bank"
build = "make -s -f Makefile -f tests/cases/faults/faults.mk plant FAULT=rotate_state_bank DB=build/flow/final/vsu.odb"
command = "make check-routed"
says = "u_state_buffer.u_bank0.u_ram is R0, not one of R180 MY"
needs = ["build/flow/*.odb", "build/flow/*.def", "build/flow/*.spef", "build/flow/*.tsv", "build/flow/final/*", "build/flow/synth/*", "build/flow/handoff/*"]

[[fault]]
name = "open_top_layers"
patch = "tests/cases/faults/open_top_layers.patch"
command = "make check-routed -o build/flow/final/vsu.odb -o build/flow/scan_chains.tsv"
says = "FAIL routing_layers: signal M2-M9"
needs = ["build/flow/*.odb", "build/flow/*.def", "build/flow/*.spef", "build/flow/*.tsv", "build/flow/final/*", "build/flow/synth/*", "build/flow/handoff/*"]

[[fault]]
name = "slvt_everywhere"
build = "make -s -f Makefile -f tests/cases/faults/faults.mk plant FAULT=rvt_to_slvt DB=build/flow/final/vsu.odb"
command = "make check-routed"
says = "FAIL slvt_share"
needs = ["build/flow/*.odb", "build/flow/*.def", "build/flow/*.spef", "build/flow/*.tsv", "build/flow/final/*", "build/flow/synth/*", "build/flow/handoff/*"]

[[fault]]
name = "slow_clock_branch"
build = "make -s -f Makefile -f tests/cases/faults/faults.mk plant FAULT=slow_clock_branch DB=build/flow/final/vsu.odb"
command = "make check-clock"
says = "FAIL skew"
needs = ["build/flow/*.odb", "build/flow/*.def", "build/flow/*.spef", "build/flow/*.tsv", "build/flow/final/*", "build/flow/synth/*", "build/flow/handoff/*"]

[[fault]]
name = "unclocked_sram"
build = "make -s -f Makefile -f tests/cases/faults/faults.mk plant FAULT=unclock_sram DB=build/flow/final/vsu.odb"
command = "make check-clock"
says = "FAIL sram_sinks: 12 SRAM clock pins, 1 not on core_clk u_state_buffer.u_bank0.u_ram/clk"
needs = ["build/flow/*.odb", "build/flow/*.def", "build/flow/*.spef", "build/flow/*.tsv", "build/flow/final/*", "build/flow/synth/*", "build/flow/handoff/*"]

[[fault]]
name = "late_fm_port_register"
patch = "tests/cases/faults/late_fm_port_register.patch"
command = "make check-clock -o build/flow/final/vsu.odb"
says = "FAIL port_registers/fm_clk"
needs = ["build/flow/*.odb", "build/flow/*.def", "build/flow/*.spef", "build/flow/*.tsv", "build/flow/final/*", "build/flow/synth/*", "build/flow/handoff/*"]

[[fault]]
name = "unmatched_query"
patch = "tests/cases/faults/misspelled_sync_pins.patch"
command = "make check-flow"
says = "FAIL unmatched/shift: 1 queries match nothing"
needs = ["build/flow/*.odb", "build/flow/*.def", "build/flow/*.spef", "build/flow/*.tsv", "build/flow/final/*", "build/flow/synth/*", "build/flow/handoff/*"]

[[fault]]
name = "late_gray_bound"
patch = "tests/cases/faults/late_gray_bound.patch"
command = "make check-flow -o build/flow/global_place.odb"
says = "FAIL gray_bound/func: 7 Gray bits bounded to 1000 ps, at most 889.6"
needs = ["build/flow/*.odb", "build/flow/*.def", "build/flow/*.spef", "build/flow/*.tsv", "build/flow/final/*", "build/flow/synth/*", "build/flow/handoff/*"]

[[fault]]
name = "unconstrained_outputs"
patch = "tests/cases/faults/unconstrained_outputs.patch"
command = "make check-flow"
says = "FAIL endpoints/shift: 80 unconstrained endpoints"
needs = ["build/flow/*.odb", "build/flow/*.def", "build/flow/*.spef", "build/flow/*.tsv", "build/flow/final/*", "build/flow/synth/*", "build/flow/handoff/*"]

[[fault]]
name = "unfixed_macro"
build = "make -s -f Makefile -f tests/cases/faults/faults.mk plant FAULT=unfix_macro DB=build/flow/global_place.odb"
command = "make check-flow"
says = "FAIL macros: 12 macros, 1 faults {u_state_buffer.u_bank0.u_ram is PLACED}"
needs = ["build/flow/*.odb", "build/flow/*.def", "build/flow/*.spef", "build/flow/*.tsv", "build/flow/final/*", "build/flow/synth/*", "build/flow/handoff/*"]

[[fault]]
name = "crossed_supply_pin"
build = "make -s -f Makefile -f tests/cases/faults/faults.mk plant FAULT=cross_supply_pin DB=build/flow/global_place.odb"
command = "make check-flow"
says = "FAIL supply_pins: 1 supply pins off VDD and VSS"
needs = ["build/flow/*.odb", "build/flow/*.def", "build/flow/*.spef", "build/flow/*.tsv", "build/flow/final/*", "build/flow/synth/*", "build/flow/handoff/*"]

[[fault]]
name = "floating_strap"
build = "make -s -f Makefile -f tests/cases/faults/faults.mk plant FAULT=float_supply_strap DB=build/flow/global_place.odb"
command = "make check-flow"
says = "FAIL grid/VDD"
needs = ["build/flow/*.odb", "build/flow/*.def", "build/flow/*.spef", "build/flow/*.tsv", "build/flow/final/*", "build/flow/synth/*", "build/flow/handoff/*"]

[[fault]]
name = "unknown_scan_enable"
patch = "tests/cases/faults/unknown_scan_enable.patch"
command = "make xprop"
says = "xprop: unknown gated clock"
needs = ["build/flow/*.odb", "build/flow/*.def", "build/flow/*.spef", "build/flow/*.tsv", "build/flow/final/*", "build/flow/synth/*", "build/flow/handoff/*"]

[[fault]]
name = "unreset_closed_count"
patch = "tests/cases/faults/unreset_closed_count.patch"
command = "make xprop"
says = "unknown control output"
needs = ["build/flow/*.odb", "build/flow/*.def", "build/flow/*.spef", "build/flow/*.tsv", "build/flow/final/*", "build/flow/synth/*", "build/flow/handoff/*"]

[[fault]]
name = "abstract_missing_port"
build = "make -s build/flow/handoff/vsu.lef && python3 tests/cases/faults/drop_port.py build/flow/handoff/vsu.lef wb_ready"
command = "make check-handoff-abstract"
says = "FAIL ports: 693 signal pins for 694 ports, 1 missing (wb_ready)"
needs = ["build/flow/*.odb", "build/flow/*.def", "build/flow/*.spef", "build/flow/*.tsv", "build/flow/final/*", "build/flow/synth/*", "build/flow/handoff/*"]

[[fault]]
name = "abstract_short_outline"
build = "make -s build/flow/handoff/vsu.lef && python3 tests/cases/faults/damage_view.py build/flow/handoff/vsu.lef outline 2"
command = "make check-handoff-abstract"
says = "FAIL outline: 119.340 x 187.920 um, die 119.340 x 188.460 um"
needs = ["build/flow/*.odb", "build/flow/*.def", "build/flow/*.spef", "build/flow/*.tsv", "build/flow/final/*", "build/flow/synth/*", "build/flow/handoff/*"]

[[fault]]
name = "abstract_turned_pin"
build = "make -s build/flow/handoff/vsu.lef && python3 tests/cases/faults/damage_view.py build/flow/handoff/vsu.lef direction wb_ready"
command = "make check-handoff-abstract"
says = "FAIL directions: 1 pins differ from the netlist (wb_ready OUTPUT)"
needs = ["build/flow/*.odb", "build/flow/*.def", "build/flow/*.spef", "build/flow/*.tsv", "build/flow/final/*", "build/flow/synth/*", "build/flow/handoff/*"]

[[fault]]
name = "abstract_ground_as_power"
build = "make -s build/flow/handoff/vsu.lef && python3 tests/cases/faults/damage_view.py build/flow/handoff/vsu.lef supply VSS"
command = "make check-handoff-abstract"
says = "FAIL supply/VSS: use POWER"
needs = ["build/flow/*.odb", "build/flow/*.def", "build/flow/*.spef", "build/flow/*.tsv", "build/flow/final/*", "build/flow/synth/*", "build/flow/handoff/*"]

[[fault]]
name = "abstract_without_obstructions"
build = "make -s build/flow/handoff/vsu.lef && python3 tests/cases/faults/damage_view.py build/flow/handoff/vsu.lef obstructions"
command = "make check-handoff-abstract"
says = "FAIL obstructions: shapes on routing layers:"
needs = ["build/flow/*.odb", "build/flow/*.def", "build/flow/*.spef", "build/flow/*.tsv", "build/flow/final/*", "build/flow/synth/*", "build/flow/handoff/*"]

[[fault]]
name = "model_missing_port"
build = "make -s build/flow/handoff/vsu_SS.lib && python3 tests/cases/faults/drop_port.py build/flow/handoff/vsu_SS.lib wb_ready"
command = "make check-handoff-models"
says = "FAIL vsu_SS/ports: 693 pins for 694 ports, 1 missing (wb_ready)"
needs = ["build/flow/*.odb", "build/flow/*.def", "build/flow/*.spef", "build/flow/*.tsv", "build/flow/final/*", "build/flow/synth/*", "build/flow/handoff/*"]

[[fault]]
name = "model_turned_pin_tt"
build = "make -s build/flow/handoff/vsu_TT.lib && python3 tests/cases/faults/damage_view.py build/flow/handoff/vsu_TT.lib model_direction wb_ready"
command = "make check-handoff-models"
says = "FAIL vsu_TT/directions: 1 pins differ from the netlist (wb_ready output)"
needs = ["build/flow/*.odb", "build/flow/*.def", "build/flow/*.spef", "build/flow/*.tsv", "build/flow/final/*", "build/flow/synth/*", "build/flow/handoff/*"]

[[fault]]
name = "model_without_ground_ff"
build = "make -s build/flow/handoff/vsu_FF.lib && python3 tests/cases/faults/damage_view.py build/flow/handoff/vsu_FF.lib model_supply VSS"
command = "make check-handoff-models"
says = "FAIL vsu_FF/supplies: supply pins: VDD power"
needs = ["build/flow/*.odb", "build/flow/*.def", "build/flow/*.spef", "build/flow/*.tsv", "build/flow/final/*", "build/flow/synth/*", "build/flow/handoff/*"]
