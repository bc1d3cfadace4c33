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

proc driver_of {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return ""
}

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

# Decode the configuration address (data bits 71:64 of lookup port 0) and the op (bits 207:206)
for {set bit 0} {$bit < 8} {incr bit} { set address_n($bit) [qn u_lookup_port0.data_q [expr {64 + $bit}]] }
foreach bit {0 2 3} { set address($bit) [inverted $address_n($bit) address_$bit] }
set low_page [shared_gate AND4x2_ASAP7_75t_R low_page [list A $address_n(4) B $address_n(5) C $address_n(6) D $address_n(7)]]
set write [qn u_lookup_port0.data_q 206]
set read [inverted $write read]
set config_op [inverted [qn u_lookup_port0.data_q 207] config_op]

# Select the CXL threshold at 0x05 and 0x09, and the local one at 0x05 and 0x08
set either [gate XOR2x1_ASAP7_75t_R cxl_page [list A $address(2) B $address(3)]]
set cxl_select [gate AND4x1_ASAP7_75t_R cxl_select [list A $low_page B $address_n(1) C $address(0) D $either]]
set cxl_hold [gate INVx1_ASAP7_75t_R cxl_hold [list A $cxl_select]]
set local_low [gate AO33x2_ASAP7_75t_R local_page [list A1 $address_n(3) A2 $address(2) A3 $address(0) \
    B1 $address(3) B2 $address_n(2) B3 $address_n(0)]]
set local_select [gate AND3x1_ASAP7_75t_R local_select [list A $low_page B $address_n(1) C $local_low]]
set local_hold [gate INVx1_ASAP7_75t_R local_hold [list A $local_select]]
set class_read [gate AND5x1_ASAP7_75t_R class_read [list A $config_op B $low_page C $address(3) D $address_n(2) \
    E $address_n(1)]]

# Clamp the written value (data bits 5:0) to 1 to 32, as its complement
for {set bit 0} {$bit < 6} {incr bit} { set data_n($bit) [qn u_lookup_port0.data_q $bit] }
set low_zero [gate AND5x1_ASAP7_75t_R low_zero [list A $data_n(0) B $data_n(1) C $data_n(2) D $data_n(3) E $data_n(4)]]
set over [gate NOR2x1_ASAP7_75t_R over [list A $data_n(5) B $low_zero]]
set not_zero [gate NAND2x1_ASAP7_75t_R not_zero [list A $low_zero B $data_n(5)]]
set written_n(0) [gate OA21x2_ASAP7_75t_R written_0 [list A1 $data_n(0) A2 $over B $not_zero]]
for {set bit 1} {$bit < 5} {incr bit} { set written_n($bit) [gate OR2x2_ASAP7_75t_R written_$bit [list A $data_n($bit) B $over]] }
set written_n(5) $data_n(5)

# Write both threshold registers. Bit 4 resets to 1 and the others to 0, for a reset value of 16.
set old_inputs {}
for {set bit 0} {$bit < 6} {incr bit} {
    set flavor [expr {$bit == 4 ? "PP1P" : "PP0P"}]
    set local [register u_config.threshold_q\[$bit\]]
    set old_d [[$local findITerm D] getNet]
    set local_d [new_net threshold_d_$bit]
    connect_pin $local D $local_d
    lappend old_inputs $old_d
    set cxl_d [new_net threshold_cxl_d_$bit]
    add_flop "u_config.threshold_cxl_q\\\[$bit\\\]\$_SDFFE_${flavor}_" u_config.threshold_q\[$bit\] $cxl_d
    foreach {d select hold name} [list $local_d $local_select $local_hold threshold $cxl_d $cxl_select $cxl_hold threshold_cxl] {
        set register_n [qn u_config.[expr {$name eq "threshold" ? "threshold_q" : "threshold_cxl_q"}] $bit]
        set inputs [list A1 $select A2 $written_n($bit) B1 $hold B2 $register_n]
        if {$bit == 4} {
            set next_n [gate AO22x1_ASAP7_75t_R ${name}_next_$bit $inputs]
            add_cell NAND2x1_ASAP7_75t_R ${name}_reset_$bit [list A $reset B $next_n Y $d]
        } else {
            set next [gate AOI22x1_ASAP7_75t_R ${name}_next_$bit $inputs]
            add_cell AND2x2_ASAP7_75t_R ${name}_reset_$bit [list A $reset B $next Y $d]
        }
    }
}
lappend eco_notes "write_logic_removed [remove_dead_cells $old_inputs]"

