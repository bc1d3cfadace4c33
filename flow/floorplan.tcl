# Floorplan

source $::env(FLOW_DIR)/setup.tcl

# Read the netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_verilog $::env(SYNTH_NETLIST)
link_design $design
read_sdc $::env(SDC_FILE)

# Count cell area with every flip-flop at its scan twin's area
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_area 0.0
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^DFFHQNx([123])_(ASAP7_75t_.*)$} [$master getName] -> size flavor]} {
        set twin [$db findMaster SDFHx${size}_$flavor]
        set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
        incr flops
    }
    set cell_area [expr {$cell_area + $area}]
}

# Find the rows and sites of the frozen core
foreach lib [$db getLibs] { if {[$lib findSite $site] ne "NULL"} { set row_site [$lib findSite $site] } }
set site_width [expr {[$row_site getWidth] / double($dbu)}]
set row_height [expr {[$row_site getHeight] / double($dbu)}]
set sites [expr {round($core_width / $site_width)}]
set rows [expr {round($core_height / $row_height)}]
if {abs($sites * $site_width - $core_width) > 0.001 || abs($rows * $row_height - $core_height) > 0.001} {
    error "floorplan: the core of $core_width x $core_height um is not a whole number of sites and rows"
}

# Stop on a netlist that no longer fits the frozen core within half a point of the starting utilization, taps
# counted, which is the margin that the placement check allows
set tap [$db findMaster TAPCELL_ASAP7_75t_R]
set tap_area [expr {double([$tap getWidth]) * [$tap getHeight] / $dbu / $dbu}]
set taps [expr {$rows * (2 + int(ceil($core_width / (2.0 * $tap_distance))))}]
set utilization [expr {($cell_area + $taps * $tap_area) / ($core_width * $core_height - $macro_area)}]
if {$utilization > $core_utilization + 0.005} {
    error [format "floorplan: %.1f um2 of cells (flip-flops at scan area) and %d taps need %.2f%% of the frozen core, over %.1f%%" \
        $cell_area $taps [expr {100 * $utilization}] [expr {100 * $core_utilization + 0.5}]]
}
puts [format "floorplan: %.1f um2 of cells (flip-flops at scan area) and %d taps need %.2f%% of the frozen core" \
    $cell_area $taps [expr {100 * $utilization}]]

# Place the frozen core inside the frozen die
initialize_floorplan -site $site -rows $rows -sites $sites -core_space $core_margin
if {abs([ord::dbu_to_microns [[$block getDieArea] dx]] - $die_width) > 0.001 ||
    abs([ord::dbu_to_microns [[$block getDieArea] dy]] - $die_height) > 0.001} {
    error "floorplan: the die is not the frozen $die_width x $die_height um"
}
source $platform/openRoad/make_tracks.tcl

# Report the outline
set core [$block getCoreArea]
set die [$block getDieArea]
set report [open $reports/floorplan.txt w]
puts $report [format "die_um %.3f %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $report [format "core_um %.3f %.3f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "cell_area_scan_um2 %.1f" $cell_area]
puts $report [format "tap_estimate %d" $taps]
puts $report [format "utilization_pct %.2f" [expr {100 * $utilization}]]
puts $report "flops $flops"
close $report
puts [read [open $reports/floorplan.txt]]

write_db $results/floorplan.odb
