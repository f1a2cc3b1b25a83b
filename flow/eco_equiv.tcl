# ECO netlist equivalence

yosys -import
source flow/platform.tcl
source flow/kvg_top.cfg.tcl
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# Write flop and clock gate models
# Each flop holds its state on a wire named after its instance, so that the two netlists' registers pair
# by name once the flops are cut. A clock gate's output is its clock and enable, so that the cut flops'
# clock pins compare each register's gating.
set models [open $out_dir/sequential_models.v w]
foreach flavor $vt_flavors {
  set suffix [vt_suffix $flavor]
  foreach drive {x1 x2 x3} {
    puts $models "module DFFHQN${drive}_ASAP7_75t_$suffix (input CLK, input D, output QN);
  reg state;
  always @(posedge CLK) state <= D;
  assign QN = ~state;
endmodule"
  }
  foreach drive {x1 x2 x3 x4} {
    puts $models "module SDFH${drive}_ASAP7_75t_$suffix (input CLK, input D, input SE, input SI, output QN);
  reg state;
  always @(posedge CLK) state <= SE ? SI : D;
  assign QN = ~state;
endmodule"
  }
  foreach drive {x1 x2 x2p67DC x3 x4 x4DC x5 x5p33DC x6p67DC x8DC} {
    puts $models "module ICG${drive}_ASAP7_75t_$suffix (input CLK, input ENA, input SE, output GCLK);
  assign GCLK = CLK & (ENA | SE);
endmodule"
  }
}
close $models

# Read the models after the netlist, since a netlist in JSON carries every cell as a black box
proc read_models {} {
  foreach lib [kit_libs tt $::vt_flavors] { read_liberty -overwrite -ignore_miss_func $lib }
  read_verilog -overwrite $::env(OUT_DIR)/sequential_models.v
  foreach master $::macro_masters { read_liberty -overwrite -lib [macro_lib $master tt] }
}

# Read the register names that the patch pairs across a rename
set renames {}
if {[info exists ::env(RENAMES)] && [file exists $::env(RENAMES)]} {
  set list [open $::env(RENAMES)]
  foreach line [split [string trim [read $list]] \n] {
    if {[llength $line] == 2} { lappend renames {*}$line }
  }
  close $list
}

# Cut both netlists at their flops and macros
# Scan is held off, and the scan outputs are left out, since the synthesized netlist has no chains.
foreach side {gold gate} {
  set netlist $::env([string toupper $side])
  if {[string match *.json $netlist]} { read_json $netlist } else { read_verilog $netlist }
  read_models
  hierarchy -top kvg_top
  if {$side eq "gate"} {
    yosys cd kvg_top
    foreach {old new} $renames { yosys rename $old $new }
    yosys cd
  }
  delete -port kvg_top/scan_en
  delete -port kvg_top/scan_out
  yosys cd kvg_top
  connect -nomap -set scan_en 1'b0
  yosys cd
  yosys proc
  flatten
  delete t:\$scopeinfo
  opt_clean
  expose -evert-dff t:\$dff
  expose -evert t:fakeram* t:kvg_part
  opt_clean
  tee -q -o $out_dir/$side.ports select -list x:*
  yosys rename kvg_top $side
  design -stash $side
}

# Compare the two port lists
# A register that only the gate netlist holds (a spare flop) is dropped. Every other difference fails.
proc read_ports {file} {
  set ports {}
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {$line ne ""} { lappend ports [string range $line [expr {[string first / $line] + 1}] end] }
  }
  close $handle
  return [lsort -unique $ports]
}
set gold_ports [read_ports $out_dir/gold.ports]
set gate_ports [read_ports $out_dir/gate.ports]
set gold_only [lmap port $gold_ports { if {$port in $gate_ports} continue ; set port }]
set gate_only [lmap port $gate_ports { if {$port in $gold_ports} continue ; set port }]
set dropped {}
set unmatched $gold_only
foreach port $gate_only {
  if {[regexp {\.state\.[qdc]$} $port]} { lappend dropped $port } else { lappend unmatched $port }
}
puts "eco_equiv: [llength $gold_ports] ports in the synthesis, [llength $gate_ports] in the patched netlist"
puts "eco_equiv: [llength $dropped] ports of registers that only the patched netlist holds are dropped"
foreach port [lrange $dropped 0 19] { puts "eco_equiv:   dropped $port" }
if {[llength $unmatched]} {
  foreach port [lrange $unmatched 0 49] { puts "eco_equiv:   no partner for $port" }
  error "eco_equiv: FAIL, [llength $unmatched] ports have no partner"
}

# Prove the cut netlists equal
# ABC pairs the two netlists' inputs and outputs by name. An undecided proof fails like a difference.
foreach side {gold gate} {
  design -reset
  design -copy-from $side -as kvg_top $side
  hierarchy -top kvg_top
  if {$side eq "gate" && [llength $dropped]} {
    delete -port {*}[lmap port $dropped { format "kvg_top/%s" $port }]
  }
  techmap
  opt -fast
  aigmap
  write_aiger -symbols -map $out_dir/$side.map $out_dir/$side.aig
}
set status [catch {exec yosys-abc -c "cec -v -T 3600 -C 1000000 $out_dir/gold.aig $out_dir/gate.aig" 2>@1} result]
set handle [open $out_dir/cec.log w]
puts $handle $result
close $handle
foreach line [split $result \n] {
  if {[regexp {^(Networks|Verification|Output|Input pattern)} $line]} { puts "eco_equiv: [string range $line 0 600]" }
}
if {$status || ![regexp {Networks are equivalent} $result]} {
  error "eco_equiv: FAIL, the netlists differ or the proof is undecided (see $out_dir/cec.log)"
}
puts "eco_equiv: PASS, [llength $gold_ports] ports and cut points equal"
