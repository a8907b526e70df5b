source $::env(PROJECT_DIR)/scripts/trunk_rule.tcl
source $::env(FLOW_DIR)/plan.tcl

# READ THE FLOW'S LAYOUT
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $::env(VIEWS_DIR)/sky130_fd_sc_hd_merged.lef
foreach lef [glob $::env(VIEWS_DIR)/sky130_sram_*.lef] {
  read_lef $lef
}
read_def $::env(REROUTE_IN_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set limit [expr {round($::trunk_access_limit * $units)}]
foreach layer_name {met4 met5} {
  set layer [$tech findLayer $layer_name]
  set width($layer_name) [$layer getWidth]
  set spacing($layer_name) [$layer getSpacing]
}

# Supply pins of the diodes and fill cells that the stage adds, as the grid has them
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net VDD -pin_pattern {^vccd1$} -power
add_global_connection -net VSS -pin_pattern {^vssd1$} -ground

# The flow's layers, met5 tracks and the clock nets' own layers
source $::env(FLOW_DIR)/route_setup.tcl
source $::env(REROUTE_ROUTE_TCL)
source $::env(ECO_ROUTE_TCL)

# GEOMETRY
# Gap between two rectangles, zero or less where they touch or overlap
proc gap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
  set dy [expr {max($by0 - $ay1, $ay0 - $by1)}]
  if {$dx > 0 && $dy > 0} {
    return [expr {hypot($dx, $dy)}]
  }
  return [expr {max($dx, $dy)}]
}

proc um {value} {
  return [format %.2f [expr {double($value) / $::units}]]
}

# FAULTS OF THE CLOCK NETS ABOVE THE LEAVES
# The trunk report's rule: a piece below met4 no longer than the pin access
# allowance, and met4 and met5 at twice their width. A narrow piece that the
# router wrote beside another shape of its own net, closer than the spacing
# once it takes the rule's width, is a fault too, because no widening closes
# that notch (two met5 centre lines 4.76 um apart, against 4.8). The other
# narrow pieces count at the rule's width too, since the widening writes them
# so as well.
# A narrow piece at the rule's width, as the widening would write it
proc widened_rect {layer_name rect horizontal} {
  global width
  lassign $rect x0 y0 x1 y1
  set grow [expr {$width($layer_name) / 2}]
  if {$horizontal} {
    return [list $x0 [expr {$y0 - $grow}] $x1 [expr {$y1 + $grow}]]
  }
  return [list [expr {$x0 - $grow}] $y0 [expr {$x1 + $grow}] $y1]
}

proc net_faults {name} {
  global block limit width spacing
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [list "no wire"]
  }
  set faults {}
  set upper_length 0
  set narrow {}
  set own [dict create met4 {} met5 {}]
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    set start [$path cget -point]
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set end [$path_shape cget -point]
      set horizontal [expr {[$start getY] == [$end getY] && [$start getX] != [$end getX]}]
      set vertical [expr {[$start getX] == [$end getX] && [$start getY] != [$end getY]}]
      set start $end
      if {[$shape isVia]} {
        continue
      }
      set layer_name [[$shape getTechLayer] getName]
      set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {$horizontal} {
        set along [$shape getDX]
        set across [$shape getDY]
      } elseif {$vertical} {
        set along [$shape getDY]
        set across [$shape getDX]
      } else {
        set along [expr {max([$shape getDX], [$shape getDY])}]
        set across [expr {min([$shape getDX], [$shape getDY])}]
      }
      if {$layer_name in {met4 met5}} {
        set double [expr {$across >= 2 * $width($layer_name)}]
        if {$double || $along > $limit} {
          incr upper_length $along
        }
        if {!$double && $along > $limit} {
          lappend narrow [list $layer_name $rect $horizontal]
          set rect [widened_rect $layer_name $rect $horizontal]
          lappend ::upper_narrow [list $name $layer_name $rect]
        }
        dict lappend own $layer_name $rect
        dict lappend ::upper_rects $layer_name [list $name $rect]
      } elseif {$along > $limit} {
        lappend faults "[um $along] um on $layer_name at ([um [$shape xMin]] [um [$shape yMin]])"
      }
    }
  }
  if {$upper_length == 0} {
    lappend faults "off met4 and met5"
  }
  foreach entry $narrow {
    lassign $entry layer_name rect horizontal
    lassign $rect x0 y0
    set widened [widened_rect $layer_name $rect $horizontal]
    foreach other [dict get $own $layer_name] {
      set distance [gap $widened $other]
      if {$distance > 0 && $distance < $spacing($layer_name)} {
        lappend faults "notch on $layer_name at ([um $x0] [um $y0]), [um $distance] um from its own net"
        break
      }
    }
  }
  return $faults
}

