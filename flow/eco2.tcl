# ECO 2: per-class drain thresholds

set corners {SS FF}
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/final.tcl
read_db $::env(START_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
source $::env(FLOW_DIR)/eco.tcl
begin_eco eco2
read_spef [file rootname $::env(START_DB)].spef

# Tell whether a net carries the core reset through buffers and inverters: 1 for rst_n, 0 for its complement
proc reset_level {net} {
    set inverted 0
    for {set depth 0} {$depth < 30} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match u_core_reset_sync.stage2_q* [plain_name $inst]]} {
            return [expr {([[$driver getMTerm] getName] eq "QN") == $inverted}]
        }
        if {[string match INVx* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match BUFx* $master]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Take the reset that reaches the local threshold register's D logic
set reset ""
set queue [list [[[register u_config.threshold_q\[0\]] findITerm D] getNet]]
for {set depth 0} {$depth < 4 && $reset eq ""} {incr depth} {
    set next {}
    foreach net $queue {
        if {[reset_level $net] eq "1"} { set reset $net }
        set driver [driver_of $net]
        if {$driver eq ""} continue
        foreach iterm [[$driver getInst] getITerms] {
            if {![$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { lappend next [$iterm getNet] }
        }
    }
    set queue $next
}
if {$reset eq ""} { error "eco: no core reset found in the D logic of u_config.threshold_q" }
puts "eco: reset of the configuration registers on [$reset getName]"

# Registers that take a net through logic, by plain name
proc register_loads {net} {
    set registers {}
    set seen {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || [dict exists $seen $inst]} continue
            dict set seen $inst 1
            if {[is_register $inst]} {
                dict set registers [plain_name $inst] 1
            } elseif {[output_of $inst] ne ""} {
                lappend queue [output_of $inst]
            }
        }
    }
    return [dict keys $registers]
}

# Read 0x03 in the low byte of the id, before the 0x09 read joins the same D pins
change_id 0x02 0x03

# Decode the configuration address (data bits 71:64 of lookup port 0) and the op (bits 207:206)
for {set bit 0} {$bit < 8} {incr bit} { set address_n($bit) [qn u_lookup_port0.data_q [expr {64 + $bit}]] }
foreach bit {0 2 3} { set address($bit) [inverted $address_n($bit) address_$bit] }
set low_page [shared_gate AND4x2_ASAP7_75t_R low_page [list A $address_n(4) B $address_n(5) C $address_n(6) D $address_n(7)]]
set write [qn u_lookup_port0.data_q 206]
set read [inverted $write read]
set config_op [inverted [qn u_lookup_port0.data_q 207] config_op]

# Tell whether a net of address bits alone is 1 at exactly one address
proc decodes {net address} {
    set sources [logic_sources $net]
    if {![llength $sources]} { return 0 }
    foreach source $sources { if {[lsearch -exact $::address_nets $source] < 0} { return 0 } }
    for {set value 0} {$value < 256} {incr value} {
        set inputs {}
        for {set bit 0} {$bit < 8} {incr bit} { dict set inputs $::address_n($bit) [expr {!(($value >> $bit) & 1)}] }
        if {[net_value $net $inputs] != ($value == $address)} { return 0 }
    }
    return 1
}

# Find the decode of 0x05 in the D logic of the local threshold
set address_nets {}
for {set bit 0} {$bit < 8} {incr bit} { lappend address_nets $address_n($bit) }
set decode_05 ""
set queue {}
for {set bit 0} {$bit < 6} {incr bit} { lappend queue [[[register u_config.threshold_q\[$bit\]] findITerm D] getNet] }
set seen {}
for {set depth 0} {$depth < 6 && $decode_05 eq ""} {incr depth} {
    set next {}
    foreach net $queue {
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        if {[decodes $net 5]} {
            set decode_05 $net
            break
        }
        set driver [driver_of $net]
        if {$driver eq "" || [is_register [$driver getInst]]} continue
        foreach iterm [logic_inputs [$driver getInst]] { lappend next [$iterm getNet] }
    }
    set queue $next
}
if {$decode_05 eq ""} { error "eco: no decode of 0x05 found in the D logic of u_config.threshold_q" }
puts "eco: decode of 0x05 on [$decode_05 getName]"

# Move the loads of a net that lead only to the given registers onto another net. A cell whose output also reaches
# other registers is copied, so that those keep the old value.
proc widen {old new allowed} {
    foreach iterm [$old getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || [lsearch -exact $::new_cells $inst] >= 0} continue
        if {[is_register $inst]} {
            set reached [list [plain_name $inst]]
        } else {
            set reached [register_loads [output_of $inst]]
        }
        set others [lsearch -all -inline -not -regexp $reached $allowed]
        if {![llength $others]} {
            connect_pin $inst [[$iterm getMTerm] getName] $new
        } elseif {[llength $others] < [llength $reached]} {
            set pins {}
            foreach input [logic_inputs $inst] {
                lappend pins [[$input getMTerm] getName] [expr {$input eq $iterm ? $new : [$input getNet]}]
            }
            set copy [gate [[$inst getMaster] getName] widened_[plain_name $inst] $pins]
            widen [output_of $inst] $copy $allowed
        }
    }
}

