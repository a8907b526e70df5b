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

# The met4 and met5 boxes of a via, which the widening keeps its distance
# from as from any wire
proc via_boxes {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  lassign [$shape getViaXY] x y
  set boxes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] in {met4 met5}} {
      lappend boxes [list [$layer getName] \
        [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]]
    }
  }
  return $boxes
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
        foreach box [via_boxes $shape] {
          lassign $box layer_name rect
          dict lappend ::upper_rects $layer_name [list $name $rect]
        }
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
        dict lappend ::fault_rects $name $rect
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

# Grid straps and macro pins and obstructions on met4 and met5, which the
# widening does not pass either
set fixed_rects [dict create met4 {} met5 {}]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in {met4 met5}} {
        dict lappend fixed_rects [[$box getTechLayer] getName] \
          [list [$net getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  set bbox [$inst getBBox]
  set orient [$inst getOrient]
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getName] ni {met4 met5}} {
      continue
    }
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y0 [$box yMin]
    set y1 [$box yMax]
    if {$orient in {MY R180}} {
      lassign [list [expr {[$master getWidth] - $x1}] [expr {[$master getWidth] - $x0}]] x0 x1
    }
    if {$orient in {MX R180}} {
      lassign [list [expr {[$master getHeight] - $y1}] [expr {[$master getHeight] - $y0}]] y0 y1
    }
    dict lappend fixed_rects [$layer getName] [list [$inst getName] [list [expr {[$bbox xMin] + $x0}] \
      [expr {[$bbox yMin] + $y0}] [expr {[$bbox xMin] + $x1}] [expr {[$bbox yMin] + $y1}]]]
  }
}

# A narrow piece that would come within the spacing of another clock net
# above the leaves, a strap or a macro once it takes the rule's width is a
# fault as well, since the widening moves no such shape out of its way.
proc trunk_faults {} {
  global spacing
  set ::upper_rects [dict create met4 {} met5 {}]
  set ::upper_narrow {}
  set ::fault_rects [dict create]
  set found [dict create]
  foreach name $::clock_upper_nets {
    set faults [net_faults $name]
    if {[llength $faults] > 0} {
      dict set found $name $faults
    }
  }
  foreach entry $::upper_narrow {
    lassign $entry name layer_name widened
    foreach other [concat [dict get $::upper_rects $layer_name] [dict get $::fixed_rects $layer_name]] {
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
  # The island is every met4 piece joined to the stack through met4
  set island {}
  if {$stack ne ""} {
    set reached [list $stack]
    set left $met4_rects
    set grown 1
    while {$grown} {
      set grown 0
      set still {}
      foreach rect $left {
        set joined 0
        foreach other $reached {
          if {[gap $rect $other] <= 0} {
            set joined 1
            break
          }
        }
        if {$joined} {
          lappend reached $rect
          lappend island $rect
          set grown 1
        } else {
          lappend still $rect
        }
      }
      set left $still
    }
  }
  set under {}
  if {$stack ne ""} {
    foreach rect $island {
      lassign $rect x0 y0 x1 y1
      if {$y1 - $y0 <= $x1 - $x0} {
        continue
      }
      set x [expr {[$cell xMin] + $site * int(floor(double(($x0 + $x1) / 2 - $diode_width / 2 - [$cell xMin]) / $site))}]
      set low [expr {int(floor(double($y0 - [$cell yMin]) / $row_height))}]
      set high [expr {int(ceil(double($y1 - [$cell yMin]) / $row_height)) - 1}]
      for {set step $low} {$step <= $high} {incr step} {
        set y [expr {[$cell yMin] + $step * $row_height}]
        foreach shift [list 0 $site [expr {-$site}]] {
          lappend under [list [expr {abs($y + $row_height / 2 - $pin_y) + abs($shift)}] [expr {$x + $shift}] $y]
        }
      }
    }
  }
  # Free places under that met4 go first. Where every site under it is
  # taken, a small logic cell there moves to the nearest free span in its
  # own row or the rows beside it, its nets are routed again, and the diode
  # takes its place. Free places beside the pin come last.
  set order {}
  foreach mode {free move} {
    foreach entry [lsort -integer -index 0 $under] {
      lappend order [list {*}[lrange $entry 1 2] $mode]
    }
  }
  foreach place $places {
    lappend order [list {*}$place free]
  }
  foreach place $order {
    lassign $place x y mode
    if {![dict exists $row_orient $y]} {
      continue
    }
    lassign [dict get $row_orient $y] orient row_x0 row_x1
    if {$x < $row_x0 || $x + $diode_width > $row_x1} {
      continue
    }
    set covered {}
    set in_way {}
    foreach entry $row_cells($y) {
      lassign $entry x0 x1 other
      if {$x1 <= $x || $x0 >= $x + $diode_width} {
        continue
      }
      if {[[$other getMaster] getName] in $spacers} {
        lappend covered $entry
      } else {
        lappend in_way $entry
      }
    }
    if {$mode eq "free" && [llength $in_way] > 0} {
      continue
    }
    if {$mode eq "move"} {
      if {[llength $in_way] == 0 || [llength [lmap entry $in_way {expr {[movable_cell [lindex $entry 2]] ? [continue] : 1}}]] > 0} {
        continue
      }
      set blocked 0
      foreach entry $in_way {
        set target [free_span [lindex $entry 2] [list $x $y [expr {$x + $diode_width}]]]
        if {$target eq ""} {
          set blocked 1
          break
        }
        move_cell $entry $y {*}$target "for a diode"
      }
      if {$blocked} {
        continue
      }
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
    puts "trunk reroute:   [$diode getName] at ([um $x] [um $y]) for $pin_name on $net_name ($mode)"
    return $diode
  }
  puts "trunk reroute:   no free place beside $pin_name on $net_name"
  return ""
}

# A logic cell that may give its place to a diode: small, placed by the
# flow, and on no clock net
proc movable_cell {inst} {
  if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] ne "CORE"} {
    return 0
  }
  set master [[$inst getMaster] getName]
  if {[regexp {__(s?e?df|s?dlclkp|clkbuf|clkinv|clkdly|dlygate|diode|conb)} $master]
      || [string match clock_* [$inst getName]] || [[$inst getMaster] getWidth] > 10 * 460} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ([$net getSigType] eq "CLOCK" || [dict exists $::upper [$net getName]])} {
      return 0
    }
  }
  return 1
}

