# Flow settings

# Floorplan. The outline froze with the RTL, at 46% starting utilization and 1.6:1 with the long side west, and is
# now a limit of the specification. A netlist that needs more than half a point over that utilization inside it stops
# the floorplan.
set core_utilization 0.46
set core_margin 2.16
set core_width 115.02
set core_height 184.14
set die_width 119.34
set die_height 188.46
set site asap7sc7p5t

# Macros
set macro_halo 2.0
set pin_channel 8.0
set descriptor_gap 4.32

# Pins
set west_pin_layer M4
set edge_pin_layer M5
set pin_length 0.384

# Power grid
set tap_distance 25
set rail_pitch 0.54

# Strap pitches, which set the static drop (at most 2% of the supply on each rail). With these, the pins on M7 and
# half these M6 and M7 pitches over the descriptor banks, the drop analysis of detailed placement reads up to 1.6% and
# sign-off 0.75%. At detailed placement, M7 at 21.6 um read 1.9%, and M7 at 5.4 um everywhere read 1.5% but left
# global routing one track over. With the pins on M6, M5 at 8.1 um read 1.4% and M6 at 21.6 um 2.9%.
set strap_m5_pitch 5.4
set strap_m6_pitch 10.8
set strap_m7_pitch 10.8

# Placement
set place_density 0.62

# Pad every selector and configuration cell by two sites. With about 3,300 such cells that frees about 97 um2 among
# them, against about 60 um2 for two ECOs of 300 cells of 0.1 um2.
set eco_padding_sites 2

# Scan
set core_chains 16

# Routing layers of every stage
set signal_layers M2-M7
set clock_layers M4-M7

# Clock tree, in ps. SLVT buffers keep the insertion delay under 250 ps, and their count is far below the 25% share.
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_max_skew 30
set clock_wire_layer M5

# Targets of the routed tree at the slow corner, in ps
set max_clock_skew 40
set max_insertion 250
set max_port_register_offset 30

# Timing repair after the tree, in ps. Hold at the fast corner of the lookup ports' registers read up to 13 ps less
# after the second global route than at the repair, and up to 10 ps less again on extracted wires, so repair keeps
# 30 ps in hand.
set hold_margin 30

# Keep 10% of the slew and load limits in hand at global routing for what detailed routing adds to the estimate
set electrical_margin 10

# Global routing. A reserve of 25% on every layer left single tracks of overflow in the row-match logic west of the
# middle band. Once M7 carried supply straps, 20% did too, and 15% routes without overflow.
set routing_adjustment 0.15

# Fill, in every threshold flavor, since the filler beside a cell must carry its implant
set fill_cells {}
foreach flavor {R L SL} { lappend fill_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor }

# Placed cells that the block is sized for, a figure to report and not a limit
set planned_cells 50000
