# Shared steps of the ECO stages

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set new_cells {}
set touched_nets {}
set eco_notes {}

# Record the start cells, chains and registers, and open the incremental route
proc begin_eco {revision} {
    global block start_cells chains registers eco_prefix
    set eco_prefix ${revision}_

    # Record every start cell's master and place
    set start_cells {}
    foreach inst [$block getInsts] {
        dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }

    # Index the registers by their RTL names, such as u_selector0.s3_way_dirty_q[3]
    set registers {}
    foreach inst [$block getInsts] {
        if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [plain_name $inst] -> register]} { dict set registers $register $inst }
    }

    # Read the chains in scan order
    set chains {}
    set stream [open $::env(START_CHAINS)]
    foreach line [split [string trim [read $stream]] \n] {
        lassign [split $line \t] index name
        dict lappend chains $index $name
    }
    close $stream
    puts "eco: [dict size $start_cells] start cells, [dict size $registers] registers, [dict size $chains] scan chains"

    remove_fillers
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    set_global_routing_layer_adjustment $::signal_layers $::routing_adjustment
    global_route -start_incremental
}

proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

# Find a register by its RTL name
proc register {name} {
    if {![dict exists $::registers $name]} { error "eco: the start database has no register $name" }
    return [dict get $::registers $name]
}

proc output_net {inst} {
    return [[$inst findITerm QN] getNet]
}

# Output net of a register, or of one bit of it. Every flip-flop has QN alone, so it carries the complement.
proc qn {name {bit {}}} {
    if {$bit ne ""} { append name "\[$bit\]" }
    return [output_net [register $name]]
}

proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        touch_net $old
    }
    $iterm connect $net
    touch_net $net
}

proc touch_net {net} {
    if {[lsearch -exact $::touched_nets $net] < 0} { lappend ::touched_nets $net }
}

# Name a new net apart from the cell that drives it, since Verilog keeps the two in one name space
proc new_net {name} {
    return [odb::dbNet_create $::block $::eco_prefix${name}_net]
}

# Add a cell with its pins on the given nets ({A net B net ...})
proc add_cell {master name pins} {
    set lib_master [[ord::get_db] findMaster $master]
    if {$lib_master eq "NULL"} { error "eco: no master $master" }
    set inst [odb::dbInst_create $::block $lib_master $::eco_prefix$name]
    foreach {pin net} $pins { connect_pin $inst $pin $net }
    lappend ::new_cells $inst
    return $inst
}

# Add a gate and return the net on its output
proc gate {master name inputs} {
    set net [new_net $name]
    add_cell $master $name [concat $inputs [list Y $net]]
    return $net
}

# Return the output of a start cell of the same function on the same input nets, such as an AND4 of four address bits,
# or a new gate's output
proc shared_gate {master name inputs} {
    regexp {^([A-Z]+[0-9]*)x} $master -> function
    set wanted [lsort [dict values $inputs]]
    foreach iterm [[lindex $inputs 1] getITerms] {
        set inst [$iterm getInst]
        if {![string match ${function}x* [[$inst getMaster] getName]] || ![dict exists $::start_cells [$inst getName]]} continue
        set nets {}
        set output ""
        foreach pin [$inst getITerms] {
            if {[$pin getNet] eq "NULL" || [[$pin getNet] isSpecial]} continue
            if {[$pin isOutputSignal]} { set output [$pin getNet] } else { lappend nets [$pin getNet] }
        }
        if {$output ne "" && [lsort $nets] eq $wanted} { return $output }
    }
    return [gate $master $name $inputs]
}

# Return a net with the complement of a net: the input of the inverter that drives it, the output of an inverter
# that it drives, or a new inverter's output
proc inverted {net name} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match INVx* [[$inst getMaster] getName]]} continue
        if {[$iterm isOutputSignal]} {
            set other [[$inst findITerm A] getNet]
        } else {
            set other [[$inst findITerm Y] getNet]
        }
        if {$other ne "NULL" && ![$other isSpecial]} { return $other }
    }
    return [gate INVx1_ASAP7_75t_R $name [list A $net]]
}

# A buffer whose loads are all scan inputs or scan outputs carries the chain alone
proc scan_only {iterm} {
    if {[[$iterm getMTerm] getName] eq "SI"} { return 1 }
    set inst [$iterm getInst]
    if {![string match BUFx* [[$inst getMaster] getName]]} { return 0 }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach bterm [$net getBTerms] { if {![string match scan_out* [$bterm getName]]} { return 0 } }
    foreach sink [$net getITerms] {
        if {![$sink isOutputSignal] && ![scan_only $sink]} { return 0 }
    }
    return 1
}

