source $::env(FLOW_DIR)/checks.tcl

# SCAN ENABLE TREE FREED
# The tree was held through the timing-driven placement, which would have
# taken it out. Later repair may size it.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match scan_enable_tree_* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
foreach net [[ord::get_db_block] getNets] {
  if {[string match scan_enable_tree_* [$net getName]]} {
    $net setDoNotTouch 0
  }
}

# SUPPLIES AFTER REPAIR
global_connect

# PLACEMENT CHECKS
check_macros_legal
check_supplies_connected
check_endpoints_constrained

# TIMING AT PLACEMENT
set reports $::env(REPORTS_DIR)
report_worst_slack -max > $reports/3_3_place_gp_slack.rpt
report_tns >> $reports/3_3_place_gp_slack.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $reports/3_3_place_gp_setup.rpt

# Worst setup path between each pair of units with less than 1 ns of slack.
# A unit is the instance path of a register, without the register's name.
proc unit_of {pin} {
  set name [string map {\\ {}} [get_full_name $pin]]
  if {![regexp {^(.*)/[^/]+$} $name -> name]} {
    return "port $name"
  }
  if {[regexp {^(.*)\.[^.]+$} $name -> unit]} {
    return $unit
  }
  return top
}
set worst [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 1.0] {
  set key "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
  set slack [get_property $path slack]
  dict incr count $key
  if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
    dict set worst $key [list $slack [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
}
set stream [open $reports/3_3_place_gp_units.rpt w]
puts $stream [format "%-9s %-6s %-50s %s" slack_ns ends units "worst path"]
set rows {}
dict for {key value} $worst {
  lappend rows [list {*}$value $key]
}
foreach row [lsort -real -index 0 $rows] {
  lassign $row slack start end key
  puts $stream [format "%-9.3f %-6d %-50s %s -> %s" $slack [dict get $count $key] $key $start $end]
}
close $stream

write_def $::env(RESULTS_DIR)/3_3_place_gp.def
write_verilog -remove_cells $::env(TAP_CELL_NAME) $::env(RESULTS_DIR)/3_3_place_gp.v
