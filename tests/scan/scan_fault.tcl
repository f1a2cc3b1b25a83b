#!/usr/bin/env tclsh
# Scan fault injection into a netlist

proc fail {message} {
  puts "scan_fault: $message"
  exit 1
}

set kinds {cut_si swap_si bypass_flop flop_se_low gate_se_low insert_inverter}
if {[llength $argv] != 3 || [lindex $argv 0] ni $kinds} {
  fail "usage: scan_fault.tcl KIND IN.v OUT.v, KIND one of $kinds"
}
lassign $argv kind in_file out_file
set handle [open $in_file]
set text [read $handle]
close $handle

# Find the instances of a cell family, in file order, as {start end name}
proc find_instances {pattern} {
  set found {}
  foreach {whole master name} [regexp -all -indices -inline "\\n\\s*($pattern)\\s+(\\\\\\S+|\\w+)\\s*\\(" $::text] {
    set start [lindex $whole 0]
    set end [string first ";" $::text $start]
    lappend found [list $start $end [string range $::text {*}$name]]
  }
  if {![llength $found]} { fail "no instance matches $pattern in $::in_file" }
  return $found
}

# Locate one pin's connection inside an instance, as {first last}
proc pin_span {instance pin} {
  lassign $instance start end name
  set statement [string range $::text $start $end]
  if {![regexp -indices "\\.$pin\\((\[^()\]*)\\)" $statement -> span]} { fail "$name has no pin $pin" }
  return [list [expr {$start + [lindex $span 0]}] [expr {$start + [lindex $span 1]}]]
}

proc pin_net {instance pin} {
  return [string trim [string range $::text {*}[pin_span $instance $pin]]]
}

proc replace_pin {instance pin value} {
  set old [pin_net $instance $pin]
  set ::text [string replace $::text {*}[pin_span $instance $pin] $value]
  puts "scan_fault: $pin of [lindex $instance 2] was $old, now [expr {$value eq {} ? {open} : $value}]"
}

# Exchange the nets on one pin of two instances, the later one first so that the earlier offsets hold
proc swap_pins {early late pin} {
  if {[lindex $early 0] > [lindex $late 0]} { lassign [list $late $early] early late }
  set early_net [string range $::text {*}[pin_span $early $pin]]
  set late_net [string range $::text {*}[pin_span $late $pin]]
  set ::text [string replace $::text {*}[pin_span $late $pin] $early_net]
  set ::text [string replace $::text {*}[pin_span $early $pin] $late_net]
  puts "scan_fault: swapped $pin of [lindex $early 2] ([string trim $early_net]) and [lindex $late 2] ([string trim $late_net])"
}

# Pick flops near the middle of the file, so that the fault lies inside a chain
set flops [find_instances {SDFH\w+}]
set middle [lindex $flops [expr {[llength $flops] / 2}]]
switch -- $kind {
  cut_si {
    replace_pin $middle SI ""
  }
  swap_si {
    swap_pins $middle [lindex $flops [expr {3 * [llength $flops] / 4}]] SI
  }
  bypass_flop {
    # Feed the next flop from this one's input and this one from itself, which drops it from its chain
    set output [pin_net $middle QN]
    set next ""
    foreach flop $flops {
      if {[pin_net $flop SI] eq $output} { set next $flop }
    }
    if {$next eq ""} { fail "no flop follows [lindex $middle 2] directly" }
    swap_pins $middle $next SI
  }
  flop_se_low {
    replace_pin $middle SE "1'b0"
  }
  gate_se_low {
    replace_pin [lindex [find_instances {ICG\w+}] 0] SE "1'b0"
  }
  insert_inverter {
    # Not a fault: the chain gains one inversion, which the trace and the testbench must both follow
    set input [pin_net $middle SI]
    replace_pin $middle SI scan_fault_inverted
    set end [string last "endmodule" $text]
    set cell " INVx1_ASAP7_75t_R scan_fault_inverter (.A($input ), .Y(scan_fault_inverted));\n"
    set text "[string range $text 0 [expr {$end - 1}]]$cell[string range $text $end end]"
    set header [string first ";" $text [string first "module" $text]]
    set text "[string range $text 0 $header]\n wire scan_fault_inverted;[string range $text [expr {$header + 1}] end]"
    puts "scan_fault: inverter added between $input and SI of [lindex $middle 2]"
  }
}

set handle [open $out_file w]
puts -nonewline $handle $text
close $handle
