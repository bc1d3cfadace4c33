# Room for late changes in the routed design

set corners {SS FF}
source $::env(FLOW_DIR)/setup.tcl

foreach variable {DB_FILE SPEF_FILE CHAINS_FILE} {
    if {![info exists ::env($variable)]} { error "measure room: $variable is not set" }
    if {![file exists $::env($variable)]} { error "measure room: $::env($variable) is missing" }
}
read_db $::env(DB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
read_spef $::env(SPEF_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set radius [expr {round(10.0 * $dbu)}]
set wide_gap_sites 4
set report [open $reports/eco_room.txt w]

proc microns {value} { expr {$value / double($::dbu)} }
proc plain {name} { string map {\\ {}} $name }
proc record {line} {
    puts $line
    puts $::report $line
}

# Index the cells by name and sort out fill
set fill {}
foreach cell $fill_cells { dict set fill $cell 1 }
set by_name {}
foreach inst [$block getInsts] { dict set by_name [plain [$inst getName]] $inst }
proc cells_matching {pattern} {
    set found {}
    dict for {name inst} $::by_name {
        if {[regexp $pattern $name] && ![dict exists $::fill [[$inst getMaster] getName]]} { lappend found $inst }
    }
    return $found
}

# Merge a list of {x0 x1} spans
proc merge {spans} {
    set merged {}
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span x0 x1
        if {[llength $merged] && $x0 <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max([lindex $merged end 1], $x1)}]
        } else {
            lappend merged [list $x0 $x1]
        }
    }
    return $merged
}

# Take sorted, merged holes out of sorted spans
proc subtract {spans holes} {
    set result {}
    foreach span $spans {
        lassign $span x0 x1
        foreach hole $holes {
            lassign $hole h0 h1
            if {$h1 <= $x0 || $h0 >= $x1} continue
            if {$h0 > $x0} { lappend result [list $x0 $h0] }
            set x0 [expr {max($x0, $h1)}]
            if {$x0 >= $x1} break
        }
        if {$x0 < $x1} { lappend result [list $x0 $x1] }
    }
    return $result
}

# Map the rows by their bottom edge
set site_width 0
set row_height 0
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set row_height [$box dy]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set row_base [tcl::mathfunc::min {*}[dict keys $rows]]
set site_area [expr {[microns $site_width] * [microns $row_height]}]

proc rows_between {y0 y1} {
    set found {}
    set y [expr {$::row_base + max(0, ($y0 - $::row_base) / $::row_height) * $::row_height}]
    for {} {$y < $y1} {incr y $::row_height} {
        if {[dict exists $::rows $y]} { lappend found $y }
    }
    return $found
}

# Find the free sites: rows less every cell but fill, and less every macro with its halo
set covers {}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $fill [$master getName]]} continue
    set box [$inst getBBox]
    set grow [expr {[$master isBlock] ? $halo : 0}]
    foreach y [rows_between [expr {[$box yMin] - $grow}] [expr {[$box yMax] + $grow}]] {
        dict lappend covers $y [list [expr {[$box xMin] - $grow}] [expr {[$box xMax] + $grow}]]
    }
}
set free {}
set free_sites 0
dict for {y spans} $rows {
    set holes [expr {[dict exists $covers $y] ? [merge [dict get $covers $y]] : {}}]
    set open [subtract [merge $spans] $holes]
    dict set free $y $open
    foreach span $open { incr free_sites [expr {([lindex $span 1] - [lindex $span 0]) / $site_width}] }
}
record [format "free sites in the core: %d (%.1f um2)" $free_sites [expr {$free_sites * $site_area}]]

# Mark every row span within the radius of a group of cells
proc region {insts} {
    set spans {}
    foreach inst $insts {
        set box [$inst getBBox]
        foreach y [rows_between [expr {[$box yMin] - $::radius - $::row_height}] [expr {[$box yMax] + $::radius}]] {
            set dy [expr {max(0, [$box yMin] - ($y + $::row_height), $y - [$box yMax])}]
            if {$dy > $::radius} continue
            set dx [expr {int(sqrt(double($::radius) * $::radius - double($dy) * $dy))}]
            dict lappend spans $y [list [expr {[$box xMin] - $dx}] [expr {[$box xMax] + $dx}]]
        }
    }
    dict map {y list} $spans { merge $list }
}

