# Hand-off constraints against the routed netlist

set results {}

proc report {name passed detail} {
    lappend ::results $passed
    puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $detail"
}

proc first {names} { expr {[llength $names] ? " ([join [lrange $names 0 4] {, }])" : ""} }

proc finish {} {
    set passed [llength [lsearch -all $::results 1]]
    set failed [llength [lsearch -all $::results 0]]
    puts "$passed passed, $failed failed"
    exit [expr {$failed > 0}]
}

foreach variable {DESIGN_NAME NETLIST_FILE SPEF_FILE SDC_FILE CORNER KIT_LIBS REFERENCE_FILE} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} { error "check constraints: $variable is not set" }
}
set sdc $::env(SDC_FILE)
set corner $::env(CORNER)
set mode [file rootname [file tail $sdc]]
foreach file [list $sdc $::env(NETLIST_FILE) $::env(SPEF_FILE) $::env(REFERENCE_FILE) {*}$::env(KIT_LIBS)] {
    if {![file exists $file]} { error "check constraints: $file is missing" }
}

# Split the file into commands and check that each one, and each query inside it, is plain SDC. Braced words are
# literal, so only what stands outside them can hold a variable or an expansion.
set sdc_commands {
    create_clock create_generated_clock current_design group_path set_case_analysis set_clock_gating_check
    set_clock_groups set_clock_latency set_clock_sense set_clock_transition set_clock_uncertainty set_data_check
    set_disable_timing set_drive set_driving_cell set_false_path set_fanout_load set_ideal_latency set_ideal_network
    set_ideal_transition set_input_delay set_input_transition set_load set_logic_dc set_logic_one set_logic_zero
    set_max_capacitance set_max_delay set_max_fanout set_max_time_borrow set_max_transition set_min_delay
    set_min_pulse_width set_multicycle_path set_output_delay set_propagated_clock set_sense set_timing_derate
    set_units all_clocks all_inputs all_outputs all_registers get_cells get_clocks get_lib_cells get_lib_pins
    get_libs get_nets get_pins get_ports
}
set channel [open $sdc]
set text [read $channel]
close $channel
set foreign {}
set command ""
set count 0
foreach line [split $text "\n"] {
    if {$command eq "" && [regexp {^\s*(#|$)} $line]} continue
    append command $line "\n"
    if {[string index $line end] eq "\\" || ![info complete $command]} continue
    incr count
    set bare [regsub -all {\{[^{}]*\}} $command {{}}]
    regexp {^\s*(\S+)} $command -> head
    foreach word [list $head {*}[lmap {match word} [regexp -all -inline {\[\s*([^\s\]]+)} $bare] { set word }]] {
        if {$word ni $sdc_commands} { lappend foreign $word }
    }
    if {[regexp {\$|\{\*\}|::} $bare]} { lappend foreign "substitution in '[string trim $command]'" }
    set command ""
}
report $mode/plain [expr {$count > 0 && ![llength $foreign]}] \
    "$count commands, [llength $foreign] beyond plain SDC[first [lsort -unique $foreign]]"
set install [regexp -all -inline -line {^.*/opt/signoff.*$} $text]
report $mode/install [expr {![llength $install]}] "[llength $install] lines name the sign-off install"

# Link the netlist on the kit's cells of one corner and read its parasitics
suppress_msg 1212
foreach lib $::env(KIT_LIBS) { read_liberty $lib }
read_verilog $::env(NETLIST_FILE)
link_design $::env(DESIGN_NAME)
read_spef $::env(SPEF_FILE)

# Read the constraints, holding any error or warning against them
puts "reading $sdc"
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} failure]
set messages [sta::redirect_string_end]
if {$failed} { append messages "\n$failure" }
set problems [regexp -all -inline -line {^.*(?:Error|Warning|error).*$} $messages]
report $mode/read [expr {!$failed && ![llength $problems]}] \
    "[expr {$failed ? "stopped" : "read"}], [llength $problems] errors and warnings[first $problems]"
if {$failed} finish

# Compare the unconstrained endpoints with those of the project SDC on the same layout
set reference {}
set channel [open $::env(REFERENCE_FILE)]
while {[gets $channel line] >= 0} {
    lassign $line key value
    dict lappend reference $key $value
}
close $channel
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set listing [sta::redirect_string_end]
set unconstrained [lmap {match name} [regexp -all -inline -line {^\s+(\S+)$} $listing] { set name }]
set expected [expr {[dict exists $reference unconstrained] ? [dict get $reference unconstrained] : {}}]
set lost [lmap name $unconstrained { if {$name in $expected} continue; set name }]
report $mode/endpoints [expr {![llength $lost]}] \
    "[llength $unconstrained] unconstrained endpoints, [llength $expected] under the project SDC, [llength $lost] lost[first $lost]"

# Report the worst slack, and hold it to the project SDC's at the corner where that was measured
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "INFO %s %s setup slack %.3f ps, hold slack %.3f ps" $mode $corner $setup $hold]
if {[dict get $reference corner] eq $corner} {
    set setup_gap [expr {$setup - [dict get $reference setup_ps]}]
    set hold_gap [expr {$hold - [dict get $reference hold_ps]}]
    report $mode/slack [expr {abs($setup_gap) <= 1.0 && abs($hold_gap) <= 1.0}] [format \
        "setup %+.3f ps and hold %+.3f ps from the project SDC at %s, at most 1 ps" $setup_gap $hold_gap $corner]
}

finish
