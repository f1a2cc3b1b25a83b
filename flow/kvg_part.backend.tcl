# Gather partition back-end settings

# legalization, far enough to move a cell from the middle of the macro row to a band
set backend_displacement {60 60}

# clock tree
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_cluster_size 20
set cts_cluster_diameter 30
set sram_stand_in DFFHQNx1_ASAP7_75t_L
set sram_clock_buffer BUFx8_ASAP7_75t_L
set sram_trunk_buffer BUFx12_ASAP7_75t_L
set sram_branch_count 2
set sram_branch_max_wire 60
set sram_clock_advance 50
set sram_clock_window 40
set leaf_window 20
set leaf_tap_radius 80
set leaf_tap_tries 6
set leaf_delay_buffer BUFx4_ASAP7_75t_L
set leaf_delay_count 3
# half perimeter of a leaf's registers, in um
set leaf_split_span 60

# repair after the tree
set hold_margin 10
# The fill beat inputs need about 25 ps of hold at FF each, since the budgets' reference register and the
# register that captures them are clocked apart by the derates, so a delay cell takes the place of two
# BUFx2s.
set hold_cells {HB3xp67_ASAP7_75t_R}
set hold_max_buffer_percent 40
set cts_setup_margin 30
set slew_margin 20

# repair at global route, with the clock tree held in place
set lock_clock_tree 1
# Setup read up to 46 ps worse on the extracted wires than at global route, on the bank address paths
set route_setup_margin 40
# Hold read about 10 ps worse on the extracted wires than at global route, so the route stage takes
# most of the margin, and the repair on the routed database adds few cells.
set route_hold_margin 20
set route_slew_margin 20

# global route
set layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25}
set route_congestion_iterations 50
set route_min_setup_slack -50
set overflow_congestion_iterations 5
set overflow_route_passes 2

# detailed route and fill, one filler pair for each threshold voltage implant
set filler_masters {
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}

# repair on the routed database against its extracted wires
# worst paths whose cells may be swapped to SLVT
set eco_swap_paths 20
set eco_setup_margin 10
set eco_hold_margin 8
set eco_slew_margin 20
set eco_clock_slew 58
