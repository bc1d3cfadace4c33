# Stand-alone constraints of one mode

foreach variable {DESIGN_NAME SDC_FILE DEF_FILE SPEF_FILE CORNER KIT_LEFS KIT_LIBS OUTPUT_FILE REFERENCE_FILE} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} { error "handoff: $variable is not set" }
}
set sdc [file normalize $::env(SDC_FILE)]
foreach file [list $sdc $::env(DEF_FILE) $::env(SPEF_FILE) {*}$::env(KIT_LEFS) {*}$::env(KIT_LIBS)] {
    if {![file exists $file]} { error "handoff: $file is missing" }
}

# Read the routed layout with the libraries of one corner. This runs in OpenROAD on the DEF, as the sign-off's timing
# does, so that the project SDC picks the same reference registers as there.
suppress_message STA 1212
foreach lib $::env(KIT_LIBS) { read_liberty $lib }
foreach lef $::env(KIT_LEFS) { read_lef $lef }
read_def $::env(DEF_FILE)
read_spef $::env(SPEF_FILE)

namespace eval handoff {
    variable sdc $::sdc
    variable commands {}
    variable queries {}
    variable references {}
}

# Wrap a command so that each call made by the project SDC itself is noted with its line
proc handoff::wrap {command note} {
    rename ::$command ::handoff::original_$command
    proc ::$command {args} [string map [list @COMMAND@ $command @NOTE@ $note] {
        set frame [info frame -1]
        set result [uplevel 1 [linsert $args 0 ::handoff::original_@COMMAND@]]
        if {[dict get $frame type] eq "source" && [dict get $frame file] eq $::handoff::sdc} {
            ::handoff::@NOTE@ [dict get $frame line] @COMMAND@ $args $result
        }
        return $result
    }]
}

proc handoff::constraint {line command words result} {
    variable commands
    lappend commands [list $line $command $words]
}

proc handoff::query {line command words result} {
    variable queries
    if {$result ne ""} { dict set queries $result [list $command {*}$words] }
}

set constraint_commands {
    set_cmd_units set_units create_clock create_generated_clock set_clock_groups set_clock_uncertainty
    set_clock_latency set_clock_transition set_propagated_clock set_timing_derate set_case_analysis set_load
    set_driving_cell set_input_transition set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
    set_multicycle_path set_disable_timing set_max_transition set_max_capacitance set_max_fanout set_sense
    set_clock_gating_check set_data_check
}
set query_commands {
    get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins get_libs all_inputs all_outputs
    all_clocks all_registers
}
foreach command $constraint_commands { handoff::wrap $command constraint }
foreach command $query_commands { handoff::wrap $command query }

# Read the project SDC as the sign-off does, with the tree built
puts "handoff: reading $::env(SDC_FILE)"
set ::clock_tree_built 1
uplevel #0 [list source $sdc]

# Check that every command line of the project SDC was noted, so that none is silently left out
set source_lines [split [read [set channel [open $sdc]]] "\n"]
close $channel
set noted [lsort -unique -integer [lmap entry $handoff::commands { lindex $entry 0 }]]
set skipped {}
set number 0
foreach text $source_lines {
    incr number
    if {![regexp {^\s*([A-Za-z_][\w:]*)} $text -> word]} continue
    if {$word in {set if else elseif source foreach for while proc}} continue
    if {$number ni $noted} { lappend skipped "line $number: $word" }
}
if {[llength $skipped]} { error "handoff: commands of $::env(SDC_FILE) with no stand-alone form: [join $skipped {; }]" }

# Format a number without trailing zeros
proc handoff::number {value} {
    if {[regexp {^-?\d+(\.\d{1,4})?$} $value]} { return $value }
    set text [format %.4f $value]
    if {[string first . $text] >= 0} { set text [string trimright [string trimright $text 0] .] }
    expr {$text eq "-0" ? "0" : $text}
}

