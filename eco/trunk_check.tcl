# RULE CHECK
# A layout of the ECO is read from its DEF and checked against the rules.
# The finished one, with no violation, is saved as the ECO's database.
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $::env(VIEWS_DIR)/sky130_fd_sc_hd_merged.lef
foreach lef [glob $::env(VIEWS_DIR)/sky130_sram_*.lef] {
  read_lef $lef
}
read_def $::env(ECO_IN_DEF)

source $::env(ECO_ROUTE_TCL)
trunk_eco_check $::env(ECO_DRC)
if {![file isfile $::env(ECO_DRC)]} {
  error "trunk ECO: the rule check wrote no report"
}
set violations [trunk_eco_violations $::env(ECO_DRC)]
puts "trunk ECO: [llength $violations] rule violations"

# A pass of the choice ends here: each violation within one net gives a
# place where that net's segments stay narrow in the next pass. Violations
# between nets are left to the routing step, which routes the signal and
# leaf clock nets in the way again.
if {[info exists ::env(ECO_EXCLUDE)]} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set stream [open $::env(ECO_EXCLUDE) a]
  set found 0
  foreach violation $violations {
    lassign $violation type nets box
    if {[llength [lsort -unique $nets]] == 1} {
      lassign $box x0 y0 x1 y1
      puts $stream [list [lindex $nets 0] [expr {round(($x0 + $x1) / 2.0 * $units)}] [expr {round(($y0 + $y1) / 2.0 * $units)}]]
      incr found
    }
  }
  close $stream
  puts "trunk ECO: $found places within one net"
} elseif {[llength $violations] > 0} {
  error "trunk ECO: [llength $violations] rule violations, see $::env(ECO_DRC)"
} else {
  write_db $::env(ECO_OUT_DB)
  write_def $::env(ECO_OUT_DEF)
}