# Loads of a net that take its value into logic. Scan inputs, and buffers that lead only to them, are left out.
proc functional_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && ![scan_only $iterm]} { lappend sinks $iterm }
    }
    if {[llength [$net getBTerms]]} { error "eco: [$net getName] drives a port" }
    return $sinks
}

# Move the functional loads of a register's output to a new net, so that a gate can sit between them
proc move_sinks {from to} {
    set sinks [functional_sinks $from]
    if {![llength $sinks]} { error "eco: [$from getName] has no functional load to move" }
    foreach iterm $sinks { connect_pin [$iterm getInst] [[$iterm getMTerm] getName] $to }
    return [llength $sinks]
}

# Add a scan flip-flop under a register name of synthesis, on the clock of a register beside it in the RTL. Its
# clock, scan enable and chain are joined once it is placed.
proc add_flop {register sibling d_net} {
    set reference [register $sibling]
    regexp {_ASAP7_75t_([A-Z]+)$} [[$reference getMaster] getName] -> flavor
    set lib_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_$flavor]
    set inst [odb::dbInst_create $::block $lib_master $register]
    set q_net [new_net [string trim [regsub -all {[^A-Za-z0-9]+} [regsub {\$_.*$} [plain_name $inst] {}] _] _]]
    connect_pin $inst D $d_net
    connect_pin $inst QN $q_net
    lappend ::new_cells $inst
    lappend ::new_flops [list $inst $reference]
    dict set ::registers [regsub {\$_.*$} [plain_name $inst] {}] $inst
    return $inst
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Put each new cell at the centre of the pins that it connects to, leaving out clocks and scan. Cells that reach only
# other new cells wait for those, and then every new cell moves to its centre again until the places settle. A new
# flip-flop can instead stand beside the register that it copies (anchor_flops), so that it stays near that clock leaf.
proc place_new_cells {{anchor_flops 0}} {
    set anchored {}
    if {$anchor_flops} {
        foreach entry $::new_flops {
            lassign $entry flop reference
            $flop setLocation {*}[$reference getLocation]
            $flop setPlacementStatus PLACED
            lappend anchored $flop
        }
    }
    set waiting {}
    foreach inst $::new_cells { if {[lsearch -exact $anchored $inst] < 0} { lappend waiting $inst } }
    set free $waiting
    for {set pass 0} {$pass < 20 && [llength $waiting]} {incr pass} {
        set later {}
        foreach inst $waiting {
            if {![move_to_centre $inst]} { lappend later $inst }
        }
        set waiting $later
    }
    if {[llength $waiting]} { error "eco: no place found for [llength $waiting] new cells" }
    for {set pass 0} {$pass < 20} {incr pass} {
        foreach inst $free { move_to_centre $inst }
    }
}

proc move_to_centre {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [lsearch {CLK SE SI} [[$iterm getMTerm] getName]] >= 0} continue
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst || ![$peer isPlaced] || [[$other getMTerm] getName] eq "SI"} continue
            lassign [centre $peer] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} { return 0 }
    set x [expr {round(double([tcl::mathop::+ {*}$xs]) / [llength $xs])}]
    set y [expr {round(double([tcl::mathop::+ {*}$ys]) / [llength $ys])}]
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    return 1
}

# Follow a clock pin up through buffers and inverters to the clock gate or port that it hangs on. With ports_only,
# go on through clock gates too.
proc clock_source {iterm {ports_only 0}} {
    for {set depth 0} {$depth < 40} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV)} $master]} {
            set iterm [$inst findITerm A]
        } elseif {$ports_only && [string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
        } else {
            return [$inst getName]
        }
    }
    return ""
}

