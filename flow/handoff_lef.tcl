# Abstract view

set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
read_db $results/final/$design.odb

# Write the abstract, with every layer that the block uses blocked over the whole die
set handoff $results/handoff
file mkdir $handoff
write_abstract_lef -bloat_occupied_layers $handoff/$design.lef.new

# Open the M7 obstruction around the supply pins, which it covers. A top-level via onto a pin inside the obstruction
# is a violation for a router that keeps to obstructions. The opening is 80 nm wide on every side, more than the
# kit's 72 nm M7 spacing to wide metal and less than a top-level M7 wire needs, so nothing else can enter it.
set clearance 0.08
set file [open $handoff/$design.lef.new]
set lines [split [string trimright [read $file] \n] \n]
close $file

# Collect the supply pins' M7 shapes
set slots {}
set use ""
set layer ""
foreach line $lines {
    if {[regexp {^\s*(PIN\s|OBS\s*$)} $line]} { set use "" }
    regexp {^\s*USE\s+(\w+)} $line -> use
    regexp {^\s*LAYER\s+(\S+)} $line -> layer
    if {$use in {POWER GROUND} && $layer eq "M7" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
        lappend slots [list [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]]
    }
}
if {![llength $slots]} { error "handoff: no supply pin on M7 in $handoff/$design.lef.new" }

# Cut the slots out of a rectangle, band by band across x
proc cut {box slots} {
    lassign $box left bottom right top
    set edges [list $left $right]
    foreach slot $slots {
        lassign $slot x0 y0 x1 y1
        if {$x0 > $left && $x0 < $right} { lappend edges $x0 }
        if {$x1 > $left && $x1 < $right} { lappend edges $x1 }
    }
    set edges [lsort -real -unique $edges]
    set pieces {}
    foreach x0 [lrange $edges 0 end-1] x1 [lrange $edges 1 end] {
        set y $bottom
        foreach slot [lsort -real -index 1 $slots] {
            lassign $slot sx0 sy0 sx1 sy1
            if {$sx1 <= $x0 || $sx0 >= $x1 || $sy1 <= $y} continue
            if {$sy0 > $y} { lappend pieces [list $x0 $y $x1 [expr {min($sy0, $top)}]] }
            set y [expr {max($y, $sy1)}]
            if {$y >= $top} break
        }
        if {$y < $top} { lappend pieces [list $x0 $y $x1 $top] }
    }
    return $pieces
}

# Replace each M7 obstruction rectangle by what is left of it
set output {}
set in_obstruction 0
set layer ""
set pieces 0
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obstruction 1 }
    if {$in_obstruction && [regexp {^\s*END\s*$} $line]} { set in_obstruction 0 }
    if {$in_obstruction} { regexp {^\s*LAYER\s+(\S+)} $line -> layer }
    if {$in_obstruction && $layer eq "M7" && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> indent x0 y0 x1 y1]} {
        foreach piece [cut [list $x0 $y0 $x1 $y1] $slots] {
            lappend output [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent {*}$piece]
            incr pieces
        }
        continue
    }
    lappend output $line
}
set file [open $handoff/$design.lef.new w]
puts $file [join $output \n]
close $file
puts "handoff: opened the M7 obstruction around [llength $slots] supply pin shapes, leaving $pieces rectangles"

file rename -force $handoff/$design.lef.new $handoff/$design.lef
puts "handoff: wrote $handoff/$design.lef"
