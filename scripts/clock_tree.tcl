source [file join [file dirname [info script]] timing_setup.tcl]

# SKEW AND INSERTION
# Late arrivals of the rising edge at every register and SRAM clock pin of
# each clock, at the slow corner with the grade's derates. Skew is the spread
# of these arrivals and insertion the latest of them.
set skew_limit 0.6
set insertion_limit 3.5
set macro_limit 0.3
set stream [open $::env(REPORT) w]
report_line $stream "clock tree at the slow corner, mode $::env(MODE)"
report_line $stream [format "%-9s %7s %9s %9s %9s  %s" clock sinks first_ns last_ns skew_ns "last pin"]
set failed 0
set arrivals [dict create]
dict for {clock tree} [clock_network] {
  lassign $tree pins sinks
  set first inf
  set last -inf
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      report_line $stream "FAIL  no arrival at [get_full_name $pin]"
      exit 1
    }
    dict set arrivals [get_full_name $pin] $arrival
    if {$arrival < $first} {
      set first $arrival
    }
    if {$arrival > $last} {
      set last $arrival
      set last_pin [get_full_name $pin]
    }
  }
  set skew [expr {$last - $first}]
  report_line $stream [format "%-9s %7d %9.3f %9.3f %9.3f  %s" $clock [llength $sinks] $first $last $skew $last_pin]
  if {$skew > $skew_limit} {
    report_line $stream "FAIL  $clock skew [format %.3f $skew] ns over $skew_limit ns"
    set failed 1
  }
  if {$last > $insertion_limit} {
    report_line $stream "FAIL  $clock insertion [format %.3f $last] ns over $insertion_limit ns"
    set failed 1
  }
}

# SRAM CLOCK PINS AGAINST THEIR CAPTURE REGISTERS
# Each macro clock pin against the registers that its read data reach first,
# through at most eight gates.
proc capture_clock_pins {outputs} {
  set found [dict create]
  set seen [dict create]
  set queue {}
  foreach pin $outputs {
    lappend queue [list $pin 0]
  }
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] pin depth
    set queue [lrange $queue 1 end]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL" || $depth > 8 || [dict exists $seen [get_full_name $net]]} {
      continue
    }
    dict set seen [get_full_name $net] 1
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
      if {[llength $clock_pin] > 0} {
        dict set found [get_full_name [lindex $clock_pin 0]] 1
      } else {
        foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
          lappend queue [list $output [expr {$depth + 1}]]
        }
      }
    }
  }
  return [dict keys $found]
}

report_line $stream ""
report_line $stream [format "%-28s %9s %9s %9s %9s" "macro clock pin" pin_ns registers first_ns last_ns]
foreach macro [get_cells -filter "ref_name =~ sky130_sram_*"] {
  set name [get_full_name $macro]
  foreach port {0 1} {
    set registers {}
    foreach clock_pin [capture_clock_pins [get_pins -quiet $name/dout${port}*]] {
      lappend registers [dict get $arrivals $clock_pin]
    }
    set pin_arrival [dict get $arrivals $name/clk$port]
    if {[llength $registers] == 0} {
      report_line $stream [format "%-28s %9.3f %9s" $name/clk$port $pin_arrival "no reads"]
      continue
    }
    set first [tcl::mathfunc::min {*}$registers]
    set last [tcl::mathfunc::max {*}$registers]
    report_line $stream [format "%-28s %9.3f %9d %9.3f %9.3f" $name/clk$port $pin_arrival [llength $registers] $first $last]
    if {abs($pin_arrival - $first) > $macro_limit || abs($pin_arrival - $last) > $macro_limit} {
      report_line $stream "FAIL  $name/clk$port more than $macro_limit ns from a capture register"
      set failed 1
    }
  }
}
close $stream
if {$failed} {
  puts "FAIL  clock tree over its limits"
  exit 1
}
puts "pass  clock skew, insertion and macro clock pins within their limits"
