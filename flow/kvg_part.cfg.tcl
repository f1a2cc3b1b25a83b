# Gather partition settings

set top_module kvg_part
set sram_masters {fakeram_256x128}
set block_masters {}
set macro_masters [concat $sram_masters $block_masters]
set sdc_func constraints/kvg_part.func.sdc
set sdc_shift constraints/kvg_part.shift.sdc

# synthesis
set clock_period_ps 943
set synth_flavors {LVT RVT}
set keep_modules {kvg_part_*}
set flatten_modules {kvg_sram_* kvg_clock_gate*}

# floorplan
set target_utilization 44.0
set utilization_tolerance 2.0
set die_height 145.8
set core_margin 1.08
set macro_halo 1.0
set pair_gap 2.0
set min_channel 8.0
set bank_row {
  *key_bank*0*.u_macro MY *key_bank*1*.u_macro R0 *key_bank*2*.u_macro MY *key_bank*3*.u_macro R0
  *value_bank*0*.u_macro MY *value_bank*1*.u_macro R0 *value_bank*2*.u_macro MY *value_bank*3*.u_macro R0
}
set macro_orientations $bank_row
set macro_grid {0.054 2.16}

# pins
set side_pin_layer M4
set out_pin_layer M5
set pin_width 0.024
set pin_depth 0.48
set pin_sides {fill_* west req_* west done_* west clk west rst_n west scan_* west out_* south}
set aligned_pins {}

# power grid
set pdn_top_layer M5
set pdn_pin_layer M5
set m5_strap_pitch 5.4

# placement
set place_density 0.62
# west end of the north band, where the fill beat registers meet their 512 pins
set place_partial_blockage {1.08 114.24 30.0 144.72 45}
set row_blockages 1
set scan_chains 4
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chain_first 0

# repair
set setup_margin 40
set port_buffer_cell BUFx2_ASAP7_75t_L
set sram_pin_buffer BUFx4_ASAP7_75t_R
set sram_pin_mouth driver
set sram_clock_pin clk
set max_displacement {27 27}
set max_slvt_pct 35.0

# routing
set min_layer M2
set max_layer M5
set min_clock_layer M4