proc distance {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Join each new flip-flop to the clock leaf and scan enable of the nearest flip-flop behind the same clock gate, and
# into the nearest chain of its clock by breaking one scan link. With balance, it goes into the nearest of the
# shortest chains of its clock instead, to keep the chain lengths even.
proc join_flops {{balance 0}} {
    global block chains registers
    set sources {}
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && [lsearch -exact $::new_cells $inst] < 0} { lappend flops $inst }
    }
    set chained {}
    dict for {index names} $chains {
        foreach name $names { dict set chained $name $index }
    }

    foreach entry $::new_flops {
        lassign $entry flop reference
        set gate [clock_source [$reference findITerm CLK]]
        set port [clock_source [$reference findITerm CLK] 1]

        # Find the nearest flip-flop behind the same gate, and the nearest one in a chain of the same clock
        set nearest ""
        set nearest_chained ""
        foreach other $flops {
            set clock_net [[$other findITerm CLK] getNet]
            if {![dict exists $sources $clock_net]} {
                dict set sources $clock_net [list [clock_source [$other findITerm CLK]] [clock_source [$other findITerm CLK] 1]]
            }
            lassign [dict get $sources $clock_net] other_gate other_port
            set gap [distance $flop $other]
            if {$other_gate eq $gate && ($nearest eq "" || $gap < $nearest_gap)} {
                set nearest $other
                set nearest_gap $gap
            }
            if {$other_port ne $port || ![dict exists $chained [plain_name $other]]} continue
            set length [expr {$balance ? [llength [dict get $chains [dict get $chained [plain_name $other]]]] : 0}]
            if {$nearest_chained eq "" || $length < $chained_length || ($length == $chained_length && $gap < $chained_gap)} {
                set nearest_chained $other
                set chained_gap $gap
                set chained_length $length
            }
        }
        if {$nearest eq "" || $nearest_chained eq ""} { error "eco: no flip-flop on the clock of [plain_name $flop]" }
        connect_pin $flop CLK [[$nearest findITerm CLK] getNet]
        connect_pin $flop SE [[$nearest findITerm SE] getNet]

        # Put the new flip-flop ahead of the chained one. Every stage inverts, and the chain list gives the length.
        set next_si [$nearest_chained findITerm SI]
        set previous [$next_si getNet]
        connect_pin $nearest_chained SI [output_net $flop]
        connect_pin $flop SI $previous
        set index [dict get $chained [plain_name $nearest_chained]]
        set names [dict get $chains $index]
        set position [lsearch -exact $names [plain_name $nearest_chained]]
        dict set chains $index [linsert $names $position [plain_name $flop]]
        dict set chained [plain_name $flop] $index
        puts [format "eco: %s on %s (as %s), scan enable %s, chain %s ahead of %s" [plain_name $flop] \
            [[[$flop findITerm CLK] getNet] getName] [plain_name $nearest] [[[$flop findITerm SE] getNet] getName] \
            $index [plain_name $nearest_chained]]
    }
}

# Legalize the new cells with every start cell locked, so that only new cells move
proc legalize_new_cells {} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::start_cells [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement
}

# Start cells that drive the new cells' data pins, and those that the new cells drive up to the next registers, by
# plain name. Clock and scan drivers stay out, so that the clock tree is never changed.
proc changed_cone {} {
    set cone {}
    foreach inst $::new_cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] || $net eq "NULL" || [$net isSpecial]} continue
            if {[lsearch {CLK SE SI} [[$iterm getMTerm] getName]] >= 0} continue
            foreach source [$net getITerms] {
                if {[$source isOutputSignal] && [dict exists $::start_cells [[$source getInst] getName]]} {
                    dict set cone [plain_name [$source getInst]] [$source getInst]
                }
            }
        }
    }
    set queue $::new_cells
    while {[llength $queue]} {
        set inst [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL"} continue
            foreach sink [$net getITerms] {
                set peer [$sink getInst]
                if {[$sink isOutputSignal] || [dict exists $cone [plain_name $peer]]} continue
                if {![dict exists $::start_cells [$peer getName]] || [regexp {^(SDF|DFF|ICG|fakeram)} [[$peer getMaster] getName]]} continue
                dict set cone [plain_name $peer] $peer
                lappend queue $peer
            }
        }
    }
    foreach inst $::new_cells { dict set cone [plain_name $inst] $inst }
    return $cone
}

