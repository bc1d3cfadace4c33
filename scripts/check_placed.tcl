# Placed design against the floorplan and scan targets

source $::env(FLOW_DIR)/settings.tcl
set results {}

proc report {name passed detail} {
    lappend ::results $passed
    puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $detail"
}

proc microns {value} { expr {$value / double($::dbu)} }

proc plain {name} { string map {\\ {}} $name }

proc is_fill {master} { regexp {^(FILLER|DECAP)} [$master getName] }

# Sum standard-cell area, taps included and fill left out
proc cell_area {block} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [is_fill $master]} continue
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $area
}

proc macro_area {block} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} { set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}] }
    }
    return $area
}

foreach variable {DB_FILE CHAINS_FILE CHECK_STAGE} {
    if {![info exists ::env($variable)]} { error "check placed: $variable is not set" }
}
foreach file [list $::env(DB_FILE) $::env(CHAINS_FILE)] {
    if {![file exists $file]} { error "check placed: $file is missing" }
}
read_db $::env(DB_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set die [$block getDieArea]

# Check utilization and outline at the floorplan, with scan flip-flops and taps in place
if {$::env(CHECK_STAGE) eq "floorplan"} {
    set width [microns [$core dx]]
    set height [microns [$core dy]]
    set free [expr {$width * $height - [macro_area $block]}]
    set utilization [expr {[cell_area $block] / $free}]
    # Allow half a point over the starting utilization for the end caps that tapcell adds along the banks, which the
    # floorplan's tap estimate leaves out
    report floorplan_utilization [expr {$utilization <= $core_utilization + 0.005}] \
        [format "%.2f%% of the frozen core (at most %.1f%%)" [expr {100 * $utilization}] [expr {100 * $core_utilization + 0.5}]]
    set frozen [expr {abs($width - $core_width) < 0.001 && abs($height - $core_height) < 0.001
        && abs([microns [$die dx]] - $die_width) < 0.001 && abs([microns [$die dy]] - $die_height) < 0.001}]
    report outline $frozen [format "core %.2f x %.2f um, die %.2f x %.2f um (frozen core %.2f x %.2f, die %.2f x %.2f)" \
        $width $height [microns [$die dx]] [microns [$die dy]] $core_width $core_height $die_width $die_height]
    set passed [llength [lsearch -all $results 1]]
    set failed [llength [lsearch -all $results 0]]
    puts "$passed passed, $failed failed"
    if {$failed} { exit 1 }
    exit 0
}
if {$::env(CHECK_STAGE) ne "placed"} { error "check placed: CHECK_STAGE is $::env(CHECK_STAGE), not floorplan or placed" }

# Placed design
set utilization [expr {[cell_area $block] / ([microns [$core dx]] * [microns [$core dy]] - [macro_area $block])}]
puts [format "INFO placed utilization %.1f%%" [expr {100 * $utilization}]]

# Count placed cells, without macros, taps and fill, against the planned count
set placed_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_fill $master] || [string match TAPCELL* [$master getName]]} continue
    incr placed_cells
}
puts [format "INFO placed cells %d, %.0f%% of the planned %d" $placed_cells [expr {100.0 * $placed_cells / $planned_cells}] $planned_cells]

# Check that every cell is placed
set unplaced 0
foreach inst [$block getInsts] { if {![$inst isPlaced]} { incr unplaced } }
report placed [expr {$unplaced == 0}] "$unplaced instances unplaced"

# Check that no cell or row lies in a macro's halo
set macros {}
foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { lappend macros $inst } }
set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron]) - 1}]
set intruders {}
set keepouts {}
foreach macro $macros {
    set box [$macro getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] [plain [$macro getName]]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1 macro
        if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
            lappend intruders "[plain [$inst getName]] in the halo of $macro"
        }
    }
}
foreach row [$block getRows] {
    set area [$row getBBox]
    foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1 macro
        if {[$area xMax] > $x0 && [$area xMin] < $x1 && [$area yMax] > $y0 && [$area yMin] < $y1} {
            lappend intruders "row [$row getName] in the halo of $macro"
        }
    }
}
report halos [expr {[llength $intruders] == 0}] \
    "[llength $intruders] cells or rows within $macro_halo um of a macro [lrange $intruders 0 2]"

