#!/usr/bin/env tclsh
# Scan chain tracer and testbench generator

proc fail {message} {
  puts "SCAN TRACE FAIL: $message"
  exit 1
}

proc usage {} {
  fail "usage: scan_tb_gen.tcl -top MODULE -out DIR -netlist FILE ... -model FILE ... \[-scan_in NAME -scan_out NAME -scan_en NAME -clock NAME\]"
}

# Read the options
array set option {-top "" -out "" -scan_in scan_in -scan_out scan_out -scan_en scan_en -clock clk}
set netlist_files {}
set model_files {}
if {[llength $argv] % 2} { usage }
foreach {name value} $argv {
  switch -- $name {
    -netlist { lappend netlist_files $value }
    -model { lappend model_files $value }
    -top - -out - -scan_in - -scan_out - -scan_en - -clock { set option($name) $value }
    default { usage }
  }
}
if {$option(-top) eq "" || $option(-out) eq "" || ![llength $netlist_files] || ![llength $model_files]} { usage }
foreach file [concat $netlist_files $model_files] {
  if {![file readable $file]} { fail "missing file $file" }
}

# Cell names that the tracer passes through
set scan_flop_pattern {^SDFH}
set buffer_pattern {^(BUF|HB[0-9])}
set inverter_pattern {^(INV|CKINVDC)}
set plain_storage_pattern {^(DFF|DHL|DLL|SDFL)}

# Pin directions and widths of the cell and macro models
proc read_models {file} {
  set handle [open $file]
  set module ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*module\s+(\\?[^\s(;]+)} $line -> name]} {
      set name [string trimleft $name \\]
      if {[info exists ::model_pins($name)]} { fail "module $name is defined twice among the models" }
      set module $name
      set ::model_pins($name) {}
      continue
    }
    if {[regexp {^\s*endmodule} $line]} {
      if {$module ne "" && ![llength $::model_pins($module)]} { fail "no port declarations read for model $module in $file" }
      set module ""
      continue
    }
    if {$module eq ""} continue
    if {![regexp {^\s*(input|output|inout)\s+(.*);} $line -> direction rest]} continue
    regsub -all {\m(wire|reg|logic|signed)\M} $rest "" rest
    set range {}
    if {[regexp {^\s*\[\s*(\d+)\s*:\s*(\d+)\s*\](.*)$} $rest -> high low rest]} { set range [list $high $low] }
    foreach pin [split $rest ,] {
      set pin [string trim $pin]
      if {![regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $pin]} { fail "unparsed port declaration in $file: $line" }
      lappend ::model_pins($module) $pin
      set ::model_pin_direction($module,$pin) $direction
      set ::model_pin_range($module,$pin) $range
    }
  }
  close $handle
}

