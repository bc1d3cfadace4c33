# Power grid

source $::env(FLOW_DIR)/setup.tcl
read_db $results/scan_swap.odb

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid of followpin rails and straps. Its M7 straps are the block's supply pins, because the abstract
# blocks every layer up to M7 over the whole die and the top can only reach the block's top layer from M8.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_m5_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch $strap_m7_pitch -offset 0.300

# Put a further M6 and M7 strap pair between each pair over the descriptor banks, which draw the most current, so that
# it reaches the M7 pins through four times the crossings there
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set left Inf
set right -Inf
set bottom Inf
set top -Inf
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_128x64"} continue
    set box [$inst getBBox]
    set left [expr {min($left, [$box xMin] / double($dbu))}]
    set right [expr {max($right, [$box xMax] / double($dbu))}]
    set bottom [expr {min($bottom, [$box yMin] / double($dbu))}]
    set top [expr {max($top, [$box yMax] / double($dbu))}]
}
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set m7_first [expr {floor(($left - $core_left - 0.300) / $strap_m7_pitch)}]
set m7_count [expr {int(ceil(($right - $core_left - 0.300) / $strap_m7_pitch) - $m7_first)}]
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch $strap_m7_pitch \
    -offset [expr {0.300 + ($m7_first + 0.5) * $strap_m7_pitch}] -number_of_straps $m7_count
set m6_first [expr {floor(($bottom - $core_bottom - 0.513) / $strap_m6_pitch)}]
set m6_count [expr {int(ceil(($top - $core_bottom - 0.513) / $strap_m6_pitch) - $m6_first)}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_m6_pitch \
    -offset [expr {0.513 + ($m6_first + 0.5) * $strap_m6_pitch}] -number_of_straps $m6_count
puts [format "power grid: %d extra M7 pairs over x %.1f to %.1f um, %d extra M6 pairs over y %.1f to %.1f um" \
    $m7_count $left $right $m6_count $bottom $top]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6 bars 78 nm apart, because by default they stand 34 nm apart and the deck wants 45 nm (V6.S.1-2-3). The
# first pitch is a bar's length and 34 nm, since each crossing holds one column of bars.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.322 0.078}

# Drop vias from the M5 straps to the banks' M4 supply pins
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_128x64} -orient {R0 R180 MX MY} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Fail on a supply pin that the grid misses
foreach net {VDD VSS} { check_power_grid -net $net }

write_db $results/power_grid.odb
