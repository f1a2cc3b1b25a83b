# Final database, DEF, netlist and GDS

source flow/platform.tcl
source flow/$::env(LEVEL).cfg.tcl
source flow/$::env(LEVEL).backend.tcl
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports

# Start from the routed database, or from a later repair of it that the level names
if {[info exists ::env(ROUTED_ODB)]} { read_db $::env(ROUTED_ODB) } else { read_db $out_dir/7_route.odb }

# Name each port's net after its port
# The netlist writer leaves a port unconnected when its net carries another name (a port net that
# synthesis named after an internal bus), so the netlist would lose those inputs.
set block [ord::get_db_block]
set renamed 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getName] eq [$bterm getName]} continue
  if {[llength [$net getBTerms]] > 1} { error "net [$net getName] joins several ports" }
  if {[$block findNet [$bterm getName]] ne "NULL"} { error "port [$bterm getName] is not on the net of its name" }
  $net rename [$bterm getName]
  incr renamed
}
log_stage "renamed $renamed port nets after their ports"

# Write the database, DEF and netlist
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog -remove_cells [concat $filler_masters $tap_cell] $out_dir/final.v

# Save the layout picture
save_image -width 900 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  $report_dir/final.png

# Write KLayout's technology with the LEFs that the DEF needs
# The paths are absolute, since KLayout reads relative LEF paths from the DEF's folder.
set lefs [concat [list $tech_lef] [kit_cell_lefs $vt_flavors]]
foreach master $macro_masters { lappend lefs [file normalize [macro_lef $master]] }
set template [open $platform_dir/KLayout/asap7.lyt]
set technology [read $template]
close $template
set lef_entries ""
foreach lef $lefs { append lef_entries "<lef-files>$lef</lef-files>" }
regsub {<lef-files>.*?</lef-files>} $technology $lef_entries technology
set lyt [open $out_dir/final.lyt w]
puts -nonewline $lyt $technology
close $lyt

# Stream the GDS with the platform's layer map and the kit's cell layouts
# The kit has no layout for its SRAMs, so they stay empty cells, black boxes with their LEF pins.
set cell_gds {}
foreach flavor $vt_flavors {
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_[vt_suffix $flavor]_220121a.gds
}

# Merge each hardened block's own layout
foreach master $block_masters { lappend cell_gds [file normalize $block_views($master,gds)] }
# A block's own SRAMs come in empty with its layout, so a level that merges blocks names them too.
if {![info exists gds_empty_cells]} { set gds_empty_cells $sram_masters }
set ::env(GDS_ALLOW_EMPTY) [join $gds_empty_cells |]
log_stage "streaming $out_dir/final.gds"
set failed [catch {
  exec klayout -zz -rd design_name=$top_module -rd in_def=$out_dir/final.def -rd in_files=$cell_gds \
    -rd seal_file= -rd out_file=$out_dir/final.gds -rd tech_file=$out_dir/final.lyt -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >& $report_dir/final.stream.txt
} message]
puts [exec cat $report_dir/final.stream.txt]
if {$failed} { error "GDS stream failed: $message" }

# Stop on any warning from the stream, since an unresolved LEF object leaves shapes out of the GDS
# Two are expected: the SRAMs' empty cells, and the DEF's 1 nm unit, which the kit's 0.25 nm divides.
set stream [open $report_dir/final.stream.txt]
set lines [regexp -all -inline -line -nocase {^.*(?:warning|error).*$} [read $stream]]
close $stream
set expected {ignored. Matches GDS_ALLOW_EMPTY|DEF UNITS is 1000 and corresponds to a DBU of 0.001, but reader DBU is set to 0.00025}
if {[llength [lsearch -all -inline -not -regexp $lines $expected]]} {
  error "GDS stream reported problems, see $report_dir/final.stream.txt"
}
log_stage "wrote $out_dir/final.gds"
