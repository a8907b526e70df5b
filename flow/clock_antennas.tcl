source $::env(FLOW_DIR)/clock_net.tcl

# CLOCK NET ANTENNAS
# A leaf's met4 island under a clock net above the leaves can break the
# via4 antenna ratio: two via4 cuts over one clkbuf_4 input give 6.01
# against 6. The router's own cure routed 13 such nets of one layout again
# on met1 to met3, where a diode beside the input is all that the net needs.
# The main route therefore leaves antennas alone. The router's diode repair
# mends most violations, and its diodes on signal nets are removed again.
# Each input pin still over the ratio on a net above the leaves then gets a
# diode beside its cell and its net is routed again, for up to two more
# rounds, and the router's cure of the signal nets comes last.
if {[info exists ::env(CLOCK_ANTENNA_ROUTE_TCL)] && $::env(CLOCK_ANTENNA_ROUTE_TCL) ne ""} {
  source $::env(CLOCK_ANTENNA_ROUTE_TCL)
} else {
  proc antenna_diode_repair {cell} {
    repair_antennas $cell
    remove_signal_diodes detailed_route
    detailed_route {*}$::all_args
  }
  proc clock_antenna_route {} {
    detailed_route {*}$::all_args
  }
  proc antenna_cure_route {} {
    detailed_route {*}$::all_args
  }
}

# Net and pin of every violation in a report of check_antennas
proc antenna_report_pins {report} {
  if {![file isfile $report]} {
    error "clock antennas: no report $report"
  }
  set stream [open $report]
  set pins {}
  set net ""
  set pin ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[string match "*VIOLATED*" $line]} {
      if {$net eq "" || $pin eq ""} {
        error "clock antennas: violation without its net and pin in $report"
      }
      lappend pins [list $net $pin]
    }
  }
  close $stream
  return [lsort -unique $pins]
}

proc clock_antennas {label} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::plan(antenna_cell)]
  for {set round 1} {$round <= 3} {incr round} {
    set report $::env(REPORTS_DIR)/clock_antennas_${label}_$round.rpt
    set found [check_antennas -report_file $report]
    set violations [antenna_report_pins $report]
    if {[string is integer -strict $found] && $found > 0 && [llength $violations] == 0} {
      error "clock antennas: $found violations and none read from $report"
    }
    set pins {}
    foreach entry $violations {
      if {[lindex $entry 0] in $::clock_upper_nets} {
        lappend pins $entry
      }
    }
    puts "clock antennas: $label, round $round, [llength $pins] clock cell inputs over the ratio"
    if {[llength $pins] == 0} {
      break
    }
    if {$round == 1} {
      antenna_diode_repair $::plan(antenna_cell)
      continue
    }

    # A diode beside each input that is still over, and its net routed again
    source $::env(FLOW_DIR)/route_setup.tcl
    global_route -start_incremental
    set diodes {}
    foreach entry $pins {
      lassign $entry net_name pin
      set net [$block findNet $net_name]
      set cell [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      while {[$block findInst clock_antenna_[incr ::clock_antenna_count]] ne "NULL"} {
      }
      set diode [odb::dbInst_create $block $master clock_antenna_$::clock_antenna_count]
      $diode setOrient [$cell getOrient]
      $diode setLocation {*}[$cell getLocation]
      $diode setPlacementStatus PLACED
      [$diode findITerm DIODE] connect $net
      lappend diodes $diode
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }

    # Only the new diodes move to legal places
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $diodes $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    global_connect
    source $::env(FLOW_DIR)/clock_layers.tcl
    global_route -end_incremental
    clock_antenna_route
  }
  antenna_cure_route
}
set ::clock_antenna_count 0
