# ECO 1: write-queue watermark rule

set corners {SS FF}
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/final.tcl
read_db $::env(START_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
source $::env(FLOW_DIR)/eco.tcl
begin_eco eco1

# Compare the level in use with wq_high from bit 0 up. Each bit takes the majority of level, ~wq_high and the result
# below it, which leaves level > wq_high at the top.
set above [gate AND2x2_ASAP7_75t_R above_0 [list A [inverted [qn u_queue_status.core_level_q 0] level_0] \
    B [qn u_config.wq_high_q 0]]]
for {set bit 1} {$bit < 7} {incr bit} {
    set level [inverted [qn u_queue_status.core_level_q $bit] level_$bit]
    set above [gate MAJx2_ASAP7_75t_R above_$bit [list A $level B [qn u_config.wq_high_q $bit] C $above]]
}
set enable [inverted [qn u_config.enable_q 3] enable_3]
set above_next [gate AND2x2_ASAP7_75t_R above_s1_d [list A $enable B $above]]

# Carry the result down each pipeline
foreach side {0 1} {
    add_flop "u_pipeline$side.s1_above_q\$_DFF_P_" u_pipeline$side.s1_chance_enable_q $above_next
    set s1_above [inverted [qn u_pipeline$side.s1_above_q] above_s1_$side]
    add_flop "u_pipeline$side.s2_above_q\$_DFF_P_" u_pipeline$side.s2_chance_enable_q $s1_above
    set s2_above [inverted [qn u_pipeline$side.s2_above_q] above_s2_$side]
    add_flop "u_selector$side.s3_above_q\$_DFF_P_" u_selector$side.s3_match_enable_q $s2_above

    # Drop the second chance above the watermark
    set chance [qn u_pipeline$side.s2_chance_enable_q]
    set chance_kept [new_net chance_kept_$side]
    move_sinks $chance $chance_kept
    add_cell OR2x2_ASAP7_75t_R chance_kept_$side [list A $chance B $s2_above Y $chance_kept]

    # Force the partial cost of a dirty way that joins an open batch to 0 above the watermark. Each gate drives the
    # complement, as the register did. The cost, dirty and match paths had 43 to 74 ps to spare at SS, so every way
    # takes its own copy of the batch enable, and all the gates are SLVT.
    for {set way 0} {$way < 8} {incr way} {
        set batch_open [gate NOR2x1_ASAP7_75t_SL batch_open_${side}_$way \
            [list A [qn u_selector$side.s3_match_enable_q] B [qn u_selector$side.s3_above_q]]]
        set joins [gate NOR2x1_ASAP7_75t_SL joins_batch_${side}_$way [list A [qn u_selector$side.s3_way_dirty_q $way] \
            B [qn u_row_match.s3_match$side $way]]]
        for {set bit 0} {$bit < 6} {incr bit} {
            set index [expr {6 * $way + $bit}]
            set cost [qn u_selector$side.s3_partial_cost_q $index]
            set ranked [new_net ranked_cost_${side}_$index]
            set loads [move_sinks $cost $ranked]
            set master [expr {$loads > 4 ? "AO21x2_ASAP7_75t_SL" : "AO21x1_ASAP7_75t_SL"}]
            add_cell $master ranked_cost_${side}_$index [list A1 $joins A2 $batch_open B $cost Y $ranked]
        }
    }
}

# Read 0x02 in the low byte of the id
change_id 0x01 0x02
puts "eco: [llength $new_cells] new cells"

# Place, join the new flip-flops to clock and scan, and legalize
place_new_cells
join_flops
legalize_new_cells
global_connect

# Route the changed nets
route_changes

# Time, speed up and write the final views
finish_eco
