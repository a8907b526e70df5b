source [file join [file dirname [info script]] timing_setup.tcl]

# CLOCK SLEW
# Every pin of each clock tree against the limit that the SDC sets with
# -clock_path. The timer gives a pin's slew over all loaded corners, so each
# run loads one corner (CORNERS).
set limit 0.4
if {[dict size $corners] != 1} {
  puts "FAIL  clock slew is read one corner at a time; CORNERS names [dict size $corners]"
  exit 1
}
set stream [open $::env(REPORT) w]
report_line $stream "clock slew, mode $::env(MODE), corner [dict keys $corners], limit $limit ns"
report_line $stream [format "%-8s %-9s %7s %9s %7s  %s" corner clock pins worst_ns over "worst pin"]
set failed 0
set network [clock_network]
foreach corner [dict keys $corners] {
  dict for {clock tree} $network {
    lassign $tree pins sinks
    set worst 0.0
    set worst_pin ""
    set over 0
    foreach pin $pins {
      set slew [get_property $pin slew_max]
      if {$slew eq "" || ![string is double -strict $slew]} {
        report_line $stream "FAIL  no slew at [get_full_name $pin]"
        exit 1
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      if {$slew > $limit} {
        incr over
      }
    }
    if {[llength $sinks] == 0} {
      report_line $stream "FAIL  $clock reaches no register"
      set failed 1
    }
    if {$over > 0} {
      set failed 1
    }
    report_line $stream [format "%-8s %-9s %7d %9.3f %7d  %s" $corner $clock [llength $pins] $worst $over $worst_pin]
  }
}
close $stream
if {$failed} {
  puts "FAIL  clock slew over $limit ns in mode $::env(MODE) at the [dict keys $corners] corner"
  exit 1
}
puts "pass  clock slew within $limit ns in mode $::env(MODE) at the [dict keys $corners] corner"
