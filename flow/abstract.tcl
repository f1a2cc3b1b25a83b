# Partition abstract

source flow/platform.tcl
source flow/$::env(LEVEL).cfg.tcl
set out_dir $::env(OUT_DIR)
set view_dir $out_dir/views
file mkdir $view_dir
set view $::env(VIEW)

# Write the LEF of the routed partition
if {$view eq "lef"} {
  read_db $out_dir/final.odb
  write_abstract_lef -bloat_occupied_layers $view_dir/$top_module.lef
  exit
}

# Extract the routed wires
# One set of extraction rules serves every corner. The rules leave the vias out, so their resistance is
# taken from the platform's RC settings (kilohms there, ohms in the database).
if {$view eq "spef"} {
  read_db $out_dir/final.odb
  set settings [open $platform_dir/setRC.tcl]
  foreach {line layer resistance} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $settings]] {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$resistance * 1000.0}]
  }
  close $settings
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $view_dir/$top_module.spef
  exit
}

# Write the timing view of one corner, alone in its session, and without port drivers
# With several corners loaded, every view would get the slow corner's clock to output. The wires are
# read before the constraints, because the port budgets count from the registers' mean clock arrival.
set corner_names [list $view]
read_db $out_dir/final.odb
read_libs
read_spef $view_dir/$top_module.spef
set ::clock_tree_built 1
set ::timing_view 1
read_constraints $sdc_func
write_timing_model -library_name ${top_module}_$view -cell_name $top_module $view_dir/${top_module}_$view.lib
log_stage [format "wrote the %s view, setup WNS %.1f ps and hold WNS %.1f ps inside" $view \
  [worst_slack -max] [worst_slack -min]]
