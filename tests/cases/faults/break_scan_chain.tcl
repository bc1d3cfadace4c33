# Break one scan chain link

read_db $::env(DB_FILE)
set block [ord::get_db_block]
set chain 3
set position 100

# Read the chain's flip-flops
set names {}
set file [open $::env(RESULTS_DIR)/scan_chains.tsv]
while {[gets $file line] >= 0} {
    lassign [split $line \t] number name
    if {$number == $chain} { lappend names $name }
}
close $file
if {[llength $names] <= $position + 1} { error "plant: chain $chain has [llength $names] flip-flops" }

# Feed the next flip-flop from the scan input of this one, so the chain skips it
set skipped [$block findInst [lindex $names $position]]
set next [$block findInst [lindex $names [expr {$position + 1}]]]
if {$skipped eq "NULL" || $next eq "NULL"} { error "plant: chain $chain names flip-flops that are not in the design" }
set net [[$skipped findITerm SI] getNet]
set input [$next findITerm SI]
$input disconnect
$input connect $net
puts [string map {\\ {}} "fault: SI of [$next getName] now on net [$net getName], so chain $chain skips [$skipped getName]"]

write_db $::env(DB_FILE)
