source $::env(FLOW_DIR)/checks.tcl

# TRUNK BLOCKAGES OFF
# The lanes stay free of straps, and the trunk is routed in them later.
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] in {met4 met5}} {
    odb::dbObstruction_destroy $obstruction
  }
}

# GRID CHECKS
check_supplies_connected
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
