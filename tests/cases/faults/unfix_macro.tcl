# Leave one state bank unfixed

read_db $::env(DB_FILE)
set block [ord::get_db_block]
set name u_state_buffer.u_bank0.u_ram

# Find the bank
set bank NULL
foreach inst [$block getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq $name} { set bank $inst }
}
if {$bank eq "NULL"} { error "plant: no instance $name" }

# Set it PLACED, where the placer may move it
set before [$bank getPlacementStatus]
$bank setPlacementStatus PLACED
puts "fault: $name set from $before to [$bank getPlacementStatus]"

write_db $::env(DB_FILE)
