source [file join [file dirname [info script]] timing_setup.tcl]

# MEAN CLOCK ARRIVAL
# The point that the port budgets count from, as the SDC takes it, at the
# one corner loaded
set stream [open $::env(REPORT) a]
foreach clock {clk_adc clk_ring} {
  set line [format "%-8s %-8s %s %.3f ns" $::env(CORNERS) $::env(MODE) $clock [mean_clock_arrival $clock]]
  puts $line
  puts $stream $line
}
close $stream
