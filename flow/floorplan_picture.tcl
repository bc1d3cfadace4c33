# Floorplan picture

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

# Take the supply pins off, whose M7 straps would hide the cells
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin } }
}

# Keep the wires of the core_clk trunk alone: the supply straps, the signals and the clock leaves come off
set trunk {^(core_clk|clock_branches|clknet_0_core_clk|clknet_\d+_.*clock_branches\d+)$}
set kept 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
    } elseif {[regexp $trunk [$net getName]] && ![string match *leaf* [$net getName]]} {
        incr kept
    } elseif {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "picture: kept the wires of $kept trunk nets"

# Colour the cells by unit. A revision's picture colours only the cells that its change added or resized, with
# brackets escaped since the names are taken as patterns.
if {[info exists ::env(MARK_FILE)]} {
    set stream [open $::env(MARK_FILE)]
    set marked [split [string trim [read $stream]] \n]
    close $stream
    set found 0
    foreach name $marked { incr found [select -type Inst -name [string map {[ \\[ ] \\]} $name] -highlight 4] }
    puts "picture: marked $found of [llength $marked] changed cells"
} else {
    set units {
        0 {u_lookup_port* u_config.* u_queue_status.* u_core_reset_sync.* u_fm_reset_sync.*}
        2 {u_state_buffer.*}
        3 {u_row_match.*}
        4 {u_selector*}
        5 {u_writeback.*}
        6 {u_sampler.*}
        7 {u_pipeline*}
    }
    foreach {group patterns} $units {
        foreach pattern $patterns { puts "picture: [select -type Inst -name $pattern -highlight $group] cells of $pattern" }
    }

    # Mark the trunk's buffers and nets in the selection's yellow, which no unit takes
    foreach pattern {clock_branch clkbuf_0_core_clk clkbuf_?_*clock_branches*} { select -type Inst -name $pattern }
    foreach pattern {core_clk clock_branches clknet_0_core_clk clknet_?_*clock_branches*} { select -type Net -name $pattern }
}

# Show the cell outlines, the macros and the trunk's layers, without fill, taps, pin shapes or the cells' own metal
gui::set_display_controls "Layers/*" visible false
foreach layer {M4 M5 M6 M7 V4 V5 V6} { gui::set_display_controls "Layers/$layer" visible true }
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# Name the macros and units at their middles
proc middle {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $insts]}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $insts]}]
    }
    list [ord::dbu_to_microns [expr {round($x)}]] [ord::dbu_to_microns [expr {round($y)}]]
}
set cells {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] isBlock]} {
        if {[regexp {u_bank(\d)} $name -> bank]} { set label "state $bank" }
        if {[regexp {u_desc_bank(\d)} $name -> bank]} { set label "desc $bank" }
        add_label -position [middle [list $inst]] -anchor center -color white -size 11 $label
    } elseif {[regexp {^(u_row_match|u_writeback|u_selector\d|u_sampler)\.} $name -> unit]} {
        dict lappend cells $unit $inst
    }
}
foreach {unit label} {u_row_match "row match" u_writeback writeback u_selector0 "selector 0" u_selector1 "selector 1" u_sampler sampler} {
    add_label -position [middle [dict get $cells $unit]] -anchor center -color white -size 11 $label
}

# Draw the die with a narrow border
set die [$block getDieArea]
set border 2.0
set area [list -$border -$border [expr {[ord::dbu_to_microns [$die xMax]] + $border}] [expr {[ord::dbu_to_microns [$die yMax]] + $border}]]
gui::fit
save_image -area $area -resolution $::env(RESOLUTION) $::env(IMAGE_FILE)
