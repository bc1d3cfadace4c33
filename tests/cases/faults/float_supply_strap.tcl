# Cut one VDD strap on M7 off the grid below it

read_db $::env(DB_FILE)
set block [ord::get_db_block]
set net [$block findNet VDD]
if {$net eq "NULL"} { error "plant: no net VDD" }

# Take the easternmost VDD strap on M7
set strap NULL
foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M7"} continue
        if {$strap eq "NULL" || [$sbox xMin] > [$strap xMin]} { set strap $sbox }
    }
}
if {$strap eq "NULL"} { error "plant: VDD has no strap on M7" }

# Remove every via that lands under it
set cut {}
foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
        if {![$sbox isVia]} continue
        if {[$sbox xMax] <= [$strap xMin] || [$sbox xMin] >= [$strap xMax]} continue
        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
        if {[[$via getTopLayer] getName] ne "M7"} continue
        lappend cut $sbox
    }
}
if {![llength $cut]} { error "plant: no vias under the VDD strap at [$strap xMin]" }
foreach sbox $cut { odb::dbSBox_destroy $sbox }
puts "fault: [llength $cut] vias removed under the VDD strap on M7 from x [$strap xMin] to [$strap xMax]"

write_db $::env(DB_FILE)
