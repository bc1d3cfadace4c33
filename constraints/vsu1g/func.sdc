# Functional mode constraints of the 1.0 GHz grade vsu1g

set_cmd_units -time ps -capacitance fF

# Clocks. Only core_clk differs from the revisions' file, and every other figure, the port budgets in ps among them,
# is theirs.
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name fm_clk -period 1250 [get_ports fm_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Use the built tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Double the derate on the SRAMs, whose Liberty has a typical corner only
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Hold scan_en low, because functional mode never shifts the chains
set_case_analysis 0 [get_ports scan_en]

# Port electrical environment
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fm [at_mean_arrival fm_clk]

# Lookups from the tag pipeline on core_clk
set lookup_inputs [get_ports {lk0_valid lk1_valid lk0_data[*] lk1_data[*]}]
set_input_delay {*}$core -max 390 $lookup_inputs
set_input_delay {*}$core -min 0 $lookup_inputs

# Ready and decisions to the tag pipeline on core_clk
set decision_outputs [get_ports {lk0_ready lk1_ready dec0_valid dec1_valid dec0_data[*] dec1_data[*]}]
set_output_delay {*}$core -max 445 $decision_outputs
set_output_delay {*}$core -min 0 $decision_outputs

# Writeback channel to the distant consumer on core_clk
set_input_delay {*}$core -max 610 [get_ports wb_ready]
set_input_delay {*}$core -min 0 [get_ports wb_ready]
set writeback_outputs [get_ports {wb_valid wb_data[*]}]
set_output_delay {*}$core -max 610 $writeback_outputs
set_output_delay {*}$core -min 0 $writeback_outputs

# Scan ports of chains 0 to 15 on core_clk
set core_share [expr {0.4 * [get_property [get_clocks core_clk] period]}]
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set_input_delay {*}$core -max $core_share $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_output_delay {*}$core -max $core_share $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs

# Write-queue level and scan chain 16 on fm_clk
set fm_share [expr {0.4 * [get_property [get_clocks fm_clk] period]}]
set fm_inputs [get_ports {wq_level[*] scan_in[16]}]
set_input_delay {*}$fm -max $fm_share $fm_inputs
set_input_delay {*}$fm -min 0 $fm_inputs
set_output_delay {*}$fm -max $fm_share [get_ports {scan_out[16]}]
set_output_delay {*}$fm -min 0 [get_ports {scan_out[16]}]

# Write-queue level crossing from fm_clk to core_clk
set gray_launch [get_pins -hierarchical *level_gray_q*/CLK]
set gray_capture [get_pins -hierarchical *u_sync_gray*stage1_q*/D]

# Bound the Gray-coded bits to 700 ps instead of timing them between unrelated clocks. A reset of the fm_clk side
# changes several bits at once, and two successive core_clk samples can agree on a code outside the old and new levels
# unless every bit arrives within one 1,000 ps period less the first stages' setup and hold windows (up to 86 and 55 ps
# at SS by the library) and the skew of both clock trees (at most 40 ps each by the flow's target), that is within
# 779 ps. 700 ps leaves 79 ps beyond those, and stays below one fm_clk period for single steps.
set_max_delay 700 -ignore_clock_latency -from $gray_launch -to $gray_capture

# Skip hold on the Gray bits, because the first synchronizer stage samples them asynchronously
set_false_path -hold -from $gray_launch -to $gray_capture

# Asynchronous reset inputs
set reset_inputs [get_ports {core_rst_n fm_rst_n}]

# Bound the reset inputs instead of giving them a clock, because they assert asynchronously and each reaches only its
# reset synchronizer
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs

# Skip hold on the reset inputs, because the synchronizers release the reset on their own clock
set_false_path -hold -from $reset_inputs
