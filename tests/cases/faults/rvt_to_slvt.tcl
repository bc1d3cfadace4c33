# Swap every RVT logic cell to SLVT

read_db $::env(DB_FILE)
set block [ord::get_db_block]

# Take each RVT cell but fill and taps to its SLVT twin, which has the same layout, so the routing stays whole
set swapped 0
foreach inst [$block getInsts] {
    set before [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_R $before] || [regexp {^(FILLER|DECAP|TAPCELL)} $before]} continue
    set master [[ord::get_db] findMaster [regsub {_R$} $before {_SL}]]
    if {$master eq "NULL"} { error "plant: no SLVT twin of $before" }
    $inst swapMaster $master
    incr swapped
}
if {!$swapped} { error "plant: no RVT cells in $::env(DB_FILE)" }
puts "fault: $swapped cells swapped from RVT to SLVT"

write_db $::env(DB_FILE)
