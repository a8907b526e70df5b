# FLOW CHECKS
# Each proc stops the step with an error that lists the first faults.

proc check_fail {what faults} {
  set count [llength $faults]
  if {$count == 0} {
    puts "check $what: clean"
    return
  }
  foreach fault [lrange $faults 0 19] {
    puts "  $fault"
  }
  error "check $what: $count faults"
}

# MACROS
# Placed, inside the core, on the manufacturing grid and apart.
proc check_macros_legal {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db] getTech]
  set grid [expr {[$grid hasManufacturingGrid] ? [$grid getManufacturingGrid] : 1}]
  set core [$block getCoreArea]
  set faults {}
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    lappend macros $inst
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER PLACED}} {
      lappend faults "$name is [$inst getPlacementStatus]"
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      lappend faults "$name at ($x, $y) is off the manufacturing grid"
    }
  }
  foreach first $macros {
    set box [$first getBBox]
    foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
      set other [$second getBBox]
      if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
          [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
        lappend faults "[$first getName] overlaps [$second getName]"
      }
    }
  }
  if {[llength $macros] == 0} {
    lappend faults "no macros found"
  }
  check_fail "macros legal" $faults
}

# SUPPLY PINS
# Every supply pin of every instance is on a net of its own kind.
proc check_supplies_connected {} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      } elseif {[$net getSigType] ne $type} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
      }
    }
  }
  check_fail "supplies connected" $faults
}

# CONSTRAINED ENDPOINTS
# An endpoint that no constraint reaches has an infinite setup slack. Outputs
# of cells that drive nothing (unused macro read ports) count as endpoints
# to the timer, but are none.
proc check_endpoints_constrained {} {
  set faults {}
  foreach pin [sta::endpoints] {
    if {[get_property $pin direction] eq "output" && [string first / [get_full_name $pin]] >= 0} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack > 1e20} {
      lappend faults [get_full_name $pin]
    }
  }
  check_fail "endpoints constrained" [lsort $faults]
}
