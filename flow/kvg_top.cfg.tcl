# Top level settings

set top_module kvg_top
set sram_masters {fakeram7_2048x39 fakeram7_64x28}
set block_masters {kvg_part}
set macro_masters [concat $sram_masters $block_masters]
set partition_views [file dirname $::env(OUT_DIR)]/kvg_part/views
set block_views(kvg_part,lef) $partition_views/kvg_part.lef
set block_views(kvg_part,ss) $partition_views/kvg_part_ss.lib
set block_views(kvg_part,tt) $partition_views/kvg_part_tt.lib
set block_views(kvg_part,ff) $partition_views/kvg_part_ff.lib
# The block table lies along the strip, so its abstract carries the signal pins on M5
set block_views(fakeram7_2048x39,lef) [file dirname $::env(OUT_DIR)]/sram_views/fakeram7_2048x39.lef
set sdc_func constraints/kvg_top.func.sdc
set sdc_shift constraints/kvg_top.shift.sdc

# synthesis
set clock_period_ps 943
set synth_flavors {LVT RVT}
set keep_modules {kvg_*}
set flatten_modules {kvg_sram_* kvg_clock_gate*}
# Unpacked arrays (entry_group, in_flight, parked) become flops one element at a time (flow/synth.tcl);
# the partition leaves this unset and keeps the synthesis of its signed-off run, whose arrays are not
# merged into wider words (its flop names follow the RTL, and its rtl check passes)
set synth_map_arrays 1

# floorplan
set core_margin 1.08
set macro_halo 1.0
set top_region_width 190.08
set channel_width 11.664
set max_channel 12.0
# South port band under the partitions, eight rows on the M2 and M4 track grids
set port_band_rows 8
set partitions {u_part0 u_part1 u_part2 u_part3}
set block_count 4
set table_north_band 16.2
set table_gap 4.32
set macro_orientations {
  u_part0 R0 u_part1 R0 u_part2 R0 u_part3 R0
  *u_block_table* R90 *u_slot_state* R0
}
set macro_grid {0.054 0.27}
# Grids {pitch offset} in x and y of macros placed on their pins' tracks: the table's turned pins on
# M5 tracks, the slot-state pins on M4 tracks
set macro_track_grids {
  *u_block_table* {0.048 0.032 0.27 0.0}
  *u_slot_state* {0.054 0.0 0.048 0.0}
}

# pins
set side_pin_layer M4
set fill_pin_layer M6
set fill_pin_width 0.032
set out_pin_layer M5
set north_pin_layer M5
set pin_width 0.024
set pin_depth 0.48
set pin_sides {
  idx_* north fill_* west fetch_* west out* south clk west rst_n west scan_en west
  {scan_in\[1[6-9]\]} west {scan_out\[1[6-9]\]} west scan_* north
}
set aligned_pins {out0_ u_part0 out_ out1_ u_part1 out_ out2_ u_part2 out_ out3_ u_part3 out_}

# power grid
set pdn_pin_layer M9
set m5_strap_pitch 5.4
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 5.4
set m7_strap_width 0.544
set m7_strap_pitch 10.8
set upper_strap_pitch 5.0
set m8_strap_width 1.5
set m9_strap_width 1.5
set bump_pitch 50.0
set bump_rows 3
set bump_x 25.0
set pad_size 16.0
# Power of the IR sizing run in mW, from the last top sign-off run unless the partition has a report of its
# own: the partition's 70.46 mW on the workload, the top's cells 21.29 mW (317.12 mW less 295.82 mW of
# macros), and each SRAM its Liberty power there plus the specification's macro power
set partition_power_mw 70.46
set top_logic_power_mw 21.29
set sram_power_mw {*u_block_table* 10.00 *u_slot_state* 3.99}
set supply_voltage 0.70
set load_step 2.16

# channel stages, repeaters and port buffers, placed and fixed before global placement
set preplace_script flow/kvg_top.channels.tcl
set stage_pins {^(req_|fill_|rst_n)}
set repeated_stage_pins {^(req_|rst_n)}
set spread_stage_pins {^fill_}
set spread_span {60.0 145.8}
set return_pins {^(done_|req_credit)}
set stage_gap_sites 4
set stage_drivers {INV INVx4 BUF BUFx4}
set repeater_buffer BUFx8_ASAP7_75t_L
set port_buffer BUFx2_ASAP7_75t_L
# Buffers of the west, north and east ports stand within this depth of their pins (flow/kvg_top.channels.tcl);
# the clock port has none, since the tree puts its root buffer beside it
set port_buffer_depth 4.0
set clock_port clk

# placement
set place_density 0.62
# The top's long wires run over the partitions on M6 and M7, so signal wires are estimated on M6.
set signal_wire_layer M6
set scan_chains 4
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chain_first 16
set spare_script flow/spares.tcl
set spare_gates {
  NAND2x1_ASAP7_75t_L 12 NOR2x1_ASAP7_75t_L 12 INVx1_ASAP7_75t_L 12
  AOI21x1_ASAP7_75t_L 6 OAI21x1_ASAP7_75t_L 6 AO22x1_ASAP7_75t_L 6 AOI22x1_ASAP7_75t_L 6
}
set spare_flop SDFHx1_ASAP7_75t_L
set spare_flops 10
set spare_near {*u_block_table* *u_slot_state*}

# repair
set setup_margin 20
set max_displacement {120 27}
set max_slvt_pct 35.0

# routing
set min_layer M2
set max_layer M7
set min_clock_layer M4
