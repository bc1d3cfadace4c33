# Shared steps of the ECO stages

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set new_cells {}
set touched_nets {}
set eco_notes {}

# Record the start cells, chains and registers, and open the incremental route
proc begin_eco {revision} {
    global block start_cells start_loads chains registers eco_prefix
    set eco_prefix ${revision}_

    # Count every start net's pins, so that repair can tell the nets that gained loads
    set start_loads {}
    foreach net [$block getNets] {
        dict set start_loads [$net getName] [llength [$net getITerms]]
    }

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

# Queries of the logic
proc driver_of {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return ""
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getNet] } }
    return ""
}

proc logic_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] || $net eq "NULL" || [$net isSpecial]} continue
        lappend inputs $iterm
    }
    return $inputs
}

proc is_register {inst} {
    return [regexp {^(SDF|DFF|ICG|fakeram)} [[$inst getMaster] getName]]
}

# Nets that a net depends on through logic: register outputs and undriven nets
proc logic_sources {net} {
    set sources {}
    set seen {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        set driver [driver_of $net]
        if {$driver eq "" || [is_register [$driver getInst]]} {
            dict set sources $net 1
            continue
        }
        foreach iterm [logic_inputs [$driver getInst]] { lappend queue [$iterm getNet] }
    }
    return [dict keys $sources]
}

# Evaluate a net from given values of its sources, with the Liberty function of each cell on the way
set functions {}
proc cell_function {master pin} {
    global functions
    if {![dict exists $functions $master/$pin]} {
        set function [get_property [lindex [get_lib_pins */$master/$pin] 0] function]
        dict set functions $master/$pin [regsub -all {[A-Z][A-Z0-9]*} [string map {* & + |} $function] {$value(&)}]
    }
    return [dict get $functions $master/$pin]
}

proc net_value {net sources} {
    if {[dict exists $sources $net]} { return [dict get $sources $net] }
    set driver [driver_of $net]
    if {$driver eq "" || [is_register [$driver getInst]]} { error "eco: [$net getName] has a source outside the given nets" }
    set inst [$driver getInst]
    foreach iterm [logic_inputs $inst] { set value([[$iterm getMTerm] getName]) [net_value [$iterm getNet] $sources] }
    return [expr [cell_function [[$inst getMaster] getName] [[$driver getMTerm] getName]]]
}

# Find the read of the id register (configuration op at address 0x00) by its function of the address and op bits of
# lookup port 0 (data bits 71:64 and 207:206). Bits 63:32 of the id are set at that address alone, so the decode lies
# in the D logic of the tag registers that take those bits of the read data. Return the decode and its complement,
# either of them empty where the logic has none.
proc find_id_read {} {
    set inputs {}
    for {set bit 64} {$bit < 72} {incr bit} { lappend inputs [qn u_lookup_port0.data_q $bit] }
    foreach bit {206 207} { lappend inputs [qn u_lookup_port0.data_q $bit] }

    # Gather the nets within four cells of the D pins
    set candidates {}
    set queue {}
    for {set bit 32} {$bit < 64} {incr bit} { lappend queue [[[register u_pipeline0.s1_tags_q\[$bit\]] findITerm D] getNet] }
    for {set depth 0} {$depth < 4} {incr depth} {
        set next {}
        foreach net $queue {
            if {[dict exists $candidates $net]} continue
            dict set candidates $net 1
            set driver [driver_of $net]
            if {$driver eq "" || [is_register [$driver getInst]]} continue
            foreach iterm [logic_inputs [$driver getInst]] { lappend next [$iterm getNet] }
        }
        set queue $next
    }

    # Keep the nets of those bits alone that are 1, or 0, exactly when the op is a configuration op and the address is 0
    set found [dict create 1 "" 0 ""]
    foreach net [dict keys $candidates] {
        set sources [logic_sources $net]
        if {![llength $sources]} continue
        set outside 0
        foreach source $sources { if {[lsearch -exact $inputs $source] < 0} { set outside 1 } }
        if {$outside} continue
        set polarity ""
        for {set value 0} {$value < 1024} {incr value} {
            set values {}
            for {set bit 0} {$bit < 10} {incr bit} { dict set values [lindex $inputs $bit] [expr {!(($value >> $bit) & 1)}] }
            set wanted [expr {($value >> 9) == 1 && ($value & 255) == 0}]
            set level [expr {[net_value $net $values] == $wanted}]
            if {$polarity eq ""} { set polarity $level } elseif {$polarity != $level} { set polarity ""; break }
        }
        if {$polarity ne "" && [dict get $found $polarity] eq ""} { dict set found $polarity $net }
    }
    return [list [dict get $found 1] [dict get $found 0]]
}