proc handoff::quote {text} {
    if {[regexp {^[-\w.:/]+$} $text]} { return $text }
    if {![info complete $text] || [string match {*[{}]*} $text]} { error "handoff: cannot quote '$text'" }
    return "{$text}"
}

# Write objects by name where no query of the project SDC returned exactly them
proc handoff::objects {value} {
    set queries {Port get_ports Pin get_pins Instance get_cells Net get_nets Clock get_clocks}
    set kinds [lsort -unique [lmap item $value {
        if {![regexp {^_[0-9a-f]+_p_(\w+)$} $item -> kind]} { return "" }
        set kind
    }]]
    if {[llength $kinds] != 1 || ![dict exists $queries $kinds]} { return "" }
    set names [lmap item $value { get_full_name $item }]
    return "\[[dict get $queries $kinds] [quote $names]\]"
}

proc handoff::word {value} {
    variable queries
    if {[dict exists $queries $value]} {
        return "\[[join [lmap item [dict get $queries $value] { word $item }]]\]"
    }
    if {[string is double -strict $value]} { return [number $value] }
    set objects [objects $value]
    if {$objects ne ""} { return $objects }
    if {[regexp {_p_\w+} $value]} { error "handoff: cannot write '$value' as SDC" }
    return [quote $value]
}

