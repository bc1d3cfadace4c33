# Test top over the abstract

foreach variable {DESIGN_NAME LEF_FILE PLATFORM_DIR WORK_DIR} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} { error "check top vias: $variable is not set" }
}
set design $::env(DESIGN_NAME)
set work $::env(WORK_DIR)
file mkdir $work

# Read the kit's layers and site and the block's abstract
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
puts "reading $::env(LEF_FILE)"
read_lef $::env(LEF_FILE)
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} { error "check top vias: $::env(LEF_FILE) has no macro $design" }

# Make a top that holds the block and nothing else, 20 um inside the die
set netlist [open $work/top.v w]
puts $netlist "module top;\n  $design u_block ();\nendmodule"
close $netlist
suppress_message ORD 2011
read_verilog $work/top.v
link_design top
set margin 20.0
set width [expr {[ord::dbu_to_microns [$master getWidth]] + 2 * $margin}]
set height [expr {[ord::dbu_to_microns [$master getHeight]] + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 5 5 [expr {$width - 5}] [expr {$height - 5}]] -site asap7sc7p5t
set block [ord::get_db_block]
set inst [$block findInst u_block]
$inst setLocation [ord::microns_to_dbu $margin] [ord::microns_to_dbu $margin]
$inst setPlacementStatus FIRM

# Build a top grid on M8 and M9 and drop vias from M8 onto the block's M7 supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name top
add_pdn_stripe -grid top -layer M8 -width 0.544 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M9 -width 0.544 -pitch 21.6 -offset 5.4
add_pdn_connect -grid top -layers {M8 M9}
define_pdn_grid -name block -macro -instances u_block -grid_over_boundary
add_pdn_connect -grid block -layers {M7 M8}
pdngen

# Find the block's M7 supply pins and obstructions where the block stands
set m7 [[ord::get_db_tech] findLayer M7]
lassign [$inst getLocation] origin_x origin_y
proc placed {box} {
    list [expr {[$box xMin] + $::origin_x}] [expr {[$box yMin] + $::origin_y}] [expr {[$box xMax] + $::origin_x}] [expr {[$box yMax] + $::origin_y}]
}
set pins {}
foreach supply {VDD VSS} {
    foreach mpin [[$master findMTerm $supply] getMPins] {
        foreach box [$mpin getGeometry] { if {[$box getTechLayer] eq $m7} { dict lappend pins $supply [placed $box] } }
    }
}
set obstructions {}
foreach box [$master getObstructions] { if {[$box getTechLayer] eq $m7} { lappend obstructions [placed $box] } }
puts "block M7 pins: VDD [llength [dict get $pins VDD]], VSS [llength [dict get $pins VSS]]; M7 obstruction rectangles: [llength $obstructions]"

# Check each via's landing on M7. It must lie on a pin of its own net and keep the kit's 72 nm spacing to wide M7
# from every obstruction, as a router that keeps to the abstract's obstructions requires. The check is made here by
# geometry, because the detailed router's rule check never compares two fixed shapes, such as a grid via and an
# obstruction, and it does not route supply nets.
set spacing [ord::microns_to_dbu 0.072]
set landed {VDD 0 VSS 0}
set faults {}
foreach supply {VDD VSS} {
    foreach wire [[$block findNet $supply] getSWires] {
        foreach shape [$wire getWires] {
            if {![$shape isVia]} continue
            set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
            set center_x [expr {([$shape xMin] + [$shape xMax]) / 2}]
            set center_y [expr {([$shape yMin] + [$shape yMax]) / 2}]
            set landing ""
            foreach part [$via getBoxes] {
                if {[$part getTechLayer] ne $m7} continue
                set landing [list [expr {$center_x + [$part xMin]}] [expr {$center_y + [$part yMin]}] \
                    [expr {$center_x + [$part xMax]}] [expr {$center_y + [$part yMax]}]]
            }
            if {$landing eq ""} continue
            dict incr landed $supply
            lassign $landing x0 y0 x1 y1
            set on_pin 0
            foreach pin [dict get $pins $supply] {
                lassign $pin px0 py0 px1 py1
                if {$x0 >= $px0 && $x1 <= $px1 && $y0 >= $py0 && $y1 <= $py1} { set on_pin 1 }
            }
            if {!$on_pin} { lappend faults "$supply via at [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] is off the pins" }
            foreach obstruction $obstructions {
                lassign $obstruction ox0 oy0 ox1 oy1
                set dx [expr {max(0, $ox0 - $x1, $x0 - $ox1)}]
                set dy [expr {max(0, $oy0 - $y1, $y0 - $oy1)}]
                if {hypot($dx, $dy) < $spacing} {
                    lappend faults [format "%s via at %.3f %.3f is %s the M7 obstruction" $supply [ord::dbu_to_microns $x0] \
                        [ord::dbu_to_microns $y0] [expr {$dx == 0 && $dy == 0 ? "inside" : "too close to"}]]
                    break
                }
            }
        }
    }
}
puts "vias from M8 onto the block's M7 pins: VDD [dict get $landed VDD], VSS [dict get $landed VSS]"
foreach fault [lrange $faults 0 4] { puts "  $fault" }
if {![dict get $landed VDD] || ![dict get $landed VSS]} {
    puts "FAIL top vias: a supply has no via onto the block's pins"
    exit 1
}
if {[llength $faults]} {
    puts "FAIL top vias: [llength $faults] of [expr {[dict get $landed VDD] + [dict get $landed VSS]}] vias break the obstruction or miss a pin"
    exit 1
}
puts "PASS top vias: every via lands on a pin of its own net, clear of the M7 obstruction"