# Nearest span of spacers that takes the cell, within 15 um in its own row
# or the two rows on either side, away from the span kept for the diode. A
# clock cell that leaves a strap may go 40 um and eight rows, with its pin
# clear of every strap.
proc free_span {inst keep {pin ""}} {
  global row_cells row_orient spacers
  if {$pin eq "" && ![movable_cell $inst]} {
    return ""
  }
  lassign $keep keep_x keep_y keep_x1
  set box [$inst getBBox]
  if {$pin ne ""} {
    set pin_box [$pin getBBox]
    set pin_dx [expr {[$pin_box xMin] - [$box xMin]}]
    set pin_width [expr {[$pin_box xMax] - [$pin_box xMin]}]
  }
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  set reach [expr {($pin eq "" ? 15 : 40) * $::units}]
  set best ""
  set best_distance inf
  set rows [expr {$pin eq "" ? 2 : 8}]
  set steps 0
  for {set step 1} {$step <= $rows} {incr step} {
    lappend steps $step [expr {-$step}]
  }
  foreach step $steps {
    set y [expr {[$box yMin] + $step * $height}]
    if {![dict exists $row_orient $y] || ![info exists row_cells($y)]} {
      continue
    }
    lassign [dict get $row_orient $y] - row_x0 row_x1 site
    set first [expr {$row_x0 + $site * int(ceil(double([$box xMin] - $reach - $row_x0) / $site))}]
    for {set x [expr {max($first, $row_x0)}]} {$x <= [$box xMin] + $reach && $x + $width <= $row_x1} {incr x $site} {
      set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
      if {$distance >= $best_distance} {
        continue
      }
      if {$y == $keep_y && $x < $keep_x1 && $x + $width > $keep_x} {
        continue
      }
      if {$pin ne "" && [under_strap [expr {$x + $pin_dx}] [expr {$x + $pin_dx + $pin_width}] $y]} {
        continue
      }
      set free 1
      foreach entry $row_cells($y) {
        lassign $entry x0 x1 other
        if {$x1 <= $x || $x0 >= $x + $width || $other eq $inst} {
          continue
        }
        if {[[$other getMaster] getName] ni $spacers || [$other getPlacementStatus] eq "FIRM"} {
          set free 0
          break
        }
      }
      if {$free} {
        set best [list $x $y]
        set best_distance $distance
      }
    }
  }
  return $best
}

