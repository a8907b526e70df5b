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

# CORE FROM UTILIZATION
# The die is 3:2 and the core lies a margin inside it, so the die height h
# solves (1.5 h - 2 margin_x) (h - 2 margin_y) = core area.
set margin_x $::plan(margin_x)
set margin_y $::plan(margin_y)
set aspect $::plan(aspect)
set core_target [expr {($cell_area + $macro_area) / $::plan(utilization)}]
set b [expr {$aspect * 2 * $margin_y + 2 * $margin_x}]
set c [expr {4 * $margin_x * $margin_y - $core_target}]
set die_height [expr {($b + sqrt($b * $b - 4 * $aspect * $c)) / (2 * $aspect)}]
set core_width [expr {$aspect * $die_height - 2 * $margin_x}]

# WIDEST MACRO ROW
set row_width 0.0
foreach row {upper_row lower_row} {
  set master [[plan_find_macro [lindex $::plan($row) 0]] getMaster]
  set count [llength $::plan($row)]
  set width [expr {$count * [plan_um [$master getWidth]] + ($count + 1) * $::plan(channel)}]
  set row_width [expr {max($row_width, $width)}]
}
set limited_by utilization
if {$core_width < $row_width} {
  set core_width $row_width
  set die_height [expr {($core_width + 2 * $margin_x) / $aspect}]
  set limited_by "macro row"
}
set core_height [expr {$die_height - 2 * $margin_y}]

# SNAP TO SITES AND ROWS
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [plan_um [$site getWidth]]
set row_height [plan_um [$site getHeight]]
set core_width [expr {ceil($core_width / $site_width - 1e-6) * $site_width}]
set core_height [expr {ceil($core_height / $row_height - 1e-6) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

set report [open $::env(REPORTS_DIR)/2_outline.rpt w]
puts $report [format "flops counted as scan flops  %d" $flop_count]
puts $report [format "cell area um2                %.0f" $cell_area]
puts $report [format "macro area um2               %.0f" $macro_area]
puts $report [format "target core um2              %.0f" $core_target]
puts $report [format "widest macro row um          %.2f" $row_width]
puts $report [format "outline set by               %s" $limited_by]
puts $report [format "core um                      %.2f x %.2f" $core_width $core_height]
puts $report [format "die um                       %.2f x %.2f" $die_width $die_height]
puts $report [format "die area um2                 %.0f" [expr {$die_width * $die_height}]]
puts $report [format "die aspect                   %.4f" [expr {$die_width / $die_height}]]
puts $report [format "utilization                  %.4f" \
  [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $report
puts "outline: die $::env(DIE_AREA), core $::env(CORE_AREA), set by $limited_by"
