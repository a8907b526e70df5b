lassign $argv netlist_file report_file out_dir
if {$out_dir eq ""} {
  puts stderr "usage: tclsh trace_chains.tcl NETLIST CHAIN_REPORT OUT_DIR"
  exit 2
}

set faults {}
proc fault {text} {
  lappend ::faults $text
}

# READ THE NETLIST
set channel [open $netlist_file r]
set text [read $channel]
close $channel
regsub -all {/\*.*?\*/} $text {} text
regsub -all {//[^\n]*} $text {} text

# Cells that pass a bit on unchanged or inverted, and the pins that drive a net
set buffer_pattern {__(buf|clkbuf|bufbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+|lpflow_clkbufkapwr)_[0-9]+$}
set inverter_pattern {__(inv|clkinv|clkinvlp|bufinv|lpflow_clkinvkapwr)_[0-9]+$}
set output_pins {X Y Q Q_N GCLK HI LO COUT SUM dout0 dout1}

set cell [dict create]
set pins [dict create]
set driver [dict create]
set scan_flops {}
set keywords {module endmodule input output inout wire reg supply0 supply1 tri assign}

foreach statement [split $text ";"] {
  set statement [string trim $statement]
  if {$statement eq ""} {
    continue
  }
  if {[regexp {^assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s;]+)\s*$} $statement -> target source]} {
    dict set driver $target [list assign $source]
    continue
  }
  if {![regexp {^(\S+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)$} $statement -> master name body]} {
    continue
  }
  if {$master in $keywords || [string match endmodule* $master]} {
    continue
  }
  set name [string trimleft $name \\]
  dict set cell $name $master
  set connections [dict create]
  foreach {-> pin net} [regexp -all -inline {\.([A-Za-z_][A-Za-z0-9_]*)\s*\(([^()]*)\)} $body] {
    set net [string trimleft [string trim $net] \\]
    dict set connections $pin $net
    if {$pin in $output_pins && $net ne "" && ![string match "\{*" $net]} {
      if {[dict exists $driver $net]} {
        fault "net $net has two drivers"
      }
      dict set driver $net [list $name $pin]
    }
  }
  dict set pins $name $connections
  if {[dict exists $connections SCD]} {
    lappend scan_flops $name
  }
}
unset text

# ROOT OF A NET
# Follows a net back through buffers, inverters and clock gates to a port.
proc net_root {net} {
  global driver cell pins buffer_pattern inverter_pattern
  set inverted 0
  for {set step 0} {$step < 200} {incr step} {
    if {![dict exists $driver $net]} {
      return [list $net $inverted]
    }
    lassign [dict get $driver $net] name pin
    if {$name eq "assign"} {
      set net [string trimleft $pin \\]
      continue
    }
    set master [dict get $cell $name]
    if {[regexp $buffer_pattern $master] || [string match *__sdlclkp_* $master] || [string match *__dlclkp_* $master]} {
      set input [expr {[regexp $buffer_pattern $master] ? "A" : "CLK"}]
    } elseif {[regexp $inverter_pattern $master]} {
      set input A
      set inverted [expr {!$inverted}]
    } else {
      return [list "$master $name" $inverted]
    }
    set net [dict get $pins $name $input]
  }
  return [list "loop at $net" $inverted]
}

# TRACE EACH CHAIN
# From scan_out[k] back to scan_in[k]: buffers and inverters pass the bit on,
# and a scan flop adds one to the length.
set chain 0
set chains {}
while {[dict exists $driver "scan_out\[$chain\]"]} {
  set net "scan_out\[$chain\]"
  set order {}
  set inverted 0
  set ended ""
  while {$ended eq ""} {
    if {$net eq "scan_in\[$chain\]"} {
      set ended scan_in
      break
    }
    if {![dict exists $driver $net]} {
      set ended "undriven net $net"
      break
    }
    lassign [dict get $driver $net] name pin
    if {$name eq "assign"} {
      set net [string trimleft $pin \\]
      continue
    }
    set master [dict get $cell $name]
    if {[regexp $buffer_pattern $master]} {
      set net [dict get $pins $name A]
    } elseif {[regexp $inverter_pattern $master]} {
      set inverted [expr {!$inverted}]
      set net [dict get $pins $name A]
    } elseif {[dict exists $pins $name SCD]} {
      if {$pin eq "Q_N"} {
        set inverted [expr {!$inverted}]
      }
      lappend order $name
      if {[llength $order] > [llength $scan_flops]} {
        set ended "a loop"
        break
      }
      set net [dict get $pins $name SCD]
    } else {
      set ended "$master $name, pin $pin"
      break
    }
  }
  if {$ended ne "scan_in"} {
    fault "chain $chain: the path from scan_out\[$chain\] ends at $ended after [llength $order] flops"
  }

  # The list runs from scan_out back, so its first flop is the chain's last
  set order [lreverse $order]
  set clocks [dict create]
  foreach name $order {
    lassign [net_root [dict get $pins $name CLK]] root falling
    dict incr clocks "$root[expr {$falling ? " falling" : ""}]"
  }
  lappend chains [dict create length [llength $order] inverted $inverted clocks $clocks \
    first [lindex $order 0] last [lindex $order end] members $order]
  incr chain
}
if {$chain == 0} {
  fault "no scan_out\[0\] driver in $netlist_file"
}

