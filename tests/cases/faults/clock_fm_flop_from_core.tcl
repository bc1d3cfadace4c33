# Clock one flip-flop of the fm_clk chain from core_clk

read_db $::env(DB_FILE)
set block [ord::get_db_block]

# Find an instance by its name without escapes
proc find {block pattern} {
    foreach inst [$block getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} { return $inst }
    }
    error "plant: no instance matches $pattern"
}

# Move the clock pin of the first wq_level register onto the net that clocks the lookup port's ready register
set flop [find $block {u_queue_status.level_in_q\[0\]*}]
set core_sink [find $block u_lookup_port0.ready_q*]
set net [[$core_sink findITerm CLK] getNet]
set pin [$flop findITerm CLK]
set before [[$pin getNet] getName]
$pin disconnect
$pin connect $net
puts [string map {\\ {}} "fault: CLK of [$flop getName] moved from net $before to [$net getName]"]

write_db $::env(DB_FILE)