# Moves a cell to a span of spacers, which go, and frees its nets for the
# next route
proc move_cell {entry old_y x y reason} {
  global block row_cells row_orient spacers
  set inst [lindex $entry 2]
  set at [lsearch -exact $row_cells($old_y) $entry]
  set row_cells($old_y) [lreplace $row_cells($old_y) $at $at]
  set width [expr {[[$inst getBBox] xMax] - [[$inst getBBox] xMin]}]
  foreach cell_entry $row_cells($y) {
    lassign $cell_entry x0 x1 other
    if {$x1 > $x && $x0 < $x + $width && [[$other getMaster] getName] in $spacers} {
      set at [lsearch -exact $row_cells($y) $cell_entry]
      set row_cells($y) [lreplace $row_cells($y) $at $at]
      odb::dbInst_destroy $other
    }
  }
  set from "([um [[$inst getBBox] xMin]] [um $old_y])"
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setOrient [lindex [dict get $row_orient $y] 0]
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  index_row $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    $net setDoNotTouch 0
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend ::moved_nets [$net getName]
  }
  puts "trunk reroute:   [$inst getName] moved from $from to ([um $x] [um $y]) $reason"
}
set ::moved_nets {}


# MET4 STRAPS
# A pin within strap_clear of a met4 strap cannot take the via stack of a
# double-width wire on its own spot, and the piece below met4 that steps
# around the strap can pass the allowance: between the two straps of the
# SRAM grid below the upper macro row, 1.16 um apart, it came to 3.29 um.
set strap_clear [expr {round(1.5 * $units)}]
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "met4" && [$box getDY] > [$box getDX]} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
proc under_strap {x0 x1 y} {
  foreach strap $::straps {
    lassign $strap strap_x0 strap_y0 strap_x1 strap_y1
    if {$y + 2720 < $strap_y0 || $y > $strap_y1} {
      continue
    }
    if {$x1 > $strap_x0 - $::strap_clear && $x0 < $strap_x1 + $::strap_clear} {
      return 1
    }
  }
  return 0
}

# The clock cell whose pin a piece below met4 starts from moves off the
# strap that the pin lies under, to the nearest free span, and its nets are
# routed again.
proc move_off_strap {name rect} {
  global block
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    set pin_box [$iterm getBBox]
    set pin_rect [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
    set inst [$iterm getInst]
    if {[gap $pin_rect $rect] > $::units || [[$inst getMaster] getType] ne "CORE"
        || [$inst getPlacementStatus] ni {PLACED FIRM LOCKED}
        || ![under_strap [$pin_box xMin] [$pin_box xMax] [[$inst getBBox] yMin]]} {
      continue
    }
    set target [free_span $inst {0 -1 0} $iterm]
    if {$target eq ""} {
      puts "trunk reroute:   no free span off the strap for [$inst getName]"
      return
    }
    set y [[$inst getBBox] yMin]
    set entry ""
    foreach cell_entry $::row_cells($y) {
      if {[lindex $cell_entry 2] eq $inst} {
        set entry $cell_entry
      }
    }
    $inst setDoNotTouch 0
    move_cell $entry $y {*}$target "off the strap"
    return
  }
}