# Check the state banks' facing pairs on the north and south edges and the descriptor banks' block at the east end
set banks {}
foreach macro $macros {
    set name [plain [$macro getName]]
    if {[regexp {^u_state_buffer\.u_bank(\d)\.u_ram$} $name -> bank]} {
        dict set banks state$bank $macro
    } elseif {[regexp {^u_writeback\.(?:u_desc_bank(\d)|g_bank\[(\d)\]\.u_desc_bank)\.u_ram$} $name -> named indexed]} {
        dict set banks descriptor$named$indexed $macro
    }
}
set faults {}
if {[dict size $banks] != 12 || [llength $macros] != 12} { lappend faults "found [dict size $banks] banks among [llength $macros] macros" }
set grid [$tech getManufacturingGrid]
set m4 [$block findTrackGrid [$tech findLayer M4]]
lassign [$m4 getGridPatternY 0] track_origin track_count track_pitch
dict for {bank macro} $banks {
    set box [$macro getBBox]
    if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend faults "$bank off the manufacturing grid" }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        lappend faults "$bank outside the core"
    }
    set pin [[$macro findITerm clk] getBBox]
    if {(([$pin yMin] + [$pin yMax]) / 2 - $track_origin) % $track_pitch} { lappend faults "$bank pins off the M4 tracks" }
}
set flush 50
foreach {left right} {0 1 2 3 4 5 6 7} {
    if {![dict exists $banks state$left] || ![dict exists $banks state$right]} continue
    set a [dict get $banks state$left]
    set b [dict get $banks state$right]
    set north [expr {$left < 4}]
    foreach {macro facing} [list $a {R180 MY} $b {R0 MX}] {
        if {[$macro getOrient] ni $facing} { lappend faults "[plain [$macro getName]] is [$macro getOrient], not one of $facing" }
        set box [$macro getBBox]
        if {$north && abs([$box yMax] - [$core yMax]) > $flush} { lappend faults "state bank $left or $right off the north edge" }
        if {!$north && abs([$box yMin] - [$core yMin]) > $flush} { lappend faults "state bank $left or $right off the south edge" }
    }
    set channel [microns [expr {[[$b getBBox] xMin] - [[$a getBBox] xMax]}]]
    if {abs($channel - $pin_channel) > 0.1} { lappend faults "channel of banks $left and $right is $channel um" }
}
foreach {left right} {0 1 2 3} {
    if {![dict exists $banks descriptor$left] || ![dict exists $banks descriptor$right]} continue
    set a [dict get $banks descriptor$left]
    set b [dict get $banks descriptor$right]
    if {[$a getOrient] ni {R180 MY} || [$b getOrient] ni {R0 MX}} { lappend faults "descriptor banks $left and $right do not face each other" }
    if {abs([[$b getBBox] xMax] - [$core xMax]) > $flush} { lappend faults "descriptor bank $right off the east edge" }
    set channel [microns [expr {[[$b getBBox] xMin] - [[$a getBBox] xMax]}]]
    if {abs($channel - $pin_channel) > 0.1} { lappend faults "channel of descriptor banks $left and $right is $channel um" }
}
report macros [expr {[llength $faults] == 0}] "[llength $faults] faults [lrange $faults 0 3]"

# Check pin sides, layers and the west edge's order
proc bus_bits {block name} {
    set bits {}
    foreach bterm [$block getBTerms] {
        if {[regexp "^$name\\\\?\\\[(\\d+)\\\\?\\\]$" [$bterm getName] -> bit]} { lappend bits [list $bit [plain [$bterm getName]]] }
    }
    return [lmap bit [lsort -integer -decreasing -index 0 $bits] { lindex $bit 1 }]
}
proc interleave {first second} {
    set order {}
    foreach a $first b $second { lappend order $a $b }
    return $order
}
set west [list lk0_valid lk1_valid lk0_ready lk1_ready]
lappend west {*}[interleave [bus_bits $block lk0_data] [bus_bits $block lk1_data]] dec0_valid dec1_valid
lappend west {*}[interleave [bus_bits $block dec0_data] [bus_bits $block dec1_data]] wb_valid wb_ready {*}[bus_bits $block wb_data]
set north [list core_clk fm_clk core_rst_n fm_rst_n {*}[bus_bits $block wq_level]]
set south [list scan_en {*}[bus_bits $block scan_in] {*}[bus_bits $block scan_out]]
set faults {}
if {[llength $west] != 648} { lappend faults "west edge lists [llength $west] ports, not 648" }
set places {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] isSpecial]} continue
    set name [plain [$bterm getName]]
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} { lappend faults "$name has [llength $pins] pins"; continue }
    set boxes [[lindex $pins 0] getBoxes]
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    if {$layer ni {M1 M2 M3 M4 M5 M6 M7}} { lappend faults "$name on $layer" }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] == [$die xMin]} {
        set side west
    } elseif {[$box yMax] == [$die yMax]} {
        set side north
    } elseif {[$box yMin] == [$die yMin]} {
        set side south
    } else {
        set side elsewhere
    }
    dict set places $name [list $side $x $y]
}
foreach {side names} [list west $west north $north south $south] {
    foreach name $names {
        if {![dict exists $places $name]} { lappend faults "$name has no pin"; continue }
        if {[lindex [dict get $places $name] 0] ne $side} { lappend faults "$name is on the [lindex [dict get $places $name] 0] edge, not $side" }
    }
}
if {[dict size $places] != [llength $west] + [llength $north] + [llength $south]} {
    lappend faults "[dict size $places] signal pins, [expr {[llength $west] + [llength $north] + [llength $south]}] expected"
}
set previous ""
foreach name $west {
    if {![dict exists $places $name]} continue
    set y [lindex [dict get $places $name] 2]
    if {$previous ne "" && $y >= $previous} { lappend faults "$name is not south of the pin before it" }
    set previous $y
}
report pins [expr {[llength $faults] == 0}] "[llength $faults] faults [lrange $faults 0 3]"

