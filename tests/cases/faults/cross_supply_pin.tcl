# Tie one cell's power pin to ground

read_db $::env(DB_FILE)
set block [ord::get_db_block]

# Find the lookup port's ready register
set cell NULL
foreach inst [$block getInsts] {
    if {[string match u_lookup_port0.ready_q* [string map {\\ {}} [$inst getName]]]} { set cell $inst }
}
if {$cell eq "NULL"} { error "plant: no ready register in u_lookup_port0" }

# Move its VDD pin onto VSS
set ground [$block findNet VSS]
set pin [$cell findITerm VDD]
if {$ground eq "NULL" || $pin eq "NULL"} { error "plant: no net VSS or no pin VDD on [$cell getName]" }
$pin disconnect
$pin connect $ground
puts "fault: [$cell getName]/VDD now on VSS"

write_db $::env(DB_FILE)
