# ASAP7 kit views

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir $platform_dir/lib/NLDM
set kit_lef_dir $platform_dir/lef

# LVT comes first, so flops, ties and clock buffers are LVT
set vt_flavors {LVT RVT SLVT}
set corner_names {ss ff}
array set corner_tag {ss SS ff FF tt TT}

set tech_lef $kit_lef_dir/asap7_tech_1x_201209.lef
set cell_site asap7sc7p5t
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set tap_cell TAPCELL_ASAP7_75t_L
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF* ICG*}

proc vt_suffix {flavor} {
  return [dict get {LVT L RVT R SLVT SL} $flavor]
}

proc kit_libs {corner flavors} {
  set tag $::corner_tag($corner)
  set files {}
  foreach flavor $flavors {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      lappend files $::kit_lib_dir/asap7sc7p5t_[format $group $flavor $tag]
    }
  }
  return $files
}

proc kit_cell_lefs {flavors} {
  set files {}
  foreach flavor $flavors {
    lappend files $::kit_lef_dir/asap7sc7p5t_28_[vt_suffix $flavor]_1x_220121a.lef
  }
  return $files
}

proc macro_lef {master} {
  if {[info exists ::block_views($master,lef)]} { return $::block_views($master,lef) }
  return $::kit_lef_dir/$master.lef
}

# Kit SRAMs have one typical view, read at every corner. A hardened block has a view per corner.
proc macro_lib {master corner} {
  if {[info exists ::block_views($master,$corner)]} { return $::block_views($master,$corner) }
  return $::kit_lib_dir/$master.lib
}

proc read_lefs {} {
  read_lef $::tech_lef
  foreach lef [kit_cell_lefs $::vt_flavors] { read_lef $lef }
  foreach master $::macro_masters { read_lef [macro_lef $master] }
}

proc read_libs {} {
  # The kit's own noise about output timing groups
  suppress_message STA 1212
  define_corners {*}$::corner_names
  foreach corner $::corner_names {
    foreach lib [kit_libs $corner $::vt_flavors] { read_liberty -corner $corner $lib }
    foreach master $::macro_masters { read_liberty -corner $corner [macro_lib $master $corner] }
  }
}

# Every warning while the constraints are read stops the stage, so a name that matches nothing is an error.
proc read_constraints {file} {
  rename ::sta::sta_warn ::sta::sta_warn_plain
  proc ::sta::sta_warn {id msg} { error "STA-$id while reading constraints: $msg" }
  set failed [catch {read_sdc $file} message]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_plain ::sta::sta_warn
  if {$failed} { error $message }
}

proc set_parasitic_estimates {} {
  source $::platform_dir/setRC.tcl
  # Clock nets are estimated on M5, which the tree uses, instead of the platform's lumped 51 ohm/um.
  set_wire_rc -clock -layer M5
  if {[info exists ::signal_wire_layer]} { set_wire_rc -signal -layer $::signal_wire_layer }
}

# Constraints for the flow: the functional mode with scan_en left free, so that shift paths get repaired too.
# Sign-off holds scan_en constant in each mode, so its own paths only need to settle within a shift period.
proc read_flow_constraints {} {
  read_constraints $::sdc_func
  unset_case_analysis [get_ports scan_en]
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold 9 -from [get_ports scan_en]
}

# A hardened block's registers are clocked later than its clock pin by the latency that its timing
# view gives (the clock pin's max_clock_tree_path). A view written before the block had a tree
# carries no latency in its arcs, and its figure is then the unbuffered clock net's, longer than a
# period: such a view counts as zero.
proc block_view_latency {master corner} {
  set file [open $::block_views($master,$corner)]
  set text [read $file]
  close $file
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE+]+)"\)} $text -> latency]} {
    error "no max_clock_tree_path on the clock pin of the $corner view of $master"
  }
  if {$latency > $::clock_period_ps} { return 0.0 }
  return $latency
}

proc open_stage {odb} {
  read_db $odb
  read_libs
  read_flow_constraints
  set_parasitic_estimates
}

# Repair hold with the level's delay cells, which are freed for this repair only
# The kit's HB cells carry two to three times the delay of a BUFx2 for little more area, but their weak
# drive keeps them out of every other repair.
proc repair_hold_timing {margin} {
  set cells {}
  if {[info exists ::hold_cells]} { set cells [get_lib_cells [lmap cell $::hold_cells { format */%s $cell }]] }
  if {[llength $cells]} { unset_dont_use $cells }
  repair_timing -hold -hold_margin $margin -max_buffer_percent $::hold_max_buffer_percent
  if {[llength $cells]} { set_dont_use $cells }
}

proc log_stage {text} {
  puts "\[[clock format [clock seconds] -format %H:%M:%S]\] $text"
}
