# Hand-off views of a routed level

source flow/platform.tcl
source flow/$::env(LEVEL).cfg.tcl
set view $::env(VIEW)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir
log_stage "writing the $view view of $top_module from $::env(ODB)"

# Write the LEF of the routed level
if {$view eq "lef"} {
  read_db $::env(ODB)
  write_abstract_lef -bloat_occupied_layers $view_dir/$top_module.lef
  log_stage "wrote $view_dir/$top_module.lef"
  exit
}

# Load one corner alone, with the extracted parasitics of that corner
# With several corners loaded, every timing view would get the slow corner's clock to output.
set corner [expr {$view in {func shift} ? "ss" : $view}]
set corner_names [list $corner]
read_db $::env(ODB)
read_libs

# Read the SPEF with its own divider, and go back to the usual one for the names written
# Sign-off's SPEF divides with a bar, and the database's names hold plain slashes (u_skid/skid_clk),
# which the default divider would take as hierarchy.
set divider [lindex [exec grep -m 1 {^\*DIVIDER} $::env(SPEF)] 1]
sta::set_path_divider $divider
read_spef $::env(SPEF)
sta::set_path_divider /
set ::clock_tree_built 1

# Write the resolved constraints of one mode, so that the SDC no longer needs the sign-off procedures
if {$view in {func shift}} {
  read_constraints [set sdc_$view]
  write_sdc -digits 4 $view_dir/$top_module.$view.sdc
  log_stage "wrote $view_dir/$top_module.$view.sdc"
  exit
}

# Read the functional constraints without port drivers
# A driver would count into every arc of the view. The partition's SDC leaves it out when
# timing_view is set, and the top's SDC has no such switch, so the command is made a no-op here.
set ::timing_view 1
rename ::set_driving_cell {}
proc ::set_driving_cell {args} {}
read_constraints $sdc_func
set_propagated_clock [all_clocks]
write_timing_model -library_name ${top_module}_$corner -cell_name $top_module $view_dir/${top_module}_$corner.lib
log_stage "wrote $view_dir/${top_module}_$corner.lib"