# The local threshold answers at 0x08 exactly as at 0x05, both in its write and in the read data, so the 0x05 decode
# of that logic widens to 0x05 or 0x08. Other registers that share the decode keep it.
set local_low [gate AO33x2_ASAP7_75t_R local_page [list A1 $address_n(3) A2 $address(2) A3 $address(0) \
    B1 $address(3) B2 $address_n(2) B3 $address_n(0)]]
set local_select [gate AND3x1_ASAP7_75t_R local_select [list A $low_page B $address_n(1) C $local_low]]
widen $decode_05 $local_select {^u_config\.threshold_q\[|^u_pipeline0\.s1_tags_q\[}
lappend eco_notes "decode_cells [llength $new_cells]"
set cells_before [llength $new_cells]

# Clamp the written value (data bits 5:0) to 1 to 32
for {set bit 0} {$bit < 6} {incr bit} {
    set data_n($bit) [qn u_lookup_port0.data_q $bit]
    set data($bit) [inverted $data_n($bit) data_$bit]
}
set low_zero [gate AND4x1_ASAP7_75t_R low_zero [list A $data_n(1) B $data_n(2) C $data_n(3) D $data_n(4)]]
set written(0) [gate OA21x2_ASAP7_75t_R written_0 [list A1 $data(0) A2 $low_zero B $data_n(5)]]
for {set bit 1} {$bit < 5} {incr bit} { set written($bit) [gate NOR2x1_ASAP7_75t_R written_$bit [list A $data_n($bit) B $data(5)]] }
set written(5) $data(5)

# Select the CXL threshold at 0x05 and 0x09, with the reset folded into the write and hold enables
set reset_n [inverted $reset reset_n]
set either [gate XOR2x1_ASAP7_75t_R cxl_page [list A $address(2) B $address(3)]]
set cxl_write [gate AND5x1_ASAP7_75t_R cxl_write [list A $low_page B $address_n(1) C $address(0) D $either E $reset]]
set cxl_hold [gate NOR2x1_ASAP7_75t_R cxl_hold [list A $reset_n B $cxl_write]]

# Add the CXL threshold register. Bit 4 resets to 1 and the others to 0, for a reset value of 16. Each bit's inverter
# drives the CXL value to the slots.
for {set bit 0} {$bit < 6} {incr bit} {
    set flavor [expr {$bit == 4 ? "PP1P" : "PP0P"}]
    set cxl_d [new_net threshold_cxl_d_$bit]
    set flop [add_flop "u_config.threshold_cxl_q\\\[$bit\\\]\$_SDFFE_${flavor}_" u_config.threshold_q\[$bit\] $cxl_d]
    $flop swapMaster [[ord::get_db] findMaster [string map {SDFHx1 SDFHx4} [[$flop getMaster] getName]]]
    set cxl_value($bit) [gate INVx6_ASAP7_75t_SL threshold_cxl_$bit [list A [qn u_config.threshold_cxl_q $bit]]]
    set inputs [list A1 $cxl_write A2 $written($bit) B1 $cxl_hold B2 $cxl_value($bit)]
    if {$bit == 4} {
        add_cell AO221x1_ASAP7_75t_R threshold_cxl_next_$bit [concat $inputs [list C $reset_n Y $cxl_d]]
    } else {
        add_cell AO22x1_ASAP7_75t_R threshold_cxl_next_$bit [concat $inputs [list Y $cxl_d]]
    }
}

# Return the CXL threshold at 0x09, ORed in at the D pin of the lookup's tag register that takes the read data,
# because that address reads 0 in the base. A write at 0x08 or 0x09 answers with the written value from the same
# gates: the base's answer to a write at 0x05 holds terms that other address bits gate, such as bit 3 behind address
# bit 3 at 0, so the widened decode alone leaves some bits of that answer at 0 at 0x08.
set cxl_read [gate AND5x1_ASAP7_75t_R cxl_read [list A $config_op B $low_page C $address(3) D $address_n(2) E $address_n(1)]]
set read_written [gate AND2x2_ASAP7_75t_R read_written [list A $cxl_read B $write]]
set read_stored [gate AND3x1_ASAP7_75t_R read_stored [list A $cxl_read B $address(0) C $read]]
for {set bit 0} {$bit < 6} {incr bit} {
    set tag [register u_pipeline0.s1_tags_q\[$bit\]]
    set tag_d [new_net read_tag_$bit]
    set old_d [[$tag findITerm D] getNet]
    connect_pin $tag D $tag_d
    add_cell AO221x1_ASAP7_75t_R read_tag_$bit [list A1 $read_written A2 $written($bit) B1 $read_stored \
        B2 $cxl_value($bit) C $old_d Y $tag_d]
}
lappend eco_notes "register_and_read_cells [expr {[llength $new_cells] - $cells_before}]"

# Check that each bit of the read data answers a configuration access at 0x08 as at 0x05, for both ops, from random
# values of every other source of its logic
expr {srand(8)}
set operation [qn u_lookup_port0.data_q 206]
set kind [qn u_lookup_port0.data_q 207]
set differing {}
for {set bit 0} {$bit < 6} {incr bit} {
    set tag_d [[[register u_pipeline0.s1_tags_q\[$bit\]] findITerm D] getNet]
    set sources [logic_sources $tag_d]
    foreach net [list $operation $kind {*}$address_nets] {
        if {[lsearch -exact $sources $net] < 0} { error "eco: read data bit $bit does not depend on [$net getName]" }
    }
    for {set trial 0} {$trial < 64} {incr trial} {
        set values {}
        foreach source $sources { dict set values $source [expr {int(rand() * 2)}] }
        dict set values $kind 0
        foreach op_value {0 1} {
            dict set values $operation $op_value
            set answers {}
            foreach value {5 8} {
                for {set a 0} {$a < 8} {incr a} { dict set values $address_n($a) [expr {!(($value >> $a) & 1)}] }
                lappend answers [net_value $tag_d $values]
            }
            if {[lindex $answers 0] != [lindex $answers 1]} { dict set differing "bit $bit, op $op_value" 1 }
        }
    }
}
if {[dict size $differing]} { error "eco: read data differs between 0x05 and 0x08 at [join [dict keys $differing] {; }]" }
puts "eco: read data bits 5:0 answer 0x08 as 0x05 in 768 random cases"

# Find the logic that takes only the local threshold: its buffers and inverters, and any gate of threshold bits alone.
# Repair may also use hold buffers and clock inverters there.
# Each net at its edge carries one threshold signal, named by its function of the bits (t3, ~t3, or a gate of them).
set signal_of {}
for {set bit 0} {$bit < 6} {incr bit} {
    dict set signal_of [qn u_config.threshold_q $bit] "~t$bit"
}
set threshold_cells {}
set grown 1
while {$grown} {
    set grown 0
    dict for {net signal} $signal_of {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || [dict exists $threshold_cells $inst]} continue
            if {[regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]] || ![dict exists $start_cells [$inst getName]]} continue
            set inputs {}
            foreach pin [$inst getITerms] {
                set input [$pin getNet]
                if {[$pin isOutputSignal] || $input eq "NULL" || [$input isSpecial]} continue
                if {![dict exists $signal_of $input]} { set inputs ""; break }
                lappend inputs [[$pin getMTerm] getName] [dict get $signal_of $input]
            }
            if {$inputs eq ""} continue
            set master [[$inst getMaster] getName]
            set first [lindex $inputs 1]
            if {[regexp {^(BUFx|HB)} $master]} {
                set signal $first
            } elseif {[regexp {^(INVx|CKINVDCx)} $master]} {
                set signal [expr {[string index $first 0] eq "~" ? [string range $first 1 end] : "~$first"}]
            } else {
                set signal "$master\($inputs\)"
            }
            dict set signal_of [[$inst findITerm Y] getNet] $signal
            dict set threshold_cells $inst 1
            set grown 1
        }
    }
}
puts "eco: [dict size $threshold_cells] cells take the local threshold alone"

