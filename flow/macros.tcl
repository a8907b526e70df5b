source $::env(FLOW_DIR)/plan.tcl
source $::env(FLOW_DIR)/checks.tcl

# MACRO ROWS
# MX puts port 0 (writes), whose pins are on the south edge of the LEF, on
# the north side of every macro.
dict for {wrapper position} [plan_macro_positions] {
  set inst [plan_find_macro $wrapper]
  place_macro -macro_name [$inst getName] -location $position -orientation MX -exact
  $inst setPlacementStatus FIRM
}

# KEEP-OUTS
# A hard blockage covers each macro and its halo, and soft ones keep the
# global placer out of the channels.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set halo [expr {round($::plan(halo) * $units)}]
foreach wrapper [concat $::plan(upper_row) $::plan(lower_row)] {
  set box [[plan_find_macro $wrapper] getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
foreach box [plan_channel_blockages] {
  lassign $box x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x0 * $units)}] [expr {round($y0 * $units)}] \
    [expr {round($x1 * $units)}] [expr {round($y1 * $units)}]]
  $blockage setSoft
}

check_macros_legal
