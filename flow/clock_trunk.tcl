source $::env(FLOW_DIR)/plan.tcl
source $::env(FLOW_DIR)/padding.tcl
source $::env(FLOW_DIR)/gate_split.tcl

# Hooks run inside a procedure, so the helper below reads globals.
set ::trunk_block [ord::get_db_block]
set ::trunk_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set block $::trunk_block

proc trunk_buffer {name x y input} {
  set inst [odb::dbInst_create $::trunk_block $::trunk_master $name]
  set units [$::trunk_block getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::trunk_block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $inst
}

# TRUNK
# The root sits under the clk_adc pin, at the top of the met4 spine. Its
# spine net feeds one driver for each tap, on the spine in the middle of the
# integrator band and on the datapath corridor. Each driver's net runs out
# along its row to one tap, which keeps every trunk net short enough for a
# sharp edge at the slow corner. The tree builder works below the taps.
set core [$block getCoreArea]
set core_x0 [plan_um [$core xMin]]
set core_x1 [plan_um [$core xMax]]
set core_y1 [plan_um [$core yMax]]
set trunk [plan_trunk]
set spine_x [dict get $trunk pin_x]
set datapath_y [expr {([lindex [dict get $trunk lower_row] 1] + [lindex [dict get $trunk upper_row] 0]) / 2.0}]
set integrator_y [expr {$core_y1 - $::plan(integrator_band) / 2.0}]
set columns 6
set column_width [expr {($core_x1 - $core_x0) / $columns}]

set clock_net [[$block findBTerm clk_adc] getNet]
set sinks [$clock_net getITerms]
set root [trunk_buffer clock_trunk_root $spine_x [expr {$core_y1 - 20.0}] $clock_net]
foreach iterm $sinks {
  $iterm disconnect
}
set spine [[$root findITerm X] getNet]

set taps {}
foreach {row y} [list integrator $integrator_y datapath $datapath_y] {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$core_x0 + ($column + 0.5) * $column_width}]
    set driver [trunk_buffer clock_trunk_${row}_$column $spine_x $y $spine]
    lappend taps [trunk_buffer clock_trunk_tap_${row}_$column $x $y [[$driver findITerm X] getNet]]
  }
}

# SINKS TO TAPS
# Every register, clock gate and other sink joins its nearest tap.
set tap_places {}
foreach tap $taps {
  lassign [$tap getLocation] x y
  lappend tap_places [list $x $y [[$tap findITerm X] getNet]]
}
foreach iterm $sinks {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  set best ""
  set best_distance inf
  foreach place $tap_places {
    lassign $place tap_x tap_y net
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  $iterm connect $best
}

# LEGAL PLACES
# The trunk cells are legalized once and then held, so the tree builder's
# cells settle around them.
detailed_placement
foreach inst [$block getInsts] {
  if {[string match clock_trunk_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    set_dont_touch [get_cells [$inst getName]]
  }
}

# TREE BUILDER BELOW THE TAPS
# The trunk cells are held, so the tree builder takes them as the design's
# own buffers: it builds below the taps, through the clock gates, and
# balances the taps against each other with the trunk's delay counted. The
# SRAM clock pins stay on the clock as sinks, so they are balanced with the
# registers that capture their read data. The edge at the registers is held
# to 0.23 ns at the slow corner, which keeps it under sign-off's 150 ps at the
# typical corner.
set ::env(CTS_ARGS) [list -max_slew 0.23 -apply_ndr none \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}]
puts "clock trunk: [llength $taps] taps, [llength $sinks] sinks"