# Check the flow's routing layers
set faults {}
foreach setting [list $signal_layers $clock_layers] {
    if {![regexp {^M(\d)-M(\d)$} $setting -> low high]} {
        lappend faults "unreadable layer range $setting"
    } elseif {$low < 1 || $high > 7 || $low > $high} {
        lappend faults "layer range $setting leaves M1 to M7"
    }
}
report routing_layers [expr {[llength $faults] == 0}] "signal $signal_layers, clock $clock_layers [join $faults {; }]"

# Check the SLVT share
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [is_fill [$inst getMaster]] || [string match TAPCELL* $master]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
}
report slvt_share [expr {$slvt <= 0.25 * $cells}] [format "%d of %d cells (%.1f%%, at most 25%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]

# Follow a net back through buffers and inverter pairs to the pin or port that drives it
proc source_of {net} {
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return "port [plain [$bterm getName]][expr {$inverted ? " inverted" : ""}]" }
        }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return "" }
        set master [[[$driver getInst] getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
        } elseif {[regexp {^(INV|CKINV)} $master]} {
            set inverted [expr {!$inverted}]
        } else {
            return "[plain [[$driver getInst] getName]]/[[$driver getMTerm] getName][expr {$inverted ? " inverted" : ""}]"
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

proc clock_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [plain [$bterm getName]] }
        set driver ""
        foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

# Check 16 chains of equal length on core_clk and one on fm_clk, wired as listed and none ending on a first stage
set chains {}
set file [open $::env(CHAINS_FILE)]
set number 0
while {[gets $file line] >= 0} {
    incr number
    if {![regexp {^(\d+)\t(\S+)$} $line -> chain name]} { error "check placed: line $number of $::env(CHAINS_FILE) is unreadable: $line" }
    dict lappend chains $chain $name
}
close $file
set faults {}
set expected {}
for {set chain 0} {$chain <= $core_chains} {incr chain} { lappend expected $chain }
if {[lsort -integer [dict keys $chains]] ne $expected} {
    lappend faults "chains [lsort -integer [dict keys $chains]], not 0 to $core_chains"
}
# Count every listed flip-flop first, so that a chain cut short does not leave the rest of its list unlisted
set listed {}
dict for {chain names} $chains { foreach name $names { dict incr listed $name } }
set lengths {}
dict for {chain names} $chains {
    set expected_clock [expr {$chain < $core_chains ? "core_clk" : "fm_clk"}]
    set net_source "port scan_in\[$chain\]"
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { set inst [$block findInst [regsub -all {([\[\]])} $name {\\\1}]] }
        if {$inst eq "NULL"} { lappend faults "chain $chain lists $name, which is not in the design"; break }
        if {[clock_port [$inst findITerm CLK]] ne $expected_clock} { lappend faults "$name in chain $chain is not on $expected_clock" }
        set found [source_of [[$inst findITerm SI] getNet]]
        if {$found ne $net_source} { lappend faults "SI of $name comes from '$found', not $net_source"; break }
        set net_source "[plain [$inst getName]]/QN"
    }
    set out [$block findBTerm "scan_out\[$chain\]"]
    if {$out eq "NULL"} { set out [$block findBTerm "scan_out\\\[$chain\\\]"] }
    set found [expr {$out eq "NULL" ? "" : [source_of [$out getNet]]}]
    if {$found ne $net_source} { lappend faults "scan_out\[$chain\] comes from '$found', not $net_source" }
    if {[regexp {\.stage1_q} [lindex $names end]]} { lappend faults "chain $chain ends on the first stage [lindex $names end]" }
    if {$chain < $core_chains} { lappend lengths [llength $names] }
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    incr scan_flops
    if {![dict exists $listed [plain [$inst getName]]]} { lappend faults "[plain [$inst getName]] is in no chain" }
}
dict for {name count} $listed { if {$count > 1} { lappend faults "$name is listed $count times" } }
if {[llength $lengths] == $core_chains} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    if {$spread > max(2, 0.01 * [tcl::mathfunc::max {*}$lengths])} { lappend faults "core_clk chain lengths spread by $spread" }
}
report scan_chains [expr {[llength $faults] == 0}] \
    "[dict size $chains] chains over $scan_flops scan flip-flops, core_clk lengths [lsort -unique -integer $lengths]; [llength $faults] faults [lrange $faults 0 2]"

# Summary
set passed [llength [lsearch -all $results 1]]
set failed [llength [lsearch -all $results 0]]
puts "$passed passed, $failed failed"
if {$failed} { exit 1 }