# Count the free sites whose centre lies in a region, and those of them in gaps wide enough for a small gate
proc free_in {region} {
    set sites 0
    set wide 0
    set total 0
    dict for {y spans} $region {
        foreach row [dict get $::rows $y] {
            lassign $row x0 x1
            foreach span $spans {
                set overlap [expr {min($x1, [lindex $span 1]) - max($x0, [lindex $span 0])}]
                if {$overlap > 0} { incr total [expr {$overlap / $::site_width}] }
            }
        }
        foreach gap [dict get $::free $y] {
            lassign $gap f0 f1
            set count [expr {($f1 - $f0) / $::site_width}]
            foreach span $spans {
                lassign $span r0 r1
                if {$r1 <= $f0 || $r0 >= $f1} continue
                set first [expr {max(0, int(ceil(double($r0 - $f0) / $::site_width - 0.5)))}]
                set last [expr {min($count - 1, int(floor(double($r1 - $f0) / $::site_width - 0.5)))}]
                if {$last < $first} continue
                incr sites [expr {$last - $first + 1}]
                if {$count >= $::wide_gap_sites} { incr wide [expr {$last - $first + 1}] }
            }
        }
    }
    list $sites $wide $total
}

proc mean_sites {insts} {
    set total 0
    foreach inst $insts { incr total [[$inst getMaster] getWidth] }
    expr {double($total) / $::site_width / max(1, [llength $insts])}
}

# Measure the room around the selectors and the configuration registers
record "\nroom within [microns $radius] um: group, cells, mean cell sites, free sites, um2, sites in gaps of $wide_gap_sites or more, free share"
proc room {group insts} {
    lassign [free_in [region $insts]] sites wide total
    record [format "%-14s %5d %5.1f %6d %7.1f %6d %5.1f%%" $group [llength $insts] [mean_sites $insts] $sites \
        [expr {$sites * $::site_area}] $wide [expr {100.0 * $sites / max(1, $total)}]]
}
set together {}
foreach {group pattern} {u_selector0 {^u_selector0\.} u_selector1 {^u_selector1\.} u_config {^u_config\.}} {
    set insts [cells_matching $pattern]
    room $group $insts
    lappend together {*}$insts
}
room "all three" $together

# Find each writeback slot's own logic, the cells whose fan-in reaches the count registers of that slot alone
set owners {}
set slots [lsort -integer -unique [lmap name [dict keys $by_name] {
    if {![regexp {^u_writeback\.g_slot\[(\d+)\]\.count_r\[} $name -> slot]} continue
    set slot
}]]
foreach slot $slots {
    set nets {}
    foreach flop [cells_matching "^u_writeback\\.g_slot\\\[$slot\\\]\\.count_r\\\["] {
        foreach iterm [$flop getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
        }
    }
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential] || [$master isBlock] || [dict exists $seen $inst]} continue
            dict set seen $inst 1
            dict lappend owners $inst $slot
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
}
set slot_cells {}
dict for {inst owner} $owners {
    if {[llength $owner] == 1 && [string match u_writeback.* [plain [$inst getName]]]} { dict lappend slot_cells $owner $inst }
}
record "\nwriteback slots within [microns $radius] um: slot, own cells, mean cell sites, free sites, um2, sites in gaps of $wide_gap_sites or more, free share"
set together {}
foreach slot $slots {
    set insts [expr {[dict exists $slot_cells $slot] ? [dict get $slot_cells $slot] : {}}]
    room "slot $slot" $insts
    lappend together {*}$insts
}
room "all slots" $together

