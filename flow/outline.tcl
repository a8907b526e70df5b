source $::env(FLOW_DIR)/plan.tcl

# CELL AND MACRO AREA
# Flops are counted at the area of their scan twin, since the swap follows
# right after the floorplan.
set cell_area 0.0
set macro_area 0.0
set flop_count 0
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [plan_scan_twin [$master getName]]
  if {$twin ne ""} {
    set master $twin
    incr flop_count
  }
  set area [expr {[plan_um [$master getWidth]] * [plan_um [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# FROZEN OUTLINE
# The outline was derived at the RTL freeze from 46% utilization of the
# netlist of that time, flops counted as scan flops, in a 3:2 die (the plan's
# Floorplan section), and it is fixed since then. The utilization that the
# present netlist gives in it is reported.
set margin_x $::plan(margin_x)
set margin_y $::plan(margin_y)
set core_width $::plan(core_width)
set core_height $::plan(core_height)
set row_width 0.0
foreach row {upper_row lower_row} {
  set master [[plan_find_macro [lindex $::plan($row) 0]] getMaster]
  set count [llength $::plan($row)]
  set width [expr {$count * [plan_um [$master getWidth]] + ($count + 1) * $::plan(channel)}]
  set row_width [expr {max($row_width, $width)}]
}
if {$core_width < $row_width} {
  error "outline: core $core_width um is narrower than the widest macro row, $row_width um"
}
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

set report [open $::env(REPORTS_DIR)/2_outline.rpt w]
puts $report [format "flops counted as scan flops  %d" $flop_count]
puts $report [format "cell area um2                %.0f" $cell_area]
puts $report [format "macro area um2               %.0f" $macro_area]
puts $report [format "widest macro row um          %.2f" $row_width]
puts $report [format "core um                      %.2f x %.2f" $core_width $core_height]
puts $report [format "die um                       %.2f x %.2f" $die_width $die_height]
puts $report [format "die area um2                 %.0f" [expr {$die_width * $die_height}]]
puts $report [format "die aspect                   %.4f" [expr {$die_width / $die_height}]]
puts $report [format "utilization                  %.4f" \
  [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $report
puts "outline: die $::env(DIE_AREA), core $::env(CORE_AREA), frozen"