# Name the slot whose count a cell's inputs reach within ten levels of logic, or -1 where they reach none or several
proc slot_of {inst} {
    set slots {}
    set seen {}
    set frontier [list $inst]
    for {set level 0} {$level < 10 && [llength $frontier]} {incr level} {
        set next {}
        foreach cell $frontier {
            foreach iterm [$cell getITerms] {
                set input [$iterm getNet]
                if {[$iterm isOutputSignal] || $input eq "NULL" || [$input isSpecial] || [dict exists $seen $input]} continue
                dict set seen $input 1
                set driver [driver_of $input]
                if {$driver eq ""} continue
                set source [$driver getInst]
                if {[regexp {^u_writeback\.g_slot\[(\d+)\]\.count_r} [plain_name $source] -> slot]} {
                    if {[lsearch $slots $slot] < 0} { lappend slots $slot }
                } elseif {![regexp {^(SDF|DFF|ICG|fakeram)} [[$source getMaster] getName]]} {
                    lappend next $source
                }
            }
        }
        set frontier $next
    }
    return [expr {[llength $slots] == 1 ? [lindex $slots 0] : -1}]
}

# Sort the loads at the edge by slot and signal. Loads outside the slots (the read data, scan) keep the local value.
set loads {}
set strays {}
dict for {net signal} $signal_of {
    foreach iterm [functional_sinks $net] {
        set inst [$iterm getInst]
        if {[dict exists $threshold_cells $inst] || ![dict exists $start_cells [$inst getName]]} continue
        set slot [slot_of $inst]
        if {$slot < 0} {
            lappend strays "[plain_name $inst]/[[$iterm getMTerm] getName] ($signal)"
            continue
        }
        dict lappend loads [list $slot $signal] $iterm
    }
}
lappend eco_notes "slot_signal_pairs [dict size $loads]" "loads_outside_slots [llength $strays]"
foreach stray $strays { lappend eco_notes "  outside the slots: $stray" }

