# Move one cell into a macro's halo

read_db $::env(DB_FILE)
set block [ord::get_db_block]
set bank_name u_state_buffer.u_bank0.u_ram

# Find the bank and the lookup port's ready register
set bank NULL
set cell NULL
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {$name eq $bank_name} { set bank $inst }
    if {[string match u_lookup_port0.ready_q* $name]} { set cell $inst }
}
if {$bank eq "NULL" || $cell eq "NULL"} { error "plant: no $bank_name or no ready register in u_lookup_port0" }

# Put the register 1 um below the bank, inside its 2 um halo
set box [$bank getBBox]
set dbu [$block getDbUnitsPerMicron]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [expr {[$box yMin] - $dbu - [[$cell getMaster] getHeight]}]
$cell setLocation $x $y
puts "fault: [$cell getName] moved to $x $y, 1 um below $bank_name"

write_db $::env(DB_FILE)
