source $::env(FLOW_DIR)/plan.tcl

# Each line of a pin file is a port, with the bits of a bus in their order
# along the edge: west to east on the north edge, north to south on the others.
proc read_pin_order {file_name} {
  set pins {}
  set stream [open $::env(FLOW_DIR)/pins/$file_name]
  foreach line [split [read $stream] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 0} {
      continue
    }
    if {[llength $words] == 1} {
      lappend pins [lindex $words 0]
    }
    foreach bit [lrange $words 1 end] {
      lappend pins "[lindex $words 0]\[$bit\]"
    }
  }
  close $stream
  return $pins
}

proc place_pin_row {pins layer edge start pitch} {
  set die [[ord::get_db_block] getDieArea]
  set position $start
  foreach pin $pins {
    switch $edge {
      north {set location [list $position [plan_um [$die yMax]]]}
      east {set location [list [plan_um [$die xMax]] $position]}
      west {set location [list [plan_um [$die xMin]] $position]}
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    if {$edge eq "north"} {
      set position [expr {$position + $pitch}]
    } else {
      set position [expr {$position - $pitch}]
    }
  }
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [plan_um [$core xMin]]
set core_x1 [plan_um [$core xMax]]
set trunk [plan_trunk]
set positions [plan_macro_positions]
lassign [dict get $trunk upper_row] upper_bottom upper_top
lassign [dict get $trunk lower_row] lower_bottom lower_top
set upper_width [plan_um [[[plan_find_macro u_deembed_coeff] getMaster] getWidth]]

# NORTH: ADC BUS
# clk_adc sits over the trunk lane, and the bus spreads evenly to both sides
# of it as far as the command bus allows.
set command_start [expr {[lindex [dict get $positions u_deembed_coeff] 0] + $upper_width + $::plan(channel)}]
set adc_pins [read_pin_order adc_bank.txt]
set clock_index [lsearch -exact $adc_pins clk_adc]
set pin_x [dict get $trunk pin_x]
set half_width [expr {min($pin_x - $core_x0, $command_start - $pin_x)}]
set pitch [expr {$half_width / max($clock_index + 0.5, [llength $adc_pins] - $clock_index - 0.5)}]
place_pin_row [lrange $adc_pins 0 [expr {$clock_index - 1}]] met2 north \
  [expr {$pin_x - $clock_index * $pitch}] $pitch
place_pin -pin_name clk_adc -layer met4 -location [list $pin_x [plan_um [[$block getDieArea] yMax]]] \
  -force_to_die_boundary
place_pin_row [lrange $adc_pins [expr {$clock_index + 1}] end] met2 north \
  [expr {$pin_x + $pitch}] $pitch

# NORTH: COMMAND BUS
set command_pins [read_pin_order sequencer.txt]
set pitch [expr {($core_x1 - $command_start) / [llength $command_pins]}]
place_pin_row $command_pins met2 north [expr {$command_start + $pitch / 2.0}] $pitch

# EAST AND WEST
# Both sides face the datapath band, where the trip latches and the ring
# stop sit.
foreach {edge file_name} {east east.txt west west.txt} {
  set pins [read_pin_order $file_name]
  set pitch [expr {($upper_bottom - $lower_top) / [llength $pins]}]
  place_pin_row $pins met3 $edge [expr {$upper_bottom - $pitch / 2.0}] $pitch
}

# EVERY PORT PLACED
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$bterm getFirstPinPlacementStatus] eq "UNPLACED"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "pins: no place in the pin files for [join $unplaced {, }]"
}
