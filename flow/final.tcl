# Final views

# Check antennas, fill the rows, and write the final database, DEF, netlist and parasitics
proc write_final_views {} {
    global reports results design fill_cells platform

    # The kit's LEF states no antenna rules and the kit has no diode cell, so a violation can only come from a
    # changed kit, and the stage stops on it instead of guessing a repair.
    set antennas [check_antennas -report_file $reports/antennas.txt]
    if {$antennas} { error "finish: $antennas antenna violations, see $reports/antennas.txt" }

    # Decap cells carry metal that can break spacing to routed wires, so only plain fillers go in
    filler_placement $fill_cells
    global_connect
    check_placement -verbose

    set final $results/final
    file mkdir $final
    write_db $final/$design.odb
    write_def $final/$design.def
    write_verilog -remove_cells $fill_cells $final/$design.v
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $final/$design.spef
    read_spef $final/$design.spef
    write_timing final
}
