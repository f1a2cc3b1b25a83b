# Partition abstract

source flow/platform.tcl
source flow/$::env(LEVEL).cfg.tcl
set out_dir $::env(OUT_DIR)
set view_dir $out_dir/views
file mkdir $view_dir
set view $::env(VIEW)

# Write the LEF of the placed partition
if {$view eq "lef"} {
  read_db $out_dir/5_repair.odb
  write_abstract_lef -bloat_occupied_layers $view_dir/$top_module.lef
  exit
}

# Write the timing view of one corner, alone in its session, and without port drivers
# With several corners loaded, every view would get the slow corner's clock to output.
set corner_names [list $view]
read_db $out_dir/5_repair.odb
read_libs
set ::timing_view 1
read_constraints $sdc_func
set_parasitic_estimates
estimate_parasitics -placement
write_timing_model -library_name ${top_module}_$view -cell_name $top_module $view_dir/${top_module}_$view.lib