# Describe the clock leaf that drives a flip-flop
proc leaf_net {inst} { [$inst findITerm CLK] getNet }
proc leaf {net} {
    set name [$net getName]
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    set driver_pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    set sinks [get_cells -of_objects [get_pins -of_objects [get_nets $name] -filter "direction == input"]]
    with_output_to_variable text { report_net -corner SS $name }
    if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} { error "measure room: no load on $name" }
    if {$high eq ""} { set high $low }
    with_output_to_variable text { report_check_types -max_capacitance -max_slew -net $name -corner SS -verbose }
    if {![regexp {max capacitance\s+([0-9.]+)} $text -> load_limit] || ![regexp {max slew\s+([0-9.]+)} $text -> slew_limit]} {
        error "measure room: no load or slew limit on $name"
    }
    set slew 0.0
    set arrival 0.0
    set setup INF
    set hold INF
    foreach sink $sinks {
        foreach pin [get_pins -of_objects $sink] {
            if {[get_property $pin direction] eq "input" && [get_property $pin is_register_clock]} {
                set slew [expr {max($slew, [get_property $pin slew_max])}]
                set arrival [expr {$arrival + [get_property $pin arrival_max_rise] / [llength $sinks]}]
            }
            set late [get_property $pin slack_max]
            set early [get_property $pin slack_min]
            if {[string is double -strict $late] && ($setup eq "INF" || $late < $setup)} { set setup $late }
            if {[string is double -strict $early] && ($hold eq "INF" || $early < $hold)} { set hold $early }
        }
    }
    dict create net $name driver [get_full_name [get_cells -of_objects $driver_pin]] cell [[[$driver getInst] getMaster] getName] \
        sinks [llength $sinks] load $high load_limit $load_limit slew $slew slew_limit $slew_limit arrival $arrival setup $setup hold $hold
}
proc describe {figures} {
    dict with figures {
        format "%-30s %-20s %3d sinks  load %5.2f fF (limit %.0f)  slew %5.1f ps (limit %.0f)  arrival %5.1f ps  setup %6.1f ps  hold %6.1f ps" \
            $net $cell $sinks $load $load_limit $slew $slew_limit $arrival $setup $hold
    }
}

# Read the skew over every core_clk sink from the late arrivals
proc tree_skew {} {
    set arrivals {}
    foreach pin [all_registers -clock core_clk -clock_pins] { lappend arrivals [get_property $pin arrival_max_rise] }
    expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}
}

# Find the largest leaf of flip-flops in the tree, for scale
set largest 0
set leaf_count 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set flops 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} { incr flops }
    }
    if {$flops} {
        incr leaf_count
        set largest [expr {max($largest, $flops)}]
    }
}
record "\nclock leaves of flip-flops: $leaf_count, the largest with $largest flip-flops"