# Nets with a wire on met1 to met4 within the margin of any of the boxes
proc nets_near {boxes margin} {
  global block
  set grown {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend grown [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  }
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [set wire [$net getWire]] eq "NULL"} {
      continue
    }
    set bbox [$wire getBBox]
    set bbox [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    set candidate 0
    foreach box $grown {
      if {[gap $bbox $box] <= 0} {
        set candidate 1
        break
      }
    }
    if {!$candidate} {
      continue
    }
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set near 0
    while {!$near && [$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia] || [[$shape getTechLayer] getName] ni {met1 met2 met3 met4}} {
          continue
        }
        set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        foreach box $grown {
          if {[gap $rect $box] <= 0} {
            set near 1
            break
          }
        }
        if {$near} {
          break
        }
      }
    }
    if {$near} {
      lappend found [$net getName]
    }
  }
  return $found
}

# ROUNDS
# The nets with faults lose their wires and are routed again, first and
# without timing, while every other net is held. Wires that the router moves
# to make way can leave faults of their own, which the next round takes.
# A net that keeps a piece below met4 from one round to the next is mostly
# hemmed in at a pin by held wires (another clock net's met4 on the track
# beside a strap, or a column of signal wires on met2), so from the second
# round the nets with wires within clear_margin of such a piece are routed
# again with it.
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    $net setDoNotTouch 1
  }
}
set clear_margin [expr {2 * $units}]
set rounds $::env(REROUTE_ROUNDS)
set previous {}
for {set round 1} {$round <= $rounds} {incr round} {
  set faults [trunk_faults]
  puts "trunk reroute: round $round, [dict size $faults] clock nets with faults"
  dict for {name list} $faults {
    puts "trunk reroute:   $name: [join $list {; }]"
  }
  if {[dict size $faults] == 0} {
    break
  }
  set boxes {}
  set kept 0
  dict for {name rects} $::fault_rects {
    if {$name in $previous} {
      lappend boxes {*}$rects
      incr kept
    }
  }
  set released [dict keys $faults]
  global_route -start_incremental
  dict for {name rects} $::fault_rects {
    if {$name in $previous} {
      foreach rect $rects {
        move_off_strap $name $rect
      }
    }
  }
  if {[llength $boxes] > 0} {
    set beside {}
    foreach name [nets_near $boxes $clear_margin] {
      if {![dict exists $faults $name]} {
        lappend beside $name
      }
    }
    puts "trunk reroute:   [llength $beside] nets beside the pieces of $kept nets that kept them routed again with them"
    lappend released {*}$beside
  }
  set previous [dict keys $faults]
  lappend released {*}$::moved_nets
  set ::moved_nets {}
  foreach name $released {
    set net [$block findNet $name]
    $net setDoNotTouch 0
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  trunk_reroute_route
  foreach name $released {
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

set upper [dict create]
foreach name $::clock_upper_nets {
  dict set upper $name 1
}
# A diode that found no free place under the island joins another island
# and leaves the input over. Such a net is routed again whole in the next
# round, since its new wires can leave the input on a met4 piece with one
# via4 cut or beside a free place, and the round after that tries a diode
# again.
set report_dir $::env(REROUTE_DIR)
set diode_tried [dict create]
for {set round 1} {$round <= 5} {incr round} {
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
      lassign $entry name pin
      set net [$block findNet $name]
      $net setDoNotTouch 0
      if {[dict exists $diode_tried $pin] && [dict get $diode_tried $pin]} {
        dict set diode_tried $pin 0
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        puts "trunk reroute:   $name routed again whole for $pin"
        continue
      }
      dict set diode_tried $pin 1
      place_diode {*}$entry
    }
    global_connect
    global_route -end_incremental
    trunk_reroute_route
    foreach entry $clock_pins {
      [$block findNet [lindex $entry 0]] setDoNotTouch 1
    }
    foreach name [lsort -unique $::moved_nets] {
      [$block findNet $name] setDoNotTouch 1
    }
    set ::moved_nets {}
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
set left [trunk_faults]
puts "trunk reroute: [dict size $left] clock nets with faults after the antenna rounds"
dict for {name list} $left {
  puts "trunk reroute:   $name: [join $list {; }]"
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