# Repair slew and load on the placement, with every start cell held in place and size, so that repair can only size
# the new cells and buffer their nets. The buffers count as new cells.
proc repair_new_logic {} {
    set held {}
    foreach inst [$::block getInsts] {
        if {[dict exists $::start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setDoNotTouch 1
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    estimate_parasitics -placement
    repair_design
    foreach inst $held {
        $inst setDoNotTouch 0
        $inst setPlacementStatus PLACED
    }
    foreach inst [$::block getInsts] {
        if {![dict exists $::start_cells [$inst getName]] && [lsearch -exact $::new_cells $inst] < 0} {
            $inst rename $::eco_prefix[$inst getName]
            lappend ::new_cells $inst
        }
    }
    foreach inst $::new_cells { touch_net_pins $inst }
    legalize_new_cells
}

# Swap the RVT and LVT cells of late paths through the changed logic, and the flip-flops that start them, to SLVT. A
# swap keeps the footprint, pins and wires, so no cell moves and nothing is routed again.
proc speed_up_changed_cones {margin} {
    set cone [changed_cone]
    set swaps 0
    for {set round 0} {$round < 20} {incr round} {
        set swapped 0
        foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max $margin] {
            foreach point [get_property $path points] {
                set cell [get_cells -quiet -of_objects [get_property $point pin]]
                if {$cell eq ""} continue
                set name [string map {\\ {}} [get_full_name $cell]]
                if {![dict exists $cone $name]} continue
                set master [[[dict get $cone $name] getMaster] getName]
                if {![regsub {_ASAP7_75t_[RL]$} $master _ASAP7_75t_SL faster]} continue
                replace_cell $cell [lindex [get_lib_cells */$faster] 0]
                incr swapped
            }
        }
        incr swaps $swapped
        if {!$swapped} break
    }
    puts "eco: $swaps cells swapped to SLVT on late paths through the changed logic"
}

proc touch_net_pins {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { touch_net $net }
    }
}

# Reroute the nets whose pins changed
proc route_changes {} {
    foreach net $::touched_nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    lassign [split $::signal_layers -] bottom top
    with_output_to_variable text {
        detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $::reports/eco_route_drc.rpt -verbose 1
    }
    puts $text
    set violations [lindex [regexp -all -inline {Number of violations = (\d+)} $text] end]
    if {$violations eq "" || $violations > 0} { error "eco: the route left violations ($violations), see $::reports/eco_route_drc.rpt" }
}

# Take out the start cells that drive nothing after the change, and the cells behind them that then drive nothing
proc remove_dead_cells {nets} {
    set removed 0
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
        }
        if {$loads || [llength [$net getBTerms]] || $driver eq "" || [regexp {^(SDF|DFF|ICG)} [[$driver getMaster] getName]]} continue
        foreach iterm [$driver getITerms] {
            set input [$iterm getNet]
            if {$input eq "NULL" || [$input isSpecial]} continue
            touch_net $input
            if {![$iterm isOutputSignal]} { lappend nets $input }
        }
        odb::dbInst_destroy $driver
        incr removed
    }
    return $removed
}

# Write the chains with the new flip-flops in them
proc write_chains {file} {
    set stream [open $file w]
    foreach index [lsort -integer [dict keys $::chains]] {
        foreach name [dict get $::chains $index] { puts $stream "$index\t$name" }
    }
    close $stream
}

# Compare the cells with the start, time both corners, and list what changed
proc report_eco {} {
    global block start_cells reports
    set added {}
    set resized {}
    set moved {}
    set fill_added 0
    set fill_removed 0
    set seen {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        set fill [string match FILLER* $master]
        dict set seen $name 1
        if {![dict exists $start_cells $name]} {
            if {$fill} { incr fill_added } else { lappend added $inst }
            continue
        }
        lassign [dict get $start_cells $name] start_master x y
        if {!$fill && $start_master ne $master} { lappend resized $inst }
        lassign [$inst getLocation] now_x now_y
        if {!$fill && ($now_x != $x || $now_y != $y)} { lappend moved $inst }
    }
    set removed {}
    dict for {name record} $start_cells {
        if {[dict exists $seen $name]} continue
        if {[string match FILLER* [lindex $record 0]]} { incr fill_removed } else { lappend removed $name }
    }

    set report [open $reports/eco.txt w]
    puts $report "cells_added [llength $added]"
    puts $report "cells_removed [llength $removed]"
    puts $report "cells_resized [llength $resized]"
    puts $report "cells_moved [llength $moved]"
    puts $report "fill_added $fill_added"
    puts $report "fill_removed $fill_removed"
    puts $report "nets_rerouted [llength $::touched_nets]"
    foreach corner $::corners {
        puts $report [format "%s setup_wns_ps %.1f hold_wns_ps %.1f" $corner \
            [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    }
    foreach note $::eco_notes { puts $report $note }
    puts $report ""
    puts $report "added:"
    foreach inst $added {
        lassign [$inst getLocation] x y
        puts $report [format "  %-44s %-24s %8.3f %8.3f" [plain_name $inst] [[$inst getMaster] getName] \
            [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
    }
    foreach {title list} [list removed $removed resized $resized moved $moved] {
        if {![llength $list]} continue
        puts $report "$title:"
        foreach item $list {
            if {$title eq "removed"} { puts $report "  $item" } else { puts $report "  [plain_name $item] [[$item getMaster] getName]" }
        }
    }
    close $report

    # List the changed cells for the picture
    set marks [open $reports/eco_cells.txt w]
    foreach inst [concat $added $resized $moved] { puts $marks [$inst getName] }
    close $marks
    puts [read [open $reports/eco.txt]]
}