proc signal_name {signal} {
    return [string trim [regsub -all {[^A-Za-z0-9]+} [string map {~ n_ _ASAP7_75t_ _} $signal] _] _]
}

# Give each threshold signal a CXL twin: the flip-flop's output for ~tN, its inverter for tN, and a gate of those for
# a gate of threshold bits
set cxl_signals {}
proc complement_of {master} {
    if {![regsub {^N(AND|OR)} $master {\1} flipped] && ![regsub {^(AND|OR)} $master {N\1} flipped]} {
        error "eco: no complement of $master"
    }
    # Take the next drive strength down where the library has no complement of the same strength
    foreach strength {{} x2 x1} {
        set name [expr {$strength eq "" ? $flipped : [regsub {x[0-9p]+_} $flipped "${strength}_"]}]
        if {[[ord::get_db] findMaster $name] ne "NULL"} { return $name }
    }
    error "eco: no complement of $master in the library"
}

proc cxl_signal {signal} {
    global cxl_signals cxl_value
    if {[dict exists $cxl_signals $signal]} { return [dict get $cxl_signals $signal] }
    if {[regexp {^~t(\d)$} $signal -> bit]} {
        set net [qn u_config.threshold_cxl_q $bit]
    } elseif {[regexp {^t(\d)$} $signal -> bit]} {
        set net $cxl_value($bit)
    } elseif {[regexp {^(~?)([A-Z0-9]+x[0-9]+_ASAP7_75t_[A-Z]+)\(([^()]*)\)$} $signal -> complement master inputs]} {
        set pins {}
        foreach {pin input} $inputs { lappend pins $pin [cxl_signal $input] }
        if {$complement ne ""} { set master [complement_of $master] }
        set net [gate $master cxl_[signal_name $signal] $pins]
    } else {
        error "eco: no CXL twin for $signal"
    }
    dict set cxl_signals $signal $net
    return $net
}

