# Turn one state bank

read_db $::env(DB_FILE)
set block [ord::get_db_block]
set name u_state_buffer.u_bank0.u_ram

# Find the bank
set bank NULL
foreach inst [$block getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq $name} { set bank $inst }
}
if {$bank eq "NULL"} { error "plant: no instance $name" }

# Turn it to R0 on the same lower-left corner, unlocking it for the move
set box [$bank getBBox]
set corner [list [$box xMin] [$box yMin]]
set before [$bank getOrient]
set status [$bank getPlacementStatus]
$bank setPlacementStatus PLACED
$bank setOrient R0
$bank setLocation {*}$corner
$bank setPlacementStatus $status
puts "fault: $name turned from $before to [$bank getOrient] at $corner"

write_db $::env(DB_FILE)
