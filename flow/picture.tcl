# Layout picture

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_def $::env(DEF_FILE)

# Drop the supply wiring, whose rails would hide the cells
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} { foreach wire [$net getSWires] { odb::dbSWire_destroy $wire } }
}

# Show only the macros and the cells that a revision added, resized or moved. The renderer without a window draws no
# highlight, and at this scale the other cells and the signal wires would hide them.
if {[info exists ::env(MARK_FILE)]} {
    set block [ord::get_db_block]
    set stream [open $::env(MARK_FILE)]
    set marked [lsort [split [string trim [read $stream]] \n]]
    close $stream
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    foreach inst [$block getInsts] {
        if {![$inst isBlock] && [lsearch -exact -sorted $marked [$inst getName]] < 0} { odb::dbInst_destroy $inst }
    }
}
save_image -resolution $::env(RESOLUTION) $::env(IMAGE_FILE)