# Index the placed cells by row, to find room beside a cell
set row_cells {}
proc index_rows {} {
    global row_cells block
    foreach inst [$block getInsts] {
        if {[$inst isPlaced]} { dict lappend row_cells [[$inst getBBox] yMin] $inst }
    }
}

# Swap a start cell for a stronger one of the same function and flavor where it fits at the same origin, so that
# nothing moves. Sizes are tried from the largest.
set upsized {}
proc upsize_in_place {inst sizes} {
    global row_cells block upsized
    if {![dict size $row_cells]} index_rows
    regexp {^([A-Z]+)x(\d+)_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> function drive flavor
    set box [$inst getBBox]
    set left [$box xMin]
    set bottom [$box yMin]
    set row_end ""
    foreach row [$block getRows] {
        set area [$row getBBox]
        if {[$area yMin] == $bottom && [$area xMin] <= $left && $left < [$area xMax]} { set row_end [$area xMax] }
    }
    foreach size $sizes {
        if {$size <= $drive} break
        set master [[ord::get_db] findMaster ${function}x${size}_$flavor]
        set right [expr {$left + [$master getWidth]}]
        if {$row_end eq "" || $right > $row_end} continue
        set free 1
        foreach other [dict get $row_cells $bottom] {
            if {$other eq $inst} continue
            set other_box [$other getBBox]
            if {[$other_box xMin] < $right && [$other_box xMax] > $left} { set free 0; break }
        }
        if {!$free} continue
        $inst swapMaster $master
        $inst setLocation $left $bottom
        touch_net_pins $inst
        lappend upsized $inst
        return 1
    }
    return 0
}

# Swap a start cell to its SLVT flavor, which has the same footprint, so that it drives the selectors' select pins
# with a sharper edge where its row has no room for a larger size. Fewer of those nets then need a repair buffer.
set slvt_swapped {}
proc to_slvt {inst} {
    global slvt_swapped
    set master [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_[RL]$} $master _ASAP7_75t_SL faster]} return
    $inst swapMaster [[ord::get_db] findMaster $faster]
    touch_net_pins $inst
    lappend slvt_swapped $inst
}