# FLOPS ON NO CHAIN OR ON TWO
set seen [dict create]
foreach entry $chains {
  foreach name [dict get $entry members] {
    dict incr seen $name
  }
}
set off_chain 0
foreach name $scan_flops {
  if {![dict exists $seen $name]} {
    incr off_chain
  } elseif {[dict get $seen $name] > 1} {
    fault "$name is on more than one chain"
  }
}
if {$off_chain > 0} {
  fault "$off_chain of [llength $scan_flops] scan flops are on no chain"
}

# SCAN AND TEST ENABLES
# Every scan flop must take SCE from scan_en and every clock gate from
# test_mode, through buffers only.
set wrong_enable 0
foreach name $scan_flops {
  lassign [net_root [dict get $pins $name SCE]] root inverted
  if {$root ne "scan_en" || $inverted} {
    if {[incr wrong_enable] <= 5} {
      fault "$name takes SCE from $root[expr {$inverted ? " inverted" : ""}], not scan_en"
    }
  }
}
set gates 0
set wrong_gate 0
dict for {name connections} $pins {
  if {![dict exists $connections GCLK] || ![dict exists $connections SCE]} {
    continue
  }
  incr gates
  lassign [net_root [dict get $connections SCE]] root inverted
  if {$root ne "test_mode" || $inverted} {
    if {[incr wrong_gate] <= 5} {
      fault "clock gate $name takes SCE from $root[expr {$inverted ? " inverted" : ""}], not test_mode"
    }
  }
}
if {$wrong_enable > 5} {
  fault "$wrong_enable scan flops in all take SCE from elsewhere than scan_en"
}
if {$wrong_gate > 5} {
  fault "$wrong_gate clock gates in all take SCE from elsewhere than test_mode"
}

# COMPARE WITH THE STITCHING REPORT
set channel [open $report_file r]
set stitched [dict create]
foreach line [split [read $channel] \n] {
  if {[regexp {^chain\s+([0-9]+)\s+(\S+)\s+([0-9]+) flops} $line -> number clock length]} {
    dict set stitched $number [list $clock $length]
  } elseif {[string trim $line] ne ""} {
    fault "unread line in $report_file: $line"
  }
}
close $channel
if {[dict size $stitched] != [llength $chains]} {
  fault "$report_file lists [dict size $stitched] chains, the netlist has [llength $chains]"
}

# RESULTS
file mkdir $out_dir
set table [open $out_dir/chains.txt w]
set plusargs "+chains=[llength $chains]"
set chain 0
foreach entry $chains {
  set length [dict get $entry length]
  set clocks [dict keys [dict get $entry clocks]]
  set line [format "chain %d  %-8s  %5d flops  %s  first %s  last %s" $chain [join $clocks ,] $length \
    [expr {[dict get $entry inverted] ? "inverting" : "in phase"}] [dict get $entry first] [dict get $entry last]]
  puts $line
  puts $table $line
  if {[llength $clocks] != 1} {
    fault "chain $chain mixes clocks: [dict get $entry clocks]"
  }
  if {[dict exists $stitched $chain]} {
    lassign [dict get $stitched $chain] report_clock report_length
    if {$report_length != $length} {
      fault "chain $chain: $length flops in the netlist, $report_length in $report_file"
    }
    if {[lindex $clocks 0] ne $report_clock} {
      fault "chain $chain: clocked by [join $clocks ,] in the netlist, by $report_clock in $report_file"
    }
  }
  append plusargs " +length$chain=$length +invert$chain=[dict get $entry inverted]"
  incr chain
}
close $table

set channel [open $out_dir/chains.args w]
puts $channel $plusargs
close $channel

if {[llength $faults] > 0} {
  foreach text $faults {
    puts "FAIL $text"
  }
  exit 1
}
puts "chains traced: [llength $chains], [llength $scan_flops] scan flops, all on a chain, SCE on scan_en, $gates clock gates on test_mode"
