# Scan chain stitching by location

set block [ord::get_db_block]

# Collect the placed scan flops
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}
if {[llength $flops] < $scan_chains} { error "[llength $flops] scan flops for $scan_chains chains" }

# Cut the flops into one horizontal band per chain, south to north, of equal counts
set flops [lsort -integer -index 1 $flops]
set per_chain [expr {int(ceil([llength $flops] / double($scan_chains)))}]

# Walk each band in an even number of strips, east on one strip and west on the next,
# so each chain starts and ends near the west edge, where its scan ports are
proc serpentine {band strip_height} {
  set low [lindex $band 0 1]
  set high [lindex $band end 1]
  set strips [expr {max(2, 2 * int(round(($high - $low) / (2.0 * $strip_height))))}]
  set span [expr {max(1, $high - $low + 1)}]
  set keyed {}
  foreach flop $band {
    set strip [expr {min($strips - 1, int(($strips * double([lindex $flop 1] - $low)) / $span))}]
    set x [lindex $flop 0]
    lappend keyed [list $strip [expr {$strip % 2 ? -$x : $x}] [lindex $flop 2]]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lappend ordered [lindex $item 2] }
  return $ordered
}

proc scan_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc port_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

# Find the buffer that a port drives alone, or the one that drives it alone
proc port_buffer_of {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} { return "" }
  if {[$bterm getIoType] eq "INPUT"} {
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} { return "" }
    set inst [[lindex $iterms 0] getInst]
  } else {
    if {[$net getFirstOutput] eq "NULL"} { return "" }
    set inst [[$net getFirstOutput] getInst]
  }
  if {![string match BUF* [[$inst getMaster] getName]]} { return "" }
  return $inst
}

# Put a buffer between a port and the rest of its net, at the port
proc buffer_port {bterm master_name} {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  set name [string map {[ _ ] {}} [$bterm getName]]
  set inner [odb::dbNet_create $block ${name}_buffered]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${name}_buffer]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }
  set core [$block getCoreArea]
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Stitch each chain from its scan_in port to its scan_out port
set strip_height [expr {[ord::microns_to_dbu 10.0]}]
set report [open $report_dir/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [expr {$scan_chain_first + $chain}]
  set band [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set order [serpentine $band $strip_height]

  # End the chain on a flop whose QN drives no port, so scan_out gets a net of its own
  for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
    set net [[[lindex $order $last] findITerm QN] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] == 0} break
  }
  if {$last < 0} { error "every flop of chain $port drives a port" }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  # Feed the first flop from the scan_in port or its buffer, and each later flop from the previous one's QN
  set in_port [$block findBTerm "$scan_in_port\[$port\]"]
  set in_buffer [port_buffer_of $in_port]
  if {$in_buffer ne ""} {
    set previous [scan_net [$in_buffer findITerm Y] "scan_${port}_port"]
  } else {
    set previous [port_net $in_port]
  }
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [scan_net [$inst findITerm QN] "scan_${port}_[$inst getName]"]
  }

  # Move scan_out, or its buffer, from its tie to the last QN, and drop a tie that drives nothing more
  set out_port [$block findBTerm "$scan_out_port\[$port\]"]
  set out_buffer [port_buffer_of $out_port]
  set out_pin [expr {$out_buffer ne "" ? [$out_buffer findITerm A] : $out_port}]
  set tie_net [$out_pin getNet]
  if {$tie_net ne "NULL"} {
    $out_pin disconnect
    if {[llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
  $out_pin connect $previous

  puts $report [format "chain %d: %d flops, from %s to %s" $port [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]

  # Give both scan ports a buffer of their own at a level that buffers its ports
  if {[info exists port_buffer]} {
    if {[port_buffer_of $in_port] eq ""} { buffer_port $in_port $port_buffer }
    if {[port_buffer_of $out_port] eq "" || [llength [[$out_port getNet] getITerms]] != 1} { buffer_port $out_port $port_buffer }
  }
}
close $report
log_stage "stitched [llength $flops] scan flops into $scan_chains chains"
