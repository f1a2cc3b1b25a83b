# Top level back-end settings

# legalization
set backend_displacement {120 27}

# clock tree
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_cluster_size 20
set cts_cluster_diameter 30
set sram_clock_pin clk
set sram_stand_in DFFHQNx1_ASAP7_75t_L
set block_clock_pin clk

# partition clock trunk, balanced against the partition views' latency
set trunk_buffer BUFx12_ASAP7_75t_L
set trunk_max_wire 100.0
set pad_buffer BUFx2_ASAP7_75t_L
set pad_delay_guess 17.5
set pad_max_count 40
set trunk_tolerance 9.0
set trunk_passes 8
set trunk_window 20.0

# repair after the tree
# The first pass leaves both off: setup repair on the first top tree ran 45 minutes without ending a pass,
# and hold repair on the tap tree (-136 ps WNS with the margin, -156.6 ns TNS at FF) 6 minutes without ending one.
set cts_repair_setup 0
set cts_repair_hold 0
set hold_margin 10
set hold_max_buffer_percent 20
set cts_setup_margin 10

# global route
# M6 keeps its full capacity: over the partitions it carries only straight buses with no pin access,
# and the detailed router found room there for twice what global routing allows at 0.25.
set layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.0 M7 0.25}
set route_congestion_iterations 50
set route_min_setup_slack -100
set overflow_congestion_iterations 10
# The first detailed routing pass of the top took about 28 minutes at 8 threads, so a first-pass route
# stops after it.
set overflow_route_passes 1

# detailed route, capped so that a stage that does not converge still ends in time for sign-off
set route_passes 30

# detailed route and fill, one filler pair for each threshold voltage implant
set filler_masters {
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}

# partition layout, merged into the top's GDS
set block_views(kvg_part,gds) [file dirname $::env(OUT_DIR)]/kvg_part/final.gds
set gds_empty_cells {fakeram7_2048x39 fakeram7_64x28 fakeram_256x128}
