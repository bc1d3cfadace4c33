# Swap every scan flip-flop to the next drive strength

read_db $::env(DB_FILE)
set block [ord::get_db_block]

# Take each SDFHx1 to the wider SDFHx2 of its flavor
set swapped 0
foreach inst [$block getInsts] {
    set before [[$inst getMaster] getName]
    if {![regexp {^SDFHx1_(ASAP7_75t_\w+)$} $before -> flavor]} continue
    set master [[ord::get_db] findMaster SDFHx2_$flavor]
    if {$master eq "NULL"} { error "plant: no SDFHx2_$flavor" }
    $inst swapMaster $master
    incr swapped
}
if {!$swapped} { error "plant: no SDFHx1 flip-flops in $::env(DB_FILE)" }
puts "fault: $swapped scan flip-flops swapped from SDFHx1 to SDFHx2"

write_db $::env(DB_FILE)
