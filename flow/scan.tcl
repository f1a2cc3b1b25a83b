# Scan flop swap

source flow/platform.tcl
source flow/$::env(LEVEL).cfg.tcl
set out_dir $::env(OUT_DIR)

read_db $out_dir/2_floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} { error "scan_en drives nothing" }

# Swap each plain flop for the scan flop of the same drive and threshold voltage
# DFFHQNx<n> and SDFHx<n> share D, CLK and QN, so those nets carry over. SI stays open until stitching.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavor]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} { error "no scan flop for $master_name" }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# Stop on any flop or latch left without a scan twin
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL|SDFL)} [[$inst getMaster] getName]]} {
    error "[$inst getName] ([[$inst getMaster] getName]) has no scan twin"
  }
}
log_stage "swapped $swapped flops for scan flops"

# Connect the new cells' supply pins
global_connect

write_db $out_dir/3_scan.odb
