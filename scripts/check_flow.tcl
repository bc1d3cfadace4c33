# Constraints, macros and supplies of a placed flow stage

source $::env(FLOW_DIR)/setup.tcl
set results {}

proc report {name passed detail} {
    lappend ::results $passed
    puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $detail"
}

proc plain {name} { string map {\\ {}} $name }

foreach variable {DB_FILE CHECK_SDC} {
    if {![info exists ::env($variable)]} { error "check flow: $variable is not set" }
}
foreach file [list $::env(DB_FILE) $::env(CHECK_SDC)] {
    if {![file exists $file]} { error "check flow: $file is missing" }
}
read_db $::env(DB_FILE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Record every pattern of the constraints' queries that finds nothing
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::unchecked_$command
    proc ::$command {args} [format {
        set result [::unchecked_%1$s {*}$args]
        set options {}
        set patterns {}
        for {set index 0} {$index < [llength $args]} {incr index} {
            set word [lindex $args $index]
            if {$word in {-filter -of_objects -hsc}} {
                lappend options $word [lindex $args [incr index]]
            } elseif {[string match -* $word]} {
                lappend options $word
            } else {
                lappend patterns {*}$word
            }
        }
        if {"-quiet" in $options} { return $result }
        if {![llength $result]} {
            lappend ::unmatched "%1$s $args"
        } elseif {"-of_objects" ni $options} {
            foreach pattern $patterns {
                if {![llength [::unchecked_%1$s {*}$options [list $pattern]]]} { lappend ::unmatched "%1$s $pattern" }
            }
        }
        return $result
    } $command]
}

# Record the arguments of every path delay bound that the constraints set
set ::max_delays {}
rename ::set_max_delay ::unchecked_set_max_delay
proc ::set_max_delay {args} {
    lappend ::max_delays $args
    return [::unchecked_set_max_delay {*}$args]
}

# Read the mode's constraints, then look for unconstrained endpoints and unclocked registers
set mode [file rootname [file tail $::env(CHECK_SDC)]]
set ::unmatched {}
read_sdc $::env(CHECK_SDC)
report unmatched/$mode [expr {[llength $::unmatched] == 0}] "[llength $::unmatched] queries match nothing [lrange $::unmatched 0 2]"

# Pins with no net, such as SI before the stitch, are open rather than unconstrained
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock }
set counts {endpoints 0 clocks 0}
set listing ""
set endpoints {}
set unread {}
foreach line [split $text \n] {
    if {[string trim $line] eq ""} continue
    if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $line -> count]} {
        dict set counts endpoints $count
        set listing endpoints
    } elseif {[regexp {There (?:is|are) (\d+) register/latch pins? with no clock} $line -> count]} {
        dict set counts clocks $count
        set listing clocks
    } elseif {$listing eq "endpoints" && [regexp {^\s+(\S+)$} $line -> name]} {
        lappend endpoints $name
    } elseif {$listing ne "" && [regexp {^\s+\S+$} $line]} {
    } else {
        lappend unread $line
    }
}
if {[llength $endpoints] != [dict get $counts endpoints]} { lappend unread "listed [llength $endpoints] of [dict get $counts endpoints] endpoints" }
set open 0
set unconstrained {}
foreach name $endpoints {
    set iterm NULL
    if {[regexp {^(.*)/([^/]+)$} $name -> instance pin]} {
        set inst [$block findInst [regsub -all {([\[\]])} $instance {\\\1}]]
        if {$inst eq "NULL"} { set inst [$block findInst $instance] }
        if {$inst ne "NULL"} { set iterm [$inst findITerm $pin] }
    }
    if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} { incr open } else { lappend unconstrained $name }
}
puts "INFO endpoints/$mode: $open open input pins, such as SI before the stitch"
report endpoints/$mode [expr {[llength $unconstrained] == 0 && [dict get $counts clocks] == 0 && [llength $unread] == 0}] \
    "[llength $unconstrained] unconstrained endpoints [lrange $unconstrained 0 2], [dict get $counts clocks] register clock pins without a clock[expr {[llength $unread] ? ", unread: [lindex $unread 0]" : ""}]"