# A narrow piece that would come within the spacing of another clock net
# above the leaves once it takes the rule's width is a fault as well, since
# the widening moves no such net out of its way.
proc trunk_faults {} {
  global spacing
  set ::upper_rects [dict create met4 {} met5 {}]
  set ::upper_narrow {}
  set found [dict create]
  foreach name $::clock_upper_nets {
    set faults [net_faults $name]
    if {[llength $faults] > 0} {
      dict set found $name $faults
    }
  }
  foreach entry $::upper_narrow {
    lassign $entry name layer_name widened
    foreach other [dict get $::upper_rects $layer_name] {
      lassign $other owner rect
      if {$owner eq $name || [gap $widened $rect] >= $spacing($layer_name)} {
        continue
      }
      lassign $widened x0 y0
      dict lappend found $name "beside $owner on $layer_name at ([um $x0] [um $y0])"
      break
    }
  }
  return $found
}

# ROUNDS
# The nets with faults lose their wires and are routed again, first and
# without timing, while every other net is held. Wires that the router moves
# to make way can leave faults of their own, which the next round takes.
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    $net setDoNotTouch 1
  }
}
set rounds $::env(REROUTE_ROUNDS)
for {set round 1} {$round <= $rounds} {incr round} {
  set faults [trunk_faults]
  puts "trunk reroute: round $round, [dict size $faults] clock nets with faults"
  dict for {name list} $faults {
    puts "trunk reroute:   $name: [join $list {; }]"
  }
  if {[dict size $faults] == 0} {
    break
  }
  global_route -start_incremental
  dict for {name list} $faults {
    set net [$block findNet $name]
    $net setDoNotTouch 0
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  trunk_reroute_route
  dict for {name list} $faults {
    [$block findNet $name] setDoNotTouch 1
  }
}
set left [trunk_faults]
puts "trunk reroute: [dict size $left] clock nets with faults left after [expr {$round - 1}] rounds"
dict for {name list} $left {
  puts "trunk reroute:   $name: [join $list {; }]"
}

# ANTENNAS
# Routed anew, a clock net can leave a small clock input on a long met4
# island that reaches met5 through two via4 cuts or more, over the via4
# ratio (6.01 against 6 at a clkbuf_4). A diode joins that island only if
# its pin is the nearest metal of the net, so it is put against the input's
# side of the cell, and the net keeps its wires while the router joins the
# diode. Signal nets that the router moved have their violations cured with
# metal bridges alone.
proc antenna_violations {report} {
  check_antennas -report_file $report
  set stream [open $report]
  set found {}
  set net ""
  set pin ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[string match "*VIOLATED*" $line]} {
      if {$net eq "" || $pin eq ""} {
        error "trunk reroute: violation without its net and pin in $report"
      }
      lappend found [list [string map {\\ ""} $net] [string map {\\ ""} $pin]]
    }
  }
  close $stream
  return [lsort -unique $found]
}

# Cells by row, to find the fill cells that a diode replaces. The fill
# cells are those that the layout already has, since the kit's LEF also
# names spacers without a layout.
set spacers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    dict set spacers [[$inst getMaster] getName] 1
  }
}
set spacers [dict keys $spacers]
proc index_row {inst} {
  global row_cells
  set box [$inst getBBox]
  lappend row_cells([$box yMin]) [list [$box xMin] [$box xMax] $inst]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    index_row $inst
  }
}
set row_orient [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set row_orient [$box yMin] [list [$row getOrient] [$box xMin] [$box xMax] [$row getSpacing]]
}

