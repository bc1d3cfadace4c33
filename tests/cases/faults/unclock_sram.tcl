# Take one SRAM's clock pin off the clock tree

read_db $::env(DB_FILE)
set block [ord::get_db_block]
set name u_state_buffer.u_bank0.u_ram

# Find the bank
set bank NULL
foreach inst [$block getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq $name} { set bank $inst }
}
if {$bank eq "NULL"} { error "plant: no instance $name" }

# Disconnect its clock pin
set pin [$bank findITerm clk]
set net [$pin getNet]
if {$net eq "NULL"} { error "plant: $name/clk has no net" }
$pin disconnect
puts "fault: $name/clk taken off net [$net getName], which keeps [llength [$net getITerms]] pins"

write_db $::env(DB_FILE)
