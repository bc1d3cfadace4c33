# Worst setup endpoints by unit

source $::env(FLOW_DIR)/setup.tcl

foreach variable {DB_FILE SDC_FILE OUTPUT_FILE} {
    if {![info exists ::env($variable)]} { error "report endpoints: $variable is not set" }
}
set count [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 100}]
read_db $::env(DB_FILE)
set block [ord::get_db_block]
set routed [expr {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""}]
if {$routed} { set ::clock_tree_built 1 }
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
# Time on SPEF_FILE where given, else on the placement estimate with ideal clocks
if {$routed} {
    read_spef $::env(SPEF_FILE)
} else {
    estimate_parasitics -placement
}

# The unit of a pin: the first level of its instance's name, or "port" for a port, and the SRAMs' read data named by
# their bank
proc unit {pin} {
    set name [string map {\\ {}} [get_full_name $pin]]
    if {[string first / $name] < 0} { return port }
    set first [lindex [split $name .] 0]
    if {$first eq $name} { return top }
    if {[regexp {^(u_[a-z_]+?)(\d*)\.(u_(bank|desc_bank)\d+)\.u_ram/} $name -> parent index bank]} {
        return "$parent$index.[regsub {\d+$} $bank {}] (SRAM)"
    }
    return $first
}

set ends [find_timing_paths -path_group core_clk -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
if {[llength $ends] == 0} { error "report endpoints: no setup path found" }
set out [open $::env(OUTPUT_FILE) w]
set groups [dict create]
set listed 0
foreach end $ends {
    set start_pin [get_property $end startpoint]
    set end_pin [get_property $end endpoint]
    set slack [get_property $end slack]
    if {![string is double -strict $slack]} { error "report endpoints: no slack at [get_full_name $end_pin]" }
    set key "[unit $start_pin] -> [unit $end_pin]"
    puts $out [format "endpoint %.1f %s %s %s" $slack [string map {" " _} $key] \
        [string map {\\ {}} [get_full_name $start_pin]] [string map {\\ {}} [get_full_name $end_pin]]]
    if {[dict exists $groups $key]} {
        lassign [dict get $groups $key] number worst
        dict set groups $key [list [incr number] [expr {min($worst, $slack)}]]
    } else {
        dict set groups $key [list 1 $slack]
    }
    incr listed
}
foreach key [lsort -command {apply {{a b} {
    upvar groups groups
    expr {[lindex [dict get $groups $b] 0] - [lindex [dict get $groups $a] 0]}
}}} [dict keys $groups]] {
    lassign [dict get $groups $key] number worst
    puts $out [format "group %d %.1f %s" $number $worst $key]
}
puts $out [format "worst_setup_ps %.1f" [worst_slack -max]]
puts $out "endpoints $listed"
close $out
puts "report endpoints: $listed core_clk endpoints in $::env(OUTPUT_FILE)"