proc place_diode {net_name pin_name} {
  global block row_cells row_orient spacers
  set split [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
  set iterm [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
  set master [[ord::get_db] findMaster $::plan(antenna_cell)]
  set diode_width [$master getWidth]
  set cell [$inst getBBox]
  set pin [$iterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set row_height [expr {[$cell yMax] - [$cell yMin]}]
  set site [lindex [dict get $row_orient [$cell yMin]] 3]
  set reach [expr {6 * $::units}]
  set places {}
  foreach y [list [$cell yMin] [expr {[$cell yMin] + $row_height}] [expr {[$cell yMin] - $row_height}]] {
    set first [expr {[$cell xMin] + $site * int(floor(double($pin_x - $reach - [$cell xMin]) / $site))}]
    for {set x $first} {$x <= $pin_x + $reach} {incr x $site} {
      if {$y == [$cell yMin] && $x + $diode_width > [$cell xMin] && $x < [$cell xMax]} {
        continue
      }
      set distance [expr {abs($x + $diode_width / 2 - $pin_x) + abs($y + $row_height / 2 - $pin_y)}]
      lappend places [list $distance $x $y]
    }
  }
  set places [lmap entry [lsort -integer -index 0 $places] {lrange $entry 1 2}]

  # Under the met4 that the input's via stack reaches, a diode's nearest
  # metal is that island. Those places go first, nearest the pin first.
  set via_rects {}
  set met4_rects {}
  set paths [odb::dbWirePathItr]
  $paths begin [[$block findNet $net_name] getWire]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        if {[string match M3M4* [[$shape getTechVia] getName]]} {
          lappend via_rects $rect
        }
      } elseif {[[$shape getTechLayer] getName] eq "met4"} {
        lappend met4_rects $rect
      }
    }
  }
  set pin_rect [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
  set stack ""
  foreach rect $via_rects {
    if {[gap $rect $pin_rect] < 1.5 * $::units && ($stack eq "" || [gap $rect $pin_rect] < [gap $stack $pin_rect])} {
      set stack $rect
    }
  }
  set under {}
  if {$stack ne ""} {
    foreach rect $met4_rects {
      lassign $rect x0 y0 x1 y1
      if {[gap $rect $stack] > 0 || $y1 - $y0 <= $x1 - $x0} {
        continue
      }
      set x [expr {[$cell xMin] + $site * int(floor(double(($x0 + $x1) / 2 - $diode_width / 2 - [$cell xMin]) / $site))}]
      set low [expr {int(ceil(double($y0 - [$cell yMin]) / $row_height))}]
      set high [expr {int(floor(double($y1 - [$cell yMin]) / $row_height)) - 1}]
      for {set step $low} {$step <= $high} {incr step} {
        set y [expr {[$cell yMin] + $step * $row_height}]
        foreach shift [list 0 $site [expr {-$site}]] {
          lappend under [list [expr {abs($y + $row_height / 2 - $pin_y) + abs($shift)}] [expr {$x + $shift}] $y]
        }
      }
    }
  }
  set places [concat [lmap entry [lsort -integer -index 0 $under] {lrange $entry 1 2}] $places]
  foreach place $places {
    lassign $place x y
    if {![dict exists $row_orient $y]} {
      continue
    }
    lassign [dict get $row_orient $y] orient row_x0 row_x1
    if {$x < $row_x0 || $x + $diode_width > $row_x1} {
      continue
    }
    set covered {}
    set free 1
    foreach entry $row_cells($y) {
      lassign $entry x0 x1 other
      if {$x1 <= $x || $x0 >= $x + $diode_width} {
        continue
      }
      if {[[$other getMaster] getName] ni $spacers} {
        set free 0
        break
      }
      lappend covered $entry
    }
    if {!$free} {
      continue
    }
    foreach entry $covered {
      set at [lsearch -exact $row_cells($y) $entry]
      set row_cells($y) [lreplace $row_cells($y) $at $at]
      odb::dbInst_destroy [lindex $entry 2]
    }
    set count 0
    while {[$block findInst clock_diode_[incr count]] ne "NULL"} {
    }
    set diode [odb::dbInst_create $block $master clock_diode_$count]
    $diode setOrient $orient
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm DIODE] connect [$block findNet $net_name]
    index_row $diode
    puts "trunk reroute:   [$diode getName] at ([um $x] [um $y]) for $pin_name on $net_name"
    return $diode
  }
  puts "trunk reroute:   no free place beside $pin_name on $net_name"
  return ""
}

set upper [dict create]
foreach name $::clock_upper_nets {
  dict set upper $name 1
}
set report_dir $::env(REROUTE_DIR)
for {set round 1} {$round <= 3} {incr round} {
  set violations [antenna_violations $report_dir/antennas_$round.rpt]
  set clock_pins {}
  set signal_nets {}
  foreach entry $violations {
    lassign $entry name pin
    if {[dict exists $upper $name]} {
      lappend clock_pins $entry
    } else {
      lappend signal_nets $name
    }
  }
  set signal_nets [lsort -unique $signal_nets]
  puts "trunk reroute: antennas, round $round, [llength $clock_pins] clock inputs, [llength $signal_nets] signal nets over a ratio"
  if {[llength $violations] == 0} {
    break
  }
  if {[llength $clock_pins] > 0} {
    global_route -start_incremental
    foreach entry $clock_pins {
      [$block findNet [lindex $entry 0]] setDoNotTouch 0
      place_diode {*}$entry
    }
    global_connect
    global_route -end_incremental
    trunk_reroute_route
    foreach entry $clock_pins {
      [$block findNet [lindex $entry 0]] setDoNotTouch 1
    }
  }
  if {[llength $signal_nets] > 0} {
    foreach name $signal_nets {
      [$block findNet $name] setDoNotTouch 0
    }
    trunk_reroute_cure
    foreach name $signal_nets {
      [$block findNet $name] setDoNotTouch 1
    }
  }
}
set violations [antenna_violations $report_dir/antennas_last.rpt]
if {[llength $violations] > 0} {
  write_def $report_dir/antennas_left.def
  error "trunk reroute: [llength $violations] antenna violations left, see $report_dir/antennas_last.rpt"
}

# FILL AND RULE CHECK
filler_placement $spacers
global_connect
set drc $report_dir/reroute_drc.rpt
trunk_eco_check $drc
if {![file isfile $drc]} {
  error "trunk reroute: the rule check wrote no report"
}
set violations [trunk_eco_violations $drc]
puts "trunk reroute: [llength $violations] rule violations"
if {[llength $violations] > 0} {
  error "trunk reroute: [llength $violations] rule violations, see $drc"
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
write_def $::env(REROUTE_OUT_DEF)