# Check the bound on the Gray bits of the write-queue level. Two successive core_clk samples that agree must hold codes
# between the old and the new level, also after a reset of the fm_clk side changes several bits at once. That needs
# every bit to reach the first synchronizer stages within one core_clk period less their setup and hold windows and
# the skew of both clock trees, each at most the flow's skew target.
set captures {}
foreach inst [$block getInsts] {
    if {[string match *u_sync_gray*stage1_q* [plain [$inst getName]]]} { lappend captures "[plain [$inst getName]]/D" }
}
# The window is the first stage's setup and hold, up to 86.0 and 55.4 ps for SDFHx1_ASAP7_75t_R at SS by the library.
# The period is the level's functional one, from the functional constraints beside the mode's, in every mode.
set sync_window 141.4
set functional [file join [file dirname $::env(CHECK_SDC)] func.sdc]
set stream [open $functional]
set periods [regexp -all -inline -line {^\s*create_clock\s+-name\s+core_clk\s+-period\s+([0-9.]+)\s} [read $stream]]
close $stream
if {[llength $periods] != 2} { error "check flow: $functional gives no single core_clk period" }
set period [lindex $periods 1]
set allowed [expr {$period - $sync_window - 2 * $max_clock_skew}]
set bounds {}
set faults {}
foreach call $::max_delays {
    set value ""
    set targets {}
    set latency 0
    for {set index 0} {$index < [llength $call]} {incr index} {
        set word [lindex $call $index]
        if {$word eq "-to"} {
            foreach object [lindex $call [incr index]] { lappend targets [plain [get_full_name $object]] }
        } elseif {$word in {-from -through}} {
            incr index
        } elseif {$word eq "-ignore_clock_latency"} {
            set latency 1
        } elseif {![string match -* $word]} {
            set value $word
        }
    }
    foreach pin $captures {
        if {[lsearch -exact $targets $pin] < 0} continue
        if {!$latency} { lappend faults "$pin bounded with clock latency" }
        if {![dict exists $bounds $pin] || $value > [dict get $bounds $pin]} { dict set bounds $pin $value }
    }
}
foreach pin $captures {
    if {![dict exists $bounds $pin]} { lappend faults "$pin unbounded" } elseif {[dict get $bounds $pin] > $allowed} {
        lappend faults "$pin at [dict get $bounds $pin]"
    }
}
set largest [expr {[dict size $bounds] ? [tcl::mathfunc::max {*}[dict values $bounds]] : "none"}]
report gray_bound/$mode [expr {[llength $captures] > 0 && [llength $faults] == 0}] [format \
    "%d Gray bits bounded to %s ps, at most %.1f (functional core_clk %.0f less window %.1f and skew 2 x %.0f)%s" \
    [llength $captures] $largest $allowed $period $sync_window $max_clock_skew \
    [expr {[llength $faults] ? ", [llength $faults] faults [lrange $faults 0 2]" : ""}]]

# Check that the macros are fixed, inside the core, on the manufacturing grid, legally oriented and apart
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
set faults {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    lappend macros $inst
    set name [plain [$inst getName]]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "$name is [$inst getPlacementStatus]" }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend faults "$name off the manufacturing grid" }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        lappend faults "$name outside the core"
    }
    set orientation [$inst getOrient]
    set symmetric_x [$master getSymmetryX]
    set symmetric_y [$master getSymmetryY]
    if {($orientation in {MX R180} && !$symmetric_x) || ($orientation in {MY R180} && !$symmetric_y) || $orientation ni {R0 MX MY R180}} {
        lappend faults "$name in orientation $orientation, which its LEF does not allow"
    }
}
foreach a $macros {
    foreach b $macros {
        if {[$a getId] >= [$b getId]} continue
        set p [$a getBBox]
        set q [$b getBBox]
        if {[$p xMax] > [$q xMin] && [$q xMax] > [$p xMin] && [$p yMax] > [$q yMin] && [$q yMax] > [$p yMin]} {
            lappend faults "[plain [$a getName]] overlaps [plain [$b getName]]"
        }
    }
}
report macros [expr {[llength $macros] > 0 && [llength $faults] == 0}] "[llength $macros] macros, [llength $faults] faults [lrange $faults 0 2]"

# Check every supply pin's net and every grid's joins. Leave the cells' rails to the placement checks, because a
# global placement has not put the cells on rows yet.
set open {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} { lappend open "[plain [$inst getName]]/[[$iterm getMTerm] getName]" }
    }
}
report supply_pins [expr {[llength $open] == 0}] "[llength $open] supply pins off VDD and VSS [lrange $open 0 2]"
foreach net {VDD VSS} {
    set joined [expr {![catch {check_power_grid -net $net -floorplanning} message]}]
    report grid/$net $joined [expr {$joined ? "every shape and pin joined" : $message}]
}

set passed [llength [lsearch -all $results 1]]
set failed [llength [lsearch -all $results 0]]
puts "$passed passed, $failed failed"
if {$failed} { exit 1 }
