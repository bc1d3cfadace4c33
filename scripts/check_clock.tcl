# Clock tree of the routed design against its targets

source $::env(FLOW_DIR)/setup.tcl
set results {}

proc report {name passed detail} {
    lappend ::results $passed
    puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $detail"
}

proc plain {name} { string map {\\ {}} $name }

foreach variable {DB_FILE SDC_FILE} {
    if {![info exists ::env($variable)]} { error "check clock: $variable is not set" }
}
foreach file [list $::env(DB_FILE) $::env(SDC_FILE)] {
    if {![file exists $file]} { error "check clock: $file is missing" }
}
read_db $::env(DB_FILE)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# Extract the routed wires
puts "extracting the routed wires of $::env(DB_FILE)"
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $reports/check_clock.spef
write_spef $spef
read_spef $spef

# Read each sink's rising-edge arrival, early and late, at the slow corner
proc arrivals {clock} {
    set found {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            error "check clock: no arrival at [get_full_name $pin] ('$early', '$late')"
        }
        set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
        dict set found [get_full_name $pin] [list $early $late [expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}]]
    }
    if {![dict size $found]} { error "check clock: $clock reaches no register" }
    return $found
}
set sinks [arrivals core_clk]

# Check that every SRAM clock pin is a core_clk sink
set missing {}
set srams 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr srams
    set name "[plain [$inst getName]]/clk"
    if {![dict exists $sinks $name]} { lappend missing $name }
}
report sram_sinks [expr {$srams > 0 && [llength $missing] == 0}] "$srams SRAM clock pins, [llength $missing] not on core_clk [lrange $missing 0 2]"

# Check skew and insertion delay over all core_clk sinks, from their late arrivals
set late [lmap {name times} $sinks { lindex $times 1 }]
set latest [tcl::mathfunc::max {*}$late]
set earliest [tcl::mathfunc::min {*}$late]
set first ""
set last ""
dict for {name times} $sinks {
    if {[lindex $times 1] == $earliest} { set first $name }
    if {[lindex $times 1] == $latest} { set last $name }
}
set skew [expr {$latest - $earliest}]
report skew [expr {$skew <= $max_clock_skew}] [format "%.1f ps over %d sinks, at most %.0f (earliest %s, latest %s)" \
    $skew [dict size $sinks] $max_clock_skew $first $last]
report insertion [expr {$latest <= $max_insertion}] [format "%.1f ps at the latest sink, at most %.0f" $latest $max_insertion]
set sram_late [lmap {name times} $sinks { if {![lindex $times 2]} continue; lindex $times 1 }]
puts [format "INFO SRAM clock pins arrive from %.1f to %.1f ps, flip-flops from %.1f to %.1f ps" \
    [tcl::mathfunc::min {*}$sram_late] [tcl::mathfunc::max {*}$sram_late] \
    [tcl::mathfunc::min {*}[lmap {name times} $sinks { if {[lindex $times 2]} continue; lindex $times 1 }]] \
    [tcl::mathfunc::max {*}[lmap {name times} $sinks { if {[lindex $times 2]} continue; lindex $times 1 }]]]

# Check the registers on port paths against their clock's mean arrival, midway between early and late, over its
# flip-flops. The reset inputs are left out, because they reach only the reset synchronizers by a bound of their own.
set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs -no_clocks] { get_name $port }] {^(core|fm)_rst_n$}]
set port_registers {}
foreach cell [get_fanout -from [get_ports $inputs] -endpoints_only -only_cells] { dict set port_registers [get_full_name $cell] 1 }
foreach cell [get_fanin -to [all_outputs] -startpoints_only -only_cells] { dict set port_registers [get_full_name $cell] 1 }
foreach clock {core_clk fm_clk} {
    set times [expr {$clock eq "core_clk" ? $sinks : [arrivals $clock]}]
    if {$clock eq "fm_clk"} {
        # The constraints' bound on the Gray bits allows for the skew of both trees up to the target
        set late [lmap {name pair} $times { lindex $pair 1 }]
        set fm_skew [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]
        report skew/fm_clk [expr {$fm_skew <= $max_clock_skew}] [format "%.1f ps over %d sinks, at most %.0f" \
            $fm_skew [dict size $times] $max_clock_skew]
    }
    set middle {}
    dict for {name pair} $times {
        if {[lindex $pair 2]} continue
        dict set middle $name [expr {([lindex $pair 0] + [lindex $pair 1]) / 2.0}]
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $middle]] / [dict size $middle]}]
    set worst 0.0
    set worst_name ""
    set count 0
    dict for {name time} $middle {
        if {![dict exists $port_registers [file dirname $name]]} continue
        incr count
        if {abs($time - $mean) >= $worst} {
            set worst [expr {abs($time - $mean)}]
            set worst_name $name
        }
    }
    report port_registers/$clock [expr {$count > 0 && $worst <= $max_port_register_offset}] [format \
        "%d registers on port paths, farthest %.1f ps from the mean of %.1f ps, at most %.0f (%s)" \
        $count $worst $mean $max_port_register_offset $worst_name]
}

set passed [llength [lsearch -all $results 1]]
set failed [llength [lsearch -all $results 0]]
puts "$passed passed, $failed failed"
if {$failed} { exit 1 }
