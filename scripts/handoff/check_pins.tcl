source [file join [file dirname [info script]] views.tcl]

lassign $argv lef plan_folder table_folder
if {$table_folder eq ""} {
  puts stderr "usage: tclsh check_pins.tcl LEF PIN_FILE_FOLDER PIN_TABLE_FOLDER"
  exit 2
}

set failures 0
proc fail {text} {
  puts "FAIL  $text"
  incr ::failures
}

# Compares a pin sequence along an edge with the plan's and reports the
# first pin out of place, with the pins missing on either side.
proc compare_order {view edge found planned} {
  set missing [lmap pin $planned {expr {$pin in $found ? [continue] : $pin}}]
  set extra [lmap pin $found {expr {$pin in $planned ? [continue] : $pin}}]
  if {[llength $missing] > 0} {
    fail "$view: [llength $missing] pins of the $edge plan are not on the $edge edge: [join [lrange $missing 0 9] {, }]"
  }
  if {[llength $extra] > 0} {
    fail "$view: [llength $extra] pins on the $edge edge are not in its plan: [join [lrange $extra 0 9] {, }]"
  }
  if {[llength $missing] > 0 || [llength $extra] > 0} {
    return
  }
  for {set index 0} {$index < [llength $planned]} {incr index} {
    if {[lindex $found $index] ne [lindex $planned $index]} {
      fail "$view: $edge pin [expr {$index + 1}] is [lindex $found $index], the plan has [lindex $planned $index]"
      return
    }
  }
  puts "pass  $view: [llength $found] pins on the $edge edge in the planned order"
}

if {[catch {
  # PLAN
  # North runs west to east, ADC bank first. East and west run north to
  # south. The south edge has no pins.
  set plan [dict create \
    north [pin_plan [list $plan_folder/adc_bank.txt $plan_folder/sequencer.txt]] \
    east [pin_plan [list $plan_folder/east.txt]] \
    south {} \
    west [pin_plan [list $plan_folder/west.txt]]]

  # LEF PINS
  # Each signal pin must touch exactly one edge of the outline.
  set macro [lef_macro $lef]
  set width [dict get $macro width]
  set height [dict get $macro height]
  set along [dict create north {} east {} south {} west {}]
  set grain 0.0005
  dict for {pin data} [dict get $macro pins] {
    if {[dict get $data use] in {POWER GROUND}} {
      continue
    }
    set edges {}
    foreach shape [dict get $data shapes] {
      lassign $shape layer x0 y0 x1 y1
      if {abs($y1 - $height) < $grain} { dict set edges north [expr {($x0 + $x1) / 2.0}] }
      if {abs($x1 - $width) < $grain} { dict set edges east [expr {($y0 + $y1) / 2.0}] }
      if {abs($y0) < $grain} { dict set edges south [expr {($x0 + $x1) / 2.0}] }
      if {abs($x0) < $grain} { dict set edges west [expr {($y0 + $y1) / 2.0}] }
    }
    if {[dict size $edges] != 1} {
      fail "$lef: $pin touches [dict size $edges] edges of the outline ([join [dict keys $edges] {, }])"
      continue
    }
    dict lappend along [dict keys $edges] [list $pin [dict values $edges]]
  }
  foreach edge {north east south west} {
    set order [expr {$edge in {north south} ? "-increasing" : "-decreasing"}]
    set found [lmap entry [lsort $order -real -index 1 [dict get $along $edge]] {lindex $entry 0}]
    if {$edge eq "south"} {
      if {[llength $found] > 0} {
        fail "$lef: [llength $found] pins on the south edge, which has none in the plan: [join [lrange $found 0 9] {, }]"
      }
      continue
    }
    compare_order $lef $edge $found [dict get $plan $edge]
  }

  # OBSTRUCTIONS
  # The block routes met1 to met4 everywhere and puts its grid and clock
  # trunk on met4 and met5, so each of these layers must be closed over the
  # whole outline.
  foreach layer {met1 met2 met3 met4 met5} {
    set closed 0
    foreach shape [dict get $macro obstructions] {
      lassign $shape shape_layer x0 y0 x1 y1
      if {$shape_layer eq $layer && $x0 <= $grain && $y0 <= $grain && $x1 >= $width - $grain && $y1 >= $height - $grain} {
        set closed 1
      }
    }
    if {!$closed} {
      fail "$lef: $layer is not closed over the whole outline"
    }
  }

  # PIN TABLES FROM THE LAYOUT
  # Rows must run along the edge in the stated direction and follow the plan.
  foreach edge {north east west} {
    set table $table_folder/pins_$edge.txt
    set rows [lrange [split [string trim [read_text $table]] "\n"] 1 end]
    set found {}
    set previous ""
    foreach row $rows {
      if {[llength $row] != 4 || ![string is double -strict [lindex $row 3]]} {
        error "$table: unreadable row: $row"
      }
      lassign $row index pin layer position
      if {$previous ne "" && (($edge eq "north" && $position <= $previous) || ($edge ne "north" && $position >= $previous))} {
        fail "$table: $pin at $position is out of the edge's order"
      }
      set previous $position
      lappend found $pin
    }
    compare_order $table $edge $found [dict get $plan $edge]
  }
  if {[file exists $table_folder/pins_south.txt]} {
    fail "$table_folder/pins_south.txt: the layout has pins on the south edge"
  }
} message]} {
  fail "could not run: $message"
}

if {$failures > 0} {
  puts "FAIL  pin check: $failures faults"
  exit 1
}
puts "pass  pin check: every pin on its planned edge, in the planned order, and met1 to met5 closed"
