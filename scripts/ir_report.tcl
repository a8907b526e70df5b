# STATIC DROP REPORT
# Worst drop on VDD (cell pins VPWR) and VSS (VGND) from sign-off's analysis
# at the typical corner (1.80 V), with the block fed at the ends of its met5
# straps. Drops are shares of the supply, against the specification's 3%.
set supply 1.80
set limit 3.0
set folder $::env(SIGNOFF_OUT)/ir
set stream [open $::env(REPORT) w]
proc report_line {stream text} {
  puts $text
  puts $stream $text
}
report_line $stream [format "%-4s %-5s %8s %8s %7s %7s %7s %7s  %s" net pin pins worst_mv worst_pct over_1% over_2% over_3% "worst instance (x, y um)"]
set failed 0
foreach {net pin_name} {VDD VPWR VSS VGND} {
  set file $folder/$net.voltage.csv
  if {![file isfile $file]} {
    report_line $stream "FAIL  $file is missing, so the drop on $net is unknown"
    set failed 1
    continue
  }
  set channel [open $file r]
  set header [split [gets $channel] ,]
  foreach column {Instance Voltage {X location} {Y location}} {
    set index($column) [lsearch -exact $header $column]
    if {$index($column) < 0} {
      report_line $stream "FAIL  $file has no column '$column'"
      exit 1
    }
  }
  set count 0
  set worst -1.0
  set over [dict create 1 0 2 0 3 0]
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    set voltage [lindex $fields $index(Voltage)]
    if {![string is double -strict $voltage]} {
      report_line $stream "FAIL  unreadable line in $file: $line"
      exit 1
    }
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    set share [expr {100.0 * $drop / $supply}]
    incr count
    foreach step {1 2 3} {
      if {$share > $step} {
        dict incr over $step
      }
    }
    if {$drop > $worst} {
      set worst $drop
      set where [format "%s (%.1f, %.1f)" [lindex $fields $index(Instance)] \
        [lindex $fields $index(X location)] [lindex $fields $index(Y location)]]
    }
  }
  close $channel
  if {$count == 0} {
    report_line $stream "FAIL  $file holds no pin"
    set failed 1
    continue
  }
  set share [expr {100.0 * $worst / $supply}]
  report_line $stream [format "%-4s %-5s %8d %8.1f %7.2f %7d %7d %7d  %s" $net $pin_name $count \
    [expr {1000 * $worst}] $share [dict get $over 1] [dict get $over 2] [dict get $over 3] $where]
  if {$share > $limit} {
    report_line $stream "FAIL  $net drops [format %.2f $share] % at worst, over $limit %"
    set failed 1
  }
}
close $stream
if {$failed} {
  exit 1
}
puts "pass  static drop within $limit % on VDD and VSS"