# Read the leaves of the configuration registers on the routed wires
set config_leaves {}
foreach inst [cells_matching {^u_config\.(threshold_q|wq_high_q)\[}] {
    set net [leaf_net $inst]
    if {[lsearch -exact $config_leaves $net] < 0} { lappend config_leaves $net }
}
record [format "\ncore_clk skew on routed wires %.1f ps (tree built to %d ps, routed target %d ps)" [tree_skew] $clock_max_skew $max_clock_skew]
record "configuration leaves, routed wires"
foreach net $config_leaves { record [describe [leaf $net]] }

# Read the leaves of the selectors' and pipelines' stage registers
record "\nstage register leaves, routed wires: unit, leaves, leaves under $largest sinks, sinks min and max, largest load, limit, worst slew"
set fullest {}
foreach {unit pattern} {
    u_selector0 {^u_selector0\.s\d_\w+\[}
    u_selector1 {^u_selector1\.s\d_\w+\[}
    u_pipeline0 {^u_pipeline0\.s\d_\w+\[}
    u_pipeline1 {^u_pipeline1\.s\d_\w+\[}
} {
    set nets {}
    foreach inst [cells_matching $pattern] {
        if {[[$inst getMaster] isSequential]} { dict set nets [leaf_net $inst] 1 }
    }
    set sinks {}
    set spare 0
    set load 0.0
    set limit 0.0
    set slew 0.0
    foreach net [dict keys $nets] {
        set figures [leaf $net]
        if {![llength $sinks] || [dict get $figures sinks] > [tcl::mathfunc::max {*}$sinks]} { dict set fullest $unit $net }
        lappend sinks [dict get $figures sinks]
        if {[dict get $figures sinks] < $largest} { incr spare }
        if {[dict get $figures load] > $load} {
            set load [dict get $figures load]
            set limit [dict get $figures load_limit]
        }
        set slew [expr {max($slew, [dict get $figures slew])}]
    }
    record [format "%-12s %3d leaves  %3d with room  sinks %d to %d  load %.2f fF (limit %.0f)  slew %.1f ps" $unit [dict size $nets] \
        $spare [tcl::mathfunc::min {*}$sinks] [tcl::mathfunc::max {*}$sinks] $load $limit $slew]
}

# Hang scan flip-flops on a leaf, time it, and take them off again. Both sides of the comparison use wires estimated
# from the placement, because the added clock pins have no routed wire.
set flop_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
proc hang {net count} {
    set before [leaf $net]
    set x 0
    set y 0
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] sink_x sink_y
        incr x $sink_x
        incr y $sink_y
        incr sinks
    }
    set x [expr {$x / $sinks}]
    set y [expr {$y / $sinks}]
    set width [$::flop_master getWidth]
    set added {}
    for {set index 0} {$index < $count} {incr index} {
        set flop [odb::dbInst_create $::block $::flop_master eco_room_flop$index]
        $flop setLocation [expr {$x + ($index % 4 - 2) * $width}] [expr {$y + ($index / 4 - 1) * $::row_height}]
        $flop setPlacementStatus PLACED
        [$flop findITerm CLK] connect $net
        lappend added $flop
    }
    estimate_parasitics -placement
    set after [leaf $net]
    set skew [tree_skew]
    foreach flop $added { odb::dbInst_destroy $flop }
    estimate_parasitics -placement
    record "  before [describe $before]"
    record "  after  [describe $after]"
    record [format "  core_clk skew with %d more clock pins %.1f ps" $count $skew]
}

estimate_parasitics -placement
record [format "\ncore_clk skew on estimated wires %.1f ps" [tree_skew]]
record "configuration leaves, estimated wires, without and with 12 more SDFHx1 clock pins"
foreach net $config_leaves { hang $net 12 }
record "fullest stage register leaf of each unit, estimated wires, without and with one flip-flop a selector and two a pipeline"
foreach {unit count} {u_selector0 1 u_selector1 1 u_pipeline0 2 u_pipeline1 2} {
    record $unit
    hang [dict get $fullest $unit] $count
}

# Find the chain that would take the new flip-flops of each place: that of the nearest chain flip-flop
set chain_of {}
set lengths {}
set chains [open $::env(CHAINS_FILE)]
while {[gets $chains line] >= 0} {
    lassign [split $line \t] chain name
    if {![dict exists $by_name $name]} { error "measure room: chain flip-flop $name is not in the design" }
    dict set chain_of $name $chain
    dict incr lengths $chain
}
close $chains
set grown $lengths
record "\nscan chains: place, new flip-flops, nearest chain flip-flop, chain, length before"
foreach {place pattern flops} {
    u_config.threshold_q {^u_config\.threshold_q\[} 12
    u_selector0 {^u_selector0\.s3_\w+\[} 1
    u_selector1 {^u_selector1\.s3_\w+\[} 1
    u_pipeline0 {^u_pipeline0\.s[12]_weight_q\[} 2
    u_pipeline1 {^u_pipeline1\.s[12]_weight_q\[} 2
} {
    set x 0
    set y 0
    set members [cells_matching $pattern]
    foreach inst $members {
        lassign [$inst getLocation] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
    }
    set x [expr {$x / [llength $members]}]
    set y [expr {$y / [llength $members]}]
    set nearest ""
    set nearby {}
    dict for {name chain} $chain_of {
        lassign [[dict get $by_name $name] getLocation] flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $name
            set best $distance
        }
        if {$distance <= $radius} { dict set nearby $chain 1 }
    }
    set chain [dict get $chain_of $nearest]
    dict incr grown $chain $flops
    record [format "%-22s %3d  %-50s chain %2d  %d  (chains within %.0f um: %s)" $place $flops $nearest $chain \
        [dict get $lengths $chain] [microns $radius] [lsort -integer [dict keys $nearby]]]
}
record "chain lengths before and after"
dict for {chain length} $lengths {
    if {[dict get $grown $chain] != $length} { record [format "chain %2d %d -> %d" $chain $length [dict get $grown $chain]] }
}
proc spread {lengths} {
    set core [lmap {chain length} $lengths { if {$chain >= $::core_chains} continue; set length }]
    list [tcl::mathfunc::min {*}$core] [tcl::mathfunc::max {*}$core]
}
lassign [spread $lengths] shortest longest
record "core_clk chains before: $shortest to $longest"
lassign [spread $grown] shortest longest
record "core_clk chains after: $shortest to $longest, spread [expr {$longest - $shortest}]"
close $report