# Split a structural netlist into tokens, with escaped names kept whole
proc read_tokens {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set pattern {\\\S+|[A-Za-z_][A-Za-z0-9_$]*|[0-9]*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|[0-9]+|//[^\n]*|/\*|\S}
  set tokens {}
  foreach token [regexp -all -inline $pattern $text] {
    if {[string match //* $token]} continue
    if {$token eq "/*"} { fail "block comment in $file, which the tracer does not read" }
    # Drop the escape where the name is a plain identifier anyway
    if {[string index $token 0] eq "\\" && [regexp {^\\([A-Za-z_][A-Za-z0-9_$]*)$} $token -> plain]} { set token $plain }
    lappend tokens $token
  }
  return $tokens
}

proc statement_text {tokens} {
  set text [join [lrange $tokens 0 11] " "]
  if {[llength $tokens] > 12} { append text " ..." }
  return $text
}

# Parse the structural subset that write_verilog emits, and stop on anything else
proc read_netlist {file} {
  set tokens [read_tokens $file]
  set count [llength $tokens]
  set position 0
  set module ""
  while {$position < $count} {
    set end [lsearch -exact -start $position $tokens ";"]
    set head [lindex $tokens $position]
    if {$head eq "endmodule"} {
      if {$module eq ""} { fail "endmodule without module in $file" }
      set module ""
      incr position
      continue
    }
    if {$end < 0} { fail "statement without a semicolon in $file: [statement_text [lrange $tokens $position end]]" }
    set statement [lrange $tokens $position [expr {$end - 1}]]
    set position [expr {$end + 1}]

    if {$head eq "module"} {
      if {$module ne ""} { fail "module inside module $module in $file" }
      set module [lindex $statement 1]
      if {[info exists ::netlist_modules($module)]} { fail "module $module is defined twice among the netlists" }
      set ::netlist_modules($module) $file
      set ::ports($module) {}
      set ::instances($module) {}
      set ::assigns($module) {}
      continue
    }
    if {$module eq ""} { fail "statement outside a module in $file: [statement_text $statement]" }

    switch -- $head {
      input - output - inout - wire {
        set names [lrange $statement 1 end]
        set range {}
        if {[lindex $names 0] eq "\["} {
          if {[lindex $names 2] ne ":" || [lindex $names 4] ne "\]"} { fail "unparsed range in $file: [statement_text $statement]" }
          set range [list [lindex $names 1] [lindex $names 3]]
          set names [lrange $names 5 end]
        }
        foreach name $names {
          if {$name eq ","} continue
          if {$head ne "wire"} {
            lappend ::ports($module) $name
            set ::port_direction($module,$name) $head
          }
          if {[llength $range]} { set ::net_range($module,$name) $range }
        }
      }
      assign {
        set equal [lsearch -exact $statement =]
        if {$equal < 0} { fail "unparsed assign in $file: [statement_text $statement]" }
        lappend ::assigns($module) [list [lrange $statement 1 [expr {$equal - 1}]] [lrange $statement [expr {$equal + 1}] end]]
      }
      default {
        # An instance: MASTER NAME ( .PIN(EXPRESSION), ... )
        set master $head
        set name [lindex $statement 1]
        if {[lindex $statement 2] ne "(" || [lindex $statement end] ne ")"} {
          fail "unparsed statement in $file: [statement_text $statement]"
        }
        set pins {}
        set index 3
        set last [expr {[llength $statement] - 1}]
        while {$index < $last} {
          if {[lindex $statement $index] eq ","} { incr index; continue }
          if {[lindex $statement $index] ne "." || [lindex $statement [expr {$index + 2}]] ne "("} {
            fail "unparsed pin of $name in $file: [statement_text [lrange $statement $index end]]"
          }
          set pin [lindex $statement [expr {$index + 1}]]
          set depth 0
          set start [expr {$index + 3}]
          for {set index $start} {$index < $last} {incr index} {
            set token [lindex $statement $index]
            if {$token eq "("} { incr depth }
            if {$token eq ")"} {
              if {$depth == 0} break
              incr depth -1
            }
          }
          if {$index >= $last} { fail "unclosed pin $pin of $name in $file" }
          dict set pins $pin [lrange $statement $start [expr {$index - 1}]]
          incr index
        }
        lappend ::instances($module) $name
        set ::instance_master($module,$name) $master
        set ::instance_pins($module,$name) $pins
      }
    }
  }
  if {$module ne ""} { fail "module $module has no endmodule in $file" }
}

# Bits of a net, MSB first. A bus bit is "name index", a scalar is its name, a constant is '0, '1 or 'x.
proc net_bits {module name} {
  if {![info exists ::net_range($module,$name)]} { return [list $name] }
  lassign $::net_range($module,$name) high low
  set step [expr {$high >= $low ? -1 : 1}]
  set bits {}
  for {set index $high} {1} {incr index $step} {
    lappend bits "$name $index"
    if {$index == $low} break
  }
  return $bits
}

proc constant_bits {token} {
  if {![regexp {^([0-9]*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_]+)$} $token -> width base digits]} {
    fail "unparsed constant $token"
  }
  set digits [string map {_ ""} [string tolower $digits]]
  switch -- [string tolower $base] {
    b { set binary $digits }
    h { set binary ""; foreach digit [split $digits ""] { append binary [format %04b [expr 0x$digit]] } }
    o { set binary ""; foreach digit [split $digits ""] { append binary [format %03b [expr 0$digit]] } }
    d { set binary [format %b $digits] }
  }
  if {$width eq ""} { set width [string length $binary] }
  set binary [string range [string repeat 0 $width]$binary end-[expr {$width - 1}] end]
  set bits {}
  foreach bit [split $binary ""] { lappend bits '$bit }
  return $bits
}

# Expand a connection expression to its bits, MSB first
proc expression_bits {module tokens} {
  set bits {}
  set index 0
  set count [llength $tokens]
  while {$index < $count} {
    set token [lindex $tokens $index]
    if {$token in {"\{" "\}" ","}} { incr index; continue }
    if {[string first ' $token] >= 0} {
      lappend bits {*}[constant_bits $token]
      incr index
      continue
    }
    if {![regexp {^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)$} $token]} { fail "unparsed connection in $module: $tokens" }
    if {[lindex $tokens [expr {$index + 1}]] eq "\["} {
      set high [lindex $tokens [expr {$index + 2}]]
      if {[lindex $tokens [expr {$index + 3}]] eq "\]"} {
        lappend bits "$token $high"
        incr index 4
      } elseif {[lindex $tokens [expr {$index + 3}]] eq ":" && [lindex $tokens [expr {$index + 5}]] eq "\]"} {
        set low [lindex $tokens [expr {$index + 4}]]
        set step [expr {$high >= $low ? -1 : 1}]
        for {set bit $high} {1} {incr bit $step} {
          lappend bits "$token $bit"
          if {$bit == $low} break
        }
        incr index 6
      } else {
        fail "unparsed select in $module: $tokens"
      }
      continue
    }
    lappend bits {*}[net_bits $module $token]
    incr index
  }
  return $bits
}

# Pin names and directions of a master, from the netlists first and the models second
proc master_pins {master} {
  if {[info exists ::netlist_modules($master)]} { return $::ports($master) }
  if {[info exists ::model_pins($master)]} { return $::model_pins($master) }
  return ""
}

proc pin_direction {master pin} {
  if {[info exists ::netlist_modules($master)]} { return $::port_direction($master,$pin) }
  return $::model_pin_direction($master,$pin)
}

proc pin_bits {master pin} {
  if {[info exists ::netlist_modules($master)]} { return [net_bits $master $pin] }
  set range $::model_pin_range($master,$pin)
  if {![llength $range]} { return [list $pin] }
  set ::net_range(model:$master,$pin) $range
  return [net_bits model:$master $pin]
}

# Find the driver of every net bit of a module
proc build_drivers {module} {
  foreach port $::ports($module) {
    if {$::port_direction($module,$port) eq "inout"} { fail "$module has inout port $port" }
    if {$::port_direction($module,$port) ne "input"} continue
    foreach bit [net_bits $module $port] { lappend ::driver($module,$bit) [list port $bit] }
  }
  foreach name $::instances($module) {
    set master $::instance_master($module,$name)
    set known [master_pins $master]
    if {$known eq ""} { fail "no model or netlist for $master (instance $name in $module)" }
    dict for {pin expression} $::instance_pins($module,$name) {
      if {$pin ni $known} { fail "$master has no pin $pin (instance $name in $module)" }
      if {[pin_direction $master $pin] ne "output" || ![llength $expression]} continue
      set nets [expression_bits $module $expression]
      set pins [pin_bits $master $pin]
      if {[llength $nets] != [llength $pins]} { fail "pin $pin of $name in $module has [llength $nets] bits, $master has [llength $pins]" }
      foreach net $nets pin_bit $pins {
        if {[string index $net 0] eq "'"} { fail "output $pin_bit of $name in $module drives a constant" }
        lappend ::driver($module,$net) [list instance $name $pin_bit]
      }
    }
  }
  foreach assignment $::assigns($module) {
    lassign $assignment left right
    set left [expression_bits $module $left]
    set right [expression_bits $module $right]
    if {[llength $left] != [llength $right]} { fail "assign of unequal widths in $module: $left = $right" }
    foreach target $left source $right { lappend ::driver($module,$target) [list assign $source] }
  }
}

# Net bit on an input pin bit of an instance
proc instance_input {module name pin_bit} {
  set master $::instance_master($module,$name)
  set pin [lindex $pin_bit 0]
  if {![dict exists $::instance_pins($module,$name) $pin]} { return "" }
  set nets [expression_bits $module [dict get $::instance_pins($module,$name) $pin]]
  set index [lsearch -exact [pin_bits $master $pin] $pin_bit]
  return [lindex $nets $index]
}

proc bit_name {bit} {
  if {[regexp {^(.*) (-?[0-9]+)$} $bit -> name index]} { return "$name\[$index\]" }
  return $bit
}

# Walk back from an output port bit, through scan flops, buffers, inverters and the chains of
# lower netlist modules, to an input port bit. Returns {start flops inversions flop_names chain_uses}.
proc trace_back {module out_bit} {
  if {[info exists ::traced($module,$out_bit)]} { return $::traced($module,$out_bit) }
  set label "$module [bit_name $out_bit]"
  set net $out_bit
  set flops 0
  set inversions 0
  set flop_names {}
  set chain_uses {}
  array set seen {}
  set steps 0
  set limit [expr {2 * [llength $::instances($module)] + 16}]
  while {1} {
    if {[incr steps] > $limit} { fail "$label: the trace loops" }
    if {[string index $net 0] eq "'"} { fail "$label: reaches constant $net, $flops flops from the end" }
    if {![info exists ::driver($module,$net)]} { fail "$label: net [bit_name $net], $flops flops from the end, has no driver" }
    set drivers $::driver($module,$net)
    if {[llength $drivers] > 1} { fail "$label: net [bit_name $net] has [llength $drivers] drivers" }
    lassign [lindex $drivers 0] kind first second
    switch -- $kind {
      port {
        set result [list $first $flops $inversions $flop_names $chain_uses]
        set ::traced($module,$out_bit) $result
        return $result
      }
      assign {
        set net $first
        continue
      }
    }
    set name $first
    set pin_bit $second
    set master $::instance_master($module,$name)
    if {[info exists seen($name,$pin_bit)]} { fail "$label: the trace meets $name twice" }
    set seen($name,$pin_bit) 1
    if {[regexp $::scan_flop_pattern $master] && $pin_bit eq "QN"} {
      incr flops
      incr inversions
      lappend flop_names $name
      set input SI
    } elseif {[regexp $::buffer_pattern $master] && $pin_bit eq "Y"} {
      set input A
    } elseif {[regexp $::inverter_pattern $master] && $pin_bit eq "Y"} {
      incr inversions
      set input A
    } elseif {[info exists ::netlist_modules($master)]} {
      lassign [trace_back $master $pin_bit] start lower_flops lower_inversions
      incr flops $lower_flops
      incr inversions $lower_inversions
      lappend chain_uses [list $name $pin_bit]
      set input $start
    } else {
      fail "$label: $flops flops from the end, the trace reaches $name ($master) pin [bit_name $pin_bit], which is not a scan flop, buffer or inverter"
    }
    set next [instance_input $module $name $input]
    if {$next eq ""} { fail "$label: pin $input of $name ($master) is unconnected, $flops flops from the end" }
    set net $next
  }
}

# Trace every chain of a module and check that each scan flop and each lower chain is used exactly once
proc check_module {module} {
  if {[info exists ::checked($module)]} { return $::checked($module) }
  foreach port [list $::option(-scan_in) $::option(-scan_out)] {
    if {$port ni $::ports($module)} { fail "$module has no port $port" }
  }
  set in_bits [net_bits $module $::option(-scan_in)]
  set out_bits [net_bits $module $::option(-scan_out)]
  if {[llength $in_bits] != [llength $out_bits]} { fail "$module has [llength $in_bits] scan inputs and [llength $out_bits] scan outputs" }
  foreach port [list $::option(-scan_in) $::option(-scan_out)] {
    if {[info exists ::net_range($module,$port)] && $::net_range($module,$port) ne [list [expr {[llength $out_bits] - 1}] 0]} {
      fail "$module: $port must be declared \[[expr {[llength $out_bits] - 1}]:0\]"
    }
  }

  # Check the lower modules first, so that their chains are known
  foreach name $::instances($module) {
    set master $::instance_master($module,$name)
    if {[info exists ::netlist_modules($master)]} { check_module $master }
  }

  build_drivers $module
  set chains {}
  array set flop_use {}
  array set chain_use {}
  foreach out_bit [lreverse $out_bits] in_bit [lreverse $in_bits] {
    set chain [expr {[llength $out_bit] > 1 ? [lindex $out_bit 1] : 0}]
    lassign [trace_back $module $out_bit] start flops inversions flop_names chain_uses
    if {$start ne $in_bit} { fail "$module chain $chain ends at [bit_name $out_bit] but starts at [bit_name $start], not [bit_name $in_bit]" }
    if {$flops == 0} { fail "$module chain $chain holds no flops" }
    foreach name $flop_names { lappend flop_use($name) $chain }
    foreach use $chain_uses { lappend chain_use($use) $chain }
    set first [expr {[llength $flop_names] ? [lindex $flop_names end] : [lindex $chain_uses end 0]}]
    set last [expr {[llength $flop_names] ? [lindex $flop_names 0] : [lindex $chain_uses 0 0]}]
    set through {}
    foreach use [lreverse $chain_uses] { lappend through "[lindex $use 0] [bit_name [lindex $use 1]]" }
    lappend chains [dict create chain $chain flops $flops inversions $inversions first $first last $last through $through]
  }

  # Every scan flop once, no flop outside scan, every lower chain once
  set scan_flops 0
  foreach name $::instances($module) {
    set master $::instance_master($module,$name)
    if {[regexp $::scan_flop_pattern $master]} {
      incr scan_flops
      if {![info exists flop_use($name)]} { fail "$module: scan flop $name is on no chain" }
      if {[llength $flop_use($name)] > 1} { fail "$module: scan flop $name is on chains $flop_use($name)" }
    } elseif {[regexp $::plain_storage_pattern $master]} {
      fail "$module: $name ($master) is a storage cell outside scan"
    } elseif {[info exists ::netlist_modules($master)]} {
      foreach lower [dict get $::checked($master) outputs] {
        set use [list $name $lower]
        if {![info exists chain_use($use)]} { fail "$module: chain $lower of $name ($master) is on no chain" }
        if {[llength $chain_use($use)] > 1} { fail "$module: chain $lower of $name is on chains $chain_use($use)" }
      }
    }
  }
  set total 0
  foreach chain $chains { incr total [dict get $chain flops] }
  puts "$module: [llength $chains] chains, $total flops, $scan_flops scan flops of its own, all on a chain"
  set result [dict create chains $chains outputs $out_bits]
  set ::checked($module) $result
  return $result
}

# Read the models and the netlists
foreach file $model_files { read_models $file }
foreach file $netlist_files {
  read_netlist $file
  puts "read $file"
}
set top $option(-top)
if {![info exists netlist_modules($top)]} { fail "no module $top in the netlists" }

# Trace the chains of every level
set chains [dict get [check_module $top] chains]
file mkdir $option(-out)
set report [open $option(-out)/chains.txt w]
foreach record $chains {
  dict with record {
    set parity [expr {$inversions % 2 ? "inverted" : "true"}]
    set line [format "chain %2d: %5d flops, %5d inversions, %-8s first %s, last %s" $chain $flops $inversions $parity \
      [string trimleft $first \\] [string trimleft $last \\]]
    if {[llength $through]} { append line ", through [join $through {, }]" }
  }
  puts $line
  puts $report $line
}
close $report

# Check the ports that the testbench drives
set chain_count [llength $chains]
foreach port [list $option(-clock) $option(-scan_en)] {
  if {$port ni $ports($top) || [info exists net_range($top,$port)] || $port_direction($top,$port) ne "input"} {
    fail "$top has no one-bit input $port"
  }
}

# Write the testbench parameters, chain 0 in the lowest bits
set handle [open $option(-out)/scan_params.svh w]
puts $handle "// Generated by tests/scan/scan_tb_gen.tcl from [join $netlist_files {, }]"
puts $handle "localparam int CHAINS = $chain_count;"
set lengths {}
set inverted ""
set longest 0
foreach chain [lreverse $chains] {
  lappend lengths "32'd[dict get $chain flops]"
  append inverted [expr {[dict get $chain inversions] % 2}]
  set longest [expr {max($longest, [dict get $chain flops])}]
}
puts $handle "localparam int MAX_LENGTH = $longest;"
puts $handle "localparam logic \[CHAINS*32-1:0\] LENGTHS = {[join $lengths {, }]};"
puts $handle "localparam logic \[CHAINS-1:0\] INVERTED = $chain_count'b$inverted;"
close $handle

# Write the design instance: scan ports to the testbench, other inputs low, other outputs open
set handle [open $option(-out)/scan_dut.svh w]
puts $handle "// Generated by tests/scan/scan_tb_gen.tcl from [join $netlist_files {, }]"
puts $handle "  $top dut ("
array set testbench_signal [list $option(-clock) clk $option(-scan_en) scan_en $option(-scan_in) scan_in $option(-scan_out) scan_out]
set connections {}
foreach port $ports($top) {
  if {[info exists testbench_signal($port)]} {
    set signal $testbench_signal($port)
  } elseif {$port_direction($top,$port) eq "input"} {
    set signal "'0"
  } else {
    set signal ""
  }
  set escaped [expr {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $port] ? $port : "$port "}]
  lappend connections "    .$escaped\($signal\)"
}
puts $handle [join $connections ",\n"]
puts $handle "  );"
close $handle
puts "wrote the testbench parameters for $chain_count chains to $option(-out)"