# Change the low byte of the id from old to new. Each bit that changes is forced at the D pin of its tag register in
# pipeline 0 while the id is read: an OR2 with the decode sets it and an AND2 with its complement clears it. Where an
# earlier revision forced the same bit the other way, its gate is taken out instead, so the bit reads as in the base.
proc change_id {old new} {
    lassign [find_id_read] id_read id_read_n
    if {$id_read eq "" && $id_read_n eq ""} { error "eco: no decode of the id read found in the D logic of u_pipeline0.s1_tags_q" }
    if {$id_read eq ""} { set id_read [inverted $id_read_n id_read] }
    if {$id_read_n eq ""} { set id_read_n [inverted $id_read id_read_n] }
    puts "eco: id read on [$id_read getName], its complement on [$id_read_n getName]"
    set cells_before [llength $::new_cells]
    set restored 0
    for {set bit 0} {$bit < 8} {incr bit} {
        if {!((($old ^ $new) >> $bit) & 1)} continue
        set value [expr {($new >> $bit) & 1}]
        set tag [register u_pipeline0.s1_tags_q\[$bit\]]
        set d_net [[$tag findITerm D] getNet]

        # Look for an earlier gate that forces this bit the other way and drives this pin alone
        set earlier ""
        set driver [driver_of $d_net]
        if {$driver ne "" && [llength [$d_net getITerms]] == 2} {
            set inst [$driver getInst]
            set function [expr {$value ? "AND2x" : "OR2x"}]
            set force [expr {$value ? $id_read_n : $id_read}]
            set inputs [logic_inputs $inst]
            if {[string match $function* [[$inst getMaster] getName]] && [llength $inputs] == 2} {
                foreach {this other} [list [lindex $inputs 0] [lindex $inputs 1] [lindex $inputs 1] [lindex $inputs 0]] {
                    if {[$this getNet] eq $force} { set earlier [$other getNet] }
                }
            }
        }
        if {$earlier ne ""} {
            set name [plain_name $inst]
            connect_pin $tag D $earlier
            incr restored [remove_dead_cells [list $d_net]]
            puts "eco: id bit $bit reads $value again, $name taken out"
            continue
        }
        set forced [new_net id_bit_$bit]
        if {$value} {
            set id_gate [add_cell OR2x2_ASAP7_75t_R id_bit_$bit [list A $d_net B $id_read Y $forced]]
        } else {
            set id_gate [add_cell AND2x2_ASAP7_75t_R id_bit_$bit [list A $d_net B $id_read_n Y $forced]]
        }
        connect_pin $tag D $forced

        # Place the gate halfway from the old driver to the register, since the decode's many loads would pull it away
        lassign [centre $tag] x y
        if {$driver ne ""} {
            lassign [centre [$driver getInst]] driver_x driver_y
            set x [expr {($x + $driver_x) / 2}]
            set y [expr {($y + $driver_y) / 2}]
        }
        set master [$id_gate getMaster]
        $id_gate setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $id_gate setPlacementStatus PLACED
        puts "eco: id bit $bit forced to $value"
    }
    lappend ::eco_notes "id_cells [expr {[llength $::new_cells] - $cells_before}]" "id_cells_removed $restored"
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
# A cell that its own step has placed already keeps that place.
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
    foreach inst $::new_cells { if {[lsearch -exact $anchored $inst] < 0 && ![$inst isPlaced]} { lappend waiting $inst } }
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
    # Keep repair to the new nets and to the start nets that gained pins, since on placement estimates it also buffers
    # routed nets that meet their limits, and a net whose sinks moved to new cells of the same kind keeps its load
    set kept {}
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [$net isDoNotTouch]} continue
        set name [$net getName]
        if {![dict exists $::start_loads $name] || [llength [$net getITerms]] > [dict get $::start_loads $name]} continue
        $net setDoNotTouch 1
        lappend kept $net
    }
    estimate_parasitics -placement
    repair_design
    foreach net $kept { $net setDoNotTouch 0 }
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

# Time the extracted wires, speed up the changed cones, and write the chains, the final views and the report
proc finish_eco {} {
    global platform results eco_prefix
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $results/eco_route.spef
    read_spef $results/eco_route.spef
    report_checks -path_delay max -through [get_pins -of_objects [get_cells ${eco_prefix}*]] -group_path_count 3
    report_checks -path_delay min -through [get_pins -of_objects [get_cells ${eco_prefix}*]] -group_path_count 3
    speed_up_changed_cones 10
    report_worst_slack -max
    report_worst_slack -min

    write_chains $results/scan_chains.tsv
    write_final_views
    report_eco
}