# Return the thresholds at 0x08 and 0x09. Those addresses read 0 in the base, so each term is ORed in at the D pin of
# the lookup's tag register that takes the read data.
for {set bit 0} {$bit < 6} {incr bit} {
    set stored_n [gate AO22x1_ASAP7_75t_R stored_$bit [list A1 $address(0) A2 [qn u_config.threshold_cxl_q $bit] \
        B1 $address_n(0) B2 [qn u_config.threshold_q $bit]]]
    set value [gate AOI22x1_ASAP7_75t_R read_value_$bit [list A1 $write A2 $written_n($bit) B1 $read B2 $stored_n]]
    set tag [register u_pipeline0.s1_tags_q\[$bit\]]
    set tag_d [new_net read_tag_$bit]
    set old_d [[$tag findITerm D] getNet]
    connect_pin $tag D $tag_d
    add_cell AO21x1_ASAP7_75t_R read_tag_$bit [list A1 $class_read A2 $value B $old_d Y $tag_d]
}

# Find the logic that takes only the local threshold: its buffers and inverters, and any gate of threshold bits alone.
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
            if {[string match BUFx* $master]} {
                set signal $first
            } elseif {[string match INVx* $master]} {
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

# Copy the local threshold's buffers and gates for the CXL threshold, as far as the slots need them, so that each CXL
# signal gets the same drive as its local twin
set cxl_twins {}
proc cxl_twin {net} {
    global cxl_twins threshold_cells
    if {[dict exists $cxl_twins $net]} { return [dict get $cxl_twins $net] }
    set driver [[driver_of $net] getInst]
    if {[regexp {^u_config\.threshold_q\[(\d)\]} [plain_name $driver] -> bit]} {
        set twin [qn u_config.threshold_cxl_q $bit]
    } else {
        set inputs {}
        foreach iterm [$driver getITerms] {
            set input [$iterm getNet]
            if {[$iterm isOutputSignal] || $input eq "NULL" || [$input isSpecial]} continue
            lappend inputs [[$iterm getMTerm] getName] [cxl_twin $input]
        }
        set twin [gate [[$driver getMaster] getName] cxl_[plain_name $driver] $inputs]
    }
    dict set cxl_twins $net $twin
    return $twin
}

# Give every slot its class's value of each threshold signal that it uses. The class is bit 33 of the slot's key, and
# each slot drives it in both polarities from a pair of inverters of its own, because the flip-flop's output already
# has loads and the threshold paths had under 90 ps to spare.
set class_pair {}
dict for {pair sinks} $loads {
    lassign $pair slot signal
    if {![dict exists $class_pair $slot]} {
        set class [gate INVx3_ASAP7_75t_SL class_$slot [list A [qn u_writeback.g_slot\[$slot\].key_r 33]]]
        dict set class_pair $slot [list $class [gate INVx3_ASAP7_75t_SL class_n_$slot [list A $class]]]
    }
    lassign [dict get $class_pair $slot] class class_n
    set local [[lindex $sinks 0] getNet]
    set name threshold_${slot}_[signal_name $signal]
    set selected [new_net $name]
    foreach iterm $sinks { connect_pin [$iterm getInst] [[$iterm getMTerm] getName] $selected }
    set master [expr {[llength $sinks] > 3 ? "AO22x2_ASAP7_75t_SL" : "AO22x1_ASAP7_75t_SL"}]
    add_cell $master $name [list A1 $class A2 [cxl_twin $local] B1 $class_n B2 $local Y $selected]
}

# Take out the buffers of the local threshold that no longer drive anything
set removed [remove_dead_cells [dict keys $signal_of]]
lappend eco_notes "threshold_buffers_removed $removed"
puts "eco: [llength $new_cells] new cells"

# Place, join the new flip-flops to clock and scan, and legalize
place_new_cells 1
join_flops
legalize_new_cells
global_connect

# Repair the slew and load of the new nets, and route the changed nets
repair_new_logic
route_changes

# Time the extracted wires, then speed up the changed cones
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/eco_route.spef
read_spef $results/eco_route.spef
report_checks -path_delay max -through [get_pins -of_objects [get_cells eco2_*]] -group_path_count 3
report_checks -path_delay min -through [get_pins -of_objects [get_cells eco2_*]] -group_path_count 3
speed_up_changed_cones 10
report_worst_slack -max
report_worst_slack -min

write_chains $results/scan_chains.tsv
write_final_views
report_eco
