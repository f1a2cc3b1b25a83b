# Top level back-end settings

# legalization
set backend_displacement {120 27}

# clock tree
# SLVT tree cells scale from SS to FF nearer to the partition's own tree than LVT ones (about 0.63
# against 0.57 and 0.68), which keeps a balance set at SS within reach at FF.
set cts_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set cts_root_buffer BUFx12_ASAP7_75t_SL
set cts_cluster_size 12
set cts_cluster_diameter 20
set cts_buffer_distance 50
set cts_max_slew 50
set clock_size_rounds 3
set clock_size_steps {
  BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
  BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
  ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R
}
set sram_clock_pin clk
set sram_stand_in DFFHQNx1_ASAP7_75t_L
set block_clock_pin clk

# clock trunk and taps
set trunk_buffer BUFx24_ASAP7_75t_SL
set tap_buffer BUFx12_ASAP7_75t_SL
set trunk_rule_name clock_trunk
set trunk_rule_width {M1:M3 *1 M4:M5 0.12 M6:M7 0.16 M8:M9 *1}
set trunk_rule_spacing {M1:M9 *2}
set trunk_pin_gap 1.5
set trunk_max_span 120.0

# balance
# Lightly loaded SLVT BUFx12 pads scale from SS to FF almost as the partition's own tree does (0.67
# against 0.68), where a BUFx2 pad scales by 0.60.
set pad_buffer BUFx12_ASAP7_75t_SL
set pad_delay_guess 20.0
set pad_max_count 40
# The partitions aim 20 ps later than the top's registers. With the trunk estimated as extracted, the far
# partition sets a target about 50 ps later at SS than the fourth run's, and 20 ps of that are kept off
# the top's latency, inside the 30 ps goal for boundary registers. The hold this costs at the
# partitions' inputs is repaired after the route.
set partition_offset 20.0
set balance_passes 8
set balance_tolerance 12.0

# repair after the tree
set cts_repair_setup 1
set cts_repair_hold 1
set cts_repair_passes 5
set cts_repair_iterations 2000
set cts_repair_tns 20
set hold_margin 10
set hold_max_buffer_percent 20
# Every input needs about 70 ps of hold at FF, since its budget's reference register and the register
# that captures it are clocked apart by the derates over some 400 ps of tree. The kit's hold buffers
# give 16 to 40 ps each there (80 ps at SS for the largest), where a BUFx2 gives 14.
# The slow figures were read on chains at global route, where an HB4 took 112 to 117 ps at SS.
set hold_buffers {
  HB1xp67_ASAP7_75t_R 16 46
  HB2xp67_ASAP7_75t_R 23 66
  HB3xp67_ASAP7_75t_R 31 88
  HB4xp67_ASAP7_75t_R 40 115
}
set hold_rounds 5
set cts_setup_margin 10

# global route
# M6 keeps its full capacity: over the partitions it carries only straight buses with no pin access,
# and the detailed router found room there for twice what global routing allows at 0.25.
set layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.0 M7 0.25}
# Over the partitions the global router gives M6, the layer above their M5 obstruction, about 4 of the
# 8.9 tracks of a 0.57 um cell, where the power straps leave 7.8 (flow/route_capacity.tcl). An
# adjustment of -0.5 there gives it 6. The second run of the passing partition's views kept 23 cells of
# M6 overflow over u_part1, each of capacity 4 and usage 5, after 50 congestion iterations (GRT-0116).
set block_layer_adjustments {M6 -0.5}
set block_region_margin 1.2
set route_congestion_iterations 50
# Resistance-aware layer assignment keeps the channel spans on M6. Without it global routing took a
# third of them partly through the port band on M2 and M4, and a 222 um span then took up to 510 ps.
set route_global_args {-resistance_aware}
# Detailed routing goes ahead with setup misses of up to 200 ps at global route, so that routing, DRC
# and LVS can be closed while the input and clock gate misses of the tree stage stay open.
set route_min_setup_slack -200
# Repair slew, capacitance and fanout only, and hold the tree in place meanwhile. repair_timing with
# global route parasitics did not end its first setup iteration in 11 to 13 minutes, since each move
# routes its nets again, and its hold pass had not ended in 18 minutes, so timing is left to the
# repair on the routed database.
set route_repair_steps {design}
set route_repair_passes 5
set route_repair_iterations 2000
set lock_clock_tree 1
set overflow_congestion_iterations 10
# The first detailed routing pass of the top took about 28 minutes at 8 threads, so a first-pass route
# stops after it.
set overflow_route_passes 1


# detailed route and fill, one filler pair for each threshold voltage implant
set filler_masters {
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}

# partition layout, merged into the top's GDS
set block_views(kvg_part,gds) [file dirname $::env(OUT_DIR)]/kvg_part/final.gds
set gds_empty_cells {fakeram7_2048x39 fakeram7_64x28 fakeram_256x128}

# repair on the routed database against its extracted wires (flow/route_repair.tcl)
# worst paths whose cells may be swapped to SLVT, margins in ps, and the clock pin slew above which a
# leaf driver is sized up
set eco_swap_paths 40
set eco_setup_margin 10
set eco_hold_margin 8
set eco_slew_margin 20
set eco_clock_slew 58

# Clock net estimates in the tree stage, scaled to extraction: {resistance capacitance} for the trunk's
# nets, for the other nets on a rule (region and tap nets) and for plain nets. The capacitance figures
# and the resistance of ruled and plain nets are the extracted over the estimated totals on the third
# run's detailed route (the trunk's rule taken off for the estimate, see flow/kvg_top.cts.tcl). With the
# trunk's resistance at that ratio (1.055) the fourth run's spans still took 6 to 22 ps more each at FF
# once extracted, and u_part3's clock pin came 52 ps late, so the trunk's resistance is fitted to the
# spans' delays instead: 1.39 gives that pin within 1 ps of its extracted arrival (runs/kvg_top_closure.rst,
# "Trunk spans calibrated on delay").
set clock_estimate_scale {trunk {1.39 0.655} ruled {1.055 0.655} plain {0.759 0.894}}
