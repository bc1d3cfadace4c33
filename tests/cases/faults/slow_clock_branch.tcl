# Slow one branch of the clock tree

read_db $::env(DB_FILE)
set block [ord::get_db_block]
set levels 3

# Find the lookup port's ready register, a core_clk sink on a port path
set sink NULL
foreach inst [$block getInsts] {
    if {[string match u_lookup_port0.ready_q* [$inst getName]]} { set sink $inst }
}
if {$sink eq "NULL"} { error "plant: no ready register in u_lookup_port0" }

# Swap the lowest clock buffers above it from SLVT to RVT. The flavors share one layout, so the routed wires still
# reach every pin and extraction stays clean, where a moved or added cell would leave an open net.
set pin [$sink findITerm CLK]
for {set level 0} {$level < $levels} {incr level} {
    set driver NULL
    foreach iterm [[$pin getNet] getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq "NULL"} { error "plant: the clock of [$sink getName] has [expr {$level}] buffers" }
    set buffer [$driver getInst]
    set before [[$buffer getMaster] getName]
    set after [regsub {_SL$} $before {_R}]
    set master [[ord::get_db] findMaster $after]
    if {$after eq $before || $master eq "NULL"} { error "plant: no RVT twin of $before" }
    $buffer swapMaster $master
    puts "fault: [$buffer getName] swapped from $before to $after, [llength [[$driver getNet] getITerms]] pins on its net"
    set pin [$buffer findITerm A]
}

write_db $::env(DB_FILE)