# Take the class of a slot from bit 33 of its key. The flip-flop's output carries the complement, and the buffers and
# inverters that hang on it carry one or the other across the slot. Each selector takes either polarity from the
# nearest of these nets, so that the selectors' load is shared among their drivers. Nets deeper in that tree are left
# out, since their late edges put the selectors on the slot's critical paths. The flip-flop and its
# first inverter are upsized in place where there is room, and swapped to SLVT.
proc class_nets {slot} {
    set flop [register u_writeback.g_slot\[$slot\].key_r\[33\]]
    upsize_in_place $flop {4 3 2}
    to_slvt $flop
    set qn [output_net $flop]
    set class_n [list $qn]
    set class {}
    foreach iterm [$qn getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![dict exists $::start_cells [$inst getName]]} continue
        if {[string match hold* [$inst getName]]} continue
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUFx|HB)} $master]} {
            lappend class_n [output_of $inst]
        } elseif {[regexp {^INVx} $master]} {
            upsize_in_place $inst {4 3}
            to_slvt $inst
            lappend class [output_of $inst]
        }
    }
    if {![llength $class]} { lappend class [gate INVx3_ASAP7_75t_SL class_$slot [list A $qn]] }
    return [list $class $class_n $flop]
}

# The net of a list that has a pin nearest to a cell. A cell not yet placed counts as standing at the anchor.
proc nearest_net {inst nets anchor} {
    lassign [centre $inst] x y
    set best ""
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set peer [$iterm getInst]
            if {$peer eq $inst} continue
            lassign [centre [expr {[$peer isPlaced] ? $peer : $anchor}]] px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    return $best
}

# Place a selector at the centre of the slot pins that it drives. At the centre of all its pins it stood between the
# configuration registers and the slot, and its AO22 drove the long wire on the worst setup path.
proc place_at_loads {inst} {
    set xs {}
    set ys {}
    foreach iterm [[output_of $inst] getITerms] {
        if {[$iterm getInst] eq $inst} continue
        lassign [centre [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    set x [expr {round(double([tcl::mathop::+ {*}$xs]) / [llength $xs])}]
    set y [expr {round(double([tcl::mathop::+ {*}$ys]) / [llength $ys])}]
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# Give every slot its class's value of each threshold signal that it uses
set class_trees {}
set cells_before [llength $new_cells]
dict for {pair sinks} $loads {
    lassign $pair slot signal
    if {![dict exists $class_trees $slot]} { dict set class_trees $slot [class_nets $slot] }
    lassign [dict get $class_trees $slot] class_list class_n_list flop
    set local [[lindex $sinks 0] getNet]
    set name threshold_${slot}_[signal_name $signal]
    set selected [new_net $name]
    foreach iterm $sinks { connect_pin [$iterm getInst] [[$iterm getMTerm] getName] $selected }
    set master [expr {[llength $sinks] > 3 ? "AO22x2_ASAP7_75t_SL" : "AO22x1_ASAP7_75t_SL"}]
    set selector [add_cell $master $name [list A2 [cxl_signal $signal] B2 $local Y $selected]]
    place_at_loads $selector
    connect_pin $selector A1 [nearest_net $selector $class_list $flop]
    connect_pin $selector B1 [nearest_net $selector $class_n_list $flop]
}
lappend eco_notes "slot_cells [expr {[llength $new_cells] - $cells_before}]" "cells_upsized_in_place [llength $upsized]"
foreach inst $upsized { lappend eco_notes "  upsized: [plain_name $inst] [[$inst getMaster] getName]" }
lappend eco_notes "class_drivers_to_slvt [llength $slvt_swapped]"

# Take out the buffers of the local threshold that no longer drive anything
set removed [remove_dead_cells [dict keys $signal_of]]
lappend eco_notes "threshold_buffers_removed $removed"
puts "eco: [llength $new_cells] new cells"

# Place, join the new flip-flops to clock and scan, and legalize
place_new_cells 1
join_flops 1
legalize_new_cells
global_connect

# Repair the slew and load of the new nets, and route the changed nets
repair_new_logic
route_changes

# Time, speed up and write the final views
finish_eco