# Measure the rising-edge arrival of a clock at a register pin, early or late, from the clock's edge
proc handoff::arrival {pin clock side} {
    set property [expr {$side eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]
    set time [get_property $pin $property]
    if {![string is double -strict $time]} { error "handoff: no $clock arrival at [get_full_name $pin]" }
    set clock [lindex [get_clocks $clock] 0]
    expr {$time - [sta::time_sta_ui [lindex [$clock waveform] 0]]}
}

# Turn a port delay with a reference pin into a plain delay on the same clock, shifted by the pin's clock arrival
proc handoff::port_delay {command words} {
    variable references
    set flags {}
    set clock ""
    set pin ""
    set positional {}
    for {set index 0} {$index < [llength $words]} {incr index} {
        set item [lindex $words $index]
        switch -- $item {
            -clock { set clock [lindex $words [incr index]] }
            -reference_pin { set pin [lindex $words [incr index]] }
            default { if {[string match -* $item] && ![string is double -strict $item]} { lappend flags $item } else { lappend positional $item } }
        }
    }
    if {$pin eq ""} { return [list "$command [join [lmap item $words { word $item }]]"] }
    if {"-clock_fall" in $flags} { error "handoff: $command with -clock_fall and -reference_pin" }
    lassign $positional delay objects
    set sides [lmap side {max min} { if {"-$side" in $flags} { set side } else continue }]
    if {![llength $sides]} { set sides {max min} }
    set flags [lmap flag $flags { if {$flag in {-max -min}} continue; set flag }]
    set clock_name [get_name [lindex [get_clocks $clock] 0]]
    dict set references $clock_name $pin
    set lines {}
    foreach side $sides {
        set shift [arrival $pin $clock_name $side]
        set value [expr {$command eq "set_input_delay" ? $delay + $shift : $delay - $shift}]
        lappend lines "$command -clock $clock_name [join $flags] -$side [number [format %.3f $value]] [word $objects]"
    }
    return [lmap line $lines { regsub -all {\s+} $line " " }]
}

# Find the comment that belongs to a source line: the nearest comment lines above it within its paragraph
proc handoff::comment {line} {
    upvar #0 source_lines source_lines
    set index [expr {$line - 2}]
    while {$index >= 0 && [string trim [lindex $source_lines $index]] ne "" && ![string match #* [string trim [lindex $source_lines $index]]]} {
        incr index -1
    }
    set last $index
    while {$index >= 0 && [string match #* [string trim [lindex $source_lines $index]]]} { incr index -1 }
    set paragraph $index
    while {$paragraph >= 0 && [string trim [lindex $source_lines $paragraph]] ne ""} { incr paragraph -1 }
    if {$index == $last} { return [list $paragraph {}] }
    return [list $paragraph [lrange $source_lines [expr {$index + 1}] $last]]
}

# Write the commands in the order of the project SDC, each group under its comment
set title [string trimleft [lindex $source_lines 0] "# "]
set text [list "# $title for integration" ""]
lappend text "# Written from $::env(SDC_FILE) on the routed layout [file tail $::env(DEF_FILE)] and its parasitics, with the port" \
    "# budgets resolved at $::env(CORNER). Time it with the libraries of that corner."
set previous_paragraph ""
set written_comments {}
set explained 0
foreach entry $handoff::commands {
    lassign $entry line command words
    if {$command in {set_input_delay set_output_delay}} {
        set lines [handoff::port_delay $command $words]
    } elseif {$command eq "set_cmd_units"} {
        set lines [list "set_units [join [lmap item $words { handoff::word $item }]]"]
    } else {
        set lines [list "$command [join [lmap item $words { handoff::word $item }]]"]
    }
    lassign [handoff::comment $line] paragraph comment
    set new_paragraph [expr {$paragraph ne $previous_paragraph}]
    if {[dict size $handoff::references] && !$explained} {
        lappend text "" "@PORT_DELAYS@"
        set explained 1
        set new_paragraph 1
    }
    if {$new_paragraph} { lappend text "" }
    if {[llength $comment] && [list $paragraph $comment] ni $written_comments} {
        lappend text {*}$comment
        lappend written_comments [list $paragraph $comment]
    }
    lappend text {*}$lines
    set previous_paragraph $paragraph
}

# Explain the port delays ahead of the first one, naming each reference register and its arrivals
set explanation [list \
    "# Port budgets count from the mean clock arrival at the registers. Each input delay below adds, and each output" \
    "# delay subtracts, the rising-edge arrival of its clock at the register nearest that mean in the routed tree at" \
    "# $::env(CORNER), the late arrival for -max and the early one for -min, which is how the project SDC times them." \
    "# The clocks stay the block's own propagated clocks instead of virtual ones, so that a top-level run keeps their" \
    "# names, uncertainties and exceptions and needs no latency restated after its clock tree is built."]
dict for {clock pin} $handoff::references {
    lappend explanation [format "#   %-8s %s, early %.3f ps, late %.3f ps" $clock [get_full_name $pin] \
        [handoff::arrival $pin $clock min] [handoff::arrival $pin $clock max]]
}
set at [lsearch -exact $text "@PORT_DELAYS@"]
if {$at >= 0} { set text [lreplace $text $at $at {*}$explanation] }

# Write the file and name the reference registers in the log
set channel [open $::env(OUTPUT_FILE).new w]
puts $channel [join $text "\n"]
close $channel
file rename -force $::env(OUTPUT_FILE).new $::env(OUTPUT_FILE)
puts "handoff: wrote $::env(OUTPUT_FILE), [llength $handoff::commands] commands of $::env(SDC_FILE)"
dict for {clock pin} $handoff::references {
    puts [format "handoff: %s budgets from %s, early %.3f ps, late %.3f ps" $clock [get_full_name $pin] \
        [handoff::arrival $pin $clock min] [handoff::arrival $pin $clock max]]
}

# Record the slack and the unconstrained endpoints under the project SDC, for the read-back check
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained [sta::redirect_string_end]
set setup [worst_slack -max]
set hold [worst_slack -min]
set channel [open $::env(REFERENCE_FILE) w]
puts $channel [format "corner %s\nsetup_ps %.3f\nhold_ps %.3f" $::env(CORNER) $setup $hold]
foreach {match name} [regexp -all -inline -line {^\s+(\S+)$} $unconstrained] { puts $channel "unconstrained $name" }
close $channel
puts [format "handoff: project SDC at %s, setup slack %.3f ps, hold slack %.3f ps" $::env(CORNER) $setup $hold]
