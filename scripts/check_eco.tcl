# Frozen macros and power grid of a revision

foreach variable {DB_FILE DUMP_FILE} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} { error "check eco: $variable is not set" }
}
if {![file exists $::env(DB_FILE)]} { error "check eco: $::env(DB_FILE) is missing" }

# List each macro's place and each supply shape
read_db $::env(DB_FILE)
set block [ord::get_db_block]
set lines {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend lines "macro [$inst getName] [$inst getOrient] [$box xMin] [$box yMin] [$inst getPlacementStatus]"
}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                set via [$wire getTechVia]
                if {$via eq "NULL"} { set via [$wire getBlockVia] }
                lappend lines "via [$net getName] [$via getName] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]"
            } else {
                lappend lines "wire [$net getName] [[$wire getTechLayer] getName] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]"
            }
        }
    }
}
set lines [lsort $lines]
set macros [llength [lsearch -all $lines macro*]]
puts "check eco: $::env(DB_FILE) has $macros macros and [expr {[llength $lines] - $macros}] supply shapes"
if {$macros == 0 || [llength $lines] == $macros} {
    puts "FAIL check eco: $::env(DB_FILE) has no macros or no supply shapes"
    exit 1
}
set dump [open $::env(DUMP_FILE) w]
puts $dump [join $lines \n]
close $dump

# Compare with the start's list
if {![info exists ::env(START_DUMP)]} { exit 0 }
set file [open $::env(START_DUMP)]
set start [split [string trim [read $file]] \n]
close $file
set missing [lmap line $start { expr {[lsearch -exact -sorted $lines $line] < 0 ? $line : [continue]} }]
set added [lmap line $lines { expr {[lsearch -exact -sorted $start $line] < 0 ? $line : [continue]} }]
foreach line [lrange $missing 0 9] { puts "  only in the start: $line" }
foreach line [lrange $added 0 9] { puts "  only in the revision: $line" }
if {[llength $missing] || [llength $added]} {
    puts "FAIL check eco: macros or supply shapes differ from the start ([llength $missing] only in the start, [llength $added] only in the revision)"
    exit 1
}
puts "PASS check eco: every macro place and every supply shape equals the start's ($macros macros, [expr {[llength $lines] - $macros}] shapes)"
